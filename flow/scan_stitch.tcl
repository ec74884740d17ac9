# STITCH SCAN CHAINS BY LOCATION
set block [ord::get_db_block]
set db [ord::get_db]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] == "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# Follows a clock net back through buffers, inverters and clock gates to its port.
proc clock_root {net} {
  global clock_roots
  if {[info exists clock_roots($net)]} {
    return $clock_roots($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT"} {
      set root [$bterm getName]
    }
  }
  set driver [net_driver $net]
  if {$root == "" && $driver != "NULL"} {
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] == "INPUT" && [$iterm getNet] != "NULL"
          && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
        lappend inputs [[$iterm getMTerm] getName] $iterm
      }
    }
    if {[dict exists $inputs CLK]} {
      set root [clock_root [[dict get $inputs CLK] getNet]]
    } elseif {[dict size $inputs] == 1} {
      set root [clock_root [[lindex $inputs 1] getNet]]
    }
  }
  set clock_roots($net) $root
  return $root
}

# Flop feeding a D pin directly or through one buffer or inverter.
proc source_flop {inst} {
  set driver [net_driver [[$inst findITerm D] getNet]]
  if {$driver == "NULL"} {
    return NULL
  }
  set source [$driver getInst]
  if {[regexp {^(BUF|INV)} [[$source getMaster] getName]]} {
    set driver [net_driver [[$source findITerm A] getNet]]
    if {$driver == "NULL"} {
      return NULL
    }
    set source [$driver getInst]
  }
  return $source
}

# SCAN FLOPS AND SYNCHRONIZERS
# A synchronizer's stages stay together in chain order, and a later stage takes
# SI from its own D net. No chain can then end on a first stage, and no first
# stage drives more than the next stage.
set groups {}
set units {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] == "NULL" || [$inst findITerm SE] == "NULL"} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp $scan_sync_pattern $name]} {
    dict lappend groups [regsub {[./][^./]*$} $name {}] $inst
  } else {
    lappend units [list $inst]
  }
}
set later_stages {}
dict for {group members} $groups {
  set order {}
  foreach inst $members {
    if {[lsearch -exact $members [source_flop $inst]] < 0} {
      lappend order $inst
    }
  }
  if {[llength $order] != 1} {
    utl::error FLW 50 "Synchronizer $group has no single first stage."
  }
  while {[llength $order] < [llength $members]} {
    set next {}
    foreach inst $members {
      if {[source_flop $inst] == [lindex $order end] && [lsearch -exact $order $inst] < 0} {
        set next $inst
      }
    }
    if {$next == ""} {
      utl::error FLW 51 "Synchronizer $group is not a single line of stages."
    }
    lappend order $next
    lappend later_stages $next
  }
  lappend units $order
}

# CHAIN ORDER
# Units are sorted along a snake of horizontal bands, then cut into chains of
# equal flop count in each clock domain.
set dbu [[$db getTech] getDbUnitsPerMicron]
set band [expr {round($scan_band_height * $dbu)}]
set domain_units {}
foreach unit $units {
  set first [lindex $unit 0]
  set root [clock_root [[$first findITerm CLK] getNet]]
  if {![dict exists $scan_chains $root]} {
    utl::error FLW 52 "Scan flop [$first getName] is clocked from '$root', which has no chains."
  }
  lassign [$first getLocation] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 == 0 ? $x : -$x}]
  dict lappend domain_units $root [list $row $key $unit]
}

set chain_file [open $results_dir/scan_chains.txt w]
set port_index 0
foreach {domain count} $scan_chains {
  if {![dict exists $domain_units $domain]} {
    utl::error FLW 53 "No scan flops on $domain."
  }
  set ordered [lsort -integer -index 1 [dict get $domain_units $domain]]
  set ordered [lsort -integer -index 0 $ordered]
  set total 0
  foreach entry $ordered {
    incr total [llength [lindex $entry 2]]
  }
  set chains {}
  set chain {}
  set placed 0
  foreach entry $ordered {
    set unit [lindex $entry 2]
    lappend chain {*}$unit
    incr placed [llength $unit]
    if {$placed >= ([llength $chains] + 1) * $total / double($count) && [llength $chains] < $count - 1} {
      lappend chains $chain
      set chain {}
    }
  }
  lappend chains $chain

  foreach chain $chains {
    set scan_in [$block findNet "scan_in\[$port_index\]"]
    set scan_out [$block findNet "scan_out\[$port_index\]"]
    if {$scan_in == "NULL" || $scan_out == "NULL"} {
      utl::error FLW 54 "No scan port $port_index."
    }
    set previous $scan_in
    foreach inst $chain {
      set si [$inst findITerm SI]
      $si disconnect
      if {[lsearch -exact $later_stages $inst] >= 0} {
        $si connect [[$inst findITerm D] getNet]
      } else {
        $si connect $previous
      }
      set previous [[$inst findITerm QN] getNet]
      if {$previous == "NULL"} {
        set previous [odb::dbNet_create $block "scan_[$inst getName]"]
        [$inst findITerm QN] connect $previous
      }
    }

    # The port's own buffer is rewired; a tie or a missing driver gets a new one.
    set driver [net_driver $scan_out]
    if {$driver != "NULL" && [[$driver getInst] findITerm A] != "NULL"} {
      set input [[$driver getInst] findITerm A]
      set tie_net [$input getNet]
      $input disconnect
      $input connect $previous
      set buffer [$driver getInst]
    } else {
      if {$driver != "NULL"} {
        set tie_net [$driver getNet]
        $driver disconnect
      }
      set buffer [odb::dbInst_create $block [$db findMaster $scan_buffer] "scan_out_buffer_$port_index"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $scan_out
    }
    if {[info exists tie_net] && $tie_net != "NULL" && [llength [$tie_net getBTerms]] == 0
        && [llength [$tie_net getITerms]] == 1 && [net_driver $tie_net] != "NULL"} {
      odb::dbInst_destroy [[net_driver $tie_net] getInst]
      odb::dbNet_destroy $tie_net
    }
    unset -nocomplain tie_net
    lassign [[lindex $chain end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    puts $chain_file "chain $port_index $domain [llength $chain]"
    foreach inst $chain {
      puts $chain_file "  [$inst getName]"
    }
    utl::info FLW 55 "Scan chain $port_index on $domain: [llength $chain] flops."
    incr port_index
  }
}
close $chain_file
