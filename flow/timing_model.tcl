set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $::env(THREADS)
set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)
set view_dir $::env(VIEW_DIR)

# ONE CORNER A SESSION
# With several corners loaded the fast view takes the slow clock-to-output,
# so each corner's view is written in a session of its own.
set corner $::env(CORNER)
source $flow_dir/libraries.tcl
read_db $results_dir/final.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl

# PARASITICS
# The kit has one set of extraction rules, with no corner or temperature in
# it, so every corner's file holds the same resistance and capacitance. Each
# is still extracted here, so that a model never reads another corner's file.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/oldmeldrum_ack_$corner.spef
read_spef $view_dir/oldmeldrum_ack_$corner.spef

# FUNCTIONAL TIMING MODEL
read_sdc -mode model $::env(VIEW_SDC_FILE)
set model_file $view_dir/oldmeldrum_ack_$corner.lib
write_timing_model -library_name oldmeldrum_ack_$corner $model_file

# SRAM VIEWS IN THE MODEL
# The kit's SRAM views are typical only, and the slow and fast ones are scaled
# from them, so the model names the views that it rests on.
set sram_views {}
foreach master [list $context_master $deadline_master] {
  set cell [lindex [get_lib_cells */$master] 0]
  lappend sram_views [file tail [[$cell liberty_library] filename]]
}
set sram_note "SRAM timing is an estimate, from [join $sram_views { and }]"
set channel [open $model_file r]
set model [read $channel]
close $channel
if {![regsub {comment : "[^"]*";} $model "comment : \"$sram_note\";" model]} {
  error "no library comment in $model_file"
}
set channel [open $model_file w]
puts -nonewline $channel $model
close $channel
puts "$corner model: $sram_note"

# CONSTRAINTS AND ABSTRACT
# Written once, at the slow corner at which the port budgets are set.
if {$corner eq "SS"} {
  read_sdc -mode func $::env(SDC_FILE)
  write_sdc -mode func $view_dir/oldmeldrum_ack_func.sdc
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  write_sdc -mode shift $view_dir/oldmeldrum_ack_shift.sdc

  # Every layer is closed over the whole die, because the chip routes nothing
  # across the block and the cells' own M1 would otherwise be left open.
  write_abstract_lef -bloat_occupied_layers $view_dir/oldmeldrum_ack.lef
}
