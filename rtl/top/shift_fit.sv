// Least-squares fit of the pair shifts. Peak words from the four partitions are summed and
// counted per pair; at a frame end the inputs are stopped and drained, each pair's average is
// formed by a sequential divider, and the three coefficients are accumulated from one pipelined
// multiplier. The header and coefficients leave on res, and the inputs open again afterwards.
module shift_fit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   pk_valid,
  input  logic [127:0] pk_data,
  output logic [3:0]   pk_ready,
  input  logic         frame_end,
  input  logic [3:0]   frame_looks,
  output logic         fit_start,
  input  logic [383:0] pinv_active,
  input  logic [1:0]   pinv_id,
  output logic [31:0]  frames,
  output logic [31:0]  res_data,
  output logic         res_valid,
  input  logic         res_ready
);

  typedef enum logic [3:0] {
    Idle,
    Drain,
    DivideNext,
    DivideWait,
    Header,
    Multiply,
    MultiplyWait,
    Coefficient,
    Finish
  } fit_state_e;

  fit_state_e state;

  // peak word ports
  logic        accept;
  logic [3:0]  word_valid;
  logic [18:0] port_word [4];
  logic [3:0]  pop;
  logic [3:0]  port_quiet;

  assign accept = state == Idle && !frame_end;

  for (genvar p = 0; p < 4; p++) begin : g_port
    pk_port u_pk_port (
      .clk       (clk),
      .rst_n     (rst_n),
      .pk_valid  (pk_valid[p]),
      .pk_word   ({pk_data[32*p+31 -: 4], pk_data[32*p+15 -: 16]}),
      .accept    (accept),
      .pop       (pop[p]),
      .pk_ready  (pk_ready[p]),
      .word_valid(word_valid[p]),
      .word      (port_word[p]),
      .quiet     (port_quiet[p])
    );
  end

  // Fixed priority is enough here, because a frame brings at most 56 words.
  logic [18:0] chosen_word;

  assign pop[0] = word_valid[0];
  assign pop[1] = word_valid[1] && !word_valid[0];
  assign pop[2] = word_valid[2] && word_valid[1:0] == 2'b00;
  assign pop[3] = word_valid[3] && word_valid[2:0] == 3'b000;

  always_comb begin
    chosen_word = port_word[3];
    if (word_valid[2]) begin
      chosen_word = port_word[2];
    end
    if (word_valid[1]) begin
      chosen_word = port_word[1];
    end
    if (word_valid[0]) begin
      chosen_word = port_word[0];
    end
  end

  // accumulate stage
  logic        add_valid;
  logic [2:0]  add_pair;
  logic [15:0] add_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
      add_pair <= '0;
      add_shift <= '0;
    end else begin
      add_valid <= |word_valid;
      add_pair <= chosen_word[18:16];
      add_shift <= chosen_word[15:0];
    end
  end

  // fit sequence registers
  logic [2:0] fit_pair;
  logic [1:0] coef_row;
  logic [3:0] pair_limit;
  logic [6:0] invalid_mask;

  // pair sums and counts
  logic [18:0] pair_sum [7];
  logic [3:0]  pair_count [7];
  logic [2:0]  read_pair;
  logic [18:0] sum_read;
  logic [3:0]  count_read;
  logic [18:0] sum_added;

  assign read_pair = add_valid ? add_pair : fit_pair;

  always_comb begin
    sum_read = '0;
    count_read = '0;
    for (int j = 0; j < 7; j++) begin
      if (read_pair == 3'(j)) begin
        sum_read = pair_sum[j];
        count_read = pair_count[j];
      end
    end
  end

  assign sum_added = sum_read + {{3{add_shift[15]}}, add_shift};

  // divider
  logic        divide_start;
  logic        divide_done;
  logic [15:0] quotient;
  logic        pair_in_frame;
  logic        pair_divided;
  logic        write_back;
  logic [18:0] write_value;

  assign pair_in_frame = {1'b0, fit_pair} < pair_limit;
  assign divide_start = state == DivideNext && pair_in_frame && count_read != 4'd0;

  fit_divider u_divider (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (divide_start),
    .dividend(sum_read),
    .divisor (count_read),
    .done    (divide_done),
    .quotient(quotient)
  );

  // The average replaces the sum, since the inputs stay closed until the fit ends.
  assign pair_divided = state == DivideWait && divide_done;
  assign write_back = (state == DivideNext && !divide_start) || pair_divided;
  assign write_value = pair_divided ? {{3{quotient[15]}}, quotient} : '0;

  for (genvar j = 0; j < 7; j++) begin : g_pair
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_sum[j] <= '0;
        pair_count[j] <= '0;
      end else if (state == Finish) begin
        pair_sum[j] <= '0;
        pair_count[j] <= '0;
      end else if (add_valid && add_pair == 3'(j)) begin
        pair_sum[j] <= sum_added;
        pair_count[j] <= pair_count[j] + 4'd1;
      end else if (write_back && fit_pair == 3'(j)) begin
        pair_sum[j] <= write_value;
      end
    end
  end

  // coefficient select, P(r, 7) is never needed
  logic [15:0] coefficient_read;

  always_comb begin
    coefficient_read = '0;
    for (int r = 0; r < 3; r++) begin
      for (int j = 0; j < 7; j++) begin
        if (coef_row == 2'(r) && fit_pair == 3'(j)) begin
          coefficient_read = pinv_active[16*(8*r+j) +: 16];
        end
      end
    end
  end

  // multiplier operands
  logic        op_valid;
  logic        op_first;
  logic [15:0] op_coefficient;
  logic [15:0] op_shift;
  logic        partial_valid;
  logic        partial_first;
  logic        product_valid;
  logic        product_first;
  logic [31:0] product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_first <= 1'b0;
      op_coefficient <= '0;
      op_shift <= '0;
      partial_valid <= 1'b0;
      partial_first <= 1'b0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
    end else begin
      op_valid <= state == Multiply;
      op_first <= fit_pair == 3'd0;
      op_coefficient <= coefficient_read;
      op_shift <= sum_read[15:0];
      partial_valid <= op_valid;
      partial_first <= op_first;
      product_valid <= partial_valid;
      product_first <= partial_first;
    end
  end

  fit_multiplier u_multiplier (
    .clk        (clk),
    .rst_n      (rst_n),
    .coefficient(op_coefficient),
    .shift      (op_shift),
    .product    (product)
  );

  // accumulator
  logic [33:0] accumulator;
  logic [33:0] accumulator_base;

  assign accumulator_base = product_first ? '0 : accumulator;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else if (product_valid) begin
      accumulator <= accumulator_base + {{2{product[31]}}, product};
    end
  end

  // Seven products of at most 2^30 stay below 2^33, so the sum shifted right by 6 always fits
  // in 32 bits and the saturation never acts.
  logic [31:0] coef_word;
  logic [31:0] header_word;

  assign coef_word = {{4{accumulator[33]}}, accumulator[33:6]};
  assign header_word = {8'hA5, frames[7:0], |invalid_mask, 1'b0, pinv_id, 5'd0, invalid_mask};

  // result output
  logic        offer;
  logic        res_free;
  logic        take;
  logic [31:0] offer_word;

  assign offer = state == Header || state == Coefficient;
  assign offer_word = (state == Header) ? header_word : coef_word;
  assign res_free = !res_valid || res_ready;
  assign take = offer && res_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data <= '0;
    end else begin
      if (res_free) begin
        res_valid <= offer;
      end
      if (take) begin
        res_data <= offer_word;
      end
    end
  end

  // drain check
  logic drained;

  assign drained = &port_quiet && !add_valid;

  // fit sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= Idle;
      fit_start <= 1'b0;
      fit_pair <= '0;
      coef_row <= '0;
      pair_limit <= '0;
      invalid_mask <= '0;
      frames <= '0;
    end else begin
      fit_start <= state == Drain && drained;

      case (state)
        Idle: begin
          if (frame_end) begin
            pair_limit <= frame_looks - 4'd1;
            state <= Drain;
          end
        end

        Drain: begin
          if (drained) begin
            fit_pair <= '0;
            state <= DivideNext;
          end
        end

        DivideNext: begin
          if (divide_start) begin
            state <= DivideWait;
          end else begin
            invalid_mask[fit_pair] <= pair_in_frame;
            state <= (fit_pair == 3'd6) ? Header : DivideNext;
            fit_pair <= (fit_pair == 3'd6) ? 3'd0 : fit_pair + 3'd1;
          end
        end

        DivideWait: begin
          if (divide_done) begin
            state <= (fit_pair == 3'd6) ? Header : DivideNext;
            fit_pair <= (fit_pair == 3'd6) ? 3'd0 : fit_pair + 3'd1;
          end
        end

        Header: begin
          if (take) begin
            coef_row <= '0;
            state <= Multiply;
          end
        end

        Multiply: begin
          if (fit_pair == 3'd6) begin
            fit_pair <= '0;
            state <= MultiplyWait;
          end else begin
            fit_pair <= fit_pair + 3'd1;
          end
        end

        MultiplyWait: begin
          if (!op_valid && !partial_valid && !product_valid) begin
            state <= Coefficient;
          end
        end

        Coefficient: begin
          if (take) begin
            if (coef_row == 2'd2) begin
              state <= Finish;
            end else begin
              coef_row <= coef_row + 2'd1;
              state <= Multiply;
            end
          end
        end

        Finish: begin
          invalid_mask <= '0;
          frames <= frames + 32'd1;
          state <= Idle;
        end

        default: begin
          state <= Idle;
        end
      endcase
    end
  end

  // A frame end can only follow the previous fit, whose closed inputs hold back the next
  // frame's peak words and so its end.
  assert property (@(posedge clk) disable iff (!rst_n) !frame_end || state == Idle);

endmodule
