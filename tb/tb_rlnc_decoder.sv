// ============================================================================
// tb_rlnc_decoder.sv  Self-checking top-level bench of the decoder
// ============================================================================

module tb_rlnc_decoder;

  import rlnc_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS  = 3.217;

  real         core_period_ns = 0.9;
  logic        core_clk       = 1'b0;
  logic        ring_clk       = 1'b0;
  logic        core_rst_n     = 1'b0;
  logic        ring_rst_n     = 1'b0;
  int unsigned cycle          = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.9;
    end
    // the period is a run argument, so the delay is not a constant
    // verilator lint_off ZERODLY
    forever begin
      #(core_period_ns / 2.0) core_clk = ~core_clk;
    end
    // verilator lint_on ZERODLY
  end

  initial begin
    #(RING_PHASE_NS);
    forever begin
      #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // Design and bench units
  // ---------------------------------------------------------------------------

  logic [127:0] s_axis_tdata;
  logic         source_tvalid;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready;
  logic [15:0]  ring_in_data;
  logic         ring_in_valid;
  logic [15:0]  ring_out_data;
  logic         ring_out_valid;
  logic [15:0]  scan_out;

  // The stream source is reset with the core, as in AXI4-Stream.
  assign s_axis_tvalid = source_tvalid && core_rst_n;

  rlnc_decoder dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  rlnc_tb_ingress u_ingress (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cycle         (cycle),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (source_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready)
  );

  rlnc_tb_egress u_egress (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cycle         (cycle),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  rlnc_tb_ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  // ---------------------------------------------------------------------------
  // Checks and reports
  // ---------------------------------------------------------------------------

  int unsigned errors    = 0;
  string       case_name = "start";
  logic [15:0] salt      = 16'h0000;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("BENCH FAIL: %s, cycle %0d: %s", case_name, cycle, message);
    end
  endfunction

  function automatic void check_value(input string what, input int seen, input int expected);
    if (seen != expected) begin
      fail($sformatf("%s is %0d, expected %0d", what, seen, expected));
    end
  endfunction

  // Neither stream port may offer a transfer while its logic is in reset. Its
  // flops are reset at the first edge after core_rst_n falls and stay reset for
  // two edges after it rises.
  int quiet_edges = 0;

  always @(negedge core_clk) begin
    if (quiet_edges > 0) begin
      if (s_axis_tready) begin
        fail("s_axis_tready high during core reset or its synchronizer delay");
      end
      if (m_axis_tvalid) begin
        fail("m_axis_tvalid high during core reset or its synchronizer delay");
      end
    end
    if (!core_rst_n) begin
      quiet_edges = 3;
    end else if (quiet_edges > 0) begin
      quiet_edges--;
    end
  end

  // ---------------------------------------------------------------------------
  // Reset and case control
  // ---------------------------------------------------------------------------

  task automatic core_reset_assert();
    @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
  endtask

  task automatic core_reset(input int cycles = 8);
    core_reset_assert();
    repeat (cycles) @(posedge core_clk);
    u_egress.clear();
    core_reset_release();
    repeat (4) @(posedge core_clk);
  endtask

  task automatic ring_reset_assert();
    @(posedge ring_clk);
    #(RING_PERIOD_NS * 0.4);
    ring_rst_n = 1'b0;
  endtask

  task automatic ring_reset_release();
    @(posedge ring_clk);
    #(RING_PERIOD_NS * 0.4);
    ring_rst_n = 1'b1;
  endtask

  // A nonzero idle limit is written through the ring.
  task automatic begin_case(input string name, input logic [15:0] case_salt, input logic [31:0] idle_limit = 0,
                            input bit reset = 1);
    case_name = name;
    salt      = case_salt;
    $display("case: %s", name);
    if (reset) begin
      core_reset();
    end
    u_egress.clear();
    u_egress.ready_percent    = 100;
    u_ingress.gap_percent     = 0;
    u_ingress.last_beat_delay = 0;
    u_ingress.packets_sent    = 0;
    if (idle_limit != 0) begin
      u_ring.check_write(REG_IDLE_LIMIT, idle_limit, name);
    end
  endtask

  task automatic end_case(input int unsigned timeout_cycles = 20000, input int unsigned quiet_cycles = 300);
    u_egress.wait_drained(case_name, timeout_cycles);
    repeat (quiet_cycles) @(posedge core_clk);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] value, input string what);
    u_ring.check_read(address, value, $sformatf("%s: %s", case_name, what));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    logic [5:0] status;
    u_ring.read(address, value, status);
    if (status != 6'd0) begin
      fail($sformatf("read of register 0x%02h answered with status %0h", address, status));
    end
  endtask

  task automatic ring_flush();
    u_ring.check_write(REG_CONTROL, 32'h1, case_name);
  endtask

  // ---------------------------------------------------------------------------
  // Packet senders
  // ---------------------------------------------------------------------------

  logic [15:0] packet_number   = 16'h0;
  bit          background_done = 0;

  task automatic send_beats(input beat_t beats[$]);
    bit complete;
    u_ingress.send(beats, complete);
    if (!complete) begin
      fail("ingress packet cut by an unexpected reset");
    end
  endtask

  task automatic send_systematic(input logic [15:0] sequence_number, input logic [15:0] window_start);
    beat_t beats[$];
    packet_builder::systematic_beats(sequence_number, window_start, salt, beats);
    send_beats(beats);
  endtask

  task automatic send_coded(input logic [15:0] window_start, input vector_t coefficients);
    beat_t beats[$];
    packet_number++;
    packet_builder::coded_beats(window_start, packet_number | 16'h8000, coefficients, salt, beats);
    send_beats(beats);
  endtask

  // tlast on beat last_index, which is below 68
  task automatic send_truncated(input logic [15:0] sequence_number, input logic [15:0] window_start,
                                input int last_index);
    beat_t beats[$];
    packet_builder::systematic_beats(sequence_number, window_start, salt, beats);
    while (beats.size() > last_index + 1) begin
      void'(beats.pop_back());
    end
    beats[last_index][128] = 1'b1;
    send_beats(beats);
  endtask

  // 69 beats without tlast, then trailing beats of which the last carries tlast
  task automatic send_unterminated(input logic [15:0] sequence_number, input logic [15:0] window_start,
                                   input int trailing);
    beat_t beats[$];
    packet_builder::systematic_beats(sequence_number, window_start, salt, beats);
    beats[68][128] = 1'b0;
    for (int i = 0; i < trailing; i++) begin
      beats.push_back({i == trailing - 1, 64'hDEAD_0000_0000_0000 | 64'(i), 64'hBEEF_BEEF_BEEF_BEEF});
    end
    send_beats(beats);
  endtask

  // Window start of a stream whose windows end at the newest source
  function automatic logic [15:0] trailing_window(input logic [15:0] first, input logic [15:0] sequence_number);
    logic [15:0] offset;
    offset = sequence_number - first;
    return offset < 16'd63 ? first : sequence_number - 16'd63;
  endfunction

  // Random nonzero coefficients for sources first to last
  function automatic vector_t dense_vector(input logic [15:0] window_start, input logic [15:0] first,
                                          input logic [15:0] last);
    vector_t vector;
    vector = '0;
    for (logic [15:0] s = first; s != last + 16'd1; s++) begin
      vector = vector_set(vector, window_start, s, random_nonzero());
    end
    return vector;
  endfunction

  // Coefficients nonzero with the given percentage, for sources first to last
  function automatic vector_t sparse_vector(input logic [15:0] window_start, input logic [15:0] first,
                                           input logic [15:0] last, input int percent);
    vector_t vector;
    vector = '0;
    for (logic [15:0] s = first; s != last + 16'd1; s++) begin
      if ($urandom_range(99) < percent) begin
        vector = vector_set(vector, window_start, s, random_nonzero());
      end
    end
    return vector;
  endfunction

  // Rank of the repairs restricted to the erased sources
  function automatic int erased_rank(input vector_t repairs [8], input int repair_count,
                                    input logic [15:0] window_start, input logic [15:0] erased [8],
                                    input int erased_count);
    logic [511:0] matrix;
    matrix = '0;
    for (int r = 0; r < repair_count; r++) begin
      for (int c = 0; c < erased_count; c++) begin
        matrix[8 * (8 * r + c) +: 8] = vector_get(repairs[r], window_start, erased[c]);
      end
    end
    return packet_builder::gf_rank(matrix, repair_count, erased_count);
  endfunction

  // Repairs over first..last whose part on the erased sources has full rank
  task automatic make_repairs(input logic [15:0] window_start, input logic [15:0] first, input logic [15:0] last,
                              input logic [15:0] erased [8], input int count, input int percent,
                              output vector_t repairs [8]);
    int attempts;
    attempts = 0;
    do begin
      for (int r = 0; r < count; r++) begin
        if (percent >= 100) begin
          repairs[r] = dense_vector(window_start, first, last);
        end else begin
          repairs[r] = sparse_vector(window_start, first, last, percent);
          for (int c = 0; c < count; c++) begin
            if (vector_get(repairs[r], window_start, erased[c]) == 8'h00) begin
              repairs[r] = vector_set(repairs[r], window_start, erased[c], random_nonzero());
            end
          end
        end
      end
      attempts++;
    end while (erased_rank(repairs, count, window_start, erased, count) != count && attempts < 100);
    if (attempts >= 100) begin
      fail("no repairs of full rank drawn");
    end
  endtask

  function automatic bit is_erased(input logic [15:0] sequence_number, input logic [15:0] erased [8], input int count);
    for (int i = 0; i < count; i++) begin
      if (erased[i] == sequence_number) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Systematic sources first..last at one window start, some erased
  task automatic send_sources(input logic [15:0] first, input logic [15:0] last, input logic [15:0] window_start,
                              input logic [15:0] erased [8], input int erased_count);
    for (logic [15:0] s = first; s != last + 16'd1; s++) begin
      if (!is_erased(s, erased, erased_count)) begin
        send_systematic(s, window_start);
      end
    end
  endtask

  // Systematic sources first..last of a stream that starts at stream_first, some erased
  task automatic send_trailing(input logic [15:0] stream_first, input logic [15:0] first, input logic [15:0] last,
                               input logic [15:0] erased [8], input int erased_count);
    for (logic [15:0] s = first; s != last + 16'd1; s++) begin
      if (!is_erased(s, erased, erased_count)) begin
        send_systematic(s, trailing_window(stream_first, s));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Stream measurements
  // ---------------------------------------------------------------------------

  int unsigned ingress_first [$];
  int unsigned ingress_last  [$];

  task automatic send_measured(input logic [15:0] sequence_number, input logic [15:0] window_start);
    send_systematic(sequence_number, window_start);
    ingress_first.push_back(u_ingress.first_beat_cycle);
    ingress_last.push_back(u_ingress.last_beat_cycle);
  endtask

  // ===========================================================================
  // Workload
  // ===========================================================================

  task automatic test_workload();
    localparam int SYSTEMATIC = 300;
    localparam int BLOCKS     = 6;
    logic [15:0] first;
    logic [15:0] next;
    logic [15:0] window_start;
    logic [15:0] erased [8];
    vector_t     repairs [8];
    int unsigned latency;
    int unsigned latency_longest;
    int unsigned interval;
    int unsigned interval_longest;
    real         packet_cycles;

    // systematic stretch
    begin_case("back-to-back systematic stream", 16'h0101);
    first = 16'd1000;
    ingress_first.delete();
    ingress_last.delete();
    u_egress.expect_range(first, SYSTEMATIC, salt);
    for (int i = 0; i < SYSTEMATIC; i++) begin
      send_measured(first + 16'(i), trailing_window(first, first + 16'(i)));
    end
    u_egress.wait_drained(case_name, 2000);

    latency_longest  = 0;
    interval_longest = 0;
    if (u_egress.released.size() == SYSTEMATIC) begin
      for (int i = 0; i < SYSTEMATIC; i++) begin
        latency = u_egress.released[i].first_cycle - ingress_last[i];
        if (latency > latency_longest) begin
          latency_longest = latency;
        end
        if (i > 0) begin
          interval = u_egress.released[i].first_cycle - u_egress.released[i - 1].first_cycle;
          if (interval > interval_longest) begin
            interval_longest = interval;
          end
        end
      end
      packet_cycles = real'(u_egress.released[SYSTEMATIC - 1].first_cycle - u_egress.released[0].first_cycle) /
                      real'(SYSTEMATIC - 1);
      $display("note: ingress of %0d packets took %0d cycles, longest egress interval %0d",
               SYSTEMATIC, ingress_last[SYSTEMATIC - 1] - ingress_first[0] + 1, interval_longest);
      $display("FIGURE packet_cycles %0.2f", packet_cycles);
      $display("FIGURE release_latency_cycles %0d", latency_longest);
      if (packet_cycles > 69.0) begin
        fail($sformatf("egress interval %0.2f cycles over back-to-back systematic packets, limit 69", packet_cycles));
      end
      if (latency_longest > 8) begin
        fail($sformatf("release latency %0d cycles, limit 8", latency_longest));
      end
    end else begin
      fail("systematic stretch incomplete, no figures");
    end

    // repair stretch: two erasures per block, two full-window repairs
    case_name = "erasures with full-window repairs";
    $display("case: %s", case_name);
    next = first + 16'(SYSTEMATIC);
    u_ingress.stall_longest = 0;
    for (int block = 0; block < BLOCKS; block++) begin
      erased[0] = next + 16'($urandom_range(8, 11));
      erased[1] = next + 16'($urandom_range(12, 14));
      u_egress.expect_range(next, 16, salt);
      u_ingress.stall_resume();
      send_trailing(first, next, next + 16'd15, erased, 2);
      window_start = trailing_window(first, next + 16'd15);
      make_repairs(window_start, window_start, next + 16'd15, erased, 2, 100, repairs);
      send_coded(window_start, repairs[0]);
      send_coded(window_start, repairs[1]);
      u_ingress.stall_pause();
      u_egress.wait_drained(case_name, 6000);
      next = next + 16'd16;
    end
    $display("FIGURE ingress_stall_cycles %0d", u_ingress.stall_longest);
  endtask

  // ===========================================================================
  // Recovery of old columns
  // ===========================================================================

  task automatic test_recovery();
    logic [15:0] erased [8];
    vector_t     repairs [8];
    vector_t     repair;
    int unsigned repair_end;
    int unsigned job_cycles;

    // A 63-factor job: ceil(63/R) passes of 32 cycles, plus the pipeline ahead
    // and behind, with R from the design's lane count
    localparam int JOB_PASSES = (63 + rlnc_pkg::ROWS_PER_PASS - 1) / rlnc_pkg::ROWS_PER_PASS;
    localparam int JOB_LIMIT  = JOB_PASSES * 32 + 64;

    begin_case("oldest column lost, full-window repair, next source back to back", 16'h0201);
    u_egress.expect_range(16'd100, 65, salt);
    for (int s = 101; s <= 163; s++) begin
      send_systematic(16'(s), 16'd100);
    end
    repair = dense_vector(16'd100, 16'd100, 16'd163);
    if (vector_get(repair, 16'd100, 16'd100) == 8'h01) begin
      repair = vector_set(repair, 16'd100, 16'd100, 8'h53);
    end
    send_coded(16'd100, repair);
    repair_end = u_ingress.last_beat_cycle;
    send_systematic(16'd164, 16'd101);
    end_case();
    job_cycles = u_egress.release_cycle(16'd100) - repair_end;
    $display("note: 63-factor repair, last ingress beat to release of source 100: %0d cycles", job_cycles);
    if (u_egress.release_cycle(16'd100) != 0 && job_cycles > JOB_LIMIT) begin
      fail($sformatf("63-factor job took %0d cycles to release, limit %0d", job_cycles, JOB_LIMIT));
    end

    begin_case("mid-window loss while the engine runs a full-window job", 16'h0202);
    erased[0] = 16'd201;
    erased[1] = 16'd230;
    u_egress.expect_range(16'd200, 65, salt);
    send_sources(16'd200, 16'd263, 16'd200, erased, 2);
    repairs[0] = dense_vector(16'd200, 16'd200, 16'd263);
    repairs[1] = dense_vector(16'd200, 16'd230, 16'd263);
    send_coded(16'd200, repairs[0]);
    send_coded(16'd200, repairs[1]);
    send_systematic(16'd264, 16'd201);
    end_case();

    begin_case("losses at 5, 6 and 16 with repairs back to back", 16'h0203);
    erased[0] = 16'd305;
    erased[1] = 16'd306;
    erased[2] = 16'd316;
    u_egress.expect_range(16'd300, 65, salt);
    send_sources(16'd300, 16'd363, 16'd300, erased, 3);
    make_repairs(16'd300, 16'd300, 16'd363, erased, 3, 50, repairs);
    send_coded(16'd300, repairs[0]);
    send_coded(16'd300, repairs[1]);
    send_coded(16'd300, repairs[2]);
    send_systematic(16'd364, 16'd301);
    end_case();

    begin_case("two oldest lost, two full-window repairs, next source back to back", 16'h0204);
    erased[0] = 16'd400;
    erased[1] = 16'd401;
    u_egress.expect_range(16'd400, 65, salt);
    send_sources(16'd402, 16'd463, 16'd400, erased, 0);
    make_repairs(16'd400, 16'd400, 16'd463, erased, 2, 100, repairs);
    send_coded(16'd400, repairs[0]);
    send_coded(16'd400, repairs[1]);
    send_systematic(16'd464, 16'd401);
    end_case();
  endtask

  // ===========================================================================
  // Redundancy rules
  // ===========================================================================

  task automatic test_redundancy();
    localparam int STREAM = 200;
    logic [15:0] erased [8];
    logic [15:0] first;
    logic [15:0] window_start;
    logic [7:0]  factor;
    vector_t     repair;
    int unsigned pairs;
    int unsigned pair_cycles;
    int unsigned latency;
    int unsigned latency_longest;
    bit          after_repair [$];

    // The second repair reduces to a multiple of source 20 through the open row of 10.
    begin_case("repair over a pivoted but unresolved column", 16'h0301);
    erased[0] = 16'd10;
    erased[1] = 16'd20;
    u_egress.expect_range(16'd0, 64, salt);
    send_sources(16'd0, 16'd63, 16'd0, erased, 2);
    factor = random_nonzero();
    repair = '0;
    repair = vector_set(repair, 16'd0, 16'd10, 8'h01);
    repair = vector_set(repair, 16'd0, 16'd20, factor);
    send_coded(16'd0, repair);
    repair = sparse_vector(16'd0, 16'd11, 16'd40, 60);
    repair = vector_set(repair, 16'd0, 16'd10, random_nonzero());
    repair = vector_set(repair, 16'd0, 16'd20, 8'h00);
    send_coded(16'd0, repair);
    end_case();
    check_register(REG_COMMITTED, 32'd64, "COMMITTED");
    check_register(REG_REDUNDANT, 32'd0, "REDUNDANT");

    begin_case("systematic stream with a redundant repair every 16 sources", 16'h0302);
    first = 16'd5000;
    ingress_first.delete();
    ingress_last.delete();
    u_egress.expect_range(first, STREAM, salt);
    for (int i = 0; i < STREAM; i++) begin
      window_start = trailing_window(first, first + 16'(i));
      send_measured(first + 16'(i), window_start);
      after_repair.push_back(i > 0 && (i % 16) == 0);
      if ((i % 16) == 15) begin
        send_coded(window_start, dense_vector(window_start, first + 16'(i - 15), first + 16'(i)));
      end
    end
    end_case();
    pairs           = 0;
    pair_cycles     = 0;
    latency_longest = 0;
    if (u_egress.released.size() == STREAM) begin
      for (int i = 0; i < STREAM; i++) begin
        latency = u_egress.released[i].first_cycle - ingress_last[i];
        if (latency > latency_longest) begin
          latency_longest = latency;
        end
        if (i > 0 && !after_repair[i]) begin
          pairs++;
          pair_cycles += u_egress.released[i].first_cycle - u_egress.released[i - 1].first_cycle;
        end
      end
      $display("note: mean egress interval %0.2f cycles over %0d back-to-back pairs, longest release latency %0d",
               real'(pair_cycles) / real'(pairs), pairs, latency_longest);
      if (real'(pair_cycles) / real'(pairs) > 69.0) begin
        fail($sformatf("mean egress interval %0.2f cycles, limit 69", real'(pair_cycles) / real'(pairs)));
      end
      if (latency_longest > 8) begin
        fail($sformatf("release latency %0d cycles, limit 8", latency_longest));
      end
    end
    check_register(REG_COMMITTED, 32'(STREAM), "COMMITTED");
    check_register(REG_REDUNDANT, 32'(STREAM / 16), "REDUNDANT");
  endtask

  // ===========================================================================
  // Idle limit
  // ===========================================================================

  task automatic test_idle();
    logic [15:0] erased [8];
    logic [15:0] first;
    logic [15:0] jump;
    logic [31:0] epoch;
    logic [31:0] previous_epoch;

    begin_case("idle limit after reset", 16'h0401);
    check_register(REG_IDLE_LIMIT, IDLE_LIMIT_DEFAULT, "IDLE_LIMIT");
    check_register(REG_EPOCH, 32'd0, "EPOCH");

    begin_case("idle flush across sequence jumps", 16'h0402, 32'd1000);
    first = 16'd100;
    u_egress.expect_range(first, 20, salt);
    send_sources(first, first + 16'd19, first, erased, 0);
    end_case();
    wait_cycles(3000);
    read_register(REG_EPOCH, epoch);
    if (epoch == 0) begin
      fail("no idle flush in the first idle gap");
    end

    // 2^15 + 100 ahead of the last source reads as older than it
    jump = first + 16'd19 + 16'd32868;
    u_egress.expect_range(jump, 10, salt);
    send_sources(jump, jump + 16'd9, jump, erased, 0);
    end_case();
    wait_cycles(3000);
    previous_epoch = epoch;
    read_register(REG_EPOCH, epoch);
    if (epoch == previous_epoch) begin
      fail("no idle flush in the second idle gap");
    end

    // 2^16 - 24 ahead is 24 behind
    jump = jump + 16'd9 + 16'd65512;
    u_egress.expect_range(jump, 10, salt);
    send_sources(jump, jump + 16'd9, jump, erased, 0);

    // the same jump without an idle gap is stale
    send_systematic(jump + 16'd9 + 16'd32868, jump + 16'd9 + 16'd32868);
    end_case();
    check_register(REG_STALE, 32'd1, "STALE");
    check_register(REG_RELEASED, 32'd40, "RELEASED");

    begin_case("idle limit of zero disables the flush", 16'h0403);
    u_ring.check_write(REG_IDLE_LIMIT, 32'd0, case_name);
    check_register(REG_IDLE_LIMIT, 32'd0, "IDLE_LIMIT");
    erased[0] = 16'd51;
    u_egress.expect_range(16'd50, 1, salt);
    send_sources(16'd50, 16'd53, 16'd50, erased, 1);
    end_case();
    wait_cycles(4000);
    check_register(REG_EPOCH, 32'd0, "EPOCH");
    check_register(REG_RELEASED, 32'd1, "RELEASED");
  endtask

  // ===========================================================================
  // Window cases
  // ===========================================================================

  task automatic test_window();
    logic [15:0] erased [8];
    vector_t     repair;
    logic [31:0] value;

    // Backpressure only delays, since the idle count stops while egress is held or
    // ingress stalled. Source 165 finds every slot taken, 101's by its unfinished
    // release read, so the ingress stalls until ready returns.
    begin_case("egress held past the idle limit, repair of the missing source", 16'h0501, 32'd2000);
    u_egress.ready_percent = 0;
    erased[0] = 16'd131;
    u_egress.expect_range(16'd101, 65, salt);
    send_sources(16'd101, 16'd164, 16'd101, erased, 1);
    wait_cycles(6000);
    repair = sparse_vector(16'd102, 16'd102, 16'd164, 50);
    repair = vector_set(repair, 16'd102, 16'd131, random_nonzero());
    background_done = 0;
    fork
      begin
        send_coded(16'd102, repair);
        send_systematic(16'd165, 16'd102);
        background_done = 1;
      end
    join_none
    u_ingress.stall_longest = 0;
    u_ingress.stall_resume();
    wait_cycles(6000);
    u_ingress.stall_pause();
    read_register(REG_EPOCH, value);
    check_value("EPOCH with the egress held", int'(value), 0);
    read_register(REG_STATUS, value);
    check_value("STATUS with the ingress stalled", int'(value), 4);
    if (u_ingress.stall_longest < 4000) begin
      fail($sformatf("longest s_axis_tready low stretch %0d cycles, the ingress should stall",
                     u_ingress.stall_longest));
    end
    u_egress.ready_percent = 100;
    wait (background_done);
    end_case(12000);

    // Source 1 is the repair minus source 2, and source 0 is lost at the idle flush.
    begin_case("source 0 missing, repair of sources 1 and 2 ahead of source 2", 16'h0502, 32'd2000);
    u_egress.expect_source(16'd1, salt);
    u_egress.expect_source(16'd2, salt);
    repair = '0;
    repair = vector_set(repair, 16'd0, 16'd1, 8'h01);
    repair = vector_set(repair, 16'd0, 16'd2, 8'h01);
    send_coded(16'd0, repair);
    send_systematic(16'd2, 16'd0);
    end_case(8000);
    read_register(REG_EPOCH, value);
    if (value == 0) begin
      fail("no idle flush after the traffic stopped");
    end

    begin_case("repair 2 x source 0 + source 1 ahead of source 1", 16'h0503);
    u_egress.expect_range(16'd0, 2, salt);
    repair = '0;
    repair = vector_set(repair, 16'd0, 16'd0, 8'h02);
    repair = vector_set(repair, 16'd0, 16'd1, 8'h01);
    send_coded(16'd0, repair);
    send_systematic(16'd1, 16'd0);
    end_case();

    // The truncated packet's slide retires column 10, so the copy falls behind the
    // last release.
    begin_case("copy of a released source after a truncated slide", 16'h0504);
    u_egress.expect_source(16'd10, salt);
    send_systematic(16'd10, 16'd10);
    u_egress.wait_drained(case_name, 1000);
    send_truncated(16'd11, 16'd11, 39);
    send_systematic(16'd10, 16'd10);
    end_case(1000, 1000);
    check_register(REG_STALE, 32'd1, "STALE");
    check_register(REG_DROPPED, 32'd1, "DROPPED");
    check_register(REG_RELEASED, 32'd1, "RELEASED");

    // The newest source of the far packet lies 2^15 + 33 past the last release,
    // which the sink could not order, so the window stays and the packet is stale.
    begin_case("jump past half the sequence space after a release", 16'h0505);
    u_egress.expect_source(16'd100, salt);
    send_systematic(16'd100, 16'd100);
    u_egress.wait_drained(case_name, 1000);
    u_egress.expect_source(16'd109, salt);
    send_truncated(16'd101, 16'd101, 39);
    send_truncated(16'd108, 16'd108, 39);
    send_systematic(16'd32838, 16'd32838);
    send_systematic(16'd109, 16'd109);
    end_case(1000, 1000);
    check_register(REG_STALE, 32'd1, "STALE");
    check_register(REG_RELEASED, 32'd2, "RELEASED");
  endtask

  // ===========================================================================
  // Protocol model cases
  // ===========================================================================

  task automatic test_protocol();
    localparam int TWO_PASS_FACTORS = 2 * rlnc_pkg::ROWS_PER_PASS;
    vector_t     repair;
    logic [15:0] window_start;
    int unsigned ready_cycle;
    int unsigned repair_end;

    // The far packet's newest source lies 2^15 + 31 past the last release, so the window stays at 1001.
    begin_case("jump past half", 16'h0B01);
    u_egress.expect_source(16'd1000, salt);
    send_systematic(16'd1000, 16'd1000);
    send_truncated(16'd1001, 16'd1001, 39);
    send_systematic(16'd1000 + 16'h8000 + 16'd8, 16'd1000 + 16'h8000 - 16'd32);
    end_case(1000, 1000);
    check_register(REG_STALE, 32'd1, "STALE");
    check_register(REG_DROPPED, 32'd1, "DROPPED");
    check_register(REG_RELEASED, 32'd1, "RELEASED");
    check_register(REG_WINDOW, {16'd1001, 16'd1001}, "WINDOW");

    // A window start exactly 2^15 past the last release is not newer than it, so the window stays.
    begin_case("rule 3 half gap", 16'h0B02);
    u_egress.expect_source(16'd2000, salt);
    send_systematic(16'd2000, 16'd2000);
    send_truncated(16'd2001, 16'd2001, 39);
    send_systematic(16'd2000 + 16'h8000, 16'd2000 + 16'h8000);
    end_case(1000, 1000);
    check_register(REG_STALE, 32'd1, "STALE");
    check_register(REG_DROPPED, 32'd1, "DROPPED");
    check_register(REG_RELEASED, 32'd1, "RELEASED");
    check_register(REG_WINDOW, {16'd2001, 16'd2001}, "WINDOW");

    begin_case("slide before commit", 16'h0B03);
    u_egress.expect_range(16'd3000, 2, salt);
    send_systematic(16'd3000, 16'd3000);
    send_systematic(16'd3001, 16'd3001);
    end_case();
    check_register(REG_COMMITTED, 32'd2, "COMMITTED");

    // Every slot is taken, the one of 4000 by its held release read, so 4064 waits for ready.
    begin_case("read then reuse", 16'h0B04);
    u_egress.ready_percent = 0;
    u_egress.expect_range(16'd4000, 65, salt);
    for (int i = 0; i < 64; i++) begin
      send_systematic(16'd4000 + 16'(i), 16'd4000);
    end
    background_done = 0;
    fork
      begin
        send_systematic(16'd4064, 16'd4001);
        background_done = 1;
      end
    join_none
    wait_cycles(200);
    ready_cycle = cycle;
    u_egress.ready_percent = 100;
    wait (background_done);
    end_case();
    if (u_ingress.last_beat_cycle <= ready_cycle) begin
      fail($sformatf("last beat of source 4064 taken in cycle %0d, before ready returned in cycle %0d",
                     u_ingress.last_beat_cycle, ready_cycle));
    end
    check_register(REG_LOST, 32'd0, "LOST");

    // Every slot is taken when 5064 arrives, the one of 5000 by the pass that reads it for 5001.
    begin_case("pass then reuse", 16'h0B05);
    u_egress.expect_range(16'd5000, 65, salt);
    for (int i = 2; i < 64; i++) begin
      send_systematic(16'd5000 + 16'(i), 16'd5000);
    end
    send_systematic(16'd5000, 16'd5000);
    send_coded(16'd5000, dense_vector(16'd5000, 16'd5000, 16'd5001));
    send_systematic(16'd5064, 16'd5001);
    end_case();
    check_register(REG_LOST, 32'd0, "LOST");

    begin_case("sweep in tlast wait", 16'h0B06);
    u_egress.expect_range(16'd6000, 3, salt);
    send_coded(16'd6000, dense_vector(16'd6000, 16'd6000, 16'd6001));
    send_systematic(16'd6001, 16'd6000);
    u_ingress.last_beat_delay = 100;
    send_coded(16'd6000, dense_vector(16'd6000, 16'd6000, 16'd6002));
    u_ingress.last_beat_delay = 0;
    end_case();
    check_register(REG_LOST, 32'd0, "LOST");

    // 7064 stays in the window behind the open columns 7002 to 7063.
    begin_case("retire after late systematic", 16'h0B07);
    u_egress.expect_range(16'd7000, 2, salt);
    send_coded(16'd7000, dense_vector(16'd7000, 16'd7000, 16'd7001));
    send_systematic(16'd7001, 16'd7000);
    send_systematic(16'd7064, 16'd7001);
    end_case();
    check_register(REG_LOST, 32'd0, "LOST");
    check_register(REG_RELEASED, 32'd2, "RELEASED");

    // The first window starts 63 before the stream, and those columns are lost.
    begin_case("released window full", 16'h0B08);
    u_egress.expect_range(16'd8000, 200, salt);
    for (int i = 0; i < 200; i++) begin
      window_start = 16'd8000 + 16'(i) - 16'd63;
      send_systematic(16'd8000 + 16'(i), window_start);
      if ((i % 16) == 15) begin
        send_coded(window_start, dense_vector(window_start, 16'd8000 + 16'(i - 15), 16'd8000 + 16'(i)));
      end
    end
    end_case();
    check_register(REG_COMMITTED, 32'd200, "COMMITTED");
    check_register(REG_REDUNDANT, 32'd12, "REDUNDANT");
    check_register(REG_LOST, 32'd63, "LOST");

    begin_case("pivot during sweep", 16'h0B09);
    u_egress.expect_source(16'd9000, salt);
    repair = vector_set('0, 16'd9000, 16'd9000, random_nonzero());
    repair = vector_set(repair, 16'd9000, 16'd9002, random_nonzero());
    send_coded(16'd9000, repair);
    u_ingress.last_beat_delay = 100;
    send_systematic(16'd9002, 16'd9000);
    u_ingress.last_beat_delay = 0;
    send_systematic(16'd9064, 16'd9001);
    end_case();
    check_register(REG_LOST, 32'd0, "LOST");
    check_register(REG_RELEASED, 32'd1, "RELEASED");

    // The release of 9100 after its pass starts the sweep of 9101 in the tlast wait of 9103.
    begin_case("pivot during sweep, sweep in the tlast wait, then a flush", 16'h0B11);
    u_egress.expect_range(16'd9100, 4, salt);
    repair = vector_set('0, 16'd9100, 16'd9101, random_nonzero());
    repair = vector_set(repair, 16'd9100, 16'd9103, random_nonzero());
    send_coded(16'd9100, repair);
    send_systematic(16'd9102, 16'd9100);
    repair = vector_set('0, 16'd9100, 16'd9100, random_nonzero());
    repair = vector_set(repair, 16'd9100, 16'd9102, random_nonzero());
    send_coded(16'd9100, repair);
    u_ingress.last_beat_delay = 100;
    send_systematic(16'd9103, 16'd9100);
    u_ingress.last_beat_delay = 0;
    ring_flush();
    end_case();
    check_register(REG_LOST, 32'd0, "LOST");
    check_register(REG_EPOCH, 32'd1, "EPOCH");

    // The sweep of 9201 waits behind 9203 and commits in the cycle after it. From
    // the last beat, 9201 then comes out in 66 cycles (commit 3, sweep commit 1,
    // the second sweep 3 later and 9 long, its job 1, the queue and one pass with
    // its write-back 47, the header 2), plus up to 7 for the phase of the pass.
    // The coefficients are fixed, so eight delays of the last beat meet every phase.
    for (int k = 0; k < 8; k++) begin
      int unsigned last_beat;
      int unsigned latency;
      begin_case($sformatf("sweep behind a packet, last beat %0d cycles late", 100 + k), 16'h0B20 + 16'(k));
      u_egress.expect_range(16'd9200, 4, salt);
      repair = vector_set('0, 16'd9200, 16'd9201, 8'h53);
      repair = vector_set(repair, 16'd9200, 16'd9203, 8'h2E);
      send_coded(16'd9200, repair);
      send_systematic(16'd9202, 16'd9200);
      repair = vector_set('0, 16'd9200, 16'd9200, 8'hC4);
      repair = vector_set(repair, 16'd9200, 16'd9202, 8'h17);
      send_coded(16'd9200, repair);
      u_ingress.last_beat_delay = 100 + k;
      send_systematic(16'd9203, 16'd9200);
      u_ingress.last_beat_delay = 0;
      last_beat = u_ingress.last_beat_cycle;
      end_case();
      latency = u_egress.release_cycle(16'd9201) - last_beat;
      if (u_egress.release_cycle(16'd9201) != 0 && latency > 73) begin
        fail($sformatf("source 9201 released %0d cycles after the last beat of 9203, limit 73", latency));
      end
    end

    begin_case("redundant only if resolved", 16'h0B0A);
    u_egress.expect_range(16'd10000, 2, salt);
    send_coded(16'd10000, dense_vector(16'd10000, 16'd10000, 16'd10001));
    send_systematic(16'd10000, 16'd10000);
    end_case();
    check_register(REG_REDUNDANT, 32'd0, "REDUNDANT");
    check_register(REG_COMMITTED, 32'd2, "COMMITTED");

    begin_case("second sweep", 16'h0B0B);
    u_egress.expect_range(16'd11000, 4, salt);
    send_coded(16'd11000, dense_vector(16'd11000, 16'd11000, 16'd11001));
    send_systematic(16'd11001, 16'd11000);
    send_systematic(16'd11002, 16'd11000);
    send_systematic(16'd11003, 16'd11001);
    end_case();
    check_register(REG_RELEASED, 32'd4, "RELEASED");

    // 12000 waits for the repair's pass, 32 cycles at least.
    begin_case("release after pass", 16'h0B0C);
    u_egress.expect_range(16'd12000, 2, salt);
    send_systematic(16'd12001, 16'd12000);
    send_coded(16'd12000, dense_vector(16'd12000, 16'd12000, 16'd12001));
    repair_end = u_ingress.last_beat_cycle;
    end_case();
    if (u_egress.release_cycle(16'd12000) != 0 && u_egress.release_cycle(16'd12000) - repair_end < 32) begin
      fail($sformatf("source 12000 released %0d cycles after the repair, before its pass can end",
                     u_egress.release_cycle(16'd12000) - repair_end));
    end

    // The repair has 2R factors, so its job takes two passes, as the model's two do at R = 1.
    begin_case("release after last write", 16'h0B0D);
    u_egress.expect_range(16'd13000, TWO_PASS_FACTORS + 1, salt);
    for (int k = TWO_PASS_FACTORS; k > 0; k--) begin
      send_systematic(16'd13000 + 16'(k), 16'd13000);
    end
    send_coded(16'd13000, dense_vector(16'd13000, 16'd13000, 16'd13000 + 16'(TWO_PASS_FACTORS)));
    repair_end = u_ingress.last_beat_cycle;
    end_case();
    if (u_egress.release_cycle(16'd13000) != 0 && u_egress.release_cycle(16'd13000) - repair_end < 64) begin
      fail($sformatf("source 13000 released %0d cycles after the repair, before its second pass can end",
                     u_egress.release_cycle(16'd13000) - repair_end));
    end

    // The repair's header comes before the flush, so it is dropped at commit and counts nowhere.
    begin_case("flush in tlast wait", 16'h0B0E);
    u_egress.expect_source(16'd14000, salt);
    u_egress.expect_source(16'd14070, salt);
    send_systematic(16'd14000, 16'd14000);
    u_ingress.last_beat_delay = 1000;
    background_done = 0;
    fork
      begin
        send_coded(16'd14000, dense_vector(16'd14000, 16'd14000, 16'd14001));
        background_done = 1;
      end
    join_none
    wait (u_ingress.packet_beat == 68);
    ring_flush();
    if (background_done) begin
      fail("the flush ended after the last beat of the repair");
    end
    wait (background_done);
    u_ingress.last_beat_delay = 0;
    send_systematic(16'd14070, 16'd14070);
    end_case();
    check_register(REG_COMMITTED, 32'd2, "COMMITTED");
    check_register(REG_REDUNDANT, 32'd0, "REDUNDANT");
    check_register(REG_DROPPED, 32'd0, "DROPPED");
    check_register(REG_EPOCH, 32'd1, "EPOCH");

    // 15100 would take the slot of 15002 if the idle flush freed it before the held read ends.
    begin_case("idle flush during read", 16'h0B0F, 32'd500);
    u_egress.expect_source(16'd15002, salt);
    u_egress.expect_source(16'd15100, salt);
    send_systematic(16'd15002, 16'd15000);
    wait (u_egress.beat_index == 1);
    u_egress.ready_percent = 0;
    background_done = 0;
    fork
      begin
        send_systematic(16'd15100, 16'd15100);
        background_done = 1;
      end
    join_none
    wait_cycles(100);
    u_egress.ready_percent = 100;
    wait (background_done);
    end_case();
    check_register(REG_LOST, 32'd2, "LOST");
    check_register(REG_RELEASED, 32'd2, "RELEASED");

    // The full-window repair sees all 64 columns pivoted, so it is redundant and its payload discarded.
    begin_case("full window at commit", 16'h0B10);
    u_egress.expect_range(16'd16000, 65, salt);
    for (int i = 1; i < 64; i++) begin
      send_systematic(16'd16000 + 16'(i), 16'd16000);
    end
    send_coded(16'd16000, dense_vector(16'd16000, 16'd16000, 16'd16001));
    send_coded(16'd16000, dense_vector(16'd16000, 16'd16000, 16'd16063));
    send_systematic(16'd16064, 16'd16001);
    end_case();
    check_register(REG_REDUNDANT, 32'd1, "REDUNDANT");
    check_register(REG_COMMITTED, 32'd65, "COMMITTED");
  endtask

  // ===========================================================================
  // Random ready and gaps
  // ===========================================================================

  bit ready_shaping = 0;

  task automatic shape_ready();
    int choice;
    while (ready_shaping) begin
      choice = $urandom_range(0, 9);
      u_egress.ready_percent = choice == 0 ? 0 : choice < 4 ? 30 : choice < 7 ? 70 : 100;
      wait_cycles($urandom_range(20, 400));
    end
    u_egress.ready_percent = 100;
  endtask

  task automatic test_ready();
    localparam int BLOCKS = 16;
    logic [15:0] first;
    logic [15:0] next;
    logic [15:0] window_start;
    logic [15:0] erased [8];
    vector_t     repairs [8];
    int          erased_count;
    logic [15:0] candidate;

    begin_case("random ready and gaps, erasures with repairs", 16'h0601);
    u_ingress.gap_percent = 15;
    ready_shaping = 1;
    fork
      shape_ready();
    join_none
    first = 16'd65400;
    next  = first;
    for (int block = 0; block < BLOCKS; block++) begin
      erased_count = $urandom_range(0, 3);
      for (int i = 0; i < erased_count; i++) begin
        do begin
          candidate = next + 16'($urandom_range(0, 14));
        end while (is_erased(candidate, erased, i));
        erased[i] = candidate;
      end
      u_egress.expect_range(next, 16, salt);
      send_trailing(first, next, next + 16'd15, erased, erased_count);
      window_start = trailing_window(first, next + 16'd15);
      if (erased_count > 0) begin
        make_repairs(window_start, next, next + 16'd15, erased, erased_count, 40, repairs);
        for (int r = 0; r < erased_count; r++) begin
          send_coded(window_start, repairs[r]);
        end
      end
      // redundant: a repair over resolved sources and a repeated source
      if ($urandom_range(0, 1) == 1) begin
        send_coded(window_start, sparse_vector(window_start, window_start, next + 16'd15, 30));
        send_systematic(next + 16'd3, window_start);
      end
      next = next + 16'd16;
    end
    ready_shaping = 0;
    end_case(40000);
  endtask

  // ===========================================================================
  // Core resets in mid-traffic
  // ===========================================================================

  // Packets with window_start equal to their source, optional since a reset cuts them
  task automatic stream_cut(input logic [15:0] first, input int count);
    for (int i = 0; i < count; i++) begin
      u_egress.expect_optional(first + 16'(i), salt);
    end
    fork
      begin
        bit complete;
        beat_t beats[$];
        for (int i = 0; i < count; i++) begin
          packet_builder::systematic_beats(first + 16'(i), first + 16'(i), salt, beats);
          u_ingress.send(beats, complete);
          if (!complete) begin
            break;
          end
        end
      end
    join_none
  endtask

  // Releases the core reset and offers a beat in the first cycle after it. The beat
  // must transfer in the third cycle.
  task automatic release_and_send(input beat_t beats[$]);
    int unsigned start;
    bit complete;
    core_reset_release();
    @(negedge core_clk);
    start = cycle;
    @(posedge core_clk);
    u_ingress.send(beats, complete);
    check_value("cycle of the first ingress beat after core reset", int'(u_ingress.first_beat_cycle - start), 3);
  endtask

  task automatic check_egress_held();
    @(negedge core_clk);
    if (!(m_axis_tvalid && !m_axis_tready)) begin
      fail("egress not holding a beat before the reset");
    end
  endtask

  task automatic test_core_reset();
    logic [15:0] erased [8];
    logic [15:0] cut_source;
    beat_t       beats[$];
    beat_t       rest[$];

    // Egress FIFO full with ready low, and a 16-pass job in the engine, when reset hits
    begin_case("core reset with the egress FIFO full and the engine mid-pass", 16'h0701);
    u_egress.ready_percent = 0;
    erased[0] = 16'd601;
    u_egress.expect_source(16'd600, salt);
    send_sources(16'd600, 16'd663, 16'd600, erased, 1);
    send_coded(16'd600, dense_vector(16'd600, 16'd600, 16'd663));
    wait_cycles(150);
    check_egress_held();
    core_reset();
    begin_case("traffic after a reset with the FIFO full", 16'h0702, 0, 0);
    erased[0] = 16'd710;
    u_egress.expect_range(16'd700, 64, salt);
    send_sources(16'd700, 16'd763, 16'd700, erased, 1);
    send_coded(16'd700, dense_vector(16'd700, 16'd700, 16'd763));
    end_case();

    begin_case("core reset at ingress beat 30, source restarts at a frame boundary", 16'h0703);
    stream_cut(16'd800, 12);
    wait (u_ingress.packets_sent == 5 && u_ingress.packet_beat == 31);
    #0.2;
    core_rst_n = 1'b0;
    wait_cycles(6);
    u_egress.clear();
    salt = 16'h0704;
    u_egress.expect_range(16'd900, 10, salt);
    packet_builder::systematic_beats(16'd900, 16'd900, salt, beats);
    release_and_send(beats);
    for (int s = 901; s < 910; s++) begin
      send_systematic(16'(s), 16'd900);
    end
    end_case();

    begin_case("core reset at ingress beat 30, source continues mid-frame", 16'h0705);
    stream_cut(16'd1000, 12);
    wait (u_ingress.packets_sent == 5 && u_ingress.packet_beat == 31);
    #0.2;
    core_rst_n = 1'b0;
    wait_cycles(6);
    u_egress.clear();
    packet_builder::systematic_beats(16'd1005, 16'd1005, salt, beats);
    for (int i = 31; i < PACKET_BEATS; i++) begin
      rest.push_back(beats[i]);
    end
    salt = 16'h0706;
    u_egress.expect_range(16'd1100, 10, salt);
    release_and_send(rest);
    for (int s = 1100; s < 1110; s++) begin
      send_systematic(16'(s), 16'd1100);
    end
    end_case();
    check_register(REG_DROPPED, 32'd1, "DROPPED after the cut frame");
    check_register(REG_COMMITTED, 32'd10, "COMMITTED");

    begin_case("core reset at egress beat 30 with ready high", 16'h0707);
    stream_cut(16'd1200, 12);
    wait (u_egress.released.size() == 3 && u_egress.beat_index == 31);
    @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b0;
    wait_cycles(6);
    u_egress.clear();
    salt = 16'h0708;
    u_egress.expect_range(16'd1300, 10, salt);
    packet_builder::systematic_beats(16'd1300, 16'd1300, salt, beats);
    release_and_send(beats);
    for (int s = 1301; s < 1310; s++) begin
      send_systematic(16'(s), 16'd1300);
    end
    end_case();

    begin_case("core reset at egress beat 30 with ready low, source continues mid-frame", 16'h0709);
    stream_cut(16'd1400, 12);
    wait (u_egress.released.size() == 3 && u_egress.beat_index == 31);
    u_egress.ready_percent = 0;
    wait_cycles(40);
    check_egress_held();
    @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b0;
    wait_cycles(6);
    u_egress.clear();
    u_egress.ready_percent = 100;
    cut_source = 16'd1400 + 16'(u_ingress.packets_sent);
    packet_builder::systematic_beats(cut_source, cut_source, salt, beats);
    rest.delete();
    for (int i = u_ingress.packet_beat; i < PACKET_BEATS; i++) begin
      rest.push_back(beats[i]);
    end
    salt = 16'h070A;
    u_egress.expect_range(16'd1500, 10, salt);
    if (rest.size() > 0) begin
      release_and_send(rest);
    end else begin
      core_reset_release();
    end
    for (int s = 1500; s < 1510; s++) begin
      send_systematic(16'(s), 16'd1500);
    end
    end_case();
  endtask

  // ===========================================================================
  // Resets of one domain alone
  // ===========================================================================

  task automatic test_resets();
    logic [15:0] erased [8];
    beat_t       beats[$];
    logic [31:0] value;
    logic [5:0]  status;
    frame_t      frame;
    bit          found;

    begin_case("core reset alone, ring access during it", 16'h0801);
    u_ring.check_write(REG_SCRATCH, 32'h5A5A_0F0F, case_name);
    stream_cut(16'd2000, 30);
    wait (u_ingress.packets_sent == 10);
    read_register(REG_COMMITTED, value);
    if (value == 0) begin
      fail("COMMITTED reads 0 after 10 packets");
    end
    core_reset_assert();
    @(posedge ring_clk);
    @(posedge ring_clk);
    @(posedge ring_clk);
    u_egress.clear();

    // core registers read zero with status bit 0 while the core is in reset
    for (int a = int'(REG_STATUS); a <= int'(REG_LOST); a++) begin
      u_ring.read(8'(a), value, status);
      if (status != 6'd1 || value != 32'h0) begin
        fail($sformatf("register 0x%02h in core reset reads %h status %0h, expected 0 status 1", a, value, status));
      end
    end
    u_ring.write(REG_IDLE_LIMIT, 32'h0000_1234, status);
    check_value("status of an IDLE_LIMIT write in core reset", int'(status), 1);
    u_ring.check_read(REG_ID, ID_VALUE, "ID in core reset");
    u_ring.check_read(REG_SCRATCH, 32'h5A5A_0F0F, "SCRATCH in core reset");

    salt = 16'h0802;
    u_egress.expect_range(16'd2100, 20, salt);
    packet_builder::systematic_beats(16'd2100, 16'd2100, salt, beats);
    release_and_send(beats);
    for (int s = 2101; s < 2120; s++) begin
      send_systematic(16'(s), 16'd2100);
    end
    end_case();
    check_register(REG_COMMITTED, 32'd20, "COMMITTED after core reset");
    check_register(REG_IDLE_LIMIT, IDLE_LIMIT_DEFAULT, "IDLE_LIMIT written in core reset");

    // Decoding goes on through ring resets, one mid-frame and one mid-access.
    begin_case("ring reset alone in mid-traffic", 16'h0803);
    u_ring.check_write(REG_SCRATCH, 32'h1234_5678, case_name);
    u_ring.check_write(REG_IDLE_LIMIT, 32'h0008_0000, case_name);
    erased[0] = 16'd2210;
    u_egress.expect_range(16'd2200, 64, salt);
    background_done = 0;
    fork
      begin
        send_sources(16'd2200, 16'd2263, 16'd2200, erased, 1);
        send_coded(16'd2200, dense_vector(16'd2200, 16'd2200, 16'd2263));
        background_done = 1;
      end
    join_none
    wait (u_ingress.packets_sent == 20);

    // cut a read frame after its second flit
    u_ring.send_frame({OP_READ, 6'd0, REG_COMMITTED}, 16'h0, 16'h0, 2);
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);

    // no node answers while the ring domain is in reset
    u_ring.send_frame({OP_READ, 6'd0, REG_ID}, 16'h0, 16'h0);
    repeat (3) @(posedge ring_clk);
    ring_reset_release();
    repeat (2) @(posedge ring_clk);
    u_ring.send_frame({OP_READ, 6'd0, REG_SCRATCH}, 16'h0, 16'h0);
    u_ring.wait_frame(400, frame, found);
    if (!found) begin
      fail("no response to a frame in the third ring cycle after ring reset");
    end else if (frame.head != {OP_RESPONSE, 6'd0, REG_SCRATCH} || {frame.high, frame.low} != 32'h0) begin
      fail($sformatf("SCRATCH after ring reset: response %h %h %h, expected c001 0000 0000",
                     frame.head, frame.high, frame.low));
    end
    u_ring.check_read(REG_ID, ID_VALUE, "ID after ring reset");
    check_register(REG_IDLE_LIMIT, 32'h0008_0000, "IDLE_LIMIT kept through ring reset");

    // a write already passed to the core may land or not, but not half
    u_ring.send_frame({OP_WRITE, 6'd0, REG_IDLE_LIMIT}, 16'h0009, 16'h0000);
    @(posedge ring_clk);
    ring_reset_assert();
    repeat (3) @(posedge ring_clk);
    ring_reset_release();
    repeat (3) @(posedge ring_clk);
    read_register(REG_IDLE_LIMIT, value);
    if (value != 32'h0008_0000 && value != 32'h0009_0000) begin
      fail($sformatf("IDLE_LIMIT after a ring reset mid-write reads %h", value));
    end

    // A head flit in the second ring cycle after release still meets the
    // synchronized reset. The node then sees its second flit as a read head
    // and its third as a cut frame, so nothing may answer.
    ring_reset_assert();
    repeat (3) @(posedge ring_clk);
    ring_reset_release();
    u_ring.send_frame({OP_READ, 6'd0, REG_ID}, {OP_READ, 6'd0, REG_SCRATCH}, 16'h0);
    u_ring.wait_frame(40, frame, found);
    if (found) begin
      fail($sformatf("response %h to a frame that started in the second ring cycle after ring reset", frame));
    end
    u_ring.check_read(REG_SCRATCH, 32'h0, "SCRATCH after an early frame");
    wait (background_done);
    end_case();
  endtask

  // ===========================================================================
  // Registers, flush and malformed packets
  // ===========================================================================

  task automatic test_registers();
    logic [15:0] erased [8];
    vector_t     repair;
    logic [31:0] value;
    logic [5:0]  status;
    frame_t      frame;
    bit          found;
    int          missing;

    begin_case("register map after reset", 16'h0901);
    u_ring.check_read(REG_ID, ID_VALUE, "ID");
    u_ring.check_read(REG_SCRATCH, 32'h0, "SCRATCH at reset");
    u_ring.check_write(REG_SCRATCH, 32'hA5A5_5A5A, case_name);
    u_ring.check_read(REG_SCRATCH, 32'hA5A5_5A5A, "SCRATCH");
    u_ring.check_write(REG_SCRATCH, 32'hFFFF_FFFF, case_name);
    u_ring.check_read(REG_SCRATCH, 32'hFFFF_FFFF, "SCRATCH");
    check_register(REG_STATUS, 32'h1, "STATUS");
    check_register(REG_IDLE_LIMIT, IDLE_LIMIT_DEFAULT, "IDLE_LIMIT");
    check_register(REG_EPOCH, 32'h0, "EPOCH");
    check_register(REG_WINDOW, 32'h0, "WINDOW");
    for (int a = int'(REG_COMMITTED); a <= int'(REG_LOST); a++) begin
      check_register(8'(a), 32'h0, "counter");
    end
    u_ring.check_write(REG_IDLE_LIMIT, 32'h0003_0000, case_name);
    check_register(REG_IDLE_LIMIT, 32'h0003_0000, "IDLE_LIMIT");

    // writes to read-only registers have no effect
    u_ring.write(REG_EPOCH, 32'h0000_1234, status);
    u_ring.write(REG_WINDOW, 32'h5678_1234, status);
    u_ring.write(REG_COMMITTED, 32'h0000_0055, status);
    u_ring.write(REG_ID, 32'h0BAD_0BAD, status);
    check_register(REG_EPOCH, 32'h0, "EPOCH after a write");
    check_register(REG_WINDOW, 32'h0, "WINDOW after a write");
    check_register(REG_COMMITTED, 32'h0, "COMMITTED after a write");
    u_ring.check_read(REG_ID, ID_VALUE, "ID after a write");

    // unknown addresses
    for (int k = 0; k < 4; k++) begin
      logic [7:0] address;
      address = k == 0 ? 8'h0D : k == 1 ? 8'h3F : k == 2 ? 8'h80 : 8'hFF;
      u_ring.read(address, value, status);
      if (status != 6'd2 || value != 32'h0) begin
        fail($sformatf("unknown register 0x%02h reads %h status %0h, expected 0 status 2", address, value, status));
      end
    end
    u_ring.write(8'h0D, 32'h1234_5678, status);
    check_value("status of a write to an unknown register", int'(status), 2);

    // frames for other nodes, responses and empty operations pass through
    u_ring.send_frame({OP_READ, 6'd3, REG_COMMITTED}, 16'hCAFE, 16'hF00D);
    u_ring.wait_frame(8, frame, found);
    if (!found || frame != {OP_READ, 6'd2, REG_COMMITTED, 16'hCAFE, 16'hF00D}) begin
      fail($sformatf("forwarded request: found %0d frame %h", found, frame));
    end
    check_value("ring cycles from a sampled head flit to its forwarded copy",
                int'(u_ring.frame_cycle - u_ring.sent_cycle), 1);
    u_ring.send_frame({OP_RESPONSE, 6'd5, 8'h42}, 16'h0123, 16'h4567);
    u_ring.wait_frame(8, frame, found);
    if (!found || frame != {OP_RESPONSE, 6'd5, 8'h42, 16'h0123, 16'h4567}) begin
      fail($sformatf("forwarded response: found %0d frame %h", found, frame));
    end
    u_ring.send_frame({OP_NONE, 6'd0, 8'h07}, 16'h89AB, 16'hCDEF);
    u_ring.wait_frame(8, frame, found);
    if (!found || frame != {OP_NONE, 6'd0, 8'h07, 16'h89AB, 16'hCDEF}) begin
      fail($sformatf("forwarded empty operation: found %0d frame %h", found, frame));
    end
    u_ring.wait_frame(40, frame, found);
    if (found) begin
      fail($sformatf("extra frame %h after forwarding", frame));
    end

    // a frame cut after two flits is discarded
    u_ring.send_frame({OP_WRITE, 6'd0, REG_SCRATCH}, 16'h1111, 16'h1111, 2);
    u_ring.wait_frame(40, frame, found);
    if (found) begin
      fail($sformatf("response %h to a frame cut after two flits", frame));
    end
    u_ring.check_read(REG_SCRATCH, 32'hFFFF_FFFF, "SCRATCH after a cut write");

    // The slide to 27 declares 20 to 26 lost.
    begin_case("counters after known traffic", 16'h0902);
    u_egress.expect_range(16'd0, 20, salt);
    send_sources(16'd0, 16'd19, 16'd0, erased, 0);
    send_systematic(16'd5, 16'd0);
    send_truncated(16'd20, 16'd0, 50);
    send_unterminated(16'd20, 16'd0, 3);
    send_systematic(16'd70, 16'd7);
    send_systematic(16'd6, 16'd5);
    repair = '0;
    repair = vector_set(repair, 16'd7, 16'd21, 8'h01);
    repair = vector_set(repair, 16'd7, 16'd22, 8'h01);
    send_coded(16'd7, repair);
    repair = '0;
    repair = vector_set(repair, 16'd7, 16'd21, 8'h03);
    repair = vector_set(repair, 16'd7, 16'd22, 8'h03);
    send_coded(16'd7, repair);
    send_systematic(16'd90, 16'd27);
    end_case();
    check_register(REG_COMMITTED, 32'd23, "COMMITTED");
    check_register(REG_DROPPED, 32'd2, "DROPPED");
    check_register(REG_STALE, 32'd1, "STALE");
    check_register(REG_REDUNDANT, 32'd2, "REDUNDANT");
    check_register(REG_RELEASED, 32'd20, "RELEASED");
    check_register(REG_LOST, 32'd7, "LOST");
    check_register(REG_WINDOW, {16'd27, 16'd27}, "WINDOW");
    check_register(REG_EPOCH, 32'd0, "EPOCH");
    read_register(REG_STATUS, value);
    check_value("STATUS window empty", int'(value[0]), 0);

    // the flush releases 70 and 90 and declares the rest of the window lost
    u_egress.expect_source(16'd70, salt);
    u_egress.expect_source(16'd90, salt);
    ring_flush();
    end_case();
    check_register(REG_EPOCH, 32'd1, "EPOCH after flush");
    check_register(REG_RELEASED, 32'd22, "RELEASED after flush");
    check_register(REG_LOST, 32'd69, "LOST after flush");
    check_register(REG_WINDOW, {16'd91, 16'd91}, "WINDOW after flush");
    read_register(REG_STATUS, value);
    check_value("STATUS window empty after flush", int'(value[0]), 1);

    // A flush drops at most the one packet whose header came before it.
    begin_case("ring flush in mid-traffic", 16'h0903);
    for (int i = 0; i < 40; i++) begin
      if (i >= 14 && i <= 24) begin
        u_egress.expect_optional(16'd3000 + 16'(i), salt);
      end else begin
        u_egress.expect_source(16'd3000 + 16'(i), salt);
      end
    end
    background_done = 0;
    fork
      begin
        for (int i = 0; i < 40; i++) begin
          send_systematic(16'd3000 + 16'(i), 16'd3000 + 16'(i));
        end
        background_done = 1;
      end
    join_none
    wait (u_ingress.packets_sent == 15);
    ring_flush();
    wait (background_done);
    end_case();
    missing = 40 - u_egress.released.size();
    if (missing > 1) begin
      fail($sformatf("%0d packets lost around a ring flush, at most 1 expected", missing));
    end
    check_register(REG_EPOCH, 32'd1, "EPOCH");

    // A missing tlast swallows the next packet up to its tlast.
    begin_case("malformed packets", 16'h0904);
    u_egress.expect_range(16'd4000, 10, salt);
    send_systematic(16'd4000, 16'd4000);
    send_truncated(16'd4001, 16'd4000, 2);
    send_systematic(16'd4001, 16'd4000);
    send_truncated(16'd4002, 16'd4000, 20);
    send_systematic(16'd4002, 16'd4000);
    send_unterminated(16'd4003, 16'd4000, 0);
    send_systematic(16'd4003, 16'd4000);
    send_systematic(16'd4003, 16'd4000);
    send_unterminated(16'd4004, 16'd4000, 5);
    send_truncated(16'd4004, 16'd4000, 67);
    for (int s = 4004; s < 4010; s++) begin
      send_systematic(16'(s), 16'd4000);
    end
    end_case();

    // 2000 is 1500 ahead and slides the window past every column.
    begin_case("far-ahead slide and stale packets", 16'h0905);
    erased[0] = 16'd505;
    u_egress.expect_range(16'd500, 5, salt);
    u_egress.expect_range(16'd506, 15, salt);
    u_egress.expect_range(16'd2000, 3, salt);
    send_sources(16'd500, 16'd520, 16'd500, erased, 1);
    send_systematic(16'd2000, 16'd2000);
    send_systematic(16'd2000 + 16'd32773, 16'd2000 + 16'd32773);
    send_systematic(16'd1990, 16'd1990);
    send_systematic(16'd2002, 16'd1990);
    send_systematic(16'd2001, 16'd2001);
    end_case();
    check_register(REG_STALE, 32'd2, "STALE");
    check_register(REG_RELEASED, 32'd23, "RELEASED");
  endtask

  // ===========================================================================
  // Model vectors
  // ===========================================================================

  localparam int REPLAY_DEPTH = 32768;

  logic [131:0] replay_in  [REPLAY_DEPTH];
  logic [131:0] replay_out [REPLAY_DEPTH];

  task automatic replay_file(input string name);
    string in_path;
    string out_path;
    int    handle;
    int    in_count;
    int    out_count;
    beat_t beats[$];
    bit    complete;

    in_path  = {"tests/cases/", name, ".in.hex"};
    out_path = {"tests/cases/", name, ".out.hex"};
    begin_case({"model vectors ", name}, 16'h0A00);
    foreach (replay_in[i]) begin
      replay_in[i]  = '0;
      replay_out[i] = '0;
    end
    handle = $fopen(in_path, "r");
    if (handle == 0) begin
      fail({"cannot open ", in_path});
      return;
    end
    $fclose(handle);
    handle = $fopen(out_path, "r");
    if (handle == 0) begin
      fail({"cannot open ", out_path});
      return;
    end
    $fclose(handle);
    $readmemh(in_path, replay_in);
    $readmemh(out_path, replay_out);
    in_count  = int'(replay_in[0]);
    out_count = int'(replay_out[0]);
    if (in_count <= 0 || in_count >= REPLAY_DEPTH || out_count < 0 || out_count >= REPLAY_DEPTH) begin
      fail($sformatf("beat counts %0d and %0d of %s do not fit %0d entries", in_count, out_count, name, REPLAY_DEPTH));
      return;
    end
    $display("note: %s: %0d ingress beats, %0d egress beats", name, in_count, out_count);

    u_egress.replay_mode = 1;
    for (int i = 1; i <= out_count; i++) begin
      u_egress.replay_beats.push_back(replay_out[i][128:0]);
    end
    u_egress.ready_percent = 75;
    u_ingress.gap_percent  = 10;
    for (int i = 1; i <= in_count; i++) begin
      beats.push_back(replay_in[i][128:0]);
    end
    u_ingress.send(beats, complete);
    if (!complete) begin
      fail("ingress stream cut");
    end
    u_egress.wait_drained(case_name, 40000);
    wait_cycles(2000);
    u_egress.replay_mode = 0;
  endtask

  task automatic test_replay();
    replay_file("random_mix");
    replay_file("zero_rich");
    replay_file("review_pairs");
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  string test_name;
  int    seed;
  int    watchdog_cycles;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    u_egress.verbose  = $test$plusargs("verbose");
    u_ingress.verbose = $test$plusargs("verbose");

    // about three times the longest run
    watchdog_cycles = (test_name == "replay" || test_name == "protocol") ? 180000 : 110000;
    fork
      begin
        // verilator lint_off ZERODLY
        #(core_period_ns * real'(watchdog_cycles));
        // verilator lint_on ZERODLY
        $display("BENCH FAIL: watchdog after %0d core cycles in case %s", watchdog_cycles, case_name);
        $finish;
      end
    join_none

    $display("test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, core_period_ns);
    #(RING_PERIOD_NS * 4.5);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    case (test_name)
      "workload":    test_workload();
      "recovery":    test_recovery();
      "redundancy":  test_redundancy();
      "idle":        test_idle();
      "window":      test_window();
      "protocol":    test_protocol();
      "ready":       test_ready();
      "core_reset":  test_core_reset();
      "resets":      test_resets();
      "registers":   test_registers();
      "replay":      test_replay();
      default:       fail({"unknown test ", test_name});
    endcase

    errors += u_egress.errors + u_ring.errors;
    if (u_egress.expected.size() != 0 && errors == 0) begin
      fail("expected sources left at the end");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
