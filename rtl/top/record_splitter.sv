// Record splitter

module record_splitter
  import ieper_dec_pkg::*;
(
  input  logic         clk,
  input  logic         front_clk,
  input  logic         pass_clk,
  input  logic         rst_n,
  input  logic         power_on_clear,
  input  logic         lanes_ready,
  input  logic         front_advance,

  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  input  logic         stop_req,
  output logic         stopped,
  output logic         halt_hold,
  output logic         discarding,
  output logic         batch_open,

  output logic         pass_valid,
  output logic         pass_write,
  output logic [255:0] pass_data,
  output logic         head_keep,
  output logic         head_cross,
  output logic         head_cross_drop,
  output logic         head_done,
  output logic [5:0]   head_end,
  output logic [6:0]   head_need,
  output logic         head_cut,
  output logic [5:0]   start_count,
  output logic [4:0]   first_start,
  output logic [4:0]   last_start,
  output logic         last_open,
  output logic         last_full,
  output logic         last_cross,
  output logic         last_drop,
  output logic         last_far,
  output logic [6:0]   last_need,
  output logic [6:0]   far_need,
  output logic         pass_close,
  output logic         pass_batch_end,
  output logic         pass_reset_drop
);

  // record kinds
  localparam logic [2:0] KIND_NORMAL = 3'd0;
  localparam logic [2:0] KIND_CROSS = 3'd1;
  localparam logic [2:0] KIND_OVERSIZE = 3'd2;
  localparam logic [2:0] KIND_FAULT = 3'd3;
  localparam logic [2:0] KIND_CUT = 3'd4;
  localparam logic [2:0] KIND_END = 3'd5;

  // A table exit of 127 stands for any start at or beyond byte 97 of the
  // beat, which leaves the next two beats without a start. Records that end
  // the chain for another reason carry their kind as an exit code above 96,
  // so the tables need no kind field.
  localparam logic [6:0] NEXT_FAR = 7'd127;
  localparam logic [7:0] NEAR_LIMIT = 8'd96;
  localparam logic [6:0] EXIT_CROSS30 = 7'd119;
  localparam logic [6:0] EXIT_CROSS31 = 7'd120;
  localparam logic [6:0] EXIT_OVERSIZE = 7'd121;
  localparam logic [6:0] EXIT_FAULT = 7'd122;
  localparam logic [6:0] EXIT_CUT = 7'd123;
  localparam logic [6:0] EXIT_END = 7'd124;

  // fate of a record whose prefix crossed into this beat
  localparam logic [1:0] FATE_NORMAL = 2'd0;
  localparam logic [1:0] FATE_OVERSIZE = 2'd1;
  localparam logic [1:0] FATE_FAULT = 2'd2;
  localparam logic [1:0] FATE_CUT = 2'd3;

  typedef enum logic [1:0] {
    MODE_RUN,
    MODE_DISCARD_RESET,
    MODE_DISCARD_FAULT,
    MODE_HALTED
  } mode_t;

  typedef enum logic [1:0] {
    SOURCE_SKIP,
    SOURCE_FAR,
    SOURCE_CROSS30,
    SOURCE_CROSS31
  } source_t;

  typedef enum logic [1:0] {
    HEAD_NONE,
    HEAD_KEEP,
    HEAD_DROP
  } head_t;

  // Input buffer

  logic [1:0][255:0] fifo_data;
  logic [1:0][5:0]   fifo_valid_end;
  logic [5:0]        input_valid_end;
  logic [1:0]        fifo_last;
  logic [1:0]        fifo_token;
  logic [1:0]        fifo_after_stop;
  logic              fifo_write_index;
  logic              fifo_read_index;
  logic [1:0]        fifo_count;
  logic [1:0]        fifo_count_next;
  logic              fifo_push;
  logic              fifo_pop;
  logic              input_open;
  logic              hold_input;
  logic              in_batch;
  logic [4:0]        idle_count;
  logic              idle_reached;
  logic              token_pending;
  logic              token_wanted;
  logic              token_push;
  logic              entry_push;

  assign s_axis_tready = input_open && lanes_ready && rst_n;
  assign fifo_push = s_axis_tvalid && s_axis_tready;
  assign fifo_pop = front_advance && (fifo_count != 2'd0);

  // A pause of 16 cycles enters the buffer as a token between the beats
  // around it, so the close depends only on the input's timing. The token
  // waits for room with the input held, which keeps it in stream order.
  assign idle_reached = !s_axis_tvalid && (idle_count == 5'd15);
  assign token_wanted = idle_reached || token_pending;
  assign token_push = token_wanted && ((fifo_count != 2'd2) || fifo_pop);
  assign entry_push = fifo_push || token_push;
  assign fifo_count_next = fifo_count + 2'(entry_push) - 2'(fifo_pop);

  // count cycles without input
  always_ff @(posedge clk) begin
    if (!rst_n || s_axis_tvalid) begin
      idle_count <= 5'd0;
    end else if (idle_count != 5'd16) begin
      idle_count <= idle_count + 5'd1;
    end
  end

  // find the valid end of a last beat
  always_comb begin
    input_valid_end = 6'd32;
    if (s_axis_tlast) begin
      input_valid_end = 6'd0;
      for (int position = 0; position < 32; position++) begin
        if (s_axis_tkeep[position]) begin
          input_valid_end = 6'(position + 1);
        end
      end
    end
  end

  // store the beat
  // The free entry takes the input bus whenever s_axis_tready is high, and
  // s_axis_tvalid only moves the write index. The port then reaches a few
  // control flops and none of the data flops. The entry at the write index is
  // always free while the ready flag is high.
  always_ff @(posedge clk) begin
    if (s_axis_tready) begin
      fifo_data[fifo_write_index] <= s_axis_tdata;
      fifo_valid_end[fifo_write_index] <= input_valid_end;
    end
    if (entry_push) begin
      fifo_last[fifo_write_index] <= fifo_push && s_axis_tlast;
      fifo_token[fifo_write_index] <= token_push;
    end
  end

  // The ready flag is registered for the west edge budget, so it promises
  // room for one more beat than the pipeline may take in the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_index <= 1'b0;
      fifo_read_index <= 1'b0;
      fifo_count <= 2'd0;
      input_open <= 1'b0;
      token_pending <= 1'b0;
    end else begin
      fifo_write_index <= fifo_write_index ^ entry_push;
      fifo_read_index <= fifo_read_index ^ fifo_pop;
      fifo_count <= fifo_count_next;
      input_open <= (fifo_count_next != 2'd2) && !hold_input && !(token_wanted && !token_push);
      token_pending <= token_wanted && !token_push;
    end
  end

  // Mark the entries taken while stop_req is high. The marks clear whenever
  // stop_req is low, so beats still held from an earlier commit count as
  // taken before the next one.
  always_ff @(posedge clk) begin
    if (!stop_req) begin
      fifo_after_stop <= 2'b00;
    end else if (entry_push) begin
      fifo_after_stop[fifo_write_index] <= 1'b1;
    end
  end

  // track the source's batch across core resets
  always_ff @(posedge clk) begin
    if (power_on_clear) begin
      in_batch <= 1'b0;
    end else if (fifo_push) begin
      in_batch <= !s_axis_tlast;
    end
  end

  // Prefix decode at every byte

  logic [255:0]      head_data;
  logic              head_last;
  logic              head_token;
  logic              head_after_stop;
  logic [5:0]        head_valid_end;
  logic [31:0][6:0]  decode_next;

  assign head_data = fifo_data[fifo_read_index];
  assign head_valid_end = fifo_valid_end[fifo_read_index];
  assign head_last = fifo_last[fifo_read_index];
  assign head_token = fifo_token[fifo_read_index];
  assign head_after_stop = fifo_after_stop[fifo_read_index];

  for (genvar position = 0; position < 32; position++) begin : g_decode
    logic [23:0] prefix;
    logic [1:0]  prefix_length;
    logic [20:0] record_length;
    logic        framing_fault;
    logic        oversize;
    logic [7:0]  reach;
    logic [6:0]  prefix_end;
    logic        far;
    logic        crosses;
    logic [2:0]  kind;

    if (position < 30) begin : g_inside
      assign prefix = head_data[8*position +: 24];
    end else if (position == 30) begin : g_two
      assign prefix = {8'd0, head_data[255:240]};
    end else begin : g_one
      assign prefix = {16'd0, head_data[255:248]};
    end

    length_decoder u_length (
      .prefix_bytes(prefix),
      .prefix_length(prefix_length),
      .record_length(record_length),
      .framing_fault(framing_fault),
      .oversize(oversize)
    );

    assign reach = 8'(position) + 8'(prefix_length) + {1'b0, record_length[6:0]};
    assign prefix_end = 7'(position) + 7'(prefix_length);
    assign far = (record_length[20:7] != 14'd0) || (reach > NEAR_LIMIT);

    if (position == 31) begin : g_cross_one
      assign crosses = prefix[7];
    end else if (position == 30) begin : g_cross_two
      assign crosses = prefix[7] && prefix[15];
    end else begin : g_cross_none
      assign crosses = 1'b0;
    end

    // classify the record that would start here
    always_comb begin
      kind = KIND_NORMAL;
      if (head_last && 6'(position) >= head_valid_end) begin
        kind = KIND_END;
      end else if (crosses || (head_last && prefix_end > {1'b0, head_valid_end})) begin
        kind = head_last ? KIND_CUT : KIND_CROSS;
      end else if (framing_fault) begin
        kind = KIND_FAULT;
      end else if (head_last && (far || reach > {2'b0, head_valid_end})) begin
        kind = KIND_CUT;
      end else if (oversize) begin
        kind = KIND_OVERSIZE;
      end
    end

    // encode it in the exit
    always_comb begin
      unique case (kind)
        KIND_CROSS: decode_next[position] = (position == 31) ? EXIT_CROSS31 : EXIT_CROSS30;
        KIND_OVERSIZE: decode_next[position] = EXIT_OVERSIZE;
        KIND_FAULT: decode_next[position] = EXIT_FAULT;
        KIND_CUT: decode_next[position] = EXIT_CUT;
        KIND_END: decode_next[position] = EXIT_END;
        default: decode_next[position] = far ? NEXT_FAR : reach[6:0];
      endcase
    end
  end

  // Stage 1 register

  logic              stage1_valid;
  logic              stage1_token;
  logic [255:0]      stage1_data;
  logic              stage1_last;
  logic [5:0]        stage1_valid_end;
  logic [31:0][6:0]  stage1_next;

  always_ff @(posedge front_clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= fifo_count != 2'd0;
    end
  end

  always_ff @(posedge front_clk) begin
    stage1_token <= head_token;
    stage1_data <= head_data;
    stage1_last <= head_last;
    stage1_valid_end <= head_valid_end;
    stage1_next <= decode_next;
  end

  // Table merges for spans of 1, 2 and 4 bytes

  logic [31:0][4:0] level0_last;
  logic [31:0][5:0] level0_count;
  logic [31:0][4:0] level1_last;
  logic [31:0][6:0] level1_next;
  logic [31:0][5:0] level1_count;
  logic [31:0][4:0] level2_last;
  logic [31:0][6:0] level2_next;
  logic [31:0][5:0] level2_count;
  logic [31:0][4:0] level3_last;
  logic [31:0][6:0] level3_next;
  logic [31:0][5:0] level3_count;

  for (genvar position = 0; position < 32; position++) begin : g_level0
    assign level0_last[position] = 5'(position);
    assign level0_count[position] = {5'd0, stage1_next[position] != EXIT_END};
  end

  boundary_merge #(.SPAN(1)) u_merge1 (
    .last_in(level0_last),
    .next_in(stage1_next),
    .count_in(level0_count),
    .last_out(level1_last),
    .next_out(level1_next),
    .count_out(level1_count)
  );

  boundary_merge #(.SPAN(2)) u_merge2 (
    .last_in(level1_last),
    .next_in(level1_next),
    .count_in(level1_count),
    .last_out(level2_last),
    .next_out(level2_next),
    .count_out(level2_count)
  );

  boundary_merge #(.SPAN(4)) u_merge4 (
    .last_in(level2_last),
    .next_in(level2_next),
    .count_in(level2_count),
    .last_out(level3_last),
    .next_out(level3_next),
    .count_out(level3_count)
  );

  // Stage 2 register

  logic              stage2_valid;
  logic              stage2_token;
  logic [255:0]      stage2_data;
  logic              stage2_last;
  logic [5:0]        stage2_valid_end;
  logic [31:0][4:0]  stage2_last_start;
  logic [31:0][6:0]  stage2_next;
  logic [31:0][3:0]  stage2_count;

  always_ff @(posedge front_clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge front_clk) begin
    stage2_token <= stage1_token;
    stage2_data <= stage1_data;
    stage2_last <= stage1_last;
    stage2_valid_end <= stage1_valid_end;
    stage2_last_start <= level3_last;
    stage2_next <= level3_next;
    for (int position = 0; position < 32; position++) begin
      stage2_count[position] <= 4'(level3_count[position]);
    end
  end

  // Table merges for spans of 8 and 16 bytes

  logic [31:0][5:0] level3_count_wide;
  logic [31:0][4:0] level4_last;
  logic [31:0][6:0] level4_next;
  logic [31:0][5:0] level4_count;
  logic [31:0][6:0] level5_next;
  logic [15:0]      hop_continues;
  logic [15:0][3:0] hop_index;

  for (genvar position = 0; position < 32; position++) begin : g_widen
    assign level3_count_wide[position] = {2'd0, stage2_count[position]};
  end

  boundary_merge #(.SPAN(8)) u_merge8 (
    .last_in(stage2_last_start),
    .next_in(stage2_next),
    .count_in(level3_count_wide),
    .last_out(level4_last),
    .next_out(level4_next),
    .count_out(level4_count)
  );

  // The last merge is made for the exits alone, which the loop needs. An
  // entry of the lower half keeps the index of its hop into the upper half,
  // and its last start and count are looked up there after the loop.
  for (genvar position = 0; position < 16; position++) begin : g_hop
    assign hop_continues[position] = level4_next[position] < 7'd32;
    assign hop_index[position] = level4_next[position][3:0];
    assign level5_next[position] = hop_continues[position] ? level4_next[16 + hop_index[position]]
                                                           : level4_next[position];
  end

  for (genvar position = 16; position < 32; position++) begin : g_upper
    assign level5_next[position] = level4_next[position];
  end

  // Prefixes that crossed from the previous beat

  logic [15:0]      previous_tail;
  logic [1:0][23:0] cross_prefix;
  logic [1:0][21:0] cross_span;
  logic [1:0][1:0]  cross_fate;

  always_ff @(posedge front_clk) begin
    if (stage2_valid && !stage2_token) begin
      previous_tail <= stage2_data[255:240];
    end
  end

  assign cross_prefix[0] = {stage2_data[7:0], previous_tail};
  assign cross_prefix[1] = {stage2_data[15:0], previous_tail[15:8]};

  for (genvar start = 0; start < 2; start++) begin : g_cross
    logic [1:0]  prefix_length;
    logic [20:0] record_length;
    logic        framing_fault;
    logic        oversize;
    logic [1:0]  bytes_here;

    length_decoder u_length (
      .prefix_bytes(cross_prefix[start]),
      .prefix_length(prefix_length),
      .record_length(record_length),
      .framing_fault(framing_fault),
      .oversize(oversize)
    );

    // measure from the start of this beat
    assign cross_span[start] = {1'b0, record_length} + 22'(prefix_length) - 22'(2 - start);
    assign bytes_here = prefix_length - 2'(2 - start);

    always_comb begin
      cross_fate[start] = FATE_NORMAL;
      if (stage2_last && {4'd0, bytes_here} > stage2_valid_end) begin
        cross_fate[start] = FATE_CUT;
      end else if (framing_fault) begin
        cross_fate[start] = FATE_FAULT;
      end else if (stage2_last && cross_span[start] > {16'd0, stage2_valid_end}) begin
        cross_fate[start] = FATE_CUT;
      end else if (oversize) begin
        cross_fate[start] = FATE_OVERSIZE;
      end
    end
  end

  // Stage 3 register

  logic              stage3_valid;
  logic              stage3_token;
  logic [255:0]      stage3_data;
  logic              stage3_last;
  logic [5:0]        stage3_valid_end;
  logic [31:0][4:0]  stage3_last_start;
  logic [31:0][6:0]  stage3_next;
  logic [31:0][4:0]  stage3_count;
  logic [15:0]       stage3_hop_continues;
  logic [15:0][3:0]  stage3_hop_index;
  logic [1:0][21:0]  stage3_cross_span;
  logic [1:0][1:0]   stage3_cross_fate;
  logic              stage1_after_stop;
  logic              stage2_after_stop;
  logic              stage3_after_stop;

  always_ff @(posedge front_clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge front_clk) begin
    stage3_token <= stage2_token;
    stage3_data <= stage2_data;
    stage3_last <= stage2_last;
    stage3_valid_end <= stage2_valid_end;
    stage3_last_start <= level4_last;
    stage3_next <= level5_next;
    for (int position = 0; position < 32; position++) begin
      stage3_count[position] <= 5'(level4_count[position]);
    end
    stage3_hop_continues <= hop_continues;
    stage3_hop_index <= hop_index;
    stage3_cross_span <= cross_span;
    stage3_cross_fate <= cross_fate;
  end

  // carry the stop marks with the stages
  always_ff @(posedge clk) begin
    if (!stop_req) begin
      stage1_after_stop <= 1'b0;
      stage2_after_stop <= 1'b0;
      stage3_after_stop <= 1'b0;
    end else if (front_advance) begin
      stage1_after_stop <= head_after_stop;
      stage2_after_stop <= stage1_after_stop;
      stage3_after_stop <= stage2_after_stop;
    end
  end

  // Start offset loop

  mode_t       mode;
  source_t     source;
  head_t       head;
  logic [21:0] skip;
  logic        splitter_batch_open;

  mode_t       mode_next;
  source_t     source_next;
  head_t       head_next;
  logic [21:0] skip_next;
  logic        splitter_batch_open_next;

  logic        beat_valid;
  logic        token_valid;
  logic [21:0] span;
  logic [21:0] carried_span;
  logic [21:0] far_span;
  logic [21:0] far_reach;
  logic [21:0] far_reach_measured;
  logic        far_measured;
  logic        is_cross;
  logic        is_far;
  logic [1:0]  fate;
  logic        start_in_beat;
  logic [4:0]  entry;
  logic [4:0]  selected_last;
  logic [6:0]  selected_next;
  logic [2:0]  selected_kind;
  logic [5:0]  selected_count;
  head_t       head_type;
  logic        head_open;
  logic        beyond_end;
  logic        cross_fault;
  logic        starts_here;
  logic        halt_on_beat;
  logic        halt_at_rest;
  logic        halting;
  logic        at_rest;
  logic        earlier_here;
  logic        earlier_behind;
  logic        discard_halting;
  logic        discard_halted;
  logic        discard_hold;

  logic        pass_valid_next;
  logic        pass_write_next;
  logic        head_keep_next;
  logic        head_cross_next;
  logic        head_cross_drop_next;
  logic        head_done_next;
  logic        head_cut_next;
  logic [6:0]  head_need_next;
  logic [5:0]  start_count_next;
  logic        last_open_next;
  logic        last_full_next;
  logic        last_cross_next;
  logic        last_drop_next;
  logic        last_far_next;
  logic [6:0]  near_need_next;
  logic        pass_close_next;
  logic        pass_batch_end_next;
  logic        pass_reset_drop_next;
  logic [6:0]  near_need;

  assign beat_valid = stage3_valid && !stage3_token;
  assign token_valid = stage3_valid && stage3_token;

  // pick the distance to the next record start
  always_comb begin
    unique case (source)
      SOURCE_CROSS30: span = stage3_cross_span[0];
      SOURCE_CROSS31: span = stage3_cross_span[1];
      default: span = skip;
    endcase
  end

  // A far record cannot end in the two beats after its start, so it is
  // measured over two cycles. In the first, its length is decoded from the
  // pass register, which still holds its beat. In the second, the register
  // of that measure gives the span, less the bytes that went by meanwhile.
  assign is_far = source == SOURCE_FAR;
  assign far_span = far_reach_measured - 22'd32 - skip;
  assign carried_span = is_far ? far_span : span;
  assign is_cross = (source == SOURCE_CROSS30) || (source == SOURCE_CROSS31);
  assign fate = (source == SOURCE_CROSS31) ? stage3_cross_fate[1] : stage3_cross_fate[0];
  assign start_in_beat = (span[21:5] == 17'd0) && !is_far;
  assign entry = span[4:0];

  // look up the first start
  assign selected_next = stage3_next[entry];

  // decode the kind of the last start
  always_comb begin
    unique case (selected_next)
      EXIT_CROSS30, EXIT_CROSS31: selected_kind = KIND_CROSS;
      EXIT_OVERSIZE: selected_kind = KIND_OVERSIZE;
      EXIT_FAULT: selected_kind = KIND_FAULT;
      EXIT_CUT: selected_kind = KIND_CUT;
      EXIT_END: selected_kind = KIND_END;
      default: selected_kind = KIND_NORMAL;
    endcase
  end

  // follow the hop of a lower entry for the pass register
  logic       hop;
  logic [4:0] hop_target;

  assign hop = !entry[4] && stage3_hop_continues[entry[3:0]];
  assign hop_target = {1'b1, stage3_hop_index[entry[3:0]]};
  assign selected_last = hop ? stage3_last_start[hop_target] : stage3_last_start[entry];
  assign selected_count = hop ? 6'(stage3_count[entry]) + 6'(stage3_count[hop_target])
                              : 6'(stage3_count[entry]);

  // classify the record carried in
  always_comb begin
    head_type = head;
    if (is_cross) begin
      head_type = head_t'((fate == FATE_NORMAL) ? HEAD_KEEP : HEAD_DROP);
    end
  end

  assign head_open = head_type != HEAD_NONE;
  assign beyond_end = is_far || (span > {16'd0, stage3_valid_end});
  assign cross_fault = is_cross && (fate == FATE_FAULT);
  assign starts_here = start_in_beat && !cross_fault;

  // find entries taken before the stop request
  assign earlier_here = stage3_valid && !stage3_after_stop;
  assign earlier_behind = ((fifo_count != 2'd0) && !head_after_stop)
                        || (stage1_valid && !stage1_after_stop)
                        || (stage2_valid && !stage2_after_stop);

  // Decide whether a commit stops here. Every beat taken before stop_req rose
  // goes through first, so the stop falls at the first record start in a
  // beat taken after it, or at rest once no earlier entry is left.
  assign halt_on_beat = beat_valid && stage3_after_stop && start_in_beat && !cross_fault
                      && !(stage3_last && span >= {16'd0, stage3_valid_end});
  assign at_rest = (source == SOURCE_SKIP) && (skip == 22'd0) && (head == HEAD_NONE);
  assign halt_at_rest = !beat_valid && at_rest && !earlier_behind;
  assign halting = (mode == MODE_RUN) && stop_req && (halt_on_beat || halt_at_rest);

  // The discard after a core reset can wait for input indefinitely, so a
  // commit stops it between beats and the discard goes on afterwards.
  assign discard_halting = (mode == MODE_DISCARD_RESET) && stop_req && !discard_halted
                         && !earlier_here && !earlier_behind;
  assign discard_hold = discard_halting || discard_halted;

  assign halt_hold = halting || (mode == MODE_HALTED) || discard_hold;
  assign hold_input = halting || ((mode == MODE_HALTED) && stop_req) || discard_halting
                    || (discard_halted && stop_req);

  // words that a carried or near record still needs past this beat
  assign head_need_next = (span[21:12] != 10'd0) ? 7'd127
                        : 7'(span[11:5]) + 7'(span[4:0] != 5'd0);
  assign near_need = (selected_next > 7'd64) ? 7'd2 : 7'd1;

  always_comb begin
    mode_next = mode;
    source_next = source;
    head_next = head;
    skip_next = skip;
    splitter_batch_open_next = splitter_batch_open;

    pass_valid_next = 1'b0;
    pass_write_next = 1'b0;
    head_keep_next = 1'b0;
    head_cross_next = 1'b0;
    head_cross_drop_next = 1'b0;
    head_done_next = 1'b0;
    head_cut_next = 1'b0;
    start_count_next = 6'd0;
    last_open_next = 1'b0;
    last_full_next = 1'b0;
    last_cross_next = 1'b0;
    last_drop_next = 1'b0;
    last_far_next = 1'b0;
    near_need_next = near_need;
    pass_close_next = 1'b0;
    pass_batch_end_next = 1'b0;
    pass_reset_drop_next = 1'b0;

    // describe the carried record
    if (mode == MODE_RUN && beat_valid) begin
      head_keep_next = head_type == HEAD_KEEP;
      head_cross_next = is_cross;
      head_cross_drop_next = is_cross && (fate != FATE_NORMAL);
      head_done_next = head_open && !beyond_end;
      head_cut_next = stage3_last && (head_type == HEAD_KEEP) && beyond_end;
    end

    // describe the starts
    if (mode == MODE_RUN && beat_valid && starts_here) begin
      start_count_next = selected_count;
      last_full_next = (selected_kind == KIND_NORMAL) && (selected_next == 7'd32);
      last_open_next = (selected_kind == KIND_NORMAL) && (selected_next != 7'd32);
      last_far_next = (selected_kind == KIND_NORMAL) && (selected_next == NEXT_FAR);
      last_cross_next = selected_kind == KIND_CROSS;
      last_drop_next = (selected_kind == KIND_OVERSIZE) || (selected_kind == KIND_FAULT)
                     || (selected_kind == KIND_CUT);
    end

    unique case (mode)
      MODE_HALTED: begin
        if (!stop_req) begin
          mode_next = MODE_RUN;
        end
      end

      MODE_DISCARD_RESET, MODE_DISCARD_FAULT: begin
        if (beat_valid && stage3_last && !discard_hold) begin
          pass_valid_next = 1'b1;
          pass_close_next = 1'b1;
          pass_batch_end_next = mode == MODE_DISCARD_FAULT;
          pass_reset_drop_next = mode == MODE_DISCARD_RESET;
          mode_next = MODE_RUN;
          source_next = SOURCE_SKIP;
          head_next = HEAD_NONE;
          skip_next = 22'd0;
          splitter_batch_open_next = 1'b0;
        end
      end

      default: begin
        if (halting) begin
          // The bytes from the stop point on stay in stage 3 and are taken
          // again as the first beat of the next batch.
          pass_valid_next = 1'b1;
          pass_write_next = beat_valid;
          start_count_next = 6'd0;
          last_full_next = 1'b0;
          last_open_next = 1'b0;
          last_far_next = 1'b0;
          last_cross_next = 1'b0;
          last_drop_next = 1'b0;
          pass_close_next = 1'b1;
          pass_batch_end_next = splitter_batch_open;
          mode_next = MODE_HALTED;
          source_next = SOURCE_SKIP;
          head_next = HEAD_NONE;
          skip_next = span;
          splitter_batch_open_next = 1'b0;
        end else if (beat_valid) begin
          pass_valid_next = 1'b1;
          pass_write_next = 1'b1;
          splitter_batch_open_next = !stage3_last;
          if (stage3_last) begin
            pass_close_next = 1'b1;
            pass_batch_end_next = 1'b1;
            source_next = SOURCE_SKIP;
            head_next = HEAD_NONE;
            skip_next = 22'd0;
          end else if (cross_fault) begin
            mode_next = MODE_DISCARD_FAULT;
          end else if (is_far && !far_measured) begin
            skip_next = 22'd32;
          end else if (!start_in_beat) begin
            source_next = SOURCE_SKIP;
            head_next = head_t'((carried_span == 22'd32) ? HEAD_NONE : head_type);
            skip_next = carried_span - 22'd32;
          end else begin
            unique case (selected_kind)
              KIND_NORMAL: begin
                source_next = source_t'((selected_next == NEXT_FAR) ? SOURCE_FAR : SOURCE_SKIP);
                head_next = head_t'((selected_next == 7'd32) ? HEAD_NONE : HEAD_KEEP);
                skip_next = (selected_next == NEXT_FAR) ? 22'd0 : {15'd0, selected_next} - 22'd32;
              end
              KIND_OVERSIZE: begin
                source_next = SOURCE_FAR;
                head_next = HEAD_DROP;
                skip_next = 22'd0;
              end
              KIND_CROSS: begin
                source_next = source_t'((selected_next == EXIT_CROSS31) ? SOURCE_CROSS31 : SOURCE_CROSS30);
              end
              default: begin
                mode_next = MODE_DISCARD_FAULT;
              end
            endcase
          end
        end else begin
          if (is_far && far_measured) begin
            source_next = SOURCE_SKIP;
            skip_next = far_span;
          end
          if (token_valid && at_rest) begin
            pass_valid_next = 1'b1;
            pass_close_next = 1'b1;
          end
        end
      end
    endcase
  end

  always_ff @(posedge pass_clk) begin
    if (!rst_n) begin
      mode <= mode_t'(in_batch ? MODE_DISCARD_RESET : MODE_RUN);
      source <= SOURCE_SKIP;
      head <= HEAD_NONE;
      skip <= 22'd0;
      splitter_batch_open <= 1'b0;
      far_measured <= 1'b0;
      discard_halted <= 1'b0;
    end else begin
      mode <= mode_next;
      source <= source_next;
      head <= head_next;
      skip <= skip_next;
      splitter_batch_open <= splitter_batch_open_next;
      far_measured <= is_far && !far_measured && !(beat_valid && stage3_last);
      discard_halted <= stop_req && discard_hold;
    end
  end

  // report the batch as the splitter sees it, so a commit's batch end clears it
  assign batch_open = splitter_batch_open;

  // keep the measure of a far record
  always_ff @(posedge pass_clk) begin
    if (is_far && !far_measured) begin
      far_reach_measured <= far_reach;
    end
  end

  // Pass register

  logic [6:0] pass_near_need;

  always_ff @(posedge pass_clk) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
      pass_write <= 1'b0;
      head_keep <= 1'b0;
      head_cross <= 1'b0;
      head_cross_drop <= 1'b0;
      head_done <= 1'b0;
      head_cut <= 1'b0;
      start_count <= 6'd0;
      last_open <= 1'b0;
      last_full <= 1'b0;
      last_cross <= 1'b0;
      last_drop <= 1'b0;
      last_far <= 1'b0;
      pass_close <= 1'b0;
      pass_batch_end <= 1'b0;
      pass_reset_drop <= 1'b0;
    end else begin
      pass_valid <= pass_valid_next;
      pass_write <= pass_write_next;
      head_keep <= head_keep_next;
      head_cross <= head_cross_next;
      head_cross_drop <= head_cross_drop_next;
      head_done <= head_done_next;
      head_cut <= head_cut_next;
      start_count <= start_count_next;
      last_open <= last_open_next;
      last_full <= last_full_next;
      last_cross <= last_cross_next;
      last_drop <= last_drop_next;
      last_far <= last_far_next;
      pass_close <= pass_close_next;
      pass_batch_end <= pass_batch_end_next;
      pass_reset_drop <= pass_reset_drop_next;
    end
  end

  always_ff @(posedge pass_clk) begin
    pass_data <= stage3_data;
    head_end <= span[5:0];
    head_need <= head_need_next;
    first_start <= entry;
    last_start <= selected_last;
    pass_near_need <= near_need_next;
  end

  // Far record measure

  logic [23:0] far_prefix;
  logic [1:0]  far_prefix_length;
  logic [20:0] far_record_length;
  logic        far_fault;
  logic        far_oversize;
  logic [21:0] far_beyond;

  // select the prefix at the last start
  always_comb begin
    far_prefix = 24'd0;
    for (int position = 0; position < 32; position++) begin
      if (last_start == 5'(position)) begin
        if (position < 30) begin
          far_prefix = pass_data[8*position +: 24];
        end else if (position == 30) begin
          far_prefix = {8'd0, pass_data[255:240]};
        end else begin
          far_prefix = {16'd0, pass_data[255:248]};
        end
      end
    end
  end

  length_decoder u_far_length (
    .prefix_bytes(far_prefix),
    .prefix_length(far_prefix_length),
    .record_length(far_record_length),
    .framing_fault(far_fault),
    .oversize(far_oversize)
  );

  // Only the span is used here; the flags were taken in stage 1.
  logic unused_far_flags;
  assign unused_far_flags = far_fault ^ far_oversize;

  // measure from the start of its beat
  assign far_reach = {1'b0, far_record_length} + 22'(far_prefix_length) + 22'(last_start);

  // count the words it needs past its beat
  assign far_beyond = far_reach_measured - 22'd32;
  assign far_need = (far_beyond[21:12] != 10'd0) ? 7'd127
                  : 7'(far_beyond[11:5]) + 7'(far_beyond[4:0] != 5'd0);
  assign last_need = pass_near_need;

  // Status

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stopped <= 1'b0;
    end else begin
      stopped <= ((mode == MODE_HALTED) || discard_halted) && !pass_valid;
    end
  end

  assign discarding = (mode == MODE_DISCARD_RESET) || (mode == MODE_DISCARD_FAULT);

endmodule
