module rop_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ce_next,
  input  logic        we_next,
  input  logic [7:0]  addr_next,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic       ce;
  logic       we;
  logic [7:0] addr;
  logic       bank_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce <= 1'b0;
      we <= 1'b0;
    end else begin
      ce <= ce_next;
      we <= we_next;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_next)
      addr <= addr_next;
  end

  // the sram samples address, enable and write data at the end of the cycle in which ce is set
  rop_clock_gate gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  rop_sram_256x64 sram (
    .clk   (bank_clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata)
  );

endmodule
