# Decoder top level (qldpc_decoder)

export DESIGN_NAME = qldpc_decoder
export DESIGN_NICKNAME = decoder
export PLATFORM = asap7

export SYNTH_NETLIST_FILES = $(DECODER_NETLIST)
export SDC_FILE = $(DECODER_SDC)

# slow corner only up to placement
export CORNER = WC

# hardened slices from the slice run, and the PLL
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/qldpc_slice.lef $(PLL_LEF)
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/qldpc_slice_slow.lib $(PLL_LIB)

# floorplan from floorplan.py: outline, slices, PLL, pins
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/floorplan_settings.tcl
include $(FLOORPLAN_DIR)/floorplan.mk
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export FOOTPRINT_TCL = $(FLOORPLAN_DIR)/pins.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/scripts/pdn_decoder.tcl
export POST_PDN_TCL = $(FLOW_DIR)/scripts/pdn_decoder_post.tcl

# scan
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch_decoder.tcl

# placement
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/place_settings.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/repair_place.tcl
export PLACE_DENSITY = 0.60
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SKIP_REPORT_METRICS = 1

# setup repair, held well under the project's SLVT limit of 35% of the cells
export SLVT_LIMIT_PERCENT = 20
