// ============================================================================
// upe_ingress.sv : ingress port register, header-size table and stalls
// ============================================================================

module upe_ingress #(
    parameter int NUM_BANKS = 8
) (
    input  logic          clk,
    input  logic          rst,
    input  logic          rst_power_on,
    input  logic          scan_en,
    input  logic          advance,

    input  logic          s_axis_tvalid,
    output logic          s_axis_tready,
    input  logic [1023:0] s_axis_tdata,
    input  logic [127:0]  s_axis_tkeep,
    input  logic          s_axis_tlast,
    input  logic [27:0]   s_axis_tuser,

    input  logic          egress_stop_next,
    input  logic          throttle_next,
    input  logic          refill_stall_next,

    input  logic          order,
    input  logic [11:0]   order_slot,
    input  logic [1:0]    order_code,

    output logic          port_first,
    output logic [3:0]    port_bank,

    output logic          st1_valid,
    output logic [1023:0] st1_data,
    output logic [127:0]  st1_keep,
    output logic          st1_last,
    output logic          st1_first,
    output logic          st1_drop,
    output logic          st1_start,
    output logic [11:0]   st1_slot,
    output logic [15:0]   st1_length,
    output logic [1:0]    st1_code,
    output logic          st1_extra,

    output logic          event_dropped,
    output logic          event_stall
);

  // The table is kept in groups of 32 slots, eight groups to a bank
  localparam int GROUP_SLOTS = 32;
  localparam int BANK_GROUPS = 8;
  localparam int GROUPS      = NUM_BANKS * BANK_GROUPS;
  localparam int DATA_GROUPS = 8;

  logic accept;
  logic in_packet;
  logic first_beat;

  // The port's ready is masked by the domain reset from the edge at which
  // it asserts, one cycle before the ready register clears, so a beat is
  // taken only where the port takes it.
  assign accept     = s_axis_tvalid & s_axis_tready & ~rst;
  assign first_beat = ~in_packet;
  assign port_first = accept & first_beat;
  assign port_bank  = s_axis_tuser[27:24];

  // --------------------------------------------------------------------------
  // Header-size table
  // --------------------------------------------------------------------------

  logic [7:0]        port_index;
  logic [GROUPS-1:0] group_low;
  logic [GROUPS-1:0] group_high;
  logic [1:0]        port_code;

  assign port_index = s_axis_tuser[23:16];

  // Write selects come from the registered queue head. The late order
  // decision reaches only the group clock gates.
  logic [GROUP_SLOTS-1:0] write_select;
  logic [NUM_BANKS-1:0]   order_bank;

  always_comb begin
    for (int e = 0; e < GROUP_SLOTS; e++) begin
      write_select[e] = (order_slot[4:0] == 5'(e));
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      order_bank[b] = order & (order_slot[11:8] == 4'(b));
    end
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    // Every bank decodes the port index on its own. The copies are kept
    // apart so that each select line drives only the 16 entries of its bank,
    // because one shared decoder would put 128 loads on the late TUSER path.
    (* dont_touch = "true" *) logic [GROUP_SLOTS-1:0] entry_select;
    logic bank_match;

    always_comb begin
      for (int e = 0; e < GROUP_SLOTS; e++) begin
        entry_select[e] = (port_index[4:0] == 5'(e));
      end
    end

    assign bank_match = (port_bank == 4'(b));

    for (genvar k = 0; k < BANK_GROUPS; k++) begin : g_group
      logic                   table_clk;
      logic                   group_select;
      logic [GROUP_SLOTS-1:0] code_low;
      logic [GROUP_SLOTS-1:0] code_high;

      // The gate opens only for the group that a refill is ordered into
      upe_clock_gate u_gate (
        .clk         (clk),
        .enable      (rst | (order_bank[b] & (order_slot[7:5] == 3'(k)))),
        .test_enable (scan_en),
        .gated_clk   (table_clk)
      );

      always_ff @(posedge table_clk) begin
        if (rst) begin
          code_low  <= '1;
          code_high <= '1;
        end else begin
          code_low  <= (code_low & ~write_select) | ({GROUP_SLOTS{order_code[0]}} & write_select);
          code_high <= (code_high & ~write_select) | ({GROUP_SLOTS{order_code[1]}} & write_select);
        end
      end

      assign group_select                    = bank_match & (port_index[7:5] == 3'(k));
      assign group_low[b * BANK_GROUPS + k]  = group_select & |(code_low & entry_select);
      assign group_high[b * BANK_GROUPS + k] = group_select & |(code_high & entry_select);
    end
  end

  assign port_code = {|group_high, |group_low};

  // --------------------------------------------------------------------------
  // First-beat decisions by code
  // --------------------------------------------------------------------------

  logic [15:0] port_length;
  logic [6:0]  remainder;
  logic        length_zero;
  logic        remainder_zero;
  logic        bank_valid;
  logic [2:0]  code_fits;
  logic [3:0]  code_extra;

  assign port_length    = s_axis_tuser[15:0];
  assign remainder      = port_length[6:0];
  assign length_zero    = (port_length == 16'd0);
  assign remainder_zero = (remainder == 7'd0);
  assign bank_valid     = (port_bank < 4'(NUM_BANKS));

  assign code_fits[0]  = bank_valid & ~length_zero & (port_length <= 16'd65499);
  assign code_fits[1]  = bank_valid & ~length_zero & (port_length <= 16'd65495);
  assign code_fits[2]  = bank_valid & ~length_zero & (port_length <= 16'd65491);
  assign code_extra[0] = code_fits[0] & (remainder_zero | (remainder > 7'd92));
  assign code_extra[1] = code_fits[1] & (remainder_zero | (remainder > 7'd88));
  assign code_extra[2] = code_fits[2] & (remainder_zero | (remainder > 7'd84));
  assign code_extra[3] = 1'b0;

  // --------------------------------------------------------------------------
  // Packet state and ready
  // --------------------------------------------------------------------------

  // The in-packet flag survives a core reset, so the rest of a cut packet is
  // recognised and discarded after release.
  always_ff @(posedge clk) begin
    if (rst_power_on) begin
      in_packet <= 1'b0;
    end else if (accept) begin
      in_packet <= ~s_axis_tlast;
    end
  end

  // Only the next ready and the pending stall wait on the table read. Both
  // are formed for every code beside the read, and the code selects last.
  // The extra-beat stall waits for an advancing cycle, so a hold cannot
  // swallow the gap that the merge needs for the tail beat.
  logic       packet_drop;
  logic       packet_extra;
  logic       pending;
  logic       pending_held;
  logic       ready_base;
  logic       tail_accept;
  logic [3:0] code_tail_extra;
  logic [3:0] code_pending;
  logic [3:0] code_ready;
  logic       pending_next;
  logic       ready_next;

  assign pending_held = pending & ~advance;
  assign ready_base   = ~(egress_stop_next | throttle_next | refill_stall_next | pending_held);
  assign tail_accept  = accept & s_axis_tlast;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      code_tail_extra[c] = tail_accept & (first_beat ? code_extra[c] : packet_extra);
      code_pending[c]    = code_tail_extra[c] | pending_held;
      code_ready[c]      = ready_base & ~code_tail_extra[c];
    end
  end

  assign pending_next = code_pending[port_code];
  assign ready_next   = code_ready[port_code];

  logic conflict;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending       <= 1'b0;
      s_axis_tready <= 1'b0;
      conflict      <= 1'b0;
      event_stall   <= 1'b0;
    end else begin
      pending       <= pending_next;
      s_axis_tready <= ready_next;
      conflict      <= throttle_next | refill_stall_next;
      event_stall   <= conflict & advance;
    end
  end

  // --------------------------------------------------------------------------
  // Ingress register, cycle 1
  // --------------------------------------------------------------------------

  logic       start_held;
  logic       start_event;
  logic [2:0] first_fits;
  logic [2:0] first_extra;
  logic       later_drop;

  always_ff @(posedge clk) begin
    if (rst) begin
      st1_valid  <= 1'b0;
      start_held <= 1'b0;
    end else if (advance) begin
      st1_valid  <= accept;
      start_held <= port_first;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start_event <= 1'b0;
    end else begin
      start_event <= port_first;
    end
  end

  // Data groups load only in cycles that can accept a beat
  for (genvar k = 0; k < DATA_GROUPS; k++) begin : g_data
    logic         data_clk;
    logic [127:0] data_q;

    upe_clock_gate u_gate (
      .clk         (clk),
      .enable      (s_axis_tready),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= s_axis_tdata[k*128 +: 128];
    end

    assign st1_data[k*128 +: 128] = data_q;
  end

  logic field_clk;

  upe_clock_gate u_field_gate (
    .clk         (clk),
    .enable      (s_axis_tready),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    st1_keep    <= s_axis_tkeep;
    st1_last    <= s_axis_tlast;
    st1_first   <= first_beat;
    st1_slot    <= s_axis_tuser[27:16];
    st1_length  <= port_length;
    st1_code    <= port_code;
    first_fits  <= code_fits;
    first_extra <= code_extra[2:0];
    later_drop  <= packet_drop;
  end

  // --------------------------------------------------------------------------
  // First-beat decisions, cycle 1
  // --------------------------------------------------------------------------

  // The drop and extra-beat decisions of a first beat are taken from the
  // registered code here, one cycle after acceptance, and kept for the later
  // beats of the packet. The field registers change only in cycles in which
  // start_held is loaded as well, so they belong to the first beat whenever
  // start_held is set.
  logic [3:0] fits_by_code;
  logic [3:0] extra_by_code;
  logic       first_drop;
  logic       packet_drop_q;
  logic       packet_extra_q;

  assign fits_by_code  = {1'b0, first_fits};
  assign extra_by_code = {1'b0, first_extra};
  assign first_drop    = ~fits_by_code[st1_code];
  assign st1_extra     = extra_by_code[st1_code];
  assign st1_start     = start_held & ~first_drop;
  assign st1_drop      = st1_first ? first_drop : later_drop;
  assign event_dropped = start_event & first_drop;
  assign packet_drop   = start_held ? first_drop : packet_drop_q;
  assign packet_extra  = start_held ? st1_extra : packet_extra_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_drop_q  <= 1'b1;
      packet_extra_q <= 1'b0;
    end else begin
      packet_drop_q  <= packet_drop;
      packet_extra_q <= packet_extra;
    end
  end

endmodule
