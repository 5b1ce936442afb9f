# Picture of a level, drawn by OpenROAD from its DEF
source $::env(FLOW_DIR)/common/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_dir/lef/$map_macro.lef
read_lef $sram_dir/lef/$dwell_macro.lef
if {[info exists ::env(EXTRA_LEF)]} {
  read_lef $::env(EXTRA_LEF)
}
read_def $::env(DEF)

# Cells, macros and pins, without the grid and the keep-outs
set height [expr {[[[ord::get_db_block] getDieArea] dy] / 1000.0}]
set pixels 1000
if {[info exists ::env(IMAGE_PIXELS)]} {
  set pixels $::env(IMAGE_PIXELS)
}
save_image -resolution [expr {$height / $pixels}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Blockages/* false} $::env(IMAGE)
