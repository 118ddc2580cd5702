First whole sign-off run
========================

The flow of commit 0ff0827 was run from synthesis to the GDS (``make gds``, eight
threads, 2 minutes), and ``signoff run signoff/lamp_detector.toml -j 14 --record`` then
judged the result in one go, in both modes and at the three corners. It took 42
minutes, and the DRC deck, which ran beside the other checks, finished last. The
verdict was ``SIGNOFF PASS lamp_detector: 29 passed``, with frozen, rebuilt, levels,
faults and record not applicable. runs/signoff.csv holds the run's figures, as written
by ``--record``. Commit 8167a6e changed only the views, the Makefile and documents, and
a clean checkout of it rebuilds the same final DEF.

Fixes that led to the run
-------------------------

Trial runs of the flow and ``--only`` runs of the sign-off command on them, in
separate results folders, found these faults, in this order.

* ``electrical`` listed 102 ``sns_*`` inputs with no buffer at the port. Each switching
  input now gets ``buf_2`` at its pin before global placement. With the buffers the
  capture register spread 250 um along the west edge and its clock arrived at
  1.000 ns, which the tree stage refuses. The sensor pins now keep within 200 um of
  ``sns_clk``, and the insertion is 0.926 ns after the tree and 0.941 ns routed.
* ``equiv`` failed on every register of the routed netlist, which has scan the
  synthesized netlist lacks. An ``[[inserted]]`` entry holds ``scan_en`` low and leaves
  the scan ports out.
* ``crossings`` found 8,040 crossings with no entry. The configuration lists the FIFO
  pointers and clear handshake as synchronizers, the FIFO words and the active
  configuration set as qualified, and the two resets.
* ``sdc`` failed the port budgets of the ``sns_clk`` scan ports and of the shift-mode
  sensor inputs, which were timed from the ``sns_clk`` pin. They are now counted from
  the domain's mean arrival, as the limits ask.
* Raising the tree stage's hold margin from 0.1 to 0.15 ns took 1,985 hold buffers in
  place of about 830 and overflowed global routing by one track, so the margin stayed
  at 0.1 ns. Slew and hold are repaired again on the global routes instead.
* ``electrical`` found three pins at 1.003 ns of slew against 1.0 ns, behind an
  ``o21ai_0`` on a long wire. The repair on the global routes fixed 27 slew endpoints
  and 110 hold endpoints, and none is left.
* The flow now extracts the slow corner with the kit's maximum and the fast corner
  with its minimum RC rules. Its last hold figure is 0.094 ns, against sign-off's
  0.091 ns.

=========================  ===========  =======  =======  =====  ==========================
Run                        Setup ns     Hold ns  Slew ns  Cells  Result
=========================  ===========  =======  =======  =====  ==========================
first routed layout        +0.957       +0.080   <1.0     41,978 port buffers open
input buffers, wide pins   --           --       --       --     tree stage: 1.000 ns
                                                                 capture insertion
sensor pins within 200 um  +1.338       +0.092   1.003    --     electrical: 3 slew pins
hold margin 0.15 ns        --           --       --       --     global route overflow 1
repair at global route     +1.1025      +0.0914  0.714    42,122 SIGNOFF PASS
=========================  ===========  =======  =======  =====  ==========================

Setup is the worst of both modes at ss_100C_1v60 and hold the worst at ff_n40C_1v95,
from the sign-off command. Cells exclude taps, fill and the SRAMs.

The report
----------

::

    PASS  structure    6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  crossings    8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  corners      12 of 12 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS lamp_detector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=============================  =====================================================
Item                           Figure
=============================  =====================================================
setup, func, ss_100C_1v60      +1.1025 ns, ``frame_config[82]`` to a merge lane's
                               ``ratio_high_product[17]``
hold, func, ff_n40C_1v95       +0.0914 ns, the tracker's lamp boxes to the lamp
                               marker's
hold, func, ss_100C_1v60       +0.430 ns, ``sns_spd[0]`` to the capture register
setup, shift, ss_100C_1v60     +4.123 ns
port skew, ss_100C_1v60        core_clk 0.180 ns (at most 0.5), sns_clk 0.105 ns
                               (at most 0.808), 103 capture flops listed
clock pin slew, tt_025C_1v80   135.4 ps (at most 150)
data slew, ss_100C_1v60        0.714 ns at B2's ``addr0[7]`` (at most 1.0)
IR drop                        VDD 0.514% (9.26 mV), VSS 0.477% (8.59 mV), at most 3%
power                          87.89 mW at tt_025C_1v80 on one workload frame
routing                        0 violations, 0 opens, 0 shorts in 42,886 nets
rtl                            10,428 of 10,490 registers proved, 62 points of the
                               merge lanes' products on 64 random runs
=============================  =====================================================

What the run does not cover
---------------------------

The command's notes say so: the SRAMs are black boxes in DRC and LVS, density was not
checked, their timing and power rest on typical views and the assumed 4 mW each, the
router's checker skips some LEF58 enclosure rules and holds the trunks to the LEF's
spacing rather than their own rule, and 62 compare points of the RTL check rest on
random runs. Shift mode was not searched for crossings.

The project's own scripts ran on the same layout, each as ``make`` runs it under
``make signoff``, and all passed: the layout check (utilization 46.9% of the final
layout, outline, keep-out, pin sides, macro rows and gaps, eight chains of 1,409 or
1,410 and 1,017 or 1,018 flops), the trunk report, the clock report at both corners
(capture register 0.941 ns at ss), the constraint check in both modes, the scan
shift simulation of final.v, the four-state simulation, the latency check (worst 9
cycles over 30,219 pairs) and the label check (86,688 pixels in 1,040 back-to-back
runs). Each one's broken input failed as expected.

Trunk and clock reports
-----------------------

``make trunk-report`` on the routed database (loads and slews at the slow corner)::

    trunk: core_clk rise core_clk_root6376: met4 982.1 um, met3 0.5 um, met2 0.5 um;
           rule clock_trunk (met4 0.60/0.60 um) (met5 3.20/3.20 um); load 0.128 pF; slew 0.218 ns
    trunk: core_clk branch core_clk_west6377: met5 777.6 um, met3 0.2 um, met2 1.0 um; ...; load 0.153 pF; slew 0.251 ns
    trunk: core_clk branch core_clk_east6379: met5 601.0 um, met4 1.4 um, ...; load 0.148 pF; slew 0.243 ns
    trunk: sns_clk rise sns_clk_root6381: met5 9.7 um, met4 3.4 um, ...; load 0.031 pF; slew 0.078 ns
    trunk: sns_clk branch sns_clk_capture6386: met5 26.2 um, met4 197.2 um, ...; load 0.089 pF; slew 0.158 ns
    trunk: sns_clk branch sns_clk_main6388: met5 574.8 um, met4 170.7 um, ...; load 0.141 pF; slew 0.234 ns
    trunk: every trunk net passes

``make clock-report``, with the flow's own extraction of each corner (register clock
pins, late arrivals)::

    clock: slow core_clk insertion 3.296 / 3.508 / 3.624 ns (min / median / max of 8456 registers)
    clock: slow core_clk skew 0.328 ns (max - min), 2.383 ns setup skew reported by the timer
    clock: slow sns_clk insertion 0.928 / 2.538 / 2.713 ns (min / median / max of 2035 registers)
    clock: slow sns_clk capture register insertion 0.928 / 0.941 ns (min / max of 102 flops)
    clock: fast core_clk insertion 1.214 / 1.284 / 1.329 ns (min / median / max of 8456 registers)
    clock: fast sns_clk insertion 0.376 / 0.937 / 1.006 ns (min / median / max of 2035 registers)

The timer's skew figure holds the 0.4 ns setup uncertainty and the clock-gate pins,
so it is not the spread of the register arrivals. The sns_clk spread is the capture
register's early clock against the gated FIFO entries, as the plan asks (R15). Every
SRAM clock pin hangs on a buffer that also drives register leaves, and arrives 0.21 ns
before to 0.02 ns after the median of the 100 registers nearest to it (slow corner).

make signoff from a clean checkout
----------------------------------

``make signoff`` in a fresh clone of commit 07af348, with build/ a plain folder, built
the layout and the views, ran every project script and its broken input, and ended
the whole run with ``SIGNOFF PASS lamp_detector: 30 passed``, the record check among
them (every figure within 2% of runs/signoff.csv). It took 47 minutes on 15 cores, and
its final DEF equals the one above.
