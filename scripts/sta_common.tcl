# Helpers that the project's timing scripts source: settings from the environment, and the kit's
# standard cells of one corner.

# a setting from the environment, or its default; an error if neither is given
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

# a file named by a setting, which must be readable
proc existing {name} {
  set path [setting $name]
  if {![file readable $path]} {
    error "$name: cannot read $path"
  }
  return $path
}

# the kit's standard-cell Liberty of the three threshold flavours at one process corner (SS or FF)
proc standard_cell_libraries {process} {
  set nldm [setting FLOW_HOME]/platforms/asap7/lib/NLDM
  set libraries {}
  foreach vt {R L SL} {
    lappend libraries $nldm/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib \
      $nldm/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz \
      $nldm/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz \
      $nldm/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz \
      $nldm/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
  }
  foreach library $libraries {
    if {![file readable $library]} {
      error "cannot read $library"
    }
  }
  return $libraries
}

# the kit's standard cells at the slow corner and the memories' views, for reading a netlist of either
# level; the top also needs the partition's view
proc read_slow_libraries {{lane_lib ""}} {
  foreach library [standard_cell_libraries SS] {
    read_liberty $library
  }
  set nldm [setting FLOW_HOME]/platforms/asap7/lib/NLDM
  foreach memory {fakeram7_64x256 fakeregfile_32x46} {
    if {![file readable $nldm/$memory.lib]} {
      error "cannot read $nldm/$memory.lib"
    }
    read_liberty $nldm/$memory.lib
  }
  if {$lane_lib ne ""} {
    if {![file readable $lane_lib]} {
      error "cannot read $lane_lib"
    }
    read_liberty $lane_lib
  }
}
