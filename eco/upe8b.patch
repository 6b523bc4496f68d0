diff -ruN a/rtl/upe_revision_ties.sv b/rtl/upe_revision_ties.sv
--- a/rtl/upe_revision_ties.sv
+++ b/rtl/upe_revision_ties.sv
@@ -0,0 +1,47 @@
+// ============================================================================
+// upe_revision_ties.sv : metal-programmable revision bits
+// ============================================================================
+
+// One high and one low tie cell for each bit, under fixed instance names.
+// Bit k of value is the net of u_tie_hi_k where bit k of VALUE is 1 and of
+// u_tie_lo_k where it is 0, so eight of the sixteen cells drive nothing. A
+// metal-only change sets a bit by moving its net from one tie of the pair to
+// the other. Synthesis and the floorplan step keep all sixteen cells
+// (set_dont_touch on u_ring.u_revision.u_tie_*), and the spare check counts
+// them by name on the layout.
+
+module upe_revision_ties #(
+  parameter logic [7:0] VALUE = 8'd0
+) (
+  output logic [7:0] value
+);
+
+  /* verilator lint_off UNUSEDSIGNAL */
+  // Half of each vector is unread by design: the ties that VALUE does not
+  // select wait for a metal-only change.
+  logic [7:0] high;
+  logic [7:0] low;
+  /* verilator lint_on UNUSEDSIGNAL */
+
+  TIEHIx1_ASAP7_75t_L u_tie_hi_0 (.H(high[0]));
+  TIELOx1_ASAP7_75t_L u_tie_lo_0 (.L(low[0]));
+  TIEHIx1_ASAP7_75t_L u_tie_hi_1 (.H(high[1]));
+  TIELOx1_ASAP7_75t_L u_tie_lo_1 (.L(low[1]));
+  TIEHIx1_ASAP7_75t_L u_tie_hi_2 (.H(high[2]));
+  TIELOx1_ASAP7_75t_L u_tie_lo_2 (.L(low[2]));
+  TIEHIx1_ASAP7_75t_L u_tie_hi_3 (.H(high[3]));
+  TIELOx1_ASAP7_75t_L u_tie_lo_3 (.L(low[3]));
+  TIEHIx1_ASAP7_75t_L u_tie_hi_4 (.H(high[4]));
+  TIELOx1_ASAP7_75t_L u_tie_lo_4 (.L(low[4]));
+  TIEHIx1_ASAP7_75t_L u_tie_hi_5 (.H(high[5]));
+  TIELOx1_ASAP7_75t_L u_tie_lo_5 (.L(low[5]));
+  TIEHIx1_ASAP7_75t_L u_tie_hi_6 (.H(high[6]));
+  TIELOx1_ASAP7_75t_L u_tie_lo_6 (.L(low[6]));
+  TIEHIx1_ASAP7_75t_L u_tie_hi_7 (.H(high[7]));
+  TIELOx1_ASAP7_75t_L u_tie_lo_7 (.L(low[7]));
+
+  for (genvar index = 0; index < 8; index++) begin : g_bit
+    assign value[index] = VALUE[index] ? high[index] : low[index];
+  end
+
+endmodule
diff -ruN a/rtl/upe_ring_node.sv b/rtl/upe_ring_node.sv
--- a/rtl/upe_ring_node.sv
+++ b/rtl/upe_ring_node.sv
@@ -62,7 +62,9 @@
   localparam logic [1:0] SELECT_NONE     = 2'd3;
 
   localparam logic [31:0] ID_VALUE        = 32'h5550_4500 | 32'(NUM_BANKS);
-  localparam logic [31:0] REVISION_VALUE  = 32'd1;
+  // Revision B: REVISION reads 2. Bits 7:0 come from tie cells that a
+  // metal-only change can reconnect (upe_revision_ties), bits 31:8 read 0.
+  localparam logic [7:0]  REVISION_VALUE  = 8'd2;
   localparam logic [7:0]  TTL_RESET       = 8'd64;
   localparam logic [31:0] UDP_PORTS_RESET = 32'h0868_0868;
 
@@ -77,6 +79,7 @@
   logic        address_core;
   logic        address_read_only;
   logic [31:0] read_value;
+  logic [7:0]  revision_value;
   logic [1:0]  status;
   logic        write_done;
   logic        answer_q;
@@ -188,7 +191,7 @@
       // reset too.
       WORD_REVISION: begin
         address_core = 1'b0;
-        read_value   = REVISION_VALUE;
+        read_value   = {24'd0, revision_value};
       end
       default: begin
         address_mapped = 1'b0;
@@ -357,6 +360,16 @@
     end
   end
 
+  // ---------------------------------------------------------------------------
+  // Revision bits
+  // ---------------------------------------------------------------------------
+
+  upe_revision_ties #(
+    .VALUE (REVISION_VALUE)
+  ) u_revision (
+    .value (revision_value)
+  );
+
   upe_ring_core u_core (
     .clk                    (clk),
     .rst                    (rst),
