set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# layout views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform_dir/lef/fakeram_256x64.lef]

# corner libraries
# The first Vt gives the flops, ties and clock cells. The macro has only a
# typical view, so it stands in at every corner under a 10% derate.
set vt_flavors {L R SL}
set corner_tags {slow SS typical TT fast FF}
foreach {corner tag} $corner_tags {
  set libs($corner) {}
  foreach vt $vt_flavors {
    lappend libs($corner) \
      $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  lappend libs($corner) $lib_dir/fakeram_256x64.lib
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_lib $lib_dir/fakeram_256x64.lib

# cells kept out of synthesis and repair
# DFFHQx4 has no scan twin; the scan swap needs every flop as DFFHQN.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set tie_low  {TIELOx1_ASAP7_75t_L L}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set min_buffer {BUFx2_ASAP7_75t_L A Y}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set rc_script $platform_dir/setRC.tcl
set track_script $platform_dir/openRoad/make_tracks.tcl
