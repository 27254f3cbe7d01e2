// Scan shift through every chain of a level's netlist
`timescale 1ns / 10ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 25;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_LENGTH = 600;
  localparam int WATCHES = 8;
  localparam real PERIOD = 40.0;

  logic              clk = 1'b0;
  logic              rp_clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              rp_rst_n = 1'b1;
  logic              scan_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Level under test, functional inputs held low
`ifdef SCAN_TOP
  mda_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .lk_data   (32'd0),
    .lk_side   (8'd0),
    .lk_valid  (1'b0),
    .lk_ready  (),
    .res_data  (),
    .res_valid (),
    .res_ready (1'b0),
    .rp_clk    (rp_clk),
    .rp_rst_n  (rp_rst_n),
    .rp_req    (1'b0),
    .rp_we     (1'b0),
    .rp_addr   (16'd0),
    .rp_wdata  (32'd0),
    .rp_ack    (),
    .rp_rdata  (),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  mda_corr dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pt_start   (1'b0),
    .pt_cfg     (16'd0),
    .pt_done    (),
    .rd_a_req   (),
    .rd_a_addr  (),
    .rd_a_valid (1'b0),
    .rd_a_data  (32'd0),
    .rd_b_req   (),
    .rd_b_addr  (),
    .rd_b_valid (1'b0),
    .rd_b_data  (32'd0),
    .pk_valid   (),
    .pk_data    (),
    .pk_ready   (1'b0),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // Both clocks in phase, as the tester gives them
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) rp_clk = ~rp_clk;

  // Chains as traced from the netlist
  logic [11:0]           length [CHAINS];
  logic [MAX_LENGTH-1:0] clear_mask [CHAINS];
  logic [19:0]           watch [WATCHES];
  string                 chain_dir;
  string                 mode;
  int                    seed;

  // Reference chains, bit 0 next to scan_in
  logic [MAX_LENGTH-1:0] model [CHAINS];
  logic [31:0]           lfsr [CHAINS];
  int                    first_known [CHAINS];
  int                    compared [CHAINS];
  int                    mismatches [CHAINS];
  int                    cleared_ones;
  int                    watch_low [WATCHES];
  int                    cycle = 0;
  int                    longest = 0;
  int                    errors = 0;

  function automatic logic next_bit(int chain);
    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
    return lfsr[chain][0];
  endfunction

  task automatic apply_reset();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < length[chain]; position++) begin
        if (clear_mask[chain][position] && model[chain][position] === 1'b1) begin
          cleared_ones++;
        end
      end
      model[chain] = model[chain] & ~clear_mask[chain];
    end
  endtask

  // Shift the reference on every rising edge
  always @(posedge clk) begin
    cycle++;
    for (int chain = 0; chain < CHAINS; chain++) begin
      model[chain] = {model[chain][MAX_LENGTH-2:0], scan_in[chain]};
    end
    if (!rst_n) begin
      apply_reset();
    end
  end

  always @(negedge rst_n) begin
    apply_reset();
  end

  // Compare in mid-cycle, then drive the next bit
  always @(negedge clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic expected;
      expected = model[chain][length[chain]-1];
      if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
        first_known[chain] = cycle;
      end
      if (!$isunknown(expected)) begin
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 3) begin
            $display("ERROR chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
      end
    end
    for (int index = 0; index < WATCHES; index++) begin
      if (watch[index] != '1 && rst_n && model[watch[index][19:12]][watch[index][11:0]] === 1'b0) begin
        watch_low[index]++;
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = next_bit(chain);
    end
  end

  initial begin
    if (!$value$plusargs("chains=%s", chain_dir)) begin
      $fatal(1, "no +chains=DIR");
    end
    if (!$value$plusargs("mode=%s", mode)) begin
      mode = "shift";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int index = 0; index < WATCHES; index++) begin
      watch[index] = '1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = '0;
    end
    $readmemh({chain_dir, "/chain_length.mem"}, length);
    $readmemb({chain_dir, "/chain_clear.mem"}, clear_mask);
    $readmemh({chain_dir, "/chain_watch.mem"}, watch);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0 || length[chain] > MAX_LENGTH || $isunknown(length[chain])) begin
        $fatal(1, "chain %0d has no usable length", chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      model[chain] = 'x;
      lfsr[chain] = 32'h1357_9bdf ^ (seed * 32'h9e37_79b9) ^ (chain * 32'h0101_0101);
      first_known[chain] = -1;
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    for (int index = 0; index < WATCHES; index++) begin
      watch_low[index] = 0;
    end
    cleared_ones = 0;
    $display("scan shift: %0d chains, longest %0d, mode %s, seed %0d", CHAINS, longest, mode, seed);

    // Fill every chain, then shift on for twice the longest
    repeat (longest + 7) @(negedge clk);
    if (mode == "reset") begin
      #5 rst_n = 1'b0;
      repeat (2) @(negedge clk);
      #5 rst_n = 1'b1;
      $display("rst_n pulsed low for two cycles at cycle %0d, %0d ones cleared in the reference", cycle, cleared_ones);
    end
    repeat (2 * longest) @(negedge clk);
    #1;

    // Results
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, first known output after %0d shifts, %0d bits compared, %0d wrong", chain,
               length[chain], first_known[chain], compared[chain], mismatches[chain]);
      if (first_known[chain] != length[chain]) begin
        $display("ERROR chain %0d: output known after %0d shifts, not %0d", chain, first_known[chain], length[chain]);
      end
      if (first_known[chain] != length[chain] || compared[chain] < longest || mismatches[chain] != 0) begin
        errors++;
      end
    end
    for (int index = 0; index < WATCHES; index++) begin
      // Each reset synchronizer's last flop must have shifted a 0, or the bypass went untested
      if (watch[index] != '1) begin
        $display("chain %0d position %0d held 0 with the resets high in %0d of %0d cycles", watch[index][19:12],
                 watch[index][11:0], watch_low[index], cycle);
        if (watch_low[index] == 0) begin
          errors++;
        end
      end
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d chains wrong", errors);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
