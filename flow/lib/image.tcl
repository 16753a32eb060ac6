source $::env(TECH_DIR)/kit.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# cells, macros and keep-outs without the supply wires
save_image -width 1400 -display_option {Nets/* false} $::env(IMAGE_PNG)
