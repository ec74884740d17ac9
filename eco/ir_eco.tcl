# IR ECO on the release layout. Reads the routed database named by ECO_START,
# adds supply strap pieces with their via stacks in the windows of
# eco/settings.tcl, moves the listed cells to free sites next to a via stack
# pair, reroutes the touched signal nets incrementally and writes eco.odb and
# eco.def to RESULTS_DIR. ECO_STOP=groute stops after the global route, with
# eco_place.odb and eco_place.def written for a first IR check.

set eco_dir [file dirname [file normalize [info script]]]
set flow_dir [file normalize $eco_dir/../flow]
source $flow_dir/settings.tcl
source $eco_dir/settings.tcl
if {[info exists ::env(ECO_SETTINGS)]} {
  source $::env(ECO_SETTINGS)
}
set_thread_count $thread_count
set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)

# READ RELEASE LAYOUT
source $flow_dir/libraries.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set power [$block findNet $power_net]
set ground [$block findNet $ground_net]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# Plain boxes of a supply net on one layer, as {x_low y_low x_high y_high}
proc supply_boxes {net layer} {
  set boxes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc vertical_straps {net layer} {
  set straps {}
  foreach box [supply_boxes $net $layer] {
    lassign $box xl yl xh yh
    if {$yh - $yl > $xh - $xl} {
      lappend straps [list [expr {($xl + $xh) / 2}] $yl $yh]
    }
  }
  return $straps
}

proc horizontal_straps {net layer} {
  set straps {}
  foreach box [supply_boxes $net $layer] {
    lassign $box xl yl xh yh
    if {$xh - $xl > $yh - $yl} {
      lappend straps [list [expr {($yl + $yh) / 2}] $xl $xh]
    }
  }
  return $straps
}

global_route -start_incremental

# SPINE STRAPS
# The second set of M5 and M6 straps goes in halfway between the base ones,
# inside each window only, with an M2 to M5 stack on every rail of its own
# net that it crosses and cuts to the straps above and below it.
set tech [ord::get_db_tech]
set stack_vias {}
foreach name $eco_stack_vias {
  lappend stack_vias [$block findVia $name]
}
set m5_m6_via [$block findVia $eco_m5_m6_via]
set m6_m7_via [$block findVia $eco_m6_m7_via]
set half_pitch [um [expr {$eco_strap_pitch / 2}]]
set clear [um 0.5]

# The two cuts' M3 pads differ in size, so a patch joins them into one
# rectangle, as the grid's own stacks have.
proc add_stack {wire x y} {
  foreach via $::stack_vias {
    odb::dbSBox_create $wire $via $x $y STRIPE
  }
  odb::dbSBox_create $wire [$::tech findLayer M3] [expr {$x - [um 0.045]}] [expr {$y - [um 0.017]}] \
    [expr {$x + [um 0.045]}] [expr {$y + [um 0.017]}] DRCFILL
}

proc near_any {value values distance} {
  foreach other $values {
    if {abs($other - $value) < $distance} {
      return 1
    }
  }
  return 0
}

set added [dict create M5 0 M6 0 stacks 0 cuts 0]
proc crossing {value low high margin} {
  return [expr {$value - $margin >= $low && $value + $margin <= $high}]
}

foreach window $eco_strap_windows {
  lassign [lmap value $window {um $value}] wxl wyl wxh wyh

  # Straps of both nets that reach into the window, to keep new ones off them
  set all_m5 {}
  set all_m6 {}
  foreach net [list $power $ground] {
    foreach strap [vertical_straps $net M5] {
      lassign $strap x yl yh
      if {$yh > $wyl && $yl < $wyh} {
        lappend all_m5 $x
      }
    }
    foreach strap [horizontal_straps $net M6] {
      lassign $strap y xl xh
      if {$xh > $wxl && $xl < $wxh} {
        lappend all_m6 $y
      }
    }
  }

  foreach net [list $power $ground] {
    set wire [odb::dbSWire_create $net ROUTED]
    set old_m5 [lmap strap [vertical_straps $net M5] {
      lassign $strap x yl yh
      if {$x < $wxl || $x > $wxh || $yh <= $wyl || $yl >= $wyh} continue
      set strap
    }]
    set old_m6 [lmap strap [horizontal_straps $net M6] {
      lassign $strap y xl xh
      if {$y < $wyl || $y > $wyh || $xh <= $wxl || $xl >= $wxh} continue
      set strap
    }]
    set new_m5 {}
    foreach strap $old_m5 {
      set x [lindex $strap 0]
      foreach candidate [list [expr {$x - $half_pitch}] [expr {$x + $half_pitch}]] {
        if {$candidate > $wxl && $candidate < $wxh && ![near_any $candidate $all_m5 $clear]
            && ![near_any $candidate [lmap new $new_m5 {lindex $new 0}] $clear]} {
          lappend new_m5 [list $candidate $wyl $wyh]
        }
      }
    }
    set new_m6 {}
    foreach strap $old_m6 {
      set y [lindex $strap 0]
      foreach candidate [list [expr {$y - $half_pitch}] [expr {$y + $half_pitch}]] {
        if {$candidate > $wyl && $candidate < $wyh && ![near_any $candidate $all_m6 $clear]
            && ![near_any $candidate [lmap new $new_m6 {lindex $new 0}] $clear]} {
          lappend new_m6 [list $candidate $wxl $wxh]
        }
      }
    }
    utl::info FLW 74 [format "Window (%s): %s M5 at %s, M6 at %s um." $window [$net getName] \
      [lmap new $new_m5 {format %.3f [expr {double([lindex $new 0]) / $dbu}]}] \
      [lmap new $new_m6 {format %.3f [expr {double([lindex $new 0]) / $dbu}]}]]

    # Strap metal
    set m5_half [expr {[um [dict get $eco_strap_widths M5]] / 2}]
    set m6_half [expr {[um [dict get $eco_strap_widths M6]] / 2}]
    foreach strap $new_m5 {
      set x [lindex $strap 0]
      odb::dbSBox_create $wire [$tech findLayer M5] [expr {$x - $m5_half}] $wyl [expr {$x + $m5_half}] $wyh STRIPE
      dict incr added M5
    }
    foreach strap $new_m6 {
      set y [lindex $strap 0]
      odb::dbSBox_create $wire [$tech findLayer M6] $wxl [expr {$y - $m6_half}] $wxh [expr {$y + $m6_half}] STRIPE
      dict incr added M6
    }

    # Stacks onto the rails under each new M5 strap
    set rails {}
    foreach box [supply_boxes $net M2] {
      lassign $box xl yl xh yh
      if {$xh - $xl > $yh - $yl} {
        lappend rails [list [expr {($yl + $yh) / 2}] $xl $xh]
      }
    }
    foreach strap $new_m5 {
      set x [lindex $strap 0]
      foreach rail $rails {
        lassign $rail y xl xh
        if {![crossing $y $wyl $wyh [um 0.3]] || ![crossing $x $xl $xh [um 0.2]]} {
          continue
        }
        add_stack $wire $x $y
        dict incr added stacks
      }
    }

    # Cuts between M5 and M6 where either is new
    foreach vertical [concat $old_m5 $new_m5] {
      lassign $vertical x yl yh
      foreach horizontal [concat $old_m6 $new_m6] {
        lassign $horizontal y xl xh
        if {[lsearch -exact $new_m5 $vertical] < 0 && [lsearch -exact $new_m6 $horizontal] < 0} {
          continue
        }
        if {[crossing $x $xl $xh [um 0.2]] && [crossing $y $yl $yh [um 0.2]]} {
          odb::dbSBox_create $wire $m5_m6_via $x $y STRIPE
          dict incr added cuts
        }
      }
    }

    # Cuts from new M6 straps to M7
    foreach strap [vertical_straps $net M7] {
      lassign $strap x yl yh
      foreach horizontal $new_m6 {
        lassign $horizontal y xl xh
        if {[crossing $x $xl $xh [um 0.4]] && [crossing $y $yl $yh [um 0.2]]} {
          odb::dbSBox_create $wire $m6_m7_via $x $y STRIPE
          dict incr added cuts
        }
      }
    }
  }
}

# STRAP PIECES AT SINGLE SPOTS
# Each piece is {net x y_low y_high} in um: an M5 strap segment with a stack
# on every rail of its net that it crosses and a cut to each M6 strap of its
# net.
foreach piece $eco_spot_straps {
  lassign $piece net_name x yl yh
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  set x [um $x]
  set yl [um $yl]
  set yh [um $yh]
  set m5_half [expr {[um [dict get $eco_strap_widths M5]] / 2}]
  odb::dbSBox_create $wire [$tech findLayer M5] [expr {$x - $m5_half}] $yl [expr {$x + $m5_half}] $yh STRIPE
  dict incr added M5
  foreach box [supply_boxes $net M2] {
    lassign $box bxl byl bxh byh
    set y [expr {($byl + $byh) / 2}]
    if {$bxh - $bxl > $byh - $byl && $y - $yl >= [um 0.1] && $yh - $y >= [um 0.1] && $x - [um 0.2] >= $bxl
        && $x + [um 0.2] <= $bxh} {
      add_stack $wire $x $y
      dict incr added stacks
    }
  }
  foreach strap [horizontal_straps $net M6] {
    lassign $strap y sxl sxh
    if {$y - $yl >= [um 0.15] && $yh - $y >= [um 0.15] && $x > $sxl && $x < $sxh} {
      odb::dbSBox_create $wire $m5_m6_via $x $y STRIPE
      dict incr added cuts
    }
  }
}
utl::info FLW 73 [format "Added %d M5 and %d M6 strap pieces, %d stacks and %d cuts." \
  [dict get $added M5] [dict get $added M6] [dict get $added stacks] [dict get $added cuts]]

# CELL MOVES
# Each named cell goes to the place free of logic, within a few rows and um of where it
# stands, whose centre is nearest to the middle of a VDD and VSS strap pair
# that crosses its row. The stacks under that pair then take its current off
# the M1 and M2 rails within a fraction of a um.
proc strap_pairs {row_y} {
  set pairs {}
  set ground_x {}
  foreach strap [vertical_straps $::ground M5] {
    lassign $strap x yl yh
    if {$yl <= $row_y && $yh >= $row_y} {
      lappend ground_x $x
    }
  }
  foreach strap [vertical_straps $::power M5] {
    lassign $strap x yl yh
    if {$yl > $row_y || $yh < $row_y} {
      continue
    }
    foreach other $ground_x {
      if {abs($other - $x) <= [um 0.25]} {
        lappend pairs [expr {($x + $other) / 2}]
      }
    }
  }
  return [lsort -integer -unique $pairs]
}

proc fill_cell {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

proc occupied {xl yl xh yh except} {
  set boxes {}
  foreach inst [$::block getInsts] {
    if {$inst eq $except || [fill_cell $inst]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $xl && [$box xMin] < $xh && [$box yMax] > $yl && [$box yMin] < $yh} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc move_to_pair {name rows reach} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 70 "ECO move: no instance $name."
  }
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set reach [um $reach]
  set taken [occupied [expr {$x0 - $reach - $width}] [expr {$y0 - $rows * $height}] \
    [expr {$x0 + $reach + 2 * $width}] [expr {$y0 + ($rows + 1) * $height}] $inst]
  set best {}
  foreach row [$::block getRows] {
    set row_box [$row getBBox]
    set row_y [$row_box yMin]
    if {abs($row_y - $y0) > $rows * $height} {
      continue
    }
    set site [[$row getSite] getWidth]
    set row_x [$row_box xMin]
    foreach pair [strap_pairs [expr {$row_y + $height / 2}]] {
      if {abs($pair - $x0 - $width / 2) > $reach} {
        continue
      }
      set centred [expr {$row_x + round(double($pair - $width / 2 - $row_x) / $site) * $site}]
      for {set step -$::eco_move_steps} {$step <= $::eco_move_steps} {incr step} {
        set x [expr {$centred + $step * $site}]
        if {$x < $row_x || $x + $width > [$row_box xMax]} {
          continue
        }
        set free 1
        foreach other $taken {
          lassign $other oxl oyl oxh oyh
          if {$oxh > $x && $oxl < $x + $width && $oyh > $row_y && $oyl < $row_y + $height} {
            set free 0
            break
          }
        }
        if {!$free} {
          continue
        }
        set cost [expr {abs($x + $width / 2 - $pair) + 0.1 * (abs($x - $x0) + abs($row_y - $y0))}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $x $row_y [$row getOrient] $pair]
        }
      }
    }
  }
  if {$best eq ""} {
    utl::warn FLW 71 "ECO move: no free place near a strap pair for $name."
    return
  }
  lassign $best cost x y orient pair
  if {$x == $x0 && $y == $y0} {
    utl::info FLW 75 "$name already stands next to a strap pair."
    return
  }
  foreach other [$::block getInsts] {
    set box [$other getBBox]
    if {[fill_cell $other] && [$box xMax] > $x && [$box xMin] < $x + $width && [$box yMin] == $y} {
      odb::dbInst_destroy $other
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  utl::info FLW 72 [format "Moved %s from (%.3f, %.3f) to (%.3f, %.3f), %.3f um from a strap pair." $name \
    [expr {double($x0) / $::dbu}] [expr {double($y0) / $::dbu}] [expr {double($x) / $::dbu}] \
    [expr {double($y) / $::dbu}] [expr {abs($x + $width / 2 - $pair) / double($::dbu)}]]
}

foreach name $eco_moves {
  move_to_pair $name $eco_move_rows $eco_move_reach
}

# GLOBAL ROUTE OF THE CHANGED NETS
check_placement -verbose
global_route -end_incremental -congestion_report_file $results_dir/congestion.rpt
write_db $results_dir/eco_place.odb
write_def $results_dir/eco_place.def
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "groute"} {
  exit
}

# DETAILED ROUTE AROUND THE NEW METAL
detailed_route -output_drc $results_dir/route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
check_wiring

# FILL
# Only the gaps get new fill, so the release's fill cells keep their names.
filler_placement -prefix ECO_FILL_ $filler_cells
check_placement -verbose

# SAVE
write_db $results_dir/eco.odb
write_def $results_dir/eco.def
