# ----------------------------------------------------------------------------
# scan.tcl
# Swap every flop for its scan twin, SE on scan_en
# ----------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl
read_db $level_dir/3_pdn.odb
read_libraries

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

set scan_en [[$block findBTerm scan_en] getNet]

# Scan inputs are tied low until the chains are stitched by location after
# placement. Each tie is split to its own flop below, so no tie net pulls
# flops together in global placement, and the ties keep room for the chain
# wiring.
set tie_cell   [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tie_port   [lindex $::env(TIELO_CELL_AND_PORT) 1]
set scan_tie   [odb::dbNet_create $block scan_tie_lo]
set tie_inst   [odb::dbInst_create $block [$db findMaster $tie_cell] scan_tie_lo]
[$tie_inst findITerm $tie_port] connect $scan_tie

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# DFFHQNx1-3 and SDFHx1-3 both have only QN, so the swap keeps every net.
# A new instance replaces the old under the same name.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    continue
  }
  set name  [$inst getName]
  set nets  {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
  }
  [$twin findITerm SE] connect $scan_en
  [$twin findITerm SI] connect $scan_tie
  incr swapped
}
puts "Scan swap: $swapped flops"

# ----------------------------------------------------------------------------
# Ties and checks
# ----------------------------------------------------------------------------

# Every tied pin gets its own tie cell. They are placed with the logic, so
# none is left on a macro before the grid check.
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  repair_tie_fanout [get_lib_pins */[join $tie /]]
}
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} { $inst setPlacementStatus NONE }
}

# Every register must now be a scan flop
set scan_flops 0
set others     {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $name]} {
    lappend others "[$inst getName] ($name)"
  }
}
set report [open $reports_dir/scan.txt w]
puts $report "scan_flops          $scan_flops"
puts $report "swapped             $swapped"
puts $report "non_scan_registers  [llength $others]"
close $report
if {[llength $others]} {
  puts "Error: registers without a scan twin: [join $others {, }]"
  exit 1
}

global_connect
save_stage 4_scan
