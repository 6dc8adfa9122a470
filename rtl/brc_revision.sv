// Metal revision

module brc_revision (
  output logic [7:0] revision
);

  // Tie each bit to its own kept cell, revision 0x01
  // Each bit has a spare tie cell of the other value placed beside it, so a
  // metal revision moves the bit's wire from one cell to the other.
  (* keep *) sg13g2_tiehi bit0_tie   (.L_HI(revision[0]));
  (* keep *) sg13g2_tielo bit0_spare (.L_LO());
  (* keep *) sg13g2_tielo bit1_tie   (.L_LO(revision[1]));
  (* keep *) sg13g2_tiehi bit1_spare (.L_HI());
  (* keep *) sg13g2_tielo bit2_tie   (.L_LO(revision[2]));
  (* keep *) sg13g2_tiehi bit2_spare (.L_HI());
  (* keep *) sg13g2_tielo bit3_tie   (.L_LO(revision[3]));
  (* keep *) sg13g2_tiehi bit3_spare (.L_HI());
  (* keep *) sg13g2_tielo bit4_tie   (.L_LO(revision[4]));
  (* keep *) sg13g2_tiehi bit4_spare (.L_HI());
  (* keep *) sg13g2_tielo bit5_tie   (.L_LO(revision[5]));
  (* keep *) sg13g2_tiehi bit5_spare (.L_HI());
  (* keep *) sg13g2_tielo bit6_tie   (.L_LO(revision[6]));
  (* keep *) sg13g2_tiehi bit6_spare (.L_HI());
  (* keep *) sg13g2_tielo bit7_tie   (.L_LO(revision[7]));
  (* keep *) sg13g2_tiehi bit7_spare (.L_HI());

endmodule
