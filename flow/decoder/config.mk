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

# settings of the layout tool itself (tools/), sourced by the floorplan step
export LAYOUT_TOOL_TCL

# scan
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch_decoder.tcl

# placement
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/place_decoder.tcl
export DECODER_REGIONS_TCL = $(FLOORPLAN_DIR)/regions.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/repair_place.tcl
export PLACE_DENSITY = 0.60
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SKIP_REPORT_METRICS = 1

# setup repair, held well under the project's SLVT limit of 35% of the cells
export SLVT_LIMIT_PERCENT = 20

# Clock tree
# As in the slice, the clock tree and routing load the fast corner too, with
# the slice's own view of each corner. The tree builder balances each slice's
# clk pin against the insertion delay in the slice's view, so that the
# slices' registers and the spine's registers are clocked together.
ifeq ($(BOTH_CORNERS),1)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/qldpc_slice_slow.lib $(PLL_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/qldpc_slice_fast.lib $(PLL_FAST_LIB)
export HOLD_SLACK_MARGIN = 10
endif
export CTS_BUF_LIST = BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_settings.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_repair.tcl
export TREE_SDC_FILE = $(DECODER_SDC)
export SKIP_CTS_REPAIR_TIMING = 1

# Global route, as in the slice
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/route_settings.tcl
# Hold repair at the global route pads only the ends that miss by more than
# 40 ps. The global route's estimates clocked the top's registers 130 ps
# later than the tree step and the extracted route did (means of 809.8 ps
# against 680.5 and 682.3 on decoder-29) and the slice clock pins 70 ps
# later, so about 60 ps of the hold misses that it saw between the slices
# and the spine were not there after routing, and it had put in 20,189 hold
# buffers. The tree step's repair keeps its margin of 10 ps.
export GRT_HOLD_SLACK_MARGIN = -40
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose

# Detailed route
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/route_keep.tcl

# Finishing
# The slices' GDS is merged in; the PLL comes as an abstract only, and the
# kit's memories inside the slices have no layout. Static
# drop is judged by sign-off and by the project's own total check, so the
# flow's own analysis, which stops on M8 and M9 without resistance, is off.
export ADDITIONAL_GDS = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = core_pll|fake.*
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
