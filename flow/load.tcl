# ----------------------------------------------------------------------------
# load.tcl
# Opening and saving the database of a stage
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]

set_thread_count $threads

# ----------------------------------------------------------------------------
# Corners and parasitics
# ----------------------------------------------------------------------------

proc read_libraries {} {
  global corner_names liberty
  define_corners {*}$corner_names
  foreach corner $corner_names {
    foreach lib $liberty($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_constraints {} {
  global platform sdc_file
  read_sdc $sdc_file
  source $platform/setRC.tcl
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------

proc open_stage {stage} {
  global build signal_layers
  read_libraries
  read_db $build/$stage/$stage.odb
  read_constraints
  set_routing_layers -signal $signal_layers
}

proc save_stage {stage} {
  global build
  file mkdir $build/$stage
  write_db $build/$stage/$stage.odb.tmp
  file rename -force $build/$stage/$stage.odb.tmp $build/$stage/$stage.odb
}

proc stage_report {stage name} {
  global build
  file mkdir $build/$stage/reports
  return $build/$stage/reports/$name
}
