# Layout picture from a DEF

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Draw with the default layers; the display controls need a window
save_image -resolution 0.2 $::env(IMAGE).png
puts "save_image: $::env(IMAGE).png"
