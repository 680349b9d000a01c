# ----------------------------------------------------------------------------
# scan_leaf_order.tcl
# Scan chains reordered by clock leaf
# ----------------------------------------------------------------------------

# The stitch orders each chain by location before the tree exists. A link
# between two leaves of the tree then needs hold cells for the leaves' skew,
# while a link within one leaf never does. Once the tree is built, each
# chain's own flops are walked leaf by leaf: the chains keep their members,
# lengths, partition segments and synchronizer pairs.

proc leaf_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc leaf_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return {}
}

# Nearest first from a point, over items of the form {point payload}
proc nearest_walk {items from} {
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance {}
    set index 0
    foreach item $items {
      set d [leaf_distance $from [lindex $item 0]]
      if {$best_distance eq {} || $d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order [lindex $item 1]
    set from [lindex $item 2]
  }
  return $order
}

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------

# From scan_out[k] back to the head net (a partition's scan_out at the top,
# or a scan_in buffer): the flops in shift order and the pin that takes the
# last flop's output
proc top_segment {k} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm "scan_out\[$k\]"] getNet]
  set port_buffer [[leaf_driver $port_net] getInst]
  set tail [$port_buffer findITerm A]
  set net [$tail getNet]
  set driver [leaf_driver $net]
  if {[[$driver getInst] getName] eq "scan_out_driver_$k"} {
    set tail [[$driver getInst] findITerm A]
    set net [$tail getNet]
  }
  set flops {}
  while {1} {
    set driver [leaf_driver $net]
    if {$driver eq {}} { error "chain $k: undriven net [$net getName]" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set flops [linsert $flops 0 $inst]
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match BUF* $master] && ![string match scan_in_buffer_* [$inst getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list $net [leaf_center $inst] $flops $tail]
    }
  }
}

# ----------------------------------------------------------------------------
# Reorder
# ----------------------------------------------------------------------------

# A synchronizer's second stage stays right behind its first stage, in the
# first stage's leaf, so that no chain ends on a first stage
proc leaf_units {flops} {
  set units {}
  for {set i 0} {$i < [llength $flops]} {incr i} {
    set inst [lindex $flops $i]
    set next [lindex $flops [expr {$i + 1}]]
    if {[regexp {^(.*)\.stage1(\$.*)?$} [$inst getName] -> prefix] && $next ne {}
        && [string first "$prefix." [$next getName]] == 0} {
      lappend units [list $inst $next]
      incr i
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

proc reorder_chain {k} {
  lassign [top_segment $k] head from flops tail
  set leaves [dict create]
  foreach unit [leaf_units $flops] {
    set leaf [[[lindex $unit 0] findITerm CLK] getNet]
    dict lappend leaves [$leaf getName] $unit
  }

  # Leaves nearest first by their centroid, units nearest first within each
  set groups {}
  dict for {leaf units} $leaves {
    set sx 0
    set sy 0
    foreach unit $units {
      lassign [leaf_center [lindex $unit 0]] x y
      incr sx $x
      incr sy $y
    }
    set centroid [list [expr {$sx / [llength $units]}] [expr {$sy / [llength $units]}]]
    lappend groups [list $centroid $units $centroid]
  }
  set order {}
  set point $from
  foreach units [nearest_walk $groups $from] {
    set items [lmap unit $units {
      list [leaf_center [lindex $unit 0]] $unit [leaf_center [lindex $unit end]]
    }]
    foreach unit [nearest_walk $items $point] {
      lappend order {*}$unit
      set point [leaf_center [lindex $unit end]]
    }
  }
  if {[lsort $order] ne [lsort $flops]} { error "chain $k: reorder lost flops" }

  # Crossings between leaves, before and after
  set before 0
  set after 0
  foreach list [list $flops $order] name {before after} {
    set previous {}
    foreach inst $list {
      set leaf [[$inst findITerm CLK] getNet]
      if {$previous ne {} && $leaf ne $previous} { incr $name }
      set previous $leaf
    }
  }

  # Stitch again
  set previous $head
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $tail disconnect
  $tail connect $previous

  # The port's driver beside the new last flop
  set driver [[ord::get_db_block] findInst "scan_out_driver_$k"]
  if {$driver ne "NULL"} {
    lassign [leaf_center [lindex $order end]] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
  }
  puts [format "Scan order, chain %d: %d flops, leaf crossings %d -> %d" $k [llength $order] $before $after]
  return $order
}

# The chain report keeps its partition lines and lists the new flop order
proc rewrite_chain_report {path orders} {
  set stream [open $path]
  set lines [split [string trimright [read $stream] "\n"] "\n"]
  close $stream
  set out {}
  set k -1
  foreach line $lines {
    if {[regexp {^chain (\d+) (\S+) (\S+) (\S+)$} $line -> k length first last]} {
      set order [dict get $orders $k]
      if {[string first "/scan_in" $first] < 0} { set first [[lindex $order 0] getName] }
      lappend out "chain $k $length $first [[lindex $order end] getName]"
      continue
    }
    if {$k >= 0 && [regexp {^  \S+$} $line]} {
      if {![dict exists $orders "done $k"]} {
        foreach inst [dict get $orders $k] { lappend out "  [$inst getName]" }
        dict set orders "done $k" 1
      }
      continue
    }
    lappend out $line
  }
  set stream [open $path w]
  puts $stream [join $out "\n"]
  close $stream
}

proc reorder_scan_by_leaf {chains report} {
  set orders [dict create]
  for {set k 0} {$k < $chains} {incr k} {
    dict set orders $k [reorder_chain $k]
  }
  rewrite_chain_report $report $orders

  # Each chain traces back again with the same members
  for {set k 0} {$k < $chains} {incr k} {
    lassign [top_segment $k] - - flops
    if {$flops ne [dict get $orders $k]} { error "chain $k does not trace back in its new order" }
  }
}
