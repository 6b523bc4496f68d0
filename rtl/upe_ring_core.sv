// ============================================================================
// upe_ring_core.sv : core registers, counters and snapshot
// ============================================================================

module upe_ring_core (
  input  logic        clk,
  input  logic        rst,
  input  logic        power_on_n,

  // Transfer from the ring node
  input  logic        transfer_request,
  input  logic [1:0]  transfer_select,
  input  logic [31:0] transfer_data,
  output logic        transfer_ack,

  // Counters and registers
  input  logic        event_sent,
  input  logic        event_dropped,
  input  logic        event_refill,
  input  logic        event_stall,
  output logic [7:0]  config_ttl,
  output logic [15:0] config_udp_source,
  output logic [15:0] config_udp_destination,
  output logic [31:0] snapshot_sent,
  output logic [31:0] snapshot_dropped,
  output logic [31:0] snapshot_refills,
  output logic [31:0] snapshot_stalls
);

  localparam logic [1:0] SELECT_TTL      = 2'd0;
  localparam logic [1:0] SELECT_UDP      = 2'd1;
  localparam logic [1:0] SELECT_SNAPSHOT = 2'd2;

  logic        request_seen;
  logic        request_armed_q;
  logic        ack_q;
  logic        take;
  logic [31:0] count_sent_q;
  logic [31:0] count_dropped_q;
  logic [31:0] count_refills_q;
  logic [31:0] count_stalls_q;

  // ---------------------------------------------------------------------------
  // Four-phase transfer from clk_ring
  // ---------------------------------------------------------------------------

  upe_sync u_sync_request (
    .clk   (clk),
    .rst_n (power_on_n),
    .d     (transfer_request),
    .q     (request_seen)
  );

  // A request still high from before a core reset is not taken, because the
  // ring node drops it once it sees the reset and the core registers must
  // keep their reset values.
  always_ff @(posedge clk) begin
    if (rst) begin
      request_armed_q <= 1'b0;
    end else if (!request_seen) begin
      request_armed_q <= 1'b1;
    end
  end

  assign take = request_seen && request_armed_q && !ack_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_q <= 1'b0;
    end else if (!request_seen) begin
      ack_q <= 1'b0;
    end else if (take) begin
      ack_q <= 1'b1;
    end
  end

  assign transfer_ack = ack_q;

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      config_ttl <= 8'd64;
    end else if (take && transfer_select == SELECT_TTL) begin
      config_ttl <= transfer_data[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      config_udp_source      <= 16'h0868;
      config_udp_destination <= 16'h0868;
    end else if (take && transfer_select == SELECT_UDP) begin
      config_udp_source      <= transfer_data[31:16];
      config_udp_destination <= transfer_data[15:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      count_sent_q    <= '0;
      count_dropped_q <= '0;
      count_refills_q <= '0;
      count_stalls_q  <= '0;
    end else begin
      count_sent_q    <= count_sent_q + {31'd0, event_sent};
      count_dropped_q <= count_dropped_q + {31'd0, event_dropped};
      count_refills_q <= count_refills_q + {31'd0, event_refill};
      count_stalls_q  <= count_stalls_q + {31'd0, event_stall};
    end
  end

  // ---------------------------------------------------------------------------
  // Snapshot, held until the next one
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      snapshot_sent    <= '0;
      snapshot_dropped <= '0;
      snapshot_refills <= '0;
      snapshot_stalls  <= '0;
    end else if (take && transfer_select == SELECT_SNAPSHOT) begin
      snapshot_sent    <= count_sent_q;
      snapshot_dropped <= count_dropped_q;
      snapshot_refills <= count_refills_q;
      snapshot_stalls  <= count_stalls_q;
    end
  end

endmodule
