// Register file

module brc_regfile #(
  parameter int BIST_MACROS = 9
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Request from the ring port
  input  logic                   request_toggle,
  input  logic                   request_write,
  input  logic [6:0]             request_address,
  input  logic [31:0]            request_data,
  input  logic                   overrun_toggle,

  // Response and status to the ring port
  output logic                   response_toggle,
  output logic [31:0]            response_data,
  output logic                   status_irq,
  output logic                   status_bist_done,
  output logic                   status_bist_fail,

  // Reset bits
  output logic                   core_soft_reset,
  output logic                   input_soft_reset,
  input  logic                   core_in_reset,

  // BIST controller
  output logic                   bist_start,
  input  logic                   bist_running,
  input  logic                   bist_done,
  input  logic                   bist_fail,
  input  logic [BIST_MACROS-1:0] bist_fail_macros,

  // Datapath events
  input  logic                   image_done,
  input  logic                   stream_error,
  input  logic                   band_close,

  // Prediction table load
  output logic                   tbl_wr_valid,
  output logic [8:0]             tbl_wr_addr,
  output logic [31:0]            tbl_wr_data,
  input  logic                   tbl_busy
);

  localparam logic [6:0] ADDR_ID         = 7'h00;
  localparam logic [6:0] ADDR_CONTROL    = 7'h01;
  localparam logic [6:0] ADDR_STATUS     = 7'h02;
  localparam logic [6:0] ADDR_IRQ_ENABLE = 7'h03;
  localparam logic [6:0] ADDR_BIST       = 7'h04;
  localparam logic [6:0] ADDR_TABLE_ADDR = 7'h05;
  localparam logic [6:0] ADDR_TABLE_DATA = 7'h06;
  localparam logic [6:0] ADDR_COUNT      = 7'h07;

  localparam logic [23:0] CHIP_NAME = 24'h42_5243;

  localparam int STATUS_IMAGE_DONE   = 0;
  localparam int STATUS_STREAM_ERROR = 1;
  localparam int STATUS_REFUSED      = 2;
  localparam int STATUS_OVERRUN      = 3;
  localparam int STATUS_BIST_DONE    = 4;
  localparam int STATUS_BIST_FAIL    = 5;

  logic        request_sync;
  logic        request_seen;
  logic        overrun_sync;
  logic        overrun_seen;
  logic        access;
  logic        settle;
  logic        respond;
  logic        write_access;
  logic        table_write;
  logic        table_refused;
  logic [5:0]  status;
  logic [5:0]  status_set;
  logic [5:0]  status_clear;
  logic [5:0]  irq_enable;
  logic [8:0]  table_addr;
  logic [15:0] image_count;
  logic [15:0] band_count;
  logic        bist_done_last;
  logic        bist_fail_last;
  logic [31:0] read_value;
  logic [7:0]  revision;

  // Read the revision byte from its tie cells
  brc_revision u_revision (
    .revision(revision)
  );

  // Synchronize the request and overrun toggles
  brc_sync #(
    .WIDTH(2)
  ) u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    ({request_toggle, overrun_toggle}),
    .q    ({request_sync, overrun_sync})
  );

  // Sequence one access
  // The request fields are ring_clk registers that stay still from the
  // toggle until the response has been sent, so they are read directly here.
  assign access       = (request_sync != request_seen);
  assign write_access = access && request_write;
  assign table_write  = write_access && request_address == ADDR_TABLE_DATA;

  // Refuse table writes while the encoder could be reading the table
  assign table_refused = table_write && (core_in_reset || core_soft_reset || tbl_busy);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      overrun_seen <= 1'b0;
      settle       <= 1'b0;
      respond      <= 1'b0;
    end else begin
      request_seen <= request_sync;
      overrun_seen <= overrun_sync;
      settle       <= access;
      respond      <= settle;
    end
  end

  // Collect status events
  always_comb begin
    status_set = '0;
    status_set[STATUS_IMAGE_DONE]   = image_done;
    status_set[STATUS_STREAM_ERROR] = stream_error;
    status_set[STATUS_REFUSED]      = table_refused;
    status_set[STATUS_OVERRUN]      = (overrun_sync != overrun_seen);
    status_set[STATUS_BIST_DONE]    = bist_done && !bist_done_last;
    status_set[STATUS_BIST_FAIL]    = bist_fail && !bist_fail_last;
  end

  assign status_clear = (write_access && request_address == ADDR_STATUS) ? request_data[5:0] : 6'd0;

  // Update the registers
  // A status event in the same cycle as its write-1-to-clear wins, so no
  // event is lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_soft_reset  <= 1'b0;
      input_soft_reset <= 1'b0;
      status           <= '0;
      irq_enable       <= '0;
      table_addr       <= '0;
      bist_start       <= 1'b0;
      bist_done_last   <= 1'b0;
      bist_fail_last   <= 1'b0;
      tbl_wr_valid     <= 1'b0;
      tbl_wr_addr      <= '0;
      tbl_wr_data      <= '0;
    end else begin
      status         <= (status & ~status_clear) | status_set;
      bist_done_last <= bist_done;
      bist_fail_last <= bist_fail;
      bist_start     <= 1'b0;
      tbl_wr_valid   <= 1'b0;

      if (write_access && request_address == ADDR_CONTROL) begin
        core_soft_reset  <= request_data[0];
        input_soft_reset <= request_data[1];
      end

      if (write_access && request_address == ADDR_IRQ_ENABLE) begin
        irq_enable <= request_data[5:0];
      end

      if (write_access && request_address == ADDR_BIST && request_data[0] && !bist_running) begin
        bist_start <= 1'b1;
      end

      if (write_access && request_address == ADDR_TABLE_ADDR) begin
        table_addr <= request_data[8:0];
      end

      if (table_write && !table_refused) begin
        tbl_wr_valid <= 1'b1;
        tbl_wr_addr  <= table_addr;
        tbl_wr_data  <= request_data;
        table_addr   <= table_addr + 9'd1;
      end
    end
  end

  // Count images and bands since the core reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      image_count <= '0;
      band_count  <= '0;
    end else if (core_in_reset) begin
      image_count <= '0;
      band_count  <= '0;
    end else begin
      if (image_done) begin
        image_count <= image_count + 16'd1;
      end
      if (band_close) begin
        band_count <= band_count + 16'd1;
      end
    end
  end

  // Select the read value
  always_comb begin
    read_value = '0;
    case (request_address)
      ADDR_ID: begin
        read_value = {CHIP_NAME, revision};
      end
      ADDR_CONTROL: begin
        read_value[1:0] = {input_soft_reset, core_soft_reset};
      end
      ADDR_STATUS: begin
        read_value[5:0] = status;
      end
      ADDR_IRQ_ENABLE: begin
        read_value[5:0] = irq_enable;
      end
      ADDR_BIST: begin
        read_value[2:0] = {bist_fail, bist_done, bist_running};
        read_value[16 +: BIST_MACROS] = bist_fail_macros;
      end
      ADDR_TABLE_ADDR: begin
        read_value[8:0] = table_addr;
      end
      ADDR_COUNT: begin
        read_value = {band_count, image_count};
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  // Return the value after the access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_toggle <= 1'b0;
      response_data   <= '0;
    end else if (respond) begin
      response_toggle <= ~response_toggle;
      response_data   <= read_value;
    end
  end

  // Drive the status levels
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_irq       <= 1'b0;
      status_bist_done <= 1'b0;
      status_bist_fail <= 1'b0;
    end else begin
      status_irq       <= |(status & irq_enable);
      status_bist_done <= bist_done;
      status_bist_fail <= bist_fail;
    end
  end

endmodule
