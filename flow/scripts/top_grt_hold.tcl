# ----------------------------------------------------------------------------
# top_grt_hold.tcl
# Top hold repair on global-route parasitics
# ----------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/hold.tcl
source [file dirname [info script]]/../grumium_cfc/grt_layers.tcl
read_corners
read_db $level_dir/5_3_grt_routed.odb
set ::clock_tree_built 1
read_flow_sdc
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]

set block [ord::get_db_block]
top_routing_layers $block

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# On global-route parasitics every repair move makes the router route the
# changed nets again before the next timing update, which took 1.5 to 5 s a
# move at the top (2,548 endpoints, about an hour). The routed parasitics
# are therefore written to SPEF and read back over the placement estimate,
# so that the routed clock tree and every net left alone keep them and only
# the nets that the repair changes are estimated from their placement. The
# changed nets are routed once after each round, and a second round repairs
# what the estimate left. Setup was repaired after the tree.
proc hold_figures {title} {
  puts [format "Hold, %s: WNS %.1f ps, TNS %.1f ps, slow WNS %.1f ps" $title \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
    [sta::time_sta_ui [lindex [lsort -real [lmap path [find_timing_paths -scenes slow -path_delay min \
      -group_path_count 1] {$path slack}]] 0]]]
}
# Global-route parasitics written out and read back over the placement
# estimate; returns the files written
proc read_back_routed {} {
  set spef $::level_dir/5_3_grt_global.spef
  estimate_parasitics -global_routing -spef_file $spef
  set files [glob -nocomplain [file rootname $spef]*.spef]
  estimate_parasitics -placement
  foreach corner {slow fast} {
    set file [lsearch -inline $files *_$corner.spef]
    if {$file eq {}} { set file [lindex $files 0] }
    read_spef -corner $corner $file
  }
  return $files
}
proc hold_round {round min_um} {
  set files [read_back_routed]
  hold_figures "round $round, read back"
  global_route -start_incremental -allow_congestion
  repair_hold
  # A legalization that fails where moved cells pile up is retried wider
  if {[catch {hold_cells_to_loads $min_um} message]} {
    puts "Hold cells: legalization failed ($message), retried with a wider reach"
    detailed_placement -max_displacement {2000 400}
  }
  file delete -force $::reports_dir/5_3_congestion_repair.rpt
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::reports_dir/5_3_congestion_repair.rpt
  file delete -force {*}$files
}
# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------

# The tree balances the five partition clock pins on the placement estimate.
# On global-route parasitics of run layout-12 u_bank2's pin came 38 to 54 ps
# and u_codec's 11 to 26 ps before the other banks' (385, 370, 332, 370 and
# 359 ps at SS), and the routed top kept that order (415, 410, 350, 410 and
# 377 ps), which alone took the skew across the hierarchy to 145.9 ps. Each
# pin earlier than the latest by more than half a stage gets delay stages
# ahead of its branch buffer here, measured again on the new global route.
proc pin_arrival {inst} {
  return [get_property [get_pins [$inst getName]/core_clk] arrival_max_rise]
}
proc balance_partition_pins {pass} {
  set pins {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm core_clk] ne "NULL"} { lappend pins $inst }
  }
  set latest [tcl::mathfunc::max {*}[lmap inst $pins { pin_arrival $inst }]]
  set stage $::env(CLOCK_STAGE_PS)
  set added 0
  foreach inst $pins {
    set arrival [pin_arrival $inst]
    set count [expr {int(round(($latest - $arrival) / $stage))}]
    puts [format "Partition clock pin, pass %d: %s at %.1f ps, latest %.1f ps, %d stages added" \
      $pass [$inst getName] $arrival $latest $count]
    if {!$count} { continue }
    set branch {}
    foreach iterm [[[$inst findITerm core_clk] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set branch [$iterm getInst] }
    }
    set input [$branch findITerm A]
    set location [lmap value [$branch getLocation] { expr {$value / double($::dbu)} }]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -net [[$input getNet] getName] \
        -load_pins [get_pins [$branch getName]/A] -location $location \
        -buffer_name clkbuf_pin_stage_$::pin_stages -net_name clknet_pin_stage_$::pin_stages
      [$input getNet] setSigType CLOCK
      incr ::pin_stages
      incr added
    }
  }
  return $added
}
set dbu [$block getDbUnitsPerMicron]
set pin_stages 0
for {set pass 0} {$pass < 2} {incr pass} {
  set files [read_back_routed]
  global_route -start_incremental -allow_congestion
  set added [balance_partition_pins $pass]
  detailed_placement
  global_route -end_incremental -allow_congestion
  file delete -force {*}$files
  if {!$added} { break }
}

# ----------------------------------------------------------------------------
# Hold repair on the index SRAM and the registers
# ----------------------------------------------------------------------------

# The index SRAM's inputs get more hold margin than the registers. In run
# layout-12 this stage read them met at FF, and sign-off found its write
# data from u_miss 22.5 ps short, behind a macro clock buffer whose routed
# load the estimate read low.
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set_clock_uncertainty -hold [expr {8.0 + $::env(SRAM_HOLD_MARGIN_PS)}] \
      [get_pins [$inst getName]/clk]
  }
}

# Registers in the fanout of the board inputs get more hold margin too. In
# run layout-19 this stage read hold met at FF (+6.9 ps), and the routed
# database read board read data into u_dram's response entries 14.5 ps
# short: the routed clock reaches these east registers later than the
# estimate, and the inputs' reference register, at the mean arrival, moves
# less.
set input_registers {}
foreach path [find_timing_paths -from [get_ports -filter "direction == input" dram_*] -path_delay min \
                -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[$pin is_top_level_port] || ![regexp {^(DFF|SDF)} [get_property [$pin instance] ref_name]]} { continue }
  lappend input_registers [get_full_name [$pin instance]]
}
set input_registers [lsort -unique $input_registers]
foreach cell $input_registers {
  set_clock_uncertainty -hold [expr {8.0 + $::env(INPUT_HOLD_MARGIN_PS)}] [get_pins $cell/CLK]
}
puts "Registers behind the board inputs with the input hold margin: [llength $input_registers]"

# The second round moves only its own cells that stand far from their loads,
# because the first round's cells that could not get near theirs would pile
# up there again and fail legalization
hold_round 1 $::env(HOLD_MOVE_MIN_UM)
hold_round 2 25.0

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

# Hold cells that legalization pushed away from their loads in the full
# codec channel cost the fill paths up to 400 ps of setup. Setup is
# repaired once on the routed parasitics read back the same way, and a
# last hold round follows without moves.
set files [read_back_routed]
global_route -start_incremental -allow_congestion

# Slew and load are not repaired here. A repair with a 20% margin at this
# point (runs layout-9 to layout-11) inserted 259 buffers and resized 127
# cells in run layout-11, whose detailed route then left 66,730 markers
# after its first pass and 32,035 after its second (8,598 of the 28,507 in
# its report in the row channel). Without it, on the same placement, the
# route of run layout-12 left 44,763 and 13,831 (1,672 in the row channel),
# and converged to one marker. The global route then reads 435 pins over
# the slew limit and 4 over the load limit at SS, mostly x1 port registers
# and placement buffers on the host data; no later stage of the top repairs
# them yet.
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 3 -verbose
repair_hold
if {[catch {detailed_placement} message]} {
  puts "Setup repair: legalization failed ($message), retried with a wider reach"
  detailed_placement -max_displacement {2000 400}
}
file delete -force $reports_dir/5_3_congestion_repair.rpt
global_route -end_incremental -allow_congestion \
  -congestion_report_file $reports_dir/5_3_congestion_repair.rpt
file delete -force {*}$files
check_placement -verbose

# ----------------------------------------------------------------------------
# Report and save
# ----------------------------------------------------------------------------

# Overflow left after the incremental routes, from their congestion report,
# which the router writes only while overflow remains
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
set hold_cells 0
foreach inst [$block getInsts] {
  if {[is_hold_cell $inst]} { incr hold_cells }
}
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
puts $summary [format "overflow            %d" [overflow_in $report]]
puts $summary [format "hold_cells          %d" $hold_cells]
puts $summary [format "instances           %d" [llength [$block getInsts]]]
puts $summary [format "utilization_pct     %.2f" [expr {100.0 * [rsz::utilization]}]]
close $summary
puts [exec cat $reports_dir/5_3_grt_summary.txt]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  > $reports_dir/5_3_grt_timing.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  >> $reports_dir/5_3_grt_timing.txt

set_global_routing_layer_adjustment M6 $::env(GRT_ADJUSTMENT)
set overflow [overflow_in $report]
if {$overflow > 0} {
  save_stage 5_3_grt_congested
  puts "Error: global route left an overflow of $overflow, see $report"
  exit 1
}
save_stage 5_3_grt
