// Ingress buffer reader

module ingress_reader
  import ieper_dec_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              item_valid,
  input  logic              item_marker,
  input  logic              item_buffer,
  output logic              item_pop,
  input  logic [1:0][4:0]   segment_start,
  input  logic [1:0][11:0]  segment_end,
  output logic [1:0]        buffer_done,

  output logic [1:0]        read_enable,
  output logic [5:0]        read_address,
  input  logic [1:0][255:0] read_data,

  input  logic              credit_return,
  output logic              ing_valid,
  output logic [127:0]      ing_data,
  output logic              ing_sop,
  output logic              ing_eop,
  output logic [3:0]        ing_offset,
  output logic [4:0]        ing_bytes,
  output logic              ing_batch_end,
  output logic              reader_idle
);

  // Item in progress

  logic        active;
  logic        active_marker;
  logic        active_buffer;
  logic        first_half;
  logic [6:0]  half;
  logic [3:0]  start_offset;
  logic [11:0] finish;
  logic [10:0] last_byte;
  logic [6:0]  last_half;
  logic [4:0]  last_count;
  logic        final_half;
  logic [3:0]  offset;
  logic [4:0]  count;
  logic [4:0]  credits;
  logic        credit_pending;
  logic        issue;

  // Select the buffer with constant indexes, which Icarus can elaborate
  assign start_offset = active_buffer ? segment_start[1][3:0] : segment_start[0][3:0];
  assign finish = segment_end[active_buffer];
  assign last_byte = 11'(finish - 12'd1);
  assign last_half = last_byte[10:4];
  assign last_count = {1'b0, last_byte[3:0]} + 5'd1;
  assign final_half = active_marker || (half == last_half);
  assign offset = first_half ? start_offset : 4'd0;
  assign count = (half == last_half ? last_count : 5'd16) - {1'b0, offset};

  // Take the next item one cycle after it is queued, which keeps the first
  // read clear of the last write of a segment that has just closed.
  assign item_pop = !active && item_valid;
  assign issue = active && (credits != 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (item_pop) begin
      active <= 1'b1;
    end else if (issue && final_half) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (item_pop) begin
      active_marker <= item_marker;
      active_buffer <= item_buffer;
      first_half <= 1'b1;
      half <= {6'd0, item_buffer ? segment_start[1][4] : segment_start[0][4]};
    end else if (issue) begin
      first_half <= 1'b0;
      half <= half + 7'd1;
    end
  end

  // release the buffer with its last read
  always_comb begin
    buffer_done = 2'd0;
    read_enable = 2'd0;
    if (issue && !active_marker) begin
      read_enable[active_buffer] = 1'b1;
      buffer_done[active_buffer] = final_half;
    end
  end

  assign read_address = half[6:1];

  // Credits

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pending <= 1'b0;
      credits <= 5'(LANE_QUEUE_DEPTH);
    end else begin
      credit_pending <= credit_return;
      credits <= credits - 5'(issue) + 5'(credit_pending);
    end
  end

  // Read stage

  logic       stage_valid;
  logic       stage_marker;
  logic       stage_buffer;
  logic       stage_upper;
  logic       stage_sop;
  logic       stage_eop;
  logic [3:0] stage_offset;
  logic [4:0] stage_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_marker <= 1'b0;
      stage_sop <= 1'b0;
      stage_eop <= 1'b0;
    end else begin
      stage_valid <= issue;
      stage_marker <= active_marker;
      stage_sop <= !active_marker && first_half;
      stage_eop <= !active_marker && final_half;
    end
  end

  always_ff @(posedge clk) begin
    stage_buffer <= active_buffer;
    stage_upper <= half[0];
    stage_offset <= active_marker ? 4'd0 : offset;
    stage_count <= active_marker ? 5'd0 : count;
  end

  // Output register

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ing_valid <= 1'b0;
      ing_sop <= 1'b0;
      ing_eop <= 1'b0;
      ing_batch_end <= 1'b0;
      ing_offset <= 4'd0;
      ing_bytes <= 5'd0;
    end else begin
      ing_valid <= stage_valid;
      ing_sop <= stage_valid && stage_sop;
      ing_eop <= stage_valid && stage_eop;
      ing_batch_end <= stage_valid && stage_marker;
      ing_offset <= stage_offset;
      ing_bytes <= stage_count;
    end
  end

  always_ff @(posedge clk) begin
    ing_data <= stage_buffer ? read_data[1][128*stage_upper +: 128] : read_data[0][128*stage_upper +: 128];
  end

  assign reader_idle = !active && !stage_valid;

endmodule
