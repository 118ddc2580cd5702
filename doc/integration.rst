Integration notes for lamp_detector
===================================

``lamp_detector`` is a hard block in sky130hd, 2,890.18 x 1,933.92 um, with about
38,700 standard cells, the spare cells among them, and nine SRAM macros. It takes the
sensor stream of one camera input on ``sns_clk`` and delivers merged pixels and blob
descriptors on ``core_clk``. It describes up to 96 blobs alive at once in a frame,
and the frame summary counts any further blobs. The chip holds two instances of the
same layout, one for each camera input. Each instance has its own sensor stream,
``sns_clk`` and resets, and both use the same views and budgets. The ports and their
behaviour are specified in Interface of lamp_detector.

The views and the figures below come from release 1.8, commit de244f8
(runs/release_1_8.rst). The sign-off figures are those of its sign-off run in ``make
signoff`` on a clean clone of that commit (/work/r18c, build folder
/var/cache/lamp_detector/r18c_build), and the others come from the project's scripts
that ran ahead of it in the same call, unless a figure names another run.

Release 1.8 respins the layout of release 1.7 with the same RTL, floorplan, pins and
power grid. Release 1.7's layout held 22 clock pins over the constraints' 0.5 ns
clock-path slew limit at the slow corner. The clock tree stage now buffers a clock gate
or inverter that drives its tree slowly, splits a slow tree net and sizes up a slow
tree cell, and the worst clock pin reaches 0.432 ns at the slow corner. The routing
stage keeps more slew in hand on data nets. All layers of the GDS are new, and the
ports, outline, timing budgets and power grid are those of release 1.7.

The notes of release 1.7 follow where they still hold.

Release 1.7 is a base-layer respin of release 1.6 with one mend of the RTL. The input
FIFO's writer now lowers its frame-start flag while its write side is in sensor reset,
and a beat sampled in the reset writes no frame start. Neither such a beat nor a
frame-start entry written before the reset holds back the first frame start after the
release or loads the active configuration set. The layout is built anew from synthesis
on release 1.6's floorplan, pins and power grid, with its spare cells planned again on
the new placement. Once the clock tree is built, the flow now times the scan and
stream ports against the rising-edge register nearest the mean clock arrival over the
registers of both edges, as sign-off takes it. This changes the layout, not the
budgets of the delivered constraints. The ports, pins, outline, timing budgets and
power grid are those of release 1.6, and all layers of the GDS are new.

Views
-----

``make views`` builds every view from the final database in build/lamp_detector.
``make views-manifest`` lists them with their sizes, checksums and the commit that
built them, and ``make views-check`` reads each view back in a fresh session of the
router. The release record holds the manifest of the released views, with their
checksums.

==========================  ==================================================================
View                        Content
==========================  ==================================================================
final.gds                   the layout, merged with the kit's cells and SRAM macros, with
                            the pin shapes on the drawing datatypes too
lamp_detector.lef           abstract: outline, signal pins on met2 to met4, supply pins on
                            met5, every layer from nwell to met5 blocked over the die, with
                            nwell to met3 open over the keep-out
lamp_detector_slow.lib      timing model at ss, 1.60 V, 100 C
lamp_detector_fast.lib      timing model at ff, 1.95 V, -40 C
final.v                     routed gate-level netlist with the scan chains, without taps,
                            fill and supply pins
route_slow.spef,            parasitics of the routed block, extracted with the kit's
route_typical.spef,         maximum, nominal and minimum RC rules
route_fast.spef
lamp_detector_func.sdc      func-mode constraints as timed on this layout
lamp_detector_shift.sdc     shift-mode constraints as timed on this layout
==========================  ==================================================================

Every output port is driven by a flop or a buffer whose net has no other load, so the
chip's load on a port cannot slow a path inside the block. The ECO stage of the flow
buffers the ports that synthesis and repair had left on shared nets or behind logic,
51 in this layout: ``desc_valid``, ``pix_lamp[0]`` and 49 of the 64 ``desc_data``
bits.

Each timing model is written in a session that loads its own corner alone, because
with both corners loaded the fast model takes the slow clock-to-output delays. The
models are written without the port drivers of the constraints, which would otherwise
be counted into every arc from a clock port, and without the constraints' derates, so
the chip must apply its own OCV and aging derates to the instance (late cell delays
1.092, and 1.144 inside the SRAMs, in the block's sign-off). The models leave out the
path exceptions that use ``-through`` or ``-to``, so the reset and crossing bounds are
not in them, and their checks on those paths are tighter than the block's constraints.
``scan_en`` and ``test_mode`` have no arcs, because func mode holds them, and there is
no model of shift mode. The reset inputs have setup arcs, and ``core_rst_n`` also has a
combinational arc to ``pix_valid`` and ``desc_valid``, which it holds low while it is
low.

In the slow model the worst clock-to-output, counted from the ``core_clk`` pin, is
6.413 ns at the pixel outputs (``pix_line_start``) and 5.646 ns at the descriptor
outputs (``desc_valid``), 5 ps and 7 ps above the flat routed design timed the same way
without derates (``make views-check``). The fast model gives 2.238 ns and 1.931 ns. The
sensor inputs need a setup of 0.338 ns before the ``sns_clk`` edge at the pin in the
slow model and 0.024 ns in the fast one.

``scan_in[6]`` and ``scan_in[7]`` have their setup and hold arcs on the falling edge of
``sns_clk``, because each ``sns_clk`` chain starts on a falling-edge flop (section Scan
and test). The other ports' arcs on ``sns_clk`` take its rising edge. The slow model's
minimum period of ``sns_clk`` is 18.183 ns, set by the paths between its rising- and
falling-edge registers, which have half a period, and it stays under the 26.936 ns
period.

The two SDC files are written from the layout, so the clocks are propagated and the
budgets' reference points are resolved to register clock pins of this netlist. Neither
reads another file. The driving cells name the kit's slow library, which must be
loaded when the files are read. With final.v and the SPEF of a corner they time the
block flat, as sign-off does.

Compatibility with release 1.7
------------------------------

Release 1.8 is pin-compatible with release 1.7. Its abstract was compared with release
1.7's, written by the flow in a clone of commit 0a2c3ec on the same machine
(/var/cache/lamp_detector/r17x_build), whose LEF has the checksum of release 1.7's
manifest (SHA-256 41b200f7...). With the antenna figures left out the two files are
equal line for line; the antenna figures differ on 125 of the 240 pins, because the
block is placed and routed anew. The chip's antenna check of the wires that it draws
to the pins must read release 1.8's abstract. The timing models keep release 1.7's
pins, buses and arcs, with the figures of the new layout (section Views). The netlist
has the same ports with new cells and instance names.

System software
    Nothing changes against release 1.7: the RTL is the same.

Masks
    Every layer is new, the base layers included.

Compatibility with release 1.6
------------------------------

Release 1.7 is pin-compatible with release 1.6. Its abstract was compared with release
1.6's, written by ``make views`` in a clean clone of commit 7b6abb6 on the same
machine (/var/cache/lamp_detector/r16v_build). Every view of that build, the LEF
among them (SHA-256 59c00312...), has the checksum of release 1.6's manifest. The
outline, the 240 pins with their names, directions, layers and shapes, and the
obstructions are equal, and the two files differ only in antenna figures. These differ
on 235 of the 240 pins, because the block is placed and routed anew. VDD, VSS and three
signal pins (``pix_lamp[1]``, ``scan_in[0]``, ``scan_in[2]``) keep all of theirs.

==============================  ===================  ===================
Antenna figure                  Inputs that differ   Outputs that differ
==============================  ===================  ===================
metal and side areas            97                   118
cut area                        3                    40
gate area                       12                   --
diffusion area                  --                   85
maximum ratios                  116                  --
==============================  ===================  ===================

The chip's antenna check of the wires that it draws to the pins must read release 1.7's
abstract. The timing models keep release 1.6's pins, buses and arcs, with the figures of
the new layout (section Views). The netlist has the same 238 ports with new cells and
instance names, the spare cells among them, and the constraints resolve their
reference points to registers of this netlist.

System software
    Against release 1.6 one change can be seen. After a sensor reset the first frame
    start is taken as it comes, as in release 1.5 (Interface of lamp_detector, section
    Resets). Release 1.6 dropped it as on a full FIFO while a frame-start entry written
    before the reset, or one of a beat sampled in the reset, still waited in the FIFO,
    so that frame lost its first beats and was broken.

    Against release 1.5 the change of release 1.6 remains. A frame start that comes
    while the sensor side still sees the previous frame-start entry in the FIFO is
    dropped as on a full FIFO, and its frame is broken and runs on the registers
    written before its first accepted beat. This happens where beats of the frame
    before were dropped, or after a frame that ended early, which drops no beat of its
    own but can cost the next frame its first beats. The frame whose entry waited runs
    on the registers written before its own frame start, where release 1.5 could run it
    on the next frame's registers or on a mix of both sets (Interface of lamp_detector,
    sections Configuration beats and Frames, overflow and broken frames). With frames
    of the legal sizes sent whole and no dropped beats nothing changes. The notes of
    release 1.6 gave this change as seen only after dropped beats, which was wrong.

Masks
    Every layer is new, the base layers included.

Spares
    The block carries a new set of 725 spare cells in 29 groups (section Spare
    cells), all of them free.

Instances and orientation
-------------------------

The block's origin is its southwest corner. The die is a whole number of met2 pitches
(6,283 x 0.46 um) wide and of met3 pitches (2,844 x 0.68 um) high, so a placement at a
multiple of the site (0.46 x 2.72 um), mirrored or not, keeps the met2 and met3 pins on
the chip's tracks. The met4 tracks (0.92 um pitch) are not symmetric across the
width, so in MY and R180 the ``core_clk`` pin lies 0.46 um off the chip's met4
tracks.

Pin edges
~~~~~~~~~

=======  ================  =====================  ======================  =====
Edge     Ports             Layer                  Span along the edge     Count
=======  ================  =====================  ======================  =====
west     ``sns_*``         met3                   y 783.70 to 982.94      104
east     ``pix_*``         met3                   y 987.70 to 1,074.74    48
south    ``desc_*``,       met2, ``core_clk`` on  x 1,596.66 to 2,227.09  86
         ``core_clk``,     met4
         ``core_rst_n``,
         ``test_mode``,
         ``scan_*``
=======  ================  =====================  ======================  =====

The west pins include ``sns_clk`` (y 982.94) and ``sns_rst_n``. ``core_clk`` stands at
x 1,596.66, between the third and the fourth macro of the south row, and the block's
root buffer stands next to it, so the chip's clock driver sees a short port net (about
10 fF). The ``sns_clk`` port net loads its driver with about 17 fF.

Orientation
~~~~~~~~~~~

An orientation moves the keep-out, the pin edges and the supply pins with it:

===========  ==============  ============  ============  ==========  ======================
Orientation  Keep-out        ``sns_*``     ``pix_*``     South pins  Supply pins (y of VDD)
===========  ==============  ============  ============  ==========  ======================
R0 (N)       northeast       west          east          south       106.18 + 100 k
MY (FN)      northwest       east          west          south       106.18 + 100 k
MX (FS)      southeast       west          east          north       24.54 + 100 k
R180 (S)     southwest       east          west          north       24.54 + 100 k
===========  ==============  ============  ============  ==========  ======================

A mirror about the y axis keeps the supply pins at the same heights, so both
instances can share one set of chip straps. A mirror about the x axis moves them by
18.36 um against a 100 um pitch. The abstract declares ``SYMMETRY X Y``. The
orientations above rest on this arithmetic on the views, and no mirrored instance was
placed or routed.

Keep-out
~~~~~~~~

A square of 300 x 300 um at the northeast corner of the block (x 2,590.18 to
2,890.18, y 1,633.92 to 1,933.92 in R0) is kept free for the chip's process and
temperature monitor. The block places no cells there and routes nothing on met1 to
met3. Its met4 and met5 power straps pass over the square, so the monitor must use
met1 to met3 only, and its wiring must reach it across the north or east edge of the
block, because the block's own met1 to met3 routing and cells surround it on the other
two sides. The abstract opens nwell, pwell, li1 and met1 to met3 over the square and
blocks met4 and met5 there.

Clocks, resets and power-up
---------------------------

=============  ===========  ==========  ============================================
Clock          Frequency    Period      Source
=============  ===========  ==========  ============================================
``core_clk``   75 MHz       13.333 ns   chip core clock, entering on the south edge
``sns_clk``    37.125 MHz   26.936 ns   camera link clock, entering on the west edge
                                        with its data
=============  ===========  ==========  ============================================

The two clocks are asynchronous to each other, and the block synchronizes its
crossings itself. In shift mode both run at 25 MHz.

The ``core_clk`` budgets below are counted from the mean arrival of ``core_clk`` at
the block's registers, so the chip must clock the logic on the far side of the pixel
and descriptor ports that much later than the edge at the block's pin. The sensor
budget is counted from the ``sns_clk`` edge at the pin, so the sensor link needs no
balance beyond its own data to clock window.

The mean arrivals below are counted from an ideal edge at the input of a
``sky130_fd_sc_hd__buf_2`` that drives the clock pin, as the constraints assume and
sign-off measures them, and, for the timing models, from an ideal edge at the pin
itself. The chip's own clock driver takes the place of the ``buf_2``.

=======================================================  ==============  ==============  ==============
Clock arrival (ns)                                       ss_100C         tt_025C         ff_n40C
                                                         1v60            1v80            1v95
=======================================================  ==============  ==============  ==============
``core_clk`` mean, sign-off, ``buf_2`` at the pin        3.537           1.972           1.318
``core_clk`` mean, timing model, edge at the pin         3.437           --              1.252
``sns_clk`` mean, sign-off, ``buf_2`` at the pin         2.753           1.533           1.031
``sns_clk`` mean, timing model, edge at the pin          1.330           --              0.512
sensor capture register, clock report, ``buf_2``         0.952 to        --              0.384 to
                                                         0.980                           0.397
sensor capture register, timing model, edge at the pin   0.768 to        --              0.318 to
                                                         0.796                           0.331
=======================================================  ==============  ==============  ==============

The port registers lie within 0.228 ns of their clock's mean (the sign-off run's port
skew).
The sensor capture register is clocked ahead of the rest of its domain on purpose, so
that the 1.0 ns minimum input delay meets hold at it.

The sign-off command's ``sns_clk`` mean in the table averages every register of the
clock, each from the edge that it takes. The timing models' ``sns_clk`` means, like the
constraints' budgets, count only the 147
registers that take the rising edge of that clock, 102 of them the capture register.
The 1,894 FIFO entries and configuration registers take the falling edge, through the
block's clock inverters (Specification of lamp_detector, section Clock structure),
and are left out, so that mean lies well ahead of the sign-off's mean over every
register of the clock. This changes nothing at the sensor ports, because the capture register
still takes the sensor inputs on the rising edge and their budget is counted from the
edge at the pin. The mean is the reference of the ``sns_clk`` scan ports, and in shift
mode of all ``sns_clk`` ports. Those budgets keep their values, so the chip's logic
on the far side of them must be clocked to the new mean.

``core_rst_n`` and ``sns_rst_n`` are active low, asserted asynchronously and released
inside the block through two-flop synchronizers. They carry no timing budget: each is
bounded only to one ``core_clk`` period inside the block. At power-up:

#. Hold ``test_mode`` and ``scan_en`` low, and assert both resets together.
#. Start both clocks, and keep both resets low while the clocks run. The testbench
   holds them for 12 ``sns_clk`` periods.
#. Release the resets. The testbench releases ``core_rst_n`` first and ``sns_rst_n``
   2.9 ns later. The other order at power-up was not simulated.

Beats sampled up to the ninth ``sns_clk`` edge after the release are cleared, every
beat from the eleventh edge on is accepted, and the ports transfer as Interface of
lamp_detector, section Resets, gives. After power-up either reset may be asserted alone at any time, for any
width.

Port budgets
------------

Every input is assumed driven by ``sky130_fd_sc_hd__buf_2``. Every output drives
10 fF, except ``desc_valid`` and ``desc_data``, which drive 20 fF because the
consumer sits across the die. The SDC views carry these drivers and loads. The timing
models carry neither: their arcs are tables of input transition and output load, and
the chip's own drivers and loads apply.

In func mode:

=====================================  ==========  ========  ========  ==============  ===========================
Ports                                  Clock       Min (ns)  Max (ns)  In block (ns)   Counted from
=====================================  ==========  ========  ========  ==============  ===========================
``sns_*`` inputs                       sns_clk     1.0       10.8      15.7            ``sns_clk`` edge at the pin
``pix_ready``                          core_clk    1.0       6.0       6.9             mean arrival
``pix_*`` outputs                      core_clk    0.0       6.0       6.9             mean arrival
``desc_ready``                         core_clk    1.0       7.3       5.6             mean arrival
``desc_valid``, ``desc_data``          core_clk    0.0       7.3       5.6             mean arrival
``scan_in[5:0]``, ``scan_en``          core_clk    0.333     5.333     7.6             mean arrival
``scan_out[5:0]``                      core_clk    0.0       5.333     7.6             mean arrival
``scan_in[7:6]``, ``scan_en``          sns_clk     0.673     10.774    2.3             mean arrival
``scan_out[7:6]``                      sns_clk     0.0       10.774    15.8            mean arrival
=====================================  ==========  ========  ========  ==============  ===========================

The last but one column is the time left inside the block after the 0.4 ns setup
uncertainty. ``desc_ready`` crosses the die too, so it has the longer budget.
``scan_in[7:6]`` reach falling-edge flops at the head of the ``sns_clk`` chains, and
``scan_en`` reaches all flops, so their column counts half the period (13.468 ns).
``scan_en`` and ``test_mode`` are held low by case analysis in func mode, so the
``scan_en`` budgets are written down but not timed.

In shift mode both clocks have a 40 ns period, and every port takes 2.5% to 40% of it
on inputs and 0% to 40% on outputs, counted from the mean arrival of its clock:

=================================================================  ==========  ========  ========
Ports                                                              Clock       Min (ns)  Max (ns)
=================================================================  ==========  ========  ========
``scan_in[5:0]``, ``pix_ready``, ``desc_ready``, ``scan_en``,      core_clk    1.0       16.0
``test_mode``, ``core_rst_n``
``scan_out[5:0]``, ``pix_*`` and ``desc_*`` outputs                core_clk    0.0       16.0
``scan_in[7:6]``, ``sns_*`` inputs, ``sns_rst_n``                  sns_clk     1.0       16.0
``scan_out[7:6]``                                                  sns_clk     0.0       16.0
=================================================================  ==========  ========  ========

Shift mode holds ``scan_en``, ``test_mode`` and both resets high by case analysis.
``scan_in[7:6]`` are taken on the falling edge there too, 20 ns after the edge that
their budget counts from, which leaves 3.6 ns inside the block.

Power
-----

The block has one supply, VDD, and one ground, VSS. Its supply pins are the ends of the
met5 straps on the west and east edges: 3.2 um wide and 10 um long, 19 for each net
on each edge, 38 in all for each net. In R0 the VDD straps lie at y = 106.18 + 100 k um
and the VSS straps at y = 56.18 + 100 k um (k = 0 to 18), each 3.2 um high. The chip
must connect every strap end on both edges, because the block's drop analysis feeds
the grid at all of them. The block uses met5 across its whole area, so the chip's
met5 cannot pass over it.

The block's share of the chip's drop budget is 3% of the supply on each rail, measured
from those pins, with 4 mW assumed for each SRAM. Its static drop and its power at
tt_025C_1v80 on one workload frame are 9.13 mV (0.51%) and 81.43 mW. Both figures are
estimates, because the SRAMs' power is only the assumed figure. The chip's drop up to
the pins adds to the block's.

Spare cells
-----------

The block carries 725 spare cells in 29 groups of 25, 4,608.2 um2 in all
(``make spare-report``), so that a later change can be made in the metal layers
alone. They stand among the logic inside the outline and add nothing at the ports.
The inputs of the spare gates and the data inputs of the spare flops are tied low to
their group's tie cell, and the reset flops' RESET_B is tied high. The gates' outputs
are open, so a chip-level check of unloaded outputs will list them (instances
``spare_g00_*`` to ``spare_g28_*`` in final.v). The 58 spare flops are clocked by the
ungated ``core_clk`` tree and stitched into the ``core_clk`` chains, so they shift
with the other flops and capture 0. The spares are part of the block's area and power
figures. Their flops take clock power at each ``core_clk`` edge, and their gates draw
leakage only.

A later metal-only change rewires spares and keeps the placement, the clock tree, the
pins, the outline and the base layers, so that only the metal layers of the block
change (Specification of lamp_detector, section Spare cells).

Scan and test
-------------

``test_mode`` and ``scan_en`` must be held low in functional operation. For scan
shift the tester sets both high, holds both resets high and runs both clocks at
25 MHz.

=======  ==============  ==========================================  ==============
Chains   Shift clock     Ports                                       Flops a chain
=======  ==============  ==========================================  ==============
0 to 5   ``core_clk``    ``scan_in[5:0]``, ``scan_out[5:0]``         1,422 or 1,423
6, 7     ``sns_clk``     ``scan_in[7:6]``, ``scan_out[7:6]``         1,020 or 1,021
=======  ==============  ==========================================  ==============

No chain mixes clock domains, and a full shift takes 1,423 cycles of the shift clock
(56.9 us at 25 MHz). The ``core_clk`` chains hold the 58 spare flops. Each ``sns_clk``
chain shifts its falling-edge flops, the FIFO entries and configuration registers,
ahead of its rising-edge flops. ``scan_in[7:6]`` are therefore taken on the falling
edge and ``scan_out[7:6]`` change after the rising edge, and a bit moves one flop in
each shift cycle (Specification of lamp_detector, section Modes and test).

Every flop is on a chain, including those behind clock gates, because ``scan_en``
opens the gates. In test mode the reset synchronizers pass the reset inputs through,
so the tester controls both resets. Only shift is timed. Capture at speed is not part
of the sign-off modes, and no test patterns are delivered.

SRAM timing
-----------

The kit's SRAMs have a typical timing view only. Sign-off and the block's models use
it at every corner, derated by 1.144 late and 0.90 early, so every figure of a path
through an SRAM, in the block's sign-off and in its timing models, is an estimate.

The kit's views limit the address and mask slew to 0.04 ns, the edge of their
tables, which no cell of the kit meets at the slow corner. The flow holds every SRAM
input to 0.15 ns, and sign-off to the 1.0 ns data limit. The slews the SRAMs see lie
past the tables' edge, so the SRAM delays and checks at those slews are extrapolated
and are estimates too.

==========  ========================  ======================  ===========================
Corner      Worst SRAM input slew     Pins over 0.10 ns       Worst setup and hold slack
                                                              at an SRAM input
==========  ========================  ======================  ===========================
ss          0.134 ns                  314 of 409              1.282 ns setup, 0.660 ns hold
tt          0.081 ns                  0                       7.051 ns setup, 0.346 ns hold
ff          0.060 ns                  0                       0.222 ns hold
==========  ========================  ======================  ===========================

These figures come from ``make sram-slew``. The worst slew at the slow corner is at
``din0[3]`` of the labeler's A3 macro, the worst setup slack at the read address
``addr1[3]`` of the tracker's B2 macro, and the worst hold slack at ``addr0[5]`` of A3.

What sign-off did not cover
---------------------------

The sign-off run states what it left out, and the chip team should take these as open:

* The SRAMs are black boxes in DRC and LVS. Their insides are the kit's.
* Density was not checked by DRC.
* The router's checker skips some LEF58 enclosure rules, and holds the trunk nets to
  the LEF's spacing, not to their own rule. The flow therefore reserves the double
  spacing beside the trunks itself, and the project's trunk report measures the drawn
  width and clearance. The smallest trunk clearance is 0.88 um on met4, against the
  rule's 0.60 um, between the ``sns_clk`` rise and a VSS strap. The ``core_clk`` rise
  and its west branch meet at a first-level buffer and stand 1.18 um apart, and only
  the check in the route and ECO stages holds such a pair to the rule. On met5 no shape
  stands within 4.80 um of a trunk.
* Paths through the SRAMs, their power and the IR drop rest on typical views and the
  assumed 4 mW a macro.
* Power comes from a simulation without cell delays, so glitch power is left out.
* 61 of 32,087 compare points of the RTL against the final netlist rest on 20,000
  random cycles rather than a proof. Equivalence was checked with ``scan_en`` low, and
  the scan outputs were not compared.
* Shift mode was not searched for clock-domain crossings. The crossing check is
  structural, and Gray coding and data stability are left to the testbench.
* The resets are timed by a maximum delay alone, with no port budget.
* The 103 registers listed as the sensor capture register are not held to the mean
  arrival, and 190 SRAM address and mask pins are held to the constraints' slew limit
  in place of their own.

The GDS is read back only by sign-off's DRC and LVS, not by ``make views-check``.
