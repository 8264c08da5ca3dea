module rop_xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;
  logic         quad_valid = 1'b0;
  wire          quad_ready;
  logic [511:0] quad_color = '0;
  logic [3:0]   quad_mask = '0;
  logic [3:0]   quad_x = '0;
  logic [4:0]   quad_y = '0;
  logic [1:0]   quad_slot = '0;
  logic         fill_valid = 1'b0;
  wire          fill_ready;
  logic [127:0] fill_data = '0;
  logic [9:0]   fill_addr = '0;
  wire          evict_valid;
  logic         evict_ready = 1'b1;
  wire  [127:0] evict_data;
  wire  [31:0]  evict_addr;
  logic         axi_awvalid = 1'b0;
  wire          axi_awready;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  wire          axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  wire          axi_bvalid;
  logic         axi_bready = 1'b1;
  wire  [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  wire          axi_arready;
  logic [11:0]  axi_araddr = '0;
  wire          axi_rvalid;
  logic         axi_rready = 1'b1;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;

  rop_slice dut (.*);

  // core_clk 1.111 ns, cfg_clk rising with every other core_clk edge
  always begin
    #0.556 core_clk = 1'b1;
    #0.555 core_clk = 1'b0;
  end

  always begin
    #0.556 cfg_clk = 1'b1;
    #1.111 cfg_clk = 1'b0;
    #0.555;
  end

  wire [7:0] controls = {quad_ready, fill_ready, evict_valid, axi_awready, axi_wready, axi_bvalid, axi_arready,
                         axi_rvalid};
  string names [8] = '{"axi_rvalid", "axi_arready", "axi_bvalid", "axi_wready", "axi_awready", "evict_valid",
                       "fill_ready", "quad_ready"};
  int unknown_cycles [8];
  int edges = 0;
  bit checking = 1'b0;

  // the reset has acted once it has passed the synchronizer and the port flops
  always @(posedge core_clk) begin
    edges = edges + 1;
    if (edges == 8)
      checking = 1'b1;
    if (checking)
      for (int i = 0; i < 8; i++)
        if (controls[i] !== 1'b0 && controls[i] !== 1'b1)
          unknown_cycles[i] = unknown_cycles[i] + 1;
  end

  initial begin
    for (int i = 0; i < 8; i++)
      unknown_cycles[i] = 0;
    repeat (12) @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (50) @(posedge core_clk);
    for (int i = 7; i >= 0; i--)
      if (unknown_cycles[i] == 0)
        $display("PASS %s", names[i]);
      else
        $display("FAIL %s: unknown in %0d cycles after reset acted", names[i], unknown_cycles[i]);
    $finish;
  end

endmodule
