# ----------------------------------------------------------------------------
# port_clock.tcl
# Port registers' clock arrivals, and SLVT clock cells for late ones
# ----------------------------------------------------------------------------

# Registers that an input port reaches or that reach an output port, as the
# specification's port skew counts them; clock ports are left out
proc port_registers {} {
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clocks [get_full_name $source] }
  }
  set inputs [lmap port [all_inputs] {
    expr {[lsearch -exact $clocks [get_full_name $port]] < 0 ? $port : [continue]}}]
  set pins {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
                  -endpoint_path_count 1 -unconstrained] {
    lappend pins [get_full_name [get_property $path endpoint]]
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
                  -endpoint_path_count 1000 -unconstrained] {
    lappend pins [get_full_name [get_property $path startpoint]]
  }
  set registers [dict create]
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { continue }
    set cell [get_cells -of_objects $pin]
    set clock_pins [get_pins -quiet -of_objects $cell -filter "is_clock"]
    if {$clock_pins eq "" || ![regexp {^(DFF|SDF)} [get_property $cell ref_name]]} { continue }
    dict set registers [get_full_name $cell] [get_full_name [lindex $clock_pins 0]]
  }
  return $registers
}

# Clock pins of port registers whose arrival at SS lies more than target_ps
# after the port registers' mean, latest first
proc late_port_registers {target_ps} {
  set arrivals [dict create]
  dict for {cell clock_pin} [port_registers] {
    set arrival [get_property [get_pins $clock_pin] arrival_max_rise]
    if {$arrival ne ""} { dict set arrivals $clock_pin $arrival }
  }
  if {[dict size $arrivals] == 0} { return {} }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set late {}
  dict for {clock_pin arrival} $arrivals {
    if {$arrival - $mean > $target_ps} { lappend late [list $clock_pin [expr {$arrival - $mean}]] }
  }
  puts [format "Port registers: %d, clock mean %.1f ps, %d more than %.1f ps after it" \
    [dict size $arrivals] $mean [llength $late] $target_ps]
  return [lsort -real -decreasing -index 1 $late]
}

# The clock cells that drive a late port register, up to three stages back
# from its clock pin, go from LVT to SLVT (same footprint). In run layout-9
# one codec register behind a clock gate's two-stage tree stood 46.3 ps
# after its port registers' mean at SS, over the specification's limit.
proc speed_port_clocks {target_ps} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  foreach entry [late_port_registers $target_ps] {
    lassign $entry clock_pin over
    set pin [get_pins $clock_pin]
    for {set stage 0} {$stage < 3} {incr stage} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} { break }
      set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {[llength $driver] != 1} { break }
      set cell [get_cells -of_objects $driver]
      set inst [$block findInst [get_full_name $cell]]
      set master [[$inst getMaster] getName]
      if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} faster]} {
        set new [$db findMaster $faster]
        if {$new ne "NULL"} {
          $inst swapMaster $new
          incr swapped
          puts [format "Port clock: %s %s -> %s (%s %.1f ps late)" [$inst getName] $master $faster $clock_pin $over]
        }
      }
      set inputs [get_pins -quiet -of_objects $cell -filter "direction==input && is_clock"]
      if {$inputs eq ""} {
        set inputs [get_pins -quiet -of_objects $cell -filter "direction==input"]
      }
      if {[llength $inputs] != 1} { break }
      set pin $inputs
    }
  }
  return $swapped
}
