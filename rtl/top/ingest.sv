// Look ingest: takes the look stream behind a skid buffer, checks every
// sample against the expected look, line and bin, and decides per patch
// whether it is written, discarded or dropped. Settings are taken at each
// patch boundary once the next set is armed and the fill half is free, and
// the samples to be written leave one per cycle toward the detector.
module ingest (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] lk_data,
  input  logic [7:0]  lk_side,
  input  logic        lk_valid,
  output logic        lk_ready,

  input  logic        next_armed,
  input  logic [31:0] next_cfg,
  output logic        set_take,
  output logic        ev_drop,
  output logic        ev_discard,
  output logic        ev_abandon,

  input  logic        fill_half,
  input  logic        fill_free,
  output logic        patch_full,

  output logic        tag_load,
  output logic        tag_half,
  output logic [8:0]  tag_value,

  output logic        smp_valid,
  output logic [15:0] smp_i,
  output logic [15:0] smp_q,
  output logic [2:0]  smp_look,
  output logic        smp_line,
  output logic [8:0]  smp_bin,
  output logic        smp_half,
  output logic        smp_set_shift,
  output logic [4:0]  smp_shift,
  output logic        smp_end
);

  typedef enum logic [2:0] {
    WAIT_RESET,
    BOUNDARY,
    WRITE,
    DISCARD,
    DROP
  } state_t;

  state_t state;

  // pin registers
  logic        pin_valid;
  logic [31:0] pin_data;
  logic [4:0]  pin_side;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= lk_valid & lk_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= lk_data;
    pin_side <= lk_side[4:0];
  end

  // skid buffer
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic [31:0] skid_data [2];
  logic [4:0]  skid_side [2];
  logic        head_valid;
  logic [31:0] head_data;
  logic [4:0]  head_side;
  logic        accept;
  logic        take;
  logic        push;
  logic        pop;

  assign head_valid = (skid_count != 2'd0) | pin_valid;
  assign head_data = (skid_count != 2'd0) ? skid_data[0] : pin_data;
  assign head_side = (skid_count != 2'd0) ? skid_side[0] : pin_side;
  assign take = head_valid & accept;

  assign pop = take & (skid_count != 2'd0);
  assign push = pin_valid & ~(take & (skid_count == 2'd0));
  assign skid_count_next = skid_count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && skid_count == 2'd2) begin
      skid_data[0] <= skid_data[1];
      skid_side[0] <= skid_side[1];
    end else if (push && skid_count_next == 2'd1) begin
      skid_data[0] <= pin_data;
      skid_side[0] <= pin_side;
    end
    if (push && skid_count_next == 2'd2) begin
      skid_data[1] <= pin_data;
      skid_side[1] <= pin_side;
    end
  end

  // Ready is a register, so it must already count the word in the pin
  // register and the one that may move in this cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lk_ready <= 1'b0;
    end else begin
      lk_ready <= (state != WAIT_RESET) && ({1'b0, skid_count_next} + {2'b0, lk_ready} <= 3'd1);
    end
  end

  // settings in turn
  logic [3:0] cfg_looks;
  logic [2:0] cfg_block;
  logic       cfg_first;
  logic       cfg_last;
  logic [4:0] cfg_shift;

  assign cfg_looks = next_cfg[3:0];
  assign cfg_block = next_cfg[6:4];
  assign cfg_first = next_cfg[8];
  assign cfg_last = next_cfg[9];
  assign cfg_shift = next_cfg[20:16];

  // patch state
  logic [2:0] final_look;
  logic       first;
  logic       last;
  logic [4:0] shift;
  logic [2:0] exp_look;
  logic       exp_line;
  logic [8:0] exp_bin;
  logic       frame_open;
  logic [2:0] take_guard;

  // Sample check. At a boundary the sample is checked against the set
  // being taken in the same cycle, so the next patch starts without a gap.
  logic       taking;
  logic       cur_first;
  logic [2:0] cur_look;
  logic       cur_line;
  logic [8:0] cur_bin;
  logic [2:0] last_look;
  logic       bin_end;
  logic       match;
  logic       terminator;
  logic       patch_end;
  logic       checking;
  logic       writing;
  logic       open_now;
  logic       mismatch;
  logic       complete;

  assign accept = (state != WAIT_RESET) && ((state != BOUNDARY) || (next_armed && fill_free && take_guard == 3'd0));
  assign taking = take && (state == BOUNDARY);

  assign cur_first = taking ? cfg_first : first;
  assign cur_look = taking ? 3'd0 : exp_look;
  assign cur_line = taking ? 1'b0 : exp_line;
  assign cur_bin = taking ? 9'd0 : exp_bin;
  assign last_look = taking ? (cfg_looks[2:0] - 3'd1) : final_look;

  assign bin_end = (cur_bin == 9'd511);
  assign match = (head_side[2:0] == cur_look) && (head_side[3] == cur_line) && (head_side[4] == bin_end);
  assign terminator = (head_side[2:0] == last_look) && head_side[3] && head_side[4];
  assign patch_end = bin_end && cur_line && (cur_look == last_look);

  assign open_now = taking ? (cfg_first | frame_open) : frame_open;
  assign writing = taking ? open_now : (state == WRITE);
  assign checking = taking || (state == WRITE) || (state == DISCARD);
  assign mismatch = take && checking && !match;
  assign complete = take && checking && match && patch_end;

  assign patch_full = complete && writing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT_RESET;
      final_look <= 3'd0;
      first <= 1'b0;
      last <= 1'b0;
      shift <= 5'd0;
      frame_open <= 1'b0;
      take_guard <= 3'd0;
    end else begin
      if (take_guard != 3'd0) begin
        take_guard <= take_guard - 3'd1;
      end

      // The drop after reset reads the look count of set A but leaves
      // the set armed.
      if (state == WAIT_RESET && next_armed) begin
        state <= DROP;
        final_look <= cfg_looks[2:0] - 3'd1;
      end

      // Hold off the next boundary until the register file has seen the
      // take, because a drop can end one sample after it.
      if (taking) begin
        final_look <= cfg_looks[2:0] - 3'd1;
        first <= cfg_first;
        last <= cfg_last;
        shift <= cfg_shift;
        take_guard <= 3'd4;
        if (open_now) begin
          state <= WRITE;
        end else begin
          state <= DISCARD;
        end
      end

      if (taking && cfg_first) begin
        frame_open <= 1'b1;
      end

      if (mismatch) begin
        frame_open <= 1'b0;
        if (terminator) begin
          state <= BOUNDARY;
        end else begin
          state <= DROP;
        end
      end else if (complete) begin
        state <= BOUNDARY;
        if (writing && (taking ? cfg_last : last)) begin
          frame_open <= 1'b0;
        end
      end

      if (state == DROP && take && terminator) begin
        state <= BOUNDARY;
      end
    end
  end

  // expected position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exp_look <= 3'd0;
      exp_line <= 1'b0;
      exp_bin <= 9'd0;
    end else if (take && checking) begin
      exp_bin <= cur_bin + 9'd1;
      exp_look <= cur_look;
      exp_line <= cur_line;
      if (bin_end) begin
        if (cur_look == last_look) begin
          exp_look <= 3'd0;
          exp_line <= 1'b1;
        end else begin
          exp_look <= cur_look + 3'd1;
        end
      end
    end
  end

  // events and settings hand-off
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_take <= 1'b0;
      ev_drop <= 1'b0;
      ev_discard <= 1'b0;
      ev_abandon <= 1'b0;
      tag_load <= 1'b0;
    end else begin
      set_take <= taking;
      ev_drop <= mismatch || (state == WAIT_RESET && next_armed);
      ev_discard <= taking && !open_now;
      ev_abandon <= (taking && cfg_first && frame_open) || (mismatch && open_now);
      tag_load <= taking;
    end
  end

  always_ff @(posedge clk) begin
    if (taking) begin
      tag_half <= fill_half;
      tag_value <= {cfg_last, cfg_first, cfg_block, cfg_looks};
    end
  end

  // samples to write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
    end else begin
      smp_valid <= take && writing && match;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      smp_i <= head_data[31:16];
      smp_q <= head_data[15:0];
      smp_look <= cur_look;
      smp_line <= cur_line;
      smp_bin <= cur_bin;
      smp_half <= fill_half;
      smp_set_shift <= cur_first && !cur_line;
      smp_shift <= taking ? cfg_shift : shift;
      smp_end <= patch_end;
    end
  end

endmodule
