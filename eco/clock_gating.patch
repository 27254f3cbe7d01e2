diff --git a/rtl/corr/lag_window.sv b/rtl/corr/lag_window.sv
index d6b2125..8fbf87a 100644
--- a/rtl/corr/lag_window.sv
+++ b/rtl/corr/lag_window.sv
@@ -21,7 +21,8 @@ module lag_window #(
   output logic                    b_pop,
   output logic [(LANES/4)*8-1:0]  a_bytes,
   output logic [LANES*8-1:0]      b_bytes,
-  output logic                    done
+  output logic                    done,
+  input  logic                    scan_mode
 );
 
   localparam int GROUPS = LANES / 4;
@@ -115,8 +116,17 @@ module lag_window #(
     end
   end
 
-  // Window
-  always_ff @(posedge clk or negedge rst_n) begin
+  // Window, clocked only during a pass
+  logic window_clk;
+
+  clock_gate u_window_gate (
+    .clk         (clk),
+    .enable      (active_q),
+    .test_enable (scan_mode),
+    .gclk        (window_clk)
+  );
+
+  always_ff @(posedge window_clk or negedge rst_n) begin
     if (!rst_n) begin
       for (int index = 0; index < SPAN; index++) begin
         window_q[index] <= '0;
diff --git a/rtl/corr/mda_corr.sv b/rtl/corr/mda_corr.sv
index c9fd14c..5a94067 100644
--- a/rtl/corr/mda_corr.sv
+++ b/rtl/corr/mda_corr.sv
@@ -195,7 +195,8 @@ module mda_corr #(
     .in_data     (rd_a_data_q),
     .pop         (a_pop),
     .head        (a_head),
-    .ready       (a_ready)
+    .ready       (a_ready),
+    .scan_mode   (scan_mode)
   );
 
   read_prefetch #(
@@ -211,7 +212,8 @@ module mda_corr #(
     .in_data     (rd_b_data_q),
     .pop         (b_pop),
     .head        (b_head),
-    .ready       (b_ready)
+    .ready       (b_ready),
+    .scan_mode   (scan_mode)
   );
 
   assign broadcast_word = swap ? b_head : a_head;
@@ -237,7 +239,8 @@ module mda_corr #(
     .b_pop      (window_pop),
     .a_bytes    (a_bytes),
     .b_bytes    (b_bytes),
-    .done       (stream_done)
+    .done       (stream_done),
+    .scan_mode  (scan_mode)
   );
 
   // Lane array on its own gated clock
@@ -334,7 +337,8 @@ module mda_corr #(
     .busy        (peak_busy),
     .pk_ready    (pk_ready),
     .pk_valid    (pk_valid),
-    .pk_data     (pk_data)
+    .pk_data     (pk_data),
+    .scan_mode   (scan_mode)
   );
 
 endmodule
diff --git a/rtl/corr/peak_finder.sv b/rtl/corr/peak_finder.sv
index f4d2912..155a49a 100644
--- a/rtl/corr/peak_finder.sv
+++ b/rtl/corr/peak_finder.sv
@@ -20,7 +20,8 @@ module peak_finder (
   output logic        busy,
   input  logic        pk_ready,
   output logic        pk_valid,
-  output logic [31:0] pk_data
+  output logic [31:0] pk_data,
+  input  logic        scan_mode
 );
 
   typedef enum logic [2:0] {
@@ -88,12 +89,6 @@ module peak_finder (
       scanning_q <= 1'b0;
       holding_q <= 1'b0;
       scan_row_q <= '0;
-      best_q <= '0;
-      best_lag_q <= '0;
-      minus_q <= '0;
-      plus_q <= '0;
-      previous_q <= '0;
-      capture_q <= 1'b0;
     end else begin
       if (row_begin) begin
         scanning_q <= 1'b1;
@@ -102,6 +97,31 @@ module peak_finder (
         scanning_q <= 1'b0;
         holding_q <= 1'b0;
       end
+      if (value_valid && lag == 6'd63) begin
+        holding_q <= 1'b1;
+      end
+    end
+  end
+
+  // Row values, clocked only while the surface is scanned
+  logic value_clk;
+
+  clock_gate u_value_gate (
+    .clk         (clk),
+    .enable      (value_valid),
+    .test_enable (scan_mode),
+    .gclk        (value_clk)
+  );
+
+  always_ff @(posedge value_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      best_q <= '0;
+      best_lag_q <= '0;
+      minus_q <= '0;
+      plus_q <= '0;
+      previous_q <= '0;
+      capture_q <= 1'b0;
+    end else begin
       if (value_valid) begin
         previous_q <= value;
         if (lag == 6'd0) begin
@@ -120,9 +140,6 @@ module peak_finder (
           plus_q <= value;
           capture_q <= 1'b0;
         end
-        if (lag == 6'd63) begin
-          holding_q <= 1'b1;
-        end
       end
     end
   end
@@ -136,11 +153,22 @@ module peak_finder (
   assign zero_offset = peak_end || curvature_q == 34'sd0;
   assign divider_start = stage_q == LOAD && !zero_offset;
 
+  // The divide stage, the divider and the output word are clocked only from
+  // a held row to the word's load.
+  logic divide_clk;
+
+  clock_gate u_divide_gate (
+    .clk         (clk),
+    .enable      (holding_q || stage_q != IDLE),
+    .test_enable (scan_mode),
+    .gclk        (divide_clk)
+  );
+
   peak_divider #(
     .WIDTH         (34),
     .QUOTIENT_BITS (10)
   ) u_divider (
-    .clk         (clk),
+    .clk         (divide_clk),
     .rst_n       (rst_n),
     .start       (divider_start),
     .numerator   (slope_magnitude),
@@ -157,6 +185,38 @@ module peak_finder (
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       stage_q <= IDLE;
+    end else begin
+      case (stage_q)
+        IDLE: begin
+          if (handover) begin
+            stage_q <= CURVE;
+          end
+        end
+        CURVE: begin
+          stage_q <= LOAD;
+        end
+        LOAD: begin
+          stage_q <= DIVIDE;
+        end
+        DIVIDE: begin
+          if (!divider_busy) begin
+            stage_q <= RESULT;
+          end
+        end
+        RESULT: begin
+          if (pk_enable) begin
+            stage_q <= IDLE;
+          end
+        end
+        default: begin
+          stage_q <= IDLE;
+        end
+      endcase
+    end
+  end
+
+  always_ff @(posedge divide_clk or negedge rst_n) begin
+    if (!rst_n) begin
       center_q <= '0;
       left_q <= '0;
       right_q <= '0;
@@ -178,34 +238,24 @@ module peak_finder (
             right_q <= plus_q;
             peak_lag_q <= best_lag_q;
             peak_row_q <= scan_row_q;
-            stage_q <= CURVE;
           end
         end
         CURVE: begin
           curvature_q <= curvature;
           slope_q <= slope;
-          stage_q <= LOAD;
         end
         LOAD: begin
           peak_end_q <= peak_end;
           curv_sign_q <= curvature_q[33];
           negative_q <= slope_q[33] ^ curvature_q[33];
           zero_offset_q <= zero_offset;
-          stage_q <= DIVIDE;
         end
         DIVIDE: begin
           if (!divider_busy) begin
             shift_q <= shift;
-            stage_q <= RESULT;
-          end
-        end
-        RESULT: begin
-          if (pk_enable) begin
-            stage_q <= IDLE;
           end
         end
         default: begin
-          stage_q <= IDLE;
         end
       endcase
     end
@@ -220,12 +270,16 @@ module peak_finder (
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       pk_valid_q <= 1'b0;
+    end else if (pk_enable) begin
+      pk_valid_q <= stage_q == RESULT;
+    end
+  end
+
+  always_ff @(posedge divide_clk or negedge rst_n) begin
+    if (!rst_n) begin
       pk_data_q <= '0;
       pk_mark_q <= 1'b0;
     end else begin
-      if (pk_enable) begin
-        pk_valid_q <= stage_q == RESULT;
-      end
       if (pk_load) begin
         pk_data_q <= {pair, block, 9'b0, shift_q};
         pk_mark_q <= peak_end_q | ~curv_sign_q;
diff --git a/rtl/corr/read_prefetch.sv b/rtl/corr/read_prefetch.sv
index 311db0c..fd254e9 100644
--- a/rtl/corr/read_prefetch.sv
+++ b/rtl/corr/read_prefetch.sv
@@ -17,7 +17,8 @@ module read_prefetch #(
   input  logic [31:0] in_data,
   input  logic        pop,
   output logic [31:0] head,
-  output logic        ready
+  output logic        ready,
+  input  logic        scan_mode
 );
 
   localparam int PASSES = (mda_pkg::LAGS + LANES - 1) / LANES;
@@ -119,17 +120,34 @@ module read_prefetch #(
   assign push = in_valid && !bypass;
   assign take = pop && !empty;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // Entries load only from the input register, so their clock runs only
+  // while it holds a word.
+  logic entry_clk;
+
+  clock_gate u_entry_gate (
+    .clk         (clk),
+    .enable      (in_valid),
+    .test_enable (scan_mode),
+    .gclk        (entry_clk)
+  );
+
+  always_ff @(posedge entry_clk or negedge rst_n) begin
     if (!rst_n) begin
       for (int index = 0; index < DEPTH; index++) begin
         entry_q[index] <= '0;
       end
+    end else if (push) begin
+      entry_q[write_pointer_q] <= in_data;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
       write_pointer_q <= '0;
       read_pointer_q <= '0;
       count_q <= '0;
     end else begin
       if (push) begin
-        entry_q[write_pointer_q] <= in_data;
         write_pointer_q <= write_pointer_q + 2'd1;
       end
       if (take) begin
diff --git a/rtl/top/mda_top.sv b/rtl/top/mda_top.sv
index baa5c5f..88add45 100644
--- a/rtl/top/mda_top.sv
+++ b/rtl/top/mda_top.sv
@@ -101,7 +101,8 @@ module mda_top (
     .frames      (frames),
     .fit_start   (fit_start),
     .pinv_active (pinv_active),
-    .pinv_id     (pinv_id)
+    .pinv_id     (pinv_id),
+    .scan_mode   (scan_mode)
   );
 
   // ingest
@@ -370,7 +371,8 @@ module mda_top (
     .bank_addr_1 (bank_addr_1),
     .bank_grant  (bank_grant),
     .bank_owner  (bank_owner),
-    .bank_data   (bank_data)
+    .bank_data   (bank_data),
+    .scan_mode   (scan_mode)
   );
 
   // correlator partitions
@@ -492,7 +494,8 @@ module mda_top (
     .look_held   (look_held),
     .res_data    (res_data),
     .res_valid   (res_valid),
-    .res_ready   (res_ready)
+    .res_ready   (res_ready),
+    .scan_mode   (scan_mode)
   );
 
   // The flow stitches the top's own chains.
diff --git a/rtl/top/pk_port.sv b/rtl/top/pk_port.sv
index 3c5a5f0..87a7e12 100644
--- a/rtl/top/pk_port.sv
+++ b/rtl/top/pk_port.sv
@@ -9,7 +9,8 @@ module pk_port (
   output logic        pk_ready,
   output logic        word_valid,
   output logic [18:0] word,
-  output logic        quiet
+  output logic        quiet,
+  input  logic        scan_mode
 );
 
   // input register
@@ -19,14 +20,32 @@ module pk_port (
   logic        arrived;
   logic        push;
 
+  logic [1:0] occupancy;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       in_valid <= 1'b0;
       in_sent <= 1'b0;
-      in_word <= '0;
     end else begin
       in_valid <= pk_valid;
       in_sent <= pk_ready;
+    end
+  end
+
+  // The word registers are clocked only while a word arrives or waits
+  logic word_clk;
+
+  clock_gate u_word_gate (
+    .clk         (clk),
+    .enable      (pk_valid || in_valid || occupancy != 2'd0),
+    .test_enable (scan_mode),
+    .gclk        (word_clk)
+  );
+
+  always_ff @(posedge word_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      in_word <= '0;
+    end else begin
       in_word <= pk_word;
     end
   end
@@ -36,7 +55,6 @@ module pk_port (
   assign push = arrived && !in_word[19];
 
   // two-entry buffer
-  logic [1:0]  occupancy;
   logic [1:0]  occupancy_next;
   logic [18:0] entry0;
   logic [18:0] entry1;
@@ -50,10 +68,16 @@ module pk_port (
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       occupancy <= '0;
+    end else begin
+      occupancy <= occupancy_next;
+    end
+  end
+
+  always_ff @(posedge word_clk or negedge rst_n) begin
+    if (!rst_n) begin
       entry0 <= '0;
       entry1 <= '0;
     end else begin
-      occupancy <= occupancy_next;
       if (load_entry0) begin
         entry0 <= (occupancy == 2'd2) ? entry1 : in_word[18:0];
       end
diff --git a/rtl/top/read_router.sv b/rtl/top/read_router.sv
index 255a983..20a6b6e 100644
--- a/rtl/top/read_router.sv
+++ b/rtl/top/read_router.sv
@@ -23,7 +23,8 @@ module read_router (
   output logic [7:0][7:0]  bank_addr_1,
   input  logic [7:0][1:0]  bank_grant,
   input  logic [7:0][1:0]  bank_owner,
-  input  logic [7:0][31:0] bank_data
+  input  logic [7:0][31:0] bank_data,
+  input  logic             scan_mode
 );
 
   // Bank and slot of each stream in rounds 0 and 1. Partition 2 has no
@@ -75,7 +76,8 @@ module read_router (
       .push_addr  (stream_addr[s]),
       .pop        (pop[s]),
       .head_valid (head_valid[s]),
-      .head_addr  (head_addr[s])
+      .head_addr  (head_addr[s]),
+      .scan_mode  (scan_mode)
     );
 
     if (s == 4 || s == 5) begin : g_round_0
diff --git a/rtl/top/reg_file.sv b/rtl/top/reg_file.sv
index 4318c01..27f3940 100644
--- a/rtl/top/reg_file.sv
+++ b/rtl/top/reg_file.sv
@@ -21,7 +21,8 @@ module reg_file (
   input  logic [31:0]  frames,
   input  logic         fit_start,
   output logic [383:0] pinv_active,
-  output logic [1:0]   pinv_id
+  output logic [1:0]   pinv_id,
+  input  logic         scan_mode
 );
 
   localparam logic [15:0] AddrId       = 16'h0000;
@@ -78,17 +79,32 @@ module reg_file (
     if (!rst_n) begin
       level_taken <= 1'b0;
       exec <= 1'b0;
-      cmd_we <= 1'b0;
-      cmd_addr <= '0;
-      cmd_wdata <= '0;
     end else begin
       level_taken <= level_sync && (level_taken || request);
       exec <= request;
-      if (request) begin
-        cmd_we <= xreq_we;
-        cmd_addr <= xreq_addr;
-        cmd_wdata <= xreq_wdata[20:0];
-      end
+    end
+  end
+
+  // The command and the read data are clocked only for the two cycles of an
+  // access.
+  logic access_clk;
+
+  clock_gate u_access_gate (
+    .clk         (clk),
+    .enable      (request || exec),
+    .test_enable (scan_mode),
+    .gclk        (access_clk)
+  );
+
+  always_ff @(posedge access_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      cmd_we <= 1'b0;
+      cmd_addr <= '0;
+      cmd_wdata <= '0;
+    end else if (request) begin
+      cmd_we <= xreq_we;
+      cmd_addr <= xreq_addr;
+      cmd_wdata <= xreq_wdata[20:0];
     end
   end
 
@@ -175,17 +191,22 @@ module reg_file (
   assign take_a = set_take && !turn;
   assign take_b = set_take && turn;
 
-  // A take and an arm of the same set in one cycle leave it disarmed. The arm is judged on the
-  // state before the take, where the set is still armed and an arm changes nothing.
-  always_ff @(posedge clk or negedge rst_n) begin
+  // Settings sets and pseudo-inverse words change only on a register write
+  logic write_clk;
+
+  clock_gate u_write_gate (
+    .clk         (clk),
+    .enable      (write),
+    .test_enable (scan_mode),
+    .gclk        (write_clk)
+  );
+
+  always_ff @(posedge write_clk or negedge rst_n) begin
     if (!rst_n) begin
       set_a <= '0;
       set_b <= '0;
       written_a <= 1'b0;
       written_b <= 1'b0;
-      armed_a <= 1'b0;
-      armed_b <= 1'b0;
-      turn <= 1'b0;
       first_known <= 1'b0;
       first_looks <= '0;
     end else begin
@@ -198,6 +219,21 @@ module reg_file (
         written_b <= 1'b1;
       end
 
+      if ((accept_a || accept_b) && new_first) begin
+        first_known <= 1'b1;
+        first_looks <= new_looks;
+      end
+    end
+  end
+
+  // A take and an arm of the same set in one cycle leave it disarmed. The arm is judged on the
+  // state before the take, where the set is still armed and an arm changes nothing.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      armed_a <= 1'b0;
+      armed_b <= 1'b0;
+      turn <= 1'b0;
+    end else begin
       if (take_a) begin
         armed_a <= 1'b0;
       end else if (arm_a && written_a) begin
@@ -212,11 +248,6 @@ module reg_file (
       if (set_take) begin
         turn <= !turn;
       end
-
-      if ((accept_a || accept_b) && new_first) begin
-        first_known <= 1'b1;
-        first_looks <= new_looks;
-      end
     end
   end
 
@@ -241,7 +272,7 @@ module reg_file (
   assign commit_write = write && hit_pinv_ctrl && cmd_wdata[0];
   assign pinv_refused = (pinv_write || commit_write) && commit_pending;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge write_clk or negedge rst_n) begin
     if (!rst_n) begin
       for (int i = 0; i < PinvWords; i++) begin
         pinv_loaded[i] <= '0;
@@ -251,19 +282,39 @@ module reg_file (
     end
   end
 
+  logic commit;
+
+  assign commit = fit_start && commit_pending;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       commit_pending <= 1'b0;
       pinv_id <= '0;
-      pinv_active <= '0;
-    end else if (fit_start && commit_pending) begin
+    end else if (commit) begin
       commit_pending <= 1'b0;
       pinv_id <= pinv_id + 2'd1;
+    end else if (commit_write) begin
+      commit_pending <= 1'b1;
+    end
+  end
+
+  // The active copy is clocked only at a commit
+  logic commit_clk;
+
+  clock_gate u_commit_gate (
+    .clk         (clk),
+    .enable      (commit),
+    .test_enable (scan_mode),
+    .gclk        (commit_clk)
+  );
+
+  always_ff @(posedge commit_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      pinv_active <= '0;
+    end else if (commit) begin
       for (int i = 0; i < PinvWords; i++) begin
         pinv_active[16*i +: 16] <= pinv_loaded[i];
       end
-    end else if (commit_write) begin
-      commit_pending <= 1'b1;
     end
   end
 
@@ -382,7 +433,7 @@ module reg_file (
 
   // The front end samples this register at its own clock while xack_level is high, so it has no
   // reset, to avoid changing under that sample when a core reset arrives.
-  always_ff @(posedge clk) begin
+  always_ff @(posedge access_clk) begin
     if (exec) begin
       xack_rdata <= read_value;
     end
diff --git a/rtl/top/request_queue.sv b/rtl/top/request_queue.sv
index 147a54f..04d70ae 100644
--- a/rtl/top/request_queue.sv
+++ b/rtl/top/request_queue.sv
@@ -6,7 +6,8 @@ module request_queue (
   input  logic [7:0] push_addr,
   input  logic       pop,
   output logic       head_valid,
-  output logic [7:0] head_addr
+  output logic [7:0] head_addr,
+  input  logic       scan_mode
 );
 
   logic [7:0] entry [4];
@@ -30,7 +31,17 @@ module request_queue (
     end
   end
 
-  always_ff @(posedge clk) begin
+  // Entries are clocked only by a push
+  logic entry_clk;
+
+  clock_gate u_entry_gate (
+    .clk         (clk),
+    .enable      (push),
+    .test_enable (scan_mode),
+    .gclk        (entry_clk)
+  );
+
+  always_ff @(posedge entry_clk) begin
     if (push) begin
       entry[write_ptr] <= push_addr;
     end
diff --git a/rtl/top/shift_fit.sv b/rtl/top/shift_fit.sv
index 7b783b5..de0614d 100644
--- a/rtl/top/shift_fit.sv
+++ b/rtl/top/shift_fit.sv
@@ -17,7 +17,8 @@ module shift_fit (
   input  logic         look_held,
   output logic [31:0]  res_data,
   output logic         res_valid,
-  input  logic         res_ready
+  input  logic         res_ready,
+  input  logic         scan_mode
 );
 
   typedef enum logic [3:0] {
@@ -54,7 +55,8 @@ module shift_fit (
       .pk_ready  (pk_ready[p]),
       .word_valid(word_valid[p]),
       .word      (port_word[p]),
-      .quiet     (port_quiet[p])
+      .quiet     (port_quiet[p]),
+      .scan_mode (scan_mode)
     );
   end
 
@@ -96,6 +98,17 @@ module shift_fit (
     end
   end
 
+  // The sums, the divider, the multiplier and the result word are clocked only
+  // while a peak word is added or a fit runs.
+  logic fit_clk;
+
+  clock_gate u_fit_gate (
+    .clk         (clk),
+    .enable      (add_valid || state != Idle),
+    .test_enable (scan_mode),
+    .gclk        (fit_clk)
+  );
+
   // fit sequence registers
   logic [2:0] fit_pair;
   logic [1:0] coef_row;
@@ -138,7 +151,7 @@ module shift_fit (
   assign divide_start = state == DivideNext && pair_in_frame && count_read != 4'd0;
 
   fit_divider u_divider (
-    .clk     (clk),
+    .clk     (fit_clk),
     .rst_n   (rst_n),
     .start   (divide_start),
     .dividend(sum_read),
@@ -153,7 +166,7 @@ module shift_fit (
   assign write_value = pair_divided ? {{3{quotient[15]}}, quotient} : '0;
 
   for (genvar j = 0; j < 7; j++) begin : g_pair
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge fit_clk or negedge rst_n) begin
       if (!rst_n) begin
         pair_sum[j] <= '0;
         pair_count[j] <= '0;
@@ -197,27 +210,33 @@ module shift_fit (
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       op_valid <= 1'b0;
+      partial_valid <= 1'b0;
+      product_valid <= 1'b0;
+    end else begin
+      op_valid <= state == Multiply;
+      partial_valid <= op_valid;
+      product_valid <= partial_valid;
+    end
+  end
+
+  always_ff @(posedge fit_clk or negedge rst_n) begin
+    if (!rst_n) begin
       op_first <= 1'b0;
       op_coefficient <= '0;
       op_shift <= '0;
-      partial_valid <= 1'b0;
       partial_first <= 1'b0;
-      product_valid <= 1'b0;
       product_first <= 1'b0;
     end else begin
-      op_valid <= state == Multiply;
       op_first <= fit_pair == 3'd0;
       op_coefficient <= coefficient_read;
       op_shift <= sum_read[15:0];
-      partial_valid <= op_valid;
       partial_first <= op_first;
-      product_valid <= partial_valid;
       product_first <= partial_first;
     end
   end
 
   fit_multiplier u_multiplier (
-    .clk        (clk),
+    .clk        (fit_clk),
     .rst_n      (rst_n),
     .coefficient(op_coefficient),
     .shift      (op_shift),
@@ -230,7 +249,7 @@ module shift_fit (
 
   assign accumulator_base = product_first ? '0 : accumulator;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge fit_clk or negedge rst_n) begin
     if (!rst_n) begin
       accumulator <= '0;
     end else if (product_valid) begin
@@ -261,14 +280,16 @@ module shift_fit (
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       res_valid <= 1'b0;
+    end else if (res_free) begin
+      res_valid <= offer;
+    end
+  end
+
+  always_ff @(posedge fit_clk or negedge rst_n) begin
+    if (!rst_n) begin
       res_data <= '0;
-    end else begin
-      if (res_free) begin
-        res_valid <= offer;
-      end
-      if (take) begin
-        res_data <= offer_word;
-      end
+    end else if (take) begin
+      res_data <= offer_word;
     end
   end
 
@@ -301,7 +322,6 @@ module shift_fit (
       coef_row <= '0;
       pair_limit <= '0;
       invalid_mask <= '0;
-      frames <= '0;
     end else begin
       fit_start <= state == Drain && drained;
 
@@ -372,7 +392,6 @@ module shift_fit (
 
         Finish: begin
           invalid_mask <= '0;
-          frames <= frames + 32'd1;
           state <= Idle;
         end
 
@@ -383,6 +402,14 @@ module shift_fit (
     end
   end
 
+  always_ff @(posedge fit_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      frames <= '0;
+    end else if (state == Finish) begin
+      frames <= frames + 32'd1;
+    end
+  end
+
   // A frame end can only follow the previous fit, whose closed inputs hold back the next
   // frame's peak words and so its end.
   assert property (@(posedge clk) disable iff (!rst_n) !frame_end || state == Idle);
