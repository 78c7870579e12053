// ============================================================================
// rlnc_register_reset_tb.sv  Core reset pulses across ring register writes
// ============================================================================

module rlnc_register_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rlnc_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  localparam real CORE_PERIOD_NS = 0.9;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS  = 3.217;

  // Pulse edges sit 50 ps off the 100 ps grid of the frame edge, so a reset
  // edge never shares a time step with a clock edge of the bench.
  localparam int OFFSET_FIRST_PS = -119950;
  localparam int OFFSET_STEP_PS  = 100;
  localparam int OFFSET_LATE_PS  = 12000;
  localparam int WIDTHS_PS[11]   = '{300, 600, 900, 1400, 2000, 4500, 8000, 12000, 15000, 25000, 40000};

  localparam int WRITE_DELAY_CYCLES   = 14;
  localparam int RECOVERY_RING_CYCLES = 12;
  localparam int READ_TRIES           = 8;

  localparam logic [31:0] IDLE_LIMIT_WRITTEN = 32'h0000_1234;

  int unsigned phase_step = 0;

  logic core_clk   = 1'b0;
  logic ring_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #(RING_PHASE_NS);
    forever begin
      #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
    end
  end

  // ---------------------------------------------------------------------------
  // Design and ring master
  // ---------------------------------------------------------------------------

  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         s_axis_tready;
  logic [15:0]  ring_in_data;
  logic         ring_in_valid;
  logic [15:0]  ring_out_data;
  logic         ring_out_valid;
  logic [15:0]  scan_out;

  rlnc_decoder dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .s_axis_tdata   (128'h0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tlast   (1'b0),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (1'b1),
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

  rlnc_tb_ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  // ---------------------------------------------------------------------------
  // Frame and access monitors
  // ---------------------------------------------------------------------------

  realtime last_flit_time = 0.0;
  realtime answer_times[$];
  int      in_flits       = 0;
  int      out_flits      = 0;

  always @(posedge ring_clk) begin
    if (ring_in_valid) begin
      in_flits++;
      if (in_flits == 3) begin
        last_flit_time = $realtime;
        in_flits       = 0;
      end
    end else begin
      in_flits = 0;
    end
  end

  // The head flit leaves at the rising edge before the falling one that sees it.
  always @(negedge ring_clk) begin
    if (ring_out_valid) begin
      if (out_flits == 0) begin
        answer_times.push_back($realtime - RING_PERIOD_NS / 2.0);
      end
      out_flits = (out_flits + 1) % 3;
    end else begin
      out_flits = 0;
    end
  end

  // Writes of the register under test that land in the core registers, from
  // the access pulse of the register crossing. They only sort out whether the
  // reset came after the write had landed.
  logic [7:0] watched_address = 8'h00;
  realtime    write_times[$];

  always @(posedge core_clk) begin
    if (dut.u_core_regs.access && dut.u_core_regs.access_write && !dut.u_core_regs.reset &&
        dut.u_core_regs.access_address == watched_address) begin
      write_times.push_back($realtime);
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  int unsigned errors     = 0;
  int unsigned mismatches = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("BENCH FAIL: %s", message);
    end
  endfunction

  function automatic string register_name(input logic [7:0] address);
    return (address == REG_IDLE_LIMIT) ? "IDLE_LIMIT" : "CONTROL   ";
  endfunction

  function automatic string signed_ns(input real value);
    return (value < 0.0) ? $sformatf("-%0.2f", -value) : $sformatf("+%0.2f", value);
  endfunction

  // Reset value, or the value that the write leaves
  function automatic logic [31:0] readback_value(input logic [7:0] address, input bit written);
    if (address == REG_IDLE_LIMIT) begin
      return written ? IDLE_LIMIT_WRITTEN : IDLE_LIMIT_DEFAULT;
    end
    return written ? 32'd1 : 32'd0;
  endfunction

  function automatic logic [7:0] readback_address(input logic [7:0] address);
    return (address == REG_IDLE_LIMIT) ? REG_IDLE_LIMIT : REG_EPOCH;
  endfunction

  // ---------------------------------------------------------------------------
  // Steps
  // ---------------------------------------------------------------------------

  task automatic long_reset();
    @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b0;
    repeat (20) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);
  endtask

  // Status bit 0 may stay set for a few ring cycles after reset, so a read
  // that meets it is repeated.
  task automatic read_clean(input logic [7:0] address, output logic [31:0] value, output logic [5:0] status);
    bit answered;
    for (int i = 0; i < READ_TRIES; i++) begin
      u_ring.access(OP_READ, address, 32'h0, value, status, answered);
      if (!answered) begin
        status = 6'h3F;
        return;
      end
      if (status == 6'd0) begin
        return;
      end
      repeat (4) @(posedge ring_clk);
    end
  endtask

  // One write of the register with a core reset pulse of width_ps starting
  // offset_ps after the edge that samples the frame's last flit. A width of 0
  // gives no pulse.
  task automatic trial(input logic [7:0] address, input int width_ps, input int offset_ps,
                       output logic [5:0] status, output bit answered, output logic [31:0] value,
                       output bit expect_written, output realtime pulse_start, output realtime frame_edge,
                       output realtime first_write, output realtime answer_time);
    logic [31:0] data;
    logic [31:0] echo;
    logic [5:0]  read_status;

    long_reset();
    read_clean(readback_address(address), value, read_status);
    if (read_status != 6'd0 || value != readback_value(address, 0)) begin
      fail($sformatf("%s before a trial: register 0x%02h reads %h status %0h after a long core reset",
                     register_name(address), readback_address(address), value, read_status));
    end

    data            = (address == REG_IDLE_LIMIT) ? IDLE_LIMIT_WRITTEN : 32'd1;
    watched_address = address;
    write_times.delete();
    answer_times.delete();
    pulse_start     = 0.0;

    // A ring period is 0.1 ns longer than 11 core periods, so the number of
    // ring cycles waited here moves the core clock against the frame in 0.1 ns
    // steps from trial to trial. The write is sent WRITE_DELAY_CYCLES later, so
    // that a pulse can start before it. The master drives its head flit 1 ns
    // after the next rising edge, so the last flit is sampled four edges on.
    repeat (phase_step % 9) @(posedge ring_clk);
    phase_step++;
    @(posedge ring_clk);
    frame_edge = $realtime + real'(WRITE_DELAY_CYCLES + 4) * RING_PERIOD_NS;
    fork
      begin
        if (width_ps > 0) begin
          #(frame_edge + real'(offset_ps) / 1000.0 - $realtime);
          core_rst_n  = 1'b0;
          pulse_start = $realtime;
          #(real'(width_ps) / 1000.0);
          core_rst_n  = 1'b1;
        end
      end
      begin
        repeat (WRITE_DELAY_CYCLES) @(posedge ring_clk);
        #0.5;
        u_ring.access(OP_WRITE, address, data, echo, status, answered);
      end
    join
    answer_time = (answered && answer_times.size() != 0) ? answer_times[0] : 0.0;
    if (last_flit_time < frame_edge - 0.001 || last_flit_time > frame_edge + 0.001) begin
      fail($sformatf("%s: last flit sampled at %0.3f ns, expected %0.3f ns", register_name(address), last_flit_time,
                     frame_edge));
    end

    repeat (RECOVERY_RING_CYCLES) @(posedge ring_clk);
    read_clean(readback_address(address), value, read_status);
    if (read_status != 6'd0) begin
      value = 32'hXXXX_XXXX;
    end

    first_write = (write_times.size() != 0) ? write_times[0] : 0.0;

    // A write answered with status 0 lands exactly once, so it shows unless a
    // reset came after it had landed. Status bit 0 promises no effect.
    expect_written = answered && status == 6'd0 &&
                     !(width_ps > 0 && write_times.size() != 0 && write_times[0] < pulse_start);
  endtask

  // ---------------------------------------------------------------------------
  // Calibration and sweep
  // ---------------------------------------------------------------------------

  int unsigned trials              = 0;
  int unsigned answered_00         = 0;
  int unsigned answered_00_cleared = 0;
  int unsigned answered_01         = 0;
  int unsigned answered_else       = 0;
  int unsigned unanswered          = 0;
  int          answer_late_ps      = 0;

  // One trial without a pulse at each of the nine phases of the core clock
  task automatic calibrate(input logic [7:0] address);
    logic [5:0]  status;
    bit          answered;
    logic [31:0] value;
    bit          expect_written;
    realtime     pulse_start;
    realtime     frame_edge;
    realtime     first_write;
    realtime     answer_time;
    real         write_first;
    real         write_last;
    real         answer_first;
    real         answer_last;
    write_first  = 1.0e9;
    write_last   = -1.0e9;
    answer_first = 1.0e9;
    answer_last  = -1.0e9;
    for (int i = 0; i < 9; i++) begin
      trial(address, 0, 0, status, answered, value, expect_written, pulse_start, frame_edge, first_write, answer_time);
      if (!answered || status != 6'd0 || value != readback_value(address, 1) || write_times.size() != 1) begin
        fail($sformatf("%s without reset: answered %0d status %0h, reads %h, %0d core-side writes",
                       register_name(address), answered, status, value, write_times.size()));
      end else begin
        write_first  = (first_write - frame_edge < write_first) ? first_write - frame_edge : write_first;
        write_last   = (first_write - frame_edge > write_last) ? first_write - frame_edge : write_last;
        answer_first = (answer_time - frame_edge < answer_first) ? answer_time - frame_edge : answer_first;
        answer_last  = (answer_time - frame_edge > answer_last) ? answer_time - frame_edge : answer_last;
      end
    end
    if (int'(answer_last * 1000.0) > answer_late_ps) begin
      answer_late_ps = int'(answer_last * 1000.0);
    end
    $write("calibration %s without reset: core-side write %0.2f to %0.2f ns, ", register_name(address), write_first,
           write_last);
    $display("answer %0.2f to %0.2f ns after the last flit", answer_first, answer_last);
  endtask

  task automatic sweep(input logic [7:0] address);
    logic [5:0]  status;
    bit          answered;
    logic [31:0] value;
    bit          expect_written;
    realtime     pulse_start;
    realtime     frame_edge;
    realtime     first_write;
    realtime     answer_time;
    logic [31:0] expected;
    string       after_write;
    int unsigned register_mismatches;
    int unsigned width_trials;
    int unsigned width_01;
    int unsigned width_mismatches;

    register_mismatches = 0;
    foreach (WIDTHS_PS[w]) begin
      width_trials     = 0;
      width_01         = 0;
      width_mismatches = 0;
      for (int offset_ps = OFFSET_FIRST_PS; offset_ps <= answer_late_ps + OFFSET_LATE_PS;
           offset_ps += OFFSET_STEP_PS) begin
        trial(address, WIDTHS_PS[w], offset_ps, status, answered, value, expect_written, pulse_start, frame_edge,
              first_write, answer_time);
        trials++;
        width_trials++;
        if (answered && status == 6'd1) begin
          width_01++;
        end
        if (!answered) begin
          unanswered++;
        end else if (status == 6'd0) begin
          answered_00++;
          if (!expect_written) begin
            answered_00_cleared++;
          end
        end else if (status == 6'd1) begin
          answered_01++;
        end else begin
          answered_else++;
        end

        expected = readback_value(address, expect_written);
        if (!answered || (status != 6'd0 && status != 6'd1) || value !== expected) begin
          mismatches++;
          register_mismatches++;
          width_mismatches++;
          after_write = (first_write != 0.0) ? $sformatf("%s ns from the first of %0d core-side writes",
                                                         signed_ns(pulse_start - first_write), write_times.size())
                                             : "no core-side write";
          $display("mismatch %s width %4.1f ns  offset %s ns (%s)  answer %s  reads %h, expected %h",
                   register_name(address), real'(WIDTHS_PS[w]) / 1000.0, signed_ns(real'(offset_ps) / 1000.0),
                   after_write, answered ? $sformatf("%02b", status[1:0]) : "none", value, expected);
        end
      end
      $display("sweep %s width %4.1f ns  trials %0d  answered 01 %0d  mismatches %0d", register_name(address),
               real'(WIDTHS_PS[w]) / 1000.0, width_trials, width_01, width_mismatches);
    end
    $display("sweep %s %0d mismatches", register_name(address), register_mismatches);
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    fork
      begin
        #(1.0e8);
        $display("BENCH FAIL: watchdog after %0d trials", trials);
        $error("watchdog");
        $finish;
      end
    join_none

    #(RING_PERIOD_NS * 3.5);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    calibrate(REG_IDLE_LIMIT);
    calibrate(REG_CONTROL);
    $display("calibration: pulses start from %0.2f ns to %0.2f ns after the last flit, in %0.2f ns steps",
             real'(OFFSET_FIRST_PS) / 1000.0, real'(answer_late_ps + OFFSET_LATE_PS) / 1000.0,
             real'(OFFSET_STEP_PS) / 1000.0);

    sweep(REG_IDLE_LIMIT);
    sweep(REG_CONTROL);

    $write("trials %0d: answered 00 %0d (write landed %0d before the reset, %0d after it), answered 01 %0d, ", trials,
           answered_00, answered_00_cleared, answered_00 - answered_00_cleared, answered_01);
    $display("other status %0d, unanswered %0d, mismatches %0d", answered_else, unanswered, mismatches);

    errors += u_ring.errors;
    if (mismatches != 0) begin
      fail($sformatf("%0d of %0d trials disagree with their answer", mismatches, trials));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
