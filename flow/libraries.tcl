set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Corner is SS, TT or FF; flavor is L, R or SL.
proc sequential_liberty {corner flavor} {
  return $::lib_dir/asap7sc7p5t_SEQ_${flavor}VT_${corner}_nldm_220123.lib
}

proc liberty_files {corner} {
  set files {}
  foreach flavor $::vt_flavors {
    lappend files \
      $::lib_dir/asap7sc7p5t_AO_${flavor}VT_${corner}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_INVBUF_${flavor}VT_${corner}_nldm_220122.lib.gz \
      $::lib_dir/asap7sc7p5t_OA_${flavor}VT_${corner}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_SIMPLE_${flavor}VT_${corner}_nldm_211120.lib.gz \
      [sequential_liberty $corner $flavor]
  }
  return $files
}

# The macros have a typical view only.
proc macro_liberty_files {} {
  set files {}
  foreach master $::macro_masters {
    lappend files $::lib_dir/$master.lib
  }
  return $files
}

proc lef_files {} {
  set files [list $::lef_dir/asap7_tech_1x_201209.lef]
  foreach flavor $::vt_flavors {
    lappend files $::lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach master $::macro_masters {
    lappend files $::lef_dir/$master.lef
  }
  return $files
}
