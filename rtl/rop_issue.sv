module rop_issue
  import rop_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              item_valid,
  input  logic                              item_fill,
  input  logic                              item_fp16,
  input  logic [7:0]                        item_addr,
  input  logic [2:0]                        item_bank,
  input  logic [FILL_BITS-1:0]              item_fill_index,
  input  logic [127:0]                      item_src,
  input  logic [127:0]                      item_fs,
  input  logic [127:0]                      item_fd,
  input  logic [11:0]                       item_op,
  input  logic                              item_clamp,
  output logic [QUEUE_BITS:0]               queue_count,
  output logic [ENTRY_BITS:0]               entries_busy,

  output logic [FILL_BITS-1:0]              fill_read_index,
  input  logic [127:0]                      fill_read_data,
  output logic                              fill_taken,

  output logic [LANES-1:0]                  p1_valid,
  output logic [LANES-1:0]                  p1_fp16,
  output logic [LANES-1:0][2:0]             p1_op,
  output logic [LANES-1:0]                  p1_clamp,
  output logic [LANES-1:0][31:0]            p1_src,
  output logic [LANES-1:0][31:0]            p1_fs,
  output logic [LANES-1:0][31:0]            p1_fd,

  output logic [LANES-1:0][BANKS-1:0]       dst_bank,
  output logic [LANES-1:0][1:0]             dst_field,
  output logic [LANES-1:0]                  dst_fp16,
  output logic [LANES-1:0]                  dst_forward,
  output logic [LANES-1:0][LANES-1:0]       dst_source,
  output logic [LANES-1:0]                  dst_hold,

  output logic [BANKS-1:0][3:0][LANES-1:0]  write_result,
  output logic [BANKS-1:0][3:0][LANES-1:0]  write_hold,
  output logic [BANKS-1:0]                  write_fp16,
  output logic [BANKS-1:0]                  write_fill,
  output logic [127:0]                      write_fill_data,

  output logic [BANKS-1:0]                  bank_ce,
  output logic [BANKS-1:0]                  bank_we,
  output logic [BANKS-1:0][7:0]             bank_addr,

  output logic                              idle
);

  localparam bit SPLIT_WORDS = (LANES != 4);
  localparam int RECORD_DEPTH = SPLIT_WORDS ? 15 : 14;
  localparam int PIXELS = SPLIT_WORDS ? 2 : 1;

  // issue queue
  logic [ISSUE_DEPTH-1:0]                queue_fill;
  logic [ISSUE_DEPTH-1:0]                queue_fp16;
  logic [7:0]                            queue_addr [ISSUE_DEPTH];
  logic [2:0]                            queue_bank [ISSUE_DEPTH];
  logic [FILL_BITS-1:0]                  queue_fill_index [ISSUE_DEPTH];
  logic [127:0]                          queue_src [ISSUE_DEPTH];
  logic [127:0]                          queue_fs [ISSUE_DEPTH];
  logic [127:0]                          queue_fd [ISSUE_DEPTH];
  logic [11:0]                           queue_op [ISSUE_DEPTH];
  logic [ISSUE_DEPTH-1:0]                queue_clamp;
  logic [ENTRY_BITS-1:0]                 queue_entry [ISSUE_DEPTH];
  logic [ISSUE_DEPTH-1:0]                queue_hit_valid;
  logic [ENTRY_BITS-1:0]                 queue_hit [ISSUE_DEPTH];
  logic [FLIGHT_ENTRIES-1:0]             queue_fill_hits [ISSUE_DEPTH];
  logic [3:0]                            queue_remaining [ISSUE_DEPTH];
  logic [3:0]                            queue_waited [ISSUE_DEPTH];
  logic [QUEUE_BITS-1:0]                 queue_head;
  logic [QUEUE_BITS:0]                   queue_used;

  // in-flight table
  logic [FLIGHT_ENTRIES-1:0]             entry_busy;
  logic [FLIGHT_ENTRIES-1:0]             entry_issued;
  logic [FLIGHT_ENTRIES-1:0]             entry_visible;
  logic [7:0]                            entry_addr [FLIGHT_ENTRIES];
  logic [2:0]                            entry_bank [FLIGHT_ENTRIES];
  logic [FLIGHT_ENTRIES-1:0]             entry_fp16;
  logic [4:0]                            entry_age [FLIGHT_ENTRIES];
  logic [3:0]                            entry_late [FLIGHT_ENTRIES];
  logic [LANE_BITS-1:0]                  entry_lane [FLIGHT_ENTRIES][4];
  logic [ENTRY_BITS-1:0]                 assign_pointer;

  // job records, stage k is k cycles after issue
  // A record holds up to two pixels (one with four lanes, where a pixel fills every lane) and one job a lane.
  // The records are packed, because unpacked arrays become memories that synthesis widens and renames.
  logic [RECORD_DEPTH:1][LANES-1:0]                  record_valid;
  logic [RECORD_DEPTH:1][LANES-1:0]                  record_second;
  logic [RECORD_DEPTH:1][LANES-1:0][1:0]             record_channel;
  logic [RECORD_DEPTH:1][LANES-1:0]                  record_word_last;
  logic [RECORD_DEPTH:1][LANES-1:0]                  record_pixel_last;
  logic [7:1][LANES-1:0]                             record_forward;
  logic [7:1][LANES-1:0]                             record_hold;
  logic [7:1][LANES-1:0][LANE_BITS-1:0]              record_source;
  logic [RECORD_DEPTH:1][PIXELS-1:0][ENTRY_BITS-1:0] record_entry;
  logic [RECORD_DEPTH:1][PIXELS-1:0][7:0]            record_addr;
  logic [RECORD_DEPTH:1][PIXELS-1:0][2:0]            record_bank;
  logic [RECORD_DEPTH:1][PIXELS-1:0]                 record_fp16;

  logic                                  issue_phase;
  logic                                  fill_stage_valid;
  logic [7:0]                            fill_stage_addr;
  logic [2:0]                            fill_stage_bank;
  logic [127:0]                          fill_stage_data;

  function automatic logic [2:0] channel_bank(input logic fp16, input logic [2:0] bank, input logic [1:0] channel);
    channel_bank = fp16 ? bank : {bank[2:1], channel[1]};
  endfunction

  function automatic logic [2:0] job_bank(input logic [PIXELS-1:0] fp16, input logic [PIXELS-1:0][2:0] bank,
                                          input logic second, input logic [1:0] channel);
    logic which;
    which = PIXELS == 2 && second;
    job_bank = channel_bank(fp16[which], bank[which], channel);
  endfunction

  function automatic logic [3:0] channel_quarters(input logic fp16, input logic [1:0] channel);
    if (fp16)
      channel_quarters = 4'b0001 << channel;
    else
      channel_quarters = channel[0] ? 4'b1100 : 4'b0011;
  endfunction

  function automatic logic [1:0] first_remaining(input logic [3:0] remaining);
    first_remaining = remaining[0] ? 2'd0 : remaining[1] ? 2'd1 : remaining[2] ? 2'd2 : 2'd3;
  endfunction

  // insertion compare
  logic [FLIGHT_ENTRIES-1:0]             pixel_match;
  logic [FLIGHT_ENTRIES-1:0]             fill_match;
  logic                                  insert_hit_valid;
  logic [ENTRY_BITS-1:0]                 insert_hit;

  always_comb begin
    for (int e = 0; e < FLIGHT_ENTRIES; e++) begin
      pixel_match[e] = entry_visible[e] && entry_addr[e] == item_addr && entry_bank[e] == item_bank;
      fill_match[e] = entry_visible[e] && entry_addr[e] == item_addr && entry_bank[e][2:1] == item_bank[2:1];
    end
  end

  always_comb begin
    insert_hit_valid = |pixel_match;
    insert_hit = '0;
    for (int e = 0; e < FLIGHT_ENTRIES; e++)
      if (pixel_match[e])
        insert_hit = insert_hit | ENTRY_BITS'(e);
  end

  // queue fronts
  logic [QUEUE_BITS-1:0] front0;
  logic [QUEUE_BITS-1:0] front1;
  logic       front0_valid;
  logic       front1_valid;

  assign front0 = queue_head;
  assign front1 = queue_head + 1'b1;
  assign front0_valid = queue_used != '0;
  assign front1_valid = queue_used > (QUEUE_BITS + 1)'(1);

  // banks written two cycles from now
  logic [BANKS-1:0] banks_written_soon;

  always_comb begin
    banks_written_soon = '0;
    for (int l = 0; l < LANES; l++)
      if (record_valid[12][l] && record_word_last[12][l])
        banks_written_soon[job_bank(record_fp16[12], record_bank[12], record_second[12][l], record_channel[12][l])] = 1'b1;
  end

  // hazard test of one pixel
  function automatic logic [3:0] channel_ready(input logic hit_valid, input logic [ENTRY_BITS-1:0] hit,
                                               input logic [FLIGHT_ENTRIES-1:0] busy, input logic [FLIGHT_ENTRIES-1:0] issued,
                                               input logic [4:0] age, input logic [3:0] late);
    logic live;
    live = hit_valid && busy[hit] && issued[hit];
    for (int c = 0; c < 4; c++)
      channel_ready[c] = !live || age >= 5'd6 + (late[c] ? 5'd2 : 5'd0);
  endfunction

  logic [3:0] ready0;
  logic [3:0] ready1;
  logic       fill_clear0;
  logic       fill_clear1;

  assign ready0 = channel_ready(queue_hit_valid[front0], queue_hit[front0], entry_busy, entry_issued,
                                entry_age[queue_hit[front0]], entry_late[queue_hit[front0]]);
  assign ready1 = channel_ready(queue_hit_valid[front1], queue_hit[front1], entry_busy, entry_issued,
                                entry_age[queue_hit[front1]], entry_late[queue_hit[front1]]);
  assign fill_clear0 = !(|(queue_fill_hits[front0] & entry_busy & entry_issued))
                       && !banks_written_soon[queue_bank[front0]] && !banks_written_soon[queue_bank[front0] | 3'd1];
  assign fill_clear1 = !(|(queue_fill_hits[front1] & entry_busy & entry_issued))
                       && !banks_written_soon[queue_bank[front1]] && !banks_written_soon[queue_bank[front1] | 3'd1];

  // job packing
  logic [3:0] take0;
  logic [3:0] take1;
  logic       issue0;
  logic       issue1;
  logic       done0;
  logic       done1;
  logic [3:0] count0;
  logic [3:0] count1;
  logic       fill_issue;
  logic [QUEUE_BITS-1:0] fill_front;

  always_comb begin
    logic [3:0] room;
    logic       open;
    logic       overlap;
    logic       producer_ahead;

    open = 1'b1;
    take0 = '0;
    take1 = '0;
    count0 = '0;
    count1 = '0;
    issue0 = 1'b0;
    issue1 = 1'b0;
    done0 = 1'b0;
    done1 = 1'b0;
    fill_issue = 1'b0;

    if (issue_phase && front0_valid) begin
      if (queue_fill[front0]) begin
        issue0 = fill_clear0;
        done0 = fill_clear0;
        fill_issue = fill_clear0;
      end else begin
        open = 1'b1;
        for (int c = 0; c < 4; c++)
          if (queue_remaining[front0][c]) begin
            open = open && ready0[c] && count0 < 4'(LANES);
            if (open) begin
              take0[c] = 1'b1;
              count0 = count0 + 4'd1;
            end
          end
        issue0 = |take0;
        done0 = take0 == queue_remaining[front0];
      end
    end

    room = 4'(LANES) - count0;
    overlap = queue_fp16[front1] ? queue_bank[front0] == queue_bank[front1]
                                 : queue_bank[front0][2:1] == queue_bank[front1][2:1];
    producer_ahead = !queue_fill[front0] && queue_hit_valid[front1] && queue_hit[front1] == queue_entry[front0];

    if (done0 && front1_valid) begin
      if (queue_fill[front1]) begin
        if (!queue_fill[front0] && fill_clear1 && !queue_fill_hits[front1][queue_entry[front0]]) begin
          issue1 = 1'b1;
          done1 = 1'b1;
          fill_issue = 1'b1;
        end
      end else if (!(issue0 && !queue_fill[front0] && overlap) && !producer_ahead) begin
        open = 1'b1;
        for (int c = 0; c < 4; c++) begin
          open = open && ready1[c] && count1 < room;
          if (open) begin
            take1[c] = 1'b1;
            count1 = count1 + 4'd1;
          end
        end
        issue1 = |take1;
        done1 = take1 == 4'b1111;
      end
    end
  end

  // A beat issues from front1 only behind a pixel at front0, so the beat's slot follows from queue_fill alone.
  // The read index then differs from the packing result only in cycles without fill_taken, whose read data
  // is not loaded.
  assign fill_front = queue_fill[front0] ? front0 : front1;
  assign fill_read_index = queue_fill_index[fill_front];
  assign fill_taken = fill_issue;

  // pixels of this issue cycle
  logic [QUEUE_BITS-1:0] slot_a;
  logic [QUEUE_BITS-1:0] slot_b;
  logic [3:0] take_a;
  logic [3:0] take_b;
  logic [3:0] count_a;
  logic [1:0] start_a;
  logic       issue_a;
  logic       issue_b;

  always_comb begin
    slot_b = front1;
    take_b = take1;
    if (queue_fill[front0]) begin
      slot_a = front1;
      take_a = take1;
      count_a = count1;
      issue_a = issue1 && !queue_fill[front1];
      issue_b = 1'b0;
    end else begin
      slot_a = front0;
      take_a = take0;
      count_a = count0;
      issue_a = issue0;
      issue_b = issue1 && !queue_fill[front1];
    end
    start_a = first_remaining(queue_remaining[slot_a]);
  end

  // lane assignment
  // the count logic settles late and each lane select drives every operand bit, so the picks are decoded once
  // and choose among operands and job details looked up from slot_a and slot_b alone
  logic [LANES-1:0]       lane_take;
  logic [LANES-1:0]       lane_first;
  logic [LANES-1:0]       lane_second;
  logic [LANES-1:0]       lane_rest;
  logic [LANES-1:0][3:0]  second_channel;
  logic [1:0]             lane_channel [LANES];
  logic [1:0]             first_channel [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      first_channel[l] = start_a + 2'(l);
      lane_first[l] = SPLIT_WORDS && issue_a && 4'(l) < count_a;
      lane_second[l] = SPLIT_WORDS && !lane_first[l] && issue_b && 4'(l) < count_a + count1;
      lane_rest[l] = !lane_first[l] && !lane_second[l];
      lane_take[l] = SPLIT_WORDS ? lane_first[l] || lane_second[l] : issue_a;
      second_channel[l] = '0;
      for (int k = 0; k <= l && k < 4; k++)
        second_channel[l][k] = lane_second[l] && count_a == 4'(l - k);
      lane_channel[l] = 2'(l);
      if (lane_first[l])
        lane_channel[l] = first_channel[l];
      else if (lane_second[l])
        lane_channel[l] = 2'(4'(l) - count_a);
    end
  end

  // pixel lookups
  logic [3:0]              left_a;
  logic [3:0]              left_b;
  logic                    live_a;
  logic                    live_b;
  logic [ENTRY_BITS-1:0]   hit_a;
  logic [ENTRY_BITS-1:0]   hit_b;

  assign left_a = queue_remaining[slot_a] & ~take_a;
  assign left_b = queue_remaining[slot_b] & ~take_b;
  assign hit_a = queue_hit[slot_a];
  assign hit_b = queue_hit[slot_b];
  assign live_a = queue_hit_valid[slot_a] && entry_busy[hit_a] && entry_issued[hit_a];
  assign live_b = queue_hit_valid[slot_b] && entry_busy[hit_b] && entry_issued[hit_b];

  // job details of one lane pick
  localparam int DETAIL_BITS = LANE_BITS + 5;

  function automatic logic [DETAIL_BITS-1:0] job_details(input logic live, input logic [4:0] age,
                                                         input logic [3:0] late_channels, input logic hit_fp16,
                                                         input logic [3:0][LANE_BITS-1:0] lanes,
                                                         input logic [3:0] waited, input logic pixel_fp16,
                                                         input logic [3:0] left, input logic [1:0] channel,
                                                         input logic [LANE_BITS-1:0] own_lane);
    logic                 late;
    logic [4:0]           gap;
    logic                 word_late;
    logic                 forward;
    logic                 hold;
    logic                 late_hit;
    logic                 pixel_last;
    logic                 word_last;
    logic [LANE_BITS-1:0] source;

    late = SPLIT_WORDS && late_channels[channel];
    gap = age - (late ? 5'd2 : 5'd0);
    word_late = SPLIT_WORDS && (hit_fp16 ? |late_channels
                                           : (channel[1] ? |late_channels[3:2] : |late_channels[1:0]));
    forward = live && (gap == 5'd6 || (gap == 5'd8 && !late && word_late));
    hold = live && gap == 5'd8;
    late_hit = live && gap != 5'd6 && waited[channel];
    pixel_last = !SPLIT_WORDS || left == 4'b0000;
    word_last = !SPLIT_WORDS || (pixel_fp16 ? left == 4'b0000
                                            : (channel[1] ? left[3:2] == 2'b00 : left[1:0] == 2'b00));
    source = SPLIT_WORDS ? lanes[channel] : own_lane;
    job_details = {source, late_hit, word_last, pixel_last, hold, forward};
  endfunction

  // per-lane job details
  logic [LANES-1:0]                 job_word_last;
  logic [LANES-1:0]                 job_pixel_last;
  logic [LANES-1:0]                 job_forward;
  logic [LANES-1:0]                 job_hold;
  logic [LANE_BITS-1:0]             job_source [LANES];
  logic [LANES-1:0]                 job_late_hit;

  always_comb begin
    logic [3:0][LANE_BITS-1:0] lanes_a;
    logic [3:0][LANE_BITS-1:0] lanes_b;

    for (int c = 0; c < 4; c++) begin
      lanes_a[c] = entry_lane[hit_a][c];
      lanes_b[c] = entry_lane[hit_b][c];
    end

    for (int l = 0; l < LANES; l++) begin
      logic [DETAIL_BITS-1:0] details;

      details = {DETAIL_BITS{lane_first[l]}}
                & job_details(live_a, entry_age[hit_a], entry_late[hit_a], entry_fp16[hit_a], lanes_a,
                              queue_waited[slot_a], queue_fp16[slot_a], left_a, first_channel[l], LANE_BITS'(l));
      details = details
                | {DETAIL_BITS{lane_rest[l]}}
                  & job_details(live_a, entry_age[hit_a], entry_late[hit_a], entry_fp16[hit_a], lanes_a,
                                queue_waited[slot_a], queue_fp16[slot_a], left_a, 2'(l), LANE_BITS'(l));
      for (int k = 0; k <= l && k < 4; k++)
        details = details
                  | {DETAIL_BITS{second_channel[l][k]}}
                    & job_details(live_b, entry_age[hit_b], entry_late[hit_b], entry_fp16[hit_b], lanes_b,
                                  queue_waited[slot_b], queue_fp16[slot_b], left_b, 2'(k), LANE_BITS'(l));
      {job_source[l], job_late_hit[l], job_word_last[l], job_pixel_last[l], job_hold[l], job_forward[l]} = details;
    end
  end

  // queue update
  logic [1:0] pops;
  logic       push;

  assign pops = {1'b0, done0} + {1'b0, done1};
  assign push = item_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_used <= '0;
    end else begin
      queue_head <= queue_head + QUEUE_BITS'(pops);
      queue_used <= queue_used + (QUEUE_BITS + 1)'(push) - (QUEUE_BITS + 1)'(pops);
    end
  end

  always_ff @(posedge clk) begin
    logic [QUEUE_BITS-1:0] tail;
    tail = queue_head + queue_used[QUEUE_BITS-1:0];
    if (push) begin
      queue_fill[tail] <= item_fill;
      queue_fp16[tail] <= item_fp16;
      queue_addr[tail] <= item_addr;
      queue_bank[tail] <= item_bank;
      queue_fill_index[tail] <= item_fill_index;
      queue_src[tail] <= item_src;
      queue_fs[tail] <= item_fs;
      queue_fd[tail] <= item_fd;
      queue_op[tail] <= item_op;
      queue_clamp[tail] <= item_clamp;
      queue_entry[tail] <= assign_pointer;
      queue_hit_valid[tail] <= !item_fill && insert_hit_valid;
      queue_hit[tail] <= insert_hit;
      queue_fill_hits[tail] <= item_fill ? fill_match : '0;
      queue_remaining[tail] <= 4'b1111;
      queue_waited[tail] <= 4'b0000;
    end
    if (issue0 && !queue_fill[front0])
      queue_remaining[front0] <= queue_remaining[front0] & ~take0;
    if (issue1 && !queue_fill[front1])
      queue_remaining[front1] <= queue_remaining[front1] & ~take1;
    if (issue_phase && front0_valid && !queue_fill[front0])
      queue_waited[front0] <= queue_waited[front0] | (queue_remaining[front0] & ~ready0);
  end

  assign queue_count = queue_used;

  // in-flight table
  logic [FLIGHT_ENTRIES-1:0] retire;

  always_comb begin
    retire = '0;
    for (int l = 0; l < LANES; l++)
      if (record_valid[14][l] && record_pixel_last[14][l])
        retire[record_entry[14][PIXELS == 2 && record_second[14][l]]] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_busy <= '0;
      entry_issued <= '0;
      entry_visible <= '0;
      assign_pointer <= '0;
    end else begin
      for (int e = 0; e < FLIGHT_ENTRIES; e++) begin
        if (retire[e]) begin
          entry_busy[e] <= 1'b0;
          entry_issued[e] <= 1'b0;
          entry_visible[e] <= 1'b0;
        end
        if (push && !item_fill && insert_hit_valid && pixel_match[e])
          entry_visible[e] <= 1'b0;
      end
      if (push && !item_fill) begin
        entry_busy[assign_pointer] <= 1'b1;
        entry_issued[assign_pointer] <= 1'b0;
        entry_visible[assign_pointer] <= 1'b1;
        assign_pointer <= assign_pointer == ENTRY_BITS'(FLIGHT_ENTRIES - 1) ? '0 : assign_pointer + 1'b1;
      end
      if (issue_a)
        entry_issued[queue_entry[slot_a]] <= 1'b1;
      if (issue_b)
        entry_issued[queue_entry[slot_b]] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < FLIGHT_ENTRIES; e++)
      if (entry_age[e] != 5'd31)
        entry_age[e] <= entry_age[e] + 5'd1;
    if (push && !item_fill) begin
      entry_addr[assign_pointer] <= item_addr;
      entry_bank[assign_pointer] <= item_bank;
      entry_fp16[assign_pointer] <= item_fp16;
    end
    if (issue_a && queue_remaining[slot_a] == 4'b1111) begin
      entry_age[queue_entry[slot_a]] <= 5'd1;
      entry_late[queue_entry[slot_a]] <= ~take_a;
    end
    if (issue_b && queue_remaining[slot_b] == 4'b1111) begin
      entry_age[queue_entry[slot_b]] <= 5'd1;
      entry_late[queue_entry[slot_b]] <= ~take_b;
    end
    if (SPLIT_WORDS && issue_phase)
      for (int l = 0; l < LANES; l++)
        for (int e = 0; e < FLIGHT_ENTRIES; e++)
          for (int c = 0; c < 4; c++)
            if (lane_first[l] && queue_entry[slot_a] == ENTRY_BITS'(e) && first_channel[l] == 2'(c)
                || second_channel[l][c] && queue_entry[slot_b] == ENTRY_BITS'(e))
              entry_lane[e][c] <= LANE_BITS'(l);
  end

  // issue register and job records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_phase <= 1'b0;
      for (int k = 1; k <= RECORD_DEPTH; k++)
        record_valid[k] <= '0;
    end else begin
      issue_phase <= !issue_phase;
      for (int l = 0; l < LANES; l++)
        record_valid[1][l] <= issue_phase && lane_take[l];
      for (int k = 2; k <= RECORD_DEPTH; k++)
        record_valid[k] <= record_valid[k-1];
    end
  end

  always_ff @(posedge clk) begin
    record_entry[1][0] <= queue_entry[slot_a];
    record_addr[1][0] <= queue_addr[slot_a];
    record_bank[1][0] <= queue_bank[slot_a];
    record_fp16[1][0] <= queue_fp16[slot_a];
    if (PIXELS == 2) begin
      record_entry[1][PIXELS-1] <= queue_entry[slot_b];
      record_addr[1][PIXELS-1] <= queue_addr[slot_b];
      record_bank[1][PIXELS-1] <= queue_bank[slot_b];
      record_fp16[1][PIXELS-1] <= queue_fp16[slot_b];
    end
    record_second[1] <= lane_second;
    record_word_last[1] <= job_word_last;
    record_pixel_last[1] <= job_pixel_last;
    record_forward[1] <= job_forward;
    record_hold[1] <= job_hold;
    for (int l = 0; l < LANES; l++) begin
      record_channel[1][l] <= lane_channel[l];
      record_source[1][l] <= job_source[l];
    end
    for (int k = 2; k <= RECORD_DEPTH; k++) begin
      record_entry[k] <= record_entry[k-1];
      record_addr[k] <= record_addr[k-1];
      record_bank[k] <= record_bank[k-1];
      record_fp16[k] <= record_fp16[k-1];
      record_second[k] <= record_second[k-1];
      record_word_last[k] <= record_word_last[k-1];
      record_pixel_last[k] <= record_pixel_last[k-1];
      record_channel[k] <= record_channel[k-1];
    end
    for (int k = 2; k <= 7; k++) begin
      record_forward[k] <= record_forward[k-1];
      record_hold[k] <= record_hold[k-1];
      record_source[k] <= record_source[k-1];
    end
  end

  // pass 1 operands
  function automatic logic [31:0] second_word(input logic [127:0] words, input logic [3:0] pick);
    second_word = '0;
    for (int k = 0; k < 4; k++)
      second_word = second_word | {32{pick[k]}} & words[32*k +: 32];
  endfunction

  function automatic logic [2:0] second_op(input logic [11:0] ops, input logic [3:0] pick);
    second_op = '0;
    for (int k = 0; k < 4; k++)
      second_op = second_op | {3{pick[k]}} & ops[3*k +: 3];
  endfunction

  logic [127:0] src_a;
  logic [127:0] src_b;
  logic [127:0] fs_a;
  logic [127:0] fs_b;
  logic [127:0] fd_a;
  logic [127:0] fd_b;
  logic [11:0]  op_a;
  logic [11:0]  op_b;

  assign src_a = queue_src[slot_a];
  assign src_b = queue_src[slot_b];
  assign fs_a = queue_fs[slot_a];
  assign fs_b = queue_fs[slot_b];
  assign fd_a = queue_fd[slot_a];
  assign fd_b = queue_fd[slot_b];
  assign op_a = queue_op[slot_a];
  assign op_b = queue_op[slot_b];

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      logic [1:0] first;
      first = first_channel[l];
      p1_fp16[l] <= lane_second[l] ? queue_fp16[slot_b] : queue_fp16[slot_a];
      p1_clamp[l] <= lane_second[l] ? queue_clamp[slot_b] : queue_clamp[slot_a];
      p1_op[l] <= {3{lane_first[l]}} & op_a[3*first +: 3]
                  | {3{lane_rest[l]}} & op_a[3*l +: 3]
                  | second_op(op_b, second_channel[l]);
      p1_src[l] <= {32{lane_first[l]}} & src_a[32*first +: 32]
                   | {32{lane_rest[l]}} & src_a[32*l +: 32]
                   | second_word(src_b, second_channel[l]);
      p1_fs[l] <= {32{lane_first[l]}} & fs_a[32*first +: 32]
                  | {32{lane_rest[l]}} & fs_a[32*l +: 32]
                  | second_word(fs_b, second_channel[l]);
      p1_fd[l] <= {32{lane_first[l]}} & fd_a[32*first +: 32]
                  | {32{lane_rest[l]}} & fd_a[32*l +: 32]
                  | second_word(fd_b, second_channel[l]);
    end
  end

  assign p1_valid = record_valid[1];

  // fill beat on its way to the banks
  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_stage_valid <= 1'b0;
    else
      fill_stage_valid <= fill_issue;
  end

  always_ff @(posedge clk) begin
    if (fill_issue) begin
      fill_stage_addr <= queue_addr[fill_front];
      fill_stage_bank <= queue_bank[fill_front];
      fill_stage_data <= fill_read_data;
    end
  end

  // bank requests for the next cycle
  // each bank ORs its requests directly, since a write through a computed bank index built one select chain
  // across all six lane requests
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_ce[b] = 1'b0;
      bank_we[b] = 1'b0;
      bank_addr[b] = '0;

      for (int l = 0; l < LANES; l++) begin
        logic read;
        logic write;
        logic read_which;
        logic write_which;

        read_which = PIXELS == 2 && record_second[6][l];
        write_which = PIXELS == 2 && record_second[13][l];
        read = record_valid[6][l] && !record_forward[6][l]
               && job_bank(record_fp16[6], record_bank[6], record_second[6][l], record_channel[6][l]) == 3'(b);
        write = record_valid[13][l] && record_word_last[13][l]
                && job_bank(record_fp16[13], record_bank[13], record_second[13][l], record_channel[13][l]) == 3'(b);
        bank_ce[b] = bank_ce[b] || read || write;
        bank_we[b] = bank_we[b] || write;
        bank_addr[b] = bank_addr[b] | {8{read}} & record_addr[6][read_which]
                       | {8{write}} & record_addr[13][write_which];
      end

      if (fill_stage_valid && (3'(b) == fill_stage_bank || 3'(b) == (fill_stage_bank | 3'd1))) begin
        bank_ce[b] = 1'b1;
        bank_we[b] = 1'b1;
        bank_addr[b] = bank_addr[b] | fill_stage_addr;
      end
    end
  end

  // destination select for the next cycle
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      logic which;
      which = PIXELS == 2 && record_second[7][l];
      dst_bank[l] <= BANKS'(1) << job_bank(record_fp16[7], record_bank[7], record_second[7][l], record_channel[7][l]);
      dst_field[l] <= record_fp16[7][which] ? record_channel[7][l] : {1'b0, record_channel[7][l][0]};
      dst_fp16[l] <= record_fp16[7][which];
      dst_forward[l] <= record_forward[7][l];
      dst_source[l] <= LANES'(1) << record_source[7][l];
      dst_hold[l] <= record_hold[7][l];
    end
  end

  // write select for the next cycle
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++)
      for (int q = 0; q < 4; q++)
        for (int l = 0; l < LANES; l++) begin
          logic       which;
          logic [3:0] quarters;
          which = PIXELS == 2 && record_second[13][l];
          quarters = channel_quarters(record_fp16[13][which], record_channel[13][l]);
          write_result[b][q][l] <= record_valid[13][l] && record_word_last[13][l]
                                   && job_bank(record_fp16[13], record_bank[13], record_second[13][l], record_channel[13][l]) == 3'(b)
                                   && quarters[q];
          if (SPLIT_WORDS) begin
            which = PIXELS == 2 && record_second[RECORD_DEPTH][l];
            quarters = channel_quarters(record_fp16[RECORD_DEPTH][which], record_channel[RECORD_DEPTH][l]);
            write_hold[b][q][l] <= record_valid[RECORD_DEPTH][l] && !record_word_last[RECORD_DEPTH][l]
                                   && job_bank(record_fp16[RECORD_DEPTH], record_bank[RECORD_DEPTH], record_second[RECORD_DEPTH][l],
                                               record_channel[RECORD_DEPTH][l]) == 3'(b)
                                   && quarters[q];
          end else begin
            write_hold[b][q][l] <= 1'b0;
          end
        end
    for (int b = 0; b < BANKS; b++)
      write_fp16[b] <= 1'b0;
    for (int l = 0; l < LANES; l++)
      if (record_valid[13][l] && record_fp16[13][PIXELS == 2 && record_second[13][l]])
        write_fp16[job_bank(record_fp16[13], record_bank[13], record_second[13][l], record_channel[13][l])] <= 1'b1;
    for (int b = 0; b < BANKS; b++)
      write_fill[b] <= fill_stage_valid && (3'(b) == fill_stage_bank || 3'(b) == (fill_stage_bank | 3'd1));
    write_fill_data <= fill_stage_data;
  end

  // status
  logic records_empty;

  always_comb begin
    records_empty = 1'b1;
    for (int k = 1; k <= RECORD_DEPTH; k++)
      records_empty = records_empty && record_valid[k] == '0;
  end

  assign idle = queue_used == '0 && entry_busy == '0 && records_empty && !fill_stage_valid;

  always_comb begin
    entries_busy = '0;
    for (int e = 0; e < FLIGHT_ENTRIES; e++)
      entries_busy = entries_busy + (ENTRY_BITS + 1)'(entry_busy[e]);
  end

  // dependent-blend bound
  always_ff @(posedge clk) begin
    if (rst_n && issue_phase)
      for (int l = 0; l < LANES; l++)
        if (lane_take[l]) begin
          assert (!job_late_hit[l])
            else $error("dependent pass 2 issued later than 6 cycles after its producer");
          if (SPLIT_WORDS && queue_remaining[lane_second[l] ? slot_b : slot_a] != 4'b1111)
            assert (entry_age[queue_entry[lane_second[l] ? slot_b : slot_a]] == 5'd2)
              else $error("pixel issued over more than two issue cycles");
        end
  end

endmodule
