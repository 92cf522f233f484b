{
  "top": "hist_top",
  "files": [
    "rtl/hist_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_2p_512x32.sv",
    "rtl/common/sram_1p_256x32.sv",
    "rtl/chan/photon_split.sv",
    "rtl/chan/hist_bank.sv",
    "rtl/chan/match_filter.sv",
    "rtl/chan/peak_finder.sv",
    "rtl/chan/point_out.sv",
    "rtl/chan/readout_arbiter.sv",
    "rtl/chan/hist_chan.sv",
    "rtl/top/tdc_lane.sv",
    "rtl/top/angle_tracker.sv",
    "rtl/top/grid_mapper.sv",
    "rtl/top/column_sequencer.sv",
    "rtl/top/point_merger.sv",
    "rtl/top/axil_regs.sv",
    "rtl/top/clock_reset.sv",
    "rtl/top/chan_fanout.sv",
    "rtl/top/hist_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.7,
      "target_ns": 8.7
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "hist_tb",
    "files": [
      "tb/hist_tb_pkg.sv",
      "tb/hist_tb.sv"
    ],
    "inc": [],
    "data": [],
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
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "hist_chan"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/hist_top/config.mk",
    "sdc": [
      "constraints/hist_top.sdc"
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
