foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# the change's nets in colour over the cells, with every other wire hidden
foreach name $::env(IMAGE_NETS) {
  gui::highlight_net $name 1
}
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M1" visible true
save_image -area $::env(IMAGE_AREA) -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)
