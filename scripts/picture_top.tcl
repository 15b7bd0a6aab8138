set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit/lef/fakeram7_256x34.lef
read_lef $::env(PART_LEF)
read_def $::env(TOP_DEF)

# The supply mesh on M8 and M9 covers two thirds of the die, so it is hidden to show what lies below.
save_image -resolution 1.3 -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  -display_option {Layers/V8 false} $::env(PICTURE)
