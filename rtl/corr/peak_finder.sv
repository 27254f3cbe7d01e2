// Peak search and peak word output.
// The scan stage follows one row of 64 lags as it is read and keeps the first
// maximum with its two neighbours. The divide stage then forms the curvature
// and the sub-bin offset while the next row is scanned, and hands the word to
// the pk output register. A new row is taken only after the previous word has
// been loaded into that register, so the end flag and the curvature sign
// always belong to the word being loaded.
module peak_finder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  pair,
  input  logic        split,
  input  logic        row_begin,
  input  logic [2:0]  row,
  input  logic        value_valid,
  input  logic [5:0]  lag,
  input  logic [31:0] value,
  input  logic        mark,
  output logic        ready,
  output logic        busy,
  input  logic        pk_ready,
  output logic        pk_valid,
  output logic [31:0] pk_data
);

  typedef enum logic [2:0] {
    IDLE,
    CURVE,
    LOAD,
    DIVIDE,
    RESULT
  } stage_t;

  // Scan stage
  logic        scanning_q;
  logic        holding_q;
  logic [2:0]  scan_row_q;
  logic [31:0] best_q;
  logic [5:0]  best_lag_q;
  logic [31:0] minus_q;
  logic [31:0] plus_q;
  logic [31:0] previous_q;
  logic        capture_q;

  // Divide stage
  stage_t             stage_q;
  logic [31:0]        center_q;
  logic [31:0]        left_q;
  logic [31:0]        right_q;
  logic [5:0]         peak_lag_q;
  logic [2:0]         peak_row_q;
  logic signed [33:0] curvature_q;
  logic signed [33:0] slope_q;
  logic               negative_q;
  logic               zero_offset_q;
  logic [15:0]        shift_q;

  // Registers kept for the invalid mark
  logic peak_end_q;
  logic curv_sign_q;

  // Output register
  logic        pk_valid_q;
  logic [30:0] pk_data_q;
  logic        pk_mark_q;

  logic               handover;
  logic               peak_end;
  logic signed [33:0] curvature;
  logic signed [33:0] slope;
  logic [33:0]        slope_magnitude;
  logic [33:0]        curvature_magnitude;
  logic               zero_offset;
  logic               divider_start;
  logic               divider_busy;
  logic [9:0]         quotient;
  logic signed [10:0] offset;
  logic [15:0]        shift;
  logic               pk_enable;
  logic               pk_load;
  logic [2:0]         block;

  // Scan of one row
  assign handover = holding_q && stage_q == IDLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scanning_q <= 1'b0;
      holding_q <= 1'b0;
      scan_row_q <= '0;
      best_q <= '0;
      best_lag_q <= '0;
      minus_q <= '0;
      plus_q <= '0;
      previous_q <= '0;
      capture_q <= 1'b0;
    end else begin
      if (row_begin) begin
        scanning_q <= 1'b1;
        scan_row_q <= row;
      end else if (handover) begin
        scanning_q <= 1'b0;
        holding_q <= 1'b0;
      end
      if (value_valid) begin
        previous_q <= value;
        if (lag == 6'd0) begin
          best_q <= value;
          best_lag_q <= lag;
          minus_q <= '0;
          plus_q <= '0;
          capture_q <= 1'b1;
        end else if (value > best_q) begin
          best_q <= value;
          best_lag_q <= lag;
          minus_q <= previous_q;
          plus_q <= '0;
          capture_q <= 1'b1;
        end else if (capture_q) begin
          plus_q <= value;
          capture_q <= 1'b0;
        end
        if (lag == 6'd63) begin
          holding_q <= 1'b1;
        end
      end
    end
  end

  // Curvature, slope and their magnitudes
  assign peak_end = peak_lag_q == 6'd0 || peak_lag_q == 6'd63;
  assign curvature = signed'({2'b0, left_q}) + signed'({2'b0, right_q}) - signed'({1'b0, center_q, 1'b0});
  assign slope = signed'({2'b0, left_q}) - signed'({2'b0, right_q});
  assign curvature_magnitude = curvature_q[33] ? 34'(-curvature_q) : 34'(curvature_q);
  assign slope_magnitude = slope_q[33] ? 34'(-slope_q) : 34'(slope_q);
  assign zero_offset = peak_end || curvature_q == 34'sd0;
  assign divider_start = stage_q == LOAD && !zero_offset;

  peak_divider #(
    .WIDTH         (34),
    .QUOTIENT_BITS (10)
  ) u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (divider_start),
    .numerator   (slope_magnitude),
    .denominator (curvature_magnitude),
    .busy        (divider_busy),
    .quotient    (quotient)
  );

  // The quotient counts 1/1024 bin, so shift = (l - 32) * 1024 + offset
  assign offset = zero_offset_q ? 11'sd0 : (negative_q ? -signed'({1'b0, quotient}) : signed'({1'b0, quotient}));
  assign shift = {~peak_lag_q[5], peak_lag_q[4:0], 10'b0} + 16'(offset);

  // Divide stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= IDLE;
      center_q <= '0;
      left_q <= '0;
      right_q <= '0;
      peak_lag_q <= '0;
      peak_row_q <= '0;
      curvature_q <= '0;
      slope_q <= '0;
      negative_q <= 1'b0;
      zero_offset_q <= 1'b0;
      shift_q <= '0;
      peak_end_q <= 1'b0;
      curv_sign_q <= 1'b0;
    end else begin
      case (stage_q)
        IDLE: begin
          if (handover) begin
            center_q <= best_q;
            left_q <= minus_q;
            right_q <= plus_q;
            peak_lag_q <= best_lag_q;
            peak_row_q <= scan_row_q;
            stage_q <= CURVE;
          end
        end
        CURVE: begin
          curvature_q <= curvature;
          slope_q <= slope;
          stage_q <= LOAD;
        end
        LOAD: begin
          peak_end_q <= peak_end;
          curv_sign_q <= curvature_q[33];
          negative_q <= slope_q[33] ^ curvature_q[33];
          zero_offset_q <= zero_offset;
          stage_q <= DIVIDE;
        end
        DIVIDE: begin
          if (!divider_busy) begin
            shift_q <= shift;
            stage_q <= RESULT;
          end
        end
        RESULT: begin
          if (pk_enable) begin
            stage_q <= IDLE;
          end
        end
        default: begin
          stage_q <= IDLE;
        end
      endcase
    end
  end

  assign block = split ? {1'b0, peak_row_q[1:0]} : peak_row_q;

  // Output register, enabled directly by pk_ready
  assign pk_enable = !pk_valid_q || pk_ready;
  assign pk_load = pk_enable && stage_q == RESULT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pk_valid_q <= 1'b0;
      pk_data_q <= '0;
      pk_mark_q <= 1'b0;
    end else begin
      if (pk_enable) begin
        pk_valid_q <= stage_q == RESULT;
      end
      if (pk_load) begin
        pk_data_q <= {pair, block, 9'b0, shift_q};
        pk_mark_q <= mark;
      end
    end
  end

  // Marks belong to the word being loaded
  assert property (@(posedge clk) disable iff (!rst_n) pk_load |-> peak_end_q == peak_end && curv_sign_q == curvature_q[33]);

  assign ready = !scanning_q;
  assign busy = scanning_q || stage_q != IDLE || pk_valid_q;
  assign pk_valid = pk_valid_q;
  assign pk_data = {pk_mark_q, pk_data_q};

endmodule
