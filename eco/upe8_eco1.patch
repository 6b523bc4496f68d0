diff -ruN a/model/upe_model.sv b/model/upe_model.sv
--- a/model/upe_model.sv
+++ b/model/upe_model.sv
@@ -27,8 +27,10 @@
   localparam bit [15:0] REG_PACKETS_DROPPED = 16'h024;
   localparam bit [15:0] REG_REFILLS         = 16'h028;
   localparam bit [15:0] REG_STALL_CYCLES    = 16'h02C;
+  localparam bit [15:0] REG_REVISION        = 16'h030;
 
   localparam bit [31:0] ID_BASE             = 32'h5550_4500;
+  localparam bit [31:0] REVISION_VALUE      = 32'd1;
   localparam bit [7:0]  TTL_RESET           = 8'd64;
   localparam bit [31:0] UDP_PORTS_RESET     = 32'h0868_0868;
 
@@ -310,7 +312,8 @@
       if (size == 44) begin
         bytes[40] = 8'd1;
         bytes[41] = {word[49:46], 4'd0};
-        bytes[42] = {2'b00, word[45:40]};
+        // RQI only in downlink PDU session information (type 0)
+        bytes[42] = {1'b0, word[49:46] == 4'd0 && word[58], word[45:40]};
       end
 
       header = '0;
@@ -385,7 +388,7 @@
     function bit is_mapped(bit [15:0] address);
       bit [15:0] a;
       a = {address[15:2], 2'b00};
-      return a inside {REG_ID, REG_CLK_SEL, REG_CLK_STATUS, REG_SCRATCH} || is_core_register(a);
+      return a inside {REG_ID, REG_CLK_SEL, REG_CLK_STATUS, REG_SCRATCH, REG_REVISION} || is_core_register(a);
     endfunction
 
     function bit is_writable(bit [15:0] address);
@@ -410,6 +413,7 @@
         REG_SCRATCH:   return scratch;
         REG_OUTER_TTL: return {24'd0, outer_ttl};
         REG_UDP_PORTS: return udp_ports;
+        REG_REVISION:  return REVISION_VALUE;
         default:       return '0;
       endcase
     endfunction
diff -ruN a/rtl/upe_header_build.sv b/rtl/upe_header_build.sv
--- a/rtl/upe_header_build.sv
+++ b/rtl/upe_header_build.sv
@@ -20,7 +20,7 @@
     input  logic [1:0]   upd_code,
     input  logic         upd_extra,
     /* verilator lint_off UNUSEDSIGNAL */
-    // Reserved and valid bits are not part of the header.
+    // Reserved and valid bits are not part of the header, bit 58 (rqi) is.
     input  logic [63:0]  upd_static,
     /* verilator lint_on UNUSEDSIGNAL */
     input  logic [15:0]  upd_sequence,
@@ -134,6 +134,7 @@
   logic [15:0] hdr6_sequence;
   logic [3:0]  hdr6_pdu_type;
   logic [5:0]  hdr6_qfi;
+  logic        hdr6_rqi;
 
   logic        hdr6_load;
   logic        hdr6_packet_clk;
@@ -185,6 +186,7 @@
     hdr6_sequence    <= seq_enable ? upd_sequence : 16'h0000;
     hdr6_pdu_type    <= pdu_enable ? upd_static[49:46] : 4'h0;
     hdr6_qfi         <= pdu_enable ? upd_static[45:40] : 6'h00;
+    hdr6_rqi         <= pdu_enable && upd_static[49:46] == 4'h0 && upd_static[58];
   end
 
   // --------------------------------------------------------------------------
@@ -228,6 +230,7 @@
   logic [15:0] hdr7_sequence;
   logic [3:0]  hdr7_pdu_type;
   logic [5:0]  hdr7_qfi;
+  logic        hdr7_rqi;
 
   logic        hdr7_load;
   logic        hdr7_packet_clk;
@@ -279,6 +282,7 @@
     hdr7_sequence    <= hdr6_sequence;
     hdr7_pdu_type    <= hdr6_pdu_type;
     hdr7_qfi         <= hdr6_qfi;
+    hdr7_rqi         <= hdr6_rqi;
   end
 
   // --------------------------------------------------------------------------
@@ -336,7 +340,9 @@
   assign header_byte[39] = {hdr7_pdu_enable, 4'b0000, hdr7_pdu_enable, 1'b0, hdr7_pdu_enable};
   assign header_byte[40] = {7'b0000000, hdr7_pdu_enable};
   assign header_byte[41] = {hdr7_pdu_type, 4'b0000};
-  assign header_byte[42] = {2'b00, hdr7_qfi};
+  // Reflective QoS (RQI) is sent only in downlink PDU session information
+  // (PDU type 0), with PPP at 0.
+  assign header_byte[42] = {1'b0, hdr7_rqi, hdr7_qfi};
   assign header_byte[43] = 8'h00;
 
   for (genvar index = 0; index < 44; index++) begin : g_header
diff -ruN a/rtl/upe_ring_node.sv b/rtl/upe_ring_node.sv
--- a/rtl/upe_ring_node.sv
+++ b/rtl/upe_ring_node.sv
@@ -54,6 +54,7 @@
   localparam logic [13:0] WORD_PACKETS_DROPPED  = 14'h009;
   localparam logic [13:0] WORD_REFILLS       = 14'h00A;
   localparam logic [13:0] WORD_STALL_CYCLES  = 14'h00B;
+  localparam logic [13:0] WORD_REVISION      = 14'h00C;
 
   localparam logic [1:0] SELECT_TTL      = 2'd0;
   localparam logic [1:0] SELECT_UDP      = 2'd1;
@@ -61,6 +62,7 @@
   localparam logic [1:0] SELECT_NONE     = 2'd3;
 
   localparam logic [31:0] ID_VALUE        = 32'h5550_4500 | 32'(NUM_BANKS);
+  localparam logic [31:0] REVISION_VALUE  = 32'd1;
   localparam logic [7:0]  TTL_RESET       = 8'd64;
   localparam logic [31:0] UDP_PORTS_RESET = 32'h0868_0868;
 
@@ -182,6 +184,12 @@
       WORD_STALL_CYCLES: begin
         read_value = copy_stalls_q;
       end
+      // The revision belongs to the ring domain, so it answers during a core
+      // reset too.
+      WORD_REVISION: begin
+        address_core = 1'b0;
+        read_value   = REVISION_VALUE;
+      end
       default: begin
         address_mapped = 1'b0;
       end
diff -ruN a/tb/upe_tb.sv b/tb/upe_tb.sv
--- a/tb/upe_tb.sv
+++ b/tb/upe_tb.sv
@@ -245,6 +245,10 @@
   longint    ready_low_count;
   longint    advancing;
 
+  // first beat of each packet, for the header checks of rqi_revision
+  bit        keep_first_beats;
+  logic [1023:0] first_beats [int unsigned];
+
   // output buffer as predicted from accepted beats, indexed by advancing cycle
   int        out_count;
   bit        held;
@@ -852,6 +856,8 @@
 
     if (k == 0) begin
       model.packets_sent++;
+      if (keep_first_beats)
+        first_beats[packet.id] = m_axis_tdata;
       if (ready_low_count == packet.held_before) begin
         latency = cycle - packet.accept_cycle;
         latency_count++;
@@ -2208,7 +2214,7 @@
     bit [31:0]   data;
     int          tags [3];
     bit          answered;
-    bit [15:0]   unmapped [5] = '{16'h01C, 16'h030, 16'h034, 16'h3FC, 16'hFFFC};
+    bit [15:0]   unmapped [4] = '{16'h01C, 16'h034, 16'h3FC, 16'hFFFC};
     bit [15:0]   read_only [7] = '{REG_ID, REG_CLK_STATUS, REG_PACKETS_SENT, REG_PACKETS_DROPPED, REG_REFILLS,
                                    REG_STALL_CYCLES, 16'h022};
     int unsigned counts [4];
@@ -2426,6 +2432,206 @@
   endtask
 
   // ==========================================================================
+  // Reflective QoS and revision run
+  // ==========================================================================
+
+  int header_checks;
+
+  function automatic bit [63:0] with_rqi(bit [63:0] static_word, bit rqi);
+    static_word[58] = rqi;
+    return static_word;
+  endfunction
+
+  function automatic bit [63:0] rqi_static(bit [11:0] slot, bit container, bit [3:0] pdu_type, bit rqi,
+                                           bit seq_enable);
+    return with_rqi(make_static($urandom, pair_of(slot), 6'($urandom), pdu_type, 6'($urandom), seq_enable,
+                                container, 1'b1), rqi);
+  endfunction
+
+  // Byte 42 is worked out here on its own, not taken from the model, so that
+  // a fault shared by model and RTL still shows. Without the container it is
+  // a byte of the inner packet.
+  function automatic bit [7:0] expected_byte_42(upe_packet packet, bit [63:0] static_word);
+    int size;
+    size = static_word[57] ? 44 : static_word[56] ? 40 : 36;
+    if (size == 44)
+      return {1'b0, static_word[49:46] == 4'd0 && static_word[58], static_word[45:40]};
+    return packet.beats[0][8*(42 - size) +: 8];
+  endfunction
+
+  task automatic check_byte_42(upe_packet packet, bit [63:0] static_word, string what);
+    logic [7:0] seen;
+    logic [7:0] wanted;
+    header_checks++;
+    if (!first_beats.exists(packet.id)) begin
+      fail($sformatf("packet %0d of slot %03h (%s) never left the block", packet.id, packet.slot, what));
+      return;
+    end
+    seen   = first_beats[packet.id][8*42 +: 8];
+    wanted = expected_byte_42(packet, static_word);
+    if (seen !== wanted)
+      fail($sformatf("byte 42 of slot %03h reads 0x%02h where 0x%02h was expected (%s, packet %0d)", packet.slot,
+                     seen, wanted, what, packet.id));
+  endtask
+
+  function automatic string mode_name();
+    return mode_b ? "mode B" : "mode A";
+  endfunction
+
+  task automatic expect_revision(string when);
+    bit [1:0]  status;
+    bit [31:0] data;
+    read_register(REG_REVISION, status, data);
+    if (status != STATUS_DONE || data !== REVISION_VALUE)
+      fail($sformatf("REVISION read gave status %0d data %08h %s, expected status 0 and data %08h", status, data,
+                     when, REVISION_VALUE));
+  endtask
+
+  // The core register read behind the REVISION read shows that the core was
+  // still seen in reset when REVISION answered.
+  task automatic revision_in_core_reset();
+    int tag_revision;
+    int tag_ttl;
+    bit answered;
+    assert_core_reset();
+    wait_cycles(6);
+    wait_ring_cycles(5);
+    tag_revision = ring_send(2'd0, NODE_ID, REG_REVISION, 32'd0);
+    tag_ttl      = ring_send(2'd0, NODE_ID, REG_OUTER_TTL, 32'd0);
+    ring_wait(tag_ttl, answered);
+    if (!ring_answered[tag_revision])
+      fail($sformatf("REVISION read during core reset in %s not answered", mode_name()));
+    else if (ring_status[tag_revision] != STATUS_DONE || ring_answer[tag_revision] !== REVISION_VALUE)
+      fail($sformatf("REVISION read gave status %0d data %08h during core reset in %s, expected status 0 and data %08h",
+                     ring_status[tag_revision], ring_answer[tag_revision], mode_name(), REVISION_VALUE));
+    if (!answered || ring_status[tag_ttl] != STATUS_IN_RESET)
+      fail($sformatf("OUTER_TTL read beside REVISION gave status %0d, so the core was not seen in reset",
+                     ring_status[tag_ttl]));
+    wait_cycles(4);
+    release_core();
+    wait_core_ready();
+  endtask
+
+  // downlink, uplink and other containers and bearers without one, two rounds
+  task automatic rqi_headers();
+    bit        containers [8] = '{1, 1, 1, 1, 1, 1, 0, 0};
+    bit        sequences  [8] = '{1, 0, 1, 0, 1, 0, 0, 1};
+    bit [3:0]  types      [8] = '{0, 0, 1, 1, 2, 8, 0, 0};
+    bit        rqis       [8] = '{0, 1, 0, 1, 1, 1, 1, 1};
+    string     names      [8] = '{"downlink container, rqi 0", "downlink container, rqi 1",
+                                  "uplink container, rqi 0", "uplink container, rqi 1",
+                                  "PDU type 2 container, rqi 1", "PDU type 8 container, rqi 1",
+                                  "no container, 36 bytes, rqi 1", "no container, 40 bytes, rqi 1"};
+    bit [11:0] slots      [8];
+    bit [63:0] words      [8];
+    upe_packet packets    [16];
+    int        case_index;
+    for (int i = 0; i < 8; i++) begin
+      slots[i] = {4'(i % model.num_banks), 8'h80 + 8'(i)};
+      words[i] = rqi_static(slots[i], containers[i], types[i], rqis[i], sequences[i]);
+      void'(queue_refill(slots[i], words[i], random_dynamic()));
+    end
+    wait_idle();
+    for (int round = 0; round < 2; round++)
+      for (int i = 0; i < 8; i++) begin
+        case_index = round == 0 ? i : 7 - i;
+        packets[8 * round + i] = queue_packet(slots[case_index], $urandom_range(300, 7));
+      end
+    wait_idle();
+    for (int round = 0; round < 2; round++)
+      for (int i = 0; i < 8; i++) begin
+        case_index = round == 0 ? i : 7 - i;
+        check_byte_42(packets[8 * round + i], words[case_index],
+                      $sformatf("%s, %s", names[case_index], mode_name()));
+      end
+  endtask
+
+  // The refill is ordered in the cycle after the first packet's start and
+  // the second packet starts in the cycle after the order.
+  task automatic rqi_refill(bit [11:0] slot, bit first_rqi);
+    bit [63:0] old_word;
+    bit [63:0] new_word;
+    upe_packet first;
+    upe_packet second;
+    longint    start;
+    int        seq;
+    old_word = rqi_static(slot, 1'b1, 4'd0, first_rqi, 1'($urandom));
+    new_word = with_rqi(old_word, !first_rqi);
+    void'(queue_refill(slot, old_word, random_dynamic()));
+    wait_idle();
+    start  = cycle + 3;
+    first  = queue_packet(slot, 64);
+    first.not_before = start;
+    seq    = queue_refill(slot, new_word, random_dynamic(), 0, start);
+    second = queue_packet(slot, 64);
+    second.not_before = start + 2;
+    wait_idle();
+    if (order_log[seq] <= first.accept_cycle || order_log[seq] >= second.accept_cycle)
+      fail($sformatf("bench error: rqi refill ordered at %0d, packets accepted at %0d and %0d", order_log[seq],
+                     first.accept_cycle, second.accept_cycle));
+    check_byte_42(first, old_word, $sformatf("packet before the refill, rqi %0d, %s", first_rqi, mode_name()));
+    check_byte_42(second, new_word, $sformatf("packet after the refill, rqi %0d, %s", !first_rqi, mode_name()));
+  endtask
+
+  // A packet with an empty pipeline before and after it, behind a packet of
+  // another bearer with the other rqi. A header flop that loads only when a
+  // packet follows would give it the earlier packet's rqi.
+  task automatic rqi_isolated(bit [11:0] previous_slot, bit [11:0] slot, bit rqi);
+    bit [63:0] previous_word;
+    bit [63:0] word;
+    upe_packet previous;
+    upe_packet packet;
+    word          = rqi_static(slot, 1'b1, 4'd0, rqi, 1'($urandom));
+    previous_word = with_rqi(word, !rqi);
+    previous_word[31:0]  = $urandom;
+    previous_word[39:32] = pair_of(previous_slot);
+    void'(queue_refill(previous_slot, previous_word, random_dynamic()));
+    void'(queue_refill(slot, word, random_dynamic()));
+    wait_idle();
+    wait_cycles(20);
+    previous = queue_packet(previous_slot, 64);
+    wait_idle();
+    wait_cycles(20);
+    packet = queue_packet(slot, 64);
+    wait_idle();
+    wait_cycles(20);
+    check_byte_42(previous, previous_word, $sformatf("packet before the isolated one, rqi %0d, %s", !rqi,
+                                                     mode_name()));
+    check_byte_42(packet, word, $sformatf("isolated packet, rqi %0d, %s", rqi, mode_name()));
+  endtask
+
+  task automatic rqi_cases();
+    strict_ready = 1;
+    rqi_headers();
+    rqi_refill(12'h090, 1'b0);
+    rqi_refill(12'h391, 1'b1);
+    rqi_isolated(12'h0A0, 12'h1A1, 1'b0);
+    rqi_isolated(12'h2A2, 12'h3A3, 1'b1);
+    strict_ready = 0;
+  endtask
+
+  task automatic test_rqi_revision();
+    keep_first_beats = 1;
+
+    // REVISION, refused write, and during a core reset
+    expect_revision("after power-on");
+    expect_write_status(REG_REVISION, 32'h5A5A_5A5A, STATUS_NO_REGISTER, "REVISION write");
+    expect_revision("after a refused write");
+    expect_register(REG_ID, id_value(), "ID beside REVISION");
+    revision_in_core_reset();
+    expect_revision("after core reset release");
+
+    // header byte 42 in both modes
+    setup_contexts(2);
+    rqi_cases();
+    switch_clock(1);
+    expect_revision("in mode B");
+    rqi_cases();
+    revision_in_core_reset();
+    note($sformatf("byte 42 checked in %0d packets", header_checks));
+  endtask
+
+  // ==========================================================================
   // Stalls run
   // ==========================================================================
 
@@ -2602,6 +2808,7 @@
     else if (test_name == "registers")    test_registers();
     else if (test_name == "lengths")      test_lengths();
     else if (test_name == "stalls")       test_stalls();
+    else if (test_name == "rqi_revision") test_rqi_revision();
     else                                  fail($sformatf("unknown run %s", test_name));
     wait_idle();
     if (latency_count > 0) begin
