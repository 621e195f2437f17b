# ==========================================================================
# image.tcl : picture of a top layout from its DEF
# ==========================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach sram {fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$sram.lef
}
read_lef $::env(TILE_BUILD)/pst_tile.lef
read_def $::env(IMAGE_DEF)

# The supply mesh would hide the cells.
save_image -resolution 0.1 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_PNG)
