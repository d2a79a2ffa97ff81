# KIT
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir [file join $platform_dir lib NLDM]
set lef_dir [file join $platform_dir lef]

set tech_lef [file join $lef_dir asap7_tech_1x_201209.lef]
set cell_lefs [list \
  [file join $lef_dir asap7sc7p5t_28_L_1x_220121a.lef] \
  [file join $lef_dir asap7sc7p5t_28_SL_1x_220121a.lef]]
set macro_lefs [list \
  [file join $lef_dir fakeram7_64x256.lef] \
  [file join $lef_dir fakeram_256x64.lef]]

# LIBERTY BY CORNER
# LVT gives the flops and clock cells, SLVT only combinational cells.
proc kit_libs {corner} {
  global lib_dir
  set libs {}
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libs {*}[glob [file join $lib_dir asap7sc7p5t_${group}_LVT_${corner}_nldm_*.lib.gz]]
  }
  lappend libs {*}[glob [file join $lib_dir asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib]]
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libs {*}[glob [file join $lib_dir asap7sc7p5t_${group}_SLVT_${corner}_nldm_*.lib.gz]]
  }
  return $libs
}
set slow_libs [kit_libs SS]
set fast_libs [kit_libs FF]
set typical_libs [kit_libs TT]

# The memories have a typical view only, which stands in at every corner.
set macro_libs [list \
  [file join $lib_dir fakeram7_64x256.lib] \
  [file join $lib_dir fakeram_256x64.lib]]
set range_macro fakeram7_64x256
set cache_macro fakeram_256x64

# CELL CHOICE
# Smallest drives are barred as on the platform. Only DFFHQN flops have a
# scan twin with the same pins, so every other register cell is barred.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*
}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set port_buffer BUFx4_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_L
set site asap7sc7p5t
set fill_cells {}
foreach flavour {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

# SCAN CELLS
set scan_swap {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# LAYOUTS
set cell_gds [list \
  [file join $platform_dir gds asap7sc7p5t_28_L_220121a.gds] \
  [file join $platform_dir gds asap7sc7p5t_28_SL_220121a.gds]]
