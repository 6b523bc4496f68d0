--- a/rtl/upe_ring_node.sv
+++ b/rtl/upe_ring_node.sv
@@ -63,10 +63,9 @@
   localparam logic [1:0] SELECT_NONE     = 2'd3;
 
   localparam logic [31:0] ID_VALUE        = 32'h5550_4500 | 32'(NUM_BANKS);
-  // Revision B1: REVISION reads 3. Bits 7:0 come from tie cells that a
-  // metal-only change can reconnect (upe_revision_ties), bits 31:8 read 0;
-  // revision B1 moved bit 0 from its low tie to its high tie.
-  localparam logic [7:0]  REVISION_VALUE  = 8'd3;
+  // Revision C: REVISION reads 4. Bits 7:0 come from tie cells that a
+  // metal-only change can reconnect (upe_revision_ties), bits 31:8 read 0.
+  localparam logic [7:0]  REVISION_VALUE  = 8'd4;
   localparam logic [7:0]  TTL_RESET       = 8'd64;
   localparam logic [31:0] UDP_PORTS_RESET = 32'h0868_0868;
 
