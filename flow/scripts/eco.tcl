# ----------------------------------------------------------------------------
# eco.tcl
# Timing ECO on the routed database
# ----------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/hold.tcl
read_corners
read_db $level_dir/5_4_route.odb
place_padding
set ::clock_tree_built 1
read_flow_sdc
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc in_ps {seconds} { return [sta::time_sta_ui $seconds] }

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# One extraction serves both corners, because the platform's rules hold one
# process corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $level_dir/5_5_eco_routed.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

proc eco_figures {title} {
  set out [open $::reports_dir/5_5_eco_summary.txt a]
  puts $out [format "%-8s setup_wns_ps  %.1f  setup_tns_ps  %.1f  hold_wns_ps  %.1f  hold_tns_ps  %.1f" $title \
    [in_ps [sta::worst_slack_cmd max]] [in_ps [sta::total_negative_slack_cmd max]] \
    [in_ps [sta::worst_slack_cmd min]] [in_ps [sta::total_negative_slack_cmd min]]]
  close $out
}
file delete $reports_dir/5_5_eco_summary.txt
eco_figures routed

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Every cell's master and place before the repair, to find the nets whose
# pins change
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# A delay cell that feeds several capturing pins drives the wire between
# them, which costs more setup than the cell's own delay (an HB1 on the eight
# entries of a queue bit took 156 ps). Each further pin gets a copy of the
# cell at the pin, fed from the same net, so that every copy drives only its
# own pin.
proc split_hold_fanout {} {
  set block [ord::get_db_block]
  set copies 0
  foreach inst [$block getInsts] {
    if {![is_hold_cell $inst]} { continue }
    set output [[$inst findITerm Y] getNet]
    set input  [[$inst findITerm A] getNet]
    if {$output eq "NULL" || $input eq "NULL"} { continue }
    set loads [net_loads $output]
    if {[llength $loads] < 2 || [llength [$output getBTerms]]} { continue }
    if {[llength [lsearch -all -inline -not [lmap iterm $loads {is_hold_cell [$iterm getInst]}] 0]]} {
      continue
    }
    foreach iterm [lrange $loads 1 end] {
      set name [$inst getName]_split_$copies
      set copy [odb::dbInst_create $block [$inst getMaster] $name]
      set net  [odb::dbNet_create $block $name]
      [$copy findITerm A] connect $input
      [$copy findITerm Y] connect $net
      $iterm disconnect
      $iterm connect $net
      set box [$iterm getBBox]
      $copy setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $copy setPlacementStatus PLACED
      incr copies
    }
  }
  puts "Hold cells: $copies copies at further capturing pins"
}

remove_fillers
global_route -start_incremental

# Hold cells that feed several pins are copied to each further pin, and every
# chain stands at its pin. Only hold cells move while that is legalized.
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
lock_cells is_hold_cell
split_hold_fanout
hold_cells_to_loads
unlock_cells

# The new nets have no extracted parasitics, so the repair times every net
# on its global route
global_route -end_incremental -congestion_report_file $reports_dir/5_5_eco_congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental

repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
if {[catch {repair_timing -hold -hold_margin 2 -setup_margin 0 -max_buffer_percent 5 -verbose} message]} {
  puts "Hold repair stopped early: $message"
}

# New and resized cells move, every other cell stays where it was routed
proc is_changed {inst} {
  set name [$inst getName]
  return [expr {![dict exists $::before $name] ||
                [lindex [dict get $::before $name] 0] ne [[$inst getMaster] getName]}]
}
set changed [llength [lmap inst [$block getInsts] {expr {[is_changed $inst] ? $inst : [continue]}}]]
lock_cells is_changed
detailed_placement
unlock_cells

# Wires of every net on a new, resized or moved cell are routed again
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq \
        [list [[$inst getMaster] getName] [$inst getLocation]]} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    dict set nets [$net getName] $net
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts [format "ECO: %d cells new or resized, %d nets routed again" $changed [dict size $nets]]
# The incremental route of the changed nets sees every other net's detailed
# wires as fixed usage, and left congestion on the bank's first ECO. The
# detailed router takes what is left, and its markers are the measure.
global_route -end_incremental -allow_congestion \
  -congestion_report_file $reports_dir/5_5_eco_congestion_reroute.rpt

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route \
  -output_drc $reports_dir/5_5_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
  -verbose 1
check_antennas -report_file $reports_dir/5_5_eco_antennas.txt
if {![design_is_routed]} {
  puts "Error: unrouted nets remain after the ECO"
  exit 1
}

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
eco_figures eco
puts [exec cat $reports_dir/5_5_eco_summary.txt]
file delete $spef

save_stage 5_5_eco
