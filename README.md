# Crimper-SFC

Crimper-SFC is the space-frequency combiner of a four-channel DVB-T2 receiver
for transmitter-network monitoring. It takes the 8K carriers of one RF channel,
estimates the channels of the two MISO transmitters from the scattered pilots,
tracks the common phase from the continual pilots and the decided cells, and
combines every Alamouti pair into two cells with a channel-power weight for the
demapper. It is hardened as an IHP SG13G2 macro with an 87.5 MHz core clock and
five SRAMs, and the chip abuts four copies in a row, one per RF channel.

![Routed layout of release 2.0 on run R15d, spare cells in orange and port cells in teal](runs/images/r15d_final.png)

The picture is the routed layout of release 2.0 from run R15d
(`runs/r15_mended.rst`): the four 2048-word banks in two columns facing the
central band that holds the combiner, the pilot history in the south-east
corner, and the front end in the east part. The spare-cell clusters are
drawn in orange, the port cells at the pins in teal and the layout revision
ties in red. The die is 3333.96 x 1666.98 um.
`runs/images/r15d_north_pins.png` is a close-up of the cell port's rows at
the north end of the gap between the channel banks.

Release 2.0 is the block for tapeout. It is one new implementation from the
RTL, with release 1.2's function, ports, pin shapes and order, outline,
macro places and locked limits, and it adds these to release 1.2:

- The RTL in `rtl/` is release 1.2's with three faults at the ports mended.
  The carrier port stays shut across the pass start while a held start beat
  waits for its history clear, `PHASE` changes with the pass start as
  `STATUS[24:16]` does, and `EVENTS[1:0]` set 4 cycles after their beat, so
  that a write whose last handshake is in the beat's cycle keeps the event.
  The `DDWEIGHT` threshold is folded in, and `ID` reads 0x5CF0_0210 plus
  `inst_id`, with the layout revision (0x1) on kit tie cells that a change
  of metal alone can set anew.
- Scan enable and test mode are timed in `shift`, where they are not held
  constant, and the row check times their links between instances. Paths
  between `core_clk` and `axil_clk` are signed off with 0.3 ns between the
  two clock pins in either direction, which the hand-off SDC passes to the
  chip (`doc/integration.rst`, Clocks).
- Every port has one buffer at its pin, and every input an antenna diode
  beside it, so that an input pin holds a few femtofarads and the row's
  electrical contract holds: each `s_axil_*` and `w_*` input at most 10 fF,
  the load its twin output is signed off with, and every other input at most
  20 fF. Each output of the Liberty views carries that load as its
  `max_capacitance`.
- Spare-cell clusters on a grid reach every logic cell within 150 um, so that
  a fix after tapeout can be made in metal.

**Run R15d signs release 2.0 off**, and one item of the release stays open:
the kit's extra DRC rules have not run on its GDS. R15d is `make signoff` of commit
`ccf2a37` (the flow's inputs are those of `3e77e38`) in a clean checkout.
Its synthesis, floorplan and placement were taken from run R15c, a clean
`make flow-final` of `a8bdf98` from an empty `build/`, whose stage keys for
those stages equal R15d's (`flow/stage_keys.py`), and the clock tree,
routing and GDS stages ran anew. `signoff run --release` gave SIGNOFF PASS
with 31 checks passed, and every project step passed on its views
(`runs/r15_mended.rst`). The make ran from 17:42 to 18:33 and printed
`signoff: signed off`; the release run itself ended at 18:04.

The kit's extra DRC rules take about 6 hours on their own and have not run
on R15d's GDS (`signoff/pending`). CI (`HOME=$(mktemp -d) bash .ci/run`)
passed on `1d06436` in 9 min 15 s from an empty `build/`; the commits after
it change only the README. Releases 1.1 and 1.2 stay signed off
(see below).

## Targets and results

The release 2.0 column is run R15d, the release 1.2 column is run R13
(`runs/r13_views.rst`). Figures of R15d are from `runs/r15_mended.rst`.

| Target | Specification | Release 2.0 (R15d) | Release 1.2 (R13) | Status |
|---|---|---|---|---|
| Setup, every mode and corner | 11.428 ns, 340 ps uncertainty, 5% OCV | +0.759 ns (func, slow) | +0.814 ns | met |
| Hold, every mode and corner | 50 ps uncertainty | +0.069 ns (fast) | +0.066 ns | met |
| Insertion delay, every sink, slow corner | at most 2.7 ns | core_clk 2.671 ns, axil_clk 2.388 ns | 2.367 and 2.316 ns | met |
| Skew over every sink, slow corner (`scripts/clock_tree.py`) | at most 0.6 ns | core_clk 0.456 ns, axil_clk 0.313 ns | 0.563 and 0.302 ns | met |
| Paths between `core_clk` and `axil_clk`, 0.3 ns between the clock pins (`scripts/clock_crossing_margin.py`) | setup and hold met, slow and fast | setup +1.001 ns (slow), hold +0.109 ns (fast), 87 endpoints | not timed | met |
| Scan enable and test mode in `shift` | setup and hold met, slow and fast | timed in `shift` by `slack`, whose worst over every endpoint is setup +0.829 ns, hold +0.069 ns | not timed | met |
| Antenna | no net over its ratio | none | none | met |
| Gate-level simulation | every run | 24 of 24 | passed | met |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over; closest `spare_06_10_sdfrbpx1_0/Q` 298 fF against 300 fF (slow) | no pin over | met |
| Clock-pin slew (`clocks`) | at most 150 ps at the typical corner | 16 of 16 items, worst 76.7 ps | passed | met |
| Static IR drop | at most 3% per rail | 0.090% (1.085 mV, VSS) | 0.036% | met |
| Equivalence, register comparison | every register | passed (`equiv`, `rtl`) | passed | met |
| DRC main rules, LVS | no marker, every pin | no marker (590 rules); 11 of 11 | no marker; 11 of 11 | met |
| DRC, the kit's extra rules | no marker | not run | no marker | open |
| Input pin capacitance | `s_axil_*`, `w_*` at most 10 fF, others 20 fF, every corner | 0 over; largest `axil_clk` 11.9 fF (fast) | 79 of 162 over at slow, up to 380.7 fF | met |
| Outputs' load in the row | at most the signed-off 10 fF | worst `m_axil_wdata[30]` 6.8 fF (slow) | up to 380.7 fF | met |
| `max_capacitance` on every output | present, equal to the signed-off load | 172 of 172 at each corner | none | met |
| Boundary arcs in the Liberty views | within 3% of the period | 661 arcs within, worst 2.09% (slow) | worst 1.99% | met |
| Four abutted instances | every crossing met, scan enable and test mode included | setup +6.375 ns, hold +0.331 ns worst, 384 links | +5.933 and +0.290 ns | met |
| Twins, outline, TopMetal2, pin order, pin shapes, seams, SRAM cells | unchanged | 128 pairs; 57.1% utilization; no shape; both tables match; no seam marker; 2 SRAMs as the kit's | met | met |
| Port cells at the pins | one buffer each, fixed, diode beside each input | every one of 332 ports | none | met |
| Spare cells | every logic cell within 150 um, 1% to 3% of the cell area | 80 clusters, farthest logic cell 143.9 um, 2.24% | none | met |
| Scan shift and capture, four-state | every chain; no unknown control output | 4,333 scan flops on 8 chains (589, six of 590, 204); 26 outputs known | passed | met |
| Cells | about 31,000 (bar 62,000) | 49,476 synthesized, 61,158 placed, 45,901 without buffers and ties | 49,761 and 59,018 | above the estimate |
| Mutants, coverage | 26 of 30 and 14 of 20; 90% | 29 of 30 and 17 of 20; 99.7% and 99.0% | 29 of 30 and 18 of 20 | met |
| Power, workload | reported | 28.98 mW (clock 14.70 mW) | 24.48 mW | reported |

## Release 2.0

`make signoff` builds release 2.0 to GDS, signs it off with
`signoff/crimper_sfc.toml` at the release bars, writes the views once in
`build/views`, runs every project script and every bad-input run, and fails
unless the verdict is SIGNOFF PASS and every step passes.

- Sources: `rtl/`, `model/` and `tb/` are release 1.2's with the mends of
  three port faults. The bench checks them in every run (the carrier
  monitor `tb/carrier_monitor.sv` and a `PHASE` read after every pass) and
  in the cases `short_clear`, `double_clear`, `chained_clear` and
  `event_clear`; each failed on the RTL before its mend
  (`runs/r15_mended.rst`). The planted faults of release 1.2 (the compare
  inverted, a threshold bit stuck at 0, the threshold not carried with the
  symbol) and the latency bound are `[[fault]]` entries of the main
  configuration. `ID` reads 0x5CF0_0210 plus `inst_id` (`doc/interface.rst`).
- Mutants: the default draw keeps 29 of 30 and 17 of 20 in control logic,
  with survivors 26, 103, 107 and 109. The draws with seeds 2 and 3 left
  survivors in release 1.1 logic, and three new checks kill them; seed 2
  then gave 30 of 30 and seed 3 27 of 30 on the sources before the mends,
  and the survivors that stand are argued in `runs/mutants.rst`.
- Port cells (`flow/port_cells.tcl`): one buffer at every pin, fixed before
  global placement, with an antenna diode beside each input buffer. The
  `m_cell_` pins get six rows at the north end of the gap between the
  channel banks, where the halos are narrowed to 10 um (DR-R1).
- Spare cells (`flow/spares.tcl`): 80 clusters (on R15d) on a staggered
  300 x 162.16 um grid, each with one inverter, two buffers, NAND2, NOR2, AOI21, OAI21,
  XOR2, MUX2, a delay cell, a clock gate and a scan flop with reset, their
  inputs on the cluster's ties and their outputs open. Each spare flop is a
  sink of its clock tree, on a register leaf with room or on a sibling of
  one, and a member of its clock's scan chain (DR-R2). `doc/plan.rst` gives the plan and
  `doc/integration.rst` how a metal-only fix uses the spares.
- New checks, each seen to fail on its bad input: the row contract and the
  outputs' `max_capacitance` (`scripts/abutment.py`,
  `scripts/check_liberty.py`, `tests/views/run_row_faults.py`), the port
  cells (`scripts/port_cells.py`), the spares and the revision ties
  (`scripts/check_spares.py`, `scripts/check_revision.py`,
  `tests/spares/run_bad_inputs.py`) and the pin shapes against release
  1.2's table (`scripts/pin_shapes.py`, `doc/pin_shapes.tsv`). The row
  contract failed on release 1.2's views, rebuilt from `2d1ee91`: 79 of 162
  inputs over their bound at slow, up to 380.7 fF on `s_axil_wvalid`
  (`runs/r14_release2.rst`).
- Scan enable, test mode and the two clock pins: `shift` leaves the
  registered scan enable and test mode free, so sign-off times them to every
  SCE pin, through the reset bypass and out of `e_scan_en` and
  `e_test_mode`. The flow and the Liberty views leave them free in `func`
  too, and the row check (`scripts/abutment.py`) times their links between
  instances. Paths between `core_clk` and `axil_clk` are signed off with
  0.3 ns between the two clock pins in either direction, the hand-off SDC
  passes that to the chip, and `scripts/clock_crossing_margin.py` (`make
  check-clock-crossing`) times them on the routed layout. The row check
  failed on views without the scan control arcs and the crossing check on
  an SDC without the margin and with a margin of 3 ns, on the trial build of
  `4b32d4e` (`runs/r14_release2.rst`); `make check-faults` plants the
  crossing check's two faults on every release run.
- The ECO scripts `flow/eco*.tcl`, `flow/eco_patch.py`, `flow/eco_step.py`
  and `flow/eco_clear.py` are kept for the next change. They run at commit
  `2d1ee91`, whose `make signoff` applies release 1.2 as an ECO on release
  1.1; no target of this commit runs them, and no ECO is part of release
  2.0.

Open, in `signoff/pending`:

- The kit's extra DRC rules on R15d's GDS, which take about 6 hours on
  their own, have not run.

Weaknesses:

- The latest `core_clk` sink of R15d is 2.671 ns against the insertion
  bound of 2.7 ns, a margin of 29 ps (`scripts/clock_tree.py` at the slow
  corner). The read-data registers behind the SRAM wrappers' gates are the
  latest sinks.
- `spare_06_10`'s scan link reads 298 fF against the 300 fF limit at the
  slow corner. The spare flop lies at the north edge, and its chain
  neighbour is the nearest flop along the strip that the reorder walks.
- The spare flops cannot be dont_touch while repair runs, because a
  dont_touch load stops the resizer from buffering its net (RSZ-3006). They
  are fixed in place, their size is held by `DONT_USE_CELLS`, and they are
  dont_touch only from the end of global routing. The output port buffers
  are not dont_touch for the same reason; their pin nets are.
- Spare flops far from any register leaf (the north port region and the
  band's west end) hang on siblings of register leaves and drive up to
  1,035 um of wire, with a repeater halfway (`6827d59`); a sibling whose
  flop comes after the latest register is lifted up the tree before the
  balancing (`8a4fd1e`).
- The clock tree stage's balancing is sensitive to the placement and to
  which pins the timer lists as sinks: R15a diverged and d5 and R15c left
  the SRAMs' BIST clock pins early, each fixed before R15d
  (`runs/r15_mended.rst`).
- Sign-off's extraction read core_clk's skew 0.16 ns above the estimate on
  the global routes on R15d (0.456 against 0.297 ns).
- The SRAMs' BIST enable register is left out of the scan chains, so its
  input is not tested by scan.
- Mutant 109 survives the default draw; it is argued equivalent from a
  probe and the RTL, with no proof, as are the survivors of the seed-2 and
  seed-3 draws that stand (`runs/mutants.rst`).
- The flow times the test mode register's paths at 87.5 MHz as well, which
  test mode does not need; on the trial of `4b32d4e` this cost 2 buffers
  and 4 resizes at the clock tree stage.
- The setup and hold arcs are single values at the slew of
  `sg13g2_buf_4`; a slower driver makes setup arcs optimistic.
- The clock-to-output Liberty arcs carry no derate.
- Views handed off before R13 (releases 1.0 to 1.2 as R10 to R12 wrote
  them) count the input driver twice.

## Releases 1.2 and 1.1

Releases 1.1 and 1.2 are signed off, and commit `2d1ee91` rebuilds both:
its `make signoff` builds release 1.1 to GDS and signs it off with its own
configuration, applies release 1.2 as an ECO on that routed database and
signs it off with the ECO's configuration, then writes release 1.2's views
and runs every project script on them. Nothing in this commit depends on
them.

- Release 1.2 (run R13, a clean `make signoff` of `6dddace`): SIGNOFF PASS
  for release 1.1 (31 passed) and for the ECO (32 passed) at the release
  bars, every project script passed, setup +0.814 ns, hold +0.066 ns; the
  kit's extra DRC rules ran on its own GDS and ended with no marker
  (`runs/r12_eco.rst`, `runs/r13_views.rst`).
- Release 1.1 (run R11, a clean `make signoff` of `a959401`): SIGNOFF PASS
  at the release bars (31 passed), every project script passed, setup +0.819
  ns, hold +0.068 ns; the extra DRC rules ended with no marker
  (`runs/r11_signoff.rst`).
- Release 1.2 outputs are signed off with 10 fF but drive up to 0.38 pF of
  their neighbour's input net in the row, and neither release has spare
  cells. Release 2.0 closes both.

## RTL freeze

The RTL was frozen before run R07, with the outline fixed from its measured
area: die 3333.96 x 1666.98 um, core 3310.56 x 1644.30 um
(`FLOORPLAN_CELL_AREA` in `flow/config.mk`). Two changes followed, each for a
report:

- Each SRAM wrapper has two read-data clock gates, one for each half of its
  register row, because R07's clock report put the read-data registers at
  the latest arrivals of `core_clk`.
- The interpolator's `h_arrive` is packed, its slope products are 28 bits and
  `location_high` keeps only its changing bits, because sign-off's register
  comparison left 542 registers unmatched on R08.

Release 1.2's change (the `DDWEIGHT` threshold) is folded into the RTL for
release 2.0, with no other change of function.

## Tools

The project needs these tools on the path, as installed on the build machine:

- `signoff`, the sign-off command. Only its SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys (with
  `read_slang`), and the IHP SG13G2 PDK in `$PDK_ROOT`.
- Verilator 5, Icarus Verilog 13 and KLayout, with KLayout's Python module in
  `$PYTHON_EXE`.
- Python 3 with NumPy and pytest.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | CI: installs pytest and runs `make ci` |
| `make ci` | model tests, the flow through placement with port cells and spares and its checks, bench, coverage, mutants and goals on the placed database (`signoff/ci.toml`), early sign-off |
| `make function` | `signoff run signoff/ci.toml --only lock,design,bench,coverage,mutants,placement,goals` |
| `make flow-place`, `make flow-cts`, `make flow-final` | the flow to placement, clock tree or GDS, rerunning only stages whose inputs changed in content |
| `make flow-image` | the layout picture of a stage, spares, port cells and revision ties in colour (`FLOW_IMAGE_BOX` for a close-up) |
| `make flow-eco` | the trial repair of release 1.1's routed database, written beside the flow's results |
| `make signoff` | release 2.0 to GDS and `signoff run --release`, then the views, every project script and the bad-input runs; fails unless the verdict is SIGNOFF PASS and every step passes |
| `make views` | GDS, LEF abstract, Liberty at three corners, netlist, SPEF and SDC in `build/views/` |
| `make signoff-scripts` | twins, Liberty bound and outputs' limits, row contract and four-instance timing, outline, TopMetal2 and clock tree |
| `make check-pin-order`, `make check-pin-shapes`, `make check-row`, `make check-seams`, `make check-sram-cells`, `make check-spares`, `make check-revision` | the hand-off checks of the pin table and shapes, the four-instance row, the seam DRC, the SRAM cells, the spare cells and the revision ties |
| `make check-faults`, `make handoff-bad-inputs` | every project check on a bad input, where each must fail |
| `make pin-order` | regenerate `doc/pin_order.rst` from the LEF abstract |
| `make model` | regenerate the pilot ROMs and the bench vectors from the model |
| `scripts/grt_estimate.tcl`, `scripts/sram_hold.tcl` (through the flow's `run` target), `scripts/cap_correlation.py`, `scripts/hold_correlation.py` | the correlations of the global-route estimate with sign-off's extraction behind the repair margins; the header of each gives its use |
| `scripts/gds_same.py A B` | whether two streams hold the same layout apart from their dates |

`build/` holds every result and is not part of the repository.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of release 2.0, one module per file, compile order in `rtl/files.f` |
| `tb/` | the top-level testbench and the SRAM simulation models |
| `model/` | the reference model, the vector generator and the ROM generator |
| `tests/` | model tests, generated vectors, planted faults, scan, four-state, spare, view and hand-off tests |
| `constraints/` | SDC by mode |
| `flow/` | flow settings and Tcl hooks, port cells, spares, floorplan and trunk generators, and the ECO scripts of release 1.2 (`eco_*`) |
| `views/` | hand-off view scripts and targets |
| `scripts/` | the project's own checks and the estimate correlations |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, review table, integration notes, pin order and pin shapes |
| `runs/` | run table, records and layout pictures |
