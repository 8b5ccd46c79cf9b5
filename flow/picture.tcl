set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(PLACE_DEF)

# Cells, macros and blockages without the grid and the pins' shapes.
save_image -resolution 0.2 \
  -display_option {Layers/* false} \
  -display_option {Nets/* false} \
  -display_option {Misc/Instances/Pins false} \
  -display_option {Blockages/* true} \
  [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$::env(FLOW_BUILD)/place.png"}]
