set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $::env(THREADS)
set results_dir $::env(RESULTS_DIR)

# TYPICAL CORNER
set corner TT
source $flow_dir/libraries.tcl
read_db $results_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

# WORKLOAD ACTIVITY
read_saif -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY_FILE)
report_activity_annotation

# GROUP TOTALS
# The per-cell figures below are summed again by group and must match these.
report_power -format json -digits 6 > $::env(BREAKDOWN_GROUPS)

# CELL KINDS
set block [ord::get_db_block]
set sequential_pattern {^(DFF|SDF|DHL|DLL|ASYNC_DFF)}
set clock_cell_pattern {^(BUF|INV|HB|CKINV)}
set gate_pattern {^ICG}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# CLOCK NETWORKS
# Each clock is walked from its port through buffers and inverters. A clock
# gate starts a network of its own, named after the gate, and the gate cell
# is counted in the network that it drives. Registers, gates and SRAMs on a
# network are its sinks.
array set network {}
array set parent {}
set queue {}
foreach clock_port {core_clk coh_clk} {
  set parent($clock_port) ""
  lappend queue [list [$block findNet $clock_port] $clock_port]
}
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net name
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set inst_name [$inst getName]
    if {[info exists network($inst_name)]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp $gate_pattern $master]} {
      if {[$iterm getMTerm] ne [[$inst getMaster] findMTerm CLK]} {
        continue
      }
      regsub {\.u_icg$} $inst_name {} gate_name
      set network($inst_name) $gate_name
      set parent($gate_name) $name
      set gclk [output_net $inst]
      if {$gclk ne "NULL"} {
        lappend queue [list $gclk $gate_name]
      }
    } elseif {[regexp $clock_cell_pattern $master]} {
      set network($inst_name) $name
      set out [output_net $inst]
      if {$out ne "NULL"} {
        lappend queue [list $out $name]
      }
    } else {
      set network($inst_name) $name
    }
  }
}
puts "clock networks [llength [array names parent]], cells on them [array size network]"

# UNIT OF EACH CELL
# Registers, gates and SRAMs keep their hierarchical names, and the first
# part names the unit. Logic cells lost theirs in synthesis, so each takes the
# unit of the first register or SRAM that it feeds, searched backwards from
# every sink's data inputs, and failing that the unit of the register that
# drives it.
array set unit {}
set frontier {}
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  set master [[$inst getMaster] getName]
  set is_storage [expr {[regexp $sequential_pattern $master] || [regexp $gate_pattern $master] || [[$inst getMaster] getType] eq "BLOCK"}]
  if {[info exists network($inst_name)] && [regexp $clock_cell_pattern $master]} {
    set unit($inst_name) clock_tree
  } elseif {$is_storage && [regexp {^clockgate\$} $inst_name]} {
    # inferred gates are named below from their sinks
  } elseif {$is_storage && [regexp {^([^.]+)\.} $inst_name -> top_name]} {
    set unit($inst_name) $top_name
    lappend frontier $inst
  } elseif {$is_storage} {
    set unit($inst_name) top
    lappend frontier $inst
  }
}

# An inferred gate takes the unit that holds most of the registers below it.
array set count {}
foreach {inst_name name} [array get network] {
  if {[regexp {^clockgate\$} $name] && [info exists unit($inst_name)] && $unit($inst_name) ne "clock_tree"} {
    incr count($name,$unit($inst_name))
  }
}
foreach gate_name [array names parent] {
  if {![regexp {^clockgate\$} $gate_name]} {
    continue
  }
  set best top
  set best_count 0
  foreach key [array names count -glob "$gate_name,*"] {
    if {$count($key) > $best_count} {
      set best [string range $key [string length "$gate_name,"] end]
      set best_count $count($key)
    }
  }
  set unit($gate_name) $best
  lappend frontier [$block findInst $gate_name]
}

while {[llength $frontier] > 0} {
  set next {}
  foreach inst $frontier {
    set from $unit([$inst getName])
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set driver_inst [$driver getInst]
        set driver_name [$driver_inst getName]
        if {![info exists unit($driver_name)]} {
          set unit($driver_name) $from
          lappend next $driver_inst
        }
      }
    }
  }
  set frontier $next
}

set frontier {}
foreach inst [$block getInsts] {
  if {[info exists unit([$inst getName])]} {
    lappend frontier $inst
  }
}
while {[llength $frontier] > 0} {
  set next {}
  foreach inst $frontier {
    set from $unit([$inst getName])
    set out [output_net $inst]
    if {$out eq "NULL" || [$out getSigType] in {POWER GROUND}} {
      continue
    }
    foreach iterm [$out getITerms] {
      set load [$iterm getInst]
      set load_name [$load getName]
      if {![info exists unit($load_name)]} {
        set unit($load_name) $from
        lappend next $load
      }
    }
  }
  set frontier $next
}

# POWER OF EACH CELL
# Clock cells are the buffers and gates found on the networks. The group
# rules otherwise follow the power report: SRAMs, registers, then logic.
set scene [sta::cmd_corner]
set table [open $::env(BREAKDOWN_CELLS) w]
puts $table "cell\tmaster\tunit\tgroup\tnetwork\tinternal\tswitching\tleakage\ttotal"
set cells 0
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  set sta_inst [sta::find_instance $inst_name]
  if {$sta_inst eq "NULL" || $sta_inst eq ""} {
    continue
  }
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set group macro
  } elseif {[info exists network($inst_name)] && [regexp "$clock_cell_pattern|$gate_pattern" [[$inst getMaster] getName]]} {
    set group clock
  } elseif {[regexp $sequential_pattern [[$inst getMaster] getName]]} {
    set group sequential
  } else {
    set group combinational
  }
  lassign [sta::instance_power $sta_inst $scene] internal switching leakage total
  if {$total == 0.0} {
    continue
  }
  set cell_unit [expr {[info exists unit($inst_name)] ? $unit($inst_name) : "top"}]
  set cell_network [expr {[info exists network($inst_name)] ? $network($inst_name) : "-"}]
  puts $table [join [list $inst_name [[$inst getMaster] getName] $cell_unit $group $cell_network $internal $switching $leakage $total] "\t"]
  incr cells
}
close $table
puts "cells with power $cells"

# NETWORK TREE
set tree [open $::env(BREAKDOWN_NETWORKS) w]
puts $tree "network\tparent\tunit"
foreach name [lsort [array names parent]] {
  set network_unit [expr {[info exists unit($name.u_icg)] ? $unit($name.u_icg) : [info exists unit($name)] ? $unit($name) : "-"}]
  puts $tree [join [list $name [expr {$parent($name) eq "" ? "-" : $parent($name)}] $network_unit] "\t"]
}
close $tree
