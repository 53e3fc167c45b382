# Setup repair after legalization

# Legalizing moves some repair buffers far from where repair left them (up to
# 58 um in p04), so repair once more on the legal placement and legalize again.
estimate_parasitics -placement
puts "place_finish: worst setup slack after legalization [format %.1f [worst_slack -max]] ps"
repair_timing -setup -repair_tns 100
detailed_placement
check_placement
estimate_parasitics -placement
puts "place_finish: worst setup slack after the second repair [format %.1f [worst_slack -max]] ps"
