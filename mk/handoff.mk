# Portolan-PRC hand-off views

HANDOFF := build/handoff
FINAL_ODB ?= $(RESULTS)/6_final.odb
FINAL_GDS ?= build/gds/prc_chip.gds
FINAL_SCAN ?= $(dir $(FINAL_ODB))scan
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift capture mbist
HANDOFF_THREADS ?= 3
# openroad refuses a second -threads, so the count in OPENROAD is replaced.
HANDOFF_OPENROAD := $(shell echo '$(OPENROAD)' | sed 's/-threads [^ ]*/-threads $(HANDOFF_THREADS)/')

# Name the flow's results by their absolute paths, so that make takes them as they are and never reruns
# a flow stage for them. A missing one stops every view that is made from it.
HANDOFF_INPUTS := $(abspath $(FINAL_ODB) $(FINAL_GDS))
HANDOFF_DB := $(abspath $(FINAL_ODB))
HANDOFF_CHAIN_FILES := $(abspath $(wildcard $(FINAL_SCAN)/chain_*.txt))

$(HANDOFF_INPUTS):
	@echo "handoff: $@ is missing" >&2
	@exit 1

# views
HANDOFF_GDS := $(HANDOFF)/prc_chip.gds
HANDOFF_LEF := $(HANDOFF)/prc_chip.lef
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/prc_chip_$(corner).lib)
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/prc_chip_$(corner).spef)
HANDOFF_NETLISTS := $(HANDOFF)/prc_chip.v $(HANDOFF)/prc_chip_pg.v
HANDOFF_MODE_SDC := $(HANDOFF_MODES:%=constraints/%.sdc)
HANDOFF_SOURCED_SDC := $(sort $(shell sed -n 's/^source \(constraints\/[^ ]*\.sdc\)$$/\1/p' $(HANDOFF_MODE_SDC)))
HANDOFF_SDCS := $(addprefix $(HANDOFF)/sdc/,$(HANDOFF_MODE_SDC) $(HANDOFF_SOURCED_SDC))
HANDOFF_VIEWS := $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_NETLISTS) $(HANDOFF_SDCS)
HANDOFF_REGISTERS := $(HANDOFF)/prc_chip_tap_registers.csv
HANDOFF_VIEWS += $(HANDOFF_REGISTERS)
HANDOFF_SPARES := $(HANDOFF)/prc_chip_spares.csv
HANDOFF_VIEWS += $(HANDOFF_SPARES)

.PHONY: handoff handoff-gds handoff-lef handoff-lib handoff-spef handoff-netlist handoff-sdc

handoff: $(HANDOFF)/manifest.txt
handoff-gds: $(HANDOFF_GDS)
handoff-lef: $(HANDOFF_LEF)
handoff-lib: $(HANDOFF_LIBS)
handoff-spef: $(HANDOFF_SPEFS)
handoff-netlist: $(HANDOFF_NETLISTS)
handoff-sdc: $(HANDOFF_SDCS)
.PHONY: handoff-registers handoff-spares
handoff-registers: $(HANDOFF_REGISTERS)
handoff-spares: $(HANDOFF_SPARES)

# layout
$(HANDOFF_GDS): $(abspath $(FINAL_GDS))
	@mkdir -p $(@D)
	test -s $< || { echo "handoff: $< is empty" >&2; exit 1; }
	cp $< $@

# abstract
$(HANDOFF_LEF): $(HANDOFF_DB) flow/handoff/abstract.tcl
	@mkdir -p $(@D)/logs
	rm -f $@.tmp
	HANDOFF_ODB=$< HANDOFF_OUT=$@.tmp $(HANDOFF_OPENROAD) flow/handoff/abstract.tcl | tee $(@D)/logs/abstract.log
	mv $@.tmp $@

# parasitics, one corner a session
$(HANDOFF)/prc_chip_%.spef: $(HANDOFF_DB) flow/handoff/parasitics.tcl flow/handoff/corners.tcl
	@mkdir -p $(@D)/logs
	rm -f $@.tmp
	HANDOFF_CORNER=$* HANDOFF_ODB=$< HANDOFF_OUT=$@.tmp $(HANDOFF_OPENROAD) flow/handoff/parasitics.tcl | tee $(@D)/logs/parasitics_$*.log
	mv $@.tmp $@

# timing models, one corner a session
$(HANDOFF)/prc_chip_%.lib: $(HANDOFF)/prc_chip_%.spef $(HANDOFF_DB) $(HANDOFF_MODE_SDC) $(HANDOFF_SOURCED_SDC) \
		flow/handoff/timing_model.tcl flow/handoff/corners.tcl
	@mkdir -p $(@D)/logs
	rm -f $@.tmp
	HANDOFF_CORNER=$* HANDOFF_ODB=$(HANDOFF_DB) HANDOFF_SPEF=$< HANDOFF_OUT=$@.tmp $(HANDOFF_OPENROAD) \
	  flow/handoff/timing_model.tcl | tee $(@D)/logs/timing_model_$*.log
	mv $@.tmp $@

# netlists and the scan chain order beside them, as traced in the database and checked against the flow's
$(HANDOFF_NETLISTS) &: $(HANDOFF_DB) $(HANDOFF_CHAIN_FILES) flow/handoff/netlist.tcl flow/scan/chains.tcl flow/scan/lookup.tcl
	@mkdir -p $(@D)/logs
	rm -f $(HANDOFF)/prc_chip.tmp*.v $(HANDOFF)/chain_*.txt
	HANDOFF_ODB=$(HANDOFF_DB) HANDOFF_SCAN=$(FINAL_SCAN) HANDOFF_TRACE=$(HANDOFF)/logs/traced HANDOFF_OUT=$(HANDOFF)/prc_chip.tmp \
	  $(HANDOFF_OPENROAD) flow/handoff/netlist.tcl | tee $(@D)/logs/netlist.log
	cp $(HANDOFF)/logs/traced/chain_*.txt $(HANDOFF)/
	mv $(HANDOFF)/prc_chip.tmp.v $(HANDOFF)/prc_chip.v
	mv $(HANDOFF)/prc_chip.tmp_pg.v $(HANDOFF)/prc_chip_pg.v

# spare cells of the final database, for metal-only fixes
HANDOFF_SPARES_SCRIPT ?= flow/handoff/spares.tcl
$(HANDOFF_SPARES): $(HANDOFF_DB) $(HANDOFF_SPARES_SCRIPT)
	@mkdir -p $(@D)/logs
	rm -f $@.tmp
	HANDOFF_ODB=$< HANDOFF_OUT=$@.tmp $(HANDOFF_OPENROAD) $(HANDOFF_SPARES_SCRIPT) | tee $(@D)/logs/spares.log
	mv $@.tmp $@

# chain table and order traced from the hand-off netlist, checked against the flow's and shifted through
HANDOFF_SCAN_VIEWS := $(HANDOFF)/scan_chains.txt $(HANDOFF)/scan_order.txt
HANDOFF_VIEWS += $(HANDOFF_SCAN_VIEWS)

$(HANDOFF_SCAN_VIEWS) &: $(HANDOFF)/prc_chip.v $(HANDOFF_CHAIN_FILES) tests/scan/run_shift.py tests/scan/netlist.py \
		tests/scan/cell_models.py tests/scan/shift_bench.cpp
	@mkdir -p $(HANDOFF)/logs
	rm -f $(HANDOFF_SCAN_VIEWS)
	$(PYTHON) tests/scan/run_shift.py --netlist $(HANDOFF)/prc_chip.v --chains $(FINAL_SCAN) --build $(GATESIM)/handoff \
	  --threads $(HANDOFF_THREADS) --only stitched --table $(HANDOFF)/scan_chains.tmp --order $(HANDOFF)/scan_order.tmp \
	  | tee $(HANDOFF)/logs/shift.log
	mv $(HANDOFF)/scan_chains.tmp $(HANDOFF)/scan_chains.txt
	mv $(HANDOFF)/scan_order.tmp $(HANDOFF)/scan_order.txt

# constraints of every mode, laid out as they are read from the project's root
$(HANDOFF)/sdc/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# TAP register map
# Check first, so that the map is never handed over while the interface tables or the RTL differ from its source.
HANDOFF_TAP_SOURCE ?= doc/tap_registers.toml
HANDOFF_TAP_DOC ?= doc/interface.rst
HANDOFF_TAP_RTL ?= rtl
HANDOFF_TAP_FILES := --source $(HANDOFF_TAP_SOURCE) --doc $(HANDOFF_TAP_DOC) --rtl $(HANDOFF_TAP_RTL)
$(HANDOFF_REGISTERS): $(HANDOFF_TAP_SOURCE) $(HANDOFF_TAP_DOC) scripts/tap_map.py $(HANDOFF_TAP_RTL)/prc_tap.sv $(HANDOFF_TAP_RTL)/prc_core.sv
	@mkdir -p $(@D)
	$(PYTHON) scripts/tap_map.py check $(HANDOFF_TAP_FILES)
	$(PYTHON) scripts/tap_map.py csv $@.tmp $(HANDOFF_TAP_FILES)
	mv $@.tmp $@

# manifest
$(HANDOFF)/manifest.txt: $(HANDOFF_VIEWS)
	@echo "handoff: writing $@"
	cd $(HANDOFF) && { \
	  echo "# Portolan-PRC hand-off views"; \
	  echo "# commit $$(git -C $(CURDIR) rev-parse HEAD)$$(git -C $(CURDIR) diff --quiet HEAD -- || echo ' with uncommitted changes')"; \
	  echo "# database $(patsubst $(CURDIR)/%,%,$(HANDOFF_DB)) $$(sha256sum < $(HANDOFF_DB) | cut -d' ' -f1)"; \
	  for file in $(HANDOFF_VIEWS:$(HANDOFF)/%=%) chain_*.txt; do \
	    test -s $$file || { echo "handoff: $$file is missing or empty" >&2; exit 1; }; \
	    case $$file in \
	      *.gds) view=layout ;; *.lef) view=abstract ;; *.lib) view=timing ;; *.spef) view=parasitics ;; \
	      *_spares.csv) view=spares ;; *.csv) view=registers ;; \
	      *.v) view=netlist ;; chain_* | scan_*) view=scan ;; *.sdc) view=constraints ;; *) view=other ;; \
	    esac; \
	    printf '%-12s %s  %s\n' $$view $$(sha256sum < $$file | cut -d' ' -f1) $$file; \
	  done; \
	} > manifest.tmp
	mv $(HANDOFF)/manifest.tmp $@
	cat $@
