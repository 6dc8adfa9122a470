// Band-closed interrupt equivalence

// Compute the register file's next state and read value
// STATUS_BITS = 6 gives the released functions, which drive the old D nets,
// and STATUS_BITS = 7 the functions with STATUS[6] and IRQ_ENABLE[6].
module band_irq_next #(
  parameter int STATUS_BITS = 7
) (
  input  logic                   request_sync,
  input  logic                   request_seen,
  input  logic                   request_write,
  input  logic [6:0]             request_address,
  input  logic [31:0]            request_data,
  input  logic [STATUS_BITS-1:0] status,
  input  logic [STATUS_BITS-1:0] status_set,
  input  logic [STATUS_BITS-1:0] irq_enable,
  input  logic                   core_block,
  input  logic [1:0]             soft_reset,
  input  logic [7:0]             revision,
  input  logic [2:0]             bist_state,
  input  logic [8:0]             bist_fail_macros,
  input  logic [8:0]             table_addr,
  input  logic [15:0]            image_count,
  input  logic [15:0]            band_count,
  input  logic                   respond,
  input  logic [31:0]            response_data,
  output logic [STATUS_BITS-1:0] status_next,
  output logic [STATUS_BITS-1:0] irq_enable_next,
  output logic                   status_irq_next,
  output logic [31:0]            response_next
);

  logic                   access;
  logic                   write_access;
  logic [STATUS_BITS-1:0] status_clear;
  logic [31:0]            read_value;

  assign access       = (request_sync != request_seen);
  assign write_access = access && request_write;

  // Update STATUS and IRQ_ENABLE
  assign status_clear = (write_access && request_address == 7'h02) ? request_data[STATUS_BITS-1:0] : '0;
  always_comb begin
    status_next = (status & ~status_clear) | status_set;
    irq_enable_next = (write_access && request_address == 7'h03) ? request_data[STATUS_BITS-1:0] : irq_enable;

    // Clear the band-closed bit and its enable while the core is held in reset
    if (STATUS_BITS == 7 && core_block) begin
      status_next[STATUS_BITS-1] = 1'b0;
      irq_enable_next[STATUS_BITS-1] = 1'b0;
    end
  end
  assign status_irq_next = |(status & irq_enable);

  // Select the read value
  always_comb begin
    read_value = '0;
    case (request_address)
      7'h00: read_value = {24'h42_5243, revision};
      7'h01: read_value[1:0] = soft_reset;
      7'h02: read_value[STATUS_BITS-1:0] = status;
      7'h03: read_value[STATUS_BITS-1:0] = irq_enable;
      7'h04: begin
        read_value[2:0]   = bist_state;
        read_value[24:16] = bist_fail_macros;
      end
      7'h05: read_value[8:0] = table_addr;
      7'h07: read_value = {band_count, image_count};
      default: read_value = '0;
    endcase
  end

  assign response_next = respond ? read_value : response_data;

endmodule

// Compare the new cells on the old D nets with the new functions
module band_irq_check (
  input  logic        request_sync,
  input  logic        request_seen,
  input  logic        request_write,
  input  logic [6:0]  request_address,
  input  logic [31:0] request_data,
  input  logic [6:0]  status,
  input  logic [5:0]  status_set,
  input  logic        band_close,
  input  logic [6:0]  irq_enable,
  input  logic        core_block,
  input  logic [1:0]  soft_reset,
  input  logic [7:0]  revision,
  input  logic [2:0]  bist_state,
  input  logic [8:0]  bist_fail_macros,
  input  logic [8:0]  table_addr,
  input  logic [15:0] image_count,
  input  logic [15:0] band_count,
  input  logic        respond,
  input  logic [31:0] response_data,
  output logic        status6_equal,
  output logic        irq_enable6_equal,
  output logic        status_irq_equal,
  output logic        response_data6_equal
);

  logic [5:0]  old_status_next;
  logic [5:0]  old_irq_enable_next;
  logic        old_status_irq_next;
  logic [31:0] old_response_next;
  logic [6:0]  new_status_next;
  logic [6:0]  new_irq_enable_next;
  logic        new_status_irq_next;
  logic [31:0] new_response_next;
  logic        status6_next;
  logic        irq_enable6_next;
  logic        status_irq_next;
  logic        response_data6_next;

  band_irq_next #(
    .STATUS_BITS(6)
  ) u_old (
    .request_sync    (request_sync),
    .request_seen    (request_seen),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .status          (status[5:0]),
    .status_set      (status_set),
    .irq_enable      (irq_enable[5:0]),
    .core_block      (core_block),
    .soft_reset      (soft_reset),
    .revision        (revision),
    .bist_state      (bist_state),
    .bist_fail_macros(bist_fail_macros),
    .table_addr      (table_addr),
    .image_count     (image_count),
    .band_count      (band_count),
    .respond         (respond),
    .response_data   (response_data),
    .status_next     (old_status_next),
    .irq_enable_next (old_irq_enable_next),
    .status_irq_next (old_status_irq_next),
    .response_next   (old_response_next)
  );

  band_irq_next #(
    .STATUS_BITS(7)
  ) u_new (
    .request_sync    (request_sync),
    .request_seen    (request_seen),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .status          (status),
    .status_set      ({band_close, status_set}),
    .irq_enable      (irq_enable),
    .core_block      (core_block),
    .soft_reset      (soft_reset),
    .revision        (revision),
    .bist_state      (bist_state),
    .bist_fail_macros(bist_fail_macros),
    .table_addr      (table_addr),
    .image_count     (image_count),
    .band_count      (band_count),
    .respond         (respond),
    .response_data   (response_data),
    .status_next     (new_status_next),
    .irq_enable_next (new_irq_enable_next),
    .status_irq_next (new_status_irq_next),
    .response_next   (new_response_next)
  );

  // Drive the new cells from the register values and the old D nets
  band_irq_gates u_gates (
    .q_request_sync    (request_sync),
    .q_request_seen    (request_seen),
    .q_request_write   (request_write),
    .q_address0        (request_address[0]),
    .q_address1        (request_address[1]),
    .q_address2        (request_address[2]),
    .q_address3        (request_address[3]),
    .q_address4        (request_address[4]),
    .q_address5        (request_address[5]),
    .q_address6        (request_address[6]),
    .q_data6           (request_data[6]),
    .q_band_close      (band_close),
    .q_core_block      (core_block),
    .q_respond         (respond),
    .q_status6         (status[6]),
    .q_irq_enable6     (irq_enable[6]),
    .d_status_irq      (old_status_irq_next),
    .d_response_data6  (old_response_next[6]),
    .next_status6      (status6_next),
    .next_irq_enable6  (irq_enable6_next),
    .next_status_irq   (status_irq_next),
    .next_response_data6(response_data6_next)
  );

  assign status6_equal        = (status6_next == new_status_next[6]);
  assign irq_enable6_equal    = (irq_enable6_next == new_irq_enable_next[6]);
  assign status_irq_equal     = (status_irq_next == new_status_irq_next);
  assign response_data6_equal = (response_data6_next == new_response_next[6]);

endmodule
