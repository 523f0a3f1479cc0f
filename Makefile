# Crimper-SFC build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG = signoff/crimper_sfc.toml
SIGNOFF_CORES ?= 12

include flow/ci.mk
include views/views.mk
include views/handoff.mk

.PHONY: all test ci model model-test function early signoff scan-test fourstate-test power-sources

all: flow-final

# Regenerate the pilot ROMs and the bench vectors from the reference model
model:
	$(PYTHON) model/gen_roms.py
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

# Run the bench, coverage and the mutants on the RTL, and the goals
# The outline's goal is judged on the placed database, since CI routes nothing.
function: flow-place
	signoff run signoff/ci.toml --only lock,design,bench,coverage,mutants,placement,goals -j $(SIGNOFF_CORES) --out build/signoff/function

# Judge the constraints and taps on the placed database
early: flow-place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

ci: model-test ci-flow function early

test: ci

# Shift and capture through every chain of two abutted instances
# make signoff empties SCAN_PREREQ, because it has built the flow's results
# already and a second pass through the flow could rewrite them under the views.
SCAN_PREREQ ?= flow-final
SCAN_DB ?= $(FLOW_RESULTS)/6_final.odb
SCAN_BUILD ?= build/scan
scan-test: $(SCAN_PREREQ)
	$(PYTHON) tests/scan/run_scan.py $(SCAN_DB) --build $(SCAN_BUILD)

# Check that no control output is unknown after reset
fourstate-test: $(SCAN_PREREQ)
	$(PYTHON) tests/fourstate/run_fourstate.py $(SCAN_DB) --build $(SCAN_BUILD)/fourstate

# Rebuild to GDS, sign off, then write the views and run the project's own checks
# Every step runs whatever the earlier ones gave, and the target fails unless
# the verdict is SIGNOFF PASS and every step passed.
SIGNOFF_STEPS = views signoff-scripts $(HANDOFF_CHECKS) scan-test fourstate-test check-faults handoff-bad-inputs
RELEASE_SIGNOFF_DIR = build/signoff/crimper_sfc
RELEASE_VIEWS = VIEWS_DB=$(FLOW_RESULTS)/6_final.odb VIEWS_GDS=$(FLOW_RESULTS)/6_final.gds VIEWS_DIR=build/views \
  CHECKS_DIR=build/checks FAULTS_DIR=build/checks/faults HANDOFF_DIR=build/handoff \
  SIGNOFF_DIR=$(RELEASE_SIGNOFF_DIR) SCAN_PREREQ= SCAN_DB=$(FLOW_RESULTS)/6_final.odb SCAN_BUILD=build/scan
signoff: flow-final
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --release -j $(SIGNOFF_CORES) --out $(RELEASE_SIGNOFF_DIR) || status=1; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory -k $$step $(RELEASE_VIEWS) || { echo "signoff: $$step failed"; status=1; }; \
	done; \
	python3 -c "import json,sys; v=json.load(open('$(RELEASE_SIGNOFF_DIR)/report.json'))['verdict']; print('signoff: verdict', v); sys.exit(v != 'PASS')" || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: not signed off"; else echo "signoff: signed off"; fi; \
	exit $$status

# Feed points for the IR check where the chip's TopMetal2 straps cross the supply pins
power-sources: flow-final
	POWER_DB=$(FLOW_RESULTS)/6_final.odb POWER_OUT=signoff/power_sources.toml \
	  openroad -exit -no_splash scripts/power_sources.tcl
