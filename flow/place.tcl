set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $thread_count
set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)

# READ FLOORPLAN
source $flow_dir/libraries.tcl
read_db $results_dir/floorplan.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
# Clock wires are estimated on M5, where the tree will be routed, not at the
# platform's average of the lower layers.
set_wire_rc -clock -layer M5

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -random_seed $place_seed
source $flow_dir/spares.tcl

# SCAN CHAINS
source $flow_dir/scan_stitch.tcl

# PORT BUFFERS
# Every port that switches gets its own buffer, so that the outside sees one
# known load and drive.
buffer_ports -inputs -outputs

# REPAIR AND LEGALIZE
# The functional constraints can hold scan_en by case analysis, and repair then
# leaves its net of 21,000 loads unbuffered unless -case_ports is given.
estimate_parasitics -placement
repair_design -case_ports

# Setup repair removes buffers on critical paths, and once took the buffer of
# ack_ready, whose load then met the port directly. The port buffers keep the
# size that design repair gave them until the repair on extracted wires.
set_dont_touch [get_cells -quiet {input* output*}]
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max

# SAVE
write_db $results_dir/place.odb
write_def $results_dir/place.def
