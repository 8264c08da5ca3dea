`timescale 1ns / 1ps

module tb_rop_wrappers;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic port_rst_n;
  logic logic_rst_n;
  logic gate_enable = 1'b0;
  logic gate_test = 1'b0;
  logic gated_clk;
  logic ce = 1'b0;
  logic we = 1'b0;
  logic [7:0] addr = '0;
  logic [63:0] wdata = '0;
  logic [63:0] rdata;
  int passed = 0;
  int failed = 0;
  int gated_edges = 0;

  always #0.5 clk = ~clk;

  rop_reset_sync reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .port_rst_n(port_rst_n),
    .logic_rst_n(logic_rst_n)
  );

  rop_clock_gate clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(gate_test),
    .gated_clk(gated_clk)
  );

  rop_sram_256x64 sram (
    .clk(clk),
    .ce(ce),
    .we(we),
    .addr(addr),
    .wdata(wdata),
    .rdata(rdata)
  );

  always @(posedge gated_clk) gated_edges++;

  // a flop on the gated clock must capture what a flop on the free clock held before the edge
  logic [7:0] free_count = '0;
  logic [7:0] gated_copy = '0;

  always_ff @(posedge clk) free_count <= free_count + 8'd1;
  always_ff @(posedge gated_clk) gated_copy <= free_count;

  task automatic check(input string name, input logic [63:0] got, input logic [63:0] want);
    if (got === want) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: got %h, expected %h", name, got, want);
    end
  endtask

  // count the rising edges until a signal reaches a level
  task automatic edges_until(input int which, input logic level, output int count);
    count = 0;
    while ((which == 0 ? port_rst_n : logic_rst_n) !== level && count < 20) begin
      @(posedge clk);
      #0.1;
      count++;
    end
  endtask

  initial begin
    int count;

    // reset release
    #0.2;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #0.3;
    check("port held in reset", port_rst_n, 1'b0);
    check("logic held in reset", logic_rst_n, 1'b0);
    rst_n = 1'b1;
    edges_until(0, 1'b1, count);
    check("port release edges", count, 4);
    edges_until(1, 1'b1, count);
    check("logic release one edge later", count, 1);

    // reset assertion in mid cycle
    repeat (2) @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    #0.05;
    check("no async change at the outputs", {port_rst_n, logic_rst_n}, 2'b11);
    edges_until(0, 1'b0, count);
    check("port assertion edges", count, 2);
    edges_until(1, 1'b0, count);
    check("logic assertion one edge later", count, 1);

    // short pulse is still caught
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    #0.1;
    rst_n = 1'b1;
    edges_until(0, 1'b0, count);
    check("short pulse reaches the port stage", count, 2);
    repeat (8) @(posedge clk);
    #0.1;
    check("short pulse released", {port_rst_n, logic_rst_n}, 2'b11);

    // test mode bypass
    test_mode = 1'b1;
    #0.05;
    rst_n = 1'b0;
    #0.05;
    check("bypass asserts at once", {port_rst_n, logic_rst_n}, 2'b00);
    rst_n = 1'b1;
    #0.05;
    check("bypass releases at once", {port_rst_n, logic_rst_n}, 2'b11);
    test_mode = 1'b0;

    // clock gate
    @(negedge clk);
    gated_edges = 0;
    repeat (4) @(posedge clk);
    #0.1;
    check("gate closed", gated_edges, 0);
    gate_enable = 1'b1;
    repeat (4) @(posedge clk);
    #0.1;
    check("gate open", gated_edges, 4);
    check("gated flop sees the value before the edge", gated_copy, free_count - 8'd1);
    @(negedge clk);
    gate_enable = 1'b0;
    gate_test = 1'b1;
    gated_edges = 0;
    repeat (3) @(posedge clk);
    #0.1;
    check("test enable opens the gate", gated_edges, 3);
    gate_test = 1'b0;

    // enable change while the clock is high must not glitch
    @(negedge clk);
    gated_edges = 0;
    @(posedge clk);
    #0.2;
    gate_enable = 1'b1;
    #0.1;
    check("no glitch while high", gated_clk, 1'b0);
    @(negedge clk);
    gate_enable = 1'b0;
    #0.1;
    check("enable latched low on the low phase", gated_edges, 0);

    // sram write and read
    @(negedge clk);
    ce = 1'b1;
    we = 1'b1;
    for (int i = 0; i < 4; i++) begin
      addr = 8'(i * 17);
      wdata = {32'(i), 32'hffff_0000};
      @(negedge clk);
    end
    addr = 8'd17;
    wdata = 64'h0000_1111_0000_0001;
    @(negedge clk);
    we = 1'b0;
    for (int i = 0; i < 4; i++) begin
      addr = 8'(i * 17);
      @(posedge clk);
      #0.1;
      check($sformatf("read word %0d", i * 17), rdata, i == 1 ? 64'h0000_1111_0000_0001 : {32'(i), 32'hffff_0000});
      @(negedge clk);
    end
    ce = 1'b0;
    addr = 8'd0;
    @(posedge clk);
    #0.1;
    check("idle cycle holds read data", rdata, {32'd3, 32'hffff_0000});

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
