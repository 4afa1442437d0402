+libext+.sv
-y rtl/common
-y rtl/vote
-y tb/cells
rtl/common/rml_pkg.sv
rtl/common/rml_tables_pkg.sv
tb/rml_raster_tb.sv
