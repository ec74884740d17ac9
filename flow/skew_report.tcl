set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $::env(THREADS)
set results_dir $::env(RESULTS_DIR)

# ONE CORNER A SESSION
set corner $::env(CORNER)
source $flow_dir/libraries.tcl
read_db $results_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

# The figures describe the tree itself, so the OCV derates of the constraints
# are taken off. Skew is judged on the latest arrival at each pin. Early and
# late arrivals still differ by the Liberty's capacitance ranges, and their
# spread is reported beside it.
unset_timing_derate

# ARRIVALS AT CORE_CLK SINKS
set register_arrivals {}
set early_arrivals {}
set sram_arrivals {}
set missing {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_clock_gate]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend missing [get_full_name $pin]
  } elseif {[get_property $cell is_memory]} {
    lappend sram_arrivals [list [get_full_name $pin] $arrival]
  } else {
    lappend register_arrivals $arrival
    lappend early_arrivals [get_property $pin arrival_min_rise]
  }
}

# Every SRAM must be among the sinks, or its clock pin is not on core_clk.
set srams [get_cells -filter "is_memory == 1" *]
if {[llength $sram_arrivals] != [llength $srams]} {
  puts "MISS: [llength $srams] SRAMs, [llength $sram_arrivals] of them with a core_clk arrival"
  exit 1
}
if {[llength $missing] > 0 || [llength $register_arrivals] == 0} {
  puts "MISS: [llength $missing] clock pins without an arrival, [llength $register_arrivals] registers"
  foreach pin [lrange $missing 0 9] {
    puts "  $pin"
  }
  exit 1
}

# REGISTER SKEW
set register_arrivals [lsort -real $register_arrivals]
set earliest [lindex $register_arrivals 0]
set latest [lindex $register_arrivals end]
set mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set earliest_early [tcl::mathfunc::min {*}$early_arrivals]

# SRAM ADVANCE ON THE REGISTER MEAN
set advances {}
foreach entry $sram_arrivals {
  lassign $entry pin arrival
  lappend advances [list [expr {$mean - $arrival}] $pin]
}
set advances [lsort -real -index 0 $advances]

set report [open $::env(SKEW_REPORT) w]
puts $report "corner $corner"
puts $report "clock core_clk"
puts $report "register_pins [llength $register_arrivals]"
puts $report [format "register_arrival_earliest_ps %.1f" $earliest]
puts $report [format "register_arrival_latest_ps %.1f" $latest]
puts $report [format "register_arrival_mean_ps %.1f" $mean]
puts $report [format "register_skew_ps %.1f" [expr {$latest - $earliest}]]
puts $report [format "register_spread_early_late_ps %.1f" [expr {$latest - $earliest_early}]]
puts $report "sram_pins [llength $advances]"
puts $report [format "sram_advance_least_ps %.1f" [lindex $advances 0 0]]
puts $report [format "sram_advance_most_ps %.1f" [lindex $advances end 0]]
foreach entry $advances {
  puts $report [format "sram_advance %.1f %s" {*}$entry]
}
close $report

report_clock_latency -clock core_clk
