// Bank writer: packs four detected bins into a word and drives port A of the banks.
module bank_writer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        det_valid,
  input  logic [7:0]  det_byte,
  input  logic [2:0]  det_look,
  input  logic        det_line,
  input  logic [8:0]  det_bin,
  input  logic        det_half,
  input  logic        det_end,

  input  logic        tag_load,
  input  logic        tag_half,
  input  logic [8:0]  tag_value,
  input  logic        read_half,
  output logic [8:0]  read_tag,

  output logic [7:0]  wr_en,
  output logic [8:0]  wr_addr,
  output logic [31:0] wr_data,
  output logic        write_done
);

  // packing
  logic [23:0] pack;

  always_ff @(posedge clk) begin
    if (det_valid) begin
      case (det_bin[1:0])
        2'd0: pack[7:0] <= det_byte;
        2'd1: pack[15:8] <= det_byte;
        2'd2: pack[23:16] <= det_byte;
        default: ;
      endcase
    end
  end

  // write bus
  logic word_ready;

  assign word_ready = det_valid && (det_bin[1:0] == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 8'd0;
      write_done <= 1'b0;
    end else begin
      wr_en <= word_ready ? (8'd1 << det_look) : 8'd0;
      write_done <= word_ready && det_end;
    end
  end

  always_ff @(posedge clk) begin
    if (word_ready) begin
      wr_addr <= {det_half, det_line, det_bin[8:2]};
      wr_data <= {det_byte, pack};
    end
  end

  // half tags
  logic [8:0] tag [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag[0] <= 9'd0;
      tag[1] <= 9'd0;
    end else if (tag_load) begin
      tag[tag_half] <= tag_value;
    end
  end

  assign read_tag = tag[read_half];

endmodule
