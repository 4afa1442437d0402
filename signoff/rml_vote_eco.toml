# rml_vote_eco: the voting partition of release 1.1 after its noise ECO
# The layout is release 1.1's routed partition, whose nets of the reset, scan
# enable and clock trees were rerouted, or their drivers resized, against
# coupling noise (flow/lib/noise_eco.tcl). The checks are those of the
# partition's own configuration; [frozen] holds what the ECO kept.
include = "signoff/rml_vote.limits.toml"
design = "designs/rml_vote.json"

[files]
synth = "build/rml_vote/1_synth.v"
def = "build/rml_vote/7_final.def"
gds = "build/rml_vote/7_final.gds"

# a metal-only ECO keeps the netlist, the cells and their places, the pins and the outline
[frozen]
start = "build/rml_vote/6_final.def"
keep = ["ports", "netlist", "logic", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
except = ["load_slew12870", "FILLER_91_457", "FILLER_91_465", "FILLER_91_469", "FILLER_91_471", "noise_fill_*"]
reason = "the noise ECO reroutes nets of release 1.1's routed partition and keeps the rest; metal did not bring net12862 under the threshold, so its driver load_slew12870 became a buf_4 in the run of fill 9 um away (runs/noise_eco.rst), and that fill gave way to it and to noise_fill_* in the rest of its room and in the room that it left"

# the ECO's targets: no cell added, one driver resized and moved, no net over the noise threshold (scripts/noise_check.sh, which sign-off does not run), and the treated nets with the neighbours that the router moved rerouted
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 1

[[goal]]
figure = "cells_moved"
max = 1

[[goal]]
figure = "nets_rerouted"
max = 200

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

# partition ports: every port is registered next to its pin on both sides, so each side of the boundary gets half the period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.237]
output_ns = [0.0, 4.237]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/rml_vote_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rml_vote_shift.sdc"]

# the reset pin is asynchronous to clk and reaches the flops only through the level's own reset synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset input, released through the partition's reset synchronizer"

# scan chains and their ports are added in layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan"

# the broadcast carries the whole edge record; votes do not depend on the polarity, and the partition keeps its own frame parity
[[allow]]
what = "unread_input"
names = ["bc_data[30]", "bc_data[31]"]
reason = "polarity and frame parity of the broadcast edge record are used at the top only"
