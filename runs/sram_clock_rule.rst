SRAM clock pins on the register tree
====================================

The clock report holds each SRAM clock pin to a leaf buffer whose input net also
feeds the leaves of registers, so that no SRAM is clocked by a tree of its own. Until
now the rule had not been seen to fail: the report's broken database delayed a
capture flop's clock and tested the capture register's insertion alone.

Broken input
------------

``make clock-report-broken-sram`` writes a copy of the routed database in which the
first SRAM's ``clk0`` (C0, by name) hangs on two ``clkbuf_4`` of its own, and runs
the report on it at the slow corner with the intact database's parasitics. It must
fail on that pin and on nothing else. On the flow of commit e99a7dd it failed on
three pins, C0's ``clk0`` and two that the routed layout itself broke::

    clock: FAIL u_blob_path.u_blob_table.u_c0.u_macro/clk0 shares no buffer of the tree with registers
    clock: FAIL u_pixel_path.u_binner.u_b0.u_macro/clk1 shares no buffer of the tree with registers
    clock: FAIL u_pixel_path.u_binner.u_b1.u_macro/clk0 shares no buffer of the tree with registers

The layout's own failure
------------------------

``make clock-report`` on that layout failed on B0's ``clk1`` and B1's ``clk0``. The
two pins stand close together between the macros, and the tree builder gave them a
leaf and a branch of their own, which followed no register. Their arrival was within
0.07 ns of the nearby registers', so the timing did not show it. The earlier layouts
had passed the rule by chance: nothing in the flow asked for it.

After the trees are built, the tree stage now moves each SRAM leaf buffer that serves
no register branch onto the branch net of the nearest register leaf of its ungated
tree, and removes the buffers left without loads. On the flow of commit b44bcac it
moved four leaf buffers (C1's ``clk0`` and ``clk1``, B0's ``clk1`` and B1's
``clk0``), 253 to 489 um from their register leaves, and the report passed at both
corners. Which pins need it follows the tree builder: on the layout under the second
whole sign-off run (flow of commit 2510c0d, runs/closure.rst) it moved A1's two leaf
buffers, 534 and 39 um from their register leaves. There the report passes at both
corners, A1's pins arriving 0.072 and 0.091 ns before the median of their 100 nearest
registers at the slow corner, and the broken copy fails on C0's ``clk0`` alone::

    clock: FAIL u_blob_path.u_blob_table.u_c0.u_macro/clk0 shares no buffer of the tree with registers
    clock-report-broken-sram: the SRAM on a tree of its own fails as expected

Not checked
-----------

The rule asks only that a register leaf shares the SRAM leaf's parent net. It does not
bound the SRAM's arrival against the registers it exchanges data with; sign-off's
setup and hold checks at the SRAM pins do that, on typical views only.
