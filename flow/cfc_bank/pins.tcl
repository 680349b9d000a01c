# ----------------------------------------------------------------------------
# pins.tcl
# Bank pin sides and layers
# ----------------------------------------------------------------------------

set pin_layer_h M4
set pin_layer_v M5

# The SRAM row covers the north of both side edges, so the side pins stand
# below it. The 827 pins of the east edge need one M4 track each there.
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set row_low [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set row_low [expr {min($row_low, [[$inst getBBox] yMin])}]
  }
}
set side_top [expr {$row_low / double($dbu) - $::env(MACRO_HALO_Y)}]
set pin_options {-min_distance 1 -min_distance_in_tracks}

# West: host side, through the crossbar channel registers
set_io_pin_constraint -region left:0-$side_top \
  -pin_names [port_names {breq_* bank_ready brsp_*}]

# East: codec side, through the miss and fill channel registers
set_io_pin_constraint -region right:0-$side_top \
  -pin_names [port_names {miss_* vict_* fill_*}]

# South, around the middle: u_bank0 and u_bank1 are placed R0 and u_bank2
# and u_bank3 MX, so this edge of every bank faces the top's centre channel,
# where the clock root, the raw reset and the scan routes run. At the middle
# the two banks of a row are equally far from the root.
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set_io_pin_constraint \
  -region bottom:[expr {$die_width / 2 - 10}]-[expr {$die_width / 2 + 10}] \
  -pin_names [port_names {core_clk core_rst_n scan_*}]
