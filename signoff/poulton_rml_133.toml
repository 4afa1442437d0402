# poulton_rml_133: the top at the 133 MHz speed grade
include = "signoff/poulton_rml_133.limits.toml"
design = "designs/poulton_rml.json"

[files]
synth = "build/poulton_rml/1_synth.v"
def = "build/poulton_rml/6_final.def"
gds = "build/poulton_rml/6_final.gds"

# workload power, typical corner: the 118 MHz goal of 145.4 mW at the same energy a cycle (times 8.474 / 7.518, rounded down)
[[goal]]
figure = "power_mw"
max = 163.8

# the level bench's workload run, with the clock at this grade's period
[power]
workload = "+test=workload +period_ns=7.518"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

# the partition's own run at this grade, for its power and its verdict
[[macro]]
name = "rml_vote"
report = "build/signoff/rml_vote_133/report.json"
lef = "build/rml_vote/rml_vote.lef"
gds = "build/rml_vote/6_final.gds"
lib = { slow = "build/rml_vote/rml_vote_slow.lib", typical = "build/rml_vote/rml_vote_typ.lib", fast = "build/rml_vote/rml_vote_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/poulton_rml_func.sdc"]
vars = { CORE_PERIOD = "7.518" }

[[mode]]
name = "shift"
sdc = ["constraints/poulton_rml_shift.sdc"]

# each partition releases rst_n through its own reset synchronizer, judged at the partition's level
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_vote0.rst_n", "u_vote1.rst_n", "u_vote2.rst_n", "u_vote3.rst_n"]
reason = "the partitions are hardened blocks whose reset synchronizers pass crossings in their own sign-off"

# APB request and acknowledge, each through a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req", "u_regs.ack"]
reason = "four-phase handshake between pclk and clk"

# core-in-reset level into the bridge's own synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.release_n"]
to = ["u_apb_bridge.u_core_up_sync.meta"]
reason = "the core's reset level reaches pclk only as data of a two-flop synchronizer that presetn alone clears"

# access fields and responses, held while the handshake is in the other domain
[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.req_addr", "u_apb_bridge.req_wdata", "u_apb_bridge.req_write"]
reason = "held from before the request rises until the acknowledge falls; the core samples them on the synchronized request's rising edge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rsp_error", "u_regs.rsp_rdata"]
reason = "held from before the acknowledge rises until the next request; the bridge samples them on the synchronized acknowledge"

# the reset pins are asynchronous to their clocks and reach the flops only through each level's reset synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset inputs, released through their own domain's reset synchronizers"

# in test mode the tester drives rst_n straight to the clears and the bridge's synchronizers
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers and clocks the bridge from clk, so rst_n is a tester input on clk that the shift constraints time with its 10 ns budget, and the tester holds it steady through shift and capture cycles"
# scan chains and their ports are added in layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_vote*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan"

# APB3 inputs that the register map does not need
[[allow]]
what = "unread_input"
names = ["penable", "paddr[0]", "paddr[1]", "pwdata[8]", "pwdata[9]", "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "the bridge takes a transfer on psel in either phase, addresses are word-aligned and no register is wider than 8 writable bits"

# the top is over 10,000 cells, so its DRC runs the kit's main rules as a release does
[decks]
extra_rules = false
