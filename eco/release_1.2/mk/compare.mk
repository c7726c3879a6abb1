# Layers below Metal1 of two finished GDS files

BASE_GDS ?= build/gds/prc_chip.gds
REVISION_GDS ?= build/gds/prc_chip_eco1.gds
COMPARE_DIR ?= build/compare
COMPARE_THREADS ?= 4

.PHONY: compare-base-layers check-faults-base-layers

# The GDS files are not prerequisites, so that make never rebuilds the release for them. The script
# fails on a missing file.
compare-base-layers:
	@mkdir -p $(COMPARE_DIR)
	$(PYTHON_EXE) scripts/compare_base_layers.py $(BASE_GDS) $(REVISION_GDS) prc_chip --threads $(COMPARE_THREADS) \
	  | tee $(COMPARE_DIR)/base_layers.log

# The copy with one moved inverter must fail on its front-end layers and on its placement, so the run is
# matched against those lines as well as its exit status.
check-faults-base-layers:
	@mkdir -p $(COMPARE_DIR)/faults
	@echo "check-faults-base-layers: base layer comparison with one inverter moved by 2 um"
	$(PYTHON_EXE) tests/cases/move_one_cell.py $(BASE_GDS) $(COMPARE_DIR)/faults/one_moved_cell.gds --shift 2 \
	  | tee $(COMPARE_DIR)/faults/one_moved_cell.log
	! $(PYTHON_EXE) scripts/compare_base_layers.py $(BASE_GDS) $(COMPARE_DIR)/faults/one_moved_cell.gds prc_chip \
	  --threads $(COMPARE_THREADS) | tee $(COMPARE_DIR)/faults/base_layers.log
	grep '^FAIL 1/0 Activ.drawing: XOR of' $(COMPARE_DIR)/faults/base_layers.log
	grep '^FAIL placements: 1 in base only, 1 in revision only$$' $(COMPARE_DIR)/faults/base_layers.log
	grep '^FAIL base layers differ' $(COMPARE_DIR)/faults/base_layers.log
	rm $(COMPARE_DIR)/faults/one_moved_cell.gds
	@echo "check-faults-base-layers: the moved cell was caught"
