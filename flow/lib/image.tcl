source $::env(TECH_DIR)/kit.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells, macros and keep-outs without the supply wires. Below about 5 pixels a micron the
# viewer leaves the standard cells out of a large design.
save_image -resolution 0.2 -display_option {Nets/* false} $::env(IMAGE_PNG)
