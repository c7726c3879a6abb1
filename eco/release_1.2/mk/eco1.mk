# Release 1.2: metal-only functional ECO of release 1.1

ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-source

# Copy the release 1.1 sources that the revision changes and apply its patches
eco-source: $(ECO1)/design.json

$(ECO1)/design.json: $(ECO1_PATCHES) design.json scripts/eco_design.py $(RTL) $(wildcard tb/* tb/models/* model/*.py tests/gatesim/* tests/scan/* tests/unit/* tests/unit/models/* tests/model/*.py) doc/tap_registers.toml doc/interface.rst scripts/tap_map.py
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/doc $(ECO1_SRC)/tests
	cp -r rtl tb model $(ECO1_SRC)/
	cp -r tests/gatesim tests/scan tests/unit tests/model $(ECO1_SRC)/tests/
	cp doc/tap_registers.toml doc/interface.rst $(ECO1_SRC)/doc/
	for patch in $(ECO1_PATCHES); do \
	  echo "eco-source: applying $$patch"; \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	$(PYTHON) scripts/tap_map.py doc --source $(ECO1_SRC)/doc/tap_registers.toml --doc $(ECO1_SRC)/doc/interface.rst
	$(PYTHON) scripts/tap_map.py check --source $(ECO1_SRC)/doc/tap_registers.toml --doc $(ECO1_SRC)/doc/interface.rst \
	  --rtl $(ECO1_SRC)/rtl
	$(PYTHON) scripts/eco_design.py --design design.json --source $(ECO1_SRC) --output $@

# Synthesize the patched RTL with the flow's own settings, for the equivalence check
ECO1_WORK := $(ECO1)/flow
ECO1_SYNTH := $(ECO1_WORK)/results/ihp-sg13g2/prc_chip/base/1_2_yosys.v
ECO1_ORFS := $(subst RTL_DIR=$(RTL_DIR),RTL_DIR=$(ECO1_SRC)/rtl,$(subst WORK_HOME=$(WORK),WORK_HOME=$(ECO1_WORK),$(ORFS)))

.PHONY: eco-synth

eco-synth: $(ECO1_SYNTH)

$(ECO1_SYNTH): $(ECO1)/design.json $(FLOW_SDC) flow/config.mk
	rm -rf $(ECO1_WORK)
	$(ECO1_ORFS) synth

# The ECO on release 1.1's final database, written as the eco1 variant of the flow
ECO1_BASE_ODB ?= $(RESULTS)/6_final.odb
ECO1_RESULTS := $(WORK)/results/ihp-sg13g2/prc_chip/eco1
ECO1_REPORTS := $(WORK)/reports/ihp-sg13g2/prc_chip/eco1
ECO1_THREADS := 8
ECO1_OPENROAD := $(shell echo '$(OPENROAD)' | sed 's/-threads [^ ]*/-threads $(ECO1_THREADS)/')
# nets whose pins the ECO changes, as the plan counts them (plan, Release 1.2 revision)
ECO1_PLANNED_NETS := 46
ECO1_FLOW := ECO1_INPUT=$(ECO1_BASE_ODB) ECO1_DIR=$(ECO1_REPORTS) ECO1_PLANNED_NETS=$(ECO1_PLANNED_NETS) $(ROUTING_LAYERS) \
	ECO1_ANTENNA_ROUNDS=$(shell sed -n 's/^export MAX_REPAIR_ANTENNAS_ITER_DRT = //p' flow/route.mk) \
	ECO1_FILL_RULES=$(ECO1_REPORTS)/fill_routing_layers.json

.PHONY: eco1-plan eco1

# List the spares and nets of the ECO without routing
eco1-plan:
	@mkdir -p $(ECO1_REPORTS)
	$(ECO1_FLOW) ECO1_STEP=plan $(ECO1_OPENROAD) eco/functional_eco.tcl | tee $(ECO1_REPORTS)/plan.log

eco1: $(ECO1_RESULTS)/6_1_fill.odb

# Keep the flow's fill rules for the routing layers only, so that the top metals keep release 1.1's fill
$(ECO1_RESULTS)/6_1_fill.odb: $(ECO1_BASE_ODB) eco/functional_eco.tcl mk/eco1.mk
	@mkdir -p $(ECO1_REPORTS) $(ECO1_RESULTS)
	$(PYTHON) -c 'import json, sys; rules = json.load(open(sys.argv[1])); \
	  rules["layers"] = {name: layer for name, layer in rules["layers"].items() if not name.startswith("TopMetal")}; \
	  json.dump(rules, open(sys.argv[2], "w"), indent=2)' $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json $(ECO1_REPORTS)/fill_routing_layers.json
	cp eco/functional_eco.tcl $(ECO1_REPORTS)/functional_eco.tcl
	$(ECO1_FLOW) ECO1_STEP=route ECO1_OUTPUT=$@.part $(ECO1_OPENROAD) $(ECO1_REPORTS)/functional_eco.tcl | tee $(ECO1_REPORTS)/eco.log
	cp $(basename $(ECO1_BASE_ODB)).sdc $(ECO1_RESULTS)/5_route.sdc
	cp $(basename $(ECO1_BASE_ODB)).sdc $(ECO1_RESULTS)/6_1_fill.sdc
	mv $@.part $@

# Final report, netlist and GDS of the eco1 variant, then the seal ring and front-end fill
ECO1_GDS := build/gds/prc_chip_eco1.gds

.PHONY: eco1-finish eco1-gds

eco1-finish: $(ECO1_RESULTS)/6_final.gds

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_1_fill.odb
	$(ORFS_FINISH) FLOW_VARIANT=eco1 do-6_final.sdc do-6_report elapsed do-gds

eco1-gds: $(ECO1_GDS)

$(ECO1_GDS): $(ECO1_RESULTS)/6_final.gds $(SEAL_RING) flow/finish_gds.py
	$(MAKE) --no-print-directory final-gds FINAL_GDS=$@ FLOW_GDS=$< FINISH_GDS_LOG=build/gds/finish_gds_eco1.log

# Slack of every mode at both corners, before and after the ECO, with the ECO stage's extraction
ECO1_TIMING_DIR := $(ECO1_REPORTS)/timing

.PHONY: eco1-timing eco1-paths

eco1-timing: ECO_DIR = $(ECO1_TIMING_DIR)
eco1-timing:
	@mkdir -p $(ECO1_TIMING_DIR)
	$(call eco_report,release_1_1,$(ECO1_BASE_ODB))
	$(call eco_report,release_1_2,$(ECO1_RESULTS)/6_final.odb)

# Worst setup and hold of the paths that the ECO adds, on sign-off's parasitics
ECO1_SPEF_DIR ?= build/signoff/prc_chip_eco1/parasitics
ECO1_REPORT_OPENROAD := $(shell echo '$(OPENROAD)' | sed 's/-threads [^ ]*/-threads 1/')

eco1-paths:
	@mkdir -p $(ECO1_TIMING_DIR)
	status=0; \
	for corner in slow fast; do \
	  spef=$$(ls $(ECO1_SPEF_DIR)/$${corner}_*.spef) || exit 1; \
	  for mode in $(ECO_REPORT_MODES); do \
	    MODE=$$mode CORNER=$$corner ECO1_ODB=$(ECO1_RESULTS)/6_final.odb ECO1_SPEF=$$spef \
	      ECO1_REPORT=$(ECO1_TIMING_DIR)/new_paths_$${mode}_$$corner.rpt $(ECO1_REPORT_OPENROAD) eco/new_paths.tcl \
	      > $(ECO1_TIMING_DIR)/new_paths_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -h '^eco1: ' $(ECO1_TIMING_DIR)/new_paths_$${mode}_$$corner.log; \
	  done; \
	done; \
	exit $$status

# Picture of the ECO in runs/: the changed nets' wires and the used spares over release 1.1's macros
.PHONY: eco1-picture

eco1-picture:
	ECO1_ODB=$(ECO1_RESULTS)/6_final.odb ECO1_NETS=$(ECO1_REPORTS)/nets_changed.txt \
	  ECO1_SPARES=$(ECO1_REPORTS)/spares_used.csv ECO1_PICTURE_SHAPES=$(ECO1_REPORTS)/picture_shapes.txt \
	  $(ECO1_REPORT_OPENROAD) -python eco/picture_shapes.py
	$(PYTHON_EXE) eco/picture.py $(ECO1_REPORTS)/picture_shapes.txt $(ECO1_REPORTS)/eco1_changes.png
	convert $(ECO1_REPORTS)/eco1_changes.png -colors 64 PNG8:runs/route/eco1_changes.png

# The project's checks on the revision, with their own folders
ECO1_ODB := $(ECO1_RESULTS)/6_final.odb
ECO1_GATESIM := build/gatesim_eco1

.PHONY: eco1-hold-area eco1-route-layers eco1-clocks eco1-latency eco1-sram-antennas eco1-fill-timing eco1-density \
	eco1-reset-sim eco1-reset-faults eco1-scan-sim eco1-handoff

eco1-hold-area eco1-route-layers:
	$(MAKE) --no-print-directory $(patsubst eco1-%,check-%,$@) FINAL_ODB=$(ECO1_ODB) CHECKS_DIR=build/checks_eco1

eco1-clocks:
	$(MAKE) --no-print-directory check-clocks FINAL_ODB=$(ECO1_ODB) SPEF_DIR=$(ECO1_SPEF_DIR) CHECKS_DIR=build/checks_eco1

eco1-latency:
	$(MAKE) --no-print-directory check-latency CHECKS_DIR=build/checks_eco1 \
	  BENCH_LOGS=build/signoff/prc_chip_eco1/gatesim/final/run.test=workload.seed1.log

eco1-sram-antennas:
	$(MAKE) --no-print-directory sram-antennas FINAL_GDS=$(ECO1_GDS) ANTENNA_DEF=$(ECO1_RESULTS)/6_final.def \
	  ANTENNA_DIR=build/antenna_eco1

eco1-fill-timing:
	$(MAKE) --no-print-directory fill-timing FINAL_ODB=$(ECO1_ODB) FINAL_GDS=$(ECO1_GDS) FILL_TIMING_DIR=build/fill_timing_eco1

# The GDS goes by its absolute path, so that make takes it as it is and never rebuilds the ECO for it
eco1-density:
	$(MAKE) --no-print-directory density DENSITY_GDS=$(abspath $(ECO1_GDS)) DENSITY_DIR=build/gds/density_eco1

# The revision's reset bench expects its IDCODE, so the patched copy runs
eco1-reset-sim:
	@mkdir -p $(ECO1_GATESIM)
	$(PYTHON) $(ECO1_SRC)/tests/gatesim/run_reset.py --netlist $(ECO1_RESULTS)/6_final.v --build $(ECO1_GATESIM)/reset \
	  | tee $(ECO1_GATESIM)/reset.log

# The closed copy without its reset must fail the reset simulation on the FLAT_FAULT registers alone
eco1-reset-faults:
	@mkdir -p $(ECO1_GATESIM)/faults
	! $(PYTHON) $(ECO1_SRC)/tests/gatesim/run_reset.py --netlist $(ECO1_RESULTS)/6_final.v \
	  --case tests/cases/unreset_flat_fault.edit --build $(ECO1_GATESIM)/faults/unreset_flat_fault \
	  | tee $(ECO1_GATESIM)/faults/unreset_flat_fault.log
	grep -q '^run_reset: reset: cycle [0-9]*: FLAT_FAULT stage, active and closed copies read 00x' \
	  $(ECO1_GATESIM)/faults/unreset_flat_fault.log
	grep -q '^run_reset: reset: FAILED' $(ECO1_GATESIM)/faults/unreset_flat_fault.log
	@echo "eco1-reset-faults: the unreset FLAT_FAULT register was caught"

eco1-scan-sim:
	$(MAKE) --no-print-directory scan-sim GATESIM=$(ECO1_GATESIM) GATESIM_NETLIST=$(ECO1_RESULTS)/6_final.v \
	  GATESIM_CHAINS=$(RESULTS)/scan

# Hand-off views of the revision, with the spares that are left and its TAP map
eco1-handoff:
	$(MAKE) --no-print-directory handoff HANDOFF=build/handoff_eco1 FINAL_ODB=$(ECO1_ODB) FINAL_GDS=$(ECO1_GDS) \
	  FINAL_SCAN=$(RESULTS)/scan HANDOFF_SPARES_SCRIPT=eco/spares_left.tcl \
	  HANDOFF_TAP_SOURCE=$(ECO1_SRC)/doc/tap_registers.toml HANDOFF_TAP_DOC=$(ECO1_SRC)/doc/interface.rst \
	  HANDOFF_TAP_RTL=$(ECO1_SRC)/rtl

# Release 1.2 bench runs and unit benches on the patched RTL, mutants of the patch's lines and their coverage
ECO1_TB := build/eco1_tb

.PHONY: eco-tests eco-unit eco-model eco-mutants eco-coverage

eco-tests: $(ECO1)/design.json
	$(PYTHON) scripts/eco_bench.py run --source $(ECO1_SRC) --build $(ECO1_TB)/tests

eco-unit: $(ECO1)/design.json
	$(PYTHON) scripts/eco_bench.py unit --source $(ECO1_SRC) --build $(ECO1_TB)/unit

# The model tests import the patched model beside them
eco-model: $(ECO1)/design.json
	cd $(ECO1_SRC) && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest tests/model -q -p no:cacheprovider

eco-mutants: $(ECO1)/design.json
	$(PYTHON) scripts/eco_bench.py mutants --source $(ECO1_SRC) --build $(ECO1_TB)/mutants

eco-coverage: $(ECO1)/design.json
	$(PYTHON) scripts/eco_bench.py coverage --source $(ECO1_SRC) --build $(ECO1_TB)/coverage --patch eco/rtl.patch
