// BRC chip with pads

module brc_chip #(
  parameter int BAND_LINES = 24
) (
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
  output logic        bist_fail,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic        core_in_clk;
  logic        core_in_valid;
  logic        core_in_ready;
  logic [15:0] core_in_data;
  logic        core_out_clk;
  logic        core_out_valid;
  logic        core_out_ready;
  logic [15:0] core_out_data;
  logic        core_ring_clk;
  logic        core_ring_sync_in;
  logic        core_ring_data_in;
  logic        core_ring_sync_out;
  logic        core_ring_data_out;
  logic        core_irq;
  logic        core_bist_done;
  logic        core_bist_fail;
  logic        core_clk;
  logic        core_rst_n;
  logic        core_test_mode;
  logic        core_scan_en;
  logic [3:0]  core_scan_in;
  logic [3:0]  core_scan_out;

  // The pad supply pins stay open here. The Liberty pad cells have none, and
  // the flow joins them to the pad ring supplies by global connection.

  // west edge signal pads
  (* keep *) sg13g2_IOPadIn      u_pad_west_in_clk          (.pad(in_clk), .p2c(core_in_clk));
  (* keep *) sg13g2_IOPadIn      u_pad_west_in_valid        (.pad(in_valid), .p2c(core_in_valid));
  (* keep *) sg13g2_IOPadOut16mA u_pad_west_in_ready        (.pad(in_ready), .c2p(core_in_ready));
  (* keep *) sg13g2_IOPadIn      u_pad_west_in_data0        (.pad(in_data[0]), .p2c(core_in_data[0]));
  (* keep *) sg13g2_IOPadIn      u_pad_west_in_data1        (.pad(in_data[1]), .p2c(core_in_data[1]));
  (* keep *) sg13g2_IOPadIn      u_pad_west_in_data2        (.pad(in_data[2]), .p2c(core_in_data[2]));
  (* keep *) sg13g2_IOPadIn      u_pad_west_in_data3        (.pad(in_data[3]), .p2c(core_in_data[3]));
  (* keep *) sg13g2_IOPadIn      u_pad_west_in_data4        (.pad(in_data[4]), .p2c(core_in_data[4]));
  (* keep *) sg13g2_IOPadIn      u_pad_west_in_data5        (.pad(in_data[5]), .p2c(core_in_data[5]));
  (* keep *) sg13g2_IOPadIn      u_pad_west_in_data6        (.pad(in_data[6]), .p2c(core_in_data[6]));
  (* keep *) sg13g2_IOPadIn      u_pad_west_in_data7        (.pad(in_data[7]), .p2c(core_in_data[7]));
  (* keep *) sg13g2_IOPadIn      u_pad_west_in_data8        (.pad(in_data[8]), .p2c(core_in_data[8]));
  (* keep *) sg13g2_IOPadIn      u_pad_west_in_data9        (.pad(in_data[9]), .p2c(core_in_data[9]));
  (* keep *) sg13g2_IOPadIn      u_pad_west_in_data10       (.pad(in_data[10]), .p2c(core_in_data[10]));
  (* keep *) sg13g2_IOPadIn      u_pad_west_in_data11       (.pad(in_data[11]), .p2c(core_in_data[11]));
  (* keep *) sg13g2_IOPadIn      u_pad_west_in_data12       (.pad(in_data[12]), .p2c(core_in_data[12]));
  (* keep *) sg13g2_IOPadIn      u_pad_west_in_data13       (.pad(in_data[13]), .p2c(core_in_data[13]));
  (* keep *) sg13g2_IOPadIn      u_pad_west_in_data14       (.pad(in_data[14]), .p2c(core_in_data[14]));
  (* keep *) sg13g2_IOPadIn      u_pad_west_in_data15       (.pad(in_data[15]), .p2c(core_in_data[15]));

  // west edge supply pads
  (* keep *) sg13g2_IOPadVdd     u_pad_west_vdd0 ();
  (* keep *) sg13g2_IOPadVss     u_pad_west_vss0 ();
  (* keep *) sg13g2_IOPadVdd     u_pad_west_vdd1 ();
  (* keep *) sg13g2_IOPadIOVdd   u_pad_west_iovdd0 ();
  (* keep *) sg13g2_IOPadIOVss   u_pad_west_iovss0 ();

  // east edge signal pads
  (* keep *) sg13g2_IOPadOut16mA u_pad_east_out_clk         (.pad(out_clk), .c2p(core_out_clk));
  (* keep *) sg13g2_IOPadOut16mA u_pad_east_out_valid       (.pad(out_valid), .c2p(core_out_valid));
  (* keep *) sg13g2_IOPadIn      u_pad_east_out_ready       (.pad(out_ready), .p2c(core_out_ready));
  (* keep *) sg13g2_IOPadOut16mA u_pad_east_out_data0       (.pad(out_data[0]), .c2p(core_out_data[0]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_east_out_data1       (.pad(out_data[1]), .c2p(core_out_data[1]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_east_out_data2       (.pad(out_data[2]), .c2p(core_out_data[2]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_east_out_data3       (.pad(out_data[3]), .c2p(core_out_data[3]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_east_out_data4       (.pad(out_data[4]), .c2p(core_out_data[4]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_east_out_data5       (.pad(out_data[5]), .c2p(core_out_data[5]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_east_out_data6       (.pad(out_data[6]), .c2p(core_out_data[6]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_east_out_data7       (.pad(out_data[7]), .c2p(core_out_data[7]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_east_out_data8       (.pad(out_data[8]), .c2p(core_out_data[8]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_east_out_data9       (.pad(out_data[9]), .c2p(core_out_data[9]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_east_out_data10      (.pad(out_data[10]), .c2p(core_out_data[10]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_east_out_data11      (.pad(out_data[11]), .c2p(core_out_data[11]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_east_out_data12      (.pad(out_data[12]), .c2p(core_out_data[12]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_east_out_data13      (.pad(out_data[13]), .c2p(core_out_data[13]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_east_out_data14      (.pad(out_data[14]), .c2p(core_out_data[14]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_east_out_data15      (.pad(out_data[15]), .c2p(core_out_data[15]));

  // east edge supply pads
  (* keep *) sg13g2_IOPadVss     u_pad_east_vss0 ();
  (* keep *) sg13g2_IOPadVdd     u_pad_east_vdd0 ();
  (* keep *) sg13g2_IOPadVss     u_pad_east_vss1 ();
  (* keep *) sg13g2_IOPadIOVdd   u_pad_east_iovdd0 ();
  (* keep *) sg13g2_IOPadIOVss   u_pad_east_iovss0 ();

  // north edge signal pads
  (* keep *) sg13g2_IOPadIn      u_pad_north_ring_clk       (.pad(ring_clk), .p2c(core_ring_clk));
  (* keep *) sg13g2_IOPadIn      u_pad_north_ring_sync_in   (.pad(ring_sync_in), .p2c(core_ring_sync_in));
  (* keep *) sg13g2_IOPadIn      u_pad_north_ring_data_in   (.pad(ring_data_in), .p2c(core_ring_data_in));
  (* keep *) sg13g2_IOPadOut16mA u_pad_north_ring_sync_out  (.pad(ring_sync_out), .c2p(core_ring_sync_out));
  (* keep *) sg13g2_IOPadOut16mA u_pad_north_ring_data_out  (.pad(ring_data_out), .c2p(core_ring_data_out));
  (* keep *) sg13g2_IOPadOut16mA u_pad_north_irq            (.pad(irq), .c2p(core_irq));
  (* keep *) sg13g2_IOPadOut16mA u_pad_north_bist_done      (.pad(bist_done), .c2p(core_bist_done));
  (* keep *) sg13g2_IOPadOut16mA u_pad_north_bist_fail      (.pad(bist_fail), .c2p(core_bist_fail));

  // north edge supply pads
  (* keep *) sg13g2_IOPadVdd     u_pad_north_vdd0 ();
  (* keep *) sg13g2_IOPadVss     u_pad_north_vss0 ();
  (* keep *) sg13g2_IOPadVdd     u_pad_north_vdd1 ();
  (* keep *) sg13g2_IOPadIOVdd   u_pad_north_iovdd0 ();
  (* keep *) sg13g2_IOPadIOVss   u_pad_north_iovss0 ();

  // south edge signal pads
  (* keep *) sg13g2_IOPadIn      u_pad_south_clk            (.pad(clk), .p2c(core_clk));
  (* keep *) sg13g2_IOPadIn      u_pad_south_rst_n          (.pad(rst_n), .p2c(core_rst_n));
  (* keep *) sg13g2_IOPadIn      u_pad_south_test_mode      (.pad(test_mode), .p2c(core_test_mode));
  (* keep *) sg13g2_IOPadIn      u_pad_south_scan_en        (.pad(scan_en), .p2c(core_scan_en));
  (* keep *) sg13g2_IOPadIn      u_pad_south_scan_in0       (.pad(scan_in[0]), .p2c(core_scan_in[0]));
  (* keep *) sg13g2_IOPadIn      u_pad_south_scan_in1       (.pad(scan_in[1]), .p2c(core_scan_in[1]));
  (* keep *) sg13g2_IOPadIn      u_pad_south_scan_in2       (.pad(scan_in[2]), .p2c(core_scan_in[2]));
  (* keep *) sg13g2_IOPadIn      u_pad_south_scan_in3       (.pad(scan_in[3]), .p2c(core_scan_in[3]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_south_scan_out0      (.pad(scan_out[0]), .c2p(core_scan_out[0]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_south_scan_out1      (.pad(scan_out[1]), .c2p(core_scan_out[1]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_south_scan_out2      (.pad(scan_out[2]), .c2p(core_scan_out[2]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_south_scan_out3      (.pad(scan_out[3]), .c2p(core_scan_out[3]));

  // south edge supply pads
  (* keep *) sg13g2_IOPadVss     u_pad_south_vss0 ();
  (* keep *) sg13g2_IOPadVdd     u_pad_south_vdd0 ();
  (* keep *) sg13g2_IOPadVss     u_pad_south_vss1 ();
  (* keep *) sg13g2_IOPadIOVdd   u_pad_south_iovdd0 ();
  (* keep *) sg13g2_IOPadIOVss   u_pad_south_iovss0 ();

  // core
  brc_core #(
    .BAND_LINES(BAND_LINES)
  ) u_core (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .test_mode    (core_test_mode),
    .scan_en      (core_scan_en),
    .scan_in      (core_scan_in),
    .scan_out     (core_scan_out),
    .in_clk       (core_in_clk),
    .in_valid     (core_in_valid),
    .in_ready     (core_in_ready),
    .in_data      (core_in_data),
    .out_clk      (core_out_clk),
    .out_valid    (core_out_valid),
    .out_ready    (core_out_ready),
    .out_data     (core_out_data),
    .ring_clk     (core_ring_clk),
    .ring_sync_in (core_ring_sync_in),
    .ring_data_in (core_ring_data_in),
    .ring_sync_out(core_ring_sync_out),
    .ring_data_out(core_ring_data_out),
    .irq          (core_irq),
    .bist_done    (core_bist_done),
    .bist_fail    (core_bist_fail)
  );

endmodule
