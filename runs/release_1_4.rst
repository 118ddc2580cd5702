=========================
Release 1.4, not released
=========================

Release 1.4 bounds the age of the active lamp set during a run of broken frames
(Interface of lamp_detector, section Lamp set age) as a metal-only change on the
release 1.3 layout (Specification of lamp_detector, section Release 1.4 metal-only
change). It is not released: its one sign-off run so far failed the clock pin slew at
the typical corner, and the stage that mends that had not closed when this record was
written. Nothing of release 1.4 is tagged.

The run
-------

The ECO layout judged here was built by the stage of commit 2f690ac on a build of
release 1.3 whose views equal release 1.3's manifest (make views redid nothing). The
command was ``signoff run signoff/lamp_detector_eco.toml --out build/signoff/eco-full``,
06:27 to 07:11 UTC, while other runs shared the machine.

=========================  ==========================================================
Check                      Result
=========================  ==========================================================
lock, design, size,        pass
structure, bench
crossings, grid,           pass
parasitics, electrical,
slack, corners
placement, antenna,        pass
exceptions, coverage,
constrained, sdc
macros, routing, equiv,    pass (drc: the deck found nothing)
mutants, gatesim (24 of
24), rtl, power, ir, lvs,
drc, goals
clocks                     fail: slew at tt_025C_1v80 151.06 ps against 150 ps, at
                           ``u_blob_path.u_labeler.update_fresh`` (release 1.3:
                           149.4 ps), 22 of 10,554 clock pins over
frozen                     open: 58 new contacts counted as li1 changes (pending row)
record                     error: runs/signoff.csv holds no row for the ECO
                           configuration yet
=========================  ==========================================================

Figures of that run: cells added, removed, resized and moved 0, nets rerouted 69
(goal at most 75), setup +0.260 ns, hold +0.085 ns, power 81.588 mW, cell area
492,440 um2, IR drop 0.51% (9.16 mV). The setup and hold figures are release 1.3's
worst paths, which the change does not touch.

The clock slew miss comes from coupling. In the sign-off command's typical
parasitics the leaf net of ``update_fresh`` holds 35.56 fF against 34.51 fF in release
1.3, and only the changed nets differ between the two layouts' DEFs. The stage now
extracts the typical corner by the same rules after each round, lists the clock nets
that gained more than 0.3 fF and keeps new wires 0.3 um further from them in the next
round.

The masks
---------

``make gds-layers`` on that layout against the release 1.3 GDS::

    gds layers: mcon (67/44) differs, 192 polygons, 3.536 um2
    gds layers: met1 (68/20+68/16) differs, 500 polygons, 179.177 um2
    gds layers: met2 (69/20+69/16) differs, 398 polygons, 493.084 um2
    gds layers: met3 (70/20+70/16) differs, 166 polygons, 1112.116 um2
    gds layers: mask list: mcon met1 via met2 via2 met3

li1, via3, met4, via4 and met5 are unchanged. An earlier stage, whose router was
allowed to cure antennas, added diodes in its scratch session and left two li1 pads
on no pin, which this comparison found (0.058 um2); the stage now bars the router's
antenna cure and counts the cells after routing.

The spares
----------

``make spare-report`` on that layout with its list of used spares passed: 44 spares
used, 652 free, every used one connected and in place, the chains at their start
lengths. The blob table, the frame resolver and the labeler no longer hold a whole
change of release 1.2's size within reach on the free spares.
``make spare-report-broken-used`` failed on each of its two faults, on that spare
alone.

What is open
------------

* The stage with the coupling rounds, the 0.9 ns budget on spare-driven nets and the
  frame close taken from the frame counter's gate enable (commit 0c6130f) had not
  closed when this record was written, so no layout of it has been judged.
* The clock pin slew at the typical corner (151.06 ps on the judged layout).
* ``make signoff`` of both layouts in one call, the release run, the second build and
  the views' manifest have not been run.
* The ECO configuration's row in runs/signoff.csv, the picture of the changed region,
  the comparison with release 1.3 and the cause of release 1.3's drop in the SRAM B2
  read address's setup slack are not written.
* The frozen li1 item stays on the pending list (Specification of lamp_detector,
  section The masks and the frozen table).
* The review's findings E2 and E5 are met in the stage and the specification but no
  layout of the stage that meets them has been judged (Design review of lamp_detector,
  section Release 1.4 metal-only change).

A rehearsal of CI on a clean clone of commit d609825 with an empty home folder passed
all 24 steps in 18 min 56 s, the release 1.4 patch's model tests and its testbench's
mutants among them.
