# Crimper-SFC

Crimper-SFC is the space-frequency combiner of a four-channel DVB-T2 receiver
for transmitter-network monitoring. It takes the 8K carriers of one RF channel,
estimates the channels of the two MISO transmitters from the scattered pilots,
tracks the common phase from the continual pilots and the decided cells, and
combines every Alamouti pair into two cells with a channel-power weight for the
demapper. It is hardened as an IHP SG13G2 macro with an 87.5 MHz core clock and
five SRAMs, and the chip abuts four copies in a row, one per RF channel.

![Routed layout, run R10](runs/images/r10_final.png)

The picture is the routed layout of run R10: the four 2048-word banks in two
columns facing the central band that holds the combiner, the pilot history in
the south-east corner, and the front end in the east part. The die is
3333.96 x 1666.98 um.

**The design is not signed off.** Run R10, one `make signoff` from a clean
checkout, misses the electrical limits: 17 pins over capacitance and 4 over
slew at the slow corner, 8 over capacitance at the typical corner. Every
other check of the sign-off command and every project script passes on it
(the record check once its file held every figure, see the release section).

## Targets and results

The figures come from run R10, a clean `make signoff` of commit `abba49c`
(records in `runs/`). The bench figures come from the same run.

| Target | Specification | Measured | Source | Status |
|---|---|---|---|---|
| Setup, every mode and corner | 11.428 ns, 340 ps uncertainty, 5% OCV | worst slack +0.525 ns | sign-off, R10 | met |
| Hold, every mode and corner | 50 ps uncertainty | worst slack +0.003 ns | sign-off, R10 | met |
| Insertion delay, every sink, slow corner | at most 2.7 ns | core_clk 2.395 ns, axil_clk 2.311 ns | `scripts/clock_tree.py`, R10 | met |
| Skew, registers and SRAM clock pins, slow corner | at most 0.6 ns | core_clk 0.597 ns, axil_clk 0.310 ns | `scripts/clock_tree.py`, R10 | met |
| Clock-pin slew, typical | at most 150 ps | every clock pin within | sign-off `clocks`, R10 | met |
| Slew, capacitance, fanout | Liberty and SDC limits | 17 pins over capacitance and 4 over slew at slow, 8 over capacitance at typical | sign-off `electrical`, R10 | missed |
| Static IR drop | at most 3% per rail | 0.036% (0.43 mV), fed at the TopMetal2 strap crossings | sign-off `ir`, R10 | met |
| Register comparison with the RTL | every register | 7 of 7 items | sign-off `rtl`, R10 | met |
| DRC, main rules | no marker | no marker | sign-off `drc`, R10 | met |
| DRC, the kit's extra rules | no marker | see the release section | `signoff run --only drc`, R10's GDS | see below |
| Recorded figures | within 2% of `runs/signoff.csv` | 19 of 19 items with the complete file | sign-off `record`, R10 databases | met |
| LVS | every pin and port | 11 of 11 items | sign-off `lvs`, R10 | met |
| Boundary arcs in the Liberty views | within 3% of the period | 656 arcs within at each corner, worst 2.51% (slow) | `scripts/check_liberty.py`, R10 | met |
| Four abutted instances | every crossing met, pins meet, no marker at the seams | worst setup +5.692 ns, hold +0.292 ns; 384 twins met; no marker within 30 um of the 3 seams | `scripts/abutment.py`, `scripts/check_row.py`, `scripts/seam_drc.py`, R10 views | met |
| West and east twins | same offset, layer, shape | 128 of 128 pairs | `scripts/check_twins.py`, R10 | met |
| Outline | 2:1 at 56% utilization | 2.0000:1, 55.9% | `scripts/check_outline.py`, R10 | met |
| TopMetal2 | nothing drawn | no shape | `scripts/check_topmetal2.py`, R10 | met |
| Cell latency | at most 9 cycles | 8 | bench, every run | met |
| Throughput ratio | at most 1.02 | 1.0005 (13,463 cycles for 6,728 cells) | bench `test=workload` | met |
| Cells | about 31,000 (bar 62,000) | 49,537 synthesized cells as sign-off counts them, 58,184 placed with scan, repair and clock buffers | sign-off `size` and `check_outline.py`, R10 | above the estimate |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 18 of 20 | sign-off `mutants`, R10 | met |
| Coverage | 90% of lines and branches | 99.7% and 98.9% | sign-off `coverage`, R10 | met |

## Release 1.0

Release 1.0 is the commit that carries this README. Its RTL, constraints and
flow are those of commit `abba49c`, on which run R10 ran. The commits after
it add run records, documents, the complete `runs/signoff.csv` and the
views' manifest (`views/manifest.py`), and change no flow input, so `make
signoff` from this commit rebuilds R10's databases.

- Verdict of `make signoff` on R10: SIGNOFF FAIL at the release bars, with
  `electrical` open and `record` failing because `runs/signoff.csv` lacked
  six of R10's figures. With the complete file, the command's release run on
  R10's databases passed `record` and failed only `electrical`
  (`runs/r10_signoff.rst`).
- Closed: every other check of the sign-off command, and every project
  script: clock tree, Liberty bound, four-instance timing, twins, outline,
  TopMetal2, pin order, four-instance row, seam DRC, SRAM cells, scan shift
  and capture, four-state simulation, and each check seen to fail on a bad
  input.
- Open: `electrical`, with its figures, cause and the three attempts in
  `signoff/pending`. The routed repair (`make flow-eco`) is a trial and not
  part of the release, because its second routing broke the routing and DRC
  checks on R09.
- The kit's extra DRC rules are left out of a release of over 10,000 cells.
  They were started on R10's GDS at 15:31, in a run of their own (`signoff
  run signoff/crimper_sfc.toml --only drc`). By 16:58, four of
  the six extra rule groups and the front-end, back-end and well groups had
  ended with no marker, and the other two extra groups were still running
  after 76 minutes. Their result is open.
- Rebuild: from a clean checkout, link `build/` to an empty folder and run
  `make signoff` (about one hour forty minutes on 15 cores, the flow taking
  47 minutes).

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
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, review table, integration notes and pin order |
| `runs/` | run table, records and layout pictures |
