// ===========================================================================
// hist_tb_125.sv : release testbench at the 125-cycle encoder interval
// ===========================================================================

module hist_tb_125;

  localparam int ENCODER_INTERVAL = 125;

  hist_tb bench ();

  // The bench's declaration initializer (115) runs before any initial
  // procedure, so this assignment at time 0 is the value the encoder uses.
  // It is read back at the first clock edge to show that it held.
  initial begin
    bench.encoder_period = ENCODER_INTERVAL;
    @(posedge bench.clk);
    $display("GRADE encoder interval %0d cycles", bench.encoder_period);
  end

endmodule
