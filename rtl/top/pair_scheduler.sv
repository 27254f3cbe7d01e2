// Pair scheduler: swaps the bank halves once the fill half is full and the
// read half is released, then starts every pair of the patch on the
// partitions. A partition with a round-1 pair starts it as soon as its own
// round-0 pair is done. The half is released, and a frame may end, when
// every pair of the patch has reported done.
module pair_scheduler (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            patch_full,
  input  logic            write_done,
  output logic            fill_half,
  output logic            fill_free,
  output logic            read_half,
  input  logic [8:0]      read_tag,

  output logic [3:0]      pt_start,
  output logic [63:0]     pt_cfg,
  input  logic [3:0]      pt_done,
  output logic [3:0]      part_round,

  output logic            frame_end,
  output logic [3:0]      frame_looks,
  output logic [31:0]     corr_max
);

  // pt_done port register
  logic [3:0] done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 4'd0;
    end else begin
      done <= pt_done;
    end
  end

  // halves
  logic full_pending;
  logic start_pending;
  logic landed;
  logic active;
  logic swap;
  logic start;

  assign read_half = ~fill_half;
  assign fill_free = ~full_pending;
  assign swap = (full_pending || patch_full) && !start_pending && !active;
  assign start = start_pending && landed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_half <= 1'b0;
      full_pending <= 1'b0;
      start_pending <= 1'b0;
      landed <= 1'b0;
    end else begin
      if (swap) begin
        fill_half <= ~fill_half;
        full_pending <= 1'b0;
        start_pending <= 1'b1;
      end else if (patch_full) begin
        full_pending <= 1'b1;
      end

      if (write_done) begin
        landed <= 1'b1;
      end

      if (start) begin
        start_pending <= 1'b0;
        landed <= 1'b0;
      end
    end
  end

  // patch tag
  logic [3:0] looks;
  logic [2:0] block;
  logic       first;
  logic       last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      looks <= 4'd0;
      block <= 3'd0;
      first <= 1'b0;
      last <= 1'b0;
    end else if (start) begin
      looks <= read_tag[3:0];
      block <= read_tag[6:4];
      first <= read_tag[7];
      last <= read_tag[8];
    end
  end

  // pairs per partition
  logic [3:0] start_0;
  logic [3:0] start_1;
  logic [3:0] has_round_1;
  logic [3:0] busy;
  logic [3:0] second;
  logic [3:0] busy_next;
  logic [3:0] second_next;

  assign has_round_1[0] = (read_tag[3:0] == 4'd8);
  assign has_round_1[1] = (read_tag[3:0] >= 4'd7);
  assign has_round_1[2] = 1'b0;
  assign has_round_1[3] = (read_tag[3:0] >= 4'd6);

  for (genvar p = 0; p < 4; p++) begin : g_part
    assign start_0[p] = start && (read_tag[3:0] >= 4'(p + 2));
    assign start_1[p] = done[p] && second[p];
  end

  assign busy_next = (busy & ~done) | start_0 | start_1;
  assign second_next = (second & ~start_1) | (start_0 & has_round_1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 4'd0;
      second <= 4'd0;
      active <= 1'b0;
      frame_end <= 1'b0;
      frame_looks <= 4'd0;
    end else begin
      busy <= busy_next;
      second <= second_next;
      active <= (busy_next != 4'd0) || (second_next != 4'd0);
      frame_end <= active && last && (busy_next == 4'd0) && (second_next == 4'd0);
      if (active) begin
        frame_looks <= looks;
      end
    end
  end

  // start and settings port registers
  logic [15:0] cfg_0 [4];
  logic [15:0] cfg_1 [4];
  logic        split;
  logic [2:0]  pair_1 [4];

  assign split = (read_tag[3:0] >= 4'd6);
  assign pair_1[0] = 3'd6;
  assign pair_1[1] = 3'd5;
  assign pair_1[2] = 3'd0;
  assign pair_1[3] = 3'd4;

  for (genvar p = 0; p < 4; p++) begin : g_cfg
    assign cfg_0[p] = {5'd0, split, 3'(p), 1'b0, 1'b0, read_tag[8], read_tag[7], read_tag[6:4]};
    assign cfg_1[p] = {5'd0, 1'b1, pair_1[p], 1'b1, (p == 1), last, first, block};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pt_start <= 4'd0;
      part_round <= 4'd0;
    end else begin
      pt_start <= start_0 | start_1;
      for (int p = 0; p < 4; p++) begin
        if (start_0[p]) begin
          part_round[p] <= 1'b0;
        end else if (start_1[p]) begin
          part_round[p] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (start_0[p]) begin
        pt_cfg[16 * p +: 16] <= cfg_0[p];
      end else if (start_1[p]) begin
        pt_cfg[16 * p +: 16] <= cfg_1[p];
      end
    end
  end

  // Correlation time of each pair, from its start register to its done
  // register. Last patches include the peak scan and are not counted.
  logic [15:0] elapsed [4];
  logic [15:0] duration [4];
  logic [3:0]  duration_valid;
  logic [15:0] longest_01;
  logic [15:0] longest_23;
  logic [15:0] longest;
  logic        longest_valid;
  logic        pairs_valid;
  logic [15:0] corr_longest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        elapsed[p] <= 16'd0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (start_0[p] || start_1[p]) begin
          elapsed[p] <= 16'd0;
        end else if (busy[p] && elapsed[p] != 16'hffff) begin
          elapsed[p] <= elapsed[p] + 16'd1;
        end
      end
    end
  end

  // A duration that was counted before can stay in its register, because
  // it is never above the maximum.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        duration[p] <= 16'd0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (done[p]) begin
          duration[p] <= (busy[p] && !last) ? elapsed[p] : 16'd0;
        end
      end
    end
  end

  // maximum over partitions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      duration_valid <= 4'd0;
      pairs_valid <= 1'b0;
      longest_valid <= 1'b0;
      corr_longest <= 16'd0;
    end else begin
      duration_valid <= done;
      pairs_valid <= (duration_valid != 4'd0);
      longest_valid <= pairs_valid;
      if (longest_valid && longest > corr_longest) begin
        corr_longest <= longest;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (duration_valid != 4'd0) begin
      longest_01 <= (duration[1] > duration[0]) ? duration[1] : duration[0];
      longest_23 <= (duration[3] > duration[2]) ? duration[3] : duration[2];
    end
    if (pairs_valid) begin
      longest <= (longest_23 > longest_01) ? longest_23 : longest_01;
    end
  end

  assign corr_max = {16'd0, corr_longest};

endmodule
