# ----------------------------------------------------------------------------
# margin.tcl
# Func-mode margin of a final database at 869.6 ps
# ----------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl
set_thread_count 4
set corner $::env(TIMING_CORNER)
read_corner $corner
read_db $level_dir/6_final.odb

# The SDC goes in after the extracted parasitics, as sign-off reads it: the
# port budgets take the register nearest the mean clock arrival, which moves
# with the parasitics.
read_spef $level_dir/6_final_$corner.spef

set ::core_period      869.6
set ::clock_tree_built 1
set ::scan_en_free     0
read_sdc $::env(SDC_FILE)

set period [sta::time_sta_ui [[sta::find_clock core_clk] period]]
if {abs($period - $::core_period) > 0.01} {
  error "core_clk period reads $period ps, not $::core_period ps"
}

proc in_ps {seconds} { return [sta::time_sta_ui $seconds] }

# ----------------------------------------------------------------------------
# Port budgets as read
# ----------------------------------------------------------------------------

# The session's constraints are written back and every port delay is counted
# by clock, side and value, so that the report shows each budget's share of
# its clock's period
set sdc $reports_dir/6_final_margin_869_$corner.sdc
write_sdc -digits 4 $sdc
set budgets [dict create]
set file [open $sdc]
foreach line [split [read $file] "\n"] {
  if {![regexp {^set_(input|output)_delay } $line]} { continue }
  if {![regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\]( -(?:rise|fall))?( -(min|max))?} \
        $line -> direction delay clock -> -> side]} {
    error "port delay not read: $line"
  }
  if {$side eq ""} { set side both }
  dict incr budgets [list $clock $direction $side $delay]
}
close $file

# ----------------------------------------------------------------------------
# Standard cells of the level
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { continue }
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]] ||
      [string match TAPCELL* [$master getName]]} { continue }
  incr cells
}

# ----------------------------------------------------------------------------
# Failing paths
# ----------------------------------------------------------------------------

# Failing paths, up to a count an endpoint, with a group count above the
# level's endpoint count so that no group is cut short. An endpoint in two
# groups keeps its worst slack. The slacks must add up to the session's TNS,
# or some endpoint was missed.
proc failing {side paths} {
  set limit [expr {[llength [sta::endpoints]] + 1}]
  set ends [dict create]
  set outputs [dict create]
  set path_cells [dict create]
  foreach path_end [find_timing_paths -path_delay $side -group_path_count $limit \
                      -endpoint_path_count $paths -unique_paths_to_endpoint -slack_max 0] {
    set slack [in_ps [$path_end slack]]
    if {$slack >= 0.0} { continue }
    set endpoint [get_full_name [$path_end pin]]
    if {[[$path_end pin] is_top_level_port]} { dict set outputs $endpoint 1 }

    # Data path cells only: the launch clock's tree is left out
    set start ""
    foreach pin [[$path_end path] pins] {
      if {[sta::is_clock $pin]} { continue }
      set start [get_full_name $pin]
      if {[$pin is_top_level_port]} { continue }
      set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
      if {[$master isBlock]} { continue }
      dict set path_cells [get_full_name [$pin instance]] [$master getName]
    }
    if {![dict exists $ends $endpoint] || $slack < [lindex [dict get $ends $endpoint] 0]} {
      dict set ends $endpoint [list $slack $start]
    }
  }

  set total [tcl::mathop::+ 0.0 {*}[lmap value [dict values $ends] {lindex $value 0}]]
  set tns [in_ps [sta::total_negative_slack_cmd $side]]
  if {abs($total - $tns) > 0.05 * max(1.0, [dict size $ends])} {
    error "$side: failing endpoints add up to $total ps, TNS reads $tns ps"
  }
  return [list $ends $path_cells [dict size $outputs]]
}

# The ECO's count is taken on the worst path of each failing endpoint. Up to
# 20 paths an endpoint show how many more cells the other failing paths add.
set setup    [failing max 1]
set hold     [failing min 1]
set setup_20 [failing max 20]
set hold_20  [failing min 20]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $reports_dir/6_final_margin_869_$corner.txt w]
puts $report "# $::env(DESIGN_NAME), $corner corner, func mode, extracted parasitics"
puts $report [format "%-28s %s" port_budget_reference [lsort [array names ::clock_arrival::chosen]]]
puts $report [format "%-28s %d" std_cells $cells]
puts $report [format "%-28s %.1f" core_period_ps $period]
foreach check {setup hold} side {max min} {
  lassign [set $check] ends path_cells outputs
  puts $report [format "%-28s %.1f" ${check}_wns_ps [in_ps [sta::worst_slack_cmd $side]]]
  puts $report [format "%-28s %.1f" ${check}_tns_ps [in_ps [sta::total_negative_slack_cmd $side]]]
  puts $report [format "%-28s %d" ${check}_failing_endpoints [dict size $ends]]
  puts $report [format "%-28s %d" ${check}_failing_outputs $outputs]
  puts $report [format "%-28s %d" ${check}_path_cells [dict size $path_cells]]
  puts $report [format "%-28s %.2f" ${check}_path_cells_pct [expr {100.0 * [dict size $path_cells] / $cells}]]
  puts $report [format "%-28s %d" ${check}_path_cells_20 [dict size [lindex [set ${check}_20] 1]]]
}

puts $report "\n# port delays (clock, direction, side, delay ps, share of the period, constraints)"
foreach key [lsort [dict keys $budgets]] {
  lassign $key clock direction side delay
  set clock_period [in_ps [[sta::find_clock $clock] period]]
  puts $report [format "%-8s %-7s %-5s %9.2f %7.4f %6d" $clock $direction $side $delay \
    [expr {$delay / $clock_period}] [dict get $budgets $key]]
}

foreach check {setup hold} {
  lassign [set $check] ends path_cells
  puts $report "\n# $check failing endpoints, worst first (endpoint, slack ps, startpoint)"
  foreach {endpoint worst} [lsort -real -stride 2 -index {1 0} $ends] {
    lassign $worst slack start
    puts $report [format "%-60s %8.1f  %s" $endpoint $slack $start]
  }
  puts $report "\n# $check path cells (instance, master)"
  foreach name [lsort [dict keys $path_cells]] {
    puts $report [format "%-60s %s" $name [dict get $path_cells $name]]
  }
}
close $report

