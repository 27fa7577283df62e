# Clock lead of the top's SRAMs over the registers that feed their inputs
#
# For each SRAM: the clock arrival at its clock pin, at the fast and the
# slow scene, against the clock arrival at every register whose output
# reaches one of its inputs, on the final layout with the extraction of
# SRAM_LEAD_SPEF (sign-off's extractor run on the final DEF).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach scene {slow fast} {
  read_spef -corner $scene $::env(SRAM_LEAD_SPEF)
}
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]

# The mean of the early and late arrival of clk's rising edge at a pin
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

set block [ord::get_db_block]
set srams 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne $::env(SRAM_LEAD_MASTER)} {
    continue
  }
  incr srams
  set name [$inst getName]
  set starts {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || $pin eq "clk"} {
      continue
    }
    foreach start [get_fanin -to [get_pins $name/$pin] -flat -startpoints_only] {
      if {[string match */CLK [get_full_name $start]]} {
        lappend starts [get_full_name $start]
      }
    }
  }
  set starts [lsort -unique $starts]
  foreach scene {fast slow} {
    set sram [clock_arrival [get_pins $name/clk] $scene]
    if {$sram eq ""} {
      utl::error FLW 70 "sram lead: no clock arrival at $name/clk"
    }
    set leads {}
    foreach start $starts {
      set arrival [clock_arrival [get_pins $start] $scene]
      if {$arrival ne ""} {
        lappend leads [expr {$arrival - $sram}]
      }
    }
    if {[llength $leads] == 0} {
      utl::error FLW 71 "sram lead: no register with a clock arrival feeds $name"
    }
    set leads [lsort -real $leads]
    puts [format "sram lead: %s %s, clock at %.1f ps, %d registers, lead %.1f to %.1f ps, mean %.1f ps" \
      $name $scene $sram [llength $leads] [lindex $leads 0] [lindex $leads end] \
      [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]]
  }
}
if {$srams == 0} {
  utl::error FLW 72 "sram lead: no instance of $::env(SRAM_LEAD_MASTER)"
}
