// Patch sequencer of the correlator.
// A start takes the settings, clears the written flags of the half for a
// first patch, and runs ceil(64/LANES) passes. Each pass runs the window over
// both lines and then writes the lane sums back. After the last pass the row
// is marked written and, for the last patch of a frame, the written rows of
// the half are scanned for peaks before the patch is reported done.
module corr_ctrl #(
  parameter int LANES = mda_pkg::LANES
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic [10:0]       settings,
  output logic              patch_start,
  output logic              swap,
  output logic              split,
  output logic [2:0]        pair,
  output logic [2:0]        row,
  output logic [7:0]        half_mask,
  output logic              clear_flags,
  output logic              pass_start,
  output logic signed [5:0] word_base,
  output logic [6:0]        lag_base,
  input  logic              stream_done,
  output logic              writeback_start,
  input  logic              writeback_busy,
  output logic              set_flag,
  output logic              scan_start,
  input  logic              scan_busy,
  input  logic              peak_busy,
  output logic              lane_enable,
  output logic              done
);

  typedef enum logic [3:0] {
    IDLE,
    CLEAR,
    PASS_KICK,
    PASS_RUN,
    WRITEBACK_KICK,
    WRITEBACK_WAIT,
    MARK,
    SCAN_KICK,
    SCAN_WAIT,
    FINISH
  } state_t;

  localparam int PASSES = (mda_pkg::LAGS + LANES - 1) / LANES;
  localparam int FILL_WORDS = LANES / 4;

  state_t     state_q;
  state_t     state_next;
  logic [2:0] pass_q;
  logic [2:0] block_q;
  logic       first_q;
  logic       last_q;
  logic       swap_q;
  logic       half_q;
  logic [2:0] pair_q;
  logic       split_q;
  logic       lane_enable_q;

  logic last_pass;
  logic pass_end;
  logic [10:0] pass_age_q;
  logic in_pass;

  assign last_pass = int'(pass_q) == PASSES - 1;
  assign pass_end = state_q == WRITEBACK_WAIT && !writeback_busy;

  // Next state
  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE: begin
        if (start) begin
          state_next = CLEAR;
        end
      end
      CLEAR: begin
        state_next = PASS_KICK;
      end
      PASS_KICK: begin
        state_next = PASS_RUN;
      end
      PASS_RUN: begin
        if (stream_done) begin
          state_next = WRITEBACK_KICK;
        end
      end
      WRITEBACK_KICK: begin
        state_next = WRITEBACK_WAIT;
      end
      WRITEBACK_WAIT: begin
        if (!writeback_busy) begin
          state_next = last_pass ? MARK : PASS_KICK;
        end
      end
      MARK: begin
        state_next = last_q ? SCAN_KICK : FINISH;
      end
      SCAN_KICK: begin
        state_next = SCAN_WAIT;
      end
      SCAN_WAIT: begin
        if (!scan_busy && !peak_busy) begin
          state_next = FINISH;
        end
      end
      FINISH: begin
        state_next = IDLE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // State, settings and pass count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      pass_q <= '0;
      block_q <= '0;
      first_q <= 1'b0;
      last_q <= 1'b0;
      swap_q <= 1'b0;
      half_q <= 1'b0;
      pair_q <= '0;
      split_q <= 1'b0;
      // Reset high so that the lane clock runs in reset and clears the lanes,
      // even when the core reset is already low at power-up.
      lane_enable_q <= 1'b1;
    end else begin
      state_q <= state_next;
      if (state_q == IDLE && start) begin
        block_q <= settings[2:0];
        first_q <= settings[3];
        last_q <= settings[4];
        swap_q <= settings[5];
        half_q <= settings[6];
        pair_q <= settings[9:7];
        split_q <= settings[10];
      end
      if (state_q == CLEAR) begin
        pass_q <= '0;
      end else if (pass_end && !last_pass) begin
        pass_q <= pass_q + 3'd1;
      end
      lane_enable_q <= state_next == PASS_KICK || state_next == PASS_RUN || state_next == WRITEBACK_KICK || state_next == WRITEBACK_WAIT;
    end
  end

  // Row and half of the surface
  assign row = split_q ? {half_q, block_q[1:0]} : block_q;
  assign half_mask = !split_q ? 8'hFF : (half_q ? 8'hF0 : 8'h0F);

  assign patch_start = state_q == CLEAR;
  assign clear_flags = state_q == CLEAR && first_q;
  assign pass_start = state_q == PASS_KICK;
  assign word_base = 6'(int'(pass_q) * FILL_WORDS - 8);
  assign lag_base = 7'(int'(pass_q) * LANES);
  assign writeback_start = state_q == WRITEBACK_KICK;
  assign set_flag = state_q == MARK;
  assign scan_start = state_q == SCAN_KICK;
  assign done = state_q == FINISH;
  assign lane_enable = lane_enable_q;
  assign swap = swap_q;
  assign split = split_q;
  assign pair = pair_q;

  // A pass, from its kick to the end of its write-back, stays within budget.
  // The age counter only serves this bound; synthesis removes it.
  assign in_pass = state_q == PASS_KICK || state_q == PASS_RUN || state_q == WRITEBACK_KICK || state_q == WRITEBACK_WAIT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_age_q <= '0;
    end else if (pass_start) begin
      pass_age_q <= 11'd1;
    end else if (in_pass && pass_age_q != '1) begin
      pass_age_q <= pass_age_q + 11'd1;
    end
  end

  pass_cycles : assert property (
    @(posedge clk) disable iff (!rst_n)
    in_pass && !pass_start |-> pass_age_q < 11'(mda_pkg::PASS_CYCLES_MAX)
  );

endmodule
