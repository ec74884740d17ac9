set eco_dir [file dirname [file normalize [info script]]]
set flow_dir [file normalize $eco_dir/../flow]
source $flow_dir/settings.tcl
set_thread_count $thread_count
set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)

# READ RELEASE 1.1 LAYOUT
source $flow_dir/libraries.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set added {}
set removed_fill {}

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# NETLIST ACCESS
# Objects are found from register and port names, which synthesis keeps, and
# from the structure of the release netlist next to them; a structure other
# than the one expected stops the script.
proc inst {name} {
  set found [$::block findInst $name]
  if {$found eq "NULL"} {
    utl::error FLW 90 "Quick-ACK ECO: no instance $name."
  }
  return $found
}

proc pin {inst_name pin_name} {
  set iterm [[inst $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    utl::error FLW 91 "Quick-ACK ECO: no pin $pin_name on $inst_name."
  }
  return $iterm
}

proc net_of {inst_name pin_name} {
  set net [[pin $inst_name $pin_name] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 92 "Quick-ACK ECO: $inst_name/$pin_name is not connected."
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 93 "Quick-ACK ECO: net [$net getName] has no cell driver."
}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc input_net {iterm pin_name} {
  return [net_of [[$iterm getInst] getName] $pin_name]
}

# The net behind a register's D pin through inverters and buffers, with its
# polarity (1 when it carries the D value, 0 when its complement).
proc source_of {register} {
  set net [net_of $register D]
  set polarity 1
  while {1} {
    set out [driver $net]
    set master [master_of $out]
    if {[regexp {^INVx} $master]} {
      set polarity [expr {!$polarity}]
    } elseif {![regexp {^BUFx} $master]} {
      break
    }
    set net [input_net $out A]
  }
  return [list $net $polarity]
}

# NEW CELLS
# Each new cell is named eco_qa_<role>; nets are named after the cell that
# drives them.
proc new_cell {master_name role connections} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 94 "Quick-ACK ECO: no master $master_name."
  }
  set name $role
  if {![string match {*$*} $role]} {
    set name eco_qa_$role
  }
  set cell [odb::dbInst_create $::block $master $name]
  foreach {pin_name net} $connections {
    [$cell findITerm $pin_name] connect $net
  }
  lappend ::added $cell
  return $cell
}

proc output_net {cell pin_name} {
  set net [odb::dbNet_create $::block "[$cell getName]_$pin_name"]
  [$cell findITerm $pin_name] connect $net
  return $net
}

proc cell {master_name role connections {output Y}} {
  set made [new_cell $master_name $role $connections]
  return [output_net $made $output]
}

# Every load of a net goes over to another net.
set touched [dict create]

proc move_loads {from to {except {}}} {
  dict set ::touched [$from getName] 1
  set moved 0
  foreach iterm [$from getITerms] {
    if {[$iterm isOutputSignal] || [lsearch -exact $except [$iterm getInst]] >= 0} {
      continue
    }
    $iterm disconnect
    $iterm connect $to
    incr moved
  }
  return $moved
}

proc move_pin {inst_name pin_name to} {
  set iterm [pin $inst_name $pin_name]
  dict set ::touched [[$iterm getNet] getName] 1
  $iterm disconnect
  $iterm connect $to
}

global_route -start_incremental

# ACK_CTRL IN THE RECEIVE INGRESS
# The write strobe, the value bit and the reset are those of the MSS hold mux
# (D = !en & q | en & value, with en = strobe & address | reset).
set mss_mux [driver [net_of {u_rx.mss[0]$_DFFE_PP_} D]]
if {[master_of $mss_mux] ne "AO32x1_ASAP7_75t_R"} {
  utl::error FLW 95 "Quick-ACK ECO: MSS bit 0 has no AO32 hold mux."
}
set mss_value [input_net $mss_mux B1]
set mss_enable [driver [input_net $mss_mux B2]]
if {![regexp {^AO21x} [master_of $mss_enable]]} {
  utl::error FLW 96 "Quick-ACK ECO: the MSS enable is not an AO21."
}
set write_strobe [input_net $mss_enable A1]
set rx_reset [input_net $mss_enable B]

# Address 0x05 from the head register's complemented outputs (bits 119:112)
proc head_bit {bit} {
  return [net_of "u_rx.head_data\[$bit\]\$_DFFE_PP_" QN]
}
set address_high [cell AND4x1_ASAP7_75t_R rx_address_high \
  [list A [head_bit 116] B [head_bit 117] C [head_bit 118] D [head_bit 119]]]
set address_ones [cell NOR2x1_ASAP7_75t_R rx_address_ones [list A [head_bit 112] B [head_bit 114]]]
set address_low [cell AND3x1_ASAP7_75t_R rx_address_low \
  [list A [head_bit 113] B [head_bit 115] C $address_ones]]
set address_match [cell AND2x2_ASAP7_75t_R rx_address_match [list A $address_high B $address_low]]
set write_ack_ctrl [cell AND2x2_ASAP7_75t_R rx_write_ack_ctrl [list A $address_match B $write_strobe]]
set hold_ack_ctrl [cell NOR2x1_ASAP7_75t_R rx_hold_ack_ctrl [list A $write_ack_ctrl B $rx_reset]]

set quickack_flop [new_cell SDFHx1_ASAP7_75t_R {u_rx.quickack$_DFFE_PP_} {}]
set quickack_n [output_net $quickack_flop QN]
set quickack [cell INVx2_ASAP7_75t_R rx_quickack [list A $quickack_n]]
set quickack_next [cell AO22x1_ASAP7_75t_R rx_quickack_next \
  [list A1 $write_ack_ctrl A2 $mss_value B1 $hold_ack_ctrl B2 $quickack]]
[$quickack_flop findITerm D] connect $quickack_next
[$quickack_flop findITerm CLK] connect [net_of {u_rx.mss[0]$_DFFE_PP_} CLK]

# Read-back: the response word's bit 0 takes the register at address 0x05
set response_mux [driver [net_of {u_rx.resp_value[0]$_DFFE_PP_} D]]
if {[master_of $response_mux] ne "AO32x1_ASAP7_75t_R"} {
  utl::error FLW 97 "Quick-ACK ECO: response bit 0 has no AO32 hold mux."
}
set read_value [input_net $response_mux A1]
set read_value_new [cell AO21x1_ASAP7_75t_R rx_read_ack_ctrl [list A1 $address_match A2 $quickack B $read_value]]
move_pin [[$response_mux getInst] getName] A1 $read_value_new

# BANK COPY IN THE TOP
# The copy joins the group of bank_mss and bank_dack_timeout, whose clock
# gates load it when a source and its copy differ.
set group_gate [driver [net_of {bank_mss[0]$_DFFE_PP_} CLK]]
while {![regexp {^ICG} [master_of $group_gate]]} {
  set group_gate [driver [input_net $group_gate A]]
}
set group_enable [input_net $group_gate ENA]
set bank_flop [new_cell SDFHx1_ASAP7_75t_R {bank_quickack$_DFFE_PP_} [list D $quickack]]
set bank_quickack_n [output_net $bank_flop QN]
[$bank_flop findITerm CLK] connect [net_of {bank_mss[0]$_DFFE_PP_} CLK]
set copy_differs [cell XOR2x1_ASAP7_75t_R top_copy_differs [list A $bank_quickack_n B $quickack_n]]
set group_enable_new [cell OR2x2_ASAP7_75t_R top_group_enable [list A $group_enable B $copy_differs]]
set gates [move_loads $group_enable $group_enable_new [list [[driver $group_enable_new] getInst]]]
utl::info FLW 100 "Quick-ACK ECO: the copy's compare joins the enable of $gates clock gates."

# SPINE BUFFERS
# The copy's complement goes from a root buffer beside the copy to one buffer
# for each quarter of the die, and from there to each bank's inverter. The
# quarters are split at the core clock's first trunk, which runs from the
# root clock buffer to its one load up the middle of the south half.
set spine_root [cell BUFx4_ASAP7_75t_R spine_root [list A $bank_quickack_n]]
set spine_branches [dict create]

set clock_root [[lindex [[[$block findBTerm core_clk] getNet] getITerms] 0] getInst]
set trunk_ends [list $clock_root]
foreach iterm [[[$clock_root findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
    lappend trunk_ends [$iterm getInst]
  }
}
set trunk_x [lindex [[lindex $trunk_ends 0] getLocation] 0]
set trunk_top [tcl::mathfunc::max {*}[lmap end $trunk_ends {lindex [$end getLocation] 1}]]

proc spine_branch {quarter} {
  if {![dict exists $::spine_branches $quarter]} {
    dict set ::spine_branches $quarter [cell BUFx4_ASAP7_75t_R spine_$quarter [list A $::spine_root]]
  }
  return [dict get $::spine_branches $quarter]
}

# BANKS
# With the copy set, an in-order segment that would arm (kill = quickack &
# data_arm) is sent at once: data_send takes kill, and C2 sends rather than
# arms. C1 still writes the armed entry into the deadline row, and write-back
# clears its valid bit when the update was written and sent but not armed.
# c1_len_ge_mss is forced, so an armed segment of any length is sent.
proc chain_of {register} {
  set chain {}
  set net [net_of $register D]
  set polarity 1
  while {1} {
    lappend chain [list $net $polarity]
    set out [driver $net]
    set master [master_of $out]
    if {[regexp {^INVx} $master]} {
      set polarity [expr {!$polarity}]
    } elseif {![regexp {^BUFx} $master]} {
      break
    }
    set net [input_net $out A]
  }
  return $chain
}

set anchors [dict create]
for {set bank 0} {$bank < 8} {incr bank} {
  set prefix "bank_gen\[$bank\].u_bank"

  # The bank's quarter, against the row of the copy and the clock trunk
  lassign [[inst "$prefix.c2_data_arm\$_DFF_P_"] getLocation] bank_x bank_y
  set copy_y [lindex [[inst {bank_mss[0]$_DFFE_PP_}] getLocation] 1]
  set spine [spine_branch [expr {$bank_y > $copy_y ? "north" : "south"}]_[expr {$bank_x < $trunk_x ? "west" : "east"}]]
  set quick [cell INVx2_ASAP7_75t_R bank${bank}_quickack [list A $spine]]

  # data_send ends near the clock, so its gate is an SLVT cell beside the
  # driver of its D pin
  set arm [net_of "$prefix.c2_data_arm\$_DFF_P_" D]
  set send [net_of "$prefix.c2_data_send\$_DFF_P_" D]
  set send_new [cell AO21x2_ASAP7_75t_SL bank${bank}_send [list A1 $quick A2 $arm B $send]]
  move_pin "$prefix.c2_data_send\$_DFF_P_" D $send_new
  dict set anchors [[driver $send_new] getInst] [[driver $send] getInst]

  set length [net_of "$prefix.c1_len_ge_mss\$_DFF_P_" D]
  set length_new [cell OR2x2_ASAP7_75t_SL bank${bank}_length [list A $length B $quick]]
  move_pin "$prefix.c1_len_ge_mss\$_DFF_P_" D $length_new
  dict set anchors [[driver $length_new] getInst] [[driver $length] getInst]

  # Write-back: quick_clear = c2_valid & c2_dl_write & c2_data_send & !c2_dack[1],
  # from the registers' complemented outputs; the valid bit of the row half
  # that c2_index[8] names is cleared as wb_dl loads
  set written [cell NOR3x1_ASAP7_75t_R bank${bank}_written [list \
    A [net_of "$prefix.c2_valid\$_DFF_P_" QN] B [net_of "$prefix.c2_dl_write\$_DFF_P_" QN] \
    C [net_of "$prefix.c2_data_send\$_DFF_P_" QN]]]
  set keep_entry [cell NAND2x1_ASAP7_75t_R bank${bank}_keep_entry [list A $written B [net_of "$prefix.c2_dack\[1\]\$_DFF_P_" QN]]]
  set upper_n [net_of "$prefix.c2_index\[8\]\$_DFF_P_" QN]
  set upper [cell INVx1_ASAP7_75t_R bank${bank}_upper [list A $upper_n]]
  foreach {bit half} [list 16 $upper 33 $upper_n] {
    set register "$prefix.wb_dl\[$bit\]\$_DFFE_PP_"
    set load [net_of $register D]
    set load_new [cell OA21x2_ASAP7_75t_R bank${bank}_valid$bit [list A1 $keep_entry A2 $half B $load]]
    move_pin $register D $load_new
  }

  utl::info FLW 101 [format "Quick-ACK ECO: bank %d data_arm read at %s, data_send at %s." $bank \
    [$arm getName] [$send getName]]
}

utl::info FLW 102 "Quick-ACK ECO: [llength $added] cells added."

# REPAIR OUTSIDE THE NEW CELLS
# The two new clock sinks and the new wires beside bank 4's clock tree move
# its arrivals by femtoseconds, and release 1.1's worst setup path (bank 4,
# c1_ctx_b to c2_free[19], +38.974 ps) came out 0.001 ps short of it. The
# path's last gate, which drives that register alone, takes its SLVT flavour
# in place; the footprint and pins are the same, so its routes stay.
set repaired [driver [net_of {bank_gen[4].u_bank.c2_free[19]$_DFF_P_} D]]
set repaired_master [master_of $repaired]
set faster [$db findMaster [regsub {_ASAP7_75t_[RL]$} $repaired_master _ASAP7_75t_SL]]
if {$faster eq "NULL" || $faster eq [[$repaired getInst] getMaster]} {
  utl::error FLW 111 "Quick-ACK ECO: no SLVT flavour of $repaired_master."
}
[$repaired getInst] swapMaster $faster
utl::info FLW 112 "Quick-ACK ECO: [[$repaired getInst] getName] swapped from $repaired_master to [$faster getName]."
set resized_file [open $results_dir/eco_resized.tsv w]
puts $resized_file "instance\tfrom\tto"
puts $resized_file "[[$repaired getInst] getName]\t$repaired_master\t[$faster getName]"
close $resized_file

set spine_nets [lmap net [concat [list $spine_root] [dict values $spine_branches]] {$net getName}]

# PLACEMENT
# A new cell goes to the nearest stretch of a row that holds only fill and
# decap, next to the cells that it connects to; only the fill and decap under
# it are taken out, and no other cell moves.
proc fill_cell {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

set rows [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set site_width [[$row getSite] getWidth]
  dict lappend rows $row_y [list $row_x [expr {$row_x + [$row getSiteCount] * $site_width}] $site_width [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Cells by row, as {x_low x_high instance fill}
set row_cells [dict create]
foreach other [$block getInsts] {
  if {![$other isPlaced] || [[$other getMaster] isBlock]} {
    continue
  }
  set box [$other getBBox]
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $other [fill_cell $other]]
}
dict for {row_y cells} $row_cells {
  dict set row_cells $row_y [lsort -integer -index 0 $cells]
}

proc neighbours_centre {cell} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [$iterm getSigType] eq "CLOCK"} {
      continue
    }
    if {[llength [$net getITerms]] > 24 || [$net getName] in $::spine_nets} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $cell || ![$other_inst isPlaced]} {
        continue
      }
      set box [$other_inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc place_near {cell target_x target_y} {
  set width [[$cell getMaster] getWidth]
  set best {}
  set best_cost {}
  dict for {row_y segments} $::rows {
    set distance_y [expr {abs($row_y + $::row_height / 2.0 - $target_y)}]
    if {$distance_y > [um 12.0] || ($best_cost ne "" && $distance_y >= $best_cost)} {
      continue
    }
    foreach segment $segments {
    lassign $segment row_low row_high site_width orient
    set cells {}
    if {[dict exists $::row_cells $row_y]} {
      foreach entry [dict get $::row_cells $row_y] {
        if {[lindex $entry 1] > $row_low && [lindex $entry 0] < $row_high} {
          lappend cells $entry
        }
      }
    }
    # Free stretches: runs of fill, decap and empty sites between logic cells
    set start $row_low
    foreach entry [concat $cells [list [list $row_high $row_high {} 0]]] {
      lassign $entry low high other fill
      if {$fill} {
        continue
      }
      set end $low
      if {$end - $start >= $width} {
        set x [expr {$target_x - $width / 2.0}]
        set x [expr {max($start, min($end - $width, $x))}]
        set x [expr {$row_low + int(round(($x - $row_low) / double($site_width))) * $site_width}]
        if {$x < $start} {
          incr x $site_width
        }
        if {$x + $width > $end} {
          incr x -$site_width
        }
        if {$x >= $start && $x + $width <= $end} {
          set cost [expr {abs($x + $width / 2.0 - $target_x) + $distance_y}]
          if {$best_cost eq "" || $cost < $best_cost} {
            set best_cost $cost
            set best [list $x $row_y $orient]
          }
        }
      }
      set start [expr {max($start, $high)}]
    }
    }
  }
  if {$best eq ""} {
    utl::error FLW 103 "Quick-ACK ECO: no free stretch near [$cell getName]."
  }
  lassign $best x row_y orient
  set kept {}
  foreach entry [dict get $::row_cells $row_y] {
    lassign $entry low high other fill
    if {$fill && $high > $x && $low < $x + $width} {
      lappend ::removed_fill "[$other getName] [[$other getMaster] getName]"
      odb::dbInst_destroy $other
      continue
    }
    lappend kept $entry
  }
  $cell setOrient $orient
  $cell setLocation $x $row_y
  $cell setPlacementStatus PLACED
  lappend kept [list $x [expr {$x + $width}] $cell 0]
  dict set ::row_cells $row_y [lsort -integer -index 0 $kept]
  return [list [expr {double($x) / $::dbu}] [expr {double($row_y) / $::dbu}] [expr {$best_cost / $::dbu}]]
}

proc centre_of {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach other $insts {
    set box [$other getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# The spine buffers go last: the root beside the copy, each quarter's buffer
# halfway between the root and its banks' inverters. A quarter whose banks
# lie across the clock trunk from the copy has its buffer beyond the trunk's
# upper end, so that no branch crosses the trunk and couples to it.
set spine_cells [lmap net [concat [list $spine_root] [dict values $spine_branches]] {[driver $net] getInst}]
set pending [lmap cell $added {if {$cell in $spine_cells} continue; set cell}]
set places [dict create]
while {[llength $pending] > 0} {
  set left {}
  foreach cell $pending {
    set centre [neighbours_centre $cell]
    if {[dict exists $anchors $cell]} {
      set centre [centre_of [list [dict get $anchors $cell]]]
    }
    if {$centre eq ""} {
      lappend left $cell
      continue
    }
    dict set places [$cell getName] [place_near $cell {*}$centre]
    utl::info FLW 109 [format "Quick-ACK ECO: %s at (%.3f, %.3f), %.2f um from its neighbours' centre." \
      [$cell getName] {*}[dict get $places [$cell getName]]]
  }
  if {[llength $left] == [llength $pending]} {
    utl::error FLW 104 "Quick-ACK ECO: [llength $left] cells have no placed neighbour."
  }
  set pending $left
}

lassign [centre_of [list $bank_flop]] copy_x copy_y
set root_cell [lindex $spine_cells 0]
dict set places [$root_cell getName] [place_near $root_cell $copy_x $copy_y]
dict for {quarter branch_net} $spine_branches {
  set branch_cell [[driver $branch_net] getInst]
  set loads [lmap iterm [$branch_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm getInst
  }]
  lassign [centre_of $loads] loads_x loads_y
  set target_x [expr {($loads_x + $copy_x) / 2.0}]
  set target_y [expr {($loads_y + $copy_y) / 2.0}]
  if {($loads_x - $trunk_x) * ($copy_x - $trunk_x) < 0 && $loads_y < $trunk_top} {
    set side [expr {$loads_x > $trunk_x ? 1 : -1}]
    set target_x [expr {$side > 0 ? max($target_x, $trunk_x + [um 6.0]) : min($target_x, $trunk_x - [um 6.0])}]
    set target_y [expr {max($target_y, $trunk_top + [um 6.0])}]
  }
  dict set places [$branch_cell getName] [place_near $branch_cell $target_x $target_y]
  utl::info FLW 109 [format "Quick-ACK ECO: %s at (%.3f, %.3f), %.2f um from its aim." \
    [$branch_cell getName] {*}[dict get $places [$branch_cell getName]]]
}

# SCAN
# Each new flop goes into the chain of the nearest flop on its clock net,
# just ahead of it, with that flop's scan enable.
proc stitch {flop} {
  set clock [[$flop findITerm CLK] getNet]
  lassign [centre_of [list $flop]] flop_x flop_y
  set nearest {}
  set nearest_distance {}
  foreach iterm [$clock getITerms] {
    set other [$iterm getInst]
    if {$other eq $flop || [[$other getMaster] getName] ni {SDFHx1_ASAP7_75t_R SDFHx2_ASAP7_75t_R SDFHx3_ASAP7_75t_R SDFHx4_ASAP7_75t_R
        SDFHx1_ASAP7_75t_L SDFHx2_ASAP7_75t_L SDFHx1_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL}} {
      continue
    }
    lassign [centre_of [list $other]] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$nearest_distance eq "" || $distance < $nearest_distance} {
      set nearest $other
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 105 "Quick-ACK ECO: no scan flop on the clock of [$flop getName]."
  }
  set scan_in [[$nearest findITerm SI] getNet]
  dict set ::touched [$scan_in getName] 1
  [$flop findITerm SI] connect $scan_in
  [$flop findITerm SE] connect [[$nearest findITerm SE] getNet]
  [$nearest findITerm SI] disconnect
  [$nearest findITerm SI] connect [[$flop findITerm QN] getNet]
  lappend ::stitched [$flop getName] [$nearest getName]
  utl::info FLW 106 [format "Quick-ACK ECO: %s stitched ahead of %s, %.1f um away." \
    [$flop getName] [$nearest getName] [expr {$nearest_distance / $::dbu}]]
}
set stitched {}
stitch $quickack_flop
stitch $bank_flop

# The chain list of the release, with each new flop ahead of its neighbour
set chains_in [open $::env(SCAN_CHAINS) r]
set chain_lines [split [string trimright [read $chains_in] "\n"] "\n"]
close $chains_in
set chain_out [open $results_dir/scan_chains.txt w]
set chain_header {}
set chain_flops {}
proc flush_chain {} {
  if {$::chain_header eq ""} {
    return
  }
  lassign $::chain_header word index clock count
  puts $::chain_out "chain $index $clock [llength $::chain_flops]"
  foreach flop $::chain_flops {
    puts $::chain_out "  $flop"
  }
}
set inserted 0
foreach line $chain_lines {
  if {[string match "chain *" $line]} {
    flush_chain
    set chain_header $line
    set chain_flops {}
    continue
  }
  set flop [string trim $line]
  foreach {new_flop neighbour} $stitched {
    if {$flop eq $neighbour} {
      lappend chain_flops $new_flop
      incr inserted
    }
  }
  lappend chain_flops $flop
}
flush_chain
close $chain_out
if {$inserted != [llength $stitched] / 2} {
  utl::error FLW 110 "Quick-ACK ECO: $inserted of [expr {[llength $stitched] / 2}] new flops found a place in the chain list."
}

global_connect
check_placement -verbose

# CELL LIST
set unit_of {
  {^eco_qa_rx_|^u_rx\.} receive_ingress
  {^eco_qa_top_|^bank_quickack} top
  {^eco_qa_spine_} spine
  {^eco_qa_bank([0-9])_} bank
}
set list_file [open $results_dir/eco_cells.tsv w]
puts $list_file "instance\tmaster\tx_um\ty_um\tunit"
foreach cell $added {
  set name [$cell getName]
  set unit other
  foreach {pattern unit_name} $unit_of {
    if {[regexp $pattern $name -> number]} {
      set unit $unit_name
      if {$unit eq "bank"} {
        set unit bank$number
      }
      break
    }
  }
  lassign [$cell getLocation] x y
  puts $list_file [format "%s\t%s\t%.3f\t%.3f\t%s" $name [[$cell getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $unit]
}
close $list_file
set fill_file [open $results_dir/eco_fill_removed.tsv w]
puts $fill_file "instance\tmaster"
foreach entry $removed_fill {
  puts $fill_file [join $entry "\t"]
}
close $fill_file
utl::info FLW 107 "Quick-ACK ECO: [llength $removed_fill] fill and decap cells taken out under the new cells."

write_verilog $results_dir/eco_netlist.v
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "netlist"} {
  exit
}

# ROUTING
# Nets that lost a pin lose their wires and are routed again with the new
# nets; every other route stays as it is.
dict for {name unused} $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 108 "Quick-ACK ECO: [dict size $touched] existing nets rerouted: [lsort [dict keys $touched]]"
global_route -end_incremental -congestion_report_file $results_dir/congestion.rpt

# TIMING OF THE NEW CELLS
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
foreach cell $added {
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      report_checks -through [$cell getName]/[[$iterm getMTerm] getName] -path_delay max -format end
    }
  }
}
report_checks -to [[$group_gate getInst] getName]/ENA -path_delay max
report_checks -to [[$group_gate getInst] getName]/ENA -path_delay min
write_db $results_dir/eco_place.odb
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "groute"} {
  exit
}

detailed_route -output_drc $results_dir/route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
check_wiring

# FILL
# Only the gaps beside the new cells get new fill.
filler_placement -prefix QA_FILL_ $filler_cells
check_placement -verbose

# SAVE
write_db $results_dir/eco.odb
write_def $results_dir/eco.def
