# Portolan-PRC flow settings for OpenROAD-flow-scripts

export DESIGN_NAME = prc_chip
export DESIGN_NICKNAME = prc_chip
export PLATFORM = ihp-sg13g2
export NUM_CORES = 8

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist

# sources and constraints
RTL_DIR ?= rtl
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/flow.sdc

# macros and pads at every corner
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
# ABC_AREA gives faster logic on this kit than the default script. The buffers that ABC adds are
# dropped at the floorplan, and repair during placement puts back what the wires need.
export SYNTH_HIERARCHICAL = 1
export SYNTH_HIER_SEPARATOR = /
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
# Keep the pads out of mapping, or ABC takes input pads for buffers.
export DONT_USE_CELLS = sg13g2_IOPad*

# floorplan
# Sized at 52% utilization from the first synthesis: 32,084 logic cells of 551,273 um2, 92,621 um2
# more once the 6,381 flops take scan, and 1,372,622 um2 of macros (flow/floorplan.py).
CORE_SIDE ?= 1965.60
# The pads start 140 um in from the die edge (bond pads and the seal-ring offset) and are 180 um long,
# and the core ring takes the next 30 um, so the core starts 360 um in.
CORE_OFFSET = 360.0
DIE_SIDE = $(shell echo "$(CORE_SIDE) + 2 * $(CORE_OFFSET)" | bc)
export DIE_AREA = 0 0 $(DIE_SIDE) $(DIE_SIDE)
export CORE_AREA = $(CORE_OFFSET) $(CORE_OFFSET) $(shell echo "$(CORE_OFFSET) + $(CORE_SIDE)" | bc) $(shell echo "$(CORE_OFFSET) + $(CORE_SIDE)" | bc)
export FOOTPRINT_TCL = flow/pad_ring.tcl
export MAKE_TRACKS = flow/make_tracks.tcl
export FASTROUTE_TCL = flow/fastroute.tcl
export POST_FLOORPLAN_TCL = flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = flow/macro_place.tcl
export MACRO_PLACE_HALO = 40 40
export POST_MACRO_PLACE_TCL = flow/regions.tcl
export TAPCELL_TCL = flow/tapcell.tcl
export PDN_TCL = flow/pdn.tcl
export POST_PDN_TCL = flow/check_grid.tcl

# placement
export DONT_BUFFER_PORTS = 1
# Stitch the scan chains in placement order once the cells have their places, then add the spare
# cell islands.
export POST_GLOBAL_PLACE_TCL = flow/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = flow/release_regions.tcl
export PLACE_DENSITY = 0.62

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
