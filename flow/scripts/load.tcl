# ----------------------------------------------------------------------------
# load.tcl
# Views, threads and stage bookkeeping shared by every stage
# ----------------------------------------------------------------------------

set_thread_count $::env(NUM_CORES)
set level_dir   $::env(LEVEL_DIR)
set reports_dir $level_dir/reports
file mkdir $reports_dir

proc env_list {name} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return {}
}

# Technology, cells and macros, then the hardened partitions of a top
proc read_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) [env_list ADDITIONAL_LEFS] [env_list PARTITION_LEFS]] {
    read_lef $lef
  }
  read_libraries
}

# Slow corner only: the flow closes setup at SS, sign-off takes every corner
proc read_libraries {} {
  source $::env(PLATFORM_TCL)
  foreach lib [concat $::env(LIB_FILES) [env_list PARTITION_LIBS]] {
    read_liberty $lib
  }
}

# The SDC that the flow times with: functional mode, scan enable left free.
# Repairs keep to the cells that the platform and the scan swap allow.
proc read_flow_sdc {} {
  set ::scan_en_free 1
  read_sdc $::env(SDC_FILE)
  source $::env(SET_RC_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
}

# Names of the level's ports that match any of the glob patterns
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
  }
  return [lsort -unique $names]
}

proc save_stage {name} {
  write_db $::level_dir/$name.odb
  puts "Saved $::level_dir/$name.odb"
}
