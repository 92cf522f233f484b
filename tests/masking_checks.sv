// ===========================================================================
// masking_checks.sv : internal effects that the ports never show
// ===========================================================================

// ---------------------------------------------------------------------------
// Bank SRAM read at the edge of a write to the same word
// ---------------------------------------------------------------------------

// Such a read must be an update read whose word stage M then takes from a
// forwarded write, so the SRAM's read-during-write data is never used.
module bank_forwarding_check
  import hist_pkg::*;
(
  input logic                         clk,
  input logic                         rst_n,
  input logic [1:0]                   write_en,
  input logic [1:0][WORD_ADDR_W-1:0]  write_addr,
  input logic [1:0]                   read_en,
  input logic [1:0][WORD_ADDR_W-1:0]  read_addr,
  input logic                         r_valid,
  input logic                         r_select,
  input logic                         drain_read,
  input logic                         drain_select,
  input logic                         sweeping,
  input logic                         m_valid,
  input logic                         m_match1,
  input logic                         m_match2
);

  logic [1:0] same_word;
  logic [1:0] update_read;
  logic       read_in_d;
  logic       read_in_m;
  longint     events = 0;
  longint     misses = 0;

  for (genvar k = 0; k < 2; k++) begin : g_sram
    assign same_word[k]   = write_en[k] && read_en[k] && write_addr[k] == read_addr[k];
    assign update_read[k] = r_valid && r_select == 1'(k) && !(drain_read && drain_select == 1'(k));
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_in_d <= 1'b0;
      read_in_m <= 1'b0;
    end else begin
      read_in_d <= |same_word;
      read_in_m <= read_in_d;

      if (|same_word) begin
        events++;
        if ((same_word & ~update_read) != '0) begin
          misses++;
          if (misses <= 3)
            $display("MASKING FAIL %m: SRAM read at the edge of a write to its word is not an update read");
        end
      end
      if (read_in_m && !(m_valid && (m_match1 || m_match2))) begin
        misses++;
        if (misses <= 3)
          $display("MASKING FAIL %m: read-during-write word used in stage M");
      end
      if (sweeping && read_en != '0) begin
        misses++;
        if (misses <= 3)
          $display("MASKING FAIL %m: SRAM read during the reset sweep");
      end
    end
  end

  final begin
    if (events > 0 || misses > 0)
      $display("MASKING %m forwarded %0d read-during-write words, %0d misses", events, misses);
  end

endmodule

// ---------------------------------------------------------------------------
// Bank drain term of the partition busy status
// ---------------------------------------------------------------------------

// Whenever a bank is busy only for its drain, the other bank or the readout
// arbiter keeps st_busy high as well.
module chan_busy_check (
  input logic clk,
  input logic rst_n,
  input logic busy_even,
  input logic busy_odd,
  input logic pending_even,
  input logic pending_odd,
  input logic readout_busy
);

  logic   drain_even;
  logic   drain_odd;
  longint events = 0;
  longint misses = 0;

  assign drain_even = busy_even && !pending_even;
  assign drain_odd  = busy_odd && !pending_odd;

  always @(posedge clk) begin
    if (rst_n) begin
      if (drain_even || drain_odd)
        events++;
      if ((drain_even && !busy_odd && !readout_busy) || (drain_odd && !busy_even && !readout_busy)) begin
        misses++;
        if (misses <= 3)
          $display("MASKING FAIL %m: bank drain term alone holds st_busy");
      end
    end
  end

  final begin
    if (events > 0 || misses > 0)
      $display("MASKING %m covered %0d drain-term cycles, %0d misses", events, misses);
  end

endmodule

// ---------------------------------------------------------------------------
// Second peak registers after a reset
// ---------------------------------------------------------------------------

// top1_valid is reset and set only by a write of the top1 registers, so a
// value left over from before a reset is never reported or compared.
module peak_load_check (
  input logic clk,
  input logic rst_n,
  input logic found,
  input logic beats0,
  input logic beats1,
  input logic top1_valid
);

  logic   loaded;
  longint unloaded = 0;
  longint events   = 0;
  longint misses   = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else begin
      if (found && (beats0 || beats1))
        loaded <= 1'b1;
      if (!loaded)
        unloaded++;
      if (top1_valid)
        events++;
      if (top1_valid && !loaded) begin
        misses++;
        if (misses <= 3)
          $display("MASKING FAIL %m: top1_valid set with no top1 write since the reset");
      end
    end
  end

  final begin
    if (events > 0 || misses > 0)
      $display("MASKING %m top1 valid in %0d cycles and not yet loaded in %0d cycles, %0d misses",
               events, unloaded, misses);
  end

endmodule

// ---------------------------------------------------------------------------
// Calibration table read register with its clock gate open
// ---------------------------------------------------------------------------

// open_entry is the table read register as an always-open gate would load it.
// In every cycle in which the window read or the sequencer uses entry or the
// positions made from it, the two must agree.
module table_gate_check (
  input logic        clk,
  input logic        rst_n,
  input logic [31:0] read_data,
  input logic [31:0] entry,
  input logic [1:0]  sequencer_state,
  input logic        wake_done,
  input logic [1:0]  window_state
);

  localparam logic [1:0] ARMED       = 2'd1;
  localparam logic [1:0] RUNNING     = 2'd2;
  localparam logic [1:0] WINDOW_DONE = 2'd3;

  logic [31:0] open_entry;
  logic [1:0]  agreed;
  logic        position_used;
  logic        window_used;
  longint      unused = 0;
  longint      events = 0;
  longint      misses = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_entry <= '0;
    end else begin
      open_entry <= read_data;
    end
  end

  // Positions lag entry by two datapath stages
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      agreed <= '0;
    end else begin
      agreed <= {agreed[0], entry == open_entry};
    end
  end

  assign position_used = (sequencer_state == ARMED && wake_done) || sequencer_state == RUNNING;
  assign window_used   = window_state == WINDOW_DONE;

  always @(posedge clk) begin
    if (rst_n && !(position_used || window_used) && entry != open_entry)
      unused++;
    if (rst_n && (position_used || window_used)) begin
      events++;
      if (entry != open_entry || (position_used && agreed != 2'b11)) begin
        misses++;
        if (misses <= 3)
          $display("MASKING FAIL %m: table entry %h used where an open gate gives %h", entry, open_entry);
      end
    end
  end

  final begin
    if (events > 0 || misses > 0)
      $display("MASKING %m entry used in %0d cycles and unlike an open gate's in %0d unused cycles, %0d misses",
               events, unused, misses);
  end

endmodule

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

  // Always reported, because every run must give this line
  final begin
    $display("MASKING %m compared %0d cycles, %0d of them in the reset sweep, %0d misses",
             events, sweep, misses);
  end

endmodule

// ---------------------------------------------------------------------------
// Binds
// ---------------------------------------------------------------------------

bind hist_bank bank_forwarding_check u_forwarding_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .write_en     (mem_write_en),
  .write_addr   (mem_write_addr),
  .read_en      (mem_read_en),
  .read_addr    (mem_read_addr),
  .r_valid      (r_valid),
  .r_select     (r_select),
  .drain_read   (drain_read),
  .drain_select (drain_select),
  .sweeping     (sweeping),
  .m_valid      (m_valid),
  .m_match1     (m_match1),
  .m_match2     (m_match2)
);

bind hist_chan chan_busy_check u_busy_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .busy_even    (busy_even),
  .busy_odd     (busy_odd),
  .pending_even (u_bank_even.pending),
  .pending_odd  (u_bank_odd.pending),
  .readout_busy (readout_busy)
);

bind peak_finder peak_load_check u_load_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .found      (found),
  .beats0     (beats0),
  .beats1     (beats1),
  .top1_valid (top1_valid)
);

bind hist_top table_gate_check u_table_check (
  .clk             (clk),
  .rst_n           (core_rst_n),
  .read_data       (table_read_data),
  .entry           (table_entry),
  .sequencer_state (u_sequencer.state),
  .wake_done       (u_sequencer.wake_done),
  .window_state    (u_regs.window_state)
);

bind hist_chan chan_ready_check u_ready_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .ready_even (ready_even),
  .ready_odd  (ready_odd)
);
