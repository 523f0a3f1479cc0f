R06 and R07: clock trees, routing and hold
==========================================

Both runs synthesize the RTL with Booth multipliers (45,747 cells, 4,225
flops, against 55,797 without Booth) on a 3310.56 x 1644.30 um core.

Clock trees
-----------

The stock tree (R04) lost its time in three places: the sign-off driver on a
pin net that ran to the root, a trunk sized for the default clock wire with a
buffer every 100 um, and a separate macro tree that clocked the SRAMs up to
0.25 ns after their read registers. The tree is now built from a buffer at
each pin, with the trunk on Metal4 and Metal5 and their wire RC, the SRAM
clock pins hung on the register tree, and axil_clk delayed until its median
arrival meets core_clk's. The first try held the trunk to Metal5 and
TopMetal1, and global routing could not clear 1,620 vertical hot spots on the
clock nets, because the grid's TopMetal1 stripes close whole columns. Metal4
was added to the clock layers.

Hold
----

R06 repaired hold to 0.08 ns on estimated parasitics and read -0.123 ns at the
fast corner after extraction::

    u_pilot_unit/corr_re[38]/Q -> u_phase_tracker/u_cordic.magnitude_re[36]/SCD   -0.123 (fast)

These are scan connections between neighbouring registers where the capture
clock arrives up to 0.32 ns late. R07 repairs to 0.25 ns and keeps the trunk
buffers every 200 um, which also keeps the tree builder inside the fanout
limit of 8 (at 300 um, 14 subtree roots drove 16 loads).

.. list-table::
   :header-rows: 1

   * - Figure
     - R06
     - R07
   * - setup WNS, func, slow
     - +0.368 ns
     - +0.199 ns
   * - hold WNS, fast
     - -0.123 ns
     - +0.062 ns
   * - global-route overflow
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - antenna diodes
     - 223
     - 226
   * - standard cells without fill
     - 57,469
     - 60,965
   * - utilization
     - 55.7%
     - 56.8%
   * - core_clk insertion, every sink
     - 0.674 to 2.487 ns
     - 0.839 to 2.581 ns
   * - core_clk skew, registers and SRAM pins
     - 0.762 ns
     - 0.650 ns
   * - core_clk skew, every sink
     - 1.813 ns
     - 1.742 ns
   * - axil_clk skew, every sink
     - 0.656 ns
     - 0.698 ns

Insertion meets 2.7 ns on both clocks. Skew does not. The five SRAM
read-data clock gates were placed in the east part, while each gate's 64
registers line an SRAM pin edge as far west as x = 11 um, so the gate is
clocked early and its registers arrive last. The next run places each gate at
the middle of its registers and splits it per half bank.

.. image:: images/r07_final.png
   :width: 100%

Global routing first left 18 hot spots of overflow 3 just north of
``u_symbol_bank1``, where the symbol read and write buses, the band's traffic
and the clock pins meet. The extra iterations cleared them.
