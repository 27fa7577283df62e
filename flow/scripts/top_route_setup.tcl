# Top global route setup

# Keep the router to the floorplan's tracks, so that over the slices it uses
# only the M6 tracks that their abstract leaves open
source $::env(GLOBAL_ROUTE_TRACKS_TCL)

# Repair the routed wires for timing and the limits alone
source $::env(NOISE_CURES_TCL)

# Route the strip-to-FIFO wires on M7, turning on M6
source $::env(LONG_NET_ROUTES_TCL)

# Leave every third M7 track over the slices free and obstruct the two
# between. The 2,048 strip-to-FIFO wires run 270 um over their slice on M7;
# at the minimum pitch each ran beside two others of its kind, and
# sign-off's extraction gave it 66 of its 75 fF as coupling, for slews up to
# 729 ps at the far end against the limit of 320 (run t32). Spreading the
# registers over the slice's width left the wires packed in their columns,
# 26 to 28 fF to each neighbour, and 437 far ends over the limit (run t39).
# Two empty tracks between wires cut that coupling to about a fifth. A
# non-default rule of twice the width and spacing left 80,804 violations in
# detailed routing, where the wires leave M7 at both ends (run t34), and the
# obstructions over the whole slice left 111,487, where the wires closed in
# on their receive FIFO (run t35). With each wire now running straight up
# its column, the obstructions leave the bottom 10 um and the top 50 um of
# each slice open for the wires to find their tracks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[[ord::get_db] getTech] findLayer M7]
set grid [$block findTrackGrid $m7]
set track_xs [lsort -integer [$grid getGridX]]
set open_bottom [expr {round(10.0 * $dbu)}]
set open_top [expr {round(50.0 * $dbu)}]
set half_width [expr {round(0.016 * $dbu)}]
set obstructions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "wse_slice"} {
    continue
  }
  set box [$inst getBBox]
  set index 0
  foreach x $track_xs {
    if {$x - $half_width < [$box xMin] || $x + $half_width > [$box xMax]} {
      continue
    }
    if {$index % 3 != 0} {
      odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [expr {[$box yMin] + $open_bottom}] \
        [expr {$x + $half_width}] [expr {[$box yMax] - $open_top}]
      incr obstructions
    }
    incr index
  }
}
puts "route setup: $obstructions M7 tracks over the slices obstructed, every third left free"

# Give each input port that drives logic a buffer of its own, which sign-off
# asks of every port that switches; ports into buffers or registers alone
# pass it as they are. Under the layout tool's aim at sign-off,
# ports that the constraints drive get no buffer, and m_axis_res_tready came
# to drive an OR gate (run t32).
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB|SDF|DFF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {$logic} {
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] -buffer_name port_buffer]
    set_dont_touch $buffer
    puts "route setup: port buffer on [$bterm getName]"
    incr port_buffers
  }
}
if {$port_buffers > 0} {
  detailed_placement
}
puts "route setup: $port_buffers port buffers added"
