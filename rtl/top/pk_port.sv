// Peak word input register and skid buffer for one partition
module pk_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pk_valid,
  input  logic [19:0] pk_word,
  input  logic        accept,
  input  logic        pop,
  output logic        pk_ready,
  output logic        word_valid,
  output logic [18:0] word,
  output logic        quiet
);

  // input register
  logic        in_valid;
  logic        in_sent;
  logic [19:0] in_word;
  logic        arrived;
  logic        push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_sent <= 1'b0;
      in_word <= '0;
    end else begin
      in_valid <= pk_valid;
      in_sent <= pk_ready;
      in_word <= pk_word;
    end
  end

  // A word moved only where our registered ready was high. Marked words (bit 19) are dropped here.
  assign arrived = in_valid && in_sent;
  assign push = arrived && !in_word[19];

  // two-entry buffer
  logic [1:0]  occupancy;
  logic [1:0]  occupancy_next;
  logic [18:0] entry0;
  logic [18:0] entry1;
  logic        load_entry0;
  logic        load_entry1;

  assign occupancy_next = occupancy + 2'(push) - 2'(pop);
  assign load_entry0 = (push && (occupancy == 2'd0 || (occupancy == 2'd1 && pop))) || (pop && occupancy == 2'd2);
  assign load_entry1 = push && (occupancy == 2'd2 || (occupancy == 2'd1 && !pop));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= '0;
      entry0 <= '0;
      entry1 <= '0;
    end else begin
      occupancy <= occupancy_next;
      if (load_entry0) begin
        entry0 <= (occupancy == 2'd2) ? entry1 : in_word[18:0];
      end
      if (load_entry1) begin
        entry1 <= in_word[18:0];
      end
    end
  end

  // Two more words can arrive after ready is lowered (the one in the input register and the one
  // moving now), so ready is raised only when the buffer can still hold them both.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pk_ready <= 1'b0;
    end else begin
      pk_ready <= accept && (occupancy_next == 2'd0 || (occupancy_next == 2'd1 && !pk_ready));
    end
  end

  assign word_valid = occupancy != 2'd0;
  assign word = entry0;
  assign quiet = occupancy == 2'd0 && !arrived && !pk_ready;

  // buffer never overflows
  assert property (@(posedge clk) disable iff (!rst_n) !(push && occupancy == 2'd2 && !pop));
  assert property (@(posedge clk) disable iff (!rst_n) !(pop && occupancy == 2'd0));

endmodule
