set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $thread_count
set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)

# READ ROUTED DESIGN
source $flow_dir/libraries.tcl
read_db $results_dir/eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

# CHECKS
global_connect
check_placement -verbose
check_wiring

# DATABASE FOR SIGN-OFF
# Written ahead of extraction, which drops the router's patches.
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog $results_dir/final.v
write_verilog -include_pwr_gnd $results_dir/final_pg.v

# EXTRACTED TIMING AT THE SLOW CORNER
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/final_ss.spef
read_spef $results_dir/final_ss.spef
# Read again on extracted wires, so that the port delays here and in the
# hand-off SDC count from the register nearest the mean clock arrival.
read_sdc $::env(SDC_FILE)
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max

# HAND-OFF VIEWS
write_sdc $results_dir/final.sdc
write_abstract_lef $results_dir/oldmeldrum_ack.lef
