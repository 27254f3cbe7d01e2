// Correlator partition: one look pair over one patch, into its own surface.
// Two prefetching readers feed the look a broadcast and the look b window,
// LANES lag lanes accumulate one pass of lags over both lines, and the surface
// controller folds each pass into the surface memory. After the last patch of
// a frame the peak finder sends one word for each written row of the half.
module mda_corr #(
  parameter int LANES = mda_pkg::LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pt_start,
  input  logic [15:0] pt_cfg,
  output logic        pt_done,
  output logic        rd_a_req,
  output logic [7:0]  rd_a_addr,
  input  logic        rd_a_valid,
  input  logic [31:0] rd_a_data,
  output logic        rd_b_req,
  output logic [7:0]  rd_b_addr,
  input  logic        rd_b_valid,
  input  logic [31:0] rd_b_data,
  output logic        pk_valid,
  output logic [31:0] pk_data,
  input  logic        pk_ready,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int GROUPS = LANES / 4;

  // Port registers
  logic        pt_start_q;
  logic [10:0] pt_cfg_q;
  logic        pt_done_q;
  logic        rd_a_req_q;
  logic [7:0]  rd_a_addr_q;
  logic        rd_a_valid_q;
  logic [31:0] rd_a_data_q;
  logic        rd_b_req_q;
  logic [7:0]  rd_b_addr_q;
  logic        rd_b_valid_q;
  logic [31:0] rd_b_data_q;

  // Control
  logic              patch_start;
  logic              swap;
  logic              split;
  logic [2:0]        pair;
  logic [2:0]        row;
  logic [7:0]        half_mask;
  logic              clear_flags;
  logic              pass_start;
  logic signed [5:0] word_base;
  logic [6:0]        lag_base;
  logic              stream_done;
  logic              writeback_start;
  logic              writeback_busy;
  logic              set_flag;
  logic              scan_start;
  logic              scan_busy;
  logic              peak_busy;
  logic              lane_enable;
  logic              done;
  logic              go;

  // Streams
  logic        a_request;
  logic [7:0]  a_address;
  logic [31:0] a_head;
  logic        a_ready;
  logic        a_pop;
  logic        b_request;
  logic [7:0]  b_address;
  logic [31:0] b_head;
  logic        b_ready;
  logic        b_pop;
  logic [31:0] broadcast_word;
  logic        broadcast_ready;
  logic        broadcast_pop;
  logic [31:0] window_word;
  logic        window_ready;
  logic        window_pop;
  logic [GROUPS*8-1:0] a_bytes;
  logic [LANES*8-1:0]  b_bytes;

  // Lanes and surface
  logic              lane_clk;
  logic              lane_shift;
  logic [31:0]       shift_sum;
  logic [31:0]       lane_sum [LANES];
  logic [LANES-1:0]  lane_overflow;
  logic              ram_enable;
  logic              ram_write;
  logic              ram_read;
  logic [8:0]        ram_address;
  logic [31:0]       ram_write_data;
  logic [31:0]       ram_read_data;
  logic              scan_row_begin;
  logic [2:0]        scan_row;
  logic              scan_valid;
  logic [5:0]        scan_lag;
  logic [31:0]       scan_value;
  logic              peak_ready;

  // Inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pt_start_q <= 1'b0;
      pt_cfg_q <= '0;
      rd_a_valid_q <= 1'b0;
      rd_a_data_q <= '0;
      rd_b_valid_q <= 1'b0;
      rd_b_data_q <= '0;
    end else begin
      pt_start_q <= pt_start;
      pt_cfg_q <= pt_cfg[10:0];
      rd_a_valid_q <= rd_a_valid;
      rd_a_data_q <= rd_a_data;
      rd_b_valid_q <= rd_b_valid;
      rd_b_data_q <= rd_b_data;
    end
  end

  // Outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pt_done_q <= 1'b0;
      rd_a_req_q <= 1'b0;
      rd_a_addr_q <= '0;
      rd_b_req_q <= 1'b0;
      rd_b_addr_q <= '0;
    end else begin
      pt_done_q <= done;
      rd_a_req_q <= a_request;
      rd_b_req_q <= b_request;
      if (a_request) begin
        rd_a_addr_q <= a_address;
      end
      if (b_request) begin
        rd_b_addr_q <= b_address;
      end
    end
  end

  assign pt_done = pt_done_q;
  assign rd_a_req = rd_a_req_q;
  assign rd_a_addr = rd_a_addr_q;
  assign rd_b_req = rd_b_req_q;
  assign rd_b_addr = rd_b_addr_q;

  // Chains are stitched by the flow
  assign scan_out = 4'b0;

  corr_ctrl #(
    .LANES (LANES)
  ) u_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (pt_start_q),
    .settings        (pt_cfg_q),
    .patch_start     (patch_start),
    .swap            (swap),
    .split           (split),
    .pair            (pair),
    .row             (row),
    .half_mask       (half_mask),
    .clear_flags     (clear_flags),
    .pass_start      (pass_start),
    .word_base       (word_base),
    .lag_base        (lag_base),
    .stream_done     (stream_done),
    .writeback_start (writeback_start),
    .writeback_busy  (writeback_busy),
    .set_flag        (set_flag),
    .scan_start      (scan_start),
    .scan_busy       (scan_busy),
    .peak_busy       (peak_busy),
    .lane_enable     (lane_enable),
    .done            (done)
  );

  // Readers, the window reader chosen by the swap bit
  read_prefetch #(
    .LANES (LANES)
  ) u_read_a (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (patch_start),
    .window_role (swap),
    .request     (a_request),
    .address     (a_address),
    .in_valid    (rd_a_valid_q),
    .in_data     (rd_a_data_q),
    .pop         (a_pop),
    .head        (a_head),
    .ready       (a_ready)
  );

  read_prefetch #(
    .LANES (LANES)
  ) u_read_b (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (patch_start),
    .window_role (!swap),
    .request     (b_request),
    .address     (b_address),
    .in_valid    (rd_b_valid_q),
    .in_data     (rd_b_data_q),
    .pop         (b_pop),
    .head        (b_head),
    .ready       (b_ready)
  );

  assign broadcast_word = swap ? b_head : a_head;
  assign broadcast_ready = swap ? b_ready : a_ready;
  assign window_word = swap ? a_head : b_head;
  assign window_ready = swap ? a_ready : b_ready;
  assign a_pop = swap ? window_pop : broadcast_pop;
  assign b_pop = swap ? broadcast_pop : window_pop;

  lag_window #(
    .LANES (LANES)
  ) u_window (
    .clk        (clk),
    .rst_n      (rst_n),
    .pass_start (pass_start),
    .word_base  (word_base),
    .go         (go),
    .a_word     (broadcast_word),
    .a_ready    (broadcast_ready),
    .a_pop      (broadcast_pop),
    .b_word     (window_word),
    .b_ready    (window_ready),
    .b_pop      (window_pop),
    .a_bytes    (a_bytes),
    .b_bytes    (b_bytes),
    .done       (stream_done)
  );

  // Lane array on its own gated clock
  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_mode),
    .gclk        (lane_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [31:0] upper_sum;
    logic        upper_overflow;

    if (lane == LANES - 1) begin : g_top
      assign upper_sum = shift_sum;
      assign upper_overflow = 1'b0;
    end else begin : g_inner
      assign upper_sum = lane_sum[lane+1];
      assign upper_overflow = lane_overflow[lane+1];
    end

    lag_lane u_lane (
      .clk            (lane_clk),
      .rst_n          (rst_n),
      .a_byte         (a_bytes[8*(lane/4) +: 8]),
      .b_byte         (b_bytes[8*lane +: 8]),
      .shift          (lane_shift),
      .shift_sum      (upper_sum),
      .shift_overflow (upper_overflow),
      .sum            (lane_sum[lane]),
      .overflow       (lane_overflow[lane])
    );
  end

  // Surface
  surface_ctrl #(
    .LANES (LANES)
  ) u_surface_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear_flags     (clear_flags),
    .half_mask       (half_mask),
    .set_flag        (set_flag),
    .row             (row),
    .preload_start   (pass_start),
    .writeback_start (writeback_start),
    .lag_base        (lag_base),
    .go              (go),
    .writeback_busy  (writeback_busy),
    .scan_start      (scan_start),
    .peak_ready      (peak_ready),
    .scan_row_begin  (scan_row_begin),
    .scan_row        (scan_row),
    .scan_valid      (scan_valid),
    .scan_lag        (scan_lag),
    .scan_value      (scan_value),
    .scan_busy       (scan_busy),
    .lane_shift      (lane_shift),
    .shift_sum       (shift_sum),
    .lane_sum        (lane_sum[0]),
    .lane_overflow   (lane_overflow[0]),
    .ram_enable      (ram_enable),
    .ram_write       (ram_write),
    .ram_read        (ram_read),
    .ram_address     (ram_address),
    .ram_write_data  (ram_write_data),
    .ram_read_data   (ram_read_data)
  );

  surface_ram u_surface_ram (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (ram_enable),
    .write      (ram_write),
    .read       (ram_read),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // Peak search; bit 31 stays low until the invalid mark is added
  peak_finder u_peak (
    .clk         (clk),
    .rst_n       (rst_n),
    .pair        (pair),
    .split       (split),
    .row_begin   (scan_row_begin),
    .row         (scan_row),
    .value_valid (scan_valid),
    .lag         (scan_lag),
    .value       (scan_value),
    .mark        (1'b0),
    .ready       (peak_ready),
    .busy        (peak_busy),
    .pk_ready    (pk_ready),
    .pk_valid    (pk_valid),
    .pk_data     (pk_data)
  );

endmodule
