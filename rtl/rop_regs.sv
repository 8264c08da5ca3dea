module rop_regs import rop_pkg::*; (
  input  logic         clk,
  input  logic         port_rst_n,
  input  logic         logic_rst_n,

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
  output logic [1:0]   axi_rresp,

  output logic         cmd_req,
  output logic [1:0]   cmd_kind,
  input  logic         cmd_ack,
  input  logic         core_flush_busy,
  input  logic         core_quad_dropped,

  output logic [3:0][31:0]  slot_ctrl,
  output logic [3:0][127:0] slot_const,
  output logic [31:14] tile_base,
  output logic         tile_fp16
);

  localparam logic [31:0] ID_VALUE = 32'h524f_5001;
  localparam logic [31:0] SLOT_CTRL_MASK = 32'h0177_7777;
  localparam logic [31:0] SLOT_CTRL_RESET = 32'h0000_0101;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // word addresses
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_FLUSH = 10'h002;
  localparam logic [9:0] WORD_TILE_BASE = 10'h004;
  localparam logic [9:0] WORD_TILE_FORMAT = 10'h005;
  localparam logic [9:0] WORD_SLOT_FIRST = 10'h040;
  localparam logic [9:0] WORD_SLOT_LAST = 10'h05f;

  function automatic logic is_slot(input logic [9:0] word);
    return word >= WORD_SLOT_FIRST && word <= WORD_SLOT_LAST && (word[2] || word[1:0] == 2'd0);
  endfunction

  function automatic logic is_valid(input logic [9:0] word);
    return is_slot(word) || word == WORD_ID || word == WORD_STATUS || word == WORD_FLUSH || word == WORD_TILE_BASE || word == WORD_TILE_FORMAT;
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] result;
    for (int i = 0; i < 4; i++) begin
      result[8*i +: 8] = strobe[i] ? data[8*i +: 8] : old_value[8*i +: 8];
    end
    return result;
  endfunction

  logic aw_held;
  logic w_held;
  logic write_busy;
  logic [9:0] write_word;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic [1:0] write_slot;
  logic [1:0] write_channel;

  logic aw_fire;
  logic w_fire;
  logic b_fire;
  logic ar_fire;
  logic r_fire;
  logic write_start;
  logic write_is_command;
  logic [1:0] write_kind;
  logic command_launch;
  logic command_done;
  logic response_now;
  logic aw_held_next;
  logic w_held_next;
  logic read_busy_next;

  assign aw_fire = axi_awvalid && axi_awready;
  assign w_fire = axi_wvalid && axi_wready;
  assign b_fire = axi_bvalid && axi_bready;
  assign ar_fire = axi_arvalid && axi_arready;
  assign r_fire = axi_rvalid && axi_rready;

  assign write_slot = write_word[4:3];
  assign write_channel = write_word[1:0];

  // command decode
  always_comb begin
    write_is_command = 1'b0;
    write_kind = CMD_FLUSH;
    if (write_word == WORD_FLUSH) begin
      write_is_command = write_strobe[0] && write_data[0];
      write_kind = CMD_FLUSH;
    end else if (write_word == WORD_STATUS) begin
      write_is_command = write_strobe[0] && write_data[1];
      write_kind = CMD_CLEAR;
    end else if (is_slot(write_word)) begin
      write_is_command = 1'b1;
      write_kind = CMD_SLOT;
    end else if (write_word == WORD_TILE_BASE || write_word == WORD_TILE_FORMAT) begin
      write_is_command = 1'b1;
      write_kind = CMD_TILE;
    end
  end

  // a new request waits for the previous acknowledge to fall, so that an
  // acknowledge still high from the core is not taken for the new command
  assign write_start = aw_held && w_held && !write_busy;
  assign command_launch = write_start && write_is_command && !cmd_ack;
  assign command_done = cmd_req && cmd_ack;
  assign response_now = (write_start && !write_is_command) || command_done;

  assign aw_held_next = b_fire ? 1'b0 : (aw_held || aw_fire);
  assign w_held_next = b_fire ? 1'b0 : (w_held || w_fire);
  assign read_busy_next = r_fire ? 1'b0 : (axi_rvalid || ar_fire);

  // write address and data capture
  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      write_word <= '0;
      write_data <= '0;
      write_strobe <= '0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      if (aw_fire) begin
        write_word <= axi_awaddr[11:2];
      end
      if (w_fire) begin
        write_data <= axi_wdata;
        write_strobe <= axi_wstrb;
      end
    end
  end

  // write execution and command request
  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      write_busy <= 1'b0;
      cmd_req <= 1'b0;
      cmd_kind <= CMD_FLUSH;
      axi_bresp <= RESP_OKAY;
    end else begin
      if (b_fire) begin
        write_busy <= 1'b0;
      end else if (response_now || command_launch) begin
        write_busy <= 1'b1;
      end
      if (command_launch) begin
        cmd_req <= 1'b1;
        cmd_kind <= write_kind;
      end else if (command_done) begin
        cmd_req <= 1'b0;
      end
      if (response_now) begin
        axi_bresp <= is_valid(write_word) ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  // landing on acknowledge
  logic [31:0] tile_base_next;

  assign tile_base_next = merge({tile_base, 14'd0}, write_data, write_strobe);

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      for (int s = 0; s < 4; s++) begin
        slot_ctrl[s] <= SLOT_CTRL_RESET;
        slot_const[s] <= '0;
      end
      tile_base <= '0;
      tile_fp16 <= 1'b0;
    end else if (command_done) begin
      for (int s = 0; s < 4; s++) begin
        if (cmd_kind == CMD_SLOT && write_slot == 2'(s) && write_channel == 2'd0 && !write_word[2]) begin
          slot_ctrl[s] <= merge(slot_ctrl[s], write_data, write_strobe) & SLOT_CTRL_MASK;
        end
        for (int c = 0; c < 4; c++) begin
          if (cmd_kind == CMD_SLOT && write_slot == 2'(s) && write_channel == 2'(c) && write_word[2]) begin
            slot_const[s][32*c +: 32] <= merge(slot_const[s][32*c +: 32], write_data, write_strobe);
          end
        end
      end
      if (cmd_kind == CMD_TILE && write_word == WORD_TILE_BASE) begin
        tile_base <= tile_base_next[31:14];
      end
      if (cmd_kind == CMD_TILE && write_word == WORD_TILE_FORMAT && write_strobe[0]) begin
        tile_fp16 <= write_data[0];
      end
    end
  end

  // handshake outputs
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      axi_awready <= logic_rst_n && !aw_held_next;
      axi_wready <= logic_rst_n && !w_held_next;
      axi_bvalid <= logic_rst_n && (b_fire ? 1'b0 : (axi_bvalid || response_now));
      axi_arready <= logic_rst_n && !read_busy_next;
      axi_rvalid <= logic_rst_n && read_busy_next;
    end
  end

  // read data
  logic [9:0] read_word;
  logic [31:0] read_value;
  logic [1:0] read_slot;
  logic [1:0] read_channel;
  logic command_pending;

  assign read_word = axi_araddr[11:2];
  assign read_slot = read_word[4:3];
  assign read_channel = read_word[1:0];
  assign command_pending = aw_held && w_held && write_is_command && (!write_busy || cmd_req);

  always_comb begin
    read_value = '0;
    if (read_word == WORD_ID) begin
      read_value = ID_VALUE;
    end else if (read_word == WORD_STATUS) begin
      read_value[0] = core_flush_busy || (command_pending && write_kind == CMD_FLUSH);
      read_value[1] = core_quad_dropped;
      read_value[2] = command_pending;
    end else if (read_word == WORD_TILE_BASE) begin
      read_value[31:14] = tile_base;
    end else if (read_word == WORD_TILE_FORMAT) begin
      read_value[0] = tile_fp16;
    end else if (is_slot(read_word) && !read_word[2]) begin
      read_value = slot_ctrl[read_slot];
    end else if (is_slot(read_word)) begin
      read_value = slot_const[read_slot][32*read_channel +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      axi_rdata <= '0;
      axi_rresp <= RESP_OKAY;
    end else if (ar_fire) begin
      axi_rdata <= read_value;
      axi_rresp <= is_valid(read_word) ? RESP_OKAY : RESP_SLVERR;
    end
  end

endmodule
