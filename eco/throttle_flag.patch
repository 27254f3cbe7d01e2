--- a/model/mda_model.py
+++ b/model/mda_model.py
@@ -206,9 +206,10 @@
     return mask, shifts, coefficients
 
 
-def header_word(frame_count, mask, pinv_id):
+def header_word(frame_count, mask, pinv_id, throttled=False):
     void = 1 if mask else 0
-    return (MARKER << 24) | ((frame_count & 0xFF) << 16) | (void << 15) | ((pinv_id & 3) << 12) | (mask & 0x7F)
+    return ((MARKER << 24) | ((frame_count & 0xFF) << 16) | (void << 15) | (int(throttled) << 14)
+            | ((pinv_id & 3) << 12) | (mask & 0x7F))
 
 
 class Model:
--- a/rtl/top/mda_top.sv
+++ b/rtl/top/mda_top.sv
@@ -471,6 +471,12 @@
   );
 
   // fit and results
+  // The look input is held in a cycle where the source offers a sample and
+  // the ingest does not take it. The fit flags the next header with it.
+  logic look_held;
+
+  assign look_held = lk_valid & ~lk_ready;
+
   shift_fit u_shift_fit (
     .clk         (clk),
     .rst_n       (core_rst_n),
@@ -483,6 +489,7 @@
     .pinv_active (pinv_active),
     .pinv_id     (pinv_id),
     .frames      (frames),
+    .look_held   (look_held),
     .res_data    (res_data),
     .res_valid   (res_valid),
     .res_ready   (res_ready)
--- a/rtl/top/shift_fit.sv
+++ b/rtl/top/shift_fit.sv
@@ -14,6 +14,7 @@
   input  logic [383:0] pinv_active,
   input  logic [1:0]   pinv_id,
   output logic [31:0]  frames,
+  input  logic         look_held,
   output logic [31:0]  res_data,
   output logic         res_valid,
   input  logic         res_ready
@@ -241,9 +242,10 @@
   // in 32 bits and the saturation never acts.
   logic [31:0] coef_word;
   logic [31:0] header_word;
+  logic        throttled;
 
   assign coef_word = {{4{accumulator[33]}}, accumulator[33:6]};
-  assign header_word = {8'hA5, frames[7:0], |invalid_mask, 1'b0, pinv_id, 5'd0, invalid_mask};
+  assign header_word = {8'hA5, frames[7:0], |invalid_mask, throttled, pinv_id, 5'd0, invalid_mask};
 
   // result output
   logic        offer;
@@ -270,6 +272,21 @@
     end
   end
 
+  // Throttle flag, header bit 14: set by any cycle with the look input held
+  // since the edge that loaded the previous header, or since the core reset
+  // ended. A cycle held at the load edge itself counts for the next header.
+  logic header_take;
+
+  assign header_take = take && state == Header;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      throttled <= 1'b0;
+    end else begin
+      throttled <= look_held | (throttled & ~header_take);
+    end
+  end
+
   // drain check
   logic drained;
 
--- a/tb/mda_tb.sv
+++ b/tb/mda_tb.sv
@@ -17,6 +17,7 @@
   localparam int MISSING_LAST = 2;
   localparam int BAD_LOOK = 3;
   localparam int RESET_AT = 4;
+  localparam int RESET_WITHDRAW = 5;
 
   localparam int SCENE = 0;
   localparam int CONSTANT = 1;
@@ -27,6 +28,12 @@
 
   localparam int ARM_LATE = 1;
   localparam int GAPS = 2;
+  localparam int WAIT_READY = 4;
+  localparam int CUED = 8;
+
+  // Edge runs: cycles for a frame to be fitted once its patch is in, and cycles its header then waits
+  localparam int EDGE_SETTLE = 9000;
+  localparam int EDGE_WAIT = 40;
 
   // Clocks and resets
   real period_ns;
@@ -120,6 +127,11 @@
   bit expect_primary [MAX_FRAMES * 2];
   logic [31:0] expect_words [MAX_FRAMES * 2][4];
 
+  // Headers whose throttle flag only the port monitor checks
+  int open_count = 0;
+  int open_epoch [MAX_FRAMES];
+  int open_index [MAX_FRAMES];
+
   string script [$];
 
   function automatic void fail(input string message);
@@ -291,10 +303,25 @@
     end
   endtask
 
+  // Offers that wait for lk_ready, called at a falling edge. lk_ready is a register output, so no
+  // cycle is held.
+  longint cue_edge = -1;
+
+  task automatic offer_wait(input bit cued);
+    while (lk_ready !== 1'b1 || in_reset) begin
+      if (cued && cue_edge >= 0 && cycle + 1 >= cue_edge)
+        break;
+      lk_valid = 1'b0;
+      @(negedge clk);
+    end
+  endtask
+
   initial begin : driver
     int index;
     int options;
     int length;
+    bit reset_here;
+    bit restarted;
     @(negedge clk);
     forever begin
       wait (patch_queue.size() > 0);
@@ -303,12 +330,24 @@
       index = patch_queue.pop_front();
       options = option_queue.pop_front();
       build_patch(index, length);
+      restarted = 1'b0;
       for (int sample = 0; sample < length; sample++) begin
+        reset_here = (def_fault[index] == RESET_AT || def_fault[index] == RESET_WITHDRAW)
+                     && sample == def_position[index];
         if ((options & GAPS) != 0) begin
           lk_valid = 1'b0;
           while (random_bit() && random_bit())
             @(negedge clk);
         end
+
+        // A late patch is offered at once until its set is armed, so that it holds the look input, and a
+        // cued one from its cue edge.
+        if ((options & CUED) != 0 && late_guard)
+          offer_wait(1'b1);
+        else if (((options & WAIT_READY) != 0 || restarted) && !reset_here
+                 && !((options & ARM_LATE) != 0 && (sample == 0 || late_guard)))
+          offer_wait(1'b0);
+
         lk_data = patch_data[sample];
         lk_side = patch_side[sample];
         lk_valid = 1'b1;
@@ -318,9 +357,20 @@
           late_waiting = 1'b1;
           late_taken = 0;
         end
-        if (def_fault[index] == RESET_AT && sample == def_position[index]) begin
+        if (reset_here) begin
           core_reset(12);
           reset_done = 1'b1;
+
+          // A source reset with the core withdraws its offer before the core leaves reset, at the third
+          // edge after rst_n rises, and waits for lk_ready for the rest of the patch.
+          if (def_fault[index] == RESET_WITHDRAW) begin
+            repeat (2) @(posedge clk);
+            @(negedge clk);
+            lk_valid = 1'b0;
+            restarted = 1'b1;
+            offer_wait(1'b0);
+            lk_valid = 1'b1;
+          end
         end
         wait_transfer();
       end
@@ -330,8 +380,75 @@
     end
   end
 
-  always @(posedge clk)
+  // Throttle flag at the ports. Each rising edge is judged at the next one, when the res_ register
+  // shows whether it loaded a new word there. A header's window runs from the load edge of the
+  // header before it, included, to its own load edge, excluded, and starts no earlier than the
+  // third edge after rst_n rises.
+  int release_edges = 0;
+  bit edge_seen = 1'b0;
+  bit edge_held = 1'b0;
+  logic edge_res_valid = 1'b0;
+  logic edge_res_ready = 1'b0;
+  int load_position = 0;
+  int window_held = 0;
+  longint window_start = 0;
+  longint window_last_held = -1;
+  longint header_edge = -1;
+  longint first_held_edge = -1;
+  int headers_seen = 0;
+  int flagged_headers = 0;
+
+  function automatic void watch_throttle();
+    bit loaded;
+    if (rst_n !== 1'b1) begin
+      release_edges = 0;
+      edge_seen = 1'b0;
+      load_position = 0;
+      window_held = 0;
+      window_last_held = -1;
+      return;
+    end
+    if (release_edges < 3)
+      release_edges++;
+    if (release_edges == 3 && !edge_seen)
+      window_start = cycle;
+
+    // Edge before
+    if (edge_seen) begin
+      loaded = res_valid === 1'b1 && (edge_res_valid !== 1'b1 || edge_res_ready === 1'b1);
+      if (loaded && load_position == 0) begin
+        headers_seen++;
+        header_edge = cycle - 1;
+        if (res_data[14] !== (window_held != 0))
+          fail({$sformatf("header %08h loaded at edge %0d has throttle flag %0d, ", res_data, cycle - 1, res_data[14]),
+                $sformatf("but its window from edge %0d holds %0d held cycles (last at edge %0d)", window_start,
+                          window_held, window_last_held)});
+        if (window_held != 0)
+          flagged_headers++;
+        window_held = 0;
+        window_last_held = -1;
+        window_start = cycle - 1;
+      end
+      if (edge_held) begin
+        window_held++;
+        window_last_held = cycle - 1;
+      end
+      if (loaded)
+        load_position = (load_position + 1) % 4;
+    end
+
+    edge_held = release_edges == 3 && lk_valid === 1'b1 && lk_ready === 1'b0;
+    if (edge_held && first_held_edge < 0)
+      first_held_edge = cycle;
+    edge_res_valid = res_valid;
+    edge_res_ready = res_ready;
+    edge_seen = release_edges == 3;
+  endfunction
+
+  always @(posedge clk) begin
     cycle++;
+    watch_throttle();
+  end
 
   // Result stream
   logic [31:0] frame_words [4];
@@ -345,6 +462,8 @@
   function automatic void check_frame();
     int found;
     int best;
+    bit open_flag;
+    logic [31:0] difference;
     found = 0;
     best = -1;
     for (int line = 0; line < expect_count; line++)
@@ -367,15 +486,32 @@
       fail($sformatf("frame %0d went back to the matrix before the commit", frames_in_epoch));
     if (!expect_primary[best])
       used_alternative = 1'b1;
-    for (int word = 0; word < 4; word++)
-      if (frame_words[word] !== expect_words[best][word])
+    open_flag = 1'b0;
+    for (int line = 0; line < open_count; line++)
+      if (open_epoch[line] == epoch && open_index[line] == frames_in_epoch)
+        open_flag = 1'b1;
+    if (!open_flag && frame_words[0][14] !== expect_words[best][0][14])
+      fail($sformatf("frame %0d: header %08h has throttle flag %0d, the case expects %0d", frames_in_epoch,
+                     frame_words[0], frame_words[0][14], expect_words[best][0][14]));
+    for (int word = 0; word < 4; word++) begin
+      difference = frame_words[word] ^ expect_words[best][word];
+      if (word == 0)
+        difference[14] = 1'b0;
+      if (difference !== 32'd0)
         fail($sformatf("frame %0d word %0d: got %08h, expected %08h", frames_in_epoch, word, frame_words[word],
                        expect_words[best][word]));
+    end
     $display("frame %0d of epoch %0d: %08h %08h %08h %08h", frames_in_epoch, epoch, frame_words[0], frame_words[1],
              frame_words[2], frame_words[3]);
   endfunction
 
   // The ready for the next rising edge is chosen here, so a word seen with it is the word taken.
+  // For an edge run the last word of one frame stays on res until the planned edge, and the header
+  // after it then waits.
+  int hold_frame = -1;
+  longint take_edge = -1;
+  longint hold_until = -1;
+
   always @(negedge clk) begin
     case (res_mode)
       0: res_ready = 1'b0;
@@ -383,6 +519,10 @@
       2: res_ready = ~res_ready;
       default: res_ready = random_bit();
     endcase
+    if (cycle + 1 == take_edge)
+      res_ready = 1'b1;
+    else if ((res_valid === 1'b1 && word_count == 3 && frames_in_epoch == hold_frame) || cycle + 1 <= hold_until)
+      res_ready = 1'b0;
     if (!in_reset && res_valid === 1'b1) begin
       if (hold_seen && res_data !== hold_data)
         fail("res_data changed while res_valid was high and res_ready low");
@@ -420,6 +560,7 @@
     frames_in_epoch = 0;
     used_alternative = 1'b0;
     hold_seen = 1'b0;
+    hold_frame = -1;
   endfunction
 
   // Register port
@@ -508,6 +649,53 @@
     wait (patch_queue.size() == 0 && !driver_busy);
   endtask
 
+  // Edge run. A frame's last word is held on res (HL) and the next header waits in the fit, so that
+  // header loads exactly at the edge where the word is taken. A late patch, its set written but not
+  // armed, starts to hold the look input at the given offset from that edge, and the header then
+  // waits on res for a while under back-pressure.
+  task automatic throttle_edge(input int index, input int offset);
+    logic [31:0] armed;
+    longint load_edge;
+    wait_idle();
+    repeat (EDGE_SETTLE) @(negedge clk);
+    if (res_valid !== 1'b1 || word_count != 3 || frames_in_epoch != hold_frame)
+      fail("edge run: no frame's last word waits on res");
+    armed = 32'hFFFF_FFFF;
+    while (armed[turn]) begin
+      rp_read(REG_ARM, armed);
+      if (armed[turn])
+        repeat (8) @(negedge rp_clk);
+    end
+    rp_write(REG_SET_A + 16'(4 * turn), def_setting[index]);
+    late_guard = 1'b1;
+    late_taken = 0;
+    patch_queue.push_back(index);
+    option_queue.push_back(CUED | WAIT_READY);
+    repeat (32) @(negedge clk);
+
+    load_edge = cycle + 8;
+    cue_edge = load_edge + offset;
+    take_edge = load_edge;
+    hold_until = load_edge + EDGE_WAIT;
+    first_held_edge = -1;
+    repeat (8 + EDGE_WAIT) @(negedge clk);
+    if (header_edge != load_edge)
+      fail($sformatf("edge run: the header loaded at edge %0d, not at the planned edge %0d", header_edge,
+                     load_edge));
+    if (first_held_edge != cue_edge)
+      fail($sformatf("edge run: the look input was first held at edge %0d, not at edge %0d", first_held_edge,
+                     cue_edge));
+    if (res_valid !== 1'b1 || word_count != 0)
+      fail("edge run: the header no longer waits on res");
+    $display("edge run: header loaded at edge %0d, look input held from edge %0d", header_edge, first_held_edge);
+
+    arm_set(turn);
+    turn = ~turn;
+    cue_edge = -1;
+    take_edge = -1;
+    hold_frame = -1;
+  endtask
+
   task automatic check_corr_max(input bit traffic);
     logic [31:0] id_word;
     logic [31:0] longest;
@@ -697,6 +885,13 @@
                                          == expect_epoch[expect_count] && expect_index[expect_count - 1]
                                          == expect_index[expect_count]);
         expect_count++;
+      end else if (op == "U") begin
+        count = $sscanf(line, "%s %h %h", op, open_epoch[open_count], open_index[open_count]);
+        if (count != 3) begin
+          $display("BENCH FAIL bad open flag line: %s", line);
+          $fatal(1, "bad case file");
+        end
+        open_count++;
       end else begin
         script.push_back(line);
       end
@@ -708,7 +903,9 @@
     end
   endtask
 
-  // Commands: D patch definition, E expected frame, P patch with its set, J patch without a set,
+  // Commands: D patch definition, E expected frame, U header whose throttle flag the case leaves to
+  // the port monitor, P patch with its set, J patch without a set, HL hold of a frame's last word and
+  // TE edge run,
   // W and R register write and read, Q read of either value, S sync on frames, C CORR_MAX bound,
   // RST core reset, WR wait for the driver's reset, RM result ready mode, WT wait, WV wait for valid,
   // WW wait for words, WC wait for the commit, LKLOW lk_ready held low, CRI, CRF, CRA core reset
@@ -744,8 +941,10 @@
         "P": feed_patch(first, second);
         "J": begin
           patch_queue.push_back(first);
-          option_queue.push_back(0);
+          option_queue.push_back(second);
         end
+        "TE": throttle_edge(first, second);
+        "HL": hold_frame = first;
         "S": begin
           wait_idle();
           wait (frames_in_epoch >= first);
@@ -855,7 +1054,8 @@
       end
     end
 
-    $display("%0d cycles, %0d patch starts, %0d result words", cycle, start_cycle.size(), words_total);
+    $display("%0d cycles, %0d patch starts, %0d result words, %0d of %0d headers throttled", cycle,
+             start_cycle.size(), words_total, flagged_headers, headers_seen);
     if (errors == 0)
       $display("BENCH PASS");
     else
--- a/tb/shift_fit_tb.sv
+++ b/tb/shift_fit_tb.sv
@@ -1,10 +1,15 @@
-// Unit testbench of shift_fit with marked peak words
+// Unit testbench of shift_fit with marked peak words and the throttle flag
 `timescale 1ns/1ps
 
 module shift_fit_tb;
 
   localparam int MAX_FRAMES = 16;
   localparam int MAX_WORDS = 64;
+  localparam int MAX_HELD = 8;
+
+  // Timed frames: cycles for the fit, and cycles the header then waits on res
+  localparam int FIT_SETTLE = 400;
+  localparam int HEADER_WAIT = 12;
 
   real period_ns;
   logic clk = 1'b0;
@@ -25,6 +30,7 @@
   logic [383:0] pinv_active = '0;
   logic [1:0] pinv_id = '0;
   logic [31:0] frames;
+  logic look_held = 1'b0;
   logic [31:0] res_data;
   logic res_valid;
   logic res_ready = 1'b0;
@@ -41,6 +47,7 @@
     .pinv_active(pinv_active),
     .pinv_id(pinv_id),
     .frames(frames),
+    .look_held(look_held),
     .res_data(res_data),
     .res_valid(res_valid),
     .res_ready(res_ready)
@@ -53,6 +60,9 @@
   int word_port [MAX_FRAMES][MAX_WORDS];
   logic [31:0] word_value [MAX_FRAMES][MAX_WORDS];
   logic [31:0] expected [MAX_FRAMES][4];
+  bit timed [MAX_FRAMES];
+  int held_count [MAX_FRAMES];
+  int held_offset [MAX_FRAMES][MAX_HELD];
   logic [31:0] lfsr = 32'h5EED1234;
   int starts = 0;
   int received = 0;
@@ -68,6 +78,21 @@
     return lfsr[0];
   endfunction
 
+  function automatic int fields(input string line);
+    int total;
+    bit in_field;
+    total = 0;
+    in_field = 1'b0;
+    for (int index = 0; index < line.len(); index++)
+      if (line[index] == " " || line[index] == "\n" || line[index] == "\t") begin
+        in_field = 1'b0;
+      end else if (!in_field) begin
+        in_field = 1'b1;
+        total++;
+      end
+    return total;
+  endfunction
+
   task automatic load(input string path);
     int file;
     string line;
@@ -107,6 +132,18 @@
           frame++;
           count = $sscanf(line, "%s %h %h", op, frame_looks_of[frame], values[0]);
           word_count[frame] = 0;
+          timed[frame] = 1'b0;
+        end
+        "H": begin
+          // The scan stops at the end of the line, so the fields are counted on their own.
+          count = $sscanf(line, "%s %h %h %h %h %h %h %h %h %h", op, held_count[frame], held_offset[frame][0],
+                          held_offset[frame][1], held_offset[frame][2], held_offset[frame][3], held_offset[frame][4],
+                          held_offset[frame][5], held_offset[frame][6], held_offset[frame][7]);
+          if (held_count[frame] > MAX_HELD || fields(line) != held_count[frame] + 2) begin
+            $display("BENCH FAIL bad held line %s", line);
+            $fatal(1, "bad case file");
+          end
+          timed[frame] = 1'b1;
         end
         "K": begin
           count = $sscanf(line, "%s %h %h", op, word_port[frame][word_count[frame]],
@@ -148,8 +185,64 @@
     end
   endtask
 
-  always @(posedge clk)
+  // Throttle flag. look_held high at a rising edge is a held cycle. A header's window runs from the load
+  // edge of the header before it, included, to its own load edge, excluded, and starts at the first edge
+  // out of reset. Each edge is judged at the next one, when res shows whether it loaded a new word there.
+  bit edge_seen = 1'b0;
+  bit edge_held = 1'b0;
+  logic edge_res_valid = 1'b0;
+  logic edge_res_ready = 1'b0;
+  int load_position = 0;
+  int window_held = 0;
+  longint window_start = 0;
+  longint header_edge = -1;
+
+  function automatic void watch_flag();
+    bit loaded;
+    if (rst_n !== 1'b1) begin
+      edge_seen = 1'b0;
+      load_position = 0;
+      window_held = 0;
+      return;
+    end
+    if (!edge_seen)
+      window_start = cycle;
+    if (edge_seen) begin
+      loaded = res_valid === 1'b1 && (edge_res_valid !== 1'b1 || edge_res_ready === 1'b1);
+      if (loaded && load_position == 0) begin
+        header_edge = cycle - 1;
+        if (res_data[14] !== (window_held != 0))
+          fail({$sformatf("header %08h loaded at edge %0d has throttle flag %0d, ", res_data, cycle - 1, res_data[14]),
+                $sformatf("but its window from edge %0d holds %0d held cycles", window_start, window_held)});
+        window_held = 0;
+        window_start = cycle - 1;
+      end
+      if (edge_held)
+        window_held++;
+      if (loaded)
+        load_position = (load_position + 1) % 4;
+    end
+    edge_held = look_held === 1'b1;
+    edge_res_valid = res_valid;
+    edge_res_ready = res_ready;
+    edge_seen = 1'b1;
+  endfunction
+
+  always @(posedge clk) begin
     cycle++;
+    watch_flag();
+  end
+
+  // Held cycles of timed frames, as planned edges
+  longint held_edges [$];
+
+  always @(negedge clk)
+    if (rst_n === 1'b1) begin
+      look_held = 1'b0;
+      foreach (held_edges[index])
+        if (held_edges[index] == cycle + 1)
+          look_held = 1'b1;
+    end
 
   // Watchdog
   always @(negedge clk)
@@ -158,13 +251,26 @@
       $fatal(1, "watchdog");
     end
 
+  // Before a timed frame the last word of the frame ahead stays on res until the planned load edge,
+  // and the timed frame's header then waits.
+  longint take_edge = -1;
+  longint hold_until = -1;
+
   always @(negedge clk) begin
     if (fit_start === 1'b1)
       starts++;
     res_ready = random_bit() | random_bit();
+    if (cycle + 1 == take_edge)
+      res_ready = 1'b1;
+    else if ((res_valid === 1'b1 && received % 4 == 3 && received / 4 + 1 < frame_count && timed[received / 4 + 1])
+             || cycle + 1 <= hold_until)
+      res_ready = 1'b0;
     if (res_valid === 1'b1 && res_ready) begin
       if (received / 4 >= frame_count) begin
         fail($sformatf("extra result word %08h", res_data));
+      end else if (received % 4 == 0 && (res_data ^ expected[received / 4][0]) === 32'h0000_4000) begin
+        fail($sformatf("frame %0d: header %08h has throttle flag %0d, the case expects %0d", received / 4, res_data,
+                       res_data[14], expected[received / 4][0][14]));
       end else if (res_data !== expected[received / 4][received % 4]) begin
         fail($sformatf("frame %0d word %0d: got %08h, expected %08h", received / 4, received % 4, res_data,
                        expected[received / 4][received % 4]));
@@ -173,11 +279,35 @@
     end
   end
 
+  // A timed frame's header loads at a planned edge, and its held cycles lie at offsets from that edge.
+  task automatic time_header(input int frame);
+    longint load_edge;
+    repeat (FIT_SETTLE) @(negedge clk);
+    if (res_valid !== 1'b1 || received != 4 * frame - 1)
+      fail($sformatf("frame %0d: the last word of the frame ahead does not wait on res", frame));
+    load_edge = cycle + 8;
+    take_edge = load_edge;
+    hold_until = load_edge + HEADER_WAIT;
+    for (int index = 0; index < held_count[frame]; index++)
+      held_edges.push_back(load_edge + held_offset[frame][index]);
+    repeat (8 + HEADER_WAIT) @(negedge clk);
+    if (header_edge != load_edge)
+      fail($sformatf("frame %0d: header loaded at edge %0d, not at the planned edge %0d", frame, header_edge,
+                     load_edge));
+    if (res_valid !== 1'b1 || received != 4 * frame)
+      fail($sformatf("frame %0d: the header no longer waits on res", frame));
+  endtask
+
   initial begin
+    int last_word;
     load("tests/cases/shift_fit.txt");
+
+    // Held cycles in reset are outside every window.
     #1;
+    look_held = 1'b1;
     rst_n = 1'b0;
     repeat (5) @(negedge clk);
+    look_held = 1'b0;
     rst_n = 1'b1;
     repeat (5) @(negedge clk);
     for (int frame = 0; frame < frame_count; frame++) begin
@@ -192,7 +322,10 @@
       frame_end = 1'b1;
       @(negedge clk);
       frame_end = 1'b0;
-      while (received < 4 * (frame + 1))
+      if (timed[frame])
+        time_header(frame);
+      last_word = (frame + 1 < frame_count && timed[frame + 1]) ? 1 : 0;
+      while (received < 4 * (frame + 1) - last_word)
         @(negedge clk);
       $display("frame %0d done at cycle %0d", frame, cycle);
     end
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -19,6 +19,7 @@
 MISSING_LAST = 2
 BAD_LOOK = 3
 RESET_AT = 4
+RESET_WITHDRAW = 5
 
 # Look patterns
 SCENE = 0
@@ -31,6 +32,23 @@
 # Patch options
 ARM_LATE = 1
 GAPS = 2
+WAIT_READY = 4
+
+# Held cycles that a patch brings to the look input: none, perhaps some (the bench offers every
+# sample at once, and lk_ready may be low at a patch boundary), or surely some
+HOLD_NONE = 0
+HOLD_MAYBE = 1
+HOLD_SURE = 2
+
+# Where a header's held cycles lie. Those in WINDOW_TAGS set its flag.
+#   window             strictly inside its window
+#   first_edge         at the load edge of the header before it
+#   last_edge          one edge before its own load edge
+#   own_load           at its own load edge (so in the next window)
+#   reset              in a core reset or the two edges after it, before the window starts
+#   stale              in the window of a header that a core reset then lost
+#   before_port_reset  inside its window, ahead of a register-port reset
+WINDOW_TAGS = {"window", "first_edge", "last_edge", "before_port_reset"}
 
 
 # Synthetic scene, mirrored by the testbench's sample function
@@ -151,6 +169,10 @@
         self.frames = []
         self.seen = 0
         self.synced = 0
+        self.received = 0
+        self.pending = HOLD_NONE
+        self.pending_tags = set()
+        self.fresh = True
 
     def emit(self, *fields):
         self.lines.append(" ".join(fields))
@@ -158,11 +180,50 @@
     def collect(self):
         while self.seen < len(self.model.frames_fitted):
             frame = self.model.frames_fitted[self.seen]
+            throttle = {HOLD_NONE: 0, HOLD_MAYBE: None, HOLD_SURE: 1}[self.pending]
             self.frames.append({"epoch": self.epoch, "index": self.epoch_frames, "frame": frame,
-                                "lossy": 0, "alternatives": []})
+                                "lossy": 0, "alternatives": [], "throttle": throttle, "tags": self.pending_tags})
+            self.pending = HOLD_NONE
+            self.pending_tags = set()
             self.epoch_frames += 1
             self.seen += 1
 
+    def hold(self, kind, tags=()):
+        """Held cycles of a patch about to stream. They fall in the window of the next frame to be fitted,
+        unless a header fitted earlier may not have loaded yet, and then no flag among them is foretold."""
+        ahead = self.frames[self.received:]
+        if ahead and kind != HOLD_NONE:
+            for entry in ahead:
+                if entry["throttle"] == 0:
+                    entry["throttle"] = None
+            kind = HOLD_MAYBE
+            tags = ()
+        self.pending = max(self.pending, kind)
+        self.pending_tags = self.pending_tags | set(tags)
+
+    def hold_kind(self, options):
+        if options & ARM_LATE:
+            return HOLD_SURE
+        if options & WAIT_READY:
+            return HOLD_NONE
+        return HOLD_MAYBE
+
+    def stream_with_reset(self, data, side, fault, before):
+        """A patch with a core reset at one sample, which is offered through the reset. After a
+        withdrawal the bench offers the rest only while lk_ready is high."""
+        kind, position = before, fault[1]
+        self.hold(kind, ["window"] if kind == HOLD_SURE else [])
+        self.model.stream(data[:position], side[:position])
+        self.collect()
+        self.model.core_reset()
+        self.next_epoch()
+        if fault[0] == RESET_AT:
+            self.hold(HOLD_SURE, ["reset", "window"])
+        else:
+            self.hold(HOLD_NONE, ["reset"])
+        self.model.stream(data[position:], side[position:])
+        self.emit("WR")
+
     def define(self, setting, looks, seed=1, fault=(NO_FAULT, 0)):
         index = len(self.definitions)
         pattern = list(looks) + [(SCENE, 0)] * (8 - len(looks))
@@ -174,10 +235,18 @@
         self.emit(*fields)
         return index
 
-    def junk(self, index):
-        self.emit("J", "%x" % index)
+    def junk(self, index, options=0):
+        """A patch without a set. Offered with no set armed since a reset, it holds the look input."""
+        self.emit("J", "%x" % index, *(["%x" % options] if options else []))
         data, side = patch_samples(self.definitions[index])
-        self.model.stream(data, side)
+        fault = self.definitions[index]["fault"]
+        if fault[0] in (RESET_AT, RESET_WITHDRAW):
+            assert fault[1] == 0, "a reset in a patch without a set is made at its first sample"
+            self.stream_with_reset(data, side, fault, HOLD_NONE)
+        else:
+            sure = self.fresh and not options & WAIT_READY
+            self.hold(HOLD_SURE if sure else self.hold_kind(options), ["window"] if sure else [])
+            self.model.stream(data, side)
         self.collect()
 
     def patch(self, index, options=0):
@@ -185,17 +254,14 @@
         self.emit("P", "%x" % index, "%x" % options)
         self.model.write(mm.SET_A + 4 * self.turn, definition["setting"])
         self.model.write(mm.ARM, 1 << self.turn)
+        self.fresh = False
         self.turn ^= 1
         data, side = patch_samples(definition)
-        fault, position = definition["fault"]
-        if fault == RESET_AT:
-            self.model.stream(data[:position], side[:position])
-            self.collect()
-            self.model.core_reset()
-            self.next_epoch()
-            self.model.stream(data[position:], side[position:])
-            self.emit("WR")
+        if definition["fault"][0] in (RESET_AT, RESET_WITHDRAW):
+            self.stream_with_reset(data, side, definition["fault"], self.hold_kind(options))
         else:
+            kind = self.hold_kind(options)
+            self.hold(kind, ["window"] if kind == HOLD_SURE else [])
             self.model.stream(data, side)
         self.collect()
 
@@ -205,9 +271,54 @@
         self.synced = self.seen
         self.turn = 0
 
+        # Held cycles of a frame that the reset lost, and a flag in reset would have kept
+        self.pending_tags = {"stale"} if self.pending == HOLD_SURE else set()
+        self.pending = HOLD_NONE
+        self.received = len(self.frames)
+        self.fresh = True
+
+    def hold_last(self, index):
+        """The last word of frame index of this epoch stays on res until an edge run takes it."""
+        self.emit("HL", "%x" % index)
+
+    def throttle_edge(self, index, offset):
+        """Edge run: the header of the newest frame loads at a planned edge, and the look input is held
+        from that edge plus offset until the set of this patch, a frame of its own, is armed."""
+        waiting = self.frames[-1]
+        assert waiting["throttle"] == 0 and self.pending == HOLD_NONE, "the waiting header has held cycles"
+        setting = mm.Settings(self.definitions[index]["setting"])
+        assert setting.first and setting.last and self.definitions[index]["fault"][0] == NO_FAULT
+        if offset < 0:
+            waiting["throttle"] = 1
+            waiting["tags"].add("last_edge" if offset == -1 else "window")
+        if offset <= 0:
+            waiting["tags"].add("own_load")
+        self.received = len(self.frames)
+        self.pending = HOLD_SURE
+        self.pending_tags = {"first_edge", "window"} if offset <= 0 else {"window"}
+
+        self.emit("TE", "%x" % index, "%x" % (offset & MASK32))
+        self.model.write(mm.SET_A + 4 * self.turn, self.definitions[index]["setting"])
+        self.model.write(mm.ARM, 1 << self.turn)
+        self.fresh = False
+        self.turn ^= 1
+        self.model.stream(*patch_samples(self.definitions[index]))
+        self.collect()
+
+    def port_reset(self):
+        """Register-port reset alone, after the held cycles of the patches before it and ahead of the
+        headers that they flag."""
+        self.emit("RPRST")
+        for entry in self.frames[self.received:]:
+            if entry["throttle"] is not None:
+                entry["tags"] = {"before_port_reset" if tag == "window" else tag for tag in entry["tags"]}
+        self.pending_tags = {"before_port_reset" if tag == "window" else tag for tag in self.pending_tags}
+
     def write(self, address, data):
         self.emit("W", "%03x" % address, "%08x" % (data & MASK32))
         self.model.write(address, data)
+        if address == mm.ARM:
+            self.fresh = False
         self.collect()
 
     def read(self, address, expect=None, mask=MASK32):
@@ -222,6 +333,7 @@
     def sync(self):
         self.emit("S", "%x" % self.epoch_frames)
         self.synced = self.seen
+        self.received = len(self.frames)
 
     def reset(self):
         self.emit("RST")
@@ -266,8 +378,12 @@
             frame = entry["frame"]
             choices = [(frame["id"], frame["result"])] + entry["alternatives"]
             for pinv_id, words in choices:
+                assert words[0] == mm.header_word(entry["index"], frame["mask"], pinv_id)
+                header = mm.header_word(entry["index"], frame["mask"], pinv_id, entry["throttle"] == 1)
                 out.append("E %x %x %x %x %s" % (entry["epoch"], entry["index"], pinv_id, entry["lossy"],
-                                                  " ".join("%08x" % word for word in words)))
+                                                  " ".join("%08x" % word for word in [header] + words[1:])))
+            if entry["throttle"] is None:
+                out.append("U %x %x" % (entry["epoch"], entry["index"]))
         return "\n".join(out) + "\n"
 
 
@@ -807,6 +923,156 @@
     return case
 
 
+# Throttle flag
+
+FLAG_RULES = ["definition", "load edge counted for its own header", "held cycles counted one edge late",
+              "held cycles counted in reset", "flag not cleared by a header load", "flag not cleared by a core reset",
+              "flag cleared by a register-port reset"]
+
+
+def flags_under(entries, rule):
+    """Header flags from the recorded held cycles, by the definition or by a rule that misses one of its edges."""
+    flags = []
+    epoch, sticky, previous = None, False, set()
+    for entry in entries:
+        tags = entry["tags"]
+        if entry["epoch"] != epoch:
+            epoch, sticky, previous = entry["epoch"], False, set()
+        inside = bool(tags & WINDOW_TAGS)
+        if rule == "definition":
+            flag = inside
+        elif rule == "load edge counted for its own header":
+            flag = bool(tags & ((WINDOW_TAGS - {"first_edge"}) | {"own_load"}))
+        elif rule == "held cycles counted one edge late":
+            flag = bool(tags & (WINDOW_TAGS - {"last_edge"})) or "last_edge" in previous
+        elif rule == "held cycles counted in reset":
+            flag = inside or "reset" in tags
+        elif rule == "flag not cleared by a header load":
+            sticky = sticky or inside
+            flag = sticky
+        elif rule == "flag not cleared by a core reset":
+            flag = inside or "stale" in tags
+        else:
+            flag = bool(tags & (WINDOW_TAGS - {"before_port_reset"}))
+        previous = tags
+        flags.append(int(flag))
+    return flags
+
+
+def check_flags(case, expected):
+    """Every header's flag is foretold and as expected, and a flag that missed an edge of its window would
+    give other header words."""
+    entries = case.frames
+    got = [entry["throttle"] for entry in entries]
+    assert got == expected, "flags %s" % got
+    assert flags_under(entries, "definition") == expected
+
+    def headers(flags):
+        return [mm.header_word(entry["index"], entry["frame"]["mask"], entry["frame"]["id"], flag)
+                for entry, flag in zip(entries, flags)]
+
+    for rule in FLAG_RULES[1:]:
+        assert headers(flags_under(entries, rule)) != headers(expected), "a flag with %s gives the same headers" % rule
+
+
+def quiet_start(case, looks):
+    """Start of an epoch whose patch without a set waits for lk_ready, so that nothing is held."""
+    case.read(mm.ID, expect=(mm.ID_CODE << 16) | (mm.VERSION << 8), mask=0xFFFFFF00)
+    case.load_pinv(pseudo_inverse(looks))
+    junk = case.define(mm.make_setting(looks, first=True), [(SCENE, 0)] * looks, seed=0xABC)
+    case.junk(junk, WAIT_READY)
+
+
+def throttle():
+    case = Case("throttle")
+    count = [0]
+
+    def single(options=WAIT_READY):
+        number = count[0]
+        count[0] += 1
+        setting = mm.make_setting(4, block=number % 8, first=True, last=True, shift=20)
+        index = case.define(setting, scene_looks([2.5 - 0.75 * number, -1.8 + 0.5 * number, 3.9]), seed=1400 + number)
+        if options is not None:
+            case.patch(index, options)
+        return index
+
+    def two_patches(fault):
+        opening = case.define(mm.make_setting(4, block=1, first=True, shift=20), scene_looks([1.7, -2.6, 4.4]),
+                              seed=1450 + fault[0])
+        closing = case.define(mm.make_setting(4, block=2, last=True), scene_looks([1.9, -2.4, 4.1]),
+                              seed=1460 + fault[0], fault=fault)
+        return opening, closing
+
+    # Held cycles one edge before, at and one edge after a header's load edge, and while the header
+    # waits on res. Every other patch is offered only while lk_ready is high.
+    quiet_start(case, 4)
+    case.hold_last(case.epoch_frames)
+    single()
+    offsets = [-1, 0, 1, 24]
+    for number, offset in enumerate(offsets):
+        single()
+        case.throttle_edge(single(None), offset)
+        if number < len(offsets) - 1:
+            case.hold_last(case.epoch_frames - 1)
+    single()
+    case.sync()
+
+    # A register-port reset alone, after held cycles, before a frame that holds nothing, and just ahead
+    # of held cycles
+    single(ARM_LATE | WAIT_READY)
+    case.emit("WT", "%x" % 200)
+    case.port_reset()
+    assert "before_port_reset" in case.frames[-1]["tags"]
+    case.sync()
+    case.port_reset()
+    single()
+    case.sync()
+    case.port_reset()
+    single(ARM_LATE | WAIT_READY)
+    case.sync()
+
+    # Core reset between frames with a sample offered through it and withdrawn before the core is out
+    # of reset
+    withdrawn = case.define(mm.make_setting(4, first=True), [(SCENE, 0)] * 4, seed=0xABD, fault=(RESET_WITHDRAW, 0))
+    case.junk(withdrawn, WAIT_READY)
+    case.load_pinv(pseudo_inverse(4))
+    single()
+    case.sync()
+
+    # Core reset in mid-frame after held cycles in its window, the offer withdrawn as above
+    opening, closing = two_patches((RESET_WITHDRAW, 1500))
+    case.patch(opening, ARM_LATE | WAIT_READY)
+    case.patch(closing, WAIT_READY)
+    case.load_pinv(pseudo_inverse(4))
+    single()
+    case.sync()
+
+    # Core reset in mid-frame with the sample still offered, so the look input is held from the third
+    # edge until set A is armed
+    opening, closing = two_patches((RESET_AT, 2600))
+    case.patch(opening, WAIT_READY)
+    case.patch(closing, WAIT_READY)
+    case.load_pinv(pseudo_inverse(4))
+    single()
+    single()
+    case.sync()
+
+    # Core reset between frames, the offer kept
+    kept = case.define(mm.make_setting(4, first=True), [(SCENE, 0)] * 4, seed=0xABE, fault=(RESET_AT, 0))
+    case.junk(kept, WAIT_READY)
+    case.load_pinv(pseudo_inverse(4))
+    single()
+    finish(case)
+
+    check_flags(case, [0, 1, 1, 0, 1, 0, 1, 0, 1, 0,
+                       1, 0, 1,
+                       0,
+                       0,
+                       1, 0,
+                       1])
+    return case
+
+
 # Unit cases of the fit
 
 def fit_cases():
@@ -827,23 +1093,66 @@
     frames_in.append((6, [word(j, 7, -3 - (j % 2)) for j in range(5)] + [word(0, 6, -4), word(4, 2, -4)]))
     frames_in.append((8, [word(j, 0, 1 << 14, True) for j in range(7)]))
     frames_in.append((8, [word(j, b, -32768 + 17 * b) for j in range(7) for b in range(4)]))
+
+    # Timed frames: the bench loads each header at a planned edge and drives look_held at these offsets
+    # from it. At -3 the last word of the frame before waits on res, and at 3 and 5 the header itself.
+    timed = [(-1,), (0,), (1,), (3, 5), (), (), (-3, 2), ()]
+    held = [None] * len(frames_in)
+    for number, offsets in enumerate(timed):
+        frames_in.append((4, [word(0, 1, 300 + 11 * number), word(1, 1, -200 - 7 * number), word(2, 4, 50 * number)]))
+        held.append(offsets)
+    flags = unit_flags(held, "definition")
+    assert flags[len(frames_in) - len(timed):] == [1, 0, 1, 1, 1, 0, 1, 1]
+    for rule in UNIT_RULES[1:]:
+        assert unit_flags(held, rule) != flags, "a flag with %s gives the same headers" % rule
+
     out = ["# generated by gen_cases.py, do not edit"]
     out.append("M %x " % pinv_id + " ".join("%04x" % (value & 0xFFFF) for value in matrix))
     for count, (looks, words) in enumerate(frames_in):
         mask, _, coefficients = mm.fit(words, looks, matrix)
-        header = mm.header_word(count, mask, pinv_id)
+        header = mm.header_word(count, mask, pinv_id, flags[count])
         out.append("F %x %x" % (looks, len(words)))
         for value in words:
             partition, _ = mm.PAIR_SLOT[(value >> 28) & 7]
             out.append("K %x %08x" % (partition, value))
+        if held[count] is not None:
+            out.append(" ".join(["H", "%x" % len(held[count])] + ["%x" % (offset & MASK32) for offset in held[count]]))
         out.append("X " + " ".join("%08x" % value for value in [header] + coefficients))
     out.append("END")
     return "\n".join(out) + "\n"
 
 
+UNIT_RULES = ["definition", "load edge counted for its own header", "held cycle at the load edge dropped",
+              "held cycles counted one edge late", "flag not cleared by a header load"]
+
+
+def unit_flags(held, rule):
+    """Header flags of the unit frames from the offsets of their held cycles to their own load edges.
+    Untimed frames hold nothing."""
+    flags = []
+    sticky = False
+    previous = ()
+    for offsets in held:
+        offsets = offsets or ()
+        if rule == "definition":
+            flag = any(o < 0 for o in offsets) or any(o >= 0 for o in previous)
+        elif rule == "load edge counted for its own header":
+            flag = any(o <= 0 for o in offsets) or any(o >= 1 for o in previous)
+        elif rule == "held cycle at the load edge dropped":
+            flag = any(o < 0 for o in offsets) or any(o >= 1 for o in previous)
+        elif rule == "held cycles counted one edge late":
+            flag = any(o < -1 for o in offsets) or any(o >= -1 for o in previous)
+        else:
+            sticky = sticky or any(o < 0 for o in offsets) or any(o >= 0 for o in previous)
+            flag = sticky
+        flags.append(int(flag))
+        previous = offsets
+    return flags
+
+
 def main():
     for builder in (workload, four_five_eight, frames, full_scale, drops, register_port, backpressure, lag_ends, flat_rows,
-                    interleave, void_frames):
+                    interleave, void_frames, throttle):
         case = builder()
         with open(os.path.join(HERE, case.name + ".txt"), "w") as handle:
             handle.write(case.text())
