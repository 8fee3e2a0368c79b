# ASAP7 views used by every stage, in yosys and in OpenROAD

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM
set kit_lef_dir $kit_dir/lef

# Liberty for one corner (SS, TT or FF) and one Vt (R, L or SL)
proc kit_std_libs {corner vt} {
  global kit_lib_dir
  set libs {}
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libs $kit_lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${release}.lib.gz
  }
  lappend libs $kit_lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  return $libs
}

# Macros, typical view only
set kit_macros {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeram7_256x32}
set kit_macro_libs {}
set kit_macro_lefs {}
foreach macro $kit_macros {
  lappend kit_macro_libs $kit_lib_dir/$macro.lib
  lappend kit_macro_lefs $kit_lef_dir/$macro.lef
}

set kit_tech_lef $kit_lef_dir/asap7_tech_1x_201209.lef
proc kit_std_lef {vt} {
  global kit_lef_dir
  return $kit_lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

set kit_site asap7sc7p5t
set kit_tap_cell TAPCELL_ASAP7_75t_R
set kit_tie_high {TIEHIx1_ASAP7_75t_R H}
set kit_tie_low {TIELOx1_ASAP7_75t_R L}
set kit_buffer {BUFx2_ASAP7_75t_R A Y}
set kit_clock_gate ICGx1_ASAP7_75t_R
set kit_flop DFFHQNx1_ASAP7_75t_R

# Cells kept out of mapping and repair. The fractional sizes crowd M1 pins,
# DFFHQx4 has no scan twin, and SLVT is kept for the clock tree.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* *_ASAP7_75t_SL}
