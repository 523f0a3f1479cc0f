# Crimper-SFC

Crimper-SFC is the space-frequency combiner of a four-channel DVB-T2 receiver
for transmitter-network monitoring. It takes the 8K carriers of one RF channel,
estimates the channels of the two MISO transmitters from the scattered pilots,
tracks the common phase from the continual pilots and the decided cells, and
combines every Alamouti pair into two cells with a channel-power weight for the
demapper. It is hardened as an IHP SG13G2 macro with an 87.5 MHz core clock and
five SRAMs, and the chip abuts four copies in a row, one per RF channel.

![Routed layout, run R07](runs/images/r07_final.png)

The picture is the routed layout of run R07: the four 2048-word banks in two
columns facing the central band that holds the combiner, the pilot history in
the south-east corner, and the front end in the east part. The die is
3333.96 x 1666.98 um.

**The design is not signed off.** Run R07 is routed to GDS and the sign-off
command has run every check on it, in groups. Electrical limits, clock-pin
slew at the typical corner, clock skew and the Liberty arc bound are missed;
each stands in `signoff/pending` with its figure.

## Targets and results

Sign-off figures come from `signoff run` on run R07 (records in `runs/`),
bench figures from `make function`. The RTL, flow and scripts are those of the
commit that carries this README; R07 was built from the same RTL and flow
files.

| Target | Specification | Measured | Source | Status |
|---|---|---|---|---|
| Setup, every mode and corner | 11.428 ns, 340 ps uncertainty, 5% OCV | worst slack +0.242 ns | sign-off, R07 | met |
| Hold, every mode and corner | 50 ps uncertainty | worst slack +0.131 ns | sign-off, R07 | met |
| Insertion delay, every sink | at most 2.7 ns | core_clk 2.59 ns, axil_clk 2.46 ns | `scripts/clock_tree.py`, R07 | met |
| Clock skew, every sink | at most 0.6 ns | core_clk 1.75 ns, axil_clk 0.70 ns | `scripts/clock_tree.py`, R07 | missed |
| Slew, capacitance, fanout | Liberty and SDC limits | 118 pins over capacitance, 65 over slew at slow | sign-off, R07 | missed |
| Clock-pin slew, typical | at most 150 ps | 155.7 ps at 6 pins | sign-off, R07 | missed |
| Static IR drop | at most 3% per rail | 0.04% (0.50 mV) from the TopMetal2 strap crossings | sign-off, R07 | met |
| Boundary arcs in the Liberty views | within 3% of the period | 12 of 656 input setup arcs outside at slow, 1 at typical | `scripts/check_liberty.py`, R07 | missed |
| Four abutted instances | every crossing met | worst setup +5.36 ns, worst hold +0.76 ns | `scripts/abutment.py`, R07 views | met |
| West and east twins | same offset, layer, shape | 128 of 128 pairs | `scripts/check_twins.py` | met |
| Outline | 2:1 at 56% utilization | 2.0000:1, 56.8% | `scripts/check_outline.py`, R07 | met |
| TopMetal2 | nothing drawn | no shape | `scripts/check_topmetal2.py` | met |
| Cell latency | at most 9 cycles | 8 | bench, every run | met |
| Throughput ratio | at most 1.02 | 1.0005 (13,463 cycles for 6,728 cells) | bench `test=workload` | met |
| Cells | about 31,000 (bar 62,000) | 45,747 after synthesis, 60,965 placed with repair and clock buffers | R07 | above the estimate |
| Mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 18 of 20 | `make function` | met |
| Coverage | 90% of lines and branches | passed | `make function` | met |

## RTL freeze

The RTL is frozen at the commit that carries this README. The outline is
fixed from the frozen RTL's measured area (601,136 um2 of cells and 4,225
flops after synthesis, grown for scan and repair to 0.784 mm2, with 2.230 mm2
of SRAM at 56%): die 3333.96 x 1666.98 um, core 3310.56 x 1644.30 um. The
routed run R07 is placed on that outline at 56.8% utilization.
`FLOORPLAN_CELL_AREA` in `flow/config.mk` holds it. A later RTL change needs a
reason from a report, a review or a failing test.

## Status

Closed:

- Specification (`doc/plan.rst`), interface (`doc/interface.rst`), review
  table (`doc/design_review.rst`) and integration notes
  (`doc/integration.rst`).
- Bit-exact reference model and its vectors (`model/`, `tests/cases/`).
- RTL of every unit at full size, with `crimper_pkg::MULTIPLIERS = 6`.
- Self-checking testbench: 11 runs, bit-exact against the model, in about 10 s.
- Constraints for `func` and `shift`, and the flow to GDS.
- Sign-off on R07, passed: lock, design, bench, coverage, mutants, gatesim,
  size, equiv, structure, crossings, placement, macros, grid, routing,
  antenna, power, ir, corners, parasitics, slack, constrained, exceptions,
  sdc, lvs, goals, faults, record.
- Scan shift and capture through every chain of two abutted instances, and
  the four-state simulation, on the R07 netlist.

Open:

- `electrical` and `clocks` of the sign-off command, and the
  project's clock-skew and Liberty-arc checks, as `signoff/pending` lists.
  These are the next work: repair with capacitance and slew margins, an ECO
  on the routed database, and the read-data clock gates placed at their
  registers.
- `rtl`, and the DRC extra rules, which had not finished, as `signoff/pending`
  lists. `lvs` and the main DRC rules pass on R07.
- The sign-off has run as separate groups (`--only`), not as one
  `make signoff` from a clean checkout.
- The cell count is 1.5 times the planned 31,000 after synthesis.

## Tools

The project needs these tools on the path, as installed on the build machine:

- `signoff`, the sign-off command. Only its SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys (with
  `read_slang`), and the IHP SG13G2 PDK in `$PDK_ROOT`.
- Verilator 5, Icarus Verilog 13 and KLayout.
- Python 3 with NumPy and pytest.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | CI: installs pytest and runs `make ci` |
| `make ci` | model tests, bench with coverage and mutants, flow through placement with its checks, early sign-off |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants,goals` |
| `make flow-place`, `make flow-cts`, `make flow-final` | the flow to placement, clock tree or GDS, rerunning only stages whose inputs changed in content |
| `make signoff` | the flow to GDS, the full sign-off run, the views and the project's own checks |
| `make views` | GDS, LEF abstract, Liberty at three corners, netlist, SPEF and SDC in `build/views/` |
| `make model` | regenerate the pilot ROMs and the bench vectors from the model |

`build/` holds every result and is not part of the repository.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, compile order in `rtl/files.f` |
| `tb/` | the top-level testbench |
| `model/` | the reference model, the vector generator and the ROM generator |
| `tests/` | model tests, generated vectors, scan and four-state simulations |
| `constraints/` | SDC by mode |
| `flow/` | flow settings and Tcl hooks, floorplan generator |
| `views/` | hand-off view scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification and notes |
| `runs/` | run table and records |
