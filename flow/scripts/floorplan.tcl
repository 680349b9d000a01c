# ----------------------------------------------------------------------------
# floorplan.tcl
# Outline, macros, rows and taps of one level
# ----------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl
read_views
read_verilog $level_dir/1_synth.v
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Area basis
# ----------------------------------------------------------------------------

# Every plain flop is counted as the scan flop that replaces it, and every
# scan input as the tie cell that holds it until the chains are stitched.
set tie_master  [[ord::get_db] findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_area    [expr {[$tie_master getWidth] * [$tie_master getHeight] / double($dbu * $dbu)}]
set cell_area   0.0
set macro_area  0.0
set cell_count  0
set flop_count  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cell_count
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu) + $tie_area}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "Area basis: %d cells (%d flops) %.1f um2, macros %.1f um2" \
  $cell_count $flop_count $cell_area $macro_area]

# Taps and end caps take about one cell each 50 um of row plus two a row
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_area   [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set row_height 0.27
proc tap_estimate {width height} {
  set rows [expr {floor($height / $::row_height)}]
  return [expr {$rows * (2 + ceil($width / 50.0)) * $::tap_area}]
}

# Outlines snap to four sites across and to two rows (one rail pair) up
proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# ----------------------------------------------------------------------------
# Level outline, macros and blockages
# ----------------------------------------------------------------------------

source $::env(LEVEL_FLOORPLAN_TCL)

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

# Rows narrower than the minimum (edge corridors beside macros) are removed
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO_X) \
  -halo_width_y $::env(MACRO_HALO_Y) \
  -row_min_width 4.0

# ----------------------------------------------------------------------------
# Report and save
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set taps 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP}} {
    set taps [expr {$taps + $tap_area}]
  }
}
set die [$block getDieArea]
set report [open $reports_dir/floorplan.txt w]
puts $report [format "die_width_um       %.3f" [expr {[$die dx] / double($dbu)}]]
puts $report [format "die_height_um      %.3f" [expr {[$die dy] / double($dbu)}]]
puts $report [format "core_width_um      %.3f" [expr {[$core dx] / double($dbu)}]]
puts $report [format "core_height_um     %.3f" [expr {[$core dy] / double($dbu)}]]
puts $report [format "core_area_um2      %.1f" $core_area]
puts $report [format "cell_count         %d" $cell_count]
puts $report [format "flop_count         %d" $flop_count]
puts $report [format "cell_area_um2      %.1f" $cell_area]
puts $report [format "tap_area_um2       %.1f" $taps]
puts $report [format "macro_area_um2     %.1f" $macro_area]
puts $report [format "utilization_pct    %.2f" [expr {100.0 * ($cell_area + $taps + $macro_area) / $core_area}]]
if {[info exists ::env(CORE_UTIL_PCT)]} {
  puts $report [format "target_pct         %.2f" $::env(CORE_UTIL_PCT)]
}
close $report
puts [exec cat $reports_dir/floorplan.txt]

save_stage 2_floorplan
