// Signed 16x16 multiplier in two stages, two 16x8 halves and then their sum
module fit_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [15:0] coefficient,
  input  logic signed [15:0] shift,
  output logic signed [31:0] product
);

  logic signed [24:0] low_product;
  logic signed [23:0] high_product;

  // low byte unsigned, high byte signed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_product <= '0;
      high_product <= '0;
      product <= '0;
    end else begin
      low_product <= coefficient * $signed({1'b0, shift[7:0]});
      high_product <= coefficient * $signed(shift[15:8]);
      product <= $signed({high_product, 8'd0}) + 32'(low_product);
    end
  end

endmodule
