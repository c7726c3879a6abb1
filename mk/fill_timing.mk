# Timing with the metal fill of the finished GDS

# Sign-off extracts the routed database, whose dbFill shapes the extraction leaves out, and the
# finished GDS holds more fill than the database. This target extracts the database without any fill
# and with every fill rectangle of the GDS, and times every mode at both corners on each. On another
# build, name its files and a folder:
#   make fill-timing FINAL_ODB=COPY/6_final.odb FINAL_GDS=COPY/prc_chip.gds FILL_TIMING_DIR=COPY/fill_timing
FINAL_ODB ?= $(RESULTS)/6_final.odb
FILL_TIMING_DIR ?= build/fill_timing
FILL_LAYER_MAP ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
FILL_LAYERS ?= Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1,TopMetal2
FILL_NET ?= VSS
FILL_THREADS ?= 4
FILL_OPENROAD := $(shell echo '$(OPENROAD)' | sed 's/-threads [^ ]*/-threads $(FILL_THREADS)/')
FILL_REPORT_OPENROAD := $(shell echo '$(OPENROAD)' | sed 's/-threads [^ ]*/-threads 1/')
FILL_MODES = $(ECO_REPORT_MODES)
# Set FILL_KEEP to keep the databases without and with the fill, which the ECO round against the fill reads.
FILL_KEEP ?=

.PHONY: fill-timing check-fill-faults

fill-timing:
	@mkdir -p $(FILL_TIMING_DIR)
	date +%s > $(FILL_TIMING_DIR)/started
	ls -l $(FINAL_ODB) $(FINAL_GDS) $(FILL_LAYER_MAP)

# List the fill of the finished GDS
	$(PYTHON_EXE) scripts/fill_shapes.py --gds $(FINAL_GDS) --layer-map $(FILL_LAYER_MAP) --layers $(FILL_LAYERS) \
	  --output $(FILL_TIMING_DIR)/fill_shapes.txt | tee $(FILL_TIMING_DIR)/fill_shapes.log

# Write the database without fill and with the GDS fill
	FILL_INPUT_ODB=$(FINAL_ODB) FILL_SHAPES=$(FILL_TIMING_DIR)/fill_shapes.txt FILL_NET=$(FILL_NET) \
	  FILL_BARE_ODB=$(FILL_TIMING_DIR)/bare.odb FILL_FILLED_ODB=$(FILL_TIMING_DIR)/filled.odb \
	  $(FILL_OPENROAD) scripts/fill_database.tcl | tee $(FILL_TIMING_DIR)/fill_database.log

# Extract the database as it is, without fill and with fill
# The ECO stage's fill factor stands in for the fill, which is extracted here itself.
	for label in final bare filled; do \
	  odb=$(FILL_TIMING_DIR)/$$label.odb; \
	  if [ $$label = final ]; then odb=$(FINAL_ODB); fi; \
	  ECO_STEP=extract ECO_FILL_FACTOR=1 ECO_ODB=$$odb ECO_SPEF_STEM=$(FILL_TIMING_DIR)/$$label $(FILL_OPENROAD) flow/eco.tcl \
	    | tee $(FILL_TIMING_DIR)/$${label}_extract.log | grep -E '^eco: |ERROR'; \
	done

# Time every mode at both corners, four sessions at a time
	for label in bare filled; do \
	  for corner in slow fast; do \
	    jobs=""; \
	    for mode in $(FILL_MODES); do \
	      ECO_STEP=report ECO_LABEL=$$label ECO_ODB=$(FILL_TIMING_DIR)/$$label.odb MODE=$$mode CORNER=$$corner \
	        ECO_SPEF=$(FILL_TIMING_DIR)/$${label}_$$corner.spef ECO_REPORT=$(FILL_TIMING_DIR)/$${label}_$${mode}_$$corner.rpt \
	        $(FILL_REPORT_OPENROAD) flow/eco.tcl > $(FILL_TIMING_DIR)/$${label}_$${mode}_$$corner.log 2>&1 & \
	      jobs="$$jobs $$!"; \
	    done; \
	    for job in $$jobs; do wait $$job || echo "fill-timing: a $$label report at the $$corner corner stopped"; done; \
	    grep -h '^eco: ' $(FILL_TIMING_DIR)/$${label}_*_$$corner.log | grep -v ' report on ' || true; \
	  done; \
	done

# Compare the extractions and the slack
	$(PYTHON) scripts/fill_timing.py --dir $(FILL_TIMING_DIR) --modes '$(FILL_MODES)' \
	  | tee $(FILL_TIMING_DIR)/fill_timing.txt
	if [ -z "$(FILL_KEEP)" ]; then rm -f $(FILL_TIMING_DIR)/bare.odb $(FILL_TIMING_DIR)/filled.odb; fi
	echo "fill-timing: done after $$(( $$(date +%s) - $$(cat $(FILL_TIMING_DIR)/started) )) s"

# A layer map whose fill rows find no shape must stop the run, not report an unchanged slack.
check-fill-faults:
	@mkdir -p $(FILL_TIMING_DIR)/faults
	@echo "check-fill-faults: fill timing with a layer map that puts the fill on the no-fill datatype"
	! $(MAKE) --no-print-directory fill-timing FILL_LAYER_MAP=tests/cases/fill_on_nofill.map \
	  FILL_TIMING_DIR=$(FILL_TIMING_DIR)/faults/nofill_map | tee $(FILL_TIMING_DIR)/faults/nofill_map.log
	grep -q "fill_shapes: FAIL: Metal1 has no fill on 8/23" $(FILL_TIMING_DIR)/faults/nofill_map.log
	@echo "check-fill-faults: every damaged input was caught"
