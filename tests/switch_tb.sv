// ============================================================================
// switch_tb.sv : clk_core phases through the firmware clock switch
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

  // +silent_clk_b keeps clk_b low from the start. +stop_clk_a=LEVEL stops
  // clk_a at LEVEL just before the first switch to B. A source that stops
  // first completes its phase, so a stop alone never makes a short phase.
  bit run_a = 1'b1;
  bit run_b = !$test$plusargs("silent_clk_b");
  bit stop_a;
  int stop_a_level;

  initial stop_a = $value$plusargs("stop_clk_a=%d", stop_a_level);

  // The sources run out of phase with each other and with the ring
  initial forever begin
    #(PERIOD_A_NS / 2.0);
    if (run_a || clk_a !== stop_a_level[0])
      clk_a = ~clk_a;
  end

  initial begin
    #0.3;
    forever begin
      #(PERIOD_B_NS / 2.0);
      if (run_b || clk_b)
        clk_b = ~clk_b;
    end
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

  `UPE_TOP dut (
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

  localparam bit [1:0] KIND_READ     = 2'd0;
  localparam bit [1:0] KIND_WRITE    = 2'd1;
  localparam bit [1:0] KIND_RESPONSE = 2'd2;

  int errors;
  int tag;
  int ring_cycles;

  always @(posedge clk_ring)
    ring_cycles++;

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

  // sent is the clk_ring cycle of the header flit
  task automatic ring_access(input bit [1:0] kind, input bit [15:0] address,
                             input bit [31:0] data_in, output bit [31:0] data_out,
                             output int sent);
    bit [9:0] frame_tag;

    frame_tag = 10'(tag++);
    answered[frame_tag] = 1'b0;
    @(negedge clk_ring);
    sent          = ring_cycles;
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

  // ==========================================================================
  // Switch steps
  // ==========================================================================

  // Steps, offsets, values, masks and bounds come only from the generated
  // table, which is the one handed to firmware.
  `include "clock_switch.svh"

  localparam int MAX_STEPS = 64;

  // A drain wait counts clk_core edges, but gives up after as long as they
  // take on the slower source, because a stopped source also stops clk_core.
  task automatic wait_core(input int cycles);
    fork
      begin
        fork
          repeat (cycles) @(posedge `CORE_CLOCK );
          #(cycles * PERIOD_B_NS);
        join_any
        disable fork;
      end
    join
  endtask

  task automatic run_switch(input string source, input int first, output bit done,
                            output realtime taken, output int poll_cycles);
    clock_step_t step;
    int          index;
    int          written;
    int          sent;
    bit [31:0]   data;
    bit          timed_out;
    realtime     start;

    index     = first;
    done      = 1'b0;
    timed_out = 1'b0;
    start     = -1.0;
    for (int count = 0; count < MAX_STEPS; count++) begin
      step = CLOCK_STEPS[index];
      case (step.op)
        CLOCK_OP_WAIT_CORE: begin
          wait_core(int'(step.cycles));
          index++;
        end

        CLOCK_OP_WAIT_RING: begin
          repeat (step.cycles) @(negedge clk_ring);
          index++;
        end

        CLOCK_OP_WRITE: begin
          if (start < 0.0)
            start = $realtime;
          ring_access(KIND_WRITE, step.offset, step.value, data, written);
          $display("      switch to %s: step %0d wrote 0x%0h to 0x%03h in clk_ring cycle %0d",
                   source, index, step.value, step.offset, written);
          index++;
        end

        // Reads until a match, or until a read sent at or past the bound
        // still does not match
        CLOCK_OP_POLL: begin
          do
            ring_access(KIND_READ, step.offset, '0, data, sent);
          while ((data & step.mask) !== step.value && sent - written < int'(step.cycles));
          if ((data & step.mask) === step.value) begin
            poll_cycles = sent - written;
            index++;
          end else begin
            if (!timed_out)
              $display("FAIL  switch to %s: step %0d read 0x%02h under mask 0x%02h, not 0x%02h, %0d clk_ring cycles after the write, bound %0d",
                       source, index, data & step.mask, step.mask, step.value, sent - written, step.cycles);
            timed_out = 1'b1;
            errors++;
            index = step.timeout;
          end
        end

        CLOCK_OP_RESET: begin
          core_rst_n = 1'b0;
          ring_rst_n = 1'b0;
          repeat (step.cycles) @(negedge clk_ring);
          core_rst_n = 1'b1;
          ring_rst_n = 1'b1;
          index++;
        end

        CLOCK_OP_DONE: begin
          taken = $realtime - start;
          done  = 1'b1;
          return;
        end

        CLOCK_OP_FAIL: begin
          $display("FAIL  switch to %s ended at step %0d with failure %0d", source, index, step.value);
          errors++;
          return;
        end

        default: begin
          $display("FAIL  switch to %s: step %0d has the unknown op %0d", source, index, step.op);
          errors++;
          return;
        end
      endcase
    end
    $display("FAIL  switch to %s ran past %0d steps", source, MAX_STEPS);
    errors++;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  localparam real LIMIT_PS = 500.0;

  // clk_a keeps one phase against the clk_ring edge that changes CLK_SEL,
  // and clk_b takes four, 0.4 ns apart. Each round starts one clk_ring cycle
  // later than the one before, so that the switches meet every phase.
  localparam int ROUNDS = 4;

  initial begin
    realtime   to_b;
    realtime   to_a;
    realtime   taken;
    int        cycles_to_b;
    int        cycles_to_a;
    int        cycles;
    int        rounds;
    bit        done_b;
    bit        done_a;
    bit        done;
    bit [31:0] status;
    int        sent;

    last_edge = -1.0;
    #1.0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #80.0;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #200.0;

    ring_access(KIND_READ, CLK_STATUS_OFFSET, '0, status, sent);
    if ((status & CLK_STATUS_ACTIVE_MASK) !== CLK_STATUS_ACTIVE_A) begin
      $display("FAIL  CLK_STATUS is 0x%02h after power-on, not clk_a alone", status & CLK_STATUS_ACTIVE_MASK);
      errors++;
    end

    // A run with a stopped source makes one round, whose failures are the
    // result.
    rounds = !run_b || stop_a ? 1 : ROUNDS;
    done_b = 1'b1;
    done_a = 1'b1;
    to_b   = 0.0;
    to_a   = 0.0;
    cycles_to_b = 0;
    cycles_to_a = 0;

    measuring = 1'b1;
    for (int round = 0; round < rounds; round++) begin
      repeat (10 + round) @(negedge clk_ring);
      if (stop_a)
        run_a = 1'b0;
      run_switch("clk_b", CLOCK_SWITCH_TO_B, done, taken, cycles);
      done_b      &= done;
      to_b        = done && taken > to_b ? taken : to_b;
      cycles_to_b = done && cycles > cycles_to_b ? cycles : cycles_to_b;

      repeat (10) @(negedge clk_ring);
      run_switch("clk_a", CLOCK_SWITCH_TO_A, done, taken, cycles);
      done_a      &= done;
      to_a        = done && taken > to_a ? taken : to_a;
      cycles_to_a = done && cycles > cycles_to_a ? cycles : cycles_to_a;
    end
    #100.0;
    measuring = 1'b0;

    // Results
    $display("FIGURE switch_shortest_high_ps %.0f", shortest_high * 1000.0);
    $display("FIGURE switch_shortest_low_ps %.0f", shortest_low * 1000.0);
    $display("FIGURE switch_zero_width_pulses %0d", zero_pulses);
    $display("FIGURE switch_unknown_edges %0d", unknown_edges);
    $display("FIGURE switch_phases %0d", phases);
    if (done_b) begin
      $display("FIGURE switch_a_to_b_ns %.1f", to_b);
      $display("FIGURE switch_a_to_b_poll_cycles %0d", cycles_to_b);
    end
    if (done_a) begin
      $display("FIGURE switch_b_to_a_ns %.1f", to_a);
      $display("FIGURE switch_b_to_a_poll_cycles %0d", cycles_to_a);
    end
    if (shortest_high * 1000.0 < LIMIT_PS)
      $display("FAIL  high phase of %.0f ps ending at %.3f ns", shortest_high * 1000.0, shortest_high_at);
    if (shortest_low * 1000.0 < LIMIT_PS)
      $display("FAIL  low phase of %.0f ps ending at %.3f ns", shortest_low * 1000.0, shortest_low_at);
    if (!done_a || !done_b || phases < 100 || zero_pulses != 0 || unknown_edges != 0 || errors != 0 ||
        shortest_high * 1000.0 < LIMIT_PS || shortest_low * 1000.0 < LIMIT_PS)
      $fatal(1, "clock switch failed");
    $display("PASS  clk_core phases of at least %.0f ps through A to B to A", LIMIT_PS);
    $finish;
  end

endmodule
