# poulton_rml_eco: the top of release 1.1 after its noise ECO
# The layout is release 1.1's routed top, whose nets of the reset, scan
# enable and clock trees were rerouted, or their drivers resized, against
# coupling noise (flow/lib/noise_eco.tcl), over the ECO'd partition. The
# checks are those of the top's own configuration; [frozen] holds what the
# ECO kept.
include = "signoff/poulton_rml.limits.toml"
design = "designs/poulton_rml.json"

[files]
synth = "build/poulton_rml/1_synth.v"
def = "build/poulton_rml/7_final.def"
gds = "build/poulton_rml/7_final.gds"

# a metal-only ECO keeps the netlist, the cells and their places, the pins and the outline
[frozen]
start = "build/poulton_rml/6_final.def"
keep = ["ports", "netlist", "logic", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
except = [
    "fanout6297", "fanout6322", "rebuffer3407", "rebuffer4780", "rebuffer5051", "rebuffer5136",
    "rebuffer5325", "rebuffer5335", "rebuffer5775", "rebuffer6048", "rebuffer7324", "rebuffer7329",
    "rebuffer7342", "rebuffer7344", "rebuffer7349", "rebuffer7353", "rebuffer7358", "rebuffer7364",
    "rebuffer7366", "rebuffer7367", "rebuffer7381", "rebuffer7429", "rebuffer7432", "FILLER_330_2489",
    "FILLER_349_2462", "FILLER_349_2470", "FILLER_349_2474", "FILLER_375_2012", "FILLER_375_2020",
    "FILLER_375_2024", "FILLER_413_2491", "FILLER_433_2531", "FILLER_434_643", "FILLER_435_1308",
    "FILLER_435_1316", "FILLER_435_1318", "FILLER_435_3331", "FILLER_435_3339", "FILLER_435_3347",
    "FILLER_435_3486", "FILLER_435_3494", "FILLER_435_3502", "FILLER_435_3617", "FILLER_436_1956",
    "FILLER_436_1964", "FILLER_436_1972", "FILLER_437_652", "FILLER_437_1359", "FILLER_437_1367",
    "FILLER_437_1375", "FILLER_438_963", "FILLER_442_2260", "FILLER_446_961", "FILLER_446_1752",
    "FILLER_446_1851", "FILLER_448_1090", "FILLER_448_3412", "FILLER_448_3418", "FILLER_511_2512",
    "FILLER_869_2487", "noise_fill_*"
]
reason = "the noise ECO reroutes nets of release 1.1's routed top and keeps the rest; metal left scan enable and reset nets over the threshold or within its guard, so their 23 drivers (the first 23 names) became larger buffers and inverters of their kind (runs/noise_eco.rst); each took the fill beside it, or moved to the nearest run of fill that held it, and the fill that it covered for good (the FILLER_* names) gave way to it and to noise_fill_* in the rest of its room and in the room that it left; fill that a cell covered in one round and left in a later one came back in the same places, which the check does not count as a change"

# the ECO's targets: no cell added or removed, 23 drivers resized, 17 of them moved, no net over the noise threshold (scripts/noise_check.sh, which sign-off does not run), and the treated nets with the neighbours that the router moved rerouted
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 23

[[goal]]
figure = "cells_moved"
max = 17

[[goal]]
figure = "nets_rerouted"
max = 1500

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

[[macro]]
name = "rml_vote"
lef = "build/rml_vote/eco/rml_vote.lef"
gds = "build/rml_vote/7_final.gds"
# the partition's own sign-off, of signoff/rml_vote_eco.toml, which scripts/signoff_all.sh writes here
report = "build/signoff/rml_vote/report.json"
lib = { slow = "build/rml_vote/eco/rml_vote_slow.lib", typical = "build/rml_vote/eco/rml_vote_typ.lib", fast = "build/rml_vote/eco/rml_vote_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/poulton_rml_func.sdc"]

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

# core-in-reset flag: set by the core's reset, released through pclk flops
[[crossing]]
scheme = "reset"
from = ["u_core_reset.release_n"]
reason = "the bridge sees the core reset through an asynchronously set flag released by a two-flop pclk synchronizer and two more pclk flops"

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
