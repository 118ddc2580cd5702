Output ports on shared nets
===========================

The first run of ``make views-check``, on the views of the layout signed off in
runs/closure.rst, failed on the slow timing model:

::

    views: slow model pix_* 6.493 ns at pix_lamp[1], desc_* 4.939 ns at desc_valid (from the block's core_clk pin), setup at sns_* 0.347 ns
    views: FAIL slow model clock-to-output at pix_* 6.493 ns (pix_lamp[1]), flat routed design without derates 5.839 ns (pix_line_start), difference +0.653 ns; with the derates 6.368 ns, beyond 0.020 ns

Both lamp bits come from one register (``pix_lamp`` repeats the lamp bit of slot 0),
and synthesis drove ``pix_lamp[1]`` through a ``buf_1`` from the ``pix_lamp[0]`` port
net. An arc of a timing model cannot depend on the load of another pin, so the model's
``pix_lamp[1]`` arc came out 0.65 ns too slow at zero load, with load tables that fall
as the load rises, in both models. A census of the output nets of the final database
found six more ports on shared nets: ``desc_data[12]``, ``[13]``, ``[14]``, ``[46]``,
``[53]`` and ``[55]`` also fed inverters and scan data inputs inside the block, on the
port's side of the buffers that repair had put in. A chip's load on those ports would
slow paths inside the block, which no model shows and sign-off timed only at the
constraints' 20 fF.

The fix is a new flow stage, flow/eco.tcl, on the routed database. It gives each output
port whose net has another load a ``buf_4`` of its own, 10 um inside the pin, legalizes
the new cells with every other cell held, routes the touched nets again and extracts
the parasitics, which moved from the route stage. ``make views-check`` also checks now
that every output port of final.v is the only load of its net, and fails on a copy of
the netlist with the ``pix_lamp[1]`` buffer fed from the port net again.

===================================================  ==========================  ==========================
Item                                                 Before (flow of 2510c0d)    After (flow of b77058e)
===================================================  ==========================  ==========================
output ports on shared nets                          7                           0
slow model against flat design, pixel outputs        +0.653 ns (pix_lamp[1])     +0.005 ns (pix_line_start)
slow model against flat design, descriptor outputs   +0.000 ns (desc_valid)      +0.002 ns (desc_data[53])
setup, ss_100C_1v60 (sign-off)                       +0.9111 ns                  +0.9111 ns
hold, ff_n40C_1v95 (sign-off)                        +0.0846 ns                  +0.0846 ns
router violations, antenna violations                0, 0                        0, 0
===================================================  ==========================  ==========================

The sign-off figures after the fix come from ``signoff run --only
slack,electrical,clocks,constrained,size`` on the new layout, which passed all five
checks. The project's layout, trunk, clock, SRAM slew, scan shift and four-state
scripts passed on it too. The whole run of the release record covers the rest.
