// One lag lane: 8x8 product register and 32-bit accumulator
module lag_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  a_byte,
  input  logic [7:0]  b_byte,
  input  logic        shift,
  input  logic [31:0] shift_sum,
  input  logic        shift_overflow,
  output logic [31:0] sum,
  output logic        overflow
);

  logic [15:0] product_q;
  logic [31:0] sum_q;
  logic        overflow_q;
  logic [31:0] addend;
  logic        addend_overflow;
  logic [31:0] next_sum;
  logic        carry;

  // Product
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_q <= '0;
    end else begin
      product_q <= 16'(a_byte) * 16'(b_byte);
    end
  end

  // The accumulators form a shift chain for the surface update. The chain
  // only moves while every product register is zero, so the adder passes the
  // neighbour's value through unchanged.
  assign addend = shift ? shift_sum : sum_q;
  assign addend_overflow = shift ? shift_overflow : overflow_q;

  prefix_adder #(
    .WIDTH (32)
  ) u_adder (
    .a     (addend),
    .b     ({16'b0, product_q}),
    .sum   (next_sum),
    .carry (carry)
  );

  // Accumulator with sticky overflow for the saturating add
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_q <= '0;
      overflow_q <= 1'b0;
    end else begin
      sum_q <= next_sum;
      overflow_q <= addend_overflow | carry;
    end
  end

  assign sum = sum_q;
  assign overflow = overflow_q;

endmodule
