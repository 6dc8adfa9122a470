// BRC core

module brc_core
  import brc_pkg::*;
#(
  parameter int BAND_LINES = 24,
  localparam int BAND_MACROS = band_macros(BAND_LINES),
  localparam int LW = line_bits(BAND_LINES),
  localparam int LOW_BL = low_lines(BAND_LINES),
  localparam int MACROS = BAND_MACROS + 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        in_clk,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [15:0] in_data,

  output logic        out_clk,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [15:0] out_data,

  input  logic        ring_clk,
  input  logic        ring_sync_in,
  input  logic        ring_data_in,
  output logic        ring_sync_out,
  output logic        ring_data_out,
  output logic        irq,
  output logic        bist_done,
  output logic        bist_fail
);

  localparam int DECODER_MACRO = BAND_MACROS;
  localparam int BASE_MACRO = BAND_MACROS + 1;
  localparam int DIFF_MACRO = BAND_MACROS + 2;
  localparam int TABLE_MACRO = BAND_MACROS + 3;

  // Scan chains are stitched after placement
  assign scan_out = 4'b0000;

  // Clocks and resets
  logic in_clk_core;
  logic ring_clk_core;
  logic chip_rst_n;
  logic core_rst_n;
  logic in_rst_n;
  logic in_clk_rst_n;
  logic ring_rst_n;
  logic core_block;
  logic in_block;
  logic core_soft_reset;
  logic input_soft_reset;
  logic bist_hold;
  logic datapath_clock_on;
  logic datapath_clk;

  // Put the in_clk and ring_clk domains on clk for scan
  brc_clock_mux u_in_clk_mux (
    .clk0   (in_clk),
    .clk1   (clk),
    .select (test_mode),
    .clk_out(in_clk_core)
  );

  brc_clock_mux u_ring_clk_mux (
    .clk0   (ring_clk),
    .clk1   (clk),
    .select (test_mode),
    .clk_out(ring_clk_core)
  );

  brc_reset_ctrl u_reset_ctrl (
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .clk         (clk),
    .in_clk      (in_clk_core),
    .ring_clk    (ring_clk_core),
    .core_soft   (core_soft_reset),
    .in_soft     (input_soft_reset),
    .bist_hold   (bist_hold),
    .chip_rst_n  (chip_rst_n),
    .core_rst_n  (core_rst_n),
    .in_rst_n    (in_rst_n),
    .in_clk_rst_n(in_clk_rst_n),
    .ring_rst_n  (ring_rst_n),
    .core_block  (core_block),
    .in_block    (in_block),
    .datapath_clock_on(datapath_clock_on)
  );

  // Gate the datapath clock during BIST
  brc_clock_gate u_datapath_clock_gate (
    .clk      (clk),
    .enable   (datapath_clock_on),
    .test_mode(test_mode),
    .gated_clk(datapath_clk)
  );

  // Input port
  logic        rx_word_valid;
  logic [15:0] rx_word_data;
  logic        rx_word_ready;

  brc_rx_port u_rx_port (
    .in_clk    (in_clk_core),
    .in_rst_n  (in_clk_rst_n),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_ready  (in_ready),
    .clk       (clk),
    .rst_n     (in_rst_n),
    .word_valid(rx_word_valid),
    .word_data (rx_word_data),
    .word_ready(rx_word_ready)
  );

  // Decoder
  logic          dec_wr_valid;
  logic [LW-1:0] dec_wr_line;
  logic [6:0]    dec_wr_word;
  logic [63:0]   dec_wr_data;
  logic          dec_wr_ready;
  logic          dec_rd_valid;
  logic [LW-1:0] dec_rd_line;
  logic [6:0]    dec_rd_word;
  logic          dec_rd_ready;
  logic          dec_rd_data_valid;
  logic [63:0]   dec_rd_data;
  logic          band_close;
  logic          band_close_half;
  logic [5:0]    band_close_lines;
  logic [12:0]   band_close_width;
  logic          band_close_first;
  logic          band_close_number_lsb;
  logic [1:0]    half_free;
  logic          image_done;
  logic          stream_error;

  logic          decoder_a_men;
  logic          decoder_a_wen;
  logic          decoder_a_ren;
  logic [8:0]    decoder_a_addr;
  logic [15:0]   decoder_a_din;
  logic [15:0]   decoder_a_bm;
  logic [15:0]   decoder_a_dout;
  logic          decoder_b_men;
  logic          decoder_b_wen;
  logic          decoder_b_ren;
  logic [8:0]    decoder_b_addr;
  logic [15:0]   decoder_b_din;
  logic [15:0]   decoder_b_bm;
  logic [15:0]   decoder_b_dout;

  brc_decoder #(
    .BAND_LINES(BAND_LINES)
  ) u_decoder (
    .clk                  (datapath_clk),
    .rst_n                (core_rst_n),
    .port_rst_n           (in_rst_n),
    .src_block            (in_block),
    .word_valid           (rx_word_valid),
    .word_data            (rx_word_data),
    .word_ready           (rx_word_ready),
    .dec_wr_valid         (dec_wr_valid),
    .dec_wr_line          (dec_wr_line),
    .dec_wr_word          (dec_wr_word),
    .dec_wr_data          (dec_wr_data),
    .dec_wr_ready         (dec_wr_ready),
    .dec_rd_valid         (dec_rd_valid),
    .dec_rd_line          (dec_rd_line),
    .dec_rd_word          (dec_rd_word),
    .dec_rd_ready         (dec_rd_ready),
    .dec_rd_data_valid    (dec_rd_data_valid),
    .dec_rd_data          (dec_rd_data),
    .band_close           (band_close),
    .band_close_half      (band_close_half),
    .band_close_lines     (band_close_lines),
    .band_close_width     (band_close_width),
    .band_close_first     (band_close_first),
    .band_close_number_lsb(band_close_number_lsb),
    .half_free            (half_free),
    .image_done           (image_done),
    .stream_error         (stream_error),
    .a_men                (decoder_a_men),
    .a_wen                (decoder_a_wen),
    .a_ren                (decoder_a_ren),
    .a_addr               (decoder_a_addr),
    .a_din                (decoder_a_din),
    .a_bm                 (decoder_a_bm),
    .a_dout               (decoder_a_dout),
    .b_men                (decoder_b_men),
    .b_wen                (decoder_b_wen),
    .b_ren                (decoder_b_ren),
    .b_addr               (decoder_b_addr),
    .b_din                (decoder_b_din),
    .b_bm                 (decoder_b_bm),
    .b_dout               (decoder_b_dout)
  );

  // Band buffer
  logic                            tr_rd_valid;
  logic [LW-1:0]                   tr_rd_line;
  logic [6:0]                      tr_rd_word;
  logic                            tr_rd_ready;
  logic                            tr_rd_data_valid;
  logic [63:0]                     tr_rd_data;
  logic                            band_valid;
  logic                            band_half;
  logic [5:0]                      band_lines;
  logic [12:0]                     band_width;
  logic                            band_first;
  logic                            band_number_lsb;
  logic                            band_release;
  logic [BAND_MACROS-1:0]          band_men;
  logic [BAND_MACROS-1:0]          band_wen;
  logic [BAND_MACROS-1:0]          band_ren;
  logic [BAND_MACROS-1:0][9:0]     band_addr;
  logic [BAND_MACROS-1:0][63:0]    band_din;
  logic [BAND_MACROS-1:0][63:0]    band_bm;
  logic [BAND_MACROS-1:0][63:0]    band_dout;

  brc_band_buffer #(
    .BAND_LINES(BAND_LINES)
  ) u_band_buffer (
    .clk                  (datapath_clk),
    .rst_n                (core_rst_n),
    .dec_wr_valid         (dec_wr_valid),
    .dec_wr_line          (dec_wr_line),
    .dec_wr_word          (dec_wr_word),
    .dec_wr_data          (dec_wr_data),
    .dec_wr_ready         (dec_wr_ready),
    .dec_rd_valid         (dec_rd_valid),
    .dec_rd_line          (dec_rd_line),
    .dec_rd_word          (dec_rd_word),
    .dec_rd_ready         (dec_rd_ready),
    .dec_rd_data_valid    (dec_rd_data_valid),
    .dec_rd_data          (dec_rd_data),
    .band_close           (band_close),
    .band_close_half      (band_close_half),
    .band_close_lines     (band_close_lines),
    .band_close_width     (band_close_width),
    .band_close_first     (band_close_first),
    .band_close_number_lsb(band_close_number_lsb),
    .half_free            (half_free),
    .tr_rd_valid          (tr_rd_valid),
    .tr_rd_line           (tr_rd_line),
    .tr_rd_word           (tr_rd_word),
    .tr_rd_ready          (tr_rd_ready),
    .tr_rd_data_valid     (tr_rd_data_valid),
    .tr_rd_data           (tr_rd_data),
    .band_valid           (band_valid),
    .band_half            (band_half),
    .band_lines           (band_lines),
    .band_width           (band_width),
    .band_first           (band_first),
    .band_number_lsb      (band_number_lsb),
    .band_release         (band_release),
    .sram_men             (band_men),
    .sram_wen             (band_wen),
    .sram_ren             (band_ren),
    .sram_addr            (band_addr),
    .sram_din             (band_din),
    .sram_bm              (band_bm),
    .sram_dout            (band_dout)
  );

  // Transposer
  logic                  rot_valid;
  logic [BAND_LINES-1:0] rot_data;
  logic                  rot_ready;
  logic                  rot_first;
  logic                  rot_last;
  logic [5:0]            rot_lines;
  logic                  rot_image_first;
  logic                  rot_number_lsb;

  brc_transposer #(
    .BAND_LINES(BAND_LINES)
  ) u_transposer (
    .clk             (datapath_clk),
    .rst_n           (core_rst_n),
    .band_valid      (band_valid),
    .band_half       (band_half),
    .band_lines      (band_lines),
    .band_width      (band_width),
    .band_first      (band_first),
    .band_number_lsb (band_number_lsb),
    .band_release    (band_release),
    .tr_rd_valid     (tr_rd_valid),
    .tr_rd_line      (tr_rd_line),
    .tr_rd_word      (tr_rd_word),
    .tr_rd_ready     (tr_rd_ready),
    .tr_rd_data_valid(tr_rd_data_valid),
    .tr_rd_data      (tr_rd_data),
    .rot_valid       (rot_valid),
    .rot_data        (rot_data),
    .rot_ready       (rot_ready),
    .rot_first       (rot_first),
    .rot_last        (rot_last),
    .rot_lines       (rot_lines),
    .rot_image_first (rot_image_first),
    .rot_number_lsb  (rot_number_lsb)
  );

  // Resolution-reduction filter
  logic                  lo_valid;
  logic [LOW_BL-1:0]     lo_data;
  logic                  lo_ready;
  logic                  lo_first;
  logic                  lo_last;
  logic [5:0]            lo_lines;
  logic                  lo_image_first;
  logic                  lo_number_lsb;
  logic                  pair_valid;
  logic                  pair_ready;
  logic [BAND_LINES-1:0] pair_hi0;
  logic [BAND_LINES-1:0] pair_hi1;
  logic                  pair_has_hi1;
  logic [LOW_BL-1:0]     pair_lo;
  logic                  pair_first;
  logic                  pair_last;
  logic [5:0]            pair_lines;
  logic                  pair_image_first;
  logic                  pair_number_lsb;

  brc_rr_filter #(
    .BAND_LINES(BAND_LINES)
  ) u_rr_filter (
    .clk             (datapath_clk),
    .rst_n           (core_rst_n),
    .rot_valid       (rot_valid),
    .rot_data        (rot_data),
    .rot_ready       (rot_ready),
    .rot_first       (rot_first),
    .rot_last        (rot_last),
    .rot_lines       (rot_lines),
    .rot_image_first (rot_image_first),
    .rot_number_lsb  (rot_number_lsb),
    .lo_valid        (lo_valid),
    .lo_data         (lo_data),
    .lo_ready        (lo_ready),
    .lo_first        (lo_first),
    .lo_last         (lo_last),
    .lo_lines        (lo_lines),
    .lo_image_first  (lo_image_first),
    .lo_number_lsb   (lo_number_lsb),
    .pair_valid      (pair_valid),
    .pair_ready      (pair_ready),
    .pair_hi0        (pair_hi0),
    .pair_hi1        (pair_hi1),
    .pair_has_hi1    (pair_has_hi1),
    .pair_lo         (pair_lo),
    .pair_first      (pair_first),
    .pair_last       (pair_last),
    .pair_lines      (pair_lines),
    .pair_image_first(pair_image_first),
    .pair_number_lsb (pair_number_lsb)
  );

  // Base layer encoder
  logic        base_valid;
  logic [15:0] base_data;
  logic        base_last;
  logic        base_ready;
  logic [5:0]  base_width_m1;
  logic        base_image_first;
  logic        base_number_lsb;

  logic        base_a_men;
  logic        base_a_wen;
  logic        base_a_ren;
  logic [8:0]  base_a_addr;
  logic [15:0] base_a_din;
  logic [15:0] base_a_bm;
  logic [15:0] base_a_dout;
  logic        base_b_men;
  logic        base_b_wen;
  logic        base_b_ren;
  logic [8:0]  base_b_addr;
  logic [15:0] base_b_din;
  logic [15:0] base_b_bm;
  logic [15:0] base_b_dout;

  brc_base_encoder #(
    .BAND_LINES(BAND_LINES)
  ) u_base_encoder (
    .clk            (datapath_clk),
    .rst_n          (core_rst_n),
    .lo_valid       (lo_valid),
    .lo_ready       (lo_ready),
    .lo_data        (lo_data),
    .lo_first       (lo_first),
    .lo_last        (lo_last),
    .lo_lines       (lo_lines),
    .lo_image_first (lo_image_first),
    .lo_number_lsb  (lo_number_lsb),
    .enc_valid      (base_valid),
    .enc_data       (base_data),
    .enc_last       (base_last),
    .enc_ready      (base_ready),
    .enc_width_m1   (base_width_m1),
    .enc_image_first(base_image_first),
    .enc_number_lsb (base_number_lsb),
    .a_men          (base_a_men),
    .a_wen          (base_a_wen),
    .a_ren          (base_a_ren),
    .a_addr         (base_a_addr),
    .a_din          (base_a_din),
    .a_bm           (base_a_bm),
    .a_dout         (base_a_dout),
    .b_men          (base_b_men),
    .b_wen          (base_b_wen),
    .b_ren          (base_b_ren),
    .b_addr         (base_b_addr),
    .b_din          (base_b_din),
    .b_bm           (base_b_bm),
    .b_dout         (base_b_dout)
  );

  // Differential layer encoder
  logic        diff_valid;
  logic [15:0] diff_data;
  logic        diff_last;
  logic        diff_ready;
  logic [5:0]  diff_width_m1;
  logic        diff_image_first;
  logic        diff_number_lsb;
  logic        tbl_wr_valid;
  logic [8:0]  tbl_wr_addr;
  logic [31:0] tbl_wr_data;
  logic        tbl_busy;

  logic        diff_a_men;
  logic        diff_a_wen;
  logic        diff_a_ren;
  logic [9:0]  diff_a_addr;
  logic [31:0] diff_a_din;
  logic [31:0] diff_a_bm;
  logic [31:0] diff_a_dout;
  logic        diff_b_men;
  logic        diff_b_wen;
  logic        diff_b_ren;
  logic [9:0]  diff_b_addr;
  logic [31:0] diff_b_din;
  logic [31:0] diff_b_bm;
  logic [31:0] diff_b_dout;
  logic        table_men;
  logic        table_wen;
  logic        table_ren;
  logic [8:0]  table_addr;
  logic [31:0] table_din;
  logic [31:0] table_bm;
  logic [31:0] table_dout;

  brc_diff_encoder #(
    .BAND_LINES(BAND_LINES)
  ) u_diff_encoder (
    .clk             (datapath_clk),
    .rst_n           (core_rst_n),
    .pair_valid      (pair_valid),
    .pair_ready      (pair_ready),
    .pair_hi0        (pair_hi0),
    .pair_hi1        (pair_hi1),
    .pair_has_hi1    (pair_has_hi1),
    .pair_lo         (pair_lo),
    .pair_first      (pair_first),
    .pair_last       (pair_last),
    .pair_lines      (pair_lines),
    .pair_image_first(pair_image_first),
    .pair_number_lsb (pair_number_lsb),
    .enc_valid       (diff_valid),
    .enc_data        (diff_data),
    .enc_last        (diff_last),
    .enc_ready       (diff_ready),
    .enc_width_m1    (diff_width_m1),
    .enc_image_first (diff_image_first),
    .enc_number_lsb  (diff_number_lsb),
    .tbl_wr_valid    (tbl_wr_valid),
    .tbl_wr_addr     (tbl_wr_addr),
    .tbl_wr_data     (tbl_wr_data),
    .tbl_busy        (tbl_busy),
    .a_men           (diff_a_men),
    .a_wen           (diff_a_wen),
    .a_ren           (diff_a_ren),
    .a_addr          (diff_a_addr),
    .a_din           (diff_a_din),
    .a_bm            (diff_a_bm),
    .a_dout          (diff_a_dout),
    .b_men           (diff_b_men),
    .b_wen           (diff_b_wen),
    .b_ren           (diff_b_ren),
    .b_addr          (diff_b_addr),
    .b_din           (diff_b_din),
    .b_bm            (diff_b_bm),
    .b_dout          (diff_b_dout),
    .dp_men          (table_men),
    .dp_wen          (table_wen),
    .dp_ren          (table_ren),
    .dp_addr         (table_addr),
    .dp_din          (table_din),
    .dp_bm           (table_bm),
    .dp_dout         (table_dout)
  );

  // Output stage
  logic        tx_word_valid;
  logic [15:0] tx_word_data;
  logic        tx_word_ready;

  brc_out_merge u_out_merge (
    .clk             (datapath_clk),
    .rst_n           (core_rst_n),
    .base_valid      (base_valid),
    .base_data       (base_data),
    .base_last       (base_last),
    .base_ready      (base_ready),
    .base_width_m1   (base_width_m1),
    .base_image_first(base_image_first),
    .base_number_lsb (base_number_lsb),
    .diff_valid      (diff_valid),
    .diff_data       (diff_data),
    .diff_last       (diff_last),
    .diff_ready      (diff_ready),
    .diff_width_m1   (diff_width_m1),
    .diff_image_first(diff_image_first),
    .diff_number_lsb (diff_number_lsb),
    .word_valid      (tx_word_valid),
    .word_data       (tx_word_data),
    .word_ready      (tx_word_ready)
  );

  brc_tx_port u_tx_port (
    .clk       (clk),
    .rst_n     (chip_rst_n),
    .core_rst_n(core_rst_n),
    .core_block(core_block),
    .word_valid(tx_word_valid),
    .word_data (tx_word_data),
    .word_ready(tx_word_ready),
    .out_clk   (out_clk),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_ready (out_ready)
  );

  // Register ring and register file
  logic              request_toggle;
  logic              request_write;
  logic [6:0]        request_address;
  logic [31:0]       request_data;
  logic              overrun_toggle;
  logic              response_toggle;
  logic [31:0]       response_data;
  logic              status_irq;
  logic              status_bist_done;
  logic              status_bist_fail;
  logic              bist_start;
  logic              bist_running;
  logic              bist_level_done;
  logic              bist_level_fail;
  logic [MACROS-1:0] bist_fail_mask;

  brc_ring_port u_ring_port (
    .ring_clk        (ring_clk_core),
    .rst_n           (ring_rst_n),
    .ring_sync_in    (ring_sync_in),
    .ring_data_in    (ring_data_in),
    .ring_sync_out   (ring_sync_out),
    .ring_data_out   (ring_data_out),
    .irq             (irq),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .overrun_toggle  (overrun_toggle),
    .response_toggle (response_toggle),
    .response_data   (response_data),
    .status_irq      (status_irq),
    .status_bist_done(status_bist_done),
    .status_bist_fail(status_bist_fail)
  );

  brc_regfile #(
    .BIST_MACROS(MACROS)
  ) u_regfile (
    .clk             (clk),
    .rst_n           (chip_rst_n),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .overrun_toggle  (overrun_toggle),
    .response_toggle (response_toggle),
    .response_data   (response_data),
    .status_irq      (status_irq),
    .status_bist_done(status_bist_done),
    .status_bist_fail(status_bist_fail),
    .core_soft_reset (core_soft_reset),
    .input_soft_reset(input_soft_reset),
    .core_in_reset   (core_block),
    .bist_start      (bist_start),
    .bist_running    (bist_running),
    .bist_done       (bist_level_done),
    .bist_fail       (bist_level_fail),
    .bist_fail_macros(bist_fail_mask),
    .image_done      (image_done),
    .stream_error    (stream_error),
    .band_close      (band_close),
    .tbl_wr_valid    (tbl_wr_valid),
    .tbl_wr_addr     (tbl_wr_addr),
    .tbl_wr_data     (tbl_wr_data),
    .tbl_busy        (tbl_busy)
  );

  // Memory BIST controller
  logic [MACROS-1:0] macro_fail;
  logic [MACROS-1:0] macro_enable;
  logic              bist_clear;
  logic              bist_op_write;
  logic              bist_op_read;
  logic [9:0]        bist_op_addr;
  logic              bist_op_data;

  brc_mbist_ctrl #(
    .BAND_MACROS(BAND_MACROS)
  ) u_mbist_ctrl (
    .clk         (clk),
    .rst_n       (chip_rst_n),
    .start       (bist_start),
    .macro_fail  (macro_fail),
    .macro_enable(macro_enable),
    .clear       (bist_clear),
    .op_write    (bist_op_write),
    .op_read     (bist_op_read),
    .op_addr     (bist_op_addr),
    .op_data     (bist_op_data),
    .running     (bist_running),
    .done        (bist_level_done),
    .fail        (bist_level_fail),
    .fail_mask   (bist_fail_mask),
    .bist_hold   (bist_hold)
  );

  // Band-buffer macros
  for (genvar m = 0; m < BAND_MACROS; m++) begin : g_band
    logic        bist_en;
    logic        bist_men;
    logic        bist_wen;
    logic        bist_ren;
    logic [9:0]  bist_addr;
    logic [63:0] bist_din;
    logic [63:0] bist_bm;

    brc_mbist_collar #(
      .ADDR_WIDTH(10),
      .DATA_WIDTH(64),
      .PORTS     (1)
    ) u_collar (
      .clk        (clk),
      .rst_n      (chip_rst_n),
      .enable     (macro_enable[m]),
      .clear      (bist_clear),
      .op_write   (bist_op_write),
      .op_read    (bist_op_read),
      .op_addr    (bist_op_addr),
      .op_data    (bist_op_data),
      .a_bist_en  (bist_en),
      .a_bist_men (bist_men),
      .a_bist_wen (bist_wen),
      .a_bist_ren (bist_ren),
      .a_bist_addr(bist_addr),
      .a_bist_din (bist_din),
      .a_bist_bm  (bist_bm),
      .b_bist_en  (),
      .b_bist_men (),
      .b_bist_wen (),
      .b_bist_ren (),
      .b_bist_addr(),
      .b_bist_din (),
      .b_bist_bm  (),
      .read_data  (band_dout[m]),
      .fail       (macro_fail[m])
    );

    brc_sram_1p_1024x64 u_sram (
      .clk      (clk),
      .test_mode(test_mode),
      .block    (core_block),
      .men      (band_men[m]),
      .wen      (band_wen[m]),
      .ren      (band_ren[m]),
      .addr     (band_addr[m]),
      .din      (band_din[m]),
      .bm       (band_bm[m]),
      .dout     (band_dout[m]),
      .bist_en  (bist_en),
      .bist_men (bist_men),
      .bist_wen (bist_wen),
      .bist_ren (bist_ren),
      .bist_addr(bist_addr),
      .bist_din (bist_din),
      .bist_bm  (bist_bm)
    );
  end

  // Decoder state macro
  logic        decoder_a_bist_en;
  logic        decoder_a_bist_men;
  logic        decoder_a_bist_wen;
  logic        decoder_a_bist_ren;
  logic [8:0]  decoder_a_bist_addr;
  logic [15:0] decoder_a_bist_din;
  logic [15:0] decoder_a_bist_bm;
  logic        decoder_b_bist_en;
  logic        decoder_b_bist_men;
  logic        decoder_b_bist_wen;
  logic        decoder_b_bist_ren;
  logic [8:0]  decoder_b_bist_addr;
  logic [15:0] decoder_b_bist_din;
  logic [15:0] decoder_b_bist_bm;

  brc_mbist_collar #(
    .ADDR_WIDTH(9),
    .DATA_WIDTH(16),
    .PORTS     (2)
  ) u_decoder_collar (
    .clk        (clk),
    .rst_n      (chip_rst_n),
    .enable     (macro_enable[DECODER_MACRO]),
    .clear      (bist_clear),
    .op_write   (bist_op_write),
    .op_read    (bist_op_read),
    .op_addr    (bist_op_addr),
    .op_data    (bist_op_data),
    .a_bist_en  (decoder_a_bist_en),
    .a_bist_men (decoder_a_bist_men),
    .a_bist_wen (decoder_a_bist_wen),
    .a_bist_ren (decoder_a_bist_ren),
    .a_bist_addr(decoder_a_bist_addr),
    .a_bist_din (decoder_a_bist_din),
    .a_bist_bm  (decoder_a_bist_bm),
    .b_bist_en  (decoder_b_bist_en),
    .b_bist_men (decoder_b_bist_men),
    .b_bist_wen (decoder_b_bist_wen),
    .b_bist_ren (decoder_b_bist_ren),
    .b_bist_addr(decoder_b_bist_addr),
    .b_bist_din (decoder_b_bist_din),
    .b_bist_bm  (decoder_b_bist_bm),
    .read_data  (decoder_b_dout),
    .fail       (macro_fail[DECODER_MACRO])
  );

  brc_sram_2p_512x16 u_decoder_sram (
    .clk        (clk),
    .test_mode  (test_mode),
    .block      (core_block),
    .a_men      (decoder_a_men),
    .a_wen      (decoder_a_wen),
    .a_ren      (decoder_a_ren),
    .a_addr     (decoder_a_addr),
    .a_din      (decoder_a_din),
    .a_bm       (decoder_a_bm),
    .a_dout     (decoder_a_dout),
    .b_men      (decoder_b_men),
    .b_wen      (decoder_b_wen),
    .b_ren      (decoder_b_ren),
    .b_addr     (decoder_b_addr),
    .b_din      (decoder_b_din),
    .b_bm       (decoder_b_bm),
    .b_dout     (decoder_b_dout),
    .a_bist_en  (decoder_a_bist_en),
    .a_bist_men (decoder_a_bist_men),
    .a_bist_wen (decoder_a_bist_wen),
    .a_bist_ren (decoder_a_bist_ren),
    .a_bist_addr(decoder_a_bist_addr),
    .a_bist_din (decoder_a_bist_din),
    .a_bist_bm  (decoder_a_bist_bm),
    .b_bist_en  (decoder_b_bist_en),
    .b_bist_men (decoder_b_bist_men),
    .b_bist_wen (decoder_b_bist_wen),
    .b_bist_ren (decoder_b_bist_ren),
    .b_bist_addr(decoder_b_bist_addr),
    .b_bist_din (decoder_b_bist_din),
    .b_bist_bm  (decoder_b_bist_bm)
  );

  // Base state macro
  logic        base_a_bist_en;
  logic        base_a_bist_men;
  logic        base_a_bist_wen;
  logic        base_a_bist_ren;
  logic [8:0]  base_a_bist_addr;
  logic [15:0] base_a_bist_din;
  logic [15:0] base_a_bist_bm;
  logic        base_b_bist_en;
  logic        base_b_bist_men;
  logic        base_b_bist_wen;
  logic        base_b_bist_ren;
  logic [8:0]  base_b_bist_addr;
  logic [15:0] base_b_bist_din;
  logic [15:0] base_b_bist_bm;

  brc_mbist_collar #(
    .ADDR_WIDTH(9),
    .DATA_WIDTH(16),
    .PORTS     (2)
  ) u_base_collar (
    .clk        (clk),
    .rst_n      (chip_rst_n),
    .enable     (macro_enable[BASE_MACRO]),
    .clear      (bist_clear),
    .op_write   (bist_op_write),
    .op_read    (bist_op_read),
    .op_addr    (bist_op_addr),
    .op_data    (bist_op_data),
    .a_bist_en  (base_a_bist_en),
    .a_bist_men (base_a_bist_men),
    .a_bist_wen (base_a_bist_wen),
    .a_bist_ren (base_a_bist_ren),
    .a_bist_addr(base_a_bist_addr),
    .a_bist_din (base_a_bist_din),
    .a_bist_bm  (base_a_bist_bm),
    .b_bist_en  (base_b_bist_en),
    .b_bist_men (base_b_bist_men),
    .b_bist_wen (base_b_bist_wen),
    .b_bist_ren (base_b_bist_ren),
    .b_bist_addr(base_b_bist_addr),
    .b_bist_din (base_b_bist_din),
    .b_bist_bm  (base_b_bist_bm),
    .read_data  (base_b_dout),
    .fail       (macro_fail[BASE_MACRO])
  );

  brc_sram_2p_512x16 u_base_sram (
    .clk        (clk),
    .test_mode  (test_mode),
    .block      (core_block),
    .a_men      (base_a_men),
    .a_wen      (base_a_wen),
    .a_ren      (base_a_ren),
    .a_addr     (base_a_addr),
    .a_din      (base_a_din),
    .a_bm       (base_a_bm),
    .a_dout     (base_a_dout),
    .b_men      (base_b_men),
    .b_wen      (base_b_wen),
    .b_ren      (base_b_ren),
    .b_addr     (base_b_addr),
    .b_din      (base_b_din),
    .b_bm       (base_b_bm),
    .b_dout     (base_b_dout),
    .a_bist_en  (base_a_bist_en),
    .a_bist_men (base_a_bist_men),
    .a_bist_wen (base_a_bist_wen),
    .a_bist_ren (base_a_bist_ren),
    .a_bist_addr(base_a_bist_addr),
    .a_bist_din (base_a_bist_din),
    .a_bist_bm  (base_a_bist_bm),
    .b_bist_en  (base_b_bist_en),
    .b_bist_men (base_b_bist_men),
    .b_bist_wen (base_b_bist_wen),
    .b_bist_ren (base_b_bist_ren),
    .b_bist_addr(base_b_bist_addr),
    .b_bist_din (base_b_bist_din),
    .b_bist_bm  (base_b_bist_bm)
  );

  // Differential state macro
  logic        diff_a_bist_en;
  logic        diff_a_bist_men;
  logic        diff_a_bist_wen;
  logic        diff_a_bist_ren;
  logic [9:0]  diff_a_bist_addr;
  logic [31:0] diff_a_bist_din;
  logic [31:0] diff_a_bist_bm;
  logic        diff_b_bist_en;
  logic        diff_b_bist_men;
  logic        diff_b_bist_wen;
  logic        diff_b_bist_ren;
  logic [9:0]  diff_b_bist_addr;
  logic [31:0] diff_b_bist_din;
  logic [31:0] diff_b_bist_bm;

  brc_mbist_collar #(
    .ADDR_WIDTH(10),
    .DATA_WIDTH(32),
    .PORTS     (2)
  ) u_diff_collar (
    .clk        (clk),
    .rst_n      (chip_rst_n),
    .enable     (macro_enable[DIFF_MACRO]),
    .clear      (bist_clear),
    .op_write   (bist_op_write),
    .op_read    (bist_op_read),
    .op_addr    (bist_op_addr),
    .op_data    (bist_op_data),
    .a_bist_en  (diff_a_bist_en),
    .a_bist_men (diff_a_bist_men),
    .a_bist_wen (diff_a_bist_wen),
    .a_bist_ren (diff_a_bist_ren),
    .a_bist_addr(diff_a_bist_addr),
    .a_bist_din (diff_a_bist_din),
    .a_bist_bm  (diff_a_bist_bm),
    .b_bist_en  (diff_b_bist_en),
    .b_bist_men (diff_b_bist_men),
    .b_bist_wen (diff_b_bist_wen),
    .b_bist_ren (diff_b_bist_ren),
    .b_bist_addr(diff_b_bist_addr),
    .b_bist_din (diff_b_bist_din),
    .b_bist_bm  (diff_b_bist_bm),
    .read_data  (diff_b_dout),
    .fail       (macro_fail[DIFF_MACRO])
  );

  brc_sram_2p_1024x32 u_diff_sram (
    .clk        (clk),
    .test_mode  (test_mode),
    .block      (core_block),
    .a_men      (diff_a_men),
    .a_wen      (diff_a_wen),
    .a_ren      (diff_a_ren),
    .a_addr     (diff_a_addr),
    .a_din      (diff_a_din),
    .a_bm       (diff_a_bm),
    .a_dout     (diff_a_dout),
    .b_men      (diff_b_men),
    .b_wen      (diff_b_wen),
    .b_ren      (diff_b_ren),
    .b_addr     (diff_b_addr),
    .b_din      (diff_b_din),
    .b_bm       (diff_b_bm),
    .b_dout     (diff_b_dout),
    .a_bist_en  (diff_a_bist_en),
    .a_bist_men (diff_a_bist_men),
    .a_bist_wen (diff_a_bist_wen),
    .a_bist_ren (diff_a_bist_ren),
    .a_bist_addr(diff_a_bist_addr),
    .a_bist_din (diff_a_bist_din),
    .a_bist_bm  (diff_a_bist_bm),
    .b_bist_en  (diff_b_bist_en),
    .b_bist_men (diff_b_bist_men),
    .b_bist_wen (diff_b_bist_wen),
    .b_bist_ren (diff_b_bist_ren),
    .b_bist_addr(diff_b_bist_addr),
    .b_bist_din (diff_b_bist_din),
    .b_bist_bm  (diff_b_bist_bm)
  );

  // Prediction table macro
  logic        table_bist_en;
  logic        table_bist_men;
  logic        table_bist_wen;
  logic        table_bist_ren;
  logic [8:0]  table_bist_addr;
  logic [31:0] table_bist_din;
  logic [31:0] table_bist_bm;

  brc_mbist_collar #(
    .ADDR_WIDTH(9),
    .DATA_WIDTH(32),
    .PORTS     (1)
  ) u_table_collar (
    .clk        (clk),
    .rst_n      (chip_rst_n),
    .enable     (macro_enable[TABLE_MACRO]),
    .clear      (bist_clear),
    .op_write   (bist_op_write),
    .op_read    (bist_op_read),
    .op_addr    (bist_op_addr),
    .op_data    (bist_op_data),
    .a_bist_en  (table_bist_en),
    .a_bist_men (table_bist_men),
    .a_bist_wen (table_bist_wen),
    .a_bist_ren (table_bist_ren),
    .a_bist_addr(table_bist_addr),
    .a_bist_din (table_bist_din),
    .a_bist_bm  (table_bist_bm),
    .b_bist_en  (),
    .b_bist_men (),
    .b_bist_wen (),
    .b_bist_ren (),
    .b_bist_addr(),
    .b_bist_din (),
    .b_bist_bm  (),
    .read_data  (table_dout),
    .fail       (macro_fail[TABLE_MACRO])
  );

  brc_sram_1p_512x32 u_table_sram (
    .clk      (clk),
    .test_mode(test_mode),
    .block    (core_block),
    .men      (table_men),
    .wen      (table_wen),
    .ren      (table_ren),
    .addr     (table_addr),
    .din      (table_din),
    .bm       (table_bm),
    .dout     (table_dout),
    .bist_en  (table_bist_en),
    .bist_men (table_bist_men),
    .bist_wen (table_bist_wen),
    .bist_ren (table_bist_ren),
    .bist_addr(table_bist_addr),
    .bist_din (table_bist_din),
    .bist_bm  (table_bist_bm)
  );

  // Check that every unit raises MEN exactly with a read or a write
  men_request: assert property (
    @(posedge clk)
    {band_men, decoder_a_men, decoder_b_men, base_a_men, base_b_men, diff_a_men, diff_b_men, table_men}
      == ({band_ren, decoder_a_ren, decoder_b_ren, base_a_ren, base_b_ren, diff_a_ren, diff_b_ren, table_ren}
        | {band_wen, decoder_a_wen, decoder_b_wen, base_a_wen, base_b_wen, diff_a_wen, diff_b_wen, table_wen})
  ) else $error("brc_core: an SRAM MEN differs from its unit's read or write");

endmodule
