// ===========================================================================
// angle_tracker.sv : encoder sample interpolation to per-cycle angle
// ===========================================================================

module angle_tracker
  import hist_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               enc_valid,
  input  logic [ENC_W-1:0]   enc_angle,
  output logic [ANGLE_W-1:0] angle,
  output logic               reverse
);

  localparam int FRAC_W       = ANGLE_W - ENC_W;
  localparam int INTERVAL_W   = 12;
  localparam int QUOTIENT_W   = INC_W;
  localparam int STEP_W       = $clog2(QUOTIENT_W + 1);
  localparam int APPLY_CYCLE  = DIV_APPLY - 1;

  localparam logic [ANGLE_W-1:0]    ANGLE_MAX    = '1;
  localparam logic [INTERVAL_W-1:0] INTERVAL_MAX = '1;

  // ---------------------------------------------------------------------------
  // Sample register
  // ---------------------------------------------------------------------------

  logic                  sample_valid;
  logic [ENC_W-1:0]      sample;
  logic [ENC_W-1:0]      previous;
  logic [INTERVAL_W-1:0] since;
  logic [INTERVAL_W-1:0] interval;
  logic                  have_previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid  <= 1'b0;
      sample        <= '0;
      interval      <= '0;
      since         <= INTERVAL_MAX;
    end else begin
      sample_valid <= enc_valid;
      if (enc_valid) begin
        sample   <= enc_angle;
        interval <= since;
        since    <= INTERVAL_W'(1);
      end else if (since != INTERVAL_MAX) begin
        since <= since + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sample classification
  // ---------------------------------------------------------------------------

  logic [ENC_W-1:0] difference;
  logic             backward;
  logic             jump;
  logic [ENC_W:0]   target_sum;
  logic [ENC_W-1:0] target;

  assign difference = sample - previous;
  assign backward   = sample < previous;
  assign jump       = !have_previous || backward || reverse;
  assign target_sum = {1'b0, sample} + {1'b0, difference};
  assign target     = target_sum[ENC_W] ? '1 : target_sum[ENC_W-1:0];

  // ---------------------------------------------------------------------------
  // Angle and increment
  // ---------------------------------------------------------------------------

  logic [INC_W-1:0]      increment;
  logic [ANGLE_W:0]      angle_sum;
  logic [ANGLE_W-1:0]    angle_next;
  logic                  apply_pending;
  logic [QUOTIENT_W-1:0] quotient;
  logic                  apply_now;

  assign angle_sum  = {1'b0, angle} + {{(ANGLE_W - INC_W + 1){1'b0}}, increment};
  assign angle_next = angle_sum[ANGLE_W] ? ANGLE_MAX : angle_sum[ANGLE_W-1:0];

  // A sample arriving in the apply cycle cancels the pending quotient, so the
  // raw port valid takes part here.
  assign apply_now = apply_pending && since == INTERVAL_W'(APPLY_CYCLE) && !enc_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle         <= '0;
      increment     <= '0;
      reverse       <= 1'b0;
      previous      <= '0;
      have_previous <= 1'b0;
      apply_pending <= 1'b0;
    end else begin
      if (sample_valid) begin
        previous      <= sample;
        have_previous <= 1'b1;
      end

      if (sample_valid && jump) begin
        angle         <= {sample, {FRAC_W{1'b0}}};
        increment     <= '0;
        reverse       <= have_previous && backward;
        apply_pending <= 1'b0;
      end else begin
        angle <= angle_next;
        if (apply_now) begin
          increment     <= quotient;
          apply_pending <= 1'b0;
        end else if (sample_valid) begin
          apply_pending <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Numerator
  // ---------------------------------------------------------------------------

  logic                  numerator_load;
  logic [ENC_W-1:0]      target_q;
  logic [INTERVAL_W-1:0] divisor;
  logic [ANGLE_W:0]      numerator_diff;
  logic [ANGLE_W-1:0]    numerator;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      numerator_load <= 1'b0;
      target_q       <= '0;
      divisor        <= INTERVAL_W'(1);
    end else begin
      numerator_load <= sample_valid && !jump;
      if (sample_valid && !jump) begin
        target_q <= target;
        divisor  <= interval;
      end
    end
  end

  assign numerator_diff = {1'b0, target_q, {FRAC_W{1'b0}}} - {1'b0, angle};
  assign numerator      = numerator_diff[ANGLE_W] ? '0 : numerator_diff[ANGLE_W-1:0];

  // ---------------------------------------------------------------------------
  // Sequential divider
  // ---------------------------------------------------------------------------

  // Restoring division, one quotient bit per cycle. A numerator whose top
  // bits already reach the divisor would need more than 24 quotient bits and
  // saturates instead.
  localparam int HIGH_W = ANGLE_W - QUOTIENT_W;

  logic [QUOTIENT_W-1:0] dividend;
  logic [INTERVAL_W-1:0] remainder;
  logic [STEP_W-1:0]     steps;
  logic                  saturated;
  logic [INTERVAL_W:0]   shifted;
  logic [INTERVAL_W:0]   reduced;

  assign shifted = {remainder, dividend[QUOTIENT_W-1]};
  assign reduced = shifted - {1'b0, divisor};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dividend  <= '0;
      remainder <= '0;
      quotient  <= '0;
      steps     <= '0;
      saturated <= 1'b0;
    end else if (numerator_load) begin
      dividend  <= numerator[QUOTIENT_W-1:0];
      remainder <= {{(INTERVAL_W - HIGH_W){1'b0}}, numerator[ANGLE_W-1:QUOTIENT_W]};
      quotient  <= '0;
      steps     <= STEP_W'(QUOTIENT_W);
      saturated <= {{(INTERVAL_W - HIGH_W){1'b0}}, numerator[ANGLE_W-1:QUOTIENT_W]} >= divisor;
    end else if (steps != '0) begin
      dividend <= {dividend[QUOTIENT_W-2:0], 1'b0};
      steps    <= steps - 1'b1;
      if (saturated) begin
        quotient <= '1;
      end else if (!reduced[INTERVAL_W]) begin
        remainder <= reduced[INTERVAL_W-1:0];
        quotient  <= {quotient[QUOTIENT_W-2:0], 1'b1};
      end else begin
        remainder <= shifted[INTERVAL_W-1:0];
        quotient  <= {quotient[QUOTIENT_W-2:0], 1'b0};
      end
    end
  end

endmodule
