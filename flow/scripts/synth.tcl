# ----------------------------------------------------------------------------
# synth.tcl
# Yosys mapping with inferred register-group clock gates
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Generic synthesis
synth -flatten -top $::env(DESIGN_NAME) {*}$::env(SYNTH_ARGS) \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Register-group clock gates
# Each enable shared by enough flops becomes an ICG. Its SE pin goes to the
# level's scan_en port, because a gate held closed would stop the shift clock.
set gate_cell $::env(CLOCK_GATE_CELL)
clockgate -pos $gate_cell ENA:CLK:GCLK -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
yosys cd $::env(DESIGN_NAME)
foreach gate [tee -q -s result.string select -list t:$gate_cell] {
  connect -port [string range $gate [expr {[string first / $gate] + 1}] end] SE scan_en
}
yosys cd ..
opt_clean

# Flops, then logic
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Black-box partitions take no parameters. The frontend can leave a
# partition's generate indices on its instances, which the netlist readers
# would refuse.
foreach box [env_var_or_empty SYNTH_BLACKBOXES] {
  set dump [tee -q -s result.string dump t:$box]
  foreach name [lsort -unique [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump]] {
    if {[string match {*parameter*} $name]} continue
    setparam -unset $name t:$box
  }
}

# Reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
