Crimper-SFC integration notes
=============================

The chip places four Crimper-SFC instances side by side in one row, one per
RF channel, in the same orientation (R0) and with no gap. Every west pin
lies at the same offset, on the same layer and with the same shape as its
east twin, so the east pins of one instance land on the west pins of the
next and the row needs no top-level routing between instances. Each
instance's carrier port is on its south edge and its cell port on its north
edge, and those connect to the FFT and the demapper of its channel.

Instance n (0 at the west end) is at x = n × die width. The die is
3,333.96 × 1,666.98 µm, frozen at RTL freeze, as the hand-off LEF gives.

These notes describe release 2.0, the block that you receive. Its function,
ports, pins and outline are those of release 1.2, and it adds a buffer at
every port pin, spare cells for a metal-only change, and a layout revision
in the ``ID`` register. Run R15d signs release 2.0 off. Its
``signoff run --release`` gave SIGNOFF PASS on commit ``ccf2a37``, with the
layout built from the flow inputs of ``3e77e38``. Every figure below names
the run that made it.


Straps and end connections
--------------------------

Strap ``inst_id`` on the south edge of each instance to its position:

.. list-table::
   :header-rows: 1

   * - Instance
     - ``inst_id``
     - Register addresses
   * - 0 (west end)
     - 0
     - 0x000 to 0x3FF
   * - 1
     - 1
     - 0x400 to 0x7FF
   * - 2
     - 2
     - 0x800 to 0xBFF
   * - 3 (east end)
     - 3
     - 0xC00 to 0xFFF

The addresses are offsets in a 4 KiB window that the chip's interconnect
decodes for the row and sends to instance 0. The east end must be strapped
3. A row without an instance strapped 3 still answers every access, with
DECERR after a 64-cycle timeout, and then stops forwarding until the AXI
reset.

At the west end of instance 0 the chip drives ``s_axil_*`` from its
interconnect, ``w_core_rst_n`` and ``s_axil_aresetn`` from its reset
controller, ``w_scan_en``, ``w_test_mode`` and ``w_scan_in[7:0]`` from its
test controller, and ``w_bist_en`` and ``w_bist_start``, and it reads
``w_bist_done`` and ``w_bist_fail``.

At the east end of instance 3, tie the inputs as follows and leave the other
east outputs open, except ``e_scan_out[7:0]``, which are the row's scan
outputs.

.. list-table::
   :header-rows: 1

   * - Input of instance 3
     - Tie
   * - ``m_axil_awready``, ``m_axil_wready``, ``m_axil_arready``
     - 1
   * - ``m_axil_bvalid``, ``m_axil_rvalid``
     - 0
   * - ``m_axil_bresp``, ``m_axil_rresp``, ``m_axil_rdata``
     - 0
   * - ``e_bist_done``
     - 1
   * - ``e_bist_fail``
     - 0


Clocks
------

``core_clk`` and ``axil_clk`` enter on the south edge of every instance, just
east of symbol bank 1's halo (x = 1,720.32 and 1,740.48 µm from the
instance's west edge). Drive ``axil_clk`` from ``core_clk``
divided by two, with its rising edges on every second rising core edge,
because the macro times the paths between the two clocks as synchronous and
has no synchronizer. In scan shift both clocks run at 20 MHz in phase, with
the divider bypassed.

The macro's targets are an insertion delay from the clock pin to every sink
of at most 2.7 ns at the slow corner on each clock, and a skew of at most
0.6 ns over the sequential sinks (register and SRAM clock pins). Clock-gate
inputs are nodes of the tree, so their arrivals are given beside the skew but
not counted in it, because only the registers and SRAMs behind them take
part in timing. Run R11 measured release 1.1, with sign-off's parasitics of
each corner. Release 2.0's trees are built by the same scripts with a
balancing window of 0.30 ns, and the route stage balances the tree once more
on the global routes (``flow/skew_global_route.tcl``). Each spare flop hangs
on the nearest register leaf with room or on a sibling beside a leaf's
driver, so the spare flops count among the sinks. Run R15d measured release
2.0 in the same way, and both clocks meet their targets at the slow corner.

.. list-table:: Release 2.0, clock trees, run R15d
   :header-rows: 1

   * - Corner
     - ``core_clk`` insertion
     - ``core_clk`` skew
     - ``axil_clk`` insertion
     - ``axil_clk`` skew
   * - slow
     - 1.027 to 2.671 ns
     - 0.456 ns
     - 1.576 to 2.388 ns
     - 0.313 ns
   * - typical
     - 0.667 to 1.703 ns
     - 0.277 ns
     - 0.997 to 1.538 ns
     - 0.219 ns
   * - fast
     - 0.470 to 1.172 ns
     - 0.188 ns
     - 0.684 to 1.075 ns
     - 0.175 ns

.. list-table:: Release 1.1, clock trees, run R11
   :header-rows: 1

   * - Corner
     - ``core_clk`` insertion
     - ``core_clk`` skew
     - ``axil_clk`` insertion
     - ``axil_clk`` skew
   * - slow
     - 0.928 to 2.367 ns
     - 0.563 ns
     - 1.492 to 2.315 ns
     - 0.314 ns
   * - typical
     - 0.606 to 1.524 ns
     - 0.349 ns
     - 0.952 to 1.482 ns
     - 0.200 ns
   * - fast
     - 0.427 to 1.047 ns
     - 0.232 ns
     - 0.661 to 1.031 ns
     - 0.148 ns

On both runs the lowest insertion on ``core_clk`` is a clock gate's input.
At the slow corner its registers and SRAM pins lie between 2.215 and
2.671 ns on R15d and between 1.804 and 2.367 ns on R11, and the SRAM clock
pins between 2.317 and 2.515 ns on R15d and between 1.909 and 2.158 ns on
R11.

To balance the four instances on one tree, bring the chip's tree to the four
``core_clk`` pins with equal arrival, and the same for ``axil_clk``. The pins
of neighbouring instances are 3,333.96 µm apart on the south edge, so a
fishbone along the row or an H-tree over the four pins serves. Inside each
instance ``axil_clk`` is delayed at its pin until its median register arrival
matches ``core_clk``'s. The Liberty views carry each instance's clock
insertion at each corner, so time the row with them and the abutment
budgets, or flat with the netlist and SPEF of each instance.

Arrival difference between the two clock pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Keep the arrivals at the ``core_clk`` and ``axil_clk`` pins of each instance
within 0.3 ns of each other, either one first, at every corner and in both
modes. Paths cross between the two clocks without a synchronizer at 87
endpoints on run R15d (49 from ``core_clk`` to ``axil_clk`` and
38 back, ``inst_id`` and the scan ports of chain 7 included): the
configuration copy that ``carrier_in`` takes from ``CONFIG``, ``FRAME`` and
``DDWEIGHT``, the event flags, and the read data of ``CELLS``, ``STATUS`` and
``PHASE``. A larger difference corrupts the configuration that a symbol
takes or the data that a read returns, and timing the row with the Liberty
views cannot show it, because the views carry no path between the two
clocks. The 0.3 ns leaves room for the divider flop and a tree of its own
for ``axil_clk``.

The macro signs these paths off with the difference applied in both
directions: ``constraints/func.sdc`` and ``constraints/shift.sdc`` set the
uncertainty between the two clocks to 0.64 ns for setup and 0.35 ns for
hold, the 0.34 and 0.05 ns of every path plus 0.3 ns. The hand-off SDC of
each mode carries the same ``set_clock_uncertainty`` between the clocks,
so that a chip timing the row flat inherits the difference.
``scripts/clock_crossing_margin.py`` (``make check-clock-crossing``) checks
that both SDCs and both hand-off SDCs carry it, times every path between the
clocks on the routed layout with sign-off's parasitics at the slow and fast
corners, and fails on a negative slack.

The figures below are those of run R15d, timed in ``func`` on its final
database with sign-off's parasitics of the slow and fast corners. The check
times the paths with the difference only, as added uncertainty, so each
slack without it is the slack with it plus 0.3 ns. The signed-off allowance
between the clock pins is the 0.3 ns, and the slack with it is the margin
that remains beyond it. Hold binds at the fast corner. There the shortest path from
``axil_clk`` to ``core_clk`` (``u_csr/constellation[1]`` into the symbol's
configuration copy, ``u_carrier_in/in_settings[4]``) leaves 0.109 ns, and
the shortest path back (``inst_id[0]`` into
``u_axil_chain/write_route_local``) 0.169 ns. Setup leaves at least
1.001 ns.

.. list-table:: Worst slack between the two clocks, run R15d
   :header-rows: 1

   * - Corner and check
     - ``core_clk`` to ``axil_clk``, without the difference
     - ``axil_clk`` to ``core_clk``, without the difference
     - ``core_clk`` to ``axil_clk``, with 0.3 ns
     - ``axil_clk`` to ``core_clk``, with 0.3 ns
   * - slow, setup
     - 1.301 ns
     - 2.376 ns
     - 1.001 ns
     - 2.076 ns
   * - slow, hold
     - 1.288 ns
     - 1.116 ns
     - 0.988 ns
     - 0.816 ns
   * - fast, setup
     - 2.885 ns
     - 3.315 ns
     - 2.585 ns
     - 3.015 ns
   * - fast, hold
     - 0.469 ns
     - 0.409 ns
     - 0.169 ns
     - 0.109 ns

The worst setup paths are the scan ports of chain 7 (``w_scan_in[7]`` and
``e_scan_out[7]``), whose budgets count on ``core_clk`` while the chain
shifts on ``axil_clk``.


Resets along the row
--------------------

Each reset is registered once per instance and passed east, so instance n
enters and leaves reset n + 1 clocks after the chip pin. The length of a
pulse is kept along the row. Hold ``w_core_rst_n`` low for at least 4 core
clocks and ``s_axil_aresetn`` low for at least 4 AXI clocks, synchronous to
their clocks. After the core reset every instance clears its pilot history
for 1,024 core cycles before its carrier port becomes ready. Accesses on
the AXI4-Lite chain can start in the first cycle after the AXI reset pin
rises, because a request waits at the first instance that is still in
reset.


Scan
----

Scan enable and test mode are registered once per instance, so instance n
sees them n + 1 clocks after the chip pin. Every chain ends in a flop that
shifts on every clock, so the chain data crosses each boundary with the same
one-clock delay. For the test program this means:

* Raise ``w_test_mode`` at least one clock before ``w_scan_en`` and keep it
  high for the whole test. Hold both resets at their inactive level from at
  least 4 clocks before the first shift, so that the reset registers along
  the row have settled. In test mode each instance takes its resets from its
  west pins.
* The row shifts as one chain. Each instance starts and stops shifting one
  clock after its west neighbour, and its chain data arrives one clock later
  too, so a shift of N clocks at the pins moves every flop of the row by N
  places.
* Chain i of the row runs from ``w_scan_in[i]`` of instance 0 to
  ``e_scan_out[i]`` of instance 3 and is four times the instance's chain i,
  end flops included. Chains 0 to 6 shift on ``core_clk`` and
  chain 7 on ``axil_clk``, which runs at the same 20 MHz in shift.
* A capture at the chip pin is a capture one clock later in each instance to
  the east. A path between two instances is therefore launched and captured
  on different clocks from a path inside one. Generate the row's patterns
  with the stagger modelled, or mask the flops at the instance boundaries.

The stagger holds only if every hand-over is timed. In the macro's
``shift`` mode the registered scan enable and test mode are free, so
sign-off times them to the SCE pins of every scan flop and clock gate,
through the reset bypass, and out of ``e_scan_en`` and ``e_test_mode``, at
the slow and fast corners. The Liberty views carry the clock-to-output arcs
of ``e_scan_en`` and ``e_test_mode`` and the setup and hold arcs of
``w_scan_en`` and ``w_test_mode``, and ``make check-abutment`` times each
link from one instance to the next with them. On run R15d the row check
met all six links (setup +6.375 ns at ``e_scan_en``, slow, and hold
+0.594 ns at ``e_test_mode``, fast). R15d's sign-off met every path of
``shift``, but it does not give the slack of scan enable and test mode
apart from the others. On the trial build of ``4b32d4e``, with sign-off's
parasitics, scan enable reached its 4,363 endpoints with +0.882 ns of setup
(``e_scan_en``, slow) and +0.684 ns of hold (fast), and test mode its 822
endpoints with +1.902 and +0.495 ns.

The chains of one instance have these lengths, end flop included. Release
1.2 added 80 ``core_clk`` flops to release 1.1, spread over chains 0 to 6 by
place, and 23 ``axil_clk`` flops to chain 7: the 16 of ``DDWEIGHT`` and bits
9 to 15 of the write-data register, which release 1.1 did not need.
Each chain of release 2.0 also takes in spare flops of its clock, one for
every cluster on that clock. Its lengths below are those of run R15d, whose
scan test passed and traced 589 scan flops in chain 0, 590 in each of
chains 1 to 6 and 204 in chain 7, without the end flop, as the flow had
stitched them at the clock tree stage. These 4,333 scan flops are 4,253 logic flops and the
80 spare flops, 77 on ``core_clk`` and 3 on ``axil_clk``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Release 1.1, run R11
     - Release 1.2, run R13
     - Release 2.0, run R15d
   * - 0
     - ``core_clk``
     - 563
     - 575
     - 590
   * - 1, 3, 5
     - ``core_clk``
     - 563
     - 575
     - 591
   * - 2, 4
     - ``core_clk``
     - 564
     - 575
     - 591
   * - 6
     - ``core_clk``
     - 564
     - 574
     - 591
   * - 7
     - ``axil_clk``
     - 179
     - 202
     - 205

The SRAMs are outside the chains and are tested by BIST.


BIST along the row
------------------

``w_bist_en`` and ``w_bist_start`` are registered once per instance, like
the resets. ``w_bist_done`` of instance 0 is the AND of every instance's done
and ``w_bist_fail`` the OR of every instance's fail, each passing one
register per instance on its way west. To run BIST:

1. Set ``w_bist_en``. The carrier ports of all four instances go not ready.
2. After at least two core clocks, raise ``w_bist_start``.
3. Wait for ``w_bist_done``, about 20,500 core cycles later.
4. Read ``w_bist_fail``. ``BIST_FAIL`` in each instance names the failing
   SRAM.
5. Clear ``w_bist_en``. Each instance clears its pilot history and resumes
   at the next frame start.

If you start a second run without clearing ``w_bist_en`` first, ignore
``w_bist_done`` for 8 core clocks after raising ``w_bist_start``.


Power
-----

The supply pins of each instance are vertical TopMetal1 stripes, 4.0 µm
wide, with VDD and VSS alternating at 37.8 µm, a pitch of 75.6 µm per net.
The macro draws nothing on TopMetal2, which belongs to the chip. Join the
stripes with horizontal TopMetal2 straps over the row.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - TopMetal2 strap pitch assumed by the macro's IR-drop analysis
     - 150 µm or less, one VDD and one VSS strap in each pitch
   * - strap centres assumed for the feed points
     - VDD at y = 37.5 µm + n × 150 µm and VSS at y = 112.5 µm + n × 150 µm
       from the die's south edge
   * - feed points
     - 484 per net, at every crossing of a strap centre and a stripe
       (``signoff/power_sources.toml``, written by
       ``scripts/power_sources.tcl`` from the routed database)

Where two of your TopMetal2 lines wider than 5 µm run side by side for more
than 50 µm, keep them 5 µm apart (the kit's TM2.bR), power straps included.
The macro holds its static IR drop to 3% per rail from the strap crossings.
Run R11 measured 0.036% (0.43 mV) on release 1.1 with the workload's
24.2 mW, and run R15d measured 0.090% (1.085 mV, on VSS) on release 2.0
with 28.98 mW. Your grid's
drop to those crossings adds to it, so the chip's own budget has to allow for
the macro's share, which is small at this strap pitch.


Hand-off views
--------------

The chip receives these views of the routed macro:

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the routed layout with the kit's SRAM layouts, whose inner cells carry
       their macro's name so that the two macros' streams do not merge
       (``make check-sram-cells`` compares them with the kit cell by cell).
       Merge your own copy of the kit's SRAM streams the same way, since
       the two kit files name 82 inner cells alike.
   * - LEF abstract
     - outline, pins, and blockages on Metal1 to TopMetal1
   * - Liberty
     - slow (1.08 V, 125 °C), typical (1.20 V, 25 °C) and fast (1.32 V,
       −40 °C, with the SRAMs' −55 °C view) corners. The target is every
       boundary arc within 3% of its clock period of the macro's own
       sign-off timing, under the conditions given below.
   * - Netlist
     - the final gate-level Verilog
   * - SPEF
     - parasitics of the routed macro
   * - SDC
     - the macro's constraints for ``func`` and ``shift``, with the 0.3 ns
       allowed between the two clock pins as ``set_clock_uncertainty``
       between ``core_clk`` and ``axil_clk``
   * - Pin order
     - the pin table below, with the offsets from the LEF

The Liberty models are written from the routed macro with the sign-off
parasitics of each corner. Their arcs hold when you time the macro's ports
under the conditions of its own functional SDC:

* Every input is driven by ``sg13g2_buf_4`` (``set_driving_cell -lib_cell
  sg13g2_buf_4 -pin X``). The setup and hold arcs are single values, taken at
  the slew that this cell gives into each port's own net. The driver's delay
  is not in them, because your timer adds it at the port: the views are
  written from the SDC without the driver, with each input's slew set to
  the one that the driver gives there (``views/write_views.tcl``, session
  ``drive``). Each input pin's capacitance is that of its port cell, its
  antenna diode and the stub between them, at most 10 fF on the west and
  east edges and 20 fF elsewhere, and your timer adds your driver's delay
  into it.
* The ``s_axil_*``, ``m_axil_*``, ``w_*`` and ``e_*`` ports are loaded with
  10 fF and the other outputs with 20 fF. The clock-to-output arcs are tables
  over the output load, and every output pin carries a ``max_capacitance``
  equal to its load in the SDC, so that your timer flags a heavier net.
* Scan enable and test mode are left free, as in the flow, so that the
  views carry the arcs of ``e_scan_en``, ``e_test_mode``, ``w_scan_en`` and
  ``w_test_mode`` that the row needs. The setup arcs of ``w_core_rst_n`` and
  ``s_axil_aresetn`` leave out the reset bypass, which is open only in test
  mode while the tester holds both pins.
* Cell and net delays are derated by 5% early and late, as in the macro's
  sign-off. This derate reaches the clock-to-output and clock-tree arcs,
  which are written without it. It does not reach a setup or hold arc, so
  those arcs already contain the macro's derate on its internal paths.

The setup and hold arcs do not follow the slew of another driver. A slower
input slew delays the logic behind the port, which makes the setup arcs
optimistic, and a faster one makes the hold arcs optimistic. On release 1.2
at the slow corner, going from an ideal input to the slew of
``sg13g2_buf_4`` moves setup arcs by up to 0.122 ns (``w_scan_in[0]``) and
hold arcs by up to 0.106 ns (probe p2 of ``runs/r13_views.rst``), and the
heaviest input nets reach 0.61 ns of slew behind that cell at the slow
corner (``s_axil_wvalid``). In release 2.0 every input drives only its port
cell, so the slew at the pin depends only on your driver and at most 20 fF.
How far release 2.0's arcs move with the input slew was not measured on
R15d. Drive the ports with a cell of similar strength, or time them on the
netlist and SPEF instead.

Releases 1.0 to 1.2 as first written (runs R10 to R12) counted the
driver's delay into the setup and hold arcs as well, so a timer that adds
its own driver at the port counted it twice. Timed behind the same driver,
release 1.2's views of R12 gave setup arcs up to 0.321 ns longer and hold
arcs up to 0.297 ns shorter than the layout at the slow corner
(``w_scan_in[0]`` and ``m_cell_tready``, probe p1 of
``runs/r13_views.rst``), so hold at the chip's inputs looked up to that much
better than it is. The views of run R13 on are written without it.

``scripts/check_liberty.py`` (``make check-liberty``) first ties its own
timing of the routed layout to the sign-off slacks at the ports, and then
compares every boundary arc of each view with it. It applies the SDC's
clocks, loads and drivers to the view, as a chip would time it, but no
derate. The clock-to-output deviations below are therefore the derate that
your timer adds to those arcs. Run R15d's views gave the figures below,
and every one of the 661 arcs stayed within 3% at each corner.

.. list-table:: Release 2.0, boundary arcs, run R15d
   :header-rows: 1

   * - Corner
     - Largest deviation, R15d
     - Share of the period
     - Arc
     - Largest setup or hold deviation, R15d
   * - slow
     - −0.239 ns
     - 2.09%
     - ``m_cell_tdata[22]``, clock to output
     - −0.041 ns, 0.36% (hold of ``e_bist_done`` and ``e_bist_fail``)
   * - typical
     - −0.150 ns
     - 1.31%
     - ``e_scan_en``, clock to output
     - −0.019 ns, 0.17% (hold of ``e_bist_done``)
   * - fast
     - −0.104 ns
     - 0.91%
     - ``e_scan_en``, clock to output
     - −0.008 ns, 0.07% (hold of ``e_bist_done``)

.. list-table:: Release 1.2, boundary arcs, run R13
   :header-rows: 1

   * - Corner
     - Largest deviation, R13
     - Share of the period
     - Arc
     - Largest setup or hold deviation, R13
   * - slow
     - −0.227 ns
     - 1.99%
     - ``m_cell_tdata[22]``, clock to output
     - −0.124 ns, 1.08% (hold of ``m_cell_tready``)
   * - typical
     - −0.141 ns
     - 1.23%
     - ``m_cell_tdata[22]``, clock to output
     - −0.072 ns, 0.63% (hold of ``m_cell_tready``)
   * - fast
     - −0.092 ns
     - 0.80%
     - ``m_cell_tdata[22]``, clock to output
     - −0.045 ns, 0.39% (hold of ``m_cell_tready``)

Pins on each edge are placed in dictionary order of their names. West pins
run from the bottom of the band upwards, and each east twin sits at the
same offset. The cell port runs west to east along the north edge, and the
carrier port, followed by ``inst_id``, west to east along the south edge.

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 42

   * - Edge
     - Pins
     - Layer
     - Range at the frozen outline
   * - West, east
     - ``s_axil_*`` and ``w_*``, twins ``m_axil_*`` and ``e_*`` (128 pairs)
     - Metal3
     - y = 700.14 to 966.84 µm at 2.10 µm pitch
   * - North
     - ``m_cell_*`` (44)
     - Metal2
     - x = 805.44 to 867.36 µm
   * - South
     - ``s_carrier_*``, ``inst_id`` (30)
     - Metal2
     - x = 1,795.20 to 2,463.36 µm
   * - South
     - ``core_clk``, ``axil_clk``
     - Metal2
     - x = 1,720.32 and 1,740.48 µm

Every pin, with its layer, offset, width and twin, is listed in
``doc/pin_order.rst``, which ``scripts/pin_order.py`` generates from the LEF
abstract. ``make check-pin-order`` fails when the table and the abstract of a
run differ.


Four instances in a row
-----------------------

``make check-row`` places four abstracts and, separately, four streams at
x = n × 3,333.96 µm in R0. It checks that every east pin meets its
neighbour's west twin on the same layer with the same shape, and that no
other shape of one instance touches or comes within the layer's minimum
spacing of its neighbour's. ``make check-seams`` runs the kit's DRC deck,
main and extra rules without density, on strips of ±55 µm around each of the
three seams over the full height, and judges the 30 µm next to each seam.
``scripts/abutment.py`` (``make check-abutment``) times every path between
neighbours, scan enable and test mode included, from the Liberty views with
the chip's abutment budgets
(7.088 ns in ``func`` for the core-clock crossings, 14.516 ns for the AXI
clock) at each corner. Each of these checks was seen to fail on a bad input
(``make check-faults`` and ``make handoff-bad-inputs``).

Electrical contract of the row
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the row, every west and east output of one instance drives the twin
input of its neighbour through the abutted pins, with no wire between them.
The contract holds at every corner:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Pins
     - Contract
   * - West and east outputs (on ``s_axil_*``, ``m_axil_*``, ``w_*`` and
       ``e_*``)
     - signed off with a load of 10 fF
   * - West and east inputs
     - hold at most 10 fF in every Liberty view
   * - Other outputs (the ``m_cell_`` outputs and ``s_carrier_tready``)
     - signed off with a load of 20 fF
   * - Other inputs, ``core_clk`` and ``axil_clk``
     - hold at most 20 fF in every Liberty view

A neighbour's output therefore never sees more than it was signed off with.
Every output pin of the Liberty views carries a ``max_capacitance`` equal
to its signed-off load. Where your own net meets an output, at the west end
of instance 0 and on the north and south edges, the net's wire and pins
together must stay within that load, so place your first cell close to the
pin. An output that you leave open, as at the east end of instance 3, needs
nothing.

The bounds are met by a cell at every port pin. Each input drives only an
``sg13g2_buf_2`` and an ``sg13g2_antennanp`` diode beside it, each output is
driven by an ``sg13g2_buf_4``, and each clock pin drives the
``sg13g2_buf_8`` at the root of its tree, with its own diode. All are fixed
within 40 µm of their pins before global placement. The ``m_cell_`` cells
stand on six rows at the north end of the gap between the channel banks
(x = 806.40 to 865.92 µm, y = 1,629.18 to 1,651.86 µm), where the halos are
narrowed to 10 µm. Every pin net except the two clocks' is dont_touch, and
so are the input buffers and diodes. The output buffers are held by their
fixed places and kept pin nets. The specification derives the budget from
the kit's pin capacitances.

``scripts/abutment.py`` (``make check-abutment``) reads every input pin's
capacitance from the three Liberty views, against 10 fF for the ``s_axil_*``
and ``w_*`` inputs and 20 fF for the others. It loads each west and east
output with its neighbour's twin input against the load that the SDC gives
it, which holds the east inputs (``m_axil_*`` and ``e_*``) to 10 fF as well.
It also reports each port cell's distance from its pin on the routed
database. On run R15d the flow fixed them within 39.8 µm of their pins,
and on the routed database the farthest output buffer stood 33.02 µm from
its pin (``m_cell_tuser``) and the farthest input buffer 26.18 µm
(``m_cell_tready``), and the port cell check passed on all 332 ports. The
row contract held on R15d at every corner. The largest west or east input
was ``s_axil_wdata[30]`` at 6.8 fF (slow), the largest other input
``axil_clk`` at 11.9 fF (fast), and the worst output load
``m_axil_wdata[30]`` at 6.8 fF against 10 fF (slow).


Metal-only changes
------------------

A fix after tapeout is to be made in metal alone, so that the base layers of
every instance stay as they are. Release 2.0 carries spare cells for it, in
clusters on a staggered grid of 300 × 162.16 µm over the standard-cell area,
and every logic cell lies within 150 µm of a spare cell. Each cluster holds
one of each of these cells, with three ``sg13g2_tielo`` and one
``sg13g2_tiehi`` for their inputs:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Function
     - Spare cell
   * - inverter, NAND2, NOR2
     - ``sg13g2_inv_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
   * - AOI21, OAI21, XOR2, MUX2
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_xor2_1``,
       ``sg13g2_mux2_1``
   * - buffers
     - ``sg13g2_buf_2``, ``sg13g2_buf_4``
   * - delay cell, clock gate
     - ``sg13g2_dlygate4sd3_1``, ``sg13g2_slgcp_1``
   * - scan flop with reset
     - ``sg13g2_sdfrbp_1``

The cells are named ``spare_<column>_<row>_<role>_<index>`` after their
cluster and master (role ``sdfrbpx1`` for ``sg13g2_sdfrbp_1``), and the
specification derives the grid and the mix. A change is made as follows:

1. Map each new cell of the change onto a free spare of its function within
   150 µm of the logic that it joins. Make a function that the mix lacks
   from spares, for example an XNOR2 from the XOR2 and the inverter, or an
   AND2 from a NAND2 and the inverter.
2. Rewire in metal only. Cut the spare's inputs from its cluster's tie
   cells, connect them to the logic, and connect its output. No cell is
   added, moved, resized or removed.
3. Repair hold with the spare delay cells and buffers, and fanout with the
   spare buffers, never with new cells.
4. A spare flop is already a sink of its cluster's clock, on a leaf of its
   own, and a member of a scan chain, with SCE on the registered scan
   enable. Rewire only its D (from its tie-low cell), its Q (to the new
   loads, keeping the next scan input of its chain) and its RESET_B (from
   its tie-high cell to the domain's reset). Leave CLK and SCE as they are,
   so that the clock tree and the chains stay intact. The flop's clock is
   its cluster's, ``core_clk`` or ``axil_clk``, so a register of the other
   clock takes a flop of another cluster.
5. A spare clock gate has CLK, GATE and SCE tied low. Connect CLK to the
   clock, GATE to the enable and SCE to the registered scan enable.
6. Set the next layout revision in ``ID`` in metal. In revision 0x1, bit 0
   is driven by its ``sg13g2_tiehi`` and bits 1 to 3 by their
   ``sg13g2_tielo`` (``rtl/revision_ties.sv``), and each of those cells
   stands beside the opposite tie cell of its bit, whose output is open.
   Move the net of each changed bit to the other cell of its pair. Going
   from 0x1 to 0x2 moves bit 0 to its tie-low cell and bit 1 to its
   tie-high cell.
7. Sign the change off with a configuration of its own, with the same
   locked limits and a ``[frozen]`` table whose start is release 2.0's
   final database and whose ``keep`` list includes ``base_layers``. Sign-off
   then shows the same cells in the same places, and ``cells_added`` must
   be 0.

No such change has been made yet, so this procedure has not been run. The
scripts that built release 1.2's ECO on a routed database
(``flow/eco*.tcl``, ``flow/eco_patch.py``, ``flow/eco_step.py`` and
``flow/eco_clear.py``) stay in the repository for it.


Not checked in the block
------------------------

* Density is not checked. The chip's fill sets it, so the block's DRC runs
  without the density rules.
* The kit's extra DRC rules were not run over the whole macro. On R15d
  sign-off ran the main rules (0 violations), and ``make check-seams`` ran
  main and extra rules on the strips at the seams, with no marker within
  30 µm of a seam.
* The SRAMs are the kit's black boxes in DRC and LVS. ``make
  check-sram-cells`` shows that each SRAM in the stream has the kit's cells,
  shape for shape.
* Antennas on the chip's own wires into the macro's inputs are not seen by
  the block. Every input has a diode beside its port cell, and every output
  is driven by its port cell, but the chip must check its wires to the
  pins.
* The scan chains are checked by shift and capture simulation of two
  abutted instances. No pattern generation or fault coverage was run.
* Hold inside the block with the chip's clock tree attached was not timed
  flat. The views carry the macro's clock insertion at each corner.


Earlier releases
----------------

Releases 1.1 and 1.2 are signed off, by runs R11 and R13, and both are
rebuilt from commit ``2d1ee91``, whose ``make signoff`` writes release 1.2's
views. They abut like release 2.0, with the same pins and outline, but they
have no port cells. Each input pin holds its whole net inside the block. In
release 1.2's slow view of run R13, ``s_axil_wvalid`` holds 0.384 pF and 20
inputs hold over 0.1 pF. In a row of either release, many west and east
outputs therefore drive far more than the 10 fF that they were signed off
with, and the Liberty views carry no ``max_capacitance`` that would flag
it. Release 2.0 closes this with its port cells. The figures above that
name run R13 describe release 1.2's views, and the interface description
gives the registers in which the releases differ.
