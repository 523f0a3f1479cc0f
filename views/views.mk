# Hand-off views and the project's own sign-off scripts

FLOW_RESULTS ?= build/flow/results/ihp-sg13g2/crimper_sfc/base
VIEWS_DIR = build/views
CHECKS_DIR = build/checks
VIEWS_DB ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS ?= $(FLOW_RESULTS)/6_final.gds
SIGNOFF_DIR ?= build/signoff/crimper_sfc
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift
VIEWS_OPENROAD = openroad -exit -no_splash -threads 4
VIEWS_RUN = VIEWS_DB=$(VIEWS_DB) VIEWS_OUT=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_DIR)/work

VIEW_FILES = $(VIEWS_DIR)/crimper_sfc.gds $(VIEWS_DIR)/crimper_sfc.lef $(VIEWS_DIR)/crimper_sfc.v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/crimper_sfc_$(corner).spef $(VIEWS_DIR)/crimper_sfc_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/crimper_sfc_$(mode).sdc)

.PHONY: views signoff-scripts check-twins check-liberty check-abutment check-outline check-topmetal2 check-clock-tree \
  check-clock-crossing check-faults

# Every view and check runs one openroad session at a time
.NOTPARALLEL: views signoff-scripts

views: $(VIEWS_DIR)/MANIFEST

# List every view with its size, checksum and commit
$(VIEWS_DIR)/MANIFEST: $(VIEW_FILES) views/manifest.py
	python3 views/manifest.py --views $(VIEWS_DIR) $(VIEW_FILES)

# Copy the stream
$(VIEWS_DIR)/crimper_sfc.gds: $(VIEWS_GDS)
	@mkdir -p $(VIEWS_DIR)/work
	cp $< $@

# Write the abstract and the netlist
$(VIEWS_DIR)/crimper_sfc.lef $(VIEWS_DIR)/crimper_sfc.v &: $(VIEWS_DB) views/write_views.tcl
	@mkdir -p $(VIEWS_DIR)/work
	$(VIEWS_RUN) VIEWS_KIND=abstract VIEWS_CORNER=slow \
	  $(VIEWS_OPENROAD) -log $(VIEWS_DIR)/work/abstract.log views/write_views.tcl > /dev/null

# Extract the nominal parasitics
$(VIEWS_DIR)/work/crimper_sfc.nominal.spef: $(VIEWS_DB) views/write_views.tcl
	@mkdir -p $(VIEWS_DIR)/work
	$(VIEWS_RUN) VIEWS_OUT=$(VIEWS_DIR)/work VIEWS_KIND=spef VIEWS_CORNER=typical \
	  $(VIEWS_OPENROAD) -log $(VIEWS_DIR)/work/spef.log views/write_views.tcl > /dev/null

# Spread the parasitics over the corners
# The kit's extraction rules are nominal, and sign-off's slow and fast RC lie about
# 11% either side of them, so the views scale capacitance by that until sign-off's
# own parasitics exist, and copy those once it has run.
SPEF_SCALE_slow = 1.11
SPEF_SCALE_typical = 1
SPEF_SCALE_fast = 0.89
SIGNOFF_CORNER_slow = slow_1p08V_125C
SIGNOFF_CORNER_typical = typ_1p20V_25C
SIGNOFF_CORNER_fast = fast_1p32V_m40C
$(VIEWS_DIR)/crimper_sfc_%.spef: $(VIEWS_DIR)/work/crimper_sfc.nominal.spef views/corner_spef.py
	if [ -f $(SIGNOFF_DIR)/parasitics/$(SIGNOFF_CORNER_$*).spef ]; then \
	  cp $(SIGNOFF_DIR)/parasitics/$(SIGNOFF_CORNER_$*).spef $@; \
	else \
	  python3 views/corner_spef.py $< $(SPEF_SCALE_$*) $@; \
	fi

.PRECIOUS: $(VIEWS_DIR)/work/crimper_sfc_%.drive.tcl

# Measure the slew that the constraints' driver gives at each input, per corner
$(VIEWS_DIR)/work/crimper_sfc_%.drive.tcl: $(VIEWS_DIR)/crimper_sfc_%.spef views/write_views.tcl constraints/func.sdc
	$(VIEWS_RUN) VIEWS_OUT=$(VIEWS_DIR)/work VIEWS_KIND=drive VIEWS_CORNER=$* VIEWS_SPEF=$< \
	  $(VIEWS_OPENROAD) -log $(VIEWS_DIR)/work/drive_$*.log views/write_views.tcl > /dev/null

# Write each timing model in a session of its own corner, with the driver's slew and not its delay
$(VIEWS_DIR)/crimper_sfc_%.lib: $(VIEWS_DIR)/crimper_sfc_%.spef $(VIEWS_DIR)/work/crimper_sfc_%.drive.tcl views/write_views.tcl constraints/func.sdc
	$(VIEWS_RUN) VIEWS_KIND=liberty VIEWS_CORNER=$* VIEWS_SPEF=$< VIEWS_DRIVE=$(VIEWS_DIR)/work/crimper_sfc_$*.drive.tcl \
	  $(VIEWS_OPENROAD) -log $(VIEWS_DIR)/work/liberty_$*.log views/write_views.tcl > /dev/null
	@! grep -m1 -E "STA-16(48|50)" $(VIEWS_DIR)/work/liberty_$*.log || { rm -f $@; echo "views: $< names nets that the database lacks"; exit 1; }

# Write the constraints of each mode
$(VIEWS_DIR)/crimper_sfc_%.sdc: $(VIEWS_DIR)/crimper_sfc_slow.spef views/write_views.tcl constraints/%.sdc
	$(VIEWS_RUN) VIEWS_KIND=sdc VIEWS_CORNER=slow VIEWS_MODE=$* VIEWS_SPEF=$< \
	  $(VIEWS_OPENROAD) -log $(VIEWS_DIR)/work/sdc_$*.log views/write_views.tcl > /dev/null

# Run the project's own sign-off scripts
signoff-scripts: check-twins check-liberty check-abutment check-outline check-topmetal2 check-clock-tree \
  check-clock-crossing

check-twins: $(VIEWS_DIR)/crimper_sfc.lef
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; python3 scripts/check_twins.py --lef $< --odb $(VIEWS_DB) | tee $(CHECKS_DIR)/twins.log

check-liberty: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/crimper_sfc_$(corner).lib)
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; python3 scripts/check_liberty.py --views $(VIEWS_DIR) --db $(VIEWS_DB) --signoff $(SIGNOFF_DIR) \
	  --work $(CHECKS_DIR)/liberty \
	  | tee $(CHECKS_DIR)/liberty.log

# Judge the row's capacitances and port cells, then time the crossings
check-abutment: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/crimper_sfc_$(corner).lib)
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; python3 scripts/abutment.py --views $(VIEWS_DIR) --odb $(VIEWS_DB) --work $(CHECKS_DIR)/abutment \
	  | tee $(CHECKS_DIR)/abutment.log

check-outline:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; python3 scripts/check_outline.py --odb $(VIEWS_DB) | tee $(CHECKS_DIR)/outline.log

check-topmetal2: $(VIEWS_DIR)/crimper_sfc.gds $(VIEWS_DIR)/crimper_sfc.lef
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; python3 scripts/check_topmetal2.py --gds $(VIEWS_DIR)/crimper_sfc.gds --lef $(VIEWS_DIR)/crimper_sfc.lef \
	  --odb $(VIEWS_DB) | tee $(CHECKS_DIR)/topmetal2.log

check-clock-tree: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/crimper_sfc_$(corner).spef)
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; python3 scripts/clock_tree.py --odb $(VIEWS_DB) --views $(VIEWS_DIR) --signoff $(SIGNOFF_DIR) \
	  | tee $(CHECKS_DIR)/clock_tree.log

# Time the paths between the two clocks with the margin between their pins
check-clock-crossing: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/crimper_sfc_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/crimper_sfc_$(mode).sdc)
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; python3 scripts/clock_crossing_margin.py --odb $(VIEWS_DB) --views $(VIEWS_DIR) \
	  --signoff $(SIGNOFF_DIR) --work $(CHECKS_DIR)/clock_crossing | tee $(CHECKS_DIR)/clock_crossing.log

# Run every check on a bad input, where each must fail
FAULTS_DIR = build/checks/faults
check-faults: views
	@mkdir -p $(FAULTS_DIR)
	@status=0; \
	for check in \
	  "scripts/check_twins.py --lef $(VIEWS_DIR)/crimper_sfc.lef --odb $(VIEWS_DB) --inject-fault" \
	  "scripts/check_outline.py --odb $(VIEWS_DB) --inject-fault" \
	  "scripts/check_topmetal2.py --gds $(VIEWS_DIR)/crimper_sfc.gds --lef $(VIEWS_DIR)/crimper_sfc.lef --odb $(VIEWS_DB) --inject-fault" \
	  "scripts/abutment.py --views $(VIEWS_DIR) --odb $(VIEWS_DB) --work $(FAULTS_DIR)/abutment --inject-fault" \
	  "scripts/port_cells.py --odb $(VIEWS_DB) --inject-fault" \
	  "scripts/clock_tree.py --odb $(VIEWS_DB) --views $(VIEWS_DIR) --signoff $(SIGNOFF_DIR) --work $(FAULTS_DIR)/clock_tree --inject-fault" \
	  "scripts/clock_crossing_margin.py --odb $(VIEWS_DB) --views $(VIEWS_DIR) --signoff $(SIGNOFF_DIR) --work $(FAULTS_DIR)/clock_crossing --inject-fault large"; do \
	  name=$$(basename $${check%% *} .py); \
	  if python3 $$check > $(FAULTS_DIR)/$$name.log 2>&1; then \
	    echo "check-faults: $$name passed a bad input"; status=1; \
	  elif ! grep -q "fault planted" $(FAULTS_DIR)/$$name.log; then \
	    echo "check-faults: $$name stopped before its fault was planted"; status=1; \
	  else \
	    echo "check-faults: $$name failed on its bad input, as it must"; \
	  fi; \
	done; \
	if python3 scripts/clock_crossing_margin.py --odb $(VIEWS_DB) --views $(VIEWS_DIR) --signoff $(SIGNOFF_DIR) \
	  --work $(FAULTS_DIR)/clock_crossing_missing --inject-fault missing > $(FAULTS_DIR)/clock_crossing_missing.log 2>&1; then \
	  echo "check-faults: clock_crossing_margin passed an SDC without the margin"; status=1; \
	elif ! grep -q "fault planted" $(FAULTS_DIR)/clock_crossing_missing.log; then \
	  echo "check-faults: clock_crossing_margin stopped before its missing margin was planted"; status=1; \
	else \
	  echo "check-faults: clock_crossing_margin failed on an SDC without the margin, as it must"; \
	fi; \
	python3 tests/views/run_liberty_fault.py --views $(VIEWS_DIR) --db $(VIEWS_DB) --signoff $(SIGNOFF_DIR) \
	  --work $(FAULTS_DIR)/liberty_fault \
	  > $(FAULTS_DIR)/liberty.log 2>&1 || { echo "check-faults: the Liberty fault test failed"; status=1; }; \
	python3 tests/views/run_row_faults.py --views $(VIEWS_DIR) --odb $(VIEWS_DB) --work $(FAULTS_DIR)/row \
	  > $(FAULTS_DIR)/row.log 2>&1 || { echo "check-faults: the row contract fault test failed"; status=1; }; \
	python3 tests/spares/run_bad_inputs.py --odb $(VIEWS_DB) --work $(FAULTS_DIR)/spares \
	  > $(FAULTS_DIR)/spares.log 2>&1 || { echo "check-faults: the spare and revision fault test failed"; status=1; }; \
	exit $$status
