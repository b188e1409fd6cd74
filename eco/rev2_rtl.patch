--- a/rtl/hme_cdc.sv
+++ b/rtl/hme_cdc.sv
@@ -282,7 +282,9 @@
     if (status_capture) begin
       err_bus <= err_sticky;
       ready_bus <= cfg_valid;
-      busy_bus <= core_busy;
+      // Revision 2: BUSY stays 1 while a CTU event is still on its way to
+      // ctus_count, so a snapshot never shows BUSY at 0 with CTUS one short.
+      busy_bus <= core_busy | ctu_event;
       ctus_bus <= ctus_count;
       inserts_bus <= inserts_count;
       flats_bus <= flats_count;
--- a/rtl/hme_regs.sv
+++ b/rtl/hme_regs.sv
@@ -32,7 +32,7 @@
   input  logic [31:0] cnt_matches
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h484D0104;
+  localparam logic [31:0] ID_VALUE = 32'h484D0204;
   localparam logic [2:0]  CTRL_RESET = 3'b110;
 
   localparam logic [3:0] INDEX_ID = 4'd0;
