# rml_vote_133: the voting partition at the 133 MHz speed grade
include = "signoff/rml_vote_133.limits.toml"
design = "designs/rml_vote.json"

[files]
synth = "build/rml_vote/1_synth.v"
def = "build/rml_vote/6_final.def"
gds = "build/rml_vote/6_final.gds"

# workload power, typical corner: the 118 MHz goal of 31.8 mW at the same energy a cycle (times 8.474 / 7.518, rounded down)
[[goal]]
figure = "power_mw"
max = 35.8

# the level bench's workload run, with the clock at this grade's period
[power]
workload = "+test=workload +case=workload +part=0 +period_ns=7.518"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

# partition ports: every port is registered next to its pin on both sides, so each side of the boundary gets half the period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.759]
output_ns = [0.0, 3.759]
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
vars = { CORE_PERIOD = "7.518" }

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
