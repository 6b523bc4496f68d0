// ============================================================================
// switch_tb.sv : clk_core phases through a switch from A to B and back
// ============================================================================

`timescale 1ns / 1ps

// The mux output net of the netlist under test
`ifndef CORE_CLOCK
  `define CORE_CLOCK dut.\u_clock_mux.clk_core
`endif

module switch_tb;

  // ==========================================================================
  // Clocks and pins
  // ==========================================================================

  localparam real      PERIOD_A_NS    = 1.0;
  localparam real      PERIOD_B_NS    = 1.6;
  localparam real      PERIOD_RING_NS = 10.0;
  localparam bit [1:0] NODE_ID        = 2'd1;

  logic clk_a    = 1'b0;
  logic clk_b    = 1'b0;
  logic clk_ring = 1'b0;
  logic clk_scan = 1'b0;

  // The sources run out of phase with each other and with the ring
  initial forever #(PERIOD_A_NS / 2.0) clk_a = ~clk_a;

  initial begin
    #0.3;
    forever #(PERIOD_B_NS / 2.0) clk_b = ~clk_b;
  end

  initial begin
    #2.35;
    forever #(PERIOD_RING_NS / 2.0) clk_ring = ~clk_ring;
  end

  initial forever #5.0 clk_scan = ~clk_scan;

  logic        core_rst_n    = 1'bx;
  logic        ring_rst_n    = 1'bx;
  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data  = '0;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;

  upe dut (
    .s_axis_tvalid    (1'b0),
    .s_axis_tready    (),
    .s_axis_tdata     ('0),
    .s_axis_tkeep     ('0),
    .s_axis_tlast     (1'b0),
    .s_axis_tuser     ('0),
    .m_axis_tvalid    (),
    .m_axis_tready    (1'b1),
    .m_axis_tdata     (),
    .m_axis_tkeep     (),
    .m_axis_tlast     (),
    .m_axis_tuser     (),
    .refill_valid     (1'b0),
    .refill_ready     (),
    .refill_op        (1'b0),
    .refill_slot      ('0),
    .refill_data      ('0),
    .refill_rsp_valid (),
    .refill_rsp_slot  (),
    .refill_rsp_data  (),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .ring_node_id     (NODE_ID),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          ('0),
    .scan_out         (),
    .clk_a            (clk_a),
    .clk_b            (clk_b),
    .clk_ring         (clk_ring),
    .clk_scan         (clk_scan),
    .core_rst_n       (core_rst_n),
    .ring_rst_n       (ring_rst_n)
  );

  // ==========================================================================
  // clk_core phases
  // ==========================================================================

  // Every change of the mux output closes a phase. Two changes in one time
  // step close a phase of zero width, which a zero-delay netlist shows for a
  // glitch.
  bit      measuring;
  realtime last_edge;
  realtime shortest_high = 1.0e9;
  realtime shortest_low  = 1.0e9;
  realtime shortest_high_at;
  realtime shortest_low_at;
  int      phases;
  int      zero_pulses;
  int      unknown_edges;

  // An escaped name ends at white space, hence the spaces after the macro
  always @(`CORE_CLOCK ) begin
    if (measuring) begin
      if ($isunknown(`CORE_CLOCK )) begin
        unknown_edges++;
      end else if (last_edge >= 0.0) begin
        phases++;
        if ($realtime == last_edge)
          zero_pulses++;
        if (`CORE_CLOCK === 1'b0 && $realtime - last_edge < shortest_high) begin
          shortest_high    = $realtime - last_edge;
          shortest_high_at = $realtime;
        end
        if (`CORE_CLOCK === 1'b1 && $realtime - last_edge < shortest_low) begin
          shortest_low    = $realtime - last_edge;
          shortest_low_at = $realtime;
        end
      end
      last_edge = $realtime;
    end
  end

  // ==========================================================================
  // Ring access
  // ==========================================================================

  localparam bit [1:0]  KIND_READ     = 2'd0;
  localparam bit [1:0]  KIND_WRITE    = 2'd1;
  localparam bit [1:0]  KIND_RESPONSE = 2'd2;
  localparam bit [15:0] CLK_SEL       = 16'h004;
  localparam bit [15:0] CLK_STATUS    = 16'h008;

  int errors;
  int tag;

  // Responses are collected by tag. A valid flit after an idle cycle or
  // after a data flit is a header.
  bit        answered [1024];
  bit [1:0]  answer_status [1024];
  bit [31:0] answer_data [1024];
  bit        out_header_next = 1'b1;
  bit [31:0] out_header;

  always @(posedge clk_ring) begin
    if (ring_out_valid !== 1'b1) begin
      out_header_next <= 1'b1;
    end else if (out_header_next) begin
      out_header      <= ring_out_data;
      out_header_next <= 1'b0;
    end else begin
      if (out_header[31:30] == KIND_RESPONSE) begin
        answered[out_header[25:16]]      <= 1'b1;
        answer_status[out_header[25:16]] <= out_header[27:26];
        answer_data[out_header[25:16]]   <= ring_out_data;
      end
      out_header_next <= 1'b1;
    end
  end

  task automatic ring_access(input bit [1:0] kind, input bit [15:0] address,
                             input bit [31:0] data_in, output bit [31:0] data_out);
    bit [9:0] frame_tag;

    frame_tag = 10'(tag++);
    answered[frame_tag] = 1'b0;
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_data  = {kind, NODE_ID, 2'b00, frame_tag, address};
    @(negedge clk_ring);
    ring_in_data  = data_in;
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    repeat (8) begin
      if (answered[frame_tag])
        break;
      @(negedge clk_ring);
    end

    data_out = answer_data[frame_tag];
    if (!answered[frame_tag]) begin
      $display("FAIL  ring access to 0x%03h not answered", address);
      errors++;
      data_out = 'x;
    end else if (answer_status[frame_tag] != 2'd0) begin
      $display("FAIL  ring access to 0x%03h answered with status %0d", address,
               answer_status[frame_tag]);
      errors++;
    end
  endtask

  task automatic switch_to(input bit source, output realtime taken);
    bit [31:0] status;
    bit [1:0]  wanted;
    realtime   start;

    wanted = source ? 2'b10 : 2'b01;
    start  = $realtime;
    ring_access(KIND_WRITE, CLK_SEL, 32'(source), status);
    for (int poll = 0; poll < 100; poll++) begin
      ring_access(KIND_READ, CLK_STATUS, '0, status);
      if (status[1:0] === wanted)
        break;
    end
    taken = $realtime - start;
    if (status[1:0] !== wanted) begin
      $display("FAIL  CLK_STATUS is %b after switching to clk_%s", status[1:0], source ? "b" : "a");
      errors++;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  localparam real LIMIT_PS = 500.0;

  initial begin
    realtime   to_b;
    realtime   to_a;
    bit [31:0] status;

    last_edge = -1.0;
    #1.0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #80.0;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #200.0;

    ring_access(KIND_READ, CLK_STATUS, '0, status);
    if (status[1:0] !== 2'b01) begin
      $display("FAIL  CLK_STATUS is %b after power-on, not clk_a alone", status[1:0]);
      errors++;
    end

    measuring = 1'b1;
    #100.0;
    switch_to(1'b1, to_b);
    #100.0;
    switch_to(1'b0, to_a);
    #100.0;
    measuring = 1'b0;

    // Results
    $display("FIGURE switch_shortest_high_ps %.0f", shortest_high * 1000.0);
    $display("FIGURE switch_shortest_low_ps %.0f", shortest_low * 1000.0);
    $display("FIGURE switch_zero_width_pulses %0d", zero_pulses);
    $display("FIGURE switch_unknown_edges %0d", unknown_edges);
    $display("FIGURE switch_phases %0d", phases);
    $display("FIGURE switch_a_to_b_ns %.1f", to_b);
    $display("FIGURE switch_b_to_a_ns %.1f", to_a);
    if (shortest_high * 1000.0 < LIMIT_PS)
      $display("FAIL  high phase of %.0f ps ending at %.3f ns", shortest_high * 1000.0, shortest_high_at);
    if (shortest_low * 1000.0 < LIMIT_PS)
      $display("FAIL  low phase of %.0f ps ending at %.3f ns", shortest_low * 1000.0, shortest_low_at);
    if (phases < 100 || zero_pulses != 0 || unknown_edges != 0 || errors != 0 ||
        shortest_high * 1000.0 < LIMIT_PS || shortest_low * 1000.0 < LIMIT_PS)
      $fatal(1, "clock switch failed");
    $display("PASS  clk_core phases of at least %.0f ps through A to B to A", LIMIT_PS);
    $finish;
  end

endmodule
