// ============================================================================
// upe_tb.sv : self-checking top-level testbench of upe and upe8
// ============================================================================

`timescale 1ns / 1ps

module upe_tb;
  import upe_model_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  localparam real PERIOD_B    = 1.6;
  localparam real PERIOD_RING = 10.0;
  localparam real PERIOD_SCAN = 10.0;

  real  period_a   = 1.0;
  logic clk_a      = 1'b0;
  logic clk_b      = 1'b0;
  logic clk_ring   = 1'b0;
  logic clk_scan   = 1'b0;
  bit   clk_a_hold = 1'b0;

  // clk_a_hold stops clk_a low at its next falling edge, and clk_a rises half
  // a period after the hold is cleared
  initial begin
    void'($value$plusargs("period_ns=%f", period_a));
    forever begin
      #(period_a / 2.0);
      clk_a = ~clk_a;
      if (!clk_a && clk_a_hold)
        wait (!clk_a_hold);
    end
  end

  // source clocks are started out of phase, as they would be on the chip
  initial begin
    #0.3;
    forever #(PERIOD_B / 2.0) clk_b = ~clk_b;
  end

  initial begin
    #2.35;
    forever #(PERIOD_RING / 2.0) clk_ring = ~clk_ring;
  end

  initial begin
    #4.1;
    forever #(PERIOD_SCAN / 2.0) clk_scan = ~clk_scan;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  // UPE_TOP and UPE_BANKS come from the level's design description. The bench
  // does not compile without them, so it never tests a top that it guessed.
  localparam int       LEVEL_BANKS = `UPE_BANKS;
  localparam bit [1:0] NODE_ID     = 2'd1;

  // Both resets start high and fall in power_on() 10 ps after time zero, ahead
  // of every clock edge, so that the asynchronous resets see an edge whatever
  // state the flip-flops start in, as the level of a real power-on reset acts.
  logic          core_rst_n = 1'b1;
  logic          ring_rst_n = 1'b1;

  logic          s_axis_tvalid = 1'b0;
  logic          s_axis_tready;
  logic [1023:0] s_axis_tdata  = '0;
  logic [127:0]  s_axis_tkeep  = '0;
  logic          s_axis_tlast  = 1'b0;
  logic [27:0]   s_axis_tuser  = '0;

  logic          m_axis_tvalid;
  logic          m_axis_tready = 1'b0;
  logic [1023:0] m_axis_tdata;
  logic [127:0]  m_axis_tkeep;
  logic          m_axis_tlast;
  logic [27:0]   m_axis_tuser;

  logic          refill_valid = 1'b0;
  logic          refill_ready;
  logic          refill_op    = 1'b0;
  logic [11:0]   refill_slot  = '0;
  logic [127:0]  refill_data  = '0;
  logic          refill_rsp_valid;
  logic [11:0]   refill_rsp_slot;
  logic [63:0]   refill_rsp_data;

  logic          ring_in_valid = 1'b0;
  logic [31:0]   ring_in_data  = '0;
  logic          ring_out_valid;
  logic [31:0]   ring_out_data;
  logic [1:0]    ring_node_id  = NODE_ID;

  logic          test_mode = 1'b0;
  logic          scan_en   = 1'b0;
  logic [31:0]   scan_in   = '0;
  logic [31:0]   scan_out;

  `UPE_TOP dut (
    .clk_a            (clk_a),
    .clk_b            (clk_b),
    .clk_ring         (clk_ring),
    .clk_scan         (clk_scan),
    .core_rst_n       (core_rst_n),
    .ring_rst_n       (ring_rst_n),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tkeep     (s_axis_tkeep),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tuser     (s_axis_tuser),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tkeep     (m_axis_tkeep),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tuser     (m_axis_tuser),
    .refill_valid     (refill_valid),
    .refill_ready     (refill_ready),
    .refill_op        (refill_op),
    .refill_slot      (refill_slot),
    .refill_data      (refill_data),
    .refill_rsp_valid (refill_rsp_valid),
    .refill_rsp_slot  (refill_rsp_slot),
    .refill_rsp_data  (refill_rsp_data),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .ring_node_id     (ring_node_id),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Verdict
  // ==========================================================================

  upe_model model = new();
  string    test_name;
  int       errors;
  longint   cycle;

  longint   latency_count;
  longint   latency_min = 1000;
  longint   latency_max;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s (core cycle %0d, %0t)", message, cycle, $realtime);
    if (errors >= 10) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE %s (core cycle %0d)", message, cycle);
  endfunction

  // ==========================================================================
  // Core-domain bench state
  // ==========================================================================

  typedef struct {
    bit         op;
    bit [11:0]  slot;
    bit [127:0] data;
    int         seq;
    bit         tracked;
    longint     not_before;
    longint     transfer_cycle;
    longint     advancing_at_transfer;
    longint     order_cycle;
  } refill_request;

  typedef struct {
    bit [11:0]  slot;
    bit [63:0]  data;
    bit         known;
    int         seq;
    bit         tracked;
    longint     advancing_at_transfer;
  } refill_answer;

  typedef struct {
    int         seq;
    bit [7:0]   index;
    longint     order_cycle;
  } pair_fence;

  real       core_period;
  bit        mode_b;
  event      cycle_event;
  bit        check_midcycle;

  // ingress driver
  upe_packet ingress_queue [$];
  upe_packet in_current;
  int        in_beat;
  bit        in_presented;
  int        mid_idle_percent;
  int unsigned packet_id;
  bit        fixed_later_tuser;
  logic [27:0] later_tuser;

  // traffic generator
  bit        traffic_on;
  int        traffic_left = -1;
  bit        bank_for_traffic [16];
  bit        bank_for_refill  [16];
  bit [11:0] slot_pool [$];
  int        length_profile;
  int        fixed_length = 64;
  int        idle_percent;
  bit        avoid_spacing;
  bit        present_when_stalled;
  int        one_beat_run;

  // refill driver and generator
  refill_request refill_queue [$];
  refill_request refill_now;
  bit        refill_now_valid;
  bit        refill_on;
  int        refill_percent;
  int        pair_percent;
  int        refill_seq;
  int        slot_pending [SLOT_COUNT];
  int        pair_pending [256];

  // order prediction and responses
  refill_request pending [$];
  refill_answer  answers [$];
  pair_fence     fences  [$];
  longint    order_log [int];
  longint    refill_transfer_log [int];
  longint    last_order_cycle = -1;
  longint    last_transfer_cycle;
  longint    responses_seen;

  // egress
  upe_packet expected [$];
  int        out_index;
  bit        expect_close;
  bit        prev_out_refused;
  logic [1023:0] prev_out_data;
  logic [127:0]  prev_out_keep;
  logic          prev_out_last;
  logic [27:0]   prev_out_user;
  longint    ready_low_count;
  longint    advancing;

  // output buffer as predicted from accepted beats, indexed by advancing cycle
  int        out_count;
  bit        held;
  int        enter_at [longint];
  int        head_wait;
  bit        banks_known;

  // egress ready patterns
  int        ready_mode;
  int        ready_low_percent;
  bit        ready_low_at [longint];
  bit        ready_after_extra;
  int        extra_offset;

  // ingress ready prediction
  bit        strict_ready;
  bit        strict_refill_ready;
  bit        extra_pending;
  bit        extra_maybe;
  bit        extra_pending_next;
  bit        extra_maybe_next;
  bit        core_live;

  // spacing history, indexed by advancing cycle
  int        packet_bank_at [16];
  int        order_bank_at  [16];
  int        refill_bank_at [16];

  // core reset
  localparam int CORE_RESET_EDGES = 5;

  bit        core_reset_active = 1'b1;
  longint    ready_rise_cycle = -1;
  longint    refill_ready_rise_cycle = -1;
  longint    core_reset_cycle;
  longint    core_release_cycle = -10;
  bit        core_release_request;
  bit        flushed;
  realtime   core_assert_time;
  realtime   core_release_time = -1.0;

  // throughput windows
  bit        gbps_on;
  longint    gbps_first = -1;
  longint    gbps_last;
  longint    gbps_beats;
  bit        rate_on;
  longint    rate_cycles;
  longint    rate_ready_cycles;
  longint    rate_beats;
  longint    rate_missed;

  // snapshot history
  bit        history_on;
  longint    history_cycle [$];
  int unsigned history_sent [$];
  int unsigned history_dropped [$];
  int unsigned history_refills [$];
  int unsigned history_stalls [$];

  // early samples for the mid-cycle check
  logic [3:0]    early_qualifiers;
  logic [1023:0] early_data;

  // times at which the core outputs changed, for the source edge check
  bit            edge_check;
  realtime       source_edge_time;
  realtime       output_changes [$];

  // ==========================================================================
  // Small helpers
  // ==========================================================================

  function automatic bit [63:0] make_static(bit [31:0] teid, bit [7:0] pair, bit [5:0] qfi,
                                            bit [3:0] pdu_type, bit [5:0] dscp, bit seq_enable,
                                            bit pdu_enable, bit valid);
    return {valid, 5'd0, pdu_enable, seq_enable, dscp, pdu_type, qfi, pair, teid};
  endfunction

  // pairs follow banks, so a pair write never meets packets of other banks
  function automatic bit [7:0] pair_of(bit [11:0] slot);
    return {3'd0, slot[10:8], slot[1:0]};
  endfunction

  function automatic bit [63:0] random_static(bit [11:0] slot, int code);
    bit seq_enable;
    bit pdu_enable;
    if (code < 0)
      code = $urandom_range(2);
    seq_enable = (code == 1) || (code == 2 && $urandom_range(1) == 1);
    pdu_enable = (code == 2);
    return make_static($urandom, pair_of(slot), 6'($urandom), 4'($urandom), 6'($urandom),
                       seq_enable, pdu_enable, 1'b1);
  endfunction

  function automatic bit [63:0] random_dynamic();
    return {$urandom, $urandom};
  endfunction

  function automatic bit [15:0] bank_range(int first, int last);
    bit [15:0] mask;
    mask = '0;
    for (int b = first; b < last && b < model.num_banks; b++)
      mask[b] = 1'b1;
    return mask;
  endfunction

  function automatic bit [15:0] all_banks();
    return bank_range(0, 16);
  endfunction

  function automatic bit [15:0] low_banks();
    return bank_range(0, 4);
  endfunction

  function automatic bit [15:0] high_banks();
    return bank_range(4, 16);
  endfunction

  function automatic bit [31:0] id_value();
    return model.register_value(REG_ID);
  endfunction

  function automatic bit slot_usable(bit [11:0] slot);
    bit [7:0] pair;
    if (!model.slot_valid(slot) || slot_pending[slot] != 0)
      return 0;
    pair = model.static_word[slot][39:32];
    return model.pair_known[pair] && pair_pending[pair] == 0;
  endfunction

  function automatic int history_index(longint at);
    return int'(at & 15);
  endfunction

  // advancing-cycle number that the current cycle will get
  function automatic longint next_advancing();
    return (core_live && out_count == 2) ? advancing : advancing + 1;
  endfunction

  function automatic bit bank_collides(int bank, longint at);
    longint earlier;
    earlier = at - 3;
    if (earlier < 0)
      return 0;
    return packet_bank_at[history_index(earlier)] == bank || order_bank_at[history_index(earlier)] == bank;
  endfunction

  // ==========================================================================
  // Stimulus queues
  // ==========================================================================

  function automatic upe_packet queue_packet(bit [11:0] slot, int length, int idle_before = 0);
    upe_packet packet;
    packet = new(packet_id++, slot, length);
    packet.fill_random();
    packet.idle_before = idle_before;
    ingress_queue.push_back(packet);
    return packet;
  endfunction

  function automatic int queue_refill(bit [11:0] slot, bit [63:0] static_word, bit [63:0] dynamic_word,
                                      bit tracked = 1, longint not_before = 0);
    refill_request request;
    request.op         = 1'b0;
    request.slot       = slot;
    request.data       = {static_word, dynamic_word};
    request.seq        = refill_seq++;
    request.tracked    = tracked;
    request.not_before = not_before;
    if (tracked)
      slot_pending[slot]++;
    refill_queue.push_back(request);
    return request.seq;
  endfunction

  // refill_slot[11:8] of a pair write is ignored, so it names a live bank
  function automatic int queue_pair(bit [7:0] index, bit [31:0] source, bit [31:0] destination,
                                    longint not_before = 0, int bank = -1);
    refill_request request;
    if (bank < 0)
      bank = $urandom_range(model.num_banks - 1);
    request.op         = 1'b1;
    request.slot       = {4'(bank), index};
    request.data       = {$urandom, $urandom, destination, source};
    request.seq        = refill_seq++;
    request.tracked    = 1'b1;
    request.not_before = not_before;
    pair_pending[index]++;
    refill_queue.push_back(request);
    return request.seq;
  endfunction

  // ==========================================================================
  // Generators
  // ==========================================================================

  function automatic int pick_length();
    int pick;
    case (length_profile)
      0: begin
        pick = $urandom_range(99);
        if (one_beat_run >= 6)
          pick = 60;
        if (pick < 30)      return $urandom_range(128, 1);
        else if (pick < 50) return $urandom_range(256, 129);
        else if (pick < 80) return $urandom_range(1536, 257);
        else if (pick < 90) return 1500;
        else                return 64;
      end
      1:       return $urandom_range(84, 1);
      2:       return $urandom_range(128, 1);
      3:       return $urandom_range(1536, 1000);
      4: begin
        pick = $urandom_range(99);
        if (pick < 60)      return $urandom_range(128, 85);
        else if (pick < 85) return $urandom_range(256, 213);
        else                return $urandom_range(84, 1);
      end
      6:       return $urandom_range(1500, 1);
      default: return fixed_length;
    endcase
  endfunction

  function automatic upe_packet generate_packet();
    upe_packet packet;
    bit [11:0] slot;
    bit        found;
    int        length;
    if (!traffic_on || traffic_left == 0 || slot_pool.size() == 0)
      return null;
    if (!s_axis_tready && !present_when_stalled)
      return null;
    if (idle_percent > 0 && $urandom_range(99) < idle_percent)
      return null;

    found = 0;
    for (int attempt = 0; attempt < 24 && !found; attempt++) begin
      slot = slot_pool[$urandom_range(slot_pool.size() - 1)];
      if (!bank_for_traffic[slot[11:8]] || !slot_usable(slot))
        continue;
      if (avoid_spacing && bank_collides(slot[11:8], next_advancing()))
        continue;
      found = 1;
    end
    if (!found)
      return null;

    length = pick_length();
    one_beat_run = (length <= 128) ? one_beat_run + 1 : 0;
    packet = new(packet_id++, slot, length);
    packet.fill_random();
    if (traffic_left > 0)
      traffic_left--;
    return packet;
  endfunction

  function automatic bit generate_refill(output refill_request request);
    bit [11:0] slot;
    bit [7:0]  pair;
    bit        busy_slot;
    if (!refill_on || slot_pool.size() == 0)
      return 0;
    if (avoid_spacing && !refill_ready)
      return 0;
    if ($urandom_range(99) >= refill_percent)
      return 0;

    // address pair
    if ($urandom_range(99) < pair_percent) begin
      pair = 8'($urandom_range(31));
      if (!bank_for_refill[pair[4:2]] || pair_pending[pair] != 0)
        return 0;
      if (in_current != null && in_beat == 0 && model.static_word[in_current.slot][39:32] == pair)
        return 0;
      void'(queue_pair(pair, $urandom, $urandom));
      request = refill_queue.pop_back();
      return 1;
    end

    // context
    slot = slot_pool[$urandom_range(slot_pool.size() - 1)];
    if (!bank_for_refill[slot[11:8]] || slot_pending[slot] != 0)
      return 0;
    if (avoid_spacing && refill_bank_at[history_index(next_advancing() - 3)] == slot[11:8])
      return 0;
    busy_slot = in_current != null && in_beat == 0 && in_current.slot == slot;
    foreach (ingress_queue[i])
      busy_slot |= ingress_queue[i].slot == slot;
    if (busy_slot)
      return 0;
    void'(queue_refill(slot, random_static(slot, -1), random_dynamic()));
    request = refill_queue.pop_back();
    return 1;
  endfunction

  // ==========================================================================
  // Drive, at a fifth of the cycle
  // ==========================================================================

  function automatic void drive();
    refill_request request;
    bit            low;

    // core reset release
    if (core_release_request) begin
      ready_rise_cycle        = -1;
      refill_ready_rise_cycle = -1;
      core_rst_n           = 1'b1;
      core_reset_active    = 1'b0;
      core_release_cycle   = cycle;
      core_release_time    = $realtime;
      core_release_request = 1'b0;
    end

    // egress ready
    case (ready_mode)
      1:       low = (cycle % 5) == 0;
      2:       low = $urandom_range(99) < ready_low_percent;
      default: low = 1'b0;
    endcase
    if (ready_low_at.exists(cycle)) begin
      low = 1'b1;
      ready_low_at.delete(cycle);
    end
    m_axis_tready = !low;

    // ingress beat
    if (in_current == null) begin
      if (ingress_queue.size() > 0) begin
        if (ingress_queue[0].idle_before > 0)
          ingress_queue[0].idle_before--;
        else if (ingress_queue[0].not_before <= cycle)
          in_current = ingress_queue.pop_front();
      end
      else
        in_current = generate_packet();
      in_beat = 0;
    end
    if (in_current != null && !in_presented && in_beat > 0 && mid_idle_percent > 0 &&
        $urandom_range(99) < mid_idle_percent) begin
      s_axis_tvalid = 1'b0;
    end
    else if (in_current != null) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = in_current.beats[in_beat];
      s_axis_tkeep  = in_current.keeps[in_beat];
      s_axis_tlast  = in_beat == in_current.in_count() - 1;
      if (in_beat == 0)
        s_axis_tuser = {in_current.slot, 16'(in_current.length)};
      else
        s_axis_tuser = fixed_later_tuser ? later_tuser : 28'($urandom);
    end
    else begin
      s_axis_tvalid = 1'b0;
      s_axis_tlast  = 1'($urandom);
      s_axis_tuser  = 28'($urandom);
    end
    in_presented = s_axis_tvalid;

    // refill request
    if (!refill_now_valid) begin
      if (refill_queue.size() > 0) begin
        if (refill_queue[0].not_before <= cycle) begin
          refill_now       = refill_queue.pop_front();
          refill_now_valid = 1'b1;
        end
      end
      else if (generate_refill(request)) begin
        refill_now       = request;
        refill_now_valid = 1'b1;
      end
    end
    refill_valid = refill_now_valid;
    if (refill_now_valid) begin
      refill_op   = refill_now.op;
      refill_slot = refill_now.slot;
      refill_data = refill_now.data;
    end
  endfunction

  // ==========================================================================
  // Monitors, at three fifths of the cycle
  // ==========================================================================

  function automatic void flush_core();
    flushed      = 1'b1;
    expect_close = out_index > 0;
    expected.delete();
    out_index = 0;
    foreach (pending[i]) begin
      if (pending[i].tracked && pending[i].op == 1'b0)
        slot_pending[pending[i].slot]--;
      if (pending[i].op == 1'b1) begin
        pair_pending[pending[i].slot[7:0]]--;
        model.pair_known[pending[i].slot[7:0]] = 0;
      end
    end
    pending.delete();
    foreach (answers[i])
      if (answers[i].tracked)
        slot_pending[answers[i].slot]--;
    answers.delete();
    foreach (fences[i]) begin
      pair_pending[fences[i].index]--;
      if (fences[i].order_cycle >= cycle - 12)
        model.pair_known[fences[i].index] = 0;
    end
    fences.delete();
    if (in_current != null && in_beat > 0)
      in_current.discarded = 1'b1;
    extra_pending      = 0;
    extra_maybe        = 0;
    extra_pending_next = 0;
    extra_maybe_next   = 0;
    model.core_reset();
  endfunction

  function automatic void check_qualifiers_low(string when);
    if (s_axis_tready || refill_ready || refill_rsp_valid || m_axis_tvalid)
      fail($sformatf("%s: tready %0b refill_ready %0b refill_rsp_valid %0b m_axis_tvalid %0b, expected low",
                     when, s_axis_tready, refill_ready, refill_rsp_valid, m_axis_tvalid));
  endfunction

  function automatic bit bank_collides_refill(int bank);
    if (advancing < 3)
      return 0;
    return order_bank_at[history_index(advancing - 3)] == bank;
  endfunction

  // The bench sees no write buffer. A low s_axis_tready that no hold, extra beat or
  // starvation stall explains is taken as the refill's bank at its throttle level, which
  // holds where one bank carries all the load.
  function automatic bit throttle_seen();
    if (s_axis_tready || !core_live || extra_pending || extra_maybe)
      return 0;
    return head_wait < 16;
  endfunction

  function automatic void order_requests(bit first_now, int first_bank);
    refill_request request;
    refill_answer  answer;
    pair_fence     fence;
    bit            allowed;
    bit [63:0]     response;
    bit            known;
    if (pending.size() == 0 || core_reset_active || held)
      return;
    request = pending[0];
    if (cycle <= request.transfer_cycle || cycle <= last_order_cycle)
      return;
    if (request.op)
      allowed = !first_now;
    else
      allowed = !(first_now && first_bank == int'(request.slot[11:8])) &&
                !bank_collides_refill(int'(request.slot[11:8])) && !throttle_seen();
    if (!allowed) begin
      head_wait++;
      return;
    end

    void'(pending.pop_front());
    head_wait        = 0;
    last_order_cycle = cycle;
    if (request.op == 1'b0) begin
      model.context_refill(request.slot, request.data, response, known);
      answer.slot                  = request.slot;
      answer.data                  = response;
      answer.known                 = known;
      answer.seq                   = request.seq;
      answer.tracked               = request.tracked;
      answer.advancing_at_transfer = request.advancing_at_transfer;
      answers.push_back(answer);
      order_bank_at[history_index(advancing)] = request.slot[11:8];
    end
    else begin
      model.pair_write(request.slot[7:0], request.data);
      fence.seq         = request.seq;
      fence.index       = request.slot[7:0];
      fence.order_cycle = cycle;
      fences.push_back(fence);
    end
    order_log[request.seq] = cycle;
  endfunction

  function automatic void ingress_beat();
    upe_packet packet;
    packet = in_current;
    if (in_beat == 0) begin
      packet.accept_cycle = cycle;
      packet.accept_advancing = advancing;
      packet.held_before  = ready_low_count;
      if (model.slot_valid(packet.slot) && model.uses_unknown_pair(packet.slot))
        fail($sformatf("bench error: packet %0d on slot %03h uses an address pair never written",
                       packet.id, packet.slot));
      model.accept(packet);
      if (!packet.drop)
        expected.push_back(packet);
      packet_bank_at[history_index(advancing)] = packet.slot[11:8];
    end
    if (!packet.drop && !packet.discarded && in_beat < packet.out_count)
      enter_at[advancing + LATENCY - 1]++;
    if (!packet.drop && !packet.discarded && in_beat == packet.in_count() - 1 && packet.needs_extra_beat())
      enter_at[advancing + LATENCY]++;
    if (in_beat == packet.in_count() - 1) begin
      if (packet.discarded || (packet.drop && (packet.length % BEAT_BYTES == 0 || packet.length % BEAT_BYTES > 84)))
        extra_maybe_next = 1'b1;
      else if (packet.needs_extra_beat())
        extra_pending_next = 1'b1;
      if (ready_after_extra && !packet.drop && packet.needs_extra_beat()) begin
        ready_low_at[cycle + 1 + extra_offset] = 1'b1;
        extra_offset = (extra_offset + 1) % 12;
      end
      in_current = null;
      in_beat    = 0;
    end
    else
      in_beat++;
  endfunction

  function automatic void check_ready();
    if (!core_live)
      return;
    if (extra_pending) begin
      if (s_axis_tready && strict_ready)
        fail("s_axis_tready high in the cycle after a packet that needs an extra beat");
    end
    else if (held) begin
      if (s_axis_tready)
        fail("s_axis_tready high in a held cycle");
    end
    else if (!extra_maybe && !s_axis_tready) begin
      if (strict_ready)
        fail("s_axis_tready fell with no extra beat, hold or reset to explain it");
      model.stall_cycles++;
    end
    if (strict_refill_ready && !refill_ready)
      fail("refill_ready fell although no bank was busy");
  endfunction

  function automatic void refill_response();
    refill_answer answer;
    if (answers.size() == 0) begin
      fail($sformatf("refill response for slot %03h with no refill ordered", refill_rsp_slot));
      return;
    end
    answer = answers.pop_front();
    responses_seen++;
    if (refill_rsp_slot !== answer.slot)
      fail($sformatf("refill response slot %03h, expected %03h", refill_rsp_slot, answer.slot));
    else if (answer.known && refill_rsp_data !== answer.data)
      fail($sformatf("refill response of slot %03h returned %016h, expected %016h",
                     answer.slot, refill_rsp_data, answer.data));
    if (advancing - answer.advancing_at_transfer > 64)
      fail($sformatf("refill response of slot %03h came %0d advancing cycles after its request",
                     answer.slot, advancing - answer.advancing_at_transfer));
    if (answer.tracked)
      slot_pending[answer.slot]--;
    while (fences.size() > 0 && fences[0].seq < answer.seq) begin
      pair_pending[fences[0].index]--;
      void'(fences.pop_front());
    end
  endfunction

  function automatic void egress_beat();
    upe_packet     packet;
    int            k;
    int            bytes;
    logic [1023:0] mask;
    logic [1023:0] expect_data;
    longint        latency;

    if (gbps_on) begin
      if (gbps_first < 0)
        gbps_first = cycle;
      gbps_last = cycle;
      gbps_beats++;
    end

    if (expect_close) begin
      if (m_axis_tlast !== 1'b1 || m_axis_tkeep !== '0 || m_axis_tdata !== '0 || m_axis_tuser !== '0)
        fail($sformatf("closing beat after core reset: last %0b keep %032h user %07h", m_axis_tlast,
                       m_axis_tkeep, m_axis_tuser));
      expect_close = 1'b0;
      return;
    end
    if (expected.size() == 0) begin
      fail($sformatf("egress beat with no packet expected (user %07h)", m_axis_tuser));
      return;
    end

    packet = expected[0];
    k      = out_index;
    bytes  = (k == packet.out_count - 1) ? ((packet.header_size + packet.length - 1) % BEAT_BYTES) + 1 : 128;
    mask   = (bytes == 128) ? '1 : ((1024'd1 << (8 * bytes)) - 1024'd1);
    expect_data = packet.out_data(k);
    if ((m_axis_tdata & mask) !== (expect_data & mask)) begin
      for (int i = 0; i < bytes; i++)
        if (m_axis_tdata[8*i +: 8] !== expect_data[8*i +: 8]) begin
          fail($sformatf("packet %0d slot %03h beat %0d byte %0d (outer byte %0d) is %02h, expected %02h",
                         packet.id, packet.slot, k, i, 128 * k + i, m_axis_tdata[8*i +: 8],
                         expect_data[8*i +: 8]));
          break;
        end
    end
    if (m_axis_tkeep !== packet.out_keep(k))
      fail($sformatf("packet %0d beat %0d keep %032h, expected %032h", packet.id, k, m_axis_tkeep,
                     packet.out_keep(k)));
    if (m_axis_tlast !== packet.out_last(k))
      fail($sformatf("packet %0d beat %0d of %0d last %0b", packet.id, k, packet.out_count, m_axis_tlast));
    if (m_axis_tuser !== packet.out_user())
      fail($sformatf("packet %0d beat %0d user %07h, expected %07h", packet.id, k, m_axis_tuser,
                     packet.out_user()));

    if (k == 0) begin
      model.packets_sent++;
      if (ready_low_count == packet.held_before) begin
        latency = cycle - packet.accept_cycle;
        latency_count++;
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
        if (latency != LATENCY)
          fail($sformatf("packet %0d slot %03h first-beat latency %0d cycles, expected %0d", packet.id,
                         packet.slot, latency, LATENCY));
      end
    end

    out_index++;
    if (out_index >= packet.out_count || m_axis_tlast) begin
      void'(expected.pop_front());
      out_index = 0;
    end
  endfunction

  bit trace_on;
  longint trace_from;
  longint trace_to;

  function automatic void sample();
    bit     in_transfer;
    bit     first_now;
    int     first_bank;
    refill_request request;

    in_transfer = s_axis_tvalid && s_axis_tready;
    first_now   = in_transfer && in_beat == 0 && in_current != null;
    first_bank  = first_now ? int'(in_current.slot[11:8]) : -1;

    if (trace_on && cycle >= trace_from && cycle <= trace_to)
      $display("TRACE %0d in %0b%0b first %0b slot %03h | refill %0b%0b op %0b slot %03h | rsp %0b %03h | out %0b%0b last %0b user %07h",
               cycle, s_axis_tvalid, s_axis_tready, first_now, first_now ? in_current.slot : 12'h0,
               refill_valid, refill_ready, refill_op, refill_slot, refill_rsp_valid, refill_rsp_slot,
               m_axis_tvalid, m_axis_tready, m_axis_tlast, m_axis_tuser);

    // core reset
    if (core_reset_active && cycle >= core_reset_cycle + 3) begin
      check_qualifiers_low("during core reset");
      if (!flushed)
        flush_core();
    end
    if (!core_reset_active && cycle <= core_release_cycle + 1)
      check_qualifiers_low("in the first cycle after core reset release");
    if (!core_reset_active && cycle > core_release_cycle && cycle <= core_release_cycle + 12) begin
      if (s_axis_tready && ready_rise_cycle < 0)
        ready_rise_cycle = cycle;
      if (refill_ready && refill_ready_rise_cycle < 0)
        refill_ready_rise_cycle = cycle;
      if (cycle == core_release_cycle + CORE_RESET_EDGES &&
          (ready_rise_cycle != cycle || refill_ready_rise_cycle != cycle))
        fail($sformatf("s_axis_tready and refill_ready rose %0d and %0d cycles after core reset release, expected %0d",
                       ready_rise_cycle - core_release_cycle, refill_ready_rise_cycle - core_release_cycle,
                       CORE_RESET_EDGES));
    end
    if (!core_reset_active && !core_live && cycle > core_release_cycle + 1 && s_axis_tready)
      core_live = 1'b1;
    if (core_reset_active)
      core_live = 1'b0;

    // advancing cycles
    held = core_live && out_count == 2;
    if (core_live && expect_close && m_axis_tvalid && out_count == 0)
      out_count = 1;
    if (core_live && !expect_close && m_axis_tvalid !== (out_count > 0))
      fail($sformatf("m_axis_tvalid %0b with %0d beats predicted in the output buffer", m_axis_tvalid, out_count));
    if (held && refill_rsp_valid)
      fail("refill response given in a held cycle");
    if (!held) begin
      advancing++;
      packet_bank_at[history_index(advancing)] = -1;
      order_bank_at[history_index(advancing)]  = -1;
      refill_bank_at[history_index(advancing)] = -1;
    end

    check_ready();
    order_requests(first_now, first_bank);

    // ingress
    if (in_transfer && in_current != null) begin
      ingress_beat();
      last_transfer_cycle = cycle;
    end
    if (!held) begin
      extra_pending      = extra_pending_next;
      extra_maybe        = extra_maybe_next;
      extra_pending_next = 0;
      extra_maybe_next   = 0;
    end

    // refill transfer
    if (refill_valid && refill_ready) begin
      request = refill_now;
      refill_now_valid = 1'b0;
      last_transfer_cycle = cycle;
      request.transfer_cycle        = cycle;
      refill_transfer_log[request.seq] = cycle;
      request.advancing_at_transfer = advancing;
      if (request.op == 1'b0 && request.slot[11:8] >= model.num_banks) begin
        if (request.tracked)
          slot_pending[request.slot]--;
      end
      else begin
        pending.push_back(request);
        if (request.op == 1'b0)
          refill_bank_at[history_index(advancing)] = request.slot[11:8];
      end
    end

    if (refill_rsp_valid)
      refill_response();

    // egress
    if (!m_axis_tready)
      ready_low_count++;
    if (prev_out_refused && !core_reset_active && cycle > core_release_cycle + 1) begin
      if (!m_axis_tvalid)
        fail("m_axis_tvalid fell before its beat was taken");
      else if (m_axis_tdata !== prev_out_data || m_axis_tkeep !== prev_out_keep ||
               m_axis_tlast !== prev_out_last || m_axis_tuser !== prev_out_user)
        fail("egress beat changed while it was refused");
    end
    if (m_axis_tvalid && m_axis_tready)
      egress_beat();
    prev_out_refused = m_axis_tvalid && !m_axis_tready;
    update_out_count();
    prev_out_data    = m_axis_tdata;
    prev_out_keep    = m_axis_tkeep;
    prev_out_last    = m_axis_tlast;
    prev_out_user    = m_axis_tuser;

    if (rate_on) begin
      rate_cycles++;
      if (m_axis_tready) begin
        rate_ready_cycles++;
        if (m_axis_tvalid)
          rate_beats++;
        else
          rate_missed++;
      end
    end

    // old pair writes count as ordered once no response can still be ahead of them
    while (fences.size() > 0 && fences[0].order_cycle + 64 < cycle) begin
      pair_pending[fences[0].index]--;
      void'(fences.pop_front());
    end

    if (history_on) begin
      history_cycle.push_back(cycle);
      history_sent.push_back(model.packets_sent);
      history_dropped.push_back(model.packets_dropped);
      history_refills.push_back(model.refills);
      history_stalls.push_back(model.stall_cycles);
    end
  endfunction

  function automatic void update_out_count();
    int entering;
    entering = 0;
    if (!held && enter_at.exists(advancing)) begin
      entering = enter_at[advancing];
      enter_at.delete(advancing);
    end
    if (!core_live) begin
      out_count = prev_out_refused ? 1 : 0;
      enter_at.delete();
      return;
    end
    out_count += entering - int'(m_axis_tvalid && m_axis_tready);
    if (entering > 1 || out_count > 2 || out_count < 0) begin
      fail($sformatf("bench error: output buffer predicted at %0d beats", out_count));
      out_count = m_axis_tvalid ? 1 : 0;
    end
  endfunction

  function automatic void sample_early();
    early_qualifiers = {s_axis_tready, refill_ready, refill_rsp_valid, m_axis_tvalid};
    early_data       = m_axis_tdata;
  endfunction

  function automatic void sample_late();
    if ({s_axis_tready, refill_ready, refill_rsp_valid, m_axis_tvalid} !== early_qualifiers ||
        m_axis_tdata !== early_data)
      fail("an output changed between clock edges");
  endfunction

  // The bench sees clk_core only through the outputs. A clk_core edge that the
  // source in use did not give shows as an output change away from its edges.
  always @(s_axis_tready or refill_ready or refill_rsp_valid or refill_rsp_slot or refill_rsp_data or
           m_axis_tvalid or m_axis_tdata or m_axis_tkeep or m_axis_tlast or m_axis_tuser)
    if (edge_check)
      output_changes.push_back($realtime);

  function automatic void check_output_edges();
    foreach (output_changes[i])
      if (output_changes[i] != source_edge_time) begin
        fail($sformatf("core outputs changed at %0.3f ns, between rising edges of clk_%s", output_changes[i],
                       mode_b ? "b" : "a"));
        break;
      end
    output_changes.delete();
  endfunction

  // ==========================================================================
  // Core cycle loop
  // ==========================================================================

  initial begin
    foreach (packet_bank_at[i]) begin
      packet_bank_at[i] = -1;
      order_bank_at[i]  = -1;
      refill_bank_at[i] = -1;
    end
    core_period = period_a;
    #0.01;
    forever begin
      if (mode_b)
        @(posedge clk_b);
      else
        @(posedge clk_a);
      source_edge_time = $realtime;
      core_period = mode_b ? PERIOD_B : period_a;
      cycle++;
      #(0.2 * core_period);
      sample_early();
      drive();
      #(0.4 * core_period);
      if (check_midcycle && ({s_axis_tready, refill_ready, refill_rsp_valid, m_axis_tvalid} !== early_qualifiers))
        fail("an output changed between clock edges");
      sample();
      check_output_edges();
      -> cycle_event;
      if (check_midcycle) begin
        #(0.3 * core_period);
        sample_late();
      end
    end
  end

  // ==========================================================================
  // Register ring agent
  // ==========================================================================

  typedef struct {
    bit        valid;
    bit [31:0] data;
    bit        header;
    bit        ours;
    bit        lost;
    bit [9:0]  tag;
    longint    at;
  } ring_flit;

  // flits that arrive before this rising edge of clk_ring after the release of ring_rst_n are lost
  localparam int RING_RESET_EDGES = 5;

  ring_flit  ring_seen [8];
  bit [31:0] ring_tx [$];
  bit        ring_tx_header = 1'b1;
  longint    ring_cycle;
  event      ring_event;
  bit        ring_prev_valid;
  bit        ring_prev_header;
  bit        ring_prev_ours;
  bit [9:0]  ring_prev_tag;
  int        ring_tag;
  bit        ring_answered [1024];
  bit [1:0]  ring_status   [1024];
  bit [31:0] ring_answer   [1024];
  realtime   ring_sent_time [1024];
  longint    ring_sent_cycle [1024];
  bit        ring_reset_active = 1'b1;
  longint    ring_reset_cycle;
  longint    ring_release_cycle = -100;
  bit        ring_release_request;
  int        ring_reset_edges = RING_RESET_EDGES;
  longint    ring_lost;

  // flits around the assertion may or may not pass
  function automatic bit ring_unchecked(longint at);
    if (ring_reset_active)
      return at >= ring_reset_cycle - 2;
    return at >= ring_reset_cycle - 2 && at < ring_release_cycle;
  endfunction

  function automatic void ring_sample();
    ring_flit seen;
    ring_flit sent;
    bit [31:0] expect_header;

    // a flit that arrives before the node leaves reset is not seen by it
    seen.valid = ring_in_valid;
    seen.data  = ring_in_data;
    seen.at    = ring_cycle;
    seen.lost  = ring_in_valid && !ring_reset_active && ring_cycle >= ring_release_cycle &&
                 ring_cycle <= ring_release_cycle + ring_reset_edges - 2;
    seen.header = ring_in_valid && !seen.lost && (!ring_prev_valid || !ring_prev_header);
    if (seen.header) begin
      seen.ours = ring_in_data[31:30] < 2'd2 && ring_in_data[29:28] == NODE_ID;
      seen.tag  = ring_in_data[25:16];
    end
    else begin
      seen.ours = ring_prev_ours;
      seen.tag  = ring_prev_tag;
    end
    ring_prev_valid  = seen.valid && !seen.lost && !ring_reset_active;
    ring_prev_header = seen.header;
    ring_prev_ours   = seen.ours;
    ring_prev_tag    = seen.tag;
    ring_seen[ring_cycle & 7] = seen;
    if (trace_on && cycle >= trace_from && cycle <= trace_to)
      $display("RING %0d in %0b %08h header %0b ours %0b | out %0b %08h | rst %0b", ring_cycle, ring_in_valid,
               ring_in_data, seen.header, seen.ours, ring_out_valid, ring_out_data, ring_rst_n);

    if (ring_reset_active && ring_cycle >= ring_reset_cycle + 3 && ring_out_valid)
      fail("ring_out_valid high during ring reset");
    if (ring_cycle < 3)
      return;

    sent = ring_seen[(ring_cycle - 2) & 7];
    if (sent.lost) begin
      if (ring_out_valid)
        fail($sformatf("ring flit %08h that arrived at edge %0d after ring reset release was passed on", sent.data,
                       sent.at - ring_release_cycle + 1));
      return;
    end
    if (ring_unchecked(sent.at)) begin
      if (sent.valid && !ring_out_valid)
        ring_lost++;
      if (!sent.valid || !ring_out_valid)
        return;
    end

    if (!sent.valid) begin
      if (ring_out_valid)
        fail($sformatf("ring flit %08h with no flit two cycles before", ring_out_data));
    end
    else if (!ring_out_valid) begin
      fail($sformatf("ring flit %08h not passed on two cycles after it arrived", sent.data));
    end
    else if (!sent.ours) begin
      if (ring_out_data !== sent.data)
        fail($sformatf("ring frame for another node changed from %08h to %08h", sent.data, ring_out_data));
      if (!sent.header) begin
        ring_status[sent.tag]   = 2'd0;
        ring_answer[sent.tag]   = ring_out_data;
        ring_answered[sent.tag] = 1'b1;
      end
    end
    else if (sent.header) begin
      expect_header = {2'd2, NODE_ID, ring_out_data[27:26], sent.data[25:0]};
      if (ring_out_data !== expect_header)
        fail($sformatf("ring response header %08h to request %08h", ring_out_data, sent.data));
      ring_status[sent.tag] = ring_out_data[27:26];
    end
    else begin
      ring_answer[sent.tag]   = ring_out_data;
      ring_answered[sent.tag] = 1'b1;
    end
  endfunction

  initial begin
    forever begin
      @(posedge clk_ring);
      ring_cycle++;
      #2.0;
      if (ring_release_request) begin
        ring_rst_n           = 1'b1;
        ring_reset_active    = 1'b0;
        ring_release_cycle   = ring_cycle;
        ring_release_request = 1'b0;
      end
      if (ring_tx.size() > 0) begin
        ring_in_valid = 1'b1;
        ring_in_data  = ring_tx.pop_front();
        if (ring_tx_header) begin
          ring_sent_time[ring_in_data[25:16]]  = $realtime;
          ring_sent_cycle[ring_in_data[25:16]] = ring_cycle;
        end
        ring_tx_header = !ring_tx_header;
      end
      else begin
        ring_in_valid = 1'b0;
        ring_in_data  = $urandom;
      end
      #4.0;
      ring_sample();
      -> ring_event;
    end
  end

  function automatic int ring_send(bit [1:0] kind, bit [1:0] node, bit [15:0] address, bit [31:0] data);
    int tag;
    tag = ring_tag;
    ring_tag = (ring_tag + 1) % 1024;
    ring_answered[tag] = 1'b0;
    ring_tx.push_back({kind, node, 2'b00, 10'(tag), address});
    ring_tx.push_back(kind == 2'd1 || kind >= 2'd2 ? data : 32'd0);
    return tag;
  endfunction

  task automatic ring_wait(int tag, output bit answered);
    for (int i = 0; i < 40 && !ring_answered[tag]; i++)
      @(ring_event);
    answered = ring_answered[tag];
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(ring_event);
  endtask

  task automatic read_register(input bit [15:0] address, output bit [1:0] status, output bit [31:0] data);
    int tag;
    bit answered;
    tag = ring_send(2'd0, NODE_ID, address, 32'd0);
    ring_wait(tag, answered);
    if (!answered)
      fail($sformatf("no ring response to a read of %03h", address));
    status = ring_status[tag];
    data   = ring_answer[tag];
    if (status != STATUS_DONE && data !== 32'd0)
      fail($sformatf("ring response to %03h with status %0d carries data %08h", address, status, data));
  endtask

  task automatic write_register(input bit [15:0] address, input bit [31:0] data, output bit [1:0] status);
    int tag;
    bit answered;
    tag = ring_send(2'd1, NODE_ID, address, data);
    ring_wait(tag, answered);
    if (!answered)
      fail($sformatf("no ring response to a write of %03h", address));
    status = ring_status[tag];
    if (ring_answer[tag] !== 32'd0)
      fail($sformatf("ring write response to %03h carries data %08h", address, ring_answer[tag]));
  endtask

  // 0 running, 1 in reset, 2 changing, as the ring node can see it at time t
  localparam real VIEW_DELAY = 45.0;

  function automatic int core_view(realtime t);
    if (core_assert_time < 0 || t < core_assert_time)
      return 0;
    if (core_reset_active || t < core_release_time) begin
      if (t > core_assert_time + VIEW_DELAY)
        return 1;
      return 2;
    end
    if (t < core_release_time + VIEW_DELAY)
      return 2;
    return 0;
  endfunction

  task automatic expect_register(bit [15:0] address, bit [31:0] value, string what);
    bit [1:0]  status;
    bit [31:0] data;
    read_register(address, status, data);
    if (status != STATUS_DONE || data !== value)
      fail($sformatf("%s: read of %03h gave status %0d data %08h, expected %08h", what, address, status, data,
                     value));
  endtask

  task automatic expect_write_status(bit [15:0] address, bit [31:0] value, bit [1:0] expect_status, string what);
    bit [1:0] status;
    write_register(address, value, status);
    if (status != expect_status)
      fail($sformatf("%s: write of %03h gave status %0d, expected %0d", what, address, status, expect_status));
  endtask

  longint core_write_ring_cycle = -100;

  // core-domain register write, repeated while busy
  task automatic core_write(bit [15:0] address, bit [31:0] value);
    bit [1:0] status;
    int       attempts;
    attempts = 0;
    do begin
      write_register(address, value, status);
      attempts++;
      if (status == STATUS_BUSY && ring_cycle - core_write_ring_cycle > 12)
        fail($sformatf("write of %03h answered busy %0d ring cycles after the last write", address,
                       ring_cycle - core_write_ring_cycle));
      if (status == STATUS_BUSY)
        wait_ring_cycles(3);
    end while (status == STATUS_BUSY && attempts < 8);
    if (status != STATUS_DONE) begin
      fail($sformatf("write of %03h gave status %0d", address, status));
      return;
    end
    core_write_ring_cycle = ring_cycle;
    wait_ring_cycles(10);
    model.register_write(address, value);
  endtask

  task automatic take_snapshot(output int unsigned counts [4]);
    bit [1:0]  status;
    bit [31:0] data;
    core_write(REG_SNAPSHOT, 32'd1);
    read_register(REG_SNAPSHOT, status, data);
    if (status != STATUS_DONE || data[0])
      fail($sformatf("SNAPSHOT reads status %0d data %08h long after the request", status, data));
    for (int i = 0; i < 4; i++) begin
      read_register(REG_PACKETS_SENT + 16'(4 * i), status, data);
      if (status != STATUS_DONE)
        fail($sformatf("counter read %0d gave status %0d", i, status));
      counts[i] = data;
    end
  endtask

  task automatic expect_counters(string what);
    int unsigned counts [4];
    int unsigned expect_counts [4];
    take_snapshot(counts);
    expect_counts = '{model.packets_sent, model.packets_dropped, model.refills, model.stall_cycles};
    for (int i = 0; i < 4; i++)
      if (counts[i] != expect_counts[i])
        fail($sformatf("%s: counter at %03h is %0d, expected %0d", what, REG_PACKETS_SENT + 4 * i, counts[i],
                       expect_counts[i]));
  endtask

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(cycle_event);
  endtask

  // The handle is tested alone, because Verilator 5.046 gives this return
  // true for a live handle when it is one term of the conjunction.
  function automatic bit bench_idle();
    if (in_current != null)
      return 0;
    return ingress_queue.size() == 0 && expected.size() == 0 && !expect_close && refill_queue.size() == 0 &&
           !refill_now_valid && pending.size() == 0 && answers.size() == 0;
  endfunction

  task automatic wait_idle(int limit = 8000);
    int waited;
    waited = 0;
    while (!bench_idle()) begin
      @(cycle_event);
      waited++;
      if (waited > limit) begin
        fail($sformatf("not idle after %0d cycles: %0d queued, %0d expected, %0d refills, %0d responses",
                       limit, ingress_queue.size(), expected.size(), pending.size() + refill_queue.size(),
                       answers.size()));
        return;
      end
    end
  endtask

  task automatic wait_refills(int limit = 30000);
    int waited;
    waited = 0;
    while (refill_queue.size() != 0 || refill_now_valid || pending.size() != 0 || answers.size() != 0) begin
      @(cycle_event);
      waited++;
      if (waited > limit) begin
        fail("refills not answered");
        return;
      end
    end
  endtask

  task automatic stop_traffic();
    traffic_on = 0;
    refill_on  = 0;
    wait_idle();
  endtask

  task automatic release_core();
    core_release_request = 1'b1;
    while (core_release_request)
      @(cycle_event);
  endtask

  task automatic assert_core_reset();
    @(cycle_event);
    #(0.85 * core_period);
    core_rst_n        = 1'b0;
    core_reset_active = 1'b1;
    core_reset_cycle  = cycle;
    core_assert_time  = $realtime;
    flushed           = 1'b0;
  endtask

  task automatic wait_core_ready();
    int waited;
    waited = 0;
    while (!core_live && waited < 200) begin
      @(cycle_event);
      waited++;
    end
    if (!core_live)
      fail("s_axis_tready did not rise after core reset release");
  endtask

  // both resets low; the core outputs are judged only once clk_core runs again
  task automatic power_on();
    if ($realtime == 0.0)
      #0.01;
    core_rst_n        = 1'b0;
    ring_rst_n        = 1'b0;
    core_reset_active = 1'b1;
    ring_reset_active = 1'b1;
    core_assert_time  = $realtime;
    core_reset_cycle  = 64'sd1 << 40;
    ring_reset_cycle  = ring_cycle;
    if (cycle > 0) begin
      flush_core();
      model.power_on();
    end
    #(5 * PERIOD_RING + 3.3);
    mode_b = 1'b0;
    ring_rst_n         = 1'b1;
    ring_reset_active  = 1'b0;
    ring_release_cycle = ring_cycle;
    wait_cycles(40);
    core_reset_cycle = cycle - 3;
    wait_cycles(8);
    release_core();
    wait_core_ready();
    wait_ring_cycles(8);
    expect_register(REG_CLK_STATUS, 32'h1, "clock status after power-on");
    read_bank_count();
  endtask

  // every size of the bench follows the bank count in the ID register
  task automatic read_bank_count();
    bit [1:0]  status;
    bit [31:0] data;
    read_register(REG_ID, status, data);
    if (banks_known && int'(data[7:0]) != model.num_banks)
      fail($sformatf("ID gives %0d banks after power-on, %0d before", data[7:0], model.num_banks));
    if (!banks_known)
      note($sformatf("%0d context banks", data[7:0]));

    // A top of another level would be tested at the wrong size throughout, so
    // the run ends at once.
    if (status != STATUS_DONE || data !== (ID_BASE | 32'(LEVEL_BANKS))) begin
      fail($sformatf("ID reads status %0d data %08h, so %0d context banks where the level has %0d", status, data,
                     data[7:0], LEVEL_BANKS));
      $fatal(1, "bench and top are of different levels");
    end
    model.num_banks = LEVEL_BANKS;
    banks_known     = 1'b1;
  endtask

  task automatic set_banks(bit [15:0] traffic, bit [15:0] refill);
    for (int b = 0; b < 16; b++) begin
      bank_for_traffic[b] = traffic[b];
      bank_for_refill[b]  = refill[b];
    end
  endtask

  // address pairs first, so that every context refill fences them
  task automatic setup_contexts(int per_bank, int banks = 0, int code = -1);
    bit [11:0] slot;
    for (int p = 0; p < 32; p++)
      void'(queue_pair(8'(p), $urandom, $urandom));
    if (banks == 0)
      banks = model.num_banks;
    for (int i = 0; i < per_bank; i++)
      for (int b = 0; b < banks; b++) begin
        slot = {4'(b), 8'(i)};
        slot_pool.push_back(slot);
        void'(queue_refill(slot, random_static(slot, code), random_dynamic()));
      end
    wait_idle();
  endtask

  task automatic switch_clock(bit to_b);
    bit [1:0]  status;
    bit [31:0] data;
    int        polls;
    stop_traffic();
    while (cycle < last_transfer_cycle + 64)
      @(cycle_event);
    expect_write_status(REG_CLK_SEL, {31'd0, to_b}, STATUS_DONE, "clock select");
    model.clock_select = to_b;
    polls = 0;
    do begin
      read_register(REG_CLK_STATUS, status, data);
      polls++;
    end while (data[1:0] != (to_b ? 2'd2 : 2'd1) && polls < 40);
    if (status != STATUS_DONE || data != (to_b ? 32'd2 : 32'd1))
      fail($sformatf("CLK_STATUS %08h after switching to clk_%s", data, to_b ? "b" : "a"));
    expect_register(REG_CLK_SEL, {31'd0, to_b}, "clock select read back");
    mode_b = to_b;
    wait_cycles(8);
  endtask

  task automatic run_traffic(int cycles, bit [15:0] traffic, bit [15:0] refill, int refill_rate, int pair_rate);
    set_banks(traffic, refill);
    refill_percent = refill_rate;
    pair_percent   = pair_rate;
    traffic_on     = 1;
    refill_on      = refill_rate > 0;
    wait_cycles(cycles);
    refill_on      = 0;
  endtask

  // one-beat packets that run back to back
  task automatic queue_burst(bit [11:0] slot, int count, int length);
    for (int i = 0; i < count; i++)
      void'(queue_packet(slot, length));
  endtask

  task automatic read_back(bit [11:0] slot);
    void'(queue_refill(slot, model.static_word[slot], model.dynamic_word[slot]));
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic test_workload();
    setup_contexts(8);
    strict_ready   = 1;
    avoid_spacing  = 1;
    length_profile = 0;
    for (int phase = 0; phase < 6; phase++) begin
      if (phase == 1)
        gbps_on = 1;
      if (phase % 2 == 0)
        run_traffic(560, low_banks(), high_banks(), 14, 3);
      else
        run_traffic(560, high_banks(), low_banks(), 14, 3);
      wait_cycles(100);
    end
    gbps_on = 0;
    stop_traffic();
    if (gbps_first < 0 || gbps_last <= gbps_first)
      fail("no egress window measured");
    else begin
      real gbps;
      gbps = real'(gbps_beats) * 1024.0 / (real'(gbps_last - gbps_first + 1) * period_a);
      $display("FIGURE egress_gbps %0.1f", gbps);
      if (gbps_beats != gbps_last - gbps_first + 1)
        fail($sformatf("egress carried %0d beats in %0d cycles", gbps_beats, gbps_last - gbps_first + 1));
    end
    expect_counters("workload counters");
  endtask

  // Power-on reset during which clk_a stops low, either two ring cycles
  // before the release or at it. clk_core must then stay stopped, with the
  // core in reset, until CLK_SEL is written with 1.
  task automatic power_on_without_clk_a(bit stop_at_release);
    bit [1:0]  status;
    bit [31:0] data;
    int        tag;
    int        waited;
    int        polls;
    bit        answered;
    stop_traffic();
    wait_cycles(20);
    core_rst_n        = 1'b0;
    ring_rst_n        = 1'b0;
    core_reset_active = 1'b1;
    ring_reset_active = 1'b1;
    core_assert_time  = $realtime;
    core_reset_cycle  = 64'sd1 << 40;
    ring_reset_cycle  = ring_cycle;
    flush_core();
    model.power_on();

    // the bench follows clk_b before clk_a stops
    mode_b = 1'b1;
    wait_ring_cycles(3);
    clk_a_hold = !stop_at_release;
    wait_ring_cycles(2);
    clk_a_hold         = 1'b1;
    core_rst_n         = 1'b1;
    ring_rst_n         = 1'b1;
    ring_reset_active  = 1'b0;
    ring_release_cycle = ring_cycle;
    core_reset_cycle   = cycle;

    // clk_core stopped
    wait_ring_cycles(8);
    expect_register(REG_CLK_STATUS, 32'h10, "CLK_STATUS after power-on with clk_a stopped");
    core_reset_cycle = 64'sd1 << 40;

    // clk_b selected, and the core leaves reset on it
    tag    = ring_send(2'd1, NODE_ID, REG_CLK_SEL, 32'd1);
    waited = 0;
    while (!s_axis_tready && waited < 500) begin
      check_qualifiers_low("with clk_core stopped");
      @(cycle_event);
      waited++;
    end
    if (!s_axis_tready || !refill_ready || refill_rsp_valid || m_axis_tvalid)
      fail($sformatf("tready %0b refill_ready %0b refill_rsp_valid %0b m_axis_tvalid %0b after CLK_SEL was written with 1 without clk_a",
                     s_axis_tready, refill_ready, refill_rsp_valid, m_axis_tvalid));
    core_reset_active       = 1'b0;
    core_release_cycle      = cycle - CORE_RESET_EDGES;
    core_release_time       = $realtime;
    ready_rise_cycle        = cycle;
    refill_ready_rise_cycle = cycle;
    ring_wait(tag, answered);
    if (!answered || ring_status[tag] != STATUS_DONE)
      fail($sformatf("CLK_SEL write without clk_a gave status %0d", ring_status[tag]));
    model.clock_select = 1'b1;
    polls = 0;
    do begin
      read_register(REG_CLK_STATUS, status, data);
      polls++;
    end while (data != 32'h2 && polls < 8);
    if (status != STATUS_DONE || data != 32'h2)
      fail($sformatf("CLK_STATUS %08h after CLK_SEL was written with 1 without clk_a", data));
    wait_core_ready();
  endtask

  // clk_a starts at 1.0 GHz under traffic on clk_b, its first rising edge
  // half a period after the delay behind an edge of clk_b
  task automatic start_clk_a_under_traffic(real delay);
    refill_pool();
    strict_ready   = 1;
    avoid_spacing  = 1;
    length_profile = 6;
    set_banks(all_banks(), 16'h0000);
    traffic_on = 1;
    wait_cycles(100);
    edge_check = 1;
    @(posedge clk_b);
    #(delay);
    clk_a_hold = 1'b0;
    for (int i = 0; i < 4; i++)
      expect_register(REG_CLK_STATUS, 32'h2, $sformatf("CLK_STATUS after clk_a started %0.3f ns behind clk_b", delay));
    wait_cycles(100);
    stop_traffic();
    edge_check = 0;
  endtask

  task automatic test_mode_b();
    real delays [4] = '{0.113, 0.613, 0.913, 1.413};
    switch_clock(1);
    setup_contexts(8);
    strict_ready  = 1;
    avoid_spacing = 1;
    run_traffic(700, low_banks(), high_banks(), 12, 3);
    wait_cycles(100);
    run_traffic(700, high_banks(), low_banks(), 12, 3);
    stop_traffic();
    expect_counters("mode B counters");
    expect_register(REG_CLK_STATUS, 32'h2, "clock status in mode B");

    // mode B without clk_a from power-on, clk_a started later at four phases
    foreach (delays[i]) begin
      power_on_without_clk_a(i % 2 == 1);
      start_clk_a_under_traffic(delays[i]);
      expect_counters("counters after clk_a started in mode B");
      switch_clock(0);
      run_traffic(100, all_banks(), 16'h0000, 0, 0);
      stop_traffic();
    end
  endtask

  task automatic test_switch();
    bit [1:0]  status;
    bit [31:0] data;
    int        polls;
    setup_contexts(8);
    avoid_spacing = 1;
    strict_ready  = 1;
    run_traffic(500, all_banks(), 16'h0000, 0, 0);
    switch_clock(1);
    run_traffic(500, low_banks(), high_banks(), 10, 2);
    switch_clock(0);
    run_traffic(500, high_banks(), low_banks(), 10, 2);
    stop_traffic();

    // a second write during the switch wins
    begin
      int first_tag;
      int second_tag;
      bit answered;
      first_tag  = ring_send(2'd1, NODE_ID, REG_CLK_SEL, 32'd1);
      second_tag = ring_send(2'd1, NODE_ID, REG_CLK_SEL, 32'd0);
      ring_wait(second_tag, answered);
      if (!answered || ring_status[first_tag] != STATUS_DONE || ring_status[second_tag] != STATUS_DONE)
        fail("CLK_SEL writes during a switch were not both done");
      polls = 0;
      do begin
        wait_ring_cycles(4);
        read_register(REG_CLK_STATUS, status, data);
        polls++;
      end while (polls < 6);
      if (data != 32'd1)
        fail($sformatf("CLK_STATUS %08h after CLK_SEL went back to clk_a", data));
      expect_register(REG_CLK_SEL, 32'd0, "clock select after two writes");
    end
    run_traffic(300, all_banks(), 16'h0000, 0, 0);
    stop_traffic();
  endtask

  // six one-beat starts, the target start, then its refill is ordered behind it while refusals
  // hold the pipeline around the target's read
  task automatic hold_behind_refill(int offset, bit [11:0] slot);
    upe_packet target;
    longint    start;
    longint    transfer;
    int        seq;
    stop_traffic();
    start = cycle + 1;
    for (int i = 0; i < 6; i++)
      void'(queue_packet({4'(1 + i % (model.num_banks - 1)), 8'(i)}, 64));
    target = queue_packet(slot, 100);
    seq = queue_refill(slot, random_static(slot, -1), random_dynamic(), 1, start + 5);
    for (int i = 0; i < 4; i++)
      void'(queue_packet({4'(1 + i % (model.num_banks - 1)), 8'(i + 1)}, 64));
    for (int i = 0; i < 3; i++)
      ready_low_at[start + 8 + offset + i] = 1'b1;
    wait_idle();
    if (target.accept_cycle != start + 6)
      fail($sformatf("bench error: hold target accepted at %0d, planned %0d", target.accept_cycle, start + 6));
    if (!order_log.exists(seq) || order_log[seq] <= target.accept_cycle)
      fail($sformatf("refill of slot %03h was not ordered behind its packet", slot));
    void'(queue_packet(slot, 64));
    wait_idle();
  endtask

  task automatic test_backpressure();
    setup_contexts(8);
    present_when_stalled = 1;

    // random refusals in every phase of a packet
    ready_mode        = 2;
    ready_low_percent = 25;
    length_profile    = 0;
    mid_idle_percent  = 5;
    run_traffic(1200, all_banks(), all_banks(), 8, 2);
    stop_traffic();
    mid_idle_percent = 0;

    // refusals placed around extra-beat stalls
    ready_mode        = 0;
    ready_after_extra = 1;
    length_profile    = 4;
    run_traffic(700, all_banks(), all_banks(), 6, 0);
    stop_traffic();
    ready_after_extra = 0;

    // every fifth beat refused
    ready_mode     = 1;
    avoid_spacing  = 1;
    present_when_stalled = 0;
    length_profile = 0;
    set_banks(bank_range(0, model.num_banks - 2), bank_range(model.num_banks - 2, 16));
    traffic_on = 1;
    wait_cycles(100);
    rate_on = 1;
    run_traffic(1000, bank_range(0, model.num_banks - 2), bank_range(model.num_banks - 2, 16), 10, 0);
    rate_on = 0;
    stop_traffic();
    begin
      real rate;
      rate = real'(rate_beats) / real'(rate_cycles);
      $display("FIGURE backpressure_beats_per_cycle %0.3f", rate);
      if (rate_missed != 0)
        fail($sformatf("egress idle in %0d cycles with m_axis_tready high", rate_missed));
      if (rate < 0.8 - 2.0 / real'(rate_cycles))
        fail($sformatf("egress rate %0.3f with every fifth beat refused", rate));
    end

    // a held read keeps the old context against a refill ordered behind it
    ready_mode    = 0;
    avoid_spacing = 0;
    for (int offset = 0; offset < 6; offset++)
      hold_behind_refill(offset, {4'd0, 8'(offset)});
  endtask

  task automatic test_one_bearer();
    bit [11:0] slot36;
    bit [11:0] slot40;
    bit [11:0] slot44;
    int        lengths [6] = '{84, 85, 88, 89, 92, 93};
    setup_contexts(2);
    slot36 = 12'h010;
    slot40 = 12'h110;
    slot44 = 12'h210;
    void'(queue_refill(12'h011, random_static(12'h011, -1), random_dynamic()));
    void'(queue_refill(slot36, random_static(slot36, 0), random_dynamic()));
    void'(queue_refill(slot40, random_static(slot40, 1), random_dynamic()));
    void'(queue_refill(slot44, random_static(slot44, 2), random_dynamic()));
    wait_idle();
    strict_ready = 1;

    // full rate, 90 bytes behind 36
    queue_burst(slot36, 200, 90);
    wait_idle();

    // one bearer, mixed lengths
    for (int i = 0; i < 60; i++)
      void'(queue_packet(slot40, $urandom_range(300, 1)));
    for (int i = 0; i < 60; i++)
      void'(queue_packet(slot44, $urandom_range(300, 1)));
    wait_idle();

    // one-beat lengths around the extra beat
    for (int round = 0; round < 4; round++)
      foreach (lengths[i]) begin
        void'(queue_packet(slot36, lengths[i]));
        void'(queue_packet(slot40, lengths[i]));
        void'(queue_packet(slot44, lengths[i]));
      end
    for (int round = 0; round < 3; round++)
      foreach (lengths[i])
        void'(queue_packet(slot44, lengths[i]));
    wait_idle();

    // forwarding distances of one to four
    for (int gap = 0; gap < 4; gap++)
      for (int round = 0; round < 6; round++) begin
        void'(queue_packet(slot36, 64));
        for (int i = 0; i < gap; i++)
          void'(queue_packet({4'(3 + i), 8'(round % 2)}, 64));
      end
    for (int round = 0; round < 20; round++) begin
      void'(queue_packet(slot36, 64));
      void'(queue_packet(12'h011, 64));
    end
    wait_idle();

    read_back(slot36);
    read_back(slot40);
    read_back(slot44);
    read_back(12'h011);
    wait_idle();
  endtask

  task automatic test_one_bank();
    upe_packet marks [6];
    int        offsets [6] = '{0, 3, 4, 5, 6, 7};
    int        merge_offsets [6] = '{0, 1, 3, 4, 11, 18};
    setup_contexts(16);

    // stale write-back pattern
    marks[0] = queue_packet(12'h000, 64);
    marks[1] = queue_packet(12'h001, 64, 2);
    marks[2] = queue_packet(12'h000, 64);
    marks[3] = queue_packet(12'h002, 64);
    marks[4] = queue_packet(12'h003, 64);
    marks[5] = queue_packet(12'h000, 64);
    void'(queue_packet(12'h000, 64, 3));
    void'(queue_packet(12'h000, 64, 9));
    wait_idle();
    foreach (marks[i])
      if (marks[i].accept_cycle - marks[0].accept_cycle != offsets[i])
        fail($sformatf("stale-write pattern start %0d at cycle %0d, expected %0d", i,
                       marks[i].accept_cycle - marks[0].accept_cycle, offsets[i]));
    for (int i = 0; i < 4; i++)
      read_back(12'(i));
    wait_idle();

    // random stream on each bank in turn with refills into it
    length_profile = 2;
    idle_percent   = 15;
    for (int b = 0; b < model.num_banks; b++) begin
      run_traffic(200, 16'(1 << b), 16'(1 << b), 6, 1);
      stop_traffic();
    end

    // every start on one bank, back to back, cycling over 2 to 16 slots, then
    // single packets of those slots with the buffer drained and their words read back
    idle_percent = 0;
    for (int b = 0; b < model.num_banks; b++)
      for (int count = 2; count <= 16; count += (count < 10) ? 1 : 3) begin
        for (int i = 0; i < 3 * count; i++)
          void'(queue_packet({4'(b), 8'(i % count)}, 64));
        wait_idle();
        for (int i = 0; i < count; i++)
          void'(queue_packet({4'(b), 8'(i)}, 64, 3));
        for (int i = 0; i < count; i++)
          read_back({4'(b), 8'(i)});
        wait_idle();
      end

    // Each round leaves one new entry in the bank's buffer and merges the next
    // write-back of its slot into it, so eight rounds merge at every position.
    // The slot is then read after a direct write-back, which no entry may shadow.
    for (int b = 0; b < model.num_banks; b++)
      for (int round = 0; round < 8; round++) begin
        marks[0] = queue_packet({4'(b), 8'h00}, 64, 6);
        marks[1] = queue_packet({4'(b), 8'h00}, 64);
        marks[2] = queue_packet({4'(b), 8'h01}, 64, 1);
        marks[3] = queue_packet({4'(b), 8'h01}, 64);
        marks[4] = queue_packet({4'(b), 8'h00}, 64, 6);
        marks[5] = queue_packet({4'(b), 8'h00}, 64, 6);
        wait_idle();
        foreach (marks[i])
          if (marks[i].accept_cycle - marks[0].accept_cycle != merge_offsets[i])
            fail($sformatf("merge pattern in bank %0d start %0d at cycle %0d, expected %0d", b, i,
                           marks[i].accept_cycle - marks[0].accept_cycle, merge_offsets[i]));
      end

    // every used dynamic word
    for (int b = 0; b < model.num_banks; b++)
      for (int i = 0; i < 16; i++)
        read_back({4'(b), 8'(i)});
    wait_idle();
  endtask

  // A context refill of slot {bank, 1} becomes free three advancing cycles after a request
  // with bank field `bank` was ordered, and a packet of its slot follows one cycle later. Behind
  // a context refill the spacing rule holds it back and the packet gets the old context; behind
  // a pair write it is ordered at once and the packet gets the new one.
  task automatic spacing_probe(int bank, bit first_pair);
    bit [11:0] slot;
    longint    start;
    int        first;
    int        second;
    longint    expect_order;
    slot  = {4'(bank), 8'd1};
    start = cycle + 4;
    if (first_pair)
      first = queue_pair(8'd1, $urandom, $urandom, start, bank);
    else
      first = queue_refill({4'(bank), 8'd0}, random_static({4'(bank), 8'd0}, -1), random_dynamic(), 1, start);
    second = queue_refill(slot, random_static(slot, -1), random_dynamic(), 1, start);
    void'(queue_packet({4'(bank), 8'd2}, 64));
    ingress_queue[$].not_before = start + 2;
    void'(queue_packet({4'(bank), 8'd3}, 64));
    void'(queue_packet(slot, 64));
    ingress_queue[$].not_before = start + 5;
    wait_idle();
    expect_order = first_pair ? start + 4 : start + 6;
    if (order_log[first] != start + 1 || order_log[second] != expect_order)
      fail($sformatf("bench error: spacing probe ordered at %0d and %0d, planned %0d and %0d", order_log[first] - start,
                     order_log[second] - start, 1, expect_order - start));
    read_back(slot);
    void'(queue_packet(slot, 64, 2));
    wait_idle();
  endtask

  task automatic test_refills();
    bit [11:0] slot;
    upe_packet packet;
    int        seq;
    longint    start;
    int        codes [3] = '{2, 0, 1};
    setup_contexts(8);

    // refills beside full-rate starts in other banks
    strict_ready        = 1;
    strict_refill_ready = 1;
    avoid_spacing       = 1;
    length_profile      = 5;
    fixed_length        = 64;
    run_traffic(400, bank_range(0, model.num_banks - 2), bank_range(model.num_banks - 2, 16), 100, 0);
    stop_traffic();
    strict_refill_ready = 0;

    // sweep of bank 3 in slot order, twice without traffic, once with
    strict_ready = 0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < 256; i++)
        void'(queue_refill({4'd3, 8'(i)}, random_static({4'd3, 8'(i)}, -1), random_dynamic()));
      wait_idle();
    end
    set_banks(all_banks() & ~16'h0008, 16'h0000);
    traffic_on = 1;
    for (int i = 0; i < 256; i++)
      void'(queue_refill({4'd3, 8'(i)}, random_static({4'd3, 8'(i)}, -1), random_dynamic()));
    wait_refills();
    traffic_on = 0;
    wait_idle();
    for (int i = 0; i < 8; i++)
      slot_pool.push_back({4'd3, 8'(8 + i * 29)});
    run_traffic(300, 16'h0008, 16'h0000, 0, 0);
    stop_traffic();
    strict_ready = 1;

    // header size changed between two packets, the second in the cycle after the order
    slot = 12'h520;
    void'(queue_refill(slot, random_static(slot, 0), random_dynamic()));
    wait_idle();
    foreach (codes[c]) begin
      void'(queue_packet(slot, 90));
      wait_idle();
      start = cycle + 3;
      seq = queue_refill(slot, random_static(slot, codes[c]), random_dynamic(), 0, start);
      packet = queue_packet(slot, 90);
      packet.not_before = start + 2;
      wait_idle();
      if (order_log[seq] != packet.accept_cycle - 1)
        fail($sformatf("refill ordered at %0d, packet accepted at %0d", order_log[seq], packet.accept_cycle));
    end

    // refill spacing behind a context refill and behind a pair write, in every bank
    for (int b = 0; b < model.num_banks; b++) begin
      spacing_probe(b, 0);
      spacing_probe(b, 1);
    end

    // refill waiting on starts of its own slot, then a pair write waiting on starts
    strict_ready = 0;
    slot  = 12'h230;
    void'(queue_refill(slot, random_static(slot, 1), random_dynamic()));
    wait_idle();
    start = cycle + 2;
    queue_burst(slot, 50, 64);
    seq = queue_refill(slot, random_static(slot, 0), random_dynamic(), 0, start + 10);
    wait_idle();
    if (order_log[seq] - (start + 10) > 20)
      fail($sformatf("refill waited %0d cycles behind starts of its bank", order_log[seq] - start - 10));
    start = cycle + 2;
    queue_burst(slot, 50, 64);
    seq = queue_pair(pair_of(slot), $urandom, $urandom, start + 12);
    wait_idle();
    if (order_log[seq] - (start + 12) > 20)
      fail($sformatf("pair write waited %0d cycles behind starts", order_log[seq] - start - 12));
    queue_burst(slot, 4, 64);
    wait_idle();

    // every slot once, a packet through each, and every dynamic word read back
    strict_ready        = 1;
    strict_refill_ready = 1;
    for (int pass = 0; pass < 3; pass++) begin
      for (int i = 0; i < 256; i++)
        for (int b = 0; b < model.num_banks; b++)
          void'(queue_refill({4'(b), 8'(i)}, random_static({4'(b), 8'(i)}, (i + b + pass) % 3), random_dynamic()));
      wait_idle();
      for (int i = 0; i < 256; i++)
        for (int b = 0; b < model.num_banks; b++)
          void'(queue_packet({4'(b), 8'(i)}, 90));
      wait_idle();
    end
    for (int i = 0; i < 256; i++)
      for (int b = 0; b < model.num_banks; b++)
        read_back({4'(b), 8'(i)});
    wait_idle();
    strict_refill_ready = 0;
    strict_ready        = 0;

    // refill of a missing bank, then a slot refilled without a valid context
    void'(queue_refill({4'(model.num_banks), 8'h05}, random_static(12'h005, 0), random_dynamic(), 0));
    void'(queue_refill(12'hF00, random_static(12'hF00, 0), random_dynamic(), 0));
    slot = 12'h431;
    void'(queue_refill(slot, random_static(slot, 1), random_dynamic()));
    wait_idle();
    void'(queue_refill(slot, random_static(slot, 1) & 64'h7FFF_FFFF_FFFF_FFFF, random_dynamic()));
    wait_idle();
    void'(queue_packet(slot, 200));
    void'(queue_packet(slot, 20));
    wait_idle();
    void'(queue_refill(slot, random_static(slot, 2), random_dynamic()));
    wait_idle();
    void'(queue_packet(slot, 200));
    wait_idle();

    // address pair writes against random packets
    avoid_spacing = 0;
    length_profile = 0;
    run_traffic(800, all_banks(), all_banks(), 10, 30);
    stop_traffic();
  endtask

  // long enough inside a packet at both ports that a reset 4 cycles on still cuts both
  function automatic bit both_ports_open();
    if (in_current == null || expected.size() == 0)
      return 0;
    if (in_beat < 1 || in_current.in_count() - in_beat < 6)
      return 0;
    return out_index >= 1 && expected[0].out_count - out_index >= 6;
  endfunction

  task automatic core_reset_in_traffic(string what, bit cut);
    bit [1:0]  status;
    bit [31:0] data;
    int        tag_ttl;
    int        tag_count;
    int        tag_scratch;
    bit        answered;
    realtime   sent;
    int        view;
    upe_packet first_packet;
    int        first_refill;

    // traffic that keeps both ports inside long packets
    length_profile = cut ? 3 : 2;
    strict_ready   = 0;
    run_traffic(150, all_banks(), all_banks(), 10, 0);
    refill_on = 1;
    if (cut) begin
      int waited;
      waited = 0;
      while (!both_ports_open() && waited < 2000) begin
        @(cycle_event);
        waited++;
      end
      if (waited >= 2000)
        fail("no packet open at both ports for the core reset");
    end
    check_midcycle = 1;
    assert_core_reset();
    traffic_on = 0;
    refill_on  = 0;
    wait_cycles(6);
    check_midcycle = 0;
    if (cut && !expect_close)
      fail($sformatf("%s: no egress packet was open at the reset", what));
    if (cut && !(in_current != null && in_current.discarded))
      fail($sformatf("%s: no ingress packet was open at the reset", what));

    // ring accesses during the reset
    wait_ring_cycles(5);
    tag_ttl     = ring_send(2'd1, NODE_ID, REG_OUTER_TTL, 32'd9);
    tag_count   = ring_send(2'd0, NODE_ID, REG_PACKETS_SENT, 32'd0);
    tag_scratch = ring_send(2'd0, NODE_ID, REG_CLK_STATUS, 32'd0);
    ring_wait(tag_scratch, answered);
    if (ring_status[tag_ttl] != STATUS_IN_RESET || ring_status[tag_count] != STATUS_IN_RESET)
      fail($sformatf("%s: core register access during reset gave status %0d and %0d", what,
                     ring_status[tag_ttl], ring_status[tag_count]));
    if (ring_status[tag_scratch] != STATUS_DONE || ring_answer[tag_scratch] !== (mode_b ? 32'h12 : 32'h11))
      fail($sformatf("%s: CLK_STATUS during core reset gave status %0d data %08h", what,
                     ring_status[tag_scratch], ring_answer[tag_scratch]));

    // a packet of a slot that was valid, a refill and a ring access in the first ready cycle
    first_packet = queue_packet(slot_pool[0], 64);
    void'(queue_packet(slot_pool[1], 300));
    void'(queue_refill(12'h041, random_static(12'h041, 0), random_dynamic()));
    first_refill = refill_seq - 1;
    wait_cycles(4);
    release_core();
    while (!core_live)
      @(cycle_event);
    tag_ttl = ring_send(2'd0, NODE_ID, REG_OUTER_TTL, 32'd0);
    sent    = $realtime;
    ring_wait(tag_ttl, answered);
    view = core_view(ring_sent_time[tag_ttl]);
    if (!answered)
      fail($sformatf("%s: ring access after release not answered", what));
    else if (ring_status[tag_ttl] == STATUS_IN_RESET) begin
      if (view == 0)
        fail($sformatf("%s: OUTER_TTL read long after release answered in reset", what));
    end
    else if (ring_status[tag_ttl] != STATUS_DONE || ring_answer[tag_ttl] != TTL_RESET || view == 1)
      fail($sformatf("%s: OUTER_TTL read after release gave status %0d data %08h", what,
                     ring_status[tag_ttl], ring_answer[tag_ttl]));
    wait_core_ready();
    wait_idle();
    // the rest of a cut ingress packet goes first, so the first-cycle packet is checked after an uncut reset
    if ((!cut && first_packet.accept_cycle != ready_rise_cycle) ||
        refill_transfer_log[first_refill] != refill_ready_rise_cycle)
      fail($sformatf("%s: packet and refill taken %0d and %0d cycles after release, ready from %0d and %0d", what,
                     first_packet.accept_cycle - core_release_cycle,
                     refill_transfer_log[first_refill] - core_release_cycle, ready_rise_cycle - core_release_cycle,
                     refill_ready_rise_cycle - core_release_cycle));
    wait_ring_cycles(6);
    expect_register(REG_OUTER_TTL, TTL_RESET, "OUTER_TTL after core reset");
    expect_register(REG_UDP_PORTS, UDP_PORTS_RESET, "UDP_PORTS after core reset");
    expect_register(REG_CLK_STATUS, mode_b ? 32'h2 : 32'h1, "clock status after core reset");
    expect_counters($sformatf("%s counters", what));

    // every slot is without a context until it is refilled, pairs survive
    foreach (slot_pool[i])
      void'(queue_packet(slot_pool[i], 64));
    wait_idle();
    for (int i = 0; i < slot_pool.size(); i++)
      void'(queue_refill(slot_pool[i], random_static(slot_pool[i], -1), random_dynamic()));
    wait_idle();
    run_traffic(300, all_banks(), 16'h0000, 0, 0);
    stop_traffic();
  endtask

  task automatic refill_pool();
    for (int p = 0; p < 32; p++)
      void'(queue_pair(8'(p), $urandom, $urandom));
    foreach (slot_pool[i])
      void'(queue_refill(slot_pool[i], random_static(slot_pool[i], -1), random_dynamic()));
    wait_idle();
  endtask

  // Beats placed on the clk_core edges counted from the fall of core_rst_n,
  // with the first beat of packet A taken at the edge before it and the
  // domain reset asserted at edge 2. A of 200 bytes ends at edge 1, B of one
  // beat is taken at edge 2 and C of two beats waits through the reset, so C
  // alone is dropped. With cut_last, A has 484 bytes and its last beat waits
  // through the reset with a tuser that reads as a 100-byte packet of a slot
  // without context, and is discarded as the rest of a cut packet.
  task automatic core_reset_on_edges(bit cut_last);
    upe_packet first;
    upe_packet second;
    upe_packet waiting;
    longint    start;
    stop_traffic();
    wait_cycles(4);
    start = cycle + 2;
    if (cut_last) begin
      first             = queue_packet(slot_pool[0], 484);
      waiting           = first;
      fixed_later_tuser = 1'b1;
      later_tuser       = {12'h0E0, 16'd100};
    end
    else begin
      first   = queue_packet(slot_pool[0], 200);
      second  = queue_packet(12'h0E0, 25);
      waiting = queue_packet(12'h1E1, 234);
    end
    first.not_before = start;
    @(cycle_event);
    assert_core_reset();
    wait_cycles(3);
    if (s_axis_tready)
      fail("s_axis_tready high after edge 2 of a core reset");
    if (first.accept_cycle != core_reset_cycle - 1 || in_current != waiting || in_beat != (cut_last ? 3 : 0) ||
        (!cut_last && second.accept_cycle != core_reset_cycle + 1))
      fail($sformatf("bench error: beats around the core reset taken at cycle %0d and %0d, beat %0d waiting",
                     first.accept_cycle - core_reset_cycle, cut_last ? 0 : second.accept_cycle - core_reset_cycle, in_beat));
    while (cycle < core_reset_cycle + 35)
      @(cycle_event);
    release_core();
    wait_core_ready();
    wait_idle();
    fixed_later_tuser = 1'b0;
    if (last_transfer_cycle != core_release_cycle + CORE_RESET_EDGES + (cut_last ? 0 : 1) ||
        (!cut_last && waiting.accept_cycle != core_release_cycle + CORE_RESET_EDGES))
      fail($sformatf("beats that waited through the core reset taken %0d and %0d cycles after release",
                     waiting.accept_cycle - core_release_cycle, last_transfer_cycle - core_release_cycle));
    expect_counters(cut_last ? "counters after the rest of a cut packet" : "counters after a packet that waited through core reset");
  endtask

  task automatic test_core_reset();
    setup_contexts(8);
    core_write(REG_UDP_PORTS, 32'h1234_5678);
    core_write(REG_OUTER_TTL, 32'd17);
    core_reset_in_traffic("core reset in mode A", 1);
    core_reset_on_edges(0);
    refill_pool();
    core_reset_on_edges(1);
    refill_pool();
    switch_clock(1);
    core_write(REG_UDP_PORTS, 32'h0BAD_F00D);
    core_reset_in_traffic("core reset in mode B", 0);

    // power-on in mode B goes back to clk_a
    expect_write_status(REG_SCRATCH, 32'h600D_CAFE, STATUS_DONE, "scratch");
    stop_traffic();
    wait_cycles(20);
    power_on();
    expect_register(REG_CLK_SEL, 32'd0, "CLK_SEL after power-on");
    expect_register(REG_SCRATCH, 32'd0, "SCRATCH after power-on");
    expect_register(REG_UDP_PORTS, UDP_PORTS_RESET, "UDP_PORTS after power-on");
    refill_pool();
    run_traffic(300, all_banks(), all_banks(), 5, 0);
    stop_traffic();
    expect_counters("counters after power-on");
  endtask

  task automatic assert_ring_reset();
    #3.1;
    ring_rst_n        = 1'b0;
    ring_reset_active = 1'b1;
    ring_reset_cycle  = ring_cycle;
    wait_ring_cycles(6);
    ring_tx.delete();
    ring_tx_header = 1'b1;
  endtask

  // release in the next ring cycle, with an ID read whose header arrives at the given edge after it
  task automatic release_ring_with_read(int arrival, string what);
    int tag;
    bit answered;
    ring_release_request = 1'b1;
    repeat (arrival - 1)
      @(ring_event);
    tag = ring_send(2'd0, NODE_ID, REG_ID, 32'd0);
    ring_wait(tag, answered);
    if (arrival < ring_reset_edges && answered)
      fail($sformatf("%s: read arriving at edge %0d after ring reset release was answered", what, arrival));
    if (arrival >= ring_reset_edges && !answered)
      fail($sformatf("%s: read arriving at edge %0d after ring reset release was lost", what, arrival));
    if (answered && (ring_status[tag] != STATUS_DONE || ring_answer[tag] != id_value()))
      fail($sformatf("%s: ID read after ring reset release gave %0d %08h", what, ring_status[tag], ring_answer[tag]));
    model.ring_reset();
  endtask

  // A write to this node whose data flit arrives at the given clk_ring edge
  // after the fall of ring_rst_n, which then stays low for 4 cycles
  task automatic ring_reset_under_write(bit [15:0] address, bit [31:0] value, int data_edge);
    @(ring_event);
    void'(ring_send(2'd1, NODE_ID, address, value));
    repeat (3 - data_edge)
      @(ring_event);
    #3.1;
    ring_rst_n        = 1'b0;
    ring_reset_active = 1'b1;
    ring_reset_cycle  = ring_cycle;
    wait_ring_cycles(4);
    ring_release_request = 1'b1;
    wait_ring_cycles(40);
    model.ring_reset();
  endtask

  // A data flit at edge 3 comes after the ring domain reset and its write is
  // lost. One at edge 2 may be taken, and then the core takes it too.
  task automatic core_write_in_ring_reset(bit [15:0] address, bit [31:0] value, int data_edge);
    bit [1:0]  status;
    bit [31:0] data;
    bit [31:0] old_value;
    old_value = model.register_value(address);
    ring_reset_under_write(address, value, data_edge);
    read_register(address, status, data);
    if (status != STATUS_DONE || (data !== old_value && (data_edge > 2 || data !== value)))
      fail($sformatf("write of %08h to %03h with its data flit at edge %0d after the fall of ring_rst_n: read gives status %0d data %08h, expected %08h",
                     value, address, data_edge, status, data, old_value));
    else if (data !== old_value) begin
      model.register_write(address, value);
      note($sformatf("write of %03h with its data flit at edge %0d of ring reset taken", address, data_edge));
    end
    for (int i = 0; i < 8; i++)
      void'(queue_packet(slot_pool[i], $urandom_range(300, 1)));
    wait_idle();
  endtask

  task automatic test_ring_reset();
    setup_contexts(8);
    core_write(REG_OUTER_TTL, 32'd33);
    expect_write_status(REG_SCRATCH, 32'hA5A5_0F0F, STATUS_DONE, "scratch");
    model.register_write(REG_SCRATCH, 32'hA5A5_0F0F);

    // ring resets with frames in flight and traffic running
    strict_ready  = 1;
    avoid_spacing = 1;
    set_banks(low_banks(), high_banks());
    refill_percent = 8;
    traffic_on = 1;
    refill_on  = 1;
    wait_cycles(200);
    for (int i = 0; i < 4; i++)
      void'(ring_send(2'd0, NODE_ID, REG_ID, 32'd0));
    wait_ring_cycles(3);
    assert_ring_reset();
    release_ring_with_read(ring_reset_edges - 1, "ring reset in mode A");
    wait_ring_cycles(4);
    expect_register(REG_SCRATCH, 32'd0, "SCRATCH after ring reset");
    expect_write_status(REG_SCRATCH, 32'h0F0F_A5A5, STATUS_DONE, "scratch");
    model.register_write(REG_SCRATCH, 32'h0F0F_A5A5);
    for (int i = 0; i < 4; i++)
      void'(ring_send(2'd0, NODE_ID, REG_SCRATCH, 32'd0));
    wait_ring_cycles(2);
    assert_ring_reset();
    release_ring_with_read(ring_reset_edges, "ring reset in mode A");
    wait_ring_cycles(4);
    expect_register(REG_ID, id_value(), "ID after ring reset");
    expect_register(REG_SCRATCH, 32'd0, "SCRATCH after ring reset");
    expect_register(REG_OUTER_TTL, 32'd33, "OUTER_TTL after ring reset");
    expect_register(REG_CLK_SEL, 32'd0, "CLK_SEL after ring reset");
    wait_cycles(300);
    stop_traffic();

    // writes that meet the fall of ring_rst_n, then packets
    core_write(REG_OUTER_TTL, 32'h11);
    core_write_in_ring_reset(REG_OUTER_TTL, 32'h66, 3);
    core_write(REG_UDP_PORTS, 32'h1122_3344);
    core_write_in_ring_reset(REG_UDP_PORTS, 32'h5566_7788, 3);
    core_write_in_ring_reset(REG_OUTER_TTL, 32'h22, 2);

    // CLK_SEL the same way, with the traffic stopped as for a switch
    while (cycle < last_transfer_cycle + 64)
      @(cycle_event);
    ring_reset_under_write(REG_CLK_SEL, 32'd1, 3);
    expect_register(REG_CLK_SEL, 32'd0, "CLK_SEL after a write with its data flit at edge 3 of ring reset");
    expect_register(REG_CLK_STATUS, 32'd1, "CLK_STATUS after a CLK_SEL write with its data flit at edge 3 of ring reset");
    run_traffic(100, low_banks(), 16'h0000, 0, 0);
    stop_traffic();

    // the mode survives a ring reset
    switch_clock(1);
    assert_ring_reset();
    release_ring_with_read(ring_reset_edges, "ring reset in mode B");
    wait_ring_cycles(4);
    expect_register(REG_CLK_SEL, 32'd1, "CLK_SEL after ring reset in mode B");
    expect_register(REG_CLK_STATUS, 32'd2, "CLK_STATUS after ring reset in mode B");
    run_traffic(300, low_banks(), 16'h0000, 0, 0);
    stop_traffic();
  endtask

  task automatic test_registers();
    bit [1:0]    status;
    bit [31:0]   data;
    int          tags [3];
    bit          answered;
    bit [15:0]   unmapped [5] = '{16'h01C, 16'h030, 16'h034, 16'h3FC, 16'hFFFC};
    bit [15:0]   read_only [7] = '{REG_ID, REG_CLK_STATUS, REG_PACKETS_SENT, REG_PACKETS_DROPPED, REG_REFILLS,
                                   REG_STALL_CYCLES, 16'h022};
    int unsigned counts [4];
    int unsigned low [4];
    int unsigned high [4];
    bit          found;
    int unsigned stalls_before;
    int unsigned refills_before;
    int unsigned packets_before;
    longint      advancing_before;
    int          traffic_cycles = 500;

    // reset values
    expect_register(REG_ID, id_value(), "ID");
    expect_register(REG_CLK_SEL, 32'd0, "CLK_SEL");
    expect_register(REG_CLK_STATUS, 32'd1, "CLK_STATUS");
    expect_register(REG_SCRATCH, 32'd0, "SCRATCH");
    expect_register(REG_OUTER_TTL, 32'd64, "OUTER_TTL");
    expect_register(REG_UDP_PORTS, UDP_PORTS_RESET, "UDP_PORTS");
    expect_register(REG_SNAPSHOT, 32'd0, "SNAPSHOT");
    for (int i = 0; i < 4; i++)
      expect_register(REG_PACKETS_SENT + 16'(4 * i), 32'd0, "counter");

    // scratch and address bits 1:0
    for (int i = 0; i < 32; i++) begin
      expect_write_status(REG_SCRATCH | 16'(i % 4), 32'd1 << i, STATUS_DONE, "SCRATCH");
      expect_register(REG_SCRATCH | 16'(3 - i % 4), 32'd1 << i, "SCRATCH walking one");
    end
    expect_write_status(REG_SCRATCH, 32'hFFFF_FFFF, STATUS_DONE, "SCRATCH");
    expect_register(REG_SCRATCH, 32'hFFFF_FFFF, "SCRATCH ones");
    expect_write_status(REG_CLK_SEL, 32'hFFFF_FFFE, STATUS_DONE, "CLK_SEL upper bits");
    expect_register(REG_CLK_SEL, 32'd0, "CLK_SEL upper bits ignored");

    // read-only and unmapped
    foreach (read_only[i]) begin
      expect_write_status(read_only[i], 32'h5A5A_5A5A, STATUS_NO_REGISTER, "read-only write");
    end
    foreach (unmapped[i]) begin
      read_register(unmapped[i], status, data);
      if (status != STATUS_NO_REGISTER)
        fail($sformatf("read of unmapped %04h gave status %0d", unmapped[i], status));
      expect_write_status(unmapped[i], 32'h1, STATUS_NO_REGISTER, "unmapped write");
    end
    expect_register(REG_ID, id_value(), "ID after writes");
    expect_register(REG_PACKETS_SENT, 32'd0, "PACKETS_SENT after writes");

    // frames for other nodes and reserved kinds pass unchanged
    for (int node = 0; node < 4; node++)
      for (int kind = 0; kind < 4; kind++)
        if (node != NODE_ID || kind >= 2) begin
          tags[0] = ring_send(2'(kind), 2'(node), 16'($urandom), $urandom);
          ring_wait(tags[0], answered);
          if (!answered)
            fail("frame for another node not passed on");
        end

    // busy core-register writes
    tags[0] = ring_send(2'd1, NODE_ID, REG_OUTER_TTL, 32'd100);
    tags[1] = ring_send(2'd1, NODE_ID, REG_UDP_PORTS, 32'h1111_2222);
    tags[2] = ring_send(2'd1, NODE_ID, REG_OUTER_TTL, 32'd101);
    ring_wait(tags[2], answered);
    if (ring_status[tags[0]] != STATUS_DONE)
      fail($sformatf("first core write gave status %0d", ring_status[tags[0]]));
    for (int i = 1; i < 3; i++)
      if (!(ring_status[tags[i]] inside {STATUS_DONE, STATUS_BUSY}))
        fail($sformatf("core write %0d gave status %0d", i, ring_status[tags[i]]));
    if (ring_status[tags[1]] != STATUS_BUSY && ring_status[tags[2]] != STATUS_BUSY)
      note("no core write was answered busy");
    if (ring_status[tags[1]] == STATUS_DONE && ring_status[tags[2]] == STATUS_DONE)
      fail("two core writes 2 ring cycles apart were both done");
    core_write_ring_cycle = ring_cycle;
    wait_ring_cycles(12);
    model.register_write(REG_OUTER_TTL, 32'd100);
    if (ring_status[tags[1]] == STATUS_DONE)
      model.register_write(REG_UDP_PORTS, 32'h1111_2222);
    if (ring_status[tags[2]] == STATUS_DONE)
      model.register_write(REG_OUTER_TTL, 32'd101);
    expect_register(REG_OUTER_TTL, {24'd0, model.outer_ttl}, "OUTER_TTL after busy writes");
    expect_register(REG_UDP_PORTS, model.udp_ports, "UDP_PORTS after busy writes");
    core_write(REG_UDP_PORTS, 32'hC0DE_2152);
    core_write(REG_OUTER_TTL, 32'hFFFF_FF05);
    expect_register(REG_OUTER_TTL, 32'h05, "OUTER_TTL upper bits");

    // Traffic with the new fields, drops and bank-conflict stalls. Random slots
    // over every bank stall in about one cycle of 400 to 500, so the default
    // length shows no difference between levels. +traffic_cycles=N lengthens it.
    void'($value$plusargs("traffic_cycles=%d", traffic_cycles));
    setup_contexts(8);
    length_profile   = 1;
    stalls_before    = model.stall_cycles;
    refills_before   = model.refills;
    packets_before   = packet_id;
    advancing_before = advancing;
    run_traffic(traffic_cycles, all_banks(), all_banks(), 6, 2);
    stop_traffic();
    note($sformatf("bank-conflict stalls: %0d of %0d advancing cycles, %0d packets and %0d refills on %0d banks",
                   model.stall_cycles - stalls_before, advancing - advancing_before, packet_id - packets_before,
                   model.refills - refills_before, model.num_banks));
    for (int i = 0; i < 10; i++)
      void'(queue_packet({4'(model.num_banks + i % (16 - model.num_banks)), 8'(i)}, 64));
    for (int i = 0; i < 40; i++)
      void'(queue_packet(12'h001, 40));
    void'(queue_refill(12'h001, random_static(12'h001, 0), random_dynamic(), 0, cycle + 12));
    for (int i = 0; i < 40; i++)
      void'(queue_packet(12'(i % 8), 40));
    wait_idle();
    expect_counters("counters at rest");
    foreach (slot_pool[i])
      read_back(slot_pool[i]);
    wait_idle();

    // snapshot against counting
    history_on = 1;
    history_cycle.delete();
    history_sent.delete();
    history_dropped.delete();
    history_refills.delete();
    history_stalls.delete();
    length_profile = 1;
    set_banks(all_banks(), all_banks());
    traffic_on = 1;
    refill_on  = 1;
    wait_cycles(100);
    take_snapshot(counts);
    traffic_on = 0;
    refill_on  = 0;
    history_on = 0;
    // one instant, allowing each counter two cycles either way for where it counts an event
    found = 0;
    foreach (history_cycle[h]) begin
      bit hit [4];
      for (int i = 0; i < 4; i++)
        hit[i] = 0;
      for (int d = -2; d <= 2; d++) begin
        int at;
        at = h + d;
        if (at < 0 || at >= history_cycle.size())
          continue;
        hit[0] |= history_sent[at] == counts[0];
        hit[1] |= history_dropped[at] == counts[1];
        hit[2] |= history_refills[at] == counts[2];
        hit[3] |= history_stalls[at] == counts[3];
      end
      found |= hit[0] && hit[1] && hit[2] && hit[3];
    end
    if (!found)
      fail($sformatf("snapshot %0d %0d %0d %0d hit no single cycle", counts[0], counts[1], counts[2],
                     counts[3]));
    stop_traffic();
    expect_counters("counters after the snapshot");
  endtask

  // identification that makes the header sum carry out of its first fold
  function automatic bit [15:0] carry_identification(bit [63:0] static_word, int length, bit [7:0] ttl);
    bit [31:0] sum;
    for (int id = 0; id < 65536; id++) begin
      sum = 32'({8'h45, static_word[55:50], 2'b00}) + 32'(header_bytes(size_code_of(static_word)) + length) +
            32'(id) + 32'({ttl, 8'd17}) + 32'h3_FFFC;
      if (32'(sum[15:0]) + 32'(sum[31:16]) > 32'hFFFF)
        return 16'(id);
    end
    return 16'd0;
  endfunction

  task automatic test_lengths();
    bit [11:0] slots [3] = '{12'h040, 12'h140, 12'h240};
    int        lengths [12] = '{1, 84, 85, 88, 89, 92, 93, 128, 129, 255, 256, 257};
    int        dropped_before;
    setup_contexts(2);
    foreach (slots[s])
      void'(queue_refill(slots[s], random_static(slots[s], s), random_dynamic()));
    void'(queue_refill(12'h342, random_static(12'h342, 1) & 64'h7FFF_FFFF_FFFF_FFFF, random_dynamic()));
    wait_idle();
    strict_ready = 1;

    foreach (slots[s]) begin
      foreach (lengths[i])
        void'(queue_packet(slots[s], lengths[i]));
      void'(queue_packet(slots[s], MAX_OUTER - header_bytes(2'(s))));
      void'(queue_packet(slots[s], 64));
    end
    wait_idle();

    // drops for every reason
    dropped_before = model.packets_dropped;
    void'(queue_packet({4'(model.num_banks), 8'h00}, 64));
    void'(queue_packet(12'hF17, 200));
    void'(queue_packet(12'h341, 64));
    void'(queue_packet(12'h342, 64));
    void'(queue_packet(slots[0], 0));
    foreach (slots[s])
      void'(queue_packet(slots[s], MAX_OUTER + 1 - header_bytes(2'(s))));
    void'(queue_packet(slots[2], MAX_OUTER));
    void'(queue_packet(slots[0], 64));
    wait_idle();
    if (model.packets_dropped - dropped_before != 9)
      fail("bench error: drop cases not all dropped by the model");
    expect_counters("drop counters");
    foreach (slot_pool[i])
      read_back(slot_pool[i]);
    wait_idle();

    // header sums that carry twice
    void'(queue_pair(pair_of(12'h540), 32'hFFFF_FFFF, 32'hFFFF_FFFF));
    for (int i = 0; i < 6; i++) begin
      bit [63:0] word;
      int        length;
      word   = random_static(12'h540, i % 3);
      length = $urandom_range(2000, 1);
      void'(queue_refill(12'h540, word, {32'd0, carry_identification(word, length, model.outer_ttl), 16'd0}));
      wait_idle();
      void'(queue_packet(12'h540, length));
      wait_idle();
    end
  endtask

  // ==========================================================================
  // Stalls run
  // ==========================================================================

  // Bearers, contexts and data of the stalls run come from a generator of its
  // own, seeded by +seed alone. Nothing else in the bench draws from it, so
  // both levels get the same bearers in the same order.
  localparam int STALL_BEARERS = 7 * 256;

  bit [63:0] stall_state;
  bit        stall_spread;
  realtime   watchdog_end = 40us;

  // splitmix64
  function automatic bit [63:0] stall_draw();
    bit [63:0] z;
    stall_state += 64'h9E37_79B9_7F4A_7C15;
    z = stall_state;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic int stall_pick(int count);
    return int'(stall_draw() % 64'(count));
  endfunction

  // A confined bearer takes the slot of its own number. Spread bearers go
  // round the banks, so every bank of the level holds an equal share.
  function automatic bit [11:0] stall_slot(int bearer);
    if (stall_spread)
      return {4'(bearer % model.num_banks), 8'(bearer / model.num_banks)};
    return 12'(bearer);
  endfunction

  // one byte, so every packet is one beat with no extra beat behind any header
  function automatic upe_packet stall_packet(bit [11:0] slot);
    upe_packet     packet;
    logic [1023:0] data;
    packet = new(packet_id++, slot, 1);
    for (int w = 0; w < 16; w++)
      data[64*w +: 64] = stall_draw();
    packet.beats.push_back(data);
    packet.keeps.push_back(keep_of(1));
    return packet;
  endfunction

  task automatic test_stalls();
    int          packets     = 200000;
    int          bearers     = STALL_BEARERS;
    string       placement   = "confined";
    int          hot_bearers = 0;
    int          hot_percent = 75;
    int          seed        = 1;
    int          hot [$];
    int          bearer;
    bit [11:0]   slot;
    bit [63:0]   word;
    int          code;
    bit          repeated;
    int          queued;
    int unsigned stalls_before;
    longint      advancing_before;
    int          stalls;
    string       hot_list;
    bit [63:0]   digest;

    void'($value$plusargs("stall_packets=%d", packets));
    void'($value$plusargs("bearers=%d", bearers));
    void'($value$plusargs("placement=%s", placement));
    void'($value$plusargs("hot_bearers=%d", hot_bearers));
    void'($value$plusargs("hot_percent=%d", hot_percent));
    void'($value$plusargs("seed=%d", seed));
    if (packets < 1 || hot_bearers < 0 || hot_bearers > 64 || hot_percent < 0 || hot_percent > 100) begin
      fail($sformatf("stalls run: %0d packets, %0d hot bearers at %0d %%", packets, hot_bearers, hot_percent));
      return;
    end
    if (bearers < 256 || bearers % 256 != 0 || bearers > 256 * model.num_banks || hot_bearers > bearers) begin
      fail($sformatf("stalls run: %0d bearers on %0d banks", bearers, model.num_banks));
      return;
    end
    if (placement != "confined" && placement != "spread") begin
      fail($sformatf("stalls run: unknown placement %s", placement));
      return;
    end
    stall_spread = placement == "spread";
    stall_state  = 64'(seed);

    // hot bearers, the first distinct draws
    while (hot.size() < hot_bearers) begin
      bearer   = stall_pick(bearers);
      repeated = 0;
      foreach (hot[i])
        repeated |= hot[i] == bearer;
      if (!repeated)
        hot.push_back(bearer);
    end
    hot_list = "";
    foreach (hot[i]) begin
      slot     = stall_slot(hot[i]);
      hot_list = {hot_list, i == 0 ? "" : ", ", $sformatf("%03h in bank %0d", hot[i], slot[11:8])};
    end
    if (hot.size() > 0)
      note($sformatf("hot bearers, %0d %% of packets: %s", hot_percent, hot_list));

    // address pairs, then every bearer in groups of 256 taken in turn
    for (int p = 0; p < 32; p++) begin
      word = stall_draw();
      void'(queue_pair(8'(p), word[31:0], word[63:32], 0, 0));
    end
    for (int index = 0; index < 256; index++)
      for (int group = 0; group < bearers / 256; group++) begin
        slot = stall_slot(256 * group + index);
        word = stall_draw();
        code = stall_pick(3);
        void'(queue_refill(slot, make_static(word[31:0], pair_of(slot), word[37:32], word[41:38], word[47:42],
                                             code == 1 || (code == 2 && word[48]), code == 2, 1'b1),
                           stall_draw()));
      end
    wait_idle(20000);

    // The run lasts about a cycle a packet, so the watchdog is moved out by
    // four cycles a packet to allow for stalls.
    watchdog_end     = $realtime + (4.0 * packets + 20000.0) * core_period;
    stalls_before    = model.stall_cycles;
    advancing_before = advancing;
    queued           = 0;

    // The digest of bearers and data is printed so that the logs of the two
    // levels and both placements show that they got the same sequence.
    digest = 64'hCBF2_9CE4_8422_2325;
    while (queued < packets) begin
      while (ingress_queue.size() < 8 && queued < packets) begin
        if (hot.size() > 0 && stall_pick(100) < hot_percent)
          bearer = hot[stall_pick(hot.size())];
        else
          bearer = stall_pick(bearers);
        ingress_queue.push_back(stall_packet(stall_slot(bearer)));
        digest = (digest ^ {ingress_queue[$].beats[0][51:0], 12'(bearer)}) * 64'h0000_0100_0000_01B3;
        queued++;
      end
      @(cycle_event);
    end
    wait_idle();
    stalls = model.stall_cycles - stalls_before;
    note($sformatf("stalls: %0d packets, %0d stall cycles, %0.1f per 10000 packets, %0d advancing cycles, %0d banks, %0d bearers %s, %0d hot bearers, seed %0d, sequence %016h",
                   packets, stalls, 10000.0 * stalls / packets, advancing - advancing_before, model.num_banks,
                   bearers, placement, hot_bearers, seed, digest));
    expect_counters("counters after the stalls run");
  endtask

  // ==========================================================================
  // Main sequence and watchdog
  // ==========================================================================

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    trace_on = $value$plusargs("trace=%d", trace_from);
    trace_to = trace_from + 80;
    $display("NOTE run %s", test_name);
    power_on();
    if      (test_name == "workload")     test_workload();
    else if (test_name == "mode_b")       test_mode_b();
    else if (test_name == "switch")       test_switch();
    else if (test_name == "backpressure") test_backpressure();
    else if (test_name == "one_bearer")   test_one_bearer();
    else if (test_name == "one_bank")     test_one_bank();
    else if (test_name == "refills")      test_refills();
    else if (test_name == "core_reset")   test_core_reset();
    else if (test_name == "ring_reset")   test_ring_reset();
    else if (test_name == "registers")    test_registers();
    else if (test_name == "lengths")      test_lengths();
    else if (test_name == "stalls")       test_stalls();
    else                                  fail($sformatf("unknown run %s", test_name));
    wait_idle();
    if (latency_count > 0) begin
      $display("NOTE %0d packets timed, latency %0d to %0d cycles", latency_count, latency_min, latency_max);
      $display("FIGURE latency_cycles %0d", latency_max);
    end
    else
      fail("no packet latency was measured");
    $display("NOTE %0d packets, %0d refill responses, %0d core cycles", packet_id, responses_seen, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #(40us);
    while ($realtime < watchdog_end)
      #(watchdog_end - $realtime);
    $display("BENCH FAIL watchdog at %0t", $realtime);
    $finish;
  end

endmodule
