// Read requests and prefetch buffer for one look stream.
// The requester walks every pass of the patch, line 0 then line 1, and asks
// for one word whenever the four-word buffer has a free place that no request
// already holds. A stream that feeds the lag window skips the words that lie
// wholly outside 0 to 511 for the pass's lag base, because the window fills
// those with zeros itself.
module read_prefetch #(
  parameter int LANES = mda_pkg::LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        window_role,
  output logic        request,
  output logic [7:0]  address,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic        pop,
  output logic [31:0] head,
  output logic        ready
);

  localparam int PASSES = (mda_pkg::LAGS + LANES - 1) / LANES;
  localparam int FILL_WORDS = LANES / 4;
  localparam int DEPTH = mda_pkg::PREFETCH_WORDS;
  localparam int LAST_WORD = mda_pkg::LINE_WORDS - 1;

  logic        active_q;
  logic        role_q;
  logic [2:0]  pass_q;
  logic        line_q;
  logic [6:0]  word_q;
  logic [2:0]  credit_q;
  logic [31:0] entry_q [DEPTH];
  logic [1:0]  write_pointer_q;
  logic [1:0]  read_pointer_q;
  logic [2:0]  count_q;

  logic [6:0]  first_word;
  logic [6:0]  next_first_word;
  logic [6:0]  last_word;
  logic        last_pass;
  logic        empty;
  logic        bypass;
  logic        push;
  logic        take;

  // Word range of a pass
  function automatic logic [6:0] range_first(input logic role, input int pass);
    int base;
    base = pass * FILL_WORDS - 8;
    if (role && base > 0) begin
      return 7'(base);
    end
    return 7'd0;
  endfunction

  function automatic logic [6:0] range_last(input logic role, input int pass);
    int base;
    base = pass * FILL_WORDS - 8 + FILL_WORDS + LAST_WORD;
    if (role && base < LAST_WORD) begin
      return 7'(base);
    end
    return 7'(LAST_WORD);
  endfunction

  assign first_word = range_first(role_q, int'(pass_q));
  assign next_first_word = range_first(role_q, int'(pass_q) + 1);
  assign last_word = range_last(role_q, int'(pass_q));
  assign last_pass = int'(pass_q) == PASSES - 1;

  // A place freed by a pop is offered again in the same cycle
  assign request = active_q && (credit_q != 3'd0 || pop);
  assign address = {line_q, word_q};

  // Requester
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      role_q <= 1'b0;
      pass_q <= '0;
      line_q <= 1'b0;
      word_q <= '0;
    end else if (start) begin
      active_q <= 1'b1;
      role_q <= window_role;
      pass_q <= '0;
      line_q <= 1'b0;
      word_q <= range_first(window_role, 0);
    end else if (request) begin
      if (word_q != last_word) begin
        word_q <= word_q + 7'd1;
      end else if (!line_q) begin
        line_q <= 1'b1;
        word_q <= first_word;
      end else if (last_pass) begin
        active_q <= 1'b0;
      end else begin
        pass_q <= pass_q + 3'd1;
        line_q <= 1'b0;
        word_q <= next_first_word;
      end
    end
  end

  // Credits: free places not yet promised to a request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_q <= 3'(DEPTH);
    end else begin
      credit_q <= credit_q - 3'(request) + 3'(pop);
    end
  end

  // Buffer. A word in the input register is taken directly when the
  // buffer is empty, which saves a cycle of round trip.
  assign empty = count_q == 3'd0;
  assign bypass = pop && empty;
  assign push = in_valid && !bypass;
  assign take = pop && !empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < DEPTH; index++) begin
        entry_q[index] <= '0;
      end
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        entry_q[write_pointer_q] <= in_data;
        write_pointer_q <= write_pointer_q + 2'd1;
      end
      if (take) begin
        read_pointer_q <= read_pointer_q + 2'd1;
      end
      count_q <= count_q + 3'(push) - 3'(take);
    end
  end

  assign head = empty ? in_data : entry_q[read_pointer_q];
  assign ready = !empty || in_valid;

endmodule
