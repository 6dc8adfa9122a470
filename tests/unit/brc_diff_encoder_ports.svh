// Signals of every port of brc_diff_encoder, for the benches that connect it
// with .*, and the fields of one line-pair beat of the reference model's
// diff_beats.hex. brc_diff_encoder_tb.sv and brc_table_write_tb.sv include it
// and use the macros inside the module, after BAND_LINES and LOW_LINES.

`ifndef BRC_DIFF_ENCODER_PORTS_SVH
`define BRC_DIFF_ENCODER_PORTS_SVH

`define BRC_DIFF_ENCODER_SIGNALS \
  logic                  pair_valid; \
  logic                  pair_ready; \
  logic [BAND_LINES-1:0] pair_hi0; \
  logic [BAND_LINES-1:0] pair_hi1; \
  logic                  pair_has_hi1; \
  logic [LOW_LINES-1:0]  pair_lo; \
  logic                  pair_first; \
  logic                  pair_last; \
  logic [5:0]            pair_lines; \
  logic                  pair_image_first; \
  logic                  pair_number_lsb; \
  logic                  enc_valid; \
  logic [15:0]           enc_data; \
  logic                  enc_last; \
  logic                  enc_ready; \
  logic [5:0]            enc_width_m1; \
  logic                  enc_image_first; \
  logic                  enc_number_lsb; \
  logic                  tbl_wr_valid; \
  logic [8:0]            tbl_wr_addr; \
  logic [31:0]           tbl_wr_data; \
  logic                  tbl_busy; \
  logic                  a_men; \
  logic                  a_wen; \
  logic                  a_ren; \
  logic [9:0]            a_addr; \
  logic [31:0]           a_din; \
  logic [31:0]           a_bm; \
  logic [31:0]           a_dout; \
  logic                  b_men; \
  logic                  b_wen; \
  logic                  b_ren; \
  logic [9:0]            b_addr; \
  logic [31:0]           b_din; \
  logic [31:0]           b_bm; \
  logic [31:0]           b_dout; \
  logic                  dp_men; \
  logic                  dp_wen; \
  logic                  dp_ren; \
  logic [8:0]            dp_addr; \
  logic [31:0]           dp_din; \
  logic [31:0]           dp_bm; \
  logic [31:0]           dp_dout;

// Unpack the beat at index beat of the array beats
`define BRC_DIFF_ENCODER_BEAT_FIELDS \
  assign pair_first = beats[beat][130]; \
  assign pair_last = beats[beat][129]; \
  assign pair_has_hi1 = beats[beat][128]; \
  assign pair_lines = beats[beat][127:122]; \
  assign pair_image_first = beats[beat][121]; \
  assign pair_number_lsb = beats[beat][120]; \
  assign pair_lo = beats[beat][96 +: LOW_LINES]; \
  assign pair_hi1 = beats[beat][48 +: BAND_LINES]; \
  assign pair_hi0 = beats[beat][0 +: BAND_LINES];

`endif
