# Synthesis of one level at the slow corner

set args [dict merge {-blackboxes {} -mode func -threads 8 -effort medium -stages {} -late_derate 1.10} $argv]
dict for {key value} $args { set [string range $key 1 end] $value }
file mkdir $reports [file dirname $out]

# Libraries
# The first file sets the units (ps, fF), so the LVT cells come first and the
# macros' views, which are in ns, last.
foreach lib $libs {
  read_liberty $lib
}

# Flops without a scan twin
# DFFHQx4 and DFFLQx4 drive Q, which no SDFH or SDFL has, and DFFASRHQNx1
# has asynchronous pins that no scan flop has. The scan swap in layout could
# not replace any of them.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*}

# Cells the platform bars in layout
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*}

# Registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set_thread_count $threads
set read_options [list -top $top]
foreach box $blackboxes {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$files

# Cells stay grouped by module so that counts and paths name the module,
# while logic is still optimised across the borders.
set_keep_hierarchy -all -across
link_design

# Clock gates
# An always-enabled gate would otherwise be dissolved into a plain clock net.
set clock_gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
puts "clock gates kept: [llength $clock_gates]"
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# Constraints
set sdc_mode $mode
read_sdc -read_dir /opt/signoff $sdc

# Synthesis aims 5% beyond the layout's late derate, which leaves room for
# what placement and the clock tree lose.
set_timing_derate -late -cell_delay $late_derate

# Inner stages guide the equivalence check and leave the netlist unchanged
set synthesize_options [list -effort $effort]
if {$stages ne ""} {
  lappend synthesize_options -stages $stages
}
synthesize {*}$synthesize_options

# Netlist
write_netlist -flat -paths $out

# Reports
report_results > $reports/results.txt
report_cell_usage > $reports/cell_usage.txt
report_estimate > $reports/estimate.txt
report_checks -path_count 20 > $reports/paths.txt
report_wns > $reports/wns.txt
report_tns > $reports/tns.txt

# Cells by module and threshold voltage
# Instances of a generate loop are counted together, as g_lane[*].u_name.
set by_module [dict create]
set by_flavour [dict create L 0 R 0 SL 0 macro 0]
set total 0
foreach cell [get_cells *] {
  set path [lrange [split [get_full_name $cell] /] 0 end-1]
  set path [lmap level $path {regsub -all {\[\d+\]} $level {[*]}}]
  dict incr by_module (top)
  for {set depth 1} {$depth <= min(2, [llength $path])} {incr depth} {
    dict incr by_module [join [lrange $path 0 $depth-1] /]
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [get_property $cell ref_name] -> flavour]} {
    dict incr by_flavour $flavour
  } else {
    dict incr by_flavour macro
  }
  incr total
}

# Second-level modules under 100 cells (gates, synchronizers) are left out
set report [open $reports/cells_by_module.txt w]
puts $report [format "%-56s %8s" module cells]
foreach module [lsort [dict keys $by_module]] {
  set count [dict get $by_module $module]
  if {[string first / $module] < 0 || $count >= 100} {
    puts $report [format "%-56s %8d" $module $count]
  }
}
puts $report ""
set standard [expr {$total - [dict get $by_flavour macro]}]
puts $report [format "%-56s %8s %6s" flavour cells share]
foreach {flavour label} {L LVT R RVT SL SLVT} {
  set count [dict get $by_flavour $flavour]
  puts $report [format "%-56s %8d %5.1f%%" $label $count [expr {100.0 * $count / max(1, $standard)}]]
}
puts $report [format "%-56s %8d" macros [dict get $by_flavour macro]]
close $report
