# LIBERTY BY CORNER
if {![info exists corner]} {
  set corner SS
}
set platform_dir $::env(PLATFORM_DIR)
set liberty_dir $platform_dir/lib/NLDM
foreach vt $vt_library_names {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach file [glob $liberty_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*] {
      read_liberty $file
    }
  }
}
read_liberty $liberty_dir/$context_master.lib
read_liberty $liberty_dir/$deadline_master.lib
