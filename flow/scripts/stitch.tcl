# ----------------------------------------------------------------------------
# stitch.tcl
# Scan chains stitched by location after placement
# ----------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl
read_db $level_dir/5_place.odb
place_padding
read_libraries

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set chains 8

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Scan flops and synchronizers
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
}
set count [llength $flops]
if {$count < $chains} {
  puts "Error: $count scan flops for $chains chains"
  exit 1
}

# A synchronizer's first stage is followed in its chain by its own second
# stage (the synchronizer's other flop), so no chain ends on it and its
# output reaches no other flop
set partner [dict create]
foreach inst $flops {
  set name [$inst getName]
  if {[regexp {^(.*)\.stage1(\$.*)?$} $name -> prefix]} {
    set second {}
    foreach other $flops {
      if {$other ne $inst && [string first "$prefix." [$other getName]] == 0} { lappend second $other }
    }
    if {[llength $second] != 1} {
      puts "Error: no second stage beside $name"
      exit 1
    }
    dict set partner $inst $second
  }
}
puts "Scan: $count flops, [dict size $partner] synchronizers"

# ----------------------------------------------------------------------------
# Bands
# ----------------------------------------------------------------------------

# The flops are cut into equal bands across their longer spread. Each chain
# runs out from the pin edge along one half of its band and back along the
# other, so both ends lie near the scan pins.
set xs {}
set ys {}
foreach inst $flops {
  lassign [center $inst] x y
  lappend xs $x
  lappend ys $y
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set spread_x [expr {[lindex $xs end] - [lindex $xs 0]}]
set spread_y [expr {[lindex $ys end] - [lindex $ys 0]}]
set cut_axis [expr {$spread_x >= $spread_y ? 0 : 1}]
set run_axis [expr {1 - $cut_axis}]

# The run coordinate grows away from the edge that holds the scan pins
set core     [$block getCoreArea]
set pin      [pin_center [$block findBTerm {scan_in[0]}]]
set low      [lindex [list [$core xMin] [$core yMin]] $run_axis]
set high     [lindex [list [$core xMax] [$core yMax]] $run_axis]
set pin_run  [lindex $pin $run_axis]
set run_sign [expr {($pin_run - $low) <= ($high - $pin_run) ? 1 : -1}]

proc run_of {inst} {
  return [expr {$::run_sign * [lindex [center $inst] $::run_axis]}]
}
proc cut_of {inst} {
  return [lindex [center $inst] $::cut_axis]
}

set by_cut {}
foreach inst $flops { lappend by_cut [list [cut_of $inst] $inst] }
set by_cut [lsort -integer -index 0 $by_cut]

set base  [expr {$count / $chains}]
set extra [expr {$count % $chains}]
set bands {}
set start 0
for {set k 0} {$k < $chains} {incr k} {
  set size [expr {$base + ($k < $extra ? 1 : 0)}]
  set band {}
  foreach item [lrange $by_cut $start [expr {$start + $size - 1}]] { lappend band [lindex $item 1] }
  lappend bands $band
  incr start $size
}

# A second stage joins the band of its first stage, in exchange for the
# member of that band that lies nearest to it
proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
dict for {first second} $partner {
  set home  -1
  set guest -1
  for {set k 0} {$k < $chains} {incr k} {
    if {[lsearch -exact [lindex $bands $k] $first] >= 0}  { set home $k }
    if {[lsearch -exact [lindex $bands $k] $second] >= 0} { set guest $k }
  }
  if {$home == $guest} { continue }
  set best {}
  set best_distance {}
  foreach inst [lindex $bands $home] {
    if {$inst eq $first || [dict exists $partner $inst]} { continue }
    set d [distance $inst $second]
    if {$best eq {} || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  set home_band  [lindex $bands $home]
  set guest_band [lindex $bands $guest]
  lset home_band [lsearch -exact $home_band $best] $second
  lset guest_band [lsearch -exact $guest_band $second] $best
  lset bands $home $home_band
  lset bands $guest $guest_band
}

# ----------------------------------------------------------------------------
# Order within a band
# ----------------------------------------------------------------------------

# Rows of the walk are 4.32 um deep (16 cell rows). Each row is crossed in
# alternating directions.
set row_depth [expr {round(4.32 * $dbu)}]

proc walk {members outward} {
  set keyed {}
  foreach inst $members {
    set row [expr {int(floor([run_of $inst] / double($::row_depth)))}]
    lappend keyed [list $row [cut_of $inst] $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  if {!$outward} { set keyed [lreverse $keyed] }

  # Snake: reverse every other row
  set order {}
  set row_items {}
  set current {}
  set flip 0
  foreach item $keyed {
    if {$current ne {} && [lindex $item 0] != $current} {
      if {$flip} { set row_items [lreverse $row_items] }
      lappend order {*}$row_items
      set row_items {}
      set flip [expr {!$flip}]
    }
    set current [lindex $item 0]
    lappend row_items [lindex $item 2]
  }
  if {$flip} { set row_items [lreverse $row_items] }
  lappend order {*}$row_items
  return $order
}

set orders {}
foreach band $bands {
  set keyed {}
  foreach inst $band { lappend keyed [list [cut_of $inst] $inst] }
  set keyed [lsort -integer -index 0 $keyed]
  set half  [expr {[llength $keyed] / 2}]
  set near  {}
  set far   {}
  foreach item [lrange $keyed 0 [expr {$half - 1}]] { lappend near [lindex $item 1] }
  foreach item [lrange $keyed $half end] { lappend far [lindex $item 1] }

  set order [concat [walk $near 1] [walk $far 0]]

  # Second stages move right behind their first stages
  dict for {first second} $partner {
    set at [lsearch -exact $order $second]
    if {$at < 0} { continue }
    set order [lreplace $order $at $at]
    set order [linsert $order [expr {[lsearch -exact $order $first] + 1}] $second]
  }
  lappend orders $order
}

# ----------------------------------------------------------------------------
# Chain nets
# ----------------------------------------------------------------------------

set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set removed_ties  0

# Frees a pin from its tie net, and removes the tie once nothing else uses it
proc untie {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return }
  $iterm disconnect
  set loads 0
  set ties  {}
  foreach other [$net getITerms] {
    if {[string match TIE* [[[$other getInst] getMaster] getName]]} {
      lappend ties [$other getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
      incr ::removed_ties
    }
    odb::dbNet_destroy $net
  }
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set report [open $reports_dir/scan_chains.txt w]
puts $report "# Scan chains of $::env(DESIGN_NAME): each SI takes the QN of the flop before it"
puts $report "# chain  length  first  last, then the flops from scan_in to scan_out"

for {set k 0} {$k < $chains} {incr k} {
  set order [lindex $orders $k]
  set first [lindex $order 0]
  set last  [lindex $order end]

  # Input buffer at the scan_in pin, driving the first flop
  set in_term [$block findBTerm "scan_in\[$k\]"]
  set in_net  [$in_term getNet]
  set buffer  [odb::dbInst_create $block $buffer_master "scan_in_buffer_$k"]
  set chain_net [odb::dbNet_create $block "scan_in_buffered_$k"]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $chain_net
  lassign [pin_center $in_term] px py
  place_near $buffer \
    [expr {min(max($px, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}] \
    [expr {min(max($py, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]

  # Through the chain, each SI on the QN before it
  set previous $chain_net
  foreach inst $order {
    set si [$inst findITerm SI]
    untie $si
    $si connect $previous
    set previous [output_net $inst QN]
  }

  # scan_out keeps its port buffer, which now takes the last QN in place of
  # its tie. A far port gets a second buffer beside the last flop, so that
  # the long wire stays off the flop's own loads.
  set out_term [$block findBTerm "scan_out\[$k\]"]
  set out_net  [$out_term getNet]
  set port_buffer {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} { set port_buffer [$iterm getInst] }
  }
  if {$port_buffer eq {} || ![string match BUF* [[$port_buffer getMaster] getName]]} {
    foreach iterm [$out_net getITerms] { untie $iterm }
    set port_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
    [$port_buffer findITerm Y] connect $out_net
    lassign [pin_center $out_term] px py
    place_near $port_buffer \
      [expr {min(max($px, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}] \
      [expr {min(max($py, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  }
  set port_input [$port_buffer findITerm A]
  untie $port_input
  if {[distance $last $port_buffer] > 40 * $dbu} {
    set driver [odb::dbInst_create $block $buffer_master "scan_out_driver_$k"]
    set tail   [odb::dbNet_create $block "scan_out_tail_$k"]
    [$driver findITerm A] connect $previous
    [$driver findITerm Y] connect $tail
    lassign [center $last] lx ly
    place_near $driver $lx $ly
    $port_input connect $tail
  } else {
    $port_input connect $previous
  }

  puts $report "chain $k [llength $order] [$first getName] [$last getName]"
  foreach inst $order { puts $report "  [$inst getName]" }
}
close $report
puts "Scan: removed $removed_ties tie cells"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every SI is on a chain net, and every clock gate's SE reaches scan_en
# through buffers alone
set scan_en [[$block findBTerm scan_en] getNet]
proc reaches {net target} {
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq $target} { return 1 }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
set faults 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    set net [[$inst findITerm SI] getNet]
    set driver {}
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getMaster] }
      }
    }
    if {$driver eq {} || [string match TIE* [$driver getName]]} {
      puts "Error: [$inst getName] SI is not on a chain"
      incr faults
    }
    if {![reaches [[$inst findITerm SE] getNet] $scan_en]} {
      puts "Error: [$inst getName] SE is not on scan_en"
      incr faults
    }
  }
  if {[string match ICG* $master] && ![reaches [[$inst findITerm SE] getNet] $scan_en]} {
    puts "Error: clock gate [$inst getName] SE is not on scan_en"
    incr faults
  }
}
dict for {first second} $partner {
  foreach order $orders {
    if {[lindex $order end] eq $first} {
      puts "Error: a chain ends on [$first getName]"
      incr faults
    }
  }
}
if {$faults} { exit 1 }

# ----------------------------------------------------------------------------
# Legalize and save
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose
global_connect
save_stage 5_1_stitch
