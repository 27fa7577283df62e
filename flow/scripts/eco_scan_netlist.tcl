# Scan chains of a routed base carried onto a new netlist

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] \
    $platform/lef/fakeram_256x128.lef [split [string trim [lindex [array get ::env ECO_EXTRA_LEFS] 1]]]] {
  if {$lef ne ""} {
    read_lef $lef
  }
}
read_verilog $::env(ECO_NETLIST)
link_design $::env(ECO_TOP)
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Read the base's map: each flop's master and scan source, each scan output's driver
set base_master [dict create]
set source [dict create]
set order {}
set map [open $::env(ECO_SCAN_MAP) r]
foreach line [split [read $map] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line "\t"] kind name master from_kind from_name inversions
  if {$kind eq "flop"} {
    dict set base_master $name $master
  }
  if {$from_kind ne "none"} {
    dict set source $name [list $from_kind $from_name $inversions]
    lappend order $name
  }
}
close $map

# Net of a source: a flop's output or a scan input port
proc source_net {kind name} {
  set block [ord::get_db_block]
  if {$kind eq "port"} {
    return [[$block findBTerm $name] getNet]
  }
  if {$kind eq "pin"} {
    set at [string last / $name]
    return [[[$block findInst [string range $name 0 $at-1]] findITerm [string range $name $at+1 end]] getNet]
  }
  return [[[$block findInst $name] findITerm QN] getNet]
}

# Replace a flop's master under the same name, keeping its functional pins
proc swap_master {inst master_name} {
  set block [ord::get_db_block]
  set name [$inst getName]
  $inst rename "${name}__eco_old"
  set new [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$new findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  return $new
}

# Give every flop its base master, or the scan twin of its own
set added {}
set removed {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDFH|DFFHQN)x([123])_ASAP7_75t_(SL|L|R)$} $master -> kind drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $base_master $name]} {
    set target [dict get $base_master $name]
  } else {
    set target SDFHx${drive}_ASAP7_75t_$vt
    lappend added $name
  }
  if {$target ne $master} {
    swap_master $inst $target
  }
}
dict for {name master} $base_master {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}

# Close the chains over removed flops
foreach name $removed {
  if {![dict exists $source $name]} {
    continue
  }
  set upstream [dict get $source $name]
  dict for {sink from} $source {
    if {[lindex $from 0] eq "flop" && [lindex $from 1] eq $name} {
      dict set source $sink [list {*}[lrange $upstream 0 1] [expr {[lindex $upstream 2] + [lindex $from 2]}]]
    }
  }
  dict unset source $name
}

# Insert each new flop after the chained flop whose name shares most with its own
proc common_length {first second} {
  set length 0
  set limit [expr {min([string length $first], [string length $second])}]
  while {$length < $limit && [string index $first $length] eq [string index $second $length]} {
    incr length
  }
  return $length
}
foreach name $added {
  set anchor ""
  set best -1
  dict for {sink from} $source {
    if {[dict exists $base_master $sink]} {
      set length [common_length $name $sink]
      if {$length > $best} {
        set best $length
        set anchor $sink
      }
    }
  }
  dict for {sink from} $source {
    if {[lindex $from 0] eq "flop" && [lindex $from 1] eq $anchor} {
      dict set source $sink [list flop $name [lindex $from 2]]
    }
  }
  dict set source $name [list flop $anchor 0]
  puts "eco scan netlist: new flop $name follows $anchor"
}

# Wire scan enable and scan inputs, and drive the scan outputs
set inverters 0
proc scan_net {from} {
  upvar inverters inverters
  set net [source_net [lindex $from 0] [lindex $from 1]]
  if {[lindex $from 2] % 2 == 0} {
    return $net
  }
  set block [ord::get_db_block]
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] eco_scan_inverter_$inverters]
  set output [odb::dbNet_create $block eco_scan_inverted_$inverters]
  [$inverter findITerm A] connect $net
  [$inverter findITerm Y] connect $output
  incr inverters
  return $output
}
# Take a net off a scan pin or port, and remove the tie cell that drove it
proc release {net} {
  if {$net ne "NULL" && [llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}
dict for {sink from} $source {
  set net [scan_net $from]
  set inst [$block findInst $sink]
  set at [string last / $sink]
  if {$inst ne "NULL"} {
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $net
  } elseif {$at >= 0} {
    set iterm [[$block findInst [string range $sink 0 $at-1]] findITerm [string range $sink $at+1 end]]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    release $old
  } else {
    set bterm [$block findBTerm $sink]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    release $old
  }
}
write_verilog $::env(ECO_SCAN_NETLIST)
set listing [open $::env(ECO_SCAN_NETLIST).added w]
foreach name $added {
  puts $listing $name
}
close $listing
puts "eco scan netlist: [llength $added] flops added, [llength $removed] removed, $inverters inverters, in $::env(ECO_SCAN_NETLIST)"
