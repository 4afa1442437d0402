# poulton_rml noise ECO settings

# Noise threshold and the aim of a resized driver, as shares of the supply
# (the flow document, section "Coupling noise on quiet nets")
set ::noise_threshold 0.30
set ::noise_aim 0.25
# Nets this close under the threshold after the metal rounds get a larger driver too
set ::noise_guard 0.02

# Spacing of the rerouted nets, and the layers of the second round
set ::noise_spacing *2
set ::noise_upper_layers {Metal5 TopMetal2}

# Pins of the placed partitions that end each tree
set ::noise_macro_pins {reset:rml_vote/rst_n scan_enable:rml_vote/scan_en clock:rml_vote/clk}
