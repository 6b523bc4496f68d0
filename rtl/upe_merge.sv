// ============================================================================
// upe_merge.sv : header merge, byte shift and egress buffer
// ============================================================================

module upe_merge (
    input  logic          clk,
    input  logic          rst,
    input  logic          rst_power_on,
    input  logic          scan_en,

    input  logic          dly7_valid,
    input  logic [1023:0] dly7_data,
    input  logic [127:0]  dly7_keep,
    input  logic          dly7_last,
    input  logic          dly7_first,
    input  logic          dly7_drop,

    input  logic          hdr7_valid,
    input  logic [351:0]  hdr7_header,
    input  logic [1:0]    hdr7_code,
    input  logic [15:0]   hdr7_length,
    input  logic [11:0]   hdr7_slot,
    input  logic          hdr7_extra,

    output logic          m_axis_tvalid,
    input  logic          m_axis_tready,
    output logic [1023:0] m_axis_tdata,
    output logic [127:0]  m_axis_tkeep,
    output logic          m_axis_tlast,
    output logic [27:0]   m_axis_tuser,

    output logic          advance_ingress,
    output logic          advance_refill,
    output logic          advance_banks,
    output logic          advance_update,
    output logic          advance_header,
    output logic          advance_delay,
    output logic          egress_stop_next,
    output logic          event_sent
);

  localparam int HEADER_MAX  = 44;
  localparam int TAIL_OFFSET = 128 - HEADER_MAX;
  localparam int GROUP_BITS  = 128;
  localparam int DATA_GROUPS = 1024 / GROUP_BITS;
  localparam int SIDE_BITS   = 157;
  localparam int COPIES      = DATA_GROUPS + 1;

  localparam int HEADER_BYTES [3] = '{36, 40, 44};

  logic advance;
  logic extra_pending;
  logic close_pending;
  logic data_beat;
  logic push;

  // --------------------------------------------------------------------------
  // Tail of the previous beat
  // --------------------------------------------------------------------------

  // Bytes 84 to 127 of the last valid input beat, enough for any shift.
  logic [8*HEADER_MAX-1:0] tail_data;
  logic [HEADER_MAX-1:0]   tail_keep;
  logic                    tail_load;

  assign tail_load = advance & dly7_valid;

  for (genvar group = 0; group < 3; group++) begin : g_tail
    localparam int LOW_BYTE  = group * 16;
    localparam int HIGH_BYTE = (group == 2) ? HEADER_MAX : LOW_BYTE + 16;
    localparam int BYTES     = HIGH_BYTE - LOW_BYTE;

    logic               gated_clk;
    logic [8*BYTES-1:0] data_reg;
    logic [BYTES-1:0]   keep_reg;

    upe_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (tail_load),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data_reg <= dly7_data[8*(TAIL_OFFSET+LOW_BYTE) +: 8*BYTES];
      keep_reg <= dly7_keep[TAIL_OFFSET+LOW_BYTE +: BYTES];
    end

    assign tail_data[8*LOW_BYTE +: 8*BYTES] = data_reg;
    assign tail_keep[LOW_BYTE +: BYTES]     = keep_reg;
  end

  // --------------------------------------------------------------------------
  // Shift selects
  // --------------------------------------------------------------------------

  // One-hot per header size. A close beat turns every select off, which gives
  // its zero data and keep without a separate clear.
  logic [2:0] shift;
  logic [2:0] tail_select;
  logic [2:0] current_select;
  logic [2:0] header_keep;

  for (genvar size = 0; size < 3; size++) begin : g_select
    assign shift[size]          = (hdr7_code == 2'(size)) & ~close_pending;
    assign tail_select[size]    = shift[size] & ~hdr7_valid;
    assign current_select[size] = shift[size] & ~extra_pending;
    assign header_keep[size]    = shift[size] & hdr7_valid;
  end

  // --------------------------------------------------------------------------
  // Byte merge
  // --------------------------------------------------------------------------

  // Output byte j takes tail byte j + 44 - H for j below H, else input byte
  // j - H. Header bytes beyond H are zero, so the header is simply OR'ed in.
  logic [1023:0] merged_data;
  logic [127:0]  merged_keep;

  for (genvar position = 0; position < 128; position++) begin : g_byte
    logic [7:0] shifted_byte [3];
    logic       shifted_keep [3];
    logic [7:0] header_byte;

    for (genvar size = 0; size < 3; size++) begin : g_size
      localparam int H = HEADER_BYTES[size];

      if (position < H) begin : g_from_tail
        assign shifted_byte[size] = {8{tail_select[size]}} & tail_data[8*(position+HEADER_MAX-H) +: 8];
        assign shifted_keep[size] = (tail_select[size] & tail_keep[position+HEADER_MAX-H]) | header_keep[size];
      end else begin : g_from_current
        assign shifted_byte[size] = {8{current_select[size]}} & dly7_data[8*(position-H) +: 8];
        assign shifted_keep[size] = current_select[size] & dly7_keep[position-H];
      end
    end

    if (position < HEADER_MAX) begin : g_header
      assign header_byte = {8{hdr7_valid}} & hdr7_header[8*position +: 8];
    end else begin : g_no_header
      assign header_byte = 8'h00;
    end

    assign merged_data[8*position +: 8] = shifted_byte[0] | shifted_byte[1] | shifted_byte[2] | header_byte;
    assign merged_keep[position]        = shifted_keep[0] | shifted_keep[1] | shifted_keep[2];
  end

  // --------------------------------------------------------------------------
  // Beat sequencing
  // --------------------------------------------------------------------------

  logic merged_last;
  logic merged_first;

  assign data_beat    = dly7_valid & ~dly7_drop;
  assign push         = advance & (data_beat | extra_pending | close_pending);
  assign merged_last  = close_pending | extra_pending | (dly7_last & ~hdr7_extra);
  assign merged_first = dly7_valid & dly7_first;

  // The extra beat goes out in the advancing cycle after the last input beat,
  // which the ingress keeps empty.
  always_ff @(posedge clk) begin
    if (rst) begin
      extra_pending <= 1'b0;
    end else if (advance) begin
      extra_pending <= data_beat & dly7_last & hdr7_extra;
    end
  end

  // A packet cut by a core reset is closed in the first cycle after release.
  logic in_packet;

  always_ff @(posedge clk) begin
    if (rst) begin
      close_pending <= in_packet & ~rst_power_on;
    end else if (advance) begin
      close_pending <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Output buffer
  // --------------------------------------------------------------------------

  logic [1:0]        count;
  logic [1:0]        count_next;
  logic              write_pointer;
  logic [COPIES-1:0] read_pointer;
  logic              output_valid;
  logic              pop;

  logic [1023:0]        entry_data [2];
  logic [SIDE_BITS-1:0] entry_side [2];
  logic [SIDE_BITS-1:0] merged_side;
  logic [SIDE_BITS-1:0] head_side;
  logic [1:0]           entry_last;

  assign merged_side = {merged_first, {28{~close_pending}} & {hdr7_slot, hdr7_length}, merged_keep};

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic entry_load;

    assign entry_load = push & (write_pointer == 1'(entry));

    for (genvar group = 0; group < DATA_GROUPS; group++) begin : g_data
      logic                  gated_clk;
      logic [GROUP_BITS-1:0] data_reg;

      upe_clock_gate u_clock_gate (
          .clk         (clk),
          .enable      (entry_load),
          .test_enable (scan_en),
          .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        data_reg <= merged_data[group*GROUP_BITS +: GROUP_BITS];
      end

      assign entry_data[entry][group*GROUP_BITS +: GROUP_BITS] = data_reg;
    end

    // TLAST is reset so that it is known from reset on.
    always_ff @(posedge clk) begin
      if (rst) begin
        entry_last[entry] <= 1'b0;
      end else if (entry_load) begin
        entry_last[entry] <= merged_last;
      end
    end

    // Keep, user and first
    logic                 side_clk;
    logic [SIDE_BITS-1:0] side_reg;

    upe_clock_gate u_side_gate (
        .clk         (clk),
        .enable      (entry_load),
        .test_enable (scan_en),
        .gated_clk   (side_clk)
    );

    always_ff @(posedge side_clk) begin
      side_reg <= merged_side;
    end

    assign entry_side[entry] = side_reg;
  end

  // Port. The read pointer is kept in one copy per output group, because a
  // single register cannot drive the 1,181 output selects within the budget.
  logic head_first;

  for (genvar group = 0; group < DATA_GROUPS; group++) begin : g_port
    logic [GROUP_BITS-1:0] first_entry;
    logic [GROUP_BITS-1:0] second_entry;

    assign first_entry  = entry_data[0][group*GROUP_BITS +: GROUP_BITS];
    assign second_entry = entry_data[1][group*GROUP_BITS +: GROUP_BITS];

    assign m_axis_tdata[group*GROUP_BITS +: GROUP_BITS] = read_pointer[group] ? second_entry : first_entry;
  end

  assign head_side     = read_pointer[DATA_GROUPS] ? entry_side[1] : entry_side[0];
  assign m_axis_tvalid = output_valid & ~rst;
  assign m_axis_tkeep  = head_side[127:0];
  assign m_axis_tuser  = head_side[155:128];
  assign m_axis_tlast  = read_pointer[DATA_GROUPS] ? entry_last[1] : entry_last[0];
  assign head_first    = head_side[156];

  assign pop = m_axis_tvalid & m_axis_tready;

  // Count and pipeline hold
  assign count_next       = count + 2'(push) - 2'(pop);
  assign egress_stop_next = count_next[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      count         <= 2'd0;
      output_valid  <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer  <= '0;
    end else begin
      count         <= count_next;
      output_valid  <= count_next != 2'd0;
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ {COPIES{pop}};
    end
  end

  // Hold copies. Each unit gets its own copy of advance, because one register
  // cannot reach every stage enable and SRAM address select in the cycle. The
  // copies carry keep so that synthesis does not join them.
  (* keep *) logic advance_merge_q;
  (* keep *) logic advance_ingress_q;
  (* keep *) logic advance_refill_q;
  (* keep *) logic advance_banks_q;
  (* keep *) logic advance_update_q;
  (* keep *) logic advance_header_q;
  (* keep *) logic advance_delay_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      advance_merge_q   <= 1'b1;
      advance_ingress_q <= 1'b1;
      advance_refill_q  <= 1'b1;
      advance_banks_q   <= 1'b1;
      advance_update_q  <= 1'b1;
      advance_header_q  <= 1'b1;
      advance_delay_q   <= 1'b1;
    end else begin
      advance_merge_q   <= ~count_next[1];
      advance_ingress_q <= ~count_next[1];
      advance_refill_q  <= ~count_next[1];
      advance_banks_q   <= ~count_next[1];
      advance_update_q  <= ~count_next[1];
      advance_header_q  <= ~count_next[1];
      advance_delay_q   <= ~count_next[1];
    end
  end

  assign advance         = advance_merge_q;
  assign advance_ingress = advance_ingress_q;
  assign advance_refill  = advance_refill_q;
  assign advance_banks   = advance_banks_q;
  assign advance_update  = advance_update_q;
  assign advance_header  = advance_header_q;
  assign advance_delay   = advance_delay_q;

  // --------------------------------------------------------------------------
  // Egress packet state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_power_on) begin
      in_packet <= 1'b0;
    end else if (pop) begin
      in_packet <= ~m_axis_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_sent <= 1'b0;
    end else begin
      event_sent <= pop & head_first;
    end
  end

endmodule
