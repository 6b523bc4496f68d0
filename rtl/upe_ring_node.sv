// ============================================================================
// upe_ring_node.sv : register ring node and ring registers
// ============================================================================

module upe_ring_node #(
  parameter int NUM_BANKS = 8
) (
  // Ring side
  input  logic        clk_ring,
  input  logic        rst_ring,
  input  logic        rst_ring_power_on,
  input  logic        ring_power_on_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  input  logic [1:0]  ring_node_id,
  output logic        clock_select,
  input  logic        clock_active_a,
  input  logic        clock_active_b,

  // Core side
  input  logic        clk,
  input  logic        rst,
  input  logic        core_power_on_n,
  input  logic        event_sent,
  input  logic        event_dropped,
  input  logic        event_refill,
  input  logic        event_stall,
  output logic [7:0]  config_ttl,
  output logic [15:0] config_udp_source,
  output logic [15:0] config_udp_destination
);

  // ---------------------------------------------------------------------------
  // Frame fields and register map
  // ---------------------------------------------------------------------------

  localparam logic [1:0] KIND_RESPONSE = 2'd2;

  localparam logic [1:0] STATUS_DONE        = 2'd0;
  localparam logic [1:0] STATUS_CORE_RESET  = 2'd1;
  localparam logic [1:0] STATUS_BUSY        = 2'd2;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'd3;

  localparam logic [13:0] WORD_ID            = 14'h000;
  localparam logic [13:0] WORD_CLK_SEL       = 14'h001;
  localparam logic [13:0] WORD_CLK_STATUS    = 14'h002;
  localparam logic [13:0] WORD_SCRATCH       = 14'h003;
  localparam logic [13:0] WORD_OUTER_TTL     = 14'h004;
  localparam logic [13:0] WORD_UDP_PORTS     = 14'h005;
  localparam logic [13:0] WORD_SNAPSHOT      = 14'h006;
  localparam logic [13:0] WORD_PACKETS_SENT  = 14'h008;
  localparam logic [13:0] WORD_PACKETS_DROPPED  = 14'h009;
  localparam logic [13:0] WORD_REFILLS       = 14'h00A;
  localparam logic [13:0] WORD_STALL_CYCLES  = 14'h00B;

  localparam logic [1:0] SELECT_TTL      = 2'd0;
  localparam logic [1:0] SELECT_UDP      = 2'd1;
  localparam logic [1:0] SELECT_SNAPSHOT = 2'd2;
  localparam logic [1:0] SELECT_NONE     = 2'd3;

  localparam logic [31:0] ID_VALUE        = 32'h5550_4500 | 32'(NUM_BANKS);
  localparam logic [7:0]  TTL_RESET       = 8'd64;
  localparam logic [31:0] UDP_PORTS_RESET = 32'h0868_0868;

  logic        flit_valid_q;
  logic        flit_header_q;
  logic [31:0] flit_data_q;
  logic        flit_header;
  logic        request;
  logic        request_write;
  logic [13:0] word_address;
  logic        address_mapped;
  logic        address_core;
  logic        address_read_only;
  logic [31:0] read_value;
  logic [1:0]  status;
  logic        write_done;
  logic        answer_q;
  logic [31:0] answer_data_q;
  logic        out_valid_q;
  logic [31:0] out_data_q;

  logic        clock_select_q;
  logic [31:0] scratch_q;
  logic [7:0]  ttl_shadow_q;
  logic [31:0] udp_shadow_q;
  logic        active_a_seen;
  logic        active_b_seen;
  logic        core_reset_seen;

  logic        transfer_request_q;
  logic [1:0]  transfer_select_q;
  logic [31:0] transfer_data_q;
  logic        transfer_ack;
  logic        transfer_ack_seen;
  logic        transfer_busy;
  logic        transfer_done;
  logic [1:0]  write_select;

  logic [31:0] snapshot_sent;
  logic [31:0] snapshot_dropped;
  logic [31:0] snapshot_refills;
  logic [31:0] snapshot_stalls;
  logic [31:0] copy_sent_q;
  logic [31:0] copy_dropped_q;
  logic [31:0] copy_refills_q;
  logic [31:0] copy_stalls_q;

  // ---------------------------------------------------------------------------
  // Input stage
  // ---------------------------------------------------------------------------

  assign flit_header = ring_in_valid && !(flit_valid_q && flit_header_q);

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      flit_valid_q  <= 1'b0;
      flit_header_q <= 1'b0;
      flit_data_q   <= '0;
    end else begin
      flit_valid_q  <= ring_in_valid;
      flit_header_q <= flit_header;
      flit_data_q   <= ring_in_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Request decode
  // ---------------------------------------------------------------------------

  assign request       = flit_valid_q && flit_header_q && !flit_data_q[31] && flit_data_q[29:28] == ring_node_id;
  assign request_write = flit_data_q[30];
  assign word_address  = flit_data_q[15:2];

  always_comb begin
    address_mapped    = 1'b1;
    address_core      = 1'b1;
    address_read_only = 1'b1;
    read_value        = '0;
    case (word_address)
      WORD_ID: begin
        address_core = 1'b0;
        read_value   = ID_VALUE;
      end
      WORD_CLK_SEL: begin
        address_core      = 1'b0;
        address_read_only = 1'b0;
        read_value        = {31'd0, clock_select_q};
      end
      WORD_CLK_STATUS: begin
        address_core = 1'b0;
        read_value   = {27'd0, core_reset_seen, 2'd0, active_b_seen, active_a_seen};
      end
      WORD_SCRATCH: begin
        address_core      = 1'b0;
        address_read_only = 1'b0;
        read_value        = scratch_q;
      end
      WORD_OUTER_TTL: begin
        address_read_only = 1'b0;
        read_value        = {24'd0, ttl_shadow_q};
      end
      WORD_UDP_PORTS: begin
        address_read_only = 1'b0;
        read_value        = udp_shadow_q;
      end
      WORD_SNAPSHOT: begin
        address_read_only = 1'b0;
        read_value        = {31'd0, transfer_request_q && transfer_select_q == SELECT_SNAPSHOT};
      end
      WORD_PACKETS_SENT: begin
        read_value = copy_sent_q;
      end
      WORD_PACKETS_DROPPED: begin
        read_value = copy_dropped_q;
      end
      WORD_REFILLS: begin
        read_value = copy_refills_q;
      end
      WORD_STALL_CYCLES: begin
        read_value = copy_stalls_q;
      end
      default: begin
        address_mapped = 1'b0;
      end
    endcase
  end

  // Status 1 takes precedence over 3 for every core register, read-only
  // counters included, because no core access has an effect during a reset.
  always_comb begin
    if (!address_mapped) begin
      status = STATUS_NO_REGISTER;
    end else if (address_core && core_reset_seen) begin
      status = STATUS_CORE_RESET;
    end else if (request_write && address_read_only) begin
      status = STATUS_NO_REGISTER;
    end else if (request_write && address_core && transfer_busy) begin
      status = STATUS_BUSY;
    end else begin
      status = STATUS_DONE;
    end
  end

  // Writes take the data flit as it arrives, in the cycle of the decode. In
  // ring reset the input stage still holds a header for one cycle, and its
  // write is lost, since the registers that the ring reset leaves alone
  // would otherwise take its data.
  assign write_done = request && request_write && status == STATUS_DONE && ring_in_valid && !rst_ring;

  // ---------------------------------------------------------------------------
  // Output stage, two cycles from input
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      answer_q      <= 1'b0;
      answer_data_q <= '0;
      out_valid_q   <= 1'b0;
      out_data_q    <= '0;
    end else begin
      answer_q      <= request;
      answer_data_q <= (request && !request_write && status == STATUS_DONE) ? read_value : '0;
      out_valid_q   <= flit_valid_q;
      if (request) begin
        out_data_q <= {KIND_RESPONSE, ring_node_id, status, flit_data_q[25:0]};
      end else if (answer_q) begin
        out_data_q <= answer_data_q;
      end else begin
        out_data_q <= flit_data_q;
      end
    end
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_data  = out_data_q;

  // ---------------------------------------------------------------------------
  // Ring registers
  // ---------------------------------------------------------------------------

  // CLK_SEL follows only the power-on reset, so a ring reset alone keeps the mode.
  always_ff @(posedge clk_ring) begin
    if (rst_ring_power_on) begin
      clock_select_q <= 1'b0;
    end else if (write_done && word_address == WORD_CLK_SEL) begin
      clock_select_q <= ring_in_data[0];
    end
  end

  assign clock_select = clock_select_q;

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      scratch_q <= '0;
    end else if (write_done && word_address == WORD_SCRATCH) begin
      scratch_q <= ring_in_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Status synchronizers
  // ---------------------------------------------------------------------------

  upe_sync u_sync_active_a (
    .clk   (clk_ring),
    .rst_n (ring_power_on_n),
    .d     (clock_active_a),
    .q     (active_a_seen)
  );

  upe_sync u_sync_active_b (
    .clk   (clk_ring),
    .rst_n (ring_power_on_n),
    .d     (clock_active_b),
    .q     (active_b_seen)
  );

  // Resets to "in reset" so that no core access starts before the first
  // sample of the core reset.
  upe_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_core_reset (
    .clk   (clk_ring),
    .rst_n (ring_power_on_n),
    .d     (rst),
    .q     (core_reset_seen)
  );

  // ---------------------------------------------------------------------------
  // Shadows of the core registers
  // ---------------------------------------------------------------------------

  // The shadows and counter copies follow the core reset, not the ring
  // reset, so that reads agree with the core registers.
  always_ff @(posedge clk_ring) begin
    if (core_reset_seen) begin
      ttl_shadow_q <= TTL_RESET;
    end else if (write_done && word_address == WORD_OUTER_TTL) begin
      ttl_shadow_q <= ring_in_data[7:0];
    end
  end

  always_ff @(posedge clk_ring) begin
    if (core_reset_seen) begin
      udp_shadow_q <= UDP_PORTS_RESET;
    end else if (write_done && word_address == WORD_UDP_PORTS) begin
      udp_shadow_q <= ring_in_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Transfer to clk_core
  // ---------------------------------------------------------------------------

  always_comb begin
    case (word_address)
      WORD_OUTER_TTL: write_select = SELECT_TTL;
      WORD_UDP_PORTS: write_select = SELECT_UDP;
      default:        write_select = ring_in_data[0] ? SELECT_SNAPSHOT : SELECT_NONE;
    endcase
  end

  upe_sync u_sync_ack (
    .clk   (clk_ring),
    .rst_n (ring_power_on_n),
    .d     (transfer_ack),
    .q     (transfer_ack_seen)
  );

  assign transfer_busy = transfer_request_q || transfer_ack_seen;
  assign transfer_done = transfer_request_q && transfer_ack_seen;

  always_ff @(posedge clk_ring) begin
    if (rst_ring || core_reset_seen) begin
      transfer_request_q <= 1'b0;
    end else if (write_done && address_core) begin
      transfer_request_q <= 1'b1;
    end else if (transfer_done) begin
      transfer_request_q <= 1'b0;
    end
  end

  // Held data is not reset. It must stay still while a request that a ring
  // reset cut short may still be taken in clk_core.
  always_ff @(posedge clk_ring) begin
    if (write_done && address_core) begin
      transfer_select_q <= write_select;
      transfer_data_q   <= ring_in_data;
    end
  end

  upe_ring_core u_core (
    .clk                    (clk),
    .rst                    (rst),
    .power_on_n             (core_power_on_n),
    .transfer_request       (transfer_request_q),
    .transfer_select        (transfer_select_q),
    .transfer_data          (transfer_data_q),
    .transfer_ack           (transfer_ack),
    .event_sent             (event_sent),
    .event_dropped          (event_dropped),
    .event_refill           (event_refill),
    .event_stall            (event_stall),
    .config_ttl             (config_ttl),
    .config_udp_source      (config_udp_source),
    .config_udp_destination (config_udp_destination),
    .snapshot_sent          (snapshot_sent),
    .snapshot_dropped       (snapshot_dropped),
    .snapshot_refills       (snapshot_refills),
    .snapshot_stalls        (snapshot_stalls)
  );

  // ---------------------------------------------------------------------------
  // Snapshot copies, taken once the acknowledge is seen
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_ring) begin
    if (core_reset_seen) begin
      copy_sent_q    <= '0;
      copy_dropped_q <= '0;
      copy_refills_q <= '0;
      copy_stalls_q  <= '0;
    end else if (transfer_done && transfer_select_q == SELECT_SNAPSHOT) begin
      copy_sent_q    <= snapshot_sent;
      copy_dropped_q <= snapshot_dropped;
      copy_refills_q <= snapshot_refills;
      copy_stalls_q  <= snapshot_stalls;
    end
  end

endmodule
