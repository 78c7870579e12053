diff -ru a/rtl/rlnc_core_regs.sv b/rtl/rlnc_core_regs.sv
--- a/rtl/rlnc_core_regs.sv
+++ b/rtl/rlnc_core_regs.sv
@@ -21,6 +21,7 @@
   input  logic                event_redundant,
   input  logic                event_release,
   input  logic                event_lost,
+  input  logic                event_dependent,
 
   input  logic                window_empty,
   input  logic                flush_busy,
@@ -48,10 +49,11 @@
   localparam logic [7:0] ADDRESS_REDUNDANT  = 8'h0A;
   localparam logic [7:0] ADDRESS_RELEASED   = 8'h0B;
   localparam logic [7:0] ADDRESS_LOST       = 8'h0C;
+  localparam logic [7:0] ADDRESS_DEPENDENT  = 8'h0D;
 
   localparam logic [31:0] IDLE_LIMIT_RESET  = 32'h0010_0000;
 
-  localparam int COUNTERS = 6;
+  localparam int COUNTERS = 7;
 
   // ---------------------------------------------------------------------------
   // Counters
@@ -60,7 +62,7 @@
   logic [COUNTERS-1:0] counter_event;
   logic [31:0]         counter [COUNTERS];
 
-  assign counter_event = {event_lost, event_release, event_redundant,
+  assign counter_event = {event_dependent, event_lost, event_release, event_redundant,
                           event_stale, event_length, event_commit};
 
   always_ff @(posedge clk) begin
@@ -114,6 +116,7 @@
       ADDRESS_REDUNDANT:  access_read_data = counter[3];
       ADDRESS_RELEASED:   access_read_data = counter[4];
       ADDRESS_LOST:       access_read_data = counter[5];
+      ADDRESS_DEPENDENT:  access_read_data = counter[6];
       default:            access_unknown   = 1'b1;
     endcase
   end
diff -ru a/rtl/rlnc_decoder.sv b/rtl/rlnc_decoder.sv
--- a/rtl/rlnc_decoder.sv
+++ b/rtl/rlnc_decoder.sv
@@ -160,6 +160,7 @@
   logic                         event_length;
   logic                         event_stale;
   logic                         event_redundant;
+  logic                         event_dependent;
   logic                         event_release;
   logic                         event_lost;
   logic                         window_empty;
@@ -223,6 +224,7 @@
     .event_length        (event_length),
     .event_stale         (event_stale),
     .event_redundant     (event_redundant),
+    .event_dependent     (event_dependent),
     .event_release       (event_release),
     .event_lost          (event_lost),
     .window_empty        (window_empty),
@@ -405,6 +407,7 @@
     .event_redundant   (event_redundant),
     .event_release     (event_release),
     .event_lost        (event_lost),
+    .event_dependent   (event_dependent),
     .window_empty      (window_empty),
     .flush_busy        (flush_busy),
     .ingress_stalled   (!s_axis_tready),
diff -ru a/rtl/rlnc_window.sv b/rtl/rlnc_window.sv
--- a/rtl/rlnc_window.sv
+++ b/rtl/rlnc_window.sv
@@ -65,6 +65,7 @@
   output logic                                event_length,
   output logic                                event_stale,
   output logic                                event_redundant,
+  output logic                                event_dependent,
   output logic                                event_release,
   output logic                                event_lost,
 
@@ -354,6 +355,7 @@
   logic   event_length_next;
   logic   event_stale_next;
   logic   event_redundant_next;
+  logic   event_dependent_next;
   logic   event_lost_next;
 
   always_comb begin
@@ -392,6 +394,7 @@
     event_length_next    = 1'b0;
     event_stale_next     = 1'b0;
     event_redundant_next = 1'b0;
+    event_dependent_next = 1'b0;
     event_lost_next      = 1'b0;
 
     case (state)
@@ -422,7 +425,7 @@
             end_take_next        = 1'b1;
             packet_end           = 1'b1;
             packet_drop          = 1'b1;
-            event_redundant_next = 1'b1;
+            event_dependent_next = 1'b1;
           end
         end else if (packet_pending && end_valid && packet_reduced && packet_filled_now) begin
           if ((!packet_job_needed || job_ok) && !scan_hold) begin
@@ -1015,6 +1018,7 @@
       event_length    <= 1'b0;
       event_stale     <= 1'b0;
       event_redundant <= 1'b0;
+      event_dependent <= 1'b0;
       event_release   <= 1'b0;
       event_lost      <= 1'b0;
     end else begin
@@ -1028,6 +1032,7 @@
       event_length    <= event_length_next;
       event_stale     <= event_stale_next;
       event_redundant <= event_redundant_next;
+      event_dependent <= event_dependent_next;
       event_release   <= release_next;
       event_lost      <= event_lost_next;
     end
