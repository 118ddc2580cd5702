===========
Release 1.5
===========

Release 1.5 of ``lamp_detector`` is commit 5683546, tagged ``v1.5``. It respins the base
layers of release 1.4. The active lamp set's age bound, which release 1.4 made as a
metal-only change, is part of the RTL, and three defects of the RTL that releases 1.3
and 1.4 share are mended:

* A recycled label that absorbed another label in the run of its allocation lost that
  label's record. The fold combined the absorbed record into the label's record from its
  earlier use, and the run's fresh write then replaced the combined record.
* A core reset pulse that held no ``core_clk`` edge left an operation in the blob
  table's gated stages, and ``stage_gate_hold`` failed three edges after the release.
* A sensor reset cleared the active configuration set asynchronously while the core
  could be copying it with plain flops, so a copy could hold bits of both sets.

The layout is built anew on release 1.4's floorplan, pins and power grid, with a new set
of spare cells. Release 1.5 is **signed off**. On a clean clone with an empty
build folder ``make signoff`` passed in one call, every project script and its broken
input and the sign-off run in SIGNOFF PASS, and the release run with ``--release`` on
the same build passed too.

Commands
--------

::

    git clone REPOSITORY /work/r15c && cd /work/r15c && git checkout 5683546
    mkdir -p /var/cache/lamp_detector/r15c_build
    ln -s /var/cache/lamp_detector/r15c_build build      # empty
    make signoff

The machine had 15 cores and 47 GB. Synthesis and every session of the router ran at 8
threads, the simulator at 3, and the sign-off command chose its own parallelism.

========================  ===========================  ===========================  ===========
Run                       Start (UTC)                  End (UTC)                    Wall time
========================  ===========================  ===========================  ===========
make signoff              2026-12-23 07:39:41          2026-12-23 08:05:50          26 min 9 s
signoff run --release     2026-12-23 08:11:34          2026-12-23 08:31:53          20 min 19 s
========================  ===========================  ===========================  ===========

``make signoff`` built the kit copies, synthesis, floorplan, placement, clock trees,
routing, the ECO stage, the final database, the GDS, every view and the manifest in
its first 2 min 20 s (the manifest was written at 07:42:01), then ran the project's 28
scripts and broken inputs and the whole sign-off run. The release run judged the same
build folder again.

A rehearsal of CI on commit 2be9543, which adds this record and documents to the
release commit (``.ci/run`` on a clean clone with an empty home folder), passed its 22
steps in 6 min 30 s.

The development build (/var/cache/lamp_detector/main_build) wrote views equal to the
release build's in every checksum, the GDS included, from the flow and RTL of commit
052e15e, which equal the release commit's.

Verdicts
--------

``make signoff``::

    SIGNOFF PASS lamp_detector: 30 passed; not applicable: frozen, rebuilt, levels, faults
    0 failed

The release run, without its notes::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    6 of 6 items passed, 23 s
    PASS  bench        16 of 16 items passed, 46 s
    PASS  crossings    9 of 9 items passed, 67 s
    PASS  equiv        6 of 6 items passed, 69 s
    PASS  placement    4 of 4 items passed, 109 s
    PASS  parasitics   3 of 3 items passed, 114 s
    PASS  electrical   19 of 19 items passed, 115 s
    PASS  corners      12 of 12 items passed, 116 s
    PASS  slack        42 of 42 items passed, 118 s
    PASS  grid         7 of 7 items passed, 123 s
    PASS  antenna      1 of 1 items passed, 123 s
    PASS  coverage     3 of 3 items passed, 136 s
    PASS  exceptions   3 of 3 items passed, 199 s
    PASS  clocks       16 of 16 items passed, 199 s
    PASS  constrained  19 of 19 items passed, 199 s
    PASS  sdc          23 of 23 items passed, 200 s
    PASS  macros       15 of 15 items passed, 324 s
    PASS  routing      6 of 6 items passed, 361 s
    PASS  rtl          7 of 7 items passed, 530 s
    PASS  lvs          12 of 12 items passed, 654 s
    PASS  mutants      2 of 2 items passed, 801 s
    PASS  drc          3 of 3 items passed, 1149 s
    PASS  power        4 of 4 items passed, 1154 s
    PASS  gatesim      24 of 24 items passed, 1162 s
    PASS  ir           2 of 2 items passed, 1211 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lamp_detector: 30 passed; not applicable: frozen, rebuilt, levels, faults

The mutants' two survivors are release 1.3's (the tracker's start state in the
new-track clear and the configuration registers' clock inverter). The comparison with
the RTL leaves 64 of 32,069 compare points to 20,000 random cycles, the merge lanes'
blend products among them.

The mends and their tests
-------------------------

Each test was added to the project's testbench and seen to fail on the RTL of commit
629886f, which holds release 1.4's change and none of the mends, and to pass on the
mended RTL (Test plan of lamp_detector, section Fold order, short core resets and the configuration
copy).

Recycled label
    The blob table now withholds a fold read or update of the address whose fresh
    record the labeler's run register still gathers, until that run is written
    (Specification of lamp_detector, section Blob table). The codes case holds eight
    32 x 16 frames of the issue's pattern, one for each eighth of the ``core_clk``
    period in phase. On 629886f all eight report the recycled label as x 1..9, y 3..3
    with the run's own peak::

        frame 4 descriptor 1: expected blob 000020480401dea4 (lamp 0 track 0 x 1..9 y 2..3 peak 2f5 area 4),
            seen blob 018020480601d9c4 (lamp 0 track 3 x 1..9 y 3..3 peak 2ce area 4)

    The sign-off bench allows twelve runs, so the frames went into the codes case
    instead of a run of their own. The random 46 x 12 frame of the issue was not
    added, since neither its pixels nor a seed are known.

Short core reset
    The core reset clears the blob table's ungated issue register, so the two edges
    that every core reset gives before its release empty the gated stages
    (Specification of lamp_detector, section Clock gates). The resets run now gives
    nine core reset pulses of 2 to 13 ns that hold no rising edge, each 0.15 ns after
    an edge at which the blob table took an operation, three each in labeling, folds
    and tracking. On 629886f each leaves the operation in stage 2::

        ERROR: rtl/blob_table.sv:182: [ProcAssertFail] concurrent assertion failed ...
            Scope: lamp_detector_tb.dut.u_blob_path.u_blob_table.stage_gate_hold

    The sign-off bench evaluates the RTL's assertions too, and failed there as well.

Configuration copy
    The active set has no reset. The core sees the sensor domain's synchronized reset
    through a two-flop synchronizer, counts the entries written before it, and a frame
    that opens on such an entry, or while the reset is seen, copies the reset values
    (Specification of lamp_detector, section Clocks and resets). The reset crossing
    between the domains now names the clear handshake's reset synchronizers as its
    only ends, and the new synchronizer stands as a crossing of its own. With that
    list, the crossing check still passed on the release 1.3 netlist, because it does
    not follow a reset through a register's clear pin (``signoff help logic``: reset
    domain crossings are not judged). The testbench's probe stands in: compiled for the
    RTL runs of ``make gate-assertions``, it fails a frame opening whose copy equals
    the active set when that set changed within the ``core_clk`` period before the
    edge. Six sensor resets in the resets run fall there, 1.0 to 12.9 ns before the
    edge, while a frame-start entry waits for the previous frame's close. On 629886f::

        the frame that opened at 4312742.293 ns copied the active configuration set 10.057 ns
            after it changed, within one core_clk period
        97 frame openings copied the configuration, 6 of them within a core_clk period after a sensor reset
        BENCH FAIL: 6 errors

    No test shows at the ports which set such a frame runs on (Test plan of
    lamp_detector, known gaps).

The review of the mends (Design review of lamp_detector, section Release 1.5 mends)
found that the count's last pointer sample stood only 0.27 ns after the last pointer
move before the reset once each crossing takes its full core cycle (M1). The count
now loads for one cycle more, which gives about 13.6 ns on either side.

The layouts
-----------

The first layouts of the mended RTL met timing but failed the clock checks, and two
whole sign-off runs failed setup at a scan input and the cell area goal. Each fix went
into the flow, and the layout was built again from synthesis. The figures are those of
the sign-off command's checks that each row names.

=========  ==========================================  ==========================================
Commit     Sign-off's failing items                    Cause and fix
=========  ==========================================  ==========================================
93823db    port skew 0.5745 ns at B1's                 chain 5 ended on an SRAM capture register,
           ``read_data[14]``; clock pin slew           whose leaf is 0.57 ns early; four spare
           151.81 ps at the typical corner (setup      flops 100 to 140 um beyond a leaf's
           +0.222 ns, 490,750 um2)                     registers. No chain ends on an SRAM
                                                       capture register (b4411df)
35734df    none of the clock checks                    spare flops join the leaf whose box grows
                                                       least
9edb8d1    clock pin slew 186.01 ps; port skew         that rule put a spare flop far from its
           0.503 ns at a spare flop                    leaf's buffer, and a chain ended on a
                                                       spare flop
(dev)      clock pin slew 159.82 ps                    a spare group 111 um from any register
                                                       on a ``clkbuf_8`` leaf
540fc07    setup -0.031 ns, ``scan_in[7]`` to a FIFO   spare flops join the leaf of the nearest
           entry, in the whole sign-off run            register, two to a leaf, far groups get a
                                                       ``clkbuf_4`` of their own (540fc07); the
                                                       sensor chains started 2.7 mm from their
                                                       inputs
f0290e8    cell area 507,500 um2 against the goal of   each sensor chain starts on the
           495,000 um2 and the record, in the whole    falling-edge flop nearest its input
           sign-off run (setup +0.586 ns); the         (b18d610); at placement the repair's
           trunk report, on 5.6 um of ``sns_clk``      finish resized 5,648 cells after six had
           at the default width, and two broken        mended the one failing end, and a spare
           inputs' expectations                        flop whose nearest leaf was full went to a
                                                       leaf 150 um away (152.74 ps)
052e15e    none (setup +0.376 ns, hold +0.089 ns,      placement repair ends before its finish
           492,734 um2)                                (-0.5 ns margin), spare flops take a leaf
                                                       only within 40 um, the broken chain check
                                                       takes a difference of 2 or more
=========  ==========================================  ==========================================

The trunk report's failure on f0290e8 did not come back on the next layout, and its
cause was not traced further.

Against release 1.4
-------------------

=====================================  ======================  ======================
Figure                                 Release 1.4             Release 1.5
=====================================  ======================  ======================
setup, ss (worst; logic paths)         +0.260 ns; +1.340 ns    +0.376 ns; +1.013 ns
hold, ff                               +0.085 ns               +0.089 ns
port skew, ss                          0.316 ns                0.339 ns
clock pin slew, tt                     149.67 ps               133.7 ps
capture register insertion, ss         0.982 ns                0.964 ns
lamp set copy's unshared path, ff      0.424 ns                0.430 ns
SRAM input slew, ss                    0.132 ns                0.133 ns
SRAM B2 addr1 setup, ss                2.028 ns                2.047 ns
power, tt, workload frame              81.59 mW                81.49 mW
standard-cell area                     492,440 um2             492,734 um2
spares                                 725 cells, 4,608 um2    700 cells, 4,449 um2
synthesized cells                      33,042                  33,607
static IR drop                         0.51%                   0.51%
coverage, lines and branches           99.85%, 98.53%          99.85%, 98.55%
mutants                                28 of 30, 20 of 20      28 of 30, 20 of 20
scan shift                             1,420 cycles            1,422 cycles
=====================================  ======================  ======================

The worst logic path, in a merge lane's blend, has +1.013 ns, against +1.340 ns for
the worst logic path of release 1.4 on a placement of its own. No figure passes its
limit. The clock pin slew at the typical corner is 16 ps lower, now that no spare
flop joins a leaf far beyond its registers.

Release 1.4's open item tried again
-----------------------------------

The frozen li1 item of release 1.4 was tried again on this machine on 2026-12-23, with
sign-off 1.6d on a build of commit b416cd0 (``make views eco-views``, then ``signoff
run signoff/lamp_detector_eco.toml --only frozen``). It failed in the same way, on 55
contacts (``_02683_ (L1M1_PR new at 2059.91 664.87)`` and 54 more), and stands on
signoff/pending as before. Release 1.5 makes no metal-only change, so its own sign-off
has no frozen table.

Views manifest
--------------

The manifest of the views, written by ``make views-manifest`` in the release build and
copied here unchanged.

Hand-off views of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

:Commit: 5683546aeeedb1aaffea09d104e4439e3fe7ff7e
:Results: build/lamp_detector
:Written: 2026-12-23 07:42:01 UTC
:Run: views.sha a23db2e141a0af4449e8e94c694d07bd1a286d36717edec0e4401a9c9a2758ad, finish.sha 8afab085889de8858f6e19ac1cd24d7758850c172bad3e385f8f101bd0145045

=======================  =========  ================================================================
File                     Bytes      SHA-256
=======================  =========  ================================================================
final.gds                127348986  08c83d3cb2329eee6c293ec3bd8e86a37ff02363e7e61da4224f7ff3e841d7fc
lamp_detector.lef        120573     fba5e7b5d6305af8970556ee26fa18de151dbfb67aaf7a94b51a9138e73ac3fa
lamp_detector_slow.lib   538539     a3df62826ad572f33f5d83877f22c55ac0c6136f1642fa0875720dcde58db244
lamp_detector_fast.lib   586055     02d573abd04b6abe9540798b444280ec1002f1016bf4f690a7ed11a297be2253
final.v                  7747243    ed59b9ff353641f8358b45edbe757cce6ffaea2b04317bd384f2831f2af4c14f
route_slow.spef          76061870   0da25bff74567bc7948932783f9b7147fd41ce74d37f8094b5f267aa046dd883
route_typical.spef       74393117   d6ab250403c907207b15c4213d3b9cfcb71e2364d920485d885066a5a7aeb4de
route_fast.spef          72010159   ece56897d0c5b652c21cfa2234a7e901da53a37ac10a67af4c532a0d03f8ad57
lamp_detector_func.sdc   98792      bb90e83e6c64ac6f590ad4561172534c2e096d3114cdb9c922e3abcbeae25b1b
lamp_detector_shift.sdc  117442     fb59593ec141335654487273156450f1bc97474773778279a1a6e800c4634bf0
=======================  =========  ================================================================


What was not checked
--------------------

* No run shows at the ports which set a frame runs on when its frame-start entry waited
  in the FIFO at a sensor reset; the probe of ``make gate-assertions`` judges only the
  timing of the copy. The sign-off command's crossing check judges no reset-domain
  crossing.
* The interface's figures of the first pair's latency, the gap between small frames
  and the first beats after a reset come from simulations of the RTL at commit
  93823db with a bench kept outside the repository (the commit message of 5ba8050
  gives them); the count's change at 9edb8d1 does not touch those paths, and they were
  not measured again.
* The random 46 x 12 frame of the issue was not added to the cases, since its pixels
  and seed are not known.
* The SRAMs are black boxes to DRC and LVS, and their timing rests on typical views
  only, so every figure through them is an estimate.
* Review finding M6 (a dropped frame-start beat loading the active set during a held
  frame's copy) stands open since release 1.0.
