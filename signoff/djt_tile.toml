include = "signoff/djt_tile.limits.toml"
design = "designs/djt_tile.json"

[files]
synth = "build/flow/tile/results/ihp-sg13g2/djt_tile/base/1_2_yosys.v"
odb = "build/flow/tile/results/ihp-sg13g2/djt_tile/base/6_final.odb"
gds = "build/flow/tile/results/ihp-sg13g2/djt_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/tile/shift.sdc"]

# the tile is tested where it stands, by the top's bench, which holds the SRAMs
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode is a tile port by the pin plan; the tile holds no reset synchronizer or other bypass that reads it"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces every flop by its scan twin and stitches eight chains by location after global placement"

# budgets of the tile's ports, as flow/tile/ports.sdc sets them: north ports
# share the period with the top's feeder and flag registers, west and east
# ports share it with the neighbour tile across the abutment
[[timing.port]]
name = "cell_in*"
modes = ["func"]
input_ns = [0.0, 4.99]

[[timing.port]]
name = "slot_in*"
modes = ["func"]
input_ns = [0.0, 4.99]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.99]

[[timing.port]]
name = "tower_out*"
modes = ["func"]
output_ns = [0.0, 4.99]

[[timing.port]]
name = "flags_out*"
modes = ["func"]
output_ns = [0.0, 4.99]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.99]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 3.326]

[[timing.port]]
name = "tile_id*"
modes = ["func"]
input_ns = [0.0, 3.326]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 3.326]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 3.326]

[[timing.port]]
name = "nbr_w_in*"
modes = ["func"]
input_ns = [-0.05, 4.158]

[[timing.port]]
name = "nbr_e_in*"
modes = ["func"]
input_ns = [-0.05, 4.158]

[[timing.port]]
name = "cfg_req_in*"
modes = ["func"]
input_ns = [-0.05, 4.158]

[[timing.port]]
name = "cfg_rsp_in*"
modes = ["func"]
input_ns = [-0.05, 4.158]

[[timing.port]]
name = "nbr_w_out*"
modes = ["func"]
output_ns = [-0.05, 4.158]

[[timing.port]]
name = "nbr_e_out*"
modes = ["func"]
output_ns = [-0.05, 4.158]

[[timing.port]]
name = "cfg_req_out*"
modes = ["func"]
output_ns = [-0.05, 4.158]

[[timing.port]]
name = "cfg_rsp_out*"
modes = ["func"]
output_ns = [-0.05, 4.158]

[[timing.port]]
name = "cell_in*"
modes = ["shift"]
input_ns = [0.0, 24.0]

[[timing.port]]
name = "slot_in*"
modes = ["shift"]
input_ns = [0.0, 24.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 24.0]

[[timing.port]]
name = "tower_out*"
modes = ["shift"]
output_ns = [0.0, 24.0]

[[timing.port]]
name = "flags_out*"
modes = ["shift"]
output_ns = [0.0, 24.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 24.0]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "tile_id*"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "nbr_w_in*"
modes = ["shift"]
input_ns = [-0.05, 20.0]

[[timing.port]]
name = "nbr_e_in*"
modes = ["shift"]
input_ns = [-0.05, 20.0]

[[timing.port]]
name = "cfg_req_in*"
modes = ["shift"]
input_ns = [-0.05, 20.0]

[[timing.port]]
name = "cfg_rsp_in*"
modes = ["shift"]
input_ns = [-0.05, 20.0]

[[timing.port]]
name = "nbr_w_out*"
modes = ["shift"]
output_ns = [-0.05, 20.0]

[[timing.port]]
name = "nbr_e_out*"
modes = ["shift"]
output_ns = [-0.05, 20.0]

[[timing.port]]
name = "cfg_req_out*"
modes = ["shift"]
output_ns = [-0.05, 20.0]

[[timing.port]]
name = "cfg_rsp_out*"
modes = ["shift"]
output_ns = [-0.05, 20.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

# the committed views are the ones just built from the routed tile
[[rebuilt]]
committed = "views/djt_tile.lef"
built = "build/flow/tile_views/djt_tile.lef"

[[rebuilt]]
committed = "views/djt_tile_*.lib"
built = "build/flow/tile_views/djt_tile_*.lib"

# the tile's views for the top stay committed, written by flow/tile/views.tcl
# one corner a session
[[rebuilt]]
committed = "views/djt_tile.lef"
built = "build/flow/tile_views/djt_tile.lef"

[[rebuilt]]
committed = "views/djt_tile_*.lib"
built = "build/flow/tile_views/djt_tile_*.lib"
