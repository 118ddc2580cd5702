SRAM input slew
===============

The kit's SRAM views are characterized for input slews up to 0.04 ns, and they set
that figure as the limit on the address and mask pins. The flow's copy of the views
dropped the limit, so only the 1.0 ns data limit of the constraints held the SRAM
inputs. Repair left most of them on drivers in the logic band, a median of 415 um from
the pin, and sign-off's worst data slew at the slow corner was 0.614 ns, at A3's
``addr1[4]`` (0.714 ns at B2's ``addr0[7]`` in the signed-off layout). Setup and hold
at those pins were read from the tables up to 18 times beyond their range. The tables
are flat (0.103 ns setup and -0.056 ns hold at every slew), so the timer showed no
cost, but the macro's behaviour at such edges is not characterized.

Best driver at the pin
----------------------

``make sram-drive`` times the strongest cells into one SRAM address pin (6.89 fF, the
same on every SRAM input but the clocks) through a lumped wire of 0.17 fF/um, the
median of the short SRAM input nets of a routed layout at maximum RC. Each driver is
fed by a ``clkinv_16`` with a 10 ps edge at its input, and the SRAMs keep their typical
view at every corner. The table gives the worse of rise and fall in ns.

======  ==============  ======  ======  ======  ======  =======  =======
Corner  Driver          0 um    10 um   25 um   50 um   100 um   200 um
======  ==============  ======  ======  ======  ======  =======  =======
ss      ``buf_4``       0.079   0.088   0.102   0.124   0.168    0.262
ss      ``buf_8``       0.059   0.065   0.072   0.085   0.111    0.164
ss      ``buf_12``      0.056   0.060   0.066   0.075   0.093    0.130
ss      ``clkinv_16``   0.035   0.037   0.039   0.045   0.056    0.078
tt      ``buf_12``      0.034   0.037   0.041   0.046   0.058    0.082
tt      ``clkinv_16``   0.023   0.024   0.026   0.029   0.036    0.050
ff      ``buf_12``      0.025   0.027   0.030   0.035   0.043    0.061
ff      ``clkinv_16``   0.017   0.018   0.019   0.022   0.027    0.038
======  ==============  ======  ======  ======  ======  =======  =======

``clkinv_16`` is the best cell at every corner and length, and ``buf_12`` or
``buf_16`` the best buffer. At the slow corner no buffer meets 0.04 ns, and only a
``clkinv_16`` within about 25 um of the pin does. At the typical and fast corners a
``buf_12`` beside the pin meets it. With a sharp edge straight at the driver's input
the figures move by at most 3 ps, and an ``inv_16`` beside the pin then just meets
0.04 ns at the slow corner too (0.0399 ns).

Fix
---

The flow's copy of the views now replaces the 0.04 ns limit by 0.15 ns and gives
0.15 ns to every other SRAM input but the clocks (``din0``, ``csb0``, ``web0``,
``csb1``). At the slow corner a ``buf_4`` within about 75 um or a ``buf_8`` within
about 175 um meets it, twice the best buffer's 0.075 ns at 50 um, so repair can meet it
with the cells it picks and the wire that routing adds. Repair now drives the SRAM
inputs from a median of 9.5 um, 406 of 409 within 50 um, mostly with ``buf_4`` and
``clkbuf_4``. Sign-off still reads the kit's own views and holds the address and mask
pins to the 1.0 ns data limit. The reason under ``[[timing.macro_pin]]`` now gives the
figures of the table.

The router's stages did not take the kit copies as inputs, so the new limit first
reached only synthesis, whose netlist did not change, and nothing was rebuilt. Every
stage now depends on the kit copies.

A trial with 0.10 ns met its limit too (worst 0.083 ns at the slow corner) but took
3,709 cells more than the reference, and the flow's setup fell to +0.443 ns. The limit
stays at 0.15 ns.

The same limit on the flow of commit c53a3a6 gave a worst slew of 0.123 ns and 271
more cells. There the tree builder left the leaf buffer of B0's ``clk1`` under a parent
that fed no register leaf, and the clock report failed on it. The tree stage now moves
such leaf buffers onto register branches, two of them in the new layout, and the clock
report passes.

Results
-------

Flow figures are from ``make sram-slew`` (the flow's extraction at the slow and fast
corners, the kit's nominal rules at the typical one) and the route stage's log.
Sign-off figures are from ``signoff run --only timing`` (about 6 minutes each). Cells
exclude taps, fill and the SRAMs.

==================================  ============  ============  ============
Figure                              c0db5e0       1dfa651       0.10 trial
==================================  ============  ============  ============
worst SRAM input slew, slow (ns)    0.622         0.118         0.083
worst SRAM input slew, typical      0.379         0.071         0.048
worst SRAM input slew, fast         0.272         0.052         0.035
SRAM inputs over 0.15 ns, slow      344 of 409    0             0
setup at SRAM inputs, slow          +1.680        +1.980        +1.126
hold at SRAM inputs, typical        +0.351        +0.465        +0.427
hold at SRAM inputs, fast           +0.228        +0.305        +0.265
flow setup, hold                    +0.535,       +0.600,       +0.443,
                                    +0.112        +0.092        +0.095
sign-off setup, ss                  +0.7612       +0.9111       --
sign-off hold, ff                   +0.0993       +0.0846       --
sign-off data slew, ss, tt, ff      0.614,        0.111,        --
                                    0.388,        0.066,
                                    0.282         0.050
sign-off core_clk port skew, ss     0.257         0.225         --
cells                               38,942        40,235        42,651
area (um2)                          2,601,498     2,606,944     2,610,369
==================================  ============  ============  ============

Commit c0db5e0 is the reference and 1dfa651 the 0.15 ns limit. The trial is the flow
of 1dfa651 with 0.10 ns in the kit copy. Every run reached the GDS with no routing or
antenna violation and no global route overflow, and the clock report passed on the
reference and on 1dfa651. Sign-off's worst data slews are the address and mask pins at
the top of its list. The flow's worst SRAM input in the new layout is a data pin,
``din0[13]`` of B1 at 0.118 ns behind a ``buf_2`` 10.3 um away.

The new layout has 1,293 cells (3.3%) and 5,446 um2 more than the reference.
``make cell-census`` counts them by the step that added them.

=================  ========  ========
Cells              c0db5e0   1dfa651
=================  ========  ========
slew buffers       2,120     2,458
hold buffers       533       1,555
clock tree         633       605
antenna diodes     165       112
rebuilt logic      139       163
other              35,352    35,342
total              38,942    40,235
=================  ========  ========

The 338 slew buffers are the SRAM inputs' cost. Of the hold buffers, 937 lie on paths
from the tracker to the lamp marker, against 34 in the reference. That transfer, the
lamp boxes, is over 1,000 bits wide between two gated trees, and its hold cost follows
their balance from one tree to the next. Hold buffers on paths from the tracker
numbered 35, 199, 311, 855 and 1,013 in five layouts of this work. The sign-off hold
margin fell by 15 ps, on a scan path into the tracker.

``make sram-slew`` on the new layout::

    sram slew: slow    worst 0.118 ns at u_pixel_path.u_binner.u_b1.u_macro/din0[13], driver sky130_fd_sc_hd__buf_2 at 10.3 um
    sram slew: slow    0 pins over their own limit
    sram slew: fast    worst 0.052 ns at u_pixel_path.u_binner.u_b1.u_macro/din0[13], driver sky130_fd_sc_hd__buf_2 at 10.3 um
    sram slew: slow    setup worst slack 1.980 ns at u_blob_path.u_tracker.u_b2.u_macro/addr1[3]
    sram slew: fast    hold  worst slack 0.305 ns at u_blob_path.u_labeler.u_a3.u_macro/addr0[3]

The reference layout, timed with the new views, counts 344 pins over their own limit
at the slow corner, which shows that the count is read.

What was not run
----------------

No whole sign-off ran on the new layout. Its DRC, LVS, power, IR drop, gate-level
simulation and equivalence checks were not repeated, nor the project's scan, latency
and label scripts. The record check will differ from the recorded figures. On the new
layout the layout check, the trunk report, the clock report and the constraint check
passed, each with its broken input failing as expected, and the placed-design checks
and the equivalence of the placed netlist with the RTL passed on its placement.

The 0.15 ns limit is held by the flow's repair and reported by ``make sram-slew``,
which does not fail on it. Sign-off checks these pins against 1.0 ns only. Edges of
0.12 ns are still three times the range of the SRAM tables, so setup and hold at the
SRAM inputs remain estimates. The measurement takes a lumped wire and the typical SRAM
view at every corner. The 64 inputs of B0's and B1's unused port 1 that are tied by
``conb_1`` cells are counted with the rest.
