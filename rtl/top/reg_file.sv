// Core-side register file. A request arrives from the register port front end as a level,
// which we synchronize and execute once on its rising edge, and the acknowledge is held until
// the level falls. The file holds the two settings sets that the ingest takes in turn, the
// status flags and drop counters, and the loaded and active pseudo-inverse used by the fit.
module reg_file (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         xreq_level,
  input  logic         xreq_we,
  input  logic [15:0]  xreq_addr,
  input  logic [31:0]  xreq_wdata,
  output logic         xack_level,
  output logic [31:0]  xack_rdata,
  output logic         next_armed,
  output logic [31:0]  next_cfg,
  input  logic         set_take,
  input  logic         ev_drop,
  input  logic         ev_discard,
  input  logic         ev_abandon,
  input  logic [31:0]  corr_max,
  input  logic [31:0]  frames,
  input  logic         fit_start,
  output logic [383:0] pinv_active,
  output logic [1:0]   pinv_id
);

  localparam logic [15:0] AddrId       = 16'h0000;
  localparam logic [15:0] AddrStatus   = 16'h0004;
  localparam logic [15:0] AddrDrops    = 16'h0008;
  localparam logic [15:0] AddrArm      = 16'h000C;
  localparam logic [15:0] AddrSetA     = 16'h0010;
  localparam logic [15:0] AddrSetB     = 16'h0014;
  localparam logic [15:0] AddrFrames   = 16'h0018;
  localparam logic [15:0] AddrCorrMax  = 16'h001C;
  localparam logic [15:0] AddrPinvCtrl = 16'h0020;

  localparam int PinvWords = 24;

  // request synchronizer
  logic level_sync;

  sync_2ff #(
    .WIDTH(1)
  ) u_level_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (xreq_level),
    .q    (level_sync)
  );

  // After a core reset we hold off new requests for eight cycles. An access acknowledged just
  // before the reset may still be repeated after it, and the front end must have sampled
  // xack_rdata before the repeat reloads it.
  logic [3:0] settle_count;
  logic       settled;

  assign settled = settle_count[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 4'd1;
    end
  end

  // request capture
  logic        level_taken;
  logic        request;
  logic        exec;
  logic        cmd_we;
  logic [15:0] cmd_addr;
  logic [20:0] cmd_wdata;

  assign request = level_sync && !level_taken && settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_taken <= 1'b0;
      exec <= 1'b0;
      cmd_we <= 1'b0;
      cmd_addr <= '0;
      cmd_wdata <= '0;
    end else begin
      level_taken <= level_sync && (level_taken || request);
      exec <= request;
      if (request) begin
        cmd_we <= xreq_we;
        cmd_addr <= xreq_addr;
        cmd_wdata <= xreq_wdata[20:0];
      end
    end
  end

  // address decode
  logic       hit_id;
  logic       hit_status;
  logic       hit_drops;
  logic       hit_arm;
  logic       hit_set_a;
  logic       hit_set_b;
  logic       hit_frames;
  logic       hit_corr_max;
  logic       hit_pinv_ctrl;
  logic       hit_pinv;
  logic [4:0] pinv_index;
  logic       mapped;

  assign hit_id = cmd_addr == AddrId;
  assign hit_status = cmd_addr == AddrStatus;
  assign hit_drops = cmd_addr == AddrDrops;
  assign hit_arm = cmd_addr == AddrArm;
  assign hit_set_a = cmd_addr == AddrSetA;
  assign hit_set_b = cmd_addr == AddrSetB;
  assign hit_frames = cmd_addr == AddrFrames;
  assign hit_corr_max = cmd_addr == AddrCorrMax;
  assign hit_pinv_ctrl = cmd_addr == AddrPinvCtrl;
  assign pinv_index = cmd_addr[6:2];
  assign hit_pinv = cmd_addr[15:7] == 9'h002 && pinv_index < 5'(PinvWords) && cmd_addr[1:0] == 2'b00;

  assign mapped = hit_id || hit_status || hit_drops || hit_arm || hit_set_a || hit_set_b
               || hit_frames || hit_corr_max || hit_pinv_ctrl || hit_pinv;

  logic write;

  assign write = exec && cmd_we;

  // settings set checks
  logic [3:0]  new_looks;
  logic [2:0]  new_block;
  logic        new_first;
  logic [4:0]  new_shift;
  logic [13:0] new_fields;
  logic        first_known;
  logic [3:0]  first_looks;
  logic        bad_setting;
  logic        block_range;
  logic        looks_change;
  logic        setting_ok;

  assign new_looks = cmd_wdata[3:0];
  assign new_block = cmd_wdata[6:4];
  assign new_first = cmd_wdata[8];
  assign new_shift = cmd_wdata[20:16];
  assign new_fields = {cmd_wdata[20:16], cmd_wdata[9:8], cmd_wdata[6:0]};

  assign bad_setting = new_looks < 4'd4 || new_looks > 4'd8 || new_shift > 5'd24;
  assign block_range = new_block > 3'd3 && new_looks >= 4'd6;
  assign looks_change = !new_first && !(first_known && new_looks == first_looks);
  assign setting_ok = !bad_setting && !block_range && !looks_change;

  // settings sets
  logic [13:0] set_a;
  logic [13:0] set_b;
  logic        written_a;
  logic        written_b;
  logic        armed_a;
  logic        armed_b;
  logic        turn;
  logic        set_write_a;
  logic        set_write_b;
  logic        accept_a;
  logic        accept_b;
  logic        arm_a;
  logic        arm_b;
  logic        take_a;
  logic        take_b;

  assign set_write_a = write && hit_set_a;
  assign set_write_b = write && hit_set_b;
  assign accept_a = set_write_a && !armed_a && setting_ok;
  assign accept_b = set_write_b && !armed_b && setting_ok;
  assign arm_a = write && hit_arm && cmd_wdata[0];
  assign arm_b = write && hit_arm && cmd_wdata[1];
  assign take_a = set_take && !turn;
  assign take_b = set_take && turn;

  // A take and an arm of the same set in one cycle leave it disarmed. The arm is judged on the
  // state before the take, where the set is still armed and an arm changes nothing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_a <= '0;
      set_b <= '0;
      written_a <= 1'b0;
      written_b <= 1'b0;
      armed_a <= 1'b0;
      armed_b <= 1'b0;
      turn <= 1'b0;
      first_known <= 1'b0;
      first_looks <= '0;
    end else begin
      if (accept_a) begin
        set_a <= new_fields;
        written_a <= 1'b1;
      end
      if (accept_b) begin
        set_b <= new_fields;
        written_b <= 1'b1;
      end

      if (take_a) begin
        armed_a <= 1'b0;
      end else if (arm_a && written_a) begin
        armed_a <= 1'b1;
      end
      if (take_b) begin
        armed_b <= 1'b0;
      end else if (arm_b && written_b) begin
        armed_b <= 1'b1;
      end

      if (set_take) begin
        turn <= !turn;
      end

      if ((accept_a || accept_b) && new_first) begin
        first_known <= 1'b1;
        first_looks <= new_looks;
      end
    end
  end

  // settings views
  logic [31:0] cfg_a;
  logic [31:0] cfg_b;

  assign cfg_a = {11'd0, set_a[13:9], 6'd0, set_a[8:7], 1'b0, set_a[6:0]};
  assign cfg_b = {11'd0, set_b[13:9], 6'd0, set_b[8:7], 1'b0, set_b[6:0]};

  assign next_armed = turn ? armed_b : armed_a;
  assign next_cfg = turn ? cfg_b : cfg_a;

  // pseudo-inverse
  logic [15:0] pinv_loaded [PinvWords];
  logic        commit_pending;
  logic        pinv_write;
  logic        commit_write;
  logic        pinv_refused;

  assign pinv_write = write && hit_pinv;
  assign commit_write = write && hit_pinv_ctrl && cmd_wdata[0];
  assign pinv_refused = (pinv_write || commit_write) && commit_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < PinvWords; i++) begin
        pinv_loaded[i] <= '0;
      end
    end else if (pinv_write && !commit_pending) begin
      pinv_loaded[pinv_index] <= cmd_wdata[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      pinv_id <= '0;
      pinv_active <= '0;
    end else if (fit_start && commit_pending) begin
      commit_pending <= 1'b0;
      pinv_id <= pinv_id + 2'd1;
      for (int i = 0; i < PinvWords; i++) begin
        pinv_active[16*i +: 16] <= pinv_loaded[i];
      end
    end else if (commit_write) begin
      commit_pending <= 1'b1;
    end
  end

  // status flags, bits 6:0 and 10:8 of STATUS
  logic [9:0] status;
  logic [9:0] status_set;
  logic [9:0] status_clear;

  assign status_set[0] = (set_write_a && armed_a) || (set_write_b && armed_b);
  assign status_set[1] = (set_write_a || set_write_b) && bad_setting;
  assign status_set[2] = (set_write_a || set_write_b) && block_range;
  assign status_set[3] = (set_write_a || set_write_b) && looks_change;
  assign status_set[4] = (arm_a && !written_a) || (arm_b && !written_b);
  assign status_set[5] = pinv_refused;
  assign status_set[6] = write && !mapped;
  assign status_set[7] = ev_drop;
  assign status_set[8] = ev_discard;
  assign status_set[9] = ev_abandon;

  assign status_clear = (write && hit_status) ? {cmd_wdata[10:8], cmd_wdata[6:0]} : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // drop counters
  logic        drops_clear;
  logic [15:0] dropped;
  logic [15:0] discarded;
  logic [15:0] dropped_base;
  logic [15:0] discarded_base;

  assign drops_clear = write && hit_drops;
  assign dropped_base = drops_clear ? '0 : dropped;
  assign discarded_base = drops_clear ? '0 : discarded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= '0;
      discarded <= '0;
    end else begin
      if (ev_drop && dropped_base != 16'hFFFF) begin
        dropped <= dropped_base + 16'd1;
      end else begin
        dropped <= dropped_base;
      end
      if (ev_discard && discarded_base != 16'hFFFF) begin
        discarded <= discarded_base + 16'd1;
      end else begin
        discarded <= discarded_base;
      end
    end
  end

  // read data
  logic [31:0] read_value;
  logic [15:0] pinv_read;

  always_comb begin
    pinv_read = '0;
    for (int i = 0; i < PinvWords; i++) begin
      if (pinv_index == 5'(i)) begin
        pinv_read = pinv_loaded[i];
      end
    end
  end

  always_comb begin
    read_value = '0;
    if (hit_id) begin
      read_value = {16'h4D44, 8'h01, 8'(mda_pkg::LANES)};
    end
    if (hit_status) begin
      read_value = {21'd0, status[9:7], 1'b0, status[6:0]};
    end
    if (hit_drops) begin
      read_value = {discarded, dropped};
    end
    if (hit_arm) begin
      read_value = {27'd0, turn, 2'd0, armed_b, armed_a};
    end
    if (hit_set_a) begin
      read_value = cfg_a;
    end
    if (hit_set_b) begin
      read_value = cfg_b;
    end
    if (hit_frames) begin
      read_value = frames;
    end
    if (hit_corr_max) begin
      read_value = corr_max;
    end
    if (hit_pinv_ctrl) begin
      read_value = {26'd0, pinv_id, 3'd0, commit_pending};
    end
    if (hit_pinv) begin
      read_value = {{16{pinv_read[15]}}, pinv_read};
    end
  end

  // acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xack_level <= 1'b0;
    end else if (exec) begin
      xack_level <= 1'b1;
    end else if (!level_sync) begin
      xack_level <= 1'b0;
    end
  end

  // The front end samples this register at its own clock while xack_level is high, so it has no
  // reset, to avoid changing under that sample when a core reset arrives.
  always_ff @(posedge clk) begin
    if (exec) begin
      xack_rdata <= read_value;
    end
  end

endmodule
