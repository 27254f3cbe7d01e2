// Sklansky parallel-prefix adder without carry in
module prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum,
  output logic             carry
);

  function automatic int prefix_levels(input int width);
    int levels;
    levels = 0;
    while ((1 << levels) < width) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = prefix_levels(WIDTH);

  wire [WIDTH-1:0] generate_bits [LEVELS+1];
  wire [WIDTH-1:0] propagate_bits [LEVELS+1];

  assign generate_bits[0] = a & b;
  assign propagate_bits[0] = a ^ b;

  // Prefix tree
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar index = 0; index < WIDTH; index++) begin : g_bit
      if (((index >> level) & 1) == 1) begin : g_merge
        localparam int SOURCE = ((index >> level) << level) - 1;
        assign generate_bits[level+1][index] = generate_bits[level][index] | (propagate_bits[level][index] & generate_bits[level][SOURCE]);
        assign propagate_bits[level+1][index] = propagate_bits[level][index] & propagate_bits[level][SOURCE];
      end else begin : g_keep
        assign generate_bits[level+1][index] = generate_bits[level][index];
        assign propagate_bits[level+1][index] = propagate_bits[level][index];
      end
    end
  end

  // Sum bits
  assign sum[0] = propagate_bits[0][0];
  for (genvar index = 1; index < WIDTH; index++) begin : g_sum
    assign sum[index] = propagate_bits[0][index] ^ generate_bits[LEVELS][index-1];
  end

  assign carry = generate_bits[LEVELS][WIDTH-1];

endmodule
