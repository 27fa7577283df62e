# Truth tables of the logic around a late change

# Width of the tables, set by eco_tables_init
set ::eco_rows 0
set ::eco_full 0

proc eco_tables_init {variables} {
  set ::eco_rows [expr {1 << $variables}]
  set ::eco_full [expr {(1 << $::eco_rows) - 1}]
}

# Random tables of the given number of rows, for logic of too many inputs
# to enumerate; a fixed seed keeps runs the same
proc eco_tables_random {rows seed} {
  set ::eco_rows $rows
  set ::eco_full [expr {(1 << $rows) - 1}]
  expr {srand($seed)}
}

proc eco_random_table {} {
  set table 0
  for {set bit 0} {$bit < $::eco_rows} {incr bit 30} {
    set table [expr {($table << 30) | int(rand() * (1 << 30))}]
  }
  return [expr {$table & $::eco_full}]
}

# Table of variable index over every row
proc eco_variable {index} {
  set table 0
  for {set row 0} {$row < $::eco_rows} {incr row} {
    if {($row >> $index) & 1} {
      set table [expr {$table | (1 << $row)}]
    }
  }
  return $table
}

proc eco_not {table} {
  return [expr {$::eco_full ^ $table}]
}

# Output table of a library cell from its input tables, by the kit's names:
# INV, BUF, AND, OR, NAND, NOR, XOR, XNOR, MAJ and the AO, OA, AOI and OAI
# families, whose digits give the size of each input group (A1 A2, B, ...)
proc eco_cell_table {master pins} {
  set name [lindex [split $master _] 0]
  set letters {A B C D E}
  if {[regexp {^(INV|BUF|HB|CKINVDC)} $name -> kind]} {
    set value [dict get $pins A]
    return [expr {$kind in {INV CKINVDC} ? [eco_not $value] : $value}]
  }
  if {[regexp {^(AND|OR|NAND|NOR|XOR|XNOR)(\d)x} $name -> kind count]} {
    set value [dict get $pins A]
    for {set index 1} {$index < $count} {incr index} {
      set other [dict get $pins [lindex $letters $index]]
      switch $kind {
        AND - NAND { set value [expr {$value & $other}] }
        OR - NOR { set value [expr {$value | $other}] }
        XOR - XNOR { set value [expr {$value ^ $other}] }
      }
    }
    return [expr {$kind in {NAND NOR XNOR} ? [eco_not $value] : $value}]
  }
  if {[regexp {^(AOI|OAI|AO|OA)(\d+)x} $name -> kind digits]} {
    set and_first [string match AO* $kind]
    set value [expr {$and_first ? 0 : $::eco_full}]
    set group 0
    foreach size [split $digits ""] {
      set letter [lindex $letters $group]
      set term [expr {$and_first ? $::eco_full : 0}]
      for {set index 1} {$index <= $size} {incr index} {
        set pin [expr {$size == 1 ? $letter : "$letter$index"}]
        set input [dict get $pins $pin]
        set term [expr {$and_first ? ($term & $input) : ($term | $input)}]
      }
      set value [expr {$and_first ? ($value | $term) : ($value & $term)}]
      incr group
    }
    return [expr {$kind in {AOI OAI} ? [eco_not $value] : $value}]
  }
  if {[regexp {^MAJ(I?)x} $name -> inverted]} {
    set a [dict get $pins A]
    set b [dict get $pins B]
    set c [dict get $pins C]
    set value [expr {($a & $b) | ($a & $c) | ($b & $c)}]
    return [expr {$inverted eq "I" ? [eco_not $value] : $value}]
  }
  return ""
}

# Tables of every net that the given nets alone decide, found forward
# through combinational cells; known is a dict of net to table
proc eco_closure {known} {
  set visited [dict create]
  set grown 1
  while {$grown} {
    set grown 0
    foreach net [dict keys $known] {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[dict exists $visited $inst] || [$master isBlock] || [$master isSequential]} {
          continue
        }
        set pins [dict create]
        set output ""
        set complete 1
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal]} {
            set output [$pin getNet]
          } elseif {[$pin isInputSignal]} {
            set input [$pin getNet]
            if {$input eq "NULL" || ![dict exists $known $input]} {
              set complete 0
              break
            }
            dict set pins [[$pin getMTerm] getName] [dict get $known $input]
          }
        }
        if {!$complete || $output eq "" || $output eq "NULL"} {
          continue
        }
        dict set visited $inst 1
        set table [eco_cell_table [$master getName] $pins]
        if {$table eq ""} {
          puts "eco functions: no table for [$master getName], its output is left out"
          continue
        }
        dict set known $output $table
        set grown 1
      }
    }
  }
  return $known
}

# Nets of a table whose driver is logic, not a buffer or inverter of
# another net of the same table or its inverse
proc eco_roots {known table} {
  set roots {}
  dict for {net value} $known {
    if {$value != $table} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isSequential]} {
      continue
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(INV|BUF|HB|CKINVDC)} $master]} {
      set input [[$driver findITerm A] getNet]
      if {[dict exists $known $input]} {
        set source [dict get $known $input]
        if {$source == $table || $source == [eco_not $table]} {
          continue
        }
      }
    }
    lappend roots $net
  }
  return $roots
}
