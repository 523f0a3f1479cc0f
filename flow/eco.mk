# Release 1.2: the functional ECO on release 1.1's routed database
#
# Each step runs again only when the content of its inputs has changed. The
# start is release 1.1's 6_final.odb as flow-final rebuilds it, and nothing of
# release 1.1's results is written.

ECO_VARIANT = eco
ECO_SRC = build/eco/src
ECO_KEYS = build/eco/keys
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/crimper_sfc/$(ECO_VARIANT)
ECO_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/crimper_sfc/$(ECO_VARIANT)
ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(FLOW_WORK) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(FLOW_CORES)
ECO_STEP = python3 flow/eco_step.py
ECO_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_VERILOG = $(CURDIR)/$(ECO_SRC)/rtl/crimper_pkg.sv \
  $(filter-out %/crimper_pkg.sv,$(sort $(wildcard $(CURDIR)/$(ECO_SRC)/rtl/*.sv)))
ECO_START = $(FLOW_RESULTS)/6_final.odb

.PHONY: eco-src eco-synth eco-patch eco-route eco-final

# Make the patched copy of the sources
eco-src:
	python3 eco/make_copy.py --out $(ECO_SRC)

# Synthesize the patched copy with the flow's own settings
eco-synth: eco-src
	@mkdir -p $(ECO_KEYS)
	$(ECO_STEP) --key $(ECO_KEYS)/synth --inputs $(ECO_SRC)/.key flow/config.mk flow/flow.sdc constraints/func.sdc \
	  --outputs $(ECO_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_synth.odb -- \
	  bash -c 'rm -f $(ECO_RESULTS)/1_* && $(ECO_ORFS) VERILOG_FILES="$(ECO_VERILOG)" synth'

# Write the netlist patch from the patched synthesis and the routed database
# make signoff empties ECO_PREREQ, since release 1.1's sign-off reads the
# flow's results while the ECO runs.
ECO_PREREQ ?= flow-final
eco-patch: eco-synth $(ECO_PREREQ)
	$(ECO_STEP) --key $(ECO_KEYS)/patch --after $(ECO_KEYS)/synth --inputs $(ECO_START) flow/eco_patch.py \
	  --outputs build/eco/work/6_0_patch.tcl -- \
	  bash -c 'mkdir -p build/eco/work && openroad -python -exit flow/eco_patch.py --base $(ECO_START) \
	    --new $(ECO_RESULTS)/1_synth.odb --liberty $(ECO_LIBERTY) --out build/eco/work/6_0_patch.tcl \
	    --report build/eco/work/6_0_patch.txt'

# Apply the patch, place, stitch and clock, repair the touched nets, then
# route the changed nets and those over the new cells
eco-route: eco-patch
	$(ECO_STEP) --key $(ECO_KEYS)/route --after $(ECO_KEYS)/patch \
	  --inputs flow/eco_functional.tcl flow/eco_route.tcl flow/eco_clear.py flow/eco_detail.tcl \
	    flow/config.mk flow/cts.mk flow/route.mk \
	  --outputs $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc -- \
	  bash -c 'set -o pipefail; rm -f $(ECO_RESULTS)/6_* && cp $(ECO_START) $(ECO_RESULTS)/6_0_start.odb && \
	    cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc && \
	    cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc && \
	    cp build/eco/work/6_0_patch.tcl $(ECO_RESULTS)/6_0_patch.tcl && \
	    ECO_PATCH=$(CURDIR)/$(ECO_RESULTS)/6_0_patch.tcl $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_functional.tcl \
	      RUN_LOG_NAME_STEM=6_0_eco > /dev/null && \
	    $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_route > /dev/null && \
	    openroad -python -exit flow/eco_clear.py --start $(ECO_RESULTS)/6_0_start.odb \
	      --patched $(ECO_RESULTS)/6_0_repaired.odb --out $(ECO_RESULTS)/6_0_cover.txt > $(ECO_LOGS)/6_0_clear.log && \
	    $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_detail.tcl RUN_LOG_NAME_STEM=6_0_detail > /dev/null'

# Extract, report and stream the routed ECO as the flow's final stage does
eco-final: eco-route $(if $(ECO_PREREQ),sram-gds)
	$(ECO_STEP) --key $(ECO_KEYS)/final --after $(ECO_KEYS)/route --inputs flow/sram_gds.py \
	  --outputs $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds -- \
	  bash -c '$(ECO_ORFS) do-6_final.sdc do-6_report do-gds > $(ECO_LOGS)/6_eco_final.log'
