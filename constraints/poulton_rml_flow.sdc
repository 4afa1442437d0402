# poulton_rml constraints for layout

source [file dirname [info script]]/poulton_rml_func.sdc

# Scan enable
# Layout frees the scan enable that the functional mode holds at 0, so that
# repair buffers its tree and hold repair also sees the shift paths between
# neighbouring flops. The tester settles scan_en with the clock edge, which
# leaves the tree the whole period up to the partitions' own share. Sign-off
# times each mode by its own file.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_clock -max 0.0 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]
