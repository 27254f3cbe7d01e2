// Restoring divider for the pair shift, sum over count truncated toward zero
module fit_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [18:0] dividend,
  input  logic [3:0]  divisor,
  output logic        done,
  output logic [15:0] quotient
);

  logic        busy;
  logic [4:0]  steps;
  logic        negative;
  logic [18:0] magnitude;
  logic [3:0]  remainder;
  logic [3:0]  divisor_held;
  logic [4:0]  partial;
  logic        fits;

  // Each step shifts one dividend bit into the remainder and one quotient bit into magnitude.
  assign partial = {remainder, magnitude[18]};
  assign fits = partial >= {1'b0, divisor_held};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      steps <= '0;
      negative <= 1'b0;
      magnitude <= '0;
      remainder <= '0;
      divisor_held <= '0;
    end else begin
      done <= busy && steps == 5'd0;
      if (start) begin
        busy <= 1'b1;
        steps <= 5'd18;
        negative <= dividend[18];
        magnitude <= dividend[18] ? -dividend : dividend;
        remainder <= '0;
        divisor_held <= divisor;
      end else if (busy) begin
        if (steps == 5'd0) begin
          busy <= 1'b0;
        end else begin
          steps <= steps - 5'd1;
        end
        if (fits) begin
          remainder <= 4'(partial - {1'b0, divisor_held});
        end else begin
          remainder <= partial[3:0];
        end
        magnitude <= {magnitude[17:0], fits};
      end
    end
  end

  // An average of 16-bit shifts fits in 16 bits, so the upper quotient bits are always zero.
  assign quotient = negative ? -magnitude[15:0] : magnitude[15:0];

endmodule
