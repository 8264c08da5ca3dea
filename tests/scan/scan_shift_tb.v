`timescale 1ns/1ps
module scan_shift_tb;

  reg         core_clk = 1'b0;
  reg         cfg_clk = 1'b0;
  reg  [7:0]  scan_in = 8'h00;
  wire [7:0]  scan_out;
  integer     length [0:7];
  integer     longest;
  integer     errors;
  integer     checked;
  integer     cycle;
  reg  [7:0]  sent [0:16383];
  reg  [31:0] lfsr;

  rop_slice dut (
    .core_clk    (core_clk),
    .cfg_clk     (cfg_clk),
    .core_rst_n  (1'b1),
    .cfg_rst_n   (1'b1),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .quad_valid  (1'b0),
    .quad_color  (512'd0),
    .quad_mask   (4'd0),
    .quad_x      (4'd0),
    .quad_y      (5'd0),
    .quad_slot   (2'd0),
    .fill_valid  (1'b0),
    .fill_data   (128'd0),
    .fill_addr   (10'd0),
    .evict_ready (1'b0),
    .axi_awvalid (1'b0),
    .axi_awaddr  (12'd0),
    .axi_wvalid  (1'b0),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_bready  (1'b0),
    .axi_arvalid (1'b0),
    .axi_araddr  (12'd0),
    .axi_rready  (1'b0)
  );

  // both clocks run at the shift period and rise together
  always #5 core_clk = ~core_clk;
  always #5 cfg_clk = ~cfg_clk;

  integer chain;
  integer given;
  initial begin
    for (chain = 0; chain < 8; chain = chain + 1) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), given)) begin
        $display("SCAN FAIL: no length given for chain %0d", chain);
        $finish;
      end
      length[chain] = given;
    end
    longest = 0;
    for (chain = 0; chain < 8; chain = chain + 1)
      if (length[chain] > longest)
        longest = length[chain];
    errors = 0;
    checked = 0;
    lfsr = 32'h1234_5678;

    // a random pattern, changed between edges and read back between edges
    for (cycle = 0; cycle < longest + 128; cycle = cycle + 1) begin
      @(negedge core_clk);
      for (chain = 0; chain < 8; chain = chain + 1) begin
        if (cycle >= length[chain]) begin
          checked = checked + 1;
          if (scan_out[chain] !== (sent[cycle - length[chain]][chain] ^ length[chain][0])) begin
            if (errors < 10)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       sent[cycle - length[chain]][chain] ^ length[chain][0]);
            errors = errors + 1;
            if ($test$plusargs("stop_early")) begin
              $display("SCAN FAIL: chain %0d wrong at cycle %0d", chain, cycle);
              $finish;
            end
          end
        end
      end
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      scan_in = lfsr[7:0];
      sent[cycle] = lfsr[7:0];
    end

    if (errors == 0 && checked > 0)
      $display("SCAN PASS: 8 chains, %0d bits compared", checked);
    else
      $display("SCAN FAIL: %0d of %0d bits wrong", errors, checked);
    $finish;
  end

endmodule
