# Setup repair after placement

estimate_parasitics -placement
puts "place_repair: worst setup slack before repair [format %.1f [sta::worst_slack -max]] ps"
repair_timing -setup
puts "place_repair: worst setup slack after repair [format %.1f [sta::worst_slack -max]] ps"
