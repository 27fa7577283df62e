# Scan and flop map of a routed database

read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]

# Trace a scan input back through buffers and inverters to a flop or a port
proc scan_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return [list none "" 0]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list none "" 0]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFFHQN)} $master]} {
      return [list flop [$inst getName] $inversions]
    }
    if {[[$inst getMaster] isBlock]} {
      return [list pin "[$inst getName]/[[$driver getMTerm] getName]" $inversions]
    }
    if {[regexp {^INV} $master]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return [list gate [$inst getName] $inversions]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none "" 0]
}

# Write one line per flop and per scan output
set map [open $::env(ECO_SCAN_MAP) w]
set flops 0
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDFH|DFFHQN)} $master]} {
    continue
  }
  set source {none "" 0}
  if {[string match SDFH* $master]} {
    set source [scan_source [[$inst findITerm SI] getNet]]
  }
  if {[lindex $source 0] eq "gate"} {
    incr gates
  }
  puts $map [join [list flop [$inst getName] $master {*}$source] "\t"]
  incr flops
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [string match scan_in* $pin]} {
      puts $map [join [list pin "[$inst getName]/$pin" "" {*}[scan_source [$iterm getNet]]] "\t"]
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || ![string match scan_out* [$bterm getName]]} {
    continue
  }
  puts $map [join [list port [$bterm getName] "" {*}[scan_source [$bterm getNet]]] "\t"]
}
close $map
puts "eco scan map: $flops flops, $gates scan inputs from other gates, in $::env(ECO_SCAN_MAP)"
if {$gates > 0} {
  utl::error FLW 40 "scan inputs driven by logic gates cannot be carried over"
}
