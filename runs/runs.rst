Runs
====

One row for each run that decided something. Slacks are at the slow corner
(ss, 1.60 V, 100 C) with the constraints' derates and uncertainty, before the clock
tree (ideal clocks); hold is at the same corner. Overflow is the placer's final density
overflow up to placement and the global router's overflow after it. Area is standard cells and macros.

=========  ==========  ========  ======  =====  ===========  ========  ====  ===========  ==================
Run        Commit      Stage     WNS ns  TNS    Hold ns      Overflow  DRC   Area um2     Record
=========  ==========  ========  ======  =====  ===========  ========  ====  ===========  ==================
capacity   2886f00 *   placed    +1.798  0      +0.067       0.099     --    2,611,207    Sizing
128
capacity   95aecd9     placed    +1.305  0      +0.116       0.100     --    2,576,001    Sizing
96
trial      681c5ab     placed    +1.460  0      +0.060       0.100     --    2,576,783    Placement
first      1731e24 *   routed    +0.755  0      +0.088       0         0     2,596,234    First routed
route                                                                                     layout
input      4db198b *   tree      --      --     --           --        --    --           First whole
buffers                                                                                   sign-off run
hold       4db198b *   global    +0.150  0      +0.059       1         --    --           First whole
margin                 route                                                              sign-off run
0.15
pins       4db198b *   routed    +1.338  0      +0.092       0         0     --           First whole
200 um                                                                                    sign-off run
whole      0ff0827     routed,   +1.103  0      +0.091       0         0     2,594,812    First whole
sign-off               signed                                                             sign-off run
                       off
trunk      db68e2a *   routed    +0.885  0      +0.095       0         0     2,594,808    Trunk width and
port nets                                                                                 clearance as drawn
placer     e99a7dd *   routed    +0.829  0      +0.106       0         0     --           Sizing
repair                                                                                    
off                                                                                       
SRAM       c0db5e0     routed    +0.761  0      +0.099       0         --    2,601,498    SRAM input slew
reference
SRAM       1dfa651     routed    +0.911  0      +0.085       0         --    2,606,944    SRAM input slew
0.15 ns
SRAM       1dfa651 *   routed    +0.443  0      +0.095       0         --    2,610,369    SRAM input slew
0.10 ns
second     2510c0d     routed,   +0.911  0      +0.085       0         0     2,606,944    Second whole
sign-off               signed                                                             sign-off run
                       off
port       b77058e     routed    +0.911  0      +0.085       0         --    --           Output ports on
buffers                                                                                   shared nets
release    508c855     routed,   +0.911  0      +0.085       0         0     2,606,997    Release 1.0
1.0                    signed
                       off
slew       bdc077b     tree      +0.328  0      -0.110       --        --    2,584,017    Slew and
buffers                                                                                   capacitance
                                                                                          buffers
clock      b544145 *   routed    +0.696  0      +0.102       0         0     --           Clock gates at
gates                                                                                     their registers
gated      e76303b *   routed,   +1.090  0      +0.085       0         --    --           Power by class
RTL                    timing                                                             and unit
release    d395b21     routed,   +1.092  0      +0.088       0         0     2,536,937    Release 1.1
1.1                    signed
                       off
first ECO  9284bd2 *   routed    +1.092  0      +0.088       0         0     2,537,213    Release 1.2
release    ea2ebea     routed,   +1.092  0      +0.088       0         0     2,537,235    Release 1.2
1.2                    signed
                       off
main with  906fb61     global    --      --     --           1         --    --           Spare cells
1.2 RTL                route
spares     4c908a0     routed,   +1.090  0      +0.053       0         0     2,541,649    Spare cells
                       timing
trunk      00f7ec7     routed    +1.186  0      +0.073       0         0     2,591,268    Trunk clearance
clearance                                                                                 reserved by the
                                                                                          flow
FIFO       7d2089b     routed    +0.468  0      +0.084       0         0     --           Release 1.3
falling
edge
config     918d632     routed    +1.051  0      +0.074       0         0     --           Release 1.3
falling
edge
spares at  6230d3d     routed    +1.028  0      +0.094       0         0     --           Release 1.3
one
register
spare      63bd109     routed    +1.122  0      +0.084       0         0     2,595,993    Release 1.3
flops
after
tree
release    12c0f1f     routed,   +0.260  0      +0.085       0         0     2,540,572    Release 1.3
1.3                    signed
                       off
first      2f690ac *   routed    +0.260  0      +0.085       0         0     2,540,573    Release 1.4
metal ECO
clock      417f6eb *   routed    +0.260  0      +0.085       0         0     2,540,573    Release 1.4
slew
stage
release    b416cd0     routed,   +0.260  0      +0.085       0         0     2,540,573    Release 1.4
1.4                    open
                       (li1)
mended     93823db     routed    +0.222  0      +0.104       0         0     2,538,883    Release 1.5
RTL
spare      540fc07     routed    -0.031  -0.03  --           0         --    2,555,329    Release 1.5
leaves
chain      f0290e8     routed    +0.586  0      +0.098       0         0     2,555,633    Release 1.5
heads
release    5683546     routed,   +0.376  0      +0.089       0         0     2,540,867    Release 1.5
1.5                    signed
                       off
release    7b6abb6     routed,   +0.129  0      +0.089       0         0     2,541,998    Release 1.6
1.6                    signed
                       off
mend       672748b *   routed    -0.071  -0.07  +0.093       0         0     --           Release 1.7
first
layout
release    0a2c3ec     routed,   +0.349  0      +0.091       0         0     2,536,162    Release 1.7
1.7                    signed
                       off
bounds     3b838aa     routed    +0.803  0      +0.091       0         0     2,543,223    Release 1.8
0.3
bounds     d3d6182 *   routed    +0.657  0      +0.088       0         --    --           Release 1.8
0.37
release    de244f8     routed,   +0.653  0      +0.088       0         0     2,542,179    Release 1.8
1.8                    signed
                       off
=========  ==========  ========  ======  =====  ===========  ========  ====  ===========  ==================

(*) capacity 128: the flow of that commit with the RTL of commit c3a516b. First route:
the stages of that commit on the placement of commit 681c5ab; overflow there is the
global router's, and DRC the detailed router's count. Input buffers, hold margin 0.15
and pins 200 um: trial runs of the flow before that commit, each with one change of
it missing. The input-buffer run stopped at the tree stage on 1.000 ns of capture
insertion, and the hold-margin run at global route. The routed rows from the pins run
on give the sign-off command's setup at the slow corner and hold at the fast one;
DRC is the deck's marker count. Trunk port nets: the route stage's own figures, with
the flow's extraction and the worst hold of both corners, and DRC the detailed
router's count, since the sign-off command has not run on that layout.

Placer repair off: the flow of that commit, whose three changes to placement and the
tree stage the sizing record describes, with the route stage's own figures (setup at
the slow corner, hold at the worst of both) and DRC the detailed router's count. The
SRAM reference row is the same flow with the scan input buffers and the SRAM leaves
on register branches.

Second sign-off: the whole run of the sign-off command on the flow of that commit,
recorded in runs/closure.rst, with the same layout as the SRAM 0.15 ns row.

Port buffers: the flow of that commit, with its ECO stage, judged by the timing,
electrical, clock, constraint and size checks of the sign-off command alone. Release
1.0: ``make signoff`` and the release run of the sign-off command on a clean checkout
of that commit, recorded in runs/release.rst, on the same layout as the port buffers
row.

Slew buffers: the placement and tree stages of that commit on the netlist and floorplan
of release 1.0, with the tree stage's own figures (hold the worst of both corners). Its
tree misses the clock slew limit on one branch, and it was not routed.

The SRAM reference and 0.15 ns rows ran only the timing checks of the sign-off command,
and the router left no violation in them. The 0.10 ns trial is the flow of its commit
with that limit in the kit copy, and its figures are the flow's own (setup at the slow
corner, hold at the fast one).

Clock gates: the flow of that commit on release 1.0's netlist, with the route stage's
own figures (setup at the slow corner, hold at the worst of both) and DRC the detailed
router's count. Gated RTL: the gated RTL of that commit with the flow of the clock
gates and slew buffers, judged by the timing, electrical, clock and constraint checks
of the sign-off command alone. Release 1.1: the whole sign-off run on the release
build and the release run of commit d395b21, recorded in runs/release_1_1.rst; its
area is the standard cells' 488,804 um2 and the macros' 2,048,133 um2.

First ECO: the functional ECO stage of that commit, before the design review's fixes,
judged by the sign-off command without its function checks. Parasitics failed on the
21 nets of the new flops, whose names had lost their escaped brackets, slew failed on a
long scan link (1.25 ns), and frozen listed fill that it does not count; it rerouted
146 nets against the plan's first estimate of 120 (runs/release_1_2.rst). Release 1.2:
``make signoff`` and the ECO configuration's release run on a clean checkout of that
commit, recorded in runs/release_1_2.rst; its area is the standard cells' 489,102 um2
and the macros' 2,048,133 um2.

Main with 1.2 RTL: the flow of that commit at four threads, which stopped at the first
global route one track over. Spares: the flow of that commit at four threads, judged
by the clock, slack, electrical, parasitics, routing and antenna checks of the sign-off
command (setup at the slow corner, hold at the fast one), and DRC the detailed router's
count; its area is the standard cells' 493,516 um2, the spares' 3,386 um2 among them,
and the macros' 2,048,133 um2 (runs/spares.rst).

FIFO falling edge to spare flops after tree: the flow of each commit at eight threads,
with the route stage's and the ECO stage's own figures (setup at the slow corner, hold
the worse of both corners, after extraction) and DRC the detailed router's count.
Spares at one register: the sign-off command's clock check failed on port skew there
(0.586 ns against 0.5 ns), which the next row mends. Its area is the ECO stage's
design area figure.

Trunk clearance: the flow of that commit with the release 1.2 RTL, judged by the
routing, antenna, DRC, LVS, slack and electrical checks of the sign-off command alone
(setup at the slow corner, hold at the fast one, DRC the deck's marker count). Its
area is the ECO stage's own design area figure, as in the record of that name.

Release 1.3: ``make signoff`` and the release run on a clean clone of that commit,
recorded in runs/release_1_3.rst. Its worst setup path starts at a scan input, and
the logic paths keep +1.340 ns. Its area is the standard cells' 492,439 um2, the
spares' 4,608 um2 among them, and the macros' 2,048,133 um2.

First metal ECO: the ECO stage of that commit on the routed release 1.3 layout, judged
by the whole sign-off run of the ECO configuration, which failed the clock pin slew at
the typical corner (151.06 ps) and the record, with the frozen li1 item open
(runs/release_1_4.rst). Its area is the standard cells' 492,440 um2 and the macros'
2,048,133 um2.

Clock slew stage: the ECO stage of that commit, which keeps new wires away from the
clock leaf nearest its slew limit, judged by the whole sign-off run of the ECO
configuration in the development build. Every check passed but the gate-level
workload run, which reached no verdict within the time-out, with the frozen li1 item
open (runs/release_1_4.rst).

Release 1.4: ``make signoff`` on a clean clone of that commit, recorded in
runs/release_1_4.rst. The ECO's sign-off run ends in SIGNOFF OPEN on the frozen li1
item alone.

Mended RTL: the flow of that commit on the RTL with the three mends, judged by the
sign-off command without its function checks, which failed the clock pin slew at the
typical corner (151.81 ps) and the port skew (0.5745 ns). Spare leaves and chain heads:
the whole sign-off runs of ``make signoff`` on clean clones of those commits. The first
missed setup at a scan input and was stopped after it, so its hold and DRC were not
judged and its area is the layout's standard cells (507,196 um2) and macros; the
second missed the cell area goal (507,500 um2) and the record. Release 1.5: ``make
signoff`` on a clean clone of that commit, recorded in runs/release_1_5.rst. Its area
is the standard cells' 492,734 um2, the spares' 4,449 um2 among them, and the macros'
2,048,133 um2. Release 1.6: ``make signoff`` on a clean clone of that commit, recorded
in runs/release_1_6.rst, the first layout of the mended RTL; its area is the standard
cells' 493,865 um2, the spares' 4,608 um2 among them, and the macros' 2,048,133 um2. Mend
first layout: the development build of the mended RTL with the constraints of release
1.6, judged by the sign-off command's size, slack, clocks, electrical and routing
checks alone, which failed setup at ``scan_in[6]``; its hold is the fast corner's.
Release 1.7: ``make signoff`` on a clean clone of that commit, recorded in
runs/release_1_7.rst; its area is the standard cells' 488,029 um2, the spares' 4,608
um2 among them, and the macros' 2,048,133 um2. Bounds 0.3: the whole sign-off run of the development
build of that commit, which failed the cell area goal alone (495,090 um2 of standard
cells). Bounds 0.37: the flow of that commit without its route stage's 15% slew
margin, judged by the sign-off command's size, slack, clocks and electrical checks
alone, which failed the slew of one data net at ss (1.005 ns); its area and DRC were
not judged. Release 1.8: ``make signoff`` on a clean clone of that commit, recorded in
runs/release_1_8.rst; its area is the standard cells' 494,046 um2, the spares' 4,608
um2 among them, and the macros' 2,048,133 um2. Both bounds rows and release 1.8 give the
sign-off command's setup at the slow corner and hold at the fast one.
