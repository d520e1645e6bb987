--- a/rtl/cmp_vertical_scaler.sv
+++ b/rtl/cmp_vertical_scaler.sv
@@ -139,6 +139,19 @@
     cap[1][1] <= rd_data[3];
   end
 
+  // TAG SLOTS
+  // A column tag is the higher of the upper line's tag and, where the lower line has a weight that is
+  // not zero, the lower line's. At the bottom edge both lines are in one slot, and the other slot does
+  // not count. The row settings change only just after a restart or a row end, which both kill the
+  // reads in flight, and the reader waits for them. So a word that goes on was read under the weight
+  // and lines that hold while it passes here, and that the copies below hold for it too.
+  logic       lower_in;
+  logic [1:0] slot_in;          // the slot holds a line that counts for the tags
+
+  assign lower_in   = (weight != 6'd0);
+  assign slot_in[0] = !rd_upper[0] || (lower_in && !rd_lower[0]);
+  assign slot_in[1] = rd_upper[0] || (lower_in && rd_lower[0]);
+
   // INTERPOLATORS
   logic [1:0][3:0][2:0][9:0]  top_color;
   logic [1:0][3:0][2:0][10:0] diff;
@@ -166,12 +179,13 @@
       logic [1:0] tag_slot1;
       logic [1:0] tag_pick;
 
-      // Column tag, upper line
-      // It is picked from the two slots rather than from upper_word, so that the higher of
-      // both slots can stand in for it where the lower line has weight.
-      assign tag_slot0 = cap[p][0][32*k+30 +: 2];
-      assign tag_slot1 = cap[p][1][32*k+30 +: 2];
-      assign tag_pick  = upper_slot ? tag_slot1 : tag_slot0;
+      // Column tag, the higher tag of the slots that count
+      // Its high bit is that of either slot, and its low bit that of a slot whose high bit is not lower.
+      assign tag_slot0   = cap[p][0][32*k+30 +: 2];
+      assign tag_slot1   = cap[p][1][32*k+30 +: 2];
+      assign tag_pick[1] = (slot_in[0] && tag_slot0[1]) || (slot_in[1] && tag_slot1[1]);
+      assign tag_pick[0] = (slot_in[0] && tag_slot0[0] && (tag_slot0[1] || !tag_pick[1])) ||
+                           (slot_in[1] && tag_slot1[0] && (tag_slot1[1] || !tag_pick[1]));
 
       always_ff @(posedge clk)
         top_tag[p][k] <= tag_pick;
--- a/rtl/cmp_horizontal_scaler.sv
+++ b/rtl/cmp_horizontal_scaler.sv
@@ -31,7 +31,6 @@
   localparam int QPIX   = 4 * QWORDS;
   localparam int SPAN   = HTAPS + 1;              // window, source pixels i-1 (four taps) to i+2 or i+3
   localparam int LOAD   = (HTAPS == 4) ? 4 : 3;   // distinct pixels in the first window
-  localparam int BASE   = (HTAPS == 4) ? 1 : 0;   // window index of source pixel i
 
   logic flush;
 
@@ -195,14 +194,31 @@
   logic [1:0][5:0]               weight_3;
   logic [1:0][1:0]               tag_3;
   logic                          cov_3;
+  logic [1:0][HTAPS-1:0][1:0]    tap_tag;
+  logic [1:0]                    last_in;     // the last tap has a weight that is not zero
   logic [1:0][1:0]               tag_pick;
 
   assign phase_odd = {1'b0, phase} + step;
   assign step_odd  = phase_odd[16];
 
-  // Pixel tags, source pixel i on the upper line
-  assign tag_pick[0] = window[BASE][31:30];
-  assign tag_pick[1] = step_odd ? window[BASE+1][31:30] : window[BASE][31:30];
+  // Pixel tags, the highest tag of the taps with a weight that is not zero
+  // Each window tag already covers both source lines. Every tap has weight but the last, whose weight is p.
+  for (genvar t = 0; t < HTAPS; t++) begin : g_tap_tag
+    assign tap_tag[0][t] = window[t][31:30];
+    assign tap_tag[1][t] = step_odd ? window[t+1][31:30] : window[t][31:30];
+  end
+
+  assign last_in[0] = (phase[15:10] != 6'd0);
+  assign last_in[1] = (phase_odd[15:10] != 6'd0);
+
+  always_comb begin
+    for (int j = 0; j < 2; j++) begin
+      tag_pick[j] = tap_tag[j][0];
+      for (int t = 1; t < HTAPS; t++)
+        if ((t < HTAPS - 1 || last_in[j]) && tap_tag[j][t] > tag_pick[j])
+          tag_pick[j] = tap_tag[j][t];
+    end
+  end
 
   always_ff @(posedge clk) begin
     for (int t = 0; t < HTAPS; t++) begin
