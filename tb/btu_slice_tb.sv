// Self-checking testbench of btu_slice, with the bench in the place of the top
`timescale 1ns/1ps

module btu_slice_tb;
  import btu_pkg::*;
  import btu_tb_case_pkg::*;
  import btu_tb_scoreboard_pkg::*;

  localparam int CLOSE_EDGES = 3;
  localparam int RESET_STAGES = 1;
  localparam int WATCHDOG_CYCLES = 6000;
  localparam int LOOP_BOUND = 12 + PASSES + 1;
  localparam int HANDOFF_SHADOW = 80;
  localparam int LIST_DEPTH = 128;

  // Clock and reset
  logic clk = 0;
  logic rst_n = 0;
  real period_ns = 0.847;
  realtime clk_high;
  realtime clk_low;

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.847;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk_high = (period_ps / 2) * 1ps;
    clk_low = (period_ps - period_ps / 2) * 1ps;
    forever begin
      #(clk_low) clk = 1;
      #(clk_high) clk = 0;
    end
  end

  // Ports
  logic         scan_en = 0;
  logic [SLICE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [SLICE_SCAN_CHAINS-1:0] scan_out;
  logic [6:0]   cfg_quad_limit = 7'd16;
  logic [6:0]   cfg_ray_limit = 7'd2;
  logic         bm_valid = 0;
  logic         bm_last = 0;
  logic [383:0] bm_data = '0;
  logic         bm_credit;
  logic         rq0_valid;
  logic [41:0]  rq0_node;
  logic [5:0]   rq0_slot;
  logic         rq0_credit = 0;
  logic         rq1_valid;
  logic [41:0]  rq1_node;
  logic [5:0]   rq1_slot;
  logic         rq1_credit = 0;
  logic         nrsp0_valid = 0;
  logic [5:0]   nrsp0_slot = '0;
  logic [511:0] nrsp0_data = '0;
  logic         nrsp1_valid = 0;
  logic [5:0]   nrsp1_slot = '0;
  logic [511:0] nrsp1_data = '0;
  logic         lf_valid;
  logic [159:0] lf_data;
  logic         lf_credit = 0;
  logic         ho_valid;
  logic [127:0] ho_data;
  logic         ho_credit = 0;
  logic         ev_split;
  logic         ev_overflow;

  btu_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .cfg_quad_limit (cfg_quad_limit),
    .cfg_ray_limit  (cfg_ray_limit),
    .bm_valid       (bm_valid),
    .bm_last        (bm_last),
    .bm_data        (bm_data),
    .bm_credit      (bm_credit),
    .rq0_valid      (rq0_valid),
    .rq0_node       (rq0_node),
    .rq0_slot       (rq0_slot),
    .rq0_credit     (rq0_credit),
    .rq1_valid      (rq1_valid),
    .rq1_node       (rq1_node),
    .rq1_slot       (rq1_slot),
    .rq1_credit     (rq1_credit),
    .nrsp0_valid    (nrsp0_valid),
    .nrsp0_slot     (nrsp0_slot),
    .nrsp0_data     (nrsp0_data),
    .nrsp1_valid    (nrsp1_valid),
    .nrsp1_slot     (nrsp1_slot),
    .nrsp1_data     (nrsp1_data),
    .lf_valid       (lf_valid),
    .lf_data        (lf_data),
    .lf_credit      (lf_credit),
    .ho_valid       (ho_valid),
    .ho_data        (ho_data),
    .ho_credit      (ho_credit),
    .ev_split       (ev_split),
    .ev_overflow    (ev_overflow)
  );

  typedef enum int {DRAIN_ALWAYS, DRAIN_RANDOM, DRAIN_STRETCHES} drain_mode_t;

  // Run settings
  string test_name = "smoke";
  string case_choice = "";
  int unsigned seed = 1;
  int beam_first = 0;
  int beam_limit = -1;
  int beam_end = 0;
  bit one_at_a_time = 0;
  drain_mode_t drain_mode = DRAIN_ALWAYS;
  drain_mode_t handoff_drain_mode = DRAIN_ALWAYS;
  bit handoff_drain_own = 0;
  int ready_percent = 100;
  int latency_min = 1;
  int latency_max = 12;
  int forward_max = 2;
  int hold_on_cycles = 0;
  int hold_off_cycles = 0;
  int reset_after_visits = -1;

  // Change of limits in mid-beam (refused run): the first visit with the new limits, the
  // limits, and the case's split and refused split counts, from the case's switch.hex
  logic [63:0] switch_plan [0:4];
  int requests_taken = 0;
  longint switch_cycle = -1;

  btu_tb_scoreboard scoreboard;
  bit traffic_active = 0;
  bit drive_enable = 0;
  longint last_progress = 0;
  longint max_cycles = 1_000_000;

  int unsigned random_state = 1;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    if (high <= low)
      return low;
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // Reset as seen at the slice port
  int low_edges = 0;
  int high_edges = 0;
  logic closed;
  logic open;
  assign closed = low_edges >= CLOSE_EDGES;
  assign open = high_edges >= CLOSE_EDGES;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      low_edges <= low_edges + 1;
      high_edges <= 0;
    end else begin
      low_edges <= 0;
      high_edges <= high_edges + 1;
    end
  end

  // Visit loop measurement. A response is counted from the cycle it is at the slice's input port, one
  // before the slice port register holds it, and a request in the cycle it is at the request port.
  // Visits within HANDOFF_SHADOW cycles of a hand-off are left out, because their slot may wait for
  // the hand-off sequencer, and that wait lies outside the bound.
  longint response_cycle [SLOTS];
  longint last_handoff_cycle = -1000;
  int loop_measured = 0;
  int loop_worst = 0;
  int loop_excluded = 0;

  // Beam sender, one slot credit per beam
  int slot_credits = SLOTS;
  int send_next = 0;
  bit send_second = 0;
  bit hold_beams = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      slot_credits = SLOTS;
      send_second = 0;
      bm_valid <= 0;
    end else begin
      if (bm_credit) begin
        slot_credits++;
        if (one_at_a_time)
          foreach (response_cycle[slot])
            response_cycle[slot] = -1;
        if (slot_credits > SLOTS)
          bench_error("bm_credit returned more slots than beams sent");
      end
      if (send_second) begin
        bm_valid <= 1;
        bm_last <= 1;
        bm_data <= beams[send_next][767:384];
        scoreboard.sent(send_next);
        send_next++;
        send_second = 0;
        last_progress <= cycle;
      end else if (drive_enable && high_edges >= RESET_STAGES - 1 && !hold_beams && send_next < beam_end && slot_credits > 0
                   && !(one_at_a_time && (scoreboard.in_flight() > 0 || slot_credits < SLOTS))) begin
        bm_valid <= 1;
        bm_last <= 0;
        bm_data <= beams[send_next][383:0];
        slot_credits--;
        send_second = 1;
      end else begin
        bm_valid <= 0;
      end
    end
  end

  // Request queues of the top, one per bank
  logic [41:0] queue_node [2][REQ_QUEUE_DEPTH];
  logic [5:0] queue_slot [2][REQ_QUEUE_DEPTH];
  longint queue_at [2][REQ_QUEUE_DEPTH];
  int queue_count [2];
  int request_credits_due [2];
  bit slot_waiting [SLOTS];

  // Requests in the node cache, answered in order per bank
  logic [41:0] list_node [2][LIST_DEPTH];
  logic [5:0] list_slot [2][LIST_DEPTH];
  longint list_ready [2][LIST_DEPTH];
  int list_head [2];
  int list_tail [2];

  bit response_hold = 0;
  int backlog = 0;
  bit bank_turn = 0;
  longint responses_sent = 0;
  longint responses_since_reset = 0;
  longint double_cycles = 0;
  longint held_for_backlog = 0;

  task automatic take_request(input int bank, input logic valid, input logic [41:0] node, input logic [5:0] slot);
    if (!valid)
      return;
    last_progress <= cycle;
    if (node[0] != 1'(bank))
      bench_error($sformatf("request for node %0h on bank %0d", node, bank));
    if (longint'(node) >= longint'(node_count))
      bench_error($sformatf("request for node %0h outside the image of %0d nodes", node, node_count));
    if (slot_waiting[slot])
      bench_error($sformatf("slot %0d requested node %0h with a request outstanding", slot, node));
    slot_waiting[slot] = 1;
    if (queue_count[bank] >= REQ_QUEUE_DEPTH) begin
      bench_error($sformatf("bank %0d request from slot %0d without a queue credit", bank, slot));
      return;
    end
    if (one_at_a_time && response_cycle[slot] >= 0) begin
      int loop = int'(cycle - response_cycle[slot]);
      if (last_handoff_cycle + longint'(HANDOFF_SHADOW) >= response_cycle[slot]) begin
        loop_excluded++;
      end else begin
        loop_measured++;
        if (loop > loop_worst)
          loop_worst = loop;
        if (loop > LOOP_BOUND)
          bench_error($sformatf("visit loop of slot %0d took %0d cycles, bound %0d", slot, loop, LOOP_BOUND));
      end
    end
    response_cycle[slot] = -1;
    requests_taken++;
    queue_node[bank][queue_count[bank]] = node;
    queue_slot[bank][queue_count[bank]] = slot;
    queue_at[bank][queue_count[bank]] = cycle + longint'(pick(0, forward_max));
    queue_count[bank]++;
  endtask

  task automatic forward_request(input int bank);
    if (queue_count[bank] == 0 || cycle < queue_at[bank][0])
      return;
    list_node[bank][list_tail[bank]] = queue_node[bank][0];
    list_slot[bank][list_tail[bank]] = queue_slot[bank][0];
    list_ready[bank][list_tail[bank]] = cycle + longint'(pick(latency_min, latency_max));
    list_tail[bank] = (list_tail[bank] + 1) % LIST_DEPTH;
    for (int entry = 1; entry < queue_count[bank]; entry++) begin
      queue_node[bank][entry - 1] = queue_node[bank][entry];
      queue_slot[bank][entry - 1] = queue_slot[bank][entry];
      queue_at[bank][entry - 1] = queue_at[bank][entry];
    end
    queue_count[bank]--;
    request_credits_due[bank]++;
  endtask

  function automatic bit answer_ready(int bank);
    return list_head[bank] != list_tail[bank] && cycle >= list_ready[bank][list_head[bank]] && !response_hold;
  endfunction

  always @(posedge clk) begin
    bit ready [2];
    bit send [2];
    int allowed;
    int taken;
    if (!rst_n) begin
      foreach (queue_count[bank]) begin
        queue_count[bank] = 0;
        request_credits_due[bank] = 0;
        list_head[bank] = 0;
        list_tail[bank] = 0;
      end
      foreach (slot_waiting[slot]) begin
        slot_waiting[slot] = 0;
        response_cycle[slot] = -1;
      end
      backlog = 0;
      responses_since_reset = 0;
      rq0_credit <= 0;
      rq1_credit <= 0;
      nrsp0_valid <= 0;
      nrsp1_valid <= 0;
    end else begin
      take_request(0, rq0_valid, rq0_node, rq0_slot);
      take_request(1, rq1_valid, rq1_node, rq1_slot);
      forward_request(0);
      forward_request(1);

      // Queue credits, one pulse per freed entry
      rq0_credit <= request_credits_due[0] > 0;
      if (request_credits_due[0] > 0)
        request_credits_due[0]--;
      rq1_credit <= request_credits_due[1] > 0;
      if (request_credits_due[1] > 0)
        request_credits_due[1]--;

      // At most 2 - backlog responses per cycle, the banks taking turns when only one fits
      ready[0] = answer_ready(0);
      ready[1] = answer_ready(1);
      allowed = 2 - backlog;
      send[0] = 0;
      send[1] = 0;
      if (ready[0] && ready[1] && allowed >= 2) begin
        send[0] = 1;
        send[1] = 1;
      end else if (ready[0] && ready[1] && allowed == 1) begin
        send[bank_turn] = 1;
        bank_turn = !bank_turn;
      end else if (allowed >= 1) begin
        send[0] = ready[0];
        send[1] = ready[1];
      end
      taken = int'(send[0]) + int'(send[1]);
      if (taken == 2)
        double_cycles++;
      if (ready[0] && ready[1] && taken == 1)
        held_for_backlog++;
      backlog = (backlog + taken > 1) ? backlog + taken - 1 : 0;

      nrsp0_valid <= send[0];
      nrsp1_valid <= send[1];
      for (int bank = 0; bank < 2; bank++) begin
        if (!send[bank])
          continue;
        if (bank == 0) begin
          nrsp0_slot <= list_slot[0][list_head[0]];
          nrsp0_data <= nodes[list_node[0][list_head[0]][15:0]];
        end else begin
          nrsp1_slot <= list_slot[1][list_head[1]];
          nrsp1_data <= nodes[list_node[1][list_head[1]][15:0]];
        end
        slot_waiting[list_slot[bank][list_head[bank]]] = 0;
        response_cycle[list_slot[bank][list_head[bank]]] = cycle + 1;
        list_head[bank] = (list_head[bank] + 1) % LIST_DEPTH;
        responses_sent++;
        responses_since_reset++;
        last_progress <= cycle;
      end
    end
  end

  // Output queues of the top, scored on arrival and drained to make room
  int leaf_queued = 0;
  int handoff_queued = 0;
  int leaf_credits_due = 0;
  int handoff_credits_due = 0;
  int leaf_phase_left = 0;
  bit leaf_phase_high = 1;
  int handoff_phase_left = 0;
  bit handoff_phase_high = 1;
  longint splits_seen = 0;
  longint overflows_seen = 0;

  function automatic bit drain_now(drain_mode_t mode, inout int phase_left, inout bit phase_high);
    case (mode)
      DRAIN_ALWAYS: return 1;
      DRAIN_RANDOM: return pick(1, 100) <= ready_percent;
      default: begin
        if (phase_left <= 0) begin
          phase_high = !phase_high;
          phase_left = phase_high ? pick(30, 300) : pick(100, 900);
        end
        phase_left--;
        return phase_high;
      end
    endcase
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      leaf_queued = 0;
      handoff_queued = 0;
      leaf_credits_due = 0;
      handoff_credits_due = 0;
      lf_credit <= 0;
      ho_credit <= 0;
    end else begin
      if (lf_valid) begin
        if (leaf_queued >= OUT_QUEUE_DEPTH)
          bench_error("leaf record sent without a credit");
        else
          leaf_queued++;
        scoreboard.leaf(lf_data);
        last_progress <= cycle;
      end
      if (ho_valid) begin
        if (handoff_queued >= OUT_QUEUE_DEPTH)
          bench_error("hand-off sent without a credit");
        else
          handoff_queued++;
        scoreboard.handoff(ho_data);
        last_handoff_cycle = cycle;
        last_progress <= cycle;
      end
      if (leaf_queued > 0 && drain_now(drain_mode, leaf_phase_left, leaf_phase_high)) begin
        leaf_queued--;
        leaf_credits_due++;
      end
      if (handoff_queued > 0 && drain_now(handoff_drain_own ? handoff_drain_mode : drain_mode, handoff_phase_left,
                                          handoff_phase_high)) begin
        handoff_queued--;
        handoff_credits_due++;
      end
      lf_credit <= leaf_credits_due > 0;
      if (leaf_credits_due > 0)
        leaf_credits_due--;
      ho_credit <= handoff_credits_due > 0;
      if (handoff_credits_due > 0)
        handoff_credits_due--;
    end
    if (rst_n && ev_split)
      splits_seen <= splits_seen + 1;
    if (rst_n && ev_overflow)
      overflows_seen <= overflows_seen + 1;
    if (!rst_n) begin
      splits_seen <= 0;
      overflows_seen <= 0;
    end
  end

  // Response hold windows
  always @(posedge clk) begin
    if (hold_on_cycles > 0 && traffic_active)
      response_hold <= (cycle % (longint'(hold_on_cycles) + longint'(hold_off_cycles))) < longint'(hold_on_cycles);
    else
      response_hold <= 0;
  end

  // Outputs idle in reset
  property outputs_closed;
    @(posedge clk) closed |-> !(lf_valid || ho_valid || rq0_valid || rq1_valid || bm_credit || ev_split || ev_overflow);
  endproperty
  assert property (outputs_closed)
    else bench_error($sformatf("slice output active in reset: lf %0d ho %0d rq %0d%0d bm_credit %0d events %0d%0d",
                               lf_valid, ho_valid, rq0_valid, rq1_valid, bm_credit, ev_split, ev_overflow));

  property controls_known;
    @(posedge clk) open |-> !$isunknown({lf_valid, ho_valid, rq0_valid, rq1_valid, bm_credit, ev_split, ev_overflow});
  endproperty
  assert property (controls_known)
    else bench_error("slice control output unknown after reset");

  // Watchdog
  always @(posedge clk) begin
    if (traffic_active && cycle - last_progress > longint'(WATCHDOG_CYCLES)) begin
      bench_error($sformatf("no progress for %0d cycles: %0d of %0d beams sent, %0d in flight, slot credits %0d",
                            WATCHDOG_CYCLES, send_next, beam_end, scoreboard.in_flight(), slot_credits));
      finish_run();
    end
    if (cycle > max_cycles) begin
      bench_error($sformatf("run exceeded %0d cycles", max_cycles));
      finish_run();
    end
  end

  task automatic finish_run();
    if (scoreboard == null)
      scoreboard = new();
    scoreboard.final_check();
    $display("NOTE %0d beams sent, %0d cancelled by reset, %0d leaf records, %0d hand-offs, %0d node responses",
             scoreboard.beams_sent, scoreboard.beams_cancelled, scoreboard.leaf_records, scoreboard.handoff_records,
             responses_sent);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic choose_run();
    case (test_name)
      "smoke": begin
        case_choice = "smoke";
      end
      "split": begin
        case_choice = "split";
        drain_mode = DRAIN_RANDOM;
        ready_percent = 70;
      end
      "loop": begin
        case_choice = "workload";
        beam_first = 800;
        beam_limit = 12;
        one_at_a_time = 1;
        latency_min = 2;
        latency_max = 2;
        forward_max = 0;
      end
      "backpressure": begin
        case_choice = "split";
        beam_limit = 120;
        drain_mode = DRAIN_STRETCHES;
        latency_min = 1;
        latency_max = 40;
        hold_on_cycles = 150;
        hold_off_cycles = 250;
      end
      "reset": begin
        case_choice = "workload";
        beam_first = 800;
        beam_limit = 140;
        reset_after_visits = 300;
      end
      "workload": begin
        case_choice = "workload";
      end
      "dense": begin
        case_choice = "dense";
        drain_mode = DRAIN_RANDOM;
        ready_percent = 60;
      end

      // Hand-offs stall for long stretches while leaf records flow, so the job queue runs full
      "jobs": begin
        case_choice = "split";
        handoff_drain_own = 1;
        handoff_drain_mode = DRAIN_STRETCHES;
        latency_min = 1;
        latency_max = 30;
      end

      // The limits change while the beam's stack is nearly full
      "refused": begin
        case_choice = "refused";
      end

      // Long latencies keep every slot busy, so the beams spread over all of them
      "geometry": begin
        case_choice = "geometry";
        drain_mode = DRAIN_RANDOM;
        ready_percent = 85;
        latency_min = 1;
        latency_max = 150;
      end
      default: begin
        bench_error({"unknown test ", test_name});
        finish_run();
      end
    endcase
  endtask

  task automatic wait_traffic_done();
    while (send_next < beam_end || send_second || !scoreboard.all_done())
      @(posedge clk);
    repeat (300) @(posedge clk);
    traffic_active = 0;
  endtask

  // Reset in mid-traffic, then a beat in the first cycle the top could send one
  task automatic reset_sequence();
    while (responses_sent < longint'(reset_after_visits))
      @(posedge clk);
    hold_beams = 1;
    @(negedge clk);
    rst_n = 0;
    bench_note($sformatf("slice reset with %0d beams in flight", scoreboard.in_flight()));
    repeat (CLOSE_EDGES) @(posedge clk);
    scoreboard.cancel_in_flight();
    repeat (20) @(negedge clk);
    rst_n = 1;
    hold_beams = 0;
  endtask

  // The new limits go out once the request of the last visit with the old ones has left, so
  // that visit's entry, written before its request, keeps the old limits and every later entry
  // takes the new ones.
  task automatic limit_switch();
    while (requests_taken < int'(switch_plan[0]))
      @(posedge clk);
    cfg_quad_limit = 7'(switch_plan[1]);
    cfg_ray_limit = 7'(switch_plan[2]);
    switch_cycle = cycle;
    bench_note($sformatf("limits changed to quad_limit %0d and ray_limit %0d after request %0d", switch_plan[1],
                         switch_plan[2], requests_taken));
  endtask

  initial begin
    int value;
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", value))
      seed = value;
    random_state = 32'h5851_F42D ^ (seed * 32'd2891336453);
    choose_run();
    void'($value$plusargs("case=%s", case_choice));
    if ($value$plusargs("first=%d", value))
      beam_first = value;
    if ($value$plusargs("beams=%d", value))
      beam_limit = value;
    if (case_choice == "geometry" ? !make_geometry_case(case_choice, seed, 6000) : !load_case(case_choice))
      finish_run();
    if (beam_first >= beam_count)
      beam_first = 0;
    beam_end = (beam_limit < 0 || beam_first + beam_limit > beam_count) ? beam_count : beam_first + beam_limit;
    send_next = beam_first;
    scoreboard = new();
    cfg_quad_limit = 7'(quad_limit);
    cfg_ray_limit = 7'(ray_limit);
    if (test_name == "refused") begin
      foreach (switch_plan[item])
        switch_plan[item] = '1;
      if (file_exists("tests/cases/refused/switch.hex"))
        $readmemh("tests/cases/refused/switch.hex", switch_plan);
      if (switch_plan[4] === '1 || beam_count != 1) begin
        bench_error("case refused: switch.hex missing or short, or not one beam");
        finish_run();
      end
      split_count[0] = int'(switch_plan[3]);
      if (switch_plan[4] == 0)
        bench_error("case refused: the model refuses no split");
    end
    $display("NOTE test %s, case %s, beams %0d to %0d, seed %0d, clk %0.3f ns", test_name, case_choice, beam_first, beam_end - 1,
             seed, period_ns);

    repeat (10) @(negedge clk);
    scoreboard.cancel_in_flight();
    rst_n = 1;
    repeat (2) @(posedge clk);
    last_progress = cycle;
    traffic_active = 1;
    drive_enable = 1;

    if (reset_after_visits >= 0)
      reset_sequence();
    if (test_name == "refused")
      limit_switch();
    wait_traffic_done();

    if (responses_since_reset != scoreboard.epoch_total("visits"))
      bench_error($sformatf("%0d node responses since reset, the model's beams need %0d", responses_since_reset,
                            scoreboard.epoch_total("visits")));
    if (slot_credits != SLOTS)
      bench_error($sformatf("%0d slot credits held at the end, expected %0d", slot_credits, SLOTS));
    if (splits_seen != scoreboard.epoch_total("splits"))
      bench_error($sformatf("%0d ev_split pulses, the model's beams have %0d splits", splits_seen, scoreboard.epoch_total("splits")));
    if (overflows_seen != scoreboard.epoch_total("overflows"))
      bench_error($sformatf("%0d ev_overflow pulses, the model's beams have %0d overflow jobs", overflows_seen,
                            scoreboard.epoch_total("overflows")));
    if (test_name == "refused")
      bench_note($sformatf("%0d splits, all after the change of limits, and %0d refused for want of stack room in the model", splits_seen,
                           switch_plan[4]));
    bench_note($sformatf("%0d cycles with two responses, %0d with one held for the backlog", double_cycles, held_for_backlog));
    if (test_name == "backpressure" && (double_cycles == 0 || held_for_backlog == 0))
      bench_error("the response bursts never filled the slice's backlog");
    if (one_at_a_time) begin
      $display("FIGURE visit_loop_cycles %0d", loop_worst);
      bench_note($sformatf("visit loop measured on %0d visits (%0d left out near hand-offs), worst %0d, bound %0d",
                           loop_measured, loop_excluded, loop_worst, LOOP_BOUND));
      if (loop_measured < 20)
        bench_error($sformatf("only %0d visits measured for the loop bound", loop_measured));
    end
    finish_run();
  end

endmodule
