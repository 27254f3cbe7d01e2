// Register port front end on rp_clk. A request from the pins is passed to the core as a level
// with its address and data held beside it, and the core answers with a level of its own. The
// level drops when the core acknowledge is seen, and rp_ack then stays high until rp_req falls.
module rp_frontend (
  input  logic        rp_clk,
  input  logic        rp_rst_n,
  input  logic        rp_req,
  input  logic        rp_we,
  input  logic [15:0] rp_addr,
  input  logic [31:0] rp_wdata,
  output logic        rp_ack,
  output logic [31:0] rp_rdata,
  output logic        xreq_level,
  output logic        xreq_we,
  output logic [15:0] xreq_addr,
  output logic [31:0] xreq_wdata,
  input  logic        xack_level,
  input  logic [31:0] xack_rdata
);

  // pin registers
  logic        req_pin;
  logic        we_pin;
  logic [15:0] addr_pin;
  logic [31:0] wdata_pin;

  always_ff @(posedge rp_clk or negedge rp_rst_n) begin
    if (!rp_rst_n) begin
      req_pin <= 1'b0;
      we_pin <= 1'b0;
      addr_pin <= '0;
      wdata_pin <= '0;
    end else begin
      req_pin <= rp_req;
      we_pin <= rp_we;
      addr_pin <= rp_addr;
      wdata_pin <= rp_wdata;
    end
  end

  // core acknowledge
  logic ack_sync;

  sync_2ff #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk  (rp_clk),
    .rst_n(rp_rst_n),
    .d    (xack_level),
    .q    (ack_sync)
  );

  // A reset here can cut a level that the core has already seen, and the core may still execute
  // it a few clk cycles later, so we start nothing until the acknowledge has been low for three
  // rp_clk cycles.
  logic [1:0] quiet_count;
  logic       quiet;

  assign quiet = quiet_count == 2'd3;

  always_ff @(posedge rp_clk or negedge rp_rst_n) begin
    if (!rp_rst_n) begin
      quiet_count <= '0;
    end else if (ack_sync) begin
      quiet_count <= '0;
    end else if (!quiet) begin
      quiet_count <= quiet_count + 2'd1;
    end
  end

  // request start
  logic start;
  logic done;

  assign start = req_pin && !xreq_level && !rp_ack && quiet;
  assign done = xreq_level && ack_sync;

  // These registers have no reset, so that a level cut short by rp_rst_n still finds its address
  // and data unchanged when the core executes it.
  always_ff @(posedge rp_clk) begin
    if (start) begin
      xreq_we <= we_pin;
      xreq_addr <= addr_pin;
      xreq_wdata <= wdata_pin;
    end
  end

  // level and acknowledge
  always_ff @(posedge rp_clk or negedge rp_rst_n) begin
    if (!rp_rst_n) begin
      xreq_level <= 1'b0;
      rp_ack <= 1'b0;
      rp_rdata <= '0;
    end else begin
      if (start) begin
        xreq_level <= 1'b1;
      end else if (done) begin
        xreq_level <= 1'b0;
      end

      if (done) begin
        rp_ack <= 1'b1;
      end else if (!req_pin) begin
        rp_ack <= 1'b0;
      end

      if (done) begin
        rp_rdata <= xack_rdata;
      end
    end
  end

endmodule
