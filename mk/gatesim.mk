# Gate-level simulations of the final netlist

GATESIM := build/gatesim
GATESIM_CHAINS ?= $(RESULTS)/scan
GATESIM_THREADS := 3

# Simulate the flow's final netlist, or with GATESIM_ODB=<database> a netlist written from that database.
GATESIM_NETLIST ?= $(RESULTS)/6_final.v
GATESIM_ODB ?=
GATESIM_INPUT := $(if $(GATESIM_ODB),--odb $(GATESIM_ODB),--netlist $(GATESIM_NETLIST))

# These targets name no file of the flow as a prerequisite, because make would then rebuild the flow's
# stages behind it. The scripts fail on a missing netlist, database or chain file instead.
.PHONY: reset-sim scan-sim scan-enable-sim gatesim-faults

# four-state reset simulation in Icarus
reset-sim:
	@mkdir -p $(GATESIM)
	$(PYTHON) tests/gatesim/run_reset.py $(GATESIM_INPUT) --build $(GATESIM)/reset | tee $(GATESIM)/reset.log

# chain trace of the netlist against the flow's chain files, then the scan shift simulation in Verilator,
# with the broken chain that it must report
scan-sim:
	@mkdir -p $(GATESIM)
	$(PYTHON) tests/scan/run_shift.py $(GATESIM_INPUT) --chains $(GATESIM_CHAINS) \
	  --build $(GATESIM)/scan --threads $(GATESIM_THREADS) | tee $(GATESIM)/scan.log

# functional run in Verilator with scan_en at 0 and at 1 while TEST_MODE is 0, every output compared
scan-enable-sim:
	@mkdir -p $(GATESIM)
	$(PYTHON) tests/gatesim/run_scan_enable.py $(GATESIM_INPUT) --build $(GATESIM)/scan_enable \
	  --threads $(GATESIM_THREADS) | tee $(GATESIM)/scan_enable.log

# Each bad input must fail the simulation that guards against it. The log must hold the failing result,
# so a crash does not count as a caught fault.
gatesim-faults:
	@mkdir -p $(GATESIM)/faults
	@echo "gatesim-faults: reset simulation with the transmit busy flag left without reset"
	! $(PYTHON) tests/gatesim/run_reset.py $(GATESIM_INPUT) --case tests/cases/unreset_tx_busy.edit \
	  --build $(GATESIM)/faults/unreset_tx_busy | tee $(GATESIM)/faults/unreset_tx_busy.log
	grep -q '^run_reset: reset: FAILED' $(GATESIM)/faults/unreset_tx_busy.log
	@echo "gatesim-faults: reset simulation with the data input of the tdo pad left open"
	! $(PYTHON) tests/gatesim/run_reset.py $(GATESIM_INPUT) --case tests/cases/open_tdo_data.edit \
	  --build $(GATESIM)/faults/open_tdo_data | tee $(GATESIM)/faults/open_tdo_data.log
	grep -q '^run_reset: reset: cycle [0-9]* (.*): tdo is z' $(GATESIM)/faults/open_tdo_data.log
	grep -q '^run_reset: reset: FAILED' $(GATESIM)/faults/open_tdo_data.log
	@echo "gatesim-faults: reset simulation with the BIST state left without its clear, read through the TAP"
	! $(PYTHON) tests/gatesim/run_reset.py $(GATESIM_INPUT) --case tests/cases/uncleared_bist_state.edit \
	  --build $(GATESIM)/faults/uncleared_bist_state | tee $(GATESIM)/faults/uncleared_bist_state.log
	grep -q '^run_reset: reset: MBIST_STATUS captured at cycle [0-9]* reads .*, [1-9][0-9]* bits unknown' \
	  $(GATESIM)/faults/uncleared_bist_state.log
	grep -q '^run_reset: reset: FAILED' $(GATESIM)/faults/uncleared_bist_state.log
	@echo "gatesim-faults: reset simulation with the closed FLAT_FAULT copy left without its reset"
	! $(PYTHON) tests/gatesim/run_reset.py $(GATESIM_INPUT) --case tests/cases/unreset_flat_fault.edit \
	  --build $(GATESIM)/faults/unreset_flat_fault | tee $(GATESIM)/faults/unreset_flat_fault.log
	grep -q '^run_reset: reset: cycle [0-9]*: FLAT_FAULT stage, active and closed copies read 00x' \
	  $(GATESIM)/faults/unreset_flat_fault.log
	grep -q '^run_reset: reset: FAILED' $(GATESIM)/faults/unreset_flat_fault.log
	@echo "gatesim-faults: scan enable simulation with the transmit busy flag's scan enable taken from the pad"
	! $(PYTHON) tests/gatesim/run_scan_enable.py $(GATESIM_INPUT) --case tests/cases/unqualified_tx_busy.edit \
	  --build $(GATESIM)/faults/unqualified_tx_busy --threads $(GATESIM_THREADS) \
	  | tee $(GATESIM)/faults/unqualified_tx_busy.log
	grep -q '^run_scan_enable: trace: the scan_en pad reaches [1-9][0-9]* SCE pins' \
	  $(GATESIM)/faults/unqualified_tx_busy.log
	grep -q '^run_scan_enable: scan_enable: FAILED' $(GATESIM)/faults/unqualified_tx_busy.log
	@echo "gatesim-faults: chain trace on a netlist with the scan inputs of chains 5 and 6 swapped"
	! $(PYTHON) tests/scan/run_shift.py $(GATESIM_INPUT) --chains $(GATESIM_CHAINS) \
	  --case tests/cases/swapped_scan_inputs.edit --build $(GATESIM)/faults/swapped --threads $(GATESIM_THREADS) \
	  --only stitched | tee $(GATESIM)/faults/swapped.log
	grep -q '^run_shift: trace: FAILED' $(GATESIM)/faults/swapped.log
	@echo "gatesim-faults: shift simulation on a chain with one scan input tied low"
	! $(PYTHON) tests/scan/run_shift.py $(GATESIM_INPUT) --chains $(GATESIM_CHAINS) \
	  --build $(GATESIM)/faults/scan --threads $(GATESIM_THREADS) --only broken | tee $(GATESIM)/faults/scan.log
	grep -q '^run_shift: broken: shift: FAILED' $(GATESIM)/faults/scan.log
	@echo "gatesim-faults: every bad input was caught"
