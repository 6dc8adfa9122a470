# Band-closed interrupt change

# Name the nets by their registers
# Only register names survive synthesis and placement, so every net of the
# change is found from a register's pin. A pin's source is {q key}, {d key} or
# {reset key} for that register's Q, D or RESET_B net, or {cell name} for the
# output of a new cell. A new gate drives a net of its own. A new flip-flop
# keeps its clock, scan pins and Q net, and its Q net is the output.
set eco_registers {
  request_sync   u_core.u_regfile.u_request_sync.bit_sync[1].stage2
  request_seen   u_core.u_regfile.request_seen
  respond        u_core.u_regfile.respond
  status         u_core.u_regfile.status[0]
  status_irq     u_core.u_regfile.status_irq
  response_data6 u_core.u_regfile.response_data[6]
  address0       u_core.u_ring_port.request_address[0]
  address1       u_core.u_ring_port.request_address[1]
  address2       u_core.u_ring_port.request_address[2]
  address3       u_core.u_ring_port.request_address[3]
  address4       u_core.u_ring_port.request_address[4]
  address5       u_core.u_ring_port.request_address[5]
  address6       u_core.u_ring_port.request_address[6]
  request_write  u_core.u_ring_port.request_write
  data6          u_core.u_ring_port.request_data[6]
  band_close     u_core.u_decoder.band_close
  core_block     u_core.u_reset_ctrl.core_block
}

# Name the registers whose flip-flop holds the complement
# A register that resets to 1 is built from a flip-flop that resets to 0,
# with its D and Q inverted, so the Q pin carries the register's complement.
set eco_inverted {core_block}

# List the new cells by name, spare kind and pin sources
set eco_cells {}

# Detect a write access
lappend eco_cells access          xor2_1    {A {q request_sync} B {q request_seen}}
lappend eco_cells write_access_n  nand2_1   {A {cell access} B {q request_write}}

# Decode addresses 2 and 3
lappend eco_cells upper_zero      nor3_1    {A {q address6} B {q address5} C {q address4}}
lappend eco_cells middle_zero     nor2_1    {A {q address3} B {q address2}}
lappend eco_cells pair_n          nand3_1   {A {cell upper_zero} B {cell middle_zero} C {q address1}}
lappend eco_cells pair_write      nor2_1    {A {cell pair_n} B {cell write_access_n}}
lappend eco_cells address0_n      inv_2     {A {q address0}}

# Copy request data bit 6 for its two new loads
# Its register's net is at the fanout limit of 8 on the final layout, so the
# buffer also takes over the register's scan load, which leaves the net at 8.
lappend eco_cells data6_copy      buf_4     {A {q data6}}

# Hold both new bits clear while the core is held in reset
# The Q pin of core_block is high while the core runs.
# Set STATUS[6] on a band close over its clear
lappend eco_cells clear_n         nand3_1   {A {cell pair_write} B {cell address0_n} C {cell data6_copy}}
lappend eco_cells status_kept     a21o_1    {A1 {cell status6} A2 {cell clear_n} B1 {q band_close}}
lappend eco_cells status_next     and2_1    {A {cell status_kept} B {q core_block}}
lappend eco_cells status6         sdfrbpq_1 {D {cell status_next} RESET_B {reset status}}

# Load IRQ_ENABLE[6]
lappend eco_cells enable_load     and2_1    {A {cell pair_write} B {q address0}}
lappend eco_cells enable_kept     mux2_1    {A0 {cell irq_enable6} A1 {cell data6_copy} S {cell enable_load}}
lappend eco_cells enable_next     and2_1    {A {cell enable_kept} B {q core_block}}
lappend eco_cells irq_enable6     sdfrbpq_1 {D {cell enable_next} RESET_B {reset status}}

# Add the seventh interrupt term
lappend eco_cells irq_next        a21o_1    {A1 {cell status6} A2 {cell irq_enable6} B1 {d status_irq}}

# Read bit 6 at addresses 2 and 3
# The old D net already holds response_data[6] when respond is low and is
# low at addresses 2 and 3 when respond is high, so the new bit is ORed in.
lappend eco_cells read_select_n   a22oi_1   {A1 {cell address0_n} A2 {cell status6} B1 {q address0} B2 {cell irq_enable6}}
lappend eco_cells read_bit        nor2_1    {A {cell pair_n} B {cell read_select_n}}
lappend eco_cells response_next   a21o_1    {A1 {q respond} A2 {cell read_bit} B1 {d response_data6}}

# Move D pins to new cells
set eco_moves {
  status_irq     irq_next
  response_data6 response_next
}

# Move loads of a source to a new buffer, by pin name
set eco_load_moves {
  {q data6} SCD data6_copy
}
