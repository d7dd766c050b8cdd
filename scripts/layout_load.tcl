# ============================================================================
# layout_load.tcl : kit and macro LEF, then a layout's DEF
# ============================================================================
# Used by the layout scripts run in openroad. LAYOUT_DEF names the DEF.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             fakeram7_256x32.lef fakeram7_128x64.lef} {
  read_lef $platform_dir/lef/$lef
}
read_def $::env(LAYOUT_DEF)
