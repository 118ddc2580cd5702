Integration notes for lamp_detector
===================================

The block ``lamp_detector`` is a hard macro in sky130hd, 2,890.18 x 1,933.92 um, with
about 42,000 standard cells and nine SRAM macros. It takes the sensor stream of one camera
input on ``sns_clk`` and delivers merged pixels and blob descriptors on ``core_clk``.
It describes up to 96 blobs alive at once in a frame, and the frame summary counts
any further blobs, which are not described. The chip holds two instances of the same
layout, one for each camera input. Each instance has its own sensor stream and
``sns_clk``, and both use the same views and the same budgets. A mirrored placement
moves the keep-out and the pin edges with it.

The ports and their behaviour are specified in Interface of lamp_detector.

Clocks and resets
-----------------

=============  ===========  ==========  ============================================
Clock          Frequency    Period      Source
=============  ===========  ==========  ============================================
``core_clk``   75 MHz       13.333 ns   chip core clock, entering on the south edge
``sns_clk``    37.125 MHz   26.936 ns   camera link clock, entering on the west edge
                                        with its data
=============  ===========  ==========  ============================================

The two clocks are asynchronous to each other, and the block synchronizes its
crossings itself.

``core_rst_n`` and ``sns_rst_n`` are active low, asserted asynchronously and released
inside the block through two-flop synchronizers. Both must be asserted together at
power-up. After that either can be asserted alone at any time. A core reset clears the
block's input FIFO and its tracks but keeps the configuration, and a sensor reset
returns the configuration to reset values and drops sensor beats until the next frame
start (Interface of lamp_detector, section Resets).

Port timing budgets
-------------------

The budgets below are those the block is closed against in func mode. The sensor
inputs are counted from the ``sns_clk`` edge at the block's pin, because the clock
travels with the data. The ``core_clk`` ports are counted from the mean arrival of
``core_clk`` at the block's registers, so the chip must balance its clock to that
point and not to the pin. The last column is the time left inside the block after the
0.4 ns setup uncertainty.

=====================================  ==========  ========  ========  ==============
Ports                                  Clock       Min (ns)  Max (ns)  In block (ns)
=====================================  ==========  ========  ========  ==============
``sns_*`` inputs                       sns_clk     1.0       10.8      15.7
``pix_ready``                          core_clk    1.0       6.0       6.9
``pix_*`` outputs                      core_clk    0.0       6.0       6.9
``desc_ready``                         core_clk    1.0       7.3       5.6
``desc_valid``, ``desc_data``          core_clk    0.0       7.3       5.6
=====================================  ==========  ========  ========  ==============

Every input is driven by ``sky130_fd_sc_hd__buf_2``. Every output drives 10 fF, except
``desc_valid`` and ``desc_data``, which drive 20 fF because the consumer sits across the
die. For the same reason ``desc_ready`` crosses the die too and has the longer input
budget. The scan ports take 2.5% to 40% of the period of their chain's clock on inputs
and 0 to 40% on outputs, in both modes, counted from that clock's mean arrival. In
shift mode the other ports take the same share of the 40 ns period, counted the same
way.

Pin edges
---------

=======  =================================================================  ======
Edge     Ports                                                              Count
=======  =================================================================  ======
west     the ``sns_*`` ports, ``sns_clk`` and ``sns_rst_n`` included,       104
         within 200 um of ``sns_clk`` at the middle of the logic band
east     ``pix_*``, below the keep-out                                      48
south    ``desc_*`` near the east end, ``core_clk`` between the third and   86
         fourth macro of the south row, ``core_rst_n``, ``test_mode``,
         ``scan_en``, ``scan_in``, ``scan_out``
=======  =================================================================  ======

Signal pins are on met1 to met4. The chip's ``core_clk`` driver sees a short port net,
because the block's clock root stands next to the pin.

Keep-out
--------

A region of 300 x 300 um at the northeast corner of the block is kept free for the
chip's process and temperature monitor. The block places no cells there and routes
nothing on met1 to met3. Its met4 and met5 power straps pass over the region, so the
monitor and its wiring must use met1 to met3 only, and reach it across the north or
east edge. The abstract LEF must leave met1 to met3 open over the region.

Power
-----

The block has one supply and one ground, VDD and VSS. Its supply pins are the ends of
the met5 power straps on the west and east edges, about every 100 um for each net. The
chip must connect all strap ends on both edges, because the block's drop analysis
feeds the grid at all of them.

The static IR drop inside the block is limited to 3% per rail, measured from those
pins, with 4 mW assumed for each SRAM. That is the block's share of the chip's drop
budget, and the drop of the chip's grid up to the pins adds to it. The plan estimates
about 37 mA per instance and about 6 mV of drop on met5.

Test mode and scan
------------------

``test_mode`` and ``scan_en`` must be held low in functional operation. For scan shift
the tester sets both high, holds both resets high and runs both clocks at 25 MHz.

=======  ==============  ==========================================
Chains   Shift clock     Ports
=======  ==============  ==========================================
0 to 5   ``core_clk``    ``scan_in[5:0]``, ``scan_out[5:0]``
6, 7     ``sns_clk``     ``scan_in[7:6]``, ``scan_out[7:6]``
=======  ==============  ==========================================

No chain mixes clock domains. The chains are split by flop count, and the chains of
one clock differ by at most one flop. The ``core_clk`` chains hold 1,409 or 1,410
flops and the ``sns_clk`` chains 1,017 or 1,018, so a full shift takes 1,410 cycles
of the shift clock (56.4 us at 25 MHz).
All flops, including those behind clock gates, are on a chain, because ``scan_en``
enables the gates. In test mode the reset synchronizers pass the reset inputs
through, so the tester controls both resets directly. Only shift is timed, and
capture at speed is not part of the sign-off modes.

Hand-off views
--------------

All views come from one build of the block. ``make views`` builds them in the results
folder (build/lamp_detector by default).

=========================  =====================================================
View                       Content
=========================  =====================================================
final.gds                  complete layout, merged with the kit's cells and SRAM
                           macros
lamp_detector.lef          outline, pins, and every layer blocked over the die,
                           with nwell to met3 open over the keep-out
lamp_detector_slow.lib,    timing model at the slow (ss, 1.60 V, 100 C) and fast
lamp_detector_fast.lib     (ff, 1.95 V, -40 C) corners, each written alone
final.v                    gate-level Verilog after routing, with the scan chains
                           stitched, without taps and fill
route_slow.spef,           parasitics of the routed block, extracted with the
route_fast.spef            kit's maximum and minimum RC rules
lamp_detector.sdc          func-mode constraints as timed on the layout, with the
                           mean clock arrivals resolved to register pins
=========================  =====================================================

The timing models are written without the port drivers, which would otherwise be
counted into every arc from a clock port.

The SRAMs have a typical timing view only, derated for the slow and fast corners.
Figures of the Liberty model that pass through an SRAM are therefore estimates.

Status
------

The routed layout has passed the whole sign-off run, and the RTL and the outline are
frozen. The views above come from that layout, which holds about 38,000 placed cells
and 40,200 after the clock trees, hold repair and antenna diodes. Every SRAM input
switches within 0.15 ns at the slow corner, and the clock port nets are drawn under
the trunk rule from the pin to the root buffer.
