set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $thread_count
set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)

# READ ROUTED DESIGN
# The ECO runs once at the slow corner for setup, slew and hold, and then
# with the slow and fast corners together. Hold buffers for the fast corner
# then go where the slow corner's setup has room, and not onto the register
# pin of a port path that is short at one end and long at the other.
set corners $::env(ECO_CORNERS)
set corner [lindex $corners end]
source $flow_dir/libraries.tcl
read_db $results_dir/$::env(ECO_INPUT).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# PORT DELAY REFERENCE
# Port delays count from the register nearest the mean clock arrival. Read
# before any wire is extracted, the constraints pick that register on
# unloaded clock nets, and at SS it sat about 10 ps off the mean that
# sign-off finds, so they are read again on extracted wires.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
read_sdc $::env(SDC_FILE)

# REPAIR ON EXTRACTED WIRES
# Extraction shows slews and hold that the global-route estimate missed. Each
# round repairs, routes the changed nets again and extracts anew.
# The port buffers kept their placement size until now. Repair may size them
# here, but not remove them, so that every port keeps its own buffer.
unset_dont_touch [get_cells -quiet {input* output*}]
remove_fillers
repair_routed_timing -extract_args "-ext_model_file $platform_dir/rcx_patterns.rules" \
  -setup_margin $eco_setup_margin -hold_margin [dict get $eco_hold_margin $corner] \
  -repair_args {-skip_buffer_removal}

# FILL
filler_placement $filler_cells
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# SAVE
write_db $results_dir/$::env(ECO_OUTPUT).odb
write_def $results_dir/$::env(ECO_OUTPUT).def
