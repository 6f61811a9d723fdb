// Segment control and write bus

module segment_control
  import ieper_dec_pkg::*;
(
  input  logic              clk,
  input  logic              pass_clk,
  input  logic              rst_n,

  input  logic              pass_valid,
  input  logic              pass_write,
  input  logic [255:0]      pass_data,
  input  logic              head_keep,
  input  logic              head_cross,
  input  logic              head_cross_drop,
  input  logic              head_done,
  input  logic [5:0]        head_end,
  input  logic [6:0]        head_need,
  input  logic              head_cut,
  input  logic [5:0]        start_count,
  input  logic [4:0]        first_start,
  input  logic [4:0]        last_start,
  input  logic              last_open,
  input  logic              last_full,
  input  logic              last_cross,
  input  logic              last_drop,
  input  logic              last_far,
  input  logic [6:0]        last_need,
  input  logic [6:0]        far_need,
  input  logic              pass_close,
  input  logic              pass_batch_end,
  input  logic              pass_reset_drop,
  output logic              blocked,

  output logic [3:0]        item_valid,
  output logic [3:0]        item_marker,
  output logic [3:0]        item_buffer,
  input  logic [3:0]        item_pop,
  output logic [7:0][4:0]   segment_start,
  output logic [7:0][11:0]  segment_end,
  input  logic [7:0]        buffer_done,

  output logic [7:0]        write_enable,
  output logic [7:0][5:0]   write_address,
  output logic [255:0]      write_data,

  output logic [5:0]        accepted_inc,
  output logic [5:0]        dropped_inc,
  output logic              buffers_empty
);

  // The queues take each pass's pushes one cycle late, so that the stall
  // allows for two pushes in flight to every lane.
  localparam int QUEUE_DEPTH = 8;

  // Segment state

  logic             segment_open;
  logic [1:0]       lane_pointer;
  logic [3:0]       toggle;
  logic [6:0]       word;
  logic [4:0]       start_byte;
  logic [11:0]      end_byte;
  logic             has_record;
  logic             pending;
  logic             speculated;
  logic [4:0]       pending_start;
  logic [6:0]       pending_need;
  logic             pending_far;
  logic [7:0]       buffer_free;

  logic [LANES-1:0][QUEUE_DEPTH-1:0][1:0] queue_entry;
  logic [LANES-1:0][2:0]                  queue_write;
  logic [LANES-1:0][2:0]                  queue_read;
  logic [LANES-1:0][3:0]                  queue_count;

  // Per-pass actions, by slot: slot k is the segment k places after the
  // current one in dealing order. A pass closes at most two segments, so
  // only a speculative copy reaches slot 2.
  logic [1:0]       open_slot;
  logic [1:0]       cancel_slot;
  logic [1:0]       close_slot;
  logic [2:0]       write_slot;
  logic [2:0][5:0]  write_word;
  logic [1:0][4:0]  close_start;
  logic [1:0][11:0] close_end;
  logic [1:0]       slot;
  logic             open_now;
  logic [6:0]       word_now;
  logic [4:0]       start_now;
  logic [11:0]      end_now;
  logic             has_now;
  logic             pending_next;
  logic             speculated_next;
  logic [4:0]       pending_start_next;
  logic [6:0]       pending_need_next;
  logic             pending_far_next;
  logic [6:0]       resolve_need;
  logic             resolve_drop;
  logic             resolve_fits;
  logic             wrote_current;
  logic [6:0]       word_next;

  logic [2:0][1:0]  slot_lane;
  logic [2:0][2:0]  slot_buffer;
  logic [2:0]       slot_free;
  logic             buffers_short;
  logic             queues_short;
  logic             advance;

  // map slots to buffers
  for (genvar k = 0; k < 3; k++) begin : g_slot
    assign slot_lane[k] = lane_pointer + 2'(k);
    assign slot_buffer[k] = {slot_lane[k], toggle[slot_lane[k]]};
    assign slot_free[k] = buffer_free[slot_buffer[k]];
  end

  // A record left open by the last pass is measured by now. The fit
  // compare uses only registers, because it is the first step of the pass.
  assign resolve_need = head_cross ? head_need
                      : pending_far ? far_need
                      : pending_need;
  assign resolve_drop = head_cross && head_cross_drop;
  assign resolve_fits = {1'b0, word} + {1'b0, resolve_need} <= 8'd64;

  always_comb begin
    slot = 2'd0;
    open_now = segment_open;
    word_now = word;
    start_now = start_byte;
    end_now = end_byte;
    has_now = has_record;
    pending_next = pending;
    speculated_next = speculated;
    pending_start_next = pending_start;
    pending_need_next = pending_need;
    pending_far_next = pending_far;
    open_slot = 2'd0;
    cancel_slot = 2'd0;
    close_slot = 2'd0;
    write_slot = 3'd0;
    write_word = '0;
    close_start = '0;
    close_end = '0;
    wrote_current = 1'b0;

    if (pass_valid) begin
      // resolve the record left open by the last pass
      if (pending) begin
        pending_next = 1'b0;
        speculated_next = 1'b0;
        if ((resolve_drop || !resolve_fits) && open_now) begin
          if (has_now) begin
            close_slot[slot[0]] = 1'b1;
            close_start[slot[0]] = start_now;
            close_end[slot[0]] = end_now;
            slot = slot + 2'd1;
          end else begin
            cancel_slot[slot[0]] = 1'b1;
          end
          open_now = 1'b0;
        end
        // The speculative copy already holds the previous beat as word 0.
        if (!resolve_drop && !resolve_fits) begin
          open_slot[slot[0]] = 1'b1;
          open_now = 1'b1;
          start_now = pending_start;
          word_now = 7'd1;
          end_now = {7'd0, pending_start};
          has_now = 1'b0;
        end
      end

      // finish the carried record
      if (head_keep && head_done && open_now) begin
        end_now = {word_now[6:0], 5'd0} + {6'd0, head_end};
        has_now = 1'b1;
      end

      // write the beat to the current segment
      if (open_now && pass_write) begin
        write_slot[slot] = 1'b1;
        write_word[slot] = word_now[5:0];
        wrote_current = 1'b1;
      end

      // open a segment at the first start
      if (!open_now && (start_count != 6'd0) && !((start_count == 6'd1) && last_drop)) begin
        open_slot[slot[0]] = 1'b1;
        open_now = 1'b1;
        start_now = first_start;
        word_now = 7'd0;
        end_now = {7'd0, first_start};
        has_now = 1'b0;
        write_slot[slot] = pass_write;
        write_word[slot] = 6'd0;
        wrote_current = pass_write;
      end

      // mark the records completed in this beat
      if (open_now && (start_count != 6'd0)) begin
        if (last_full) begin
          end_now = {word_now[6:0], 5'd0} + 12'd32;
          has_now = 1'b1;
        end else if (last_open || last_cross || last_drop) begin
          end_now = {word_now[6:0], 5'd0} + {7'd0, last_start};
          has_now = has_now || (start_count != 6'd1);
        end else begin
          end_now = {word_now[6:0], 5'd0} + {7'd0, last_start};
          has_now = 1'b1;
        end
      end

      // Keep an open last record in this segment until the next pass knows
      // its length, with a copy of the beat as word 0 of the next segment in
      // case it does not fit. A record that starts in word 0 always fits.
      if (open_now && (last_open || last_cross)) begin
        pending_next = 1'b1;
        pending_start_next = last_start;
        pending_need_next = last_need;
        pending_far_next = last_far;
        speculated_next = word_now != 7'd0;
        if (word_now != 7'd0) begin
          write_slot[slot + 2'd1] = 1'b1;
          write_word[slot + 2'd1] = 6'd0;
        end
      end

      // close at a dropped record
      if (open_now && last_drop) begin
        if (has_now) begin
          close_slot[slot[0]] = 1'b1;
          close_start[slot[0]] = start_now;
          close_end[slot[0]] = end_now;
          slot = slot + 2'd1;
        end else begin
          cancel_slot[slot[0]] = 1'b1;
        end
        open_now = 1'b0;
      end
    end

    // close at a batch end, a commit, an idle pause or a full buffer
    word_next = word_now + 7'(wrote_current);
    if (open_now && ((pass_valid && pass_close) || (word_next == 7'd64 && !speculated_next))) begin
      if (has_now) begin
        close_slot[slot[0]] = 1'b1;
        close_start[slot[0]] = start_now;
        close_end[slot[0]] = end_now;
        slot = slot + 2'd1;
      end else if (open_slot[slot[0]]) begin
        // Withdraw an open made in this same pass rather than cancel it,
        // because the buffer update lets an open outweigh a cancel.
        open_slot[slot[0]] = 1'b0;
      end else begin
        cancel_slot[slot[0]] = 1'b1;
      end
      open_now = 1'b0;
    end
    if (pass_valid && pass_close) begin
      pending_next = 1'b0;
      speculated_next = 1'b0;
    end
  end

  // A split moves the beat one segment on, and a speculative copy one more.
  // A pass stalls until the buffers it may use are free and the queues of
  // the lanes it may push to have room, judged from registers alone, so that
  // the stall reaches the clock gates early in the cycle.
  assign buffers_short = (!segment_open && !slot_free[0]) || !slot_free[1]
                       || (pending && !slot_free[2]);

  always_comb begin
    queues_short = queue_count[slot_lane[0]] > 4'(QUEUE_DEPTH - 4)
                 || queue_count[slot_lane[1]] > 4'(QUEUE_DEPTH - 4);
    for (int lane = 0; lane < LANES; lane++) begin
      if (pass_batch_end && queue_count[lane] > 4'(QUEUE_DEPTH - 3)) begin
        queues_short = 1'b1;
      end
    end
  end

  assign blocked = pass_valid && (buffers_short || queues_short);
  assign advance = !blocked;

  always_ff @(posedge pass_clk) begin
    if (!rst_n) begin
      segment_open <= 1'b0;
      lane_pointer <= 2'd0;
      toggle <= 4'd0;
      word <= 7'd0;
      start_byte <= 5'd0;
      end_byte <= 12'd0;
      has_record <= 1'b0;
      pending <= 1'b0;
      speculated <= 1'b0;
    end else begin
      segment_open <= open_now;
      lane_pointer <= (pass_valid && pass_batch_end) ? 2'd0 : lane_pointer + slot;
      for (int k = 0; k < 2; k++) begin
        if (close_slot[k]) begin
          toggle[slot_lane[k]] <= !toggle[slot_lane[k]];
        end
      end
      word <= word_next;
      start_byte <= start_now;
      end_byte <= end_now;
      has_record <= has_now;
      pending <= pending_next;
      speculated <= speculated_next;
    end
  end

  always_ff @(posedge pass_clk) begin
    pending_start <= pending_start_next;
    pending_need <= pending_need_next;
    pending_far <= pending_far_next;
  end

  // arm the checks at reset
  // The checks wait until rst_n has been low for 8 cycles, the shortest core
  // reset of the Ieper-DEC interface document, section Reset behaviour. Only
  // such a reset is known to have cleared this block and the blocks that
  // drive it: from a random start, the at most six reset registers ahead of
  // a lane's logic (the synchronizer's last clearing flop and its two plain
  // flops, the top's two lane reset stages and the lane's own) can give a
  // shorter pulse before the top's reset arrives. The start values are in the
  // declarations, since gate-level runs start every other variable at random.
  // Synthesis drops the arming with the checks, since nothing else reads it.
  bit [3:0] reset_cycles = 4'd0;
  bit       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= 4'd0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if (!rst_n && reset_cycles >= 4'd7) begin
      reset_seen <= 1'b1;
    end
  end

  // A record that does not fit started past word 0 behind a completed one.
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                   !(pass_valid && advance && pending && !resolve_drop && !resolve_fits
                     && !(speculated && has_record)));

  // Buffer ownership

  logic [7:0] opened_buffers;
  logic [7:0] cancelled_buffers;

  always_comb begin
    opened_buffers = 8'd0;
    cancelled_buffers = 8'd0;
    for (int k = 0; k < 2; k++) begin
      if (open_slot[k]) begin
        opened_buffers[slot_buffer[k]] = 1'b1;
      end
      if (cancel_slot[k]) begin
        cancelled_buffers[slot_buffer[k]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_free <= 8'hFF;
    end else if (advance) begin
      buffer_free <= (buffer_free | buffer_done | cancelled_buffers) & ~opened_buffers;
    end else begin
      buffer_free <= buffer_free | buffer_done;
    end
  end

  // Closed segments

  logic [1:0]       closed_valid;
  logic [1:0][2:0]  closed_buffer;
  logic [1:0][4:0]  closed_start;
  logic [1:0][11:0] closed_end;
  logic             marker_valid;

  // register the closes of the pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed_valid <= 2'd0;
      marker_valid <= 1'b0;
    end else begin
      closed_valid <= {2{pass_valid && advance}} & close_slot;
      marker_valid <= pass_valid && pass_batch_end && advance;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      closed_buffer[k] <= slot_buffer[k];
      closed_start[k] <= close_start[k];
      closed_end[k] <= close_end[k];
    end
  end

  // record the extent of each closed segment
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (closed_valid[k]) begin
        segment_start[closed_buffer[k]] <= closed_start[k];
        segment_end[closed_buffer[k]] <= closed_end[k];
      end
    end
  end

  // Lane order queues

  for (genvar lane = 0; lane < LANES; lane++) begin : g_queue
    logic       push_segment;
    logic       segment_toggle;
    logic [1:0] pushes;
    logic [1:0] head_entry;

    always_comb begin
      push_segment = 1'b0;
      segment_toggle = 1'b0;
      for (int k = 0; k < 2; k++) begin
        logic [2:0] closed;

        closed = closed_buffer[k];
        if (closed_valid[k] && closed[2:1] == 2'(lane)) begin
          push_segment = 1'b1;
          segment_toggle = closed[0];
        end
      end
    end

    assign pushes = 2'(push_segment) + 2'(marker_valid);

    // write a segment ahead of the marker of the same pass
    always_ff @(posedge clk) begin
      if (push_segment) begin
        queue_entry[lane][queue_write[lane]] <= {1'b0, segment_toggle};
      end
      if (marker_valid) begin
        queue_entry[lane][queue_write[lane] + 3'(push_segment)] <= 2'b10;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_write[lane] <= 3'd0;
        queue_read[lane] <= 3'd0;
        queue_count[lane] <= 4'd0;
      end else begin
        queue_write[lane] <= queue_write[lane] + 3'(pushes);
        queue_read[lane] <= queue_read[lane] + 3'(item_pop[lane]);
        queue_count[lane] <= queue_count[lane] + 4'(pushes) - 4'(item_pop[lane]);
      end
    end

    assign item_valid[lane] = queue_count[lane] != 4'd0;
    assign head_entry = queue_entry[lane][queue_read[lane]];
    assign item_marker[lane] = head_entry[1];
    assign item_buffer[lane] = head_entry[0];
  end

  assign buffers_empty = (buffer_free == 8'hFF) && (queue_count == '0) && (closed_valid == 2'd0) && !marker_valid;

  // Write bus register

  always_ff @(posedge clk) begin
    write_data <= pass_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 8'd0;
    end else begin
      write_enable <= 8'd0;
      for (int k = 0; k < 3; k++) begin
        if (advance && pass_valid && write_slot[k]) begin
          write_enable[slot_buffer[k]] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (write_slot[k]) begin
        write_address[slot_buffer[k]] <= write_word[k];
      end
    end
  end

  // Record counts

  logic last_incomplete;

  assign last_incomplete = last_open || last_cross || last_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_inc <= 6'd0;
      dropped_inc <= 6'd0;
    end else if (pass_valid && advance) begin
      accepted_inc <= 6'(head_keep && head_done) + start_count - 6'(last_incomplete);
      dropped_inc <= 6'(head_cross_drop) + 6'(head_cut) + 6'(last_drop) + 6'(pass_reset_drop);
    end else begin
      accepted_inc <= 6'd0;
      dropped_inc <= 6'd0;
    end
  end

endmodule
