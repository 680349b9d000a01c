# ----------------------------------------------------------------------------
# place.tcl
# Timing-driven placement, design repair and placed timing at SS
# ----------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl
read_db $level_dir/4_scan.odb
read_libraries
read_flow_sdc

# Every endpoint constrained and every register clocked, or the stage stops
if {![check_setup -verbose]} {
  puts "Error: the constraints leave endpoints untimed"
  exit 1
}

set density $::env(PLACE_DENSITY)
set padding [place_padding]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Cells first with the pins where the floorplan left them, then the pins by
# connectivity, then cells again with timing
global_placement -skip_io -density $density -pad_left $padding -pad_right $padding
source [file dirname $::env(LEVEL_FLOORPLAN_TCL)]/pins.tcl
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v {*}$pin_options
set modes [list -timing_driven]
if {$::env(PLACE_ROUTABILITY)} { lappend modes -routability_driven }
global_placement {*}$modes -density $density -pad_left $padding -pad_right $padding

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

# Drivers of SRAM pins can end up over the macro that they drive. The limit
# lets them move past a whole SRAM height to the rows below.
detailed_placement -max_displacement 60 -report_file_name $reports_dir/5_place_dpl.json
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Placed timing
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set timing $reports_dir/5_place_timing.txt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
  -format full_clock_expanded > $timing
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

proc in_ps {seconds} { return [sta::time_sta_ui $seconds] }
set summary [open $reports_dir/5_place_summary.txt w]
puts $summary [format "setup_wns_ps        %.1f" [in_ps [sta::worst_slack_cmd max]]]
puts $summary [format "setup_tns_ps        %.1f" [in_ps [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_wns_ps         %.1f" [in_ps [sta::worst_slack_cmd min]]]
puts $summary [format "hold_tns_ps         %.1f" [in_ps [sta::total_negative_slack_cmd min]]]
puts $summary [format "instances           %d" [llength [[ord::get_db_block] getInsts]]]
puts $summary [format "utilization_pct     %.2f" [expr {100.0 * [rsz::utilization]}]]
close $summary
puts [exec cat $reports_dir/5_place_summary.txt]
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 5_place
