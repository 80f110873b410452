// Metal revision of one level: four bits, each from a tie-low and a tie-high
// cell placed side by side. The bit's net reaches the tie-low cell in this
// release, so the field reads 0; a metal-only change moves the net to the
// tie-high cell of its pair, and no base layer changes. The layout flow keeps
// both cells of each pair, their places and their nets (plan, section Spare
// cells and metal changes).
module jpe_metal_rev (
  output logic [3:0] revision
);

  (* keep *) sg13g2_tielo rev0_lo (.L_LO (revision[0]));
  (* keep *) sg13g2_tiehi rev0_hi (.L_HI ());
  (* keep *) sg13g2_tielo rev1_lo (.L_LO (revision[1]));
  (* keep *) sg13g2_tiehi rev1_hi (.L_HI ());
  (* keep *) sg13g2_tielo rev2_lo (.L_LO (revision[2]));
  (* keep *) sg13g2_tiehi rev2_hi (.L_HI ());
  (* keep *) sg13g2_tielo rev3_lo (.L_LO (revision[3]));
  (* keep *) sg13g2_tiehi rev3_hi (.L_HI ());

endmodule
