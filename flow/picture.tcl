# Layout pictures from a DEF

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set prefix $::env(PICTURE_PREFIX)
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set pixels 1200
if {[info exists ::env(PICTURE_PIXELS)]} {
  set pixels $::env(PICTURE_PIXELS)
}
set resolution [expr {$height / double($pixels)}]

# Supplies
save_image -resolution $resolution ${prefix}_grid.png

# Cells, halos and pins without the supplies
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Blockages true} ${prefix}_cells.png
