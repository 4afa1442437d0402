+libext+.sv
-y rtl/common
-y rtl/vote
-y rtl/top
-y tb/cells
rtl/common/rml_pkg.sv
rtl/common/rml_tables_pkg.sv
tb/rml_tb_pkg.sv
tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv
tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv
tb/poulton_rml_control_tb.sv
