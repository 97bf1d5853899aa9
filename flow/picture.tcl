# Layout picture

# Read the kit and the stage's DEF
read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEF) $::env(KIT_MACRO_LEF)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw macros, pins, cells and keep-outs without the supply wiring or the taps
save_image -width 900 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option [list "Misc/Scale bar" true] \
  $::env(PICTURE_PNG)
