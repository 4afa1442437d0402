# Extraction of a routed layout as sign-off extracts it

read_lef $::env(EXTRACT_TECH_LEF)
foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Extract with the kit's rules and the technology LEF's via resistance
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
