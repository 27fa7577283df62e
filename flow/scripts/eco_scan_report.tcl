# Scan chains of a changed layout, in the stitching report's form

read_db $::env(ECO_FINAL_DB)
set block [ord::get_db_block]

# Trace a scan input back through buffers and inverters to a flop or a port
proc scan_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Link every scan flop to the flop or port that feeds it
set next [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend next [scan_source [[$inst findITerm SI] getNet]] [$inst getName]
  }
}

# Take each chain's clock from the base's report
set clocks [dict create]
set base [open $::env(ECO_BASE_SCAN_REPORT) r]
foreach line [split [read $base] "\n"] {
  if {[regexp {^\s*(\d+)\s+(\S+)\s+\d+\s} $line -> chain clock]} {
    dict set clocks $chain $clock
  }
}
close $base

# Walk each chain from its scan input
set report [open $::env(ECO_SCAN_REPORT) w]
puts $report "chain  clock      flops  first, last"
dict for {chain clock} $clocks {
  set flops {}
  set at "scan_in\[$chain\]"
  while {[dict exists $next $at]} {
    set followers [dict get $next $at]
    if {[llength $followers] != 1} {
      utl::error FLW 42 "eco scan report: $at feeds [llength $followers] scan inputs"
    }
    set at [lindex $followers 0]
    lappend flops $at
  }
  puts $report [format "%-6d %-10s %5d  %s, %s" $chain $clock [llength $flops] [lindex $flops 0] [lindex $flops end]]
  puts "eco scan report: chain $chain, [llength $flops] flops"
}
close $report
