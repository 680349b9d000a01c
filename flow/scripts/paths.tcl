# ----------------------------------------------------------------------------
# paths.tcl
# Placed timing of the budgeted paths at 869.6 ps
# ----------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl
read_db $level_dir/5_place.odb
read_libraries

# The 1.15 GHz revision's period, with the same uncertainty share and derates
set ::core_period 869.6
read_flow_sdc
estimate_parasitics -placement

set report $reports_dir/5_place_paths_869.txt
set out [open $report w]

proc path_slack {from to} {
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} { return "none" }
  return [format "%.1f" [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

# Tag SRAM through the compare into the way register
if {$::env(DESIGN_NAME) eq "cfc_bank"} {
  set tag_srams [get_cells -hierarchical *u_tag.u_ram]
  set way_regs  [get_cells -hierarchical *u_lookup.access_*]
  puts $out "tag_path_slack_ps        [path_slack $tag_srams $way_regs]"
  close $out
  report_checks -from $tag_srams -to $way_regs -path_delay max -format full_clock_expanded >> $report
}

# Stream pointer: the add into the copies, and the copies through the shifter
if {$::env(DESIGN_NAME) eq "cfc_codec"} {
  set copies [get_cells -hierarchical *u_align.pointer*]
  set sources [all_registers -clock core_clk]
  set shifted [get_cells -hierarchical *u_align.shifted*]
  puts $out "pointer_copies           [llength $copies]"
  puts $out "pointer_add_slack_ps     [path_slack $sources $copies]"
  puts $out "pointer_shift_slack_ps   [path_slack $copies $shifted]"
  close $out
  report_checks -to $copies -path_delay max -format full_clock_expanded >> $report
  report_checks -from $copies -path_delay max -format full_clock_expanded >> $report
}
