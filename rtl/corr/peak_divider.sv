// Sequential restoring divider for the sub-bin offset.
// It returns floor(numerator * 2^(QUOTIENT_BITS-1) / denominator), one
// quotient bit a cycle. The numerator must not exceed the denominator, which
// holds for a first maximum, so the quotient is at most 2^(QUOTIENT_BITS-1).
module peak_divider #(
  parameter int WIDTH = 34,
  parameter int QUOTIENT_BITS = 10
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     start,
  input  logic [WIDTH-1:0]         numerator,
  input  logic [WIDTH-1:0]         denominator,
  output logic                     busy,
  output logic [QUOTIENT_BITS-1:0] quotient
);

  logic [WIDTH:0]           remainder_q;
  logic [WIDTH-1:0]         divisor_q;
  logic [QUOTIENT_BITS-1:0] quotient_q;
  logic [3:0]               count_q;
  logic                     busy_q;

  logic [WIDTH+1:0] difference;
  logic             fits;
  logic [WIDTH-1:0] kept;

  // Trial subtraction
  assign difference = {1'b0, remainder_q} - {2'b0, divisor_q};
  assign fits = !difference[WIDTH+1];
  assign kept = fits ? difference[WIDTH-1:0] : remainder_q[WIDTH-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder_q <= '0;
      divisor_q <= '0;
      quotient_q <= '0;
      count_q <= '0;
      busy_q <= 1'b0;
    end else if (start) begin
      remainder_q <= {1'b0, numerator};
      divisor_q <= denominator;
      quotient_q <= '0;
      count_q <= 4'(QUOTIENT_BITS - 1);
      busy_q <= 1'b1;
    end else if (busy_q) begin
      remainder_q <= {kept, 1'b0};
      quotient_q <= {quotient_q[QUOTIENT_BITS-2:0], fits};
      count_q <= count_q - 4'd1;
      if (count_q == 4'd0) begin
        busy_q <= 1'b0;
      end
    end
  end

  assign busy = busy_q;
  assign quotient = quotient_q;

endmodule
