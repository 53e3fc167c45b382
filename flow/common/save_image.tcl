# Layout picture from a DEF

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Draw with the default layers; the display controls need a window
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.2}]
save_image -resolution $resolution $::env(IMAGE).png
puts "save_image: $::env(IMAGE).png"
