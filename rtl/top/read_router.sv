// Read router: the partitions' read ports, their request queues and the
// mapping of each stream onto a slot of a bank arbiter. Stream 2p is look a
// of partition p and stream 2p+1 its look b. A stream reads one bank in
// round 0 and may read another in round 1, and every bank slot belongs to
// exactly one stream and round, so returned words need no further tag.
module read_router (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       rd_a_req,
  input  logic [31:0]      rd_a_addr,
  output logic [3:0]       rd_a_valid,
  output logic [127:0]     rd_a_data,
  input  logic [3:0]       rd_b_req,
  input  logic [31:0]      rd_b_addr,
  output logic [3:0]       rd_b_valid,
  output logic [127:0]     rd_b_data,

  input  logic [3:0]       part_round,

  output logic [7:0][1:0]  bank_req,
  output logic [7:0][7:0]  bank_addr_0,
  output logic [7:0][7:0]  bank_addr_1,
  input  logic [7:0][1:0]  bank_grant,
  input  logic [7:0][1:0]  bank_owner,
  input  logic [7:0][31:0] bank_data
);

  // Bank and slot of each stream in rounds 0 and 1. Partition 2 has no
  // round 1, and partition 1 reads look 6 on a and look 5 on b there.
  localparam int BANK_0 [8] = '{0, 1, 1, 2, 2, 3, 3, 4};
  localparam int SLOT_0 [8] = '{0, 0, 1, 0, 1, 0, 1, 0};
  localparam int BANK_1 [8] = '{6, 7, 6, 5, 2, 3, 4, 5};
  localparam int SLOT_1 [8] = '{0, 0, 1, 0, 1, 0, 1, 1};

  // input port registers
  logic [7:0]      stream_req;
  logic [7:0][7:0] stream_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_req <= 8'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        stream_req[2 * p] <= rd_a_req[p];
        stream_req[2 * p + 1] <= rd_b_req[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      stream_addr[2 * p] <= rd_a_addr[8 * p +: 8];
      stream_addr[2 * p + 1] <= rd_b_addr[8 * p +: 8];
    end
  end

  // queues and bank slots
  logic [7:0]      head_valid;
  logic [7:0][7:0] head_addr;
  logic [7:0]      pop;
  logic [7:0]      return_valid;
  logic [7:0][31:0] return_data;

  assign bank_req[0][1] = 1'b0;
  assign bank_req[7][1] = 1'b0;
  assign bank_addr_1[0] = 8'd0;
  assign bank_addr_1[7] = 8'd0;

  for (genvar s = 0; s < 8; s++) begin : g_stream
    request_queue u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (stream_req[s]),
      .push_addr  (stream_addr[s]),
      .pop        (pop[s]),
      .head_valid (head_valid[s]),
      .head_addr  (head_addr[s])
    );

    if (s == 4 || s == 5) begin : g_round_0
      assign bank_req[BANK_0[s]][SLOT_0[s]] = head_valid[s];
      assign pop[s] = bank_grant[BANK_0[s]][SLOT_0[s]];
      assign return_valid[s] = bank_owner[BANK_0[s]][SLOT_0[s]];
      assign return_data[s] = bank_data[BANK_0[s]];
    end else begin : g_round_1
      assign bank_req[BANK_0[s]][SLOT_0[s]] = head_valid[s] && !part_round[s / 2];
      assign bank_req[BANK_1[s]][SLOT_1[s]] = head_valid[s] && part_round[s / 2];
      assign pop[s] = bank_grant[BANK_0[s]][SLOT_0[s]] || bank_grant[BANK_1[s]][SLOT_1[s]];
      assign return_valid[s] = bank_owner[BANK_0[s]][SLOT_0[s]] || bank_owner[BANK_1[s]][SLOT_1[s]];
      assign return_data[s] = part_round[s / 2] ? bank_data[BANK_1[s]] : bank_data[BANK_0[s]];
    end

    if (SLOT_0[s] == 0) begin : g_addr_0
      assign bank_addr_0[BANK_0[s]] = head_addr[s];
    end else begin : g_addr_1
      assign bank_addr_1[BANK_0[s]] = head_addr[s];
    end

    if (s != 4 && s != 5) begin : g_round_1_addr
      if (SLOT_1[s] == 0) begin : g_addr_0
        assign bank_addr_0[BANK_1[s]] = head_addr[s];
      end else begin : g_addr_1
        assign bank_addr_1[BANK_1[s]] = head_addr[s];
      end
    end
  end

  // Output port registers. The hop from the bank read register to here is
  // the long one across the die and has the whole cycle.
  logic [7:0] out_valid;
  logic [7:0][31:0] out_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 8'd0;
    end else begin
      out_valid <= return_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (return_valid[s]) begin
        out_data[s] <= return_data[s];
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_port
    assign rd_a_valid[p] = out_valid[2 * p];
    assign rd_a_data[32 * p +: 32] = out_data[2 * p];
    assign rd_b_valid[p] = out_valid[2 * p + 1];
    assign rd_b_data[32 * p +: 32] = out_data[2 * p + 1];
  end

endmodule
