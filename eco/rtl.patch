Release 1.4 register file: STATUS[6] band closed, IRQ_ENABLE[6:0] and revision 0x02

--- a/rtl/brc_regfile.sv
+++ b/rtl/brc_regfile.sv
@@ -61,6 +61,7 @@
   localparam int STATUS_OVERRUN      = 3;
   localparam int STATUS_BIST_DONE    = 4;
   localparam int STATUS_BIST_FAIL    = 5;
+  localparam int STATUS_BAND_CLOSED  = 6;
 
   logic        request_sync;
   logic        request_seen;
@@ -72,10 +73,10 @@
   logic        write_access;
   logic        table_write;
   logic        table_refused;
-  logic [5:0]  status;
-  logic [5:0]  status_set;
-  logic [5:0]  status_clear;
-  logic [5:0]  irq_enable;
+  logic [6:0]  status;
+  logic [6:0]  status_set;
+  logic [6:0]  status_clear;
+  logic [6:0]  irq_enable;
   logic [8:0]  table_addr;
   logic [15:0] image_count;
   logic [15:0] band_count;
@@ -132,9 +133,10 @@
     status_set[STATUS_OVERRUN]      = (overrun_sync != overrun_seen);
     status_set[STATUS_BIST_DONE]    = bist_done && !bist_done_last;
     status_set[STATUS_BIST_FAIL]    = bist_fail && !bist_fail_last;
+    status_set[STATUS_BAND_CLOSED]  = band_close;
   end
 
-  assign status_clear = (write_access && request_address == ADDR_STATUS) ? request_data[5:0] : 6'd0;
+  assign status_clear = (write_access && request_address == ADDR_STATUS) ? request_data[6:0] : 7'd0;
 
   // Update the registers
   // A status event in the same cycle as its write-1-to-clear wins, so no
@@ -165,7 +167,7 @@
       end
 
       if (write_access && request_address == ADDR_IRQ_ENABLE) begin
-        irq_enable <= request_data[5:0];
+        irq_enable <= request_data[6:0];
       end
 
       if (write_access && request_address == ADDR_BIST && request_data[0] && !bist_running) begin
@@ -182,6 +184,12 @@
         tbl_wr_data  <= request_data;
         table_addr   <= table_addr + 9'd1;
       end
+
+      // Clear the band-closed bit and its enable with the core
+      if (core_in_reset) begin
+        status[STATUS_BAND_CLOSED]     <= 1'b0;
+        irq_enable[STATUS_BAND_CLOSED] <= 1'b0;
+      end
     end
   end
 
@@ -214,10 +222,10 @@
         read_value[1:0] = {input_soft_reset, core_soft_reset};
       end
       ADDR_STATUS: begin
-        read_value[5:0] = status;
+        read_value[6:0] = status;
       end
       ADDR_IRQ_ENABLE: begin
-        read_value[5:0] = irq_enable;
+        read_value[6:0] = irq_enable;
       end
       ADDR_BIST: begin
         read_value[2:0] = {bist_fail, bist_done, bist_running};
--- a/rtl/brc_revision.sv
+++ b/rtl/brc_revision.sv
@@ -4,13 +4,15 @@
   output logic [7:0] revision
 );
 
-  // Tie each bit to its own kept cell, revision 0x01
+  // Tie each bit to its own kept cell, revision 0x02
   // Each bit has a spare tie cell of the other value placed beside it, so a
-  // metal revision moves the bit's wire from one cell to the other.
-  (* keep *) sg13g2_tiehi bit0_tie   (.L_HI(revision[0]));
-  (* keep *) sg13g2_tielo bit0_spare (.L_LO());
-  (* keep *) sg13g2_tielo bit1_tie   (.L_LO(revision[1]));
-  (* keep *) sg13g2_tiehi bit1_spare (.L_HI());
+  // metal revision moves the bit's wire from one cell to the other. Bits 0
+  // and 1 are driven by their spare cells, as the metal ECO of revision 0x02
+  // leaves them, and their first cells stay in place unconnected.
+  (* keep *) sg13g2_tiehi bit0_tie   (.L_HI());
+  (* keep *) sg13g2_tielo bit0_spare (.L_LO(revision[0]));
+  (* keep *) sg13g2_tielo bit1_tie   (.L_LO());
+  (* keep *) sg13g2_tiehi bit1_spare (.L_HI(revision[1]));
   (* keep *) sg13g2_tielo bit2_tie   (.L_LO(revision[2]));
   (* keep *) sg13g2_tiehi bit2_spare (.L_HI());
   (* keep *) sg13g2_tielo bit3_tie   (.L_LO(revision[3]));
