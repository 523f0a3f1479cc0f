R14: release 2.0, port cells and spare cells
=============================================

Release 2.0 is one new implementation of release 1.2's RTL, with a buffer
at every pin, an antenna diode beside every input buffer, 78 spare-cell
clusters on a grid and the layout revision on kit tie cells. The outline,
macro places, pin shapes and order and the locked limits are release 1.2's.
This record gives the trials that shaped the flow, the two release runs and
the row check on release 1.2's views.

Row contract on release 1.2's views
-----------------------------------

The new row check had to fail on release 1.2, whose outputs are signed off
with 10 fF while each drives its neighbour's input pin. Release 1.2 was
rebuilt from commit ``2d1ee91`` (``make eco-final``, then ``make views``
into ``build/eco/views``, 1 h 52 min on four threads), and
``scripts/abutment.py --contract-only`` and ``scripts/check_liberty.py
--limits-only`` ran on its views. Those views took sign-off's nominal
parasitics scaled to each corner, since the rebuild ran no sign-off. Both
checks failed, as they must::

    abutment: row contract slow: 162 inputs, 79 over their bound, largest s_axil_wvalid 380.7 fF; 128 outputs loaded by a twin, 71 over their signed-off load, worst m_axil_wvalid 380.7 fF against 10 fF
    abutment: row contract fast: 162 inputs, 78 over their bound, largest s_axil_wvalid 306.1 fF; 128 outputs loaded by a twin, 70 over their signed-off load, worst m_axil_wvalid 306.1 fF against 10 fF
    abutment: FAIL row contract: 446 pins over their bound over 3 corners
    abutment: FAIL port cells, see build/checks_dev/r12_abutment/port_cells.log
    check_liberty: FAIL slow: 172 of 172 outputs lack the max_capacitance of their load (first 10 listed)

The rebuild gives 79 inputs over their bound at slow (78 over 10 fF among
the west, east and AXI4-Lite pins alone), where the design review quoted 77
of 162 over 10 fF from the views handed off at R13. The bounds differ: the
check holds only ``s_axil_*`` and ``w_*`` to 10 fF, and every other input to
20 fF, and the east inputs to 10 fF through their twin outputs' load.

Trials before the release run
-----------------------------

Each trial ran ``make flow-place`` or ``make flow-cts`` on eight threads in
a development build, and each stopped at the first fault below.

.. list-table::
   :header-rows: 1
   :widths: 8 14 44 34

   * - Trial
     - Stage
     - What stopped it
     - Fix
   * - p1
     - global placement
     - ``[ERROR ODB-0369] Attempt to connect iterm of dont_touch instance
       spare_11_00_sdfrbpx1_0``: the scan stitch could not take in a kept
       spare flop
     - the spare flops stay free until the chains take them in
   * - p2
     - placement repair
     - ``Load pin 'spare_09_04_sdfrbpx1_0/SCD' is dont_touch. Cannot insert
       a buffer`` and ``[ERROR RSZ-3006]``
     - the spare flops are kept only from the end of global routing
   * - p3
     - placement repair
     - the same fault on ``output5100/A``, an output port buffer's input
     - the pin nets are kept; output buffers stay free and fixed
   * - p4
     - detailed placement
     - ``[ERROR DPL-0033]``: repair had sized ``spare_23_07_sdfrbpx1_0`` up
       to ``sg13g2_sdfrbp_2``, past the end of its row
     - ``sg13g2_sdfrbp_2`` in ``DONT_USE_CELLS``, since the logic uses
       ``sdfrbpq`` cells only
   * - c1
     - clock tree
     - ``Signal 11`` in ``cts::LatencyBalancer::buildGraph`` after
       ``instance axil_clk_pin_buffer4822_diode has no output pin``
     - the clock pins' diodes come off for the tree builder and go back
       after it
   * - c2
     - clock tree
     - with the spare flops on the tree, ``core_clk sequential sinks 2.372
       to 3.442 ns``: the balancing rounds chased a rising latest sink
     - the spare flops leave the tree and come back after it
   * - c3, c4
     - clock tree
     - a spare hung 1,262.9 µm from its leaf; then ``u_scan_enable_stage``
       on a slew twin at 2.527 ns and a spare on a trunk at 0.362 ns
     - each spare gets a leaf of its own beside a register leaf
   * - c5
     - clock tree
     - spares on sibling leaves of the nearest register leaf, at both
       ends: 1.607 and 2.592 ns
     - the sibling copies the leaf, within 150 µm of the nearest, whose
       arrival is nearest the median; the balancing buffer goes among the
       leaf's loads, and a step past the latest sink is taken back

A check of the placed database found ten clusters piled at x = 1,710 µm,
up to 1,625 µm from their grid points: ``place_beside`` clamped its search
to a row segment's end and took that site beyond its reach. The site is now
refused, and those grid points, on the channel and symbol banks, get no
cluster. The six port rows first reached the core's north edge, where the
rail took a via from the VDD strap above and lengthened that strap's pin by
0.41 µm against release 1.2's pin table (``scripts/pin_shapes.py``). The
rows now stop one row short of the edge.

After c5 the estimate gave ``core_clk sequential sinks 1.994 to 2.353 ns``
and ``axil_clk sequential sinks 1.232 to 1.504 ns``.

First release run
-----------------

``make signoff`` from a clean checkout of ``17bf373`` with an empty
``build/`` (``FLOW_CORES=7``, ``SIGNOFF_CORES=10``) reached global routing,
where the route stage's own input diodes stopped it: ``[ERROR ODB-0373]
Attempt to connect iterm to dont_touch net e_bist_done``. Those diodes sat
beside each input's first gate, which is now the kept input buffer, so
``3202c27`` leaves them to the port cells and was pulled into the checkout
before its route stage began. The run went on to GDS in 58 minutes, and
the sign-off then failed three checks on one fault::

    FAIL  structure    4 of 6 items passed, 42 s
            fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (port_buffer_e_test_mode)
            fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": e_test_mode
    FAIL  equiv        4 of 7 items passed, 148 s
            fail registers: 817 of 4232 registers' next states differ from the synthesised netlist: pass_index[0], pass_index[1], pass_index[2], pass_index[3], pass_index[4] and 812 more
    FAIL  gatesim      12 of 24 items passed, 665 s
            fail final/test=workload: fails from seed1, seed2, ones: BENCH FAIL port monitor (cycle 3): e_test_mode is 1, w_test_mode was 0

``buffer_ports`` skips ``e_test_mode``, an output under case analysis, and
``flow/port_cells.tcl`` buffered it by moving the port to a new net. The
logic's net kept the name ``e_test_mode``, and the written netlist joins a
net of a port's name to the port, so the buffer drove its own input. The
logic now moves to the new net and the port keeps its own (``ec7b4fb``).
The run's other checks passed, among them ``slack`` (setup +0.681 ns, hold
+0.032 ns), ``electrical``, ``clocks``, ``corners``, ``grid``, ``macros``,
``power`` and ``routing``. Its figures were recorded with ``--record`` to
``runs/signoff.csv`` (``8f797ef``) for the second release run, which
records its own.

The project scripts then ran on R14a's views, written once in
``build/views``:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Script
     - Result on R14a
   * - ``check_twins.py``
     - PASS, 128 pairs at the same offset, layer and shape
   * - ``check_liberty.py``
     - PASS: every one of the 172 outputs carries ``max_capacitance`` equal
       to its load in ``constraints/func.sdc`` at each corner; 656 arcs
       within 3%, worst 1.95% (slow), 1.21% (typical), 0.80% (fast)
   * - ``abutment.py``, row contract
     - ``162 inputs, 0 over their bound, largest core_clk 11.7 fF`` (fast);
       ``128 outputs loaded by a twin, 0 over their signed-off load, worst
       e_scan_out[3] 6.5 fF against 10 fF`` (slow)
   * - ``abutment.py``, port cells
     - FAIL, ``17 misses over 332 ports``: 16 north output buffers
       (``output5065`` and others) ``is PLACED, not FIRM``, and
       ``axil_clk: axil_clk_delay_buffer9913 is a sg13g2_buf_4, not
       sg13g2_buf_8`` with ``0 sg13g2_antennanp on its net``: the two trees'
       balancing had put its delay buffers between the pin and its pin
       buffer. Farthest buffer 33.02 µm (``m_cell_tuser``), mean 14.15 µm
       for outputs and 12.57 µm for inputs
   * - ``abutment.py``, four instances
     - setup and hold met at every crossing
   * - ``check_outline.py``
     - PASS, ``56.7% against 56 +- 3% (60421 cells 0.856 mm2, 5 macros
       2.230 mm2, core 5.444 mm2)``
   * - ``check_topmetal2.py``
     - PASS
   * - ``clock_tree.py``
     - FAIL: ``core_clk: insertion 1.072 to 2.580 ns``; ``skew 0.629 ns
       over 0.6 ns, u_carrier_in/s_carrier_tready$_SDFF_PP0_/CLK to
       u_combiner/m_cell_tdata\[19\]$_SDFF_PN1_/CLK``; axil_clk insertion
       up to 2.445 ns, skew 0.318 ns. The flow had estimated core_clk's
       sinks at 1.994 to 2.353 ns (0.359 ns), and sign-off's extraction
       read 0.27 ns more, as it read 0.21 ns more on R11
   * - ``pin_order.py``, ``pin_shapes.py``, ``check_row.py``
     - PASS: the pin table and every pin shape match release 1.2's

The hand-off checks that followed passed the seam DRC (``seam_drc: PASS``)
and the SRAM cells (``check_sram_cells: PASS 2 SRAMs match the kit cell by
cell``). The scan and four-state simulations failed on the same loop as the
sign-off::

    %Error: /work/release/build/scan/netlists/6_final.v:245392:21: Wire inputs its own output, creating circular logic (wire x=x)
    scan: verilator could not build the testbench
    fourstate: e_test_mode is unknown 0 cycles after reset

The scan tracer found ``4296 of 4296 scan flops on 8 chains``, chains 0 to
6 of 584 or 585 and chain 7 of 204, the 78 spare flops among them.

``scripts/check_spares.py`` and ``scripts/check_revision.py``, run by hand
on R14a's routed database and again by ``make check-spares`` and ``make
check-revision``, gave::

    check_spares:   FAIL 2 spare cells are not FIXED, spare_12_00_sdfrbpx1_0, spare_23_07_sdfrbpx1_0
    check_spares: reach: 58905 logic cells, the farthest hold10384 at 155.5 um from a spare cell
    check_spares:   FAIL 4 logic cells lie farther than 150 um from every spare cell, worst hold10384 at 155.5 um
    check_spares: area: spares 18681.1 um2, logic 835360.6 um2, 2.24%
    check_spares:   FAIL spare_23_09_sdfrbpx1_0/Q feeds ANTENNA_86/A, not only scan data
    check_revision: PASS

The spare flops were FIRM up to the clock tree and PLACED after the repair
of global routing (``spare_12_00``) and after the antenna repair of
detailed routing (``spare_23_07``), at the same sites. ``hold10384`` was
placed by the clock tree stage's hold repair at (1,717.92, 506.52) µm,
beside the symbol bank, where the grid point of column 11, row 3 had found
no room. The diode on the scan net is no logic, and the check now leaves
antenna diodes out.

Second release run
------------------

``make signoff`` from a clean checkout of ``ec7b4fb`` (R14b) stopped in the
clock tree stage after 18 minutes::

    [INFO DPL-0035]  core_clk_skew_buffer13860
    [ERROR DPL-0036] Detailed placement failed.

The balancing put its buffer at the centre of a leaf's loads, and there no
free site lay within the legalizer's reach. It now goes at the load nearest
that centre, or at the leaf's driver for an SRAM's pins.

Fixes after the release runs
----------------------------

Each of R14a's and R14b's misses has a fix in the flow or the checks:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Miss
     - Fix
   * - loop through ``port_buffer_e_test_mode``
     - the port keeps its net and the logic moves (``ec7b4fb``)
   * - spare flops and output buffers left PLACED
     - ``flow/fixed_cells.tcl`` fixes spare, port and revision cells again
       after global and after detailed routing
   * - axil_clk's balancing buffers ahead of its pin buffer
     - they go behind the pin buffer, on the tree's root net
   * - four cells beyond 150 µm beside the symbol bank
     - a grid point on a bank moves along its grid row to the rows beside
       the bank, up to 135 µm (82 clusters at global placement instead of
       78)
   * - diode on a spare flop's scan net
     - ``check_spares.py`` counts no antenna diode as a load
   * - core_clk skew 0.629 ns over every sink
     - the flow's balancing window is 0.30 ns instead of 0.36 ns
   * - DPL-0036 on a balancing buffer
     - the buffer goes at a load, not at the loads' centre

None of these has been through a release run.

Development build after the fixes
---------------------------------

``make flow-final`` on ten threads in the development build, from the commit
that holds the fixes, gave at global placement::

    spares: 82 clusters at 300 x 162 um, 82 flops, 19639 um2 (2.79% of 703710 um2 of logic), farthest logic 146.5 um from a cluster

On its placed database CI's constraint and placement checks passed in both
modes, ``scripts/check_floorplan.py`` passed, the early sign-off passed
(``lock``, ``exceptions``, ``constrained``, ``sdc``) and
``scripts/check_spares.py --before-cts`` found no problem::

    check_spares: grid: pitch 300.0 um by 162.5 um between neighbours, set to 300 um by 162 um in flow/config.mk, columns 0 to 23, rows 0 to 10, worst spare_11_09 124.7 um off its point
    check_spares: reach: 55971 logic cells, the farthest u_pilot_unit/_12145_ at 140.4 um from a spare cell
    check_spares: area: spares 19639.1 um2, logic 747959.2 um2, 2.63%

The clock tree stage did not converge::

    post_cts: 82 spare flops on leaves of their own beside register leaves, farthest 1332.7 um
    post_cts: core_clk sink spare_00_04_sdfrbpx1_0/CLK at 2.662 ns on clock_spare_62
    post_cts: core_clk earliest sink spare_04_06_sdfrbpx1_0/CLK at 1.596 ns
    post_cts: core_clk round 0, latest sink 2.662 ns, 904 early leaves delayed, 0 steps taken back
    post_cts: core_clk round 1, latest sink 2.778 ns, 897 early leaves delayed, 0 steps taken back
    post_cts: core_clk round 2, latest sink 2.872 ns, 884 early leaves delayed, 0 steps taken back

Near the band's west end every register leaf's parent net was full, so the
spare flops there took siblings of leaves whose parents lay up to 1.3 mm
away, and arrived last. With them as the latest sink, the 0.30 ns window
took in 904 leaves, and the latest sink rose each round although no step
was taken back, so something beyond the stepped leaves moved it; that was
not traced. R14a, with 78 clusters and a 0.36 ns window, had the same
hookup and stayed within its window. The spare flops' hookup to the tree
is open: the candidates are leaves that the tree builder makes for the
spares, or a hookup that bounds the parent net's length and joins the
balancing only after the registers are balanced.

The stage then stopped after the third round::

    [INFO DPL-0035]  clock_spare_buffer_6
    [ERROR DPL-0036] Detailed placement failed.

A spare flop's sibling buffer goes at the flop, and there no free site lay
within the legalizer's reach. No routed database came from this build, so
the fixes of the kept cells' status and of the reach after routing have not
been run.

Spare flops on leaves with room
-------------------------------

The hookup then changed: a spare flop goes on the nearest register leaf with
room within 150 µm, and only a spare with no such leaf gets a sibling, now
placed beside the leaf's driver instead of at the flop. ``make flow-cts`` on
seven threads in the development build gave::

    post_cts: spare flops on their clocks, 41 on register leaves, 41 on siblings of them, farthest 972.1 um
    post_cts: core_clk sink u_symbol_bank1.rdata[56]$_DFF_P_/CLK at 2.308 ns on clknet_3_5__leaf_u_symbol_bank1.read_clk_high
    post_cts: core_clk earliest sink spare_03_05_sdfrbpx1_0/CLK at 1.605 ns
    post_cts: core_clk round 0, latest sink 2.308 ns, 188 early leaves delayed, 0 steps taken back
    post_cts: core_clk round 4, latest sink 2.309 ns, 2 early leaves delayed, 0 steps taken back
    post_cts: core_clk sequential sinks 1.997 to 2.309 ns
    post_cts: axil_clk sequential sinks 1.245 to 1.522 ns

The balancing converged in five rounds, and the stage ended without a
legalizer fault. These are the flow's placement-parasitic estimates; R14a's
extraction read core_clk's skew 0.27 ns above its estimate, which would put
this tree near 0.58 ns. No routing, extraction or sign-off has run on it.
