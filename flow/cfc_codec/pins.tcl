# ----------------------------------------------------------------------------
# pins.tcl
# Codec pin sides and layers
# ----------------------------------------------------------------------------

set pin_layer_h M4
set pin_layer_v M5
set pin_options {}

set die        [[ord::get_db_block] getDieArea]
set die_middle [expr {[$die dy] / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]

# West: bank and miss side, through the channel registers
set_io_pin_constraint -region left:* \
  -pin_names [port_names {codec_wake vict_* comp_* dec_* fill_*}]

# East: board side, toward the board DRAM channels
set_io_pin_constraint -region right:* \
  -pin_names [port_names {stage_* wb_rd_*}]

# West, at the middle: the top's centre channel meets this edge there and
# carries the clock branch from the root, the raw reset and the scan routes
set_io_pin_constraint \
  -region left:[expr {$die_middle - 8}]-[expr {$die_middle + 8}] \
  -pin_names [port_names {core_clk core_rst_n scan_*}]
