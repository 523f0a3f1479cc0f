# Crimper-SFC flow settings

export DESIGN_NAME = crimper_sfc
export DESIGN_NICKNAME = crimper_sfc
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow
SRAM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
STDCELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_MACROS = RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist

# Sources
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/crimper_pkg.sv \
  $(filter-out %/crimper_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(FLOW_SCRIPTS)/flow.sdc
export CRIMPER_SDC = $(SDC_FILE)

# Macros
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_KIT)/lef/$(m).lef)
# The two kit streams name 82 inner cells alike, and the merge drew the shapes
# of each such cell twice, so merge copies whose inner cells carry their macro's name.
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(PROJECT_ROOT)/build/sram_gds/$(m).gds)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_KIT)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_SLOW_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_KIT)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_KIT)/lib/$(m)_typ_1p20V_25C.lib)

# Corners
# Synthesis maps against the slow corner, and every later stage repairs both.
export CORNERS = slow fast
export LIB_FILES = $(STDCELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# Synthesis
export ABC_AREA = 1
# Keep every register as the RTL codes it. Without -nofsm, FSM extraction
# recoded the pilot unit's 2-bit gain register into three bits, and without
# -nordff the registers after the weight and arctangent tables moved into the
# tables' read ports, so the register-level comparison against the RTL failed.
export SYNTH_ARGS = -booth -nofsm -nordff
export ABC_CLOCK_PERIOD_IN_PS = 11428
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 0

# Keep the units as modules, so that their cells carry the unit's name for
# placement, reports and the per-unit cell count. The slang front end names
# each module after its instance.
SYNTH_UNITS = combiner interpolator pilot_unit phase_tracker carrier_in axil_chain csr mbist
export SYNTH_KEEP_MODULES = $(foreach unit,$(SYNTH_UNITS),$(unit)$$crimper_sfc.u_$(unit))

# Floorplan
# The outline follows flow/floorplan.py. FLOORPLAN_CELL_AREA fixes the standard-cell
# area it sizes for; left empty, the synthesized area is measured instead.
# Frozen at RTL freeze: the synthesized 601,136 um2 and 4,225 flops of the
# frozen RTL, grown for scan and repair, give this area and the outline.
export FLOORPLAN_CELL_AREA ?= 784123
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/post_floorplan.tcl
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export MACRO_PLACE_HALO = 40 40
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/rows.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# Placement
# The rows outside the macros are only about a quarter full, and a low target
# density spreads the logic into the central band instead of one cluster.
# Global placement stays wirelength-driven, since the timing-driven mode would
# resize around scan flops whose chains are not stitched until it ends.
export PLACE_DENSITY = 0.35
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl

# Port cells
# Each port gets one buffer at its pin, fixed before global placement, so that
# an input pin holds only the buffer, its antenna diode and a short stub.
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/port_cells.tcl
export PORT_INPUT_BUFFER = sg13g2_buf_2
export PORT_OUTPUT_BUFFER = sg13g2_buf_4
export PORT_CLOCK_BUFFER = sg13g2_buf_8
export PORT_DIODE = sg13g2_antennanp

# Spare cells
# Clusters on a staggered grid of 300 x 162.16 um, with one grid row through
# the band's centre and a point on the north port region (a fifth of their
# distance in y), leave no logic cell more than 150 um from a spare. The mix
# follows the synthesized netlist's use of cells.
export SPARE_PITCH = 300 162.16
export SPARE_REACH = 150
# The logic's flops are sdfrbpq cells, so the spare flops are sdfrbp_1, and
# its larger size is kept from repair. The spare flops sit on scan nets and
# cannot be dont_touch while repair runs (RSZ-3006), so this keeps their size.
export DONT_USE_CELLS += sg13g2_sdfrbp_2
export SPARE_CELLS = sg13g2_inv_1 1 sg13g2_buf_2 1 sg13g2_buf_4 1 sg13g2_nand2_1 1 sg13g2_nor2_1 1 \
  sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_xor2_1 1 sg13g2_mux2_1 1 sg13g2_dlygate4sd3_1 1 \
  sg13g2_slgcp_1 1 sg13g2_sdfrbp_1 1
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/post_place.tcl
export SETUP_SLACK_MARGIN = 0.05

# Repair slew and capacitance with margin
# Sign-off reads 1.12 times the nominal capacitance at the slow corner, and
# the antenna diodes that routing adds come on top of the estimate.
export CAP_MARGIN = 20
export SLEW_MARGIN = 20

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Clock tree and routing settings stand apart, so that changing them keeps
# the earlier stages
include $(FLOW_SCRIPTS)/cts.mk
include $(FLOW_SCRIPTS)/route.mk
