module rop_operand_net
  import rop_pkg::*;
(
  input  logic [LANES-1:0][BANKS-1:0]      dst_bank,
  input  logic [LANES-1:0][1:0]            dst_field,
  input  logic [LANES-1:0]                 dst_fp16,
  input  logic [LANES-1:0]                 dst_forward,
  input  logic [LANES-1:0][LANES-1:0]      dst_source,
  input  logic [LANES-1:0]                 dst_hold,
  input  logic [BANKS-1:0][63:0]           bank_rdata,
  input  logic [LANES-1:0][31:0]           lane_result,
  input  logic [LANES-1:0][31:0]           lane_hold,
  output logic [LANES-1:0][31:0]           lane_dst,

  input  logic [BANKS-1:0][3:0][LANES-1:0] write_result,
  input  logic [BANKS-1:0][3:0][LANES-1:0] write_hold,
  input  logic [BANKS-1:0]                 write_fp16,
  input  logic [BANKS-1:0]                 write_fill,
  input  logic [127:0]                     write_fill_data,
  output logic [BANKS-1:0][63:0]           bank_wdata
);

  // read crossbar and forward select
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [63:0] word;
      logic [31:0] from_bank;
      logic [31:0] forwarded;

      word = '0;
      for (int b = 0; b < BANKS; b++)
        word = word | (bank_rdata[b] & {64{dst_bank[l][b]}});
      if (dst_fp16[l])
        from_bank = {16'h0000, word[16*dst_field[l] +: 16]};
      else
        from_bank = word[32*dst_field[l][0] +: 32];

      forwarded = '0;
      for (int s = 0; s < LANES; s++)
        forwarded = forwarded | ((dst_hold[l] ? lane_hold[s] : lane_result[s]) & {32{dst_source[l][s]}});

      lane_dst[l] = dst_forward[l] ? forwarded : from_bank;
    end
  end

  // write crossbar
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [63:0] word;
      word = '0;
      for (int q = 0; q < 4; q++)
        for (int l = 0; l < LANES; l++) begin
          logic [15:0] result_piece;
          logic [15:0] hold_piece;
          result_piece = (write_fp16[b] || q[0] == 1'b0) ? lane_result[l][15:0] : lane_result[l][31:16];
          hold_piece = (write_fp16[b] || q[0] == 1'b0) ? lane_hold[l][15:0] : lane_hold[l][31:16];
          word[16*q +: 16] = word[16*q +: 16] | (result_piece & {16{write_result[b][q][l]}})
                             | (hold_piece & {16{write_hold[b][q][l]}});
        end
      bank_wdata[b] = write_fill[b] ? write_fill_data[64*(b%2) +: 64] : word;
    end
  end

endmodule
