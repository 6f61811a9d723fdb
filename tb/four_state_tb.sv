// Four-state reset testbench

`timescale 1ns / 1ps

module four_state_tb;

  localparam logic [31:0] FORMAT = 32'h1E9E0001;
  localparam int MAX_BEATS = 8192;
  localparam int MAX_OPS = 1024;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_GO = 8'h08;
  localparam logic [7:0] REG_COMMIT = 8'h40;

  // Both resets are held low together for 10 register cycles, above the
  // 8 that a power-on clear needs.
  localparam int RESET_REG_CYCLES = 10;

  // From unknown flops the core reset reaches the top at edge 3 and the
  // lanes at edge 6, so checking starts at edge 10 while the reset is still
  // held. reg_ack is low from edge 4 of reg_clk.
  localparam int CHECK_FROM_EDGE = 10;
  localparam int REG_CHECK_FROM_EDGE = 5;
  localparam int ACCESS_LIMIT = 400;
  localparam int REPORT_LIMIT = 20;

  // clocks and resets
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // ports
  logic [255:0] s_axis_tdata = '0;
  logic [31:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [511:0] m_axis_tdata;
  logic [15:0] m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [4:0] scan_out;

  ieper_dec dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(5'd0),
    .scan_out(scan_out)
  );

  // Probe the lane pins, which the top netlist keeps as well
  logic [3:0] lane_ing_credit;
  logic [3:0] lane_fl_req;
  logic [3:0] lane_fl_req_batch_end;
  logic [19:0] lane_fl_req_stream;
  logic [3:0] lane_fl_valid;
  logic [3:0] lane_fl_half;
  logic [19:0] lane_fl_stream;
  logic [15:0] lane_fl_count;
  logic [3:0] lane_ctl_idle;
  logic [3:0] lane_ctl_drained;
  logic [3:0] lane_ctl_error;
  logic [15:0] lane_scan_out;

  assign lane_ing_credit = {dut.u_lane3.ing_credit, dut.u_lane2.ing_credit, dut.u_lane1.ing_credit, dut.u_lane0.ing_credit};
  assign lane_fl_req = {dut.u_lane3.fl_req, dut.u_lane2.fl_req, dut.u_lane1.fl_req, dut.u_lane0.fl_req};
  assign lane_fl_req_batch_end = {dut.u_lane3.fl_req_batch_end, dut.u_lane2.fl_req_batch_end,
                                  dut.u_lane1.fl_req_batch_end, dut.u_lane0.fl_req_batch_end};
  assign lane_fl_req_stream = {dut.u_lane3.fl_req_stream, dut.u_lane2.fl_req_stream,
                               dut.u_lane1.fl_req_stream, dut.u_lane0.fl_req_stream};
  assign lane_fl_valid = {dut.u_lane3.fl_valid, dut.u_lane2.fl_valid, dut.u_lane1.fl_valid, dut.u_lane0.fl_valid};
  assign lane_fl_half = {dut.u_lane3.fl_half, dut.u_lane2.fl_half, dut.u_lane1.fl_half, dut.u_lane0.fl_half};
  assign lane_fl_stream = {dut.u_lane3.fl_stream, dut.u_lane2.fl_stream, dut.u_lane1.fl_stream, dut.u_lane0.fl_stream};
  assign lane_fl_count = {dut.u_lane3.fl_count, dut.u_lane2.fl_count, dut.u_lane1.fl_count, dut.u_lane0.fl_count};
  assign lane_ctl_idle = {dut.u_lane3.ctl_idle, dut.u_lane2.ctl_idle, dut.u_lane1.ctl_idle, dut.u_lane0.ctl_idle};
  assign lane_ctl_drained = {dut.u_lane3.ctl_drained, dut.u_lane2.ctl_drained, dut.u_lane1.ctl_drained, dut.u_lane0.ctl_drained};
  assign lane_ctl_error = {dut.u_lane3.ctl_error, dut.u_lane2.ctl_error, dut.u_lane1.ctl_error, dut.u_lane0.ctl_error};
  assign lane_scan_out = {dut.u_lane3.scan_out, dut.u_lane2.scan_out, dut.u_lane1.scan_out, dut.u_lane0.scan_out};

  // vectors
  logic [31:0] meta [0:10];
  logic [319:0] beats [0:MAX_BEATS-1];
  logic [95:0] script [0:MAX_OPS-1];

  string case_name = "workload";
  int traffic_cycles = 400;
  int drain_cycles = 200;
  int n_beats = 0;
  int n_ops = 0;

  // bench state
  int cycle = 0;
  int reg_cycle = 0;
  bit checking = 1'b0;
  bit reg_checking = 1'b0;
  bit failed = 1'b0;
  int unknown_count = 0;
  int checked_cycles = 0;
  int first_known_edge = -1;
  int output_beats = 0;
  int flush_requests = 0;
  int credits_returned = 0;
  int accesses = 0;

  // Stop on a bench fault, which is not a four-state finding
  task automatic fail(input string message);
    failed = 1'b1;
    $display("[%0d] bench fault: %s", cycle, message);
    $display("FOUR-STATE FAIL");
    $finish;
  endtask

  // Generate the clocks
  always #(0.943 / 2.0) clk = ~clk;

  initial begin
    #0.3;
    forever begin
      #2.5;
      reg_clk = ~reg_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge reg_clk) begin
    reg_cycle <= reg_cycle + 1;
  end

  // Check the control outputs

  // Report one unknown signal, and only the first few in full
  function automatic void unknown(input bit report, input string name, input int lane, input string value);
    unknown_count++;
    if (report && unknown_count <= REPORT_LIMIT) begin
      if (lane < 0) begin
        $display("[%0d] UNKNOWN %s = %s", cycle, name, value);
      end else begin
        $display("[%0d] UNKNOWN u_lane%0d.%s = %s", cycle, lane, name, value);
      end
    end
  endfunction

  // Check every clk-side control output once
  function automatic void check_outputs(input bit report);
    // top ports
    // m_axis_tuser counts as control, because its lane, stream and count
    // steer and size the beat at the host. Like m_axis_tlast it is checked
    // in every cycle, since the output register resets both.
    if ($isunknown(s_axis_tready)) unknown(report, "s_axis_tready", -1, $sformatf("%b", s_axis_tready));
    if ($isunknown(m_axis_tvalid)) unknown(report, "m_axis_tvalid", -1, $sformatf("%b", m_axis_tvalid));
    if ($isunknown(m_axis_tlast)) unknown(report, "m_axis_tlast", -1, $sformatf("%b", m_axis_tlast));
    if ($isunknown(m_axis_tuser)) unknown(report, "m_axis_tuser", -1, $sformatf("%b", m_axis_tuser));
    if ($isunknown(scan_out)) unknown(report, "scan_out", -1, $sformatf("%b", scan_out));

    // lane pins
    // Copy each lane's pins first, because Icarus can report a variable
    // part-select as unknown after an unknown test that came before it.
    for (int lane = 0; lane < 4; lane++) begin
      logic [6:0] pins;
      logic [3:0] scan;
      logic [5:0] request;
      logic [8:0] half;

      pins = {lane_ing_credit[lane], lane_fl_req[lane], lane_fl_valid[lane], lane_fl_half[lane],
              lane_ctl_idle[lane], lane_ctl_drained[lane], lane_ctl_error[lane]};
      scan = lane_scan_out[4*lane +: 4];
      request = {lane_fl_req_stream[5*lane +: 5], lane_fl_req_batch_end[lane]};
      half = {lane_fl_stream[5*lane +: 5], lane_fl_count[4*lane +: 4]};
      if ($isunknown(pins[6])) unknown(report, "ing_credit", lane, $sformatf("%b", pins[6]));
      if ($isunknown(pins[5])) unknown(report, "fl_req", lane, $sformatf("%b", pins[5]));
      if ($isunknown(pins[4])) unknown(report, "fl_valid", lane, $sformatf("%b", pins[4]));
      if ($isunknown(pins[3])) unknown(report, "fl_half", lane, $sformatf("%b", pins[3]));
      if ($isunknown(pins[2])) unknown(report, "ctl_idle", lane, $sformatf("%b", pins[2]));
      if ($isunknown(pins[1])) unknown(report, "ctl_drained", lane, $sformatf("%b", pins[1]));
      if ($isunknown(pins[0])) unknown(report, "ctl_error", lane, $sformatf("%b", pins[0]));
      if ($isunknown(scan)) unknown(report, "scan_out", lane, $sformatf("%b", scan));

      // The request and half fields travel with their pulse and are
      // checked in the cycles in which it is high.
      if (pins[5] === 1'b1 && $isunknown(request)) begin
        unknown(report, "fl_req_stream/fl_req_batch_end", lane, $sformatf("%b", request));
      end
      if (pins[4] === 1'b1 && $isunknown(half)) begin
        unknown(report, "fl_stream/fl_count", lane, $sformatf("%b", half));
      end
    end
  endfunction

  // Confirm that the flops start unknown, which the check relies on
  initial begin
    @(negedge clk);
    check_outputs(1'b0);
    $display("%0d control outputs unknown at power-up", unknown_count);
    if (unknown_count == 0) begin
      fail("no control output starts unknown, so the flops were initialised");
    end
    unknown_count = 0;
  end

  // Sample in mid-cycle, after every edge has settled
  always @(negedge clk) begin
    if (checking) begin
      int previous_count;

      previous_count = unknown_count;
      checked_cycles++;
      check_outputs(1'b1);
      if (unknown_count == previous_count && first_known_edge < 0) begin
        first_known_edge = cycle;
      end
      if (unknown_count != previous_count) begin
        first_known_edge = -1;
      end
    end
  end

  // Check reg_ack on its own clock
  always @(negedge reg_clk) begin
    if (reg_checking && $isunknown(reg_ack)) begin
      unknown(1'b1, "reg_ack", -1, $sformatf("%b", reg_ack));
    end
  end

  // Count the traffic
  always @(posedge clk) begin
    if (checking) begin
      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        output_beats++;
      end
      for (int lane = 0; lane < 4; lane++) begin
        flush_requests += (lane_fl_req[lane] === 1'b1) ? 1 : 0;
        credits_returned += (lane_ing_credit[lane] === 1'b1) ? 1 : 0;
      end
    end
  end

  // Drive the record stream

  bit source_on = 1'b0;
  int beat_index = 0;
  int gap_left = 0;
  bit gap_loaded = 1'b0;

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      beat_index = beat_index + 1;
      gap_loaded = 1'b0;
    end
    if (!s_axis_tvalid || s_axis_tready === 1'b1) begin
      if (!source_on || beat_index >= n_beats || (beat_index > 0 && beats[beat_index - 1][289])) begin
        s_axis_tvalid <= 1'b0;
      end else begin
        if (!gap_loaded) begin
          gap_left = int'(beats[beat_index][303:296]);
          gap_loaded = 1'b1;
        end
        if (gap_left > 0) begin
          gap_left = gap_left - 1;
          s_axis_tvalid <= 1'b0;
        end else begin
          s_axis_tvalid <= 1'b1;
          s_axis_tdata <= beats[beat_index][255:0];
          s_axis_tkeep <= beats[beat_index][287:256];
          s_axis_tlast <= beats[beat_index][288];
        end
      end
    end
  end

  // Drop m_axis_tready in about one cycle of four while traffic flows
  int ready_seed = 7;

  always @(posedge clk) begin
    if (source_on) begin
      m_axis_tready <= ($random(ready_seed) & 32'h3) != 0;
    end else begin
      m_axis_tready <= 1'b1;
    end
  end

  // Run the register host

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    int waited;

    @(posedge reg_clk);
    #1.0;
    reg_we = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(posedge reg_clk);
      waited++;
      if (waited > ACCESS_LIMIT) begin
        fail($sformatf("no reg_ack for the write to %h", address));
      end
    end
    #1.0;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) begin
      @(posedge reg_clk);
      waited++;
      if (waited > ACCESS_LIMIT) begin
        fail($sformatf("reg_ack stays high after the write to %h", address));
      end
    end
    accesses++;
  endtask

  // Load the vectors

  task automatic load_vectors();
    string folder;

    folder = {"tests/cases/", case_name, "/"};
    meta[0] = '0;
    $readmemh({folder, "meta.hex"}, meta, 0, 10);
    if (meta[0] !== FORMAT) begin
      fail($sformatf("cannot read %smeta.hex", folder));
    end
    n_beats = int'(meta[1]);
    n_ops = int'(meta[5]);
    if (n_beats > MAX_BEATS || n_ops > MAX_OPS) begin
      fail("vectors exceed the bench's limits");
    end

    // Mark the ends, so that a short file is caught.
    beats[n_beats - 1] = 'x;
    script[n_ops - 1] = 'x;
    $readmemh({folder, "beats.hex"}, beats, 0, n_beats - 1);
    $readmemh({folder, "script.hex"}, script, 0, n_ops - 1);
    if ($isunknown(beats[n_beats - 1]) || $isunknown(script[n_ops - 1])) begin
      fail($sformatf("vector files in %s are shorter than meta.hex says", folder));
    end
    $display("case %s: %0d beats, %0d script operations", case_name, n_beats, n_ops);
  endtask

  // Run the test

  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("traffic_cycles=%d", traffic_cycles));
    void'($value$plusargs("drain_cycles=%d", drain_cycles));
    load_vectors();

    // Hold both resets from power-up, a power-on clear
    fork
      begin
        repeat (CHECK_FROM_EDGE) @(posedge clk);
        checking = 1'b1;
        $display("checking the control outputs from clk edge %0d, core reset still low", CHECK_FROM_EDGE);
      end
      begin
        repeat (REG_CHECK_FROM_EDGE) @(posedge reg_clk);
        reg_checking = 1'b1;
      end
      begin
        repeat (RESET_REG_CYCLES) @(posedge reg_clk);
      end
    join

    // Release the core reset a quarter period after an edge, then the register reset
    @(posedge clk);
    #(0.943 / 4.0);
    rst_n = 1'b1;
    @(posedge reg_clk);
    #1.0;
    reg_rst_n = 1'b1;
    $display("[%0d] both resets released", cycle);
    repeat (20) @(posedge clk);

    // Load the schema and commit it, as the case's script does before GO
    for (int step = 0; step < n_ops; step++) begin
      if (script[step][95:88] == OP_GO) begin
        break;
      end
      if (script[step][95:88] == OP_WRITE) begin
        write_register(script[step][71:64], script[step][31:0]);
        if (script[step][71:64] == REG_COMMIT) begin
          $display("[%0d] committed half %0d after %0d register writes", cycle, script[step][0], accesses);
        end
      end
    end

    // Send records, then drain
    source_on = 1'b1;
    $display("[%0d] sending records for %0d cycles", cycle, traffic_cycles);
    repeat (traffic_cycles) @(posedge clk);
    source_on = 1'b0;
    $display("[%0d] %0d beats sent, draining for %0d cycles", cycle, beat_index, drain_cycles);
    repeat (drain_cycles) @(posedge clk);

    // Report
    $display("checked %0d clk cycles and %0d reg_clk cycles: %0d unknown control values",
             checked_cycles, reg_cycle - REG_CHECK_FROM_EDGE, unknown_count);
    $display("traffic: %0d register writes, %0d beats in, %0d beats out, %0d flush requests, %0d credits",
             accesses, beat_index, output_beats, flush_requests, credits_returned);
    if (unknown_count == 0 && !failed) begin
      $display("all control outputs known from clk edge %0d on", first_known_edge);
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL");
    end
    $finish;
  end

endmodule
