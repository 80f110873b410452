diff -ru a/rtl/jpe_channel.sv b/rtl/jpe_channel.sv
--- a/rtl/jpe_channel.sv
+++ b/rtl/jpe_channel.sv
@@ -163,6 +163,7 @@
   logic        delayed_pulse;
   logic        dropped_pulse;
   logic        loop_refused;
+  logic        clamped;
 
   jpe_channel_regs u_regs (
     .clk_core         (clk_core),
@@ -186,7 +187,8 @@
     .playing          (playing),
     .set_delayed      (delayed_pulse),
     .set_dropped      (dropped_pulse),
-    .set_loop_refused (loop_refused)
+    .set_loop_refused (loop_refused),
+    .set_clamped      (clamped)
   );
 
   // MEMORIES
@@ -482,7 +484,8 @@
     .en_b       (en_b),
     .level_b    (level_b),
     .time_b     (time_b),
-    .first_q    (first_q)
+    .first_q    (first_q),
+    .clamped    (clamped)
   );
 
   jpe_edge_guard u_edge_guard (
diff -ru a/rtl/jpe_channel_regs.sv b/rtl/jpe_channel_regs.sv
--- a/rtl/jpe_channel_regs.sv
+++ b/rtl/jpe_channel_regs.sv
@@ -21,7 +21,8 @@
   input  logic        playing,
   input  logic        set_delayed,
   input  logic        set_dropped,
-  input  logic        set_loop_refused
+  input  logic        set_loop_refused,
+  input  logic        set_clamped
 );
 
   localparam logic [7:0] ADDR_RATE      = 8'h10;
@@ -168,12 +169,12 @@
   end
 
   // FLAGS
-  logic [2:0] flags;
-  logic [2:0] flags_set;
-  logic [2:0] flags_clear;
+  logic [3:0] flags;
+  logic [3:0] flags_set;
+  logic [3:0] flags_clear;
 
-  assign flags_set = {set_loop_refused, set_dropped, set_delayed};
-  assign flags_clear = write_flags ? bus_wdata[2:0] : 3'd0;
+  assign flags_set = {set_clamped, set_loop_refused, set_dropped, set_delayed};
+  assign flags_clear = write_flags ? bus_wdata[3:0] : 4'd0;
 
   // a set in the same cycle as its clear wins
   always_ff @(posedge clk_core or negedge core_rst_n) begin
@@ -198,7 +199,7 @@
       ADDR_BASE_B:    read_value = {12'd0, base_b_written};
       ADDR_MIN_PULSE: read_value = {20'd0, min_pulse_written};
       ADDR_STATUS:    read_value = {29'd0, playing, ready, armed};
-      ADDR_FLAGS:     read_value = {29'd0, flags};
+      ADDR_FLAGS:     read_value = {28'd0, flags};
       default:        address_hit = 1'b0;
     endcase
   end
diff -ru a/rtl/jpe_edge_acc.sv b/rtl/jpe_edge_acc.sv
--- a/rtl/jpe_edge_acc.sv
+++ b/rtl/jpe_edge_acc.sv
@@ -17,7 +17,8 @@
   output logic        en_b,
   output logic        level_b,
   output logic [19:0] time_b,
-  output logic        first_q
+  output logic        first_q,
+  output logic        clamped        // an enabled edge leaves 0..1,048,575, stage 3 timing
 );
 
   // TRANSPORT STAGE
@@ -56,6 +57,22 @@
     end
   endfunction
 
+  // CLAMP FLAG
+  // Bits 21 and 20 of the sum are the two clamp conditions of sat20. The flag
+  // is set from the edge enables as the accumulator takes them, so the term
+  // matches the metal revision's gates.
+  function automatic logic out_of_range(
+    input logic signed [21:0] nominal,
+    input logic [15:0]        offset
+  );
+    logic signed [21:0] sum;
+    sum = nominal + $signed({{6{offset[15]}}, offset});
+    out_of_range = sum[21] || sum[20];
+  endfunction
+
+  assign clamped = (enable_a && played && out_of_range(nominal_a, offset_a))
+                || (enable_b && played && out_of_range(nominal_b, offset_b));
+
   // ACCUMULATOR STAGE
   always_ff @(posedge clk_core or negedge core_rst_n) begin
     if (!core_rst_n) begin
diff -ru a/rtl/jpe_metal_rev.sv b/rtl/jpe_metal_rev.sv
--- a/rtl/jpe_metal_rev.sv
+++ b/rtl/jpe_metal_rev.sv
@@ -1,15 +1,16 @@
 // Metal revision of one level: four bits, each from a tie-low and a tie-high
-// cell placed side by side. The bit's net reaches the tie-low cell in this
-// release, so the field reads 0; a metal-only change moves the net to the
-// tie-high cell of its pair, and no base layer changes. The layout flow keeps
+// cell placed side by side. In metal revision 1 the net of bit 0 reaches its
+// tie-high cell and the other bits' nets their tie-low cells; a metal-only
+// change moves a bit's net between the cells of its pair, and no base layer
+// changes. The layout flow keeps
 // both cells of each pair, their places and their nets (plan, section Spare
 // cells and metal changes).
 module jpe_metal_rev (
   output logic [3:0] revision
 );
 
-  (* keep *) sg13g2_tielo rev0_lo (.L_LO (revision[0]));
-  (* keep *) sg13g2_tiehi rev0_hi (.L_HI ());
+  (* keep *) sg13g2_tielo rev0_lo (.L_LO ());
+  (* keep *) sg13g2_tiehi rev0_hi (.L_HI (revision[0]));
   (* keep *) sg13g2_tielo rev1_lo (.L_LO (revision[1]));
   (* keep *) sg13g2_tiehi rev1_hi (.L_HI ());
   (* keep *) sg13g2_tielo rev2_lo (.L_LO (revision[2]));
