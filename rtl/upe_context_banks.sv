// ============================================================================
// upe_context_banks.sv : context SRAM banks, issue lanes and write buffers
// ============================================================================

module upe_context_banks #(
    parameter int NUM_BANKS = 8
) (
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 scan_en,
    input  logic                 advance,

    input  logic                 st1_start,
    input  logic [11:0]          st1_slot,
    input  logic [15:0]          st1_length,
    input  logic [1:0]           st1_code,
    input  logic                 st1_extra,

    input  logic                 rl1_valid,
    input  logic                 rl1_op,
    input  logic [11:0]          rl1_slot,
    input  logic [127:0]         rl1_data,

    input  logic                 upd_valid,
    input  logic [11:0]          upd_slot,
    input  logic [63:0]          upd_result,
    input  logic                 updr_valid,
    input  logic [11:0]          updr_slot,
    input  logic [63:0]          updr_new,

    output logic                 ctx_valid,
    output logic [11:0]          ctx_slot,
    output logic [15:0]          ctx_length,
    output logic [1:0]           ctx_code,
    output logic                 ctx_extra,
    output logic [63:0]          ctx_static,
    output logic [63:0]          ctx_dynamic,
    output logic [7:0]           ctx_pair,

    output logic                 ctxr_valid,
    output logic [11:0]          ctxr_slot,
    output logic [63:0]          ctxr_old,
    output logic [63:0]          ctxr_new,
    output logic                 ctxr_pair_write,
    output logic [7:0]           ctxr_pair_index,
    output logic [63:0]          ctxr_pair_data,

    output logic [NUM_BANKS-1:0] throttle_q,
    output logic                 throttle_next
);

  localparam int DEPTH    = 8;
  localparam int THROTTLE = 3;

  function automatic logic [NUM_BANKS-1:0] bank_select(input logic [3:0] bank, input logic valid);
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_select[b] = valid & (bank == 4'(b));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Issue registers, cycle 2
  // --------------------------------------------------------------------------

  logic                 iss_valid;
  logic [NUM_BANKS-1:0] iss_bank;
  logic [11:0]          iss_slot;
  logic [15:0]          iss_length;
  logic [1:0]           iss_code;
  logic                 iss_extra;

  logic                 issr_valid;
  logic [NUM_BANKS-1:0] issr_bank;
  logic                 issr_op;
  logic [11:0]          issr_slot;
  logic [63:0]          issr_static;
  logic [63:0]          issr_word;

  logic                 iss_clk;
  logic                 issr_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      iss_valid  <= 1'b0;
      iss_bank   <= '0;
      issr_valid <= 1'b0;
      issr_bank  <= '0;
    end else if (advance) begin
      iss_valid  <= st1_start;
      iss_bank   <= bank_select(st1_slot[11:8], st1_start);
      issr_valid <= rl1_valid;
      issr_bank  <= bank_select(rl1_slot[11:8], rl1_valid & ~rl1_op);
    end
  end

  upe_clock_gate u_iss_gate (
    .clk         (clk),
    .enable      (advance & st1_start),
    .test_enable (scan_en),
    .gated_clk   (iss_clk)
  );

  always_ff @(posedge iss_clk) begin
    iss_slot   <= st1_slot;
    iss_length <= st1_length;
    iss_code   <= st1_code;
    iss_extra  <= st1_extra;
  end

  upe_clock_gate u_issr_gate (
    .clk         (clk),
    .enable      (advance & rl1_valid),
    .test_enable (scan_en),
    .gated_clk   (issr_clk)
  );

  always_ff @(posedge issr_clk) begin
    issr_op     <= rl1_op;
    issr_slot   <= rl1_slot;
    issr_static <= rl1_data[127:64];
    issr_word   <= rl1_data[63:0];
  end

  // --------------------------------------------------------------------------
  // Read registers, cycle 3
  // --------------------------------------------------------------------------

  logic                 read_valid;
  logic [NUM_BANKS-1:0] read_bank;
  logic [11:0]          read_slot;
  logic [15:0]          read_length;
  logic [1:0]           read_code;
  logic                 read_extra;

  logic                 readr_valid;
  logic [NUM_BANKS-1:0] readr_bank;
  logic                 readr_op;
  logic [11:0]          readr_slot;
  logic [63:0]          readr_word;

  logic                 read_clk;
  logic                 readr_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid  <= 1'b0;
      read_bank   <= '0;
      readr_valid <= 1'b0;
      readr_bank  <= '0;
    end else if (advance) begin
      read_valid  <= iss_valid;
      read_bank   <= iss_bank;
      readr_valid <= issr_valid;
      readr_bank  <= issr_bank;
    end
  end

  upe_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (advance & iss_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_slot   <= iss_slot;
    read_length <= iss_length;
    read_code   <= iss_code;
    read_extra  <= iss_extra;
  end

  upe_clock_gate u_readr_gate (
    .clk         (clk),
    .enable      (advance & issr_valid),
    .test_enable (scan_en),
    .gated_clk   (readr_clk)
  );

  always_ff @(posedge readr_clk) begin
    readr_op   <= issr_op;
    readr_slot <= issr_slot;
    readr_word <= issr_word;
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  logic [63:0]          bank_static  [NUM_BANKS];
  logic [63:0]          bank_dynamic [NUM_BANKS];
  logic [NUM_BANKS-1:0] throttle_bank;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : u_bank
    // Issued read and the read whose data the SRAM shows
    logic        issue_packet;
    logic        issue_read;
    logic [7:0]  issue_index;
    logic        data_read;
    logic [7:0]  data_index;

    assign issue_packet = iss_bank[b];
    assign issue_read   = iss_bank[b] | issr_bank[b];
    assign issue_index  = issue_packet ? iss_slot[7:0] : issr_slot[7:0];
    assign data_read    = read_bank[b] | readr_bank[b];
    assign data_index   = read_bank[b] ? read_slot[7:0] : readr_slot[7:0];

    // Write-back from cycle 5
    logic        back_packet;
    logic        back_refill;
    logic        back_valid;
    logic [7:0]  back_index;
    logic [63:0] back_data;

    assign back_packet = upd_valid & (upd_slot[11:8] == 4'(b));
    assign back_refill = updr_valid & (updr_slot[11:8] == 4'(b));
    assign back_valid  = back_packet | back_refill;
    assign back_index  = back_packet ? upd_slot[7:0] : updr_slot[7:0];
    assign back_data   = back_packet ? upd_result : updr_new;

    // Write buffer state
    logic [DEPTH-1:0] entry_valid;
    logic [7:0]       entry_index [DEPTH];
    logic [63:0]      entry_data  [DEPTH];
    logic [2:0]       head;
    logic [2:0]       tail;
    logic [3:0]       count;
    logic             empty;
    logic             throttle;

    assign empty = (count == 4'd0);

    // A read takes the port first, then a direct write, then a drain. The
    // decisions are formed as if the cycle advances, and advance only gates
    // them, because it arrives late from the egress.
    logic direct_use;
    logic drain_use;
    logic store_use;
    logic direct;
    logic drain;

    assign direct_use = back_valid & empty & ~issue_read;
    assign drain_use  = ~empty & ~issue_read;
    assign store_use  = back_valid & ~(empty & ~issue_read);
    assign direct     = advance & direct_use;
    assign drain      = advance & drain_use;

    // Merge by slot. The entry that drains in this cycle takes no merge,
    // because its old value is on the way to the SRAM, and the write-back gets
    // a new entry instead.
    logic [DEPTH-1:0] merge_hit;
    logic             merge;
    logic             insert_use;
    logic [3:0]       count_advance;
    logic [DEPTH-1:0] entry_load;

    always_comb begin
      for (int e = 0; e < DEPTH; e++) begin
        merge_hit[e] = entry_valid[e] & (entry_index[e] == back_index) & ~(drain_use & (head == 3'(e)));
      end
    end

    assign merge         = |merge_hit;
    assign insert_use    = store_use & ~merge;
    assign count_advance = count + {3'd0, insert_use} - {3'd0, drain_use};

    always_comb begin
      for (int e = 0; e < DEPTH; e++) begin
        entry_load[e] = advance & store_use & (merge_hit[e] | (~merge & (tail == 3'(e))));
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid <= '0;
        head        <= '0;
        tail        <= '0;
        count       <= '0;
        throttle    <= 1'b0;
      end else begin
        for (int e = 0; e < DEPTH; e++) begin
          if (entry_load[e]) begin
            entry_valid[e] <= 1'b1;
          end else if (drain && head == 3'(e)) begin
            entry_valid[e] <= 1'b0;
          end
        end
        if (advance) begin
          head  <= head + {2'd0, drain_use};
          tail  <= tail + {2'd0, insert_use};
          count <= count_advance;
        end
        throttle <= throttle_bank[b];
      end
    end

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic entry_clk;

      upe_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_load[e]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      logic [7:0]  index_q;
      logic [63:0] data_q;

      always_ff @(posedge entry_clk) begin
        index_q <= back_index;
        data_q  <= back_data;
      end

      assign entry_index[e] = index_q;
      assign entry_data[e]  = data_q;
    end

    assign throttle_bank[b] = advance ? (count_advance >= 4'(THROTTLE)) : (count >= 4'(THROTTLE));
    assign throttle_q[b] = throttle;

    // Forwarding to the cycle-3 read
    logic [DEPTH-1:0] forward_hit;
    logic [63:0]      forward_data;

    always_comb begin
      forward_data = '0;
      for (int e = 0; e < DEPTH; e++) begin
        forward_hit[e] = entry_valid[e] & (entry_index[e] == data_index);
        forward_data   = forward_data | (entry_data[e] & {64{forward_hit[e]}});
      end
    end

    // Dynamic SRAM. A held cycle repeats the cycle-3 read with the write low,
    // because the macro's output is valid only in the cycle after a read.
    logic        dynamic_enable;
    logic        dynamic_write;
    logic [7:0]  dynamic_address;
    logic [63:0] dynamic_write_data;
    logic [63:0] dynamic_read_data;

    assign dynamic_enable     = advance ? (issue_read | direct | drain) : data_read;
    assign dynamic_write      = direct | drain;
    assign dynamic_address    = ~advance   ? data_index :
                                issue_read ? issue_index :
                                empty      ? back_index :
                                             entry_index[head];
    assign dynamic_write_data = empty ? back_data : entry_data[head];

    upe_sram_256x64 u_dynamic (
      .clk        (clk),
      .enable     (dynamic_enable),
      .write      (dynamic_write),
      .address    (dynamic_address),
      .write_data (dynamic_write_data),
      .read_data  (dynamic_read_data)
    );

    assign bank_dynamic[b] = (|forward_hit) ? forward_data : dynamic_read_data;

    // Static SRAM, written by a context refill at issue
    logic        static_enable;
    logic        static_write;
    logic [7:0]  static_address;

    assign static_enable  = advance ? issue_read : read_bank[b];
    assign static_write   = advance & issr_bank[b];
    assign static_address = advance ? issue_index : read_slot[7:0];

    upe_sram_256x64 u_static (
      .clk        (clk),
      .enable     (static_enable),
      .write      (static_write),
      .address    (static_address),
      .write_data (issr_static),
      .read_data  (bank_static[b])
    );

    // Invariants
    always_ff @(posedge clk) begin
      if (!rst) begin
        buffer_overflow: assert (!advance || count_advance <= 4'(DEPTH));
        bank_shared:     assert (!(iss_bank[b] && issr_bank[b]));
        held_write:      assert (advance || !(dynamic_write || static_write));
      end
    end
  end

  assign throttle_next = |throttle_bank;

  // --------------------------------------------------------------------------
  // Crossbar and two-ahead forwarding, cycle 3
  // --------------------------------------------------------------------------

  logic [63:0] cross_static;
  logic [63:0] cross_dynamic;
  logic [63:0] cross_refill;

  always_comb begin
    cross_static  = '0;
    cross_dynamic = '0;
    cross_refill  = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      cross_static  = cross_static  | (bank_static[b]  & {64{read_bank[b]}});
      cross_dynamic = cross_dynamic | (bank_dynamic[b] & {64{read_bank[b]}});
      cross_refill  = cross_refill  | (bank_dynamic[b] & {64{readr_bank[b]}});
    end
  end

  logic        packet_two_ahead;
  logic        packet_two_ahead_refill;
  logic [63:0] packet_dynamic;
  logic        refill_two_ahead;
  logic        refill_two_ahead_refill;
  logic [63:0] refill_dynamic;

  assign packet_two_ahead        = upd_valid & (upd_slot == read_slot);
  assign packet_two_ahead_refill = updr_valid & (updr_slot == read_slot);
  assign packet_dynamic          = packet_two_ahead        ? upd_result :
                                   packet_two_ahead_refill ? updr_new :
                                                             cross_dynamic;

  assign refill_two_ahead        = upd_valid & (upd_slot == readr_slot);
  assign refill_two_ahead_refill = updr_valid & (updr_slot == readr_slot);
  assign refill_dynamic          = refill_two_ahead        ? upd_result :
                                   refill_two_ahead_refill ? updr_new :
                                                             cross_refill;

  // --------------------------------------------------------------------------
  // Context registers, cycle 4
  // --------------------------------------------------------------------------

  logic ctx_clk;
  logic ctxr_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_valid       <= 1'b0;
      ctxr_valid      <= 1'b0;
      ctxr_pair_write <= 1'b0;
    end else if (advance) begin
      ctx_valid       <= read_valid;
      ctxr_valid      <= readr_valid & ~readr_op;
      ctxr_pair_write <= readr_valid & readr_op;
    end
  end

  upe_clock_gate u_ctx_gate (
    .clk         (clk),
    .enable      (advance & read_valid),
    .test_enable (scan_en),
    .gated_clk   (ctx_clk)
  );

  always_ff @(posedge ctx_clk) begin
    ctx_slot    <= read_slot;
    ctx_length  <= read_length;
    ctx_code    <= read_code;
    ctx_extra   <= read_extra;
    ctx_static  <= cross_static;
    ctx_dynamic <= packet_dynamic;
  end

  upe_clock_gate u_ctxr_gate (
    .clk         (clk),
    .enable      (advance & readr_valid),
    .test_enable (scan_en),
    .gated_clk   (ctxr_clk)
  );

  always_ff @(posedge ctxr_clk) begin
    ctxr_slot <= readr_slot;
    ctxr_old  <= refill_dynamic;
    ctxr_new  <= readr_word;
  end

  assign ctx_pair        = ctx_static[39:32];
  assign ctxr_pair_index = ctxr_slot[7:0];
  assign ctxr_pair_data  = ctxr_new;

endmodule
