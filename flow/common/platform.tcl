# ASAP7 views for the Yosys and OpenROAD scripts alike

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set platform_libs $platform_dir/lib/NLDM

# Standard cells by corner, every threshold voltage
set corner_tags {ss SS tt TT ff FF}
foreach {corner tag} $corner_tags {
  set cell_libs($corner) {}
  foreach vt {LVT RVT SLVT} {
    lappend cell_libs($corner) \
      $platform_libs/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $platform_libs/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $platform_libs/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $platform_libs/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      $platform_libs/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
}

# Flops and tie cells come from the LVT library
foreach {corner tag} $corner_tags {
  set flop_lib($corner) $platform_libs/asap7sc7p5t_SEQ_LVT_${tag}_nldm_220123.lib
}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set port_buffer BUFx2_ASAP7_75t_L

# Physical views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L

# The x1p and xp sizes are kept out to ease routing, as in the platform. Flops map to
# DFFHQN only, whose scan twin SDFH scan.tcl swaps in: DFFHQx4, which has no twin, the
# falling-edge flops, the latches and the set/reset flop are kept out.
set dont_use_everywhere {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set dont_use_synthesis [concat $dont_use_everywhere SDF*]

# Macros of a level: ::env(MACRO_LEFS), and ::env(MACRO_LIBS) with @CORNER@ for the corner
proc macro_libs {corner} {
  if {![info exists ::env(MACRO_LIBS)]} { return {} }
  return [string map [list @CORNER@ $corner] $::env(MACRO_LIBS)]
}
