// QM coder probability estimation

package brc_qm_pkg;

  typedef struct packed {
    logic [15:0] lsz;
    logic [6:0]  nmps;
    logic [6:0]  nlps;
    logic        switch_mps;
  } qm_row_t;

  // Rows of Table 24 (probability estimation table) of ITU-T Recommendation
  // T.82, Progressive bi-level image compression. Indices 113 to 127 are never
  // reached from a cleared state and return zero.
  function automatic qm_row_t qm_row(input logic [6:0] ss);
    qm_row_t row;
    case (ss)
      7'd0: row = '{16'h5a1d, 7'd1, 7'd1, 1'b1};
      7'd1: row = '{16'h2586, 7'd2, 7'd14, 1'b0};
      7'd2: row = '{16'h1114, 7'd3, 7'd16, 1'b0};
      7'd3: row = '{16'h080b, 7'd4, 7'd18, 1'b0};
      7'd4: row = '{16'h03d8, 7'd5, 7'd20, 1'b0};
      7'd5: row = '{16'h01da, 7'd6, 7'd23, 1'b0};
      7'd6: row = '{16'h00e5, 7'd7, 7'd25, 1'b0};
      7'd7: row = '{16'h006f, 7'd8, 7'd28, 1'b0};
      7'd8: row = '{16'h0036, 7'd9, 7'd30, 1'b0};
      7'd9: row = '{16'h001a, 7'd10, 7'd33, 1'b0};
      7'd10: row = '{16'h000d, 7'd11, 7'd35, 1'b0};
      7'd11: row = '{16'h0006, 7'd12, 7'd9, 1'b0};
      7'd12: row = '{16'h0003, 7'd13, 7'd10, 1'b0};
      7'd13: row = '{16'h0001, 7'd13, 7'd12, 1'b0};
      7'd14: row = '{16'h5a7f, 7'd15, 7'd15, 1'b1};
      7'd15: row = '{16'h3f25, 7'd16, 7'd36, 1'b0};
      7'd16: row = '{16'h2cf2, 7'd17, 7'd38, 1'b0};
      7'd17: row = '{16'h207c, 7'd18, 7'd39, 1'b0};
      7'd18: row = '{16'h17b9, 7'd19, 7'd40, 1'b0};
      7'd19: row = '{16'h1182, 7'd20, 7'd42, 1'b0};
      7'd20: row = '{16'h0cef, 7'd21, 7'd43, 1'b0};
      7'd21: row = '{16'h09a1, 7'd22, 7'd45, 1'b0};
      7'd22: row = '{16'h072f, 7'd23, 7'd46, 1'b0};
      7'd23: row = '{16'h055c, 7'd24, 7'd48, 1'b0};
      7'd24: row = '{16'h0406, 7'd25, 7'd49, 1'b0};
      7'd25: row = '{16'h0303, 7'd26, 7'd51, 1'b0};
      7'd26: row = '{16'h0240, 7'd27, 7'd52, 1'b0};
      7'd27: row = '{16'h01b1, 7'd28, 7'd54, 1'b0};
      7'd28: row = '{16'h0144, 7'd29, 7'd56, 1'b0};
      7'd29: row = '{16'h00f5, 7'd30, 7'd57, 1'b0};
      7'd30: row = '{16'h00b7, 7'd31, 7'd59, 1'b0};
      7'd31: row = '{16'h008a, 7'd32, 7'd60, 1'b0};
      7'd32: row = '{16'h0068, 7'd33, 7'd62, 1'b0};
      7'd33: row = '{16'h004e, 7'd34, 7'd63, 1'b0};
      7'd34: row = '{16'h003b, 7'd35, 7'd32, 1'b0};
      7'd35: row = '{16'h002c, 7'd9, 7'd33, 1'b0};
      7'd36: row = '{16'h5ae1, 7'd37, 7'd37, 1'b1};
      7'd37: row = '{16'h484c, 7'd38, 7'd64, 1'b0};
      7'd38: row = '{16'h3a0d, 7'd39, 7'd65, 1'b0};
      7'd39: row = '{16'h2ef1, 7'd40, 7'd67, 1'b0};
      7'd40: row = '{16'h261f, 7'd41, 7'd68, 1'b0};
      7'd41: row = '{16'h1f33, 7'd42, 7'd69, 1'b0};
      7'd42: row = '{16'h19a8, 7'd43, 7'd70, 1'b0};
      7'd43: row = '{16'h1518, 7'd44, 7'd72, 1'b0};
      7'd44: row = '{16'h1177, 7'd45, 7'd73, 1'b0};
      7'd45: row = '{16'h0e74, 7'd46, 7'd74, 1'b0};
      7'd46: row = '{16'h0bfb, 7'd47, 7'd75, 1'b0};
      7'd47: row = '{16'h09f8, 7'd48, 7'd77, 1'b0};
      7'd48: row = '{16'h0861, 7'd49, 7'd78, 1'b0};
      7'd49: row = '{16'h0706, 7'd50, 7'd79, 1'b0};
      7'd50: row = '{16'h05cd, 7'd51, 7'd48, 1'b0};
      7'd51: row = '{16'h04de, 7'd52, 7'd50, 1'b0};
      7'd52: row = '{16'h040f, 7'd53, 7'd50, 1'b0};
      7'd53: row = '{16'h0363, 7'd54, 7'd51, 1'b0};
      7'd54: row = '{16'h02d4, 7'd55, 7'd52, 1'b0};
      7'd55: row = '{16'h025c, 7'd56, 7'd53, 1'b0};
      7'd56: row = '{16'h01f8, 7'd57, 7'd54, 1'b0};
      7'd57: row = '{16'h01a4, 7'd58, 7'd55, 1'b0};
      7'd58: row = '{16'h0160, 7'd59, 7'd56, 1'b0};
      7'd59: row = '{16'h0125, 7'd60, 7'd57, 1'b0};
      7'd60: row = '{16'h00f6, 7'd61, 7'd58, 1'b0};
      7'd61: row = '{16'h00cb, 7'd62, 7'd59, 1'b0};
      7'd62: row = '{16'h00ab, 7'd63, 7'd61, 1'b0};
      7'd63: row = '{16'h008f, 7'd32, 7'd61, 1'b0};
      7'd64: row = '{16'h5b12, 7'd65, 7'd65, 1'b1};
      7'd65: row = '{16'h4d04, 7'd66, 7'd80, 1'b0};
      7'd66: row = '{16'h412c, 7'd67, 7'd81, 1'b0};
      7'd67: row = '{16'h37d8, 7'd68, 7'd82, 1'b0};
      7'd68: row = '{16'h2fe8, 7'd69, 7'd83, 1'b0};
      7'd69: row = '{16'h293c, 7'd70, 7'd84, 1'b0};
      7'd70: row = '{16'h2379, 7'd71, 7'd86, 1'b0};
      7'd71: row = '{16'h1edf, 7'd72, 7'd87, 1'b0};
      7'd72: row = '{16'h1aa9, 7'd73, 7'd87, 1'b0};
      7'd73: row = '{16'h174e, 7'd74, 7'd72, 1'b0};
      7'd74: row = '{16'h1424, 7'd75, 7'd72, 1'b0};
      7'd75: row = '{16'h119c, 7'd76, 7'd74, 1'b0};
      7'd76: row = '{16'h0f6b, 7'd77, 7'd74, 1'b0};
      7'd77: row = '{16'h0d51, 7'd78, 7'd75, 1'b0};
      7'd78: row = '{16'h0bb6, 7'd79, 7'd77, 1'b0};
      7'd79: row = '{16'h0a40, 7'd48, 7'd77, 1'b0};
      7'd80: row = '{16'h5832, 7'd81, 7'd80, 1'b1};
      7'd81: row = '{16'h4d1c, 7'd82, 7'd88, 1'b0};
      7'd82: row = '{16'h438e, 7'd83, 7'd89, 1'b0};
      7'd83: row = '{16'h3bdd, 7'd84, 7'd90, 1'b0};
      7'd84: row = '{16'h34ee, 7'd85, 7'd91, 1'b0};
      7'd85: row = '{16'h2eae, 7'd86, 7'd92, 1'b0};
      7'd86: row = '{16'h299a, 7'd87, 7'd93, 1'b0};
      7'd87: row = '{16'h2516, 7'd71, 7'd86, 1'b0};
      7'd88: row = '{16'h5570, 7'd89, 7'd88, 1'b1};
      7'd89: row = '{16'h4ca9, 7'd90, 7'd95, 1'b0};
      7'd90: row = '{16'h44d9, 7'd91, 7'd96, 1'b0};
      7'd91: row = '{16'h3e22, 7'd92, 7'd97, 1'b0};
      7'd92: row = '{16'h3824, 7'd93, 7'd99, 1'b0};
      7'd93: row = '{16'h32b4, 7'd94, 7'd99, 1'b0};
      7'd94: row = '{16'h2e17, 7'd86, 7'd93, 1'b0};
      7'd95: row = '{16'h56a8, 7'd96, 7'd95, 1'b1};
      7'd96: row = '{16'h4f46, 7'd97, 7'd101, 1'b0};
      7'd97: row = '{16'h47e5, 7'd98, 7'd102, 1'b0};
      7'd98: row = '{16'h41cf, 7'd99, 7'd103, 1'b0};
      7'd99: row = '{16'h3c3d, 7'd100, 7'd104, 1'b0};
      7'd100: row = '{16'h375e, 7'd93, 7'd99, 1'b0};
      7'd101: row = '{16'h5231, 7'd102, 7'd105, 1'b0};
      7'd102: row = '{16'h4c0f, 7'd103, 7'd106, 1'b0};
      7'd103: row = '{16'h4639, 7'd104, 7'd107, 1'b0};
      7'd104: row = '{16'h415e, 7'd99, 7'd103, 1'b0};
      7'd105: row = '{16'h5627, 7'd106, 7'd105, 1'b1};
      7'd106: row = '{16'h50e7, 7'd107, 7'd108, 1'b0};
      7'd107: row = '{16'h4b85, 7'd103, 7'd109, 1'b0};
      7'd108: row = '{16'h5597, 7'd109, 7'd110, 1'b0};
      7'd109: row = '{16'h504f, 7'd107, 7'd111, 1'b0};
      7'd110: row = '{16'h5a10, 7'd111, 7'd110, 1'b1};
      7'd111: row = '{16'h5522, 7'd109, 7'd112, 1'b0};
      7'd112: row = '{16'h59eb, 7'd111, 7'd112, 1'b1};
      default: row = '{16'h0000, 7'd0, 7'd0, 1'b0};
    endcase
    return row;
  endfunction

  function automatic logic [15:0] qm_lsz(input logic [6:0] ss);
    qm_row_t row;
    row = qm_row(ss);
    return row.lsz;
  endfunction

  function automatic logic [6:0] qm_nmps(input logic [6:0] ss);
    qm_row_t row;
    row = qm_row(ss);
    return row.nmps;
  endfunction

  function automatic logic [6:0] qm_nlps(input logic [6:0] ss);
    qm_row_t row;
    row = qm_row(ss);
    return row.nlps;
  endfunction

  function automatic logic qm_switch(input logic [6:0] ss);
    qm_row_t row;
    row = qm_row(ss);
    return row.switch_mps;
  endfunction

endpackage
