set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $thread_count
set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)

# READ TREE
source $flow_dir/libraries.tcl
read_db $results_dir/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $results_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design

# The scan enable is constant in both modes, so repair passes over its tree,
# yet its slew is still judged. Its case analysis is lifted for one repair of
# slew and capacitance alone.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $results_dir/congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $results_dir/groute.odb

# DETAILED ROUTE
detailed_route -output_drc $results_dir/route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

# FILL
filler_placement $filler_cells
check_placement -verbose

# SAVE
write_db $results_dir/route.odb
write_def $results_dir/route.def
