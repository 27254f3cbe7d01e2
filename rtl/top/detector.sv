// Detector: forms I*I + Q*Q and normalizes it to one byte per bin. The
// shift of a look line comes from the settings for line 0 of a first patch
// and otherwise from the largest value of the previous written line of the
// same look. Every look keeps its own derived shift, updated at line end.
module detector (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,
  input  logic [2:0]  smp_look,
  input  logic        smp_line,
  input  logic [8:0]  smp_bin,
  input  logic        smp_half,
  input  logic        smp_set_shift,
  input  logic [4:0]  smp_shift,
  input  logic        smp_end,

  output logic        det_valid,
  output logic [7:0]  det_byte,
  output logic [2:0]  det_look,
  output logic        det_line,
  output logic [8:0]  det_bin,
  output logic        det_half,
  output logic        det_end
);

  logic [4:0] line_shift [8];

  // stage 1: partial squares
  // Each component is split into a signed high byte and an unsigned low
  // byte, so x*x = hh * 2^16 + hl * 2^9 + ll with three 8x8 products.
  logic        valid_1;
  logic [15:0] i_high;
  logic [16:0] i_cross;
  logic [15:0] i_low;
  logic [15:0] q_high;
  logic [16:0] q_cross;
  logic [15:0] q_low;
  logic [2:0]  look_1;
  logic        line_1;
  logic [8:0]  bin_1;
  logic        half_1;
  logic [4:0]  shift_1;
  logic        end_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (smp_valid) begin
      i_high <= 16'($signed(smp_i[15:8]) * $signed(smp_i[15:8]));
      i_cross <= 17'($signed(smp_i[15:8]) * $signed({1'b0, smp_i[7:0]}));
      i_low <= 16'(smp_i[7:0] * smp_i[7:0]);
      q_high <= 16'($signed(smp_q[15:8]) * $signed(smp_q[15:8]));
      q_cross <= 17'($signed(smp_q[15:8]) * $signed({1'b0, smp_q[7:0]}));
      q_low <= 16'(smp_q[7:0] * smp_q[7:0]);
      look_1 <= smp_look;
      line_1 <= smp_line;
      bin_1 <= smp_bin;
      half_1 <= smp_half;
      shift_1 <= smp_set_shift ? smp_shift : line_shift[smp_look];
      end_1 <= smp_end;
    end
  end

  // stage 2: squares
  logic        valid_2;
  logic [31:0] i_square;
  logic [31:0] q_square;
  logic [2:0]  look_2;
  logic        line_2;
  logic [8:0]  bin_2;
  logic        half_2;
  logic [4:0]  shift_2;
  logic        end_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_1) begin
      i_square <= {i_high, 16'd0} + {{6{i_cross[16]}}, i_cross, 9'd0} + {16'd0, i_low};
      q_square <= {q_high, 16'd0} + {{6{q_cross[16]}}, q_cross, 9'd0} + {16'd0, q_low};
      look_2 <= look_1;
      line_2 <= line_1;
      bin_2 <= bin_1;
      half_2 <= half_1;
      shift_2 <= shift_1;
      end_2 <= end_1;
    end
  end

  // stage 3: power
  logic        valid_3;
  logic [31:0] power;
  logic [2:0]  look_3;
  logic        line_3;
  logic [8:0]  bin_3;
  logic        half_3;
  logic [4:0]  shift_3;
  logic        end_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_2) begin
      power <= i_square + q_square;
      look_3 <= look_2;
      line_3 <= line_2;
      bin_3 <= bin_2;
      half_3 <= half_2;
      shift_3 <= shift_2;
      end_3 <= end_2;
    end
  end

  // stage 4: normalize
  logic [31:0] shifted;

  assign shifted = power >> shift_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_valid <= 1'b0;
    end else begin
      det_valid <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_3) begin
      det_byte <= (shifted[31:8] != 24'd0) ? 8'hff : shifted[7:0];
      det_look <= look_3;
      det_line <= line_3;
      det_bin <= bin_3;
      det_half <= half_3;
      det_end <= end_3;
    end
  end

  // line maximum
  logic [31:0] running_max;
  logic [31:0] line_max;
  logic        max_valid;
  logic [2:0]  max_look;
  logic [31:0] max_with_power;

  assign max_with_power = (power > running_max) ? power : running_max;

  always_ff @(posedge clk) begin
    if (valid_3) begin
      if (bin_3 == 9'd0) begin
        running_max <= power;
      end else begin
        running_max <= max_with_power;
      end
    end
    if (valid_3 && bin_3 == 9'd511) begin
      line_max <= max_with_power;
      max_look <= look_3;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      max_valid <= 1'b0;
    end else begin
      max_valid <= valid_3 && (bin_3 == 9'd511);
    end
  end

  // Shift from the leading one. A line of 512 bins ends at least 1,536
  // cycles before the next line of the same look starts, so the update
  // needs no bypass.
  logic [4:0] leading_one;

  always_comb begin
    leading_one = 5'd0;
    for (int b = 8; b < 32; b++) begin
      if (line_max[b]) begin
        leading_one = 5'(b - 7);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < 8; l++) begin
        line_shift[l] <= 5'd0;
      end
    end else if (max_valid) begin
      line_shift[max_look] <= leading_one;
    end
  end

endmodule
