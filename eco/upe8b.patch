diff -ruN a/model/upe_model.sv b/model/upe_model.sv
--- a/model/upe_model.sv
+++ b/model/upe_model.sv
@@ -30,7 +30,8 @@
   localparam bit [15:0] REG_REVISION        = 16'h030;
 
   localparam bit [31:0] ID_BASE             = 32'h5550_4500;
-  localparam bit [31:0] REVISION_VALUE      = 32'd1;
+  // from the design description, so the package does not compile without it
+  localparam bit [31:0] REVISION_VALUE      = `UPE_REVISION;
   localparam bit [7:0]  TTL_RESET           = 8'd64;
   localparam bit [31:0] UDP_PORTS_RESET     = 32'h0868_0868;
 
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
diff -ruN a/tb/upe_tb.sv b/tb/upe_tb.sv
--- a/tb/upe_tb.sv
+++ b/tb/upe_tb.sv
@@ -46,10 +46,12 @@
   // Device under test
   // ==========================================================================
 
-  // UPE_TOP and UPE_BANKS come from the level's design description. The bench
-  // does not compile without them, so it never tests a top that it guessed.
-  localparam int       LEVEL_BANKS = `UPE_BANKS;
-  localparam bit [1:0] NODE_ID     = 2'd1;
+  // UPE_TOP, UPE_BANKS and UPE_REVISION come from the level's design
+  // description. The bench does not compile without them, so it never tests a
+  // top that it guessed.
+  localparam int        LEVEL_BANKS    = `UPE_BANKS;
+  localparam bit [31:0] LEVEL_REVISION = `UPE_REVISION;
+  localparam bit [1:0]  NODE_ID        = 2'd1;
 
   // Both resets start high and fall in power_on() 10 ps after time zero, ahead
   // of every clock edge, so that the asynchronous resets see an edge whatever
@@ -2482,9 +2484,9 @@
     bit [1:0]  status;
     bit [31:0] data;
     read_register(REG_REVISION, status, data);
-    if (status != STATUS_DONE || data !== REVISION_VALUE)
+    if (status != STATUS_DONE || data !== LEVEL_REVISION)
       fail($sformatf("REVISION read gave status %0d data %08h %s, expected status 0 and data %08h", status, data,
-                     when, REVISION_VALUE));
+                     when, LEVEL_REVISION));
   endtask
 
   // The core register read behind the REVISION read shows that the core was
@@ -2501,9 +2503,9 @@
     ring_wait(tag_ttl, answered);
     if (!ring_answered[tag_revision])
       fail($sformatf("REVISION read during core reset in %s not answered", mode_name()));
-    else if (ring_status[tag_revision] != STATUS_DONE || ring_answer[tag_revision] !== REVISION_VALUE)
+    else if (ring_status[tag_revision] != STATUS_DONE || ring_answer[tag_revision] !== LEVEL_REVISION)
       fail($sformatf("REVISION read gave status %0d data %08h during core reset in %s, expected status 0 and data %08h",
-                     ring_status[tag_revision], ring_answer[tag_revision], mode_name(), REVISION_VALUE));
+                     ring_status[tag_revision], ring_answer[tag_revision], mode_name(), LEVEL_REVISION));
     if (!answered || ring_status[tag_ttl] != STATUS_IN_RESET)
       fail($sformatf("OUTER_TTL read beside REVISION gave status %0d, so the core was not seen in reset",
                      ring_status[tag_ttl]));
