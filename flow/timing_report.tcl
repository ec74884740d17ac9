set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $thread_count
set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)

# ONE CORNER, ONE MODE
# A session holds one corner, so that each corner's views and delays stay its own.
set corner $::env(CORNER)
source $flow_dir/libraries.tcl
read_db $results_dir/$::env(STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
source $platform_dir/setRC.tcl
if {[file exists $results_dir/$::env(STAGE)_ss.spef]} {
  read_spef $results_dir/$::env(STAGE)_ss.spef
} else {
  estimate_parasitics -global_routing
}

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay min
