# Crimper-SFC

Crimper-SFC is the space-frequency combiner of a four-channel DVB-T2 receiver
for transmitter-network monitoring. It takes the 8K carriers of one RF channel,
estimates the channels of the two MISO transmitters from the scattered pilots,
tracks the common phase from the continual pilots and the decided cells, and
combines every Alamouti pair into two cells with a channel-power weight for the
demapper. It is hardened as an IHP SG13G2 macro with an 87.5 MHz core clock and
five SRAMs, and the chip abuts four copies in a row, one per RF channel.

![Placed layout, run R03](runs/images/r03_place.png)

The picture is the placement of run R03: the four 2048-word banks in two
columns facing the central band that holds the combiner, the pilot history in
the south-east corner, and the front end in the east part.

**The design is not signed off.** It has been placed and its clock tree built;
routing, the GDS and the full sign-off run are open (see Status).

## Targets and results

Figures come from the runs named in the last column (records in `runs/`) and,
for the bench, from `make function` on the RTL of the commit that carries this
README.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Core clock, slow corner, func | 11.428 ns, setup uncertainty 340 ps, 5% derate | WNS +0.043 ns after the clock tree (12 multipliers) | R04 | met at the clock tree, not routed |
| Placement timing | worst slack no lower than -0.57 ns | -0.068 ns | R03 | met |
| Hold, fast corner | uncertainty 50 ps | +0.080 ns after the clock tree | R04 | met at the clock tree |
| Insertion delay, every sink | at most 2.7 ns | core_clk 3.29 ns, axil_clk 1.95 ns | R04 | missed |
| Clock skew, every sink | at most 0.6 ns | core_clk 0.65 ns, axil_clk 0.55 ns | R04 | missed on core_clk |
| Cell latency | at most 9 cycles | 8 | bench, every run | met |
| Throughput ratio | at most 1.02 | 1.0006 (13,463 cycles for 6,728 cells, 6 multipliers) | bench `test=workload` | met |
| Cells | about 31,000 (bar 62,000) | 55,797 at 6 multipliers | R01 | above the estimate |
| Outline | 2:1 rectangle at 56% utilization | 3439.80 x 1719.90 um die, 54.6% | R03 | met at placement, not frozen |
| Static IR drop | at most 3% per rail | not measured | | open |
| Mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 18 of 20 | `make function` | met |
| Coverage | 90% of lines and branches | passed | `make function` | met |

## Status

Closed:

- Specification (`doc/plan.rst`), interface (`doc/interface.rst`), review
  table (`doc/design_review.rst`) and integration notes
  (`doc/integration.rst`).
- Bit-exact reference model and its vectors (`model/`, `tests/cases/`).
- RTL of every unit at full size, with `crimper_pkg::MULTIPLIERS = 6`.
- Self-checking testbench: 11 runs, bit-exact against the model, in about 9 s.
- Constraints for `func` and `shift`, the flow through the clock tree, the
  floorplan check, the scan shift and four-state simulations.

Open:

- Routing, fill, GDS and the full `signoff run` in both modes.
- The core_clk tree misses the insertion and skew targets.
- The cell count is 1.8 times the planned 31,000.
- Hand-off views and the project's own checks have run only as trials on the
  placed database.
- RTL freeze and the frozen outline.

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
