# ----------------------------------------------------------------------------
# top_corner.tcl
# Corner timing of the top and its clock spread across levels
# ----------------------------------------------------------------------------

source [file dirname [info script]]/corner.tcl

# ----------------------------------------------------------------------------
# Spread across the hierarchy
# ----------------------------------------------------------------------------

# Top registers by pin arrival, each partition's registers by its pin arrival
# plus its view's clock tree path at this corner. A view written with an
# ideal clock (min path 0) carries no tree delay in its arcs and counts 0.
proc view_latency {lib_file} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set latency [dict create min 0.0 max 0.0]
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {KIND_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)}]
    if {[regexp $pattern $text -> value]} { dict set latency $kind $value }
  }
  if {[dict get $latency min] == 0.0} { return [dict create min 0.0 max 0.0] }
  return $latency
}

set registers {}
foreach cell [all_registers -clock core_clk -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend registers [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  }
}
set registers [lsort -real $registers]
set low  [lindex $registers 0]
set high [lindex $registers end]
set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]

set spread [open $reports_dir/6_final_${corner}_spread.txt w]
puts $spread "# $corner corner: clock arrival in ps (first, mean, last)"
puts $spread [format "%-24s %8.1f %8.1f %8.1f" "top registers" $low $mean $high]
set all_low  $low
set all_high $high
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$inst findITerm core_clk] eq "NULL"} { continue }
  set lib [lsearch -inline [env_list PARTITION_LIBS] */[$master getName]_slow.lib]
  set lib [string map [list _slow.lib _$corner.lib] $lib]
  set latency [view_latency $lib]
  set pin [get_property [get_pins [$inst getName]/core_clk] arrival_max_rise]
  set first [expr {$pin + [dict get $latency min]}]
  set last  [expr {$pin + [dict get $latency max]}]
  set all_low  [expr {min($all_low, $first)}]
  set all_high [expr {max($all_high, $last)}]
  puts $spread [format "%-24s %8.1f %8.1f %8.1f  (pin %.1f)" [$inst getName] $first \
    [expr {($first + $last) / 2.0}] $last $pin]
}
puts $spread [format "spread_ps %.1f (limit 100)" [expr {$all_high - $all_low}]]
close $spread
puts [exec cat $reports_dir/6_final_${corner}_spread.txt]
