module rop_tile
  import rop_pkg::*;
(
  input  logic                     clk,
  input  logic                     port_rst_n,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic [BANKS-1:0]         issue_ce,
  input  logic [BANKS-1:0]         issue_we,
  input  logic [BANKS-1:0][7:0]    issue_addr,
  input  logic [BANKS-1:0][63:0]   bank_wdata,
  output logic [BANKS-1:0][63:0]   bank_rdata,

  output logic                     evict_valid,
  input  logic                     evict_ready,
  output logic [127:0]             evict_data,
  output logic [31:0]              evict_addr,

  input  logic                     cmd_req,
  input  logic [1:0]               cmd_kind,
  output logic                     cmd_ack,
  input  logic [31:14]             tile_base,
  input  logic                     tile_fp16,

  input  logic                     quad_dropped,
  input  logic                     intake_idle,
  input  logic                     issue_idle,
  output logic                     hold_next,
  output logic                     flush_busy,
  output logic                     dropped
);

  localparam int EVICT_BITS = $clog2(EVICT_DEPTH);

  // command handling
  logic        flush_active;
  logic        pause;
  logic        evict_running;
  logic        evict_idle;
  logic        drained;
  logic        flush_active_next;
  logic        pause_next;
  logic        ack_next;
  logic        dropped_next;
  logic        flush_start;
  logic        last_read;
  logic [31:14] evict_base;
  logic        evict_fp16;

  assign drained = intake_idle && issue_idle;

  always_comb begin
    flush_active_next = flush_active && !last_read;
    pause_next = pause;
    ack_next = cmd_ack;
    dropped_next = dropped;
    flush_start = 1'b0;

    if (!cmd_req) begin
      ack_next = 1'b0;
      pause_next = 1'b0;
    end else if (!cmd_ack) begin
      case (cmd_kind)
        CMD_FLUSH: begin
          if (!flush_active && evict_idle) begin
            flush_active_next = 1'b1;
            flush_start = 1'b1;
            ack_next = 1'b1;
          end
        end
        CMD_CLEAR: begin
          dropped_next = 1'b0;
          ack_next = 1'b1;
        end
        CMD_SLOT: begin
          pause_next = 1'b1;
          if (pause && drained)
            ack_next = 1'b1;
        end
        default: begin
          pause_next = 1'b1;
          if (pause && drained && !flush_active && evict_idle)
            ack_next = 1'b1;
        end
      endcase
    end

    if (quad_dropped)
      dropped_next = 1'b1;
  end

  assign hold_next = flush_active_next || pause_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_active <= 1'b0;
      pause <= 1'b0;
      cmd_ack <= 1'b0;
      dropped <= 1'b0;
    end else begin
      flush_active <= flush_active_next;
      pause <= pause_next;
      cmd_ack <= ack_next;
      dropped <= dropped_next;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_start) begin
      evict_base <= tile_base;
      evict_fp16 <= tile_fp16;
    end
  end

  assign flush_busy = flush_active;

  // eviction reads
  logic [9:0]            evict_word;
  logic                  read_valid;
  logic [7:0]            read_addr;
  logic [2:0]            read_bank;
  logic                  read1_valid;
  logic [9:0]            read1_word;
  logic [2:0]            read1_bank;
  logic                  read2_valid;
  logic [9:0]            read2_word;
  logic [2:0]            read2_bank;
  logic [127:0]          fifo_data [EVICT_DEPTH];
  logic [9:0]            fifo_word [EVICT_DEPTH];
  logic [EVICT_BITS-1:0] fifo_head;
  logic [EVICT_BITS:0]   fifo_used;
  logic                  fifo_pop;

  assign read_valid = evict_running
                      && fifo_used + (EVICT_BITS + 1)'(read1_valid) + (EVICT_BITS + 1)'(read2_valid)
                         < (EVICT_BITS + 1)'(EVICT_DEPTH);
  assign last_read = read_valid && evict_word == 10'd1023;

  always_comb begin
    if (evict_fp16) begin
      read_addr = {evict_word[9:6], evict_word[3:0]};
      read_bank = {evict_word[5], evict_word[4], 1'b0};
    end else begin
      read_addr = {evict_word[9:6], evict_word[4:1]};
      read_bank = {evict_word[5], evict_word[0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_running <= 1'b0;
      evict_word <= '0;
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
    end else begin
      if (flush_active && drained && !evict_running)
        evict_running <= 1'b1;
      else if (last_read)
        evict_running <= 1'b0;
      if (read_valid)
        evict_word <= evict_word + 10'd1;
      read1_valid <= read_valid;
      read2_valid <= read1_valid;
    end
  end

  always_ff @(posedge clk) begin
    read1_word <= evict_word;
    read1_bank <= read_bank;
    read2_word <= read1_word;
    read2_bank <= read1_bank;
  end

  // eviction buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_head <= '0;
      fifo_used <= '0;
    end else begin
      fifo_head <= fifo_head + EVICT_BITS'(fifo_pop);
      fifo_used <= fifo_used + (EVICT_BITS + 1)'(read2_valid) - (EVICT_BITS + 1)'(fifo_pop);
    end
  end

  always_ff @(posedge clk) begin
    logic [EVICT_BITS-1:0] tail;
    tail = fifo_head + fifo_used[EVICT_BITS-1:0];
    if (read2_valid) begin
      fifo_data[tail] <= {bank_rdata[read2_bank | 3'd1], bank_rdata[read2_bank]};
      fifo_word[tail] <= read2_word;
    end
  end

  assign fifo_pop = fifo_used != '0 && (!evict_valid || evict_ready);

  // evict port registers
  always_ff @(posedge clk) begin
    if (!port_rst_n)
      evict_valid <= 1'b0;
    else if (!rst_n)
      evict_valid <= 1'b0;
    else if (fifo_pop)
      evict_valid <= 1'b1;
    else if (evict_ready)
      evict_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      evict_data <= fifo_data[fifo_head];
      evict_addr <= {evict_base, fifo_word[fifo_head], 4'b0000};
    end
  end

  assign evict_idle = !evict_running && !read1_valid && !read2_valid && fifo_used == '0 && !evict_valid;

  // banks
  logic [BANKS-1:0] ce_next;
  logic [BANKS-1:0] we_next;
  logic [7:0]       addr_next [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic evict_here;
      evict_here = read_valid && (3'(b) == read_bank || 3'(b) == (read_bank | 3'd1));
      ce_next[b] = issue_ce[b] || evict_here;
      we_next[b] = issue_we[b];
      addr_next[b] = evict_here ? read_addr : issue_addr[b];
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : banks
    rop_bank bank (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .ce_next   (ce_next[b]),
      .we_next   (we_next[b]),
      .addr_next (addr_next[b]),
      .wdata     (bank_wdata[b]),
      .rdata     (bank_rdata[b])
    );
  end

  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!(read_valid && |issue_ce))
        else $error("eviction read collides with a blend or fill access");
  end

endmodule
