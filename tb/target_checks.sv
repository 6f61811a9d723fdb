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
// documented stalls are thereby exempt: the hold of the store, a span not yet
// framed, and the wait for the lookup's verdict on a length-delimited field
// (wait mode). Strings, packed arrays and skips step by their own ends and are
// not covered.
module window_start_check #(
  parameter int         SLOTS = 3,
  parameter int         ROW_BITS = 5 * SLOTS + 8,
  parameter logic [2:0] FIELD_MODE = 3'd0
) (
  input logic                   clk,
  input logic                   rst_n,
  input logic                   hold,
  input logic                   rows_valid,
  input logic [16*ROW_BITS-1:0] rows,
  input logic [2:0]             mode,
  input logic [4:0]             window_start
);

  logic [ROW_BITS-1:0] row;
  logic [4:0]          expected_start = '0;
  logic [4:0]          taken_start = '0;
  bit                  expected = 1'b0;
  bit                  armed = 1'b0;

  assign row = rows[ROW_BITS*window_start[3:0] +: ROW_BITS];

  always @(posedge clk) begin
    if (expected) begin
      window_start_resolved: assert (window_start == expected_start && mode == FIELD_MODE)
        else $error("window start: window at %0d gave start %0d in mode %0d, the row resolves %0d in field mode",
                    taken_start, window_start, mode, expected_start);
    end
    expected = armed && rst_n && rows_valid && !hold && mode == FIELD_MODE && !window_start[4] && !row[5*SLOTS+1];
    expected_start = {1'b0, row[5*SLOTS+2 +: 4]};
    taken_start = window_start;
    armed = armed || !rst_n;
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
  .FIELD_MODE(MODE_FIELD)
) u_window_start_check (
  .clk(clk),
  .rst_n(rst_n),
  .hold(hold),
  .rows_valid(rows_valid),
  .rows(rows),
  .mode(mode),
  .window_start(window_start)
);
