// ===========================================================================
// column_sequencer.sv : frame states, column closes and photon tags
// ===========================================================================

module column_sequencer
  import hist_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Angle timeline inputs
  input  logic                map_enable,
  input  logic                reverse,
  input  logic [POS_W-1:0]    position,
  input  logic [LANES-1:0]    lane_valid,

  // Configuration
  input  logic [COLUMN_W-1:0] field_columns,
  input  logic                axi_in_reset,

  // Readout state
  input  logic [LANES-1:0]    st_ready,
  input  logic [LANES-1:0]    st_busy,
  input  logic                merger_busy,
  input  logic                window_busy,

  // Photon tags
  output logic                ready_next,
  output logic [LANES-1:0]    tag_valid,
  output logic [WEIGHT_W-1:0] tag_weight,
  output logic                tag_parity,
  output logic                tag_lower_en,
  output logic                tag_upper_en,

  // Column close
  output logic                close,
  output logic [COLUMN_W-1:0] close_index,

  // Frame control
  output logic                shadow_load,
  output logic                frame_started,
  output logic [2:0]          spacing_drops,
  output logic                gate_enable,
  output logic                lookup_enable,
  output logic                wake_request,

  // Status
  output logic                frame_running,
  output logic                mapping_active,
  output logic                sequencer_idle,
  output logic                readout_busy,
  output logic                partitions_ready
);

  typedef enum logic [1:0] {
    IDLE     = 2'd0,
    ARMED    = 2'd1,
    RUNNING  = 2'd2,
    FLUSHING = 2'd3
  } state_t;

  localparam int SPACING_W = $clog2(CLOSE_SPACING);
  localparam int WAKE_W    = $clog2(WAKE_CYCLES + MAP_LATENCY + 1);
  localparam int GUARD_W   = $clog2(CLOSE_GUARD + 1);

  // The lane port holds the last ready stage.
  localparam int READY_STAGES = READY_LAG - MAP_LATENCY - 1;

  localparam logic [COLUMN_W-1:0] COLUMNS_MIN = COLUMN_W'(2);
  localparam logic [COLUMN_W-1:0] COLUMNS_MAX = COLUMN_W'(1022);

  // ---------------------------------------------------------------------------
  // Angle timeline alignment
  // ---------------------------------------------------------------------------

  // Enable and reverse flag are delayed by the mapper latency, so every rule
  // below sees the values of the angle cycle whose position it holds.
  logic [MAP_LATENCY-1:0] enable_delay;
  logic [MAP_LATENCY-1:0] reverse_delay;
  logic [LANES-1:0]       ready_sample;
  logic [LANES-1:0]       busy_sample;
  logic                   enabled;
  logic                   reversed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_delay  <= '0;
      reverse_delay <= '0;
      ready_sample  <= '0;
      busy_sample   <= '0;
    end else begin
      enable_delay  <= {enable_delay[MAP_LATENCY-2:0], map_enable};
      reverse_delay <= {reverse_delay[MAP_LATENCY-2:0], reverse};
      ready_sample  <= st_ready;
      busy_sample   <= st_busy;
    end
  end

  assign enabled  = enable_delay[MAP_LATENCY-1];
  assign reversed = reverse_delay[MAP_LATENCY-1];

  // ---------------------------------------------------------------------------
  // State registers
  // ---------------------------------------------------------------------------

  state_t                state;
  logic [COLUMN_W-1:0]   grid_max;
  logic [COLUMN_W-1:0]   columns;
  logic [SPACING_W-1:0]  spacing;
  logic [WAKE_W-1:0]     wake_count;
  logic [GUARD_W-1:0]    guard;
  logic                  rearm_needed;
  logic                  lower_pending;
  logic [COLUMN_W-1:0]   lower_index;
  logic                  upper_pending;
  logic [COLUMN_W-1:0]   upper_index;

  // ---------------------------------------------------------------------------
  // Frame rules
  // ---------------------------------------------------------------------------

  logic [COLUMN_W-1:0] grid;
  logic [WEIGHT_W-1:0] weight;
  logic                spacing_done;
  logic                wake_done;
  logic                start_now;
  logic                running_now;
  logic [COLUMN_W-1:0] grid_now;
  logic                advance;
  logic [COLUMN_W-1:0] grid_next;
  logic                cross_close;
  logic                cross_end;
  logic                early_end;
  logic                frame_end;
  logic                flush_close;
  logic                flush_done;
  logic                close_now;
  logic [COLUMN_W-1:0] close_index_now;
  logic [COLUMN_W-1:0] columns_field;

  assign grid         = position[POS_W-1 -: COLUMN_W];
  assign weight       = position[WEIGHT_W-1:0];
  assign spacing_done = spacing == '0;
  assign wake_done    = wake_count == WAKE_W'(WAKE_CYCLES + MAP_LATENCY);

  assign wake_request = state == IDLE && enabled && !reversed && !rearm_needed;

  assign start_now = state == ARMED && enabled && !reversed && !rearm_needed
                     && wake_done && &ready_sample && !(|busy_sample)
                     && grid == '0;

  assign running_now = state == RUNNING || start_now;

  // Crossing: one step per cycle, held while a due close waits for spacing.
  // The cycle of an early end takes no crossing.
  assign early_end   = state == RUNNING && (!enabled || reversed);
  assign grid_now    = start_now ? '0 : grid_max;
  assign advance     = state == RUNNING && !early_end && grid > grid_max
                       && (grid_max == '0 || spacing_done);
  assign grid_next   = grid_now + COLUMN_W'(advance);
  assign cross_close = advance && grid_max != '0;
  assign cross_end   = advance && grid_next == columns + 1'b1;
  assign frame_end   = cross_end || early_end;

  // Early end: lower open column first, upper one a spacing later
  assign flush_close = state == FLUSHING && spacing_done && (lower_pending || upper_pending);
  assign flush_done  = state == FLUSHING && !lower_pending && !upper_pending
                       && guard == '0 && &ready_sample && !(|busy_sample) && !merger_busy;

  assign close_now       = cross_close || flush_close;
  assign close_index_now = cross_close   ? grid_max - 1'b1 :
                           lower_pending ? lower_index     :
                                           upper_index;

  assign columns_field = field_columns < COLUMNS_MIN ? COLUMNS_MIN :
                         field_columns > COLUMNS_MAX ? COLUMNS_MAX :
                                                       field_columns;

  // ---------------------------------------------------------------------------
  // State machine
  // ---------------------------------------------------------------------------

  state_t state_next;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (wake_request && !window_busy) begin
          state_next = ARMED;
        end
      end
      ARMED: begin
        if (!enabled || reversed) begin
          state_next = IDLE;
        end else if (start_now) begin
          state_next = RUNNING;
        end
      end
      RUNNING: begin
        if (frame_end) begin
          state_next = FLUSHING;
        end
      end
      FLUSHING: begin
        if (flush_done) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  // A core reset leaves the sequencer flushing with the gates open, so the
  // partitions can run their reset sweep before the first idle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= FLUSHING;
      gate_enable    <= 1'b1;
      lookup_enable  <= 1'b0;
      mapping_active <= 1'b0;
    end else begin
      state          <= state_next;
      gate_enable    <= state_next != IDLE;
      lookup_enable  <= state_next == ARMED || state_next == RUNNING;
      mapping_active <= state_next == ARMED || state_next == RUNNING;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_max      <= '0;
      columns       <= CFG_COLUMNS_RESET;
      spacing       <= '0;
      wake_count    <= '0;
      guard         <= '0;
      rearm_needed  <= 1'b0;
      lower_pending <= 1'b0;
      lower_index   <= '0;
      upper_pending <= 1'b0;
      upper_index   <= '0;
    end else begin
      grid_max <= grid_next;
      if (shadow_load) begin
        columns <= columns_field;
      end

      if (close_now) begin
        spacing <= SPACING_W'(CLOSE_SPACING - 1);
      end else if (!spacing_done) begin
        spacing <= spacing - 1'b1;
      end

      if (state != ARMED) begin
        wake_count <= '0;
      end else if (!wake_done) begin
        wake_count <= wake_count + 1'b1;
      end

      if (close_now || running_now) begin
        guard <= GUARD_W'(CLOSE_GUARD);
      end else if (guard != '0) begin
        guard <= guard - 1'b1;
      end

      rearm_needed <= (rearm_needed || frame_end) && enabled && !reversed;

      if (frame_end) begin
        lower_pending <= grid_next != '0 && grid_next <= columns;
        lower_index   <= grid_next - 1'b1;
        upper_pending <= grid_next < columns;
        upper_index   <= grid_next;
      end else if (flush_close) begin
        if (lower_pending) begin
          lower_pending <= 1'b0;
        end else begin
          upper_pending <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Photon tags
  // ---------------------------------------------------------------------------

  logic [LANES-1:0] lane_take;
  logic [LANES-1:0] lane_drop;
  logic             grid_above;

  assign grid_above = grid > grid_next;
  assign lane_take  = running_now && !grid_above ? lane_valid : '0;
  assign lane_drop  = running_now &&  grid_above ? lane_valid : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid     <= '0;
      tag_weight    <= '0;
      tag_parity    <= 1'b0;
      tag_lower_en  <= 1'b0;
      tag_upper_en  <= 1'b0;
      close         <= 1'b0;
      close_index   <= '0;
      frame_started <= 1'b0;
      spacing_drops <= '0;
    end else begin
      tag_valid     <= lane_take;
      tag_weight    <= grid == grid_next ? weight : '0;
      tag_parity    <= !grid_next[0];
      tag_lower_en  <= grid_next != '0 && grid_next <= columns;
      tag_upper_en  <= grid_next < columns;
      close         <= close_now;
      close_index   <= close_index_now;
      frame_started <= start_now;
      spacing_drops <= 3'(lane_drop[0]) + 3'(lane_drop[1]) + 3'(lane_drop[2]) + 3'(lane_drop[3]);
    end
  end

  // Every configuration shadow loads at the start edge, on the same decision
  // as the column count, so an AXI reset never splits the copy.
  assign shadow_load = start_now && !axi_in_reset;

  // ---------------------------------------------------------------------------
  // Ready delay
  // ---------------------------------------------------------------------------

  logic [READY_STAGES-1:0] ready_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_delay <= '0;
    end else begin
      ready_delay <= READY_STAGES'({ready_delay, running_now});
    end
  end

  assign ready_next = ready_delay[READY_STAGES-1];

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  assign frame_running    = state == RUNNING;
  assign sequencer_idle   = state == IDLE;
  assign readout_busy     = |busy_sample || merger_busy || lower_pending || upper_pending;
  assign partitions_ready = &ready_sample;

endmodule
