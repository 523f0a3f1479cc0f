# Hand-off checks of the four-instance row

VIEWS_DIR ?= build/views
HANDOFF_DIR = build/handoff
HANDOFF_LEF = $(VIEWS_DIR)/crimper_sfc.lef
HANDOFF_GDS = $(VIEWS_DIR)/crimper_sfc.gds
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python)
HANDOFF_THREADS ?= 4
HANDOFF_CHECKS = check-pin-order check-pin-shapes check-row check-seams check-sram-cells check-spares check-revision

.PHONY: pin-order check-pin-order check-pin-shapes check-row check-seams check-spares check-revision handoff-bad-inputs

# Regenerate the pin-order document from the abstract
pin-order: $(HANDOFF_LEF)
	python3 scripts/pin_order.py --lef $< --out doc/pin_order.rst

check-pin-order: $(HANDOFF_LEF)
	@mkdir -p $(HANDOFF_DIR)
	set -o pipefail; timeout 120 python3 scripts/pin_order.py --check --lef $< --out doc/pin_order.rst \
	  | tee $(HANDOFF_DIR)/pin_order.log

# Hold every pin shape to release 1.2's table
check-pin-shapes: $(HANDOFF_LEF)
	@mkdir -p $(HANDOFF_DIR)
	set -o pipefail; timeout 120 python3 scripts/pin_shapes.py --lef $< --table doc/pin_shapes.tsv \
	  | tee $(HANDOFF_DIR)/pin_shapes.log

# Abut four abstracts and four streams, and write the row for the seam DRC
check-row: $(HANDOFF_LEF) $(HANDOFF_GDS)
	@mkdir -p $(HANDOFF_DIR)
	set -o pipefail; timeout 1800 $(HANDOFF_PYTHON) scripts/check_row.py --lef $(HANDOFF_LEF) --gds $(HANDOFF_GDS) \
	  --out $(HANDOFF_DIR) | tee $(HANDOFF_DIR)/row.log

# Run the kit's deck around the three seams of the row
check-seams: check-row
	set -o pipefail; timeout 7200 $(HANDOFF_PYTHON) scripts/seam_drc.py --row $(HANDOFF_DIR)/row4.gds \
	  --out $(HANDOFF_DIR)/seam_drc --threads $(HANDOFF_THREADS) | tee $(HANDOFF_DIR)/seam_drc.log

# The pin and row checks must fail on a moved twin and on a wire pulled across a seam
handoff-bad-inputs: $(HANDOFF_LEF) $(HANDOFF_GDS)
	@mkdir -p $(HANDOFF_DIR)
	set -o pipefail; timeout 7200 $(HANDOFF_PYTHON) tests/handoff/run_bad_inputs.py --lef $(HANDOFF_LEF) \
	  --gds $(HANDOFF_GDS) --doc doc/pin_order.rst --out $(HANDOFF_DIR)/bad | tee $(HANDOFF_DIR)/bad_inputs.log

# Judge the spare clusters and the revision ties of the database
check-spares:
	@mkdir -p $(HANDOFF_DIR)
	set -o pipefail; timeout 1800 python3 scripts/check_spares.py --odb $(VIEWS_DB) | tee $(HANDOFF_DIR)/spares.log

check-revision: $(VIEWS_DIR)/crimper_sfc.v
	@mkdir -p $(HANDOFF_DIR)
	set -o pipefail; timeout 600 python3 scripts/check_revision.py --odb $(VIEWS_DB) --verilog $< \
	  | tee $(HANDOFF_DIR)/revision.log

# Compare each SRAM in the stream with the kit's own layout
.PHONY: check-sram-cells
check-sram-cells: $(HANDOFF_GDS)
	@mkdir -p $(HANDOFF_DIR)
	set -o pipefail; timeout 600 $(HANDOFF_PYTHON) scripts/check_sram_cells.py --gds $(HANDOFF_GDS) \
	  | tee $(HANDOFF_DIR)/sram_cells.log
