// Record ingress unit testbench

`timescale 1ns / 1ps

module record_ingress_tb;

  import ieper_dec_pkg::*;

  localparam real HALF_PERIOD = 0.4715;
  localparam int BEAT = 32;
  localparam int SEGMENT = 2048;
  localparam int LONG_PAUSE = 40;
  localparam int IDLE_CLOSE = 16;
  localparam int SHORT_PAUSE = 5;

  localparam int STATUS_OK = 0;
  localparam int STATUS_LONG = 1;
  localparam int STATUS_CUT = 2;
  localparam int STATUS_FAULT = 3;

  // Device under test

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         power_on_clear = 1'b1;
  logic         lanes_ready = 1'b0;
  logic [255:0] s_axis_tdata = '0;
  logic [31:0]  s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         stop_req = 1'b0;
  logic         stopped;
  logic         ingress_empty;
  logic [5:0]   accepted_inc;
  logic [5:0]   dropped_inc;
  logic         discarding;
  logic         batch_open;
  logic [3:0]   lane_ing_valid;
  logic [511:0] lane_ing_data;
  logic [3:0]   lane_ing_sop;
  logic [3:0]   lane_ing_eop;
  logic [15:0]  lane_ing_offset;
  logic [19:0]  lane_ing_bytes;
  logic [3:0]   lane_ing_batch_end;
  logic [3:0]   lane_ing_credit = 4'd0;

  always #(HALF_PERIOD) clk = !clk;

  record_ingress dut (
    .clk(clk),
    .rst_n(rst_n),
    .power_on_clear(power_on_clear),
    .lanes_ready(lanes_ready),
    .scan_en(1'b0),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .stop_req(stop_req),
    .stopped(stopped),
    .ingress_empty(ingress_empty),
    .accepted_inc(accepted_inc),
    .dropped_inc(dropped_inc),
    .discarding(discarding),
    .batch_open(batch_open),
    .lane_ing_valid(lane_ing_valid),
    .lane_ing_data(lane_ing_data),
    .lane_ing_sop(lane_ing_sop),
    .lane_ing_eop(lane_ing_eop),
    .lane_ing_offset(lane_ing_offset),
    .lane_ing_bytes(lane_ing_bytes),
    .lane_ing_batch_end(lane_ing_batch_end),
    .lane_ing_credit(lane_ing_credit)
  );

  // Expected items

  typedef struct {
    bit       marker;
    bit       sop;
    bit       eop;
    int       offset;
    int       count;
    byte unsigned data[16];
  } item_t;

  item_t expected_items[LANES][$];
  int    errors = 0;
  int    items_checked = 0;
  longint expected_accepted = 0;
  longint expected_dropped = 0;
  longint seen_accepted = 0;
  longint seen_dropped = 0;

  // Scenario under construction
  byte unsigned stream[$];
  int           pause_before[int];
  int           stop_beat;
  int           reset_beat;
  int           record_start[$];
  int           record_end[$];
  int           record_status[$];

  task automatic fail(input string message);
    errors++;
    $display("BENCH ERROR at %0t: %s", $time, message);
  endtask

  // Stream building

  task automatic add_prefix(input int length, input int width);
    int value;
    value = length;
    for (int index = 0; index < width; index++) begin
      byte unsigned part;
      part = byte'(value % 128);
      value = value >> 7;
      if (index < width - 1) begin
        part = part | 8'h80;
      end
      stream.push_back(part);
    end
  endtask

  function automatic int prefix_width(input int length);
    if (length < 128) begin
      return 1;
    end else if (length < 16384) begin
      return 2;
    end
    return 3;
  endfunction

  task automatic add_record(input int length, input int width);
    add_prefix(length, (width > prefix_width(length)) ? width : prefix_width(length));
    for (int index = 0; index < length; index++) begin
      stream.push_back(byte'($urandom));
    end
  endtask

  task automatic add_raw(input byte unsigned value);
    stream.push_back(value);
  endtask

  task automatic new_scenario();
    stream.delete();
    pause_before.delete();
    stop_beat = -1;
    reset_beat = -1;
  endtask

  // Reference model of the splitter

  task automatic parse_stream();
    int position;
    int last;
    record_start.delete();
    record_end.delete();
    record_status.delete();
    position = 0;
    last = stream.size();
    while (position < last) begin
      int prefix;
      int length;
      bit fault;
      bit cut;
      prefix = 0;
      length = 0;
      fault = 1'b0;
      cut = 1'b0;
      forever begin
        byte unsigned value;
        if (position + prefix >= last) begin
          cut = 1'b1;
          break;
        end
        value = stream[position + prefix];
        length = length | (int'(value[6:0]) << (7 * prefix));
        prefix++;
        if (!value[7]) begin
          break;
        end
        if (prefix == 3) begin
          fault = 1'b1;
          break;
        end
      end
      if (!fault && !cut && length == 0 && prefix > 1) begin
        fault = 1'b1;
      end
      record_start.push_back(position);
      if (fault) begin
        record_end.push_back(last + 1);
        record_status.push_back(STATUS_FAULT);
        break;
      end
      if (cut || position + prefix + length > last) begin
        record_end.push_back(last + 1);
        record_status.push_back(STATUS_CUT);
        break;
      end
      record_end.push_back(position + prefix + length);
      record_status.push_back(prefix + length > MAX_RECORD_BYTES ? STATUS_LONG : STATUS_OK);
      position = position + prefix + length;
    end
  endtask

  function automatic bit spans(input int edge_position);
    for (int index = 0; index < record_start.size(); index++) begin
      if (record_start[index] < edge_position && edge_position < record_end[index]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic expect_segment(input int lane, input int first, input int finish);
    int base;
    int first_half;
    int last_half;
    base = first - first % BEAT;
    first_half = (first - base) / 16;
    last_half = (finish - 1 - base) / 16;
    for (int half = first_half; half <= last_half; half++) begin
      item_t item;
      int low;
      int high;
      low = (base + 16 * half > first) ? base + 16 * half : first;
      high = (base + 16 * half + 16 < finish) ? base + 16 * half + 16 : finish;
      item.marker = 1'b0;
      item.sop = half == first_half;
      item.eop = half == last_half;
      item.offset = low - (base + 16 * half);
      item.count = high - low;
      for (int index = 0; index < 16; index++) begin
        item.data[index] = 8'h00;
      end
      for (int position = low; position < high; position++) begin
        item.data[position - base - 16 * half] = stream[position];
      end
      expected_items[lane].push_back(item);
    end
  endtask

  task automatic expect_marker();
    item_t item;
    item.marker = 1'b1;
    item.sop = 1'b0;
    item.eop = 1'b0;
    item.offset = 0;
    item.count = 0;
    for (int index = 0; index < 16; index++) begin
      item.data[index] = 8'h00;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      expected_items[lane].push_back(item);
    end
  endtask

  // Deal the records of one batch, given as a range of record indexes.
  task automatic expect_batch(input int first_record, input int last_record);
    int segment_count;
    int segment_base;
    int segment_first;
    int segment_finish;
    int previous_start;
    bit open;
    segment_count = 0;
    open = 1'b0;
    segment_base = 0;
    segment_first = 0;
    segment_finish = 0;
    previous_start = 0;
    for (int index = first_record; index <= last_record; index++) begin
      if (record_status[index] != STATUS_OK) begin
        if (open) begin
          expect_segment(segment_count % LANES, segment_first, segment_finish);
          segment_count++;
        end
        open = 1'b0;
        continue;
      end
      if (open) begin
        for (int beat = previous_start / BEAT + 1; beat * BEAT <= record_start[index]; beat++) begin
          if (pause_before.exists(beat) && pause_before[beat] >= IDLE_CLOSE && !spans(beat * BEAT)) begin
            open = 1'b0;
          end
        end
        if (open && record_end[index] - segment_base > SEGMENT) begin
          open = 1'b0;
        end
        if (!open) begin
          expect_segment(segment_count % LANES, segment_first, segment_finish);
          segment_count++;
        end
      end
      if (!open) begin
        open = 1'b1;
        segment_base = record_start[index] - record_start[index] % BEAT;
        segment_first = record_start[index];
      end
      segment_finish = record_end[index];
      previous_start = record_start[index];
    end
    if (open) begin
      expect_segment(segment_count % LANES, segment_first, segment_finish);
    end
    expect_marker();
  endtask

  // Work out every item of the scenario before it is driven.
  task automatic expect_scenario();
    int split_record;
    parse_stream();
    for (int index = 0; index < record_start.size(); index++) begin
      if (record_status[index] == STATUS_OK) begin
        expected_accepted++;
      end else begin
        expected_dropped++;
      end
    end
    split_record = record_start.size();
    if (stop_beat >= 0) begin
      for (int index = 0; index < record_start.size(); index++) begin
        if (record_start[index] >= stop_beat * BEAT && split_record == record_start.size()) begin
          split_record = index;
        end
      end
    end
    if (split_record < record_start.size()) begin
      expect_batch(0, split_record - 1);
      expect_batch(split_record, record_start.size() - 1);
    end else begin
      expect_batch(0, record_start.size() - 1);
    end
  endtask

  // Lane models

  int  queue_fill[LANES];
  int  pop_percent = 100;
  bit  starve = 1'b0;

  // Inputs change and outputs are sampled at the falling edge, clear of
  // the rising edge that the device under test acts on.
  always @(negedge clk) begin
    lane_ing_credit = 4'd0;
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        queue_fill[lane] = 0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_ing_valid[lane]) begin
          check_item(lane);
          queue_fill[lane]++;
          if (queue_fill[lane] > LANE_QUEUE_DEPTH) begin
            fail($sformatf("lane %0d queue overflow", lane));
          end
        end
        if (!starve && queue_fill[lane] > 0 && $urandom_range(99) < pop_percent) begin
          queue_fill[lane]--;
          lane_ing_credit[lane] = 1'b1;
        end
      end
    end
  end

  task automatic check_item(input int lane);
    item_t want;
    bit marker;
    int offset;
    int count;
    marker = lane_ing_batch_end[lane];
    offset = int'(lane_ing_offset[4*lane +: 4]);
    count = int'(lane_ing_bytes[5*lane +: 5]);
    items_checked++;
    if (expected_items[lane].size() == 0) begin
      fail($sformatf("lane %0d unexpected item (marker %0d, bytes %0d)", lane, marker, count));
      return;
    end
    want = expected_items[lane].pop_front();
    if (marker != want.marker || lane_ing_sop[lane] != want.sop || lane_ing_eop[lane] != want.eop
        || offset != want.offset || count != want.count) begin
      fail($sformatf("lane %0d item: marker %0d sop %0d eop %0d offset %0d bytes %0d, expected %0d %0d %0d %0d %0d",
                     lane, marker, lane_ing_sop[lane], lane_ing_eop[lane], offset, count,
                     want.marker, want.sop, want.eop, want.offset, want.count));
      return;
    end
    for (int index = offset; index < offset + count; index++) begin
      if (lane_ing_data[128*lane + 8*index +: 8] != want.data[index]) begin
        fail($sformatf("lane %0d byte %0d is %02x, expected %02x (item sop %0d offset %0d bytes %0d)",
                       lane, index, lane_ing_data[128*lane + 8*index +: 8], want.data[index],
                       want.sop, want.offset, want.count));
        return;
      end
    end
  endtask

  // Record counts

  always @(negedge clk) begin
    if (!rst_n) begin
      seen_accepted = 0;
      seen_dropped = 0;
    end else begin
      seen_accepted = seen_accepted + longint'(accepted_inc);
      seen_dropped = seen_dropped + longint'(dropped_inc);
    end
  end

  // Drivers

  task automatic send_beat(input int beat, input bit last);
    s_axis_tvalid = 1'b1;
    s_axis_tlast = last;
    for (int index = 0; index < BEAT; index++) begin
      int position;
      position = beat * BEAT + index;
      s_axis_tdata[8*index +: 8] = (position < stream.size()) ? stream[position] : 8'h00;
      s_axis_tkeep[index] = position < stream.size();
    end
    // sample the ready flag a little after the falling edge, once the
    // inputs changed there have settled
    forever begin
      bit ready;
      #0.2;
      ready = s_axis_tready;
      @(negedge clk);
      if (ready) begin
        break;
      end
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic apply_reset(input bit power_on);
    rst_n = 1'b0;
    power_on_clear = power_on;
    lanes_ready = 1'b0;
    idle(8);
    for (int lane = 0; lane < LANES; lane++) begin
      expected_items[lane].delete();
    end
    expected_accepted = 0;
    expected_dropped = 0;
    rst_n = 1'b1;
    power_on_clear = 1'b0;
    idle(LANE_RESET_STAGES);
    lanes_ready = 1'b1;
  endtask

  bit stop_wanted = 1'b0;

  initial begin
    forever begin
      @(negedge clk);
      if (stop_wanted) begin
        serve_stop();
        stop_wanted = 1'b0;
      end
    end
  end

  // Release the stop once the splitter has stopped and drained.
  task automatic serve_stop();
    stop_req = 1'b1;
    while (!(stopped && ingress_empty)) begin
      @(negedge clk);
    end
    idle(4);
    if (s_axis_tready) begin
      fail("s_axis_tready high while stopped");
    end
    stop_req = 1'b0;
  endtask

  task automatic drive_scenario(input string name);
    int beats;
    $display("BENCH scenario %s: %0d bytes", name, stream.size());
    expect_scenario();
    beats = (stream.size() + BEAT - 1) / BEAT;
    for (int beat = 0; beat < beats; beat++) begin
      if (beat == reset_beat) begin
        idle(SHORT_PAUSE);
        apply_reset(1'b0);
        expected_dropped = 1;
        if (!discarding || batch_open) begin
          fail("no discard after a core reset in mid-batch");
        end
      end
      if (pause_before.exists(beat)) begin
        idle(pause_before[beat]);
      end
      if (beat == stop_beat) begin
        stop_wanted = 1'b1;
        idle(2);
      end
      send_beat(beat, beat == beats - 1);
    end
  endtask

  // Wait until every expected item has arrived.
  task automatic drain(input string name);
    int waited;
    waited = 0;
    forever begin
      bit pending;
      pending = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (expected_items[lane].size() != 0) begin
          pending = 1'b1;
        end
      end
      if (!pending && ingress_empty && !stop_req && !stop_wanted) begin
        break;
      end
      if (waited > 200000) begin
        fail($sformatf("%s did not drain", name));
        break;
      end
      @(negedge clk);
      waited++;
    end
    // let the last counts leave the pipeline
    idle(16);
    if (seen_accepted != expected_accepted || seen_dropped != expected_dropped) begin
      fail($sformatf("%s counts: accepted %0d dropped %0d, expected %0d %0d", name,
                     seen_accepted, seen_dropped, expected_accepted, expected_dropped));
    end
    $display("BENCH drained %s: %0d items checked, %0d accepted, %0d dropped", name,
             items_checked, seen_accepted, seen_dropped);
  endtask

  // Scenarios

  task automatic scenario_short_records();
    new_scenario();
    for (int index = 0; index < 600; index++) begin
      add_record($urandom_range(6), 0);
    end
    drive_scenario("short records");
    drain("short records");
  endtask

  task automatic scenario_mixed_records();
    new_scenario();
    for (int index = 0; index < 160; index++) begin
      int choice;
      choice = $urandom_range(9);
      if (choice < 5) begin
        add_record($urandom_range(40), 0);
      end else if (choice < 8) begin
        add_record($urandom_range(400), $urandom_range(3));
      end else begin
        add_record(1900 + $urandom_range(113), 0);
      end
    end
    drive_scenario("mixed records");
    drain("mixed records");
  endtask

  // Put 2- and 3-byte prefixes on the last bytes of a beat.
  task automatic scenario_crossing_prefixes();
    new_scenario();
    for (int index = 0; index < 300; index++) begin
      int room;
      room = BEAT - stream.size() % BEAT;
      if (room > 5) begin
        add_record(room - 4 - ($urandom_range(1)), 1);
      end
      add_record(128 + $urandom_range(1500), $urandom_range(1) + 2);
    end
    drive_scenario("crossing prefixes");
    drain("crossing prefixes");
  endtask

  task automatic scenario_largest_records();
    new_scenario();
    add_record(2013, 3);
    add_record(2014, 2);
    add_record(5, 0);
    add_record(2014, 3);
    add_record(9, 0);
    add_record(2013, 3);
    add_record(2013, 3);
    add_record(70000, 3);
    add_record(20, 0);
    add_record(3000, 2);
    add_record(1, 0);
    add_record(0, 0);
    add_record(300, 0);
    drive_scenario("largest and oversized records");
    drain("largest and oversized records");
  endtask

  task automatic scenario_cut_record();
    new_scenario();
    for (int index = 0; index < 20; index++) begin
      add_record($urandom_range(50), 0);
    end
    add_prefix(500, 2);
    for (int index = 0; index < 77; index++) begin
      add_raw(8'h11);
    end
    drive_scenario("record cut by tlast");
    drain("record cut by tlast");

    new_scenario();
    add_record(30, 0);
    add_raw(8'h85);
    drive_scenario("prefix cut by tlast");
    drain("prefix cut by tlast");
  endtask

  // Add a record of about the given length that ends at the given byte of a beat.
  task automatic add_record_ending_at(input int length, input int position);
    int width;
    int total;
    width = prefix_width(length);
    total = stream.size() + width + length;
    length = length + (position - total % BEAT + BEAT) % BEAT;
    add_record(length, width);
  endtask

  task automatic scenario_crossing_drops();
    new_scenario();
    add_record(40, 0);
    add_record_ending_at(60, 30);
    add_record(70000, 3);
    add_record(5, 0);
    add_record_ending_at(2100, 30);
    add_record(3000, 3);
    add_record_ending_at(20, 31);
    add_raw(8'h81);
    add_raw(8'h82);
    add_raw(8'h83);
    add_record(4, 0);
    drive_scenario("oversized and faulty records with crossing prefixes");
    drain("oversized and faulty records with crossing prefixes");

    new_scenario();
    add_record_ending_at(100, 31);
    add_prefix(900, 3);
    for (int index = 0; index < 20; index++) begin
      add_raw(8'h22);
    end
    drive_scenario("crossing prefix cut by tlast");
    drain("crossing prefix cut by tlast");
  endtask

  task automatic scenario_framing_faults();
    new_scenario();
    for (int index = 0; index < 12; index++) begin
      add_record($urandom_range(60), 0);
    end
    add_raw(8'h81);
    add_raw(8'h82);
    add_raw(8'h83);
    for (int index = 0; index < 40; index++) begin
      add_record(3, 0);
    end
    drive_scenario("framing fault, third prefix byte");
    drain("framing fault, third prefix byte");

    new_scenario();
    add_record(29, 0);
    add_raw(8'h80);
    add_raw(8'h00);
    for (int index = 0; index < 10; index++) begin
      add_record(7, 0);
    end
    drive_scenario("framing fault, empty record with long prefix");
    drain("framing fault, empty record with long prefix");
  endtask

  task automatic scenario_pauses();
    new_scenario();
    for (int index = 0; index < 120; index++) begin
      add_record($urandom_range(90), 0);
    end
    for (int beat = 3; beat < 140; beat += 7) begin
      pause_before[beat] = ($urandom_range(1) == 1) ? LONG_PAUSE : SHORT_PAUSE;
    end
    drive_scenario("pauses inside and outside records");
    drain("pauses inside and outside records");

    new_scenario();
    for (int index = 0; index < 8; index++) begin
      add_record(31, 0);
    end
    for (int beat = 1; beat < 8; beat++) begin
      pause_before[beat] = LONG_PAUSE;
    end
    drive_scenario("pauses at record ends");
    drain("pauses at record ends");
  endtask

  // Pauses just below, at and above the idle limit, at record ends and
  // inside records.
  task automatic scenario_pause_limit();
    new_scenario();
    for (int index = 0; index < 60; index++) begin
      int beat;
      if (index % 2 == 0) begin
        add_record_ending_at($urandom_range(60), 0);
      end else begin
        add_record($urandom_range(70), 0);
      end
      beat = (stream.size() + BEAT - 1) / BEAT;
      pause_before[beat] = IDLE_CLOSE - 1 + (index % 3);
    end
    drive_scenario("pauses of 15, 16 and 17 cycles");
    drain("pauses of 15, 16 and 17 cycles");

    // slow lanes keep beats waiting in the pipeline during the pauses
    new_scenario();
    for (int index = 0; index < 200; index++) begin
      int beat;
      if (index % 2 == 0) begin
        add_record_ending_at($urandom_range(90), 0);
      end else begin
        add_record(100 + $urandom_range(400), 0);
      end
      beat = (stream.size() + BEAT - 1) / BEAT;
      pause_before[beat] = IDLE_CLOSE - 1 + (index % 3);
    end
    pop_percent = 3;
    drive_scenario("pauses of 15, 16 and 17 cycles with slow lanes");
    drain("pauses of 15, 16 and 17 cycles with slow lanes");
    pop_percent = 100;
  endtask

  // Records that do not fit twice in a row, so that a beat is written to
  // three buffers, with crossing prefixes among them.
  task automatic scenario_double_splits();
    new_scenario();
    for (int index = 0; index < 24; index++) begin
      int fill;
      fill = 0;
      while (fill < 1900 + $urandom_range(100)) begin
        int length;
        length = 20 + $urandom_range(150);
        add_record(length, 0);
        fill = fill + length + prefix_width(length);
      end
      if (index % 3 == 0) begin
        add_record_ending_at(30 + $urandom_range(20), 30 + $urandom_range(1));
        add_record(1800 + $urandom_range(200), 2 + $urandom_range(1));
      end else begin
        add_record(20 + $urandom_range(90), 0);
        add_record(1900 + $urandom_range(110), 0);
      end
    end
    drive_scenario("records that do not fit twice in a row");
    drain("records that do not fit twice in a row");

    // A short record across the end of a full segment moves to the next
    // one, which a batch end or an oversized record closes in the same beat.
    for (int variant = 0; variant < 2; variant++) begin
      new_scenario();
      while (stream.size() < 1960) begin
        add_record($urandom_range(60), 0);
      end
      add_record(2030 - stream.size() - 1, 0);
      add_record(30, 0);
      if (variant == 1) begin
        add_record(3000, 2);
        for (int index = 0; index < 10; index++) begin
          add_record($urandom_range(60), 0);
        end
      end
      drive_scenario("close in the beat of a split");
      drain("close in the beat of a split");
    end
  endtask

  task automatic scenario_stops();
    new_scenario();
    for (int index = 0; index < 40; index++) begin
      add_record(70, 0);
    end
    stop_beat = 12;
    pause_before[12] = LONG_PAUSE;
    drive_scenario("commit with a record open");
    drain("commit with a record open");

    new_scenario();
    for (int index = 0; index < 40; index++) begin
      add_record(31, 0);
    end
    stop_beat = 9;
    pause_before[9] = LONG_PAUSE;
    drive_scenario("commit between records");
    drain("commit between records");
  endtask

  task automatic scenario_resets();
    new_scenario();
    for (int index = 0; index < 60; index++) begin
      add_record($urandom_range(100), 0);
    end
    reset_beat = 40;
    drive_scenario("core reset in mid-batch");

    drain("core reset in mid-batch");
    if (discarding || batch_open) begin
      fail("still discarding after the batch end");
    end

    new_scenario();
    for (int index = 0; index < 30; index++) begin
      add_record($urandom_range(100), 0);
    end
    drive_scenario("batch before a reset between batches");
    drain("batch before a reset between batches");
    apply_reset(1'b0);
    if (discarding) begin
      fail("discarding after a reset between batches");
    end
    new_scenario();
    for (int index = 0; index < 30; index++) begin
      add_record($urandom_range(100), 0);
    end
    drive_scenario("first batch after a reset");
    drain("first batch after a reset");
  endtask

  task automatic scenario_starvation();
    new_scenario();
    for (int index = 0; index < 200; index++) begin
      add_record($urandom_range(200), 0);
    end
    fork
      begin
        idle(300);
        starve = 1'b1;
        $display("BENCH credits withheld");
        idle(2000);
        starve = 1'b0;
        $display("BENCH credits returned");
      end
    join_none
    pop_percent = 30;
    drive_scenario("credit starvation");
    drain("credit starvation");
    pop_percent = 100;
  endtask

  // Sequence

  initial begin
    void'($urandom(7));
    apply_reset(1'b1);
    scenario_short_records();
    scenario_mixed_records();
    scenario_crossing_prefixes();
    scenario_largest_records();
    scenario_cut_record();
    scenario_crossing_drops();
    scenario_framing_faults();
    scenario_pauses();
    scenario_pause_limit();
    scenario_double_splits();
    scenario_stops();
    scenario_starvation();
    scenario_resets();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #5ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
