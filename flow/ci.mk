# Flow targets

FLOW_WORK ?= build/flow
FLOW_VARIANT ?= base
FLOW_CORES ?= 8
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/crimper_sfc/$(FLOW_VARIANT)
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_CORES) $(FLOW_ARGS)
STAGE_KEYS = python3 flow/stage_keys.py --work $(FLOW_WORK) --variant $(FLOW_VARIANT) --extra "$(FLOW_ARGS)"

.PHONY: flow-synth flow-floorplan flow-place flow-cts flow-route flow-eco flow-final ci-flow

# Run a stage, rerunning only what changed in content
define flow_stage
flow-$(1):
	@mkdir -p $(FLOW_WORK)
	$(STAGE_KEYS) prepare
	$(ORFS) $(2)
	$(STAGE_KEYS) commit
endef
$(eval $(call flow_stage,synth,synth))
$(eval $(call flow_stage,floorplan,floorplan))
$(eval $(call flow_stage,place,place))
$(eval $(call flow_stage,cts,cts))
$(eval $(call flow_stage,route,route))

# Repair the routed database, as a trial beside the flow
# The repair's second routing left Metal2 minimum-area and width misses on run
# R09, so make signoff finishes from the routed database as it is. This writes
# 5_4_eco.odb and leaves the flow's results alone.
flow-eco: flow-route
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco > /dev/null
	test -f $(FLOW_RESULTS)/5_4_eco.odb

# Copy the SRAM streams with their macro's name on every inner cell
# The rule always runs, but the generator rewrites the copies only when its own
# content or a kit stream has changed. Whether the merge reruns is decided by
# the final stage's key, which holds the generator.
.PHONY: sram-gds
sram-gds:
	python3 flow/sram_gds.py --out build/sram_gds RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist

flow-final: flow-route sram-gds
	$(STAGE_KEYS) prepare
	$(ORFS) finish
	$(STAGE_KEYS) commit

# Check the placed design: constraints in both modes, placement, supplies, floorplan and scan
ci-flow: flow-place
	@for mode in func shift; do \
	  echo "ci-flow: checking $$mode"; \
	  CHECK_MODE=$$mode PLACED_DB=$(FLOW_RESULTS)/3_place.odb \
	    openroad -exit -no_splash -log $(FLOW_WORK)/ci_$$mode.log flow/ci_checks.tcl > /dev/null || \
	    { tail -20 $(FLOW_WORK)/ci_$$mode.log; echo "ci-flow: $$mode checks stopped"; exit 1; }; \
	  if grep -E "^Warning|WARNING (STA|ODB|DPL|PSM)|ERROR" $(FLOW_WORK)/ci_$$mode.log; then \
	    echo "ci-flow: $$mode checks fail"; exit 1; fi; \
	  grep "^ci_checks:" $(FLOW_WORK)/ci_$$mode.log; \
	done
	python3 scripts/check_floorplan.py --odb $(FLOW_RESULTS)/3_place.odb --config flow/config.mk

# Draw the placed or routed layout
FLOW_IMAGE_STAGE ?= 3_place
FLOW_IMAGE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach m,RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(m).lef)

# The spare cells, port cells and revision ties are drawn in colour, and
# FLOW_IMAGE_BOX="x0 y0 x1 y1" in um draws a close-up to FLOW_IMAGE_NAME.png.
FLOW_IMAGE_NAME ?= $(FLOW_IMAGE_STAGE)
.PHONY: flow-image
flow-image:
	IMAGE_DB=$(FLOW_RESULTS)/$(FLOW_IMAGE_STAGE).odb IMAGE_DEF=$(FLOW_WORK)/$(FLOW_IMAGE_STAGE).def \
	  openroad -exit -no_splash flow/write_def.tcl > /dev/null
	openroad -python -exit -no_splash scripts/release_cells.py --odb $(FLOW_RESULTS)/$(FLOW_IMAGE_STAGE).odb \
	  --out $(FLOW_WORK)/$(FLOW_IMAGE_STAGE).marks
	klayout -zz -rd layout=$(FLOW_WORK)/$(FLOW_IMAGE_STAGE).def -rd png=$(FLOW_WORK)/$(FLOW_IMAGE_NAME).png \
	  -rd lefs="$(FLOW_IMAGE_LEFS)" -rd marks=$(FLOW_WORK)/$(FLOW_IMAGE_STAGE).marks \
	  $(if $(FLOW_IMAGE_BOX),-rd box="$(FLOW_IMAGE_BOX)") -r flow/render.py
