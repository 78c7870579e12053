// ============================================================================
// rlnc_ingress_tb.sv  Unit bench of the ingress parser and chunk buffer
// ============================================================================

`timescale 1ns/1ps

module rlnc_ingress_tb;
  import rlnc_pkg::*;

  localparam int MAX_PACKETS = 160;
  localparam int KIND_GOOD   = 0;
  localparam int KIND_EARLY  = 1;
  localparam int KIND_NOLAST = 2;

  // ---------------------------------------------------------------------------
  // Clock, reset and device
  // ---------------------------------------------------------------------------

  logic clk   = 1'b0;
  logic reset = 1'b1;

  always #0.5 clk = ~clk;

  logic [BEAT_BITS-1:0]       s_axis_tdata;
  logic                       s_axis_tvalid;
  logic                       s_axis_tlast;
  logic                       s_axis_tready;
  logic                       idle;
  logic                       header_valid;
  logic                       header_take;
  logic [SEQ_BITS-1:0]        header_window_start;
  logic [VECTOR_BITS-1:0]     header_vector;
  logic [COLUMNS-1:0]         header_support;
  logic                       end_valid;
  logic                       end_take;
  logic                       end_good;
  logic                       decision_valid;
  logic                       decision_store;
  logic [SLOT_BITS-1:0]       decision_slot;
  logic                       fill_done;
  logic [SLOT_BITS-1:0]       fill_slot;
  logic                       write_valid;
  logic [SLOT_BITS-1:0]       write_slot;
  logic [CHUNK_BITS-1:0]      write_chunk;
  logic [CHUNK_PAIR_BITS-1:0] write_data;
  logic                       write_grant;

  rlnc_ingress u_ingress (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (1'b0),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tlast        (s_axis_tlast),
    .s_axis_tready       (s_axis_tready),
    .idle                (idle),
    .header_valid        (header_valid),
    .header_take         (header_take),
    .header_window_start (header_window_start),
    .header_vector       (header_vector),
    .header_support      (header_support),
    .end_valid           (end_valid),
    .end_take            (end_take),
    .end_good            (end_good),
    .decision_valid      (decision_valid),
    .decision_store      (decision_store),
    .decision_slot       (decision_slot),
    .fill_done           (fill_done),
    .fill_slot           (fill_slot),
    .write_valid         (write_valid),
    .write_slot          (write_slot),
    .write_chunk         (write_chunk),
    .write_data          (write_data),
    .write_grant         (write_grant)
  );

  // ---------------------------------------------------------------------------
  // Bench state and checks
  // ---------------------------------------------------------------------------

  int cycle  = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // Packet plan
  int               packets = 0;
  int               kind           [MAX_PACKETS];
  int               tlast_beat     [MAX_PACKETS];
  int               extra_beats    [MAX_PACKETS];
  logic [15:0]      window_start   [MAX_PACKETS];
  logic [15:0]      packet_seq     [MAX_PACKETS];
  logic [511:0]     coefficients   [MAX_PACKETS];
  logic [8191:0]    payload        [MAX_PACKETS];
  bit               store          [MAX_PACKETS];
  int               decision_delay [MAX_PACKETS];
  bit               decide_late    [MAX_PACKETS];

  // Settings
  int gap_percent   = 0;
  int take_percent  = 100;
  int grant_percent = 100;
  bit grant_hold    = 1'b0;

  // Observations
  int headers_seen  = 0;
  int ends_seen     = 0;
  int fills_seen    = 0;
  int stall_cycles  = 0;
  int end_latency   = -1;
  int fill_latency  = -1;
  int header_latency = -1;

  function automatic logic [127:0] random_beat();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // Adds one packet to the plan. length is the tlast beat for KIND_EARLY and
  // the number of junk beats after beat 68 for KIND_NOLAST.
  task automatic plan(input int packet_kind, input int length, input logic [15:0] w,
                      input logic [511:0] vector, input bit stored, input int delay,
                      input bit late);
    int p;
    p = packets;
    packets++;
    kind[p]           = packet_kind;
    tlast_beat[p]     = (packet_kind == KIND_EARLY) ? length : 68;
    extra_beats[p]    = (packet_kind == KIND_NOLAST) ? length : 0;
    window_start[p]   = w;
    packet_seq[p]     = 16'(1000 + p);
    coefficients[p]   = vector;
    for (int i = 0; i < 64; i++) begin
      payload[p][128*i +: 128] = random_beat();
    end
    store[p]          = stored;
    decision_delay[p] = delay;
    decide_late[p]    = late;
  endtask

  function automatic logic [511:0] random_vector();
    logic [511:0] v;
    for (int i = 0; i < 4; i++) begin
      v[128*i +: 128] = random_beat();
    end
    return v;
  endfunction

  function automatic logic [511:0] unit_vector(input int j, input logic [7:0] value);
    logic [511:0] v;
    v = '0;
    v[8*j +: 8] = value;
    return v;
  endfunction

  // A packet hands over a header when it reaches beat 4.
  function automatic bit has_header(input int p);
    return (kind[p] != KIND_EARLY) || (tlast_beat[p] >= 4);
  endfunction

  // ---------------------------------------------------------------------------
  // Stream source
  // ---------------------------------------------------------------------------

  logic [128:0] beat_queue  [$];
  int           beat_packet [$];
  int           beat_number [$];
  int           last_transfer_cycle [MAX_PACKETS];
  int           beat4_transfer_cycle [MAX_PACKETS];
  bit           source_enable = 1'b0;

  task automatic build_beats(input int p);
    int total;
    logic [127:0] data;
    total = (kind[p] == KIND_NOLAST) ? 69 + extra_beats[p] : tlast_beat[p] + 1;
    for (int b = 0; b < total; b++) begin
      if (b == 0) begin
        data = {random_beat()} ;
        data[31:0] = {packet_seq[p], window_start[p]};
      end else if (b <= 4) begin
        data = coefficients[p][128*(b-1) +: 128];
      end else if (b <= 68) begin
        data = payload[p][128*(b-5) +: 128];
      end else begin
        data = random_beat();
      end
      beat_queue.push_back({(b == total - 1), data});
      beat_packet.push_back(p);
      beat_number.push_back(b);
    end
  endtask

  always @(posedge clk) begin
    if (reset) begin
      s_axis_tvalid <= 1'b0;
    end else begin
      if (s_axis_tvalid && s_axis_tready) begin
        if (s_axis_tlast) begin
          last_transfer_cycle[beat_packet[0]] = cycle;
        end
        if (beat_number[0] == 4) begin
          beat4_transfer_cycle[beat_packet[0]] = cycle;
        end
        void'(beat_queue.pop_front());
        void'(beat_packet.pop_front());
        void'(beat_number.pop_front());
      end
      if (s_axis_tvalid && !s_axis_tready) begin
        stall_cycles++;
      end
      if (!s_axis_tvalid || s_axis_tready) begin
        if (source_enable && (beat_queue.size() != 0) && (($urandom() % 100) >= gap_percent)) begin
          s_axis_tvalid <= 1'b1;
          s_axis_tlast  <= beat_queue[0][128];
          s_axis_tdata  <= beat_queue[0][127:0];
        end else begin
          s_axis_tvalid <= 1'b0;
          s_axis_tlast  <= 1'bx;
          s_axis_tdata  <= 'x;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Window model
  // ---------------------------------------------------------------------------

  int header_queue [$];
  int decide_packet   = -1;
  int decide_cycle    = 0;
  bit decide_wait_end = 1'b0;
  int current_end     = -1;
  int store_queue  [$];
  int store_chunk     = 0;
  bit take_allow      = 1'b0;
  bit end_allow       = 1'b0;
  bit grant_allow     = 1'b0;
  int header_rise     = 0;
  int end_rise        = 0;
  bit header_valid_last = 1'b0;
  bit end_valid_last    = 1'b0;

  assign header_take = header_valid && take_allow && (decide_packet < 0);
  assign end_take    = end_valid && end_allow;
  assign write_grant = write_valid && grant_allow;

  task automatic check_header(input int p);
    logic [511:0] expected;
    logic [63:0]  support;
    for (int c = 0; c < 64; c++) begin
      expected[8*c +: 8] = coefficients[p][8*((c - window_start[p]) & 63) +: 8];
      support[c] = (expected[8*c +: 8] != 0);
    end
    if (header_window_start != window_start[p]) begin
      fail($sformatf("packet %0d window start %h", p, header_window_start));
    end
    if (header_vector != expected) begin
      fail($sformatf("packet %0d rotated vector wrong (W %0d)", p, window_start[p]));
    end
    if (header_support != support) begin
      fail($sformatf("packet %0d support wrong", p));
    end
  endtask

  always @(posedge clk) begin
    if (reset) begin
      decision_valid <= 1'b0;
    end else begin
      take_allow  <= ($urandom() % 100) < take_percent;
      end_allow   <= ($urandom() % 100) < take_percent;
      grant_allow <= !grant_hold && (($urandom() % 100) < grant_percent);

      if (header_valid && !header_valid_last) begin
        header_rise = cycle;
      end
      if (end_valid && !end_valid_last) begin
        end_rise = cycle;
      end
      header_valid_last = header_valid;
      end_valid_last    = end_valid;

      // header
      if (header_take) begin
        if (header_queue.size() == 0) begin
          fail("unexpected header");
        end else begin
          int p;
          p = header_queue.pop_front();
          check_header(p);
          if (current_end >= 0) begin
            fail("header handed before the previous end was taken");
          end
          if (header_latency < 0 && kind[p] == KIND_GOOD) begin
            header_latency = header_rise - beat4_transfer_cycle[p];
          end
          current_end     = p;
          decide_packet   = p;
          decide_cycle    = cycle + decision_delay[p];
          decide_wait_end = decide_late[p];
          headers_seen++;
        end
      end

      // decision
      decision_valid <= 1'b0;
      if (decide_packet >= 0 && !decide_wait_end && cycle >= decide_cycle) begin
        decision_valid <= 1'b1;
        decision_store <= store[decide_packet];
        decision_slot  <= 6'(decide_packet);
        if (store[decide_packet]) begin
          store_queue.push_back(decide_packet);
        end
        decide_packet = -1;
      end

      // end
      if (end_take) begin
        if (current_end < 0) begin
          fail("end without a header");
        end else begin
          if (end_good != (kind[current_end] == KIND_GOOD)) begin
            fail($sformatf("packet %0d end_good %0d", current_end, end_good));
          end
          if (end_latency < 0 && kind[current_end] == KIND_GOOD) begin
            end_latency = end_rise - last_transfer_cycle[current_end];
          end
          if (decide_packet == current_end && decide_wait_end) begin
            decide_wait_end = 1'b0;
            decide_cycle    = cycle + decision_delay[current_end];
          end
          ends_seen++;
          current_end = -1;
        end
      end

      // store writes
      if (write_valid && write_grant) begin
        if (store_queue.size() == 0) begin
          fail("write with no stored packet");
        end else begin
          int p;
          p = store_queue[0];
          if (write_slot != 6'(p) || write_chunk != 5'(store_chunk)) begin
            fail($sformatf("write slot %0d chunk %0d, expected %0d %0d", write_slot, write_chunk, p, store_chunk));
          end
          if (write_data != payload[p][256*store_chunk +: 256]) begin
            fail($sformatf("packet %0d chunk %0d data wrong", p, store_chunk));
          end
          store_chunk++;
        end
      end

      // fill done
      if (fill_done) begin
        if (store_queue.size() == 0) begin
          fail("fill_done with no stored packet");
        end else begin
          int p;
          p = store_queue.pop_front();
          if (fill_slot != 6'(p)) begin
            fail($sformatf("fill_slot %0d, expected %0d", fill_slot, p));
          end
          if (kind[p] == KIND_GOOD && store_chunk != 32) begin
            fail($sformatf("packet %0d filled with %0d chunks", p, store_chunk));
          end
          if (fill_latency < 0 && kind[p] == KIND_GOOD) begin
            fill_latency = cycle - last_transfer_cycle[p];
          end
          store_chunk = 0;
          fills_seen++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Scenarios
  // ---------------------------------------------------------------------------

  int first_packet = 0;

  task automatic run(input string name);
    int expected_headers;
    int expected_fills;
    int start_headers;
    int start_fills;
    int start_stalls;
    int limit;
    expected_headers = 0;
    expected_fills   = 0;
    start_headers    = headers_seen;
    start_fills      = fills_seen;
    start_stalls     = stall_cycles;
    for (int p = first_packet; p < packets; p++) begin
      build_beats(p);
      if (has_header(p)) begin
        header_queue.push_back(p);
        expected_headers++;
        expected_fills += store[p];
      end
    end
    source_enable = 1'b1;
    limit = cycle + 200 * (packets - first_packet) + 400;
    while ((beat_queue.size() != 0 || headers_seen - start_headers != expected_headers ||
            fills_seen - start_fills != expected_fills || decide_packet >= 0 ||
            current_end >= 0) && cycle < limit) begin
      @(posedge clk);
    end
    repeat (10) @(posedge clk);
    if (cycle >= limit) begin
      fail($sformatf("%s: timed out with %0d beats left", name, beat_queue.size()));
    end
    if (fills_seen - start_fills != expected_fills) begin
      fail($sformatf("%s: %0d fills, expected %0d", name, fills_seen - start_fills, expected_fills));
    end
    $display("%s: packets %0d, headers %0d, fills %0d, source stall cycles %0d",
             name, packets - first_packet, headers_seen - start_headers,
             fills_seen - start_fills, stall_cycles - start_stalls);
    first_packet = packets;
  endtask

  int stream_stalls;

  initial begin
    repeat (4) @(posedge clk);
    reset = 1'b0;
    repeat (3) @(posedge clk);

    // back to back good packets, systematic and coded, several W
    plan(KIND_GOOD, 0, 16'd0,     unit_vector(0, 8'd1),  1'b1, 0, 1'b0);
    plan(KIND_GOOD, 0, 16'd5,     unit_vector(7, 8'd1),  1'b1, 0, 1'b0);
    plan(KIND_GOOD, 0, 16'd17,    random_vector(),       1'b1, 0, 1'b0);
    plan(KIND_GOOD, 0, 16'd63,    unit_vector(63, 8'd1), 1'b1, 0, 1'b0);
    plan(KIND_GOOD, 0, 16'd100,   unit_vector(30, 8'd2), 1'b1, 0, 1'b0);
    plan(KIND_GOOD, 0, 16'hFFF0,  '0,                    1'b1, 0, 1'b0);
    plan(KIND_GOOD, 0, 16'd33,    unit_vector(5, 8'd1) | unit_vector(40, 8'd1), 1'b1, 0, 1'b0);
    plan(KIND_GOOD, 0, 16'd48,    random_vector(),       1'b1, 0, 1'b0);
    run("good back to back");
    stream_stalls = stall_cycles;

    // length errors and resynchronization
    plan(KIND_EARLY,  2,  16'd9,  random_vector(), 1'b1, 0, 1'b0);
    plan(KIND_EARLY,  4,  16'd9,  random_vector(), 1'b1, 0, 1'b0);
    plan(KIND_EARLY,  30, 16'd12, random_vector(), 1'b1, 0, 1'b0);
    plan(KIND_EARLY,  10, 16'd12, random_vector(), 1'b0, 0, 1'b0);
    plan(KIND_GOOD,   0,  16'd20, random_vector(), 1'b1, 0, 1'b0);
    plan(KIND_NOLAST, 5,  16'd21, random_vector(), 1'b1, 0, 1'b0);
    plan(KIND_GOOD,   0,  16'd22, random_vector(), 1'b1, 0, 1'b0);
    plan(KIND_EARLY,  0,  16'd23, random_vector(), 1'b1, 0, 1'b0);
    plan(KIND_EARLY,  67, 16'd23, random_vector(), 1'b1, 0, 1'b0);
    plan(KIND_NOLAST, 1,  16'd24, random_vector(), 1'b0, 0, 1'b0);
    plan(KIND_GOOD,   0,  16'd25, random_vector(), 1'b1, 0, 1'b0);
    run("early tlast and missing tlast");

    // decisions late, after the end, and discards
    plan(KIND_GOOD,  0,  16'd30, random_vector(), 1'b1, 40, 1'b0);
    plan(KIND_GOOD,  0,  16'd31, random_vector(), 1'b0, 25, 1'b0);
    plan(KIND_EARLY, 12, 16'd32, random_vector(), 1'b1, 3,  1'b1);
    plan(KIND_EARLY, 5,  16'd33, random_vector(), 1'b0, 0,  1'b1);
    plan(KIND_GOOD,  0,  16'd34, random_vector(), 1'b0, 0,  1'b0);
    plan(KIND_GOOD,  0,  16'd35, random_vector(), 1'b1, 0,  1'b0);
    run("late decisions and discards");

    // store grants withheld
    plan(KIND_GOOD, 0, 16'd40, random_vector(), 1'b1, 0, 1'b0);
    plan(KIND_GOOD, 0, 16'd41, random_vector(), 1'b1, 0, 1'b0);
    fork
      begin
        repeat (30) @(posedge clk);
        grant_hold = 1'b1;
        repeat (60) @(posedge clk);
        grant_hold = 1'b0;
      end
    join_none
    run("store grants withheld");

    // random traffic
    gap_percent   = 30;
    take_percent  = 60;
    grant_percent = 40;
    // A decision after the end only fits packets whose payload fits the buffer.
    for (int i = 0; i < 60; i++) begin
      int r;
      int length;
      r = $urandom() % 10;
      length = (r < 6) ? 0 : (r < 9) ? int'($urandom() % 68) : 1 + int'($urandom() % 4);
      plan((r < 6) ? KIND_GOOD : (r < 9) ? KIND_EARLY : KIND_NOLAST, length,
           16'($urandom()), (r == 0) ? unit_vector($urandom() % 64, 8'd1) : random_vector(),
           1'($urandom()), $urandom() % 20,
           (r >= 6) && (r < 9) && (length < 20) && ($urandom() % 2 == 1));
    end
    run("random traffic");

    $display("latency: tlast transfer to end_valid %0d cycles, to fill_done %0d cycles",
             end_latency, fill_latency);
    $display("latency: beat 4 transfer to header_valid %0d cycles", header_latency);
    if (stream_stalls != 0) begin
      fail($sformatf("back-to-back stream stalled %0d cycles", stream_stalls));
    end
    if (header_queue.size() != 0 || store_queue.size() != 0) begin
      fail("headers or fills missing at the end");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("ERROR: bench timed out");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
