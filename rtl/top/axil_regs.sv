// ===========================================================================
// axil_regs.sv : AXI4-Lite slave, registers and calibration window
// ===========================================================================

module axil_regs
  import hist_pkg::*;
(
  input  logic                            clk,
  input  logic                            clk_axi,
  input  logic                            rst_n,
  input  logic                            axi_rst_n,
  input  logic                            axi_phase,
  input  logic                            core_in_reset,

  // AXI4-Lite slave
  input  logic                            s_axil_awvalid,
  output logic                            s_axil_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                     s_axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                            s_axil_wvalid,
  output logic                            s_axil_wready,
  input  logic [31:0]                     s_axil_wdata,
  input  logic [3:0]                      s_axil_wstrb,
  output logic                            s_axil_bvalid,
  input  logic                            s_axil_bready,
  output logic [1:0]                      s_axil_bresp,
  input  logic                            s_axil_arvalid,
  output logic                            s_axil_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                     s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                            s_axil_rvalid,
  input  logic                            s_axil_rready,
  output logic [31:0]                     s_axil_rdata,
  output logic [1:0]                      s_axil_rresp,

  // Configuration
  output logic                            map_enable,
  output logic [COLUMN_W-1:0]             field_columns,
  output logic [STRENGTH_W-1:0]           threshold,
  output logic [COEF_W*FILTER_TAPS-1:0]   coef,
  output logic [LANES-1:0][STAMP_W-1:0]   fire_offset,

  // Status
  input  logic                            frame_running,
  input  logic                            readout_busy,
  input  logic                            partitions_ready,
  input  logic                            sequencer_idle,
  input  logic                            mapping_active,
  input  logic                            wake_request,
  input  logic                            stream_stalled,

  // Counter events
  input  logic [LANES-1:0]                range_drop,
  input  logic                            column_dropped,
  input  logic [LANES-1:0]                busy_drop,
  input  logic [2:0]                      spacing_drops,
  input  logic                            frame_started,
  input  logic                            point_sent,

  // Calibration window
  output logic                            window_cycle,
  output logic                            window_write,
  output logic [7:0]                      window_addr,
  output logic [31:0]                     window_data,
  output logic [3:0]                      window_strobe,
  output logic                            window_gate,
  output logic                            window_busy,
  input  logic [31:0]                     window_read_data
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [9:0] REG_ID            = 10'h000;
  localparam logic [9:0] REG_CONTROL       = 10'h001;
  localparam logic [9:0] REG_STATUS        = 10'h002;
  localparam logic [9:0] REG_FIELD         = 10'h003;
  localparam logic [9:0] REG_THRESHOLD     = 10'h004;
  localparam logic [9:0] REG_COEF_LO       = 10'h005;
  localparam logic [9:0] REG_COEF_HI       = 10'h006;
  localparam logic [9:0] REG_FIRE_OFFSET   = 10'h008;
  localparam logic [9:0] REG_CAL_ADDR      = 10'h00C;
  localparam logic [9:0] REG_CAL_DATA      = 10'h00D;
  localparam logic [9:0] REG_RANGE_DROPS   = 10'h010;
  localparam logic [9:0] REG_COLUMN_DROPS  = 10'h014;
  localparam logic [9:0] REG_BUSY_DROPS    = 10'h015;
  localparam logic [9:0] REG_SPACING_DROPS = 10'h016;
  localparam logic [9:0] REG_FRAMES        = 10'h017;
  localparam logic [9:0] REG_POINTS        = 10'h018;

  localparam logic [31:0] ID_VALUE = 32'h4853_5431;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // ---------------------------------------------------------------------------
  // Window cancellation
  // ---------------------------------------------------------------------------

  logic window_cancel;

  assign window_cancel = core_in_reset || mapping_active;

  // ---------------------------------------------------------------------------
  // Window handshake
  // ---------------------------------------------------------------------------

  logic write_wait;
  logic read_wait;
  logic window_done;
  logic window_done_write;

  // ---------------------------------------------------------------------------
  // Write channel
  // ---------------------------------------------------------------------------

  logic [9:0]  write_index;
  logic        aw_held;
  logic        w_held;
  logic [31:0] write_value;
  logic [3:0]  write_strobe;
  logic        write_execute;
  logic        write_window;
  logic        register_write;
  logic        write_finish;
  logic        aw_held_next;
  logic        w_held_next;
  logic        control_refused;
  logic        control_commit;
  logic        control_value;
  logic [7:0]  cal_addr;
  logic        cal_increment;

  assign write_window   = write_index == REG_CAL_DATA;
  assign write_execute  = aw_held && w_held && !s_axil_bvalid && !write_wait
                          && !(write_index == REG_CAL_ADDR && read_wait);
  assign register_write = write_execute && !write_window;

  // MAP_ENABLE is held in the core reset, so a CONTROL write is refused then.
  assign control_refused = write_index == REG_CONTROL && core_in_reset;
  assign write_finish   = s_axil_bvalid && s_axil_bready;
  assign aw_held_next   = write_finish ? 1'b0 : aw_held || (s_axil_awvalid && s_axil_awready);
  assign w_held_next    = write_finish ? 1'b0 : w_held  || (s_axil_wvalid  && s_axil_wready);

  always_ff @(posedge clk_axi or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      aw_held        <= 1'b0;
      w_held         <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
      write_index    <= '0;
      write_value    <= '0;
      write_strobe   <= '0;
      s_axil_bvalid  <= 1'b0;
      s_axil_bresp   <= RESP_OKAY;
      write_wait     <= 1'b0;
      control_commit <= 1'b0;
      control_value  <= 1'b0;
    end else begin
      aw_held        <= aw_held_next;
      w_held         <= w_held_next;
      s_axil_awready <= !aw_held_next;
      s_axil_wready  <= !w_held_next;

      if (s_axil_awvalid && s_axil_awready) begin
        write_index <= s_axil_awaddr[11:2];
      end
      if (s_axil_wvalid && s_axil_wready) begin
        write_value  <= s_axil_wdata;
        write_strobe <= s_axil_wstrb;
      end

      if (write_execute) begin
        if (!write_window && !control_refused) begin
          s_axil_bvalid <= 1'b1;
          s_axil_bresp  <= RESP_OKAY;
        end else if (!write_window || window_cancel) begin
          s_axil_bvalid <= 1'b1;
          s_axil_bresp  <= RESP_SLVERR;
        end else begin
          write_wait <= 1'b1;
        end
      end else if (write_wait) begin
        if (window_done && window_done_write) begin
          write_wait    <= 1'b0;
          s_axil_bvalid <= 1'b1;
          s_axil_bresp  <= RESP_OKAY;
        end else if (window_cancel) begin
          write_wait    <= 1'b0;
          s_axil_bvalid <= 1'b1;
          s_axil_bresp  <= RESP_SLVERR;
        end
      end else if (write_finish) begin
        s_axil_bvalid <= 1'b0;
      end

      control_commit <= write_finish && write_index == REG_CONTROL && write_strobe[0]
                        && s_axil_bresp == RESP_OKAY;
      if (write_finish) begin
        control_value <= write_value[0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // AXI domain registers
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] merge_bytes(logic [31:0] old_value, logic [31:0] new_value,
                                             logic [3:0] strobe);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) begin
      merged[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    end
    return merged;
  endfunction

  logic [31:0]       field_word;
  logic [31:0]       threshold_word;
  logic [31:0]       coef_low;
  logic [31:0]       coef_high;
  logic [3:0][31:0]  offset_word;

  always_ff @(posedge clk_axi or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      field_word     <= 32'(CFG_COLUMNS_RESET);
      threshold_word <= 32'(CFG_THRESHOLD_RESET);
      coef_low       <= {4{CFG_COEF_RESET}};
      coef_high      <= {4{CFG_COEF_RESET}};
      offset_word    <= '0;
      cal_addr       <= '0;
    end else begin
      if (register_write) begin
        case (write_index)
          REG_FIELD:     field_word     <= merge_bytes(field_word, write_value, write_strobe) & 32'h0000_03FF;
          REG_THRESHOLD: threshold_word <= merge_bytes(threshold_word, write_value, write_strobe) & 32'h00FF_FFFF;
          REG_COEF_LO:   coef_low       <= merge_bytes(coef_low, write_value, write_strobe);
          REG_COEF_HI:   coef_high      <= merge_bytes(coef_high, write_value, write_strobe);
          default: begin
          end
        endcase
        for (int i = 0; i < LANES; i++) begin
          if (write_index == REG_FIRE_OFFSET + 10'(i)) begin
            offset_word[i] <= merge_bytes(offset_word[i], write_value, write_strobe) & 32'h0000_FFFF;
          end
        end
      end

      if (register_write && write_index == REG_CAL_ADDR) begin
        cal_addr <= write_strobe[0] ? write_value[7:0] : cal_addr;
      end else if (cal_increment) begin
        cal_addr <= cal_addr + 1'b1;
      end
    end
  end

  assign field_columns = field_word[COLUMN_W-1:0];
  assign threshold     = threshold_word[STRENGTH_W-1:0];

  assign coef = (COEF_W*FILTER_TAPS)'({coef_high, coef_low});

  for (genvar i = 0; i < LANES; i++) begin : g_offset
    assign fire_offset[i] = offset_word[i][STAMP_W-1:0];
  end

  assign cal_increment = (write_wait && window_done && window_done_write)
                         || (read_wait && window_done && !window_done_write);

  // ---------------------------------------------------------------------------
  // Core registers
  // ---------------------------------------------------------------------------

  // The AXI write is complete in the clk_axi cycle after the response; the
  // core takes it in the first half of that cycle, once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_enable <= 1'b0;
    end else if (control_commit && !axi_phase) begin
      map_enable <= control_value;
    end
  end

  logic [LANES-1:0] busy_drop_sample;
  logic [2:0]       busy_drop_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_drop_sample <= '0;
    end else begin
      busy_drop_sample <= busy_drop;
    end
  end

  assign busy_drop_count = 3'(busy_drop_sample[0]) + 3'(busy_drop_sample[1])
                         + 3'(busy_drop_sample[2]) + 3'(busy_drop_sample[3]);

  logic [LANES-1:0][31:0] range_drops;
  logic [31:0]            column_drops;
  logic [31:0]            busy_drops;
  logic [31:0]            spacing_drop_total;
  logic [31:0]            frames;
  logic [31:0]            points;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_drops        <= '0;
      column_drops       <= '0;
      busy_drops         <= '0;
      spacing_drop_total <= '0;
      frames             <= '0;
      points             <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        range_drops[i] <= range_drops[i] + 32'(range_drop[i]);
      end
      column_drops       <= column_drops + 32'(column_dropped);
      busy_drops         <= busy_drops + 32'(busy_drop_count);
      spacing_drop_total <= spacing_drop_total + 32'(spacing_drops);
      frames             <= frames + 32'(frame_started);
      points             <= points + 32'(point_sent);
    end
  end

  // ---------------------------------------------------------------------------
  // Window SRAM cycle
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    WINDOW_IDLE = 2'd0,
    WINDOW_OPEN = 2'd1,
    WINDOW_READ = 2'd2,
    WINDOW_DONE = 2'd3
  } window_state_t;

  window_state_t window_state;
  window_state_t window_state_next;
  logic          window_start;
  logic          served_wait;

  // The mapper reads the table only while armed or running, so the window
  // takes the port in idle and while flushing. A waiting write goes ahead of
  // a waiting read.
  assign window_start = (write_wait || read_wait) && !mapping_active && !wake_request;
  assign served_wait  = window_done_write ? write_wait : read_wait;

  always_comb begin
    window_state_next = window_state;
    case (window_state)
      WINDOW_IDLE: begin
        if (window_start) begin
          window_state_next = WINDOW_OPEN;
        end
      end
      WINDOW_OPEN: begin
        window_state_next = WINDOW_READ;
      end
      WINDOW_READ: begin
        window_state_next = WINDOW_DONE;
      end
      WINDOW_DONE: begin
        if (!served_wait) begin
          window_state_next = WINDOW_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_state      <= WINDOW_IDLE;
      window_gate       <= 1'b0;
      window_done_write <= 1'b0;
    end else begin
      window_state <= window_state_next;
      window_gate  <= window_state_next == WINDOW_OPEN || window_state_next == WINDOW_READ;
      if (window_start && window_state == WINDOW_IDLE) begin
        window_done_write <= write_wait;
      end
    end
  end

  assign window_cycle  = window_state == WINDOW_OPEN;
  assign window_write  = window_done_write;
  assign window_addr   = cal_addr;
  assign window_data   = write_value;
  assign window_strobe = write_strobe;
  assign window_done   = window_state == WINDOW_DONE;
  assign window_busy   = window_state != WINDOW_IDLE;

  // ---------------------------------------------------------------------------
  // Read channel
  // ---------------------------------------------------------------------------

  logic [9:0]  read_index;
  logic        ar_held;
  logic        ar_held_next;
  logic        read_execute;
  logic        read_finish;
  logic [31:0] read_value;
  logic [31:0] status_word;

  assign read_execute = ar_held && !s_axil_rvalid && !read_wait;
  assign read_finish  = s_axil_rvalid && s_axil_rready;
  assign ar_held_next = read_finish ? 1'b0 : ar_held || (s_axil_arvalid && s_axil_arready);

  assign status_word = {25'd0, stream_stalled, write_wait || read_wait, sequencer_idle,
                        core_in_reset, partitions_ready, readout_busy, frame_running};

  always_comb begin
    read_value = '0;
    case (read_index)
      REG_ID:            read_value = ID_VALUE;
      REG_CONTROL:       read_value = {31'd0, map_enable};
      REG_STATUS:        read_value = status_word;
      REG_FIELD:         read_value = field_word;
      REG_THRESHOLD:     read_value = threshold_word;
      REG_COEF_LO:       read_value = coef_low;
      REG_COEF_HI:       read_value = coef_high;
      REG_CAL_ADDR:      read_value = {24'd0, cal_addr};
      REG_COLUMN_DROPS:  read_value = column_drops;
      REG_BUSY_DROPS:    read_value = busy_drops;
      REG_SPACING_DROPS: read_value = spacing_drop_total;
      REG_FRAMES:        read_value = frames;
      REG_POINTS:        read_value = points;
      default: begin
      end
    endcase
    for (int i = 0; i < LANES; i++) begin
      if (read_index == REG_FIRE_OFFSET + 10'(i)) begin
        read_value = offset_word[i];
      end
      if (read_index == REG_RANGE_DROPS + 10'(i)) begin
        read_value = range_drops[i];
      end
    end
  end

  always_ff @(posedge clk_axi or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      ar_held        <= 1'b0;
      s_axil_arready <= 1'b0;
      read_index     <= '0;
      s_axil_rvalid  <= 1'b0;
      s_axil_rresp   <= RESP_OKAY;
      s_axil_rdata   <= '0;
      read_wait      <= 1'b0;
    end else begin
      ar_held        <= ar_held_next;
      s_axil_arready <= !ar_held_next;

      if (s_axil_arvalid && s_axil_arready) begin
        read_index <= s_axil_araddr[11:2];
      end

      if (read_execute) begin
        if (read_index != REG_CAL_DATA) begin
          s_axil_rvalid <= 1'b1;
          s_axil_rresp  <= RESP_OKAY;
          s_axil_rdata  <= read_value;
        end else if (window_cancel) begin
          s_axil_rvalid <= 1'b1;
          s_axil_rresp  <= RESP_SLVERR;
          s_axil_rdata  <= '0;
        end else begin
          read_wait <= 1'b1;
        end
      end else if (read_wait) begin
        if (window_done && !window_done_write) begin
          read_wait     <= 1'b0;
          s_axil_rvalid <= 1'b1;
          s_axil_rresp  <= RESP_OKAY;
          s_axil_rdata  <= window_read_data;
        end else if (window_cancel) begin
          read_wait     <= 1'b0;
          s_axil_rvalid <= 1'b1;
          s_axil_rresp  <= RESP_SLVERR;
          s_axil_rdata  <= '0;
        end
      end else if (read_finish) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

endmodule
