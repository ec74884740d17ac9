# SUPPLY NETS
add_global_connection -net $power_net -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# BUMP PADS
# Each bump lands on a 20 um M9 pin shape. VDD sits where i + j is even.
# The array is centred on the die, so the margin left by a die that is not a
# whole number of pitches is shared by opposite edges.
set bump_layer [[[ord::get_db] getTech] findLayer M9]
set power_term [odb::dbBTerm_create [$block findNet $power_net] $power_net]
set ground_term [odb::dbBTerm_create [$block findNet $ground_net] $ground_net]
foreach term [list $power_term $ground_term] {
  $term setSigType [[$term getNet] getSigType]
  $term setIoType INOUT
}
set bump_half [expr {$bump_size / 2}]
set bump_columns [expr {int(floor(($die_width - $bump_size) / $bump_pitch)) + 1}]
set bump_rows [expr {int(floor(($die_height - $bump_size) / $bump_pitch)) + 1}]
set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]
set bump_count 0
for {set i 0} {$i < $bump_columns} {incr i} {
  for {set j 0} {$j < $bump_rows} {incr j} {
    set x [expr {$bump_x0 + $i * $bump_pitch}]
    set y [expr {$bump_y0 + $j * $bump_pitch}]
    set term [expr {($i + $j) % 2 == 0 ? $power_term : $ground_term}]
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin $bump_layer \
      [expr {round(($x - $bump_half) * $dbu)}] [expr {round(($y - $bump_half) * $dbu)}] \
      [expr {round(($x + $bump_half) * $dbu)}] [expr {round(($y + $bump_half) * $dbu)}]
    $pin setPlacementStatus FIRM
    incr bump_count
  }
}
utl::info FLW 40 [format "Placed %d bump pads, %d x %d from (%.2f, %.2f) um." \
  $bump_count $bump_columns $bump_rows $bump_x0 $bump_y0]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Vertical straps at a base pitch everywhere, with a second set halfway between
# them over each logic column. M6 gets its second set over both tiers.
set mesh {M5 0.12 0.072 5.4 0.3 M6 0.288 0.096 5.4 0.513 M7 0.544 0.224 10.8 0.8}
foreach {layer width spacing pitch offset} $mesh {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  if {$layer == "M6"} {
    set ranges [list [list $south_y [expr {$south_y + $context_height}]] \
      [list $north_y [expr {$north_y + $context_height}]]]
    set origin $core_lly
  } else {
    set ranges $column_ranges
    set origin $core_llx
  }
  foreach range $ranges {
    lassign $range low high
    set first [expr {int(ceil(($low - $origin - $offset - $pitch / 2) / $pitch))}]
    set last [expr {int(floor(($high - $origin - $offset - $pitch / 2 - 2 * $width - $spacing) / $pitch))}]
    if {$last >= $first} {
      add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
        -offset [expr {$offset + $pitch / 2 + $first * $pitch}] -number_of_straps [expr {$last - $first + 1}]
    }
  }
}

# M8 and M9 carry only power. Straps over 1 um wide need 1 um of spacing on these layers.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches keep the via arrays to the deck's spacing between these layers.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRIDS
# The SRAMs' supply pins run east to west on M4, so the M5 straps cross them,
# at twice the base density to carry each SRAM's own current to M6.
define_pdn_grid -name sram -macro -cells [list $context_master $deadline_master] -halo 1.0 -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.64 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# BUMP PINS ON THE STRAPS
# A pad square of drawn M9 would break the layer's 2 um width limit, and the
# grid cuts every M9 strap short of each pad. So the pad's own rail's straps
# are drawn on across it, and the pad's pin becomes the pieces of those
# straps that lie inside the square: drawn metal under every pin shape,
# spread over the whole pad.
foreach term [list $power_term $ground_term] {
  set net [$term getNet]
  set strap_boxes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box getTechLayer] == $bump_layer} {
        lappend strap_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set bump_wire [odb::dbSWire_create $net ROUTED]
  foreach pad [$term getBPins] {
    set square [lindex [$pad getBoxes] 0]
    set pad_xl [$square xMin]
    set pad_yl [$square yMin]
    set pad_xh [$square xMax]
    set pad_yh [$square yMax]
    set columns [dict create]
    foreach strap $strap_boxes {
      lassign $strap xl yl xh yh
      if {$xh <= $pad_xl || $xl >= $pad_xh} {
        continue
      }
      set column [list $xl $xh]
      if {![dict exists $columns $column]} {
        dict set columns $column [list $pad_yl $pad_yh]
      }
      lassign [dict get $columns $column] low high
      if {$yh <= $pad_yl && ($low == $pad_yl || $yh > $low)} {
        set low $yh
      }
      if {$yl >= $pad_yh && ($high == $pad_yh || $yl < $high)} {
        set high $yl
      }
      dict set columns $column [list $low $high]
    }
    if {[dict size $columns] == 0} {
      utl::error FLW 41 "No [$net getName] strap runs through the pad at ([expr {$pad_xl / $dbu}], [expr {$pad_yl / $dbu}])."
    }
    dict for {column span} $columns {
      lassign $column xl xh
      lassign $span low high
      odb::dbSBox_create $bump_wire $bump_layer $xl $low $xh $high STRIPE
      set pin [odb::dbBPin_create $term]
      odb::dbBox_create $pin $bump_layer [expr {max($xl, $pad_xl)}] $pad_yl [expr {min($xh, $pad_xh)}] $pad_yh
      $pin setPlacementStatus FIRM
    }
    odb::dbBPin_destroy $pad
  }
}
