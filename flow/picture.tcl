foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
