// Look b window and look a broadcast for the lag lanes.
// Each line starts with a fill that shifts LANES/4 words in, four bytes a
// cycle, so that lane i holds b(k + i). Each step then broadcasts a(n) and
// shifts the window by one byte, loading the next word of b into the top four
// bytes once every four steps. Words outside the line are zeros and are not
// read. A step waits for its a word and b word, and the first step of a pass
// also waits for go, while the surface preload still moves the accumulators.
module lag_window #(
  parameter int LANES = mda_pkg::LANES
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    pass_start,
  input  logic signed [5:0]       word_base,
  input  logic                    go,
  input  logic [31:0]             a_word,
  input  logic                    a_ready,
  output logic                    a_pop,
  input  logic [31:0]             b_word,
  input  logic                    b_ready,
  output logic                    b_pop,
  output logic [(LANES/4)*8-1:0]  a_bytes,
  output logic [LANES*8-1:0]      b_bytes,
  output logic                    done
);

  localparam int GROUPS = LANES / 4;
  localparam int FILL_WORDS = LANES / 4;
  localparam int SPAN = LANES + 3;
  localparam int LAST_BIN = mda_pkg::BINS - 1;

  logic              active_q;
  logic              line_q;
  logic              filling_q;
  logic [2:0]        fill_count_q;
  logic [8:0]        bin_q;
  logic signed [8:0] word_q;
  logic signed [5:0] base_q;
  logic [7:0]        window_q [SPAN];
  logic [7:0]        broadcast_q [GROUPS];
  logic              done_q;

  logic        b_in_range;
  logic        b_available;
  logic [31:0] b_load;
  logic        load_step;
  logic        fill_ok;
  logic        step_ok;
  logic        shift_ok;
  logic        last_fill;
  logic        last_step;
  logic [7:0]  a_byte;

  // Word availability
  assign b_in_range = word_q[8:7] == 2'b00;
  assign b_available = !b_in_range || b_ready;
  assign b_load = b_in_range ? b_word : 32'b0;
  assign load_step = bin_q[1:0] == 2'd1;

  assign fill_ok = active_q && filling_q && b_available;
  assign step_ok = active_q && !filling_q && go && a_ready && (!load_step || b_available);
  assign shift_ok = step_ok && bin_q != 9'd0;
  assign last_fill = int'(fill_count_q) == FILL_WORDS - 1;
  assign last_step = int'(bin_q) == LAST_BIN;

  assign a_pop = step_ok && bin_q[1:0] == 2'd3;
  assign b_pop = (fill_ok || (step_ok && load_step)) && b_in_range;
  assign a_byte = a_word[8*bin_q[1:0] +: 8];

  // Sequence of a pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      line_q <= 1'b0;
      filling_q <= 1'b0;
      fill_count_q <= '0;
      bin_q <= '0;
      word_q <= '0;
      base_q <= '0;
      done_q <= 1'b0;
    end else begin
      done_q <= 1'b0;
      if (pass_start) begin
        active_q <= 1'b1;
        line_q <= 1'b0;
        filling_q <= 1'b1;
        fill_count_q <= '0;
        bin_q <= '0;
        word_q <= 9'(word_base);
        base_q <= word_base;
      end else if (fill_ok) begin
        word_q <= word_q + 9'sd1;
        fill_count_q <= fill_count_q + 3'd1;
        if (last_fill) begin
          filling_q <= 1'b0;
        end
      end else if (step_ok) begin
        bin_q <= bin_q + 9'd1;
        if (load_step) begin
          word_q <= word_q + 9'sd1;
        end
        if (last_step) begin
          bin_q <= '0;
          if (!line_q) begin
            line_q <= 1'b1;
            filling_q <= 1'b1;
            fill_count_q <= '0;
            word_q <= 9'(base_q);
          end else begin
            active_q <= 1'b0;
            done_q <= 1'b1;
          end
        end
      end
    end
  end

  // Window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < SPAN; index++) begin
        window_q[index] <= '0;
      end
    end else if (fill_ok) begin
      for (int index = 0; index < LANES - 4; index++) begin
        window_q[index] <= window_q[index+4];
      end
      for (int index = 0; index < 4; index++) begin
        window_q[LANES-4+index] <= b_load[8*index +: 8];
      end
    end else if (shift_ok) begin
      if (load_step) begin
        for (int index = 0; index < LANES - 1; index++) begin
          window_q[index] <= window_q[index+1];
        end
        for (int index = 0; index < 4; index++) begin
          window_q[LANES-1+index] <= b_load[8*index +: 8];
        end
      end else begin
        for (int index = 0; index < SPAN - 1; index++) begin
          window_q[index] <= window_q[index+1];
        end
        window_q[SPAN-1] <= '0;
      end
    end
  end

  // Broadcast of a, one register for every four lanes, zero between steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int group = 0; group < GROUPS; group++) begin
        broadcast_q[group] <= '0;
      end
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        broadcast_q[group] <= step_ok ? a_byte : 8'd0;
      end
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_a_bytes
    assign a_bytes[8*group +: 8] = broadcast_q[group];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_b_bytes
    assign b_bytes[8*lane +: 8] = window_q[lane];
  end

  assign done = done_q;

endmodule
