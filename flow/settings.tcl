# LIBRARIES
set vt_flavours {R L SL}
set vt_library_names {RVT LVT SLVT}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFL*}   ;# scan flops may still be resized
set thread_count 8
# Trial runs beside others may take fewer threads; results are compared at 8.
if {[info exists ::env(FLOW_THREADS)]} {
  set thread_count $::env(FLOW_THREADS)
}

# FLOORPLAN
# The outline is frozen with the RTL at 3:2 and 57% of the frozen netlist's
# cell and macro area. Later netlists land in it as they are.
set die_width 332.316                   ;# 6,114 sites of core, 332.32 um rounded
set die_height 222.48
set core_margin 1.08                    ;# die edge to core, four rows
set site_name asap7sc7p5t
set strip_width 14.0                    ;# west and east strips
set channel_width 12.0                  ;# centre of each tier
set spine_min_height 20.0
set macro_grid 0.048                    ;# M4 track pitch, keeps SRAM pins on track
set macro_halo 1.5                      ;# keep-out around every SRAM
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# MACROS
set context_master fakeram_256x128
set deadline_master fakeram7_256x34
set macro_bank_pattern {bank_gen\[([0-9]+)\]}
set macro_context_pattern {g_context\[([0-9]+)\]}
set macros_per_bank {2 1}               ;# context and deadline SRAMs
set tile_banks {{0 1 2 3} {4 5 6 7}}    ;# north tier then south tier, west to east

# PINS
set pin_spacing 0.08                    ;# edge length given to each pin
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set west_pins {rx_*}
set east_pins {ack_*}
set north_pins {snp_* coh_clk coh_rst_n}
set south_pins {core_clk core_rst_n scan_en test_mode scan_in* scan_out*}

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set supply_layers {M8 M9}

# POWER
set bump_pitch 50.0
set bump_size 20.0
set power_net VDD
set ground_net VSS
set clock_strap_cells {BUFx12f_* BUFx16f_*}   ;# tree buffers that get M5 pieces over them

# IR ESTIMATE
set virus_supply 0.70                   ;# typical corner
set virus_activity 0.4                  ;# transitions a cycle, every net
set virus_input_activity 0.5            ;# random data at the ports
set sram_power {fakeram_256x128 10.1 fakeram7_256x34 5.7}   ;# mW, Liberty at full activity plus the stated figure
set grid_resistance {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
}

# SCAN
set scan_flop_pattern {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$}
set scan_master_format SDFHx%s_ASAP7_75t_%s
set scan_chains {core_clk 14 coh_clk 2}
set scan_sync_pattern {_sync\.[^.]+$}     ;# flops of the synchronizer cells
set scan_buffer BUFx2_ASAP7_75t_R
set scan_band_height 10.8               ;# band of the snake that orders the chains

# PLACEMENT
# Cells and taps fill about a third of the rows outside the SRAMs. A target of
# 0.60 keeps logic close to the SRAM pins and still leaves each area room for
# hold buffers, the clock tree and repair, which add 7 to 16 points.
set place_density 0.60
set place_seed 1

# SPARE CELLS
# Spares are RVT, since a metal-only fix cannot change a cell's threshold.
set spare_cells {
  tielo TIELOx1_ASAP7_75t_R
  tiehi TIEHIx1_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R
  and2 AND2x2_ASAP7_75t_R
  or2 OR2x2_ASAP7_75t_R
  ao21 AO21x1_ASAP7_75t_R
  xor2 XOR2x2_ASAP7_75t_R
  buf BUFx4_ASAP7_75t_R
  inv INVx1_ASAP7_75t_R
  dff SDFHx1_ASAP7_75t_R
}
set spare_clock_gate ICGx1_ASAP7_75t_R  ;# one in each tile column
set spare_high_kinds {nand2 and2}       ;# inputs on TIEHI, so that a fix can take one input alone
set spare_clock core_clk
set spare_leaf_sinks 64                 ;# flops on a clock net that spare flops may join
set spare_reach 20.0                    ;# um, Manhattan, any logic cell to a full group
set spare_margin 2.0                    ;# um, group extent and legalization
set spare_grid 1.08                     ;# um, four rows
set spare_search 2.16                   ;# um, how far a group may move to a free spot

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx16f_ASAP7_75t_R
set clock_cluster_size 24
set clock_cluster_diameter 30
set clock_max_skew 40                   ;# ps, leaves 20 ps of the 60 ps limit to routing

# REPAIR MARGINS
# Before routing, repair aims at 10 ps. The repair on extracted wires aims at
# the sign-off goals instead. Sign-off reads register paths about 7 ps and
# port paths about 3 ps better than the flow's final stage, and port paths
# are the worst, so a flow slack of 37 ps lands near +40 ps against the goal
# of +38.974 ps. Hold at FF is repaired to 11 ps, which sign-off read 0.3 ps
# lower on release 1.0, against the goal of +10.128 ps.
set setup_margin 10                     ;# ps, about 1% of the period for extraction
set hold_margin 15                      ;# ps, covers the fast corner's shorter wires
set eco_setup_margin 37                 ;# ps
set eco_hold_margin {SS 15 FF 11}       ;# ps, the fast pass mends what the slow one leaves

# ROUTING
set routing_adjustment 0.25
set filler_cells {}
foreach vt $vt_flavours {
  lappend filler_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx10_ASAP7_75t_$vt
}
