// Target checks bound into the RTL

`timescale 1ns / 1ps

// Flush bound from grant to output register
// Each grant reserves the next output entry, so chunks reach the output
// register in the order of their grants. A chunk is exempt when
// m_axis_tready was low in any cycle from its grant to its arrival.
module flush_bound_check #(
  parameter int LANES = 4,
  parameter int BOUND = 6
) (
  input logic             clk,
  input logic             rst_n,
  input logic [LANES-1:0] fl_grant,
  input logic             m_axis_tvalid,
  input logic             m_axis_tready,
  input logic [15:0]      m_axis_tuser
);

  localparam int DEPTH = 16;

  int grant_lane [DEPTH];
  int grant_age [DEPTH];
  bit grant_exempt [DEPTH];
  int granted = 0;
  int worst = -1;
  longint cycle = 0;
  bit armed = 1'b0;
  bit previous_valid = 1'b0;
  bit previous_ready = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      armed = 1'b1;
      granted = 0;
    end else if (armed) begin
      // age the waiting chunks
      for (int index = 0; index < granted; index++) begin
        grant_age[index]++;
      end

      // match a chunk new in the output register with the oldest grant
      if (m_axis_tvalid && (!previous_valid || previous_ready) && m_axis_tuser[10:7] != 4'd0) begin
        flush_granted: assert (granted > 0)
          else $error("flush bound: chunk of lane %0d stream %0d in the output register without a grant",
                      m_axis_tuser[1:0], m_axis_tuser[6:2]);
        flush_order: assert (granted == 0 || grant_lane[0] == int'(m_axis_tuser[1:0]))
          else $error("flush bound: chunk of lane %0d in the output register, lane %0d was granted first",
                      m_axis_tuser[1:0], grant_lane[0]);
        if (granted > 0 && !grant_exempt[0]) begin
          flush_bound: assert (grant_age[0] <= BOUND)
            else $error("flush bound: chunk of lane %0d in the output register %0d cycles after its grant, limit %0d",
                        grant_lane[0], grant_age[0], BOUND);
          if (grant_age[0] > worst) begin
            worst = grant_age[0];
            $display("[%0d] flush bound: chunk of lane %0d in the output register %0d cycles after its grant, the most so far",
                     cycle, grant_lane[0], worst);
          end
        end
        if (granted > 0) begin
          for (int index = 1; index < granted; index++) begin
            grant_lane[index - 1] = grant_lane[index];
            grant_age[index - 1] = grant_age[index];
            grant_exempt[index - 1] = grant_exempt[index];
          end
          granted--;
        end
      end

      // Fail a chunk as soon as it is late, so that one that never arrives fails too
      for (int index = 0; index < granted; index++) begin
        flush_late: assert (grant_exempt[index] || grant_age[index] < BOUND)
          else $error("flush bound: chunk granted to lane %0d is not in the output register %0d cycles after its grant",
                      grant_lane[index], BOUND);
        grant_exempt[index] = grant_exempt[index] || !m_axis_tready;
      end

      // queue this cycle's grant
      flush_one_grant: assert ($countones(fl_grant) <= 1)
        else $error("flush bound: grants %b in one cycle", fl_grant);
      flush_queue_room: assert (granted < DEPTH)
        else $error("flush bound: %0d chunks wait for the output register", granted);
      for (int lane = 0; lane < LANES; lane++) begin
        if (fl_grant[lane] && granted < DEPTH) begin
          grant_lane[granted] = lane;
          grant_age[granted] = 0;
          grant_exempt[granted] = !m_axis_tready;
          granted++;
        end
      end
    end
    previous_valid = m_axis_tvalid;
    previous_ready = m_axis_tready;
  end

endmodule

// One-cycle window start
// A field-mode window is taken in every cycle in which the stage holds a span
// (rows_valid), is not held (hold), and starts inside the span on a row that
// stops on neither a length-delimited field nor a malformed one. In the next
// cycle the window start register must then hold that row's next start,
// less 16 when it lies past the span, and the mode must still be field. The
// hold of the store and a span not yet framed are exempt from this assertion.
//
// A row that stops on a length-delimited field leaves the window in wait mode
// until the lookup's verdict is taken, and the window then starts from the
// verdict. That start is not asserted but measured. Each cycle in wait mode in
// which the verdict is not taken counts as one extra cycle of its field,
// unless the store holds the lane, so a verdict taken in the first cycle after
// the stop costs nothing. Strings, packed arrays and skips then step by their
// own ends and are not covered.
module window_start_check #(
  parameter int         SLOTS = 3,
  parameter int         ROW_BITS = 5 * SLOTS + 8,
  parameter logic [2:0] FIELD_MODE = 3'd0,
  parameter logic [2:0] WAIT_MODE = 3'd1,
  parameter logic [2:0] STRING_MODE = 3'd2,
  parameter logic [2:0] PACKED_VARINT_MODE = 3'd3,
  parameter logic [2:0] PACKED_FIXED32_MODE = 3'd4,
  parameter logic [2:0] PACKED_FIXED64_MODE = 3'd5,
  parameter logic [2:0] SKIP_MODE = 3'd6
) (
  input logic                   clk,
  input logic                   rst_n,
  input logic                   hold,
  input logic                   rows_valid,
  input logic [16*ROW_BITS-1:0] rows,
  input logic [2:0]             mode,
  input logic [4:0]             window_start,
  input logic                   verdict_valid,
  input logic [2:0]             verdict_mode
);

  localparam int KINDS = 6;
  localparam string KIND_NAMES [KINDS] = '{"string", "packed_varint", "packed_fixed32",
                                           "packed_fixed64", "skip", "empty"};

  logic [ROW_BITS-1:0] row;
  logic [4:0]          expected_start = '0;
  logic [4:0]          taken_start = '0;
  bit                  expected = 1'b0;
  bit                  armed = 1'b0;
  longint              field_windows = 0;
  int                  extra = 0;
  bit                  waiting = 1'b0;
  int                  kind;
  longint              kind_fields [KINDS] = '{default: 0};
  longint              kind_late [KINDS] = '{default: 0};
  longint              kind_extra [KINDS] = '{default: 0};
  int                  kind_worst [KINDS] = '{default: 0};
  string               instance_name;

  assign row = rows[ROW_BITS*window_start[3:0] +: ROW_BITS];

  always @(posedge clk) begin
    if (expected) begin
      field_windows++;
      window_start_resolved: assert (window_start == expected_start && mode == FIELD_MODE)
        else $error("window start: window at %0d gave start %0d in mode %0d, the row resolves %0d in field mode",
                    taken_start, window_start, mode, expected_start);
    end
    expected = armed && rst_n && rows_valid && !hold && mode == FIELD_MODE && !window_start[4] && !row[5*SLOTS+1];
    expected_start = {1'b0, row[5*SLOTS+2 +: 4]};
    taken_start = window_start;

    // Count the wait for a verdict
    if (!rst_n) begin
      waiting = 1'b0;
      extra = 0;
    end else if (armed && mode == WAIT_MODE) begin
      waiting = 1'b1;
      if (!hold && rows_valid && verdict_valid) begin
        case (verdict_mode)
          STRING_MODE: kind = 0;
          PACKED_VARINT_MODE: kind = 1;
          PACKED_FIXED32_MODE: kind = 2;
          PACKED_FIXED64_MODE: kind = 3;
          SKIP_MODE: kind = 4;
          default: kind = 5;
        endcase
        kind_fields[kind]++;
        kind_late[kind] += extra > 0 ? 1 : 0;
        kind_extra[kind] += extra;
        if (extra > kind_worst[kind]) begin
          kind_worst[kind] = extra;
        end
        waiting = 1'b0;
        extra = 0;
      end else if (!hold) begin
        extra++;
      end
    end
    armed = armed || !rst_n;
  end

  // Report the figures of this lane
  // The name is taken outside the loop, because Verilator adds the scope of
  // the loop or of a local declaration to %m.
  final begin
    instance_name = $sformatf("%m");
    $display("window start: field windows=%0d in %s", field_windows, instance_name);
    for (int index = 0; index < KINDS; index++) begin
      $display("window start: wait %s fields=%0d late=%0d extra_total=%0d extra_mean=%0.2f extra_max=%0d in %s",
               KIND_NAMES[index], kind_fields[index], kind_late[index], kind_extra[index],
               kind_fields[index] == 0 ? 0.0 : real'(kind_extra[index]) / real'(kind_fields[index]),
               kind_worst[index], instance_name);
    end
    $display("window start: wait unresolved=%0d extra=%0d in %s", waiting, extra, instance_name);
  end

endmodule

bind flush_merger flush_bound_check #(
  .LANES(LANES)
) u_flush_bound_check (
  .clk(clk),
  .rst_n(rst_n),
  .fl_grant(fl_grant),
  .m_axis_tvalid(m_axis_tvalid),
  .m_axis_tready(m_axis_tready),
  .m_axis_tuser(m_axis_tuser)
);

bind window_control window_start_check #(
  .SLOTS(SLOTS),
  .ROW_BITS(ROW_BITS),
  .FIELD_MODE(MODE_FIELD),
  .WAIT_MODE(MODE_WAIT),
  .STRING_MODE(MODE_STRING),
  .PACKED_VARINT_MODE(MODE_PACKED_VARINT),
  .PACKED_FIXED32_MODE(MODE_PACKED_FIXED32),
  .PACKED_FIXED64_MODE(MODE_PACKED_FIXED64),
  .SKIP_MODE(MODE_SKIP)
) u_window_start_check (
  .clk(clk),
  .rst_n(rst_n),
  .hold(hold),
  .rows_valid(rows_valid),
  .rows(rows),
  .mode(mode),
  .window_start(window_start),
  .verdict_valid(verdict_valid),
  .verdict_mode(verdict_mode)
);
