# Crimper-SFC build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG = signoff/crimper_sfc.toml
SIGNOFF_CORES ?= 12

include flow/ci.mk
include flow/eco.mk
include views/views.mk
include views/handoff.mk

.PHONY: all test ci model model-test function early signoff scan-test fourstate-test power-sources eco-function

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

# Run the bench of release 1.2 on its patched copy
eco-function: eco-src
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/eco_function

ci: model-test ci-flow function early eco-function

test: ci

# Shift and capture through every chain of two abutted instances
# make signoff runs it on release 1.2's database with SCAN_PREREQ empty, so
# that the flow's results are not touched again and the views stay as written.
SCAN_PREREQ ?= flow-final
SCAN_DB ?= $(FLOW_RESULTS)/6_final.odb
SCAN_BUILD ?= build/scan
scan-test: $(SCAN_PREREQ)
	$(PYTHON) tests/scan/run_scan.py $(SCAN_DB) --build $(SCAN_BUILD)

# Check that no control output is unknown after reset
fourstate-test: $(SCAN_PREREQ)
	$(PYTHON) tests/fourstate/run_fourstate.py $(SCAN_DB) --build $(SCAN_BUILD)/fourstate

# Rebuild release 1.1 to GDS and sign it off, apply the ECO and sign off
# release 1.2, then write release 1.2's views and run the project's own checks
# on them. Release 1.1's sign-off runs beside the ECO, on fewer threads. Every
# step runs whatever the earlier ones gave, and the target fails unless both
# verdicts are SIGNOFF PASS and every step passed.
ECO_SIGNOFF_CONFIG = signoff/crimper_sfc_eco.toml
RELEASE_SIGNOFF_CORES ?= 7
SIGNOFF_STEPS = views signoff-scripts $(HANDOFF_CHECKS) scan-test fourstate-test check-faults handoff-bad-inputs
ECO_VIEWS = VIEWS_DB=$(ECO_RESULTS)/6_final.odb VIEWS_GDS=$(ECO_RESULTS)/6_final.gds VIEWS_DIR=build/eco/views \
  CHECKS_DIR=build/eco/checks FAULTS_DIR=build/eco/checks/faults HANDOFF_DIR=build/eco/handoff \
  SIGNOFF_DIR=build/signoff/crimper_sfc_eco SCAN_PREREQ= SCAN_DB=$(ECO_RESULTS)/6_final.odb SCAN_BUILD=build/eco/scan
signoff: flow-final
	@status=0; mkdir -p build/signoff; \
	echo "signoff: release 1.1 sign-off runs beside the ECO, log build/signoff/crimper_sfc.log"; \
	signoff run $(SIGNOFF_CONFIG) --release -j $(RELEASE_SIGNOFF_CORES) --out build/signoff/crimper_sfc \
	  > build/signoff/crimper_sfc.log 2>&1 & release=$$!; \
	$(MAKE) --no-print-directory eco-final ECO_PREREQ= || { echo "signoff: eco-final failed"; status=1; }; \
	wait $$release || status=1; tail -3 build/signoff/crimper_sfc.log; \
	signoff run $(ECO_SIGNOFF_CONFIG) --release -j $(SIGNOFF_CORES) --out build/signoff/crimper_sfc_eco || status=1; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory -k $$step $(ECO_VIEWS) || { echo "signoff: $$step failed"; status=1; }; \
	done; \
	for name in crimper_sfc crimper_sfc_eco; do \
	  python3 -c "import json,sys; v=json.load(open('build/signoff/$$name/report.json'))['verdict']; print('signoff: $$name verdict', v); sys.exit(v != 'PASS')" || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "signoff: not signed off"; else echo "signoff: signed off"; fi; \
	exit $$status

# Feed points for the IR check where the chip's TopMetal2 straps cross the supply pins
power-sources: flow-final
	POWER_DB=$(FLOW_RESULTS)/6_final.odb POWER_OUT=signoff/power_sources.toml \
	  openroad -exit -no_splash scripts/power_sources.tcl
