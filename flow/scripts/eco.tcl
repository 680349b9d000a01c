# ----------------------------------------------------------------------------
# eco.tcl
# Timing ECO on the routed database, in rounds on extracted parasitics
# ----------------------------------------------------------------------------

set script_path [info script]
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/hold.tcl
source [file dirname [info script]]/port_clock.tcl
read_corners
read_db $level_dir/5_4_route.odb
place_padding
set ::clock_tree_built 1

set block [ord::get_db_block]
set spef  $level_dir/5_5_eco_routed.spef

proc in_ps {seconds} { return [sta::time_sta_ui $seconds] }

# Setup margin of the repairs, in ps (the library's unit). The flow's
# extraction read the codec's scan_out[0] path 1.1 ps met after its round in
# run layout-10, where sign-off read it 0.067 ps short, so a level can ask
# for a margin (ECO_SETUP_MARGIN_PS); without one the repairs aim at zero.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN_PS)] ? $::env(ECO_SETUP_MARGIN_PS) : 0}]

# Extraction drops the detailed router's patches from the wires that it
# reads, and a later detailed route of the same database then left 571,932
# markers a third into its first pass. Each database is therefore written
# and extracted in a session of its own, and this session never extracts.
proc extract_and_read {} {
  set db $::level_dir/5_5_eco_extract.odb
  write_db $db
  set ::env(EXTRACT_DB)   $db
  set ::env(EXTRACT_SPEF) $::spef
  exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) \
    [file dirname $::script_path]/extract.tcl >@ stdout 2>@ stderr
  file delete $db
  foreach corner {slow fast} {
    read_spef -corner $corner $::spef
  }
  if {!$::sdc_read} {
    read_flow_sdc
    unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
    set ::sdc_read 1
    puts "Port budget reference: [lsort [array names ::clock_arrival::chosen]]"
  }
}

# The port budgets are measured from the register nearest the mean clock
# arrival, which the SDC picks as it is read. Read before the extracted
# parasitics, as this stage did up to run layout-11, the codec's SDC picked
# another register than sign-off, which reads them first: after the codec's
# round the flow read its scan_out[0] path +4.9 ps, sign-off 0.122 ps short.
# The SDC is read once, on the first extraction; OpenSTA cannot replace an
# input delay that has a reference pin, so a later read could not move it.
set sdc_read 0

file delete $reports_dir/5_5_eco_summary.txt
proc eco_figures {title} {
  set figures [list [in_ps [sta::worst_slack_cmd max]] [in_ps [sta::total_negative_slack_cmd max]] \
    [in_ps [sta::worst_slack_cmd min]] [in_ps [sta::total_negative_slack_cmd min]]]
  set out [open $::reports_dir/5_5_eco_summary.txt a]
  puts $out [format "%-8s setup_wns_ps  %.1f  setup_tns_ps  %.1f  hold_wns_ps  %.1f  hold_tns_ps  %.1f" \
    $title {*}$figures]
  close $out
  return $figures
}

# ----------------------------------------------------------------------------
# One round: edits on extracted parasitics, then only the touched nets are
# routed again
# ----------------------------------------------------------------------------

proc lock_cells {keep} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isFixed] || [{*}$keep $inst]} { continue }
    $inst setPlacementStatus LOCKED
  }
}
proc unlock_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
}

proc is_changed {inst} {
  set name [$inst getName]
  return [expr {![dict exists $::before $name] ||
                [lindex [dict get $::before $name] 0] ne [[$inst getMaster] getName]}]
}

# Nets to route again after the router found no access point on a pin
# (DRT-1231). The error that reaches Tcl names no pin, so the pins come from
# the stage's log; where none can be read there, the nets on every cell
# within 2 um of a new or resized cell stand in.
proc access_nets {message} {
  set block [ord::get_db_block]
  set text $message
  set stem [expr {[info exists ::env(RUN_LOG_NAME_STEM)] ? $::env(RUN_LOG_NAME_STEM) : "5_5_eco"}]
  set log [file join [env_list LOG_DIR] $stem.log]
  if {[file readable $log]} { append text "\n" [exec tail -n 200 $log] }
  set nets [dict create]
  foreach {all pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    set cut [string last / $pin]
    set name [string range $pin 0 [expr {$cut - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $name]] }
    if {$inst eq "NULL"} { continue }
    set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
  }
  if {[dict size $nets] == 0} {
    set halo [expr {2 * [$block getDbUnitsPerMicron]}]
    set boxes [lmap inst [$block getInsts] {expr {[is_changed $inst] ? [$inst getBBox] : [continue]}}]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      foreach near $boxes {
        if {[$box xMax] + $halo < [$near xMin] || [$near xMax] + $halo < [$box xMin] ||
            [$box yMax] + $halo < [$near yMin] || [$near yMax] + $halo < [$box yMin]} { continue }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
        }
        break
      }
    }
  }
  return [dict values $nets]
}

# Loads whose routed slew at SS stands within ECO_SLEW_MARGIN_PCT of its
# limit, at a level that sets it. The bank's input nets reach the eight queue
# entries through one buffer each, and one of them read 322 ps at sign-off
# against 320 ps (run layout-17) after the repairs, which only resize.
proc slew_short_loads {} {
  if {![info exists ::env(ECO_SLEW_MARGIN_PCT)]} { return {} }
  sta::redirect_string_begin
  report_check_types -max_slew -max_count 200
  set text [sta::redirect_string_end]
  set loads {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \(} $line -> name limit slew]} { continue }
    if {$slew < $limit * (1 - $::env(ECO_SLEW_MARGIN_PCT) / 100.0)} { continue }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} { continue }
    lappend loads $pin
  }
  return $loads
}

# Each net with such a load gets a repeater halfway between its driver and
# its far loads (those over half the farthest load's distance away), which
# then drives them. The resizer's own buffering stops inside the incremental
# global route (RSZ-0074).
proc slew_repeaters {loads} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets [dict create]
  foreach pin $loads {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} { dict set nets [$net getName] $pin }
  }
  set count 0
  dict for {name pin} $nets {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { continue }
    lassign [$driver getAvgXY] found x_driver y_driver
    set far 0
    set sinks {}
    foreach sink [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      lassign [[sta::sta_to_db_pin $sink] getAvgXY] found x y
      set distance [expr {abs($x - $x_driver) + abs($y - $y_driver)}]
      lappend sinks [list $sink $x $y $distance]
      if {$distance > $far} { set far $distance }
    }
    set pins {}
    set x_sum 0.0
    set y_sum 0.0
    foreach sink $sinks {
      lassign $sink sink x y distance
      if {$distance < $far / 2.0} { continue }
      lappend pins $sink
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
    }
    set x_mid [expr {($x_driver + $x_sum / [llength $pins]) / 2.0 / $dbu}]
    set y_mid [expr {($y_driver + $y_sum / [llength $pins]) / 2.0 / $dbu}]
    while {[$block findInst eco_slew_$count] ne "NULL"} { incr count }
    insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -load_pins $pins -location [list $x_mid $y_mid] \
      -buffer_name eco_slew_$count -net_name net_eco_slew_$count
    puts [format "Repeater eco_slew_%d at (%.1f, %.1f) um for %d of %d loads of %s" $count $x_mid $y_mid \
      [llength $pins] [llength $sinks] [$net getName]]
    incr count
  }
}

proc eco_round {round} {
  set block [ord::get_db_block]
  set ::before [dict create]
  foreach inst [$block getInsts] {
    dict set ::before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  remove_fillers

  # Late port registers' clock cells in SLVT, ahead of the repairs, which
  # then see the clock as it will stand. The swap comes before the
  # parasitics are estimated: after it, repair_timing stopped on an
  # inconsistent parasitics state (EST-0104).
  if {[info exists ::env(PORT_SKEW_TARGET_PS)]} {
    speed_port_clocks $::env(PORT_SKEW_TARGET_PS)
  }

  # The resizer's edits reach the global router, which crashes on them
  # (addDirtyNet) unless its incremental mode has started. Edited nets are
  # estimated from placement, every other net keeps its extracted
  # parasitics.
  global_route -start_incremental
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::spef
  }
  slew_repeaters [slew_short_loads]

  # Sizing, Vt swap and pin swap for setup: new buffers would be estimated
  # from the router's partial routes of this session (RSZ-0074). Buffer
  # removal would take hold cells out again.
  repair_timing -setup -setup_margin $::setup_margin -repair_tns 100 -skip_buffering \
    -skip_buffer_removal -skip_gate_cloning -verbose
  if {[catch {repair_timing -hold -hold_margin 2 -setup_margin $::setup_margin -max_buffer_percent 5 -verbose} message]} {
    puts "Hold repair stopped early: $message"
  }
  mend_hold

  # New and resized cells are legalized, every other cell stays
  set changed [llength [lmap inst [$block getInsts] {expr {[is_changed $inst] ? $inst : [continue]}}]]
  lock_cells is_changed
  detailed_placement
  unlock_cells

  # Nets on new, resized or moved cells
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::before $name] && [dict get $::before $name] eq \
          [list [[$inst getMaster] getName] [$inst getLocation]]} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
      dict set nets [$net getName] $net
    }
  }
  global_route -end_incremental -allow_congestion

  # Only the nets on new, resized or moved cells lose their wires; the
  # router keeps every other net's wires. Where it then finds no access
  # point on a pin (DRT-1231), that pin's net loses its wires too and the
  # route runs again. Routing every net again, as this stage did before,
  # cost the bank 11 ps of setup in run layout-9 for a round that mended
  # hold alone.
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts [format "ECO round %d: %d cells new or resized, %d nets on them routed again" \
    $round $changed [dict size $nets]]

  # Fill goes in ahead of the router, as at the route stage
  filler_placement $::env(FILL_CELLS)
  global_connect
  for {set try 1} {1} {incr try} {
    if {![catch {detailed_route \
           -output_drc $::reports_dir/5_5_eco_drc.rpt \
           -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
           -verbose 1} message]} { break }
    puts "ECO route try $try stopped: $message"
    if {$try >= 4 || ![string match "*DRT-1231*" $message]} {
      error "ECO route failed: $message"
    }
    foreach net [access_nets $message] {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      puts "ECO route: net [$net getName] loses its wires, route again"
    }
  }
  return 1
}

# The router's marker report of the last routing stands for the stage: the
# route stage's, until a round routes again
file delete -force $reports_dir/5_5_eco_drc.rpt
if {[file exists $reports_dir/5_4_route_drc.rpt]} {
  file copy $reports_dir/5_4_route_drc.rpt $reports_dir/5_5_eco_drc.rpt
}

# A net named like an instance (the tree and route stages named each split
# hold cell's output net after the cell) makes its SPEF nodes read as that
# instance's pins, and its parasitics are lost (STA-1652). Such nets are
# renamed.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_y
    incr renamed
  }
}
puts "Nets renamed apart from instances: $renamed"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
extract_and_read
lassign [eco_figures routed] setup_wns setup_tns hold_wns hold_tns

# Repair rounds while setup misses or stands within the margin, hold misses,
# route markers or, where PORT_SKEW_TARGET_PS or ECO_SLEW_MARGIN_PCT is set,
# late port registers or loads near their slew limit remain, as many as ECO_ROUNDS asks for (the partitions' make rules ask for
# one, the top none)
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 0}]
set markers [expr {[file exists $reports_dir/5_4_route_drc.rpt] ?
  [regexp -all {violation type} [exec cat $reports_dir/5_4_route_drc.rpt]] : 0}]
proc ports_late {} {
  return [expr {[info exists ::env(PORT_SKEW_TARGET_PS)] &&
                [llength [late_port_registers $::env(PORT_SKEW_TARGET_PS)]]}]
}
for {set round 1} {$round <= $rounds && ($setup_wns < $setup_margin || $hold_wns < 0 || $markers || [ports_late] ||
                                          [llength [slew_short_loads]])} {incr round} {
  set markers 0
  if {![eco_round $round]} { break }
  extract_and_read
  lassign [eco_figures "round$round"] setup_wns setup_tns hold_wns hold_tns
}

check_antennas -report_file $reports_dir/5_5_eco_antennas.txt
if {![design_is_routed]} {
  puts "Error: unrouted nets remain after the ECO"
  exit 1
}
puts [exec cat $reports_dir/5_5_eco_summary.txt]
file delete $spef

save_stage 5_5_eco
