# Seal ring, fill and the finished GDS

GDS_DIR := build/gds
FINAL_GDS ?= $(GDS_DIR)/prc_chip.gds
SEAL_RING := $(GDS_DIR)/sealring.gds
DIE_SIDE := $(shell echo "$$(sed -n 's/^CORE_SIDE ?= //p' flow/config.mk) + 2 * $$(sed -n 's/^CORE_OFFSET = //p' flow/config.mk)" | bc)
DENSITY_GDS ?= $(FINAL_GDS)
DENSITY_DIR ?= $(GDS_DIR)/density
DENSITY_THREADS ?= 4
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
FLOW_GDS ?= $(RESULTS)/6_final.gds

.PHONY: sealring final-gds density check-gds-faults

# seal ring over the whole die
sealring: $(SEAL_RING)

$(SEAL_RING): flow/sealring.sh flow/config.mk
	@mkdir -p $(@D)
	flow/sealring.sh $(DIE_SIDE) $@

# seal ring, front-end fill and metal top-ups on the flow's GDS
final-gds: $(FINAL_GDS)

FINISH_GDS_LOG ?= $(GDS_DIR)/finish_gds.log

$(FINAL_GDS): $(FLOW_GDS) $(SEAL_RING) flow/finish_gds.py
	$(PYTHON_EXE) flow/finish_gds.py --input $(FLOW_GDS) --seal $(SEAL_RING) --output $@.part --threads 4 \
	  | tee $(FINISH_GDS_LOG)
	mv $@.part $@

# the kit's density rules, which must all be met
density: $(DENSITY_GDS)
	rm -rf $(DENSITY_DIR)
	mkdir -p $(DENSITY_DIR)
	python3 $(KIT_DRC)/run_drc.py --path=$(abspath $(DENSITY_GDS)) --topcell=prc_chip --density_only --density_thr=$(DENSITY_THREADS) \
	  --run_dir=$(abspath $(DENSITY_DIR)) 2>&1 | tee $(DENSITY_DIR)/run.log
	grep -A1 "Area  *=" $(DENSITY_DIR)/run.log | grep -o "[A-Za-z0-9]* *Density.*"
	grep -q "DRC Check Passed" $(DENSITY_DIR)/run.log

# Each damaged layout must stop the step that guards against it.
GDS_FAULTS := $(GDS_DIR)/faults

check-gds-faults: $(SEAL_RING) $(FINAL_GDS)
	@mkdir -p $(GDS_FAULTS)
	@echo "check-gds-faults: finishing a GDS that has no seal ring"
	! $(PYTHON_EXE) flow/finish_gds.py --input $(FLOW_GDS) --output $(GDS_FAULTS)/no_seal.gds | tee $(GDS_FAULTS)/no_seal.log
	grep -q "FAIL: .* has no seal ring" $(GDS_FAULTS)/no_seal.log
	@echo "check-gds-faults: finishing a GDS that has lost its die outline"
	$(PYTHON_EXE) tests/cases/strip_layers.py $(FLOW_GDS) $(GDS_FAULTS)/no_outline.gds 189/4
	! $(PYTHON_EXE) flow/finish_gds.py --input $(GDS_FAULTS)/no_outline.gds --seal $(SEAL_RING) --output $(GDS_FAULTS)/no_outline_finished.gds \
	  | tee $(GDS_FAULTS)/no_outline.log
	grep -q "FAIL: .* has no die outline" $(GDS_FAULTS)/no_outline.log
	@echo "check-gds-faults: density of the finished GDS without its Activ, GatPoly and Metal2 fill"
	$(PYTHON_EXE) tests/cases/strip_layers.py $(FINAL_GDS) $(GDS_FAULTS)/no_fill.gds 1/22 5/22 10/22
	! $(MAKE) --no-print-directory density DENSITY_GDS=$(GDS_FAULTS)/no_fill.gds DENSITY_DIR=$(GDS_FAULTS)/density
	grep -q "Violated rules are.*AFil.g" $(GDS_FAULTS)/density/run.log
	grep -q "Violated rules are.*M2.j" $(GDS_FAULTS)/density/run.log
	@echo "check-gds-faults: every damaged layout was caught"
