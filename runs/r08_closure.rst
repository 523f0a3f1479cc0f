R08: clock trees at the registers, repair margins and the routed repair
=======================================================================

R08 is flow variant ``c1``, built from the RTL with the split read-data gates
and synthesized with ``-nofsm``. It was the first run with the clock gates
placed at their registers, the SRAM clock pins hung beside their read-data
gates, the early leaves delayed, the scan chains reordered by leaf, a hold
margin of 0.15 ns, 20% capacitance and slew margins, and the repair stage on
the routed database. It decided the changes that R09 carries. Variant ``c2``
was the same run up to the tree with the trunk buffers 600 µm apart.

Clock trees
-----------

The figures are ``scripts/clock_tree.py --trial`` on the database after the
tree, with the placement estimate. The same measure on R07 gave 0.662 ns
where sign-off's extraction gave 0.656 ns, so it tracks the extracted skew
closely, while its insertion reads about 0.5 ns long.

.. list-table::
   :header-rows: 1

   * - Run
     - core_clk registers and SRAM pins
     - core_clk skew
     - axil_clk skew
     - Hold buffers after the tree
   * - R07
     - 2.417 to 3.079 ns
     - 0.662 ns
     - 0.226 ns
     - 3,813
   * - R08 (c1), 200 µm trunk spacing
     - 2.097 to 2.531 ns
     - 0.433 ns
     - 0.494 ns
     - 561
   * - c2, 600 µm trunk spacing
     - 1.923 to 2.490 ns
     - 0.567 ns
     - 0.257 ns
     - 502

The hold margin came from R07. On its routed database, the placement
estimate read a median 0.009 ns and a 99th percentile 0.111 ns more hold
slack than sign-off's extraction at the fast corner, over the 3,391
endpoints under 0.4 ns, with the worst 0.247 ns on SRAM data inputs. A margin
of 0.15 ns covers all but those few, where 0.25 ns covered them all at the
price of a hold buffer on almost every scan path.

Placing each gate at its registers removed the late read-data subtrees, and
the chain reorder with the 0.15 ns hold margin cut the hold buffers after
the tree from 3,813 to 561, with 36 more at global route. The
``axil_clk`` skew rose because the twin drivers that fix the slow clock pins
of the ``m_axil_*`` registers on the east edge hang on a long parent wire.
The 600 µm spacing was not taken (``doc/plan.rst``, trunk spacing).

Sign-off's ``clocks`` check passed on R08, including the clock-pin slew at the
typical corner, which R07 missed at 6 pins.

Routing and the repair stage
----------------------------

Global routing had no overflow, and setup stood at +0.053 ns after its
repair. Detailed routing ended with no violation after 19.5 minutes.

The repair stage took three attempts::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(3333.12, 929.04) end=(3261.6, 929.46), layer Metal3 on net m_axil_wstrb[1]
    [INFO DRT-0199]   Number of violations = 389419.
    [INFO DRT-0199]   Number of violations = 14039.

Routing only the changed nets stopped on pin-access jogs of untouched nets at
block and macro pins (DRT-1010), although the wires read back correctly by
``odb::dbWireDecoder``. With those 1,779 nets destroyed too, the router
started from 389,419 violations and was stopped. Destroying every signal
wire and routing from the updated guides started from 14,039 and ended at 0
after seven iterations and two antenna rounds.

.. list-table:: The repair stage on R08, extracted with the platform's rules at nominal capacitance
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Worst setup slack
     - +0.291 ns
     - +0.333 ns
   * - Worst hold slack
     - +0.009 ns
     - +0.032 ns
   * - Pins over slew
     - 9
     - 16, all SRAM bit-mask pins on tie cells
   * - Nets over fanout
     - 6
     - 6
   * - Pins over capacitance
     - 79
     - 0

Sign-off on R08
---------------

The timing and logic groups ran on R08 (output ``c1_tl``). Setup (+0.302 ns),
hold (+0.021 ns), clocks, corners, parasitics, sdc, constrained, exceptions,
size, structure, equiv and crossings passed::

    fail slew/func/slow_1p08V_125C: 13 pins over; worst u_channel_bank1.u_macro/A_BIST_BM[1] 1.145 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 5 pins over; worst input4764/X 326.3 fF (at most 300)
    fail registers: 542 of 4201 registers' next states differ from the RTL: u_interpolator.g_h_queue[0].stored[0], ...

The slew misses are SRAM bit-mask pins tied by cells that placement left up
to 2.3 mm away, on nets that repair does not buffer. The capacitance misses
are nets that the repair stage had brought under its 20% margin on the first
routing and that the second routing made longer.

The register comparison had 72 registers that differ and 548 that are
unmatched on R07, and 0 and 542 on R08. The 72 were the pilot unit's gain
pipeline, recoded by FSM extraction, which ``-nofsm`` removed. The unmatched
ones sit behind registers that exist in only one of the two netlists: the
unpacked ``h_arrive`` array, which synthesis names ``h_arrive[0][n]``, bit 28
of each slope product, which always equals bit 27, bit 1 of
``location_high``, which is always 1, and the registers after the weight and
arctangent tables, which Yosys moved into the tables' read ports. The
records of R07 had named only the first cause.

Also found on R08: the tree builder names the gated-subtree nets after the
gated net with an escaped divider (``clknet_0_u_interpolator\/clk_stage3``),
which the SPEF writes without the escape. ``scripts/clock_tree.py`` read
those nets without parasitics on R07 and only warned, so the R07 skew in
``r07_signoff.rst`` lacks the gated subtrees' wires. The check now fails on
such a SPEF.

Fixes for R09
-------------

* Tie cells are placed beside their pins after placement and in the repair
  stage (``flow/place_ties.tcl``).
* The repair stage repairs with 35% capacitance and slew margins and 0.05 ns
  of hold, and repairs the limits again after timing repair.
* ``h_arrive`` is packed, the slope products are 28 bits, ``location_high``
  keeps only its changing bits, and synthesis runs with ``-nordff``. The
  register comparison then passed on the synthesized netlist of variant
  ``r1`` (8 of 8 items, output ``r1_rtl``).
* The tree's clock nets are renamed without the divider.

Not run on R08: the layout, deck, function and project-script groups.
