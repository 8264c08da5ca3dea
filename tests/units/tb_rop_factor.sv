`timescale 1ns / 1ps

module tb_rop_factor;

  localparam int WORDS = 24;

  logic clk = 1'b0;
  logic in_valid = 1'b0;
  logic in_fp16 = 1'b0;
  logic [127:0] in_src = '0;
  logic [31:0] in_ctrl = '0;
  logic [127:0] in_const = '0;
  logic out_valid;
  logic [127:0] out_src;
  logic [127:0] out_fs;
  logic [127:0] out_fd;
  logic [11:0] out_op;
  logic out_clamp;

  int passed = 0;
  int failed = 0;

  always #0.5555 clk = ~clk;

  rop_factor dut (
    .clk(clk),
    .in_valid(in_valid),
    .in_fp16(in_fp16),
    .in_src(in_src),
    .in_ctrl(in_ctrl),
    .in_const(in_const),
    .out_valid(out_valid),
    .out_src(out_src),
    .out_fs(out_fs),
    .out_fd(out_fd),
    .out_op(out_op),
    .out_clamp(out_clamp)
  );

  localparam int LIMIT = 65536;

  logic [127:0] expected_src [LIMIT];
  logic [127:0] expected_fs [LIMIT];
  logic [127:0] expected_fd [LIMIT];
  logic [11:0] expected_op [LIMIT];
  logic expected_clamp [LIMIT];
  int sent = 0;
  int checked = 0;
  logic [1:0] valid_history = '0;
  int cycles = 0;

  task automatic compare(input string name, input int number, input logic [127:0] got, input logic [127:0] want);
    for (int c = 0; c < 4; c++) begin
      if (got[32*c +: 32] === want[32*c +: 32]) begin
        passed++;
      end else begin
        failed++;
        $display("FAIL vector %0d %s channel %0d: got %h, expected %h", number, name, c, got[32*c +: 32], want[32*c +: 32]);
      end
    end
  endtask

  // output check, two cycles after the input
  always @(negedge clk) begin
    if (cycles > 2) begin
      if (out_valid !== valid_history[1]) begin
        failed++;
        $display("FAIL out_valid %b, expected %b at %0t", out_valid, valid_history[1], $time);
      end
    end
    if (out_valid === 1'b1) begin
      if (checked >= sent) begin
        failed++;
        $display("FAIL output without an input at %0t", $time);
      end else begin
        compare("s_t", checked, out_src, expected_src[checked]);
        compare("Fs", checked, out_fs, expected_fs[checked]);
        compare("Fd", checked, out_fd, expected_fd[checked]);
        compare("op", checked, 128'(out_op), 128'(expected_op[checked]));
        compare("clamp", checked, 128'(out_clamp), 128'(expected_clamp[checked]));
        checked++;
      end
    end
  end

  initial begin
    string path;
    string text;
    int file;
    int count;
    int number;
    logic [31:0] word [WORDS];

    if (!$value$plusargs("vectors=%s", path)) begin
      $display("FAIL no +vectors= file given");
      $display("0 passed, 1 failed");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      $display("0 passed, 1 failed");
      $finish;
    end
    repeat (4) @(negedge clk);
    number = 0;
    while ($fgets(text, file) != 0) begin
      if (text.len() < 2 || text.substr(0, 1) == "//") begin
        continue;
      end
      count = $sscanf(text, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                      word[0], word[1], word[2], word[3], word[4], word[5], word[6], word[7],
                      word[8], word[9], word[10], word[11], word[12], word[13], word[14], word[15],
                      word[16], word[17], word[18], word[19], word[20], word[21], word[22], word[23]);
      if (count != WORDS || number == LIMIT) begin
        failed++;
        $display("FAIL vector %0d has %0d words", number, count);
        break;
      end

      // random bubbles with unrelated data
      while ($urandom_range(3) == 0) begin
        in_valid = 1'b0;
        in_fp16 = 1'($urandom());
        in_src = {$urandom(), $urandom(), $urandom(), $urandom()};
        in_ctrl = $urandom();
        in_const = {$urandom(), $urandom(), $urandom(), $urandom()};
        @(negedge clk);
      end

      in_valid = 1'b1;
      in_fp16 = word[0][0];
      in_src = {word[4], word[3], word[2], word[1]};
      in_ctrl = word[5];
      in_const = {word[9], word[8], word[7], word[6]};
      expected_src[number] = {word[13], word[12], word[11], word[10]};
      expected_fs[number] = {word[17], word[16], word[15], word[14]};
      expected_fd[number] = {word[21], word[20], word[19], word[18]};
      expected_op[number] = word[22][11:0];
      expected_clamp[number] = word[23][0];
      sent++;
      number++;
      @(negedge clk);
    end
    $fclose(file);
    in_valid = 1'b0;
    repeat (4) @(negedge clk);

    if (number < 100) begin
      failed++;
      $display("FAIL only %0d vectors read", number);
    end
    if (checked != sent) begin
      failed++;
      $display("FAIL %0d vectors without output", sent - checked);
    end
    $display("%0d vectors", number);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  always @(posedge clk) begin
    valid_history <= {valid_history[1:0], in_valid};
    cycles <= cycles + 1;
  end

endmodule
