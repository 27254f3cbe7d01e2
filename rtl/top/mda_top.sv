// Teesta-MDA top level.
module mda_top (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] lk_data,
  input  logic [7:0]  lk_side,
  input  logic        lk_valid,
  output logic        lk_ready,

  output logic [31:0] res_data,
  output logic        res_valid,
  input  logic        res_ready,

  input  logic        rp_clk,
  input  logic        rp_rst_n,
  input  logic        rp_req,
  input  logic        rp_we,
  input  logic [15:0] rp_addr,
  input  logic [31:0] rp_wdata,
  output logic        rp_ack,
  output logic [31:0] rp_rdata,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [24:0] scan_in,
  output logic [24:0] scan_out
);

  // resets
  logic core_rst_n;
  logic port_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_port_reset (
    .clk       (rp_clk),
    .rst_n_in  (rp_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (port_rst_n)
  );

  // register port
  logic        xreq_level;
  logic        xreq_we;
  logic [15:0] xreq_addr;
  logic [31:0] xreq_wdata;
  logic        xack_level;
  logic [31:0] xack_rdata;

  rp_frontend u_rp_frontend (
    .rp_clk     (rp_clk),
    .rp_rst_n   (port_rst_n),
    .rp_req     (rp_req),
    .rp_we      (rp_we),
    .rp_addr    (rp_addr),
    .rp_wdata   (rp_wdata),
    .rp_ack     (rp_ack),
    .rp_rdata   (rp_rdata),
    .xreq_level (xreq_level),
    .xreq_we    (xreq_we),
    .xreq_addr  (xreq_addr),
    .xreq_wdata (xreq_wdata),
    .xack_level (xack_level),
    .xack_rdata (xack_rdata)
  );

  logic         next_armed;
  logic [31:0]  next_cfg;
  logic         set_take;
  logic         ev_drop;
  logic         ev_discard;
  logic         ev_abandon;
  logic [31:0]  corr_max;
  logic [31:0]  frames;
  logic         fit_start;
  logic [383:0] pinv_active;
  logic [1:0]   pinv_id;

  reg_file u_reg_file (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .xreq_level  (xreq_level),
    .xreq_we     (xreq_we),
    .xreq_addr   (xreq_addr),
    .xreq_wdata  (xreq_wdata),
    .xack_level  (xack_level),
    .xack_rdata  (xack_rdata),
    .next_armed  (next_armed),
    .next_cfg    (next_cfg),
    .set_take    (set_take),
    .ev_drop     (ev_drop),
    .ev_discard  (ev_discard),
    .ev_abandon  (ev_abandon),
    .corr_max    (corr_max),
    .frames      (frames),
    .fit_start   (fit_start),
    .pinv_active (pinv_active),
    .pinv_id     (pinv_id)
  );

  // ingest
  logic        fill_half;
  logic        fill_free;
  logic        patch_full;
  logic        tag_load;
  logic        tag_half;
  logic [8:0]  tag_value;
  logic        smp_valid;
  logic [15:0] smp_i;
  logic [15:0] smp_q;
  logic [2:0]  smp_look;
  logic        smp_line;
  logic [8:0]  smp_bin;
  logic        smp_half;
  logic        smp_set_shift;
  logic [4:0]  smp_shift;
  logic        smp_end;

  ingest u_ingest (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .lk_data       (lk_data),
    .lk_side       (lk_side),
    .lk_valid      (lk_valid),
    .lk_ready      (lk_ready),
    .next_armed    (next_armed),
    .next_cfg      (next_cfg),
    .set_take      (set_take),
    .ev_drop       (ev_drop),
    .ev_discard    (ev_discard),
    .ev_abandon    (ev_abandon),
    .fill_half     (fill_half),
    .fill_free     (fill_free),
    .patch_full    (patch_full),
    .tag_load      (tag_load),
    .tag_half      (tag_half),
    .tag_value     (tag_value),
    .smp_valid     (smp_valid),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .smp_look      (smp_look),
    .smp_line      (smp_line),
    .smp_bin       (smp_bin),
    .smp_half      (smp_half),
    .smp_set_shift (smp_set_shift),
    .smp_shift     (smp_shift),
    .smp_end       (smp_end)
  );

  // detection
  logic       det_valid;
  logic [7:0] det_byte;
  logic [2:0] det_look;
  logic       det_line;
  logic [8:0] det_bin;
  logic       det_half;
  logic       det_end;

  detector u_detector (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .smp_valid     (smp_valid),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .smp_look      (smp_look),
    .smp_line      (smp_line),
    .smp_bin       (smp_bin),
    .smp_half      (smp_half),
    .smp_set_shift (smp_set_shift),
    .smp_shift     (smp_shift),
    .smp_end       (smp_end),
    .det_valid     (det_valid),
    .det_byte      (det_byte),
    .det_look      (det_look),
    .det_line      (det_line),
    .det_bin       (det_bin),
    .det_half      (det_half),
    .det_end       (det_end)
  );

  // bank writes
  logic        read_half;
  logic [8:0]  read_tag;
  logic [7:0]  wr_en;
  logic [8:0]  wr_addr;
  logic [31:0] wr_data;
  logic        write_done;

  bank_writer u_bank_writer (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .det_valid  (det_valid),
    .det_byte   (det_byte),
    .det_look   (det_look),
    .det_line   (det_line),
    .det_bin    (det_bin),
    .det_half   (det_half),
    .det_end    (det_end),
    .tag_load   (tag_load),
    .tag_half   (tag_half),
    .tag_value  (tag_value),
    .read_half  (read_half),
    .read_tag   (read_tag),
    .wr_en      (wr_en),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .write_done (write_done)
  );

  // scheduling
  logic [3:0]  pt_start;
  logic [63:0] pt_cfg;
  logic [3:0]  pt_done;
  logic [3:0]  part_round;
  logic        frame_end;
  logic [3:0]  frame_looks;

  pair_scheduler u_pair_scheduler (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .patch_full  (patch_full),
    .write_done  (write_done),
    .fill_half   (fill_half),
    .fill_free   (fill_free),
    .read_half   (read_half),
    .read_tag    (read_tag),
    .pt_start    (pt_start),
    .pt_cfg      (pt_cfg),
    .pt_done     (pt_done),
    .part_round  (part_round),
    .frame_end   (frame_end),
    .frame_looks (frame_looks),
    .corr_max    (corr_max)
  );

  // banks and their read ports
  logic [7:0][1:0]  bank_req;
  logic [7:0][7:0]  bank_addr_0;
  logic [7:0][7:0]  bank_addr_1;
  logic [7:0][1:0]  bank_grant;
  logic [7:0][1:0]  bank_owner;
  logic [7:0][31:0] bank_data;
  logic [7:0]       bank_rd_en;
  logic [7:0][8:0]  bank_rd_addr;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    bank_arbiter u_arbiter (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .req       (bank_req[b]),
      .addr_0    (bank_addr_0[b]),
      .addr_1    (bank_addr_1[b]),
      .read_half (read_half),
      .grant     (bank_grant[b]),
      .rd_en     (bank_rd_en[b]),
      .rd_addr   (bank_rd_addr[b]),
      .owner     (bank_owner[b])
    );
  end

  look_bank u_bank0 (
    .clk     (clk),
    .wr_en   (wr_en[0]),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (bank_rd_en[0]),
    .rd_addr (bank_rd_addr[0]),
    .rd_data (bank_data[0])
  );

  look_bank u_bank1 (
    .clk     (clk),
    .wr_en   (wr_en[1]),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (bank_rd_en[1]),
    .rd_addr (bank_rd_addr[1]),
    .rd_data (bank_data[1])
  );

  look_bank u_bank2 (
    .clk     (clk),
    .wr_en   (wr_en[2]),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (bank_rd_en[2]),
    .rd_addr (bank_rd_addr[2]),
    .rd_data (bank_data[2])
  );

  look_bank u_bank3 (
    .clk     (clk),
    .wr_en   (wr_en[3]),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (bank_rd_en[3]),
    .rd_addr (bank_rd_addr[3]),
    .rd_data (bank_data[3])
  );

  look_bank u_bank4 (
    .clk     (clk),
    .wr_en   (wr_en[4]),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (bank_rd_en[4]),
    .rd_addr (bank_rd_addr[4]),
    .rd_data (bank_data[4])
  );

  look_bank u_bank5 (
    .clk     (clk),
    .wr_en   (wr_en[5]),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (bank_rd_en[5]),
    .rd_addr (bank_rd_addr[5]),
    .rd_data (bank_data[5])
  );

  look_bank u_bank6 (
    .clk     (clk),
    .wr_en   (wr_en[6]),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (bank_rd_en[6]),
    .rd_addr (bank_rd_addr[6]),
    .rd_data (bank_data[6])
  );

  look_bank u_bank7 (
    .clk     (clk),
    .wr_en   (wr_en[7]),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (bank_rd_en[7]),
    .rd_addr (bank_rd_addr[7]),
    .rd_data (bank_data[7])
  );

  logic [3:0]   rd_a_req;
  logic [31:0]  rd_a_addr;
  logic [3:0]   rd_a_valid;
  logic [127:0] rd_a_data;
  logic [3:0]   rd_b_req;
  logic [31:0]  rd_b_addr;
  logic [3:0]   rd_b_valid;
  logic [127:0] rd_b_data;

  read_router u_read_router (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .rd_a_req    (rd_a_req),
    .rd_a_addr   (rd_a_addr),
    .rd_a_valid  (rd_a_valid),
    .rd_a_data   (rd_a_data),
    .rd_b_req    (rd_b_req),
    .rd_b_addr   (rd_b_addr),
    .rd_b_valid  (rd_b_valid),
    .rd_b_data   (rd_b_data),
    .part_round  (part_round),
    .bank_req    (bank_req),
    .bank_addr_0 (bank_addr_0),
    .bank_addr_1 (bank_addr_1),
    .bank_grant  (bank_grant),
    .bank_owner  (bank_owner),
    .bank_data   (bank_data)
  );

  // correlator partitions
  logic [3:0]   pk_valid;
  logic [127:0] pk_data;
  logic [3:0]   pk_ready;

  mda_corr u_corr0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .pt_start   (pt_start[0]),
    .pt_cfg     (pt_cfg[15:0]),
    .pt_done    (pt_done[0]),
    .rd_a_req   (rd_a_req[0]),
    .rd_a_addr  (rd_a_addr[7:0]),
    .rd_a_valid (rd_a_valid[0]),
    .rd_a_data  (rd_a_data[31:0]),
    .rd_b_req   (rd_b_req[0]),
    .rd_b_addr  (rd_b_addr[7:0]),
    .rd_b_valid (rd_b_valid[0]),
    .rd_b_data  (rd_b_data[31:0]),
    .pk_valid   (pk_valid[0]),
    .pk_data    (pk_data[31:0]),
    .pk_ready   (pk_ready[0]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[12:9]),
    .scan_out   (scan_out[12:9])
  );

  mda_corr u_corr1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .pt_start   (pt_start[1]),
    .pt_cfg     (pt_cfg[31:16]),
    .pt_done    (pt_done[1]),
    .rd_a_req   (rd_a_req[1]),
    .rd_a_addr  (rd_a_addr[15:8]),
    .rd_a_valid (rd_a_valid[1]),
    .rd_a_data  (rd_a_data[63:32]),
    .rd_b_req   (rd_b_req[1]),
    .rd_b_addr  (rd_b_addr[15:8]),
    .rd_b_valid (rd_b_valid[1]),
    .rd_b_data  (rd_b_data[63:32]),
    .pk_valid   (pk_valid[1]),
    .pk_data    (pk_data[63:32]),
    .pk_ready   (pk_ready[1]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[16:13]),
    .scan_out   (scan_out[16:13])
  );

  mda_corr u_corr2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .pt_start   (pt_start[2]),
    .pt_cfg     (pt_cfg[47:32]),
    .pt_done    (pt_done[2]),
    .rd_a_req   (rd_a_req[2]),
    .rd_a_addr  (rd_a_addr[23:16]),
    .rd_a_valid (rd_a_valid[2]),
    .rd_a_data  (rd_a_data[95:64]),
    .rd_b_req   (rd_b_req[2]),
    .rd_b_addr  (rd_b_addr[23:16]),
    .rd_b_valid (rd_b_valid[2]),
    .rd_b_data  (rd_b_data[95:64]),
    .pk_valid   (pk_valid[2]),
    .pk_data    (pk_data[95:64]),
    .pk_ready   (pk_ready[2]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[20:17]),
    .scan_out   (scan_out[20:17])
  );

  mda_corr u_corr3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .pt_start   (pt_start[3]),
    .pt_cfg     (pt_cfg[63:48]),
    .pt_done    (pt_done[3]),
    .rd_a_req   (rd_a_req[3]),
    .rd_a_addr  (rd_a_addr[31:24]),
    .rd_a_valid (rd_a_valid[3]),
    .rd_a_data  (rd_a_data[127:96]),
    .rd_b_req   (rd_b_req[3]),
    .rd_b_addr  (rd_b_addr[31:24]),
    .rd_b_valid (rd_b_valid[3]),
    .rd_b_data  (rd_b_data[127:96]),
    .pk_valid   (pk_valid[3]),
    .pk_data    (pk_data[127:96]),
    .pk_ready   (pk_ready[3]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[24:21]),
    .scan_out   (scan_out[24:21])
  );

  // fit and results
  shift_fit u_shift_fit (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .pk_valid    (pk_valid),
    .pk_data     (pk_data),
    .pk_ready    (pk_ready),
    .frame_end   (frame_end),
    .frame_looks (frame_looks),
    .fit_start   (fit_start),
    .pinv_active (pinv_active),
    .pinv_id     (pinv_id),
    .frames      (frames),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready)
  );

  // The flow stitches the top's own chains.
  assign scan_out[8:0] = 9'd0;

endmodule
