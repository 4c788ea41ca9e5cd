# CELL LIBRARIES
# Every flavour of the kit's cells at one corner. The SRAMs have one typical
# view, which serves every corner.
proc cell_libraries {platform_dir corner} {
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach part {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                  OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                  SIMPLE_%s_%s_nldm_211120.lib.gz} {
      lappend files $platform_dir/lib/NLDM/asap7sc7p5t_[format $part $vt $corner]
    }
  }
  return $files
}

proc macro_masters {} {
  return [lsort -unique [list $::way_master $::desc_data_master $::desc_tag_master $::pdc_master]]
}

proc macro_libraries {platform_dir} {
  set files {}
  foreach macro [macro_masters] {
    lappend files $platform_dir/lib/NLDM/$macro.lib
  }
  return $files
}

proc read_libraries {platform_dir corner} {
  foreach file [concat [cell_libraries $platform_dir $corner] [macro_libraries $platform_dir]] {
    read_liberty $file
  }
}

# PHYSICAL VIEWS
proc layout_lefs {platform_dir} {
  set files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    lappend files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro [macro_masters] {
    lappend files $platform_dir/lef/$macro.lef
  }
  return $files
}

proc read_layout_lefs {platform_dir} {
  foreach file [layout_lefs $platform_dir] {
    read_lef $file
  }
}
