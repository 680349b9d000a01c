# ----------------------------------------------------------------------------
# own_flat_timing.tcl
# Flat timing of the top with its partitions' netlists
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] own_common.tcl]

# One corner and one mode a session, because a session with several corners
# mixes their latencies on generated and divided clocks.
set corner   $::env(OWN_CORNER)
set mode     $::env(OWN_MODE)
set netlists $::env(OWN_NETLISTS)
set spefs    $::env(OWN_SPEFS)
set sdc      $::env(OWN_SDC)
open_report $::env(OWN_REPORT) "Flat timing of grumium_cfc, $mode mode, $corner corner"
need_files $sdc {*}[dict values $netlists] {*}[dict values $spefs]

# ----------------------------------------------------------------------------
# Cells and netlists
# ----------------------------------------------------------------------------

set flavor [dict get {slow SS typical TT fast FF} $corner]
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
set libraries {}
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend libraries {*}[glob $library_dir/asap7sc7p5t_${group}_${vt}_${flavor}_nldm_*.lib*]
  }
}
foreach sram {fakeram_256x64 fakeram_32x46 fakeram7_64x256 fakeram7_2048x39} {
  lappend libraries $library_dir/$sram.lib
}
need_files {*}$libraries
foreach library $libraries {
  read_liberty $library
}

foreach path [dict values $netlists] {
  read_verilog $path
}
if {![link_design grumium_cfc]} { miss "the top does not link with the partitions' netlists" }
set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] in {cfc_bank cfc_codec}} {
    lappend partitions [get_full_name $cell] [get_property $cell ref_name]
  }
}
if {[dict size $partitions] != 5} { miss "[dict size $partitions] partition instances linked, expected 5" }

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

read_spef [dict get $spefs grumium_cfc]
dict for {instance master} $partitions {
  read_spef -path $instance [dict get $spefs $master]
}

# Every driver with a load must have parasitics
set annotation [file rootname $::env(OWN_REPORT)].annotation
report_parasitic_annotation -report_unannotated > $annotation
set stream [open $annotation]
set unannotated 0
foreach line [split [read $stream] \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  if {[string first / $name] < 0} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    if {[incr unannotated] <= 5} { figure "unannotated driver $name" }
  }
}
close $stream
figure "unannotated_drivers  $unannotated"
set misses {}
if {$unannotated} { lappend misses "$unannotated loaded drivers have no parasitics" }

set ::clock_tree_built [env_or OWN_CLOCK_TREE 0]
read_sdc $sdc

# The partitions' own constraints derate their SRAMs, whose views are
# typical only, by 10%. The top's file names only the index SRAM.
set partition_srams [get_lib_cells {*/fakeram_256x64 */fakeram_32x46 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $partition_srams
set_timing_derate -late  1.10 -cell_delay $partition_srams

# When a clock gate's ENA or SE is held at 1 (SE in shift mode), OpenSTA
# takes the gate's conditional CLK to GCLK arc, which has a falling edge
# only, and drops the plain arc, so no rising edge reaches the gated
# registers. Such enables are set to don't care, which times the gate as a
# clock-gating cell and leaves scan_en constant at the flops' SE pins.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set held_enables {}
foreach port {ENA SE} {
  foreach pin [get_pins -quiet -of_objects $gates -filter "lib_pin_name == $port"] {
    if {[sta::pin_sim_logic_value $pin] eq "1"} { lappend held_enables $pin }
  }
}
figure "gate_enables_held    [llength $held_enables]"
if {[llength $held_enables]} { set_logic_dc $held_enables }

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set details [file rootname $::env(OWN_REPORT)].paths
close [open $details w]

set setup_wns [worst_slack -max]
set hold_wns  [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns  [total_negative_slack -min]
figure [format "setup_wns_ps   %10.1f" $setup_wns]
figure [format "setup_tns_ps   %10.1f" $setup_tns]
figure [format "hold_wns_ps    %10.1f" $hold_wns]
figure [format "hold_tns_ps    %10.1f" $hold_tns]
if {$setup_wns < 0} { lappend misses [format "setup WNS %.1f ps" $setup_wns] }
if {$hold_wns < 0}  { lappend misses [format "hold WNS %.1f ps" $hold_wns] }
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} >> $details
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} >> $details

# ----------------------------------------------------------------------------
# Paths across partition pins
# ----------------------------------------------------------------------------

# Worst setup and hold path through a functional pin of each partition
# instance. Scan pins are left out here and below: chains run from
# partition to partition by design, and the slack above times them.
proc functional_pins {instance direction} {
  set names [lmap pin [get_pins -filter "direction == $direction" $instance/*] { get_full_name $pin }]
  return [get_pins [lsearch -all -inline -not -glob $names $instance/scan_*]]
}
figure [format "%-9s %-5s %10s  %s" instance check slack_ps "startpoint -> endpoint"]
dict for {instance master} $partitions {
  set pins [concat [functional_pins $instance input] [functional_pins $instance output]]
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      figure [format "%-9s %-5s %10s" $instance $check none]
      continue
    }
    set end [lindex $ends 0]
    figure [format "%-9s %-5s %10.1f  %s -> %s" $instance $check [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    report_checks -through $pins -path_delay $delay -fields {fanout capacitance slew} >> $details
  }
}

# Every bundle between partitions passes a top register, so no path may run
# from one partition's output pin to another's input pin. OpenSTA matches
# one -through a timing edge, so a plain top net between two partition pins
# is found from the netlist, and a path through top cells by the timer.
set direct 0
dict for {from -} $partitions {
  set outputs [functional_pins $from output]
  foreach pin $outputs {
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
      if {[regexp {^([^/]+)/[^/]+$} [get_full_name $load] -> to] && $to ne $from && [dict exists $partitions $to]} {
        incr direct
        figure "direct path $from -> $to: [get_full_name $pin] wired to [get_full_name $load]"
      }
    }
  }
  dict for {to -} $partitions {
    if {$from eq $to} continue
    set inputs [functional_pins $to input]
    set ends [find_timing_paths -through $outputs -through $inputs -path_delay max -unconstrained -group_path_count 1]
    if {[llength $ends]} {
      incr direct
      set end [lindex $ends 0]
      figure "direct path $from -> $to: [get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
    }
  }
}
figure "direct_partition_paths  $direct"
if {$direct} { lappend misses "$direct paths join two partitions without a top register" }

# ----------------------------------------------------------------------------
# Clock skew across the hierarchy
# ----------------------------------------------------------------------------

# Spread of the late clock arrival over every register clock pin and every
# SRAM clock pin of all levels, per clock. The spread of late against early
# arrival, which adds the derates, is listed as well. Before the tree is
# built the clocks are ideal and the skew cannot be measured.
if {!$::clock_tree_built} {
  lappend misses "no clock tree, so the skew is not measured"
  set sinks {}
} else {
  set sinks [all_registers -clock_pins]
  set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
  foreach cell $srams {
    lappend sinks {*}[get_pins [get_full_name $cell]/clk]
  }
  figure "register_clock_pins  [expr {[llength $sinks] - [llength $srams]}]"
  figure "sram_clock_pins      [llength $srams]"
  if {[llength $srams] != 45} { lappend misses "[llength $srams] SRAM clock pins found, expected 45" }
}
# A clock pin with no arrival (-inf) is counted as unclocked and fails the
# check, and the skew is judged on the rest.
set arrivals {}
set unclocked 0
set unclocked_pin {}
foreach pin $sinks {
  foreach clock [get_property $pin clocks] {
    set name [get_property $clock full_name]
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      miss "no clock arrival at [get_full_name $pin]"
    }
    if {[string match -nocase *inf* $late] || [string match -nocase *inf* $early]} {
      incr unclocked
      set unclocked_pin [get_full_name $pin]
      continue
    }
    dict lappend arrivals $name [list $late $early [get_full_name $pin]]
  }
}
if {$unclocked} {
  figure "unclocked_pins       $unclocked (e.g. $unclocked_pin)"
  lappend misses "$unclocked clock pins have no clock arrival"
}
if {$::clock_tree_built && ![dict size $arrivals]} { miss "no clock reaches a register" }
if {$::clock_tree_built} {
  figure [format "%-9s %7s %10s %10s %10s %12s" clock sinks latest_ps earliest_ps skew_ps skew_ocv_ps]
}
dict for {clock list} $arrivals {
  set by_late [lsort -real -index 0 $list]
  set first [lindex $by_late 0]
  set last  [lindex $by_late end]
  set earliest [lindex [lsort -real -index 1 $list] 0]
  set skew     [expr {[lindex $last 0] - [lindex $first 0]}]
  set skew_ocv [expr {[lindex $last 0] - [lindex $earliest 1]}]
  figure [format "%-9s %7d %10.1f %10.1f %10.1f %12.1f" $clock [llength $list] \
    [lindex $last 0] [lindex $first 0] $skew $skew_ocv]
  figure "          latest at [lindex $last 2], earliest at [lindex $first 2]"
  if {$skew > 100.0} { lappend misses [format "%s skew %.1f ps over 100 ps" $clock $skew] }
}
if {!$::clock_tree_built} {
  figure "skew not measured: the clock tree is not built"
}
figure "paths in $details"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $misses]} {
  miss [join $misses "; "]
}
pass "setup, hold and skew met"
