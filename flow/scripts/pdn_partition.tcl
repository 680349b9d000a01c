# ----------------------------------------------------------------------------
# pdn_partition.tcl
# Partition grid: M2 rails, M5 straps, M5 over every SRAM
# ----------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl
read_db $level_dir/2_floorplan.odb
read_libraries

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------

# The M5 straps are the partition's supply pins, where the top's via stacks
# land from M8
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

# The SRAM supplies are M4 bars across the macro. The core M5 straps run on
# over every SRAM and take them at each crossing.
set ram_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend ram_cells [[$inst getMaster] getName] }
}
set halo_x $::env(MACRO_HALO_X)
set halo_y $::env(MACRO_HALO_Y)
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $ram_cells] \
  -halo [list $halo_x $halo_y $halo_x $halo_y] -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
