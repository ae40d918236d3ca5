{
 "top": "ras_tile",
 "files": [
  "rtl/ras_clock_gate.sv",
  "rtl/ras_tile_step_input.sv",
  "rtl/ras_tile_coverage.sv",
  "rtl/ras_tile_accumulators.sv",
  "rtl/ras_tile_carry.sv",
  "rtl/ras_tile_finisher.sv",
  "rtl/ras_tile.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "ras_tb",
  "files": [
   "tb/models/ICGx1_ASAP7_75t_R.sv",
   "rtl/ras_sram_256x128.sv",
   "rtl/ras_sram_256x32.sv",
   "rtl/ras_packet_decoder.sv",
   "rtl/ras_decoder_widen.sv",
   "rtl/ras_decoder_halve.sv",
   "rtl/ras_contour_decoder.sv",
   "rtl/ras_curve_insert.sv",
   "rtl/ras_curve_settings.sv",
   "rtl/ras_fd_divider.sv",
   "rtl/ras_fd_axis.sv",
   "rtl/ras_fd_start.sv",
   "rtl/ras_fd_store.sv",
   "rtl/ras_fd_engine.sv",
   "rtl/ras_pool_free.sv",
   "rtl/ras_raster_sequencer.sv",
   "rtl/ras_curve_unit.sv",
   "rtl/ras_reorder.sv",
   "rtl/ras_status.sv",
   "rtl/ras_top.sv",
   "tb/models/fakeram_256x128.sv",
   "tb/models/fakeram7_256x32.sv",
   "tb/ras_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "instance": "dut.u_tile0",
  "plusargs": [
   "+test=workload",
   "+test=dr1",
   "+test=dr3",
   "+test=stalls",
   "+test=order",
   "+test=edges",
   "+test=reset",
   "+test=contract",
   "+test=frame",
   "+test=random",
   "+test=ahead",
   "+test=gains"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/rasmodel/raster.py",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "tools/flow.mk",
  "sdc": [
   "constraints/tile_func.sdc"
  ]
 },
 "goal": {
  "figure": "cell_area_um2",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}