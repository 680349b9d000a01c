# ----------------------------------------------------------------------------
# abstract.tcl
# LEF and one-corner Liberty view of a placed partition
# ----------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl
read_db $level_dir/5_place.odb

# One corner a session: with several loaded, every view would take the slow
# clock-to-output
set corner $::env(VIEW_CORNER)
set libs   [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
source $::env(PLATFORM_TCL)
foreach lib [concat $::env($libs) [env_list ADDITIONAL_LIBS]] {
  read_liberty $lib
}

# The view leaves out the port driver, because the top times its own
set port_driver ""
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

set name  $::env(DESIGN_NAME)
set views $level_dir/views
file mkdir $views
write_timing_model -library_name ${name}_$corner -cell_name $name $views/${name}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
}
