# ----------------------------------------------------------------------------
# top_groute.tcl
# Top global routing with a bounded congestion effort
# ----------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/hold.tcl
read_corners
read_db $level_dir/5_2_cts.odb
set ::clock_tree_built 1
read_flow_sdc
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The tree's root nets carry a double-spacing rule, which the router drops
# one net at a time when it congests, restarting its iterations each time
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}

# At the top an extra congestion iteration takes 2 to 5 minutes, because the
# buses of the four banks meet at the codec's west edge. The router stops
# after a bounded number of them, and the stage fails if overflow remains,
# so that detailed routing never starts on a congested layout.
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $layers $::env(GRT_ADJUSTMENT)
file delete -force {*}[glob -nocomplain $reports_dir/5_3_congestion*.rpt]
pin_access
global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -allow_congestion \
  -congestion_report_file $reports_dir/5_3_congestion.rpt -congestion_report_iter_step 2 -verbose

# ----------------------------------------------------------------------------
# Hold repair on global-route parasitics
# ----------------------------------------------------------------------------

# Only hold is repaired here. At the top, repair_design on global-route
# parasitics had not ended its first pass after 25 minutes, and setup was
# repaired after the tree already.
estimate_parasitics -global_routing
repair_hold
global_route -start_incremental -allow_congestion
hold_cells_to_loads
global_route -end_incremental -allow_congestion \
  -congestion_report_file $reports_dir/5_3_congestion_repair.rpt
check_placement -verbose

# ----------------------------------------------------------------------------
# Report and save
# ----------------------------------------------------------------------------

# Overflow left, from the last congestion report, which the router writes
# only while overflow remains
proc overflow_in {report} {
  set total 0
  if {[file exists $report]} {
    set file [open $report]
    foreach line [split [read $file] "\n"] {
      if {[regexp {overflow:(\d+)} $line -> value]} { incr total $value }
    }
    close $file
  }
  return $total
}

estimate_parasitics -global_routing
proc in_ps {seconds} { return [sta::time_sta_ui $seconds] }
set summary [open $reports_dir/5_3_grt_summary.txt w]
foreach corner {slow fast} {
  set paths [find_timing_paths -scenes $corner -path_delay max -group_path_count 1]
  puts $summary [format "%-6s setup_wns_ps  %.1f" $corner [in_ps [lindex [lsort -real [lmap path $paths {$path slack}]] 0]]]
  set paths [find_timing_paths -scenes $corner -path_delay min -group_path_count 1]
  puts $summary [format "%-6s hold_wns_ps   %.1f" $corner [in_ps [lindex [lsort -real [lmap path $paths {$path slack}]] 0]]]
}
puts $summary [format "setup_wns_ps        %.1f" [in_ps [sta::worst_slack_cmd max]]]
puts $summary [format "setup_tns_ps        %.1f" [in_ps [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_wns_ps         %.1f" [in_ps [sta::worst_slack_cmd min]]]
puts $summary [format "hold_tns_ps         %.1f" [in_ps [sta::total_negative_slack_cmd min]]]
set report $reports_dir/5_3_congestion_repair.rpt
if {![file exists $report]} { set report $reports_dir/5_3_congestion.rpt }
puts $summary [format "overflow            %d" [overflow_in $report]]
puts $summary [format "instances           %d" [llength [$block getInsts]]]
puts $summary [format "utilization_pct     %.2f" [expr {100.0 * [rsz::utilization]}]]
close $summary
puts [exec cat $reports_dir/5_3_grt_summary.txt]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  > $reports_dir/5_3_grt_timing.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  >> $reports_dir/5_3_grt_timing.txt

set overflow [overflow_in $report]
if {$overflow > 0} {
  save_stage 5_3_grt_congested
  puts "Error: global route left an overflow of $overflow, see $report"
  exit 1
}
save_stage 5_3_grt
