// Self-checking testbench of mda_top, driven by a command script from tests/cases
`timescale 1ns/1ps

module mda_tb;

  localparam int MAX_DEFS = 64;
  localparam int MAX_FRAMES = 96;
  localparam int PATCH_MAX = 8192;

  localparam logic [15:0] REG_ID = 16'h000;
  localparam logic [15:0] REG_ARM = 16'h00C;
  localparam logic [15:0] REG_SET_A = 16'h010;
  localparam logic [15:0] REG_CORR_MAX = 16'h01C;
  localparam logic [15:0] REG_PINV_CTRL = 16'h020;

  localparam int EARLY_LAST = 1;
  localparam int MISSING_LAST = 2;
  localparam int BAD_LOOK = 3;
  localparam int RESET_AT = 4;

  localparam int SCENE = 0;
  localparam int CONSTANT = 1;
  localparam int COMB = 2;
  localparam int COMB_TAIL = 3;
  localparam int BLOB = 4;
  localparam int STEP = 5;

  localparam int ARM_LATE = 1;
  localparam int GAPS = 2;

  // Clocks and resets
  real period_ns;
  logic clk = 1'b0;
  logic rp_clk = 1'b0;
  logic rst_n = 1'b1;
  logic rp_rst_n = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.503;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The register clock starts 3.7 ns in, so its edges drift against the core clock's.
  initial begin
    #3.7;
    forever #10.0 rp_clk = ~rp_clk;
  end

  // Ports
  logic [31:0] lk_data = '0;
  logic [7:0] lk_side = '0;
  logic lk_valid = 1'b0;
  logic lk_ready;
  logic [31:0] res_data;
  logic res_valid;
  logic res_ready = 1'b0;
  logic rp_req = 1'b0;
  logic rp_we = 1'b0;
  logic [15:0] rp_addr = '0;
  logic [31:0] rp_wdata = '0;
  logic rp_ack;
  logic [31:0] rp_rdata;
  logic [24:0] scan_out;

  mda_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .lk_data(lk_data),
    .lk_side(lk_side),
    .lk_valid(lk_valid),
    .lk_ready(lk_ready),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .rp_clk(rp_clk),
    .rp_rst_n(rp_rst_n),
    .rp_req(rp_req),
    .rp_we(rp_we),
    .rp_addr(rp_addr),
    .rp_wdata(rp_wdata),
    .rp_ack(rp_ack),
    .rp_rdata(rp_rdata),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(25'd0),
    .scan_out(scan_out)
  );

  // Bench state
  string test_name;
  int errors = 0;
  longint cycle = 0;
  longint last_progress = 0;
  int epoch = 0;
  bit in_reset = 1'b1;
  bit need_arm = 1'b1;
  bit late_guard = 1'b0;
  bit late_waiting = 1'b0;
  int late_taken = 0;
  bit reset_done = 1'b0;
  bit turn = 1'b0;
  int res_mode = 1;
  logic [31:0] lfsr = 32'h1D872B41;

  // Patch definitions
  int def_setting [MAX_DEFS];
  int unsigned def_seed [MAX_DEFS];
  int def_fault [MAX_DEFS];
  int def_position [MAX_DEFS];
  int def_kind [MAX_DEFS][8];
  int def_parameter [MAX_DEFS][8];

  // Expected frames, one line per candidate matrix
  int expect_count = 0;
  int expect_epoch [MAX_FRAMES * 2];
  int expect_index [MAX_FRAMES * 2];
  int expect_id [MAX_FRAMES * 2];
  int expect_lossy [MAX_FRAMES * 2];
  bit expect_primary [MAX_FRAMES * 2];
  logic [31:0] expect_words [MAX_FRAMES * 2][4];

  string script [$];

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t %s", $time, message);
  endfunction

  // Scene
  function automatic int unsigned lcg(input int unsigned value);
    return value * 32'd1664525 + 32'd1013904223;
  endfunction

  function automatic int unsigned noise(input int unsigned seed, input int look, input int line, input int azimuth);
    int unsigned value;
    value = azimuth * 32'h9E3779B1 + look * 32'h85EBCA77 + line * 32'hC2B2AE3D + seed;
    value ^= value >> 15;
    value = value * 32'h2C1B3C6D;
    value ^= value >> 12;
    value = value * 32'h297A2D39;
    value ^= value >> 15;
    return value;
  endfunction

  logic [31:0] patch_data [PATCH_MAX];
  logic [7:0] patch_side [PATCH_MAX];

  task automatic build_patch(input int index, output int length);
    int looks;
    int kind;
    int parameter_value;
    int unsigned seed;
    int unsigned state;
    int position [6];
    int height [6];
    int width [6];
    int amplitude;
    int distance;
    int i_value;
    int q_value;
    int unsigned hashed;
    int sample;
    looks = def_setting[index] & 15;
    seed = def_seed[index];
    length = 1024 * looks;
    for (int line = 0; line < 2; line++) begin
      state = seed ^ (line * 32'h9E3779B9);
      for (int point = 0; point < 6; point++) begin
        state = lcg(state);
        position[point] = 40960 + int'((state >> 8) % 440320);
        state = lcg(state);
        height[point] = 4000 + int'((state >> 8) % 12000);
        state = lcg(state);
        width[point] = 1536 + int'((state >> 8) % 6144);
      end
      for (int look = 0; look < looks; look++) begin
        kind = def_kind[index][look];
        parameter_value = def_parameter[index][look];
        for (int azimuth = 0; azimuth < 512; azimuth++) begin
          hashed = noise(seed, look, line, azimuth);
          case (kind)
            SCENE: begin
              amplitude = 500;
              for (int point = 0; point < 6; point++) begin
                distance = azimuth * 1024 - parameter_value - position[point];
                if (distance < 0)
                  distance = -distance;
                if (distance < width[point])
                  amplitude += height[point] * (width[point] - distance) / width[point];
              end
              if (amplitude > 32767)
                amplitude = 32767;
              i_value = hashed[16] ? -amplitude : amplitude;
              q_value = int'(hashed & 32'h7FF) - 1024;
            end
            BLOB: begin
              distance = azimuth * 1024 - parameter_value;
              if (distance < 0)
                distance = -distance;
              amplitude = 500;
              if (distance < 24576)
                amplitude += 20000 * (24576 - distance) / 24576;
              i_value = amplitude;
              q_value = int'(hashed & 32'h7FF) - 1024;
            end
            CONSTANT: begin
              i_value = parameter_value;
              q_value = parameter_value;
            end
            COMB: begin
              i_value = (azimuth % 2 == 0) ? parameter_value : 0;
              q_value = i_value;
            end
            STEP: begin
              i_value = (azimuth < (parameter_value >>> 16)) ? (parameter_value & 32'hFFFF) : 0;
              q_value = i_value;
            end
            default: begin
              i_value = (azimuth % 2 == 0 || azimuth >= 500) ? parameter_value : 0;
              q_value = i_value;
            end
          endcase
          sample = (line * looks + look) * 512 + azimuth;
          patch_data[sample] = {i_value[15:0], q_value[15:0]};
          patch_side[sample] = {3'b000, azimuth == 511, line[0], look[2:0]};
        end
      end
    end

    case (def_fault[index])
      EARLY_LAST: patch_side[def_position[index]][4] = 1'b1;
      MISSING_LAST: patch_side[def_position[index]][4] = 1'b0;
      BAD_LOOK: patch_side[def_position[index]][2:0] = 3'd7;
      default: ;
    endcase
  endtask

  // Random bits for gaps and result stalls
  function automatic bit random_bit();
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return lfsr[0];
  endfunction

  // Core reset
  task automatic core_reset(input int cycles);
    rst_n = 1'b0;
    in_reset = 1'b1;
    #1;
    check_epoch_end();
    repeat (cycles) begin
      @(negedge clk);
      if (lk_ready !== 1'b0)
        fail("lk_ready is not low in core reset");
      if (res_valid !== 1'b0)
        fail("res_valid is not low in core reset");
    end
    #(period_ns * 0.3);
    rst_n = 1'b1;
    in_reset = 1'b0;
    epoch++;
    turn = 1'b0;
    need_arm = 1'b1;
  endtask

  // Look stream
  int patch_queue [$];
  int option_queue [$];
  bit driver_busy = 1'b0;
  bit first_sample = 1'b0;
  longint start_cycle [$];

  // Called at a falling edge with the sample driven: lk_ready is stable until the next rising edge.
  task automatic wait_transfer();
    forever begin
      if (lk_ready === 1'b1 && !in_reset) begin
        last_progress = cycle;
        if (need_arm)
          fail("look sample accepted before a set was armed after reset");
        if (late_guard) begin
          late_taken++;
          if (late_taken > 2)
            fail("more than two samples of a late patch taken before its set was armed");
        end
        if (first_sample)
          start_cycle.push_back(cycle);
        @(negedge clk);
        break;
      end
      @(negedge clk);
    end
  endtask

  initial begin : driver
    int index;
    int options;
    int length;
    @(negedge clk);
    forever begin
      wait (patch_queue.size() > 0);
      @(negedge clk);
      driver_busy = 1'b1;
      index = patch_queue.pop_front();
      options = option_queue.pop_front();
      build_patch(index, length);
      for (int sample = 0; sample < length; sample++) begin
        if ((options & GAPS) != 0) begin
          lk_valid = 1'b0;
          while (random_bit() && random_bit())
            @(negedge clk);
        end
        lk_data = patch_data[sample];
        lk_side = patch_side[sample];
        lk_valid = 1'b1;
        first_sample = (sample == 0);
        if (sample == 0 && (options & ARM_LATE) != 0) begin
          late_guard = 1'b1;
          late_waiting = 1'b1;
          late_taken = 0;
        end
        if (def_fault[index] == RESET_AT && sample == def_position[index]) begin
          core_reset(12);
          reset_done = 1'b1;
        end
        wait_transfer();
      end
      lk_valid = 1'b0;
      first_sample = 1'b0;
      driver_busy = 1'b0;
    end
  end

  always @(posedge clk)
    cycle++;

  // Result stream
  logic [31:0] frame_words [4];
  int word_count = 0;
  int words_total = 0;
  int frames_in_epoch = 0;
  bit used_alternative = 1'b0;
  bit hold_seen = 1'b0;
  logic [31:0] hold_data;

  function automatic void check_frame();
    int found;
    int best;
    found = 0;
    best = -1;
    for (int line = 0; line < expect_count; line++)
      if (expect_epoch[line] == epoch && expect_index[line] == frames_in_epoch) begin
        found++;
        if (expect_id[line] == int'(frame_words[0][13:12]))
          best = line;
      end
    if (found == 0) begin
      fail($sformatf("result frame %0d of epoch %0d was not expected (header %08h)", frames_in_epoch, epoch,
                     frame_words[0]));
      return;
    end
    if (best < 0) begin
      fail($sformatf("frame %0d: header %08h names no matrix that could have been active", frames_in_epoch,
                     frame_words[0]));
      return;
    end
    if (found > 1 && expect_primary[best] && used_alternative)
      fail($sformatf("frame %0d went back to the matrix before the commit", frames_in_epoch));
    if (!expect_primary[best])
      used_alternative = 1'b1;
    for (int word = 0; word < 4; word++)
      if (frame_words[word] !== expect_words[best][word])
        fail($sformatf("frame %0d word %0d: got %08h, expected %08h", frames_in_epoch, word, frame_words[word],
                       expect_words[best][word]));
    $display("frame %0d of epoch %0d: %08h %08h %08h %08h", frames_in_epoch, epoch, frame_words[0], frame_words[1],
             frame_words[2], frame_words[3]);
  endfunction

  // The ready for the next rising edge is chosen here, so a word seen with it is the word taken.
  always @(negedge clk) begin
    case (res_mode)
      0: res_ready = 1'b0;
      1: res_ready = 1'b1;
      2: res_ready = ~res_ready;
      default: res_ready = random_bit();
    endcase
    if (!in_reset && res_valid === 1'b1) begin
      if (hold_seen && res_data !== hold_data)
        fail("res_data changed while res_valid was high and res_ready low");
      if (res_ready) begin
        hold_seen = 1'b0;
        last_progress = cycle;
        frame_words[word_count] = res_data;
        if (word_count == 0 && res_data[31:24] !== 8'hA5)
          fail($sformatf("first word of a result frame is %08h, not a header", res_data));
        words_total++;
        if (word_count == 3) begin
          check_frame();
          word_count = 0;
          frames_in_epoch++;
        end else begin
          word_count++;
        end
      end else begin
        hold_seen = 1'b1;
        hold_data = res_data;
      end
    end else begin
      if (!in_reset && hold_seen && res_valid !== 1'b1)
        fail("res_valid fell before the word was taken");
      hold_seen = 1'b0;
    end
  end

  function automatic void check_epoch_end();
    for (int line = 0; line < expect_count; line++)
      if (expect_epoch[line] == epoch && expect_primary[line] && expect_index[line] >= frames_in_epoch
          && !expect_lossy[line])
        fail($sformatf("frame %0d of epoch %0d never arrived", expect_index[line], epoch));
    word_count = 0;
    frames_in_epoch = 0;
    used_alternative = 1'b0;
    hold_seen = 1'b0;
  endfunction

  // Register port
  task automatic rp_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                           output logic [31:0] read_data);
    int wait_cycles;
    @(negedge rp_clk);
    if (rp_ack !== 1'b0)
      fail($sformatf("rp_ack is high before the access to %03h", address));
    rp_addr = address;
    rp_we = write;
    rp_wdata = data;
    rp_req = 1'b1;
    wait_cycles = 0;
    while (rp_ack !== 1'b1) begin
      @(negedge rp_clk);
      wait_cycles++;
      if (wait_cycles > 4000) begin
        fail($sformatf("no acknowledge for the access to %03h", address));
        break;
      end
    end
    read_data = rp_rdata;
    rp_req = 1'b0;
    wait_cycles = 0;
    while (rp_ack !== 1'b0) begin
      @(negedge rp_clk);
      wait_cycles++;
      if (wait_cycles > 4000) begin
        fail($sformatf("rp_ack stays high after the access to %03h", address));
        break;
      end
    end
    last_progress = cycle;
  endtask

  task automatic rp_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    rp_access(1'b1, address, data, unused);
  endtask

  task automatic rp_read(input logic [15:0] address, output logic [31:0] data);
    rp_access(1'b0, address, 32'd0, data);
  endtask

  // Settings for one patch, then the patch itself
  task automatic feed_patch(input int index, input int options);
    logic [31:0] armed;
    armed = 32'hFFFF_FFFF;
    while (armed[turn]) begin
      rp_read(REG_ARM, armed);
      if (armed[turn])
        repeat (8) @(negedge rp_clk);
    end
    rp_write(REG_SET_A + 16'(4 * turn), def_setting[index]);
    if ((options & ARM_LATE) != 0) begin
      patch_queue.push_back(index);
      option_queue.push_back(options);
      wait (late_waiting);
      late_waiting = 1'b0;
      repeat (400) @(negedge clk);
      arm_set(turn);
    end else begin
      arm_set(turn);
      patch_queue.push_back(index);
      option_queue.push_back(options);
    end
    turn = ~turn;
  endtask

  // The guards drop as the arm request goes out, since the core may take the arm before rp_ack returns.
  task automatic arm_set(input bit set);
    logic [31:0] unused;
    fork
      rp_access(1'b1, REG_ARM, 32'(1) << set, unused);
      begin
        @(negedge rp_clk);
        #1;
        late_guard = 1'b0;
        need_arm = 1'b0;
      end
    join
  endtask

  task automatic wait_idle();
    wait (patch_queue.size() == 0 && !driver_busy);
  endtask

  task automatic check_corr_max(input bit traffic);
    logic [31:0] id_word;
    logic [31:0] longest;
    int lanes;
    int bound;
    rp_read(REG_ID, id_word);
    rp_read(REG_CORR_MAX, longest);
    lanes = int'(id_word[7:0]);
    if (lanes == 0) begin
      fail("ID reports no lanes");
      return;
    end
    bound = ((64 + lanes - 1) / lanes) * 1080;
    $display("lanes %0d, longest correlation %0d cycles, bound %0d", lanes, longest, bound);
    if (longest > bound)
      fail($sformatf("CORR_MAX %0d is above %0d", longest, bound));
    if (traffic && longest == 0)
      fail("CORR_MAX is zero after correlated patches");
  endtask

  // Register-port reset during an access: before or after the acknowledge
  task automatic port_reset_access(input logic [15:0] address, input logic [31:0] data, input bit after_ack);
    int wait_cycles;
    @(negedge rp_clk);
    rp_addr = address;
    rp_we = 1'b1;
    rp_wdata = data;
    rp_req = 1'b1;
    if (after_ack) begin
      wait_cycles = 0;
      while (rp_ack !== 1'b1 && wait_cycles < 4000) begin
        @(negedge rp_clk);
        wait_cycles++;
      end
      if (rp_ack !== 1'b1)
        fail("no acknowledge before the register-port reset");
    end else begin
      @(negedge rp_clk);
    end
    rp_rst_n = 1'b0;
    #1;
    if (rp_ack !== 1'b0)
      fail("rp_ack did not fall at once with rp_rst_n");
    repeat (3) @(negedge rp_clk);
    rp_req = 1'b0;
    @(posedge rp_clk);
    #2;
    rp_rst_n = 1'b1;
  endtask

  // Access started while the core is held in reset
  task automatic access_in_reset(input logic [15:0] address, input logic [31:0] data);
    int wait_cycles;
    @(negedge clk);
    rst_n = 1'b0;
    in_reset = 1'b1;
    #1;
    check_epoch_end();
    repeat (5) @(negedge rp_clk);
    rp_addr = address;
    rp_we = 1'b1;
    rp_wdata = data;
    rp_req = 1'b1;
    repeat (30) begin
      @(negedge rp_clk);
      if (rp_ack !== 1'b0)
        fail("acknowledge while the core is in reset");
      if (lk_ready !== 1'b0 || res_valid !== 1'b0)
        fail("a stream is ready or valid while the core is in reset");
    end
    #(period_ns * 0.3);
    rst_n = 1'b1;
    in_reset = 1'b0;
    epoch++;
    turn = 1'b0;
    need_arm = 1'b1;
    wait_cycles = 0;
    while (rp_ack !== 1'b1 && wait_cycles < 4000) begin
      @(negedge rp_clk);
      wait_cycles++;
    end
    if (rp_ack !== 1'b1)
      fail("no acknowledge after the core left reset");
    rp_req = 1'b0;
    while (rp_ack !== 1'b0)
      @(negedge rp_clk);
  endtask

  // Access in the first register cycle after a core reset ends
  task automatic access_after_reset(input logic [15:0] address, input logic [31:0] data);
    @(negedge clk);
    core_reset(20);
    @(negedge rp_clk);
    rp_addr = address;
    rp_we = 1'b1;
    rp_wdata = data;
    rp_req = 1'b1;
    while (rp_ack !== 1'b1)
      @(negedge rp_clk);
    rp_req = 1'b0;
    while (rp_ack !== 1'b0)
      @(negedge rp_clk);
  endtask

  // Core reset in the middle of an access
  task automatic reset_in_access(input logic [15:0] address, input logic [31:0] data);
    int acks;
    @(negedge rp_clk);
    rp_addr = address;
    rp_we = 1'b1;
    rp_wdata = data;
    rp_req = 1'b1;
    #10;
    rst_n = 1'b0;
    in_reset = 1'b1;
    #1;
    check_epoch_end();
    repeat (20) @(negedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    in_reset = 1'b0;
    epoch++;
    turn = 1'b0;
    need_arm = 1'b1;
    while (rp_ack !== 1'b1)
      @(negedge rp_clk);
    rp_req = 1'b0;
    while (rp_ack !== 1'b0)
      @(negedge rp_clk);
    acks = 0;
    repeat (20) begin
      @(negedge rp_clk);
      if (rp_ack !== 1'b0)
        acks++;
    end
    if (acks != 0)
      fail("a second acknowledge after a core reset in mid-access");
  endtask

  // Script
  task automatic load_script(input string path);
    int file;
    string line;
    string op;
    int index;
    int fields [20];
    int count;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL cannot open %s", path);
      $fatal(1, "missing case file");
    end
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0)
        break;
      if (line.len() < 2 || line[0] == "#")
        continue;
      count = $sscanf(line, "%s", op);
      if (op == "D") begin
        count = $sscanf(line, "%s %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", op, index,
                        fields[0], fields[1], fields[2], fields[3], fields[4], fields[5], fields[6], fields[7],
                        fields[8], fields[9], fields[10], fields[11], fields[12], fields[13], fields[14],
                        fields[15], fields[16], fields[17], fields[18], fields[19]);
        if (count != 22) begin
          $display("BENCH FAIL bad definition line: %s", line);
          $fatal(1, "bad case file");
        end
        def_setting[index] = fields[0];
        def_seed[index] = fields[1];
        def_fault[index] = fields[2];
        def_position[index] = fields[3];
        for (int look = 0; look < 8; look++) begin
          def_kind[index][look] = fields[4 + 2 * look];
          def_parameter[index][look] = fields[5 + 2 * look];
        end
      end else if (op == "E") begin
        count = $sscanf(line, "%s %h %h %h %h %h %h %h %h", op, expect_epoch[expect_count],
                        expect_index[expect_count], expect_id[expect_count], expect_lossy[expect_count],
                        expect_words[expect_count][0], expect_words[expect_count][1],
                        expect_words[expect_count][2], expect_words[expect_count][3]);
        if (count != 9) begin
          $display("BENCH FAIL bad expected line: %s", line);
          $fatal(1, "bad case file");
        end
        expect_primary[expect_count] = !(expect_count > 0 && expect_epoch[expect_count - 1]
                                         == expect_epoch[expect_count] && expect_index[expect_count - 1]
                                         == expect_index[expect_count]);
        expect_count++;
      end else begin
        script.push_back(line);
      end
    end
    $fclose(file);
    if (script.size() == 0 || script[script.size() - 1].substr(0, 2) != "END") begin
      $display("BENCH FAIL case file %s has no END line", path);
      $fatal(1, "bad case file");
    end
  endtask

  // Commands: D patch definition, E expected frame, P patch with its set, J patch without a set,
  // W and R register write and read, Q read of either value, S sync on frames, C CORR_MAX bound,
  // RST core reset, WR wait for the driver's reset, RM result ready mode, WT wait, WV wait for valid,
  // WW wait for words, WC wait for the commit, LKLOW lk_ready held low, CRI, CRF, CRA core reset
  // around an access, RPR and RPRST register-port reset.
  task automatic run_script();
    string line;
    string op;
    int count;
    int first;
    int second;
    int third;
    int wait_cycles;
    logic [31:0] value;
    foreach (script[number]) begin
      line = script[number];
      first = 0;
      second = 0;
      third = 0;
      count = $sscanf(line, "%s %h %h %h", op, first, second, third);
      case (op)
        "D", "E": ;
        "W": rp_write(16'(first), second);
        "R": begin
          rp_read(16'(first), value);
          if ((value & third) !== second)
            fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", first, value, second, third));
        end
        "Q": begin
          rp_read(16'(first), value);
          if (value !== second && value !== third)
            fail($sformatf("register %03h reads %08h, expected %08h or %08h", first, value, second, third));
        end
        "P": feed_patch(first, second);
        "J": begin
          patch_queue.push_back(first);
          option_queue.push_back(0);
        end
        "S": begin
          wait_idle();
          wait (frames_in_epoch >= first);
          repeat (64) @(negedge clk);
        end
        "WR": begin
          wait (reset_done);
          reset_done = 1'b0;
        end
        "RST": begin
          @(negedge clk);
          core_reset(16);
        end
        "C": check_corr_max(first != 0);
        "RM": res_mode = first;
        "WT": repeat (first) @(negedge clk);
        "WV": wait (res_valid === 1'b1);
        "WW": begin
          second = words_total;
          wait (words_total >= second + first);
        end
        "WC": begin
          value = 32'd1;
          while (value[0]) begin
            rp_read(REG_PINV_CTRL, value);
            if (value[0])
              repeat (16) @(negedge rp_clk);
          end
        end
        "LKLOW": repeat (first) begin
          @(negedge clk);
          if (lk_ready !== 1'b0)
            fail("lk_ready is high with no set armed");
        end
        "CRI": access_in_reset(16'(first), second);
        "CRF": access_after_reset(16'(first), second);
        "CRA": reset_in_access(16'(first), second);
        "RPR": port_reset_access(16'(first), second, third != 0);
        "RPRST": begin
          @(negedge rp_clk);
          rp_rst_n = 1'b0;
          repeat (3) @(negedge rp_clk);
          #3;
          rp_rst_n = 1'b1;
        end
        "END": begin
          wait_idle();
          repeat (2000) @(negedge clk);
        end
        default: fail($sformatf("unknown command %s", line));
      endcase
    end
  endtask

  // Watchdog
  initial begin
    longint limit;
    if (!$value$plusargs("cycles=%d", limit))
      limit = 1500000;
    forever begin
      @(negedge clk);
      if (cycle - last_progress > 150000 || cycle > limit) begin
        $display("BENCH FAIL watchdog at cycle %0d (last progress at %0d)", cycle, last_progress);
        $fatal(1, "watchdog");
      end
    end
  end

  // Main
  initial begin
    longint interval;
    int steady;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    load_script({"tests/cases/", test_name, ".txt"});
    $display("test %s: %0d commands, %0d expected frame lines", test_name, script.size(), expect_count);

    // Both resets fall after time zero, so that the asynchronous resets see an edge.
    #1;
    rst_n = 1'b0;
    rp_rst_n = 1'b0;

    repeat (10) @(negedge clk);
    #(period_ns * 0.3);
    rp_rst_n = 1'b1;
    rst_n = 1'b1;
    in_reset = 1'b0;
    repeat (8) @(negedge clk);
    if ($isunknown({lk_ready, res_valid, rp_ack}))
      fail("a control output is unknown after reset");

    run_script();
    check_epoch_end();
    if (word_count != 0)
      fail($sformatf("%0d words of an unfinished result frame", word_count));

    if (test_name == "workload") begin
      steady = start_cycle.size() - 3;
      if (steady < 2) begin
        fail("too few patch starts to measure the rate");
      end else begin
        interval = (start_cycle[start_cycle.size() - 1] - start_cycle[2] + steady / 2) / steady;
        $display("FIGURE patch_cycles %0d", interval);
      end
    end

    $display("%0d cycles, %0d patch starts, %0d result words", cycle, start_cycle.size(), words_total);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
