# ----------------------------------------------------------------------------
# cts.tcl
# Clock tree, SRAM clock pins, setup and hold repair
# ----------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/hold.tcl
source [file dirname [info script]]/sram_clock.tcl
source [file dirname [info script]]/scan_leaf_order.tcl

# Liberty first: cells of a second corner read after the database are not
# bound to their masters, and the tree builder then stops (CTS-0118)
read_corners
read_db $level_dir/5_1_stitch.odb
place_padding
read_flow_sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The tree runs on M5, whose resistance is far below the platform's clock
# estimate
proc clock_wires {} {
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
clock_wires

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers. Their pins leave the tree here and join the
# register tree after it.
set ram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set source {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
  }
  lappend ram_pins [list $pin $source]
  $pin disconnect
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

set clock_buffer $::env(CTS_BUFFER)
clock_tree_synthesis \
  -root_buf $clock_buffer \
  -buf_list $clock_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAMs on the leaf level
# ----------------------------------------------------------------------------

clock_tree_nets

# Each SRAM gets a leaf buffer of its own in the row nearest to its clock pin
# (for a data SRAM, the mouth of its pin channel), fed by a second buffer
# halfway along the branch, which joins the tree below the SRAM's own clock
# gate where its arrival lands nearest to the registers' median
set leaf_master [[ord::get_db] findMaster $clock_buffer]
set core [$block getCoreArea]
set halo [expr {round(($::env(MACRO_HALO_Y) + 0.54) * $dbu)}]

# The run from the leaf buffer up the pin channel to a data SRAM's clock pin
# is 42 um long into a 25 fF pin. A wide M5 wire keeps its slew under the
# clock limit.
create_ndr -name sram_clock \
  -width   {M2:0.018 M3:0.018 M4:0.024 M5:0.12} \
  -spacing {M2:0.018 M3:0.018 M4:0.024 M5:0.072}

# Where a row runs beside the SRAM's pin edge at the clock pin's height (the
# codec's stacked SRAMs), the leaf buffer stands in it, just outside the
# halo, and its wire to the pin is a few um long. A bank's data SRAMs have
# their pins in channels without rows, and their leaf stands at the
# channel's mouth below the row. Returns the buffer's x, or none.
proc row_beside {box x y} {
  set reach [expr {round(($::env(MACRO_HALO_X) + 1.0) * $::dbu)}]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set bx [expr {[$box xMin] - $reach}]
  } else {
    set bx [expr {[$box xMax] + $reach}]
  }
  foreach row [[ord::get_db_block] getRows] {
    set r [$row getBBox]
    if {$bx >= [$r xMin] && $bx < [$r xMax] && $y >= [$r yMin] && $y < [$r yMax]} { return $bx }
  }
  return {}
}

set ram_leaves {}
set count 0
foreach item $ram_pins {
  lassign $item pin source
  set ram [$pin getInst]
  lassign [pin_xy $pin] x y
  set box [$ram getBBox]
  set beside [row_beside $box $x $y]
  if {$beside ne {}} {
    set x $beside
  } elseif {[$box yMin] - $halo > [$core yMin]} {
    set y [expr {min($y, [$box yMin] - $halo)}]
  } else {
    set y [expr {max($y, [$box yMax] + $halo)}]
  }
  set leaf [odb::dbInst_create $block $leaf_master "clkbuf_ram_$count"]
  set feed [odb::dbInst_create $block $leaf_master "clkbuf_ram_feed_$count"]
  set leaf_net [odb::dbNet_create $block "clknet_ram_$count"]
  set feed_net [odb::dbNet_create $block "clknet_ram_feed_$count"]
  $leaf_net setSigType CLOCK
  $feed_net setSigType CLOCK
  [$feed findITerm Y] connect $feed_net
  [$leaf findITerm A] connect $feed_net
  [$leaf findITerm Y] connect $leaf_net
  $pin connect $leaf_net
  assign_ndr -ndr sram_clock -net [$leaf_net getName]
  foreach inst [list $leaf $feed] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  lappend ram_leaves [list $pin $source $feed 0.0 0.0]
  incr count
}
detailed_placement

balance_sram_leaves $ram_leaves 0 {
  detailed_placement
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Scan order by clock leaf
# ----------------------------------------------------------------------------

reorder_scan_by_leaf 8 $reports_dir/scan_chains.txt
detailed_placement

# ----------------------------------------------------------------------------
# Timing repair after the tree
# ----------------------------------------------------------------------------

# The SDC is read again with the tree built, so that the clocks propagate
# and the port budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
read_flow_sdc
clock_wires
estimate_parasitics -placement

set cts_report $reports_dir/5_2_cts_clock.txt
set out [open $cts_report w]
close $out
proc clock_figures {title} {
  set out [open $::cts_report a]
  puts $out "# $title"
  close $out
  foreach corner {slow fast} {
    report_clock_skew -setup -scenes $corner >> $::cts_report
    report_clock_latency -scenes $corner >> $::cts_report
  }
}
clock_figures "after the tree"

detailed_placement
estimate_parasitics -placement
repair_design

# Setup first, then hold with a margin for the block's place in the top. The
# hold repair may use the smallest HB delay cell, which the platform bars
# together with every other *xp* cell. HB2xp67 and HB4xp67 (150 ps at SS)
# overshot the input paths' setup window, and plain buffers ran out of the
# buffer allowance (RSZ-0060) on the port and shift paths.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -verbose
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_hold
hold_cells_to_loads
estimate_parasitics -placement
repair_hold
# The second repair's cells stand at their drivers until they move too
hold_cells_to_loads
estimate_parasitics -placement

detailed_placement
check_placement -verbose
estimate_parasitics -placement
clock_figures "after repair"

# ----------------------------------------------------------------------------
# Report and save
# ----------------------------------------------------------------------------

proc in_ps {seconds} { return [sta::time_sta_ui $seconds] }
set summary [open $reports_dir/5_2_cts_summary.txt w]
proc corner_slack {corner delay} {
  set paths [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1]
  return [in_ps [lindex [lsort -real [lmap path $paths {$path slack}]] 0]]
}
foreach corner {slow fast} {
  puts $summary [format "%-6s setup_wns_ps  %.1f" $corner [corner_slack $corner max]]
  puts $summary [format "%-6s hold_wns_ps   %.1f" $corner [corner_slack $corner min]]
}
puts $summary [format "setup_wns_ps        %.1f" [in_ps [sta::worst_slack_cmd max]]]
puts $summary [format "setup_tns_ps        %.1f" [in_ps [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_wns_ps         %.1f" [in_ps [sta::worst_slack_cmd min]]]
puts $summary [format "hold_tns_ps         %.1f" [in_ps [sta::total_negative_slack_cmd min]]]
puts $summary [format "instances           %d" [llength [$block getInsts]]]
puts $summary [format "utilization_pct     %.2f" [expr {100.0 * [rsz::utilization]}]]
close $summary
puts [exec cat $reports_dir/5_2_cts_summary.txt]

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $reports_dir/5_2_cts_timing.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  >> $reports_dir/5_2_cts_timing.txt

save_stage 5_2_cts
