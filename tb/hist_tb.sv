// ===========================================================================
// hist_tb.sv : self-checking testbench of the histogrammer top
// ===========================================================================

module hist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import hist_pkg::CLOSE_SPACING;
  import hist_pkg::READY_LAG;
  import hist_pkg::REC_LAST_BIT;
  import hist_tb_pkg::*;

  // =========================================================================
  // Ports and design
  // =========================================================================
  logic        clk            = 1'b0;
  logic        rst_n          = 1'b1;
  logic        rst_axi_n      = 1'b1;
  logic [3:0]  tdc_valid      = '0;
  logic [3:0]  tdc_ready;
  logic [63:0] tdc_stamp      = '0;
  logic        enc_valid      = 1'b0;
  logic [15:0] enc_angle      = '0;
  logic        m_axis_tvalid;
  logic        m_axis_tready  = 1'b0;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [11:0] s_axil_awaddr  = '0;
  logic        s_axil_wvalid  = 1'b0;
  logic        s_axil_wready;
  logic [31:0] s_axil_wdata   = '0;
  logic [3:0]  s_axil_wstrb   = '0;
  logic        s_axil_bvalid;
  logic        s_axil_bready  = 1'b0;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [11:0] s_axil_araddr  = '0;
  logic        s_axil_rvalid;
  logic        s_axil_rready  = 1'b0;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_phase;
  logic        scan_en        = 1'b0;
  logic        test_mode      = 1'b0;
  logic [9:0]  scan_in        = '0;
  logic [9:0]  scan_out;

  hist_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rst_axi_n      (rst_axi_n),
    .tdc_valid      (tdc_valid),
    .tdc_ready      (tdc_ready),
    .tdc_stamp      (tdc_stamp),
    .enc_valid      (enc_valid),
    .enc_angle      (enc_angle),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_phase   (s_axil_phase),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // =========================================================================
  // Clock
  // =========================================================================
  real period_ns = 8.7;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Power-on clear ahead of the first clock edge. In test mode the reset
  // ports reach the logic directly, so one falling edge on them clears any
  // start state before the synchronizers have seen a clock.
  initial begin : power_on_clear
    test_mode = 1'b1;
    #1;
    rst_n     = 1'b0;
    rst_axi_n = 1'b0;
    #1;
    rst_n     = 1'b1;
    rst_axi_n = 1'b1;
    test_mode = 1'b0;
  end

  // =========================================================================
  // Bench state
  // =========================================================================
  localparam int     RING            = 64;
  localparam int     FIELD_ORIGIN    = 4096;
  localparam int     PARK_MARGIN     = 40;
  localparam int     TABLE_FIRST     = 14;
  localparam longint NEVER           = -64'sd1_000_000_000;
  localparam int     POWER_ON_CYCLES = 5;

  string       test_name           = "workload";
  string       current_test        = "workload";
  longint      cycle               = 0;
  longint      test_start_cycle    = 0;
  longint      watchdog_cycles     = 200_000;
  int          error_count         = 0;
  int unsigned random_state        = 32'h1234_5678;

  // Scenario knobs, read by the cycle process
  bit          core_reset_hold     = 1'b1;
  bit          axi_reset_hold      = 1'b1;
  bit          photon_pause        = 1'b0;
  int          ready_mode          = 0;
  int          ready_percent       = 100;
  bit          encoder_on          = 1'b0;
  int          encoder_period      = 115;
  int          encoder_jitter      = 0;
  int          encoder_noise       = 0;
  bit          auto_flyback_pause  = 1'b1;

  // Photon sources, per lane
  int          lane_valid_percent [4];
  int          lane_return_count  [4];
  int          lane_return_center [4][12];
  int          lane_return_spread [4][12];
  int          lane_return_share  [4][12];
  int          lane_background    [4];
  int          lane_drift         [4];
  logic [15:0] lane_offset        [4];

  // Mirror motion
  real         mirror_position     = 0.0;
  real         move_from           = 0.0;
  real         move_to             = 0.0;
  longint      move_cycles         = 1;
  longint      move_elapsed        = 0;
  int          move_shape          = 0;
  bit          move_active         = 1'b0;
  int          mirror_width        = 64;

  // Reset history, cycles of the port values
  longint      core_reset_start    = POWER_ON_CYCLES;
  longint      core_reset_end      = NEVER;
  longint      axi_reset_start     = POWER_ON_CYCLES;
  longint      axi_reset_end       = NEVER;
  bit          core_port_reset     = 1'b1;
  bit          axi_port_reset      = 1'b1;

  // =========================================================================
  // Utilities
  // =========================================================================
  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return (limit <= 1) ? 0 : int'(random_word() % 32'(limit));
  endfunction

  function automatic void fail(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    error_count++;
  endfunction

  function automatic void note(string message);
    $display("NOTE  cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_bench();
    $display("summary: %0d frames, %0d records received, %0d columns dropped, %0d spacing drops, range drops %0d %0d %0d %0d, close latency max %0d over %0d columns",
             exp_frames, exp_points, exp_column_drops, exp_spacing_drops,
             exp_range_drops[0], exp_range_drops[1], exp_range_drops[2], exp_range_drops[3], latency_max, latency_columns);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  function automatic longint max_of(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic longint min_of(longint a, longint b);
    return (a < b) ? a : b;
  endfunction

  // =========================================================================
  // Register copies
  // =========================================================================
  logic [31:0] reg_field;
  logic [31:0] reg_threshold;
  logic [31:0] reg_coef_lo;
  logic [31:0] reg_coef_hi;
  logic [31:0] reg_fire_offset [4];
  logic [7:0]  reg_cal_addr;
  bit          reg_map_enable      = 1'b0;
  longint      enable_cycle        = NEVER;
  longint      disable_cycle       = NEVER;
  logic [31:0] cal_table [256];
  bit          cal_known [256];

  function automatic void reset_axi_registers();
    reg_field     = FIELD_RESET;
    reg_threshold = THRESHOLD_RESET;
    reg_coef_lo   = COEF_RESET;
    reg_coef_hi   = COEF_RESET;
    for (int i = 0; i < 4; i++)
      reg_fire_offset[i] = '0;
    reg_cal_addr  = '0;
  endfunction

  function automatic int clamp_columns(logic [31:0] field);
    int columns;
    columns = int'(field[9:0]);
    if (columns < 2)
      columns = 2;
    if (columns > 1022)
      columns = 1022;
    return columns;
  endfunction

  // Implemented bits of each register, the rest read 0
  function automatic logic [31:0] register_mask(logic [11:0] address);
    case (address)
      REG_CONTROL:                                      return 32'h0000_0001;
      REG_FIELD:                                        return 32'h0000_03FF;
      REG_THRESHOLD:                                    return 32'h00FF_FFFF;
      REG_COEF_LO, REG_COEF_HI:                         return 32'hFFFF_FFFF;
      REG_FIRE_OFFSET0, REG_FIRE_OFFSET0 + 12'h4,
      REG_FIRE_OFFSET0 + 12'h8, REG_FIRE_OFFSET0 + 12'hC: return 32'h0000_FFFF;
      REG_CAL_ADDR:                                     return 32'h0000_00FF;
      default:                                          return 32'h0000_0000;
    endcase
  endfunction

  // =========================================================================
  // Angle tracker model
  // =========================================================================
  longint trk_angle;
  longint trk_increment;
  bit     trk_first;
  int     trk_prev_sample;
  longint trk_prev_cycle;
  bit     trk_reverse;
  bit     trk_reverse_visible;
  bit     trk_jump_pending;
  longint trk_jump_cycle;
  longint trk_jump_value;
  bit     trk_flag_pending;
  longint trk_flag_cycle;
  bit     trk_flag_value;
  bit     trk_divide_pending;
  longint trk_divide_cycle;
  longint trk_divide_target;
  longint trk_divide_interval;
  bit     trk_quotient_pending;
  longint trk_quotient_cycle;
  longint trk_quotient_value;

  function automatic void tracker_reset();
    trk_angle            = 0;
    trk_increment        = 0;
    trk_first            = 1'b1;
    trk_prev_sample      = 0;
    trk_prev_cycle       = 0;
    trk_reverse          = 1'b0;
    trk_reverse_visible  = 1'b0;
    trk_jump_pending     = 1'b0;
    trk_flag_pending     = 1'b0;
    trk_divide_pending   = 1'b0;
    trk_quotient_pending = 1'b0;
  endfunction

  // Angle of cycle t from cycle t - 1, then the sample of cycle t
  function automatic void tracker_step(longint t, bit sample_valid, int sample);
    longint next_angle;
    longint next_increment;
    longint numerator;
    longint quotient;
    bit     backward;
    int     difference;
    longint target;

    next_angle     = min_of(trk_angle + trk_increment, ANGLE_MAX);
    next_increment = trk_increment;
    if (trk_quotient_pending && trk_quotient_cycle == t) begin
      next_increment       = trk_quotient_value;
      trk_quotient_pending = 1'b0;
    end
    if (trk_jump_pending && trk_jump_cycle == t) begin
      next_angle       = trk_jump_value;
      next_increment   = 0;
      trk_jump_pending = 1'b0;
    end
    trk_angle     = next_angle;
    trk_increment = next_increment;

    if (trk_flag_pending && trk_flag_cycle == t) begin
      trk_reverse_visible = trk_flag_value;
      trk_flag_pending    = 1'b0;
    end

    if (trk_divide_pending && trk_divide_cycle == t) begin
      numerator            = max_of(0, trk_divide_target - trk_angle);
      quotient             = min_of(numerator / trk_divide_interval, INC_MAX);
      trk_quotient_pending = 1'b1;
      trk_quotient_cycle   = t + 29;
      trk_quotient_value   = quotient;
      trk_divide_pending   = 1'b0;
    end

    if (!sample_valid)
      return;

    // A new sample cancels a quotient that has not taken effect
    trk_quotient_pending = 1'b0;
    trk_divide_pending   = 1'b0;
    backward             = sample < trk_prev_sample;
    difference           = sample - trk_prev_sample;
    if (trk_first || backward || trk_reverse) begin
      trk_jump_pending = 1'b1;
      trk_jump_cycle   = t + 2;
      trk_jump_value   = longint'(sample) << 12;
      if (!trk_first && backward != trk_reverse) begin
        trk_reverse      = backward;
        trk_flag_pending = 1'b1;
        trk_flag_cycle   = t + 2;
        trk_flag_value   = trk_reverse;
      end
    end else begin
      target              = min_of(longint'(sample) + longint'(difference), 65535) << 12;
      trk_divide_pending  = 1'b1;
      trk_divide_cycle    = t + 2;
      trk_divide_target   = target;
      trk_divide_interval = min_of(t - trk_prev_cycle, 4095);
    end
    trk_prev_sample = sample;
    trk_prev_cycle  = t;
    trk_first       = 1'b0;
  endfunction

  // =========================================================================
  // Grid mapper model
  // =========================================================================
  // Returns the grid position, or -1 where the table entry was never loaded
  function automatic longint map_position(longint angle);
    logic [27:0] a;
    logic [31:0] entry;
    longint      position;
    a = 28'(angle);
    if (!cal_known[a[27:20]])
      return -1;
    entry    = cal_table[a[27:20]];
    position = longint'(entry[31:14]) + (longint'(entry[13:0]) * longint'(a[19:8])) / 1024;
    return min_of(position, POS_MAX);
  endfunction

  // =========================================================================
  // Per-cycle record kept for the sequencer model
  // =========================================================================
  typedef struct {
    logic [3:0]  accepted;
    logic [63:0] stamp;
    int          grid;
    int          weight;
    bit          reverse;
    bit          pause;
  } cycle_info_t;

  cycle_info_t ring [RING];

  // =========================================================================
  // Sequencer and partition model
  // =========================================================================
  typedef struct {
    int               column;
    int               frame;
    longint           close_cycle;
    int               count;
    logic [7:0][63:0] record;
    longint           pushed_before;
    longint           received_at_close;
  } column_report_t;

  bit            seq_running        = 1'b0;
  int            seq_grid_max       = 0;
  int            seq_columns        = 2;
  int            seq_frame          = 0;
  longint        seq_frame_start    = NEVER;
  longint        seq_frame_end      = NEVER;
  longint        seq_last_close     = NEVER;
  bit            seq_rearm          = 1'b1;
  longint        seq_rev_set        = NEVER;
  longint        seq_enable_since   = NEVER;
  longint        seq_quiet_grid     = 0;
  bit            early_valid [2];
  int            early_column [2];
  longint        early_cycle [2];
  logic [23:0]   shadow_threshold   = '0;
  logic [63:0]   shadow_coef        = '0;
  logic [15:0]   shadow_offset [4];
  bit            model_in_reset     = 1'b1;
  longint        model_reset_end    = NEVER;

  int unsigned   hist [2][4][BINS];
  int            slot_column [2];

  column_report_t expected [$];
  longint        pushed_records     = 0;
  longint        received_records   = 0;
  longint        dropped_records    = 0;
  int            head_received      = 0;

  // Expected counters
  longint        exp_range_drops [4];
  longint        exp_spacing_drops  = 0;
  longint        exp_frames         = 0;
  longint        exp_column_drops   = 0;
  longint        exp_points         = 0;

  // Figures
  longint        ready_cycles       = 0;
  longint        accepted_photons   = 0;
  longint        latency_max        = 0;
  longint        latency_columns    = 0;
  longint        latency_last [$];
  longint        first_ready_cycle  = NEVER;

  function automatic void clear_slot(int parity);
    for (int ch = 0; ch < 4; ch++)
      for (int b = 0; b < BINS; b++)
        hist[parity][ch][b] = 0;
    slot_column[parity] = -1;
  endfunction

  function automatic void model_reset();
    seq_running      = 1'b0;
    seq_grid_max     = 0;
    seq_frame_start  = NEVER;
    seq_frame_end    = NEVER;
    seq_last_close   = NEVER;
    seq_rearm        = 1'b1;
    seq_rev_set      = NEVER;
    seq_quiet_grid   = 0;
    for (int i = 0; i < 2; i++) begin
      early_valid[i] = 1'b0;
      clear_slot(i);
    end
    exp_spacing_drops = 0;
    exp_frames        = 0;
    exp_column_drops  = 0;
    exp_points        = 0;
    for (int i = 0; i < 4; i++)
      exp_range_drops[i] = 0;
  endfunction

  function automatic void add_share(int column, int channel, int bin, int share);
    int parity;
    parity = column & 1;
    if (slot_column[parity] < 0)
      slot_column[parity] = column;
    if (slot_column[parity] != column)
      fail($sformatf("model: column %0d shares a slot with open column %0d", column, slot_column[parity]));
    hist[parity][channel][bin] += share;
  endfunction

  function automatic void close_column(int column, longint close_cycle);
    column_report_t report;
    int unsigned    counts [BINS];
    peaks_t         peaks;
    int             parity;

    parity = column & 1;
    if (slot_column[parity] >= 0 && slot_column[parity] != column)
      fail($sformatf("model: closing column %0d but slot holds column %0d", column, slot_column[parity]));
    report.column            = column;
    report.frame             = seq_frame;
    report.close_cycle       = close_cycle;
    report.count             = 0;
    report.record            = '0;
    report.pushed_before     = pushed_records;
    report.received_at_close = received_records;
    for (int ch = 0; ch < 4; ch++) begin
      for (int b = 0; b < BINS; b++)
        counts[b] = (hist[parity][ch][b] > COUNT_MAX) ? COUNT_MAX : hist[parity][ch][b];
      peaks = find_peaks(counts, shadow_coef, shadow_threshold);
      for (int rank = 0; rank < int'(peaks.count); rank++) begin
        report.record[report.count] = make_record(column, ch, rank, 1'b0, peaks.bin[rank],
                                                  peaks.intensity[rank], peaks.strength[rank]);
        report.count++;
      end
    end
    if (report.count > 0) begin
      report.record[report.count - 1][REC_LAST_BIT] = 1'b1;
      expected.push_back(report);
      pushed_records += report.count;
    end
    clear_slot(parity);
  endfunction

  // Frame start, seen as tdc_ready rising six cycles later
  function automatic void start_frame(longint u, cycle_info_t info);
    bit rearmed;
    rearmed = seq_rearm
           || (seq_rev_set > seq_frame_start && !info.reverse)
           || (disable_cycle >= seq_frame_start && enable_cycle > disable_cycle);
    if (info.grid != 0)
      fail($sformatf("frame started in cycle %0d at grid index %0d, not 0 (specification 4.4)", u, info.grid));
    if (info.reverse)
      fail($sformatf("frame started in cycle %0d with the reverse flag set (specification 4.4)", u));
    if (!reg_map_enable || enable_cycle >= u)
      fail($sformatf("frame started in cycle %0d with mapping disabled (specification 4.4)", u));
    if (!rearmed)
      fail($sformatf("frame started in cycle %0d without reverse flag or mapping cycled since the last frame (specification 4.4)", u));
    if (u < model_reset_end + 512)
      fail($sformatf("frame started in cycle %0d, before the reset sweep can have ended (specification 5.2)", u));
    if (u < seq_last_close + 512)
      fail($sformatf("frame started in cycle %0d while column closed in cycle %0d still drains (specification 4.4)", u, seq_last_close));
    for (int i = 0; i < 2; i++)
      if (early_valid[i])
        fail($sformatf("frame started in cycle %0d with column %0d of the last frame still open", u, early_column[i]));

    seq_running      = 1'b1;
    seq_grid_max     = 0;
    seq_frame++;
    seq_frame_start  = u;
    seq_rearm        = 1'b0;
    seq_columns      = clamp_columns(reg_field);
    if (!axi_port_reset) begin
      shadow_threshold = reg_threshold[23:0];
      shadow_coef      = {reg_coef_hi, reg_coef_lo};
      for (int i = 0; i < 4; i++)
        shadow_offset[i] = reg_fire_offset[i][15:0];
    end
    clear_slot(0);
    clear_slot(1);
    exp_frames++;
    note($sformatf("frame %0d starts in cycle %0d, %0d columns", seq_frame, u, seq_columns));
  endfunction

  // Lower open column closes as soon as spacing allows, the upper one a spacing later
  function automatic void end_frame_early(longint k, string reason);
    int     lower;
    int     upper;
    longint when;
    lower = seq_grid_max - 1;
    upper = (seq_grid_max <= seq_columns - 1) ? seq_grid_max : -1;
    when  = max_of(k, seq_last_close + CLOSE_SPACING);
    if (lower >= 0) begin
      early_valid[0]  = 1'b1;
      early_column[0] = lower;
      early_cycle[0]  = when;
      seq_last_close  = when;
      when            = when + CLOSE_SPACING;
    end
    if (upper >= 0) begin
      early_valid[1]  = 1'b1;
      early_column[1] = upper;
      early_cycle[1]  = when;
      seq_last_close  = when;
    end
    seq_frame_end = k;
    note($sformatf("frame %0d ends early in cycle %0d (%s) at grid %0d", seq_frame, k, reason, seq_grid_max));
  endfunction

  function automatic void crossing(longint u, int grid);
    if (grid > seq_grid_max) begin
      if (seq_grid_max + 1 < 2 || u - seq_last_close >= CLOSE_SPACING) begin
        seq_grid_max++;
        if (seq_grid_max >= 2) begin
          close_column(seq_grid_max - 2, u);
          seq_last_close = u;
        end
      end
    end
  endfunction

  function automatic void tag_photons(longint u, cycle_info_t info);
    int range;
    int weight;
    for (int lane = 0; lane < 4; lane++) begin
      if (!info.accepted[lane])
        continue;
      range = int'(16'(info.stamp[16*lane +: 16] - shadow_offset[lane]));
      if (range >= BINS)
        continue;
      if (info.pause)
        note($sformatf("photon on lane %0d accepted in cycle %0d, which the bench keeps empty", lane, u));
      if (info.grid < 0)
        fail($sformatf("photon in cycle %0d at an angle without a loaded calibration entry", u));
      if (info.grid > seq_grid_max) begin
        exp_spacing_drops++;
        continue;
      end
      weight = (info.grid == seq_grid_max) ? info.weight : 0;
      if (seq_grid_max >= 1 && seq_grid_max <= seq_columns && weight != 256)
        add_share(seq_grid_max - 1, lane, range, 256 - weight);
      if (seq_grid_max <= seq_columns - 1 && weight != 0)
        add_share(seq_grid_max, lane, range, weight);
    end
  endfunction

  function automatic void count_range_drops(cycle_info_t info);
    int range;
    for (int lane = 0; lane < 4; lane++) begin
      if (!info.accepted[lane])
        continue;
      range = int'(16'(info.stamp[16*lane +: 16] - shadow_offset[lane]));
      if (range >= BINS)
        exp_range_drops[lane]++;
    end
  endfunction

  // One model cycle u, with tdc_ready of cycles u + READY_LAG and u + READY_LAG + 1
  function automatic void sequencer_step(longint u, bit ready_later, bit ready_after);
    cycle_info_t info;
    bit          ends_here;

    if (model_in_reset)
      return;
    info = ring[u % RING];

    for (int i = 0; i < 2; i++)
      if (early_valid[i] && u >= early_cycle[i]) begin
        close_column(early_column[i], early_cycle[i]);
        early_valid[i] = 1'b0;
      end

    if (info.reverse)
      seq_rev_set = u;

    // Frame state as tdc_ready shows it
    if (!seq_running && ready_later) begin
      start_frame(u, info);
    end else if (seq_running && !ready_later) begin
      fail($sformatf("tdc_ready low in cycle %0d while the frame runs in cycle %0d (specification 4.1, 4.4)", u + READY_LAG, u));
      end_frame_early(u - 1, "unexpected");
      seq_running = 1'b0;
    end

    // Liveness of frame start
    if (!seq_running && reg_map_enable && info.grid == 0 && !info.reverse)
      seq_quiet_grid++;
    else
      seq_quiet_grid = 0;
    if (!seq_running && seq_quiet_grid > 80 && u > enable_cycle + 80
        && (seq_rearm || seq_rev_set > seq_frame_start || disable_cycle >= seq_frame_start)
        && u > seq_last_close + 1200 && u > model_reset_end + 1200
        && expected.size() == 0 && !early_valid[0] && !early_valid[1]) begin
      fail($sformatf("no frame started by cycle %0d although mapping is enabled at grid 0 (specification 4.4)", u));
      seq_quiet_grid = 0;
    end

    ends_here = 1'b0;
    if (seq_running) begin
      if (info.reverse) begin
        if (info.grid > seq_grid_max)
          note($sformatf("reverse flag and a crossing meet in cycle %0d", u));
        end_frame_early(u, "reverse flag");
        ends_here = 1'b1;
      end else if (!ready_after && disable_cycle >= seq_frame_start && disable_cycle < u) begin
        // A disable ends the frame in the last cycle that tdc_ready covers, with no crossing in it
        if (u - disable_cycle > 24)
          fail($sformatf("frame ended in cycle %0d, %0d cycles after the CONTROL write response", u, u - disable_cycle));
        end_frame_early(u, "mapping disabled");
        ends_here = 1'b1;
      end else begin
        crossing(u, info.grid);
        if (seq_grid_max == seq_columns + 1) begin
          seq_frame_end = u;
          ends_here     = 1'b1;
          note($sformatf("frame %0d ends in cycle %0d", seq_frame, u));
        end
      end
      tag_photons(u, info);
    end
    count_range_drops(info);
    if (ends_here)
      seq_running = 1'b0;
  endfunction

  // =========================================================================
  // Point stream check
  // =========================================================================
  bit          stream_was_stalled = 1'b0;
  logic [63:0] stream_last_data   = '0;
  bit          stream_last_tlast  = 1'b0;
  longint      tready_low_cycle   = NEVER;

  function automatic void drop_column(int index);
    column_report_t report;
    longint         in_flight;
    report    = expected[index];
    in_flight = report.pushed_before - dropped_records - report.received_at_close;
    if (in_flight + report.count + 8 <= FIFO_RECORDS)
      fail($sformatf("column %0d (closed in cycle %0d, %0d records) dropped with at most %0d records ahead (specification 4.6)",
                     report.column, report.close_cycle, report.count, in_flight));
    dropped_records += report.count;
    exp_column_drops++;
    note($sformatf("column %0d of frame %0d dropped by the merger", report.column, report.frame));
  endfunction

  function automatic void stream_record(logic [63:0] data, bit last);
    int             found;
    column_report_t head;
    longint         latency;

    if (expected.size() == 0) begin
      fail($sformatf("record with no column closed ahead of it: %s", record_text(data)));
      return;
    end
    if (head_received == 0) begin
      found = -1;
      for (int i = 0; i < expected.size(); i++)
        if (expected[i].record[0] == data) begin
          found = i;
          break;
        end
      if (found < 0) begin
        fail($sformatf("record mismatch\n        expected %h %s\n        got      %h %s",
                       expected[0].record[0], record_text(expected[0].record[0]), data, record_text(data)));
        return;
      end
      for (int i = 0; i < found; i++) begin
        drop_column(0);
        void'(expected.pop_front());
      end
    end

    head = expected[0];
    if (head.record[head_received] != data) begin
      fail($sformatf("record mismatch in column %0d, record %0d\n        expected %h %s\n        got      %h %s",
                     head.column, head_received, head.record[head_received],
                     record_text(head.record[head_received]), data, record_text(data)));
    end
    head_received++;
    received_records++;
    if (!core_port_reset)
      exp_points++;
    if (last != (head_received == head.count))
      fail($sformatf("m_axis_tlast %0d on record %0d of %0d of column %0d", last, head_received, head.count, head.column));
    if (head_received == head.count) begin
      latency = cycle - head.close_cycle;
      if (tready_low_cycle < head.close_cycle) begin
        if (latency > CLOSE_LATENCY)
          fail($sformatf("column %0d last record %0d cycles after its close in cycle %0d (specification 8)",
                         head.column, latency, head.close_cycle));
        latency_max = max_of(latency_max, latency);
        latency_columns++;
        latency_last.push_back(latency);
      end
      void'(expected.pop_front());
      head_received = 0;
    end
  endfunction

  // =========================================================================
  // STATUS stall bit
  // =========================================================================
  localparam int STATUS_STALLED = 6;
  localparam int STREAM_RING    = 8;

  typedef enum int {EDGE_OTHER, EDGE_RISE, EDGE_BEGIN, EDGE_END} stream_edge_t;

  bit           stream_valid_ring [STREAM_RING];
  bit           stream_ready_ring [STREAM_RING];
  bit           stream_valid_last  = 1'b0;
  longint       stream_rise_cycle  = NEVER;
  bit           axi_edge_parity    = 1'b0;
  longint       status_reads [2]   = '{0, 0};
  longint       status_edges [4]   = '{0, 0, 0, 0};
  stream_edge_t status_edge        = EDGE_OTHER;

  // Probe read, meant to load its response at the edge that ends core cycle probe_cycle
  stream_edge_t probe_edge         = EDGE_OTHER;
  bit           probe_armed        = 1'b0;
  bit           probe_steer        = 1'b0;
  longint       probe_cycle        = NEVER;

  function automatic string edge_text(stream_edge_t kind);
    case (kind)
      EDGE_RISE:  return "m_axis_tvalid rises";
      EDGE_BEGIN: return "a stall begins";
      EDGE_END:   return "a stall ends";
      default:    return "no stall edge";
    endcase
  endfunction

  function automatic bit ends_axi_edge(longint c);
    return (c & 1) == longint'(axi_edge_parity);
  endfunction

  // Kind of the edge that ends core cycle c
  function automatic stream_edge_t stream_edge(longint c);
    bit valid_before;
    bit ready_before;
    bit valid_now;
    bit ready_now;
    bit valid_after;
    valid_before = stream_valid_ring[(c - 1) % STREAM_RING];
    ready_before = stream_ready_ring[(c - 1) % STREAM_RING];
    valid_now    = stream_valid_ring[c % STREAM_RING];
    ready_now    = stream_ready_ring[c % STREAM_RING];
    valid_after  = stream_valid_ring[(c + 1) % STREAM_RING];
    if (valid_now && !ready_now && !(valid_before && !ready_before))
      return EDGE_BEGIN;
    if (valid_now && ready_now && valid_before && !ready_before)
      return EDGE_END;
    if (!valid_now && valid_after)
      return EDGE_RISE;
    return EDGE_OTHER;
  endfunction

  // STATUS response loaded at the clk_axi edge that ends core cycle c
  function automatic void status_loaded(longint c, logic [31:0] data);
    bit           stalled;
    stream_edge_t kind;
    stalled = stream_valid_ring[c % STREAM_RING] && !stream_ready_ring[c % STREAM_RING];
    kind    = stream_edge(c);
    status_reads[data[STATUS_STALLED]]++;
    status_edges[kind]++;
    status_edge = kind;
    if (data[STATUS_STALLED] !== stalled)
      fail($sformatf("STATUS 0x%08h loaded in cycle %0d where %s: bit 6 reads %0b, m_axis_tvalid %0b and m_axis_tready %0b (interface 3)",
                     data, c, edge_text(kind), data[STATUS_STALLED], stream_valid_ring[c % STREAM_RING],
                     stream_ready_ring[c % STREAM_RING]));
    if (probe_armed) begin
      if (c != probe_cycle || kind != probe_edge)
        fail($sformatf("probe read loaded in cycle %0d where %s, placed for cycle %0d where %s",
                       c, edge_text(kind), probe_cycle, edge_text(probe_edge)));
      probe_armed = 1'b0;
      probe_steer = 1'b0;
      probe_cycle = NEVER;
    end
  endfunction

  // =========================================================================
  // AXI4-Lite monitor
  // =========================================================================
  longint axi_aw_count   = 0;
  longint axi_w_count    = 0;
  longint axi_b_count    = 0;
  longint axi_ar_count   = 0;
  longint axi_r_count    = 0;
  bit     axi_b_stalled  = 1'b0;
  bit     axi_r_stalled  = 1'b0;
  logic [1:0]  axi_b_last_resp;
  logic [1:0]  axi_r_last_resp;
  logic [31:0] axi_r_last_data;
  longint last_aw_cycle  = NEVER;
  longint last_w_cycle   = NEVER;
  longint last_ar_cycle  = NEVER;
  longint last_b_cycle   = NEVER;
  longint last_r_cycle   = NEVER;
  bit     axi_abort      = 1'b0;
  bit     axi_hold_known = 1'b0;
  bit          axi_r_last_valid = 1'b0;
  bit          axi_r_last_taken = 1'b0;
  logic [11:0] read_addresses [$];

  // Edge cycles of each access
  typedef struct {
    logic [11:0] address;
    longint      offered;
    longint      taken;
    longint      answered;
  } access_timing_t;

  access_timing_t read_open [$];
  access_timing_t write_open [$];
  access_timing_t read_done [$];
  access_timing_t write_done [$];
  access_timing_t window_done [$];
  longint         ar_offered = NEVER;
  longint         aw_offered = NEVER;

  function automatic void axi_monitor_reset();
    axi_aw_count  = 0;
    axi_w_count   = 0;
    axi_b_count   = 0;
    axi_ar_count  = 0;
    axi_r_count   = 0;
    axi_b_stalled = 1'b0;
    axi_r_stalled = 1'b0;
    axi_hold_known = 1'b0;
    axi_r_last_valid = 1'b0;
    axi_r_last_taken = 1'b0;
    read_addresses.delete();
    read_open.delete();
    write_open.delete();
    ar_offered = NEVER;
    aw_offered = NEVER;
  endfunction

  // Values just before a clk_axi rising edge
  function automatic void axi_monitor();
    longint         writes_open;
    longint         reads_open;
    logic [11:0]    read_address;
    access_timing_t timing;
    writes_open = min_of(axi_aw_count, axi_w_count) - axi_b_count;
    reads_open  = axi_ar_count - axi_r_count;

    if (s_axil_bvalid && writes_open <= 0)
      fail("s_axil_bvalid without an open write");
    if (s_axil_rvalid && reads_open <= 0)
      fail("s_axil_rvalid without an open read");
    if (s_axil_bvalid && s_axil_bresp != RESP_OKAY && s_axil_bresp != RESP_SLVERR)
      fail($sformatf("s_axil_bresp %0d", s_axil_bresp));
    if (s_axil_rvalid && s_axil_rresp != RESP_OKAY && s_axil_rresp != RESP_SLVERR)
      fail($sformatf("s_axil_rresp %0d", s_axil_rresp));
    if (axi_b_stalled && (!s_axil_bvalid || s_axil_bresp != axi_b_last_resp))
      fail("write response changed before s_axil_bready");
    if (axi_r_stalled && (!s_axil_rvalid || s_axil_rresp != axi_r_last_resp || s_axil_rdata != axi_r_last_data))
      fail("read response changed before s_axil_rready");
    if (axi_hold_known && !s_axil_bvalid && s_axil_bresp != axi_b_last_resp)
      fail("s_axil_bresp changed while s_axil_bvalid is low (interface 3)");
    if (axi_hold_known && !s_axil_rvalid && (s_axil_rresp != axi_r_last_resp || s_axil_rdata != axi_r_last_data))
      fail("s_axil_rdata or rresp changed while s_axil_rvalid is low (interface 3)");

    // Response loaded at the last clk_axi edge, which ended core cycle cycle - 2
    if (s_axil_rvalid && (!axi_r_last_valid || axi_r_last_taken) && read_addresses.size() > 0) begin
      read_address = read_addresses.pop_front();
      if (read_address == REG_STATUS && s_axil_rresp == RESP_OKAY)
        status_loaded(cycle - 2, s_axil_rdata);
    end

    if (s_axil_awvalid && aw_offered == NEVER)
      aw_offered = cycle;
    if (s_axil_arvalid && ar_offered == NEVER)
      ar_offered = cycle;
    if (s_axil_awvalid && s_axil_awready) begin
      axi_aw_count++;
      last_aw_cycle = cycle;
      write_open.push_back(access_timing_t'{s_axil_awaddr, aw_offered, cycle, NEVER});
      aw_offered = NEVER;
    end
    if (s_axil_wvalid && s_axil_wready) begin
      axi_w_count++;
      last_w_cycle = cycle;
    end
    if (s_axil_arvalid && s_axil_arready) begin
      axi_ar_count++;
      last_ar_cycle = cycle;
      read_addresses.push_back(s_axil_araddr);
      read_open.push_back(access_timing_t'{s_axil_araddr, ar_offered, cycle, NEVER});
      ar_offered = NEVER;
      // A read taken at the coming edge loads its response at the clk_axi
      // edge after it, which ends core cycle cycle + 2, when no response waits.
      if (probe_armed && probe_steer && s_axil_araddr == REG_STATUS)
        probe_cycle = cycle + 2;
    end
    if (s_axil_bvalid && s_axil_bready) begin
      axi_b_count++;
      last_b_cycle = cycle;
      if (write_open.size() > 0) begin
        timing          = write_open.pop_front();
        timing.answered = cycle;
        write_done.push_back(timing);
        if (write_done.size() > 16)
          void'(write_done.pop_front());
        if (timing.address == REG_CAL_DATA)
          window_done.push_back(timing);
        if (window_done.size() > 16)
          void'(window_done.pop_front());
      end
    end
    if (s_axil_rvalid && s_axil_rready) begin
      axi_r_count++;
      last_r_cycle = cycle;
      if (read_open.size() > 0) begin
        timing          = read_open.pop_front();
        timing.answered = cycle;
        read_done.push_back(timing);
        if (read_done.size() > 16)
          void'(read_done.pop_front());
        if (timing.address == REG_CAL_DATA)
          window_done.push_back(timing);
        if (window_done.size() > 16)
          void'(window_done.pop_front());
      end
    end
    axi_b_stalled   = s_axil_bvalid && !s_axil_bready;
    axi_r_stalled   = s_axil_rvalid && !s_axil_rready;
    axi_b_last_resp = s_axil_bresp;
    axi_r_last_resp = s_axil_rresp;
    axi_r_last_data = s_axil_rdata;
    axi_hold_known  = 1'b1;
    axi_r_last_valid = s_axil_rvalid;
    axi_r_last_taken = s_axil_rvalid && s_axil_rready;
  endfunction

  // =========================================================================
  // Cycle process: resets, stimulus, models and checks
  // =========================================================================
  longint next_sample_cycle = 0;
  bit     phase_last        = 1'b0;
  longint phase_resume      = NEVER;
  longint pause_cycle       = NEVER;
  bit     accepted_last [4];
  bit     ready_last        = 1'b0;
  bit     tdc_ready_ring [RING];

  function automatic int photon_range(int lane);
    int pick;
    int range;
    int drift;
    pick  = random_below(1000);
    drift = lane_drift[lane] * ($rtoi(mirror_position - real'(FIELD_ORIGIN)) / mirror_width);
    for (int i = 0; i < lane_return_count[lane]; i++) begin
      if (pick < lane_return_share[lane][i]) begin
        range = lane_return_center[lane][i] + drift
              + random_below(lane_return_spread[lane][i] + 1)
              - random_below(lane_return_spread[lane][i] + 1);
        return range;
      end
      pick -= lane_return_share[lane][i];
    end
    return random_below(lane_background[lane]);
  endfunction

  function automatic real move_fraction(real x);
    case (move_shape)
      1:       return 1.0 - (1.0 - x) * (1.0 - x);
      2:       return 0.5 - 0.5 * $cos(3.14159265358979 * x);
      default: return x;
    endcase
  endfunction

  function automatic void drive_encoder();
    int sample;
    if (move_active) begin
      move_elapsed++;
      if (move_elapsed >= move_cycles) begin
        mirror_position = move_to;
        move_active     = 1'b0;
      end else begin
        mirror_position = move_from + (move_to - move_from) * move_fraction(real'(move_elapsed) / real'(move_cycles));
      end
    end

    enc_valid = 1'b0;
    if (!encoder_on || core_port_reset || cycle < core_reset_end + 6) begin
      next_sample_cycle = cycle + 1;
      return;
    end
    if (cycle < next_sample_cycle)
      return;
    sample = $rtoi(mirror_position + 0.5) + random_below(2 * encoder_noise + 1) - encoder_noise;
    if (sample < 0)
      sample = 0;
    if (sample > 65535)
      sample = 65535;
    enc_valid         = 1'b1;
    enc_angle         = 16'(sample);
    next_sample_cycle = cycle + encoder_period + random_below(2 * encoder_jitter + 1) - encoder_jitter;

    // The cycle in which a reverse sample ends a frame is kept free of photons
    if (auto_flyback_pause && !trk_first && sample < trk_prev_sample && !trk_reverse)
      pause_cycle = cycle + 2;
  endfunction

  function automatic void drive_photons();
    bit pause;
    pause = photon_pause || (cycle == pause_cycle);
    for (int lane = 0; lane < 4; lane++) begin
      if (tdc_valid[lane] && !accepted_last[lane])
        continue;
      if (!pause && random_below(100) < lane_valid_percent[lane]) begin
        tdc_valid[lane]             = 1'b1;
        tdc_stamp[16*lane +: 16]    = 16'(lane_offset[lane] + 16'(photon_range(lane)));
      end else begin
        tdc_valid[lane]             = 1'b0;
      end
    end
  endfunction

  function automatic void drive_stream_ready();
    case (ready_mode)
      0:       m_axis_tready = 1'b1;
      1:       m_axis_tready = 1'b0;
      default: m_axis_tready = (random_below(100) < ready_percent);
    endcase
    // Steered probe: low then high makes the load edge end a stall, high then low begin one
    if (probe_steer && probe_cycle != NEVER && cycle >= probe_cycle - 1 && cycle <= probe_cycle)
      m_axis_tready = (cycle == probe_cycle) == (probe_edge == EDGE_END);
    if (!m_axis_tready)
      tready_low_cycle = cycle;
  endfunction

  function automatic void apply_resets();
    if (core_reset_hold && !core_port_reset) begin
      core_port_reset  = 1'b1;
      core_reset_start = cycle;
      note("core reset asserted");
    end else if (!core_reset_hold && core_port_reset) begin
      core_port_reset  = 1'b0;
      core_reset_end   = cycle;
      note("core reset released");
    end
    if (axi_reset_hold && !axi_port_reset) begin
      axi_port_reset  = 1'b1;
      axi_reset_start = cycle;
      axi_abort       = 1'b1;
      note("AXI reset asserted");
    end else if (!axi_reset_hold && axi_port_reset) begin
      axi_port_reset  = 1'b0;
      axi_reset_end   = cycle;
      axi_abort       = 1'b0;
      note("AXI reset released");
    end
    // Reset ports idle for the first cycles, so that the synchronizers see a falling edge from any start state
    rst_n     = !(core_port_reset && cycle >= POWER_ON_CYCLES);
    rst_axi_n = !(axi_port_reset && cycle >= POWER_ON_CYCLES);
  endfunction

  always @(negedge clk) begin : cycle_process
    bit          ready_now;
    bit          phase_now;
    bit          tvalid_now;
    logic [63:0] tdata_now;
    bit          tlast_now;
    cycle_info_t info;
    longint      position;
    bit          core_settled;

    cycle++;
    if (cycle - test_start_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", current_test, watchdog_cycles));
      finish_bench();
    end
    if (error_count >= 8)
      finish_bench();

    // Outputs of this cycle
    ready_now  = tdc_ready[0];
    phase_now  = s_axil_phase;
    tvalid_now = m_axis_tvalid;
    tdata_now  = m_axis_tdata;
    tlast_now  = m_axis_tlast;

    apply_resets();
    drive_encoder();
    drive_photons();
    drive_stream_ready();

    // Reset of the models follows the ports
    core_settled = !core_port_reset && cycle >= core_reset_end;
    if (core_port_reset && cycle == core_reset_start) begin
      model_in_reset = 1'b1;
      reg_map_enable = 1'b0;
      enable_cycle   = NEVER;
      disable_cycle  = NEVER;
      model_reset();
    end
    if (core_port_reset) begin
      tracker_reset();
      if (cycle == core_reset_start + 5) begin
        expected.delete();
        head_received = 0;
      end
    end
    if (!core_port_reset && cycle == core_reset_end) begin
      model_in_reset  = 1'b0;
      model_reset_end = cycle;
      received_records = 0;
      pushed_records   = 0;
      dropped_records  = 0;
    end

    // Photon handshakes, angle and grid of this cycle
    if (!core_port_reset)
      tracker_step(cycle, enc_valid, int'(enc_angle));
    position         = map_position(trk_angle);
    info.accepted    = tdc_valid & tdc_ready;
    info.stamp       = tdc_stamp;
    info.grid        = (position < 0) ? -1 : int'(position >> 8);
    info.weight      = (position < 0) ? 0 : int'(position & 255);
    info.reverse     = trk_reverse_visible;
    info.pause       = photon_pause || (cycle == pause_cycle);
    ring[cycle % RING]          = info;
    for (int lane = 0; lane < 4; lane++)
      accepted_last[lane] = info.accepted[lane];

    // tdc_ready: equal lanes, low in reset, frame state six cycles back
    if (!core_port_reset || cycle >= core_reset_start + 5) begin
      if (tdc_ready != {4{tdc_ready[0]}})
        fail($sformatf("tdc_ready lanes differ: %b (specification 4.1)", tdc_ready));
      if (core_port_reset && ready_now)
        fail("tdc_ready high during core reset (specification 6)");
    end
    if (!core_port_reset && cycle - READY_LAG - 1 >= core_reset_end)
      sequencer_step(cycle - READY_LAG - 1, ready_last, ready_now);
    tdc_ready_ring[cycle % RING] = ready_now;
    ready_last                   = ready_now;
    if (ready_now && !core_port_reset) begin
      if (first_ready_cycle == NEVER)
        first_ready_cycle = cycle;
      ready_cycles++;
      for (int lane = 0; lane < 4; lane++)
        accepted_photons += info.accepted[lane];
    end

    // Point stream, judged from the first reset on
    if (!core_port_reset || (core_reset_end != NEVER && cycle < core_reset_start + 5)) begin
      if (tvalid_now && tlast_now != tdata_now[REC_LAST_BIT])
        fail("m_axis_tlast differs from record bit 23 (interface 4)");
      if (stream_was_stalled && !(core_port_reset || cycle < core_reset_end + 2)) begin
        if (!tvalid_now || tdata_now != stream_last_data || tlast_now != stream_last_tlast)
          fail("m_axis_tvalid, tdata or tlast changed while stalled");
      end
      if (!tvalid_now && core_reset_end != NEVER && (tdata_now != stream_last_data || tlast_now != stream_last_tlast)
          && !(tdata_now == '0 && !tlast_now && (core_port_reset || cycle < core_reset_end + 3)))
        fail("m_axis_tdata or tlast changed while m_axis_tvalid is low (interface 4)");
      if (tvalid_now && expected.size() == 0)
        fail($sformatf("m_axis_tvalid high with no closed column waiting: %s", record_text(tdata_now)));
      else if (tvalid_now && m_axis_tready)
        stream_record(tdata_now, tlast_now);
    end else if (tvalid_now && cycle >= core_reset_start + 5) begin
      fail("m_axis_tvalid high during core reset (specification 6)");
    end
    stream_was_stalled = tvalid_now && !m_axis_tready;
    stream_last_data   = tdata_now;
    stream_last_tlast  = tlast_now;
    stream_valid_ring[cycle % STREAM_RING] = tvalid_now;
    stream_ready_ring[cycle % STREAM_RING] = m_axis_tready;
    if (tvalid_now && !stream_valid_last)
      stream_rise_cycle = cycle;
    stream_valid_last = tvalid_now;

    // s_axil_phase: toggles every cycle, held low in AXI reset
    if (axi_port_reset) begin
      if (cycle >= axi_reset_start + 4 && phase_now)
        fail("s_axil_phase high during AXI reset (specification 6)");
      phase_resume = NEVER;
    end else if (cycle >= axi_reset_end + 1) begin
      if (phase_resume == NEVER && phase_now)
        phase_resume = cycle;
      if (phase_resume == NEVER && cycle > axi_reset_end + 6)
        fail("s_axil_phase did not start after the AXI reset (specification 6)");
      if (phase_resume != NEVER && cycle > phase_resume && phase_now == phase_last)
        fail($sformatf("s_axil_phase did not toggle (%0d twice)", phase_now));
      if (phase_resume != NEVER)
        axi_edge_parity = (cycle & 1) == longint'(phase_now);
    end
    phase_last = phase_now;

    if (axi_port_reset) begin
      axi_monitor_reset();
      if (cycle >= axi_reset_start + 4 && (s_axil_bvalid || s_axil_rvalid))
        fail("AXI response valid during AXI reset");
    end else if (phase_now && phase_resume != NEVER) begin
      axi_monitor();
    end
  end

  // =========================================================================
  // AXI4-Lite master
  // =========================================================================
  int axi_response_delay = 0;
  int axi_timeout_cycles = 4000;

  // Returns at the sampling point of a clk_axi rising edge
  task automatic axi_wait_edge();
    do
      @(negedge clk);
    while (!(s_axil_phase === 1'b1 && !axi_port_reset) && !axi_abort);
  endtask

  // Returns in the first core cycle after a clk_axi rising edge
  task automatic axi_wait_drive();
    axi_wait_edge();
    @(negedge clk);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit done, input bit present_now = 1'b0);
    bit     address_done;
    bit     data_done;
    int     delay;
    longint start;
    done         = 1'b0;
    response     = 2'bxx;
    address_done = 1'b0;
    data_done    = 1'b0;
    delay        = axi_response_delay;
    if (!present_now)
      axi_wait_drive();
    if (axi_abort)
      return;
    start          = cycle;
    s_axil_awvalid = 1'b1;
    s_axil_awaddr  = address;
    s_axil_wvalid  = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = strobe;
    s_axil_bready  = (delay == 0);
    forever begin
      axi_wait_edge();
      if (axi_abort)
        break;
      if (s_axil_awvalid && s_axil_awready)
        address_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready)
        data_done = 1'b1;
      if (s_axil_bvalid && s_axil_bready) begin
        response = s_axil_bresp;
        done     = 1'b1;
        if (!(address_done && data_done))
          fail("write response before the write was accepted");
      end
      if (cycle - start > axi_timeout_cycles) begin
        fail($sformatf("AXI write to 0x%03h not answered within %0d cycles", address, axi_timeout_cycles));
        break;
      end
      @(negedge clk);
      if (axi_abort)
        break;
      s_axil_awvalid = !address_done;
      s_axil_wvalid  = !data_done;
      if (s_axil_bvalid && !s_axil_bready && delay > 0)
        delay--;
      s_axil_bready  = !done && (delay == 0);
      if (done)
        break;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] response, output bit done, input bit present_now = 1'b0);
    bit     address_done;
    int     delay;
    longint start;
    done         = 1'b0;
    response     = 2'bxx;
    data         = 'x;
    address_done = 1'b0;
    delay        = axi_response_delay;
    if (!present_now)
      axi_wait_drive();
    if (axi_abort)
      return;
    start          = cycle;
    s_axil_arvalid = 1'b1;
    s_axil_araddr  = address;
    s_axil_rready  = (delay == 0);
    forever begin
      axi_wait_edge();
      if (axi_abort)
        break;
      if (s_axil_arvalid && s_axil_arready)
        address_done = 1'b1;
      if (s_axil_rvalid && s_axil_rready) begin
        data     = s_axil_rdata;
        response = s_axil_rresp;
        done     = 1'b1;
        if (!address_done)
          fail("read response before the read was accepted");
      end
      if (cycle - start > axi_timeout_cycles) begin
        fail($sformatf("AXI read of 0x%03h not answered within %0d cycles", address, axi_timeout_cycles));
        break;
      end
      @(negedge clk);
      if (axi_abort)
        break;
      s_axil_arvalid = !address_done;
      if (s_axil_rvalid && !s_axil_rready && delay > 0)
        delay--;
      s_axil_rready  = !done && (delay == 0);
      if (done)
        break;
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b0;
  endtask

  // =========================================================================
  // Register access tasks
  // =========================================================================
  function automatic void note_register_write(logic [11:0] address, logic [31:0] data);
    case (address)
      REG_CONTROL: begin
        reg_map_enable = data[0];
        if (data[0])
          enable_cycle = last_b_cycle;
        else
          disable_cycle = last_b_cycle;
      end
      REG_FIELD:        reg_field     = data & register_mask(REG_FIELD);
      REG_THRESHOLD:    reg_threshold = data & register_mask(REG_THRESHOLD);
      REG_COEF_LO:      reg_coef_lo   = data;
      REG_COEF_HI:      reg_coef_hi   = data;
      REG_CAL_ADDR:     reg_cal_addr  = data[7:0];
      default: begin
        if (address >= REG_FIRE_OFFSET0 && address <= REG_FIRE_OFFSET0 + 12'hC)
          reg_fire_offset[(address - REG_FIRE_OFFSET0) >> 2] = data & 32'h0000_FFFF;
      end
    endcase
  endfunction

  task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [1:0] expect_response = RESP_OKAY);
    logic [1:0] response;
    bit         done;
    axi_write(address, data, 4'hF, response, done);
    if (!done) begin
      fail($sformatf("write to 0x%03h lost", address));
      return;
    end
    if (response != expect_response)
      fail($sformatf("write to 0x%03h answered %0d, expected %0d", address, response, expect_response));
    if (response == RESP_OKAY)
      note_register_write(address, data);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data, input logic [1:0] expect_response = RESP_OKAY);
    logic [1:0] response;
    bit         done;
    axi_read(address, data, response, done);
    if (!done) begin
      fail($sformatf("read of 0x%03h lost", address));
      return;
    end
    if (response != expect_response)
      fail($sformatf("read of 0x%03h answered %0d, expected %0d", address, response, expect_response));
  endtask

  task automatic reg_check(logic [11:0] address, logic [31:0] value, logic [31:0] mask = 32'hFFFF_FFFF,
                           string what = "");
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("register 0x%03h %s reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, what, data, value, mask));
  endtask

  // Value a register must read, from the bench's copies
  function automatic logic [31:0] register_value(logic [11:0] address);
    case (address)
      REG_ID:            return ID_VALUE;
      REG_CONTROL:       return {31'd0, reg_map_enable};
      REG_FIELD:         return reg_field;
      REG_THRESHOLD:     return reg_threshold;
      REG_COEF_LO:       return reg_coef_lo;
      REG_COEF_HI:       return reg_coef_hi;
      REG_CAL_ADDR:      return {24'd0, reg_cal_addr};
      REG_COLUMN_DROPS:  return 32'(exp_column_drops);
      REG_BUSY_DROPS:    return 32'd0;
      REG_SPACING_DROPS: return 32'(exp_spacing_drops);
      REG_FRAMES:        return 32'(exp_frames);
      REG_POINTS:        return 32'(exp_points);
      default: begin
        if (address >= REG_FIRE_OFFSET0 && address <= REG_FIRE_OFFSET0 + 12'hC)
          return reg_fire_offset[(address - REG_FIRE_OFFSET0) >> 2];
        if (address >= REG_RANGE_DROPS0 && address <= REG_RANGE_DROPS0 + 12'hC)
          return 32'(exp_range_drops[(address - REG_RANGE_DROPS0) >> 2]);
        return 32'd0;
      end
    endcase
  endfunction

  task automatic check_configuration();
    reg_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    reg_check(REG_FIELD, register_value(REG_FIELD), 32'hFFFF_FFFF, "FIELD");
    reg_check(REG_THRESHOLD, register_value(REG_THRESHOLD), 32'hFFFF_FFFF, "THRESHOLD");
    reg_check(REG_COEF_LO, register_value(REG_COEF_LO), 32'hFFFF_FFFF, "COEF_LO");
    reg_check(REG_COEF_HI, register_value(REG_COEF_HI), 32'hFFFF_FFFF, "COEF_HI");
    for (int i = 0; i < 4; i++)
      reg_check(REG_FIRE_OFFSET0 + 12'(4 * i), register_value(REG_FIRE_OFFSET0 + 12'(4 * i)), 32'hFFFF_FFFF, "FIRE_OFFSET");
    reg_check(REG_CAL_ADDR, register_value(REG_CAL_ADDR), 32'hFFFF_FFFF, "CAL_ADDR");
    reg_check(REG_CONTROL, register_value(REG_CONTROL), 32'hFFFF_FFFF, "CONTROL");
  endtask

  task automatic check_counters();
    reg_check(REG_FRAMES, register_value(REG_FRAMES), 32'hFFFF_FFFF, "FRAMES");
    reg_check(REG_POINTS, register_value(REG_POINTS), 32'hFFFF_FFFF, "POINTS");
    reg_check(REG_COLUMN_DROPS, register_value(REG_COLUMN_DROPS), 32'hFFFF_FFFF, "COLUMN_DROPS");
    reg_check(REG_BUSY_DROPS, 32'd0, 32'hFFFF_FFFF, "BUSY_DROPS");
    reg_check(REG_SPACING_DROPS, register_value(REG_SPACING_DROPS), 32'hFFFF_FFFF, "SPACING_DROPS");
    for (int i = 0; i < 4; i++)
      reg_check(REG_RANGE_DROPS0 + 12'(4 * i), register_value(REG_RANGE_DROPS0 + 12'(4 * i)), 32'hFFFF_FFFF, "RANGE_DROPS");
  endtask

  // STATUS while the core is quiet: partitions ready and idle
  task automatic check_status_idle();
    reg_check(REG_STATUS, 32'h14, 32'h7F, "STATUS idle");
  endtask

  task automatic check_status_running();
    reg_check(REG_STATUS, 32'h05, 32'h7D, "STATUS running");
  endtask

  // =========================================================================
  // Calibration window
  // =========================================================================
  // Window response edge after a lone request
  localparam int WINDOW_EDGES = 3;

  // Latest window access
  function automatic longint window_latency();
    if (window_done.size() == 0)
      return NEVER;
    return window_done[$].answered - window_done[$].taken;
  endfunction

  function automatic void window_latency_check(string what);
    longint latency;
    latency = window_latency();
    if (latency == NEVER)
      fail($sformatf("%s: no answered window access", what));
    else if (latency != 2 * (WINDOW_EDGES + 1))
      fail($sformatf("%s answered %0d cycles after its request, not loaded at the third clk_axi edge (interface 3)",
                     what, latency));
  endfunction

  task automatic cal_write(logic [31:0] data, logic [3:0] strobe, logic [1:0] expect_response = RESP_OKAY);
    logic [1:0]  response;
    bit          done;
    logic [31:0] merged;
    axi_write(REG_CAL_DATA, data, strobe, response, done);
    if (!done) begin
      fail("calibration write lost");
      return;
    end
    if (response != expect_response)
      fail($sformatf("calibration write at entry %0d answered %0d, expected %0d (specification 7)",
                     reg_cal_addr, response, expect_response));
    if (response == RESP_OKAY) begin
      merged = cal_table[reg_cal_addr];
      for (int i = 0; i < 4; i++)
        if (strobe[i])
          merged[8*i +: 8] = data[8*i +: 8];
      cal_table[reg_cal_addr] = merged;
      cal_known[reg_cal_addr] = cal_known[reg_cal_addr] || (strobe == 4'hF);
      reg_cal_addr++;
    end
  endtask

  task automatic cal_read_check(logic [1:0] expect_response = RESP_OKAY);
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    axi_read(REG_CAL_DATA, data, response, done);
    if (!done) begin
      fail("calibration read lost");
      return;
    end
    if (response != expect_response)
      fail($sformatf("calibration read at entry %0d answered %0d, expected %0d (specification 7)",
                     reg_cal_addr, response, expect_response));
    if (response == RESP_OKAY) begin
      if (cal_known[reg_cal_addr] && data != cal_table[reg_cal_addr])
        fail($sformatf("calibration entry %0d reads 0x%08h, expected 0x%08h", reg_cal_addr, data, cal_table[reg_cal_addr]));
      reg_cal_addr++;
    end
  endtask

  // Grid position of an encoder angle: linear with a small bow, flat below the field
  function automatic logic [31:0] cal_entry(int entry, int width);
    longint base;
    longint next_base;
    longint slope;
    base      = calibration_base(entry, width);
    next_base = calibration_base(entry + 1, width);
    slope     = (next_base - base) / 4;
    if (slope < 0)
      slope = 0;
    if (slope > 16383)
      slope = 16383;
    return {18'(base), 14'(slope)};
  endfunction

  function automatic longint calibration_base(int entry, int width);
    longint base;
    int     segment;
    segment = entry - FIELD_ORIGIN / 256;
    if (segment <= 0)
      return 0;
    base = (longint'(segment) * 65536) / width + ((segment * 37) % 11) - 5;
    return min_of(max_of(base, 0), POS_MAX);
  endfunction

  task automatic load_calibration(int width, int columns);
    int last;
    last = FIELD_ORIGIN / 256 + ((columns + 3) * width) / 256 + 2;
    if (last > 255)
      last = 255;
    reg_write(REG_CAL_ADDR, TABLE_FIRST);
    for (int e = TABLE_FIRST; e <= last; e++)
      cal_write(cal_entry(e, width), 4'hF);
    reg_write(REG_CAL_ADDR, TABLE_FIRST);
    for (int e = TABLE_FIRST; e <= last; e++)
      cal_read_check();
  endtask

  // =========================================================================
  // Scenario tasks
  // =========================================================================
  task automatic wait_cycles(longint count);
    repeat (count) @(negedge clk);
  endtask

  task automatic mirror_start(real target, longint cycles, int shape);
    move_from    = mirror_position;
    move_to      = target;
    move_cycles  = (cycles < 1) ? 1 : cycles;
    move_elapsed = 0;
    move_shape   = shape;
    move_active  = 1'b1;
  endtask

  task automatic mirror_wait();
    while (move_active)
      @(negedge clk);
  endtask

  function automatic real park_angle();
    return real'(FIELD_ORIGIN - PARK_MARGIN);
  endfunction

  function automatic real field_end_angle(int columns, int width);
    return real'(FIELD_ORIGIN + (columns + 1) * width + PARK_MARGIN);
  endfunction

  // Linear sweep through the field at a given column dwell
  task automatic sweep(int columns, int width, int dwell);
    real target;
    target = field_end_angle(columns, width);
    mirror_start(target, $rtoi((target - mirror_position) * real'(dwell) / real'(width)), 0);
  endtask

  task automatic wait_until_running(longint timeout);
    longint limit;
    limit = cycle + timeout;
    while (!seq_running && cycle < limit)
      @(negedge clk);
    if (!seq_running)
      fail($sformatf("no frame started within %0d cycles", timeout));
  endtask

  task automatic wait_until_stopped(longint timeout);
    longint limit;
    limit = cycle + timeout;
    while (seq_running && cycle < limit)
      @(negedge clk);
    if (seq_running)
      fail($sformatf("frame still running after %0d cycles", timeout));
  endtask

  // Every close issued and every expected record gone or accounted for
  task automatic wait_until_quiet(longint timeout);
    longint limit;
    limit = cycle + timeout;
    while ((seq_running || early_valid[0] || early_valid[1] || expected.size() > 0
            || cycle < seq_last_close + 620) && cycle < limit)
      @(negedge clk);
    if (expected.size() > 0) begin
      for (int i = 0; i < expected.size(); i++)
        if (expected[i].record[0] != 0 && (i > 0 || head_received == 0))
          drop_column(i);
      if (exp_column_drops == 0 || ready_mode == 0)
        fail($sformatf("%0d columns never arrived, first column %0d closed in cycle %0d",
                       expected.size(), expected[0].column, expected[0].close_cycle));
      expected.delete();
      head_received = 0;
    end
  endtask

  // Three returns and background per lane, the strongest in a different place on each lane
  task automatic photons_realistic(int percent = 100);
    int centers [4][3];
    int shares  [3];
    centers = '{'{180, 420, 760}, '{300, 560, 900}, '{90, 470, 640}, '{250, 520, 830}};
    shares  = '{200, 120, 80};
    for (int lane = 0; lane < 4; lane++) begin
      lane_valid_percent[lane] = percent;
      lane_return_count[lane]  = 3;
      for (int i = 0; i < 3; i++) begin
        lane_return_center[lane][i] = centers[lane][(i + lane) % 3];
        lane_return_spread[lane][i] = 2 + i;
        lane_return_share[lane][i]  = shares[i];
      end
      lane_background[lane] = 1100;
      lane_drift[lane]      = (lane & 1) ? 2 : -1;
    end
  endtask

  task automatic configure(int columns, int width, logic [23:0] threshold, logic [63:0] coef);
    mirror_width = width;
    reg_write(REG_FIELD, columns);
    reg_write(REG_THRESHOLD, threshold);
    reg_write(REG_COEF_LO, coef[31:0]);
    reg_write(REG_COEF_HI, coef[63:32]);
    for (int i = 0; i < 4; i++)
      reg_write(REG_FIRE_OFFSET0 + 12'(4 * i), lane_offset[i]);
  endtask

  task automatic bench_start();
    core_reset_hold = 1'b1;
    axi_reset_hold  = 1'b1;
    wait_cycles(POWER_ON_CYCLES + 16);
    core_reset_hold = 1'b0;
    axi_reset_hold  = 1'b0;
    wait_cycles(8);
  endtask

  // Partitions finish their reset sweep well inside this
  task automatic wait_sweep();
    while (cycle < core_reset_end + 700)
      @(negedge clk);
  endtask

  task automatic enable_mapping(bit enable);
    reg_write(REG_CONTROL, {31'd0, enable});
  endtask

  task automatic print_latency_tail(string figure, int count);
    longint worst;
    worst = 0;
    for (int i = latency_last.size() - count; i < latency_last.size(); i++)
      if (i >= 0)
        worst = max_of(worst, latency_last[i]);
    $display("FIGURE %s %0d", figure, worst);
  endtask

  // =========================================================================
  // Tests
  // =========================================================================
  localparam logic [63:0] COEF_PULSE     = 64'h0000_0103_0606_0301;
  localparam logic [63:0] COEF_SYMMETRIC = 64'h0000_0102_0303_0201;
  localparam logic [63:0] COEF_FULL      = 64'hFFFF_FFFF_FFFF_FFFF;

  // Sustained photons over a full line
  task automatic test_workload();
    int    columns;
    real   rate;
    columns = 16;
    watchdog_cycles = 40_000;
    photons_realistic();
    encoder_jitter = 1;
    mirror_position = park_angle();
    bench_start();
    encoder_on = 1'b1;
    configure(columns, 64, 24'd20000, COEF_PULSE);
    load_calibration(64, columns);
    check_configuration();
    wait_sweep();
    check_status_idle();
    enable_mapping(1'b1);
    wait_until_running(3000);
    $display("FIGURE sustained_start_ns %0d", longint'($realtime));
    sweep(columns, 64, 620);
    wait_cycles(3000);
    check_status_running();

    // Readout busy while a closed column drains
    while (cycle > seq_last_close + READY_LAG + 40)
      @(negedge clk);
    reg_check(REG_STATUS, 32'h07, 32'h7F, "STATUS draining");
    wait_until_stopped(20_000);
    wait_until_quiet(2000);
    $display("FIGURE sustained_end_ns %0d", longint'($realtime));
    check_counters();
    check_status_idle();
    rate = real'(accepted_photons) / real'((ready_cycles > 0) ? ready_cycles : 1);
    $display("FIGURE photons_per_cycle %0.3f", rate);
    $display("FIGURE close_latency_cycles %0d", latency_max);
    if (latency_columns != columns)
      fail($sformatf("%0d of %0d columns measured for close latency", latency_columns, columns));
    if (rate < 3.999)
      fail($sformatf("photons per cycle %0.3f below 4.0", rate));
  endtask

  // Flyback and inter-frame gap with register traffic
  task automatic test_idle();
    logic [31:0] data;
    watchdog_cycles = 30_000;
    photons_realistic(60);
    mirror_position = field_end_angle(12, 64);
    bench_start();
    encoder_on = 1'b1;
    configure(12, 64, 24'd20000, COEF_PULSE);
    load_calibration(64, 12);
    wait_sweep();
    check_status_idle();
    $display("FIGURE idle_start_ns %0d", longint'($realtime));

    // Flyback with mapping enabled
    mirror_start(park_angle() + 300.0, 4000, 2);
    wait_cycles(600);
    enable_mapping(1'b1);
    for (int i = 0; i < 10; i++) begin
      check_status_idle();
      reg_check(REG_CONTROL, 32'h1, 32'hFFFF_FFFF, "CONTROL");
      wait_cycles(200);
    end
    enable_mapping(1'b0);
    mirror_wait();

    // Gap with the mirror parked and the host polling
    for (int i = 0; i < 6; i++) begin
      check_configuration();
      check_counters();
      reg_write(REG_THRESHOLD, 24'd20000 + 24'(i));
      wait_cycles(150);
    end
    check_status_idle();
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    if (first_ready_cycle != NEVER)
      fail("tdc_ready high in idle (specification 4.5)");
  endtask


  // =========================================================================
  // Photon source tasks
  // =========================================================================
  task automatic lane_source(int lane, int percent, int background);
    lane_valid_percent[lane] = percent;
    lane_return_count[lane]  = 0;
    lane_background[lane]    = background;
    lane_drift[lane]         = 0;
  endtask

  task automatic lane_add_return(int lane, int center, int spread, int share);
    lane_return_center[lane][lane_return_count[lane]] = center;
    lane_return_spread[lane][lane_return_count[lane]] = spread;
    lane_return_share[lane][lane_return_count[lane]]  = share;
    lane_return_count[lane]++;
  endtask

  // Flyback to the park angle, then wait for the next frame
  task automatic return_to_park(longint cycles);
    mirror_start(park_angle(), cycles, 2);
    mirror_wait();
  endtask

  // Read back every calibration entry that the bench knows
  task automatic check_calibration(int first, int last);
    reg_write(REG_CAL_ADDR, first);
    for (int e = first; e <= last; e++)
      cal_read_check();
  endtask

  // Collisions across bank swaps, saturated returns and plateaus
  task automatic test_collide();
    int columns;
    columns = 8;
    watchdog_cycles = 40_000;
    lane_source(0, 100, 1024);
    lane_add_return(0, 300, 0, 1000);
    lane_source(1, 100, 1024);
    lane_add_return(1, 500, 0, 300);
    lane_add_return(1, 501, 0, 300);
    lane_add_return(1, 502, 0, 300);
    lane_add_return(1, 800, 1, 100);
    lane_source(2, 100, 1024);
    lane_add_return(2, 600, 0, 450);
    lane_add_return(2, 601, 0, 450);
    lane_add_return(2, 1, 0, 50);
    lane_source(3, 100, 2100);
    lane_add_return(3, 1022, 1, 250);
    lane_add_return(3, 2, 2, 200);
    lane_offset[3] = 16'hFFF0;
    mirror_position = park_angle();
    bench_start();
    encoder_on = 1'b1;
    configure(columns, 64, 24'd5000, COEF_SYMMETRIC);
    load_calibration(64, columns);
    wait_sweep();
    enable_mapping(1'b1);
    wait_until_running(3000);
    sweep(columns, 64, 600);
    wait_until_stopped(12_000);
    mirror_wait();

    // Second frame: full-scale taps saturate the filter over a five-bin plateau
    lane_source(1, 100, 1024);
    lane_add_return(1, 500, 0, 200);
    lane_add_return(1, 501, 0, 200);
    lane_add_return(1, 502, 0, 200);
    lane_add_return(1, 503, 0, 200);
    lane_add_return(1, 504, 0, 200);
    lane_source(2, 100, 1024);
    for (int b = 0; b < 5; b++) begin
      lane_add_return(2, 200 + b, 0, 100);
      lane_add_return(2, 700 + b, 0, 100);
    end
    reg_write(REG_COEF_LO, COEF_FULL[31:0]);
    reg_write(REG_COEF_HI, COEF_FULL[63:32]);
    reg_write(REG_THRESHOLD, 24'd1_000_000);
    return_to_park(1200);
    wait_until_running(4000);
    sweep(columns, 64, 600);
    wait_until_stopped(12_000);
    wait_until_quiet(2000);
    check_counters();
  endtask

  // Encoder noise on a decelerating sweep that reverses inside the field
  task automatic test_sweep();
    int columns;
    columns = 12;
    watchdog_cycles = 40_000;
    photons_realistic();
    for (int lane = 0; lane < 4; lane++)
      lane_background[lane] = 1024;
    encoder_noise      = 1;
    encoder_jitter     = 3;
    axi_response_delay = 2;
    mirror_position = park_angle();
    bench_start();
    encoder_on = 1'b1;
    configure(columns, 64, 24'd20000, COEF_PULSE);
    load_calibration(64, columns);
    wait_sweep();
    enable_mapping(1'b1);
    wait_until_running(3000);

    // Columns at first shorter than the close spacing, slowing to a stop near column 10
    mirror_start(real'(FIELD_ORIGIN) + 10.5 * 64.0, 10_000, 1);
    mirror_wait();
    wait_cycles(1500);
    if (seq_running)
      fail("frame still running after the mirror reversed");

    // Second frame, linear with noise to the end of the field
    return_to_park(1500);
    wait_until_running(4000);
    sweep(columns, 64, 640);
    wait_until_stopped(12_000);
    wait_until_quiet(2000);
    check_counters();
    if (exp_spacing_drops == 0)
      fail("the fast part of the sweep caused no spacing drops");
    if (exp_frames != 2)
      fail($sformatf("%0d frames, expected 2", exp_frames));
  endtask

  // Smallest field, clamped field size and an early end by flyback
  task automatic test_edges();
    logic [31:0] data;
    watchdog_cycles = 40_000;
    photons_realistic();
    mirror_position = park_angle();
    bench_start();
    encoder_on = 1'b1;
    configure(2, 64, 24'd20000, COEF_PULSE);
    load_calibration(64, 12);
    wait_sweep();
    enable_mapping(1'b1);
    wait_until_running(3000);
    sweep(2, 64, 600);
    wait_until_stopped(4000);
    wait_until_quiet(2000);
    print_latency_tail("edge_close_latency_cycles", 2);

    // COLUMNS outside 2 to 1022 are stored as written and used clamped
    reg_write(REG_FIELD, 32'd1023);
    reg_check(REG_FIELD, 32'd1023, 32'hFFFF_FFFF, "FIELD");
    reg_write(REG_FIELD, 32'd0);
    reg_check(REG_FIELD, 32'd0, 32'hFFFF_FFFF, "FIELD");
    return_to_park(1200);
    wait_until_running(4000);
    sweep(2, 64, 600);
    wait_until_stopped(4000);
    wait_until_quiet(2000);

    // Flyback in the middle of interval 7 of a ten-column field
    reg_write(REG_FIELD, 32'd10);
    return_to_park(1200);
    wait_until_running(4000);
    mirror_start(real'(FIELD_ORIGIN) + 7.5 * 64.0, 4700, 0);
    mirror_wait();
    return_to_park(900);
    if (seq_running)
      fail("frame still running after the flyback");
    reg_write(REG_FIELD, 32'd2);
    wait_until_quiet(2500);
    print_latency_tail("early_end_close_latency_cycles", 2);

    // The flyback rearms the next frame
    wait_until_running(4000);
    sweep(2, 64, 600);
    wait_until_stopped(4000);
    wait_until_quiet(2000);
    check_counters();
    if (exp_frames != 4)
      fail($sformatf("%0d frames, expected 4", exp_frames));
  endtask

  // Mapping disabled and enabled again in mid-frame
  task automatic disable_in_frame();
    photon_pause = 1'b1;
    enable_mapping(1'b0);
    wait_until_stopped(200);
    wait_cycles(10);
    photon_pause = 1'b0;
    enable_mapping(1'b1);
  endtask

  task automatic test_remap();
    int columns;
    columns = 12;
    watchdog_cycles = 45_000;
    photons_realistic();
    mirror_position = park_angle();
    bench_start();
    encoder_on = 1'b1;
    configure(columns, 64, 24'd20000, COEF_PULSE);
    load_calibration(64, columns);
    wait_sweep();
    enable_mapping(1'b1);
    wait_until_running(3000);
    sweep(columns, 64, 600);

    // Away from crossings: the lower column closes at once
    while (seq_grid_max < 6)
      @(negedge clk);
    wait_cycles(250);
    disable_in_frame();
    mirror_wait();
    return_to_park(900);
    wait_until_running(4000);
    sweep(columns, 64, 600);

    // Just after a close: the lower close waits for the spacing, and the quick return must wait for the drains
    while (seq_grid_max < 5)
      @(negedge clk);
    wait_cycles(20);
    disable_in_frame();
    mirror_start(park_angle(), 500, 2);
    mirror_wait();
    wait_until_running(5000);
    sweep(columns, 64, 600);
    wait_until_stopped(12_000);
    wait_until_quiet(2000);
    check_counters();
    if (exp_frames != 3)
      fail($sformatf("%0d frames, expected 3", exp_frames));
  endtask

  // Stream held off until the FIFO is full and columns drop, then released
  task automatic test_backpressure();
    int columns;
    columns = 36;
    watchdog_cycles = 45_000;
    for (int lane = 0; lane < 4; lane++) begin
      lane_source(lane, 100, 1024);
      lane_add_return(lane, (lane & 1) ? 820 - 100 * lane : 150 + 200 * lane, 1, 220);
      lane_add_return(lane, (lane & 1) ? 200 + 60 * lane : 900 - 150 * lane, 2, 160);
    end
    mirror_position = park_angle();
    bench_start();
    encoder_on = 1'b1;
    configure(columns, 64, 24'd20000, COEF_PULSE);
    load_calibration(64, columns);
    wait_sweep();
    ready_mode = 1;
    enable_mapping(1'b1);
    wait_until_running(3000);
    sweep(columns, 64, 580);

    // Release while the FIFO is full and closes keep coming
    while (exp_column_drops == 0 && !(expected.size() > 0 && expected[expected.size() - 1].column >= 34))
      @(negedge clk);
    wait_cycles(700);
    ready_mode = 0;
    wait_cycles(1500);
    ready_mode    = 2;
    ready_percent = 40;
    wait_until_stopped(12_000);
    wait_cycles(600);
    ready_mode = 0;
    wait_until_quiet(3000);
    check_counters();
    if (exp_column_drops == 0)
      fail("no column dropped with the stream held off (specification 4.6)");
  endtask

  // Core reset alone while records stream, in mid-drain, and during a pending window access
  task automatic core_reset_pulse(int cycles);
    core_reset_hold = 1'b1;
    wait_cycles(cycles);
    core_reset_hold = 1'b0;
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    bit          status_done;
    logic [31:0] status;
    logic [7:0]  cal_addr_before;
    int          cancelled;
    int          served;
    logic [7:0]  probe_entry;
    int          columns;
    columns = 12;
    watchdog_cycles = 110_000;
    photons_realistic();
    mirror_position = park_angle();
    bench_start();
    encoder_on = 1'b1;
    configure(columns, 64, 24'd20000, COEF_PULSE);
    load_calibration(64, columns);
    wait_sweep();
    enable_mapping(1'b1);
    wait_until_running(3000);
    ready_mode    = 2;
    ready_percent = 50;
    sweep(columns, 64, 600);

    // Reset while a column's records leave through the FIFO and reports wait in the partitions
    while (!(m_axis_tvalid && seq_grid_max >= 6))
      @(negedge clk);
    wait_cycles(2);
    core_reset_hold = 1'b1;
    wait_cycles(6);
    reg_check(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL in core reset");
    reg_check(REG_FRAMES, 32'h0, 32'hFFFF_FFFF, "FRAMES in core reset");
    reg_check(REG_POINTS, 32'h0, 32'hFFFF_FFFF, "POINTS in core reset");
    reg_check(REG_RANGE_DROPS0, 32'h0, 32'hFFFF_FFFF, "RANGE_DROPS0 in core reset");
    reg_read(REG_STATUS, data);
    if (data != 32'h0 && data != 32'h8)
      fail($sformatf("STATUS reads 0x%08h in core reset, expected reset value 0 (bit 3 tolerated)", data));
    note($sformatf("STATUS in core reset 0x%08h", data));
    cal_addr_before = reg_cal_addr;
    cal_read_check(RESP_SLVERR);
    cal_write(32'hDEAD_BEEF, 4'hF, RESP_SLVERR);
    check_configuration();
    reg_check(REG_CAL_ADDR, {24'd0, cal_addr_before}, 32'hFFFF_FFFF, "CAL_ADDR after SLVERR");
    core_reset_hold = 1'b0;
    ready_mode      = 0;
    wait_cycles(3);

    // First access after the reset
    enable_mapping(1'b1);
    reg_check(REG_CONTROL, 32'h1, 32'hFFFF_FFFF, "CONTROL after reset");
    mirror_wait();
    return_to_park(900);
    wait_until_running(4000);
    sweep(columns, 64, 600);

    // Reset in the middle of a drain
    while (seq_grid_max < 5)
      @(negedge clk);
    wait_cycles(250);
    core_reset_pulse(10);
    wait_cycles(3);
    enable_mapping(1'b1);
    mirror_wait();
    return_to_park(900);
    wait_until_running(4000);
    sweep(columns, 64, 600);
    wait_until_stopped(12_000);

    // Window write served while the readout flushes
    enable_mapping(1'b0);
    probe_entry = reg_cal_addr;
    status_done = 1'b0;
    fork
      cal_write(32'h1234_5678, 4'hF);
      begin
        wait_cycles(2);
        axi_read(REG_STATUS, status, response, status_done);
      end
    join
    window_latency_check("window write while the readout flushes");
    if (!status_done)
      fail("STATUS read beside a window write lost");
    else if (status[STATUS_IDLE] || status[STATUS_RUNNING])
      fail($sformatf("STATUS 0x%08h beside the window write, where the readout should still flush", status));
    if (status_done && last_r_cycle < last_b_cycle && !status[STATUS_CAL_PENDING])
      fail($sformatf("STATUS 0x%08h without calibration access pending while the write waits", status));

    // Core reset stepped across a window write
    cancelled = 0;
    served    = 0;
    for (int step = 0; step < 6; step++) begin
      longint      write_count;
      logic [31:0] value;
      logic [31:0] entry;
      value           = random_word();
      reg_write(REG_CAL_ADDR, probe_entry);
      cal_addr_before = reg_cal_addr;
      write_count     = axi_w_count;
      fork
        axi_write(REG_CAL_DATA, value, 4'hF, response, done);
        begin
          while (axi_w_count == write_count)
            @(negedge clk);
          wait_cycles(step);
          core_reset_pulse(6);
        end
      join
      if (!done) begin
        fail($sformatf("window write beside a core reset (step %0d) never answered", step));
      end else if (response == RESP_OKAY) begin
        cal_table[reg_cal_addr] = value;
        cal_known[reg_cal_addr] = 1'b1;
        reg_cal_addr++;
        served++;
      end else if (response == RESP_SLVERR) begin
        cancelled++;
      end
      note($sformatf("window write with a core reset %0d cycles after its data answered %0d", step, response));
      wait_cycles(4);
      reg_check(REG_CAL_ADDR, {24'd0, reg_cal_addr}, 32'hFFFF_FFFF, "CAL_ADDR after a window write beside a core reset");
      if (done && response == RESP_SLVERR) begin
        reg_write(REG_CAL_ADDR, cal_addr_before);
        axi_read(REG_CAL_DATA, entry, response, done);
        if (done && response == RESP_OKAY)
          reg_cal_addr++;
        if (!done || response != RESP_OKAY)
          fail("window read after a cancelled write not answered OKAY");
        else if (cal_known[cal_addr_before] && entry != cal_table[cal_addr_before])
          note($sformatf("entry %0d reads 0x%08h after a cancelled write of 0x%08h (step %0d), was 0x%08h",
                         cal_addr_before, entry, value, step, cal_table[cal_addr_before]));
        cal_table[cal_addr_before] = entry;
        cal_known[cal_addr_before] = 1'b1;
      end
    end
    if (cancelled == 0 || served == 0)
      fail($sformatf("stepped core reset left %0d window writes served and %0d cancelled, expected some of each",
                     served, cancelled));
    wait_sweep();
    check_calibration(TABLE_FIRST, TABLE_FIRST + 4);
    check_counters();
    check_status_idle();

    // Resets stepped across the output of a column's records, short frames
    reg_write(REG_FIELD, 32'd3);
    for (int step = 0; step < 12; step++) begin
      longint target;
      enable_mapping(1'b1);
      return_to_park(600);
      wait_until_running(4000);
      ready_mode    = 2;
      ready_percent = 50;
      sweep(3, 64, 600);
      while (!(expected.size() > 0 && expected[expected.size() - 1].column >= 1))
        @(negedge clk);
      target = expected[expected.size() - 1].close_cycle + 522 + 2 * step;
      while (cycle < target)
        @(negedge clk);
      core_reset_pulse(8);
      ready_mode = 0;
      wait_cycles(3);
      mirror_wait();
    end
    enable_mapping(1'b1);
    return_to_park(600);
    wait_until_running(4000);
    sweep(3, 64, 600);
    wait_until_stopped(4000);
    wait_until_quiet(2000);
    check_counters();
  endtask

  // AXI reset alone in mid-frame: the frame goes on with its shadow configuration
  task automatic test_axi_reset();
    logic [1:0]  response;
    bit          done;
    longint      write_count;
    int          columns;
    columns = 12;
    watchdog_cycles = 45_000;
    photons_realistic();
    mirror_position = park_angle();
    bench_start();
    encoder_on = 1'b1;
    configure(columns, 64, 24'd20000, COEF_PULSE);
    load_calibration(64, columns);
    wait_sweep();
    enable_mapping(1'b1);
    wait_until_running(3000);
    sweep(columns, 64, 600);
    while (seq_grid_max < 5)
      @(negedge clk);
    wait_cycles(200);

    // CONTROL write accepted but not answered when the reset arrives: mapping stays enabled
    axi_response_delay = 6;
    write_count        = axi_w_count;
    fork
      begin
        axi_write(REG_CONTROL, 32'h0, 4'hF, response, done);
      end
      begin
        while (axi_w_count == write_count)
          @(negedge clk);
        axi_reset_hold = 1'b1;
        wait_cycles(12);
        reset_axi_registers();
        axi_reset_hold = 1'b0;
      end
    join
    if (done)
      fail("write answered across an AXI reset");
    axi_response_delay = 0;

    // First access after the reset, presented while clk_axi is still stopped
    @(negedge clk);
    axi_write(REG_FIELD, 32'd6, 4'hF, response, done, 1'b1);
    if (!done || response != RESP_OKAY)
      fail("first write after the AXI reset not accepted");
    else
      note_register_write(REG_FIELD, 32'd6);
    check_configuration();
    for (int i = 0; i < 2; i++)
      reg_write(REG_FIRE_OFFSET0 + 12'(4 * i), lane_offset[i]);
    if (!seq_running)
      fail("frame stopped by the AXI reset (specification 6)");
    wait_until_stopped(12_000);
    wait_until_quiet(2000);

    // Next frame takes the configuration as reset and rewritten
    return_to_park(900);
    wait_until_running(4000);
    sweep(6, 64, 600);
    wait_until_stopped(8000);
    wait_until_quiet(2000);
    check_counters();

    // AXI reset stepped across a window read's SRAM cycle: the read gets no response
    enable_mapping(1'b0);
    wait_cycles(20);
    for (int step = 0; step < 14; step++) begin
      logic [31:0] data;
      longint      read_count;
      reg_write(REG_CAL_ADDR, TABLE_FIRST + step % 4);
      read_count = axi_ar_count;
      fork
        axi_read(REG_CAL_DATA, data, response, done);
        begin
          while (axi_ar_count == read_count)
            @(negedge clk);
          wait_cycles(step / 2);
          axi_reset_hold = 1'b1;
          wait_cycles(1 + step % 2);
          reset_axi_registers();
          axi_reset_hold = 1'b0;
        end
      join
      if (done && last_r_cycle >= axi_reset_start)
        fail($sformatf("window read answered across an AXI reset (step %0d, specification 6)", step));
      else if (done)
        note($sformatf("window read answered before the AXI reset of step %0d", step));
      wait_cycles(16);
      check_calibration(TABLE_FIRST, TABLE_FIRST + 1);
    end
    check_configuration();
    check_status_idle();
  endtask

  // Calibration window, register map and enable after wake
  task automatic test_calib();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] read_data;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    bit          write_done;
    bit          read_done;
    logic [7:0]  cal_addr_before;
    int          columns;
    columns = 8;
    watchdog_cycles = 45_000;
    photons_realistic();
    mirror_position = park_angle();
    bench_start();
    encoder_on = 1'b1;

    // Reset values, unlisted addresses, read-only registers
    check_configuration();
    check_counters();
    for (int i = 0; i < 6; i++) begin
      logic [11:0] address;
      address = (i == 0) ? 12'h01C : (i == 1) ? 12'h038 : (i == 2) ? 12'h03C : (i == 3) ? 12'h064 : (i == 4) ? 12'h100 : 12'hFFC;
      reg_write(address, 32'hFFFF_FFFF);
      reg_check(address, 32'h0, 32'hFFFF_FFFF, "unlisted");
    end
    for (int i = 0; i < 8; i++) begin
      logic [11:0] address;
      address = (i < 6) ? REG_FIELD + 12'(4 * i) : REG_FIRE_OFFSET0 + 12'(4 * (i - 6));
      if (address == 12'h01C)
        continue;
      reg_write(address, random_word());
      reg_check(address, register_value(address), 32'hFFFF_FFFF, "read back");
    end
    reset_registers_to_test_values();

    // Whole table in idle, address wraps after entry 255
    reg_write(REG_CAL_ADDR, 0);
    for (int e = 0; e < 256; e++)
      cal_write(random_word(), 4'hF);
    reg_check(REG_CAL_ADDR, 32'h0, 32'hFFFF_FFFF, "CAL_ADDR after 256 writes");
    for (int e = 0; e < 256; e++)
      cal_read_check();
    reg_check(REG_CAL_ADDR, 32'h0, 32'hFFFF_FFFF, "CAL_ADDR after 256 reads");

    // Byte strobes
    reg_write(REG_CAL_ADDR, 100);
    for (int i = 0; i < 6; i++)
      cal_write(random_word(), (i == 0) ? 4'b0001 : (i == 1) ? 4'b0010 : (i == 2) ? 4'b0100 :
                               (i == 3) ? 4'b1000 : (i == 4) ? 4'b0101 : 4'b0000);
    for (int i = 100; i < 106; i++)
      cal_known[i] = 1'b1;
    check_calibration(100, 105);

    // Read and write of one register at the same edge
    old_value = reg_threshold;
    data      = 32'h00AB_CDEF;
    fork
      axi_write(REG_THRESHOLD, data, 4'hF, write_response, write_done);
      axi_read(REG_THRESHOLD, read_data, read_response, read_done);
    join
    if (!write_done || !read_done || write_response != RESP_OKAY || read_response != RESP_OKAY)
      fail("concurrent register write and read not answered OKAY");
    else if (last_ar_cycle <= last_w_cycle && read_data != old_value)
      fail($sformatf("read at the edge of a write returned 0x%08h, expected the old 0x%08h (interface 5)", read_data, old_value));
    else if (read_data != old_value && read_data != data)
      fail($sformatf("read beside a write returned 0x%08h", read_data));
    note_register_write(REG_THRESHOLD, data);

    // Window read and write both pending: the write goes first
    reg_write(REG_CAL_ADDR, 40);
    data = random_word();
    fork
      axi_write(REG_CAL_DATA, data, 4'hF, write_response, write_done);
      axi_read(REG_CAL_DATA, read_data, read_response, read_done);
    join
    if (!write_done || !read_done || write_response != RESP_OKAY || read_response != RESP_OKAY)
      fail("concurrent window write and read not answered OKAY");
    else if (max_of(last_aw_cycle, last_w_cycle) < min_of(last_b_cycle, last_r_cycle) && last_ar_cycle < min_of(last_b_cycle, last_r_cycle)) begin
      if (read_data != cal_table[41])
        fail($sformatf("window read beside a pending write returned 0x%08h, expected entry 41 0x%08h (interface 5)", read_data, cal_table[41]));
    end else begin
      note("window write and read were not pending together");
    end
    cal_table[40] = data;
    reg_cal_addr  = 42;
    check_calibration(39, 42);

    // Read answer held by the master while a window write completes
    axi_response_delay = 10;
    data = random_word();
    fork
      reg_check(REG_COEF_LO, register_value(REG_COEF_LO), 32'hFFFF_FFFF, "COEF_LO beside a window write");
      begin
        wait_cycles(2);
        cal_write(data, 4'hF);
      end
    join
    axi_response_delay = 0;
    check_calibration(40, 44);

    check_test_mode_window(200);

    // Calibration for the frame, then accesses while mapping runs
    // Only lane 2 sees photons, so that partition 2 reports the first column
    // after the empty reports of the other three.
    for (int lane = 0; lane < 4; lane++)
      if (lane != 2)
        lane_valid_percent[lane] = 0;
    lane_background[2] = 1000;
    configure(columns, 64, 24'd20000, COEF_PULSE);
    load_calibration(64, columns);
    wait_sweep();
    check_status_idle();
    enable_mapping(1'b1);
    cal_addr_before = reg_cal_addr;
    cal_read_check(RESP_SLVERR);
    cal_write(32'h0, 4'hF, RESP_SLVERR);
    wait_until_running(3000);
    cal_write(32'h0, 4'hF, RESP_SLVERR);
    cal_read_check(RESP_SLVERR);
    reg_check(REG_CAL_ADDR, {24'd0, cal_addr_before}, 32'hFFFF_FFFF, "CAL_ADDR after SLVERR");
    sweep(columns, 64, 600);
    wait_cycles(1000);
    check_status_running();
    wait_until_stopped(12_000);
    wait_until_quiet(2000);
    enable_mapping(1'b0);
    wait_cycles(50);
    check_status_idle();
    check_calibration(TABLE_FIRST, TABLE_FIRST + 6);

    // Window during a core reset in idle
    core_reset_hold = 1'b1;
    wait_cycles(6);
    cal_addr_before = reg_cal_addr;
    cal_read_check(RESP_SLVERR);
    cal_write(32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    reg_check(REG_CAL_ADDR, {24'd0, cal_addr_before}, 32'hFFFF_FFFF, "CAL_ADDR after SLVERR in reset");
    core_reset_hold = 1'b0;
    wait_sweep();
    check_calibration(TABLE_FIRST, TABLE_FIRST + 6);
    check_counters();
  endtask

  // Test mode in idle: window writes are lost and reads return the last read before it rose
  task automatic check_test_mode_window(int entry);
    logic [31:0] first_value;
    logic [31:0] other_value;
    logic [31:0] lost_value;
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    first_value = random_word();
    other_value = ~first_value;
    lost_value  = first_value ^ 32'h5A5A_0FF0;
    reg_write(REG_CAL_ADDR, entry);
    cal_write(first_value, 4'hF);
    cal_write(other_value, 4'hF);
    reg_write(REG_CAL_ADDR, entry);
    cal_read_check();
    check_status_idle();

    @(negedge clk);
    test_mode = 1'b1;
    wait_cycles(4);
    reg_write(REG_CAL_ADDR, entry);
    axi_write(REG_CAL_DATA, lost_value, 4'hF, response, done);
    if (!done || response != RESP_OKAY)
      fail("window write in test mode not answered OKAY");
    else
      reg_cal_addr++;
    reg_check(REG_CAL_ADDR, entry + 1, 32'hFFFF_FFFF, "CAL_ADDR after a window write in test mode");
    for (int i = 0; i < 2; i++) begin
      reg_write(REG_CAL_ADDR, entry + 1 - i);
      axi_read(REG_CAL_DATA, data, response, done);
      if (done && response == RESP_OKAY)
        reg_cal_addr++;
      if (!done || response != RESP_OKAY)
        fail("window read in test mode not answered OKAY");
      else if (data != first_value)
        fail($sformatf("window read of entry %0d in test mode returned 0x%08h, expected 0x%08h from the last read before test mode (specification 6)",
                       entry + 1 - i, data, first_value));
    end
    check_configuration();
    check_counters();
    check_status_idle();
    @(negedge clk);
    test_mode = 1'b0;
    wait_cycles(4);

    // The table kept its contents
    reg_write(REG_CAL_ADDR, entry);
    cal_read_check();
    cal_read_check();
    check_status_idle();
  endtask

  task automatic reset_registers_to_test_values();
    reg_write(REG_FIELD, FIELD_RESET);
    reg_write(REG_THRESHOLD, THRESHOLD_RESET);
    reg_write(REG_COEF_LO, COEF_RESET);
    reg_write(REG_COEF_HI, COEF_RESET);
  endtask

  // =========================================================================
  // Stream stall bit
  // =========================================================================
  task automatic status_expect(bit stalled, string what, bit present_now = 1'b0);
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    axi_read(REG_STATUS, data, response, done, present_now);
    if (!done || response != RESP_OKAY)
      fail($sformatf("STATUS read %s not answered OKAY", what));
    else if (data[STATUS_STALLED] != stalled)
      fail($sformatf("STATUS 0x%08h %s, expected bit 6 at %0d (interface 3)", data, what, stalled));
  endtask

  // Read presented at negedge load_cycle - 3, taken at the next clk_axi edge
  task automatic status_read_at(longint load_cycle, output logic [31:0] data, output bit done);
    logic [1:0] response;
    done = 1'b0;
    if (!ends_axi_edge(load_cycle)) begin
      fail($sformatf("probe planned for cycle %0d, which does not end with a clk_axi edge", load_cycle));
      return;
    end
    do
      @(posedge clk);
    while (cycle < load_cycle - 4);
    if (cycle != load_cycle - 4) begin
      fail($sformatf("probe for cycle %0d planned too late", load_cycle));
      return;
    end
    @(negedge clk);
    axi_read(REG_STATUS, data, response, done, 1'b1);
  endtask

  // Read loaded at an edge of the given kind. Without load_cycle the bench
  // steers m_axis_tready around the edge that the read lands on.
  task automatic status_probe(stream_edge_t kind, longint load_cycle = NEVER);
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    probe_edge  = kind;
    probe_steer = (load_cycle == NEVER);
    probe_cycle = load_cycle;
    probe_armed = 1'b1;
    if (probe_steer)
      axi_read(REG_STATUS, data, response, done);
    else
      status_read_at(load_cycle, data, done);
    if (!done || probe_armed) begin
      fail($sformatf("probe read where %s lost", edge_text(kind)));
      probe_armed = 1'b0;
      probe_steer = 1'b0;
      probe_cycle = NEVER;
    end else if (status_edge == kind && data[STATUS_STALLED] != (kind == EDGE_BEGIN)) begin
      fail($sformatf("STATUS 0x%08h read where %s, expected bit 6 at %0d (interface 5)", data, edge_text(kind),
                     kind == EDGE_BEGIN));
    end else begin
      note($sformatf("STATUS 0x%08h read where %s", data, edge_text(status_edge)));
    end
  endtask

  // Reads in a stall: plain, where it ends and where it begins again
  task automatic stall_edges();
    while (!m_axis_tvalid)
      @(negedge clk);
    status_expect(1'b1, "with a record waiting");
    status_probe(EDGE_END);
    status_probe(EDGE_BEGIN);
    status_expect(1'b1, "with a record waiting after the probes");
  endtask

  task automatic stream_drain();
    ready_mode = 0;
    while (expected.size() > 0 || m_axis_tvalid)
      @(negedge clk);
    ready_mode = 1;
    wait_cycles(4);
    status_expect(1'b0, "with the stream drained");
  endtask

  // STATUS bit 6 at the edges of a stall and across each reset alone
  task automatic test_stall();
    int     columns;
    longint close_cycle;
    longint rise_latency;
    longint rise_cycle;
    bit     rise_read;
    bit     after_rise_read;
    columns = 10;
    watchdog_cycles = 12_000;
    photons_realistic();
    mirror_position = park_angle();
    bench_start();
    encoder_on = 1'b1;
    configure(columns, 64, 24'd20000, COEF_PULSE);
    load_calibration(64, columns);
    wait_sweep();

    // Receiver not ready, nothing to send
    ready_mode = 1;
    wait_cycles(4);
    check_status_idle();
    enable_mapping(1'b1);
    wait_until_running(3000);
    sweep(columns, 64, 600);

    // First column: latency from its close to its first record on an idle stream
    while (expected.size() == 0)
      @(negedge clk);
    close_cycle = expected[0].close_cycle;
    while (stream_rise_cycle < close_cycle)
      @(negedge clk);
    rise_latency = stream_rise_cycle - close_cycle;
    note($sformatf("first record %0d cycles after the close", rise_latency));
    stall_edges();
    stream_drain();

    // Later columns: the first record is expected the same latency after the
    // close, and the read goes to the edge that raises m_axis_tvalid or to the
    // next one, which begins the stall, whichever is a clk_axi edge.
    rise_read       = 1'b0;
    after_rise_read = 1'b0;
    while (!(rise_read && after_rise_read)) begin
      while (!(expected.size() > 0 && expected[0].close_cycle > close_cycle) && seq_running)
        @(negedge clk);
      if (expected.size() == 0) begin
        fail("frame ended before reads met both edges of a record's arrival");
        break;
      end
      close_cycle = expected[0].close_cycle;
      rise_cycle  = close_cycle + rise_latency;
      if (ends_axi_edge(rise_cycle - 1)) begin
        status_probe(EDGE_RISE, rise_cycle - 1);
        rise_read = 1'b1;
      end else begin
        status_probe(EDGE_BEGIN, rise_cycle);
        after_rise_read = 1'b1;
      end
      stall_edges();
      if (!(rise_read && after_rise_read))
        stream_drain();
    end

    // AXI reset alone in the stall: the first read samples the stream
    axi_reset_hold = 1'b1;
    wait_cycles(12);
    reset_axi_registers();
    axi_reset_hold = 1'b0;
    do
      @(posedge clk);
    while (axi_port_reset);
    @(negedge clk);
    status_expect(1'b1, "in the first read after an AXI reset, record waiting", 1'b1);

    // Core reset in the stall: the stream is idle until records wait again
    status_expect(1'b1, "with a record waiting before a core reset");
    core_reset_hold = 1'b1;
    wait_cycles(6);
    reg_check(REG_STATUS, 32'h8, 32'hFFFF_FFFF, "STATUS in core reset");
    core_reset_hold = 1'b0;
    do
      @(posedge clk);
    while (core_port_reset);
    @(negedge clk);
    if (s_axil_phase)
      @(negedge clk);
    status_expect(1'b0, "in the first read after a core reset", 1'b1);
    wait_sweep();
    status_expect(1'b0, "after the reset sweep");
    ready_mode = 0;

    note($sformatf("STATUS bit 6 read %0d times as 0 and %0d times as 1; reads where m_axis_tvalid rises %0d, stalls begin %0d, stalls end %0d",
                   status_reads[0], status_reads[1], status_edges[EDGE_RISE], status_edges[EDGE_BEGIN], status_edges[EDGE_END]));
    if (status_reads[0] == 0 || status_reads[1] == 0)
      fail("STATUS bit 6 did not read both values");
    if (status_edges[EDGE_RISE] == 0 || status_edges[EDGE_BEGIN] == 0 || status_edges[EDGE_END] == 0)
      fail("STATUS reads did not meet every stall edge");
  endtask

  // =========================================================================
  // Register port with the stream held after a frame
  // =========================================================================
  // Latest answered access to an address
  function automatic access_timing_t answered_access(bit write, logic [11:0] address);
    access_timing_t none;
    none = access_timing_t'{address, NEVER, NEVER, NEVER};
    if (write) begin
      for (int i = write_done.size() - 1; i >= 0; i--)
        if (write_done[i].address == address)
          return write_done[i];
    end else begin
      for (int i = read_done.size() - 1; i >= 0; i--)
        if (read_done[i].address == address)
          return read_done[i];
    end
    return none;
  endfunction

  // A register access behind a window access has its address taken at the first edge, or
  // at the edge after the window response, and its response loaded at the next edge.
  function automatic void register_behind_window(bit write, logic [11:0] address, string what);
    access_timing_t window;
    access_timing_t access;
    window = answered_access(write, REG_CAL_DATA);
    access = answered_access(write, address);
    if (access.answered == NEVER || window.answered == NEVER || access.taken < window.taken) begin
      fail($sformatf("%s: no answer behind the window access", what));
      return;
    end
    if (access.taken != access.offered && access.taken > window.answered + 2)
      fail($sformatf("%s offered in cycle %0d and taken in cycle %0d, after the window answer in cycle %0d",
                     what, access.offered, access.taken, window.answered));
    if (access.answered != access.taken + 4)
      fail($sformatf("%s taken in cycle %0d and answered in cycle %0d, not loaded at the next clk_axi edge (interface 3)",
                     what, access.taken, access.answered));
  endfunction

  // Stream held for two accesses
  task automatic hold_stream_for(ref bit [1:0] done, input longint cycles, input string what);
    longint limit;
    limit = cycle + cycles;
    while (done != 2'b11 && cycle < limit)
      @(negedge clk);
    if (done != 2'b11) begin
      fail($sformatf("%s not answered within %0d cycles while m_axis_tready is held low", what, cycles));
      ready_mode = 0;
    end
  endtask

  // Both accesses of a pair come from one thread, so that they share the channel's
  // handshakes without a race. The second is offered gap cycles after the first.
  task automatic axi_read_pair(input logic [1:0][11:0] address, input int gap, output logic [1:0][31:0] data,
                               output logic [1:0][1:0] response, output bit [1:0] done);
    int     offered;
    int     taken;
    int     answered;
    longint start;
    done     = '0;
    response = 'x;
    data     = 'x;
    offered  = 1;
    taken    = 0;
    answered = 0;
    axi_wait_drive();
    if (axi_abort)
      return;
    start          = cycle;
    s_axil_arvalid = 1'b1;
    s_axil_araddr  = address[0];
    s_axil_rready  = 1'b1;
    forever begin
      axi_wait_edge();
      if (axi_abort)
        break;
      if (s_axil_arvalid && s_axil_arready)
        taken++;
      if (s_axil_rvalid && s_axil_rready) begin
        if (answered >= taken)
          fail("read response before the read was accepted");
        data[answered]     = s_axil_rdata;
        response[answered] = s_axil_rresp;
        done[answered]     = 1'b1;
        answered++;
      end
      if (cycle - start > axi_timeout_cycles) begin
        fail($sformatf("AXI reads of 0x%03h and 0x%03h not answered within %0d cycles", address[0], address[1],
                       axi_timeout_cycles));
        break;
      end
      @(negedge clk);
      if (axi_abort || answered == 2)
        break;
      if (offered == 1 && taken == 1 && cycle - start >= gap) begin
        s_axil_araddr = address[1];
        offered       = 2;
      end
      s_axil_arvalid = offered > taken;
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b0;
  endtask

  // Two writes on one channel
  task automatic axi_write_pair(input logic [1:0][11:0] address, input logic [1:0][31:0] data, input int gap,
                                output logic [1:0][1:0] response, output bit [1:0] done);
    int     offered;
    int     address_taken;
    int     data_taken;
    int     answered;
    longint start;
    done          = '0;
    response      = 'x;
    offered       = 1;
    address_taken = 0;
    data_taken    = 0;
    answered      = 0;
    axi_wait_drive();
    if (axi_abort)
      return;
    start          = cycle;
    s_axil_awvalid = 1'b1;
    s_axil_awaddr  = address[0];
    s_axil_wvalid  = 1'b1;
    s_axil_wdata   = data[0];
    s_axil_wstrb   = 4'hF;
    s_axil_bready  = 1'b1;
    forever begin
      axi_wait_edge();
      if (axi_abort)
        break;
      if (s_axil_awvalid && s_axil_awready)
        address_taken++;
      if (s_axil_wvalid && s_axil_wready)
        data_taken++;
      if (s_axil_bvalid && s_axil_bready) begin
        if (answered >= min_of(address_taken, data_taken))
          fail("write response before the write was accepted");
        response[answered] = s_axil_bresp;
        done[answered]     = 1'b1;
        answered++;
      end
      if (cycle - start > axi_timeout_cycles) begin
        fail($sformatf("AXI writes to 0x%03h and 0x%03h not answered within %0d cycles", address[0], address[1],
                       axi_timeout_cycles));
        break;
      end
      @(negedge clk);
      if (axi_abort || answered == 2)
        break;
      if (offered == 1 && address_taken == 1 && data_taken == 1 && cycle - start >= gap) begin
        s_axil_awaddr = address[1];
        s_axil_wdata  = data[1];
        offered       = 2;
      end
      s_axil_awvalid = offered > address_taken;
      s_axil_wvalid  = offered > data_taken;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b0;
  endtask

  // Window and register accesses behind a held stream
  task automatic test_window_flush();
    int                columns;
    logic [1:0][31:0]  data;
    logic [1:0][1:0]   response;
    bit [1:0]          done;
    logic [7:0]        entry;
    columns = 2;
    watchdog_cycles = 12_000;
    photons_realistic();
    mirror_position = park_angle();
    bench_start();
    encoder_on = 1'b1;
    configure(columns, 64, 24'd100, COEF_PULSE);
    load_calibration(64, columns);
    wait_sweep();

    // Receiver not ready from the frame start
    ready_mode = 1;
    enable_mapping(1'b1);
    wait_until_running(3000);
    sweep(columns, 64, 300);
    wait_until_stopped(4000);
    while (cycle < seq_last_close + CLOSE_LATENCY + 10)
      @(negedge clk);
    if (expected.size() == 0)
      fail("no record waits in the top after the frame");
    reg_check(REG_STATUS, 32'h46, 32'h7F, "STATUS with the stream held after the frame");

    // Window read, STATUS read behind it
    entry = TABLE_FIRST + 1;
    reg_write(REG_CAL_ADDR, entry);
    fork
      axi_read_pair({REG_STATUS, REG_CAL_DATA}, 20, data, response, done);
      hold_stream_for(done, 400, "window read and STATUS read");
    join
    if (!done[0] || response[0] != RESP_OKAY) begin
      fail($sformatf("window read with the stream held answered %0d, expected OKAY (specification 7)", response[0]));
    end else begin
      reg_cal_addr++;
      if (data[0] != cal_table[entry])
        fail($sformatf("calibration entry %0d reads 0x%08h, expected 0x%08h", entry, data[0], cal_table[entry]));
      window_latency_check("window read with the stream held");
    end
    if (!done[1] || response[1] != RESP_OKAY)
      fail("STATUS read behind the window read not answered OKAY");
    else if ((data[1] & 32'h5F) != 32'h46)
      fail($sformatf("STATUS 0x%08h behind the window read, expected 0x46 apart from bit 5", data[1]));
    register_behind_window(1'b0, REG_STATUS, "STATUS read");

    // Window write, THRESHOLD write behind it
    if (ready_mode == 1) begin
      data[0] = random_word();
      data[1] = 32'd120;
      entry   = reg_cal_addr;
      fork
        axi_write_pair({REG_THRESHOLD, REG_CAL_DATA}, data, 20, response, done);
        hold_stream_for(done, 400, "window write and THRESHOLD write");
      join
      if (!done[0] || response[0] != RESP_OKAY) begin
        fail($sformatf("window write with the stream held answered %0d, expected OKAY (specification 7)", response[0]));
      end else begin
        cal_table[entry] = data[0];
        cal_known[entry] = 1'b1;
        reg_cal_addr++;
        window_latency_check("window write with the stream held");
      end
      if (!done[1] || response[1] != RESP_OKAY)
        fail("THRESHOLD write behind the window write not answered OKAY");
      else
        note_register_write(REG_THRESHOLD, data[1]);
      register_behind_window(1'b1, REG_THRESHOLD, "THRESHOLD write");
    end

    // CAL_ADDR write behind a window read
    if (ready_mode == 1) begin
      logic [31:0] read_data;
      logic [1:0]  read_response;
      logic [1:0]  write_response;
      bit          read_done;
      bit          write_done;
      entry = reg_cal_addr;
      fork
        axi_read(REG_CAL_DATA, read_data, read_response, read_done);
        begin
          wait_cycles(2);
          axi_write(REG_CAL_ADDR, TABLE_FIRST, 4'hF, write_response, write_done);
        end
      join
      if (!read_done || read_response != RESP_OKAY || !write_done || write_response != RESP_OKAY)
        fail("window read and CAL_ADDR write with the stream held not answered OKAY");
      else if (last_b_cycle < last_r_cycle)
        fail("CAL_ADDR write answered ahead of the window read that it waits for (interface 5)");
      else if (cal_known[entry] && read_data != cal_table[entry])
        fail($sformatf("window read beside a CAL_ADDR write returned 0x%08h, expected entry %0d 0x%08h (interface 5)",
                       read_data, entry, cal_table[entry]));
      reg_cal_addr = TABLE_FIRST;
      reg_check(REG_CAL_ADDR, TABLE_FIRST, 32'hFFFF_FFFF, "CAL_ADDR after a write beside a window read");
      if (ready_mode != 1 || !m_axis_tvalid)
        fail("stream no longer held after the window accesses");
    end

    // Stream released
    ready_mode = 0;
    wait_until_quiet(2000);
    check_configuration();
    check_counters();
    check_calibration(TABLE_FIRST, TABLE_FIRST + 2);
    check_status_idle();
  endtask

  // =========================================================================
  // Flybacks of 32768 counts or more
  // =========================================================================
  // Table of 64 counts a column
  task automatic load_linear_table(int last);
    reg_write(REG_CAL_ADDR, 0);
    for (int e = 0; e <= last; e++)
      cal_write({18'(e * 1024), 14'd256}, 4'hF);
  endtask

  // Mirror jump and its first sample
  task automatic mirror_jump(real angle, output longint sample_cycle);
    longint start;
    start = cycle;
    mirror_start(angle, 1, 0);
    while (!(trk_prev_cycle > start && trk_prev_sample == $rtoi(angle + 0.5)))
      @(negedge clk);
    sample_cycle = trk_prev_cycle;
  endtask

  // Frame end at a flyback
  task automatic check_flyback_end(longint sample_cycle);
    longint end_cycle;
    end_cycle = sample_cycle + 2;
    while (cycle <= end_cycle + READY_LAG + 2)
      @(negedge clk);
    if (!tdc_ready_ring[(end_cycle + READY_LAG) % RING] || tdc_ready_ring[(end_cycle + READY_LAG + 1) % RING])
      fail($sformatf("frame did not end in cycle %0d by the flyback sample of cycle %0d: tdc_ready %0b then %0b (specification 4.2, 4.4)",
                     end_cycle, sample_cycle, tdc_ready_ring[(end_cycle + READY_LAG) % RING],
                     tdc_ready_ring[(end_cycle + READY_LAG + 1) % RING]));
  endtask

  // Sweeps to 40000 and back to 0
  task automatic test_flyback_wide();
    longint sample_cycle;
    watchdog_cycles = 15_000;
    photons_realistic();
    mirror_position = 0.0;
    bench_start();
    encoder_on = 1'b1;
    configure(6, 64, 24'd100, COEF_PULSE);
    load_linear_table(180);
    wait_sweep();
    enable_mapping(1'b1);
    wait_until_running(3000);
    for (int i = 0; i < 2; i++) begin
      mirror_start(40000.0, 8 * encoder_period, 0);
      mirror_wait();
      if (i == 1)
        photon_pause = 1'b1;
      mirror_jump(0.0, sample_cycle);
      check_flyback_end(sample_cycle);
      wait_until_running(2500);
    end
    wait_cycles(10);
    check_counters();
    if (exp_frames != 3)
      fail($sformatf("%0d frames, expected 3", exp_frames));
  endtask

  // =========================================================================
  // Disable in the cycle of a due crossing
  // =========================================================================
  task automatic test_disable_cross();
    int             columns;
    int             width;
    int             grid_max;
    longint         close_cycle;
    longint         crossing_cycle;
    longint         write_latency;
    bit             found;
    logic [1:0]     response;
    bit             done;
    access_timing_t enable_write;
    columns = 12;
    width   = 61;
    watchdog_cycles = 15_000;
    for (int lane = 0; lane < 4; lane++) begin
      lane_source(lane, 100, 1024);
      lane_add_return(lane, 178, 79, 1000);
    end
    mirror_position = park_angle();
    bench_start();
    encoder_on = 1'b1;
    configure(columns, width, 24'd0, COEF_PULSE);
    load_calibration(width, columns);
    wait_sweep();
    enable_mapping(1'b1);
    enable_write  = answered_access(1'b1, REG_CONTROL);
    write_latency = enable_write.answered - enable_write.offered;
    wait_until_running(3000);

    // A disable acts only in a cycle that ends with a clk_axi edge, so the mirror first
    // crosses at its own pace until a close falls in such a cycle.
    sweep(columns, width, 640);
    found       = 1'b0;
    close_cycle = seq_last_close;
    for (int attempt = 0; attempt < 8 && !found; attempt++) begin
      while (seq_last_close == close_cycle && seq_running)
        @(negedge clk);
      close_cycle = seq_last_close;
      found       = seq_running && ends_axi_edge(close_cycle) && seq_grid_max >= 2 && seq_grid_max + 1 <= columns - 1;
    end
    if (!found) begin
      fail("no close fell in a cycle that ends with a clk_axi edge");
      return;
    end
    grid_max       = seq_grid_max;
    crossing_cycle = close_cycle + CLOSE_SPACING;
    note($sformatf("close in cycle %0d at g_max %0d, crossing due in cycle %0d", close_cycle, grid_max, crossing_cycle));

    // Mirror ahead of the close spacing
    mirror_start(real'(FIELD_ORIGIN) + (real'(grid_max) + 1.3) * real'(width), 300, 0);

    // CONTROL = 0 with its write response in the cycle two ahead of the crossing. The
    // address is offered in the cycle after it is driven, which follows a clk_axi edge.
    do
      @(posedge clk);
    while (cycle < crossing_cycle - 4 - write_latency);
    @(negedge clk);
    axi_write(REG_CONTROL, 32'h0, 4'hF, response, done, 1'b1);
    if (!done || response != RESP_OKAY)
      fail("CONTROL write not answered OKAY");
    else
      note_register_write(REG_CONTROL, 32'h0);
    if (last_b_cycle != crossing_cycle - 2)
      fail($sformatf("CONTROL write response in cycle %0d, planned for %0d", last_b_cycle, crossing_cycle - 2));

    // Closes, drops and idle
    wait_until_stopped(100);
    if (ring[crossing_cycle % RING].grid != grid_max + 1)
      fail($sformatf("grid index %0d in cycle %0d, where a crossing to %0d was due", ring[crossing_cycle % RING].grid,
                     crossing_cycle, grid_max + 1));
    if (seq_frame_end != crossing_cycle || seq_grid_max != grid_max)
      fail($sformatf("frame ended in cycle %0d at g_max %0d, expected cycle %0d at g_max %0d", seq_frame_end,
                     seq_grid_max, crossing_cycle, grid_max));
    while (cycle < crossing_cycle + 1 + CLOSE_SPACING + CLOSE_LATENCY + 20)
      @(negedge clk);
    reg_check(REG_STATUS, 32'h14, 32'h7F, "STATUS after the closes of an early end");
    wait_until_quiet(2000);
    check_counters();
  endtask

  // =========================================================================
  // AXI reset at a frame start
  // =========================================================================
  // Each frame starts after a flyback pair. The first gives the rise of tdc_ready, and
  // in each later one rst_axi_n is asserted for 40 cycles at a step around that rise.
  task automatic test_axi_reset_start();
    int     columns;
    longint sample_cycle;
    longint second_sample;
    longint rise_offset;
    longint planned_rise;
    longint reset_cycle;
    columns = 2;
    watchdog_cycles = 20_000;
    photons_realistic();
    for (int i = 0; i < 4; i++)
      lane_offset[i] = 16'(2000 + 1000 * i);
    mirror_position = field_end_angle(columns, 64);
    bench_start();
    encoder_on = 1'b1;
    configure(columns, 64, 24'd60, 64'h0000_0402_0305_0709);
    load_calibration(64, columns);
    wait_sweep();
    enable_mapping(1'b1);
    rise_offset = 0;
    for (int frame = 0; frame < 6; frame++) begin
      mirror_jump(park_angle(), sample_cycle);
      second_sample = next_sample_cycle;
      planned_rise  = second_sample + rise_offset;
      if (frame > 0) begin
        reset_cycle = planned_rise + frame - 7;
        do
          @(posedge clk);
        while (cycle < reset_cycle - 1);
        axi_reset_hold = 1'b1;
        wait_cycles(40);
        reset_axi_registers();
        axi_reset_hold = 1'b0;
        configure(columns, 64, 24'd60, 64'h0000_0402_0305_0709);
      end
      wait_until_running(2000);
      if (frame == 0)
        rise_offset = seq_frame_start + READY_LAG - second_sample;
      else if (seq_frame_start + READY_LAG != planned_rise)
        fail($sformatf("tdc_ready rose in cycle %0d, planned for %0d", seq_frame_start + READY_LAG, planned_rise));
      else
        note($sformatf("rst_axi_n asserted %0d cycles from the rise of tdc_ready", reset_cycle - planned_rise));
      sweep(columns, 64, 150);
      wait_until_stopped(3000);
      wait_until_quiet(2000);
    end
    check_configuration();
    check_counters();
    if (exp_frames != 6)
      fail($sformatf("%0d frames, expected 6", exp_frames));
  endtask

  // =========================================================================
  // CONTROL write in a core reset
  // =========================================================================
  task automatic test_control_reset();
    watchdog_cycles = 3000;
    bench_start();
    wait_cycles(4);
    core_reset_hold = 1'b1;
    wait_cycles(6);
    reg_write(REG_CONTROL, 32'h1, RESP_SLVERR);
    reg_write(REG_CONTROL, 32'h1, RESP_SLVERR);
    reg_check(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL in core reset");
    reg_check(REG_STATUS, 32'h8, 32'hFFFF_FFFF, "STATUS in core reset");
    core_reset_hold = 1'b0;

    // First access after the reset
    do
      @(posedge clk);
    while (core_port_reset);
    @(negedge clk);
    reg_check(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after a write in core reset");
    enable_mapping(1'b1);
    reg_check(REG_CONTROL, 32'h1, 32'hFFFF_FFFF, "CONTROL after the reset");
    enable_mapping(1'b0);
    reg_check(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after the reset");
  endtask

  // =========================================================================
  // Test list
  // =========================================================================
  // Bench state for the next test
  task automatic bench_defaults();
    test_start_cycle   = cycle;
    watchdog_cycles    = 200_000;
    photon_pause       = 1'b0;
    ready_mode         = 0;
    ready_percent      = 100;
    encoder_on         = 1'b0;
    encoder_period     = 115;
    encoder_jitter     = 0;
    encoder_noise      = 0;
    auto_flyback_pause = 1'b1;
    axi_response_delay = 0;
    move_active        = 1'b0;
    mirror_position    = 0.0;
    mirror_width       = 64;
    for (int i = 0; i < 4; i++) begin
      lane_valid_percent[i] = 0;
      lane_return_count[i]  = 0;
      lane_background[i]    = 1024;
      lane_drift[i]         = 0;
      lane_offset[i]        = 16'(1000 + 2500 * i);
    end
    ready_cycles       = 0;
    accepted_photons   = 0;
    latency_max        = 0;
    latency_columns    = 0;
    latency_last.delete();
    first_ready_cycle  = NEVER;
    status_reads       = '{0, 0};
    status_edges       = '{0, 0, 0, 0};
    probe_armed        = 1'b0;
    probe_steer        = 1'b0;
    probe_cycle        = NEVER;
    reset_axi_registers();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload":        test_workload();
      "idle":            test_idle();
      "collide":         test_collide();
      "sweep":           test_sweep();
      "edges":           test_edges();
      "remap":           test_remap();
      "backpressure":    test_backpressure();
      "core_reset":      test_core_reset();
      "axi_reset":       test_axi_reset();
      "calib":           test_calib();
      "stall":           test_stall();
      "window_flush":    test_window_flush();
      "flyback_wide":    test_flyback_wide();
      "disable_cross":   test_disable_cross();
      "axi_reset_start": test_axi_reset_start();
      "control_reset":   test_control_reset();
      default:           fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // =========================================================================
  // Main
  // =========================================================================
  initial begin : main
    int unsigned seed;
    string       names [$];
    int          first;
    int          errors_before;
    reset_axi_registers();
    model_reset();
    tracker_reset();
    for (int i = 0; i < 256; i++) begin
      cal_table[i] = '0;
      cal_known[i] = 1'b0;
    end
    for (int i = 0; i < 4; i++) begin
      lane_valid_percent[i] = 0;
      lane_return_count[i]  = 0;
      lane_background[i]    = 1024;
      lane_drift[i]         = 0;
      lane_offset[i]        = 16'(1000 + 2500 * i);
      shadow_offset[i]      = '0;
      accepted_last[i]      = 1'b0;
    end

    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      random_state = seed;
    $display("test %s, clock period %0.2f ns", test_name, period_ns);

    // A comma-separated list runs its tests in turn, each from both resets
    first = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(first, i - 1));
        first = i + 1;
      end
    foreach (names[i]) begin
      if (i > 0)
        bench_defaults();
      current_test  = names[i];
      errors_before = error_count;
      run_test(names[i]);
      if (names.size() > 1)
        note($sformatf("test %s ends with %0d errors", names[i], error_count - errors_before));
    end
    wait_cycles(20);
    finish_bench();
  end

endmodule
