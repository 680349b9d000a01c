# ----------------------------------------------------------------------------
# pins.tcl
# Top pin sides and layers
# ----------------------------------------------------------------------------

set pin_layer_h {M4 M6}
set pin_layer_v {M5 M7}
set pin_options {}

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set middle [expr {[$die dy] / 2.0 / $dbu}]
set right  [expr {[$die dx] / double($dbu)}]
set up     [expr {[$die dy] / double($dbu)}]

# x extent of an instance in um
proc span {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}

# West: host ports, port 0 over the north half of the edge and port 1 over
# the south half, each in the order of the logic that they meet. Left to
# the pin placer, they stood in the middle three quarters of the edge and
# drew the ports' logic there.
set paired {host0_rsp_ready host0_req_ready host1_rsp_ready host1_req_ready}
set host0 [lmap name [port_names host0_*] {expr {$name in $paired ? [continue] : $name}}]
set host1 [lmap name [port_names host1_*] {expr {$name in $paired ? [continue] : $name}}]
spread_pins left M4 [expr {$middle + 10}] [expr {$up - 2}] $host0 logic
spread_pins left M4 2 [expr {$middle - 10}] $host1 logic

# rsp_ready reaches req_ready through one gate in 20% of the period, so each
# pair stands together at its port's end of the centre channel, where the
# crossbar is
set_io_pin_constraint -region left:[expr {$middle + 4}]-[expr {$middle + 8}] \
  -pin_names {host0_rsp_ready host0_req_ready}
set_io_pin_constraint -region left:[expr {$middle - 8}]-[expr {$middle - 4}] \
  -pin_names {host1_rsp_ready host1_req_ready}

# East: board read channel north, write channel south
set_io_pin_constraint -region right:$middle-$up -pin_names [port_names dram_rd_*]
set_io_pin_constraint -region right:0-$middle   -pin_names [port_names dram_wr_*]

# South: the core clock, the raw core reset and scan at the foot of the
# channel between the bank columns, where the clock trunk runs up to the
# root at the centre channel
set centre_west [lindex [span u_bank2] 1]
set centre_east [lindex [span u_bank3] 0]
set_io_pin_constraint -region bottom:$centre_west-$centre_east \
  -pin_names [port_names {core_clk core_rst_n scan_*}]

# South: APB under the east region, where cfc_apb stands
set east_start [expr {[lindex [span u_codec] 1] + 2.0}]
set_io_pin_constraint -region bottom:$east_start-$right \
  -pin_names [port_names apb_*]

# A buffer at every output, so that no output pin meets logic. In run
# layout-12 host0_rsp_valid came straight from its port's head-slot gate.
buffer_ports -outputs
