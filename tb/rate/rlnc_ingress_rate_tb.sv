// ============================================================================
// rlnc_ingress_rate_tb.sv  Systematic stream rate with a moving window start
// ============================================================================

module rlnc_ingress_rate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rlnc_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  localparam real CORE_PERIOD_NS = 0.9;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS  = 3.217;
  localparam real DRIVE_DELAY_NS = 0.1;

  // Packets sent before the measurement starts, so that a few sources are out
  localparam int  WARM_PACKETS   = 4;
  localparam int  PERIOD         = PACKET_BEATS;
  localparam int  LATENCY_LIMIT  = 8;

  logic        core_clk   = 1'b0;
  logic        ring_clk   = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  int unsigned cycle      = 0;

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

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
  // Design and egress scoreboard
  // ---------------------------------------------------------------------------

  logic [127:0] s_axis_tdata  = '0;
  logic         source_valid  = 1'b0;
  logic         s_axis_tvalid;
  logic         s_axis_tlast  = 1'b0;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready;
  logic [15:0]  ring_out_data;
  logic         ring_out_valid;
  logic [15:0]  scan_out;

  assign s_axis_tvalid = source_valid && core_rst_n;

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
    .ring_in_data   (16'h0000),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // m_axis_tready stays high at the scoreboard's default of 100 percent.
  rlnc_tb_egress u_egress (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cycle         (cycle),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  int unsigned errors      = 0;
  string       stream_name = "start";
  string       failed[$];

  function automatic void fail(input string message);
    errors++;
    if (errors <= 60) begin
      $display("BENCH FAIL: %s, cycle %0d: %s", stream_name, cycle, message);
    end
  endfunction

  function automatic string padded(input string text, input int width);
    string result;
    result = text;
    while (result.len() < width) begin
      result = {result, " "};
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Ingress source
  // ---------------------------------------------------------------------------

  // A whole stream is queued before its first beat, so s_axis_tvalid stays high
  // from the first header to the last tlast. Beats are sampled at the falling
  // edge and advance just after the rising edge.
  beat_t stream_beats[$];
  bit    taken = 0;

  always @(posedge core_clk) begin
    #(DRIVE_DELAY_NS);
    if (taken) begin
      void'(stream_beats.pop_front());
      taken = 0;
    end
    if (stream_beats.size() != 0) begin
      source_valid = 1'b1;
      s_axis_tdata = stream_beats[0][127:0];
      s_axis_tlast = stream_beats[0][128];
    end else begin
      source_valid = 1'b0;
      s_axis_tdata = '0;
      s_axis_tlast = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Ingress monitor
  // ---------------------------------------------------------------------------

  int unsigned header_cycle[$];
  int unsigned last_cycle[$];
  int unsigned packet_stalls[];
  int unsigned beat_in_packet = 0;
  int unsigned warm_stalls    = 0;
  int unsigned stalls         = 0;

  // A stall while a header waits is the waiting packet's.
  always @(negedge core_clk) begin
    int packet;
    if (s_axis_tvalid) begin
      packet = (beat_in_packet == 0) ? header_cycle.size() : header_cycle.size() - 1;
      if (s_axis_tready) begin
        taken = 1;
        if (beat_in_packet == 0) begin
          header_cycle.push_back(cycle);
        end
        if (beat_in_packet == PACKET_BEATS - 1) begin
          last_cycle.push_back(cycle);
        end
        beat_in_packet = (beat_in_packet == PACKET_BEATS - 1) ? 0 : beat_in_packet + 1;
      end else begin
        if (packet < packet_stalls.size()) begin
          packet_stalls[packet]++;
        end
        if (header_cycle.size() > WARM_PACKETS) begin
          stalls++;
        end else begin
          warm_stalls++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Streams
  // ---------------------------------------------------------------------------

  typedef enum {
    OWN_SOURCE,
    BLOCKS,
    AHEAD_JUMPS,
    SLIDING
  } stream_kind_t;

  // Window start of packet j, counted from the first source. Blocks and jumps
  // take k as their size, and a sliding start keeps k columns behind.
  function automatic int window_offset(input stream_kind_t kind, input int k, input int j);
    int offset;
    case (kind)
      OWN_SOURCE:  offset = j;
      BLOCKS:      offset = k * (j / k);
      AHEAD_JUMPS: offset = k * (j / k) - (WINDOW - k);
      default:     offset = j - k;
    endcase
    return (offset < 0) ? 0 : offset;
  endfunction

  task automatic core_reset();
    @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b0;
    repeat (16) @(posedge core_clk);
    u_egress.clear();
    @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
  endtask

  logic [15:0] salt = 16'h5200;

  task automatic run_stream(input string name, input stream_kind_t kind, input int k, input int packets,
                            input logic [15:0] first);
    beat_t       beats[$];
    logic [15:0] source;
    int          offset;
    int          worst_period;
    int          egress_worst;
    int          latency_worst;
    int          stalled_packets;
    int          worst_stall;
    real         period;
    real         egress_period;
    int          late_packets;
    int          gap;
    int unsigned start_errors;

    stream_name  = name;
    start_errors = errors + u_egress.errors;
    salt++;
    core_reset();

    header_cycle.delete();
    last_cycle.delete();
    packet_stalls  = new[packets];
    beat_in_packet = 0;
    warm_stalls    = 0;
    stalls         = 0;

    // whole stream queued in one time step
    u_egress.expect_range(first, packets, salt);
    for (int j = 0; j < packets; j++) begin
      source = first + 16'(j);
      offset = window_offset(kind, k, j);
      if (j - offset > WINDOW - 1) begin
        fail($sformatf("packet %0d: window start %0d behind its source", j, j - offset));
      end
      packet_builder::systematic_beats(source, first + 16'(offset), salt, beats);
      foreach (beats[i]) begin
        stream_beats.push_back(beats[i]);
      end
    end

    wait (stream_beats.size() == 0);
    u_egress.wait_drained(name, PERIOD * packets + 4000);
    repeat (100) @(posedge core_clk);

    // ingress, from the header after the warm-up packets
    worst_period    = 0;
    late_packets    = 0;
    stalled_packets = 0;
    worst_stall     = 0;
    period          = 0.0;
    if (header_cycle.size() != packets) begin
      fail($sformatf("%0d headers transferred, %0d sent", header_cycle.size(), packets));
    end else begin
      for (int j = WARM_PACKETS + 1; j < packets; j++) begin
        gap = header_cycle[j] - header_cycle[j - 1];
        if (gap > worst_period) begin
          worst_period = gap;
        end
        if (gap != PERIOD) begin
          late_packets++;
          if (late_packets <= 3) begin
            fail($sformatf("packet %0d (source %0d, window start %0d) follows its predecessor after %0d cycles",
                           j, first + 16'(j), first + 16'(window_offset(kind, k, j)), gap));
          end
        end
        if (packet_stalls[j] != 0) begin
          stalled_packets++;
        end
        if (packet_stalls[j] > worst_stall) begin
          worst_stall = packet_stalls[j];
        end
      end
      period = real'(header_cycle[packets - 1] - header_cycle[WARM_PACKETS]) / real'(packets - 1 - WARM_PACKETS);
    end
    if (late_packets > 3) begin
      fail($sformatf("%0d packets in all follow their predecessor after more than %0d cycles", late_packets, PERIOD));
    end
    if (stalls != 0) begin
      fail($sformatf("%0d cycles of s_axis_tready low in steady state", stalls));
    end

    // egress, source by source over the same packets
    egress_worst  = 0;
    egress_period = 0.0;
    latency_worst = 0;
    if (u_egress.released.size() != packets) begin
      fail($sformatf("%0d sources released, %0d sent", u_egress.released.size(), packets));
    end else begin
      for (int j = WARM_PACKETS + 1; j < packets; j++) begin
        gap = u_egress.released[j].first_cycle - u_egress.released[j - 1].first_cycle;
        if (gap > egress_worst) begin
          egress_worst = gap;
        end
        if (j < last_cycle.size() && u_egress.released[j].first_cycle - last_cycle[j] > latency_worst) begin
          latency_worst = u_egress.released[j].first_cycle - last_cycle[j];
        end
      end
      egress_period = real'(u_egress.released[packets - 1].first_cycle - u_egress.released[WARM_PACKETS].first_cycle)
                      / real'(packets - 1 - WARM_PACKETS);
      if (egress_worst > PERIOD) begin
        fail($sformatf("egress packets up to %0d cycles apart", egress_worst));
      end
      if (latency_worst > LATENCY_LIMIT) begin
        fail($sformatf("first egress beat up to %0d cycles after the last ingress beat", latency_worst));
      end
    end

    $write("stream %s packets %4d  cycles a packet %6.2f (worst %3d)  ", padded(name, 38), packets, period,
           worst_period);
    $display("stall cycles %5d in %3d packets (worst %3d, warm-up %0d)  egress %6.2f (worst %3d, latency %0d)",
             stalls, stalled_packets, worst_stall, warm_stalls, egress_period, egress_worst, latency_worst);
    if (errors + u_egress.errors != start_errors) begin
      failed.push_back(name);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    fork
      begin
        #(CORE_PERIOD_NS * 400000.0);
        $display("BENCH FAIL: watchdog in stream %s", stream_name);
        $error("watchdog");
        $finish;
      end
    join_none

    #(RING_PERIOD_NS * 3.5);
    ring_rst_n = 1'b1;

    run_stream("a   W at its own source", OWN_SOURCE, 0, 100, 16'd1000);
    run_stream("a   W at its own source, across 2^16", OWN_SOURCE, 0, 100, 16'd65500);
    run_stream("b   blocks of 2, W at block start", BLOCKS, 2, 100, 16'd2000);
    run_stream("b   blocks of 8, W at block start", BLOCKS, 8, 100, 16'd3000);
    run_stream("b   blocks of 32, W at block start", BLOCKS, 32, 132, 16'd4000);
    run_stream("b   blocks of 64, W at block start", BLOCKS, 64, 200, 16'd5000);
    run_stream("c   source 48 ahead, W jumps 16", AHEAD_JUMPS, 16, 160, 16'd6000);
    run_stream("c   source 16 ahead, W jumps 48", AHEAD_JUMPS, 48, 200, 16'd7000);

    // From column 62, each jump of W retires a range that wraps past column 63
    // and ends high, at column 58, 56 or 54.
    run_stream("c   source 2 ahead, W jumps 62, wraps", AHEAD_JUMPS, 62, 200, 16'd12862);

    run_stream("d   W 1 behind, one column a packet", SLIDING, 1, 100, 16'd8000);
    run_stream("d   W 2 behind, one column a packet", SLIDING, 2, 100, 16'd9000);
    run_stream("d   W 17 behind, one column a packet", SLIDING, 17, 100, 16'd10000);
    run_stream("d   W 63 behind, one column a packet", SLIDING, 63, 140, 16'd11000);

    errors += u_egress.errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      foreach (failed[i]) begin
        $display("failed stream %s", failed[i]);
      end
      $display("BENCH FAIL: %0d errors", errors);
      $error("%0d of the streams failed", failed.size());
    end
    $finish;
  end

endmodule
