# rml_vote noise ECO settings

# Noise threshold and the aim of a resized driver, as shares of the supply
# (the flow document, section "Coupling noise on quiet nets")
set ::noise_threshold 0.30
set ::noise_aim 0.25
# Nets this close under the threshold after the metal rounds get a larger driver too
set ::noise_guard 0.02

# Spacing of the rerouted nets, and the layers of the second round; TopMetal1
# is the partition's highest layer, which also carries its supply pins
set ::noise_spacing *2
set ::noise_upper_layers {Metal4 TopMetal1}

# The partition places no hardened block
set ::noise_macro_pins {}
