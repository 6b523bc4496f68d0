diff -ruN a/model/upe_model.sv b/model/upe_model.sv
--- a/model/upe_model.sv
+++ b/model/upe_model.sv
@@ -182,6 +182,7 @@
     bit        pair_known   [256];
 
     bit [7:0]  outer_ttl;
+    bit        source_spread;   // OUTER_TTL bit 8, from revision B1
     bit [31:0] udp_ports;
     bit [31:0] scratch;
     bit        clock_select;
@@ -214,6 +215,7 @@
       foreach (size_code[i])
         size_code[i] = CODE_INVALID;
       outer_ttl       = TTL_RESET;
+      source_spread   = 0;
       udp_ports       = UDP_PORTS_RESET;
       packets_sent    = 0;
       packets_dropped = 0;
@@ -288,7 +290,9 @@
 
       // UDP
       bytes[20] = udp_ports[31:24];
-      bytes[21] = udp_ports[23:16];
+      // with SOURCE_SPREAD, the low byte of the source port is XORed with
+      // slot bits 7:0 (revision B1)
+      bytes[21] = udp_ports[23:16] ^ (source_spread ? slot[7:0] : 8'h00);
       bytes[22] = udp_ports[15:8];
       bytes[23] = udp_ports[7:0];
       bytes[24] = 8'((total - 20) >> 8);
@@ -425,7 +429,10 @@
       case (a)
         REG_CLK_SEL:   clock_select = data[0];
         REG_SCRATCH:   scratch      = data;
-        REG_OUTER_TTL: outer_ttl    = data[7:0];
+        REG_OUTER_TTL: begin
+          outer_ttl     = data[7:0];
+          source_spread = data[8];
+        end
         REG_UDP_PORTS: udp_ports    = data;
         default:       ;
       endcase
diff -ruN a/rtl/upe.sv b/rtl/upe.sv
--- a/rtl/upe.sv
+++ b/rtl/upe.sv
@@ -164,6 +164,7 @@
   logic                 event_stall;
   logic [7:0]           config_ttl;
   logic [15:0]          config_udp_source;
+  logic                 config_source_spread;
   logic [15:0]          config_udp_destination;
 
   // ---------------------------------------------------------------------------
@@ -440,6 +441,7 @@
     .upd_identification     (upd_identification),
     .config_ttl             (config_ttl),
     .config_udp_source      (config_udp_source),
+    .config_source_spread   (config_source_spread),
     .config_udp_destination (config_udp_destination),
     .hdr7_valid             (hdr7_valid),
     .hdr7_header            (hdr7_header),
@@ -529,6 +531,7 @@
     .event_stall            (event_stall),
     .config_ttl             (config_ttl),
     .config_udp_source      (config_udp_source),
+    .config_source_spread   (config_source_spread),
     .config_udp_destination (config_udp_destination)
   );
 
diff -ruN a/rtl/upe8.sv b/rtl/upe8.sv
--- a/rtl/upe8.sv
+++ b/rtl/upe8.sv
@@ -166,6 +166,7 @@
   logic                 event_stall;
   logic [7:0]           config_ttl;
   logic [15:0]          config_udp_source;
+  logic                 config_source_spread;
   logic [15:0]          config_udp_destination;
 
   // ---------------------------------------------------------------------------
@@ -442,6 +443,7 @@
     .upd_identification     (upd_identification),
     .config_ttl             (config_ttl),
     .config_udp_source      (config_udp_source),
+    .config_source_spread   (config_source_spread),
     .config_udp_destination (config_udp_destination),
     .hdr7_valid             (hdr7_valid),
     .hdr7_header            (hdr7_header),
@@ -531,6 +533,7 @@
     .event_stall            (event_stall),
     .config_ttl             (config_ttl),
     .config_udp_source      (config_udp_source),
+    .config_source_spread   (config_source_spread),
     .config_udp_destination (config_udp_destination)
   );
 
diff -ruN a/rtl/upe_header_build.sv b/rtl/upe_header_build.sv
--- a/rtl/upe_header_build.sv
+++ b/rtl/upe_header_build.sv
@@ -28,6 +28,7 @@
 
     input  logic [7:0]   config_ttl,
     input  logic [15:0]  config_udp_source,
+    input  logic         config_source_spread,
     input  logic [15:0]  config_udp_destination,
 
     output logic         hdr7_valid,
@@ -315,7 +316,10 @@
 
   // UDP, ports straight from their configuration register
   assign header_byte[20] = config_udp_source[15:8];
-  assign header_byte[21] = config_udp_source[7:0];
+  // Revision B1: with SOURCE_SPREAD set, the low byte of the UDP source
+  // port is XORed with slot bits 7:0 of the packet, so that tunnels of one
+  // address pair spread over the receive queues of the system under test.
+  assign header_byte[21] = config_udp_source[7:0] ^ ({8{config_source_spread}} & hdr7_slot[7:0]);
   assign header_byte[22] = config_udp_destination[15:8];
   assign header_byte[23] = config_udp_destination[7:0];
   assign header_byte[24] = hdr7_udp_length[15:8];
diff -ruN a/rtl/upe_ring_core.sv b/rtl/upe_ring_core.sv
--- a/rtl/upe_ring_core.sv
+++ b/rtl/upe_ring_core.sv
@@ -19,6 +19,7 @@
   input  logic        event_refill,
   input  logic        event_stall,
   output logic [7:0]  config_ttl,
+  output logic        config_source_spread,
   output logic [15:0] config_udp_source,
   output logic [15:0] config_udp_destination,
   output logic [31:0] snapshot_sent,
@@ -88,6 +89,17 @@
     end
   end
 
+  // Revision B1: SOURCE_SPREAD, bit 8 of OUTER_TTL, is loaded by the same
+  // write as the TTL and cleared by the core reset. Its ring-domain shadow
+  // is not widened, so the bit reads 0.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      config_source_spread <= 1'b0;
+    end else if (take && transfer_select == SELECT_TTL) begin
+      config_source_spread <= transfer_data[8];
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       config_udp_source      <= 16'h0868;
diff -ruN a/rtl/upe_ring_node.sv b/rtl/upe_ring_node.sv
--- a/rtl/upe_ring_node.sv
+++ b/rtl/upe_ring_node.sv
@@ -28,6 +28,7 @@
   input  logic        event_refill,
   input  logic        event_stall,
   output logic [7:0]  config_ttl,
+  output logic        config_source_spread,
   output logic [15:0] config_udp_source,
   output logic [15:0] config_udp_destination
 );
@@ -62,9 +63,10 @@
   localparam logic [1:0] SELECT_NONE     = 2'd3;
 
   localparam logic [31:0] ID_VALUE        = 32'h5550_4500 | 32'(NUM_BANKS);
-  // Revision B: REVISION reads 2. Bits 7:0 come from tie cells that a
-  // metal-only change can reconnect (upe_revision_ties), bits 31:8 read 0.
-  localparam logic [7:0]  REVISION_VALUE  = 8'd2;
+  // Revision B1: REVISION reads 3. Bits 7:0 come from tie cells that a
+  // metal-only change can reconnect (upe_revision_ties), bits 31:8 read 0;
+  // revision B1 moved bit 0 from its low tie to its high tie.
+  localparam logic [7:0]  REVISION_VALUE  = 8'd3;
   localparam logic [7:0]  TTL_RESET       = 8'd64;
   localparam logic [31:0] UDP_PORTS_RESET = 32'h0868_0868;
 
@@ -383,6 +385,7 @@
     .event_refill           (event_refill),
     .event_stall            (event_stall),
     .config_ttl             (config_ttl),
+    .config_source_spread   (config_source_spread),
     .config_udp_source      (config_udp_source),
     .config_udp_destination (config_udp_destination),
     .snapshot_sent          (snapshot_sent),
diff -ruN a/tb/upe_tb.sv b/tb/upe_tb.sv
--- a/tb/upe_tb.sv
+++ b/tb/upe_tb.sv
@@ -251,6 +251,22 @@
   bit        keep_first_beats;
   logic [1023:0] first_beats [int unsigned];
 
+  // UDP source port as the source_spread run expects it
+  bit        port_check_on;
+  bit [15:0] port_source;
+  bit        port_spread;
+  string     port_case;
+  int        port_checks;
+
+  // packets accepted while an OUTER_TTL write crosses
+  bit        either_on;
+  longint    either_from;
+  longint    either_to;
+  bit        either_spread;
+  bit        either_new_seen;
+  int        either_old_count;
+  int        either_new_count;
+
   // output buffer as predicted from accepted beats, indexed by advancing cycle
   int        out_count;
   bit        held;
@@ -806,6 +822,60 @@
     end
   endfunction
 
+  // Bytes 20 and 21 are worked out here from the run's own copy of UDP_PORTS
+  // and SOURCE_SPREAD, not taken from the model. A packet accepted while an
+  // OUTER_TTL write crosses may carry the old or the new port, so the model's
+  // byte 21 is then replaced by the one seen when that is the other of the two.
+  function automatic void check_source_port(upe_packet packet, inout logic [1023:0] expect_data);
+    string      mode;
+    bit [7:0]   plain;
+    bit [7:0]   spread;
+    bit [7:0]   wanted;
+    bit [7:0]   old_port;
+    bit [7:0]   new_port;
+    logic [7:0] high;
+    logic [7:0] low;
+    mode   = mode_b ? "mode B" : "mode A";
+    high   = m_axis_tdata[8*20 +: 8];
+    low    = m_axis_tdata[8*21 +: 8];
+    plain  = port_source[7:0];
+    spread = port_source[7:0] ^ packet.slot[7:0];
+    port_checks++;
+    if (high !== port_source[15:8])
+      fail($sformatf("byte 20 of slot %03h reads 0x%02h where 0x%02h was expected (%s, %s, packet %0d)", packet.slot,
+                     high, port_source[15:8], port_case, mode, packet.id));
+
+    // in flight across a write of SOURCE_SPREAD
+    if (either_on && packet.accept_cycle >= either_from && packet.accept_cycle <= either_to) begin
+      old_port = either_spread ? plain : spread;
+      new_port = either_spread ? spread : plain;
+      if (low !== old_port && low !== new_port) begin
+        fail($sformatf("byte 21 of slot %03h reads 0x%02h, neither the old 0x%02h nor the new 0x%02h (%s, %s, packet %0d)",
+                       packet.slot, low, old_port, new_port, port_case, mode, packet.id));
+        return;
+      end
+      expect_data[8*21 +: 8] = low;
+      if (old_port == new_port)
+        return;
+      if (low === new_port) begin
+        either_new_seen = 1'b1;
+        either_new_count++;
+      end
+      else begin
+        either_old_count++;
+        if (either_new_seen)
+          fail($sformatf("byte 21 of slot %03h carries the old port 0x%02h after an earlier packet carried the new one (%s, %s, packet %0d)",
+                         packet.slot, low, port_case, mode, packet.id));
+      end
+      return;
+    end
+
+    wanted = port_spread ? spread : plain;
+    if (low !== wanted)
+      fail($sformatf("byte 21 of slot %03h reads 0x%02h where 0x%02h was expected (SOURCE_SPREAD %0d, %s, %s, packet %0d)",
+                     packet.slot, low, wanted, port_spread, port_case, mode, packet.id));
+  endfunction
+
   function automatic void egress_beat();
     upe_packet     packet;
     int            k;
@@ -838,6 +908,8 @@
     bytes  = (k == packet.out_count - 1) ? ((packet.header_size + packet.length - 1) % BEAT_BYTES) + 1 : 128;
     mask   = (bytes == 128) ? '1 : ((1024'd1 << (8 * bytes)) - 1024'd1);
     expect_data = packet.out_data(k);
+    if (k == 0 && port_check_on)
+      check_source_port(packet, expect_data);
     if ((m_axis_tdata & mask) !== (expect_data & mask)) begin
       for (int i = 0; i < bytes; i++)
         if (m_axis_tdata[8*i +: 8] !== expect_data[8*i +: 8]) begin
@@ -2217,8 +2289,8 @@
     int          tags [3];
     bit          answered;
     bit [15:0]   unmapped [4] = '{16'h01C, 16'h034, 16'h3FC, 16'hFFFC};
-    bit [15:0]   read_only [7] = '{REG_ID, REG_CLK_STATUS, REG_PACKETS_SENT, REG_PACKETS_DROPPED, REG_REFILLS,
-                                   REG_STALL_CYCLES, 16'h022};
+    bit [15:0]   read_only [8] = '{REG_ID, REG_CLK_STATUS, REG_PACKETS_SENT, REG_PACKETS_DROPPED, REG_REFILLS,
+                                   REG_STALL_CYCLES, 16'h022, REG_REVISION};
     int unsigned counts [4];
     int unsigned low [4];
     int unsigned high [4];
@@ -2239,6 +2311,7 @@
     expect_register(REG_SNAPSHOT, 32'd0, "SNAPSHOT");
     for (int i = 0; i < 4; i++)
       expect_register(REG_PACKETS_SENT + 16'(4 * i), 32'd0, "counter");
+    expect_register(REG_REVISION, LEVEL_REVISION, "REVISION");
 
     // scratch and address bits 1:0
     for (int i = 0; i < 32; i++) begin
@@ -2261,6 +2334,7 @@
       expect_write_status(unmapped[i], 32'h1, STATUS_NO_REGISTER, "unmapped write");
     end
     expect_register(REG_ID, id_value(), "ID after writes");
+    expect_register(REG_REVISION, LEVEL_REVISION, "REVISION after writes");
     expect_register(REG_PACKETS_SENT, 32'd0, "PACKETS_SENT after writes");
 
     // frames for other nodes and reserved kinds pass unchanged
@@ -2489,14 +2563,21 @@
                      when, LEVEL_REVISION));
   endtask
 
+  task automatic revision_in_core_reset();
+    assert_core_reset();
+    wait_cycles(6);
+    revision_during_reset();
+    wait_cycles(4);
+    release_core();
+    wait_core_ready();
+  endtask
+
   // The core register read behind the REVISION read shows that the core was
   // still seen in reset when REVISION answered.
-  task automatic revision_in_core_reset();
+  task automatic revision_during_reset();
     int tag_revision;
     int tag_ttl;
     bit answered;
-    assert_core_reset();
-    wait_cycles(6);
     wait_ring_cycles(5);
     tag_revision = ring_send(2'd0, NODE_ID, REG_REVISION, 32'd0);
     tag_ttl      = ring_send(2'd0, NODE_ID, REG_OUTER_TTL, 32'd0);
@@ -2509,9 +2590,6 @@
     if (!answered || ring_status[tag_ttl] != STATUS_IN_RESET)
       fail($sformatf("OUTER_TTL read beside REVISION gave status %0d, so the core was not seen in reset",
                      ring_status[tag_ttl]));
-    wait_cycles(4);
-    release_core();
-    wait_core_ready();
   endtask
 
   // downlink, uplink and other containers and bearers without one, two rounds
@@ -2634,6 +2712,250 @@
   endtask
 
   // ==========================================================================
+  // Source port spread run
+  // ==========================================================================
+
+  localparam bit [31:0] SPREAD_PORTS       = 32'h9C35_1F90;
+  localparam bit [31:0] SPREAD_PORTS_LATER = 32'h3AC5_0BB8;
+
+  bit [11:0] spread_slots [$];
+
+  function automatic bit [31:0] outer_ttl_word(bit spread, bit [7:0] ttl);
+    return {23'd0, spread, ttl};
+  endfunction
+
+  function automatic void spread_apply(bit [15:0] address, bit [31:0] value);
+    model.register_write(address, value);
+    if (address == REG_UDP_PORTS)
+      port_source = value[31:16];
+    if (address == REG_OUTER_TTL)
+      port_spread = value[8];
+  endfunction
+
+  task automatic spread_write(bit [15:0] address, bit [31:0] value);
+    core_write(address, value);
+    if (address == REG_UDP_PORTS)
+      port_source = value[31:16];
+    if (address == REG_OUTER_TTL)
+      port_spread = value[8];
+  endtask
+
+  // a slot for each of bits 0 to 7 alone, then mixed ones, over the banks
+  task automatic spread_setup();
+    bit [7:0] mixed [6] = '{8'hFF, 8'hA5, 8'h5A, 8'h00, 8'h81, 8'h7E};
+    for (int b = 0; b < 8; b++)
+      spread_slots.push_back({4'(b % model.num_banks), 8'(1 << b)});
+    foreach (mixed[i])
+      spread_slots.push_back({4'((i + 1) % model.num_banks), mixed[i]});
+    foreach (spread_slots[i])
+      slot_pool.push_back(spread_slots[i]);
+    refill_pool();
+  endtask
+
+  // Every slot back to back, then each behind 1 to 6 idle cycles, then
+  // bursts of one slot. A port register that toggled while a slot was held
+  // would show in a later packet, whatever the parity of the gap.
+  task automatic spread_packets(string what);
+    port_case = what;
+    foreach (spread_slots[i])
+      void'(queue_packet(spread_slots[i], $urandom_range(300, 1)));
+    foreach (spread_slots[i])
+      void'(queue_packet(spread_slots[i], $urandom_range(300, 1), 1 + i % 6));
+    queue_burst(spread_slots[0], 4, 64);
+    queue_burst(spread_slots[8], 4, 64);
+    void'(queue_packet(spread_slots[7], 64, 9));
+    wait_idle();
+  endtask
+
+  // The second write goes two ring cycles behind the first, so it is answered
+  // busy and must change neither SOURCE_SPREAD nor the TTL.
+  task automatic spread_busy_write(bit [15:0] first_address, bit [31:0] first_value, bit [31:0] second_value);
+    int tags [2];
+    bit answered;
+    tags[0] = ring_send(2'd1, NODE_ID, first_address, first_value);
+    tags[1] = ring_send(2'd1, NODE_ID, REG_OUTER_TTL, second_value);
+    ring_wait(tags[1], answered);
+    if (ring_status[tags[0]] != STATUS_DONE)
+      fail($sformatf("write of %03h ahead of a busy OUTER_TTL write gave status %0d", first_address,
+                     ring_status[tags[0]]));
+    if (!answered || ring_status[tags[1]] != STATUS_BUSY)
+      fail($sformatf("OUTER_TTL write of %08h two ring cycles behind a write of %03h gave status %0d, expected 2",
+                     second_value, first_address, ring_status[tags[1]]));
+    core_write_ring_cycle = ring_cycle;
+    wait_ring_cycles(10);
+    if (ring_status[tags[0]] == STATUS_DONE)
+      spread_apply(first_address, first_value);
+    if (ring_status[tags[1]] == STATUS_DONE)
+      spread_apply(REG_OUTER_TTL, second_value);
+    expect_register(REG_OUTER_TTL, {24'd0, model.outer_ttl}, "OUTER_TTL after a busy write");
+  endtask
+
+  // SOURCE_SPREAD written alone, the TTL kept, under one-beat traffic. The
+  // packets accepted from a pipeline length before the write until it has
+  // completed may carry either port, as checked in check_source_port.
+  task automatic spread_in_flight(bit spread);
+    int        tag;
+    bit        answered;
+    bit [31:0] value;
+    value          = outer_ttl_word(spread, model.outer_ttl);
+    port_case      = $sformatf("in flight across a write of SOURCE_SPREAD %0d", spread);
+    length_profile = 1;
+    set_banks(all_banks(), 16'h0000);
+    traffic_on = 1;
+    wait_cycles(40);
+
+    either_spread    = spread;
+    either_new_seen  = 1'b0;
+    either_old_count = 0;
+    either_new_count = 0;
+    either_from      = cycle - LATENCY - 4;
+    either_to        = cycle + 1000000;
+    either_on        = 1'b1;
+    tag = ring_send(2'd1, NODE_ID, REG_OUTER_TTL, value);
+    ring_wait(tag, answered);
+    if (!answered || ring_status[tag] != STATUS_DONE)
+      fail($sformatf("OUTER_TTL write of %08h under traffic gave status %0d", value, ring_status[tag]));
+    core_write_ring_cycle = ring_cycle;
+    wait_ring_cycles(10);
+    spread_apply(REG_OUTER_TTL, value);
+    either_to = cycle;
+
+    port_case = $sformatf("after a write of SOURCE_SPREAD %0d under traffic", spread);
+    wait_cycles(40);
+    stop_traffic();
+    either_on = 1'b0;
+    note($sformatf("SOURCE_SPREAD %0d written under traffic: %0d packets in flight carried the old port, %0d the new",
+                   spread, either_old_count, either_new_count));
+    if (either_old_count + either_new_count == 0)
+      fail("bench error: no packet was in flight across the SOURCE_SPREAD write");
+  endtask
+
+  // SOURCE_SPREAD set, then a core reset under traffic. The bit is clear after
+  // it, so the first packet after the release and every later one carry the
+  // reset port as it is.
+  task automatic spread_core_reset();
+    spread_write(REG_OUTER_TTL, outer_ttl_word(1'b1, 8'h2F));
+    port_case      = "before core reset";
+    length_profile = 0;
+    set_banks(all_banks(), 16'h0000);
+    traffic_on = 1;
+    wait_cycles(150);
+    check_midcycle = 1;
+    assert_core_reset();
+    traffic_on = 0;
+    wait_cycles(6);
+    check_midcycle = 0;
+    port_source = UDP_PORTS_RESET[31:16];
+    port_spread = 1'b0;
+    revision_during_reset();
+    wait_cycles(4);
+    release_core();
+    wait_core_ready();
+    wait_idle();
+    wait_ring_cycles(6);
+    expect_register(REG_OUTER_TTL, TTL_RESET, "OUTER_TTL after core reset with SOURCE_SPREAD set");
+    expect_register(REG_UDP_PORTS, UDP_PORTS_RESET, "UDP_PORTS after core reset with SOURCE_SPREAD set");
+    refill_pool();
+    port_case = "first packet after core reset";
+    void'(queue_packet(spread_slots[8], 64));
+    wait_idle();
+    spread_packets("after core reset");
+  endtask
+
+  // A core reset between packets, then an OUTER_TTL write with bit 8 set sent
+  // as soon as s_axis_tready rises. Seen in reset (status 1) it has no effect,
+  // done (status 0) it sets SOURCE_SPREAD for the packets after it.
+  task automatic spread_write_after_reset();
+    int        tag;
+    bit        answered;
+    int        view;
+    bit [31:0] value;
+    value = outer_ttl_word(1'b1, 8'h63);
+    assert_core_reset();
+    wait_cycles(6);
+    port_source = UDP_PORTS_RESET[31:16];
+    port_spread = 1'b0;
+    wait_cycles(4);
+    release_core();
+    while (!core_live)
+      @(cycle_event);
+    tag = ring_send(2'd1, NODE_ID, REG_OUTER_TTL, value);
+    ring_wait(tag, answered);
+    view = core_view(ring_sent_time[tag]);
+    if (!answered)
+      fail("OUTER_TTL write in the first ready cycle after core reset not answered");
+    else if (ring_status[tag] == STATUS_DONE && view != 1) begin
+      core_write_ring_cycle = ring_cycle;
+      wait_ring_cycles(10);
+      spread_apply(REG_OUTER_TTL, value);
+    end
+    else if (ring_status[tag] != STATUS_IN_RESET || view == 0)
+      fail($sformatf("OUTER_TTL write in the first ready cycle after core reset gave status %0d", ring_status[tag]));
+    note($sformatf("OUTER_TTL write in the first ready cycle after core reset answered with status %0d",
+                   ring_status[tag]));
+    wait_core_ready();
+    wait_ring_cycles(4);
+    expect_register(REG_OUTER_TTL, {24'd0, model.outer_ttl},
+                    "OUTER_TTL after a write in the first ready cycle after core reset");
+    refill_pool();
+    spread_packets($sformatf("after a write answered with status %0d in the first ready cycle after core reset",
+                             ring_status[tag]));
+  endtask
+
+  task automatic spread_cases();
+    // bit clear, ports written
+    spread_write(REG_UDP_PORTS, SPREAD_PORTS);
+    spread_packets("SOURCE_SPREAD clear");
+
+    // bit set, read as 0, ports unchanged by the traffic
+    spread_write(REG_OUTER_TTL, outer_ttl_word(1'b1, 8'h2A));
+    expect_register(REG_OUTER_TTL, 32'h0000_002A, "OUTER_TTL after a write of 0000012a");
+    spread_packets("after a write with bit 8 set");
+    expect_register(REG_UDP_PORTS, SPREAD_PORTS, "UDP_PORTS after traffic with SOURCE_SPREAD set");
+    spread_write(REG_UDP_PORTS, SPREAD_PORTS_LATER);
+    spread_packets("UDP_PORTS written with SOURCE_SPREAD set");
+    expect_register(REG_UDP_PORTS, SPREAD_PORTS_LATER, "UDP_PORTS after traffic with SOURCE_SPREAD set");
+
+    // busy writes and a later write without bit 8
+    spread_busy_write(REG_OUTER_TTL, outer_ttl_word(1'b1, 8'h2B), outer_ttl_word(1'b0, 8'h2C));
+    spread_packets("after a busy write that would clear it");
+    spread_write(REG_OUTER_TTL, outer_ttl_word(1'b0, 8'h2D));
+    spread_packets("after a write with bit 8 clear");
+    spread_busy_write(REG_UDP_PORTS, SPREAD_PORTS, outer_ttl_word(1'b1, 8'h2E));
+    spread_packets("after a busy write that would set it");
+    expect_register(REG_UDP_PORTS, SPREAD_PORTS, "UDP_PORTS after traffic behind a busy write");
+
+    // set and cleared under traffic
+    spread_in_flight(1'b1);
+    spread_in_flight(1'b0);
+
+    // core resets
+    spread_core_reset();
+    spread_write_after_reset();
+    expect_register(REG_UDP_PORTS, UDP_PORTS_RESET, "UDP_PORTS after traffic behind core reset");
+  endtask
+
+  task automatic test_source_spread();
+    expect_revision("after power-on");
+    revision_in_core_reset();
+    expect_revision("after core reset release");
+
+    // mode A
+    spread_setup();
+    port_source   = UDP_PORTS_RESET[31:16];
+    port_spread   = 1'b0;
+    port_check_on = 1'b1;
+    spread_cases();
+
+    // mode B, from the bit clear
+    switch_clock(1);
+    expect_revision("in mode B");
+    spread_write(REG_OUTER_TTL, outer_ttl_word(1'b0, TTL_RESET));
+    spread_cases();
+    note($sformatf("UDP source port checked in %0d packets", port_checks));
+  endtask
+
+  // ==========================================================================
   // Stalls run
   // ==========================================================================
 
@@ -2798,20 +3120,27 @@
     trace_to = trace_from + 80;
     $display("NOTE run %s", test_name);
     power_on();
-    if      (test_name == "workload")     test_workload();
-    else if (test_name == "mode_b")       test_mode_b();
-    else if (test_name == "switch")       test_switch();
-    else if (test_name == "backpressure") test_backpressure();
-    else if (test_name == "one_bearer")   test_one_bearer();
-    else if (test_name == "one_bank")     test_one_bank();
-    else if (test_name == "refills")      test_refills();
-    else if (test_name == "core_reset")   test_core_reset();
-    else if (test_name == "ring_reset")   test_ring_reset();
-    else if (test_name == "registers")    test_registers();
-    else if (test_name == "lengths")      test_lengths();
-    else if (test_name == "stalls")       test_stalls();
-    else if (test_name == "rqi_revision") test_rqi_revision();
-    else                                  fail($sformatf("unknown run %s", test_name));
+    if      (test_name == "workload")      test_workload();
+    else if (test_name == "mode_b")        test_mode_b();
+    else if (test_name == "switch")        test_switch();
+    else if (test_name == "backpressure")  test_backpressure();
+    else if (test_name == "one_bearer")    test_one_bearer();
+    else if (test_name == "one_bank")      test_one_bank();
+    else if (test_name == "refills")       test_refills();
+    else if (test_name == "core_reset")    test_core_reset();
+    else if (test_name == "ring_reset")    test_ring_reset();
+    else if (test_name == "registers")     test_registers();
+    else if (test_name == "lengths")       test_lengths();
+    else if (test_name == "stalls")        test_stalls();
+    else if (test_name == "rqi_revision")  test_rqi_revision();
+    else if (test_name == "source_spread") test_source_spread();
+    else if (test_name == "rqi_source_spread") begin
+      // revision B1 keeps its runs within the bench's twelve
+      test_rqi_revision();
+      wait_idle();
+      test_source_spread();
+    end
+    else                                   fail($sformatf("unknown run %s", test_name));
     wait_idle();
     if (latency_count > 0) begin
       $display("NOTE %0d packets timed, latency %0d to %0d cycles", latency_count, latency_min, latency_max);
