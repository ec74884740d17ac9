# SWAP FLOPS FOR SCAN FLOPS
# odb cannot swap masters with different pin lists, so each flop is rebuilt
# under its own name. SI takes the flop's own D net until the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable == "NULL"} {
  utl::error FLW 10 "No scan_en net in the netlist."
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp $scan_flop_pattern $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster [format $scan_master_format $drive $vt]]
  if {$scan_master == "NULL"} {
    utl::error FLW 11 "No scan flop for $master_name."
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {[dict exists $nets D]} {
    [$scan_flop findITerm SI] connect [dict get $nets D]
  }
  incr swapped
}
utl::info FLW 12 "Swapped $swapped flops for scan flops."

# CLOCK GATE TEST ENABLES
# Synthesis leaves the test enable of the clock gates that it infers tied low,
# which would stop their registers in shift. Each such enable goes to scan_en.
set rewired 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net == $scan_enable} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr rewired
  if {$net != "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
utl::info FLW 13 "Joined the test enables of $rewired clock gates to scan_en."
