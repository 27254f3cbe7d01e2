// Port B arbiter of one look bank: round robin between its two readers.
module bank_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] req,
  input  logic [7:0] addr_0,
  input  logic [7:0] addr_1,
  input  logic       read_half,
  output logic [1:0] grant,
  output logic       rd_en,
  output logic [8:0] rd_addr,
  output logic [1:0] owner
);

  logic       last_grant;
  logic [1:0] owner_0;
  logic [1:0] owner_1;

  assign grant[0] = req[0] && (!req[1] || last_grant);
  assign grant[1] = req[1] && (!req[0] || !last_grant);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= 1'b0;
      rd_en <= 1'b0;
      owner_0 <= 2'd0;
      owner_1 <= 2'd0;
      owner <= 2'd0;
    end else begin
      if (req != 2'd0) begin
        last_grant <= grant[1];
      end
      rd_en <= (req != 2'd0);
      owner_0 <= grant;
      owner_1 <= owner_0;
      owner <= owner_1;
    end
  end

  always_ff @(posedge clk) begin
    if (req != 2'd0) begin
      rd_addr <= {read_half, grant[1] ? addr_1 : addr_0};
    end
  end

endmodule
