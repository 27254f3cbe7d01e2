// Queue of four read requests for one partition stream.
module request_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,
  input  logic [7:0] push_addr,
  input  logic       pop,
  output logic       head_valid,
  output logic [7:0] head_addr
);

  logic [7:0] entry [4];
  logic [1:0] write_ptr;
  logic [1:0] read_ptr;
  logic [2:0] count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_ptr] <= push_addr;
    end
  end

  assign head_valid = (count != 3'd0);
  assign head_addr = entry[read_ptr];

  // A partition keeps at most four requests outstanding on a stream.
  assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && count == 3'd4));

endmodule
