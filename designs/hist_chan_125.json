{
  "top": "hist_chan",
  "files": [
    "build/grade125/src/rtl/hist_pkg.sv",
    "build/grade125/src/rtl/common/sram_2p_512x32.sv",
    "build/grade125/src/rtl/chan/photon_split.sv",
    "build/grade125/src/rtl/chan/hist_bank.sv",
    "build/grade125/src/rtl/chan/match_filter.sv",
    "build/grade125/src/rtl/chan/peak_finder.sv",
    "build/grade125/src/rtl/chan/point_out.sv",
    "build/grade125/src/rtl/chan/readout_arbiter.sv",
    "build/grade125/src/rtl/chan/hist_chan.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "hist_tb",
    "files": [
      "build/grade125/src/rtl/common/clock_gate.sv",
      "build/grade125/src/rtl/common/reset_sync.sv",
      "build/grade125/src/rtl/common/sram_1p_256x32.sv",
      "build/grade125/src/rtl/top/tdc_lane.sv",
      "build/grade125/src/rtl/top/angle_tracker.sv",
      "build/grade125/src/rtl/top/grid_mapper.sv",
      "build/grade125/src/rtl/top/column_sequencer.sv",
      "build/grade125/src/rtl/top/point_merger.sv",
      "build/grade125/src/rtl/top/late_select.sv",
      "build/grade125/src/rtl/top/axil_regs.sv",
      "build/grade125/src/rtl/top/clock_reset.sv",
      "build/grade125/src/rtl/top/chan_fanout.sv",
      "build/grade125/src/rtl/top/hist_top.sv",
      "build/grade125/src/tb/hist_tb_pkg.sv",
      "build/grade125/src/tb/hist_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_chan0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=collide",
      "+test=sweep",
      "+test=edges",
      "+test=remap",
      "+test=backpressure",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=calib",
      "+test=stall",
      "+test=window_flush,flyback_wide,disable_cross,axi_reset_start,control_reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/hist_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/hist_chan_125/config.mk",
    "sdc": [
      "constraints/hist_chan_125.sdc"
    ]
  },
  "goal": {
    "figure": "bench_photons_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
