# ==========================================================================
# image.tcl : picture of a layout from its DEF
# ==========================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_def $::env(IMAGE_DEF)

save_image -resolution 0.02 $::env(IMAGE_PNG)
