# ----------------------------------------------------------------------------
# pdn.tcl
# Top grid: M8 and M9 mesh, via stacks to rows and partitions
# ----------------------------------------------------------------------------

source [file dirname [info script]]/../scripts/load.tcl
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
# Mesh and rows
# ----------------------------------------------------------------------------

# The mesh is fed at bumps on a 40 um pitch. Straps of 1.6 um on M8 and M9
# every 10.8 um put four of each under a bump pitch. The top's own rows have
# M1 and M2 rails and M5 straps, and via stacks take the M5 straps to M8.
# The cut pitches keep the stacked V5 to V8 cuts at the deck's spacing.
#
# A stack as wide as the M8 strap lands a 1.5 um tall M6 shape at every M5
# strap, which cuts 24 M6 tracks under each M8 strap along the whole width
# of a partition or channel, where the buses cross the top on M6. Every
# M5-to-M8 stack is therefore two cuts tall.
set stack_rows 2
define_pdn_grid -name top -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions and index SRAM
# ----------------------------------------------------------------------------

# The partitions bring their supplies up as M5 straps, and the mesh lands on
# them with via stacks from M8
set halo_x $::env(MACRO_HALO_X)
set halo_y $::env(MACRO_HALO_Y)
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {cfc_bank cfc_codec} \
  -halo [list $halo_x $halo_y $halo_x $halo_y] -grid_over_boundary
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows

# The SRAM supplies are M4 bars: M5 straps over it take them to the mesh
define_pdn_grid -name index -voltage_domains CORE -macro -cells fakeram7_2048x39 \
  -halo [list $halo_x $halo_y $halo_x $halo_y] -grid_over_boundary
add_pdn_stripe -grid index -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid index -layers {M4 M5}
add_pdn_connect -grid index -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
