# ----------------------------------------------------------------------------
# floorplan.tcl
# Top outline from the partitions, channels and regions
# ----------------------------------------------------------------------------

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}
lassign [master_size cfc_bank]         bank_width  bank_height
lassign [master_size cfc_codec]        codec_width codec_height
lassign [master_size fakeram7_2048x39] index_width index_height

set channel $::env(TOP_CHANNEL)
set margin  $::env(CORE_MARGIN)
set halo_y  $::env(MACRO_HALO_Y)

# Instances by master, in name order
proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend names [$inst getName] }
  }
  return [lsort -dictionary $names]
}
set banks [instances_of cfc_bank]
set codec [lindex [instances_of cfc_codec] 0]
set index [lindex [instances_of fakeram7_2048x39] 0]

# ----------------------------------------------------------------------------
# Positions
# ----------------------------------------------------------------------------

# Columns start on 432 nm, a multiple of the site and of the M1, M3 and M5
# pitches, so partition pins on M5 stay on the top's tracks. Channel edges
# round down, so that no channel comes out wider than TOP_CHANNEL.
proc column {x} { return [expr {floor($x / 0.432 + 1e-9) * 0.432}] }
proc column_up {x} { return [expr {ceil($x / 0.432 - 1e-9) * 0.432}] }

set west_x  $margin
set bank0_x [column [expr {$west_x + $::env(WEST_REGION) + $channel}]]
set bank1_x [column [expr {$bank0_x + $bank_width + $channel}]]
set codec_x [column [expr {$bank1_x + $bank_width + $channel}]]
set east_x  [column [expr {$codec_x + $codec_width + $channel}]]
set width   [column_up [expr {$east_x + $::env(EAST_REGION) - $margin}]]

# M4 pins land on the top's tracks when an R0 origin is on the 48 nm pitch
# and an MX origin is half a pitch off it (the bank's height is on the pitch).
set south_y [expr {floor($margin / 0.048) * 0.048 + 0.024}]
set north_y [expr {floor(($south_y + $bank_height + $channel) / 0.048 + 1e-9) * 0.048}]
set codec_y [expr {ceil($margin / 0.048) * 0.048}]
set top     [expr {max($north_y + $bank_height, $codec_y + $codec_height)}]
set height  [expr {ceil(($top - $margin) / 0.54) * 0.54}]
puts [format "Top core %.3f x %.3f um" $width $height]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $::env(MAKE_TRACKS)

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# u_bank0 and u_bank1 north in R0, u_bank2 and u_bank3 south in MX: every SRAM
# row on the outer edge, every clock, reset and scan pin on the centre
# channel, every host side west and every codec side east
foreach bank $banks x [list $bank0_x $bank1_x $bank0_x $bank1_x] \
        y [list $north_y $north_y $south_y $south_y] orient {R0 R0 MX MX} {
  place_macro -macro_name $bank -location [list $x $y] -orientation $orient -exact
}
place_macro -macro_name $codec -location [list $codec_x $codec_y] -orientation R0 -exact

# Index SRAM at the north of the east region, flipped so that its pins face
# cfc_miss and the board pins on the east; the APB logic takes the south
set index_y [expr {floor(($margin + $height - $index_height - $halo_y) / 0.048) * 0.048}]
set index_x [expr {ceil(($east_x + $::env(MACRO_HALO_X)) / 0.108) * 0.108}]
place_macro -macro_name $index -location [list $index_x $index_y] -orientation MY -exact

# Region edges for the pin constraints
set centre_channel [list [expr {$bank0_x + $bank_width}] $bank1_x]
set east_region    [list $east_x [expr {$margin + $width}]]
