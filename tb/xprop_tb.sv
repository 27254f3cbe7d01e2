// Outputs of a level's netlist after reset, run from an unknown start
`timescale 1ns / 10ps

module xprop_tb;

  localparam real CLK_PERIOD = 8.503;
  localparam real RP_PERIOD = 20.0;
  localparam int START_CYCLES = 3;
  localparam int RESET_CYCLES = 10;
  localparam int SETTLE_CYCLES = 5;
  localparam int CHECK_CYCLES = 400;
  localparam int PAIR_CYCLES = 8000;

  logic clk = 1'b0;
  logic rp_clk = 1'b0;
  logic rst_n = 1'b1;
  logic rp_rst_n = 1'b1;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RP_PERIOD / 2) rp_clk = ~rp_clk;

  // Control outputs must be known, data outputs only while their valid is high
`ifdef XPROP_TOP
  localparam int CONTROLS = 3;
  localparam int DATA = 3;
  localparam string CONTROL_NAMES [CONTROLS] = '{"lk_ready", "res_valid", "rp_ack"};
  localparam string DATA_NAMES [DATA] = '{"res_data", "rp_rdata", "scan_out"};

  logic [31:0] lk_data = 32'h0;
  logic [7:0]  lk_side = 8'h0;
  logic        lk_valid = 1'b0;
  logic        rp_req = 1'b0;
  logic        rp_we = 1'b0;
  logic [15:0] rp_addr = 16'h0;
  logic [31:0] rp_wdata = 32'h0;
  wire         lk_ready;
  wire  [31:0] res_data;
  wire         res_valid;
  wire         rp_ack;
  wire  [31:0] rp_rdata;
  wire  [24:0] scan_out;

  mda_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .lk_data   (lk_data),
    .lk_side   (lk_side),
    .lk_valid  (lk_valid),
    .lk_ready  (lk_ready),
    .res_data  (res_data),
    .res_valid (res_valid),
    .res_ready (1'b1),
    .rp_clk    (rp_clk),
    .rp_rst_n  (rp_rst_n),
    .rp_req    (rp_req),
    .rp_we     (rp_we),
    .rp_addr   (rp_addr),
    .rp_wdata  (rp_wdata),
    .rp_ack    (rp_ack),
    .rp_rdata  (rp_rdata),
    .scan_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (25'd0),
    .scan_out  (scan_out)
  );

  wire [CONTROLS-1:0] controls = {rp_ack, res_valid, lk_ready};
  wire [31:0] data_value [DATA];
  assign data_value[0] = res_data;
  assign data_value[1] = rp_rdata;
  assign data_value[2] = 32'(scan_out);
  wire [DATA-1:0] data_valid = {1'b0, rp_ack, res_valid};
`else
  localparam int CONTROLS = 4;
  localparam int DATA = 4;
  localparam string CONTROL_NAMES [CONTROLS] = '{"pt_done", "pk_valid", "rd_a_req", "rd_b_req"};
  localparam string DATA_NAMES [DATA] = '{"pk_data", "rd_a_addr", "rd_b_addr", "scan_out"};

  logic        pt_start = 1'b0;
  logic [15:0] pt_cfg = 16'h0;
  logic [31:0] rd_a_data = 32'h0;
  logic [31:0] rd_b_data = 32'h0;
  logic [5:0]  rd_a_pipe = '0;
  logic [5:0]  rd_b_pipe = '0;
  wire         pt_done;
  wire         rd_a_req;
  wire  [7:0]  rd_a_addr;
  wire         rd_b_req;
  wire  [7:0]  rd_b_addr;
  wire         pk_valid;
  wire  [31:0] pk_data;
  wire  [3:0]  scan_out;

  mda_corr dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pt_start   (pt_start),
    .pt_cfg     (pt_cfg),
    .pt_done    (pt_done),
    .rd_a_req   (rd_a_req),
    .rd_a_addr  (rd_a_addr),
    .rd_a_valid (rd_a_pipe[5]),
    .rd_a_data  (rd_a_data),
    .rd_b_req   (rd_b_req),
    .rd_b_addr  (rd_b_addr),
    .rd_b_valid (rd_b_pipe[5]),
    .rd_b_data  (rd_b_data),
    .pk_valid   (pk_valid),
    .pk_data    (pk_data),
    .pk_ready   (1'b1),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out)
  );

  wire [CONTROLS-1:0] controls = {rd_b_req, rd_a_req, pk_valid, pt_done};
  wire [31:0] data_value [DATA];
  assign data_value[0] = pk_data;
  assign data_value[1] = 32'(rd_a_addr);
  assign data_value[2] = 32'(rd_b_addr);
  assign data_value[3] = 32'(scan_out);
  wire [DATA-1:0] data_valid = {1'b0, rd_b_req, rd_a_req, pk_valid};

  // Read words return six cycles after their requests, with random data,
  // driven in mid-cycle
  always @(negedge clk) begin
    rd_a_pipe <= {rd_a_pipe[4:0], rd_a_req === 1'b1};
    rd_b_pipe <= {rd_b_pipe[4:0], rd_b_req === 1'b1};
    rd_a_data <= $urandom;
    rd_b_data <= $urandom;
  end
`endif

  int peak_words = 0;
  int control_unknown [CONTROLS];
  int control_known_at [CONTROLS];
  int data_unknown [DATA];
  int data_unknown_valid [DATA];
  logic [31:0] data_unknown_bits [DATA];
  int cycle = 0;
  int errors = 0;
  bit checking = 1'b0;

  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      control_unknown[index] = 0;
      control_known_at[index] = -1;
    end
    for (int index = 0; index < DATA; index++) begin
      data_unknown[index] = 0;
      data_unknown_valid[index] = 0;
      data_unknown_bits[index] = '0;
    end
  end

  // Outputs sampled in mid-cycle
  always @(negedge clk) begin
    cycle++;
`ifndef XPROP_TOP
    if (pk_valid === 1'b1) begin
      peak_words++;
      $display("peak word %h at cycle %0d", pk_data, cycle);
    end
`endif
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(controls[index])) begin
        control_known_at[index] = -1;
        if (checking) begin
          control_unknown[index]++;
          if (control_unknown[index] <= 3) begin
            $display("ERROR cycle %0d: %s is %b", cycle, CONTROL_NAMES[index], controls[index]);
          end
        end
      end else if (control_known_at[index] < 0) begin
        control_known_at[index] = cycle;
      end
    end
    if (checking) begin
      for (int index = 0; index < DATA; index++) begin
        if ($isunknown(data_value[index])) begin
          for (int bit_index = 0; bit_index < 32; bit_index++) begin
            if ($isunknown(data_value[index][bit_index])) begin
              data_unknown_bits[index][bit_index] = 1'b1;
            end
          end
          data_unknown[index]++;
          if (data_valid[index] !== 1'b0) begin
            data_unknown_valid[index]++;
            if (data_unknown_valid[index] <= 3) begin
              $display("ERROR cycle %0d: %s unknown while its valid is %b", cycle, DATA_NAMES[index],
                       data_valid[index]);
            end
          end
        end
      end
    end
  end

  int release_cycle;
  int check_start;

  initial begin
    // Clocks first, so that the start state is seen unknown, then both resets,
    // released apart and off the clock edges
    repeat (START_CYCLES) @(negedge clk);
    $display("xprop: controls before reset %b", controls);
    if (!$isunknown(controls)) begin
      $display("ERROR every control output is known before reset, so the start was not unknown");
      errors++;
    end
    #2.1 rst_n = 1'b0;
    rp_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    #1.3 rst_n = 1'b1;
    release_cycle = cycle;
    repeat (2) @(negedge rp_clk);
    #3.1 rp_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);
    checking = 1'b1;
    check_start = cycle;
    $display("xprop: resets released at cycle %0d, checking from cycle %0d", release_cycle, cycle);

`ifdef XPROP_TOP
    // One read of ID once the core has left reset
    @(negedge rp_clk);
    rp_addr = 16'h0000;
    rp_req = 1'b1;
    wait (rp_ack === 1'b1);
    $display("ID read: rp_rdata %h at cycle %0d", rp_rdata, cycle);
    @(negedge rp_clk);
    rp_req = 1'b0;
    wait (rp_ack === 1'b0);
`else
    // One pair on one patch, first and last of its frame, so that the peak
    // scan runs and a peak word leaves
    @(negedge clk);
    pt_cfg = 16'h0018;
    pt_start = 1'b1;
    @(negedge clk);
    pt_start = 1'b0;
    fork
      wait (pt_done === 1'b1);
      repeat (PAIR_CYCLES) @(negedge clk);
    join_any
    disable fork;
    if (pt_done !== 1'b1) begin
      $display("ERROR no pt_done within %0d cycles, %0d peak words", PAIR_CYCLES, peak_words);
      errors++;
    end else begin
      $display("pair done at cycle %0d, %0d peak words", cycle, peak_words);
    end
    if (peak_words != 1) begin
      $display("ERROR %0d peak words for one written row", peak_words);
      errors++;
    end
`endif

    repeat (CHECK_CYCLES) @(negedge clk);
    #1;

    // Results
    $display("xprop: %0d cycles checked", cycle - check_start);
    for (int index = 0; index < CONTROLS; index++) begin
      $display("control %s known from cycle %0d, unknown in %0d checked cycles", CONTROL_NAMES[index],
               control_known_at[index], control_unknown[index]);
      if (control_unknown[index] != 0 || control_known_at[index] < 0) begin
        errors++;
      end
    end
    for (int index = 0; index < DATA; index++) begin
      $display("data %s unknown in %0d checked cycles, %0d of them with its valid high, unknown bits %h",
               DATA_NAMES[index], data_unknown[index], data_unknown_valid[index], data_unknown_bits[index]);
      if (data_unknown_valid[index] != 0) begin
        errors++;
      end
    end
    if (errors == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL: %0d errors", errors);
      $error("xprop failed");
    end
    $finish;
  end

  // A read that never ends is a failure too
  initial begin
    #((START_CYCLES + RESET_CYCLES + SETTLE_CYCLES + PAIR_CYCLES + CHECK_CYCLES) * CLK_PERIOD + 2000.0);
    $display("XPROP FAIL: time-out");
    $error("xprop time-out");
    $finish;
  end

endmodule
