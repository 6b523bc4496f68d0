// ============================================================================
// upe_header_build.sv : outer IPv4, UDP and GTP-U header builder
// ============================================================================

module upe_header_build (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         advance,

    input  logic         ctx_valid,
    input  logic [7:0]   ctx_pair,
    input  logic         ctxr_pair_write,
    input  logic [7:0]   ctxr_pair_index,
    input  logic [63:0]  ctxr_pair_data,

    input  logic         upd_valid,
    input  logic [11:0]  upd_slot,
    input  logic [15:0]  upd_length,
    input  logic [1:0]   upd_code,
    input  logic         upd_extra,
    /* verilator lint_off UNUSEDSIGNAL */
    // Reserved and valid bits are not part of the header.
    input  logic [63:0]  upd_static,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [15:0]  upd_sequence,
    input  logic [15:0]  upd_identification,

    input  logic [7:0]   config_ttl,
    input  logic [15:0]  config_udp_source,
    input  logic [15:0]  config_udp_destination,

    output logic         hdr7_valid,
    output logic [351:0] hdr7_header,
    output logic [1:0]   hdr7_code,
    output logic [15:0]  hdr7_length,
    output logic [11:0]  hdr7_slot,
    output logic         hdr7_extra
);

  // --------------------------------------------------------------------------
  // Address table, cycle 4
  // --------------------------------------------------------------------------

  // A held cycle repeats the read of the cycle-5 packet, so its pair is still
  // on the read data when the pipeline moves again.
  logic        table_enable;
  logic        table_write;
  logic [7:0]  table_address;
  logic [63:0] table_read_data;

  always_comb begin
    if (!advance) begin
      table_enable  = upd_valid;
      table_write   = 1'b0;
      table_address = upd_static[39:32];
    end else if (ctxr_pair_write) begin
      table_enable  = 1'b1;
      table_write   = 1'b1;
      table_address = ctxr_pair_index;
    end else begin
      table_enable  = ctx_valid;
      table_write   = 1'b0;
      table_address = ctx_pair;
    end
  end

  upe_sram_256x64 u_addr_table (
      .clk        (clk),
      .enable     (table_enable),
      .write      (table_write),
      .address    (table_address),
      .write_data (ctxr_pair_data),
      .read_data  (table_read_data)
  );

  // --------------------------------------------------------------------------
  // Fields and partial sums, cycle 5
  // --------------------------------------------------------------------------

  logic        seq_enable;
  logic        pdu_enable;
  logic [5:0]  header_bytes;
  logic [15:0] outer_length;
  logic [17:0] field_sum;
  logic [17:0] address_sum;

  assign seq_enable = upd_static[56];
  assign pdu_enable = upd_static[57];

  always_comb begin
    case (upd_code)
      2'd1:    header_bytes = 6'd40;
      2'd2:    header_bytes = 6'd44;
      default: header_bytes = 6'd36;
    endcase
  end

  assign outer_length = upd_length + 16'(header_bytes);

  // The total length enters the sum as L and H, which keeps the length adder
  // out of the checksum path. TTL and DSCP fill different bytes and share one
  // term, and 0x4511 holds the version, IHL and protocol.
  assign field_sum = 18'h04511
                   + 18'(header_bytes)
                   + 18'(upd_length)
                   + 18'(upd_identification)
                   + 18'({config_ttl, upd_static[55:50], 2'b00});

  assign address_sum = 18'(table_read_data[63:48])
                     + 18'(table_read_data[47:32])
                     + 18'(table_read_data[31:16])
                     + 18'(table_read_data[15:0]);

  // --------------------------------------------------------------------------
  // Cycle-6 registers
  // --------------------------------------------------------------------------

  logic        hdr6_valid;
  logic [1:0]  hdr6_code;
  logic [11:0] hdr6_slot;
  logic        hdr6_extra;
  logic [15:0] hdr6_length;
  logic [5:0]  hdr6_dscp;
  logic [15:0] hdr6_identification;
  logic [7:0]  hdr6_ttl;
  logic [17:0] hdr6_field_sum;
  logic [17:0] hdr6_address_sum;
  logic [31:0] hdr6_source;
  logic [31:0] hdr6_destination;
  logic [31:0] hdr6_teid;
  logic        hdr6_seq_enable;
  logic        hdr6_pdu_enable;
  logic [15:0] hdr6_sequence;
  logic [3:0]  hdr6_pdu_type;
  logic [5:0]  hdr6_qfi;

  logic        hdr6_load;
  logic        hdr6_packet_clk;
  logic        hdr6_tunnel_clk;

  assign hdr6_load = advance & upd_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      hdr6_valid <= 1'b0;
    end else if (advance) begin
      hdr6_valid <= upd_valid;
    end
  end

  upe_clock_gate u_hdr6_packet_gate (
      .clk         (clk),
      .enable      (hdr6_load),
      .test_enable (scan_en),
      .gated_clk   (hdr6_packet_clk)
  );

  always_ff @(posedge hdr6_packet_clk) begin
    hdr6_code           <= upd_code;
    hdr6_slot           <= upd_slot;
    hdr6_extra          <= upd_extra;
    hdr6_length         <= outer_length;
    hdr6_dscp           <= upd_static[55:50];
    hdr6_identification <= upd_identification;
    hdr6_ttl            <= config_ttl;
    hdr6_field_sum      <= field_sum;
    hdr6_address_sum    <= address_sum;
  end

  upe_clock_gate u_hdr6_tunnel_gate (
      .clk         (clk),
      .enable      (hdr6_load),
      .test_enable (scan_en),
      .gated_clk   (hdr6_tunnel_clk)
  );

  // Fields that the header size leaves out are stored as zero.
  always_ff @(posedge hdr6_tunnel_clk) begin
    hdr6_source      <= table_read_data[31:0];
    hdr6_destination <= table_read_data[63:32];
    hdr6_teid        <= upd_static[31:0];
    hdr6_seq_enable  <= seq_enable;
    hdr6_pdu_enable  <= pdu_enable;
    hdr6_sequence    <= seq_enable ? upd_sequence : 16'h0000;
    hdr6_pdu_type    <= pdu_enable ? upd_static[49:46] : 4'h0;
    hdr6_qfi         <= pdu_enable ? upd_static[45:40] : 6'h00;
  end

  // --------------------------------------------------------------------------
  // Checksum fold and lengths, cycle 6
  // --------------------------------------------------------------------------

  logic [18:0] checksum_sum;
  logic [16:0] checksum_fold;
  logic [15:0] checksum_fold_carry;
  logic [15:0] checksum;
  logic [15:0] udp_length;
  logic [15:0] gtp_length;

  // The end-around carry is taken by a select between two adders, so only
  // one carry chain follows the partial-sum adder.
  assign checksum_sum        = 19'(hdr6_field_sum) + 19'(hdr6_address_sum);
  assign checksum_fold       = 17'(checksum_sum[15:0]) + 17'(checksum_sum[18:16]);
  assign checksum_fold_carry = checksum_sum[15:0] + 16'(checksum_sum[18:16]) + 16'd1;
  assign checksum            = checksum_fold[16] ? ~checksum_fold_carry : ~checksum_fold[15:0];

  assign udp_length = hdr6_length - 16'd20;
  assign gtp_length = hdr6_length - 16'd36;

  // --------------------------------------------------------------------------
  // Cycle-7 registers
  // --------------------------------------------------------------------------

  // The fields are loaded only by a packet start and then kept, so the merge
  // can read the code, length and slot on every beat of the packet.
  logic [5:0]  hdr7_dscp;
  logic [15:0] hdr7_identification;
  logic [7:0]  hdr7_ttl;
  logic [15:0] hdr7_checksum;
  logic [15:0] hdr7_udp_length;
  logic [15:0] hdr7_gtp_length;
  logic [31:0] hdr7_source;
  logic [31:0] hdr7_destination;
  logic [31:0] hdr7_teid;
  logic        hdr7_seq_enable;
  logic        hdr7_pdu_enable;
  logic [15:0] hdr7_sequence;
  logic [3:0]  hdr7_pdu_type;
  logic [5:0]  hdr7_qfi;

  logic        hdr7_load;
  logic        hdr7_packet_clk;
  logic        hdr7_tunnel_clk;

  assign hdr7_load = advance & hdr6_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      hdr7_valid <= 1'b0;
    end else if (advance) begin
      hdr7_valid <= hdr6_valid;
    end
  end

  upe_clock_gate u_hdr7_packet_gate (
      .clk         (clk),
      .enable      (hdr7_load),
      .test_enable (scan_en),
      .gated_clk   (hdr7_packet_clk)
  );

  always_ff @(posedge hdr7_packet_clk) begin
    hdr7_code           <= hdr6_code;
    hdr7_slot           <= hdr6_slot;
    hdr7_extra          <= hdr6_extra;
    hdr7_length         <= hdr6_length;
    hdr7_dscp           <= hdr6_dscp;
    hdr7_identification <= hdr6_identification;
    hdr7_ttl            <= hdr6_ttl;
    hdr7_checksum       <= checksum;
    hdr7_udp_length     <= udp_length;
    hdr7_gtp_length     <= gtp_length;
  end

  upe_clock_gate u_hdr7_tunnel_gate (
      .clk         (clk),
      .enable      (hdr7_load),
      .test_enable (scan_en),
      .gated_clk   (hdr7_tunnel_clk)
  );

  always_ff @(posedge hdr7_tunnel_clk) begin
    hdr7_source      <= hdr6_source;
    hdr7_destination <= hdr6_destination;
    hdr7_teid        <= hdr6_teid;
    hdr7_seq_enable  <= hdr6_seq_enable;
    hdr7_pdu_enable  <= hdr6_pdu_enable;
    hdr7_sequence    <= hdr6_sequence;
    hdr7_pdu_type    <= hdr6_pdu_type;
    hdr7_qfi         <= hdr6_qfi;
  end

  // --------------------------------------------------------------------------
  // Header bytes
  // --------------------------------------------------------------------------

  logic [7:0] header_byte [44];

  // IPv4
  assign header_byte[0]  = 8'h45;
  assign header_byte[1]  = {hdr7_dscp, 2'b00};
  assign header_byte[2]  = hdr7_length[15:8];
  assign header_byte[3]  = hdr7_length[7:0];
  assign header_byte[4]  = hdr7_identification[15:8];
  assign header_byte[5]  = hdr7_identification[7:0];
  assign header_byte[6]  = 8'h00;
  assign header_byte[7]  = 8'h00;
  assign header_byte[8]  = hdr7_ttl;
  assign header_byte[9]  = 8'd17;
  assign header_byte[10] = hdr7_checksum[15:8];
  assign header_byte[11] = hdr7_checksum[7:0];
  assign header_byte[12] = hdr7_source[31:24];
  assign header_byte[13] = hdr7_source[23:16];
  assign header_byte[14] = hdr7_source[15:8];
  assign header_byte[15] = hdr7_source[7:0];
  assign header_byte[16] = hdr7_destination[31:24];
  assign header_byte[17] = hdr7_destination[23:16];
  assign header_byte[18] = hdr7_destination[15:8];
  assign header_byte[19] = hdr7_destination[7:0];

  // UDP, ports straight from their configuration register
  assign header_byte[20] = config_udp_source[15:8];
  assign header_byte[21] = config_udp_source[7:0];
  assign header_byte[22] = config_udp_destination[15:8];
  assign header_byte[23] = config_udp_destination[7:0];
  assign header_byte[24] = hdr7_udp_length[15:8];
  assign header_byte[25] = hdr7_udp_length[7:0];
  assign header_byte[26] = 8'h00;
  assign header_byte[27] = 8'h00;

  // GTP-U
  assign header_byte[28] = {5'b00110, hdr7_pdu_enable, hdr7_seq_enable, 1'b0};
  assign header_byte[29] = 8'hFF;
  assign header_byte[30] = hdr7_gtp_length[15:8];
  assign header_byte[31] = hdr7_gtp_length[7:0];
  assign header_byte[32] = hdr7_teid[31:24];
  assign header_byte[33] = hdr7_teid[23:16];
  assign header_byte[34] = hdr7_teid[15:8];
  assign header_byte[35] = hdr7_teid[7:0];

  // Optional fields and PDU session container
  assign header_byte[36] = hdr7_sequence[15:8];
  assign header_byte[37] = hdr7_sequence[7:0];
  assign header_byte[38] = 8'h00;
  assign header_byte[39] = {hdr7_pdu_enable, 4'b0000, hdr7_pdu_enable, 1'b0, hdr7_pdu_enable};
  assign header_byte[40] = {7'b0000000, hdr7_pdu_enable};
  assign header_byte[41] = {hdr7_pdu_type, 4'b0000};
  assign header_byte[42] = {2'b00, hdr7_qfi};
  assign header_byte[43] = 8'h00;

  for (genvar index = 0; index < 44; index++) begin : g_header
    assign hdr7_header[8*index +: 8] = header_byte[index];
  end

endmodule
