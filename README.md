# Crimper-SFC

Crimper-SFC is the space-frequency combiner of a four-channel DVB-T2 receiver
for transmitter-network monitoring. It takes the 8K carriers of one RF channel,
estimates the channels of the two MISO transmitters from the scattered pilots,
tracks the common phase from the continual pilots and the decided cells, and
combines every Alamouti pair into two cells with a channel-power weight for the
demapper. It is hardened as an IHP SG13G2 macro with an 87.5 MHz core clock and
five SRAMs, and the chip abuts four copies in a row, one per RF channel.

![Routed layout, run R11](runs/images/r11_final.png)

The picture is the routed layout of run R11: the four 2048-word banks in two
columns facing the central band that holds the combiner, the pilot history in
the south-east corner, and the front end in the east part. The die is
3333.96 x 1666.98 um.

**The design is signed off.** Run R11, one `make signoff` from a clean
checkout of commit `a959401` with an empty `build/`, gave SIGNOFF PASS at the
release bars, and every project script passed. The kit's extra DRC rules,
which a release of this size leaves out, passed with no marker on the same
layout in a run of their own (see the release section). No check is open.

## Targets and results

The figures come from run R11, a clean `make signoff` of commit `a959401`
(records in `runs/`, `runs/r11_signoff.rst` for this run). The bench figures
come from the same run.

| Target | Specification | Measured | Source | Status |
|---|---|---|---|---|
| Setup, every mode and corner | 11.428 ns, 340 ps uncertainty, 5% OCV | worst slack +0.819 ns | sign-off, R11 | met |
| Hold, every mode and corner | 50 ps uncertainty | worst slack +0.068 ns (fast) | sign-off, R11 | met |
| Insertion delay, every sink, slow corner | at most 2.7 ns | core_clk 2.367 ns, axil_clk 2.315 ns | `scripts/clock_tree.py`, R11 | met |
| Skew, registers and SRAM clock pins, slow corner | at most 0.6 ns | core_clk 0.563 ns, axil_clk 0.314 ns | `scripts/clock_tree.py`, R11 | met |
| Clock-pin slew, typical | at most 150 ps | worst 61.7 ps | sign-off `clocks`, R11 | met |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over; worst capacitance 293.4 fF of 300 at slow | sign-off `electrical`, R11 | met |
| Static IR drop | at most 3% per rail | 0.036% (0.43 mV), fed at the TopMetal2 strap crossings | sign-off `ir`, R11 | met |
| Register comparison with the RTL | every register | 7 of 7 items | sign-off `rtl`, R11 | met |
| DRC, main rules | no marker | no marker | sign-off `drc`, R11 | met |
| DRC, the kit's extra rules | no marker | no marker, `drc` 3 of 3 | `signoff run --only drc` on trial m3's GDS, the same layout as R11's | met |
| Recorded figures | within 2% of `runs/signoff.csv` | 19 of 19 items | sign-off `record`, R11 | met |
| LVS | every pin and port | 11 of 11 items | sign-off `lvs`, R11 | met |
| Boundary arcs in the Liberty views | within 3% of the period | 656 arcs within at each corner, worst 1.99% (slow) | `scripts/check_liberty.py`, R11 | met |
| Four abutted instances | every crossing met, pins meet, no marker at the seams | worst setup +5.663 ns, hold +0.293 ns; 384 twins met; no marker within 30 um of the 3 seams | `scripts/abutment.py`, `scripts/check_row.py`, `scripts/seam_drc.py`, R11 views | met |
| West and east twins | same offset, layer, shape | 128 of 128 pairs | `scripts/check_twins.py`, R11 | met |
| Outline | 2:1 at 56% utilization | 2.0000:1, 56.0% | `scripts/check_outline.py`, R11 | met |
| TopMetal2 | nothing drawn | no shape | `scripts/check_topmetal2.py`, R11 | met |
| Cell latency | at most 9 cycles | 8 | bench, every run | met |
| Throughput ratio | at most 1.02 | 1.0005 (13,463 cycles for 6,728 cells) | bench `test=workload` | met |
| Cells | about 31,000 (bar 62,000) | 49,537 synthesized cells as sign-off counts them, 58,571 placed with scan, repair and clock buffers | sign-off `size` and `check_outline.py`, R11 | above the estimate |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 18 of 20 | sign-off `mutants`, R11 | met |
| Coverage | 90% of lines and branches | 99.7% and 98.9% | sign-off `coverage`, R11 | met |

## Release 1.1

Release 1.1 is the commit that carries this README. Its RTL, constraints and
flow are those of commit `a959401`, on which run R11 ran. The commits after
it add run records, documents and `scripts/gds_same.py`, and change no flow
input, so `make signoff` from this commit rebuilds R11's databases.

- Verdict of `make signoff` on R11: SIGNOFF PASS at the release bars, with
  every step after it passing (`runs/r11_signoff.rst`).
- What changed from release 1.0: R10 missed 17 capacitance and 4 slew limits
  at the slow corner. The cause was the flow's estimate of Metal5, at half
  the capacitance that the extraction reads on the long runs across the
  central band. The route stage now estimates Metal5 at the upper end of the
  extraction for its electrical repair, and repairs hold once more on each
  layer's fitted capacitance (`doc/plan.rst`, "Repair margins"; trials e2,
  m1, m2 and m3 in `runs/r11_signoff.rst`).
- Closed: every check of the sign-off command at the release bars, and every
  project script: clock tree, Liberty bound, four-instance timing, twins,
  outline, TopMetal2, pin order, four-instance row, seam DRC, SRAM cells,
  scan shift and capture, four-state simulation, and each check seen to fail
  on a bad input. `signoff/pending` is empty.
- Closed: the kit's extra DRC rules on the release's layout. They are left
  out of a release of over 10,000 cells, so they ran on their own (`signoff
  run signoff/crimper_sfc.toml --only drc`), on the GDS of trial m3, whose
  final database has the same checksum as R11's and whose stream holds the
  same records apart from the dates (`scripts/gds_same.py`). Started at
  20:01, the run ended at 00:50 with `drc` PASS, 3 of 3, and no marker in
  any group, after 4 h 59 min (17955 s); `extra4`, the latch-up rules, took
  4 h 48 min. The same run on release 1.0's GDS (R10) had also ended with
  no marker.
- Rebuild: from a clean checkout, link `build/` to an empty folder and run
  `make signoff` (1 h 38 min on 15 cores for R11, the flow taking 44 minutes).

Weaknesses, each written down in the records:

- The worst capacitance is 293.4 fF against 300 at the slow corner, a 2.2%
  margin, on an output-port buffer; trial m2 came within 0.1%.
- The routed repair (`make flow-eco`, and trial e2's incremental form) is
  kept as a trial only: given the guides of every net, the detailed router
  routed the whole design again.
- The views are written twice in `make signoff`, because the scan and
  four-state targets rerun the flow's stage check.
- The clock-to-output Liberty arcs carry no derate.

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
| `make ci` | model tests, the flow through placement with its checks, bench, coverage, mutants and goals on the placed database (`signoff/ci.toml`), early sign-off |
| `make function` | `signoff run signoff/ci.toml --only lock,design,bench,coverage,mutants,placement,goals` |
| `make flow-place`, `make flow-cts`, `make flow-final` | the flow to placement, clock tree or GDS, rerunning only stages whose inputs changed in content |
| `make flow-eco` | the trial repair of the routed database, written beside the flow's results |
| `make signoff` | the flow to GDS, `signoff run --release`, the views, every project script and the bad-input runs; fails unless the verdict is SIGNOFF PASS and every step passes |
| `make views` | GDS, LEF abstract, Liberty at three corners, netlist, SPEF and SDC in `build/views/` |
| `make signoff-scripts` | twins, Liberty bound, four-instance timing, outline, TopMetal2 and clock tree |
| `make check-pin-order`, `make check-row`, `make check-seams`, `make check-sram-cells` | the hand-off checks of the pin table, the four-instance row, the seam DRC and the SRAM cells |
| `make check-faults`, `make handoff-bad-inputs` | every project check on a bad input, where each must fail |
| `make pin-order` | regenerate `doc/pin_order.rst` from the LEF abstract |
| `make model` | regenerate the pilot ROMs and the bench vectors from the model |
| `scripts/grt_estimate.tcl`, `scripts/sram_hold.tcl` (through the flow's `run` target), `scripts/cap_correlation.py`, `scripts/hold_correlation.py` | the correlations of the global-route estimate with sign-off's extraction behind the repair margins; the header of each gives its use |
| `scripts/gds_same.py A B` | whether two streams hold the same layout apart from their dates |

`build/` holds every result and is not part of the repository.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, compile order in `rtl/files.f` |
| `tb/` | the top-level testbench and the SRAM simulation models |
| `model/` | the reference model, the vector generator and the ROM generator |
| `tests/` | model tests, generated vectors, scan, four-state, view and hand-off tests |
| `constraints/` | SDC by mode |
| `flow/` | flow settings and Tcl hooks, floorplan and trunk generators |
| `views/` | hand-off view scripts and targets |
| `scripts/` | the project's own checks and the estimate correlations |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, review table, integration notes and pin order |
| `runs/` | run table, records and layout pictures |
