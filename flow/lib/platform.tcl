# ASAP7 views, from the run-time platform that omits the withdrawn shape

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "build/platform/asap7"}]
set lib_dir $platform_dir/lib/NLDM

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Liberty by corner: SS 0.63 V 100 C, TT 0.7 V 25 C, FF 0.77 V 0 C
set corner_tags {slow SS typical TT fast FF}
proc cell_libs {corner {vts {RVT LVT SLVT}}} {
  global lib_dir corner_tags
  set tag [dict get $corner_tags $corner]
  set files {}
  foreach vt $vts {
    foreach group {AO_${vt}_${tag}_nldm_211120 INVBUF_${vt}_${tag}_nldm_220122
        OA_${vt}_${tag}_nldm_211120 SIMPLE_${vt}_${tag}_nldm_211120
        SEQ_${vt}_${tag}_nldm_220123} {
      lappend files $lib_dir/asap7sc7p5t_[subst $group].lib
    }
  }
  return $files
}

# The SRAM shapes ship one typical view, so the same file serves every corner under a 10% derate.
proc macro_lib {master} {
  global lib_dir
  return $lib_dir/$master.lib
}
proc macro_lef {master} {
  global platform_dir
  return $platform_dir/lef/$master.lef
}

# cells kept out of mapping and repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ* SDFL* DFFASRHQN* ICGx*DC_ASAP7*}

set site asap7sc7p5t
# Filler of every flavour, because the placer needs one of the Vt implant beside each cell.
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set tap_cell TAPCELL_ASAP7_75t_R
set tie_high TIEHIx1_ASAP7_75t_R
set tie_low TIELOx1_ASAP7_75t_R
set port_buffer BUFx4_ASAP7_75t_R
