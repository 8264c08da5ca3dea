module rop_intake
  import rop_pkg::*;
(
  input  logic                     clk,
  input  logic                     port_rst_n,
  input  logic                     rst_n,

  input  logic                     quad_valid,
  output logic                     quad_ready,
  input  logic [511:0]             quad_color,
  input  logic [3:0]               quad_mask,
  input  logic [3:0]               quad_x,
  input  logic [4:0]               quad_y,
  input  logic [1:0]               quad_slot,

  input  logic                     fill_valid,
  output logic                     fill_ready,
  input  logic [127:0]             fill_data,
  input  logic [9:0]               fill_addr,

  input  logic                     tile_fp16,
  input  logic [3:0][31:0]         slot_ctrl,
  input  logic [3:0][127:0]        slot_const,
  input  logic                     hold_next,

  input  logic [QUEUE_BITS:0]      queue_count,
  input  logic [ENTRY_BITS:0]      entries_busy,
  output logic                     item_valid,
  output logic                     item_fill,
  output logic                     item_fp16,
  output logic [7:0]               item_addr,
  output logic [2:0]               item_bank,
  output logic [FILL_BITS-1:0]     item_fill_index,
  output logic [127:0]             item_src,
  output logic [127:0]             item_fs,
  output logic [127:0]             item_fd,
  output logic [11:0]              item_op,
  output logic                     item_clamp,

  input  logic [FILL_BITS-1:0]     fill_read_index,
  output logic [127:0]             fill_read_data,
  input  logic                     fill_taken,

  output logic                     quad_dropped,
  output logic                     idle
);

  localparam int QUAD_BITS = $clog2(QUAD_DEPTH);

  // port registers
  logic                  quad_accept;
  logic                  fill_accept;
  logic [3:0]            order;
  logic                  port_quad_valid;
  logic [511:0]          port_quad_color;
  logic [3:0]            port_quad_mask;
  logic [3:0]            port_quad_x;
  logic [4:0]            port_quad_y;
  logic [1:0]            port_quad_slot;
  logic                  port_quad_fp16;
  logic [3:0]            port_quad_order;
  logic                  port_fill_valid;
  logic [127:0]          port_fill_data;
  logic [9:0]            port_fill_addr;
  logic                  port_fill_fp16;
  logic [3:0]            port_fill_order;

  assign quad_accept = quad_valid && quad_ready;
  assign fill_accept = fill_valid && fill_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order <= '0;
      port_quad_valid <= 1'b0;
      port_fill_valid <= 1'b0;
    end else begin
      order <= order + {3'b000, quad_accept} + {3'b000, fill_accept};
      port_quad_valid <= quad_accept;
      port_fill_valid <= fill_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (quad_accept) begin
      port_quad_color <= quad_color;
      port_quad_mask <= quad_mask;
      port_quad_x <= quad_x;
      port_quad_y <= quad_y;
      port_quad_slot <= quad_slot;
      port_quad_fp16 <= tile_fp16;
      port_quad_order <= order + {3'b000, fill_accept};
    end
    if (fill_accept) begin
      port_fill_data <= fill_data;
      port_fill_addr <= fill_addr;
      port_fill_fp16 <= tile_fp16;
      port_fill_order <= order;
    end
  end

  // quad buffer
  logic [511:0]          buffer_color [QUAD_DEPTH];
  logic [3:0]            buffer_mask [QUAD_DEPTH];
  logic [3:0]            buffer_x [QUAD_DEPTH];
  logic [4:0]            buffer_y [QUAD_DEPTH];
  logic [1:0]            buffer_slot [QUAD_DEPTH];
  logic [QUAD_DEPTH-1:0] buffer_fp16;
  logic [3:0]            buffer_order [QUAD_DEPTH];
  logic [QUAD_BITS-1:0]  buffer_head;
  logic [QUAD_BITS:0]    buffer_used;

  // fill queue
  logic [127:0]          queue_data [FILL_DEPTH];
  logic [9:0]            queue_addr [FILL_DEPTH];
  logic [FILL_DEPTH-1:0] queue_fp16;
  logic [3:0]            queue_order [FILL_DEPTH];
  logic [FILL_BITS-1:0]  fill_head;
  logic [FILL_BITS-1:0]  fill_next;
  logic [FILL_BITS:0]    fill_used;
  logic [FILL_BITS:0]    fill_waiting;

  // sequencer
  logic                  quad_present;
  logic                  fill_present;
  logic                  take_fill;
  logic                  room;
  logic [3:0]            head_mask;
  logic                  head_drop;
  logic [1:0]            pixel;
  logic                  emit_pixel;
  logic                  emit_fill;
  logic                  pop_quad;

  logic                  stage_valid;
  logic                  stage_fill;
  logic                  stage_fp16;
  logic [7:0]            stage_addr;
  logic [2:0]            stage_bank;
  logic [FILL_BITS-1:0]  stage_fill_index;
  logic [1:0]            stage_slot;
  logic [127:0]          stage_src;
  logic                  side1_valid;
  logic                  side1_fill;
  logic                  side1_fp16;
  logic [7:0]            side1_addr;
  logic [2:0]            side1_bank;
  logic [FILL_BITS-1:0]  side1_fill_index;
  logic                  side2_valid;
  logic                  side2_fill;
  logic                  side2_fp16;
  logic [7:0]            side2_addr;
  logic [2:0]            side2_bank;
  logic [FILL_BITS-1:0]  side2_fill_index;

  logic [2:0]            items_ahead;
  logic [2:0]            pixels_ahead;

  assign quad_present = buffer_used != '0;
  assign fill_present = fill_waiting != '0;
  assign head_mask = buffer_mask[buffer_head];
  assign head_drop = !buffer_fp16[buffer_head] && buffer_y[buffer_head][4];

  always_comb begin
    logic [3:0] distance;
    distance = buffer_order[buffer_head] - queue_order[fill_next];
    take_fill = fill_present && (!quad_present || (distance != 4'd0 && !distance[3]));
  end

  assign items_ahead = {2'b00, stage_valid} + {2'b00, side1_valid} + {2'b00, side2_valid};
  assign pixels_ahead = {2'b00, stage_valid && !stage_fill} + {2'b00, side1_valid && !side1_fill}
                        + {2'b00, side2_valid && !side2_fill};
  assign room = queue_count + (QUEUE_BITS + 1)'(items_ahead) < (QUEUE_BITS + 1)'(ISSUE_DEPTH)
                && entries_busy + (ENTRY_BITS + 1)'(pixels_ahead) < (ENTRY_BITS + 1)'(FLIGHT_ENTRIES);

  assign pixel = head_mask[0] ? 2'd0 : head_mask[1] ? 2'd1 : head_mask[2] ? 2'd2 : 2'd3;
  assign emit_fill = take_fill && room;
  assign emit_pixel = !take_fill && quad_present && !head_drop && head_mask != 4'b0000 && room;
  assign pop_quad = !take_fill && quad_present
                    && (head_drop || head_mask == 4'b0000 || (emit_pixel && (head_mask & (head_mask - 4'd1)) == 4'b0000));
  assign quad_dropped = pop_quad && head_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_head <= '0;
      buffer_used <= '0;
      fill_head <= '0;
      fill_next <= '0;
      fill_used <= '0;
      fill_waiting <= '0;
    end else begin
      buffer_head <= buffer_head + QUAD_BITS'(pop_quad);
      buffer_used <= buffer_used + (QUAD_BITS + 1)'(port_quad_valid) - (QUAD_BITS + 1)'(pop_quad);
      fill_head <= fill_head + FILL_BITS'(fill_taken);
      fill_next <= fill_next + FILL_BITS'(emit_fill);
      fill_used <= fill_used + (FILL_BITS + 1)'(port_fill_valid) - (FILL_BITS + 1)'(fill_taken);
      fill_waiting <= fill_waiting + (FILL_BITS + 1)'(port_fill_valid) - (FILL_BITS + 1)'(emit_fill);
    end
  end

  always_ff @(posedge clk) begin
    logic [QUAD_BITS-1:0] quad_tail;
    logic [FILL_BITS-1:0] fill_tail;
    quad_tail = buffer_head + buffer_used[QUAD_BITS-1:0];
    fill_tail = fill_head + fill_used[FILL_BITS-1:0];
    if (port_quad_valid) begin
      buffer_color[quad_tail] <= port_quad_color;
      buffer_x[quad_tail] <= port_quad_x;
      buffer_y[quad_tail] <= port_quad_y;
      buffer_slot[quad_tail] <= port_quad_slot;
      buffer_fp16[quad_tail] <= port_quad_fp16;
      buffer_order[quad_tail] <= port_quad_order;
    end
    if (port_fill_valid) begin
      queue_data[fill_tail] <= port_fill_data;
      queue_addr[fill_tail] <= port_fill_addr;
      queue_fp16[fill_tail] <= port_fill_fp16;
      queue_order[fill_tail] <= port_fill_order;
    end
  end

  always_ff @(posedge clk) begin
    logic [QUAD_BITS-1:0] quad_tail;
    quad_tail = buffer_head + buffer_used[QUAD_BITS-1:0];
    if (emit_pixel)
      buffer_mask[buffer_head] <= head_mask & (head_mask - 4'd1);
    if (port_quad_valid)
      buffer_mask[quad_tail] <= port_quad_mask;
  end

  assign fill_read_data = queue_data[fill_read_index];

  // readies
  logic [QUAD_BITS:0] buffer_used_next;
  logic [FILL_BITS:0] fill_used_next;

  assign buffer_used_next = buffer_used + (QUAD_BITS + 1)'(port_quad_valid) - (QUAD_BITS + 1)'(pop_quad);
  assign fill_used_next = fill_used + (FILL_BITS + 1)'(port_fill_valid) - (FILL_BITS + 1)'(fill_taken);

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      quad_ready <= 1'b0;
      fill_ready <= 1'b0;
    end else begin
      quad_ready <= !hold_next && rst_n
                    && buffer_used_next + (QUAD_BITS + 1)'(quad_accept) < (QUAD_BITS + 1)'(QUAD_DEPTH);
      fill_ready <= !hold_next && rst_n
                    && fill_used_next + (FILL_BITS + 1)'(fill_accept) < (FILL_BITS + 1)'(FILL_DEPTH);
    end
  end

  // sequencer register
  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= 1'b0;
    else
      stage_valid <= emit_pixel || emit_fill;
  end

  always_ff @(posedge clk) begin
    logic [9:0] word;
    logic [3:0] qx;
    logic [4:0] qy;
    word = queue_addr[fill_next];
    qx = buffer_x[buffer_head];
    qy = buffer_y[buffer_head];
    stage_fill <= take_fill;
    stage_fill_index <= fill_next;
    stage_slot <= buffer_slot[buffer_head];
    stage_src <= buffer_color[buffer_head][128*pixel +: 128];
    if (take_fill) begin
      stage_fp16 <= queue_fp16[fill_next];
      if (queue_fp16[fill_next]) begin
        stage_addr <= {word[9:6], word[3:0]};
        stage_bank <= {word[5], word[4], 1'b0};
      end else begin
        stage_addr <= {word[9:6], word[4:1]};
        stage_bank <= {word[5], word[0], 1'b0};
      end
    end else begin
      stage_fp16 <= buffer_fp16[buffer_head];
      if (buffer_fp16[buffer_head]) begin
        stage_addr <= {qy[4:1], qx};
        stage_bank <= {qy[0], pixel};
      end else begin
        stage_addr <= {qy[3:0], qx};
        stage_bank <= {pixel, 1'b0};
      end
    end
  end

  // factor stage
  logic [31:0]  stage_ctrl;
  logic [127:0] stage_const;

  assign stage_ctrl = slot_ctrl[stage_slot];
  assign stage_const = slot_const[stage_slot];

  rop_factor factor (
    .clk       (clk),
    .in_valid  (stage_valid && !stage_fill),
    .in_fp16   (stage_fp16),
    .in_src    (stage_src),
    .in_ctrl   (stage_ctrl),
    .in_const  (stage_const),
    .out_valid (),
    .out_src   (item_src),
    .out_fs    (item_fs),
    .out_fd    (item_fd),
    .out_op    (item_op),
    .out_clamp (item_clamp)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side1_valid <= 1'b0;
      side2_valid <= 1'b0;
    end else begin
      side1_valid <= stage_valid;
      side2_valid <= side1_valid;
    end
  end

  always_ff @(posedge clk) begin
    side1_fill <= stage_fill;
    side1_fp16 <= stage_fp16;
    side1_addr <= stage_addr;
    side1_bank <= stage_bank;
    side1_fill_index <= stage_fill_index;
    side2_fill <= side1_fill;
    side2_fp16 <= side1_fp16;
    side2_addr <= side1_addr;
    side2_bank <= side1_bank;
    side2_fill_index <= side1_fill_index;
  end

  assign item_valid = side2_valid;
  assign item_fill = side2_fill;
  assign item_fp16 = side2_fp16;
  assign item_addr = side2_addr;
  assign item_bank = side2_bank;
  assign item_fill_index = side2_fill_index;

  assign idle = !port_quad_valid && !port_fill_valid && buffer_used == '0 && fill_used == '0
                && !stage_valid && !side1_valid && !side2_valid;

endmodule
