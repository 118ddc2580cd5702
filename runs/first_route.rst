First routed layout
===================

The placed database of commit 681c5ab was taken through the clock trees, global and
detailed routing, antenna repair, fill and the GDS merge by the flow's cts, route and
gds stages, with eight threads, in a results folder of its own. The stages take about
35 s, 20 s and 16 s. Parts of the sign-off command then ran on the result, the DRC
and LVS decks among them; the whole run in one go has not been made yet.

Figures by stage
----------------

Setup at the slow corner; hold the worst of the slow and fast corners. Cells exclude
taps, fill and the SRAMs.

===================  =========  ===  =======  ========  ===  ======  ===========
Stage                WNS ns     TNS  Hold ns  Overflow  DRC  Cells   Area um2
===================  =========  ===  =======  ========  ===  ======  ===========
placed (ideal)       +1.460     0    +0.060   --        --   40,286  2,576,783
tree, before repair  +1.050     0    -1.062   --        --   --      2,591,719
tree, after repair   +1.144     0    +0.100   --        --   41,827  2,595,630
global route         +0.367     0    +0.077   0         --   41,827  2,595,630
routed, extracted    +0.755     0    +0.088   0         0    41,978  2,596,234
===================  =========  ===  =======  ========  ===  ======  ===========

Hold before repair was set by the sensor capture register against the FIFO entries:
the capture register's short insertion (0.94 ns, within the 1.0 ns of the plan) meets
the entries' later clock. Repair added 832 hold cells. Global-route adjustments were
chosen at global route on one tree database; the only overflow of the other settings
stood at the mouth of the A3 to B2 gap on the vertical layers, and 0.15, 0.05, 0.1 and
0.05 on met1 to met4 gave none.

Clocks
------

core_clk reaches its registers 2.76 to 3.66 ns after the pin at the slow corner, and
the SRAM clock pins 3.17 to 3.66 ns against a register median of 3.31 ns. sns_clk
reaches the capture register at 0.94 ns and the rest of its domain by 2.76 ns. The
trunk report finds every trunk net on met4 or met5 under the double rule (0.60 um on
met4, 3.20 um on met5), with loads of 0.031 to 0.147 pF and slews of 0.078 to
0.243 ns.

Sign-off on the routed layout
-----------------------------

``signoff run --only clocks,slack,electrical,parasitics,routing,antenna`` (9.5 min)::

    slack        PASS  setup 0.957 ns (func, ss), hold 0.080 ns (func, ff)
    parasitics   PASS
    routing      PASS  0 router violations, met5 2,029 um
    antenna      PASS  (SRAM inputs are not judged: the [[macro]] entries name the kit's LEF)
    clocks       FAIL  port_skew sns_clk: 1.573 ns from the mean at ss against 0.808
    electrical   FAIL  148 SRAM address and mask pins over the kit's 0.04 ns limit;
                       102 sns_* inputs reach the capture flops with no port buffer

An earlier database gave the same, and PASS for placement, grid and macros.
``--only drc,lvs`` on the final GDS passed both decks.

With the SRAM address and mask pins listed under ``[[timing.macro_pin]]`` and the
capture register under ``[[timing.offset]]``, each with its reason,
``--only clocks,electrical`` on the same layout leaves one item::

    electrical   OPEN  port_buffers: 102 ports meet logic with no buffer or pad between
    clocks       PASS  (103 listed registers are not held to the mean arrival)

Causes and next steps
---------------------

* The port-skew rule holds the registers on a port's paths within 3% of the period of
  the domain's mean clock arrival. The short capture-register insertion that R15 asks
  for sits 1.6 ns ahead of the FIFO entries, which hang behind clock gates. The sns_clk
  tree must be balanced low as a whole, with the capture register near its mean.
* The SRAM pin limit is one that no cell meets; the pins go under
  ``[[timing.macro_pin]]`` with the SDC's 1.0 ns limit, as the closing notes of the
  sign-off command say.
* The sensor inputs need a buffer at each port. A trial with a buffer on every input
  before global placement made hold at global route miss by 0.082 ns, which the route
  stage refuses, so it is not in the flow yet.

Not run yet: power and IR drop, gate-level simulation, equivalence of the final
netlist, structure (the antenna repair added 58 gates with an open output, which it
may judge), crossings, and the constraint checks on the routed layout.
