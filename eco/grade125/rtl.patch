--- a/rtl/top/point_merger.sv
+++ b/rtl/top/point_merger.sv
@@ -51,7 +51,6 @@
 
   logic                   out_valid;
   logic [RECORD_W-1:0]    out_data;
-  logic                   out_free;
 
   logic [USED_W-1:0]      used;
   logic [WORD_ADDR_W-1:0] write_pointer;
@@ -62,7 +61,6 @@
   logic [1:0]             read_buffered;
   logic                   fifo_idle;
 
-  assign out_free  = !out_valid || m_axis_tready;
   assign fifo_idle = used == '0 && !write_phase && !read_phase
                      && read_flight == '0 && read_buffered == '0;
 
@@ -81,10 +79,8 @@
   logic [1:0]          queue_count_next;
   logic                bypass;
 
-  assign bypass    = queue_count != '0 && fifo_idle && out_free;
-  assign queue_pop = bypass || (write_phase && queue_count != '0);
-
-  assign queue_count_next = queue_count + 2'(queue_push) - 2'(queue_pop);
+  // bypass, queue_pop and queue_count_next wait on the stream, and are
+  // chosen below with the FIFO's moves
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -212,7 +208,6 @@
 
   logic fifo_write_now;
 
-  assign fifo_write_now  = queue_count != '0 && !bypass;
   assign fifo_write      = fifo_write_now;
   assign fifo_write_addr = write_pointer;
   assign fifo_write_data = write_phase ? queue_head[RECORD_W-1:HALF_W] : queue_head[HALF_W-1:0];
@@ -281,12 +276,7 @@
   assign assembled        = read_high_stage[1];
   assign assembled_record = {read_word, low_word};
 
-  assign buffer_to_out    = read_buffered != '0 && out_free;
-  assign assembled_to_out = assembled && read_buffered == '0 && out_free;
-  assign buffer_pop       = buffer_to_out;
-  assign buffer_push      = assembled && !assembled_to_out;
-
-  assign read_buffered_next = read_buffered + 2'(buffer_push) - 2'(buffer_pop);
+  assign buffer_pop = buffer_to_out;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -309,6 +299,80 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Moves that wait on the stream
+  // ---------------------------------------------------------------------------
+
+  // m_axis_tready arrives late in the cycle, so every decision that depends
+  // on it is formed for a ready and for a stalled stream, and the port only
+  // selects between the two. The select is a module of its own, so that
+  // synthesis cannot fold the port back into the logic ahead of it.
+  logic [USED_W-1:0] used_next;
+
+  typedef struct packed {
+    logic              bypass;
+    logic              queue_pop;
+    logic [1:0]        queue_count_next;
+    logic              fifo_write_now;
+    logic              buffer_to_out;
+    logic              assembled_to_out;
+    logic              buffer_push;
+    logic [1:0]        read_buffered_next;
+    logic [USED_W-1:0] used_next;
+  } moves_t;
+
+  // The inputs are arguments, so that every simulator re-evaluates the
+  // assignments below when one changes.
+  function automatic moves_t moves_for(
+    input logic              free,
+    input logic [1:0]        queue_count,
+    input logic              fifo_idle,
+    input logic              write_phase,
+    input logic              queue_push,
+    input logic [1:0]        read_buffered,
+    input logic              assembled,
+    input logic [USED_W-1:0] used,
+    input logic              fifo_read
+  );
+    moves_t step;
+    step.bypass             = queue_count != '0 && fifo_idle && free;
+    step.queue_pop          = step.bypass || (write_phase && queue_count != '0);
+    step.queue_count_next   = queue_count + 2'(queue_push) - 2'(step.queue_pop);
+    step.fifo_write_now     = queue_count != '0 && !step.bypass;
+    step.buffer_to_out      = read_buffered != '0 && free;
+    step.assembled_to_out   = assembled && read_buffered == '0 && free;
+    step.buffer_push        = assembled && !step.assembled_to_out;
+    step.read_buffered_next = read_buffered + 2'(step.buffer_push) - 2'(step.buffer_to_out);
+    step.used_next          = used + USED_W'(step.fifo_write_now) - USED_W'(fifo_read);
+    return step;
+  endfunction
+
+  moves_t moves_ready;
+  moves_t moves_stalled;
+  moves_t moves;
+
+  assign moves_ready   = moves_for(1'b1, queue_count, fifo_idle, write_phase, queue_push,
+                                   read_buffered, assembled, used, fifo_read);
+  assign moves_stalled = moves_for(!out_valid, queue_count, fifo_idle, write_phase, queue_push,
+                                   read_buffered, assembled, used, fifo_read);
+
+  late_select #(.WIDTH($bits(moves_t))) u_ready_select (
+    .select   (m_axis_tready),
+    .when_high(moves_ready),
+    .when_low (moves_stalled),
+    .chosen   (moves)
+  );
+
+  assign bypass             = moves.bypass;
+  assign queue_pop          = moves.queue_pop;
+  assign queue_count_next   = moves.queue_count_next;
+  assign fifo_write_now     = moves.fifo_write_now;
+  assign buffer_to_out      = moves.buffer_to_out;
+  assign assembled_to_out   = moves.assembled_to_out;
+  assign buffer_push        = moves.buffer_push;
+  assign read_buffered_next = moves.read_buffered_next;
+  assign used_next          = moves.used_next;
+
+  // ---------------------------------------------------------------------------
   // Word count
   // ---------------------------------------------------------------------------
 
@@ -316,7 +380,7 @@
     if (!rst_n) begin
       used <= '0;
     end else begin
-      used <= used + USED_W'(fifo_write) - USED_W'(fifo_read);
+      used <= used_next;
     end
   end
 
--- /dev/null
+++ b/rtl/top/late_select.sv
@@ -0,0 +1,19 @@
+// ===========================================================================
+// late_select.sv : two-way select for a late-arriving control
+// ===========================================================================
+
+// Kept as its own module, so that synthesis cannot move the select ahead of
+// the logic that forms its inputs
+(* keep_hierarchy *)
+module late_select #(
+  parameter int WIDTH = 1
+) (
+  input  logic             select,
+  input  logic [WIDTH-1:0] when_high,
+  input  logic [WIDTH-1:0] when_low,
+  output logic [WIDTH-1:0] chosen
+);
+
+  assign chosen = select ? when_high : when_low;
+
+endmodule
