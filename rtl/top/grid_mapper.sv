// ===========================================================================
// grid_mapper.sv : calibrated angle to grid position pipeline
// ===========================================================================

module grid_mapper
  import hist_pkg::*;
(
  input  logic               clk_datapath,
  input  logic               clk_table,
  input  logic               rst_n,
  input  logic [ANGLE_W-1:8] angle,

  // Table port control
  input  logic               lookup_enable,
  input  logic               window_cycle,
  input  logic               window_write,
  input  logic [7:0]         window_addr,
  input  logic [31:0]        window_data,
  input  logic [3:0]         window_strobe,

  // Table SRAM pins
  output logic               table_enable,
  output logic               table_write,
  output logic               table_read,
  output logic [7:0]         table_addr,
  output logic [31:0]        table_write_data,
  output logic [31:0]        table_write_mask,
  input  logic [31:0]        table_read_data,

  output logic [31:0]        entry,
  output logic [POS_W-1:0]   position
);

  localparam int SEGMENT_W = 8;
  localparam int OFFSET_W  = 12;
  localparam int SLOPE_W   = 14;
  localparam int PRODUCT_W = SLOPE_W + OFFSET_W;
  localparam int SCALE_W   = 10;

  // ---------------------------------------------------------------------------
  // Table port
  // ---------------------------------------------------------------------------

  // The window owns the port only while the sequencer is neither armed nor
  // running, so lookups and window cycles never meet.
  assign table_enable     = lookup_enable || window_cycle;
  assign table_write      = window_cycle && window_write;
  assign table_read       = !(window_cycle && window_write);
  assign table_addr       = window_cycle ? window_addr : angle[ANGLE_W-1 -: SEGMENT_W];
  assign table_write_data = window_data;
  assign table_write_mask = {{8{window_strobe[3]}}, {8{window_strobe[2]}},
                             {8{window_strobe[1]}}, {8{window_strobe[0]}}};

  // ---------------------------------------------------------------------------
  // Table read register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_table or negedge rst_n) begin
    if (!rst_n) begin
      entry <= '0;
    end else begin
      entry <= table_read_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Segment offset alignment
  // ---------------------------------------------------------------------------

  logic [OFFSET_W-1:0] offset_read;
  logic [OFFSET_W-1:0] offset_entry;

  always_ff @(posedge clk_datapath or negedge rst_n) begin
    if (!rst_n) begin
      offset_read  <= '0;
      offset_entry <= '0;
    end else begin
      offset_read  <= angle[ANGLE_W-SEGMENT_W-1 -: OFFSET_W];
      offset_entry <= offset_read;
    end
  end

  // ---------------------------------------------------------------------------
  // Slope multiply
  // ---------------------------------------------------------------------------

  /* verilator lint_off UNUSEDSIGNAL */
  logic [PRODUCT_W-1:0]         product_full;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [PRODUCT_W-SCALE_W-1:0] product;
  logic [POS_W-1:0]             base;

  assign product_full = entry[SLOPE_W-1:0] * offset_entry;

  always_ff @(posedge clk_datapath or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
      base    <= '0;
    end else begin
      product <= product_full[PRODUCT_W-1:SCALE_W];
      base    <= entry[31:SLOPE_W];
    end
  end

  // ---------------------------------------------------------------------------
  // Position sum and clamp
  // ---------------------------------------------------------------------------

  logic [POS_W:0] position_sum;

  assign position_sum = {1'b0, base} + {{(POS_W + 1 - (PRODUCT_W - SCALE_W)){1'b0}}, product};

  always_ff @(posedge clk_datapath or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else begin
      position <= position_sum[POS_W] ? '1 : position_sum[POS_W-1:0];
    end
  end

endmodule
