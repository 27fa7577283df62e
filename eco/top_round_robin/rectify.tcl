# Round-robin change: rectify the select and grant nets of the arbiters
#
# Taken as it is, the new netlist changes the function of the select nets,
# so the routed design would rebuild the 2,048 switch multiplexers that read
# them (2,386 cells out and 2,183 in, in the switch's crowded region, on a
# first trial). Instead, every net of the base whose function over the
# arbiters' registers is an old select or grant, or its inverse, is driven
# from new round-robin logic with the new pointer registers, so that the
# multiplexers and the receive logic read the new function where they
# stand. The new netlist then changes only the registers around the
# arbiters.

source $::env(PROJECT_DIR)/flow/scripts/eco_functions.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Find a cell by the start of its name
proc cell_named {prefix} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      return $inst
    }
  }
  utl::error FLW 50 "rectify: no cell named $prefix"
}

# Add a gate at a cell's place, with its inputs on the given nets, and
# return its output net
set gates 0
proc add_gate {master inputs beside {output ""}} {
  global gates block db
  set inst [odb::dbInst_create $block [$db findMaster $master] eco_rr_$gates]
  if {$output eq ""} {
    set output [odb::dbNet_create $block eco_rr_net_$gates]
  }
  dict for {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm Y] connect $output
  $inst setLocation {*}[$beside getLocation]
  $inst setPlacementStatus PLACED
  incr gates
  return $output
}

# Old and new grant and select of each stack, from the tables of busy, the
# owners, the requests, abort and the pointer mask (Q values)
proc arbiter_functions {tables} {
  lassign $tables busy
  set owner [lrange $tables 1 4]
  set request [lrange $tables 5 8]
  set abort [lindex $tables 9]
  set pointer [concat 0 [lrange $tables 10 12]]
  set idle [expr {[eco_not $busy] & [eco_not $abort]}]
  set masked_any 0
  for {set stack 1} {$stack < 4} {incr stack} {
    set masked_any [expr {$masked_any | ([lindex $request $stack] & [lindex $pointer $stack])}]
  }
  set earlier 0
  set masked_earlier 0
  set result [dict create]
  for {set stack 0} {$stack < 4} {incr stack} {
    set asks [lindex $request $stack]
    set lowest [expr {$asks & [eco_not $earlier]}]
    set earlier [expr {$earlier | $asks}]
    set masked [expr {$asks & [lindex $pointer $stack]}]
    set masked_lowest [expr {$masked & [eco_not $masked_earlier]}]
    set masked_earlier [expr {$masked_earlier | $masked}]
    set winner [expr {($masked_any & $masked_lowest) | ([eco_not $masked_any] & $lowest)}]
    set kept [expr {$busy & [lindex $owner $stack]}]
    dict set result old grant $stack [expr {$idle & $lowest}]
    dict set result old select $stack [expr {$kept | ($idle & $lowest)}]
    dict set result new grant $stack [expr {$idle & $winner}]
    dict set result new select $stack [expr {$kept | ($idle & $winner)}]
  }
  return $result
}

# Drive a net from a new gate in its old driver's place, and mark the old
# driver for removal
set dead {}
set rectified 0
proc redrive {net master inputs label} {
  global dead rectified
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set beside [$driver getInst]
  $driver disconnect
  add_gate $master $inputs $beside $net
  lappend dead [$beside getName]
  incr rectified
  puts "rectify: $label on [$net getName], from [$beside getName]"
}

# The new flops, as the new netlist names them
set added {}
set listing [open $::env(ECO_SCAN_NETLIST).added r]
foreach line [split [read $listing] "\n"] {
  if {$line ne ""} {
    lappend added $line
  }
}
close $listing

# Registers of each arbiter, and a pointer mask of new flops beside its busy flop
set abort [cell_named "u_regs.switch_job_abort\$"]
set abort_n [[$abort findITerm QN] getNet]
for {set slice 0} {$slice < 4} {incr slice} {
  set prefix "u_switch.g_slice\\\[$slice\\\].u_arbiter."
  set busy [cell_named "${prefix}busy\$"]
  dict set anchor $slice $busy
  set nets [list [[$busy findITerm QN] getNet]]
  foreach kind {owner request} {
    for {set stack 0} {$stack < 4} {incr stack} {
      lappend nets [[[cell_named "${prefix}$kind\\\[$stack\\\]\$"] findITerm QN] getNet]
    }
  }
  lappend nets $abort_n
  for {set bit 1} {$bit < 4} {incr bit} {
    set name "${prefix}pointer_mask\\\[$bit\\\]\$_DFFE_PP_"
    if {$name ni $added} {
      utl::error FLW 51 "rectify: the new netlist has no flop $name"
    }
    set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] $name]
    set net [odb::dbNet_create $block eco_rr_pointer_${slice}_$bit]
    [$flop findITerm QN] connect $net
    [$flop findITerm CLK] connect [[$busy findITerm CLK] getNet]
    $flop setLocation {*}[$busy getLocation]
    $flop setPlacementStatus PLACED
    lappend nets $net
  }
  dict set registers $slice $nets
}

# Find the roots of each slice's old select and grant, over every state of
# its thirteen registers
foreach slice {0 1 2 3} {
  eco_tables_init 13
  set known [dict create]
  set tables {}
  set index 0
  foreach net [dict get $registers $slice] {
    lappend tables [eco_variable $index]
    dict set known $net [eco_not [eco_variable $index]]
    incr index
  }
  set known [eco_closure $known]
  set functions [arbiter_functions $tables]
  foreach kind {select grant} {
    for {set stack 0} {$stack < 4} {incr stack} {
      set table [dict get $functions old $kind $stack]
      dict set roots $slice $kind $stack 0 [eco_roots $known $table]
      dict set roots $slice $kind $stack 1 [eco_roots $known [eco_not $table]]
    }
  }
}

# Find the roots of the stacks' grants from any slice, on random states of
# all four arbiters
eco_tables_random 4096 1
set known [dict create]
set all_tables [dict create]
set abort_table [eco_random_table]
foreach slice {0 1 2 3} {
  set tables {}
  foreach net [dict get $registers $slice] {
    if {$net eq $abort_n} {
      set table $abort_table
    } else {
      set table [eco_random_table]
    }
    lappend tables $table
    dict set known $net [eco_not $table]
  }
  dict set all_tables $slice $tables
}
set known [eco_closure $known]
for {set stack 0} {$stack < 4} {incr stack} {
  set any_old 0
  set any_new 0
  foreach slice {0 1 2 3} {
    set functions [arbiter_functions [dict get $all_tables $slice]]
    set any_old [expr {$any_old | [dict get $functions old grant $stack]}]
    set any_new [expr {$any_new | [dict get $functions new grant $stack]}]
  }
  dict set any_roots $stack 0 [eco_roots $known $any_old]
  dict set any_roots $stack 1 [eco_roots $known [eco_not $any_old]]
  dict set any_functions $stack $any_new
}

# Build each slice's round-robin grant as a matrix from the pointer flops:
# stack q comes before stack p when q < p unless only p is in the masked
# set, and when q > p only if q alone is in it. A stack is granted when it
# asks, the slice is free and no stack before it asks. Each stack's logic
# stands where its old select was driven.
foreach slice {0 1 2 3} {
  set busy [dict get $anchor $slice]
  lassign [dict get $registers $slice] busy_n
  set owner_n [lrange [dict get $registers $slice] 1 4]
  set request_n [lrange [dict get $registers $slice] 5 8]
  set pointer_n [concat [list ""] [lrange [dict get $registers $slice] 10 12]]
  set request {}
  foreach net $request_n {
    lappend request [add_gate INVx3_ASAP7_75t_SL [dict create A $net] $busy]
  }
  set pointer [list ""]
  for {set bit 1} {$bit < 4} {incr bit} {
    lappend pointer [add_gate INVx1_ASAP7_75t_SL [dict create A [lindex $pointer_n $bit]] $busy]
  }
  set busy_q [add_gate INVx3_ASAP7_75t_SL [dict create A $busy_n] $busy]
  set idle [add_gate BUFx4_ASAP7_75t_SL [dict create A $busy_n] $busy]
  for {set stack 0} {$stack < 4} {incr stack} {
    set place $busy
    set first [lindex [dict get $roots $slice select $stack 0] 0]
    if {$first ne ""} {
      foreach iterm [$first getITerms] {
        if {[$iterm isOutputSignal]} {
          set place [$iterm getInst]
        }
      }
    }
    set terms {}
    foreach other {0 1 2 3} {
      if {$other == $stack} {
        continue
      }
      if {$other < $stack && $other == 0} {
        set before [lindex $pointer_n $stack]
      } elseif {$other < $stack} {
        set before [add_gate NAND2x1_ASAP7_75t_SL [dict create A [lindex $pointer $stack] B [lindex $pointer_n $other]] $place]
      } elseif {$stack == 0} {
        set before [lindex $pointer $other]
      } else {
        set before [add_gate AND2x2_ASAP7_75t_SL [dict create A [lindex $pointer $other] B [lindex $pointer_n $stack]] $place]
      }
      lappend terms $before [lindex $request $other]
    }
    set blocked [add_gate AO222x2_ASAP7_75t_SL [dict create A1 [lindex $terms 0] A2 [lindex $terms 1] \
      B1 [lindex $terms 2] B2 [lindex $terms 3] C1 [lindex $terms 4] C2 [lindex $terms 5]] $place]
    set refused [add_gate NAND3x2_ASAP7_75t_SL [dict create A [lindex $request $stack] B $idle C $abort_n] $place]
    set owner_q [add_gate INVx2_ASAP7_75t_SL [dict create A [lindex $owner_n $stack]] $place]
    set grant [add_gate NOR2x2_ASAP7_75t_SL [dict create A $blocked B $refused] $place]
    dict set signal $slice $stack $grant

    # Drive each root of the old functions from a gate of the new one
    foreach net [dict get $roots $slice select $stack 0] {
      redrive $net AO21x2_ASAP7_75t_SL [dict create A1 $busy_q A2 $owner_q B $grant] "slice $slice stack $stack select"
    }
    foreach net [dict get $roots $slice select $stack 1] {
      redrive $net AOI21x1_ASAP7_75t_SL [dict create A1 $busy_q A2 $owner_q B $grant] "slice $slice stack $stack select inverted"
    }
    foreach net [dict get $roots $slice grant $stack 0] {
      redrive $net NOR2x2_ASAP7_75t_SL [dict create A $blocked B $refused] "slice $slice stack $stack grant"
    }
    foreach net [dict get $roots $slice grant $stack 1] {
      redrive $net OR2x2_ASAP7_75t_SL [dict create A $blocked B $refused] "slice $slice stack $stack grant inverted"
    }
  }
}

# Drive each root of a stack's grant from any slice from the new grants
for {set stack 0} {$stack < 4} {incr stack} {
  set inputs [dict create A [dict get $signal 0 $stack] B [dict get $signal 1 $stack] \
    C [dict get $signal 2 $stack] D [dict get $signal 3 $stack]]
  foreach net [dict get $any_roots $stack 0] {
    redrive $net OR4x2_ASAP7_75t_SL $inputs "stack $stack grant from any slice"
  }
  # The kit's NOR4 is a weak cell (115 ps into 18 fF on a first layout),
  # so the inverse takes an OR4 and an inverter
  foreach net [dict get $any_roots $stack 1] {
    set beside ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set beside [$iterm getInst]
      }
    }
    set any [add_gate OR4x2_ASAP7_75t_SL $inputs $beside]
    redrive $net INVx3_ASAP7_75t_SL [dict create A $any] "stack $stack grant from any slice inverted"
  }
}
puts "rectify: $rectified nets driven from $gates new cells"
if {$rectified == 0} {
  utl::error FLW 53 "rectify: no net of an old select or grant was found"
}

# Remove the old drivers, and the logic that fed only them
set removed 0
while {[llength $dead] > 0} {
  set next {}
  foreach name [lsort -unique $dead] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isSequential]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
          set used 1
        }
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            set used 1
          }
        }
      }
    }
    if {$used} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL"} {
        foreach source [$net getITerms] {
          if {[$source isOutputSignal]} {
            lappend next [[$source getInst] getName]
          }
        }
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  set dead $next
}
puts "rectify: $removed cells of the old select and grant removed"

# Check every rectified net against its new function, over every state of
# each arbiter and on the random states of all four
foreach slice {0 1 2 3} {
  eco_tables_init 13
  set known [dict create]
  set tables {}
  set index 0
  foreach net [dict get $registers $slice] {
    lappend tables [eco_variable $index]
    dict set known $net [eco_not [eco_variable $index]]
    incr index
  }
  set known [eco_closure $known]
  set functions [arbiter_functions $tables]
  for {set stack 0} {$stack < 4} {incr stack} {
    foreach kind {select grant} {
      set table [dict get $functions new $kind $stack]
      foreach inverted {0 1} {
        foreach net [dict get $roots $slice $kind $stack $inverted] {
          if {[dict get $known $net] != ($inverted ? [eco_not $table] : $table)} {
            utl::error FLW 52 "rectify: [$net getName] is not the new $kind of slice $slice, stack $stack"
          }
        }
      }
    }
  }
}
eco_tables_random 4096 1
set known [dict create]
set abort_table [eco_random_table]
foreach slice {0 1 2 3} {
  foreach net [dict get $registers $slice] {
    if {$net eq $abort_n} {
      set table $abort_table
    } else {
      set table [eco_random_table]
    }
    dict set known $net [eco_not $table]
  }
}
set known [eco_closure $known]
for {set stack 0} {$stack < 4} {incr stack} {
  set table [dict get $any_functions $stack]
  foreach inverted {0 1} {
    foreach net [dict get $any_roots $stack $inverted] {
      if {[dict get $known $net] != ($inverted ? [eco_not $table] : $table)} {
        utl::error FLW 54 "rectify: [$net getName] is not the new grant of stack $stack from any slice"
      }
    }
  }
}
puts "rectify: every rectified net has its new function"

# Place the new cells legally, with the base held and the fillers out
remove_fillers
detailed_placement
