`timescale 1ns / 1ps

module tb_rop_regs;
  import rop_pkg::*;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic port_rst_n;
  logic logic_rst_n;

  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [11:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  logic cmd_req;
  logic [1:0] cmd_kind;
  logic cmd_ack = 1'b0;
  logic core_flush_busy = 1'b0;
  logic core_quad_dropped = 1'b0;
  logic [3:0][31:0] slot_ctrl;
  logic [3:0][127:0] slot_const;
  logic [31:14] tile_base;
  logic tile_fp16;

  int passed = 0;
  int failed = 0;

  always #1.111 clk = ~clk;

  rop_reset_sync reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .port_rst_n(port_rst_n),
    .logic_rst_n(logic_rst_n)
  );

  rop_regs dut (
    .clk(clk),
    .port_rst_n(port_rst_n),
    .logic_rst_n(logic_rst_n),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .cmd_req(cmd_req),
    .cmd_kind(cmd_kind),
    .cmd_ack(cmd_ack),
    .core_flush_busy(core_flush_busy),
    .core_quad_dropped(core_quad_dropped),
    .slot_ctrl(slot_ctrl),
    .slot_const(slot_const),
    .tile_base(tile_base),
    .tile_fp16(tile_fp16)
  );

  task automatic check(input string name, input logic [31:0] got, input logic [31:0] want);
    if (got === want) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: got %h, expected %h at %0t", name, got, want, $time);
    end
  endtask

  task automatic error(input string message);
    failed++;
    $display("FAIL %s at %0t", message, $time);
  endtask

  // register model
  logic [31:0] model_ctrl [4];
  logic [31:0] model_const [4][4];
  logic [31:0] model_base;
  logic model_fp16;

  task automatic model_reset();
    for (int s = 0; s < 4; s++) begin
      model_ctrl[s] = 32'h0000_0101;
      for (int c = 0; c < 4; c++) begin
        model_const[s][c] = '0;
      end
    end
    model_base = '0;
    model_fp16 = 1'b0;
  endtask

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] result;
    for (int i = 0; i < 4; i++) begin
      result[8*i +: 8] = strobe[i] ? data[8*i +: 8] : old_value[8*i +: 8];
    end
    return result;
  endfunction

  // expected kind of a write, -1 when it is no command
  function automatic int model_kind(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe);
    logic [9:0] word;
    word = addr[11:2];
    if (word == 10'h002) begin
      return (strobe[0] && data[0]) ? int'(CMD_FLUSH) : -1;
    end
    if (word == 10'h001) begin
      return (strobe[0] && data[1]) ? int'(CMD_CLEAR) : -1;
    end
    if (word == 10'h004 || word == 10'h005) begin
      return int'(CMD_TILE);
    end
    if (word >= 10'h040 && word <= 10'h05f && (word[2] || word[1:0] == 2'd0)) begin
      return int'(CMD_SLOT);
    end
    return -1;
  endfunction

  function automatic logic model_valid(input logic [11:0] addr);
    logic [9:0] word;
    word = addr[11:2];
    if (word <= 10'h002 || word == 10'h004 || word == 10'h005) begin
      return 1'b1;
    end
    return word >= 10'h040 && word <= 10'h05f && (word[2] || word[1:0] == 2'd0);
  endfunction

  task automatic model_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe);
    logic [9:0] word;
    word = addr[11:2];
    if (word == 10'h004) begin
      model_base = merge(model_base, data, strobe) & 32'hffff_c000;
    end else if (word == 10'h005) begin
      model_fp16 = strobe[0] ? data[0] : model_fp16;
    end else if (model_kind(addr, data, strobe) == int'(CMD_SLOT)) begin
      if (word[2]) begin
        model_const[word[4:3]][word[1:0]] = merge(model_const[word[4:3]][word[1:0]], data, strobe);
      end else begin
        model_ctrl[word[4:3]] = merge(model_ctrl[word[4:3]], data, strobe) & 32'h0177_7777;
      end
    end
  endtask

  function automatic logic [31:0] model_read(input logic [11:0] addr);
    logic [9:0] word;
    word = addr[11:2];
    case (word)
      10'h000: return 32'h524f_5001;
      10'h001: return {29'd0, 1'b0, core_quad_dropped, core_flush_busy};
      10'h004: return model_base;
      10'h005: return {31'd0, model_fp16};
      default: ;
    endcase
    if (model_valid(addr) && word >= 10'h040) begin
      return word[2] ? model_const[word[4:3]][word[1:0]] : model_ctrl[word[4:3]];
    end
    return '0;
  endfunction

  task automatic check_outputs(input string name);
    for (int s = 0; s < 4; s++) begin
      check($sformatf("%s slot_ctrl[%0d]", name, s), slot_ctrl[s], model_ctrl[s]);
      for (int c = 0; c < 4; c++) begin
        check($sformatf("%s slot_const[%0d][%0d]", name, s, c), slot_const[s][32*c +: 32], model_const[s][c]);
      end
    end
    check({name, " tile_base"}, {tile_base, 14'd0}, model_base);
    check({name, " tile_fp16"}, 32'(tile_fp16), 32'(model_fp16));
  endtask

  // core side of the command handshake
  int ack_delay = 2;
  int ack_fall_delay = 1;
  bit ack_enable = 1'b1;
  int ack_count = 0;
  int kinds [$];
  logic req_before = 1'b0;

  always @(posedge clk) begin
    if (cmd_req && !cmd_ack && ack_enable) begin
      if (ack_count >= ack_delay) begin
        cmd_ack <= 1'b1;
        ack_count <= 0;
      end else begin
        ack_count <= ack_count + 1;
      end
    end else if (!cmd_req && cmd_ack) begin
      if (ack_count >= ack_fall_delay) begin
        cmd_ack <= 1'b0;
        ack_count <= 0;
      end else begin
        ack_count <= ack_count + 1;
      end
    end else begin
      ack_count <= 0;
    end
  end

  // protocol monitors
  logic [1:0] kind_before = '0;
  logic ack_before = 1'b0;
  logic bvalid_before = 1'b0;
  logic bready_before = 1'b0;
  logic [1:0] bresp_before = '0;
  logic rvalid_before = 1'b0;
  logic rready_before = 1'b0;
  logic [31:0] rdata_before = '0;
  logic [1:0] rresp_before = '0;

  // sample after the master's drivers of the falling edge have settled, to
  // avoid a race with them
  always @(negedge clk) begin
    #0.3;
    if (!logic_rst_n && (axi_awvalid && axi_awready || axi_wvalid && axi_wready || axi_arvalid && axi_arready)) begin
      error("transfer accepted while the logic is in reset");
    end
    if (cmd_req && !req_before) begin
      kinds.push_back(int'(cmd_kind));
      if (ack_before) begin
        error("request raised while the acknowledge is still high");
      end
    end
    if (req_before && cmd_req && cmd_kind != kind_before) begin
      error("command kind changed while requested");
    end
    if (req_before && !cmd_req && !ack_before && logic_rst_n) begin
      error("request dropped before the acknowledge");
    end
    if (bvalid_before && !bready_before && (!axi_bvalid || axi_bresp != bresp_before) && port_rst_n) begin
      error("write response changed before it was taken");
    end
    if (rvalid_before && !rready_before && (!axi_rvalid || axi_rdata != rdata_before || axi_rresp != rresp_before) && port_rst_n) begin
      error("read response changed before it was taken");
    end
    req_before = cmd_req;
    kind_before = cmd_kind;
    ack_before = cmd_ack;
    bvalid_before = axi_bvalid;
    bready_before = axi_bready;
    bresp_before = axi_bresp;
    rvalid_before = axi_rvalid;
    rready_before = axi_rready;
    rdata_before = axi_rdata;
    rresp_before = axi_rresp;
  end

  // axi master
  task automatic send_address(input logic [11:0] addr, input int delay);
    repeat (delay) @(negedge clk);
    axi_awaddr = addr;
    axi_awvalid = 1'b1;
    while (!axi_awready) @(negedge clk);
    @(negedge clk);
    axi_awvalid = 1'b0;
    axi_awaddr = 12'hx;
  endtask

  task automatic send_data(input logic [31:0] data, input logic [3:0] strobe, input int delay);
    repeat (delay) @(negedge clk);
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_wvalid = 1'b1;
    while (!axi_wready) @(negedge clk);
    @(negedge clk);
    axi_wvalid = 1'b0;
    axi_wdata = 32'hx;
    axi_wstrb = 4'hx;
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                           input int address_delay = 0, input int data_delay = 0, input int response_delay = 0);
    int kind;
    int wait_cycles;
    kind = model_kind(addr, data, strobe);
    kinds.delete();
    fork
      send_address(addr, address_delay);
      send_data(data, strobe, data_delay);
    join

    // old values stay on the outputs until the response
    wait_cycles = 0;
    while (!axi_bvalid && wait_cycles < 200) begin
      check_outputs($sformatf("write %h before response", addr));
      @(negedge clk);
      wait_cycles++;
    end
    if (!axi_bvalid) begin
      error($sformatf("no write response for %h", addr));
      return;
    end
    model_write(addr, data, strobe);
    check_outputs($sformatf("write %h landed with response", addr));
    check($sformatf("write %h bresp", addr), 32'(axi_bresp), model_valid(addr) ? 32'(OKAY) : 32'(SLVERR));
    if (axi_awready || axi_wready) begin
      error("write channel ready while a response is waiting");
    end
    repeat (response_delay) @(negedge clk);
    axi_bready = 1'b1;
    @(negedge clk);
    axi_bready = 1'b0;
    if (kind < 0) begin
      check($sformatf("write %h raised no command", addr), kinds.size(), 0);
    end else begin
      check($sformatf("write %h raised one command", addr), kinds.size(), 1);
      if (kinds.size() == 1) begin
        check($sformatf("write %h command kind", addr), kinds[0], kind);
      end
    end
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          input int response_delay = 0);
    axi_araddr = addr;
    axi_arvalid = 1'b1;
    while (!axi_arready) @(negedge clk);
    @(negedge clk);
    axi_arvalid = 1'b0;
    axi_araddr = 12'hx;
    if (!axi_rvalid) begin
      error($sformatf("read %h not answered one cycle after the address", addr));
    end
    while (!axi_rvalid) @(negedge clk);
    data = axi_rdata;
    resp = axi_rresp;
    repeat (response_delay) begin
      @(negedge clk);
      if (axi_arready) begin
        error("read address ready while a response is waiting");
      end
    end
    axi_rready = 1'b1;
    @(negedge clk);
    axi_rready = 1'b0;
  endtask

  task automatic read_check(input logic [11:0] addr, input int response_delay = 0);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(addr, data, resp, response_delay);
    check($sformatf("read %h data", addr), data, model_read(addr));
    check($sformatf("read %h rresp", addr), 32'(resp), model_valid(addr) ? 32'(OKAY) : 32'(SLVERR));
  endtask

  task automatic apply_reset(input real offset);
    @(posedge clk);
    #(offset);
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    #(offset);
    rst_n = 1'b1;
    model_reset();
    while (!logic_rst_n) @(negedge clk);
  endtask

  logic [11:0] all_addresses [$];
  logic [11:0] bad_addresses [$] = '{12'h00c, 12'h018, 12'h0fc, 12'h104, 12'h108, 12'h10c, 12'h124, 12'h180, 12'h200, 12'hffc};

  initial begin
    logic [31:0] data;
    logic [1:0] resp;
    int cycles;

    for (int s = 0; s < 4; s++) begin
      all_addresses.push_back(12'h100 + 12'(32 * s));
      for (int c = 0; c < 4; c++) begin
        all_addresses.push_back(12'h110 + 12'(32 * s + 4 * c));
      end
    end
    all_addresses.push_back(12'h010);
    all_addresses.push_back(12'h014);

    // reset and reset values
    model_reset();
    apply_reset(0.4);
    @(negedge clk);
    check("awready after reset", 32'(axi_awready), 1);
    check("arready after reset", 32'(axi_arready), 1);
    check_outputs("reset");
    read_check(12'h000);
    read_check(12'h003);
    read_check(12'h004);
    read_check(12'h008);
    foreach (all_addresses[i]) read_check(all_addresses[i]);

    // full writes and read back
    foreach (all_addresses[i]) begin
      axi_write(all_addresses[i], $urandom(), 4'hf);
    end
    foreach (all_addresses[i]) read_check(all_addresses[i]);

    // byte strobes
    for (int i = 0; i < 40; i++) begin
      axi_write(all_addresses[$urandom_range(all_addresses.size() - 1)], $urandom(), 4'($urandom()));
    end
    foreach (all_addresses[i]) read_check(all_addresses[i] | 12'($urandom_range(3)));

    // errors and writes that are no command
    foreach (bad_addresses[i]) begin
      axi_write(bad_addresses[i], 32'hffff_ffff, 4'hf);
      read_check(bad_addresses[i]);
    end
    axi_write(12'h000, 32'h0, 4'hf);
    read_check(12'h000);
    axi_write(12'h008, 32'hffff_fffe, 4'hf);
    axi_write(12'h008, 32'h1, 4'he);
    axi_write(12'h004, 32'hffff_fffd, 4'hf);
    axi_write(12'h004, 32'h2, 4'hd);

    // commands
    axi_write(12'h008, 32'h1, 4'h1);
    axi_write(12'h004, 32'h2, 4'h1);

    // address and data in either order
    axi_write(12'h110, 32'h3f80_0000, 4'hf, 5, 0);
    axi_write(12'h114, 32'h3f00_0000, 4'hf, 0, 5);
    axi_write(12'h118, 32'h3e80_0000, 4'hf, 3, 3);
    check_outputs("ordering");

    // response back-pressure
    axi_write(12'h130, 32'h1234_5678, 4'hf, 0, 0, 7);
    read_check(12'h130, 9);
    read_check(12'h0f0, 4);

    // live core status
    core_flush_busy = 1'b1;
    read_check(12'h004);
    core_quad_dropped = 1'b1;
    core_flush_busy = 1'b0;
    read_check(12'h004);
    core_quad_dropped = 1'b0;

    // slow acknowledge with reads while the command waits
    ack_delay = 30;
    ack_fall_delay = 4;
    fork
      axi_write(12'h120, 32'h0100_3325, 4'hf);
      begin
        repeat (4) @(negedge clk);
        axi_read(12'h004, data, resp);
        check("cmd_busy while waiting", data, 32'h4);
        read_check(12'h120);
        axi_read(12'h004, data, resp, 3);
        check("cmd_busy after back-pressure", data, 32'h4);
      end
    join
    read_check(12'h120);
    read_check(12'h004);
    fork
      axi_write(12'h008, 32'h1, 4'hf);
      begin
        repeat (4) @(negedge clk);
        axi_read(12'h004, data, resp);
        check("flush busy while the flush waits", data, 32'h5);
      end
    join
    ack_fall_delay = 12;
    axi_write(12'h014, 32'h1, 4'hf);
    axi_write(12'h010, 32'h8000_4000, 4'hf);
    read_check(12'h014);
    read_check(12'h010);
    ack_delay = 2;
    ack_fall_delay = 1;

    // cfg reset while a command waits for its acknowledge
    ack_enable = 1'b0;
    kinds.delete();
    fork
      send_address(12'h100, 0);
      send_data(32'h0000_2231, 4'hf, 0);
    join
    while (!cmd_req) @(negedge clk);
    repeat (3) @(negedge clk);
    apply_reset(0.7);
    ack_enable = 1'b1;
    cycles = 0;
    while (cycles < 40) begin
      @(negedge clk);
      if (cmd_req || axi_bvalid) begin
        error("command or response after a cfg reset");
      end
      cycles++;
    end
    check("one command before the reset", kinds.size(), 1);
    check_outputs("after reset in mid command");
    read_check(12'h100);

    // reset when the acknowledge rises, which stays high for a while
    ack_delay = 3;
    ack_fall_delay = 30;
    fork
      send_address(12'h100, 0);
      send_data(32'h0000_2231, 4'hf, 0);
    join
    while (!cmd_ack) @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    model_reset();
    while (!logic_rst_n) @(negedge clk);

    // first cycle after the reset, with the old acknowledge still high
    check("ack still high", 32'(cmd_ack), 1);
    axi_bready = 1'b0;
    fork
      axi_write(12'h100, 32'h0000_1201, 4'hf);
      begin
        while (cmd_ack) begin
          if (cmd_req) begin
            error("request raised over the old acknowledge");
          end
          @(negedge clk);
        end
      end
    join
    read_check(12'h100);
    ack_delay = 2;
    ack_fall_delay = 1;

    // write and read in the first cycle after a reset
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    model_reset();
    while (!axi_awready) @(negedge clk);
    check("logic out of reset with the first ready", 32'(logic_rst_n), 1);
    fork
      axi_write(12'h11c, 32'h3f80_0000, 4'hf);
      read_check(12'h000);
    join
    read_check(12'h11c);

    // reset across busy channels
    ack_delay = 20;
    axi_awaddr = 12'h118;
    axi_awvalid = 1'b1;
    axi_wdata = 32'h4000_0000;
    axi_wstrb = 4'hf;
    axi_wvalid = 1'b1;
    axi_araddr = 12'h118;
    axi_arvalid = 1'b1;
    @(negedge clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    repeat (5) @(negedge clk);
    check("write waits before the reset", 32'(cmd_req), 1);
    check("read waits before the reset", 32'(axi_rvalid), 1);
    #0.3;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    check("bvalid in reset", 32'(axi_bvalid), 0);
    check("rvalid in reset", 32'(axi_rvalid), 0);
    check("awready in reset", 32'(axi_awready), 0);
    check("arready in reset", 32'(axi_arready), 0);
    rst_n = 1'b1;
    model_reset();
    while (!logic_rst_n) @(negedge clk);
    ack_delay = 2;
    repeat (40) @(negedge clk);
    foreach (all_addresses[i]) read_check(all_addresses[i]);
    axi_write(12'h118, 32'h4000_0000, 4'hf);
    read_check(12'h118);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
