// ===========================================================================
// hist_top.sv : angle-binned point histogrammer top level
// ===========================================================================

module hist_top
  import hist_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       rst_axi_n,

  // TDC lanes
  input  logic [LANES-1:0]           tdc_valid,
  output logic [LANES-1:0]           tdc_ready,
  input  logic [LANES*STAMP_W-1:0]   tdc_stamp,

  // Encoder
  input  logic                       enc_valid,
  input  logic [ENC_W-1:0]           enc_angle,

  // Point stream
  output logic                       m_axis_tvalid,
  input  logic                       m_axis_tready,
  output logic [RECORD_W-1:0]        m_axis_tdata,
  output logic                       m_axis_tlast,

  // AXI4-Lite
  input  logic                       s_axil_awvalid,
  output logic                       s_axil_awready,
  input  logic [11:0]                s_axil_awaddr,
  input  logic                       s_axil_wvalid,
  output logic                       s_axil_wready,
  input  logic [31:0]                s_axil_wdata,
  input  logic [3:0]                 s_axil_wstrb,
  output logic                       s_axil_bvalid,
  input  logic                       s_axil_bready,
  output logic [1:0]                 s_axil_bresp,
  input  logic                       s_axil_arvalid,
  output logic                       s_axil_arready,
  input  logic [11:0]                s_axil_araddr,
  output logic                       s_axil_rvalid,
  input  logic                       s_axil_rready,
  output logic [31:0]                s_axil_rdata,
  output logic [1:0]                 s_axil_rresp,
  output logic                       s_axil_phase,

  // Test
  input  logic                       scan_en,
  input  logic                       test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]                 scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]                 scan_out
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  logic                           core_rst_n;
  logic                           axi_rst_n;
  logic                           core_in_reset;
  logic                           axi_in_reset;
  logic [LANES-1:0]               clk_chan;
  logic                           clk_datapath;
  logic                           clk_table;
  logic                           clk_axi;
  logic                           axi_phase;

  // The fraction below the table offset stays inside the tracker.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ANGLE_W-1:0]             angle;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                           reverse;
  logic [POS_W-1:0]               position;
  logic [31:0]                    table_entry;

  logic                           table_enable;
  logic                           table_write;
  logic                           table_read;
  logic [7:0]                     table_addr;
  logic [31:0]                    table_write_data;
  logic [31:0]                    table_write_mask;
  logic [31:0]                    table_read_data;

  logic                           map_enable;
  logic [COLUMN_W-1:0]            field_columns;
  logic [STRENGTH_W-1:0]          threshold;
  logic [COEF_W*FILTER_TAPS-1:0]  coef;
  logic [LANES-1:0][STAMP_W-1:0]  fire_offset;

  logic                           window_cycle;
  logic                           window_write;
  logic [7:0]                     window_addr;
  logic [31:0]                    window_data;
  logic [3:0]                     window_strobe;
  logic                           window_gate;
  logic                           window_busy;

  logic [LANES-1:0]               lane_valid;
  logic [LANES-1:0][BIN_W-1:0]    lane_bin;
  logic [LANES-1:0]               range_drop;

  logic                           ready_next;
  logic [LANES-1:0]               tag_valid;
  logic [WEIGHT_W-1:0]            tag_weight;
  logic                           tag_parity;
  logic                           tag_lower_en;
  logic                           tag_upper_en;
  logic                           close;
  logic [COLUMN_W-1:0]            close_index;
  logic                           shadow_load;
  logic                           frame_started;
  logic [2:0]                     spacing_drops;
  logic                           gate_enable;
  logic                           lookup_enable;
  logic                           wake_request;
  logic                           frame_running;
  logic                           mapping_active;
  logic                           sequencer_idle;
  logic                           readout_busy;
  logic                           partitions_ready;

  logic [LANES-1:0]               ph_valid;
  logic [LANES-1:0][BIN_W-1:0]    ph_bin;
  logic [LANES-1:0][WEIGHT_W-1:0] ph_weight;
  logic [LANES-1:0]               ph_parity;
  logic [LANES-1:0]               ph_lower_en;
  logic [LANES-1:0]               ph_upper_en;
  logic [LANES-1:0]               col_close;
  logic [LANES-1:0][COLUMN_W-1:0] col_index;
  logic [LANES-1:0][STRENGTH_W-1:0]         cfg_threshold;
  logic [LANES-1:0][COEF_W*FILTER_TAPS-1:0] cfg_coef;

  logic [LANES-1:0]               pt_valid;
  logic [LANES-1:0]               pt_ready;
  logic [LANES-1:0][RECORD_W-1:0] pt_data;
  logic [LANES-1:0][1:0]          pt_count;
  logic [LANES-1:0]               pt_last;
  logic [LANES-1:0]               st_ready;
  logic [LANES-1:0]               st_busy;
  logic [LANES-1:0]               st_drop;

  logic                           fifo_write;
  logic [WORD_ADDR_W-1:0]         fifo_write_addr;
  logic [31:0]                    fifo_write_data;
  logic                           fifo_read;
  logic [WORD_ADDR_W-1:0]         fifo_read_addr;
  logic [31:0]                    fifo_read_data;
  logic                           point_sent;
  logic                           column_dropped;
  logic                           merger_busy;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  clock_reset u_clock_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_axi_n       (rst_axi_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .chan_enable     (gate_enable),
    .datapath_enable (gate_enable),
    .table_enable    (lookup_enable || window_gate),
    .clk_chan        (clk_chan),
    .clk_datapath    (clk_datapath),
    .clk_table       (clk_table),
    .clk_axi         (clk_axi),
    .axi_phase       (axi_phase),
    .core_rst_n      (core_rst_n),
    .axi_rst_n       (axi_rst_n),
    .core_in_reset   (core_in_reset),
    .axi_in_reset    (axi_in_reset)
  );

  assign s_axil_phase = axi_phase;

  // ---------------------------------------------------------------------------
  // Angle and grid position
  // ---------------------------------------------------------------------------

  angle_tracker u_tracker (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .enc_valid (enc_valid),
    .enc_angle (enc_angle),
    .angle     (angle),
    .reverse   (reverse)
  );

  grid_mapper u_mapper (
    .clk_datapath     (clk_datapath),
    .clk_table        (clk_table),
    .rst_n            (core_rst_n),
    .angle            (angle[ANGLE_W-1:8]),
    .lookup_enable    (lookup_enable),
    .window_cycle     (window_cycle),
    .window_write     (window_write),
    .window_addr      (window_addr),
    .window_data      (window_data),
    .window_strobe    (window_strobe),
    .table_enable     (table_enable),
    .table_write      (table_write),
    .table_read       (table_read),
    .table_addr       (table_addr),
    .table_write_data (table_write_data),
    .table_write_mask (table_write_mask),
    .table_read_data  (table_read_data),
    .entry            (table_entry),
    .position         (position)
  );

  sram_1p_256x32 u_cal_table (
    .clk        (clk_table),
    .test_mode  (test_mode),
    .enable     (table_enable),
    .write      (table_write),
    .read       (table_read),
    .addr       (table_addr),
    .write_data (table_write_data),
    .write_mask (table_write_mask),
    .read_data  (table_read_data)
  );

  // ---------------------------------------------------------------------------
  // TDC lanes
  // ---------------------------------------------------------------------------

  tdc_lane u_lane0 (
    .clk          (clk_datapath),
    .rst_n        (core_rst_n),
    .tdc_valid    (tdc_valid[0]),
    .tdc_stamp    (tdc_stamp[15:0]),
    .tdc_ready    (tdc_ready[0]),
    .ready_next   (ready_next),
    .offset_load  (shadow_load),
    .offset_value (fire_offset[0]),
    .photon_valid (lane_valid[0]),
    .photon_bin   (lane_bin[0]),
    .range_drop   (range_drop[0])
  );

  tdc_lane u_lane1 (
    .clk          (clk_datapath),
    .rst_n        (core_rst_n),
    .tdc_valid    (tdc_valid[1]),
    .tdc_stamp    (tdc_stamp[31:16]),
    .tdc_ready    (tdc_ready[1]),
    .ready_next   (ready_next),
    .offset_load  (shadow_load),
    .offset_value (fire_offset[1]),
    .photon_valid (lane_valid[1]),
    .photon_bin   (lane_bin[1]),
    .range_drop   (range_drop[1])
  );

  tdc_lane u_lane2 (
    .clk          (clk_datapath),
    .rst_n        (core_rst_n),
    .tdc_valid    (tdc_valid[2]),
    .tdc_stamp    (tdc_stamp[47:32]),
    .tdc_ready    (tdc_ready[2]),
    .ready_next   (ready_next),
    .offset_load  (shadow_load),
    .offset_value (fire_offset[2]),
    .photon_valid (lane_valid[2]),
    .photon_bin   (lane_bin[2]),
    .range_drop   (range_drop[2])
  );

  tdc_lane u_lane3 (
    .clk          (clk_datapath),
    .rst_n        (core_rst_n),
    .tdc_valid    (tdc_valid[3]),
    .tdc_stamp    (tdc_stamp[63:48]),
    .tdc_ready    (tdc_ready[3]),
    .ready_next   (ready_next),
    .offset_load  (shadow_load),
    .offset_value (fire_offset[3]),
    .photon_valid (lane_valid[3]),
    .photon_bin   (lane_bin[3]),
    .range_drop   (range_drop[3])
  );

  // ---------------------------------------------------------------------------
  // Column sequencer
  // ---------------------------------------------------------------------------

  column_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .map_enable       (map_enable),
    .reverse          (reverse),
    .position         (position),
    .lane_valid       (lane_valid),
    .field_columns    (field_columns),
    .axi_in_reset     (axi_in_reset),
    .st_ready         (st_ready),
    .st_busy          (st_busy),
    .merger_busy      (merger_busy),
    .window_busy      (window_busy),
    .ready_next       (ready_next),
    .tag_valid        (tag_valid),
    .tag_weight       (tag_weight),
    .tag_parity       (tag_parity),
    .tag_lower_en     (tag_lower_en),
    .tag_upper_en     (tag_upper_en),
    .close            (close),
    .close_index      (close_index),
    .shadow_load      (shadow_load),
    .frame_started    (frame_started),
    .spacing_drops    (spacing_drops),
    .gate_enable      (gate_enable),
    .lookup_enable    (lookup_enable),
    .wake_request     (wake_request),
    .frame_running    (frame_running),
    .mapping_active   (mapping_active),
    .sequencer_idle   (sequencer_idle),
    .readout_busy     (readout_busy),
    .partitions_ready (partitions_ready)
  );

  // ---------------------------------------------------------------------------
  // Partitions
  // ---------------------------------------------------------------------------

  chan_fanout u_fanout0 (
    .clk           (clk_datapath),
    .rst_n         (core_rst_n),
    .tag_valid     (tag_valid[0]),
    .photon_bin    (lane_bin[0]),
    .tag_weight    (tag_weight),
    .tag_parity    (tag_parity),
    .tag_lower_en  (tag_lower_en),
    .tag_upper_en  (tag_upper_en),
    .close         (close),
    .close_index   (close_index),
    .shadow_load   (shadow_load),
    .threshold     (threshold),
    .coef          (coef),
    .ph_valid      (ph_valid[0]),
    .ph_bin        (ph_bin[0]),
    .ph_weight     (ph_weight[0]),
    .ph_parity     (ph_parity[0]),
    .ph_lower_en   (ph_lower_en[0]),
    .ph_upper_en   (ph_upper_en[0]),
    .col_close     (col_close[0]),
    .col_index     (col_index[0]),
    .cfg_threshold (cfg_threshold[0]),
    .cfg_coef      (cfg_coef[0])
  );

  chan_fanout u_fanout1 (
    .clk           (clk_datapath),
    .rst_n         (core_rst_n),
    .tag_valid     (tag_valid[1]),
    .photon_bin    (lane_bin[1]),
    .tag_weight    (tag_weight),
    .tag_parity    (tag_parity),
    .tag_lower_en  (tag_lower_en),
    .tag_upper_en  (tag_upper_en),
    .close         (close),
    .close_index   (close_index),
    .shadow_load   (shadow_load),
    .threshold     (threshold),
    .coef          (coef),
    .ph_valid      (ph_valid[1]),
    .ph_bin        (ph_bin[1]),
    .ph_weight     (ph_weight[1]),
    .ph_parity     (ph_parity[1]),
    .ph_lower_en   (ph_lower_en[1]),
    .ph_upper_en   (ph_upper_en[1]),
    .col_close     (col_close[1]),
    .col_index     (col_index[1]),
    .cfg_threshold (cfg_threshold[1]),
    .cfg_coef      (cfg_coef[1])
  );

  chan_fanout u_fanout2 (
    .clk           (clk_datapath),
    .rst_n         (core_rst_n),
    .tag_valid     (tag_valid[2]),
    .photon_bin    (lane_bin[2]),
    .tag_weight    (tag_weight),
    .tag_parity    (tag_parity),
    .tag_lower_en  (tag_lower_en),
    .tag_upper_en  (tag_upper_en),
    .close         (close),
    .close_index   (close_index),
    .shadow_load   (shadow_load),
    .threshold     (threshold),
    .coef          (coef),
    .ph_valid      (ph_valid[2]),
    .ph_bin        (ph_bin[2]),
    .ph_weight     (ph_weight[2]),
    .ph_parity     (ph_parity[2]),
    .ph_lower_en   (ph_lower_en[2]),
    .ph_upper_en   (ph_upper_en[2]),
    .col_close     (col_close[2]),
    .col_index     (col_index[2]),
    .cfg_threshold (cfg_threshold[2]),
    .cfg_coef      (cfg_coef[2])
  );

  chan_fanout u_fanout3 (
    .clk           (clk_datapath),
    .rst_n         (core_rst_n),
    .tag_valid     (tag_valid[3]),
    .photon_bin    (lane_bin[3]),
    .tag_weight    (tag_weight),
    .tag_parity    (tag_parity),
    .tag_lower_en  (tag_lower_en),
    .tag_upper_en  (tag_upper_en),
    .close         (close),
    .close_index   (close_index),
    .shadow_load   (shadow_load),
    .threshold     (threshold),
    .coef          (coef),
    .ph_valid      (ph_valid[3]),
    .ph_bin        (ph_bin[3]),
    .ph_weight     (ph_weight[3]),
    .ph_parity     (ph_parity[3]),
    .ph_lower_en   (ph_lower_en[3]),
    .ph_upper_en   (ph_upper_en[3]),
    .col_close     (col_close[3]),
    .col_index     (col_index[3]),
    .cfg_threshold (cfg_threshold[3]),
    .cfg_coef      (cfg_coef[3])
  );

  hist_chan u_chan0 (
    .clk           (clk_chan[0]),
    .rst_n         (core_rst_n),
    .ph_valid      (ph_valid[0]),
    .ph_bin        (ph_bin[0]),
    .ph_weight     (ph_weight[0]),
    .ph_parity     (ph_parity[0]),
    .ph_lower_en   (ph_lower_en[0]),
    .ph_upper_en   (ph_upper_en[0]),
    .col_close     (col_close[0]),
    .col_index     (col_index[0]),
    .cfg_threshold (cfg_threshold[0]),
    .cfg_coef      (cfg_coef[0]),
    .pt_valid      (pt_valid[0]),
    .pt_ready      (pt_ready[0]),
    .pt_data       (pt_data[0]),
    .pt_count      (pt_count[0]),
    .pt_last       (pt_last[0]),
    .st_ready      (st_ready[0]),
    .st_busy       (st_busy[0]),
    .st_drop       (st_drop[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0])
  );

  hist_chan u_chan1 (
    .clk           (clk_chan[1]),
    .rst_n         (core_rst_n),
    .ph_valid      (ph_valid[1]),
    .ph_bin        (ph_bin[1]),
    .ph_weight     (ph_weight[1]),
    .ph_parity     (ph_parity[1]),
    .ph_lower_en   (ph_lower_en[1]),
    .ph_upper_en   (ph_upper_en[1]),
    .col_close     (col_close[1]),
    .col_index     (col_index[1]),
    .cfg_threshold (cfg_threshold[1]),
    .cfg_coef      (cfg_coef[1]),
    .pt_valid      (pt_valid[1]),
    .pt_ready      (pt_ready[1]),
    .pt_data       (pt_data[1]),
    .pt_count      (pt_count[1]),
    .pt_last       (pt_last[1]),
    .st_ready      (st_ready[1]),
    .st_busy       (st_busy[1]),
    .st_drop       (st_drop[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2])
  );

  hist_chan u_chan2 (
    .clk           (clk_chan[2]),
    .rst_n         (core_rst_n),
    .ph_valid      (ph_valid[2]),
    .ph_bin        (ph_bin[2]),
    .ph_weight     (ph_weight[2]),
    .ph_parity     (ph_parity[2]),
    .ph_lower_en   (ph_lower_en[2]),
    .ph_upper_en   (ph_upper_en[2]),
    .col_close     (col_close[2]),
    .col_index     (col_index[2]),
    .cfg_threshold (cfg_threshold[2]),
    .cfg_coef      (cfg_coef[2]),
    .pt_valid      (pt_valid[2]),
    .pt_ready      (pt_ready[2]),
    .pt_data       (pt_data[2]),
    .pt_count      (pt_count[2]),
    .pt_last       (pt_last[2]),
    .st_ready      (st_ready[2]),
    .st_busy       (st_busy[2]),
    .st_drop       (st_drop[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4])
  );

  hist_chan u_chan3 (
    .clk           (clk_chan[3]),
    .rst_n         (core_rst_n),
    .ph_valid      (ph_valid[3]),
    .ph_bin        (ph_bin[3]),
    .ph_weight     (ph_weight[3]),
    .ph_parity     (ph_parity[3]),
    .ph_lower_en   (ph_lower_en[3]),
    .ph_upper_en   (ph_upper_en[3]),
    .col_close     (col_close[3]),
    .col_index     (col_index[3]),
    .cfg_threshold (cfg_threshold[3]),
    .cfg_coef      (cfg_coef[3]),
    .pt_valid      (pt_valid[3]),
    .pt_ready      (pt_ready[3]),
    .pt_data       (pt_data[3]),
    .pt_count      (pt_count[3]),
    .pt_last       (pt_last[3]),
    .st_ready      (st_ready[3]),
    .st_busy       (st_busy[3]),
    .st_drop       (st_drop[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6])
  );

  // Chains 8 and 9 run through the top's own flops and are stitched in
  // synthesis.
  assign scan_out[9:8] = 2'b00;

  // ---------------------------------------------------------------------------
  // Point merger and FIFO
  // ---------------------------------------------------------------------------

  point_merger u_merger (
    .clk             (clk_datapath),
    .rst_n           (core_rst_n),
    .pt_valid        (pt_valid),
    .pt_ready        (pt_ready),
    .pt_data         (pt_data),
    .pt_count        (pt_count),
    .pt_last         (pt_last),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tlast    (m_axis_tlast),
    .fifo_write      (fifo_write),
    .fifo_write_addr (fifo_write_addr),
    .fifo_write_data (fifo_write_data),
    .fifo_read       (fifo_read),
    .fifo_read_addr  (fifo_read_addr),
    .fifo_read_data  (fifo_read_data),
    .point_sent      (point_sent),
    .column_dropped  (column_dropped),
    .busy            (merger_busy)
  );

  sram_2p_512x32 u_point_fifo (
    .clk        (clk_datapath),
    .test_mode  (test_mode),
    .write_en   (fifo_write),
    .write_addr (fifo_write_addr),
    .write_data (fifo_write_data),
    .read_en    (fifo_read),
    .read_addr  (fifo_read_addr),
    .read_data  (fifo_read_data)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  // Record held back by the receiver
  logic stream_stalled;

  assign stream_stalled = m_axis_tvalid && !m_axis_tready;

  axil_regs u_regs (
    .clk              (clk),
    .clk_axi          (clk_axi),
    .rst_n            (core_rst_n),
    .axi_rst_n        (axi_rst_n),
    .axi_phase        (axi_phase),
    .core_in_reset    (core_in_reset),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .map_enable       (map_enable),
    .field_columns    (field_columns),
    .threshold        (threshold),
    .coef             (coef),
    .fire_offset      (fire_offset),
    .frame_running    (frame_running),
    .readout_busy     (readout_busy),
    .partitions_ready (partitions_ready),
    .sequencer_idle   (sequencer_idle),
    .mapping_active   (mapping_active),
    .wake_request     (wake_request),
    .stream_stalled   (stream_stalled),
    .range_drop       (range_drop),
    .column_dropped   (column_dropped),
    .busy_drop        (st_drop),
    .spacing_drops    (spacing_drops),
    .frame_started    (frame_started),
    .point_sent       (point_sent),
    .window_cycle     (window_cycle),
    .window_write     (window_write),
    .window_addr      (window_addr),
    .window_data      (window_data),
    .window_strobe    (window_strobe),
    .window_gate      (window_gate),
    .window_busy      (window_busy),
    .window_read_data (table_entry)
  );

endmodule
