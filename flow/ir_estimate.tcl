set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $thread_count
set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)

# READ PLACED DESIGN AT THE TYPICAL CORNER
set corner TT
source $flow_dir/libraries.tcl
read_db $results_dir/place.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

# SHEET RESISTANCES
# The technology LEF states none, so each layer gets the ohms a square (a cut
# for vias) that sign-off takes. M8 and M9 count as M7.
set tech [[ord::get_db] getTech]
foreach {layer ohms} $grid_resistance {
  [$tech findLayer $layer] setResistance $ohms
}

# VIRUS ACTIVITY
# Every bank updates in every slot with random data, so data nets toggle about
# every other cycle and control nets less often.
set_power_activity -global -activity $virus_activity
set_power_activity -input -activity $virus_input_activity
report_power
set block [ord::get_db_block]

# CLOCK GATES
# Before the tree is built each clock gate drives its whole gated net, whose
# switching power would then land in that one cell. It is spread over the
# gate's register loads instead, which the tree's buffers will stand among.
set spread_total 0.0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [sta::instance_power [get_cells [$inst getName]] [sta::cmd_corner]] internal switching leakage
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getIoType] == "INPUT" && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$internal + $leakage}]
  set share [expr {$switching / [llength $loads]}]
  foreach load $loads {
    set own [lindex [sta::instance_power [get_cells [$load getName]] [sta::cmd_corner]] 3]
    set_pdnsim_inst_power -inst [$load getName] -power [expr {$own + $share}]
  }
  set spread_total [expr {$spread_total + $switching}]
}
utl::info FLW 61 [format "Spread %.1f mW of gated clock nets over their loads." [expr {$spread_total * 1e3}]]

# SRAM POWER
# Each SRAM counts its Liberty power at full activity plus the stated figure,
# the larger of the two counts in the specification.
set sram_total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $sram_power $master]} {
    set watts [expr {[dict get $sram_power $master] * 1e-3}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set sram_total [expr {$sram_total + $watts}]
  }
}
utl::info FLW 60 [format "SRAM power taken as %.1f mW in all." [expr {$sram_total * 1e3}]]

# BUMP SOURCES
# One source a bump, pad-sized, at each bump centre of the net.
set dbu [$tech getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
foreach {net volts parity} [list $power_net $virus_supply 0 $ground_net 0.0 1] {
  set file [open $results_dir/ir_sources_$net.txt w]
  set bump_columns [expr {int(floor(($die_width - $bump_size) / $bump_pitch)) + 1}]
  set bump_rows [expr {int(floor(($die_height - $bump_size) / $bump_pitch)) + 1}]
  set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
  set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]
  for {set i 0} {$i < $bump_columns} {incr i} {
    for {set j 0} {$j < $bump_rows} {incr j} {
      if {($i + $j) % 2 == $parity} {
        puts $file [format "%.3f, %.3f, %.3f, %.3f" [expr {$bump_x0 + $i * $bump_pitch}] \
          [expr {$bump_y0 + $j * $bump_pitch}] $bump_size $volts]
      }
    }
  }
  close $file
}

# DROP ON EACH RAIL
set_pdnsim_net_voltage -net $power_net -voltage $virus_supply
set_pdnsim_net_voltage -net $ground_net -voltage 0.0
foreach net [list $power_net $ground_net] {
  analyze_power_grid -net $net -vsrc $results_dir/ir_sources_$net.txt \
    -voltage_file $results_dir/ir_voltage_$net.csv -error_file $results_dir/ir_errors_$net.txt
}
