// ============================================================================
// upe_refill.sv : refill request queue, order decision and response
// ============================================================================

module upe_refill #(
    parameter int NUM_BANKS = 8
) (
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 scan_en,
    input  logic                 advance,

    input  logic                 refill_valid,
    output logic                 refill_ready,
    input  logic                 refill_op,
    input  logic [11:0]          refill_slot,
    input  logic [127:0]         refill_data,
    output logic                 refill_rsp_valid,
    output logic [11:0]          refill_rsp_slot,
    output logic [63:0]          refill_rsp_data,

    input  logic                 port_first,
    input  logic [3:0]           port_bank,
    input  logic [NUM_BANKS-1:0] throttle_q,

    input  logic                 updr_valid,
    input  logic [11:0]          updr_slot,
    input  logic [63:0]          updr_old,

    output logic                 order,
    output logic [11:0]          order_slot,
    output logic [1:0]           order_code,
    output logic                 refill_stall_next,

    output logic                 rl1_valid,
    output logic                 rl1_op,
    output logic [11:0]          rl1_slot,
    output logic [127:0]         rl1_data,

    output logic                 event_refill
);

  localparam int STARVED = 16;

  // --------------------------------------------------------------------------
  // Request queue
  // --------------------------------------------------------------------------

  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         write_pointer;
  logic         read_pointer;
  logic         head_op;
  logic [11:0]  head_slot;
  logic [127:0] head_data;

  logic         push;
  logic         pop;
  logic         head_valid;

  // A context refill of a bank that does not exist is taken and dropped.
  assign push       = refill_valid & refill_ready & (refill_op | (refill_slot[11:8] < 4'(NUM_BANKS)));
  assign head_valid = (count != 2'd0);
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      count         <= '0;
      refill_ready  <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      count         <= count_next;
      refill_ready  <= ~count_next[1];
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ pop;
    end
  end

  // The free entry at the write pointer takes the port in every cycle in
  // which the queue can accept, and a transfer keeps it by moving the
  // pointer. The entries therefore load on registered state alone, and the
  // late pop only moves the read pointer.
  logic         entry_op   [2];
  logic [11:0]  entry_slot [2];
  logic [127:0] entry_data [2];

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic         entry_clk;
    logic         op_q;
    logic [11:0]  slot_q;
    logic [127:0] data_q;

    upe_clock_gate u_gate (
      .clk         (clk),
      .enable      (refill_ready & (write_pointer == 1'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      op_q   <= refill_op;
      slot_q <= refill_slot;
      data_q <= refill_data;
    end

    assign entry_op[entry]   = op_q;
    assign entry_slot[entry] = slot_q;
    assign entry_data[entry] = data_q;
  end

  assign head_op   = entry_op[read_pointer];
  assign head_slot = entry_slot[read_pointer];
  assign head_data = entry_data[read_pointer];

  // --------------------------------------------------------------------------
  // Order decision
  // --------------------------------------------------------------------------

  // A context refill ordered three cycles after another of its bank would
  // read in the cycle of that one's write-back and push it into the write
  // buffer. Spacing them keeps a refill stream from filling a buffer, so it
  // never throttles ingress.
  logic        lane2_context;
  logic [3:0]  lane2_bank;
  logic        lane3_context;
  logic [3:0]  lane3_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane2_context <= 1'b0;
      lane3_context <= 1'b0;
    end else if (advance) begin
      lane2_context <= rl1_valid & ~rl1_op;
      lane3_context <= lane2_context;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      lane2_bank <= rl1_slot[11:8];
      lane3_bank <= lane2_bank;
    end
  end

  logic [15:0] throttle_wide;
  logic        head_throttled;
  logic        head_spaced;
  logic        port_conflict;
  logic        order_pair;
  logic        order_any;

  assign throttle_wide  = 16'(throttle_q);
  assign head_throttled = throttle_wide[head_slot[11:8]];
  assign head_spaced    = lane3_context & (lane3_bank == head_slot[11:8]);
  assign port_conflict  = port_first & (port_bank == head_slot[11:8]);

  assign order      = advance & head_valid & ~head_op & ~head_throttled & ~head_spaced & ~port_conflict;
  assign order_pair = advance & head_valid & head_op & ~port_first;
  assign order_any  = order | order_pair;
  assign pop        = order_any;

  assign order_slot = head_slot;
  assign order_code = ~head_data[127] ? 2'd3 :
                      head_data[121]  ? 2'd2 :
                      head_data[120]  ? 2'd1 :
                                        2'd0;

  // --------------------------------------------------------------------------
  // Starvation stall
  // --------------------------------------------------------------------------

  // Count the advancing cycles in which the head waits. When the count reaches
  // the limit, ingress stops until the head is ordered.
  logic [4:0] wait_count;
  logic       stall_armed;

  assign stall_armed       = head_valid & ((wait_count == 5'(STARVED)) | ((wait_count == 5'(STARVED - 1)) & advance));
  assign refill_stall_next = stall_armed & ~order_any;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_count <= '0;
    end else if (~head_valid || order_any) begin
      wait_count <= '0;
    end else if (advance && wait_count != 5'(STARVED)) begin
      wait_count <= wait_count + 5'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Refill lane, cycle 1
  // --------------------------------------------------------------------------

  logic lane_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      rl1_valid    <= 1'b0;
      event_refill <= 1'b0;
    end else begin
      if (advance) begin
        rl1_valid <= order_any;
      end
      event_refill <= order_any;
    end
  end

  upe_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (advance & head_valid),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    rl1_op   <= head_op;
    rl1_slot <= head_slot;
    rl1_data <= head_data;
  end

  // --------------------------------------------------------------------------
  // Response, cycle 6
  // --------------------------------------------------------------------------

  // The response register holds with the pipeline, and its strobe is masked
  // in held cycles, so a response is given once, in an advancing cycle.
  logic response_valid_q;
  logic response_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid_q <= 1'b0;
    end else if (advance) begin
      response_valid_q <= updr_valid;
    end
  end

  assign refill_rsp_valid = response_valid_q & advance;

  upe_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (advance & updr_valid),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    refill_rsp_slot <= updr_slot;
    refill_rsp_data <= updr_old;
  end

endmodule
