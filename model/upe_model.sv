// ============================================================================
// upe_model.sv : reference model of the GTP-U encapsulator
// ============================================================================

`timescale 1ns / 1ps

package upe_model_pkg;

  // --------------------------------------------------------------------------
  // Sizes and register map
  // --------------------------------------------------------------------------

  localparam int MAX_BANKS    = 16;
  localparam int SLOT_COUNT   = 4096;
  localparam int BEAT_BYTES   = 128;
  localparam int MAX_OUTER    = 65535;
  localparam int LATENCY      = 8;

  localparam bit [15:0] REG_ID              = 16'h000;
  localparam bit [15:0] REG_CLK_SEL         = 16'h004;
  localparam bit [15:0] REG_CLK_STATUS      = 16'h008;
  localparam bit [15:0] REG_SCRATCH         = 16'h00C;
  localparam bit [15:0] REG_OUTER_TTL       = 16'h010;
  localparam bit [15:0] REG_UDP_PORTS       = 16'h014;
  localparam bit [15:0] REG_SNAPSHOT        = 16'h018;
  localparam bit [15:0] REG_PACKETS_SENT    = 16'h020;
  localparam bit [15:0] REG_PACKETS_DROPPED = 16'h024;
  localparam bit [15:0] REG_REFILLS         = 16'h028;
  localparam bit [15:0] REG_STALL_CYCLES    = 16'h02C;

  localparam bit [31:0] ID_BASE             = 32'h5550_4500;
  localparam bit [7:0]  TTL_RESET           = 8'd64;
  localparam bit [31:0] UDP_PORTS_RESET     = 32'h0868_0868;

  localparam bit [1:0]  STATUS_DONE         = 2'd0;
  localparam bit [1:0]  STATUS_IN_RESET     = 2'd1;
  localparam bit [1:0]  STATUS_BUSY         = 2'd2;
  localparam bit [1:0]  STATUS_NO_REGISTER  = 2'd3;

  localparam bit [1:0]  CODE_INVALID        = 2'd3;

  // --------------------------------------------------------------------------
  // Word helpers
  // --------------------------------------------------------------------------

  function automatic bit [1:0] size_code_of(bit [63:0] static_word);
    if (!static_word[63])
      return CODE_INVALID;
    if (static_word[57])
      return 2'd2;
    if (static_word[56])
      return 2'd1;
    return 2'd0;
  endfunction

  function automatic int header_bytes(bit [1:0] code);
    case (code)
      2'd0:    return 36;
      2'd1:    return 40;
      default: return 44;
    endcase
  endfunction

  function automatic int beats_of(int bytes);
    if (bytes <= 0)
      return 1;
    return (bytes + BEAT_BYTES - 1) / BEAT_BYTES;
  endfunction

  function automatic logic [127:0] keep_of(int bytes);
    int used;
    used = bytes % BEAT_BYTES;
    if (used == 0)
      return '1;
    return (128'd1 << used) - 128'd1;
  endfunction

  function automatic logic [1023:0] byte_mask(logic [127:0] keep);
    logic [1023:0] mask;
    for (int i = 0; i < BEAT_BYTES; i++)
      mask[8*i +: 8] = {8{keep[i]}};
    return mask;
  endfunction

  // --------------------------------------------------------------------------
  // Packet
  // --------------------------------------------------------------------------

  class upe_packet;
    int unsigned   id;
    bit [11:0]     slot;
    int            length;
    logic [1023:0] beats[$];
    logic [127:0]  keeps[$];

    bit            drop;
    int            header_size;
    logic [1023:0] header;
    int            out_count;
    bit [15:0]     seq_number;
    bit [15:0]     identification;

    longint        accept_cycle;
    longint        accept_advancing;
    longint        held_before;
    longint        not_before;
    int            idle_before;
    bit            discarded;

    function new(int unsigned id, bit [11:0] slot, int length);
      this.id         = id;
      this.slot       = slot;
      this.length     = length;
      this.not_before = 0;
      this.idle_before = 0;
    endfunction

    // fill with random bytes, keep contiguous from byte 0
    function void fill_random();
      int count;
      beats.delete();
      keeps.delete();
      count = beats_of(length);
      for (int b = 0; b < count; b++) begin
        logic [1023:0] data;
        for (int w = 0; w < 32; w++)
          data[32*w +: 32] = $urandom;
        beats.push_back(data);
        if (b == count - 1)
          keeps.push_back(length == 0 ? 128'd0 : keep_of(length));
        else
          keeps.push_back('1);
      end
    endfunction

    function int in_count();
      return beats.size();
    endfunction

    function logic [1023:0] out_data(int k);
      logic [1023:0] current;
      logic [1023:0] previous;
      current  = (k < beats.size()) ? beats[k] : '0;
      if (k == 0)
        return header | (current << (8 * header_size));
      previous = beats[k - 1];
      return (current << (8 * header_size)) | (previous >> (8 * (BEAT_BYTES - header_size)));
    endfunction

    function logic [127:0] out_keep(int k);
      if (k < out_count - 1)
        return '1;
      return keep_of(header_size + length);
    endfunction

    function bit out_last(int k);
      return k == out_count - 1;
    endfunction

    function logic [27:0] out_user();
      return {slot, 16'(header_size + length)};
    endfunction

    function bit needs_extra_beat();
      return out_count > beats.size();
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Block state
  // --------------------------------------------------------------------------

  class upe_model;
    int        num_banks;
    bit [63:0] static_word  [SLOT_COUNT];
    bit [63:0] dynamic_word [SLOT_COUNT];
    bit [1:0]  size_code    [SLOT_COUNT];
    bit [63:0] pair_word    [256];
    bit        pair_known   [256];

    bit [7:0]  outer_ttl;
    bit [31:0] udp_ports;
    bit [31:0] scratch;
    bit        clock_select;

    int unsigned packets_sent;
    int unsigned packets_dropped;
    int unsigned refills;
    int unsigned stall_cycles;

    // the bank count is taken from the ID register before any traffic
    function new();
      num_banks = MAX_BANKS;
      power_on();
    endfunction

    function void power_on();
      foreach (pair_known[i])
        pair_known[i] = 0;
      foreach (dynamic_word[i]) begin
        dynamic_word[i] = '0;
        static_word[i]  = '0;
      end
      scratch      = '0;
      clock_select = 0;
      core_reset();
    endfunction

    // SRAM contents survive, slots lose their context
    function void core_reset();
      foreach (size_code[i])
        size_code[i] = CODE_INVALID;
      outer_ttl       = TTL_RESET;
      udp_ports       = UDP_PORTS_RESET;
      packets_sent    = 0;
      packets_dropped = 0;
      refills         = 0;
      stall_cycles    = 0;
    endfunction

    function void ring_reset();
      scratch = '0;
    endfunction

    function bit slot_exists(bit [11:0] slot);
      return slot[11:8] < num_banks;
    endfunction

    function bit slot_valid(bit [11:0] slot);
      return slot_exists(slot) && size_code[slot] != CODE_INVALID;
    endfunction

    function int slot_header(bit [11:0] slot);
      return header_bytes(size_code[slot]);
    endfunction

    // ------------------------------------------------------------------------
    // Outer header
    // ------------------------------------------------------------------------

    function logic [1023:0] build_header(bit [11:0] slot, int length, bit [15:0] identification,
                                         bit [15:0] seq_number);
      bit [7:0]  bytes [44];
      bit [63:0] word;
      bit [63:0] pair;
      bit [31:0] sum;
      bit [15:0] checksum;
      int        size;
      int        total;
      logic [1023:0] header;

      word  = static_word[slot];
      pair  = pair_word[word[39:32]];
      size  = header_bytes(size_code[slot]);
      total = size + length;
      foreach (bytes[i])
        bytes[i] = 8'h00;

      // IPv4
      bytes[0]  = 8'h45;
      bytes[1]  = {word[55:50], 2'b00};
      bytes[2]  = 8'(total >> 8);
      bytes[3]  = 8'(total);
      bytes[4]  = identification[15:8];
      bytes[5]  = identification[7:0];
      bytes[8]  = outer_ttl;
      bytes[9]  = 8'd17;
      bytes[12] = pair[31:24];
      bytes[13] = pair[23:16];
      bytes[14] = pair[15:8];
      bytes[15] = pair[7:0];
      bytes[16] = pair[63:56];
      bytes[17] = pair[55:48];
      bytes[18] = pair[47:40];
      bytes[19] = pair[39:32];

      sum = 0;
      for (int i = 0; i < 20; i += 2)
        sum += {bytes[i], bytes[i + 1]};
      sum = sum[15:0] + sum[31:16];
      sum = sum[15:0] + sum[31:16];
      checksum  = ~sum[15:0];
      bytes[10] = checksum[15:8];
      bytes[11] = checksum[7:0];

      // UDP
      bytes[20] = udp_ports[31:24];
      bytes[21] = udp_ports[23:16];
      bytes[22] = udp_ports[15:8];
      bytes[23] = udp_ports[7:0];
      bytes[24] = 8'((total - 20) >> 8);
      bytes[25] = 8'(total - 20);

      // GTP-U
      bytes[28] = 8'h30 | {5'd0, word[57], word[56], 1'b0};
      bytes[29] = 8'hFF;
      bytes[30] = 8'((total - 36) >> 8);
      bytes[31] = 8'(total - 36);
      bytes[32] = word[31:24];
      bytes[33] = word[23:16];
      bytes[34] = word[15:8];
      bytes[35] = word[7:0];
      if (size >= 40) begin
        if (word[56]) begin
          bytes[36] = seq_number[15:8];
          bytes[37] = seq_number[7:0];
        end
        bytes[39] = word[57] ? 8'h85 : 8'h00;
      end
      if (size == 44) begin
        bytes[40] = 8'd1;
        bytes[41] = {word[49:46], 4'd0};
        bytes[42] = {2'b00, word[45:40]};
      end

      header = '0;
      for (int i = 0; i < size; i++)
        header[8*i +: 8] = bytes[i];
      return header;
    endfunction

    // ------------------------------------------------------------------------
    // Packet start, in acceptance order
    // ------------------------------------------------------------------------

    function void accept(upe_packet packet);
      bit [11:0] slot;
      bit [63:0] word;
      slot = packet.slot;

      packet.drop = !slot_valid(slot) || packet.length == 0;
      if (!packet.drop && slot_header(slot) + packet.length > MAX_OUTER)
        packet.drop = 1;
      if (packet.drop) begin
        packets_dropped++;
        packet.out_count = 0;
        return;
      end

      word = dynamic_word[slot];
      packet.header_size    = slot_header(slot);
      packet.seq_number       = word[15:0];
      packet.identification = word[31:16];
      packet.out_count      = beats_of(packet.header_size + packet.length);
      packet.header         = build_header(slot, packet.length, word[31:16], word[15:0]);

      dynamic_word[slot] = {word[63:32] + 32'd1, word[31:16] + 16'd1, word[15:0] + 16'd1};
    endfunction

    function bit uses_unknown_pair(bit [11:0] slot);
      return !pair_known[static_word[slot][39:32]];
    endfunction

    // ------------------------------------------------------------------------
    // Refills, in order-cycle order
    // ------------------------------------------------------------------------

    function void context_refill(bit [11:0] slot, bit [127:0] data, output bit [63:0] response,
                                 output bit response_known);
      response       = dynamic_word[slot];
      response_known = size_code[slot] != CODE_INVALID;
      static_word[slot]  = data[127:64];
      dynamic_word[slot] = data[63:0];
      size_code[slot]    = size_code_of(data[127:64]);
      refills++;
    endfunction

    function void pair_write(bit [7:0] index, bit [127:0] data);
      pair_word[index]  = data[63:0];
      pair_known[index] = 1;
      refills++;
    endfunction

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    function bit is_core_register(bit [15:0] address);
      bit [15:0] a;
      a = {address[15:2], 2'b00};
      return a inside {REG_OUTER_TTL, REG_UDP_PORTS, REG_SNAPSHOT, REG_PACKETS_SENT,
                       REG_PACKETS_DROPPED, REG_REFILLS, REG_STALL_CYCLES};
    endfunction

    function bit is_mapped(bit [15:0] address);
      bit [15:0] a;
      a = {address[15:2], 2'b00};
      return a inside {REG_ID, REG_CLK_SEL, REG_CLK_STATUS, REG_SCRATCH} || is_core_register(a);
    endfunction

    function bit is_writable(bit [15:0] address);
      bit [15:0] a;
      a = {address[15:2], 2'b00};
      return a inside {REG_CLK_SEL, REG_SCRATCH, REG_OUTER_TTL, REG_UDP_PORTS, REG_SNAPSHOT};
    endfunction

    function bit is_handshaked_write(bit [15:0] address);
      bit [15:0] a;
      a = {address[15:2], 2'b00};
      return a inside {REG_OUTER_TTL, REG_UDP_PORTS, REG_SNAPSHOT};
    endfunction

    // plain read value, where one is fixed
    function bit [31:0] register_value(bit [15:0] address);
      bit [15:0] a;
      a = {address[15:2], 2'b00};
      case (a)
        REG_ID:        return ID_BASE | 32'(num_banks);
        REG_CLK_SEL:   return {31'd0, clock_select};
        REG_SCRATCH:   return scratch;
        REG_OUTER_TTL: return {24'd0, outer_ttl};
        REG_UDP_PORTS: return udp_ports;
        default:       return '0;
      endcase
    endfunction

    function void register_write(bit [15:0] address, bit [31:0] data);
      bit [15:0] a;
      a = {address[15:2], 2'b00};
      case (a)
        REG_CLK_SEL:   clock_select = data[0];
        REG_SCRATCH:   scratch      = data;
        REG_OUTER_TTL: outer_ttl    = data[7:0];
        REG_UDP_PORTS: udp_ports    = data;
        default:       ;
      endcase
    endfunction
  endclass

endpackage
