# ----------------------------------------------------------------------------
# leaf_split.tcl
# Clock leaf nets split after the tree, before global routing
# ----------------------------------------------------------------------------

# The tree builder's sink clustering takes the cluster size and diameter as
# targets only: in the bank of run layout-16, a leaf buffer drove 24 queue
# registers spread over 75 by 13 um (88 um of half-perimeter, against a
# diameter of 40 um), and once routed its clock pins read 98.4 ps of slew at
# TT against a limit of 60 ps. Here every leaf net of the tree whose loads
# span more than LEAF_SPLIT_UM of half-perimeter is cut along its longer
# side at the median load, again until each part fits, and each part gets a
# leaf buffer of its own at its loads' centre. The new buffers take their
# input from the same net as the leaf buffer that they split, so the depth
# of the tree and the stages ahead of every register stay as they were.

source [file dirname [info script]]/load.tcl
read_corners
read_db $level_dir/5_2_cts.odb
place_padding
set ::clock_tree_built 1
read_flow_sdc
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set limit [expr {round($::env(LEAF_SPLIT_UM) * $dbu)}]
set buffer_master [[ord::get_db] findMaster $::env(CTS_BUFFER)]

proc iterm_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Half-perimeter of a list of {iterm x y}
proc span {loads} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Parts of a load list, each within the limit
proc parts {loads} {
  if {[llength $loads] < 2 || [span $loads] <= $::limit} { return [list $loads] }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [parts [lrange $sorted 0 [expr {$half - 1}]]] [parts [lrange $sorted $half end]]]
}

# Leaf nets: clock nets driven by a buffer whose loads are all clock pins of
# registers or clock gates. The driver is the tree's leaf buffer or a wire
# repeater that the tree builder put on a long leaf; the top's u_miss leaf
# behind such a repeater read 117.3 ps at TT (run layout-19) while only leaf
# buffers were taken.
proc leaf_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    set driver {}
    set loads {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend loads [concat [list $iterm] [iterm_xy $iterm]]
      } else {
        set leaf 0
      }
    }
    if {!$leaf || $driver eq {} || [llength $loads] < 2} { continue }
    if {![string match "BUF*" [[$driver getMaster] getName]]} { continue }
    lappend nets [list $net $driver $loads]
  }
  return $nets
}

proc place_at {inst loads} {
  set x [expr {round([::tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / double([llength $loads]))}]
  set y [expr {round([::tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / double([llength $loads]))}]
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# The clock pins of the worst slew at the slow corner, in ps, with their nets
proc worst_clock_slews {count} {
  set rows {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    lappend rows [list $slew [get_full_name $pin] [get_full_name [get_nets -of_objects $pin]]]
  }
  set lines {}
  foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 [expr {$count - 1}]] {
    lappend lines [format "  %6.1f ps  %s  (%s)" {*}$row]
  }
  return [join $lines \n]
}

estimate_parasitics -placement
set before [worst_clock_slews 10]

set report [open $reports_dir/5_2_leaf_split.txt w]
puts $report [format "# Leaf nets over %.1f um of half-perimeter, split at the median load" $::env(LEAF_SPLIT_UM)]
set split 0
set added 0
# A leaf whose loads fit but whose driver stands beyond the limit from them
# (a wire repeater) keeps its loads, and its driver moves to their centre.
set moved 0
foreach item [leaf_nets] {
  lassign $item net driver loads
  set groups [parts $loads]
  if {[llength $groups] < 2} {
    set xy [iterm_xy [$driver findITerm Y]]
    if {[span [concat $loads [list [concat [list {}] $xy]]]] <= $limit} { continue }
    place_at $driver $loads
    puts $report [format "%-40s %3d loads, driver %s moved to their centre" [$net getName] [llength $loads] \
      [$driver getName]]
    incr moved
    continue
  }
  incr split
  set input [[$driver findITerm A] getNet]
  set line [format "%-40s %3d loads %6.1f um ->" [$net getName] [llength $loads] [expr {[span $loads] / double($dbu)}]]
  place_at $driver [lindex $groups 0]
  append line [format " %6.1f" [expr {[span [lindex $groups 0]] / double($dbu)}]]
  foreach group [lrange $groups 1 end] {
    set name "[$driver getName]_split_$added"
    set inst [odb::dbInst_create $block $buffer_master $name]
    set out [odb::dbNet_create $block "[$net getName]_split_$added"]
    $out setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $out
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $out
    }
    place_at $inst $group
    append line [format " %6.1f" [expr {[span $group] / double($dbu)}]]
    incr added
  }
  puts $report $line
}
puts $report "leaf_nets_split  $split"
puts $report "buffers_added    $added"
puts $report "drivers_moved    $moved"

detailed_placement
check_placement -verbose
sta::network_changed
estimate_parasitics -placement
set after [worst_clock_slews 10]
puts $report "# Worst clock pin slew at SS on placement parasitics, before the split"
puts $report $before
puts $report "# and after it"
puts $report $after
close $report
puts [exec cat $reports_dir/5_2_leaf_split.txt]

save_stage 5_2_cts
