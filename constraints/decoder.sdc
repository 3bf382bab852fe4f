# qldpc_decoder constraints (ps, fF)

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
  error "decoder.sdc: unknown mode $mode"
}

# Core clock
if {$mode eq "func"} {
  set core core_clk
  set core_period 740.7
  create_clock -name core_clk -period $core_period [get_pins u_pll/clk_out]
  # The PLL's view has no arc from ref_clk, so its inner delay is given here
  # as source latency, by corner (doc/pll.rst). Without a role the slow
  # corner's figure holds.
  set role slow
  if {[info exists ::env(SIGNOFF_ROLE)]} {
    set role $::env(SIGNOFF_ROLE)
  }
  set pll_latency [dict get {slow 120 typical 80 fast 60} $role]
  set_clock_latency -source $pll_latency [get_clocks core_clk]
} else {
  set core test_clk
  set core_period 10000
  create_clock -name test_clk -period $core_period [get_ports test_clk]
}

# Reference clock (func only: the PLL is bypassed in test)
if {$mode eq "func"} {
  create_clock -name ref_clk -period 10000 [get_ports ref_clk]
}

# AXI clock
if {$mode eq "func"} {
  set axi_period 1481.5
} else {
  set axi_period 10000
}
create_clock -name axi_clk -period $axi_period [get_ports axi_aclk]

# Uncertainty
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test pins
# test_mode steers the core test clock mux and is static, so every mode holds
# it. scan_en selects shift or capture.
if {$mode eq "func"} {
  # func mode: the mux passes the PLL clock
  set_case_analysis 0 [get_ports test_mode]
  if {!$scan_en_free} {
    # func mode: scan flops and clock gates take their functional inputs
    set_case_analysis 0 [get_ports scan_en]
  }
} else {
  # test modes: the mux passes test_clk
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

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival $core]
set axi_outside [at_mean_arrival axi_clk]

# Forwarded clocks
# The core clock leaves on synd_clk and corr_clk through one fixed buffer
# each, taken from the tree like a register's clock pin.
if {$mode eq "func"} {
  set core_source [get_pins u_pll/clk_out]
} else {
  set core_source [get_ports test_clk]
}
create_generated_clock -name synd_clk -source $core_source -master_clock $core -divide_by 1 [get_ports synd_clk]
create_generated_clock -name corr_clk -source $core_source -master_clock $core -divide_by 1 [get_ports corr_clk]
set_clock_uncertainty -setup 22 [get_clocks {synd_clk corr_clk}]
set_clock_uncertainty -hold 8 [get_clocks {synd_clk corr_clk}]

# Syndrome and correction streams
# The syndrome source and the correction sink run on the forwarded clocks,
# so each budget counts from the rising edge at that clock's pin and the
# capture is the next rising edge there. The tester does the same in the
# test modes, where the forwarded clocks come from test_clk.
set synd_inputs [get_ports {synd_valid synd_data[*] synd_last}]
set synd_outputs [get_ports synd_ready]
set corr_inputs [get_ports corr_ready]
set corr_outputs [get_ports {corr_valid corr_data[*] corr_last corr_converged corr_iterations[*]}]
set synd_outside [list -clock synd_clk]
set corr_outside [list -clock corr_clk]
if {$mode eq "func"} {
  set synd_budget 370
  set corr_budget 330
} else {
  set synd_budget [expr {0.2 * $core_period}]
  set corr_budget [expr {0.2 * $core_period}]
}
set_input_delay {*}$synd_outside -max $synd_budget $synd_inputs
set_input_delay {*}$synd_outside -min 0 $synd_inputs
set_output_delay {*}$synd_outside -max $synd_budget $synd_outputs
set_output_delay {*}$synd_outside -min 0 $synd_outputs
set_input_delay {*}$corr_outside -max $corr_budget $corr_inputs
set_input_delay {*}$corr_outside -min 0 $corr_inputs
set_output_delay {*}$corr_outside -max $corr_budget $corr_outputs
set_output_delay {*}$corr_outside -min 0 $corr_outputs

# AXI4-Lite port
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
if {$mode eq "func"} {
  set axi_budget 590
} else {
  set axi_budget [expr {0.2 * $axi_period}]
}
set_input_delay {*}$axi_outside -max $axi_budget $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max $axi_budget $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Scan and test pins
# Chains 0 to 23 shift on the core clock and chain 24 on the AXI clock.
# Every mode gives them a fifth of the period, which is 2 ns in test.
set core_chains {}
for {set chain 0} {$chain < 24} {incr chain} {
  lappend core_chains $chain
}
set core_scan_inputs [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_outputs [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set axi_scan_inputs [get_ports {scan_in[24]}]
set axi_scan_outputs [get_ports {scan_out[24]}]
set test_inputs [get_ports {scan_en test_mode}]
set core_test_budget [expr {0.2 * $core_period}]
set axi_test_budget [expr {0.2 * $axi_period}]
set_input_delay {*}$core_outside -max $core_test_budget [concat $core_scan_inputs $test_inputs]
set_input_delay {*}$core_outside -min 0 [concat $core_scan_inputs $test_inputs]
set_output_delay {*}$core_outside -max $core_test_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$axi_outside -max $axi_test_budget $axi_scan_inputs
set_input_delay {*}$axi_outside -min 0 $axi_scan_inputs
set_output_delay {*}$axi_outside -max $axi_test_budget $axi_scan_outputs
set_output_delay {*}$axi_outside -min 0 $axi_scan_outputs

# Scan enable in layout
# Only the flow times scan_en, which switches between test clock edges, so
# its buffer tree gets four core cycles instead of being sized for func
# speed. Hold keeps its usual edge.
if {$scan_en_free} {
  set_multicycle_path -setup 4 -from [get_ports scan_en]
  set_multicycle_path -hold 3 -from [get_ports scan_en]

  # scan_en also reaches the AXI domain's scan flops and clock gates, where
  # the core-to-AXI crossing bound below would otherwise take it for func
  # data. It gets four AXI cycles there, as it does in the core domain.
  set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks axi_clk] [expr {4 * $axi_period}]
}

# Resets
# rst_n and axi_aresetn are asynchronous and enter three-stage
# synchronizers, so they get a bound of one period of their domain and no
# hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports axi_aresetn] $axi_period
set_false_path -hold -from [get_ports axi_aresetn]

# PLL lock
# locked has no arc in the PLL's view and is synchronized into the core and
# AXI domains.
set_max_delay -ignore_clock_latency -from [get_pins u_pll/locked] $core_period
set_false_path -hold -from [get_pins u_pll/locked]

# Clock domain crossings
# The core and AXI domains are asynchronous in every mode. Their crossings
# are Gray-coded FIFO pointers and synchronized handshakes, so each path is
# bounded by the shorter period, and hold is not checked.
set crossing_bound [expr {min($core_period, $axi_period)}]
set_max_delay -ignore_clock_latency -from [get_clocks $core] -to [get_clocks axi_clk] $crossing_bound
set_false_path -hold -from [get_clocks $core] -to [get_clocks axi_clk]
set_max_delay -ignore_clock_latency -from [get_clocks axi_clk] -to [get_clocks $core] $crossing_bound
set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks $core]
