# Crimper-SFC

Crimper-SFC is the space-frequency combiner of a four-channel DVB-T2 receiver
for transmitter-network monitoring. It takes the 8K carriers of one RF channel,
estimates the channels of the two MISO transmitters from the scattered pilots,
tracks the common phase from the continual pilots and the decided cells, and
combines every Alamouti pair into two cells with a channel-power weight for the
demapper. It is hardened as an IHP SG13G2 macro with an 87.5 MHz core clock and
five SRAMs, and the chip abuts four copies in a row, one per RF channel.

![Routed layout of release 2.0 on trial d2, spare cells in orange and port cells in teal](runs/images/r14_d2_final.png)

The picture is the routed layout of release 2.0 from trial d2, a development
build of this flow (`runs/r14_release2.rst`): the four 2048-word banks in
two columns facing the central band that holds the combiner, the pilot
history in the south-east corner, and the front end in the east part. The
82 spare-cell clusters are drawn in orange, the port cells at the pins in
teal and the layout revision ties in red. The die is 3333.96 x 1666.98 um.
`runs/images/r14_d2_north_pins.png` is a close-up of the cell port's rows
at the north end of the gap between the channel banks.

Release 2.0 is the block for tapeout. It is one new implementation from the
RTL, with release 1.2's function, ports, pin shapes and order, outline,
macro places and locked limits, and it adds three things that release 1.2
lacked:

- The RTL in `rtl/` is release 1.2's: the `DDWEIGHT` threshold is folded in,
  and `ID` reads 0x5CF0_0210 plus `inst_id`, with the layout revision (0x1)
  on kit tie cells that a change of metal alone can set anew.
- Every port has one buffer at its pin, and every input an antenna diode
  beside it, so that an input pin holds a few femtofarads and the row's
  electrical contract holds: each `s_axil_*` and `w_*` input at most 10 fF,
  the load its twin output is signed off with, and every other input at most
  20 fF. Each output of the Liberty views carries that load as its
  `max_capacitance`.
- Spare-cell clusters on a grid reach every logic cell within 150 um, so that
  a fix after tapeout can be made in metal.

**Release 2.0 is not signed off yet.** No release run of this commit's flow
has been made. The runs so far (`runs/r14_release2.rst`):

- R14a, a clean `make signoff` of `17bf373`, reached GDS and failed on a
  loop through the `e_test_mode` port buffer (fixed in `ec7b4fb`), with
  core_clk skew 0.629 ns over 0.6.
- R14c, a clean `make flow-final` of `21ab473`, gave core_clk skew 0.563 ns,
  setup +0.563 ns and hold +0.066 ns at sign-off's extraction, and passed
  the port cell and spare checks that R14a had missed. No other check ran
  on it.
- Trial d1, a development build of `db1a05f`, which balances the clock tree
  once more on the global routes, went through the whole `make signoff`:
  core_clk skew 0.384 ns, SIGNOFF FAIL with 29 checks passed and two
  failed. `antenna` found 2 nets over their ratio after the flow's five
  repair rounds, and `gatesim` stopped in the scan shift of `test=resets`,
  where the SRAMs' BIST enable register, then in a scan chain, switched
  `A_BIST_EN` under random accesses. Every project step on its views passed
  except `check-faults`, where `check_outline`'s planted fault aborted on a
  dont_touch net.
- The fixes: up to ten antenna rounds (`61d3fdf`), the BIST enable register
  a plain flop (`05bfe4b`), late spare siblings lifted up the tree before
  the balancing (`8a4fd1e`, after R14f's clock tree stage chased a late
  spare to 3.326 ns) and the planted fault's dont_touch (`08c8a3c`).
- Trial d2, a development build of `8a4fd1e`, had `signoff run
  --release`: SIGNOFF FAIL with 30 checks passed and
  `clocks` failed on one pin, `spare_23_05`'s clock pin at 167.56 ps
  against 150 ps at the typical corner. That spare's sibling, already the
  largest buffer with one load, drives a long wire, and the clock tree stage
  left it over its own 160 ps bound without a fault. `antenna` and
  `gatesim` passed, and core_clk skew was 0.485 ns
  (`runs/r14_release2.rst`). The project steps on d2's views, written with
  the parasitics of the `--record` run, passed: the twins, the Liberty bound, the row contract and four
  instances, outline, TopMetal2, clock tree, pin order and shapes, the row,
  seams, SRAM cells, spares (81 clusters, 2.27%), revision ties, scan shift
  and capture, four-state, the planted faults and the hand-off bad inputs
  (every check failed on its bad input).
- `6827d59` puts a repeater halfway along a spare sibling's long clock
  wire, the fix for d2's `clocks` miss. It has run through the clock tree
  stage only (trial d4, on d2's placement): the stage converged with the
  same sink ranges as d2, and `spare_23_05`'s clock pin read 89 ps on the
  placement estimate. It has not been routed or signed off.

The next step is one clean `make signoff` of this commit, then the kit's
extra DRC rules on its GDS in a run of their own (about 6 hours). Releases
1.1 and 1.2 stay signed off (see below).

## Targets and results

No column below is a signing run. The release 2.0 columns are trial d2, a
development build of `8a4fd1e`'s flow on seven threads (this commit adds
the repeater of `6827d59` to its clock tree stage), and trial d1, a development build of `db1a05f` taken through the
whole `make signoff`. d2 has had `signoff run --release` (SIGNOFF FAIL on
`clocks` alone) and every project step, each of which passed. The release
1.2 column is run R13 (`runs/r13_views.rst`). Every figure is from
`runs/r14_release2.rst`.

| Target | Specification | Release 2.0, d2 | Release 2.0, d1 | Release 1.2 (R13) | Status |
|---|---|---|---|---|---|
| Setup, every mode and corner | 11.428 ns, 340 ps uncertainty, 5% OCV | +0.540 ns | +0.474 ns | +0.814 ns | met on d1 and d2 |
| Hold, every mode and corner | 50 ps uncertainty | +0.027 ns (fast) | +0.077 ns (fast) | +0.066 ns | met on d1 and d2 |
| Insertion delay, every sink, slow corner | at most 2.7 ns | core_clk 2.536 ns, axil_clk 2.333 ns | 2.437 and 2.359 ns | 2.367 and 2.316 ns | met on d1 and d2 |
| Skew over every sink, slow corner (`scripts/clock_tree.py`) | at most 0.6 ns | core_clk 0.485 ns, axil_clk 0.278 ns | 0.384 and 0.396 ns | 0.563 and 0.302 ns | met on d1 and d2 |
| Antenna | no net over its ratio | none (`antenna` 1 of 1) | 2 nets (424 and 222 against 200) | none | met on d2 |
| Gate-level simulation | every run | 24 of 24 | 22 of 24; `test=resets` stopped on the BIST enable in the scan shift | passed | met on d2 |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over (`electrical` 19 of 19) | no pin over | no pin over | met on d1 and d2 |
| Clock-pin slew (`clocks`) | at most 150 ps at the typical corner | 167.56 ps at `spare_23_05_sdfrbpx1_0/CLK`, 1 of 4,313 pins | passed | passed | missed on d2; open |
| Static IR drop | at most 3% per rail | 0.042% (0.509 mV) | 0.047% (0.566 mV) | 0.036% | met on d1 and d2 |
| Equivalence, register comparison | every register | passed (`equiv`, `rtl`) | passed | passed | met on d1 and d2 |
| DRC main rules, LVS | no marker, every pin | no marker; 11 of 11 | no marker; 11 of 11 | no marker; 11 of 11 | met on d1 and d2 |
| DRC, the kit's extra rules | no marker | not run | not run | no marker | open |
| Input pin capacitance | `s_axil_*`, `w_*` at most 10 fF, others 20 fF, every corner | 0 over; largest `axil_clk` 11.9 fF (fast) | 0 over; largest `axil_clk` 11.9 fF (fast) | 79 of 162 over at slow, up to 380.7 fF | met on d1 and d2 |
| Outputs' load in the row | at most the signed-off 10 fF | worst `e_scan_out[3]` 6.5 fF (slow) | worst `m_axil_wdata[3]` 6.3 fF (slow) | up to 380.7 fF | met on d1 and d2 |
| `max_capacitance` on every output | present, equal to the signed-off load | 172 of 172 at each corner | 172 of 172 at each corner | none | met on d1 and d2 |
| Boundary arcs in the Liberty views | within 3% of the period | 656 arcs within, worst 1.95% (slow) | 656 arcs within, worst 1.82% (slow) | worst 1.99% | met on d1 and d2 |
| Four abutted instances | every crossing met, scan enable and test mode included | setup +6.676 ns, hold +0.351 ns worst, without the 6 scan enable and test mode links | setup +6.679 ns, hold +0.400 ns worst, without those links | +5.933 and +0.290 ns | d1 and d2 not judged on those links; on the trial build of `4b32d4e` all 384 links met, those six at setup +6.387 ns, hold +0.718 ns |
| Scan enable and test mode in `shift` | setup and hold met, slow and fast | not timed | not timed | not timed | trial build of `4b32d4e`: scan enable to 4,363 endpoints setup +0.882 ns, hold +0.684 ns; test mode to 822 endpoints +1.902 and +0.495 ns |
| Paths between `core_clk` and `axil_clk`, 0.3 ns between the clock pins | setup and hold met, slow and fast | not timed | not timed | not timed | trial build of `4b32d4e`, laid out without the margin: setup +2.108 ns, hold −0.204 ns (fast, 26 endpoints); the release run is the first layout repaired for it |
| Twins, outline, TopMetal2, pin order, pin shapes, seams, SRAM cells | unchanged | 128 pairs; 57.1% utilization; no shape; both tables match; no seam marker; 2 SRAMs as the kit's | 128 pairs; 56.8% utilization; no shape; both tables match; no seam marker; 2 SRAMs as the kit's | met | met on d1 and d2 |
| Port cells at the pins | one buffer each, fixed, diode beside each input | every port, farthest buffer 33.02 um | every port, farthest buffer 33.02 um (`m_cell_tuser`) | none | met on d1, d2 and R14c |
| Spare cells | every logic cell within 150 um, 1% to 3% of the cell area | 81 clusters, farthest logic cell 143.6 um, 2.27% | 82 clusters, farthest logic cell 140.4 um, 2.33% | none | met on d1, d2 and R14c |
| Scan shift and capture, four-state | every chain; no unknown control output | 4,298 scan flops on 8 chains; 26 outputs known | 4,300 scan flops on 8 chains; 26 outputs known | passed | met on d1 and d2 |
| Cells | about 31,000 (bar 62,000) | 49,775 synthesized, cell area 876,980 um2 | 49,775 and 60,809 placed | 49,761 and 59,018 | above the estimate |
| Mutants, coverage | 26 of 30 and 14 of 20; 90% | 29 of 30 and 18 of 20; 99.7% and 99.0% | 29 of 30 and 18 of 20; 99.7% and 99.0% | the same | met |
| Power, workload | reported | 29.10 mW | 27.06 mW (clock 12.81 mW) | 24.48 mW | reported |

## Release 2.0

`make signoff` builds release 2.0 to GDS, signs it off with
`signoff/crimper_sfc.toml` at the release bars, writes the views once in
`build/views`, runs every project script and every bad-input run, and fails
unless the verdict is SIGNOFF PASS and every step passes.

- Sources: `rtl/`, `model/` and `tb/` are release 1.2's, with the bench runs
  `dd_threshold`, `dd_threshold_max` and `dd_threshold_write` and their
  vectors from `model/gen_cases.py`. The planted faults of release 1.2 (the
  compare inverted, a threshold bit stuck at 0, the threshold not carried
  with the symbol) and the latency bound are `[[fault]]` entries of the main
  configuration. `ID` reads 0x5CF0_0210 plus `inst_id` (`doc/interface.rst`).
- Mutants: the default draw keeps 29 of 30 and 18 of 20 in control logic.
  The draws with seeds 2 and 3 left survivors in release 1.1 logic, and
  three new checks kill them; seed 2 then gives 30 of 30 and seed 3 27 of
  30, and the six that stand are argued in `runs/mutants.rst`.
- Port cells (`flow/port_cells.tcl`): one buffer at every pin, fixed before
  global placement, with an antenna diode beside each input buffer. The
  `m_cell_` pins get six rows at the north end of the gap between the
  channel banks, where the halos are narrowed to 10 um (DR-R1).
- Spare cells (`flow/spares.tcl`): 82 clusters (78 on R14a) on a staggered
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
  check-clock-crossing`) times them on the routed layout. Both checks were
  seen to fail on bad inputs on the trial build of `4b32d4e`
  (`runs/r14_release2.rst`).
- The ECO scripts `flow/eco*.tcl`, `flow/eco_patch.py`, `flow/eco_step.py`
  and `flow/eco_clear.py` are kept for the next change. They last ran on
  release 1.2, and no target of this commit runs them.

Open, each in `signoff/pending` where it is a check of this project:

- The clock-pin slew of the spare flops on siblings: on d2 one reached
  167.56 ps against 150 ps at the typical corner (`clocks`). `6827d59`
  adds a repeater on such a wire, run through the clock tree stage only.
- The release run: one clean `make signoff` of this commit, which builds
  the flow from an empty `build/`, signs it off at the release bars, writes
  the views and runs every project step. This flow has run as trial d2
  (without the repeater; its synthesis, floorplan and placement from a
  clean run of `05bfe4b`, R14f) and trial d4 (the clock tree stage with
  it).
- The kit's extra DRC rules on release 2.0's GDS, which take about 6 hours
  on their own, have not run.
- The scan enable and test mode hand-over and the paths between the two
  clocks with 0.3 ns between their pins have been measured only on the
  trial build of `4b32d4e`, whose layout predates those constraints. There
  the paths between the clocks missed hold by up to 0.204 ns at the fast
  corner, which the flow's hold repair now sees.
- `runs/signoff.csv` holds d2's figures (`c2f4e64`), which the release run's
  `record` check compares with.

Weaknesses:

- The spare flops cannot be dont_touch while repair runs, because a
  dont_touch load stops the resizer from buffering its net (RSZ-3006). They
  are fixed in place, their size is held by `DONT_USE_CELLS`, and they are
  dont_touch only from the end of global routing. The output port buffers
  are not dont_touch for the same reason; their pin nets are.
- Spare flops far from any register leaf (the north port region and the
  band's west end) hang on siblings of register leaves and drive up to
  970 um of wire; a sibling whose flop comes after the latest register is
  lifted up the tree before the balancing (`8a4fd1e`).
- The clock tree stage's balancing is sensitive to the placement: one flop
  fewer in the chains (R14f) made a late spare its target and the latest
  sink rose every round. With the siblings lifted it converged on d2, but
  it delayed about 1,000 leaves against 188 on d1, and its latest sink still
  rose by 0.074 ns over the rounds, which was not traced. d2's skew keeps
  0.115 ns under the bar, and its hold slack is +0.027 ns.
- Sign-off's extraction read core_clk's skew 0.08 ns (d1) and 0.18 ns (d2)
  above the estimate on the global routes that the route stage balances on.
- The SRAMs' BIST enable register is left out of the scan chains, so its
  input is not tested by scan.
- The survivors of the seed-2 and seed-3 draws that stand are argued by
  reading the RTL and by probes, with no proof (`runs/mutants.rst`).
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
