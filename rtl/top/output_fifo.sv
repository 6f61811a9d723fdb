// Merger output FIFO and output register

module output_fifo
  import ieper_dec_pkg::*;
#(
  parameter int ENTRIES = 6,
  localparam int ENTRY_INDEX_BITS = $clog2(ENTRIES)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        power_on_clear,
  input  logic                        scan_en,

  input  logic                        half0_write,
  input  logic [ENTRY_INDEX_BITS-1:0] half0_entry,
  input  logic [255:0]                half0_data,
  input  logic [1:0]                  half0_lane,
  input  logic [4:0]                  half0_stream,
  input  logic [3:0]                  half0_count,
  input  logic                        half0_last,

  input  logic                        half1_write,
  input  logic [ENTRY_INDEX_BITS-1:0] half1_entry,
  input  logic [255:0]                half1_data,

  output logic                        pop_q,

  output logic [511:0]                m_axis_tdata,
  output logic [15:0]                 m_axis_tuser,
  output logic                        m_axis_tlast,
  output logic                        m_axis_tvalid,
  input  logic                        m_axis_tready
);

  localparam logic [10:0] CLOSING_USER = {4'd0, STREAM_INDEX, 2'd0};

  logic [ENTRIES-1:0]          read_onehot;
  logic [ENTRIES-1:0]          complete;
  logic [ENTRIES-1:0]          read_select;
  logic [ENTRIES-1:0][255:0]  masked_low;
  logic [ENTRIES-1:0][255:0]  masked_high;
  logic [ENTRIES-1:0][11:0]   masked_tags;
  logic                        close_pending;
  logic                        out_open;
  logic                        out_open_next;
  logic                        head_bypass;
  logic                        head_ready;
  logic                        beat_ready;
  logic                        out_free;
  logic                        load_beat;
  logic                        pop;
  logic [255:0]                low_selected;
  logic [255:0]                high_selected;
  logic [11:0]                 tags_selected;

  // entry storage
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic         low_clk;
    logic         high_clk;
    logic [255:0] low_data;
    logic [255:0] high_data;
    logic [11:0]  tags;

    clock_gate u_low_gate (
      .clk(clk),
      .enable(half0_write && half0_entry == ENTRY_INDEX_BITS'(entry)),
      .test_enable(scan_en),
      .gated_clk(low_clk)
    );

    clock_gate u_high_gate (
      .clk(clk),
      .enable(half1_write && half1_entry == ENTRY_INDEX_BITS'(entry)),
      .test_enable(scan_en),
      .gated_clk(high_clk)
    );

    always_ff @(posedge low_clk) begin
      low_data <= half0_data;
      tags <= {half0_last, half0_count, half0_stream, half0_lane};
    end

    always_ff @(posedge high_clk) begin
      high_data <= half1_data;
    end

    assign read_select[entry] = read_onehot[entry] && !close_pending;
    assign masked_low[entry] = low_data & {256{read_select[entry]}};
    assign masked_high[entry] = high_data & {256{read_select[entry] && !head_bypass}};
    assign masked_tags[entry] = tags & {12{read_select[entry]}};
  end

  // head of the queue
  assign head_bypass = half1_write && read_onehot[half1_entry];
  assign head_ready = (complete & read_onehot) != '0 || head_bypass;
  assign beat_ready = close_pending || head_ready;
  assign out_free = !m_axis_tvalid || m_axis_tready;
  assign load_beat = out_free && beat_ready;
  assign pop = out_free && !close_pending && head_ready;

  // select the head entry
  always_comb begin
    low_selected = '0;
    high_selected = '0;
    tags_selected = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      low_selected = low_selected | masked_low[entry];
      high_selected = high_selected | masked_high[entry];
      tags_selected = tags_selected | masked_tags[entry];
    end
    if (head_bypass && !close_pending) begin
      high_selected = half1_data;
    end
  end

  // track entries that hold a whole chunk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete <= '0;
      read_onehot <= ENTRIES'(1);
      pop_q <= 1'b0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (half1_write && half1_entry == ENTRY_INDEX_BITS'(entry)) begin
          complete[entry] <= 1'b1;
        end
        if (pop && read_onehot[entry]) begin
          complete[entry] <= 1'b0;
        end
      end
      if (pop) begin
        read_onehot <= {read_onehot[ENTRIES-2:0], read_onehot[ENTRIES-1]};
      end
      pop_q <= pop;
    end
  end

  // Track an open output batch across core resets. The first beat after a
  // reset closes it, so that the host sees the cut batch end.
  always_comb begin
    out_open_next = out_open;
    if (m_axis_tvalid && m_axis_tready) begin
      out_open_next = !m_axis_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (power_on_clear) begin
      out_open <= 1'b0;
    end else begin
      out_open <= out_open_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_pending <= out_open_next;
    end else if (load_beat) begin
      close_pending <= 1'b0;
    end
  end

  // output banks
  // The bank that is not shown takes the head beat whenever one is ready, and
  // a load only turns the select to it. m_axis_tready, which arrives 470 ps
  // into the cycle, then reaches the valid flag, the select and the queue
  // pointers, and never the data and tag flops. The ports see the same
  // beats in the same cycles as from a single output register.
  logic               out_bank;
  logic [1:0][511:0]  bank_data;
  logic [1:0][10:0]   bank_user;
  logic [1:0]         bank_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      out_bank <= 1'b0;
    end else if (out_free) begin
      m_axis_tvalid <= beat_ready;
      out_bank <= out_bank ^ beat_ready;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic bank_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable((beat_ready && out_bank != 1'(bank)) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank_data[bank] <= {high_selected, low_selected};
      if (!rst_n) begin
        bank_user[bank] <= '0;
        bank_last[bank] <= 1'b0;
      end else if (close_pending) begin
        bank_user[bank] <= CLOSING_USER;
        bank_last[bank] <= 1'b1;
      end else begin
        bank_user[bank] <= tags_selected[10:0];
        bank_last[bank] <= tags_selected[11];
      end
    end
  end

  assign m_axis_tdata = bank_data[out_bank];
  assign m_axis_tuser[10:0] = bank_user[out_bank];
  assign m_axis_tlast = bank_last[out_bank];
  assign m_axis_tuser[15:11] = '0;

endmodule
