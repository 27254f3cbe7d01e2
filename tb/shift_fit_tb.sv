// Unit testbench of shift_fit with marked peak words
`timescale 1ns/1ps

module shift_fit_tb;

  localparam int MAX_FRAMES = 16;
  localparam int MAX_WORDS = 64;

  real period_ns;
  logic clk = 1'b0;
  logic rst_n = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.503;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  logic [3:0] pk_valid = '0;
  logic [127:0] pk_data = '0;
  logic [3:0] pk_ready;
  logic frame_end = 1'b0;
  logic [3:0] frame_looks = '0;
  logic fit_start;
  logic [383:0] pinv_active = '0;
  logic [1:0] pinv_id = '0;
  logic [31:0] frames;
  logic [31:0] res_data;
  logic res_valid;
  logic res_ready = 1'b0;

  shift_fit dut (
    .clk(clk),
    .rst_n(rst_n),
    .pk_valid(pk_valid),
    .pk_data(pk_data),
    .pk_ready(pk_ready),
    .frame_end(frame_end),
    .frame_looks(frame_looks),
    .fit_start(fit_start),
    .pinv_active(pinv_active),
    .pinv_id(pinv_id),
    .frames(frames),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_ready(res_ready)
  );

  int errors = 0;
  int frame_count = 0;
  int frame_looks_of [MAX_FRAMES];
  int word_count [MAX_FRAMES];
  int word_port [MAX_FRAMES][MAX_WORDS];
  logic [31:0] word_value [MAX_FRAMES][MAX_WORDS];
  logic [31:0] expected [MAX_FRAMES][4];
  logic [31:0] lfsr = 32'h5EED1234;
  int starts = 0;
  int received = 0;
  longint cycle = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t %s", $time, message);
  endfunction

  function automatic bit random_bit();
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return lfsr[0];
  endfunction

  task automatic load(input string path);
    int file;
    string line;
    string op;
    int count;
    int values [25];
    int frame;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL cannot open %s", path);
      $fatal(1, "missing case file");
    end
    frame = -1;
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0)
        break;
      if (line.len() < 2 || line[0] == "#")
        continue;
      count = $sscanf(line, "%s", op);
      case (op)
        "M": begin
          count = $sscanf(line, "%s %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", op,
                          values[0], values[1], values[2], values[3], values[4], values[5], values[6], values[7],
                          values[8], values[9], values[10], values[11], values[12], values[13], values[14],
                          values[15], values[16], values[17], values[18], values[19], values[20], values[21],
                          values[22], values[23], values[24]);
          if (count != 26) begin
            $display("BENCH FAIL bad matrix line");
            $fatal(1, "bad case file");
          end
          pinv_id = values[0][1:0];
          for (int index = 0; index < 24; index++)
            pinv_active[16 * index +: 16] = values[index + 1][15:0];
        end
        "F": begin
          frame++;
          count = $sscanf(line, "%s %h %h", op, frame_looks_of[frame], values[0]);
          word_count[frame] = 0;
        end
        "K": begin
          count = $sscanf(line, "%s %h %h", op, word_port[frame][word_count[frame]],
                          word_value[frame][word_count[frame]]);
          word_count[frame]++;
        end
        "X": begin
          count = $sscanf(line, "%s %h %h %h %h", op, expected[frame][0], expected[frame][1], expected[frame][2],
                          expected[frame][3]);
          if (count != 5) begin
            $display("BENCH FAIL bad result line");
            $fatal(1, "bad case file");
          end
        end
        "END": ;
        default: begin
          $display("BENCH FAIL unknown line %s", line);
          $fatal(1, "bad case file");
        end
      endcase
    end
    $fclose(file);
    frame_count = frame + 1;
  endtask

  // Words of one frame, each partition port on its own
  task automatic send_port(input int frame, input int port);
    for (int index = 0; index < word_count[frame]; index++) begin
      if (word_port[frame][index] != port)
        continue;
      while (random_bit())
        @(negedge clk);
      pk_data[32 * port +: 32] = word_value[frame][index];
      pk_valid[port] = 1'b1;
      while (pk_ready[port] !== 1'b1)
        @(negedge clk);
      @(negedge clk);
      pk_valid[port] = 1'b0;
    end
  endtask

  always @(posedge clk)
    cycle++;

  // Watchdog
  always @(negedge clk)
    if (cycle > 100000) begin
      $display("BENCH FAIL watchdog");
      $fatal(1, "watchdog");
    end

  always @(negedge clk) begin
    if (fit_start === 1'b1)
      starts++;
    res_ready = random_bit() | random_bit();
    if (res_valid === 1'b1 && res_ready) begin
      if (received / 4 >= frame_count) begin
        fail($sformatf("extra result word %08h", res_data));
      end else if (res_data !== expected[received / 4][received % 4]) begin
        fail($sformatf("frame %0d word %0d: got %08h, expected %08h", received / 4, received % 4, res_data,
                       expected[received / 4][received % 4]));
      end
      received++;
    end
  end

  initial begin
    load("tests/cases/shift_fit.txt");
    #1;
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    for (int frame = 0; frame < frame_count; frame++) begin
      fork
        send_port(frame, 0);
        send_port(frame, 1);
        send_port(frame, 2);
        send_port(frame, 3);
      join
      repeat (2) @(negedge clk);
      frame_looks = 4'(frame_looks_of[frame]);
      frame_end = 1'b1;
      @(negedge clk);
      frame_end = 1'b0;
      while (received < 4 * (frame + 1))
        @(negedge clk);
      $display("frame %0d done at cycle %0d", frame, cycle);
    end
    repeat (50) @(negedge clk);
    if (received != 4 * frame_count)
      fail($sformatf("%0d result words, expected %0d", received, 4 * frame_count));
    if (starts != frame_count)
      fail($sformatf("fit_start pulsed %0d times for %0d frames", starts, frame_count));
    if (frames !== 32'(frame_count))
      fail($sformatf("frames reads %0d after %0d frames", frames, frame_count));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
