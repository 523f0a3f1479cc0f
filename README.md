# Crimper-SFC

Crimper-SFC is the space-frequency combiner of a four-channel DVB-T2 receiver
for transmitter-network monitoring. It takes the 8K carriers of one RF channel,
estimates the channels of the two MISO transmitters from the scattered pilots,
tracks the common phase from the continual pilots and the decided cells, and
combines every Alamouti pair into two cells with a channel-power weight for the
demapper. It is hardened as an IHP SG13G2 macro with an 87.5 MHz core clock and
five SRAMs, and the chip abuts four copies in a row, one per RF channel.

![Routed layout of release 1.2, the ECO's added cells in orange](runs/images/r12_final.png)

The picture is the routed layout of release 1.2 (trial t4 of
`runs/r12_eco.rst`, which runs R12 and R13 rebuilt with the same routed database
checksum): the four
2048-word banks in two columns facing the central band that holds the
combiner, the pilot history in the south-east corner, and the front end in
the east part. The 549 cells that the ECO added are drawn in orange. The die
is 3333.96 x 1666.98 um.

Release 1.2 adds the `DDWEIGHT` register, a weight threshold that keeps
deep-faded cells out of the decision-directed phase term. It is built as an
ECO on release 1.1's routed database: the RTL, model and bench changes are
patches in `eco/`, and the layout change is a script on release 1.1's
`6_final.odb`. Release 1.1 stays buildable as it is and is signed off
(run R11).

**Release 1.2 is signed off.** Run R13, one `make signoff` from a clean
checkout of commit `6dddace` with an empty `build/`, gave SIGNOFF PASS for
release 1.1 (31 passed) and for the ECO's own configuration (32 passed) at
the release bars, and every project script passed on release 1.2's views
(2 h 32 min, `runs/r13_views.rst`). R13 rebuilt R12's databases with the
same checksums; it differs from R12 (`runs/r12_eco.rst`) only in the Liberty
views, which no longer count the SDC's input driver into their arcs.
The kit's extra DRC rules, which a release of this size leaves out, ran on
their own on R12's GDS, which holds the same layout as R13's, and ended with
`drc` PASS, 3 of 3, and no marker in any group (see the release section).

## Targets and results

The figures come from run R13, one clean `make signoff` of commit `6dddace`
with an empty `build/` (records in `runs/`, `runs/r13_views.rst` for this
run, `runs/r12_eco.rst` for the ECO). R13 rebuilt release 1.1 with R11's
`6_final.odb` checksum and signed it off again (SIGNOFF PASS, 31 passed);
the release 1.1 column is R11's.

| Target | Specification | Release 1.2 (R13) | Release 1.1 (R11) | Status |
|---|---|---|---|---|
| Setup, every mode and corner | 11.428 ns, 340 ps uncertainty, 5% OCV | worst slack +0.814 ns | +0.819 ns | met |
| Hold, every mode and corner | 50 ps uncertainty | worst slack +0.066 ns (fast) | +0.068 ns | met |
| Insertion delay, every sink, slow corner | at most 2.7 ns | core_clk 2.367 ns, axil_clk 2.316 ns | 2.367 and 2.315 ns | met |
| Skew, registers and SRAM clock pins, slow corner | at most 0.6 ns | core_clk 0.563 ns, axil_clk 0.302 ns | 0.563 and 0.314 ns | met |
| Clock-pin slew, typical | at most 150 ps | worst 83.0 ps | 61.7 ps | met |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over; worst capacitance 293.4 fF of 300 at slow | the same | met |
| Static IR drop | at most 3% per rail | 0.036% (0.429 mV) | 0.036% (0.43 mV) | met |
| Equivalence with the synthesized netlist | every register | 4,232 of 4,232 registers | passed | met |
| Register comparison with the RTL | every register | 7 of 7 items | 7 of 7 items | met |
| Gate-level simulation | every bench run | 24 of 24 | passed | met |
| DRC, main rules | no marker | no marker | no marker | met |
| DRC, the kit's extra rules | no marker | no marker (run of its own on R12's GDS, the same layout) | no marker | met |
| LVS | every pin and port | 11 of 11 | 11 of 11 | met |
| Recorded figures | within 2% of `runs/signoff.csv` | 19 of 19 items | 19 of 19 | met |
| ECO: start cells moved | 0 | 0 | n/a | met |
| ECO: cells added, nets routed again | at most 600 and 1,500 (derived in `signoff/crimper_sfc_eco.toml`) | 529 and 1,400 of 58,914 | n/a | met |
| Pins, pin order and outline against release 1.1 | unchanged | unchanged (`frozen`, `scripts/pin_order.py`) | n/a | met |
| Boundary arcs in the Liberty views | within 3% of the period | 656 arcs within at each corner, worst 1.99% (slow), timed behind the SDC's driver | worst 1.99% (slow), timed without a driver | met |
| Four abutted instances | every crossing met, pins meet, no marker at the seams | worst setup +5.933 ns, hold +0.290 ns; 384 twins met; no marker within 30 um of the 3 seams | +5.663 and +0.293 ns | met |
| West and east twins | same offset, layer, shape | 128 of 128 pairs | 128 of 128 | met |
| Outline | 2:1 at 56% utilization | 2.0000:1, 56.2% | 56.0% | met |
| TopMetal2 | nothing drawn | no shape | no shape | met |
| Scan shift and capture | every chain of two abutted instances | 8 chains, 4,218 scan flops, every captured bit unloaded in order (`tests/scan/run_scan.py`) | met | met |
| Four-state after reset | no unknown control output | none unknown (`tests/fourstate/run_fourstate.py`) | met | met |
| Cell latency, throughput | at most 9 cycles, at most 1.02 | 8, 1.0005 | 8, 1.0005 | met |
| Cells | about 31,000 (bar 62,000) | 49,761 synthesized cells as sign-off counts them, 59,018 placed | 49,537 and 58,571 | above the estimate |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | met |
| Coverage | 90% of lines and branches | 99.7% and 99.0% | 99.7% and 98.9% | met |
| Power, workload | reported | 24.48 mW | 24.17 mW | reported |

## Release 1.2

Release 1.2 is the commit that carries this README. Its flow, ECO, views
and sign-off inputs are those of commit `6dddace`, on which run R13 ran;
the commits after it add records and documents only. `make signoff` builds
release 1.1 and signs it off with `signoff/crimper_sfc.toml`, applies the
ECO (`make eco-final`, `flow/eco.mk`) and signs release 1.2 off with
`signoff/crimper_sfc_eco.toml`, which has the same locked limits, the
patched copy's RTL, bench and synthesis, and a `[frozen]` table whose start
is release 1.1's final database. It then writes release 1.2's views once, in
`build/eco/views`, and runs every project script on them. It fails unless
both verdicts are SIGNOFF PASS and every step passes.

- The change: `DDWEIGHT` at 0x024, `dd_min_weight` in the symbol's
  configuration, the slicer's skip of cells with W below it, and version
  0x02 in `ID` (`doc/interface.rst`, `doc/plan.rst`). Its design review
  findings DR-E1 to DR-E5 are in `doc/design_review.rst`.
- The patched copy (`python3 eco/make_copy.py`, under `build/eco/src`)
  passes the bench with three new runs, coverage (99.7% of lines, 99.0% of
  branches), mutants (29 of 30, 18 of 20 in control logic) and four planted
  faults (the compare inverted, a threshold bit stuck at 0, the threshold
  not carried with the symbol, the latency bound), each caught by its bench.
- The ECO: 103 new registers, scan flops stitched by place into the chains
  (chains 0 to 6 now 573 to 574 scan flops, the `axil_clk` chain 201), 270
  logic cells, a tie for each new register, 3 added clock leaves beside full
  ones, and 50 repair buffers; the 102 cells of the old read path are
  removed. No start cell moved and none was resized.
- The routing: only the nets whose pins changed, those whose wires lie over
  a new cell, and those beside the antenna diodes were routed
  (`nets_rerouted` 1,400 of 58,911). R11's trial e2 had routed every net
  again, because track assignment takes every net that has a guide; the ECO
  clears the other nets' guides. The router's read-back of the clock
  trunks' non-default rule gave 186 false spacing markers on release 1.1's
  untouched wires, so the ECO takes the rules off the nets that it does not
  route. `runs/r12_eco.rst` gives the router's lines for each trial.
- The views: R12 wrote the Liberty views with the SDC's
  `set_driving_cell` in force, so every input arc held that driver's delay,
  and a chip's timer adds its own driver at the port again. Timed behind the
  same driver, R12's views gave setup arcs up to 0.321 ns longer and hold
  arcs up to 0.297 ns shorter than the layout at the slow corner. From R13
  on, `views/write_views.tcl` writes them without the driver and with the
  slew that it gives at each input, and `scripts/check_liberty.py` times
  them behind the driver; the largest setup or hold deviation is then
  1.08% of the period (`runs/r13_views.rst`, `doc/integration.rst`).

- Closed: the kit's extra DRC rules on release 1.2's GDS. They are left out
  of a release of this size, so they ran on their own (`signoff run
  signoff/crimper_sfc_eco.toml --only drc -j 4`) on R12's GDS, whose records
  equal R13's apart from the dates (`scripts/gds_same.py`). Started at
  09:22, the run ended at 15:23 with `drc` PASS, 3 of 3, 862 rules and no
  marker in any group, after 6 h 1 min (21,681 s); extra4, the latch-up
  rules, took 5 h 48 min (`runs/r13_views.rst`).

Weaknesses:

- Hold on the new scan links is repaired to 0.15 ns on the global-route
  estimate only, as in the flow.
- The new registers hang on leaves up to 244 um from their leaf driver, where
  a leaf had room, instead of a leaf placed for them.
- The patch is found by random simulation (32,768 patterns) of the two
  netlists. A net of the new netlist that differs from a database net only in
  rare states could be taken as that net. Sign-off's `equiv` and `rtl`
  checks are what prove the result.
- The second draw of 30 mutants (seed 2) on the patched copy left 5
  survivors in release 1.1 logic, which the default draw does not pick; no
  test was added for them.
- The two parts of the ECO beyond the request (DR-E6 in
  `doc/design_review.rst`) were reviewed only after the ECO's trials.
- The setup and hold arcs are single values at the slew of
  `sg13g2_buf_4`; a slower driver makes setup arcs optimistic. At the slow
  corner the step from an ideal slew to that driver's moves them by up to
  0.122 ns, and 20 inputs hold over 0.1 pF of net inside the macro.
- Views handed off before R13 (releases 1.0 to 1.2 as R10 to R12 wrote
  them) count the driver twice; `make views` now writes every release's
  views without it.

## Release 1.1

Release 1.1 is the base of release 1.2. Its RTL, constraints and flow are
those of commit `a959401`, on which run R11 ran, and the release 1.2 commits
change no input of its flow, so `make signoff` rebuilds R11's databases
(the same `6_final.odb` checksum) before it applies the ECO.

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
  kept as a trial only. Release 1.2's ECO routes only the nets that it
  changes (see above).
- The views were written twice in R11's `make signoff`; release 1.2's run
  writes each view once.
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
| `make eco-src`, `make eco-final` | release 1.2's patched copy of the sources, and the ECO on release 1.1's routed database (`flow/eco.mk`), each step rerunning only when its inputs change |
| `make eco-function` | the ECO configuration's lock, design and bench checks on the patched copy (in `make ci`) |
| `make signoff` | release 1.1 to GDS and `signoff run --release`, the ECO and its own `signoff run --release`, then release 1.2's views, every project script and the bad-input runs; fails unless both verdicts are SIGNOFF PASS and every step passes |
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
| `rtl/` | SystemVerilog of release 1.1, one module per file, compile order in `rtl/files.f` |
| `eco/` | release 1.2's patches of the RTL, model, bench and design, the planted faults, and the script that applies them to a copy |
| `tb/` | the top-level testbench and the SRAM simulation models |
| `model/` | the reference model, the vector generator and the ROM generator |
| `tests/` | model tests, generated vectors, scan, four-state, view and hand-off tests |
| `constraints/` | SDC by mode |
| `flow/` | flow settings and Tcl hooks, floorplan and trunk generators, and the ECO's scripts (`eco_*`) |
| `views/` | hand-off view scripts and targets |
| `scripts/` | the project's own checks and the estimate correlations |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, review table, integration notes and pin order |
| `runs/` | run table, records and layout pictures |
