diff -ruN a/tb/rlnc_tb_pkg.sv b/tb/rlnc_tb_pkg.sv
--- a/tb/rlnc_tb_pkg.sv
+++ b/tb/rlnc_tb_pkg.sv
@@ -46,6 +46,7 @@
   localparam logic [7:0] REG_REDUNDANT  = 8'h0A;
   localparam logic [7:0] REG_RELEASED   = 8'h0B;
   localparam logic [7:0] REG_LOST       = 8'h0C;
+  localparam logic [7:0] REG_DEPENDENT  = 8'h0D;
 
   localparam logic [31:0] ID_VALUE           = 32'h524C_4E43;
   localparam logic [31:0] IDLE_LIMIT_DEFAULT = 32'h0010_0000;
diff -ruN a/tb/tb_rlnc_decoder.sv b/tb/tb_rlnc_decoder.sv
--- a/tb/tb_rlnc_decoder.sv
+++ b/tb/tb_rlnc_decoder.sv
@@ -324,6 +324,16 @@
     return vector;
   endfunction
 
+  // a * x + b * y, coefficient by coefficient
+  function automatic vector_t vector_combine(input logic [7:0] a, input vector_t x, input logic [7:0] b,
+                                             input vector_t y);
+    vector_t result;
+    for (int j = 0; j < WINDOW; j++) begin
+      result[8 * j +: 8] = gf_mul(a, x[8 * j +: 8]) ^ gf_mul(b, y[8 * j +: 8]);
+    end
+    return result;
+  endfunction
+
   // Rank of the repairs restricted to the erased sources
   function automatic int erased_rank(input vector_t repairs [8], input int repair_count,
                                     input logic [15:0] window_start, input logic [15:0] erased [8],
@@ -566,11 +576,14 @@
 
   task automatic test_redundancy();
     localparam int STREAM = 200;
+    localparam int BLOCKS = 8;
     logic [15:0] erased [8];
     logic [15:0] first;
+    logic [15:0] next;
     logic [15:0] window_start;
     logic [7:0]  factor;
     vector_t     repair;
+    vector_t     repairs [8];
     int unsigned pairs;
     int unsigned pair_cycles;
     int unsigned latency;
@@ -595,6 +608,7 @@
     end_case();
     check_register(REG_COMMITTED, 32'd64, "COMMITTED");
     check_register(REG_REDUNDANT, 32'd0, "REDUNDANT");
+    check_register(REG_DEPENDENT, 32'd0, "DEPENDENT");
 
     begin_case("systematic stream with a redundant repair every 16 sources", 16'h0302);
     first = 16'd5000;
@@ -635,6 +649,94 @@
     end
     check_register(REG_COMMITTED, 32'(STREAM), "COMMITTED");
     check_register(REG_REDUNDANT, 32'(STREAM / 16), "REDUNDANT");
+    check_register(REG_DEPENDENT, 32'd0, "DEPENDENT");
+
+    // Sources 705, 709 and 720 are lost. The first repair leaves the row of 705
+    // open on 709 and 720, and the second leaves 720 open in both rows, so no
+    // lost column is resolved until the third. Each drop is read back before the
+    // next packet.
+    begin_case("dependent and redundant packets between repairs", 16'h0303);
+    erased[0] = 16'd705;
+    erased[1] = 16'd709;
+    erased[2] = 16'd720;
+    u_egress.expect_range(16'd700, 64, salt);
+    send_sources(16'd700, 16'd763, 16'd700, erased, 3);
+    repairs[0] = dense_vector(16'd700, 16'd700, 16'd763);
+    repairs[0] = vector_set(repairs[0], 16'd700, 16'd705, 8'h01);
+    repairs[0] = vector_set(repairs[0], 16'd700, 16'd709, 8'h01);
+    repairs[0] = vector_set(repairs[0], 16'd700, 16'd720, 8'h01);
+    repairs[1] = dense_vector(16'd700, 16'd706, 16'd763);
+    repairs[1] = vector_set(repairs[1], 16'd700, 16'd709, 8'h01);
+    repairs[1] = vector_set(repairs[1], 16'd700, 16'd720, 8'h02);
+    repairs[2] = dense_vector(16'd700, 16'd715, 16'd763);
+
+    send_coded(16'd700, repairs[0]);
+    wait_cycles(200);
+    check_register(REG_REDUNDANT, 32'd0, "REDUNDANT after the first repair");
+    check_register(REG_DEPENDENT, 32'd0, "DEPENDENT after the first repair");
+
+    // multiple of the first repair
+    send_coded(16'd700, vector_combine(random_nonzero(), repairs[0], 8'h00, repairs[0]));
+    wait_cycles(200);
+    check_register(REG_REDUNDANT, 32'd0, "REDUNDANT after a multiple of the first repair");
+    check_register(REG_DEPENDENT, 32'd1, "DEPENDENT after a multiple of the first repair");
+
+    // repair over delivered sources only
+    send_coded(16'd700, dense_vector(16'd700, 16'd730, 16'd740));
+    wait_cycles(200);
+    check_register(REG_REDUNDANT, 32'd1, "REDUNDANT after a repair of delivered sources");
+    check_register(REG_DEPENDENT, 32'd1, "DEPENDENT after a repair of delivered sources");
+
+    send_coded(16'd700, repairs[1]);
+    wait_cycles(200);
+    check_register(REG_REDUNDANT, 32'd1, "REDUNDANT after the second repair");
+    check_register(REG_DEPENDENT, 32'd1, "DEPENDENT after the second repair");
+
+    // combination of the first two repairs
+    send_coded(16'd700, vector_combine(random_nonzero(), repairs[0], random_nonzero(), repairs[1]));
+    wait_cycles(200);
+    check_register(REG_REDUNDANT, 32'd1, "REDUNDANT after a combination of two repairs");
+    check_register(REG_DEPENDENT, 32'd2, "DEPENDENT after a combination of two repairs");
+
+    // copy of a delivered source
+    send_systematic(16'd730, 16'd700);
+    wait_cycles(200);
+    check_register(REG_REDUNDANT, 32'd2, "REDUNDANT after a copy of a delivered source");
+    check_register(REG_DEPENDENT, 32'd2, "DEPENDENT after a copy of a delivered source");
+
+    send_coded(16'd700, repairs[2]);
+    end_case();
+    check_register(REG_COMMITTED, 32'd64, "COMMITTED");
+    check_register(REG_RELEASED, 32'd64, "RELEASED");
+    check_register(REG_REDUNDANT, 32'd2, "REDUNDANT");
+    check_register(REG_DEPENDENT, 32'd2, "DEPENDENT");
+
+    // Two dense repairs for two losses a block, as in the workload. A multiple of
+    // the first repair arrives while the row of the older loss is still open on
+    // the newer one, so it is dependent, and a repair of delivered sources is
+    // redundant.
+    begin_case("repair stream with a dependent and a redundant packet every block", 16'h0304);
+    first = 16'd6000;
+    next  = first;
+    for (int block = 0; block < BLOCKS; block++) begin
+      erased[0] = next + 16'($urandom_range(8, 11));
+      erased[1] = next + 16'($urandom_range(12, 15));
+      u_egress.expect_range(next, 16, salt);
+      send_trailing(first, next, next + 16'd15, erased, 2);
+      window_start = trailing_window(first, next + 16'd15);
+      make_repairs(window_start, window_start, next + 16'd15, erased, 2, 100, repairs);
+      send_coded(window_start, repairs[0]);
+      send_coded(window_start, vector_combine(random_nonzero(), repairs[0], 8'h00, repairs[0]));
+      send_coded(window_start, dense_vector(window_start, next, next + 16'd7));
+      send_coded(window_start, repairs[1]);
+      next = next + 16'd16;
+    end
+    end_case();
+    check_register(REG_COMMITTED, 32'(BLOCKS * 16), "COMMITTED");
+    check_register(REG_RELEASED, 32'(BLOCKS * 16), "RELEASED");
+    check_register(REG_LOST, 32'd0, "LOST");
+    check_register(REG_REDUNDANT, 32'(BLOCKS), "REDUNDANT");
+    check_register(REG_DEPENDENT, 32'(BLOCKS), "DEPENDENT");
   endtask
 
   // ===========================================================================
@@ -907,6 +1009,7 @@
     end_case();
     check_register(REG_COMMITTED, 32'd200, "COMMITTED");
     check_register(REG_REDUNDANT, 32'd12, "REDUNDANT");
+    check_register(REG_DEPENDENT, 32'd0, "DEPENDENT");
     check_register(REG_LOST, 32'd63, "LOST");
 
     begin_case("pivot during sweep", 16'h0B09);
@@ -974,6 +1077,7 @@
     send_systematic(16'd10000, 16'd10000);
     end_case();
     check_register(REG_REDUNDANT, 32'd0, "REDUNDANT");
+    check_register(REG_DEPENDENT, 32'd0, "DEPENDENT");
     check_register(REG_COMMITTED, 32'd2, "COMMITTED");
 
     begin_case("second sweep", 16'h0B0B);
@@ -1035,6 +1139,7 @@
     end_case();
     check_register(REG_COMMITTED, 32'd2, "COMMITTED");
     check_register(REG_REDUNDANT, 32'd0, "REDUNDANT");
+    check_register(REG_DEPENDENT, 32'd0, "DEPENDENT");
     check_register(REG_DROPPED, 32'd0, "DROPPED");
     check_register(REG_EPOCH, 32'd1, "EPOCH");
 
@@ -1059,7 +1164,8 @@
     check_register(REG_LOST, 32'd2, "LOST");
     check_register(REG_RELEASED, 32'd2, "RELEASED");
 
-    // The full-window repair sees all 64 columns pivoted, so it is redundant and its payload discarded.
+    // The full-window repair sees all 64 columns pivoted, so it is redundant and its payload discarded,
+    // although it would also reduce to zero.
     begin_case("full window at commit", 16'h0B10);
     u_egress.expect_range(16'd16000, 65, salt);
     for (int i = 1; i < 64; i++) begin
@@ -1070,6 +1176,7 @@
     send_systematic(16'd16064, 16'd16001);
     end_case();
     check_register(REG_REDUNDANT, 32'd1, "REDUNDANT");
+    check_register(REG_DEPENDENT, 32'd0, "DEPENDENT");
     check_register(REG_COMMITTED, 32'd65, "COMMITTED");
   endtask
 
@@ -1098,6 +1205,9 @@
     vector_t     repairs [8];
     int          erased_count;
     logic [15:0] candidate;
+    int          drops;
+    logic [31:0] redundant;
+    logic [31:0] dependent;
 
     begin_case("random ready and gaps, erasures with repairs", 16'h0601);
     u_ingress.gap_percent = 15;
@@ -1107,6 +1217,7 @@
     join_none
     first = 16'd65400;
     next  = first;
+    drops = 0;
     for (int block = 0; block < BLOCKS; block++) begin
       erased_count = $urandom_range(0, 3);
       for (int i = 0; i < erased_count; i++) begin
@@ -1124,15 +1235,21 @@
           send_coded(window_start, repairs[r]);
         end
       end
-      // redundant: a repair over resolved sources and a repeated source
+      // Every column of the block is pivoted by now, so a repair over the window
+      // and a repeated source are dropped, as redundant or as dependent.
       if ($urandom_range(0, 1) == 1) begin
         send_coded(window_start, sparse_vector(window_start, window_start, next + 16'd15, 30));
         send_systematic(next + 16'd3, window_start);
+        drops += 2;
       end
       next = next + 16'd16;
     end
     ready_shaping = 0;
     end_case(40000);
+    read_register(REG_REDUNDANT, redundant);
+    read_register(REG_DEPENDENT, dependent);
+    $display("note: %0d extra packets, %0d counted redundant and %0d dependent", drops, redundant, dependent);
+    check_value("packets dropped as redundant or dependent", int'(redundant + dependent), drops);
   endtask
 
   // ===========================================================================
@@ -1293,6 +1410,7 @@
 
   task automatic test_resets();
     logic [15:0] erased [8];
+    vector_t     repair;
     beat_t       beats[$];
     logic [31:0] value;
     logic [5:0]  status;
@@ -1314,7 +1432,7 @@
     u_egress.clear();
 
     // core registers read zero with status bit 0 while the core is in reset
-    for (int a = int'(REG_STATUS); a <= int'(REG_LOST); a++) begin
+    for (int a = int'(REG_STATUS); a <= int'(REG_DEPENDENT); a++) begin
       u_ring.read(8'(a), value, status);
       if (status != 6'd1 || value != 32'h0) begin
         fail($sformatf("register 0x%02h in core reset reads %h status %0h, expected 0 status 1", a, value, status));
@@ -1399,6 +1517,41 @@
     u_ring.check_read(REG_SCRATCH, 32'h0, "SCRATCH after an early frame");
     wait (background_done);
     end_case();
+
+    // A multiple of a repair over two missing sources is dependent. The count must
+    // read zero in reset and still read zero once the reset has ended.
+    begin_case("DEPENDENT count across a core reset", 16'h0804);
+    u_egress.expect_range(16'd2300, 2, salt);
+    repair = vector_set('0, 16'd2300, 16'd2300, random_nonzero());
+    repair = vector_set(repair, 16'd2300, 16'd2301, random_nonzero());
+    send_coded(16'd2300, repair);
+    send_coded(16'd2300, vector_combine(random_nonzero(), repair, 8'h00, repair));
+    send_systematic(16'd2301, 16'd2300);
+    end_case();
+    check_register(REG_DEPENDENT, 32'd1, "DEPENDENT before core reset");
+    check_register(REG_REDUNDANT, 32'd0, "REDUNDANT before core reset");
+
+    core_reset_assert();
+    repeat (3) @(posedge ring_clk);
+    u_ring.read(REG_DEPENDENT, value, status);
+    if (status != 6'd1 || value != 32'h0) begin
+      fail($sformatf("DEPENDENT in core reset reads %h status %0h, expected 0 status 1", value, status));
+    end
+    u_egress.clear();
+    core_reset_release();
+    repeat (4) @(posedge core_clk);
+    check_register(REG_DEPENDENT, 32'd0, "first read of DEPENDENT after core reset");
+
+    // counting again from zero
+    salt = 16'h0805;
+    u_egress.expect_range(16'd2400, 2, salt);
+    repair = vector_set('0, 16'd2400, 16'd2400, random_nonzero());
+    repair = vector_set(repair, 16'd2400, 16'd2401, random_nonzero());
+    send_coded(16'd2400, repair);
+    send_coded(16'd2400, vector_combine(random_nonzero(), repair, 8'h00, repair));
+    send_systematic(16'd2401, 16'd2400);
+    end_case();
+    check_register(REG_DEPENDENT, 32'd1, "DEPENDENT after a dependent packet past core reset");
   endtask
 
   // ===========================================================================
@@ -1425,7 +1578,7 @@
     check_register(REG_IDLE_LIMIT, IDLE_LIMIT_DEFAULT, "IDLE_LIMIT");
     check_register(REG_EPOCH, 32'h0, "EPOCH");
     check_register(REG_WINDOW, 32'h0, "WINDOW");
-    for (int a = int'(REG_COMMITTED); a <= int'(REG_LOST); a++) begin
+    for (int a = int'(REG_COMMITTED); a <= int'(REG_DEPENDENT); a++) begin
       check_register(8'(a), 32'h0, "counter");
     end
     u_ring.check_write(REG_IDLE_LIMIT, 32'h0003_0000, case_name);
@@ -1436,21 +1589,24 @@
     u_ring.write(REG_WINDOW, 32'h5678_1234, status);
     u_ring.write(REG_COMMITTED, 32'h0000_0055, status);
     u_ring.write(REG_ID, 32'h0BAD_0BAD, status);
+    u_ring.write(REG_DEPENDENT, 32'h0000_0077, status);
+    check_value("status of a write to DEPENDENT", int'(status), 0);
     check_register(REG_EPOCH, 32'h0, "EPOCH after a write");
     check_register(REG_WINDOW, 32'h0, "WINDOW after a write");
     check_register(REG_COMMITTED, 32'h0, "COMMITTED after a write");
+    check_register(REG_DEPENDENT, 32'h0, "DEPENDENT after a write");
     u_ring.check_read(REG_ID, ID_VALUE, "ID after a write");
 
     // unknown addresses
     for (int k = 0; k < 4; k++) begin
       logic [7:0] address;
-      address = k == 0 ? 8'h0D : k == 1 ? 8'h3F : k == 2 ? 8'h80 : 8'hFF;
+      address = k == 0 ? 8'h0E : k == 1 ? 8'h3F : k == 2 ? 8'h80 : 8'hFF;
       u_ring.read(address, value, status);
       if (status != 6'd2 || value != 32'h0) begin
         fail($sformatf("unknown register 0x%02h reads %h status %0h, expected 0 status 2", address, value, status));
       end
     end
-    u_ring.write(8'h0D, 32'h1234_5678, status);
+    u_ring.write(8'h0E, 32'h1234_5678, status);
     check_value("status of a write to an unknown register", int'(status), 2);
 
     // frames for other nodes, responses and empty operations pass through
@@ -1484,7 +1640,8 @@
     end
     u_ring.check_read(REG_SCRATCH, 32'hFFFF_FFFF, "SCRATCH after a cut write");
 
-    // The slide to 27 declares 20 to 26 lost.
+    // The copy of 5 is redundant and the second repair, three times the first, is
+    // dependent. The slide to 27 declares 20 to 26 lost.
     begin_case("counters after known traffic", 16'h0902);
     u_egress.expect_range(16'd0, 20, salt);
     send_sources(16'd0, 16'd19, 16'd0, erased, 0);
@@ -1506,7 +1663,8 @@
     check_register(REG_COMMITTED, 32'd23, "COMMITTED");
     check_register(REG_DROPPED, 32'd2, "DROPPED");
     check_register(REG_STALE, 32'd1, "STALE");
-    check_register(REG_REDUNDANT, 32'd2, "REDUNDANT");
+    check_register(REG_REDUNDANT, 32'd1, "REDUNDANT");
+    check_register(REG_DEPENDENT, 32'd1, "DEPENDENT");
     check_register(REG_RELEASED, 32'd20, "RELEASED");
     check_register(REG_LOST, 32'd7, "LOST");
     check_register(REG_WINDOW, {16'd27, 16'd27}, "WINDOW");
@@ -1522,6 +1680,7 @@
     check_register(REG_EPOCH, 32'd1, "EPOCH after flush");
     check_register(REG_RELEASED, 32'd22, "RELEASED after flush");
     check_register(REG_LOST, 32'd69, "LOST after flush");
+    check_register(REG_DEPENDENT, 32'd1, "DEPENDENT after flush");
     check_register(REG_WINDOW, {16'd91, 16'd91}, "WINDOW after flush");
     read_register(REG_STATUS, value);
     check_value("STATUS window empty after flush", int'(value[0]), 1);
@@ -1680,7 +1839,10 @@
     u_ingress.verbose = $test$plusargs("verbose");
 
     // about three times the longest run
-    watchdog_cycles = (test_name == "replay" || test_name == "protocol") ? 180000 : 110000;
+    watchdog_cycles = 110000;
+    if (test_name == "replay" || test_name == "protocol" || test_name == "redundancy") begin
+      watchdog_cycles = 180000;
+    end
     fork
       begin
         // verilator lint_off ZERODLY
diff -ruN a/tb/unit/rlnc_ring_tb.sv b/tb/unit/rlnc_ring_tb.sv
--- a/tb/unit/rlnc_ring_tb.sv
+++ b/tb/unit/rlnc_ring_tb.sv
@@ -57,6 +57,7 @@
   logic        event_redundant = 1'b0;
   logic        event_release   = 1'b0;
   logic        event_lost      = 1'b0;
+  logic        event_dependent = 1'b0;
   logic        window_empty    = 1'b1;
   logic        flush_busy      = 1'b0;
   logic        ingress_stalled = 1'b1;
@@ -117,6 +118,7 @@
     .event_redundant   (event_redundant),
     .event_release     (event_release),
     .event_lost        (event_lost),
+    .event_dependent   (event_dependent),
     .window_empty      (window_empty),
     .flush_busy        (flush_busy),
     .ingress_stalled   (ingress_stalled),
@@ -253,13 +255,17 @@
       event_commit  <= (i < commits);
       event_length  <= (i >= commits) && (i < commits + lengths);
       event_release <= (i >= commits + lengths);
-      event_lost    <= (i % 3 == 0);
+      event_lost      <= (i % 3 == 0);
+      event_redundant <= (i % 5 == 0);
+      event_dependent <= (i % 7 == 0);
     end
     @(posedge core_clk);
-    event_commit  <= 1'b0;
-    event_length  <= 1'b0;
-    event_release <= 1'b0;
-    event_lost    <= 1'b0;
+    event_commit    <= 1'b0;
+    event_length    <= 1'b0;
+    event_release   <= 1'b0;
+    event_lost      <= 1'b0;
+    event_redundant <= 1'b0;
+    event_dependent <= 1'b0;
   endtask
 
   // ---------------------------------------------------------------------------
@@ -299,15 +305,17 @@
     end
     access_register(READ,  8'h03, 32'd0,        2'b00, 32'd0);
     access_register(READ,  8'h40, 32'd0,        2'b10, 32'd0);
-    access_register(READ,  8'h0D, 32'd0,        2'b10, 32'd0);
+    access_register(READ,  8'h0E, 32'd0,        2'b10, 32'd0);
     pulse_events(70, 3, 9);
     access_register(READ,  8'h07, 32'd0,        2'b00, 32'd70);
     access_register(READ,  8'h08, 32'd0,        2'b00, 32'd3);
     access_register(READ,  8'h09, 32'd0,        2'b00, 32'd0);
+    access_register(READ,  8'h0A, 32'd0,        2'b00, 32'd17);
     access_register(READ,  8'h0B, 32'd0,        2'b00, 32'd9);
     access_register(READ,  8'h0C, 32'd0,        2'b00, 32'd28);
-    if (access_pulses != 15) begin
-      fail($sformatf("%0d core accesses, expected 15", access_pulses));
+    access_register(READ,  8'h0D, 32'd0,        2'b00, 32'd12);
+    if (access_pulses != 17) begin
+      fail($sformatf("%0d core accesses, expected 17", access_pulses));
     end
     $display("ring and core registers: done");
 
@@ -335,7 +343,7 @@
     end
     out_flits.delete();
     out_times.delete();
-    if (access_pulses != 15) begin
+    if (access_pulses != 17) begin
       fail("a forwarded frame reached the core");
     end
 
@@ -349,10 +357,12 @@
     core_rst_n = 1'b0;
     repeat (3) @(posedge ring_clk);
     access_register(READ,  8'h07, 32'd0,        2'b01, 32'd0);
+    access_register(READ,  8'h0D, 32'd0,        2'b01, 32'd0);
     access_register(WRITE, 8'h04, 32'h00000099, 2'b01, 32'd0);
     access_register(READ,  8'h00, 32'd0,        2'b00, 32'h524C4E43);
     core_rst_n = 1'b1;
     repeat (3) @(posedge ring_clk);
+    access_register(READ,  8'h0D, 32'd0,        2'b00, 32'd0);
     access_register(READ,  8'h04, 32'd0,        2'b00, 32'h00100000);
     access_register(READ,  8'h07, 32'd0,        2'b00, 32'd0);
     $display("core in reset: done");
