# ECO on the routed database

include flow/eco.mk

# The ECO writes 6_1_fill.odb of the flow variant first, which the final report of the finish reads in
# place of the flow's own fill step. Its GDS fill is then extracted and a last round repairs against it
# (mk/fill_eco.mk), which gives the 6_1_fill.odb of the base variant. On another build, name its routed
# database (with its .sdc beside it), the output and a work folder:
#   make eco ECO_INPUT=COPY/5_route.odb ECO_OUTPUT=COPY/6_1_fill.odb ECO_DIR=COPY/eco
ECO_INPUT ?= $(RESULTS)/5_route.odb
ECO_OUTPUT ?= $(FIRST)/6_1_fill.odb
ECO_DIR ?= $(REPORTS)/eco
ECO_THREADS ?= 4
ECO_OPENROAD := $(shell echo '$(OPENROAD)' | sed 's/-threads [^ ]*/-threads $(ECO_THREADS)/')
# Reports run one thread each, four at a time.
ECO_REPORT_OPENROAD := $(shell echo '$(OPENROAD)' | sed 's/-threads [^ ]*/-threads 1/')

# the flow's setup margin, routing layers, fill and antenna settings
ECO_FLOW := ECO_DIR=$(ECO_DIR) ECO_ROUTED_ODB=$(ECO_INPUT) $(ROUTING_LAYERS) \
	ECO_SETUP_MARGIN=$(shell sed -n 's/^export SETUP_SLACK_MARGIN = //p' flow/cts.mk) \
	ECO_ANTENNA_ROUNDS=$(shell sed -n 's/^export MAX_REPAIR_ANTENNAS_ITER_DRT = //p' flow/route.mk) \
	ECO_FILL_CELLS="$(shell sed -n 's/^export FILL_CELLS = //p' flow/route.mk)" \
	ECO_METAL_FILL=$(shell sed -n 's/^export USE_FILL = //p' flow/route.mk) \
	ECO_FILL_CONFIG=$(FLOW_HOME)/platforms/ihp-sg13g2/fill.json
ECO_LOG := grep --line-buffered -E '^eco: |ERROR|^Error'

.PHONY: eco eco-power eco-fill-round

eco: $(ECO_OUTPUT)

# Power recovery alone, on a copy whose ECO_DIR holds result.odb and the extraction and report named
# by ECO_CLOSED (after or final)
ECO_CLOSED ?= final
eco-power:
	$(call eco_power,$(ECO_CLOSED))

# Extract a database, then time every mode at both corners, four sessions at a time.
# $(1) label, $(2) database
define eco_report
	echo "eco: extracting $(2)"; \
	$(ECO_FLOW) ECO_STEP=extract ECO_ODB=$(2) ECO_SPEF_STEM=$(ECO_DIR)/$(1) $(ECO_OPENROAD) flow/eco.tcl \
	  | tee $(ECO_DIR)/$(1)_extract.log | $(ECO_LOG); \
	for corner in slow fast; do \
	  jobs=""; \
	  for mode in $(ECO_REPORT_MODES); do \
	    $(ECO_FLOW) ECO_STEP=report ECO_LABEL=$(1) ECO_ODB=$(2) MODE=$$mode CORNER=$$corner \
	      ECO_SPEF=$(ECO_DIR)/$(1)_$$corner.spef ECO_REPORT=$(ECO_DIR)/$(1)_$${mode}_$$corner.rpt \
	      $(ECO_REPORT_OPENROAD) flow/eco.tcl > $(ECO_DIR)/$(1)_$${mode}_$$corner.log & \
	    jobs="$$jobs $$!"; \
	  done; \
	  for job in $$jobs; do wait $$job; done; \
	done; \
	for corner in slow fast; do for mode in $(ECO_REPORT_MODES); do \
	  grep -h '^eco: $(1) ' $(ECO_DIR)/$(1)_$${mode}_$$corner.log; \
	done; done | tee $(ECO_DIR)/$(1).txt
endef

# Repair each mode in turn on the database of the one before, then route what changed.
# $(1) setup or hold, $(2) database, $(3) modes as MODE/CORNER, $(4) SPEF stem
define eco_round
	input=$(2); \
	for item in $(3); do \
	  mode=$${item%/*}; corner=$${item#*/}; \
	  $(ECO_FLOW) ECO_STEP=repair ECO_REPAIR=$(1) MODE=$$mode CORNER=$$corner ECO_ODB=$$input \
	    ECO_SPEF=$(4)_$$corner.spef ECO_OUTPUT=$(ECO_DIR)/$(1)_$${mode}_$$corner.odb $(ECO_OPENROAD) flow/eco.tcl \
	    | tee $(ECO_DIR)/$(1)_$${mode}_$$corner.log | $(ECO_LOG); \
	  input=$(ECO_DIR)/$(1)_$${mode}_$$corner.odb; \
	done; \
	$(ECO_FLOW) ECO_STEP=route ECO_ODB=$$input ECO_OUTPUT=$(ECO_DIR)/$(1).odb $(ECO_OPENROAD) flow/eco.tcl \
	  | tee $(ECO_DIR)/$(1)_route.log | $(ECO_LOG); \
	rm -f $(ECO_DIR)/$(1)_*.odb
endef

# Recover power on result.odb, the closed database, whose extraction and report carry label $(1).
# Each mode writes the slack through every cell, the functional mode downsizes the cells that no mode
# needs, and every mode is timed again on the routed result. Where the check fails, result.odb stays
# as it was and goes on to the fill. The report after recovery carries its own label, because the
# repair round already writes power_func_slow.log.
define eco_power
	echo "eco: power recovery on $(ECO_DIR)/result.odb"; \
	for corner in slow fast; do \
	  jobs=""; \
	  for mode in $(ECO_REPORT_MODES); do \
	    $(ECO_FLOW) ECO_STEP=slacks ECO_ODB=$(ECO_DIR)/result.odb MODE=$$mode CORNER=$$corner \
	      ECO_SPEF=$(ECO_DIR)/$(1)_$$corner.spef ECO_SLACKS=$(ECO_DIR)/slacks_$${mode}_$$corner.txt \
	      $(ECO_REPORT_OPENROAD) flow/eco.tcl > $(ECO_DIR)/slacks_$${mode}_$$corner.log & \
	    jobs="$$jobs $$!"; \
	  done; \
	  for job in $$jobs; do wait $$job; done; \
	done; \
	grep -h '^eco: .* cells, ' $(ECO_DIR)/slacks_*.log; \
	$(call eco_round,power,$(ECO_DIR)/result.odb,func/slow,$(ECO_DIR)/$(1)); \
	$(call eco_report,recovered,$(ECO_DIR)/power.odb); \
	if $(ECO_FLOW) ECO_STEP=compare ECO_ODB=$(ECO_DIR)/power.odb ECO_BEFORE=$(ECO_DIR)/$(1).txt \
	    ECO_AFTER=$(ECO_DIR)/recovered.txt $(ECO_REPORT_OPENROAD) flow/eco.tcl | tee $(ECO_DIR)/power_check.log | $(ECO_LOG); then \
	  mv $(ECO_DIR)/power.odb $(ECO_DIR)/result.odb; \
	  echo "eco: power recovery kept"; \
	else \
	  mv $(ECO_DIR)/power.odb $(ECO_DIR)/power_rejected.odb; \
	  echo "eco: power recovery failed its check, the database from before it goes on"; \
	fi
endef

# Setup and the electrical limits at the slow corner first. A second round follows wherever a mode
# misses setup or hold, or a core pin its slew or capacitance limit, on the extracted result, at the
# corner where it misses. Power recovery follows, and the metal fill goes in last.
$(ECO_OUTPUT): $(ECO_INPUT) flow/eco.tcl flow/recover_power.tcl flow/eco.mk mk/eco.mk $(MODE_SDC)
	@mkdir -p $(ECO_DIR) $(@D)
	date +%s > $(ECO_DIR)/started
	$(call eco_report,before,$(ECO_INPUT))
	$(call eco_round,setup,$(ECO_INPUT),$(ECO_MODES:%=%/slow),$(ECO_DIR)/before)
	$(call eco_report,after,$(ECO_DIR)/setup.odb)
	failing=$$($(call eco_misses,$(ECO_DIR)/after.txt)); \
	if [ -z "$$failing" ]; then \
	  echo "eco: setup, hold and the core's slew and capacitance limits met in every mode at both corners"; \
	  mv $(ECO_DIR)/setup.odb $(ECO_DIR)/result.odb; \
	  closed=after; \
	else \
	  echo "eco: second round in" $$failing; \
	  $(call eco_round,hold,$(ECO_DIR)/setup.odb,$$failing,$(ECO_DIR)/after); \
	  $(call eco_report,final,$(ECO_DIR)/hold.odb); \
	  mv $(ECO_DIR)/hold.odb $(ECO_DIR)/result.odb; \
	  closed=final; \
	fi; \
	$(call eco_power,$${closed})
	$(ECO_FLOW) ECO_STEP=fill ECO_ODB=$(ECO_DIR)/result.odb ECO_OUTPUT=$@ $(ECO_OPENROAD) flow/eco.tcl \
	  | tee $(ECO_DIR)/fill.log | $(ECO_LOG)
	rm -f $(ECO_DIR)/result.odb
	cp $(basename $(ECO_INPUT)).sdc $(basename $@).sdc
	grep -h '^eco: .*\(since\|added\|router\|antenna\)' $(ECO_DIR)/*_route.log
	echo "eco: done after $$(( $$(date +%s) - $$(cat $(ECO_DIR)/started) )) s"

# Fail where a report of eco_report misses setup or hold, or a core pin its slew or capacitance limit
# $(1) the report's one-line summaries
define eco_misses
awk '$$6 ~ /^-/ || $$10 ~ /^-/ || $$(NF-3) > 0 || $$NF > 0 { print $$3 "/" $$4 }' $(1)
endef

# The round against the extracted GDS fill (mk/fill_eco.mk)
# ECO_INPUT is the first pass's final database without its dbFill, FILL_SPEF_STEM the extraction of
# that database with the GDS fill, and FILL_ITEMS the modes that it fails, as MODE/CORNER. The round
# repairs each of them against that extraction, routes what changed, and stops where the result,
# extracted as the ECO extracts, misses setup, hold or a core limit in any mode at either corner. The
# metal fill goes in last, as in the first pass, and the result is FILL_OUTPUT.
FILL_ITEMS ?=
FILL_SPEF_STEM ?=
FILL_OUTPUT ?=
eco-fill-round:
	test -n "$(FILL_ITEMS)" && test -n "$(FILL_OUTPUT)" && test -f $(FILL_SPEF_STEM)_slow.spef && test -f $(FILL_SPEF_STEM)_fast.spef
	@mkdir -p $(ECO_DIR) $(dir $(FILL_OUTPUT))
	$(call eco_round,fill,$(ECO_INPUT),$(FILL_ITEMS),$(FILL_SPEF_STEM))
	$(call eco_report,fixed,$(ECO_DIR)/fill.odb)
	test $$(wc -l < $(ECO_DIR)/fixed.txt) -eq $$(( $(words $(ECO_REPORT_MODES)) * 2 ))
	misses=$$($(call eco_misses,$(ECO_DIR)/fixed.txt)); \
	if [ -n "$$misses" ]; then echo "eco: FAIL the round against the fill leaves misses in" $$misses; exit 1; fi
	$(ECO_FLOW) ECO_STEP=fill ECO_ODB=$(ECO_DIR)/fill.odb ECO_OUTPUT=$(FILL_OUTPUT) $(ECO_OPENROAD) flow/eco.tcl \
	  | tee $(ECO_DIR)/metal_fill.log | $(ECO_LOG)
	grep -h '^eco: .*\(since\|added\|router\|antenna\)' $(ECO_DIR)/fill_route.log
