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

A clean run cut off
-------------------

A clean ``make flow-final`` of ``21ab473`` on seven threads was in detailed
routing when its machine was shut down. Its build went with the machine, and
nothing of it was kept.

R14c: a clean flow of ``21ab473``
---------------------------------

``make flow-final FLOW_CORES=7`` from a clean checkout of ``21ab473`` with
an empty ``build/`` reached GDS in 76 minutes (01:41 to 02:57 UTC), beside
trial d1 on seven threads of its own. Its clock tree stage printed the same
figures as the development build::

    post_cts: core_clk sequential sinks 1.997 to 2.309 ns
    post_cts: axil_clk sequential sinks 1.245 to 1.522 ns

``signoff run signoff/crimper_sfc.toml --only slack -j 4`` on its routed
database::

    PASS  slack        30 of 30 items passed, 212 s
    figures: period_ns=11.428 setup_slack_ns=0.563 hold_slack_ns=0.0658

``scripts/clock_tree.py`` on that run's slow extraction passed, with 37 ps
left under the bar::

    clock_tree: core_clk: insertion 0.949 to 2.519 ns, latest at u_symbol_bank1.rdata\[62\]$_DFF_P_/CLK
    clock_tree: core_clk: skew 0.563 ns over registers and SRAM pins, u_pilot_unit/product_iq\[7\]$_DFF_P_/CLK at 1.956 to u_symbol_bank1.rdata\[62\]$_DFF_P_/CLK at 2.519
    clock_tree: axil_clk: skew 0.379 ns over registers and SRAM pins, u_axil_chain/reg_write_offset\[9\]$_DFF_P_/CLK at 1.963 to u_axil_chain/m_axil_arvalid$_SDFFE_PP0P_/CLK at 2.342
    clock_tree: PASS

``scripts/check_spares.py`` and ``scripts/port_cells.py`` on the same
database passed, which R14a had missed::

    check_spares: every spare cell is FIRM and dont_touch
    check_spares: reach: 59128 logic cells, the farthest u_pilot_unit/_12145_ at 140.4 um from a spare cell
    check_spares: area: spares 19639.1 um2, logic 839882.1 um2, 2.34%
    check_spares: PASS
    port_cells: 172 output buffers placed, farthest output5106 of m_cell_tuser at 33.02 um from its pin, mean 14.15 um
    port_cells: PASS every one of 332 ports has its own buffer, and every input its diode

No sign-off beyond ``slack`` ran on R14c, since trial d1 gave the layout
that went on to the release run.

Trial d1: the clock balanced again on the global routes
-------------------------------------------------------

R14c's latest sink sat behind ``u_symbol_bank1``'s read gate. On the
development build's global routes, with each layer's fitted values,
core_clk's sequential sinks read 2.023 to 2.467 ns against 1.997 to 2.309 ns
on the placement estimate. The latest sinks all sat behind clock gates, the first three on branches
with the tree builder's delay buffers (``delaybuf_*``) ahead of the gate,
each stage reading 8 to 15% slower on the global routes (``gates.tcl``, a
probe run by hand and not kept, on an earlier development build of the same
clock tree; the blank cells were not recorded):

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Sinks behind
     - Latest, global routes
     - Delay buffers ahead
   * - ``u_symbol_bank1`` read gate, high half
     - 2.467 ns
     - ``delaybuf_18``, ``delaybuf_19``
   * - ``half_rate`` hold gate
     - 2.430 ns
     - ``delaybuf_25``
   * - ``u_symbol_bank0`` read gate, high half
     - 2.423 ns
     - ``delaybuf_28``
   * - output gate
     - 2.419 ns
     -
   * - ``u_carrier_in`` first-carrier gate
     - 2.410 ns
     -
   * - ``u_channel_bank1`` read gate, low half
     - 2.403 ns
     -
   * - symbol gate
     - 2.362 ns
     -

``flow/skew_global_route.tcl`` (``db1a05f``) runs in the route stage after
global routing, on the fitted values and ahead of the hold repair. It takes
out the delay buffers on the latest sink's path while the sinks below still
come after the earliest, then delays the highest branches whose sinks all
lie 0.15 ns or more before the latest and one of them more than 0.30 ns
before it. Two earlier forms were tried on a standalone copy of the
development build's ``5_1_grt.odb``: a buffer on every early leaf (673
buffers, 2.175 to 2.478 ns, setup +0.718 ns) and a buffer on the highest
branch whose sinks all lay early (76 buffers, 0.393 ns left, since the
earliest sinks share leaves with later ones). The last form, in ``make
flow-final`` on seven threads in the development build (01:41 to 03:03)::

    skew_global_route: core_clk sequential sinks 2.023 to 2.467 ns before balancing
    skew_global_route: core_clk delaybuf_18_core_clk taken out (0.132 ns), latest sink was 2.467 ns, sinks now 2.023 to 2.430 ns
    skew_global_route: core_clk delaybuf_25_core_clk taken out (0.115 ns), latest sink was 2.430 ns, sinks now 2.023 to 2.423 ns
    skew_global_route: core_clk delaybuf_28_core_clk taken out (0.107 ns), latest sink was 2.423 ns, sinks now 2.023 to 2.416 ns
    skew_global_route: core_clk round 0, latest sink 2.416 ns, 18 early branches delayed, 0 steps taken back
    skew_global_route: core_clk sequential sinks 2.113 to 2.416 ns (0.304 ns) after balancing
    skew_global_route: axil_clk sequential sinks 2.117 to 2.376 ns (0.260 ns) after balancing
    skew_global_route: 3 delay buffers taken out, 18 buffers kept

Sign-off's ``slack`` and ``scripts/clock_tree.py`` on its routed database::

    PASS  slack        30 of 30 items passed, 197 s
    figures: period_ns=11.428 setup_slack_ns=0.47449 hold_slack_ns=0.07691
    clock_tree: core_clk: insertion 1.062 to 2.437 ns, latest at u_carrier_in/first_k\[11\]$_DFF_P_/CLK
    clock_tree: core_clk: skew 0.384 ns over registers and SRAM pins, spare_22_08_sdfrbpx1_0/CLK at 2.052 to u_carrier_in/first_k\[11\]$_DFF_P_/CLK at 2.437
    clock_tree: axil_clk: skew 0.396 ns over registers and SRAM pins, u_axil_chain/reg_write_offset\[6\]$_DFF_P_/CLK at 1.963 to u_axil_chain/m_axil_arvalid$_SDFFE_PP0P_/CLK at 2.359
    clock_tree: PASS

.. list-table:: R14c against trial d1, slow corner, sign-off's extraction
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R14c (``21ab473``)
     - d1 (``db1a05f``)
   * - core_clk skew over registers and SRAM pins
     - 0.563 ns
     - 0.384 ns
   * - core_clk latest sink
     - 2.519 ns
     - 2.437 ns
   * - axil_clk skew
     - 0.379 ns
     - 0.396 ns
   * - setup slack
     - +0.563 ns
     - +0.474 ns
   * - hold slack
     - +0.066 ns
     - +0.077 ns

The estimate on the global routes read core_clk at 0.304 ns, and the
extraction at 0.384 ns: the gap is 0.08 ns, against 0.27 ns between the
placement estimate and the extraction on R14a. The skew step costs 0.089 ns
of setup slack; it was not traced to paths. ``db1a05f`` took the step into
the flow, and ``runs/signoff.csv`` took d1's figures with ``signoff run
... --only bench,placement,constrained,exceptions,sdc,slack,power,size,routing,goals
--record`` (``d042cb2``). The kit's extra DRC rules were started on d1's GDS
at 03:15 (``signoff run signoff/crimper_sfc.toml --only drc -j 4 --out
build/signoff/drc_extra``), to be held to the release run's GDS with
``scripts/gds_same.py``.

Sign-off of trial d1
--------------------

``make signoff FLOW_CORES=4 SIGNOFF_CORES=4`` in the development build,
which reran no flow stage, took trial d1 through the whole sign-off
(03:25 to 04:15 UTC for the command's own run)::

    FAIL  antenna      0 of 1 items passed, 227 s
            fail nets: 2 nets break an antenna rule: net5090 on Metal2 at output5091/A (ratio 424.05, at most 200.00), net7559 on Metal3 at load_slew7559/A (ratio 222.48, at most 200.00)
    FAIL  gatesim      22 of 24 items passed, 2410 s
            fail final/test=resets,seed=1: fails from seed1, seed2, seed3, ones: %Error: sram_models.sv:108: Assertion failed in crimper_sfc_tb.dut.u_u_pilot_history.u_macro.u_array: crimper_sfc_tb.dut.u_u_pilot_history.u_macro.u_array: access in the cycle before or after A_BIST_EN changed to 1
            fail final/test=resets,seed=2: (the same)
    SIGNOFF FAIL crimper_sfc (not signed off): 29 passed; failed: gatesim, antenna; not applicable: frozen, rebuilt, levels

Every other check passed, ``drc`` (main rules) and ``lvs`` among them, and
``record`` passed 19 of 19 against the figures it had written. The
command's steps after the verdict ran on d1's views until 05:06 and passed
all but one:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Result on d1
   * - ``check_twins.py``, ``check_topmetal2.py``, ``pin_order.py``,
       ``pin_shapes.py``, ``check_row.py``
     - PASS; 128 pairs, the pin table and every pin shape as in release 1.2
   * - ``check_liberty.py``
     - PASS: ``max_capacitance`` on all 172 outputs at each corner; 656 arcs
       within 3%, worst 1.82% (slow, ``m_cell_tdata[22]`` clock to output),
       1.12% (typical), 0.76% (fast)
   * - ``abutment.py``
     - PASS: ``162 inputs, 0 over their bound, largest axil_clk 11.9 fF``
       (fast); ``128 outputs loaded by a twin, 0 over their signed-off load,
       worst m_axil_wdata[3] 6.3 fF against 10 fF`` (slow); port cells PASS,
       farthest 33.02 µm (``m_cell_tuser``); four instances: setup worst
       +6.679 ns, hold worst +0.400 ns
   * - ``check_outline.py``
     - PASS, ``56.8% against 56 +- 3% (60809 cells 0.862 mm2, 5 macros
       2.230 mm2, core 5.444 mm2)``
   * - ``clock_tree.py``
     - PASS, as in the table above
   * - ``seam_drc.py``, ``check_sram_cells.py``, ``check_revision.py``
     - PASS
   * - ``check_spares.py``
     - PASS: every spare cell FIRM and dont_touch, the farthest logic cell
       140.4 µm from a spare, ``spares 19639.1 um2, logic 841166.7 um2,
       2.33%``
   * - ``make scan-test``
     - ``SCAN PASS``: ``4300 of 4300 scan flops on 8 chains``, chains 0 to 5
       of 585, chain 6 of 586 and chain 7 of 204, shift and capture through
       two instances
   * - ``make fourstate-test``
     - ``FOURSTATE PASS``, 26 control outputs known for 1,200 cycles
   * - ``make check-faults``
     - FAIL: ``check_outline stopped before its fault was planted``. Its
       fault removes every second cell, and removing one on a revision
       tie's dont_touch net raised ``[ERROR ODB-0372]`` and aborted the
       session. ``08c8a3c`` clears the flags in memory first, and on d1's
       database the check then failed on its bad input, as it must. Every
       other check failed on its bad input.
   * - ``make handoff-bad-inputs``
     - PASS, every hand-off check failed on its bad input

Antenna. The flow's repair after detailed routing ran its default five
rounds, and the violations went 38, 6, 4, 1, 1 and 2
(``[INFO ANT-0002] Found 2 net violations.`` after the last round), so
the last round left more than the one before it. ``61d3fdf``
gives the repair up to ten rounds, which stop as soon as none is left.

Gate-level bench. ``bist_enable_delayed`` drives ``A_BIST_EN`` of all five
SRAMs (traced on d1's routed database: through ``fanout9714`` and its
buffers to each macro). It was a scan flop, so in the bench's scan shift
with both resets held it took shift data, and the SRAMs switched into BIST
mode while the shifted enables made accesses. The bench's model of the
macros stops on the datasheet's rule against an access in the cycle before
or after ``A_BIST_EN`` changes. The RTL bench has no chains and cannot see
this; the rule held on release 1.2 (R13) only because of where the
register stood in its chain. ``05bfe4b`` keeps the register a plain flop,
as the feedthrough stages are, so that it takes ``bist_en``, which the
tester holds, in every mode; FLW 921 stops the flow if the register is not
found. The chains lose one flop.

Release runs stopped for these fixes
------------------------------------

- R14d, a clean ``make signoff`` of ``d042cb2``, was stopped in its clock
  tree stage when d1's sign-off failed ``antenna``.
- R14e, a clean ``make flow-final`` of ``61d3fdf``, was stopped in detailed
  routing when d1's sign-off failed ``gatesim``.

Neither reached a result.

R14f: the clock tree chased a late spare
----------------------------------------

``make flow-final FLOW_CORES=7`` from a clean checkout of ``05bfe4b`` (the
BIST enable register out of the chains) reached the clock tree stage in 25
minutes, and there the balancing did not converge::

    scan: bist_enable_delayed$_DFF_P_ stays out of the chains
    post_cts: spare flops on their clocks, 45 on register leaves, 36 on siblings of them, farthest 970.1 um
    post_cts: core_clk sink spare_06_10_sdfrbpx1_0/CLK at 2.591 ns on clock_spare_2
    post_cts: core_clk earliest sink u_channel_bank1.u_macro/A_CLK at 1.556 ns
    post_cts: core_clk round 0, latest sink 2.591 ns, 867 early leaves delayed, 0 steps taken back
    post_cts: core_clk round 1, latest sink 2.824 ns, 869 early leaves delayed, 0 steps taken back
    post_cts: core_clk round 2, latest sink 2.928 ns, 862 early leaves delayed, 0 steps taken back
    post_cts: core_clk round 6, latest sink 3.326 ns, 808 early leaves delayed, 0 steps taken back

One flop fewer in the chains changed the placement, and the spare flop of
the cluster in the north port rows (``spare_06_10``) now hung on a sibling
970 µm away whose leaf was late, 0.24 ns after the latest register
(2.346 ns). The balancing took that spare as its target. The run was
stopped.

``8a4fd1e`` lifts such a sibling before the balancing: a sibling whose flop
comes after the latest register or SRAM pin moves its input one buffer up
the tree, up to three times, while the net there has fewer than eight
loads. ``make flow-cts`` on seven threads in a copy of R14f's build, whose
synthesis, floorplan and placement it kept, gave::

    post_cts: spare_06_10_sdfrbpx1_0/CLK at 2.591 ns after the latest register at 2.346 ns, clock_spare_buffer_2 lifted from clock_slew_4 to clock_slew_8
    post_cts: 5 spare siblings lifted
    post_cts: core_clk round 0, latest sink 2.352 ns, 456 early leaves delayed, 0 steps taken back
    post_cts: core_clk round 3, latest sink 2.426 ns, 133 early leaves delayed, 0 steps taken back
    post_cts: core_clk round 5, latest sink 2.426 ns, 6 early leaves delayed, 0 steps taken back
    post_cts: core_clk sequential sinks 2.116 to 2.426 ns
    post_cts: axil_clk sequential sinks 1.239 to 1.446 ns

The balancing converged, although its latest sink still rose by 0.074 ns
over the rounds with no step taken back; what moved it was not traced.
That build went on as trial d2.

Trial d2: the current flow on a development build
-------------------------------------------------

The copy of R14f's build with ``8a4fd1e``'s clock tree went on with ``make
flow-final`` on seven threads (04:51 to 06:16 UTC, beside another run on
seven threads). Its synthesis, floorplan and placement are those of a clean
run of ``05bfe4b``, whose inputs ``8a4fd1e`` does not change. The route
stage printed::

    skew_global_route: core_clk sequential sinks 2.139 to 2.455 ns before balancing
    skew_global_route: core_clk round 0, latest sink 2.455 ns, 6 early branches delayed, 0 steps taken back
    skew_global_route: core_clk sequential sinks 2.149 to 2.455 ns (0.306 ns) after balancing
    skew_global_route: axil_clk sequential sinks 2.191 to 2.458 ns (0.267 ns) after balancing
    skew_global_route: 0 delay buffers taken out, 6 buffers kept

and the antenna repair after detailed routing ended with none left in its
fourth round::

    [INFO GRT-0012] Found 32 antenna violations.
    [INFO ANT-0002] Found 3 net violations.
    [INFO ANT-0002] Found 1 net violations.
    [INFO ANT-0002] Found 0 net violations.

``signoff run ... --only bench,placement,constrained,exceptions,sdc,slack,power,size,routing,goals
--record`` wrote d2's figures to ``runs/signoff.csv`` (``c2f4e64``)::

    figures: ... cell_area_um2=8.7698e+05 wire_length_um=3.6887e+06 power_mw=29.104 period_ns=11.428 setup_slack_ns=0.54022 hold_slack_ns=0.026684 ...

``scripts/clock_tree.py`` on that run's extraction passed::

    clock_tree: core_clk: insertion 1.071 to 2.536 ns, latest at u_combiner/m_cell_tdata\[19\]$_SDFF_PN1_/CLK
    clock_tree: core_clk: skew 0.485 ns over registers and SRAM pins, u_pilot_unit/corr_im\[22\]$_SDFF_PP0_/CLK at 2.051 to u_combiner/m_cell_tdata\[19\]$_SDFF_PN1_/CLK at 2.536
    clock_tree: axil_clk: skew 0.278 ns over registers and SRAM pins, spare_22_04_sdfrbpx1_0/CLK at 2.055 to u_axil_chain/m_axil_awvalid$_SDFFE_PP0P_/CLK at 2.333
    clock_tree: PASS

.. list-table:: Trials d1 and d2, slow corner, sign-off's extraction
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - d1 (``db1a05f``)
     - d2 (``8a4fd1e``)
   * - core_clk skew, global-route estimate
     - 0.304 ns
     - 0.306 ns
   * - core_clk skew, extraction
     - 0.384 ns
     - 0.485 ns
   * - core_clk latest sink
     - 2.437 ns
     - 2.536 ns
   * - setup slack
     - +0.474 ns
     - +0.540 ns
   * - hold slack
     - +0.077 ns
     - +0.027 ns
   * - cell area
     - 862,401 µm²
     - 876,980 µm²
   * - power, workload
     - 27.06 mW
     - 29.10 mW
   * - antenna violations after routing
     - 2
     - 0

d2 keeps 0.115 ns under the skew bar, against 0.216 ns on d1. Its clock
tree stage delayed about 1,000 leaves over six rounds against 188 on d1,
which is where its cell area, clock power and the later latest sink come
from, and the gap between the global-route estimate and the extraction grew
from 0.08 to 0.18 ns; neither was traced further. The layout picture of d2
is ``images/r14_d2_final.png``, with the north pins in
``images/r14_d2_north_pins.png``.

Sign-off of trial d2
--------------------

``signoff run signoff/crimper_sfc.toml --release -j 14`` on d2's databases
(06:23 UTC on) passed ``antenna`` (1 of 1) and ``gatesim`` (24 of 24),
which d1 had failed, and failed ``clocks`` on one spare flop's clock pin::

    FAIL  clocks       14 of 16 items passed, 393 s
            fail slew/func/typ_1p20V_25C: 167.56 ps (at most 150), spare_23_05_sdfrbpx1_0/CLK; 1 of 4313 pins over
            fail slew/shift/typ_1p20V_25C: 167.56 ps (at most 150), spare_23_05_sdfrbpx1_0/CLK; 1 of 4313 pins over

``spare_23_05`` is an ``axil_clk`` spare at the east edge on a sibling
leaf. Its sibling was already ``sg13g2_buf_16`` with one load, and the
clock tree stage had said so and gone on (``post_cts: clock driver
clock_spare_buffer_16 has one load and cannot be sized up``), then lifted
it up the tree. The flow holds clock pins to 160 ps at slow on the
placement estimate, and a driver at the largest size with one load was
left over it without a fault. d1 passed ``clocks``; its siblings' wires
were shorter.

A repeater halfway along such a wire was tried on the clock tree stage of
d2's placement (trial d3, clock tree only): the resizer's ``insert_buffer``
inside the sizing loop stopped with ``[ERROR EST-0104] inconsistent
parasitics state`` after the loop's own cell edits, and with the repeaters
inserted after each round's estimate the stage converged (core_clk 2.116
to 2.426 ns, axil_clk 1.232 to 1.468 ns). The lift then moved the repeater
instead of the sibling and left four siblings without a load, so that
form was not kept. In ``6827d59`` the lift walks past the repeaters to the
sibling itself. The clock tree stage on the same placement (trial d4,
clock tree only) then printed::

    post_cts: clock driver clock_spare_buffer_16 drives one load 973.9 um away, repeater placed halfway
    post_cts: clock driver clock_repeater9895 drives one load 784.8 um away, repeater placed halfway
    post_cts: spare_06_10_sdfrbpx1_0/CLK at 2.483 ns after the latest register at 2.349 ns, clock_spare_buffer_2 lifted from clock_slew_8 to clknet_5_24_0_core_clk_tree4820_regs
    post_cts: 6 spare siblings lifted
    post_cts: core_clk sequential sinks 2.116 to 2.426 ns
    post_cts: axil_clk sequential sinks 1.239 to 1.446 ns

and on its database, with the placement estimate at slow,
``spare_23_05``'s clock pin read 89 ps. The largest clock-pin slews on that
estimate were ``u_channel_bank1.read_pending`` at 181 ps and
``spare_11_07`` at 168 ps, over the flow's 160 ps; d2's sign-off passed
those pins at typical. d4 has not been routed or signed off.

The run ended at 06:51 with ``SIGNOFF FAIL crimper_sfc (not signed off): 30
passed; failed: clocks``. ``record`` passed against d2's own figures, ``ir``
read 0.042% (0.509 mV), and ``drc`` (main rules), ``lvs``, ``equiv``,
``rtl``, ``mutants`` (29 of 30, 18 of 20) and ``coverage`` passed.

The command's steps after the verdict then ran by hand on d2's views,
written with the ``--record`` run's parasitics (``SIGNOFF_DIR`` set to
that run's folder). Up to the row check, each passed:

- ``check_liberty.py``: 656 arcs within 3%, worst 1.95% (slow,
  ``m_cell_tdata[36]`` clock to output), 1.21% (typical), 0.79% (fast);
  ``max_capacitance`` on every output;
- ``abutment.py``: ``162 inputs, 0 over their bound, largest axil_clk
  11.9 fF`` (fast), worst output load ``e_scan_out[3]`` 6.5 fF (slow); port
  cells PASS, farthest 33.02 µm; four instances, setup worst +6.676 ns and
  hold worst +0.351 ns;
- ``check_outline.py``: ``57.1% against 56 +- 3% (61518 cells 0.877 mm2,
  5 macros 2.230 mm2, core 5.444 mm2)``;
- ``check_twins.py``, ``check_topmetal2.py``, ``clock_tree.py`` (as
  above), ``pin_order.py``, ``pin_shapes.py``, ``check_row.py``.

The steps after the row check passed as well: ``seam_drc: PASS``,
``check_sram_cells: PASS 2 SRAMs match the kit cell by cell``,
``check_revision: PASS``, and ``check_spares: PASS`` with ``1296 spare
cells in 81 clusters`` (the placement of ``05bfe4b`` found room for one
cluster fewer than d1's 82), the farthest logic cell 143.6 µm from a spare
and ``spares 19399.6 um2, logic 856101.1 um2, 2.27%``. ``make scan-test``
gave ``SCAN PASS`` with ``4298 of 4298 scan flops on 8 chains``: chain 0 of
584, chains 1 to 6 of 585 and chain 7 of 204. ``make fourstate-test``
gave ``FOURSTATE PASS``. ``make check-faults``, with ``08c8a3c``'s
``check_outline``, saw every check fail on its bad input, ``check_outline
failed on its bad input, as it must`` among them, and ``make
handoff-bad-inputs`` ended with ``bad_inputs: PASS`` at 07:16, so every
project step passed on d2.


Scan enable, test mode and the two clock pins on the trial build of ``4b32d4e``
-------------------------------------------------------------------------------

Two kinds of path had never been signed off. ``func.sdc`` held the
registered scan enable and test mode at 0 by case analysis and ``shift.sdc``
at 1, so no mode timed them to the SCE pins, through the reset bypass or out
of ``e_scan_en`` and ``e_test_mode``, and the views, written in ``func``,
had no arc for those two outputs. ``scripts/abutment.py`` let their six
links through. The paths between ``core_clk`` and ``axil_clk`` were timed
with both clock pins at one arrival, although the chip divides
``axil_clk`` and drives it on a tree of its own.

``shift.sdc`` now leaves both registers free, the flow and the views leave
them free in ``func`` too (with the reset pins' bypass cut for setup there),
and the row check times every link. Both SDCs carry 0.3 ns between the
clocks as ``set_clock_uncertainty -from/-to`` (0.64 ns setup, 0.35 ns
hold), and ``scripts/clock_crossing_margin.py`` checks it on the layout.

The trial build of ``4b32d4e`` (main before these changes) was copied at
its clock tree stage and its final database, and timed with the new SDCs:
``signoff run --only timing`` on a private copy of the configuration whose
files point at the copies, then the project scripts with that run's
parasitics. ``sdc``, ``constrained`` and ``exceptions`` passed in both
modes. ``slack`` failed on the paths between the clocks only, since that
layout was never repaired for the margin::

    fail hold/func/fast_1p32V_m40C: -0.20453 ns (at least 0), u_csr/frame_symbols[5]$_SDFFE_PN0P_/Q to u_carrier_in/in_settings[13]$_DFF_P_/D; 26 of 9426 endpoints miss, by 3.87 ns in all
    fail output_hold/func/fast_1p32V_m40C: -0.17608 ns (at least 0), u_scan_end_axil_stage.q$_DFF_P_/Q to e_scan_out[7]; 1 of 170 endpoints miss, by 0.1761 ns in all

The same paths failed at the typical corner and in ``shift``. ``electrical``
failed on one spare flop's output at the slow corner
(``spare_06_10_sdfrbpx1_0/Q`` 308.6 fF against 300), which these changes
do not touch. On the clock tree stage's database the flow's own hold repair,
given the new SDC, took the paths between the clocks from −0.15 ns to the
flow's 0.15 ns margin with 87 buffers at the fast corner, and setup stayed
at +1.243 ns there.

.. list-table:: Trial build of ``4b32d4e``, final database, sign-off's parasitics
   :header-rows: 1

   * - Check
     - Main's constraints and views
     - These constraints and views
   * - Scan enable, ``shift``: setup (slow), hold (fast)
     - not timed
     - +0.882 ns (``e_scan_en``), +0.684 ns (an SCE pin), 4,363 endpoints
   * - Test mode, ``shift``: setup (slow), hold (fast)
     - not timed
     - +1.902 ns (``e_test_mode``), +0.495 ns, 822 endpoints
   * - Row of four, ``scripts/abutment.py``
     - FAIL, 6 links without a timed path at setup and at hold
     - PASS, 384 links; scan controls +6.387 ns setup, +0.718 ns hold
   * - Liberty views
     - no arc out of ``e_scan_en`` or ``e_test_mode``
     - both arcs; ``scripts/check_liberty.py`` 661 arcs within 3%, worst
       2.23% (``e_scan_en``, slow)
   * - Between the clocks, worst setup, slow (main's column: the same
       paths without the 0.3 ns)
     - +2.408 ns
     - +2.108 ns with 0.3 ns
   * - Between the clocks, worst hold, fast
     - +0.096 ns
     - −0.204 ns with 0.3 ns (no repair for it on this layout)

``scripts/clock_crossing_margin.py`` failed on both bad inputs on that
database: with the margin raised to 3 ns (``FAIL fast hold from axil_clk to
core_clk: slack -2.905 ns``) and with the margin taken out of ``func.sdc``
(``does not carry the 0.300 ns margin between the clock pins``), which is
also how it fails on main's constraints. It has not passed on a layout yet,
because no layout has been repaired for the margin; the release run is the
first.

``e_scan_en`` was the worst setup endpoint in ``shift`` on the placement
estimate (+0.153 ns at the clock tree stage, +0.167 ns at global route) and
read +0.882 ns with sign-off's parasitics. Its arc is the longest
clock-to-output of the views (6.4 ns), so it deviates most from the derated
layout figure (2.80% on the estimate, 2.23% extracted, against 3%). The
flow now repairs it with 0.5 ns to spare; on the clock tree stage's
database that sized the scan enable register up to ``sg13g2_dfrbpq_2`` and
gained 0.40 ns.
