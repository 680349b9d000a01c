# ----------------------------------------------------------------------------
# top_repair.tcl
# Repair round of the top on its routed database: clock leaf nets over the
# clock pin slew limit, slew and load where TOP_SLEW_REPAIR asks for it,
# then setup and hold as in the ECO stage
# ----------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/hold.tcl
source [file dirname [info script]]/port_clock.tcl
source [file dirname [info script]]/../grumium_cfc/grt_layers.tcl

# The ECO stage's procedures (its round, extraction in a session of its own,
# figures, the access-point retry) are read from eco.tcl without running its
# stage. They stay in that file because any edit to it reruns the
# partitions' ECO stages and everything after them.
proc source_procs {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set command ""
  foreach line [split $text "\n"] {
    append command $line "\n"
    if {![info complete $command]} { continue }
    if {[regexp {^\s*proc\s} $command]} { uplevel #0 $command }
    set command ""
  }
}
set script_path [file join [file dirname [info script]] eco.tcl]
source_procs $script_path

read_corners
read_db $level_dir/5_5_eco_extracted.odb
place_padding
set ::clock_tree_built 1
set block [ord::get_db_block]
set spef  $level_dir/5_5_eco_repair.spef
set sdc_read 0
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN_PS)] ? $::env(ECO_SETUP_MARGIN_PS) : 0}]
top_routing_layers $block

# ----------------------------------------------------------------------------
# Clock leaf nets
# ----------------------------------------------------------------------------

# The top's leaf nets reach up to 24 registers within 40 um. In run layout-12
# the slowest of them gave 28 register clock pins more than the 60 ps limit
# at TT (77.2 ps, u_port0.slot_data[1217]), and 124 more than 55 ps. Their
# drivers are already BUFx12, and the slew is the wire's, so a larger driver
# would change little. Each buffer-driven leaf net (registers, gates and
# SRAMs, no tree buffer or partition among its sinks) with a sink over the
# limit at SS (TT reads about 0.87 times SS there) is split in two along its
# longer side: a copy of its driver, fed from the same net, drives the half
# of the sinks away from the driver and stands at their centre. Both halves
# keep one buffer stage, so their arrival moves by the faster edge alone.
proc pin_slew {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
proc split_clock_nets {limit_ps} {
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend sinks $iterm }
    }
    if {$driver eq "" || [llength $sinks] < 4 || [llength [$net getBTerms]]} { continue }
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} { continue }
    set inner 0
    foreach iterm $sinks {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [string match BUF* [$master getName]]} { set inner 1 }
    }
    if {$inner} { continue }
    set worst [tcl::mathfunc::max {*}[lmap iterm $sinks { pin_slew $iterm }]]
    if {$worst > $limit_ps} { lappend nets [list $net $driver $sinks $worst] }
  }
  set split 0
  foreach entry $nets {
    lassign $entry net driver sinks worst
    set points [lmap iterm $sinks { iterm_centre $iterm }]
    set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
    set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    if {$axis} { set values $ys } else { set values $xs }
    set cut [lindex $values [expr {[llength $values] / 2}]]
    set low {}
    set high {}
    foreach iterm $sinks point $points {
      if {[lindex $point $axis] < $cut} { lappend low $iterm } else { lappend high $iterm }
    }
    if {![llength $low] || ![llength $high]} { continue }
    set dinst [$driver getInst]
    set origin [lindex [$dinst getLocation] $axis]
    if {$origin >= $cut} { set far $low } else { set far $high }

    # The copy: same master, input on the driver's input net
    set input ""
    foreach iterm [$dinst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm }
    }
    if {$input eq ""} { continue }
    set name clkbuf_split_$split
    set copy [odb::dbInst_create $block [$dinst getMaster] $name]
    set copy_net [odb::dbNet_create $block clknet_split_$split]
    $copy_net setSigType CLOCK
    [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
    [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $copy_net
    }
    # The net's wires still reach the sinks that it gave away
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    set x [expr {round([tcl::mathop::+ {*}[lmap iterm $far { lindex [iterm_centre $iterm] 0 }]] / double([llength $far]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap iterm $far { lindex [iterm_centre $iterm] 1 }]] / double([llength $far]))}]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    puts [format "Clock split: %s (%d sinks, worst %.1f ps at SS), %d sinks to %s" \
      [$net getName] [llength $sinks] $worst [llength $far] $name]
    incr split
  }
  puts "Clock split: $split of the clock nets"
  return $split
}

# ----------------------------------------------------------------------------
# The top's edits inside the round
# ----------------------------------------------------------------------------

# The round (eco_round) takes stock of every cell, removes the fill, starts
# the router's incremental mode, reads the routed parasitics over the
# placement estimate and repairs setup, then hold. The top's own edits go
# into it at two points, so that they count as new or resized cells of the
# round, are legalized with its cells, and their nets are routed again:
#  - the clock splits and the marker nets' wires, once the fill is out. The
#    parasitics are read after them: edits after the read stopped the next
#    repair on an inconsistent parasitics state (EST-0104).
#  - slew and load (TOP_SLEW_REPAIR = 1), ahead of the first setup repair,
#    on the routed parasitics, with a margin for the nets that the round
#    routes again and that the repair reads from their placement. At the
#    global route the same repair had stalled the detailed route (runs
#    layout-9 to layout-11); left out there, the final top of run layout-12
#    read 1,055 pins over the slew limit at SS (x1 port registers and
#    placement buffers on the host write data) and 11 drivers over the load
#    limit. Here, in run layout-13, it inserted 577 buffers in 606 nets and
#    resized 180 cells (1,512 cells new or resized in the round, 2,981 nets
#    routed again), and the route stood at 59,436 markers after its first
#    pass and 23,105 after its fifth, when it was stopped. Without it (run
#    layout-14: 785 cells, 1,541 nets) the route ended its 64 passes at
#    6,979 markers, 77% of them in the west region, and left nets open; the
#    make rules therefore run this round only where TOP_REPAIR asks.
#
# Nets that the route left a marker on lose their wires, so that the
# round's route takes them afresh.
proc marker_nets {report} {
  set nets [dict create]
  if {![file exists $report]} { return {} }
  set channel [open $report]
  set text [read $channel]
  close $channel
  foreach {all name} [regexp -all -inline {net:(\S+)} $text] {
    # The report writes names as the database holds them, brackets escaped
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { set net [[ord::get_db_block] findNet [string map {\\ ""} $name]] }
    if {$net eq "NULL"} { error "Route marker on net $name, which the database does not hold" }
    dict set nets [$net getName] $net
  }
  return [dict values $nets]
}
rename remove_fillers flow_remove_fillers
set clock_edits_done 0
proc remove_fillers {args} {
  flow_remove_fillers {*}$args
  if {$::clock_edits_done} { return }
  set ::clock_edits_done 1
  foreach net [marker_nets $::reports_dir/5_5_eco_drc.rpt] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts "Route marker on [$net getName]: the net loses its wires"
  }
  split_clock_nets $::env(CLOCK_SPLIT_SLEW_PS)
}
rename repair_timing flow_repair_timing
set design_repaired 0
proc repair_timing {args} {
  if {!$::design_repaired && "-setup" in $args && $::env(TOP_SLEW_REPAIR)} {
    set ::design_repaired 1
    repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN_PCT) -cap_margin $::env(REPAIR_CAP_MARGIN_PCT) -verbose
    puts "After the slew and load repair: [sta::max_slew_violation_count] pins over the slew limit, \
[sta::max_capacitance_violation_count] over the load limit"
  }
  flow_repair_timing {*}$args
}

# ----------------------------------------------------------------------------
# One round on extracted parasitics
# ----------------------------------------------------------------------------

extract_and_read
puts "Before the round: [sta::max_slew_violation_count] pins over the slew limit, \
[sta::max_capacitance_violation_count] over the load limit"
eco_round 1
extract_and_read
eco_figures round1
puts "After the round: [sta::max_slew_violation_count] pins over the slew limit, \
[sta::max_capacitance_violation_count] over the load limit"

check_antennas -report_file $reports_dir/5_5_eco_antennas.txt
if {![design_is_routed]} {
  puts "Error: unrouted nets remain after the repair round"
  exit 1
}
puts [exec cat $reports_dir/5_5_eco_summary.txt]
file delete $spef
save_stage 5_5_eco
