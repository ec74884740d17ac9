set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $::env(THREADS)
set results_dir $::env(RESULTS_DIR)

# TYPICAL CORNER
set corner TT
source $flow_dir/libraries.tcl
read_db $results_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# ASAP7 has one set of extraction rules, so the SPEF of the routed database
# serves the typical corner as it is.
read_spef $::env(SPEF_FILE)

# WORKLOAD ACTIVITY
read_saif -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY_FILE)
report_activity_annotation

# POWER
report_power
report_power -highest_power_instances 20
report_power -format json -digits 4 > $::env(POWER_REPORT)
