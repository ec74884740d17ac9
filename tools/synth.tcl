lassign $argv banks out sdc
set sources [lrange $argv 3 end]
set platform $::env(PLATFORM_DIR)
set vts $::env(SYNTH_VT)

# LIBRARIES
# Cells in ps and fF come first because the first library sets the units, and the SRAMs come last,
# from their slow views.
set lib_dir $platform/lib/NLDM
foreach vt $vts {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty $::env(SYNTH_SRAM_VIEWS)

set lef_dir $platform/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $vts {
    read_lef $lef_dir/asap7sc7p5t_28_[dict get {RVT R LVT L SLVT SL} $vt]_1x_220121a.lef
}
read_lef [list $lef_dir/fakeram_256x128.lef $lef_dir/fakeram7_256x34.lef]

# CELLS KEPT OUT
# DFFHQx4 has no scan twin, so every register must map to DFFHQN, which the flow swaps for SDFH.
# The fractional sizes stay out as they do in the layout flow, and only ICGx1 gates clocks.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* SDF* *x1p*_ASAP7* *xp*_ASAP7* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# DESIGN
read_rtl -top oldmeldrum_ack -parameter BANKS=$banks -ignore_assertions $sources

# REGISTERS AND CLOCK GATES
# Registers keep their names and polarity so that the structure and RTL checks can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

if {$::env(SYNTH_CLOCK_GATING)} {
    set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits $::env(SYNTH_CLOCK_GATE_BITS) -not_behind_gates
}

# CONSTRAINTS
set_thread_count $::env(SYNTH_THREADS)
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers, so the estimate must not move
# port delays by the depth of a clock tree. A zero latency turns that part of the estimate off.
set_clock_latency 0 [all_clocks]

# Layout loses setup slack to wires, scan flops and clock skew, so synthesis
# aims that much inside the functional setup budget.
set setup_reserve $::env(SYNTH_SETUP_RESERVE)
set_clock_uncertainty -setup [expr {24 + $setup_reserve}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {30 + $setup_reserve}] [get_clocks coh_clk]

# SYNTHESIS
file mkdir $out
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
if {$::env(SYNTH_CLOCK_GATING)} {
    write_hints $out/hints
}

# RESULTS
write_netlist $out/oldmeldrum_ack.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/stat.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -group_path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 10 > $out/paths.txt
report_wns -digits 1 > $out/wns.txt
report_tns -digits 1 > $out/tns.txt
