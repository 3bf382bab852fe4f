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

# Slew and load repair keep 20% under the limits. With none, extraction after
# routing read 16 pins up to 61.6 ps over the 320 ps slew limit, on scan and
# data nets beside the prior memory that the global route's repair had left
# within it (slice-44).
export SLEW_MARGIN = 20

# Clock tree
# Placement is timed at the slow corner alone, as CI runs it. The Makefile
# sets BOTH_CORNERS for the clock tree and routing, which load the fast
# corner too and repair hold there. The hold margin covers the 4 to 6 ps by
# which flat timing of the decoder reads hold inside a slice worse.
ifeq ($(BOTH_CORNERS),1)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 10
endif
# SLVT tree buffers keep the insertion within the tree's budget of about
# 250 ps (RVT gave 300 to 320 ps), for about 900 cells.
export CTS_BUF_LIST = BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
# one buffer for each memory's clock pins, which load 25 fF each
export MEMORY_CLOCK_BUFFER = BUFx16f_ASAP7_75t_SL
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_settings.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_repair.tcl
export TREE_SDC_FILE = $(SLICE_SDC)
export SKIP_CTS_REPAIR_TIMING = 1

# Global route
# The route goes on past overflow against the reduced capacity, which the
# M6 crossings always show, so that its timing and overflow can be read.
# Whether any gcell edge is short of real tracks is judged from its log.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/route_settings.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
