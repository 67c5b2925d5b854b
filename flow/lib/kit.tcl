proc kit_liberty {corner {flavours ""}} {
  global platform_dir vt_flavours macro_masters
  if {$flavours eq ""} {
    set flavours $vt_flavours
  }
  set dir $platform_dir/lib/NLDM
  set files {}
  foreach vt $flavours {
    lappend files \
      $dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib \
      $dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
      $dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
  }
  return $files
}

# The fakeram macros ship one typical view, used at every corner.
proc kit_macro_liberty {} {
  global platform_dir macro_masters
  set files {}
  foreach master $macro_masters {
    lappend files $platform_dir/lib/NLDM/$master.lib
  }
  return $files
}

proc kit_lef {} {
  global platform_dir vt_flavours macro_masters
  set files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach vt $vt_flavours {
    lappend files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    lappend files $platform_dir/lef/$master.lef
  }
  return $files
}

proc kit_gds {} {
  global platform_dir vt_flavours
  set files {}
  foreach vt $vt_flavours {
    lappend files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
  }
  return $files
}
