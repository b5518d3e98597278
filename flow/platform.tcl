set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir build/lib

# liberty by corner: RVT first, it gives the flops, ties and clock cells
proc corner_libs {corner} {
  set files {}
  foreach vt {RVT SLVT} {
    foreach group {AO_%_211120 INVBUF_%_220122 OA_%_211120 SIMPLE_%_211120 SEQ_%_220123} {
      set name [string map [list % ${vt}_$corner] $group]
      regsub {_(\d+)$} $name {_nldm_\1} name
      lappend files $::lib_dir/asap7sc7p5t_$name.lib
    }
  }
  return $files
}

set slow_libs [corner_libs SS]
set fast_libs [corner_libs FF]
set typical_libs [corner_libs TT]
set flop_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set sram_masters {fakeram_256x128 fakeram_256x64}
set sram_libs [lmap master $sram_masters { string cat $lib_dir/$master.lib }]

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_lefs [lmap master $sram_masters { string cat $platform_dir/lef/$master.lef }]

# DFFHQx4 and the other flops without a scan twin stay out, as do the
# platform's weak cells, scan flops before stitching and free clock gates
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
  DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL* DFFASRHQN*
}

set site asap7sc7p5t
set row_height 0.270
set tap_cell TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set port_driver BUFx2_ASAP7_75t_R
set clock_period 1000
