# IR ECO ON THE RELEASE 1.0 LAYOUT
# Windows are {x_low y_low x_high y_high} in um. The spine has the base strap
# pitch of 5.4 um on M5 and M6, against 2.7 um over the logic columns and the
# tiers, so its windows get the second set halfway between. Each window spans
# the spine's own straps from tier to tier.
set eco_strap_pitch 5.4
set eco_strap_windows {
  {145.0 87.0 197.0 135.0}
  {240.0 87.0 262.0 135.0}
  {95.0 87.0 110.0 135.0}
  {1.5 87.0 30.0 135.0}
}
# 145 to 197: the arbiter's gated clock tree and its quad 0 registers
# 240 to 262: the second level buffer of the east half
# 95 to 110: the root buffer of the receive ingress's gated clock
# 1.5 to 30: the receive strip's clock buffers, at the spine's west end

# The snoop input buffers fill the top rows of bank 2's column, where the
# macro halo stops the VSS strap west of them. One VSS piece between the strap
# pairs takes their current off the edge rail.
set eco_spot_straps {
  {VSS 191.3 217.3 221.2}
}

# Cells moved next to a via stack pair, by name, with the rows and distance
# that the search may cover. Each is among the worst cells of a hot spot;
# the clock buffers draw the largest currents there, and rebuffer11382 sits
# beside the VDD peak with almost none.
set eco_moves {
  clkbuf_leaf_0__026090_
  clkbuf_2_0__f__026090_
  clkbuf_leaf_4__026090_
  rebuffer11382
  clkbuf_2_1_0__026096_
  clkbuf_2_0__f__026091_
  clkbuf_leaf_10__026091_
  clkbuf_0__026091_
}
set eco_move_rows 2
set eco_move_reach 3.0                  ;# um either way along a row
set eco_move_steps 24                   ;# sites either side of a pair's centre

# M2 to M5 stacks and the cuts between the new straps and the rest
set eco_stack_vias {VIA23_1_3_36_36 VIA34_1_2_58_52 VIA45_1_2_58_58}
set eco_m5_m6_via via5_6_120_288_1_2_58_322
set eco_m6_m7_via via6_7_544_288_4_7_78_78
set eco_strap_widths {M5 0.12 M6 0.288}
