set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(PLACE_DEF)

# Macros and the block's own M7 routing. The empty vertical bands between the M7 wires are the tracks kept for
# the chip's key-distribution bus.
save_image -resolution 0.1 \
  -display_option {Layers/* false} \
  -display_option {Layers/M7 true} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/StdCells/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Misc/Instances/Pins false} \
  -display_option {Blockages/* false} \
  $::env(PICTURE)
