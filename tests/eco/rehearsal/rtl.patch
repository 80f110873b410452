--- a/rtl/jpe_metal_rev.sv
+++ b/rtl/jpe_metal_rev.sv
@@ -8,8 +8,8 @@
   output logic [3:0] revision
 );
 
-  (* keep *) sg13g2_tielo rev0_lo (.L_LO (revision[0]));
-  (* keep *) sg13g2_tiehi rev0_hi (.L_HI ());
+  (* keep *) sg13g2_tielo rev0_lo (.L_LO ());
+  (* keep *) sg13g2_tiehi rev0_hi (.L_HI (revision[0]));
   (* keep *) sg13g2_tielo rev1_lo (.L_LO (revision[1]));
   (* keep *) sg13g2_tiehi rev1_hi (.L_HI ());
   (* keep *) sg13g2_tielo rev2_lo (.L_LO (revision[2]));
