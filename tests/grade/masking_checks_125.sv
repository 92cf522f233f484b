// ===========================================================================
// masking_checks_125.sv : masking checks of the 125 MHz grade
// ===========================================================================

// ---------------------------------------------------------------------------
// Bank ready terms of the partition ready status
// ---------------------------------------------------------------------------

// Both banks leave the reset sweep at the same edge, so st_ready never
// depends on the odd bank's term alone.
module chan_ready_check (
  input logic clk,
  input logic rst_n,
  input logic ready_even,
  input logic ready_odd
);

  longint sweep  = 0;
  longint events = 0;
  longint misses = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      events++;
      if (!ready_even && !ready_odd)
        sweep++;
      if (ready_even != ready_odd) begin
        misses++;
        if (misses <= 3)
          $display("MASKING FAIL %m: bank ready terms differ (even %b, odd %b)", ready_even, ready_odd);
      end
    end
  end

  // Always reported, because every run of the grade must give this line
  final begin
    $display("MASKING %m compared %0d cycles, %0d of them in the reset sweep, %0d misses",
             events, sweep, misses);
  end

endmodule

// ---------------------------------------------------------------------------
// Binds
// ---------------------------------------------------------------------------

bind hist_chan chan_ready_check u_ready_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .ready_even (ready_even),
  .ready_odd  (ready_odd)
);
