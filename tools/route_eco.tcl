# Timing ECO on a routed level, run between the detailed route and the fill

# The layout tool's repair on extracted wires: it buffers and resizes for the
# hold and setup misses that remain after routing, reroutes the nets that it
# touched, extracts again and keeps a round only where timing gains. Both
# corners are loaded, so hold is repaired at the fast corner and setup at the
# slow one, with the margins that the flow passes (ECO_SETUP_MARGIN and
# ECO_HOLD_MARGIN, in ps). The flow's constraints are those of the func mode.
# A pass with ECO_MODE set reads the project's SDC in that sign-off mode
# instead, because the stream inputs' hold in the test modes counts from
# another mean clock arrival.
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(OMP_NUM_THREADS)
source $::env(FLOW_DIR)/scripts/corner_libs.tcl
read_db $::env(RESULTS)/5_2_route.odb
if {[info exists ::env(ECO_MODE)]} {
  set ::env(SIGNOFF_MODE) $::env(ECO_MODE)
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
} else {
  read_sdc $::env(RESULTS)/5_1_grt.sdc
}
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -rounds 2 \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(RESULTS)/5_2_route.odb
