# Kieserite low-profile tile sign-off
include = "signoff/kieserite_tile_h900.limits.toml"
design = "designs/kieserite_tile.json"

# The top's SRAM model, for the bench that tests the tile where it stands
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[files]
synth = "build/kieserite_tile/synth.v"
def = "build/kieserite_tile_h900/final.def"
gds = "build/kieserite_tile_h900/final.gds"

[timing]
max_fanout = 8
max_slew_ns = 1.0

[[mode]]
name = "func"
sdc = ["constraints/kieserite_tile.sdc"]
vars = { OUTLINE = "h900" }

[[mode]]
name = "shift"
sdc = ["constraints/kieserite_tile.sdc"]
vars = { OUTLINE = "h900" }

# Port budgets, derived in the constraints from the neighbor path and the feedthrough crossings,
# with the low-profile outline's channel allowance and response crossings
[[timing.port]]
name = [
  "lsu_req_w_out[0]", "lsu_req_w_out[1]", "lsu_req_w_out[2]", "lsu_req_w_out[3]", "lsu_req_w_out[4]", "lsu_req_w_out[5]",
  "lsu_req_w_out[6]", "lsu_req_w_out[7]", "lsu_req_w_out[8]", "lsu_req_w_out[9]", "lsu_req_w_out[10]", "lsu_req_w_out[11]",
  "lsu_req_w_out[12]", "lsu_req_w_out[13]", "lsu_req_w_out[14]", "lsu_req_w_out[15]", "lsu_req_w_out[16]", "lsu_req_w_out[17]",
  "lsu_req_w_out[18]", "lsu_req_w_out[19]", "lsu_req_w_out[20]", "lsu_req_w_out[21]", "lsu_req_w_out[22]", "lsu_req_w_out[23]",
  "lsu_req_w_out[24]", "lsu_req_w_out[25]", "lsu_req_w_out[26]", "lsu_req_w_out[27]", "lsu_req_w_out[28]", "lsu_req_w_out[29]",
  "lsu_req_w_out[30]",
]
output_ns = [0.0, 5.0]

[[timing.port]]
name = [
  "lsu_rsp_w_in[0]", "lsu_rsp_w_in[1]", "lsu_rsp_w_in[2]", "lsu_rsp_w_in[3]", "lsu_rsp_w_in[4]", "lsu_rsp_w_in[5]",
  "lsu_rsp_w_in[6]", "lsu_rsp_w_in[7]", "lsu_rsp_w_in[8]", "lsu_rsp_w_in[9]", "lsu_rsp_w_in[10]", "lsu_rsp_w_in[11]",
  "lsu_rsp_w_in[12]", "lsu_rsp_w_in[13]", "lsu_rsp_w_in[14]", "lsu_rsp_w_in[15]",
]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["mesh_w_in", "mesh_e_in"]
input_ns = [0.0, 1.65]

[[timing.port]]
name = ["mesh_w_out", "mesh_e_out"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["lsu_req_e_in"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = ["lsu_req_w_out"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["lsu_rsp_w_in"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["lsu_rsp_e_out"]
output_ns = [0.0, 4.7]

[[timing.port]]
name = ["cfg_w_in"]
input_ns = [0.0, 1.55]

[[timing.port]]
name = ["cfg_e_out"]
output_ns = [0.0, 4.6]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 4.6]

[[timing.port]]
name = ["scan_in"]
modes = ["shift"]
input_ns = [0.0, 12.3]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the lockup latches are inserted by the layout flow"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch ends each scan chain, so that the next flop, clocked later, still takes the last bit"

# Hand-off views in release/, equal to the ones that make handoff has just written
[[rebuilt]]
committed = "release/v1.5/kieserite_tile_h900/*.lef"
built = "build/handoff/kieserite_tile_h900/*.lef"

[[rebuilt]]
committed = "release/v1.5/kieserite_tile_h900/*.lib"
built = "build/handoff/kieserite_tile_h900/*.lib"

[[rebuilt]]
committed = "release/v1.5/kieserite_tile_h900/*.sdc"
built = "build/handoff/kieserite_tile_h900/*.sdc"

[[rebuilt]]
committed = "release/v1.5/kieserite_tile_h900/*.csv"
built = "build/handoff/kieserite_tile_h900/*.csv"

# Release 1.5 goals, from the plan in runs/release_1_5.rst
[[goal]]
figure = "power_mw"
max = 11.0

[[goal]]
figure = "placed_cells"
max = 23000
