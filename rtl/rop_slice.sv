module rop_slice
  import rop_pkg::*;
(
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         quad_valid,
  output logic         quad_ready,
  input  logic [511:0] quad_color,
  input  logic [3:0]   quad_mask,
  input  logic [3:0]   quad_x,
  input  logic [4:0]   quad_y,
  input  logic [1:0]   quad_slot,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [127:0] fill_data,
  input  logic [9:0]   fill_addr,

  output logic         evict_valid,
  input  logic         evict_ready,
  output logic [127:0] evict_data,
  output logic [31:0]  evict_addr,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp
);

  // scan chains are stitched after placement
  assign scan_out = 8'h00;

  // resets
  logic core_port_rst_n;
  logic core_logic_rst_n;
  logic cfg_port_rst_n;
  logic cfg_logic_rst_n;

  rop_reset_sync core_reset (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .port_rst_n  (core_port_rst_n),
    .logic_rst_n (core_logic_rst_n)
  );

  rop_reset_sync cfg_reset (
    .clk         (cfg_clk),
    .rst_n       (cfg_rst_n),
    .test_mode   (test_mode),
    .port_rst_n  (cfg_port_rst_n),
    .logic_rst_n (cfg_logic_rst_n)
  );

  // register block
  logic               cmd_req;
  logic [1:0]         cmd_kind;
  logic               cmd_ack;
  logic               flush_busy;
  logic               dropped;
  logic [3:0][31:0]   slot_ctrl;
  logic [3:0][127:0]  slot_const;
  logic [31:14]       tile_base;
  logic               tile_fp16;

  rop_regs regs (
    .clk               (cfg_clk),
    .port_rst_n        (cfg_port_rst_n),
    .logic_rst_n       (cfg_logic_rst_n),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .cmd_req           (cmd_req),
    .cmd_kind          (cmd_kind),
    .cmd_ack           (cmd_ack),
    .core_flush_busy   (flush_busy),
    .core_quad_dropped (dropped),
    .slot_ctrl         (slot_ctrl),
    .slot_const        (slot_const),
    .tile_base         (tile_base),
    .tile_fp16         (tile_fp16)
  );

  // quad intake and factor stage
  logic                  hold_next;
  logic [QUEUE_BITS:0]   queue_count;
  logic [ENTRY_BITS:0]   entries_busy;
  logic                  item_valid;
  logic                  item_fill;
  logic                  item_fp16;
  logic [7:0]            item_addr;
  logic [2:0]            item_bank;
  logic [FILL_BITS-1:0]  item_fill_index;
  logic [127:0]          item_src;
  logic [127:0]          item_fs;
  logic [127:0]          item_fd;
  logic [11:0]           item_op;
  logic                  item_clamp;
  logic [FILL_BITS-1:0]  fill_read_index;
  logic [127:0]          fill_read_data;
  logic                  fill_taken;
  logic                  quad_dropped;
  logic                  intake_idle;

  rop_intake intake (
    .clk             (core_clk),
    .port_rst_n      (core_port_rst_n),
    .rst_n           (core_logic_rst_n),
    .quad_valid      (quad_valid),
    .quad_ready      (quad_ready),
    .quad_color      (quad_color),
    .quad_mask       (quad_mask),
    .quad_x          (quad_x),
    .quad_y          (quad_y),
    .quad_slot       (quad_slot),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_data       (fill_data),
    .fill_addr       (fill_addr),
    .tile_fp16       (tile_fp16),
    .slot_ctrl       (slot_ctrl),
    .slot_const      (slot_const),
    .hold_next       (hold_next),
    .queue_count     (queue_count),
    .entries_busy    (entries_busy),
    .item_valid      (item_valid),
    .item_fill       (item_fill),
    .item_fp16       (item_fp16),
    .item_addr       (item_addr),
    .item_bank       (item_bank),
    .item_fill_index (item_fill_index),
    .item_src        (item_src),
    .item_fs         (item_fs),
    .item_fd         (item_fd),
    .item_op         (item_op),
    .item_clamp      (item_clamp),
    .fill_read_index (fill_read_index),
    .fill_read_data  (fill_read_data),
    .fill_taken      (fill_taken),
    .quad_dropped    (quad_dropped),
    .idle            (intake_idle)
  );

  // issue
  logic [LANES-1:0]                  p1_valid;
  logic [LANES-1:0]                  p1_fp16;
  logic [LANES-1:0][2:0]             p1_op;
  logic [LANES-1:0]                  p1_clamp;
  logic [LANES-1:0][31:0]            p1_src;
  logic [LANES-1:0][31:0]            p1_fs;
  logic [LANES-1:0][31:0]            p1_fd;
  logic [LANES-1:0][BANKS-1:0]       dst_bank;
  logic [LANES-1:0][1:0]             dst_field;
  logic [LANES-1:0]                  dst_fp16;
  logic [LANES-1:0]                  dst_forward;
  logic [LANES-1:0][LANES-1:0]       dst_source;
  logic [LANES-1:0]                  dst_hold;
  logic [BANKS-1:0][3:0][LANES-1:0]  write_result;
  logic [BANKS-1:0][3:0][LANES-1:0]  write_hold;
  logic [BANKS-1:0]                  write_fp16;
  logic [BANKS-1:0]                  write_fill;
  logic [127:0]                      write_fill_data;
  logic [BANKS-1:0]                  issue_ce;
  logic [BANKS-1:0]                  issue_we;
  logic [BANKS-1:0][7:0]             issue_addr;
  logic                              issue_idle;

  rop_issue issue (
    .clk             (core_clk),
    .rst_n           (core_logic_rst_n),
    .item_valid      (item_valid),
    .item_fill       (item_fill),
    .item_fp16       (item_fp16),
    .item_addr       (item_addr),
    .item_bank       (item_bank),
    .item_fill_index (item_fill_index),
    .item_src        (item_src),
    .item_fs         (item_fs),
    .item_fd         (item_fd),
    .item_op         (item_op),
    .item_clamp      (item_clamp),
    .queue_count     (queue_count),
    .entries_busy    (entries_busy),
    .fill_read_index (fill_read_index),
    .fill_read_data  (fill_read_data),
    .fill_taken      (fill_taken),
    .p1_valid        (p1_valid),
    .p1_fp16         (p1_fp16),
    .p1_op           (p1_op),
    .p1_clamp        (p1_clamp),
    .p1_src          (p1_src),
    .p1_fs           (p1_fs),
    .p1_fd           (p1_fd),
    .dst_bank        (dst_bank),
    .dst_field       (dst_field),
    .dst_fp16        (dst_fp16),
    .dst_forward     (dst_forward),
    .dst_source      (dst_source),
    .dst_hold        (dst_hold),
    .write_result    (write_result),
    .write_hold      (write_hold),
    .write_fp16      (write_fp16),
    .write_fill      (write_fill),
    .write_fill_data (write_fill_data),
    .bank_ce         (issue_ce),
    .bank_we         (issue_we),
    .bank_addr       (issue_addr),
    .idle            (issue_idle)
  );

  // blend lanes
  logic [LANES-1:0][31:0] lane_result;
  logic [LANES-1:0][31:0] lane_hold;
  logic [LANES-1:0][31:0] lane_dst;

  for (genvar l = 0; l < LANES; l++) begin : lanes
    rop_lane lane (
      .clk       (core_clk),
      .rst_n     (core_logic_rst_n),
      .scan_en   (scan_en),
      .p1_valid  (p1_valid[l]),
      .p1_fp16   (p1_fp16[l]),
      .p1_op     (p1_op[l]),
      .p1_clamp  (p1_clamp[l]),
      .p1_src    (p1_src[l]),
      .p1_fs     (p1_fs[l]),
      .p1_fd     (p1_fd[l]),
      .p2_dst    (lane_dst[l]),
      .p2_due    (),
      .res_q     (lane_result[l]),
      .res_valid (),
      .res_pass2 (),
      .hold2_q   (lane_hold[l])
    );
  end

  // operand network
  logic [BANKS-1:0][63:0] bank_rdata;
  logic [BANKS-1:0][63:0] bank_wdata;

  rop_operand_net operand_net (
    .dst_bank        (dst_bank),
    .dst_field       (dst_field),
    .dst_fp16        (dst_fp16),
    .dst_forward     (dst_forward),
    .dst_source      (dst_source),
    .dst_hold        (dst_hold),
    .bank_rdata      (bank_rdata),
    .lane_result     (lane_result),
    .lane_hold       (lane_hold),
    .lane_dst        (lane_dst),
    .write_result    (write_result),
    .write_hold      (write_hold),
    .write_fp16      (write_fp16),
    .write_fill      (write_fill),
    .write_fill_data (write_fill_data),
    .bank_wdata      (bank_wdata)
  );

  // tile buffer
  rop_tile tile (
    .clk          (core_clk),
    .port_rst_n   (core_port_rst_n),
    .rst_n        (core_logic_rst_n),
    .scan_en      (scan_en),
    .issue_ce     (issue_ce),
    .issue_we     (issue_we),
    .issue_addr   (issue_addr),
    .bank_wdata   (bank_wdata),
    .bank_rdata   (bank_rdata),
    .evict_valid  (evict_valid),
    .evict_ready  (evict_ready),
    .evict_data   (evict_data),
    .evict_addr   (evict_addr),
    .cmd_req      (cmd_req),
    .cmd_kind     (cmd_kind),
    .cmd_ack      (cmd_ack),
    .tile_base    (tile_base),
    .tile_fp16    (tile_fp16),
    .quad_dropped (quad_dropped),
    .intake_idle  (intake_idle),
    .issue_idle   (issue_idle),
    .hold_next    (hold_next),
    .flush_busy   (flush_busy),
    .dropped      (dropped)
  );

endmodule
