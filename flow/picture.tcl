# Layout picture

# Read the kit and the stage's DEF
read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEF) $::env(KIT_MACRO_LEF)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw macros, pins, cells and keep-outs, without the supply, the taps and the cells' own shapes
save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Misc/Instances/Pins false} \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {Layers/M3 false} \
  $::env(PICTURE_PNG)
