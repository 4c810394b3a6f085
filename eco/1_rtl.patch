Release 1.1: window lock in the register file, applied by make eco-source to a copy of the sources

diff -ruN a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -61,9 +61,13 @@
   localparam logic [5:0]  WORD_EVENT        = 6'd48;   // 8 words, ECC_CORR first
 
   localparam logic [63:0] WORD_MAPPED       = 64'h00FF_FFFF_FFFF_03F7;
-  localparam logic [31:0] BLOCK_ID_VALUE    = 32'h5250_0100;
+  localparam logic [31:0] BLOCK_ID_VALUE    = 32'h5250_0101;
   localparam logic [23:0] CPL_TIMEOUT_RESET = 24'h00_4000;
 
+  // three cfg_clk periods: reg_port's wait for an earlier acknowledge to
+  // fall, its request register and the synchronizer
+  localparam logic [4:0]  REQUEST_QUIET_CYCLES = 5'd16;
+
   localparam int EVENT_ECC_CORR     = 0;
   localparam int EVENT_ECC_UNCORR   = 1;
   localparam int EVENT_WIN_DROP     = 2;
@@ -111,6 +115,12 @@
 
   logic              apply_write;
   logic [5:0]        apply_word;
+  logic              locked_word;
+  logic              write_refused;
+  logic              config_write;
+  logic              window_lock;
+  logic              request_in_reset;
+  logic [4:0]        request_quiet;
 
   sync_2ff #(
     .WIDTH (1)
@@ -135,7 +145,7 @@
       decode_replay  <= 1'b0;
       apply_valid    <= 1'b0;
       apply_replay   <= 1'b0;
-      replay_pending <= access_acknowledge & held_write;
+      replay_pending <= access_acknowledge & held_write & !access_error;
     end else begin
       decode_valid   <= start | replay_start;
       decode_replay  <= replay_start;
@@ -184,10 +194,17 @@
   assign apply_write = apply_valid & held_write & held_mapped;
   assign apply_word  = held_index[5:0];
 
+  // window and stream table, held by the lock
+  assign locked_word   = (apply_word == WORD_WIN_BASE_LO) | (apply_word == WORD_WIN_BASE_HI)
+                       | (apply_word == WORD_WIN_MASK_LO) | (apply_word == WORD_WIN_MASK_HI)
+                       | (apply_word == WORD_WIN_CTRL)    | (apply_word[5:4] == WORD_STREAM[5:4]);
+  assign write_refused = window_lock & held_write & held_mapped & locked_word;
+  assign config_write  = apply_write & !write_refused;
+
   always_ff @(posedge clk) begin
     if (apply_valid & !apply_replay & reset_n) begin
       access_read_data <= (held_mapped & !held_write) ? group_data[held_index[5:4]] : 32'd0;
-      access_error     <= !held_mapped;
+      access_error     <= !held_mapped | write_refused;
     end
   end
 
@@ -195,6 +212,33 @@
   // Configuration registers
   // ---------------------------------------------------------------------------
 
+  // A write whose request was up while reset_n was low never sets the lock,
+  // whether it is replayed or done after the reset, because the reset has
+  // cleared the window that the lock would hold. A request made just before
+  // the reset may still be crossing from cfg_clk when the core leaves it, so
+  // the first request seen within REQUEST_QUIET_CYCLES counts as caught too.
+  // A replay goes on after its request has fallen, so the flag waits for it.
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      request_in_reset <= 1'b1;
+      request_quiet    <= 5'd0;
+    end else if (request_seen | decode_valid | apply_valid) begin
+      request_quiet <= REQUEST_QUIET_CYCLES;
+    end else if (request_quiet == REQUEST_QUIET_CYCLES) begin
+      request_in_reset <= 1'b0;
+    end else begin
+      request_quiet <= request_quiet + 5'd1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      window_lock <= 1'b0;
+    end else if (config_write & (apply_word == WORD_WIN_CTRL) & held_data[1] & !request_in_reset) begin
+      window_lock <= 1'b1;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       own_id               <= 16'd0;
@@ -206,7 +250,7 @@
       stream_table_written <= 1'b0;
     end else begin
       stream_table_written <= 1'b0;
-      if (apply_write) begin
+      if (config_write) begin
         case (apply_word)
           WORD_OWN_ID:      own_id              <= held_data[15:0];
           WORD_WIN_BASE_LO: window_base[31:12]  <= held_data[31:12];
@@ -391,7 +435,7 @@
     end else if (w == WORD_WIN_MASK_HI) begin : g_mask_hi
       assign read_word[w] = window_mask[63:32];
     end else if (w == WORD_WIN_CTRL) begin : g_control
-      assign read_word[w] = {31'd0, window_enable};
+      assign read_word[w] = {30'd0, window_lock, window_enable};
     end else if (w == WORD_CPL_TIMEOUT) begin : g_timeout
       assign read_word[w] = {8'd0, cpl_timeout};
     end else begin : g_unmapped
