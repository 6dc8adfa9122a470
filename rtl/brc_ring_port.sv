// Register ring port

module brc_ring_port (
  input  logic        ring_clk,
  input  logic        rst_n,

  // Ring pads
  input  logic        ring_sync_in,
  input  logic        ring_data_in,
  output logic        ring_sync_out,
  output logic        ring_data_out,

  // Status pads
  output logic        irq,
  output logic        bist_done,
  output logic        bist_fail,

  // Request to the register file
  output logic        request_toggle,
  output logic        request_write,
  output logic [6:0]  request_address,
  output logic [31:0] request_data,
  output logic        overrun_toggle,

  // Response and status from the clk domain
  input  logic        response_toggle,
  input  logic [31:0] response_data,
  input  logic        status_irq,
  input  logic        status_bist_done,
  input  logic        status_bist_fail
);

  typedef enum logic [1:0] {
    RING_IDLE,
    RING_RECEIVE,
    RING_WAIT,
    RING_SEND
  } ring_state_t;

  ring_state_t state;
  logic        sync_sample;
  logic        data_sample;
  logic [39:0] shift;
  logic [5:0]  bit_count;
  logic        response_sync;
  logic        response_seen;
  logic [2:0]  status_sync;
  logic [2:0]  status_last;

  // Sample the ring inputs
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_sample <= 1'b0;
      data_sample <= 1'b0;
    end else begin
      sync_sample <= ring_sync_in;
      data_sample <= ring_data_in;
    end
  end

  // Synchronize the response toggle
  brc_sync #(
    .WIDTH(1)
  ) u_response_sync (
    .clk  (ring_clk),
    .rst_n(rst_n),
    .d    (response_toggle),
    .q    (response_sync)
  );

  // Frame engine
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= RING_IDLE;
      shift           <= '0;
      bit_count       <= '0;
      request_toggle  <= 1'b0;
      request_write   <= 1'b0;
      request_address <= '0;
      request_data    <= '0;
      response_seen   <= 1'b0;
      overrun_toggle  <= 1'b0;
      ring_sync_out   <= 1'b0;
      ring_data_out   <= 1'b0;
    end else begin
      ring_sync_out <= 1'b0;
      ring_data_out <= 1'b0;

      // Drop a frame start that arrives while a frame is still open
      if (sync_sample && state != RING_IDLE) begin
        overrun_toggle <= ~overrun_toggle;
      end

      case (state)
        RING_IDLE: begin
          if (sync_sample) begin
            shift     <= {shift[38:0], data_sample};
            bit_count <= 6'd1;
            state     <= RING_RECEIVE;
          end
        end

        RING_RECEIVE: begin
          shift     <= {shift[38:0], data_sample};
          bit_count <= bit_count + 6'd1;

          // Hold the request and hand it to the clk domain
          if (bit_count == 6'd39) begin
            request_write   <= shift[38];
            request_address <= shift[37:31];
            request_data    <= {shift[30:0], data_sample};
            request_toggle  <= ~request_toggle;
            state           <= RING_WAIT;
          end
        end

        RING_WAIT: begin
          if (response_sync != response_seen) begin
            response_seen <= response_sync;
            shift         <= {request_write, request_address, response_data};
            bit_count     <= '0;
            state         <= RING_SEND;
          end
        end

        // Stay busy until the last bit has had its full cycle on the wire
        RING_SEND: begin
          if (bit_count == 6'd40) begin
            state <= RING_IDLE;
          end else begin
            ring_sync_out <= (bit_count == 6'd0);
            ring_data_out <= shift[39];
            shift         <= {shift[38:0], 1'b0};
            bit_count     <= bit_count + 6'd1;
          end
        end

        default: begin
          state <= RING_IDLE;
        end
      endcase
    end
  end

  // Synchronize the status levels
  brc_sync #(
    .WIDTH(3)
  ) u_status_sync (
    .clk  (ring_clk),
    .rst_n(rst_n),
    .d    ({status_irq, status_bist_done, status_bist_fail}),
    .q    (status_sync)
  );

  // Drive the status pads
  // The pads follow the synchronized levels only once they agree on two
  // samples in a row, so bist_done and bist_fail never show a one-cycle skew.
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_last <= '0;
      irq         <= 1'b0;
      bist_done   <= 1'b0;
      bist_fail   <= 1'b0;
    end else begin
      status_last <= status_sync;
      if (status_sync == status_last) begin
        irq       <= status_sync[2];
        bist_done <= status_sync[1];
        bist_fail <= status_sync[0];
      end
    end
  end

endmodule
