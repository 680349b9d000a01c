# ----------------------------------------------------------------------------
# hold.tcl
# Hold delay moved to the capturing end
# ----------------------------------------------------------------------------

# Hold repair puts its delay cells next to the driver. On a pin path the
# first delay cell then drives the whole wire to the capturing flop or SRAM,
# and an HB1 on 100 um costs 200 ps of setup. Each chain of delay cells is
# moved to the cell that it ends on, so that the driver keeps the wire and
# the delay stands at the capturing end. Detailed placement follows.

proc is_hold_cell {inst} {
  return [string match hold* [$inst getName]]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# The centre of the cells that end the delay chain below a hold cell
proc chain_end {inst} {
  set x 0
  set y 0
  set count 0
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending cell]
    set net [[$cell findITerm Y] getNet]
    if {$net eq "NULL"} { continue }
    foreach iterm [net_loads $net] {
      set load [$iterm getInst]
      if {[is_hold_cell $load]} {
        lappend pending $load
        continue
      }
      set box [$iterm getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {!$count} { return {} }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc hold_cells_to_loads {} {
  set block [ord::get_db_block]
  set moved 0
  set distance 0.0
  foreach inst [$block getInsts] {
    if {![is_hold_cell $inst] || [$inst isFixed]} { continue }
    set end [chain_end $inst]
    if {$end eq {}} { continue }
    lassign [$inst getLocation] x0 y0
    lassign $end x y
    $inst setLocation $x $y
    set distance [expr {$distance + abs($x - $x0) + abs($y - $y0)}]
    incr moved
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "Hold cells: %d moved to their chain's end, %.0f um in all" \
    $moved [expr {$distance / $dbu}]]
  detailed_placement
}

# Hold repair with the level's margin. It may stop early (RSZ-0060, out of
# its buffer allowance), which the stage summary then shows.
proc repair_hold {} {
  if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin 0 \
        -max_buffer_percent 60 -verbose} message]} {
    puts "Hold repair stopped early: $message"
  }
}
