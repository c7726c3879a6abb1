# ECO round against the metal fill of the finished GDS

# The ECO stage repairs with every capacitance scaled by ECO_FILL_FACTOR in place of the fill, and
# sign-off extracts without it. The factor is one figure for every net, and the fill of the finished
# GDS adds more to some: on D23 it took 0.388 ns from the memory BIST's compare path, whose buffers
# drive long nets with slews over 1 ns, where the factor had taken 0.335 ns, and left the path at
# -0.046 ns at the slow corner. So the ECO's result goes through the finish to a first GDS (the flow
# variant first), whose fill is extracted as make fill-timing extracts it, and one more round repairs
# the modes that fail with it against that extraction, at the corner where they fail. Its result is the
# database that the finish of the base variant takes. Where the first pass fails nothing, its database
# goes on unchanged.
FIRST_GDS := build/gds/first/prc_chip.gds
FILL_ECO_DIR ?= $(REPORTS)/fill_eco
FILL_ECO_TIMING := $(FILL_ECO_DIR)/timing

.PHONY: first-gds check-fill-eco-faults

first-gds: $(FIRST_GDS)

# The first pass's final report and GDS, as the finish of the base variant makes them
$(FIRST)/6_final.gds: $(FIRST)/6_1_fill.odb
	cp $(RESULTS)/5_route.sdc $(FIRST)/5_route.sdc
	$(ORFS_FINISH) FLOW_VARIANT=first do-6_final.sdc do-6_report do-gds

$(FIRST_GDS): $(FIRST)/6_final.gds build/gds/sealring.gds flow/finish_gds.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/finish_gds.py --input $< --seal build/gds/sealring.gds --output $@.part --threads 4 \
	  | tee $(@D)/finish_gds.log
	mv $@.part $@

# Extract the first GDS's fill, then repair the modes that fail with it
# make fill-timing fails where the first pass misses, which is what this round is for, so its verdict
# is read from its figures: each mode at each corner must have its line without and with the fill.
$(RESULTS)/6_1_fill.odb: $(FIRST_GDS) $(FIRST)/6_final.odb mk/fill_eco.mk mk/eco.mk flow/eco.tcl flow/eco.mk \
		mk/fill_timing.mk scripts/fill_shapes.py scripts/fill_database.tcl scripts/fill_timing.py
	rm -rf $(FILL_ECO_DIR)
	mkdir -p $(FILL_ECO_DIR)
	date +%s > $(FILL_ECO_DIR)/started
	$(MAKE) --no-print-directory fill-timing FINAL_ODB=$(FIRST)/6_final.odb FINAL_GDS=$(FIRST_GDS) \
	  FILL_TIMING_DIR=$(FILL_ECO_TIMING) FILL_KEEP=1 > $(FILL_ECO_DIR)/fill_timing.log 2>&1 \
	  || echo "fill-eco: the first pass fails make fill-timing"
	grep -h '^fill_timing: \|^func\|^shift\|^capture\|^mbist' $(FILL_ECO_DIR)/fill_timing.log
	for label in bare filled; do \
	  count=$$(cat $(FILL_ECO_TIMING)/$${label}_*.log | grep -c "^eco: $$label "); \
	  if [ $$count -ne $$(( $(words $(ECO_REPORT_MODES)) * 2 )) ]; then \
	    echo "fill-eco: FAIL $$count figure lines for $$label, not one for each mode at each corner"; exit 1; \
	  fi; \
	done
	test -f $(FILL_ECO_TIMING)/bare.odb
	for mode in $(ECO_REPORT_MODES); do for corner in slow fast; do \
	  grep -h '^eco: filled ' $(FILL_ECO_TIMING)/filled_$${mode}_$$corner.log; \
	done; done > $(FILL_ECO_DIR)/filled.txt
	failing=$$($(call eco_misses,$(FILL_ECO_DIR)/filled.txt) | tr '\n' ' '); \
	if [ -z "$$failing" ]; then \
	  echo "fill-eco: the first pass meets every mode at both corners with the fill, and goes on unchanged"; \
	  cp $(FIRST)/6_1_fill.odb $@; \
	else \
	  echo "fill-eco: round against the fill in" $$failing; \
	  $(MAKE) --no-print-directory eco-fill-round ECO_INPUT=$(FILL_ECO_TIMING)/bare.odb ECO_DIR=$(FILL_ECO_DIR) \
	    FILL_OUTPUT=$@ FILL_ITEMS="$$failing" FILL_SPEF_STEM=$(FILL_ECO_TIMING)/filled; \
	fi
	cp $(FIRST)/6_1_fill.sdc $(basename $@).sdc
	rm -f $(FILL_ECO_TIMING)/bare.odb $(FILL_ECO_TIMING)/filled.odb
	echo "fill-eco: done after $$(( $$(date +%s) - $$(cat $(FILL_ECO_DIR)/started) )) s"

# The round's own check must stop on a report that misses setup, hold or a core limit.
check-fill-eco-faults:
	@echo "check-fill-eco-faults: the misses of a report with a negative setup, a negative hold and a core capacitance miss"
	test "$$($(call eco_misses,tests/cases/fill_eco_misses.txt) | tr '\n' ' ')" = "func/slow mbist/slow shift/fast "
	@echo "check-fill-eco-faults: every miss was found"
