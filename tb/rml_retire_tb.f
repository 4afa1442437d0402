+libext+.sv
-y rtl/common
-y rtl/vote
-y tb/cells
rtl/common/rml_pkg.sv
tb/rml_retire_tb.sv
