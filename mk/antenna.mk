# Antenna check of the SRAM pin nets

FINAL_GDS ?= build/gds/prc_chip.gds
ANTENNA_DIR ?= build/antenna
ANTENNA_DEF ?= $(RESULTS)/6_final.def
ANTENNA_TIMEOUT ?= 7200
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
SRAM_LEF_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
SRAM_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist

.PHONY: sram-antennas check-faults-sram-antennas

# The kit's antenna deck counts a gate as protected once any diffusion joins its net on any layer,
# so a driver that only a higher metal joins hides the lower layers. The stricter copy counts a
# diffusion only on the layers where it is joined and has no diode exception. A ratio up to 220
# against the limit of 200 may stand.
sram-antennas:
	@test -f $(FINAL_GDS) || { echo "sram-antennas: FAIL: no layout at $(FINAL_GDS)"; exit 1; }
	@test -f $(ANTENNA_DEF) || { echo "sram-antennas: FAIL: no routed DEF at $(ANTENNA_DEF)"; exit 1; }
	rm -rf $(ANTENNA_DIR)
	mkdir -p $(ANTENNA_DIR)
	@echo "sram-antennas: writing the stricter deck from $(ANTENNA_DECKS)/antenna.drc"
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_DIR)/strict.drc
	grep -q "put('has_diode', 0)" $(ANTENNA_DIR)/strict.drc
	grep -q '{ "d" => diode, var => ' $(ANTENNA_DIR)/strict.drc
	grep -q "area(d) > 0.16 ? 0 : area(#{var}) / area" $(ANTENNA_DIR)/strict.drc
	@echo "sram-antennas: adding the listing of every ratio on the SRAM pin nets"
	awk -v fragment=scripts/sram_ratios.drc '/^ar_all_layers\.forget/ { while ((getline line < fragment) > 0) print line } { print }' \
	  $(ANTENNA_DIR)/strict.drc > $(ANTENNA_DIR)/sram_ratios.drc
	grep -q "output('SRAM.ratios'" $(ANTENNA_DIR)/sram_ratios.drc
	@echo "sram-antennas: running the deck on $(FINAL_GDS), up to $(ANTENNA_TIMEOUT) s"
	start=$$(date +%s); \
	timeout $(ANTENNA_TIMEOUT) klayout -b -r $(ANTENNA_DIR)/sram_ratios.drc -rd input=$(abspath $(FINAL_GDS)) -rd topcell=prc_chip \
	  -rd report=$(abspath $(ANTENNA_DIR))/sram_antennas.lyrdb -rd threads=4 > $(ANTENNA_DIR)/klayout.log 2>&1 \
	  || { status=$$?; tail -5 $(ANTENNA_DIR)/klayout.log; echo "sram-antennas: FAIL: klayout stopped with status $$status (124 is the time-out)"; exit 1; }; \
	echo "sram-antennas: deck finished in $$(( $$(date +%s) - start )) s"
	$(PYTHON_EXE) scripts/sram_antennas.py --report $(ANTENNA_DIR)/sram_antennas.lyrdb --def $(ANTENNA_DEF) \
	  --lef-dir $(SRAM_LEF_DIR) --macros $(SRAM_MACROS) --limit 200 --stand 220 | tee $(ANTENNA_DIR)/sram_antennas.log

# Removing the diode of the pin whose net has the highest ratio without it must fail the check.
SRAM_FAULT_MACRO := u_core/u_line_buffers/u_mag0/u_macro
SRAM_FAULT_PIN := B_BIST_WEN
SRAM_FAULT_DIR ?= $(ANTENNA_DIR)_fault

check-faults-sram-antennas:
	@test -f $(FINAL_GDS) || { echo "check-faults-sram-antennas: FAIL: no layout at $(FINAL_GDS)"; exit 1; }
	rm -rf $(SRAM_FAULT_DIR)
	mkdir -p $(SRAM_FAULT_DIR)
	@echo "check-faults-sram-antennas: the layout without the diode of $(SRAM_FAULT_MACRO) $(SRAM_FAULT_PIN)"
	$(PYTHON_EXE) tests/cases/remove_sram_diode.py $(FINAL_GDS) $(ANTENNA_DEF) $(SRAM_FAULT_DIR)/no_diode.gds \
	  $(SRAM_FAULT_MACRO) '$(SRAM_FAULT_PIN)'
	! $(MAKE) --no-print-directory sram-antennas FINAL_GDS=$(SRAM_FAULT_DIR)/no_diode.gds ANTENNA_DIR=$(SRAM_FAULT_DIR)/check
	grep -F '$(SRAM_FAULT_MACRO)/$(SRAM_FAULT_PIN)' $(SRAM_FAULT_DIR)/check/sram_antennas.log | grep '^FAIL gate at'
	@echo "check-faults-sram-antennas: the missing diode was caught"
