// Layout revision of the ID register, one pair of kit tie cells a bit
//
// Each bit has a tie-high and a tie-low cell side by side. One drives the bit
// and the other stands with its output open, so a later revision that
// changes metal alone moves the bit's net from one cell to the other. Both
// cells are kept through synthesis and layout, under the same names in every
// revision. Revision 0x1: bit 0 from its tie-high cell, bits 3 to 1 from
// their tie-low cells.

module revision_ties (
  output logic [3:0] revision
);

  logic [3:0] open_output;

  (* keep *) sg13g2_tiehi u_bit0_hi (.L_HI(revision[0]));
  (* keep *) sg13g2_tielo u_bit0_lo (.L_LO(open_output[0]));
  (* keep *) sg13g2_tiehi u_bit1_hi (.L_HI(open_output[1]));
  (* keep *) sg13g2_tielo u_bit1_lo (.L_LO(revision[1]));
  (* keep *) sg13g2_tiehi u_bit2_hi (.L_HI(open_output[2]));
  (* keep *) sg13g2_tielo u_bit2_lo (.L_LO(revision[2]));
  (* keep *) sg13g2_tiehi u_bit3_hi (.L_HI(open_output[3]));
  (* keep *) sg13g2_tielo u_bit3_lo (.L_LO(revision[3]));

endmodule
