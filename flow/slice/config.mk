# Slice partition (qldpc_slice)

export DESIGN_NAME = qldpc_slice
export DESIGN_NICKNAME = slice
export PLATFORM = asap7

export SYNTH_NETLIST_FILES = $(SLICE_NETLIST)
export SDC_FILE = $(SLICE_SDC)

# slow corner only up to placement
export CORNER = WC

# memories
export MEMORY_MACROS = fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256 \
                       fakeram7_128x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach m,$(MEMORY_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MEMORY_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# floorplan from floorplan.py: outline, memories, pins
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/floorplan_settings.tcl
include $(FLOORPLAN_DIR)/floorplan.mk
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export FOOTPRINT_TCL = $(FLOORPLAN_DIR)/pins.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO = 1 1
export PDN_TCL = $(FLOW_DIR)/scripts/pdn_slice.tcl

# scan
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl

# placement
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/place_slice.tcl
export SLICE_REGIONS_TCL = $(FLOORPLAN_DIR)/regions.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/repair_place.tcl
export PLACE_DENSITY = 0.78
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export SKIP_REPORT_METRICS = 1

# setup repair, held well under the project's SLVT limit of 35% of the cells
export SLVT_LIMIT_PERCENT = 20
