{
 "top": "edinara_djt",
 "files": [
  "rtl/common/djt_reset_sync.sv",
  "rtl/common/djt_sync_bit.sv",
  "rtl/common/djt_clock_gate.sv",
  "rtl/common/djt_sram_512x64.sv",
  "rtl/tile/djt_lane.sv",
  "rtl/tile/djt_region_array.sv",
  "rtl/tile/djt_region_unit.sv",
  "rtl/tile/djt_slot_pipeline.sv",
  "rtl/tile/djt_tile.sv",
  "rtl/tile/djt_tile_config.sv",
  "rtl/tile/djt_tower_store.sv",
  "rtl/tile/djt_tower_sum.sv",
  "rtl/top/djt_accept_queue.sv",
  "rtl/top/djt_axi_slave.sv",
  "rtl/top/djt_buffer_control.sv",
  "rtl/top/djt_cfg_bridge.sv",
  "rtl/top/djt_feeder.sv",
  "rtl/top/djt_read_register.sv",
  "rtl/top/djt_readout.sv",
  "rtl/top/djt_record_builder.sv",
  "rtl/top/djt_sector_tree.sv",
  "rtl/top/edinara_djt.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.316,
   "target_ns": 8.316
  },
  {
   "port": "axi_clk",
   "period_ns": 16.632,
   "target_ns": 16.632
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "axi_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "djt_tb",
  "files": [
   "tb/djt_model_pkg.sv",
   "tb/djt_bench_pkg.sv",
   "tb/djt_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=config",
   "+test=edges",
   "+test=readout",
   "+test=reset +verilator+rand+reset+2 +verilator+seed+5",
   "+test=frame",
   "+test=testmode",
   "+test=random +seed=2",
   "+test=random +seed=3",
   "+test=config +seed=4",
   "+test=reset +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
   "+test=readout +seed=7"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "tb/djt_model_pkg.sv",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "djt_tile"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/top/config.mk",
  "sdc": [
   "flow/top/func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
