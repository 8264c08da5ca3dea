module rop_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic port_rst_n,
  output logic logic_rst_n
);

  logic first_qn;
  logic second_qn;
  logic s1;
  logic s2;
  logic s3;

  // async stages
  // the cell has only QN, so the first flop holds an active-high reset and the
  // second is cleared through SETN to restore the active-low polarity
  DFFASRHQNx1_ASAP7_75t_L async_first (
    .CLK(clk),
    .D(1'b1),
    .RESETN(rst_n),
    .SETN(1'b1),
    .QN(first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L async_second (
    .CLK(clk),
    .D(first_qn),
    .RESETN(1'b1),
    .SETN(rst_n),
    .QN(second_qn)
  );

  // staging
  always_ff @(posedge clk) begin
    s1 <= second_qn;
    s2 <= s1;
    s3 <= s2;
  end

  // test bypass
  assign port_rst_n = test_mode ? rst_n : s2;
  assign logic_rst_n = test_mode ? rst_n : s3;

endmodule
