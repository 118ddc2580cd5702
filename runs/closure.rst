Second whole sign-off run
=========================

After the first whole run (runs/signoff.rst) the frozen outline joined the locked
limits as a goal, and the layout changed in four ways: the port nets of both clocks
are drawn under the trunk rule and the trunk report measures the drawn width and
clearance (runs/trunk_spacing.rst), placement and the tree stage add about 3,300
fewer cells (runs/sizing.rst), every SRAM input is held to 0.15 ns in the flow's
copy of the views (runs/sram_slew.rst), and the SRAM leaf buffers that the tree
builder left on branches of their own hang on register branches. The testbench got
directed steps for four outcomes of the interface (runs/directed_cases.rst). The RTL
did not change.

The flow of commit 2510c0d was run from synthesis to the GDS, and
``signoff run signoff/lamp_detector.toml --record`` judged it in one go, in both modes
at the three corners. The verdict was ``SIGNOFF PASS lamp_detector: 29 passed``,
with frozen, rebuilt, levels, faults and record not applicable. It took 53
minutes on 15 cores, part of them shared with a CI run. runs/signoff.csv holds its
figures, as written by ``--record``. A run of the same layout a little earlier,
without ``--record``, had passed every check but the record, which found the cell
area and wire length more than 2% off the first run's figures.

The report
----------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    8 of 8 items passed
    PASS  coverage     3 of 3 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      12 of 12 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    PASS  routing      6 of 6 items passed
    PASS  macros       15 of 15 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lamp_detector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

======================================  ============================  ============================
Item                                    First run (0ff0827)           This run (2510c0d)
======================================  ============================  ============================
setup, worst mode, ss_100C_1v60         +1.1025 ns                    +0.9111 ns
hold, worst mode, ff_n40C_1v95          +0.0914 ns                    +0.0846 ns
port skew, ss_100C_1v60                 0.180 ns core, 0.105 ns sns   0.225 ns core, 0.093 ns sns
clock pin slew, tt_025C_1v80            135.4 ps                      134.6 ps
worst data slew, ss_100C_1v60           0.714 ns at B2's addr0[7]     0.111 ns at C1's addr0[4]
IR drop, VDD and VSS                    0.514%, 0.477%                0.516%, 0.475%
power, tt_025C_1v80                     87.89 mW                      87.96 mW
cells (taps, fill, SRAMs aside)         42,122                        40,235
cell area                               491,257 um2                   503,390 um2
wire length                             2,301,150 um                  2,347,975 um
die area (goal at most 5,589,400 um2)   5,589,377 um2                 5,589,377 um2
routing                                 0 violations                  0 violations, 41,057 nets
rtl compare points on random runs       62                            57
coverage, lines and branches            99.45%, 97.66%                99.45%, 97.66%
mutants, all and control                29 of 30, 19 of 20            29 of 30, 19 of 20
gate-level runs                         24 of 24                      24 of 24
======================================  ============================  ============================

Setup fell by 0.19 ns, mostly with the placer's buffers, which had also served the
merge lanes' product paths. The hold minimum is on a scan path into the tracker. Cell
area rose by 12,000 um2 although 1,900 fewer cells remain, since the SRAM input
buffers and the scan enable tree use larger cells than the buffers they replace.

What the run does not cover
---------------------------

As before, the command's notes say so: the SRAMs are black boxes in DRC and LVS,
density was not checked, their timing and power rest on typical views and the assumed
4 mW each, the router's checker skips some LEF58 enclosure rules and holds the
trunks to the LEF's spacing rather than their own rule (the trunk report measures
that instead), and 57 compare points of the RTL check rest on random runs. Shift mode
was not searched for crossings.

make signoff from a clean checkout
----------------------------------

``make signoff`` in a fresh clone of commit 91c78f0, with build/ a plain folder, built
the layout and the views, ran every project script and its broken input, and ended
the whole run with ``SIGNOFF PASS lamp_detector: 30 passed``, the record check among
them (17 of 17 figures within their bounds of runs/signoff.csv), and ``0 failed``. It
took 55 minutes on 15 cores, and its final DEF equals the one above (MD5
9a5f2870). Lines of the project's scripts from that run::

    check: chain lengths 1017 to 1410, shift of 1410 cycles
    check: build/lamp_detector/final.def meets the floorplan and scan targets
    check: chains on core_clk differ by 2 flops
    layout-check-broken: the unbalanced chains fail as expected
    trunk: sns_clk branch sns_clk_capture36491: met4 width 0.60 um, clearance 0.60 um at (22.22, 810.90) to scan_enable_0_2332010
    trunk: core_clk branch core_clk_east36484: met4 width 0.60 um, clearance 0.79 um at (2213.59, 989.00) to net34793
    trunk: every trunk and port net passes
    trunk-report-broken: each faulty trunk fails as expected
    clock: slow sns_clk capture register insertion 0.950 / 0.964 ns (min / max of 102 flops)
    clock-report-broken-sram: the SRAM on a tree of its own fails as expected
    sram slew: slow    worst 0.118 ns at u_pixel_path.u_binner.u_b1.u_macro/din0[13], driver sky130_fd_sc_hd__buf_2 at 10.3 um
    sram slew: every SRAM input meets its limit
    sram-slew-broken: the 0.05 ns limit fails as expected

The smallest trunk clearance is 0.60 um on met4, exactly twice the layer's minimum
spacing, between the ``sns_clk`` capture branch and a leaf net of the scan enable
tree. The flow does not reserve room beside the trunks, so the clearance is measured
rather than guaranteed, and a later layout could fall below it. The capture
register's insertion is 0.964 ns, 36 ps under its limit.
