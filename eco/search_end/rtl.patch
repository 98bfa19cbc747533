--- a/rtl/fde_detector.sv
+++ b/rtl/fde_detector.sv
@@ -25,7 +25,9 @@
 );
 
   localparam int PERIOD_WORDS = 64;
-  localparam int REFINE_WORDS = 15;
+  // The search takes the largest hit of a whole repetition, so that a search
+  // starting between the strongest peak and a weaker one still locks the first.
+  localparam int REFINE_WORDS = 63;
   localparam int MAX_PRODUCTS = 16;
   localparam int ACC_W        = 24;
   localparam int NORM_W       = 10;
@@ -323,7 +325,7 @@
 
   logic                    in_packet;
   logic [3:0]              count;
-  logic [3:0]              refine_left;
+  logic [5:0]              refine_left;
   logic [18:0]             cand_power;
   logic                    prev_valid;
   logic [4:0]              products;
@@ -385,7 +387,7 @@
               lock_slot   <= slot_4;
               cand_power  <= power_4;
               countdown   <= 6'(PERIOD_WORDS - 1);
-              refine_left <= 4'(REFINE_WORDS);
+              refine_left <= 6'(REFINE_WORDS);
               mode        <= REFINE;
             end
           end
@@ -399,8 +401,8 @@
             end else begin
               countdown  <= countdown - 6'd1;
             end
-            refine_left <= refine_left - 4'd1;
-            if (refine_left == 4'd1) begin
+            refine_left <= refine_left - 6'd1;
+            if (refine_left == 6'd1) begin
               mode       <= TRACK;
               count      <= 4'd1;
               prev_valid <= 1'b0;
--- a/rtl/fde_frontend.sv
+++ b/rtl/fde_frontend.sv
@@ -22,6 +22,7 @@
   // The delay reaches back from sync_valid to the word holding F: 12 clocks of
   // acquisition latency plus 8 words of field advance, plus one clock to act.
   localparam int WORD_DELAY      = 21;
+  localparam int END_DELAY       = 10;
   localparam int FIELD_TO_WINDOW = 1216;
   localparam int WINDOW_CHIPS    = 512;
   localparam int SAMPLE_W        = 6;
@@ -77,6 +78,24 @@
   assign word_valid = delay_valid[WORD_DELAY-1];
 
   // ---------------------------------------------------------------------------
+  // Packet end
+  // ---------------------------------------------------------------------------
+  // pkt_end leaves the detector END_DELAY clocks before the word that ended
+  // the packet leaves the delay, and is held back to it, so that the end
+  // marker takes that word's place and every word taken before it is kept.
+  logic [END_DELAY-1:0] end_delay;
+  logic                 end_seen;
+
+  always_ff @(posedge clk) begin
+    if (!unit_rst_n)
+      end_delay <= '0;
+    else
+      end_delay <= {end_delay[END_DELAY-2:0], pkt_end};
+  end
+
+  assign end_seen = end_delay[END_DELAY-1];
+
+  // ---------------------------------------------------------------------------
   // Packet control
   // ---------------------------------------------------------------------------
   typedef enum logic [1:0] {
@@ -111,7 +130,7 @@
   logic [2:0]    tag_b;
   logic [10:0]   to_start_next;
 
-  assign end_word    = (state != IDLE) && (pkt_end || (state == RUN && !word_valid));
+  assign end_word    = (state != IDLE) && (end_seen || (state == RUN && !word_valid));
   assign run_word    = (state == RUN) && !end_word;
   assign window_a    = (to_start == 11'd0);
   assign window_b    = (to_start == 11'd1);
