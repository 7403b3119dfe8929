# Layout picture of a DEF for the README; the image is generated, so rerun make pictures after a change
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

foreach control {"Shape Types/Routing" "Shape Types/Special Nets" "Shape Types/Pins" "Shape Types/Pin Markers"} {
  gui::set_display_controls $control visible false
}
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_IMAGE)
