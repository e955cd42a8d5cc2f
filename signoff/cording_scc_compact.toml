# the locked limits of the compact derivative, the feed points of the chip's TopMetal2 supply on
# its outline (written by make feed-points), and the faults that the own checks must catch on it
include = ["signoff/cording_scc_compact.limits.toml", "signoff/cording_scc_compact.feed.toml",
    "signoff/cording_scc_compact.faults.toml"]
design = "design.json"

# the layout folder, so that a copy of a finished layout can be judged while the flow goes on
[vars]
layout = "build/flow_compact"

[files]
synth = "build/synth/cording_scc.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# one constraints file, the mode chosen by SCC_MODE
[[mode]]
name = "func"
sdc = ["constraints/cording_scc.sdc"]
vars = { SCC_MODE = "func" }

[[mode]]
name = "func_unaged"
sdc = ["constraints/cording_scc.sdc"]
vars = { SCC_MODE = "func_unaged" }

[[mode]]
name = "shift"
sdc = ["constraints/cording_scc.sdc"]
vars = { SCC_MODE = "shift" }

[[mode]]
name = "shift_unaged"
sdc = ["constraints/cording_scc.sdc"]
vars = { SCC_MODE = "shift_unaged" }

# the kit's three corners
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# the fast corner takes each macro's fast_1p32V_m55C view, which the kit ships in place of m40C
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and the RTL ties scan_out low until then"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between the reg_clk and clk parts of each scan chain"

[[allow]]
what = "latch"
names = ["u_*.u_input_hold.*", "u_*.g_mask.u_mask_hold.*", "u_bist_hold.*"]
reason = "hold latches at the SRAM inputs, open while clk is low, so that each macro pin changes half a period after the edge that samples it"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite response is OKAY, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words, so address bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["s_axis_tkeep"]
reason = "the inbound payload length follows from the bitmap, so tkeep is not checked"
