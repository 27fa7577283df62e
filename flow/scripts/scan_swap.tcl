# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 10 "scan_en has no net"
}

# Replace each DFFHQN by the SDFH of the same drive and Vt, under the same
# name, so that registers still pair with the RTL. Synchronizer first stages
# stay plain and off the chains.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(SL|L|R)$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[string match $::env(SCAN_EXCLUDE) $name]} {
    puts "scan swap: keeping $name off the chains"
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  $inst rename "${name}__plain"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {[$inst isPlaced]} {
    set location [$inst getLocation]
    $scan_inst setLocation [lindex $location 0] [lindex $location 1]
    $scan_inst setOrient [$inst getOrient]
    $scan_inst setPlacementStatus PLACED
  }
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan swap: $swapped flops swapped, $kept kept plain"
