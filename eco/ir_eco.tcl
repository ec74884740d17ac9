# IR ECO on the release layout. Reads the routed database named by ECO_START,
# adds supply strap pieces with their via stacks in the windows of
# eco/settings.tcl, clear of the signal routes that each window keeps, moves
# the listed cells (if any) to free sites next to a via stack pair, reroutes
# the touched signal nets incrementally, reports which nets the router moved,
# and writes eco.odb and eco.def to RESULTS_DIR. ECO_STOP=groute stops after
# the global route, with eco_place.odb and eco_place.def written for a first
# IR check. ECO_SETTINGS names a file sourced after the settings, for trials.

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

# SIGNAL ROUTES TO KEEP
# New supply metal stays clear of the signal wires and vias already routed,
# by the clearance of eco_route_clearance on each layer, so that the router
# has no net to move: a strap is cut into pieces around them, and a stack or
# cut that would come too near one is left out. Every signal shape within
# 2 um of a window or piece goes into bins of 2 um.
set keep_routes [expr {[info exists eco_route_clearance] && [llength $eco_route_clearance] > 0}]
set bin [um 2.0]
set regions {}
foreach window $eco_strap_windows {
  lappend regions [lmap value [lrange $window 0 3] {um $value}]
}
foreach piece $eco_spot_straps {
  lassign $piece net_name x yl yh
  lappend regions [list [um [expr {$x - 1.0}]] [um $yl] [um [expr {$x + 1.0}]] [um $yh]]
}
proc in_regions {xl yl xh yh} {
  foreach region $::regions {
    lassign $region rxl ryl rxh ryh
    if {$xh > $rxl - $::bin && $xl < $rxh + $::bin && $yh > $ryl - $::bin && $yl < $ryh + $::bin} {
      return 1
    }
  }
  return 0
}

# A window or piece may end in a mode: "all" keeps every signal route,
# "timing" only those of the nets whose delay sets the release's tightest
# hold (below), "scan" only the clock and scan data nets among them, and
# "none" lets the router move any net. Without a mode a window keeps all.
proc region_mode {spec length} {
  if {[llength $spec] > $length} {
    return [lindex $spec $length]
  }
  return all
}
set region_modes {}
foreach window $eco_strap_windows {
  lappend region_modes [region_mode $window 4]
}
foreach piece $eco_spot_straps {
  lappend region_modes [region_mode $piece 4]
}
foreach mode $region_modes {
  if {$mode ni {all timing scan none}} {
    utl::error FLW 80 "ECO: unknown window mode $mode."
  }
}

# Nets kept in "timing" regions: the clock nets, whose routes set the
# capture times, every net from an input port up to the first register,
# which carries the block's tightest hold paths (input to skid register),
# and the scan data nets into SI pins, which carry the shift mode's.
proc timing_nets {} {
  set kept [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set kept [$net getName] scan
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [$iterm isInputSignal]} {
        dict set kept [$net getName] scan
        break
      }
    }
  }
  set front {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
      lappend front [$bterm getNet]
    }
  }
  set cone 0
  for {set depth 0} {$depth < 16 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach net $front {
      if {[dict exists $kept [$net getName]] && $depth > 0} {
        continue
      }
      if {![dict exists $kept [$net getName]]} {
        dict set kept [$net getName] cone
      }
      incr cone
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master getType] ne "CORE"} {
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set front $next
  }
  utl::info FLW 81 [format "Timing regions keep %d nets: clock, scan data and %d of input cones." \
    [dict size $kept] $cone]
  return $kept
}
set timing_kept [dict create]
if {"timing" in $region_modes || "scan" in $region_modes} {
  set timing_kept [timing_nets]
}

# The mode of the region that a shape lies in or near
proc shape_mode {xl yl xh yh} {
  foreach region $::regions mode $::region_modes {
    lassign $region rxl ryl rxh ryh
    if {$xh > $rxl - $::bin && $xl < $rxh + $::bin && $yh > $ryl - $::bin && $yl < $ryh + $::bin} {
      return $mode
    }
  }
  return ""
}

set obstacles [dict create]
set signatures [dict create]
set guarded [dict create]
set clock_halo 0
set clock_halo_layers {}
set clock_halo_except {}
if {[info exists eco_clock_halo]} {
  lassign $eco_clock_halo clock_halo_um clock_halo_layers clock_halo_except
  set clock_halo [um $clock_halo_um]
}
proc add_obstacle {layer xl yl xh yh} {
  for {set i [expr {$xl / $::bin}]} {$i <= $xh / $::bin} {incr i} {
    for {set j [expr {$yl / $::bin}]} {$j <= $yh / $::bin} {incr j} {
      dict lappend ::obstacles "$layer,$i,$j" [list $xl $yl $xh $yh]
    }
  }
}

# Shapes of a net's signal wire, as a list of {layer xl yl xh yh}; a via
# counts on both of its metal layers and on its cut layer.
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        lappend shapes [list [$layer getName] {*}$box]
      }
      foreach via_box [$via getBoxes] {
        set layer [$via_box getTechLayer]
        if {[$layer getType] eq "CUT"} {
          lappend shapes [list [$layer getName] {*}$box]
          break
        }
      }
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] {*}$box]
    }
  }
  return $shapes
}

if {$keep_routes} {
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set near 0
    set kind ""
    if {[dict exists $timing_kept [$net getName]]} {
      set kind [dict get $timing_kept [$net getName]]
    }
    # A clock wire on the layers of eco_clock_halo keeps a wider gap, so
    # that new straps alongside it add no coupling to the tree's loads; the
    # nets that it names as exceptions keep only the layer's clearance
    set halo 0
    if {[$net getSigType] eq "CLOCK"} {
      set halo $clock_halo
      foreach pattern $clock_halo_except {
        if {[string match $pattern [$net getName]]} {
          set halo 0
        }
      }
    }
    foreach shape [wire_shapes $net] {
      lassign $shape layer xl yl xh yh
      set mode [shape_mode $xl $yl $xh $yh]
      if {$mode eq ""} {
        continue
      }
      set near 1
      if {$mode eq "all" || ($mode eq "timing" && $kind ne "") || ($mode eq "scan" && $kind eq "scan")} {
        if {$halo > 0 && $layer in $clock_halo_layers} {
          add_obstacle $layer [expr {$xl - $halo}] [expr {$yl - $halo}] [expr {$xh + $halo}] [expr {$yh + $halo}]
        } else {
          add_obstacle $layer $xl $yl $xh $yh
        }
        dict set guarded [$net getName] 1
      }
    }
    if {$near} {
      dict set signatures [$net getName] [wire_shapes $net]
    }
  }
  utl::info FLW 76 [format "%d signal nets have wires within 2 um of the ECO's windows." \
    [dict size $signatures]]
}

# Clearance on a layer, in dbu; a cut layer takes its lower metal's.
proc clearance {layer} {
  if {[dict exists $::eco_route_clearance $layer]} {
    return [um [dict get $::eco_route_clearance $layer]]
  }
  if {[regexp {^V([0-9])$} $layer -> level] && [dict exists $::eco_route_clearance M$level]} {
    return [um [dict get $::eco_route_clearance M$level]]
  }
  utl::error FLW 77 "ECO: no route clearance for layer $layer."
}

# Signal shapes on a layer that come nearer than its clearance to a box
proc blockers {layer xl yl xh yh} {
  if {!$::keep_routes} {
    return {}
  }
  set gap [clearance $layer]
  set xl [expr {$xl - $gap}]
  set yl [expr {$yl - $gap}]
  set xh [expr {$xh + $gap}]
  set yh [expr {$yh + $gap}]
  set found {}
  for {set i [expr {$xl / $::bin}]} {$i <= $xh / $::bin} {incr i} {
    for {set j [expr {$yl / $::bin}]} {$j <= $yh / $::bin} {incr j} {
      if {![dict exists $::obstacles "$layer,$i,$j"]} {
        continue
      }
      foreach box [dict get $::obstacles "$layer,$i,$j"] {
        lassign $box oxl oyl oxh oyh
        if {$oxh > $xl && $oxl < $xh && $oyh > $yl && $oyl < $yh} {
          lappend found $box
        }
      }
    }
  }
  return $found
}

# Pieces of a strap free of signal shapes: a vertical strap at x from low to
# high, or a horizontal one at y, with half its width; pieces shorter than
# eco_min_piece are dropped.
proc free_pieces {layer vertical centre half low high} {
  set gap [clearance $layer]
  if {$vertical} {
    set found [blockers $layer [expr {$centre - $half}] $low [expr {$centre + $half}] $high]
  } else {
    set found [blockers $layer $low [expr {$centre - $half}] $high [expr {$centre + $half}]]
  }
  set cuts {}
  foreach box $found {
    lassign $box oxl oyl oxh oyh
    if {$vertical} {
      lappend cuts [list [expr {$oyl - $gap}] [expr {$oyh + $gap}]]
    } else {
      lappend cuts [list [expr {$oxl - $gap}] [expr {$oxh + $gap}]]
    }
  }
  set pieces {}
  set start $low
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut cl ch
    if {$cl > $start} {
      lappend pieces [list $start $cl]
    }
    set start [expr {max($start, $ch)}]
  }
  if {$start < $high} {
    lappend pieces [list $start $high]
  }
  set minimum [um $::eco_min_piece]
  return [lmap piece $pieces {
    if {[lindex $piece 1] - [lindex $piece 0] < $minimum} continue
    set piece
  }]
}

# Whether a via placed at x y keeps its clearance on every layer it has but
# those where its pad lies inside a supply strap that is there already
proc via_free {via x y {inside {}}} {
  foreach box [$via getBoxes] {
    set layer [[$box getTechLayer] getName]
    if {[lsearch -exact $inside $layer] >= 0} {
      continue
    }
    if {[llength [blockers $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]] > 0} {
      return 0
    }
  }
  return 1
}

proc stack_free {x y} {
  foreach via $::stack_vias {
    if {![via_free $via $x $y]} {
      return 0
    }
  }
  # the M3 patch
  if {[llength [blockers M3 [expr {$x - [um 0.045]}] [expr {$y - [um 0.017]}] \
                  [expr {$x + [um 0.045]}] [expr {$y + [um 0.017]}]]] > 0} {
    return 0
  }
  return 1
}

# The column for a new M5 strap: the halfway place, or with eco_strap_shift
# set, the M5 track within that many tracks of it that leaves room for the
# most stacks on the rails below (M2 to M5 clear of signal routes) and
# stays the grid's pair spacing from the other net's new straps; the halfway
# place wins a tie.
proc best_column {x rails yl yh others} {
  if {!$::keep_routes || ![info exists ::eco_strap_shift] || $::eco_strap_shift == 0} {
    return $x
  }
  set pitch [um 0.048]
  set best $x
  set best_count -1
  set offsets [list 0]
  for {set k 1} {$k <= $::eco_strap_shift} {incr k} {
    lappend offsets $k -$k
  }
  foreach k $offsets {
    set column [expr {$x + $k * $pitch}]
    # no nearer to the other net's new straps than the grid's own pairs
    if {[near_any $column $others [um $::eco_pair_spacing]]} {
      continue
    }
    set count 0
    foreach rail $rails {
      lassign $rail y rxl rxh
      if {![crossing $y $yl $yh [um 0.3]] || ![crossing $column $rxl $rxh [um 0.2]]} {
        continue
      }
      if {[stack_free $column $y]} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best $column
      set best_count $count
    }
  }
  return $best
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
# New M5 columns split the base pitch into eco_strap_divisions parts (2:
# halfway only); a window may give its own count after its mode.
if {![info exists eco_strap_divisions]} {
  set eco_strap_divisions 2
}
proc column_offsets {divisions} {
  set offsets {}
  for {set k 1} {$k < $divisions} {incr k} {
    set offset [um [expr {$::eco_strap_pitch * $k / $divisions}]]
    lappend offsets $offset -$offset
  }
  return $offsets
}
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

set added [dict create M5 0 M6 0 stacks 0 cuts 0 stacks_left_out 0 cuts_left_out 0]
proc crossing {value low high margin} {
  return [expr {$value - $margin >= $low && $value + $margin <= $high}]
}

foreach window $eco_strap_windows {
  lassign [lmap value [lrange $window 0 3] {um $value}] wxl wyl wxh wyh
  set divisions $eco_strap_divisions
  if {[llength $window] > 5} {
    set divisions [lindex $window 5]
  }
  set m5_offsets [column_offsets $divisions]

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

  set other_m5 {}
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
    # Rails of this net in the window, as {y x_low x_high}
    set rails {}
    foreach box [supply_boxes $net M2] {
      lassign $box xl yl xh yh
      if {$xh - $xl > $yh - $yl} {
        lappend rails [list [expr {($yl + $yh) / 2}] $xl $xh]
      }
    }
    set new_m5 {}
    foreach strap $old_m5 {
      set x [lindex $strap 0]
      foreach candidate [lmap offset $m5_offsets {expr {$x + $offset}}] {
        if {$candidate > $wxl && $candidate < $wxh && ![near_any $candidate $all_m5 $clear]
            && ![near_any $candidate [lmap new $new_m5 {lindex $new 0}] $clear]} {
          set column [best_column $candidate $rails $wyl $wyh $other_m5]
          lappend new_m5 [list $column $wyl $wyh]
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
    # Strap pieces clear of the signal routes
    set m5_half [expr {[um [dict get $eco_strap_widths M5]] / 2}]
    set m6_half [expr {[um [dict get $eco_strap_widths M6]] / 2}]
    set pieces {}
    foreach strap $new_m6 {
      lassign $strap y xl xh
      foreach piece [free_pieces M6 0 $y $m6_half $xl $xh] {
        lappend pieces [list $y {*}$piece]
      }
    }
    set new_m6 $pieces
    set pieces {}
    foreach strap $new_m5 {
      lassign $strap x yl yh
      foreach piece [free_pieces M5 1 $x $m5_half $yl $yh] {
        lappend pieces [list $x {*}$piece]
      }
    }
    set new_m5 $pieces

    # Cuts between M5 and M6 where either is new, and from new M6 to M7. A
    # cut's pad on a strap that was there already lies inside that strap, so
    # only its new pads and its cut keep clear of the signal routes.
    set cuts_56 {}
    foreach vertical [concat $old_m5 $new_m5] {
      lassign $vertical x yl yh
      set vertical_new [expr {[lsearch -exact $new_m5 $vertical] >= 0}]
      foreach horizontal [concat $old_m6 $new_m6] {
        lassign $horizontal y xl xh
        set horizontal_new [expr {[lsearch -exact $new_m6 $horizontal] >= 0}]
        if {!$vertical_new && !$horizontal_new} {
          continue
        }
        if {[crossing $x $xl $xh [um 0.2]] && [crossing $y $yl $yh [um 0.2]]} {
          set inside {}
          if {!$vertical_new} {lappend inside M5}
          if {!$horizontal_new} {lappend inside M6}
          if {![via_free $m5_m6_via $x $y $inside]} {
            dict incr added cuts_left_out
            continue
          }
          lappend cuts_56 [list $x $y [expr {$vertical_new ? $vertical : ""}] \
            [expr {$horizontal_new ? $horizontal : ""}]]
        }
      }
    }
    set cuts_67 {}
    foreach strap [vertical_straps $net M7] {
      lassign $strap x yl yh
      foreach horizontal $new_m6 {
        lassign $horizontal y xl xh
        if {[crossing $x $xl $xh [um 0.4]] && [crossing $y $yl $yh [um 0.2]]} {
          if {![via_free $m6_m7_via $x $y M7]} {
            dict incr added cuts_left_out
            continue
          }
          lappend cuts_67 [list $x $y $horizontal]
        }
      }
    }

    # Only pieces that a chain of cuts joins to the grid are kept; a piece
    # that no cut reaches would be a floating shape.
    set joined [dict create]
    foreach cut $cuts_67 {
      dict set joined [lindex $cut 2] 1
    }
    set growing 1
    while {$growing} {
      set growing 0
      foreach cut $cuts_56 {
        lassign $cut x y vertical horizontal
        set vertical_on [expr {$vertical eq "" || [dict exists $joined $vertical]}]
        set horizontal_on [expr {$horizontal eq "" || [dict exists $joined $horizontal]}]
        if {$vertical_on && !$horizontal_on} {
          dict set joined $horizontal 1
          set growing 1
        } elseif {$horizontal_on && !$vertical_on} {
          dict set joined $vertical 1
          set growing 1
        }
      }
    }
    set new_m5 [lmap strap $new_m5 {if {![dict exists $joined $strap]} continue; set strap}]
    set new_m6 [lmap strap $new_m6 {if {![dict exists $joined $strap]} continue; set strap}]
    set other_m5 [concat $other_m5 [lmap strap $new_m5 {lindex $strap 0}]]
    utl::info FLW 74 [format "Window (%s): %s M5 at %s, M6 at %s um." $window [$net getName] \
      [lmap new $new_m5 {format %.3f:%.3f-%.3f {*}[lmap v $new {expr {double($v) / $dbu}}]}] \
      [lmap new $new_m6 {format %.3f:%.3f-%.3f {*}[lmap v $new {expr {double($v) / $dbu}}]}]]

    # Strap metal
    foreach strap $new_m5 {
      lassign $strap x yl yh
      odb::dbSBox_create $wire [$tech findLayer M5] [expr {$x - $m5_half}] $yl [expr {$x + $m5_half}] $yh STRIPE
      dict incr added M5
    }
    foreach strap $new_m6 {
      lassign $strap y xl xh
      odb::dbSBox_create $wire [$tech findLayer M6] $xl [expr {$y - $m6_half}] $xh [expr {$y + $m6_half}] STRIPE
      dict incr added M6
    }

    # Stacks onto the rails under each new M5 strap
    foreach strap $new_m5 {
      lassign $strap x yl yh
      foreach rail $rails {
        lassign $rail y xl xh
        if {![crossing $y $yl $yh [um 0.3]] || ![crossing $x $xl $xh [um 0.2]]} {
          continue
        }
        if {![stack_free $x $y]} {
          dict incr added stacks_left_out
          continue
        }
        add_stack $wire $x $y
        dict incr added stacks
      }
    }

    # Cuts of the kept pieces
    foreach cut $cuts_56 {
      lassign $cut x y vertical horizontal
      if {($vertical eq "" || [dict exists $joined $vertical])
          && ($horizontal eq "" || [dict exists $joined $horizontal])} {
        odb::dbSBox_create $wire $m5_m6_via $x $y STRIPE
        dict incr added cuts
      }
    }
    foreach cut $cuts_67 {
      lassign $cut x y horizontal
      if {[dict exists $joined $horizontal]} {
        odb::dbSBox_create $wire $m6_m7_via $x $y STRIPE
        dict incr added cuts
      }
    }
  }
}

# STRAP PIECES AT SINGLE SPOTS
# Each piece is {net x y_low y_high} in um: an M5 strap segment with a stack
# on every rail of its net that it crosses and a cut to each M6 strap of its
# net. Where signal routes cross it, only the parts clear of them that meet
# an M6 strap are added.
set m5_half [expr {[um [dict get $eco_strap_widths M5]] / 2}]

# The parts of a piece at column x that keep clear of the kept routes and
# reach an M6 strap, each as {y_low y_high cuts stacks}
proc spot_parts {net x yl yh} {
  set parts {}
  foreach part [free_pieces M5 1 $x $::m5_half $yl $yh] {
    lassign $part pl ph
    set cuts {}
    foreach strap [horizontal_straps $net M6] {
      lassign $strap y sxl sxh
      if {$y - $pl >= [um 0.15] && $ph - $y >= [um 0.15] && $x > $sxl && $x < $sxh
          && [via_free $::m5_m6_via $x $y M6]} {
        lappend cuts $y
      }
    }
    if {[llength $cuts] == 0} {
      continue
    }
    set stacks {}
    foreach box [supply_boxes $net M2] {
      lassign $box bxl byl bxh byh
      set y [expr {($byl + $byh) / 2}]
      if {$bxh - $bxl > $byh - $byl && $y - $pl >= [um 0.1] && $ph - $y >= [um 0.1] && $x - [um 0.2] >= $bxl
          && $x + [um 0.2] <= $bxh && [stack_free $x $y]} {
        lappend stacks $y
      }
    }
    lappend parts [list $pl $ph $cuts $stacks]
  }
  return $parts
}

# A piece may stand up to eco_spot_shift M5 tracks either side of its given
# column, on the column whose parts take the most stacks, and keeps the
# grid's pair spacing from every M5 strap of either net.
if {![info exists eco_spot_shift]} {
  set eco_spot_shift 0
}
foreach piece $eco_spot_straps {
  lassign $piece net_name x yl yh
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  set x0 [um $x]
  set yl [um $yl]
  set yh [um $yh]
  set straps {}
  foreach other [list $power $ground] {
    foreach strap [vertical_straps $other M5] {
      lassign $strap sx syl syh
      if {$syh > $yl && $syl < $yh} {
        lappend straps $sx
      }
    }
  }
  set best {}
  set best_count -1
  set offsets [list 0]
  for {set k 1} {$k <= $eco_spot_shift} {incr k} {
    lappend offsets $k -$k
  }
  foreach k $offsets {
    set column [expr {$x0 + $k * [um 0.048]}]
    if {[near_any $column $straps [um $eco_pair_spacing]]} {
      continue
    }
    set parts [spot_parts $net $column $yl $yh]
    set count 0
    foreach part $parts {
      incr count [llength [lindex $part 3]]
    }
    if {[llength $parts] > 0 && $count > $best_count} {
      set best [list $column $parts]
      set best_count $count
    }
  }
  if {$best eq ""} {
    utl::warn FLW 82 [format "Spot piece (%s): no column clear of the kept routes." $piece]
    continue
  }
  lassign $best x parts
  utl::info FLW 83 [format "Spot piece (%s) at x = %.3f um: %d parts, %d stacks." $piece \
    [expr {double($x) / $dbu}] [llength $parts] $best_count]
  foreach part $parts {
    lassign $part pl ph cuts stacks
    odb::dbSBox_create $wire [$tech findLayer M5] [expr {$x - $m5_half}] $pl [expr {$x + $m5_half}] $ph STRIPE
    dict incr added M5
    foreach y $cuts {
      odb::dbSBox_create $wire $m5_m6_via $x $y STRIPE
      dict incr added cuts
    }
    foreach y $stacks {
      add_stack $wire $x $y
      dict incr added stacks
    }
  }
}
utl::info FLW 73 [format "Added %d M5 and %d M6 strap pieces, %d stacks and %d cuts." \
  [dict get $added M5] [dict get $added M6] [dict get $added stacks] [dict get $added cuts]]
utl::info FLW 78 [format "Left out %d stacks and %d cuts that would come too near a signal route." \
  [dict get $added stacks_left_out] [dict get $added cuts_left_out]]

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

# ROUTES KEPT
# Each signal net near the new metal is compared with its release route.
if {$keep_routes} {
  set moved {}
  dict for {name shapes} $signatures {
    if {[wire_shapes [$block findNet $name]] ne $shapes} {
      lappend moved $name
    }
  }
  utl::info FLW 79 [format "%d of the %d signal nets near the new metal were rerouted: %s" \
    [llength $moved] [dict size $signatures] [lrange $moved 0 19]]
  set moved_timing [lmap name $moved {if {![dict exists $timing_kept $name]} continue; set name}]
  utl::info FLW 84 [format "%d of them are clock, scan data or input cone nets: %s" \
    [llength $moved_timing] [lrange $moved_timing 0 19]]
  set moved_guarded [lmap name $moved {if {![dict exists $guarded $name]} continue; set name}]
  utl::info FLW 85 [format "%d of them are nets that the new metal kept clear of: %s" \
    [llength $moved_guarded] [lrange $moved_guarded 0 19]]
}

# FILL
# Only the gaps get new fill, so the release's fill cells keep their names.
filler_placement -prefix ECO_FILL_ $filler_cells
check_placement -verbose

# SAVE
write_db $results_dir/eco.odb
write_def $results_dir/eco.def
