// Surface controller: written flags and every access to the surface memory.
// Before a pass into a written row, the old sums of the pass's lags are read
// and shifted into the accumulator chain from its top lane. After the pass
// the chain shifts out at lane 0 into write requests and fills with zeros.
// After the last patch of a frame it reads every written row of the half,
// one row at a time, for the peak finder.
module surface_ctrl #(
  parameter int LANES = mda_pkg::LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_flags,
  input  logic [7:0]  half_mask,
  input  logic        set_flag,
  input  logic [2:0]  row,
  input  logic        preload_start,
  input  logic        writeback_start,
  input  logic [6:0]  lag_base,
  output logic        go,
  output logic        writeback_busy,
  input  logic        scan_start,
  input  logic        peak_ready,
  output logic        scan_row_begin,
  output logic [2:0]  scan_row,
  output logic        scan_valid,
  output logic [5:0]  scan_lag,
  output logic [31:0] scan_value,
  output logic        scan_busy,
  output logic        lane_shift,
  output logic [31:0] shift_sum,
  input  logic [31:0] lane_sum,
  input  logic        lane_overflow,
  output logic        ram_enable,
  output logic        ram_write,
  output logic        ram_read,
  output logic [8:0]  ram_address,
  output logic [31:0] ram_write_data,
  input  logic [31:0] ram_read_data
);

  typedef enum logic [2:0] {
    IDLE,
    PRELOAD,
    WRITEBACK,
    SCAN_WAIT,
    SCAN_READ
  } state_t;

  localparam int LAST_SLOT = LANES - 1;

  state_t      state_q;
  logic [7:0]  written_q;
  logic [7:0]  pending_q;
  logic [5:0]  slot_q;
  logic [2:0]  scan_row_q;
  logic        ram_enable_q;
  logic        ram_write_q;
  logic        ram_read_q;
  logic [8:0]  ram_address_q;
  logic [31:0] ram_write_data_q;

  // Read return tags, stage 1 with the request, stage 3 with the read data
  logic [1:0]  preload_tag_q;
  logic [2:0]  preload_data_tag_q;
  logic [2:0]  scan_tag_q;
  logic [5:0]  scan_lag_q [3];
  logic        lane_shift_q;
  logic        writeback_next;

  logic        preload_now;
  logic        preload_first;
  logic [5:0]  slot;
  logic [7:0]  lag_index;
  logic        lane_valid;
  logic [2:0]  first_pending;
  logic        row_begin;

  // The first preload read leaves in the cycle of the start itself, so that
  // it follows the last write-back slot of the previous pass directly.
  assign preload_first = state_q == IDLE && preload_start && written_q[row];
  assign preload_now = preload_first || state_q == PRELOAD;
  assign slot = preload_first ? 6'd0 : slot_q;
  assign lag_index = {1'b0, lag_base} + 8'(slot);
  assign lane_valid = lag_index < 8'(mda_pkg::LAGS);

  // Lowest pending row
  always_comb begin
    first_pending = '0;
    for (int index = 7; index >= 0; index--) begin
      if (pending_q[index]) begin
        first_pending = 3'(index);
      end
    end
  end

  assign row_begin = state_q == SCAN_WAIT && pending_q != 8'd0 && peak_ready;

  // Written flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_q <= '0;
    end else if (clear_flags) begin
      written_q <= written_q & ~half_mask;
    end else if (set_flag) begin
      written_q[row] <= 1'b1;
    end
  end

  // Sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      slot_q <= '0;
      pending_q <= '0;
      scan_row_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          slot_q <= '0;
          if (preload_first) begin
            slot_q <= 6'd1;
            state_q <= PRELOAD;
          end else if (writeback_start) begin
            state_q <= WRITEBACK;
          end else if (scan_start) begin
            pending_q <= written_q & half_mask;
            state_q <= SCAN_WAIT;
          end
        end
        PRELOAD, WRITEBACK: begin
          slot_q <= slot_q + 6'd1;
          if (int'(slot_q) == LAST_SLOT) begin
            state_q <= IDLE;
          end
        end
        SCAN_WAIT: begin
          slot_q <= '0;
          if (pending_q == 8'd0) begin
            state_q <= IDLE;
          end else if (peak_ready) begin
            pending_q[first_pending] <= 1'b0;
            scan_row_q <= first_pending;
            state_q <= SCAN_READ;
          end
        end
        SCAN_READ: begin
          slot_q <= slot_q + 6'd1;
          if (slot_q == 6'd63) begin
            state_q <= SCAN_WAIT;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Memory requests, registered at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable_q <= 1'b0;
      ram_write_q <= 1'b0;
      ram_read_q <= 1'b0;
      ram_address_q <= '0;
      ram_write_data_q <= '0;
    end else begin
      ram_enable_q <= 1'b0;
      ram_write_q <= 1'b0;
      ram_read_q <= 1'b0;
      if (preload_now) begin
        ram_enable_q <= lane_valid;
        ram_read_q <= lane_valid;
        ram_address_q <= {row, lag_index[5:0]};
      end
      case (state_q)
        WRITEBACK: begin
          ram_enable_q <= lane_valid;
          ram_write_q <= lane_valid;
          ram_address_q <= {row, lag_index[5:0]};
          ram_write_data_q <= lane_overflow ? 32'hFFFF_FFFF : lane_sum;
        end
        SCAN_READ: begin
          ram_enable_q <= 1'b1;
          ram_read_q <= 1'b1;
          ram_address_q <= {scan_row_q, slot_q};
        end
        default: begin
        end
      endcase
    end
  end

  // Return tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      preload_tag_q <= '0;
      preload_data_tag_q <= '0;
      scan_tag_q <= '0;
      for (int stage = 0; stage < 3; stage++) begin
        scan_lag_q[stage] <= '0;
      end
    end else begin
      preload_tag_q <= {preload_tag_q[0], preload_now};
      preload_data_tag_q <= {preload_data_tag_q[1:0], preload_now && lane_valid};
      scan_tag_q <= {scan_tag_q[1:0], state_q == SCAN_READ};
      scan_lag_q[0] <= slot_q;
      scan_lag_q[1] <= scan_lag_q[0];
      scan_lag_q[2] <= scan_lag_q[1];
    end
  end

  // Accumulator chain. The shift control is registered because it selects
  // the adder input of every lane.
  assign writeback_next = (state_q == IDLE && !preload_first && writeback_start) || (state_q == WRITEBACK && int'(slot_q) != LAST_SLOT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_shift_q <= 1'b0;
    end else begin
      lane_shift_q <= preload_tag_q[1] || writeback_next;
    end
  end

  assign lane_shift = lane_shift_q;
  assign shift_sum = preload_data_tag_q[2] ? ram_read_data : 32'b0;

  // The first step may start while the last preload value is still in the
  // read register, because its product reaches the accumulator one cycle
  // after that value has shifted in.
  assign go = state_q != PRELOAD && !preload_tag_q[0];
  assign writeback_busy = state_q == WRITEBACK && int'(slot_q) != LAST_SLOT;

  // Scan
  assign scan_row_begin = row_begin;
  assign scan_row = first_pending;
  assign scan_valid = scan_tag_q[2];
  assign scan_lag = scan_lag_q[2];
  assign scan_value = ram_read_data;
  assign scan_busy = state_q == SCAN_WAIT || state_q == SCAN_READ || scan_tag_q != 3'd0;

  assign ram_enable = ram_enable_q;
  assign ram_write = ram_write_q;
  assign ram_read = ram_read_q;
  assign ram_address = ram_address_q;
  assign ram_write_data = ram_write_data_q;

endmodule
