# Layout picture

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
if {![file exists $::env(PICTURE_PNG)]} {
  error "picture: no image written"
}
puts "picture: wrote $::env(PICTURE_PNG)"
