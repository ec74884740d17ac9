set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $thread_count
set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)

# ONE CORNER A SESSION
# With several corners loaded the fast view takes the slow clock-to-output,
# so each corner's view is written in a session of its own.
set corner $::env(CORNER)
source $flow_dir/libraries.tcl
read_db $results_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC_FILE)
source $platform_dir/setRC.tcl
read_spef $results_dir/final_ss.spef

write_timing_model -library_name oldmeldrum_ack_$corner $::env(VIEW_DIR)/oldmeldrum_ack_$corner.lib
