foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
# resolution in um a pixel
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)
