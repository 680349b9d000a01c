# ----------------------------------------------------------------------------
# floorplan.tcl
# Codec outline and staging SRAM stack
# ----------------------------------------------------------------------------

set ram_master [[ord::get_db] findMaster fakeram7_64x256]
set ram_width  [expr {[$ram_master getWidth] / double($dbu)}]
set ram_height [expr {[$ram_master getHeight] / double($dbu)}]
set corridor   $::env(EDGE_CORRIDOR)
set halo_x     $::env(MACRO_HALO_X)
set margin     $::env(CORE_MARGIN)

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Full height: two bank rows and the centre channel between them
set bank_report [open $::env(BANK_FLOORPLAN_REPORT)]
set bank_height [lindex [regexp -inline -line {^die_height_um\s+(\S+)} [read $bank_report]] 1]
close $bank_report
set height [expr {2 * $bank_height + $::env(CENTRE_CHANNEL) - 2 * $margin}]
if {$::env(CORE_HEIGHT) ne ""} { set height $::env(CORE_HEIGHT) }

# The width follows from the area at the target utilization
set util [expr {$::env(CORE_UTIL_PCT) / 100.0}]
set width $::env(CORE_WIDTH_MIN)
for {set pass 0} {$pass < 3} {incr pass} {
  set needed [expr {($cell_area + $macro_area + [tap_estimate $width $height]) / $util}]
  set width  [expr {max($::env(CORE_WIDTH_MIN), [snap [expr {$needed / $height}] 0.432])}]
}
if {$::env(CORE_WIDTH) ne ""} { set width $::env(CORE_WIDTH) }
puts [format "Codec core %.3f x %.3f um" $width $height]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $::env(MAKE_TRACKS)

# The rows end on a whole row below the full height
set core   [$block getCoreArea]
set core_x [expr {[$core xMax] / double($dbu)}]
set core_y [expr {[$core yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Staging SRAMs
# ----------------------------------------------------------------------------

# Fill staging in the middle two places, next to the fill pins and the
# centre channel; writeback staging above and below. Pins face west.
set fill_rams {}
set wb_rams   {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  if {[string match -nocase *fill* [$inst getName]]} {
    lappend fill_rams [$inst getName]
  } else {
    lappend wb_rams [$inst getName]
  }
}
set fill_rams [lsort -dictionary $fill_rams]
set wb_rams   [lsort -dictionary $wb_rams]
set stack     [list [lindex $wb_rams 0] {*}$fill_rams [lindex $wb_rams 1]]

# Flush with the core top and bottom, even gaps between, for the east pins'
# wires into the logic. Origins on the M4 pitch put the SRAM pins on tracks.
set ram_x  [expr {floor(($core_x - $corridor - $ram_width) / 0.108) * 0.108}]
set top_y  [expr {floor(($core_y - $ram_height) / 0.048) * 0.048}]
set low_y  [expr {ceil($margin / 0.048) * 0.048}]
set step   [expr {($top_y - $low_y) / 3.0}]
foreach ram $stack place {0 1 2 3} {
  set ram_y [expr {round(($top_y - $place * $step) / 0.048) * 0.048}]
  place_macro -macro_name $ram -location [list $ram_x $ram_y] -orientation R0 -exact
}
