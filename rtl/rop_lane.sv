module rop_lane import rop_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        p1_valid,
  input  logic        p1_fp16,
  input  logic [2:0]  p1_op,
  input  logic        p1_clamp,
  input  logic [31:0] p1_src,
  input  logic [31:0] p1_fs,
  input  logic [31:0] p1_fd,
  input  logic [31:0] p2_dst,
  output logic        p2_due,
  output logic [31:0] res_q,
  output logic        res_valid,
  output logic        res_pass2,
  output logic [31:0] hold2_q
);

  typedef struct packed {
    logic [31:0] fd;
    logic        fp16;
    logic        clamp;
    logic        neg_prod;
    logic        neg_add;
    logic        min;
    logic        max;
  } store_t;

  // Pass 2 enters exactly seven cycles after pass 1 of the same job, so the
  // store is a plain seven-entry delay line. It stays correct even when pass
  // 1 jobs arrive in consecutive cycles.
  localparam int STORE_DEPTH = 7;

  // valid chain
  logic [STORE_DEPTH-1:0] store_valid;
  logic operand_valid;
  logic operand_pass2;
  logic [3:0] stage_valid;
  logic [3:0] stage_pass2;
  logic hold1_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= '0;
      operand_valid <= 1'b0;
      operand_pass2 <= 1'b0;
      stage_valid <= '0;
      stage_pass2 <= '0;
      res_valid <= 1'b0;
      res_pass2 <= 1'b0;
      hold1_valid <= 1'b0;
    end else begin
      store_valid <= {store_valid[STORE_DEPTH-2:0], p1_valid};
      operand_valid <= p1_valid || p2_due;
      operand_pass2 <= p2_due;
      stage_valid <= {stage_valid[2:0], operand_valid};
      stage_pass2 <= {stage_pass2[2:0], operand_pass2};
      res_valid <= stage_valid[3];
      res_pass2 <= stage_pass2[3];
      hold1_valid <= res_valid;
    end
  end

  assign p2_due = store_valid[STORE_DEPTH-1];

  // A pass 1 in the lane's own pass-2 cycle would be dropped by the operand
  // register, so the issue logic must never send one.
  always_ff @(posedge clk)
    if (rst_n)
      assert (!(p1_valid && p2_due));

  // lane clock gate
  // Each term is the valid of a stage whose next registers capture in this
  // cycle, taken before those registers load it.
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = p1_valid || p2_due || (|store_valid[STORE_DEPTH-2:0]) || operand_valid || (|stage_valid) || res_valid || hold1_valid || !rst_n;

  rop_clock_gate lane_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // pass-1 store
  store_t store [STORE_DEPTH];
  store_t store_in;

  assign store_in.fd = p1_fd;
  assign store_in.fp16 = p1_fp16;
  assign store_in.clamp = p1_clamp;
  assign store_in.neg_prod = p1_op == OP_SUBTRACT;
  assign store_in.neg_add = p1_op == OP_REVERSE_SUBTRACT;
  assign store_in.min = p1_op == OP_MIN;
  assign store_in.max = p1_op == OP_MAX;

  always_ff @(posedge gated_clk) begin
    store[0] <= store_in;
    for (int i = 1; i < STORE_DEPTH; i++)
      store[i] <= store[i-1];
  end

  // operand register
  // Pass 1 adds -0, which leaves every product unchanged including -0.
  store_t due;
  logic [31:0] hold1_q;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;
  logic operand_fp16;
  logic operand_neg_prod;
  logic operand_neg_add;
  logic operand_min;
  logic operand_max;
  logic operand_clamp;

  assign due = store[STORE_DEPTH-1];

  always_ff @(posedge gated_clk) begin
    if (p2_due) begin
      operand_a <= p2_dst;
      operand_b <= due.fd;
      operand_c <= hold1_q;
      operand_fp16 <= due.fp16;
      operand_neg_prod <= due.neg_prod;
      operand_neg_add <= due.neg_add;
      operand_min <= due.min;
      operand_max <= due.max;
      operand_clamp <= due.clamp;
    end else begin
      operand_a <= p1_src;
      operand_b <= p1_fs;
      operand_c <= p1_fp16 ? 32'h0000_8000 : 32'h8000_0000;
      operand_fp16 <= p1_fp16;
      operand_neg_prod <= 1'b0;
      operand_neg_add <= 1'b0;
      operand_min <= 1'b0;
      operand_max <= 1'b0;
      operand_clamp <= 1'b0;
    end
  end

  // fma
  rop_fma fma (
    .clk(gated_clk),
    .in_fp16(operand_fp16),
    .in_neg_prod(operand_neg_prod),
    .in_neg_add(operand_neg_add),
    .in_min(operand_min),
    .in_max(operand_max),
    .in_clamp(operand_clamp),
    .in_a(operand_a),
    .in_b(operand_b),
    .in_c(operand_c),
    .res_q(res_q)
  );

  // result hold
  always_ff @(posedge gated_clk) begin
    hold1_q <= res_q;
    hold2_q <= hold1_q;
  end

endmodule
