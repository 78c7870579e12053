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
@@ -293,6 +293,30 @@
     send_beats(beats);
   endtask
 
+  // Coded packet with tlast on beat last_index, sent in the background. The task
+  // returns while its last beat is held back for hold_cycles, and background_done
+  // rises once that beat has gone in.
+  task automatic start_held_coded(input logic [15:0] window_start, input vector_t coefficients,
+                                  input int last_index, input int hold_cycles);
+    beat_t beats[$];
+    packet_number++;
+    packet_builder::coded_beats(window_start, packet_number | 16'h8000, coefficients, salt, beats);
+    while (beats.size() > last_index + 1) begin
+      void'(beats.pop_back());
+    end
+    beats[last_index][128] = 1'b1;
+    u_ingress.last_beat_delay = hold_cycles;
+    background_done = 0;
+    fork
+      begin
+        send_beats(beats);
+        u_ingress.last_beat_delay = 0;
+        background_done = 1;
+      end
+    join_none
+    wait (u_ingress.packet_beat == last_index);
+  endtask
+
   // Window start of a stream whose windows end at the newest source
   function automatic logic [15:0] trailing_window(input logic [15:0] first, input logic [15:0] sequence_number);
     logic [15:0] offset;
@@ -324,6 +348,16 @@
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
@@ -566,15 +600,19 @@
 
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
     int unsigned latency_longest;
+    int unsigned packets_before;
     bit          after_repair [$];
 
     // The second repair reduces to a multiple of source 20 through the open row of 10.
@@ -595,6 +633,7 @@
     end_case();
     check_register(REG_COMMITTED, 32'd64, "COMMITTED");
     check_register(REG_REDUNDANT, 32'd0, "REDUNDANT");
+    check_register(REG_DEPENDENT, 32'd0, "DEPENDENT");
 
     begin_case("systematic stream with a redundant repair every 16 sources", 16'h0302);
     first = 16'd5000;
@@ -635,6 +674,150 @@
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
+
+    // Sources 805 and 812 are lost, so after the first repair the row of 805 stays
+    // open on 812 and every multiple of that repair is dependent. Redundant packets
+    // go in straight ahead of dependent ones, with no idle cycle between. The
+    // second dependent packet holds its last beat, so that the counts read in its
+    // tlast wait show which counter took the redundant drop.
+    begin_case("redundant packets straight before dependent packets", 16'h0305);
+    erased[0] = 16'd805;
+    erased[1] = 16'd812;
+    u_egress.expect_range(16'd800, 64, salt);
+    send_sources(16'd800, 16'd863, 16'd800, erased, 2);
+    repairs[0] = dense_vector(16'd800, 16'd800, 16'd863);
+    repairs[1] = dense_vector(16'd800, 16'd806, 16'd863);
+    send_coded(16'd800, repairs[0]);
+    wait_cycles(200);
+    check_register(REG_REDUNDANT, 32'd0, "REDUNDANT after the first repair");
+    check_register(REG_DEPENDENT, 32'd0, "DEPENDENT after the first repair");
+
+    // copy of a delivered source, repair of delivered sources, multiple of the first repair
+    send_systematic(16'd820, 16'd800);
+    send_coded(16'd800, dense_vector(16'd800, 16'd830, 16'd840));
+    send_coded(16'd800, vector_combine(random_nonzero(), repairs[0], 8'h00, repairs[0]));
+    wait_cycles(200);
+    check_register(REG_REDUNDANT, 32'd2, "REDUNDANT after two redundant packets and a dependent one");
+    check_register(REG_DEPENDENT, 32'd1, "DEPENDENT after two redundant packets and a dependent one");
+
+    // copy of a delivered source, then a multiple of the first repair with its last beat held
+    packets_before  = u_ingress.packets_sent;
+    background_done = 0;
+    fork
+      begin
+        send_systematic(16'd850, 16'd800);
+        u_ingress.last_beat_delay = 1000;
+        send_coded(16'd800, vector_combine(random_nonzero(), repairs[0], 8'h00, repairs[0]));
+        u_ingress.last_beat_delay = 0;
+        background_done = 1;
+      end
+    join_none
+    wait (u_ingress.packets_sent == packets_before + 1 && u_ingress.packet_beat == 68);
+    check_register(REG_REDUNDANT, 32'd3, "REDUNDANT in the tlast wait of the dependent packet");
+    check_register(REG_DEPENDENT, 32'd1, "DEPENDENT in the tlast wait of the dependent packet");
+    if (background_done) begin
+      fail("the last beat of the dependent packet went in before its counts were read");
+    end
+    wait (background_done);
+    wait_cycles(200);
+    check_register(REG_REDUNDANT, 32'd3, "REDUNDANT after the held dependent packet");
+    check_register(REG_DEPENDENT, 32'd2, "DEPENDENT after the held dependent packet");
+
+    send_coded(16'd800, repairs[1]);
+    end_case();
+    check_register(REG_COMMITTED, 32'd64, "COMMITTED");
+    check_register(REG_RELEASED, 32'd64, "RELEASED");
+    check_register(REG_LOST, 32'd0, "LOST");
+    check_register(REG_REDUNDANT, 32'd3, "REDUNDANT");
+    check_register(REG_DEPENDENT, 32'd2, "DEPENDENT");
   endtask
 
   // ===========================================================================
@@ -647,6 +830,7 @@
     logic [15:0] jump;
     logic [31:0] epoch;
     logic [31:0] previous_epoch;
+    vector_t     repair;
 
     begin_case("idle limit after reset", 16'h0401);
     check_register(REG_IDLE_LIMIT, IDLE_LIMIT_DEFAULT, "IDLE_LIMIT");
@@ -696,6 +880,42 @@
     wait_cycles(4000);
     check_register(REG_EPOCH, 32'd0, "EPOCH");
     check_register(REG_RELEASED, 32'd1, "RELEASED");
+
+    // The idle count runs while the last beat of a would-be dependent packet is
+    // held, so the idle flush comes between its header and its commit. The packet
+    // then counts nowhere with a good tlast and as length with a bad one.
+    for (int bad = 0; bad < 2; bad++) begin
+      first = 16'd600 + 16'(100 * bad);
+      begin_case(bad == 0 ? "idle flush in the tlast wait of a dependent packet"
+                          : "idle flush in the tlast wait of a dependent packet, bad tlast",
+                 16'h0404 + 16'(bad), 32'd500);
+      u_egress.expect_source(first, salt);
+      u_egress.expect_source(first + 16'd3, salt);
+      send_systematic(first, first);
+      repair = vector_set('0, first, first + 16'd1, random_nonzero());
+      repair = vector_set(repair, first, first + 16'd2, random_nonzero());
+      send_coded(first, repair);
+      send_systematic(first + 16'd3, first);
+      start_held_coded(first, vector_combine(random_nonzero(), repair, 8'h00, repair), bad == 0 ? 68 : 40, 1500);
+
+      // past the idle limit
+      wait_cycles(700);
+      read_register(REG_EPOCH, epoch);
+      if (epoch == 0) begin
+        fail("no idle flush while the last beat was held");
+      end
+      if (background_done) begin
+        fail("the last beat went in before the idle flush was seen");
+      end
+      wait (background_done);
+      end_case();
+      check_register(REG_COMMITTED, 32'd3, "COMMITTED");
+      check_register(REG_DROPPED, 32'(bad), "DROPPED");
+      check_register(REG_REDUNDANT, 32'd0, "REDUNDANT");
+      check_register(REG_DEPENDENT, 32'd0, "DEPENDENT");
+      check_register(REG_RELEASED, 32'd2, "RELEASED");
+      check_register(REG_LOST, 32'd2, "LOST");
+    end
   endtask
 
   // ===========================================================================
@@ -907,6 +1127,7 @@
     end_case();
     check_register(REG_COMMITTED, 32'd200, "COMMITTED");
     check_register(REG_REDUNDANT, 32'd12, "REDUNDANT");
+    check_register(REG_DEPENDENT, 32'd0, "DEPENDENT");
     check_register(REG_LOST, 32'd63, "LOST");
 
     begin_case("pivot during sweep", 16'h0B09);
@@ -974,6 +1195,7 @@
     send_systematic(16'd10000, 16'd10000);
     end_case();
     check_register(REG_REDUNDANT, 32'd0, "REDUNDANT");
+    check_register(REG_DEPENDENT, 32'd0, "DEPENDENT");
     check_register(REG_COMMITTED, 32'd2, "COMMITTED");
 
     begin_case("second sweep", 16'h0B0B);
@@ -1035,9 +1257,78 @@
     end_case();
     check_register(REG_COMMITTED, 32'd2, "COMMITTED");
     check_register(REG_REDUNDANT, 32'd0, "REDUNDANT");
+    check_register(REG_DEPENDENT, 32'd0, "DEPENDENT");
     check_register(REG_DROPPED, 32'd0, "DROPPED");
     check_register(REG_EPOCH, 32'd1, "EPOCH");
 
+    // The row of the first missing source stays open on the second, so the multiple
+    // of the repair would be dependent. A ring flush in its tlast wait drops it at
+    // commit, where it counts nowhere with a good tlast and as length with a bad
+    // one. The flush declares both missing sources lost and releases the last.
+    for (int bad = 0; bad < 2; bad++) begin
+      logic [15:0] first;
+      first = 16'd17000 + 16'(1000 * bad);
+      begin_case(bad == 0 ? "flush in the tlast wait of a dependent packet"
+                          : "flush in the tlast wait of a dependent packet, bad tlast", 16'h0B12 + 16'(bad));
+      u_egress.expect_source(first, salt);
+      u_egress.expect_source(first + 16'd3, salt);
+      u_egress.expect_source(first + 16'd70, salt);
+      send_systematic(first, first);
+      repair = vector_set('0, first, first + 16'd1, random_nonzero());
+      repair = vector_set(repair, first, first + 16'd2, random_nonzero());
+      send_coded(first, repair);
+      send_systematic(first + 16'd3, first);
+      start_held_coded(first, vector_combine(random_nonzero(), repair, 8'h00, repair), bad == 0 ? 68 : 40, 1000);
+      ring_flush();
+      if (background_done) begin
+        fail("the flush ended after the last beat of the dependent packet");
+      end
+      wait (background_done);
+      send_systematic(first + 16'd70, first + 16'd70);
+      end_case();
+      check_register(REG_COMMITTED, 32'd4, "COMMITTED");
+      check_register(REG_DROPPED, 32'(bad), "DROPPED");
+      check_register(REG_STALE, 32'd0, "STALE");
+      check_register(REG_REDUNDANT, 32'd0, "REDUNDANT");
+      check_register(REG_DEPENDENT, 32'd0, "DEPENDENT");
+      check_register(REG_RELEASED, 32'd3, "RELEASED");
+      check_register(REG_LOST, 32'd2, "LOST");
+      check_register(REG_EPOCH, 32'd1, "EPOCH");
+    end
+
+    // A redundant packet counts at its header. A flush in its tlast wait neither
+    // takes that count back nor adds another, with a good tlast or a bad one.
+    begin_case("flush in the tlast wait of a redundant packet", 16'h0B14);
+    u_egress.expect_range(16'd19000, 4, salt);
+    u_egress.expect_range(16'd19010, 2, salt);
+    for (int i = 0; i < 4; i++) begin
+      send_systematic(16'd19000 + 16'(i), 16'd19000);
+    end
+    start_held_coded(16'd19000, dense_vector(16'd19000, 16'd19000, 16'd19003), 68, 1000);
+    ring_flush();
+    if (background_done) begin
+      fail("the flush ended after the last beat of the redundant packet");
+    end
+    wait (background_done);
+    wait_cycles(200);
+    check_register(REG_REDUNDANT, 32'd1, "REDUNDANT after a good tlast");
+    check_register(REG_DROPPED, 32'd0, "DROPPED after a good tlast");
+    send_systematic(16'd19010, 16'd19010);
+    send_systematic(16'd19011, 16'd19010);
+    start_held_coded(16'd19010, dense_vector(16'd19010, 16'd19010, 16'd19011), 40, 1000);
+    ring_flush();
+    if (background_done) begin
+      fail("the flush ended after the bad last beat of the redundant packet");
+    end
+    wait (background_done);
+    end_case();
+    check_register(REG_COMMITTED, 32'd6, "COMMITTED");
+    check_register(REG_REDUNDANT, 32'd2, "REDUNDANT");
+    check_register(REG_DROPPED, 32'd0, "DROPPED");
+    check_register(REG_DEPENDENT, 32'd0, "DEPENDENT");
+    check_register(REG_LOST, 32'd0, "LOST");
+    check_register(REG_EPOCH, 32'd2, "EPOCH");
+
     // 15100 would take the slot of 15002 if the idle flush freed it before the held read ends.
     begin_case("idle flush during read", 16'h0B0F, 32'd500);
     u_egress.expect_source(16'd15002, salt);
@@ -1059,7 +1350,8 @@
     check_register(REG_LOST, 32'd2, "LOST");
     check_register(REG_RELEASED, 32'd2, "RELEASED");
 
-    // The full-window repair sees all 64 columns pivoted, so it is redundant and its payload discarded.
+    // The full-window repair sees all 64 columns pivoted, so it is redundant and its payload discarded,
+    // although it would also reduce to zero.
     begin_case("full window at commit", 16'h0B10);
     u_egress.expect_range(16'd16000, 65, salt);
     for (int i = 1; i < 64; i++) begin
@@ -1070,6 +1362,7 @@
     send_systematic(16'd16064, 16'd16001);
     end_case();
     check_register(REG_REDUNDANT, 32'd1, "REDUNDANT");
+    check_register(REG_DEPENDENT, 32'd0, "DEPENDENT");
     check_register(REG_COMMITTED, 32'd65, "COMMITTED");
   endtask
 
@@ -1095,9 +1388,16 @@
     logic [15:0] next;
     logic [15:0] window_start;
     logic [15:0] erased [8];
+    logic [15:0] repaired [$];
     vector_t     repairs [8];
+    vector_t     extra;
     int          erased_count;
     logic [15:0] candidate;
+    logic [15:0] copy;
+    int          redundant_drops;
+    int          dependent_drops;
+    logic [31:0] redundant;
+    logic [31:0] dependent;
 
     begin_case("random ready and gaps, erasures with repairs", 16'h0601);
     u_ingress.gap_percent = 15;
@@ -1105,8 +1405,10 @@
     fork
       shape_ready();
     join_none
-    first = 16'd65400;
-    next  = first;
+    first           = 16'd65400;
+    next            = first;
+    redundant_drops = 0;
+    dependent_drops = 0;
     for (int block = 0; block < BLOCKS; block++) begin
       erased_count = $urandom_range(0, 3);
       for (int i = 0; i < erased_count; i++) begin
@@ -1114,25 +1416,56 @@
           candidate = next + 16'($urandom_range(0, 14));
         end while (is_erased(candidate, erased, i));
         erased[i] = candidate;
+        repaired.push_back(candidate);
       end
       u_egress.expect_range(next, 16, salt);
       send_trailing(first, next, next + 16'd15, erased, erased_count);
       window_start = trailing_window(first, next + 16'd15);
       if (erased_count > 0) begin
         make_repairs(window_start, next, next + 16'd15, erased, erased_count, 40, repairs);
-        for (int r = 0; r < erased_count; r++) begin
+        send_coded(window_start, repairs[0]);
+
+        // Each repair covers every loss of the block, so while a second loss is not
+        // pivoted the row of the first repair stays open on it, and a multiple of
+        // that repair is dependent.
+        if (erased_count > 1 && $urandom_range(0, 1) == 1) begin
+          send_coded(window_start, vector_combine(random_nonzero(), repairs[0], 8'h00, repairs[0]));
+          dependent_drops++;
+        end
+        for (int r = 1; r < erased_count; r++) begin
           send_coded(window_start, repairs[r]);
         end
       end
-      // redundant: a repair over resolved sources and a repeated source
+
+      // Every column of the block is pivoted by now. Once the window is full, all 64
+      // columns are pivoted, so a repair over the window and a repeated source are
+      // redundant. Before that, a repaired column may still wait for its sweep, so
+      // both keep to delivered sources, whose columns are resolved.
       if ($urandom_range(0, 1) == 1) begin
-        send_coded(window_start, sparse_vector(window_start, window_start, next + 16'd15, 30));
-        send_systematic(next + 16'd3, window_start);
+        extra = sparse_vector(window_start, window_start, next + 16'd15, 30);
+        copy  = next + 16'd3;
+        if (16'(next + 16'd15 - first) < 16'd63) begin
+          foreach (repaired[i]) begin
+            extra = vector_set(extra, window_start, repaired[i], 8'h00);
+          end
+          while (is_erased(copy, erased, erased_count)) begin
+            copy++;
+          end
+        end
+        send_coded(window_start, extra);
+        send_systematic(copy, window_start);
+        redundant_drops += 2;
       end
       next = next + 16'd16;
     end
     ready_shaping = 0;
     end_case(40000);
+    read_register(REG_REDUNDANT, redundant);
+    read_register(REG_DEPENDENT, dependent);
+    $display("note: %0d redundant and %0d dependent extra packets, %0d counted redundant and %0d dependent",
+             redundant_drops, dependent_drops, redundant, dependent);
+    check_value("REDUNDANT", int'(redundant), redundant_drops);
+    check_value("DEPENDENT", int'(dependent), dependent_drops);
   endtask
 
   // ===========================================================================
@@ -1292,12 +1625,17 @@
   // ===========================================================================
 
   task automatic test_resets();
+    localparam int RELEASE_STEPS = 24;
     logic [15:0] erased [8];
+    vector_t     repair;
     beat_t       beats[$];
     logic [31:0] value;
     logic [5:0]  status;
     frame_t      frame;
     bit          found;
+    string       status_set;
+    int          clear_steps;
+    int          set_steps;
 
     begin_case("core reset alone, ring access during it", 16'h0801);
     u_ring.check_write(REG_SCRATCH, 32'h5A5A_0F0F, case_name);
@@ -1314,7 +1652,7 @@
     u_egress.clear();
 
     // core registers read zero with status bit 0 while the core is in reset
-    for (int a = int'(REG_STATUS); a <= int'(REG_LOST); a++) begin
+    for (int a = int'(REG_STATUS); a <= int'(REG_DEPENDENT); a++) begin
       u_ring.read(8'(a), value, status);
       if (status != 6'd1 || value != 32'h0) begin
         fail($sformatf("register 0x%02h in core reset reads %h status %0h, expected 0 status 1", a, value, status));
@@ -1399,6 +1737,126 @@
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
+
+    // A read of DEPENDENT starts in core reset, and core_rst_n rises about half a
+    // ring cycle later at each step, from before the read's head flit to after its
+    // response. The count is 1 before each reset, so stale data would show. Status
+    // bit 0 must be clear once the release is more than three ring cycles older than
+    // the last request flit, and set if the response started before the release.
+    status_set  = "";
+    clear_steps = 0;
+    set_steps   = 0;
+    for (int step = 0; step < RELEASE_STEPS; step++) begin
+      logic [15:0] first;
+      realtime     release_time;
+      realtime     last_flit_time;
+      realtime     response_time;
+      first = 16'd2500 + 16'(4 * step);
+      begin_case($sformatf("DEPENDENT read across the core reset release, step %0d", step), 16'h0810 + 16'(step));
+      u_egress.expect_range(first, 2, salt);
+      repair = vector_set('0, first, first, random_nonzero());
+      repair = vector_set(repair, first, first + 16'd1, random_nonzero());
+      send_coded(first, repair);
+      send_coded(first, vector_combine(random_nonzero(), repair, 8'h00, repair));
+      send_systematic(first + 16'd1, first);
+      end_case();
+      check_register(REG_DEPENDENT, 32'd1, "DEPENDENT before core reset");
+
+      core_reset_assert();
+      repeat (4) @(posedge ring_clk);
+      u_egress.clear();
+      @(negedge ring_clk);
+      response_time = 1.0e9;
+
+      // The head flit goes out at the second rising edge from here. The release
+      // keeps the bench's phase to core_clk, which the stream monitors expect.
+      fork
+        begin
+          repeat (2) @(negedge ring_clk);
+          u_ring.read(REG_DEPENDENT, value, status);
+        end
+        begin
+          wait (ring_in_valid);
+          repeat (3) @(posedge ring_clk);
+          last_flit_time = $realtime;
+          for (int i = 0; i < 400 && !ring_out_valid; i++) begin
+            @(posedge ring_clk);
+            #1.0;
+          end
+          if (ring_out_valid) begin
+            response_time = $realtime - 1.0;
+          end
+        end
+        begin
+          #(RING_PERIOD_NS * 0.3);
+          repeat (step) #(RING_PERIOD_NS * 0.5);
+          core_reset_release();
+          release_time = $realtime;
+        end
+      join
+      repeat (4) @(posedge core_clk);
+
+      if (value != 32'h0 || status[5:1] != 5'd0) begin
+        fail($sformatf("DEPENDENT read across the release reads %h status %0h, expected 0 status 0 or 1",
+                       value, status));
+      end
+      if (last_flit_time - release_time > 3.0 * RING_PERIOD_NS) begin
+        clear_steps++;
+        if (status[0]) begin
+          fail($sformatf("status bit 0 set with core_rst_n released %0.1f ns before the last request flit",
+                         last_flit_time - release_time));
+        end
+      end
+      if (release_time > response_time) begin
+        set_steps++;
+        if (!status[0]) begin
+          fail($sformatf("status bit 0 clear in a response that started %0.1f ns before the release",
+                         release_time - response_time));
+        end
+      end
+      if (status[0]) begin
+        status_set = {status_set, $sformatf(" %0d", step)};
+      end
+      check_register(REG_DEPENDENT, 32'd0, "DEPENDENT after the release");
+    end
+    $display("note: %0d release steps, %0d before the status window and %0d after the response",
+             RELEASE_STEPS, clear_steps, set_steps);
+    $display("note: status bit 0 set at steps%s", status_set);
   endtask
 
   // ===========================================================================
@@ -1425,7 +1883,7 @@
     check_register(REG_IDLE_LIMIT, IDLE_LIMIT_DEFAULT, "IDLE_LIMIT");
     check_register(REG_EPOCH, 32'h0, "EPOCH");
     check_register(REG_WINDOW, 32'h0, "WINDOW");
-    for (int a = int'(REG_COMMITTED); a <= int'(REG_LOST); a++) begin
+    for (int a = int'(REG_COMMITTED); a <= int'(REG_DEPENDENT); a++) begin
       check_register(8'(a), 32'h0, "counter");
     end
     u_ring.check_write(REG_IDLE_LIMIT, 32'h0003_0000, case_name);
@@ -1436,21 +1894,24 @@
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
@@ -1484,7 +1945,8 @@
     end
     u_ring.check_read(REG_SCRATCH, 32'hFFFF_FFFF, "SCRATCH after a cut write");
 
-    // The slide to 27 declares 20 to 26 lost.
+    // The copy of 5 is redundant and the second repair, three times the first, is
+    // dependent. The slide to 27 declares 20 to 26 lost.
     begin_case("counters after known traffic", 16'h0902);
     u_egress.expect_range(16'd0, 20, salt);
     send_sources(16'd0, 16'd19, 16'd0, erased, 0);
@@ -1506,7 +1968,8 @@
     check_register(REG_COMMITTED, 32'd23, "COMMITTED");
     check_register(REG_DROPPED, 32'd2, "DROPPED");
     check_register(REG_STALE, 32'd1, "STALE");
-    check_register(REG_REDUNDANT, 32'd2, "REDUNDANT");
+    check_register(REG_REDUNDANT, 32'd1, "REDUNDANT");
+    check_register(REG_DEPENDENT, 32'd1, "DEPENDENT");
     check_register(REG_RELEASED, 32'd20, "RELEASED");
     check_register(REG_LOST, 32'd7, "LOST");
     check_register(REG_WINDOW, {16'd27, 16'd27}, "WINDOW");
@@ -1522,6 +1985,7 @@
     check_register(REG_EPOCH, 32'd1, "EPOCH after flush");
     check_register(REG_RELEASED, 32'd22, "RELEASED after flush");
     check_register(REG_LOST, 32'd69, "LOST after flush");
+    check_register(REG_DEPENDENT, 32'd1, "DEPENDENT after flush");
     check_register(REG_WINDOW, {16'd91, 16'd91}, "WINDOW after flush");
     read_register(REG_STATUS, value);
     check_value("STATUS window empty after flush", int'(value[0]), 1);
@@ -1680,7 +2144,10 @@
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
