# Portolan-PRC build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

WORK := build/flow
RESULTS := $(WORK)/results/ihp-sg13g2/prc_chip/base
REPORTS := $(WORK)/reports/ihp-sg13g2/prc_chip/base
# The ECO's first pass goes through the finish in a flow variant of its own (mk/fill_eco.mk).
FIRST := $(WORK)/results/ihp-sg13g2/prc_chip/first
PLACED := $(RESULTS)/3_place.odb
RTL_DIR ?= rtl
ORFS_VARS ?=
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK) \
	RTL_DIR=$(RTL_DIR) NUM_CORES=8 $(ORFS_VARS)
# The stages after placement read their own settings on top of the placement's.
ORFS_LATE := $(subst flow/config.mk,flow/route.mk,$(ORFS))
ORFS_FINISH := $(subst flow/config.mk,flow/finish.mk,$(ORFS))
OPENROAD := openroad -threads 8 -no_splash -exit
PYTHON := python3
PYTHON_EXE ?= python3
HOLD_MARGIN := $(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' flow/cts.mk)

ROUTING_LAYERS := $(shell sed -n 's/^export \(M[AI][XN]_ROUTING_LAYER\) = \(.*\)/\1=\2/p' flow/config.mk)
RTL := $(wildcard $(RTL_DIR)/*.sv)
FLOW_SDC := constraints/flow.sdc constraints/prc_functional.sdc constraints/prc_common.sdc constraints/prc_crossings.sdc
MODE_SDC := $(wildcard constraints/*.sdc)
FLOORPLAN_TCL := flow/pad_ring.tcl flow/make_tracks.tcl flow/fastroute.tcl flow/scan_replace.tcl \
	flow/macro_place.tcl flow/check_macros.tcl flow/regions.tcl flow/tapcell.tcl flow/pdn.tcl flow/check_grid.tcl

.PHONY: all synth floorplan place cts grt route finish signoff picture power-without-votes ir-bound check-floorplan check-faults early clean-flow test FORCE

# A stage is redone when the content of its inputs changes: each stamp is rewritten only when the hash
# of the files behind it differs from the one it holds.
STAMPS := build/stamps
define stamp
	@mkdir -p $(@D)
	@cat $(filter-out FORCE,$^) /dev/null | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

all: place check-floorplan

# synthesis
synth: $(RESULTS)/1_synth.odb
	$(PYTHON) flow/floorplan.py --synth-report $(REPORTS)/synth_stat.txt --core-side $(shell sed -n 's/^CORE_SIDE ?= //p' flow/config.mk)

$(STAMPS)/synth.sha: $(RTL) $(FLOW_SDC) flow/config.mk FORCE
	$(stamp)

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sha
	rm -f $(RESULTS)/1_*
	$(ORFS) synth

# floorplan, pads, macros, scan flops and power grid
floorplan: $(RESULTS)/2_floorplan.odb

$(STAMPS)/floorplan.sha: $(FLOORPLAN_TCL) flow/config.mk FORCE
	$(stamp)

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha
	rm -f $(RESULTS)/2_*
	$(ORFS) floorplan

# global placement, repair and legal placement, then the checks and reports that judge it
place: $(REPORTS)/placed_timing.rpt

$(STAMPS)/place.sha: flow/config.mk flow/release_regions.tcl flow/post_global_place.tcl flow/spares.tcl flow/spare_sites.tcl \
	$(wildcard flow/scan/*) FORCE
	$(stamp)

$(PLACED): $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sha
	rm -f $(RESULTS)/3_*
	$(ORFS) place

$(STAMPS)/report.sha: $(MODE_SDC) flow/check_constraints.tcl flow/report_placement.tcl flow/triage.py flow/picture.py FORCE
	$(stamp)

$(REPORTS)/placed_timing.rpt: $(PLACED) $(STAMPS)/report.sha
	for mode in func shift capture mbist; do \
	  MODE=$$mode PLACED_ODB=$(PLACED) $(OPENROAD) flow/check_constraints.tcl | tee $(REPORTS)/check_constraints_$$mode.log; \
	done
	rm -f $(REPORTS)/placed_congestion.rpt
	PLACED_ODB=$(PLACED) REPORT_DIR=$(REPORTS) $(ROUTING_LAYERS) $(OPENROAD) flow/report_placement.tcl | tee $(REPORTS)/report_placement.log
	test -f $(REPORTS)/placed_congestion.rpt || grep -Eq '^Total +[0-9]+ +[0-9]+ +[0-9.]+% +0 / +0 / +0$$' $(REPORTS)/report_placement.log
	$(PYTHON) flow/triage.py $(REPORTS)/placed_paths.txt | tee $(REPORTS)/triage.txt
	$(PYTHON_EXE) flow/picture.py $(REPORTS)/placed_instances.txt $(REPORTS)/placed.png
	mv $(REPORTS)/placed_timing.tmp $@
	cat $@

# clock trees with setup and hold repair in the functional mode
cts: $(RESULTS)/4_cts.odb

$(STAMPS)/cts.sha: flow/config.mk flow/cts.mk flow/cts_channels.tcl flow/cts_gates.tcl flow/clock_channels.tcl \
	flow/cts_repair.tcl $(FLOW_SDC) FORCE
	$(stamp)

$(RESULTS)/4_1_cts.odb: $(PLACED) $(STAMPS)/cts.sha
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS_LATE) do-4_1_cts

# hold repair in each test mode on the built tree, shift first
$(STAMPS)/mode_hold.sha: flow/mode_hold.tcl $(MODE_SDC) FORCE
	$(stamp)

$(RESULTS)/4_cts.odb: $(RESULTS)/4_1_cts.odb $(STAMPS)/mode_hold.sha
	input=$(RESULTS)/4_1_cts.odb; \
	for mode in shift capture mbist; do \
	  MODE=$$mode INPUT_ODB=$$input OUTPUT_ODB=$(RESULTS)/4_2_hold_$$mode.odb HOLD_SLACK_MARGIN=$(HOLD_MARGIN) \
	    $(OPENROAD) flow/mode_hold.tcl | tee $(REPORTS)/4_2_hold_$$mode.log; \
	  input=$(RESULTS)/4_2_hold_$$mode.odb; \
	done; \
	cp $$input $@

# global and detailed routing, fill cells, metal fill and the flow's GDS
grt: $(RESULTS)/5_1_grt.odb

route: $(RESULTS)/5_route.odb

$(STAMPS)/route.sha: flow/config.mk flow/cts.mk flow/route.mk $(wildcard flow/*route*.tcl) FORCE
	$(stamp)

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.sha
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS_LATE) do-5_1_grt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS_LATE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

finish: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/6_1_fill.odb
	$(ORFS_FINISH) do-6_final.sdc do-6_report elapsed do-gds

# floorplan and scan targets on the placed design
check-floorplan: $(PLACED)
	PLACED_ODB=$(PLACED) FLOW_CONFIG=flow/config.mk $(OPENROAD) scripts/check_floorplan.tcl
	SCAN_ODB=$(PLACED) SCAN_DIR=$(RESULTS)/scan $(OPENROAD) flow/scan/chains.tcl

# Each damaged input in tests/cases must stop the check that guards against it.
check-faults: $(PLACED) $(RESULTS)/2_floorplan.odb check-fill-eco-faults
	@echo "check-faults: floorplan check on a turned bank and a cell in a halo"
	! PLACED_ODB=$(PLACED) FLOW_CONFIG=flow/config.mk CASE=tests/cases/bad_floorplan.tcl $(OPENROAD) scripts/check_floorplan.tcl
	@echo "check-faults: floorplan check on line buffers 0.43 um apart"
	! PLACED_ODB=$(PLACED) FLOW_CONFIG=flow/config.mk CASE=tests/cases/abutting_buffers.tcl $(OPENROAD) scripts/check_floorplan.tcl
	@echo "check-faults: floorplan check on a spare island removed"
	! PLACED_ODB=$(PLACED) FLOW_CONFIG=flow/config.mk CASE=tests/cases/missing_island.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	  | tee $(REPORTS)/fault_missing_island.log
	grep -q '^FAIL spare island vote3 has 0 cells' $(REPORTS)/fault_missing_island.log
	@echo "check-faults: constraint check on a constraint that matches nothing"
	! MODE=func SDC=tests/cases/unmatched_constraint.sdc PLACED_ODB=$(PLACED) $(OPENROAD) flow/check_constraints.tcl
	@echo "check-faults: constraint check on unclocked registers and unconstrained endpoints"
	! MODE=func SDC=tests/cases/unclocked_registers.sdc PLACED_ODB=$(PLACED) $(OPENROAD) flow/check_constraints.tcl
	@echo "check-faults: macro check on overlapping banks"
	! FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb CASE=tests/cases/overlapping_macros.tcl $(OPENROAD) scripts/check_floorplan_case.tcl
	@echo "check-faults: grid check on a floating SRAM supply pin"
	! FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb CASE=tests/cases/floating_supply.tcl $(OPENROAD) scripts/check_floorplan_case.tcl
	@echo "check-faults: chain check on a chain that skips a flop"
	! SCAN_ODB=$(PLACED) SCAN_DIR=$(RESULTS)/scan_broken CASE=tests/scan/cases/skip_flop.tcl $(OPENROAD) flow/scan/chains.tcl
	@echo "check-faults: chain check on a scan flop and a clock gate that take SCE from the scan_en pad"
	! SCAN_ODB=$(PLACED) SCAN_DIR=$(RESULTS)/scan_broken CASE=tests/cases/unqualified_scan_enable.tcl $(OPENROAD) \
	  flow/scan/chains.tcl | tee $(REPORTS)/fault_scan_enable.log
	grep -q '^FAIL .* has SCE off the qualified scan enable' $(REPORTS)/fault_scan_enable.log
	grep -q '^FAIL clock gate .* has SCE off the qualified scan enable' $(REPORTS)/fault_scan_enable.log
	@echo "check-faults: every damaged input was caught"

# sign-off's early check on the placed database
early: $(PLACED)
	signoff run signoff/prc_chip.toml -j 8 --early $(PLACED) --out build/signoff/prc_chip.early

clean-flow:
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/reports $(WORK)/objects

# power and static drop without the added vote power of the banks, for comparison with the whole run
power-without-votes:
	grep -v '^macro_mw = ' signoff/prc_chip.toml > build/prc_chip_without_votes.toml
	signoff run build/prc_chip_without_votes.toml -j 4 --only power,ir --out build/signoff/without_votes

# Power and static drop with every gate of release 2.0 held open, the bound for a dense-edge print (plan,
# Power recovery): the enables are tied high on a copy of the final database, and the power settings stay
BOUND := build/bound
ir-bound:
	@mkdir -p $(BOUND)
	SOURCE_ODB=$(RESULTS)/6_final.odb OUTPUT_ODB=$(BOUND)/6_final_open.odb $(OPENROAD) scripts/open_gates.tcl \
	  | tee $(BOUND)/open_gates.log
	sed 's|^odb = .*|odb = "$(BOUND)/6_final_open.odb"|' signoff/prc_chip.toml > $(BOUND)/prc_chip_bound.toml
	grep -q '^odb = "$(BOUND)/6_final_open.odb"' $(BOUND)/prc_chip_bound.toml
	signoff run $(BOUND)/prc_chip_bound.toml -j 4 --only power,ir --out build/signoff/bound

# the routed layout picture in runs/, scaled down from the flow's final report
picture: $(REPORTS)/final_routing.webp.png
	convert $< -resize 500x500 -colors 64 PNG8:runs/route/routed.png

# everything from synthesis to the finished GDS, the sign-off command, the project's checks and the views
signoff:
	bash scripts/run_signoff.sh

# the test suite that CI runs
test:
	bash tests/run_all.sh

FORCE:

# checks, simulations, GDS finishing and hand-off views
include $(sort $(wildcard mk/*.mk))
