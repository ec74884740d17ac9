# LIBERTY BY CORNER
# A session reads one corner's libraries. A session that repairs for several
# corners at once sets corners, and each library is read under its corner.
if {![info exists corner]} {
  set corner SS
}
if {![info exists corners]} {
  set corners [list $corner]
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
set platform_dir $::env(PLATFORM_DIR)
set liberty_dir $platform_dir/lib/NLDM
set sram_view_dir [file normalize [file join [file dirname [info script]] .. build views]]
if {[info exists ::env(SRAM_VIEW_DIR)]} {
  set sram_view_dir $::env(SRAM_VIEW_DIR)
}
foreach library_corner $corners {
  set corner_option {}
  if {[llength $corners] > 1} {
    set corner_option [list -corner $library_corner]
  }
  foreach vt $vt_library_names {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      # One group can have a later release beside the kit's own (SIMPLE RVT at
      # FF). Sign-off times with the kit's release, the earliest, so that one is
      # read alone.
      set releases [lsort [glob $liberty_dir/asap7sc7p5t_${group}_${vt}_${library_corner}_nldm_2*.lib*]]
      read_liberty {*}$corner_option [lindex $releases 0]
    }
  }

  # The kit's SRAM views are typical only. At SS and FF the flow reads views
  # scaled from them (make sram-corner-views), whose figures are estimates.
  foreach master [list $context_master $deadline_master] {
    if {$library_corner == "TT"} {
      read_liberty {*}$corner_option $liberty_dir/$master.lib
    } else {
      read_liberty {*}$corner_option $sram_view_dir/${master}_[string tolower $library_corner].lib
    }
  }
}
