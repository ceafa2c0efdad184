include = "signoff/edinara_djt.limits.toml"
design = "design.json"
patience = 4

# The plan's axi_clk comes from the chip's divider of clk, with a common edge
# at time zero; the constraints time the two together.
related_clocks = [["clk", "axi_clk"]]

# power of the sustained workload in func, at the typical corner for
# sign-off; make power-slow runs the slow one
[vars]
power_corner = "typ_1p20V_25C"

[power]
workload = "test=workload"
mode = "func"
corner = "$power_corner"

[files]
synth = "build/flow/top/results/ihp-sg13g2/edinara_djt/base/1_2_yosys.v"
odb = "build/flow/top/results/ihp-sg13g2/edinara_djt/base/6_final.odb"
gds = "build/flow/top/results/ihp-sg13g2/edinara_djt/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/top/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "djt_tile"
lef = "build/flow/tile_views/djt_tile.lef"
gds = "build/flow/tile/results/ihp-sg13g2/djt_tile/base/6_final.gds"
lib = { slow = "build/flow/tile_views/djt_tile_slow.lib", fast = "build/flow/tile_views/djt_tile_fast.lib", typical = "build/flow/tile_views/djt_tile_typ.lib" }

# shift mode keeps the functional port budgets in ns; the chip's test
# clock is slower, so these are no easier than in func
[[timing.port]]
name = "cell_*"
modes = ["shift"]
input_ns = [0.0, 3.7]

[[timing.port]]
name = "trig_*"
modes = ["shift"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "ro_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "l1a"
modes = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]

# scan chains stitched after placement
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each reset enters its own two-flop synchronizer (djt_reset_sync), which asserts and releases the internal reset at clock edges"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, so the low bit of each response is always 0"

# scan ports, as flow/top/ports.sdc constrains them; chain 15 is timed
# against axi_clk with the AXI budget
[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_ns = [0.0, 3.3]

[[inserted]]
hold = { scan_en = 0, "u_tile*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains through the top flops and the tiles' segments are stitched after global placement; the synthesized netlist ties the tiles' scan inputs low, which the tiles read only while scan_en is high"

# the project's own checks, each shown failing on a planted fault
[[fault]]
patch = "tests/faults/xcheck_unknown_slot.patch"
command = "tests/xcheck/run.sh"
says = "XCHECK FAIL"

[[fault]]
patch = "tests/faults/tile_bank_alternates.patch"
command = "tests/tile_units/run.sh"
says = "TILE ERROR"

[[fault]]
patch = "tests/faults/lane_input_no_reset.patch"
command = "tests/tile_units/run.sh"
says = "TILE ERROR"

[[fault]]
patch = "tests/faults/floorplan_sram_orientation.patch"
build = "make tile-place && make tile-views VIEW_STAGE=3_place && make top-floorplan"
command = "tests/floorplan/check.sh top build/flow/top/results/ihp-sg13g2/edinara_djt/base/2_floorplan.odb"
says = "FAIL sram_orientation"

[[fault]]
name = "topmetal2_close_straps"
build = "openroad -exit -no_init tests/faults/topmetal2_close_straps.tcl"
command = "tests/layout/topmetal2_spacing.sh build/flow/top/results/ihp-sg13g2/edinara_djt/base/6_final.odb"
says = "TM2 FAIL"

[[fault]]
name = "hold_cells_inflated"
build = "openroad -exit -no_init tests/faults/hold_cells_inflated.tcl"
command = "tests/layout/hold_buffers.sh build/flow/tile/results/ihp-sg13g2/djt_tile/base/6_final.odb"
says = "HOLD FAIL"

[[fault]]
name = "scan_chain_cut"
build = "tests/faults/scan_chain_cut.sh"
command = "tests/scan/run.sh tile build/flow/tile/results/ihp-sg13g2/djt_tile/base/6_final.v"
says = "SCAN FAIL"

[[fault]]
name = "tile_diodes_removed"
build = "tests/faults/tile_diodes_removed.sh"
command = "tests/layout/antenna_inputs.sh build/flow/tile/results/ihp-sg13g2/djt_tile/base/6_final.gds build/flow/tile_views/djt_tile.lef djt_tile"
says = "ANTENNA FAIL"
needs = ["build/flow/tile/results/ihp-sg13g2/djt_tile/base/6_final.gds"]

[[fault]]
name = "launch_reset_async"
build = "openroad -exit -no_init tests/faults/launch_reset_async.tcl"
command = "tests/netlist/launch_resets.sh build/flow/top/results/ihp-sg13g2/edinara_djt/base/6_final.odb"
says = "RESETS FAIL"
