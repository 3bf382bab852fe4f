# qldpc_slice constraints (ps, fF)

# Mode
# signoff sets SIGNOFF_MODE; synthesis passes sdc_mode. Without either the
# file serves the layout flow in func mode, with scan_en left free so that
# shift paths are timed and get hold repair at the core clock.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::sdc_mode]} {
  set mode $::sdc_mode
}
set scan_en_free [expr {![info exists ::env(SIGNOFF_MODE)] && ![info exists ::sdc_mode]}]
if {$mode ni {func shift capture}} {
  error "slice.sdc: unknown mode $mode"
}

# Clock
if {$mode eq "func"} {
  set clock core_clk
  set period 740.7
} else {
  set clock test_clk
  set period 10000
}
create_clock -name $clock -period $period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks $clock]
set_clock_uncertainty -hold 8 [get_clocks $clock]

# Derates
# The memories have only a typical view, so they get twice the margin.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set memories [get_lib_cells {*/fakeram7_* */fakeregfile_*}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# Test pins
# test_mode is static and scan_en selects shift or capture, so each mode
# holds them at its own values.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  if {!$scan_en_free} {
    # func mode: scan flops take D
    set_case_analysis 0 [get_ports scan_en]
  }
} else {
  # test modes: the core runs on test_clk
  set_case_analysis 1 [get_ports test_mode]
  # shift mode takes SI, capture mode takes D
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# Drivers and loads
# Timing views of a block are written with SDC_NO_DRIVERS set, because the
# view would otherwise fold the clock port's driver into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets
# Every port is registered on both sides of the boundary, and each budget
# counts from the mean clock arrival at the slice's registers. In func mode an
# interface takes the input or output delay (ps) derived in the QLDPC
# syndrome decoder specification, section Slice port budgets. The test modes,
# rst and slice_id keep 60% of the period. Hold has no outside delay.
set port_budgets {
  lmin  input   444.42  {lmin_ready}
  lmin  output  515     {lmin_valid lmin_data[*] lmin_tag[*]}
  gmin  input   444.42  {gmin_valid gmin_data[*] gmin_tag[*]}
  ld    input   444.42  {ld_valid ld_addr[*] ld_data[*]}
  ctl   input   444.42  {ctl_start ctl_stop}
  sts   output  444.42  {sts_iter_done sts_flip sts_stop_ack}
  hd    input   444.42  {hd_req hd_col[*]}
  hd    output  480     {hd_valid hd_data[*]}
  scan  input   444.42  {scan_in[*]}
  scan  output  444.42  {scan_out[*]}
}
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]
set default_budget [expr {0.6 * $period}]
foreach {interface direction budget names} $port_budgets {
  if {$mode ne "func"} {
    set budget $default_budget
  }
  set ports [get_ports $names]
  set_${direction}_delay {*}$outside -max $budget $ports
  set_${direction}_delay {*}$outside -min 0 $ports
}
set other_inputs [get_ports {rst slice_id[*] scan_en test_mode}]
set_input_delay {*}$outside -max $default_budget $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs

# Scan enable in layout
# Only the flow times scan_en, which switches between test clock edges, so
# its buffer tree gets four core cycles instead of being sized for func
# speed. Hold keeps its usual edge.
if {$scan_en_free} {
  set_multicycle_path -setup 4 -from [get_ports scan_en]
  set_multicycle_path -hold 3 -from [get_ports scan_en]
}
