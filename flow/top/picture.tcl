foreach lef $::env(TOP_LEF_FILES) {
  read_lef $lef
}
read_def $::env(STAGE_INPUT)

# Cells, lanes and signal wires, without the power mesh that hides them
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(STAGE_OUTPUT)
