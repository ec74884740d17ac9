# IR ECO ON THE RELEASE 1.0 LAYOUT
# Windows are {x_low y_low x_high y_high mode divisions}, in um. The spine has
# the base strap pitch of 5.4 um on M5 and M6, against 2.7 um over the logic
# columns and the tiers, so its windows get new straps between the base ones:
# on M6 halfway, on M5 at the base pitch split into the divisions given (2,
# halfway, where none is given). Each window spans the spine's own straps
# from tier to tier.
#
# The mode says which signal routes the new metal keeps clear of (the
# clearances below): "all" every route, "timing" the clock nets, the scan
# data nets into SI pins and the input cones (each net from an input port up
# to the first register), "scan" the clock and scan data nets only, "none"
# no route. The router moves the nets that the new metal is allowed to
# cross. In the release the tightest hold paths are the snoop's scan shift
# path and the input paths into the skid registers (+10.15 to +13 ps at FF),
# and the clock nets that capture them. Trial T6, whose straps let every
# net move, lost 1.2 ps of hold on them; "all" kept every figure of timing
# but lowered no peak by more than 0.04 mV, and "timing" left the receive
# strip and bank 2's north edge, where the input cones run, over the aim
# (runs/ir_eco.rst, Trials).
set eco_strap_pitch 5.4
set eco_strap_windows {
  {145.0 87.0 197.0 135.0 scan}
  {240.0 87.0 262.0 135.0 scan}
  {95.0 87.0 110.0 135.0 scan}
  {1.5 87.0 30.0 135.0 scan}
}
# 145 to 197: the arbiter's gated clock tree and its quad 0 registers
# 240 to 262: the second level buffer of the east half
# 95 to 110: the root buffer of the receive ingress's gated clock
# 1.5 to 30: the receive strip's clock buffers, at the spine's west end

# The snoop input buffers fill the top rows of bank 2's column, where the
# macro halo stops the VSS strap west of them. One VSS piece between the strap
# pairs takes their current off the edge rail. In the spine row at y = 107.2
# um the arbiter tree's second-level buffer (clkbuf_2_0__f__026090_) and the
# quad 0 head_data registers beside it lie between VDD stacks 1.2 um and more
# away, and the rail from them carried 0.6 to 0.7 mV of the buffer's 4.75 mV
# in trial T18. One VDD piece over the buffer gives that row stacks at the
# cells (trial T20). A piece may stand up to eco_spot_shift M5 tracks either
# side of the given column.
set eco_spot_straps {
  {VSS 191.3 217.3 221.2 scan}
  {VDD 179.3 104.0 110.5 scan}
}
set eco_spot_shift 20

# Cells moved next to a via stack pair, by name, with the rows and distance
# that the search may cover. None is moved: in trial T5 eight clock and data
# buffers were moved next to stack pairs, and the shift of their clock
# arrivals cost 0.08 ps of setup and 0.16 ps of hold on input paths
# (runs/ir_eco.rst, Trials).
set eco_moves {}
set eco_move_rows 2
set eco_move_reach 3.0                  ;# um either way along a row
set eco_move_steps 24                   ;# sites either side of a pair's centre

# M2 to M5 stacks and the cuts between the new straps and the rest
set eco_stack_vias {VIA23_1_3_36_36 VIA34_1_2_58_52 VIA45_1_2_58_58}
set eco_m5_m6_via via5_6_120_288_1_2_58_322
set eco_m6_m7_via via6_7_544_288_4_7_78_78
set eco_strap_widths {M5 0.12 M6 0.288}

# SIGNAL ROUTES KEPT
# New strap metal, stacks and cuts keep this clearance in um from each kept
# signal wire and via on each layer: M2 and M3 their minimum and end-of-line
# spacing, M4 its end-of-line spacing and a track, M5 the wide-metal spacing
# of a 0.12 um strap, M6 a margin over the 0.288 um strap's spacing (0.04 um
# still left 49 spacing violations in trial T7). A cut layer takes its lower
# metal's clearance.
set eco_route_clearance {M2 0.018 M3 0.025 M4 0.048 M5 0.072 M6 0.12 M7 0.04}
# A clock wire on M4 to M7 keeps 0.5 um from new metal, so that no strap runs
# alongside it: in trial T14 straps 0.12 um from the receive tree's root net
# and the core_clk trunk added 3.1 and 1.9 fF to them and took 1.7 ps of hold
# from a receive input path. The arbiter's gated tree (_026090_), whose
# second-level buffer is the VDD peak, keeps only the layers' clearance: in
# trial T18 the straps beside it delay its registers' clock, the setup of
# the arbiter's input paths from ack_ready rose from +39.0 to +42.8 ps, and
# none of the ten tightest hold paths of either mode is clocked by it.
set eco_clock_halo {0.5 {M4 M5 M6 M7} {clknet_*__026090_}}
set eco_min_piece 0.6                   ;# um, shorter free pieces are dropped
# A new M5 strap may stand up to this many M5 tracks (0.048 um) either side
# of its place, on the column with room for the most stacks, and no nearer
# to the other net's new strap than the grid's VDD to VSS pitch.
set eco_strap_shift 8
set eco_pair_spacing 0.192
