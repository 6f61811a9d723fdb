// Window row builder

module boundary_finder
  import ieper_dec_pkg::*;
#(
  localparam int SLOTS = FIELD_SLOTS,
  localparam int ROW_BITS = 5 * SLOTS + 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  shift,
  input  logic                  rows_release,
  input  logic                  framed_valid,
  input  logic [127:0]          framed_data,
  input  logic                  framed_marker,
  input  logic                  framed_eop,
  input  logic [3:0]            framed_start,
  input  logic [4:0]            framed_end,
  input  logic [63:0]           framed_varint_length,
  input  logic [31:0]           framed_prefix_length,
  input  logic [79:0]           framed_field_end,
  input  logic [15:0]           framed_length_delimited,
  input  logic [15:0]           framed_malformed,
  input  logic [15:0]           framed_marks,
  input  logic [11:0]           framed_record_out,
  output logic                  staged_valid,
  output logic [119:0]          follow_data,
  output logic                  rows_valid,
  output logic [127:0]          rows_data,
  output logic                  rows_marker,
  output logic                  rows_eop,
  output logic [11:0]           rows_record_out,
  output logic [16*ROW_BITS-1:0] rows,
  output logic [31:0]           item_kinds,
  output logic [95:0]           element_next,
  output logic [95:0]           element_after
);

  // Item kinds and stop reasons
  localparam logic [1:0] ITEM_FIELD = 2'd0;
  localparam logic [1:0] ITEM_EMPTY = 2'd1;
  localparam logic [1:0] ITEM_LENGTH = 2'd2;
  localparam logic [1:0] ITEM_MALFORMED = 2'd3;
  localparam logic [1:0] STOP_NONE = 2'd0;
  localparam logic [1:0] STOP_GAP = 2'd1;
  localparam logic [1:0] STOP_LENGTH = 2'd2;
  localparam logic [1:0] STOP_MALFORMED = 2'd3;

  // A chain code is a position with a stop flag in bit 5
  typedef logic [5:0] code_t;
  typedef logic [15:0][5:0] steps_t;

  // Find the lowest set bit, 16 when none is set
  // Each bit is tested against an OR of the bits below it, to keep the search
  // a tree rather than a chain of sixteen selects.
  function automatic logic [4:0] lowest_set(input logic [15:0] bits);
    logic [4:0] position;

    position = (bits == '0) ? 5'd16 : 5'd0;
    for (int index = 0; index < 16; index++) begin
      if (bits[index] && ((bits & 16'((32'd1 << index) - 1)) == '0)) begin
        position = position | 5'(index);
      end
    end
    return position;
  endfunction

  function automatic code_t follow(input steps_t steps, input code_t code);
    if (code[5] || code[4]) begin
      return code;
    end
    return steps[code[3:0]];
  endfunction

  logic        gap [16];
  logic        mark [16];
  logic [1:0]  prefix_bytes [16];
  logic [4:0]  item_end [16];
  logic [4:0]  next_mark [16];
  logic [11:0] record_end [16];
  logic [1:0]  kind [16];
  logic [4:0]  valid_from [16];
  steps_t      advance;
  steps_t      chain [SLOTS+1];
  steps_t      first;
  logic [7:0]  stop [16];
  steps_t      varint_next;
  steps_t      varint_after;
  logic [ROW_BITS-1:0] item_rows [16];
  logic [ROW_BITS-1:0] next_rows [16];
  logic [16*ROW_BITS-1:0] packed_rows;
  logic [31:0] next_item_kinds;
  logic [95:0] next_element_next;
  logic [95:0] next_element_after;
  logic        stage_clk;
  logic        rows_clk;

  logic [127:0] staged_data;
  logic         staged_marker;
  logic         staged_eop;
  logic [11:0]  staged_record_out;
  logic [63:0]  staged_varint_length;
  logic [1:0]   staged_kind [16];
  steps_t       staged_first;
  steps_t       staged_one;
  steps_t       staged_two;
  logic [7:0]   staged_stop [16];

  // Classify every byte of the low unit
  always_comb begin
    for (int index = 0; index < 16; index++) begin
      gap[index] = !framed_valid || framed_marker || index < int'(framed_start) || index >= int'(framed_end);
      mark[index] = framed_marks[index];
      prefix_bytes[index] = framed_prefix_length[2*index +: 2];
      item_end[index] = framed_field_end[5*index +: 5];
    end

    for (int index = 0; index < 16; index++) begin
      logic [15:0] data_bytes;

      data_bytes = '0;
      for (int other = 0; other < 16; other++) begin
        data_bytes[other] = !gap[other];
      end
      next_mark[index] = lowest_set(framed_marks & 16'(32'hffff << (index + 1)));
      valid_from[index] = lowest_set(data_bytes & 16'(32'hffff << index));
    end

    for (int index = 0; index < 16; index++) begin
      record_end[index] = next_mark[index][4] ? framed_record_out : 12'(next_mark[index]);
      if (mark[index]) begin
        kind[index] = ITEM_EMPTY;
      end else if (framed_malformed[index] || 12'(item_end[index]) > record_end[index]) begin
        kind[index] = ITEM_MALFORMED;
      end else if (framed_length_delimited[index]) begin
        kind[index] = ITEM_LENGTH;
      end else begin
        kind[index] = ITEM_FIELD;
      end
    end
  end

  // Step over one item, folding the length prefix that follows a field
  function automatic code_t settle(input logic [4:0] position);
    if (!position[4] && gap[position[3:0]]) begin
      return {1'b1, position};
    end
    return {1'b0, position};
  endfunction

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      logic [4:0] after_field;

      after_field = item_end[index];
      if (!after_field[4] && mark[after_field[3:0]]) begin
        after_field = after_field + 5'(prefix_bytes[after_field[3:0]]);
      end

      if (gap[index] || kind[index] == ITEM_MALFORMED || kind[index] == ITEM_LENGTH) begin
        advance[index] = {1'b1, 5'(index)};
      end else if (kind[index] == ITEM_EMPTY) begin
        advance[index] = settle(5'(index) + 5'(prefix_bytes[index]));
      end else begin
        advance[index] = settle(after_field);
      end
    end
  end

  // Find the first item of every window start and the stop at every byte
  always_comb begin
    for (int index = 0; index < 16; index++) begin
      if (gap[index]) begin
        first[index] = {1'b1, 5'(index)};
      end else if (mark[index]) begin
        first[index] = settle(5'(index) + 5'(prefix_bytes[index]));
      end else begin
        first[index] = {1'b0, 5'(index)};
      end

      if (kind[index] == ITEM_LENGTH && !gap[index]) begin
        stop[index] = {next_mark[index][4], next_mark[index], STOP_LENGTH};
      end else if (kind[index] == ITEM_MALFORMED && !gap[index]) begin
        stop[index] = {next_mark[index][4], next_mark[index], STOP_MALFORMED};
      end else begin
        stop[index] = {1'b0, valid_from[index], STOP_GAP};
      end
    end
  end

  // Register the one and two item steps
  // The row build is split here, after the first doubling, because the item
  // classes and the full doubling do not fit one cycle together.
  clock_gate u_stage_gate (
    .clk(clk),
    .enable(shift),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    staged_data <= framed_data;
    staged_marker <= framed_marker;
    staged_eop <= framed_eop;
    staged_record_out <= framed_record_out;
    staged_varint_length <= framed_varint_length;
    for (int index = 0; index < 16; index++) begin
      staged_kind[index] <= kind[index];
      staged_first[index] <= first[index];
      staged_one[index] <= advance[index];
      staged_two[index] <= follow(advance, advance[index]);
      staged_stop[index] <= stop[index];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else if (shift) begin
      staged_valid <= framed_valid;
    end
  end

  assign follow_data = staged_data[119:0];

  // Compose the longer step tables
  always_comb begin
    for (int index = 0; index < 16; index++) begin
      chain[0][index] = {1'b0, 5'(index)};
      chain[1][index] = staged_one[index];
      chain[2][index] = staged_two[index];
    end
    for (int steps = 3; steps <= SLOTS; steps++) begin
      for (int index = 0; index < 16; index++) begin
        chain[steps][index] = follow(chain[steps / 2], chain[steps - steps / 2][index]);
      end
    end
  end

  // Build the row of every item start
  always_comb begin
    for (int index = 0; index < 16; index++) begin
      code_t final_code;

      item_rows[index] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        code_t slot_code;

        slot_code = chain[slot][index];
        item_rows[index][4*slot +: 4] = slot_code[3:0];
        item_rows[index][4*SLOTS + slot] = !slot_code[5] && !slot_code[4];
      end

      final_code = chain[SLOTS][index];
      if (!final_code[5]) begin
        item_rows[index][5*SLOTS +: 8] = {1'b0, final_code[4:0], STOP_NONE};
      end else begin
        item_rows[index][5*SLOTS +: 8] = staged_stop[final_code[3:0]];
      end
    end
  end

  // Select the row of every window start by its first item
  // The first item lies at most three bytes past the window start, so each
  // window start selects among four item rows rather than sixteen.
  always_comb begin
    for (int start = 0; start < 16; start++) begin
      code_t first_code;

      first_code = staged_first[start];
      next_rows[start] = '0;
      if (first_code[5]) begin
        for (int fold = 0; fold < 4; fold++) begin
          if (start + fold < 16 && first_code[3:0] == 4'(start + fold)) begin
            next_rows[start][5*SLOTS +: 8] = staged_stop[start + fold];
          end
        end
      end else if (first_code[4]) begin
        next_rows[start][5*SLOTS +: 8] = {1'b0, first_code[4:0], STOP_NONE};
      end else begin
        for (int fold = 0; fold < 4; fold++) begin
          if (start + fold < 16 && first_code[3:0] == 4'(start + fold)) begin
            next_rows[start] = item_rows[start + fold];
          end
        end
      end
    end
  end

  // Tabulate one and two bare varints for packed arrays
  always_comb begin
    for (int index = 0; index < 16; index++) begin
      logic [3:0] length;

      length = staged_varint_length[4*index +: 4];
      varint_next[index] = length == 4'd0 ? {1'b1, 5'(index)} : {1'b0, 5'(index) + 5'(length)};
    end
    for (int index = 0; index < 16; index++) begin
      varint_after[index] = follow(varint_next, varint_next[index]);
      next_item_kinds[2*index +: 2] = staged_kind[index];
      next_element_next[6*index +: 6] = varint_next[index];
      next_element_after[6*index +: 6] = varint_after[index];
      packed_rows[ROW_BITS*index +: ROW_BITS] = next_rows[index];
    end
  end

  // Register the rows for the window
  clock_gate u_rows_gate (
    .clk(clk),
    .enable(shift),
    .test_enable(scan_en),
    .gated_clk(rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    rows_data <= staged_data;
    rows_marker <= staged_marker;
    rows_eop <= staged_eop;
    rows_record_out <= staged_record_out;
    rows <= packed_rows;
    item_kinds <= next_item_kinds;
    element_next <= next_element_next;
    element_after <= next_element_after;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_valid <= 1'b0;
    end else if (shift) begin
      rows_valid <= staged_valid;
    end else if (rows_release) begin
      rows_valid <= 1'b0;
    end
  end

endmodule
