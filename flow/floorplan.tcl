set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $thread_count
set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)

# READ DESIGN
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$context_master.lef
read_lef $platform_dir/lef/$deadline_master.lef
source $flow_dir/libraries.tcl
read_verilog $::env(NETLIST)
link_design oldmeldrum_ack
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# SCAN FLOPS
# Swapped before sizing, so that the outline counts the scan flops.
source $flow_dir/scan_swap.tcl

# OUTLINE
# The die is fixed in the settings. The areas are measured for the report.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach library [[ord::get_db] getLibs] {
  if {[$library findSite $site_name] != "NULL"} {
    set site [$library findSite $site_name]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
utl::info FLW 20 [format "Cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%." \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / $core_width / $core_height}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/openRoad/make_tracks.tcl

# FIND MACROS
# Banks are found by master and by the bank index in the instance name.
set contexts {}
set deadlines {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  # The netlist escapes the brackets of generate blocks.
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp $macro_bank_pattern $name -> bank]} {
    utl::error FLW 21 "Macro $name has no bank index."
  }
  if {$master_name == $context_master} {
    if {![regexp $macro_context_pattern $name -> index]} {
      utl::error FLW 22 "Context SRAM $name has no index."
    }
    dict set contexts $bank $index $inst
  } elseif {$master_name == $deadline_master} {
    dict lappend deadlines $bank $inst
  } else {
    utl::error FLW 23 "Macro $name of $master_name has no place in the floorplan."
  }
}
foreach bank [concat {*}$tile_banks] {
  if {![dict exists $contexts $bank] || [dict size [dict get $contexts $bank]] != [lindex $macros_per_bank 0]
      || ![dict exists $deadlines $bank] || [llength [dict get $deadlines $bank]] != [lindex $macros_per_bank 1]} {
    utl::error FLW 24 "Bank $bank does not have $macros_per_bank context and deadline SRAMs."
  }
}
if {[dict size $contexts] != [llength [concat {*}$tile_banks]]} {
  utl::error FLW 25 "Found banks [dict keys $contexts], the floorplan has [concat {*}$tile_banks]."
}

# TILES AND TIERS
set context [[ord::get_db] findMaster $context_master]
set deadline [[ord::get_db] findMaster $deadline_master]
set context_width [expr {double([$context getWidth]) / $dbu}]
set context_height [expr {double([$context getHeight]) / $dbu}]
set deadline_width [expr {double([$deadline getWidth]) / $dbu}]
set deadline_height [expr {double([$deadline getHeight]) / $dbu}]

set tiles_per_tier [llength [lindex $tile_banks 0]]
set tile_width [expr {floor(($core_width - 2 * $strip_width - $channel_width) / $tiles_per_tier / $site_width) * $site_width}]
set channel [expr {$core_width - 2 * $strip_width - $tiles_per_tier * $tile_width}]
set column_width [expr {$tile_width - 2 * $context_width}]
set north_y [expr {floor(($core_ury - $context_height) / $macro_grid) * $macro_grid}]
set south_y [expr {ceil($core_lly / $macro_grid) * $macro_grid}]
set spine_lly [expr {$south_y + $context_height}]
set spine_ury $north_y
set spine_height [expr {$spine_ury - $spine_lly}]
if {$spine_height < $spine_min_height} {
  utl::error FLW 26 "The spine is only $spine_height um tall."
}
if {$column_width < $deadline_width + 4 * $macro_halo} {
  utl::error FLW 27 "The logic column is only $column_width um wide."
}
utl::info FLW 28 [format "Tile %.2f um, logic column %.2f um, channel %.2f um, spine %.2f um." \
  $tile_width $column_width $channel $spine_height]

# PLACE MACROS
# The west context SRAM is mirrored so that both face the logic column. The
# deadline SRAM stands at the spine end of the column, pins toward the die's
# vertical centre line.
set column_ranges {}
foreach tier {0 1} {
  set tier_y [expr {$tier == 0 ? $north_y : $south_y}]
  for {set position 0} {$position < $tiles_per_tier} {incr position} {
    set bank [lindex $tile_banks $tier $position]
    set tile_x [expr {$core_llx + $strip_width + $position * $tile_width}]
    if {$position >= $tiles_per_tier / 2} {
      set tile_x [expr {$tile_x + $channel}]
    }
    set tile_x [expr {$core_llx + round(($tile_x - $core_llx) / $site_width) * $site_width}]
    set column_llx [expr {$tile_x + $context_width}]
    set column_urx [expr {$tile_x + $tile_width - $context_width}]
    if {$tier == 0} {
      lappend column_ranges [list $column_llx $column_urx]
    }
    place_macro -macro_name [[dict get $contexts $bank 0] getName] \
      -location [list $tile_x $tier_y] -orientation MY -exact
    place_macro -macro_name [[dict get $contexts $bank 1] getName] \
      -location [list $column_urx $tier_y] -orientation R0 -exact
    set deadline_x [expr {($column_llx + $column_urx - $deadline_width) / 2}]
    set deadline_x [expr {$core_llx + round(($deadline_x - $core_llx) / $site_width) * $site_width}]
    if {$tier == 0} {
      set deadline_y $tier_y
    } else {
      set deadline_y [expr {$tier_y + $context_height - $deadline_height}]
    }
    set deadline_orient [expr {$position < $tiles_per_tier / 2 ? "MY" : "R0"}]
    place_macro -macro_name [[lindex [dict get $deadlines $bank] 0] getName] \
      -location [list $deadline_x $deadline_y] -orientation $deadline_orient -exact
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# KEEP-OUTS AND TAPS
# Rows are cut a halo's width around every SRAM, so no cell sits against its pins.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers

# POWER GRID
source $flow_dir/pdn.tcl

# PINS
set spine_centre [expr {($spine_lly + $spine_ury) / 2}]
set channel_centre [expr {$core_llx + $strip_width + $tiles_per_tier / 2 * $tile_width + $channel / 2}]
set pin_groups [list left $west_pins $spine_centre right $east_pins $spine_centre \
  top $north_pins $channel_centre bottom $south_pins $channel_centre]
foreach {edge patterns centre} $pin_groups {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  set half [expr {max([llength $names] * $pin_spacing, 4.0) / 2}]
  set_io_pin_constraint -pin_names $names \
    -region [format "%s:%.3f-%.3f" $edge [expr {$centre - $half}] [expr {$centre + $half}]]
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

# SAVE
write_db $results_dir/floorplan.odb
write_def $results_dir/floorplan.def
