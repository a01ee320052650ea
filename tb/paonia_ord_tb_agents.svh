  // RUN SETTINGS
  string       test_name;
  int unsigned seed;
  real         core_period;
  real         core_high;
  real         core_low;
  real         ring_period;
  real         ring_high;
  real         ring_low;
  real         ring_start;
  real         core_start;
  int          error_count;
  bit          hold_idle_data;        // data ports keep their last value while valid is low
  bit          clocks_on = 0;         // kept out of the random start state
  ord_model    model;

  // RANDOM NUMBERS
  // A private generator keeps runs repeatable in every simulator.
  int unsigned random_state;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    if (limit == 0)
      return 0;
    return random_word() % limit;
  endfunction

  function automatic bit random_percent(int percent);
    return random_below(100) < percent;
  endfunction

  // FAILURES
  longint core_cycle;
  longint ring_cycle;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL: %s (core cycle %0d, ring cycle %0d, %0.3f ns)", message, core_cycle, ring_cycle,
             $realtime);
    if (error_count >= 10) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", core_cycle, message);
  endfunction

  // CLOCKS
  initial begin
    clk_core = 1'b0;
    wait (clocks_on);
    #(core_start);
    forever begin
      clk_core = 1'b1;
      #(core_high);
      clk_core = 1'b0;
      #(core_low);
    end
  end

  initial begin
    clk_ring = 1'b0;
    wait (clocks_on);
    #(ring_start);
    forever begin
      clk_ring = 1'b1;
      #(ring_high);
      clk_ring = 1'b0;
      #(ring_low);
    end
  end

  // Reset edges are kept clear of both clocks' edges and sample points, so
  // the first edge after an assertion is known exactly on both sides.
  function automatic real phase_of(real start, real period);
    real t;
    t = $realtime - start;
    return t - $floor(t / period) * period;
  endfunction

  function automatic bit near_clock_edge();
    real core_phase;
    real ring_phase;
    core_phase = phase_of(core_start, core_period);
    ring_phase = phase_of(ring_start, ring_period);
    if (core_phase < 0.06 || core_phase > core_period - 0.08)
      return 1;
    if (ring_phase < 0.06 || ring_phase > ring_period - 0.12)
      return 1;
    if (core_phase > core_high - 0.06 && core_phase < core_high + 0.03)
      return 1;
    if (ring_phase > ring_high - 0.06 && ring_phase < ring_high + 0.03)
      return 1;
    return 0;
  endfunction

  task automatic step_off_edges();
    while (near_clock_edge())
      #0.013;
  endtask

  // RESET HISTORY
  bit     core_judge;                // outputs are judged once the first reset has acted
  bit     ring_judge;
  real    core_reset_assert_time [$];
  real    core_reset_release_time [$];
  real    ring_reset_assert_time;
  longint core_reset_count;
  longint ring_reset_count;

  task automatic assert_resets(bit core, bit ring);
    step_off_edges();
    if (core) begin
      rst_core_n = 1'b0;
      core_reset_assert_time.push_back($realtime);
      core_reset_release_time.push_back(1.0e18);
    end
    if (ring) begin
      rst_ring_n = 1'b0;
      ring_reset_assert_time = $realtime;
    end
  endtask

  task automatic release_resets(bit core, bit ring);
    step_off_edges();
    if (core) begin
      rst_core_n = 1'b1;
      core_reset_release_time[core_reset_release_time.size() - 1] = $realtime;
    end
    if (ring)
      rst_ring_n = 1'b1;
  endtask

  // Minimum length: both counts of clock edges must fit inside the pulse.
  function automatic real minimum_reset_ns();
    real core_ns;
    real ring_ns;
    core_ns = ResetCoreCycles * core_period;
    ring_ns = ResetRingCycles * ring_period;
    return (core_ns > ring_ns) ? core_ns : ring_ns;
  endfunction

  task automatic pulse_resets(bit core, bit ring);
    assert_resets(core, ring);
    #(minimum_reset_ns());
    release_resets(core, ring);
  endtask

  // CLUSTER MODELS
  localparam int DealRing    = 0;
  localparam int DealReverse = 1;
  localparam int DealTwo     = 2;
  localparam int DealFixed   = 3;
  localparam int DealHold    = 4;
  localparam int DealScatter = 5;
  localparam int DealSpread  = 6;        // number s to cluster s mod 8
  localparam int DealShift   = 7;        // ring order, turned by deal_shift clusters every 64 numbers

  // Completions whose outcome the run reads back through the counters itself
  localparam byte unsigned OutProbe = 8'h80;

  typedef struct packed {
    logic [4:0]  domain;
    logic [11:0] seq;
    logic [31:0] ready_cycle;
    logic [7:0]  outcome;            // zero: the model judges it
  } completion_t;

  typedef struct packed {
    logic [4:0]  domain;
    logic [11:0] seq;
  } number_t;

  completion_t cluster_queue [Tiles][$];
  number_t     held_numbers [$];
  int          deal_mode [Domains];
  int          deal_cluster [Domains];
  int          deal_shift;
  bit          withhold [Domains][SeqSpace];
  bit          domain_stalled [Domains];
  int          cluster_latency;
  int          cluster_jitter;
  int          cluster_pause_percent;
  longint      completions_transferred;
  longint      probes_transferred [Tiles];
  longint      cluster_transfers [Tiles];
  bit          cpl_presented [Tiles];
  completion_t cpl_current [Tiles];

  // A hash of domain and number picks the cluster of each scattered number.
  function automatic int scatter_target(int domain, int unsigned seq);
    logic [15:0] mix;
    mix = 16'(seq * 16'h9E37) ^ 16'(domain * 16'h85EB);
    mix = mix ^ (mix >> 7) ^ (mix >> 11);
    return mix[2:0];
  endfunction

  function automatic int deal_target(int domain, int unsigned seq);
    int run;
    run = (seq >> 3) & 7;
    case (deal_mode[domain])
      DealRing:    return run;
      DealReverse: return 7 - run;
      DealTwo:     return run & 1;
      DealFixed:   return deal_cluster[domain];
      DealScatter: return scatter_target(domain, seq);
      DealSpread:  return seq & 7;
      DealShift:   return (run + deal_shift * int'((seq >> 6) & 7)) & 7;
      default:     return -1;
    endcase
  endfunction

  function automatic void deal_number(int domain, int unsigned seq, int cluster, int latency);
    completion_t entry;
    model.deal(domain, seq, cluster);
    entry.domain = domain[4:0];
    entry.seq = seq[11:0];
    entry.ready_cycle = 32'(core_cycle + latency);
    entry.outcome = 8'd0;
    cluster_queue[cluster].push_back(entry);
  endfunction

  function automatic void push_completion(int cluster, int domain, int unsigned seq, byte unsigned outcome,
                                         int delay = 0);
    completion_t entry;
    entry.domain = domain[4:0];
    entry.seq = seq[11:0];
    entry.ready_cycle = 32'(core_cycle + delay);
    entry.outcome = outcome;
    cluster_queue[cluster].push_back(entry);
  endfunction

  // KEPT HEAD TRACKING
  // The bench sees a beat's passes only through what they release. The
  // descriptors and completions of one beat's domains are logged here, and
  // the tests turn them into pass cycles and kept heads afterwards.
  typedef struct packed {
    logic [2:0]  tile;
    logic [4:0]  domain;
    logic [11:0] first;
    logic [3:0]  run;
    logic [31:0] cycle;
  } release_log_t;

  typedef struct packed {
    logic [2:0]  tile;
    logic [4:0]  domain;
    logic [11:0] seq;
    logic [7:0]  outcome;
    logic [31:0] cycle;
  } completion_log_t;

  bit              track_on;
  int              track_beat;
  release_log_t    release_log [$];
  completion_log_t completion_log [$];

  function automatic void track_release(logic [31:0] data);
    release_log_t entry;
    entry.tile = data[23:21];
    entry.domain = data[4:0];
    entry.first = data[16:5];
    entry.run = data[20:17];
    entry.cycle = 32'(core_cycle);
    release_log.push_back(entry);
  endfunction

  function automatic void track_completion(int tile, int domain, int unsigned seq, byte unsigned outcome);
    completion_log_t entry;
    entry.tile = tile[2:0];
    entry.domain = domain[4:0];
    entry.seq = seq[11:0];
    entry.outcome = outcome;
    entry.cycle = 32'(core_cycle);
    completion_log.push_back(entry);
  endfunction

  // LOAD BALANCER
  typedef struct packed {
    logic [15:0] id;
    logic [4:0]  domain;
    logic [4:0]  count;
  } request_t;

  typedef struct packed {
    logic [31:0] due;
    logic [31:0] cycle;
    logic [15:0] id;
    logic [4:0]  domain;
    logic [4:0]  count;
  } answer_due_t;

  localparam int NoId = 16'hFFFF;

  request_t    directed_requests [$];
  answer_due_t answers_due [$];
  bit          lb_auto;
  bit          lb_domain_on [Domains];
  int          lb_count;
  bit          lb_random_count;
  bit          lb_whole_runs;          // requests deal whole runs, each to a cluster with room
  int          lb_threshold;
  int          lb_pointer;
  int          lb_pending [Domains];
  int          promised [Tiles];
  int          request_id_next;
  bit          answer_done [65536];
  bit          answer_granted [65536];
  int unsigned answer_first [65536];
  longint      answer_cycle [65536];
  longint      request_cycle [65536];
  bit          req_presented;
  request_t    req_current;
  int unsigned head_xfer_history [16][Domains];
  int unsigned head_view_history [16][Domains];

  function automatic int cluster_load(int cluster);
    return cluster_queue[cluster].size() + promised[cluster];
  endfunction

  function automatic void promise(int domain, int unsigned first, int count, int sign);
    for (int i = 0; i < count; i++) begin
      int target;
      target = deal_target(domain, seq_add(first, i));
      if (target >= 0)
        promised[target] += sign;
    end
  endfunction

  function automatic bit lb_pick(output request_t request);
    for (int k = 0; k < Domains; k++) begin
      int d;
      int count;
      bit room;
      d = (lb_pointer + k) % Domains;
      if (!lb_domain_on[d] || lb_pending[d] != 0 || domain_stalled[d])
        continue;
      count = lb_random_count ? 1 + random_below(MaxRequest) : lb_count;

      // the rest of the tail's run, and the next run as well where its cluster has room
      if (lb_whole_runs) begin
        int rest;
        int target;
        rest = 8 - int'(model.tail[d] & 7);
        target = deal_target(d, model.tail[d]);
        if (target >= 0 && cluster_load(target) >= lb_threshold)
          continue;
        target = deal_target(d, seq_add(model.tail[d], rest));
        count = rest;
        if (rest + 8 <= lb_count && (target < 0 || cluster_load(target) < lb_threshold))
          count = rest + 8;
      end

      if (model.outstanding(d) + count > WindowSlots)
        continue;
      room = 1;
      for (int i = 0; i < (lb_whole_runs ? 0 : count); i += 8) begin
        int target;
        target = deal_target(d, seq_add(model.tail[d], i));
        if (target >= 0 && cluster_load(target) >= lb_threshold)
          room = 0;
      end
      if (!room)
        continue;
      lb_pointer = (d + 1) % Domains;
      request.id = NoId[15:0];
      request.domain = d[4:0];
      request.count = count[4:0];
      return 1;
    end
    return 0;
  endfunction

  // EGRESS MODELS
  localparam int EgressOpen   = 0;
  localparam int EgressRandom = 1;
  localparam int EgressHeld   = 2;
  localparam int EgressPulse  = 3;       // both ready for egress_open cycles, every egress_period +- egress_spread

  longint domain_descriptors [Domains];
  int     egress_mode [2];
  int     egress_percent;
  int     egress_period;
  int     egress_open;
  int     egress_spread;
  int     pulse_phase;
  int     pulse_length;
  longint rel_transfers [2];
  bit     rel_waiting [2];
  logic [31:0] rel_last_data [2];

  // LIVENESS
  bit     live_enable;
  bit     live_own_port;             // count a domain's wait while its own port accepts
  int     live_timer [Domains];
  int     live_worst;

  // CORE RESET TRACKING
  bit     core_in_reset;             // sampled level at the last edge
  bit     core_reset_seen_prev;
  longint core_reset_edge;           // first edge after the assertion
  bit     core_going_down;           // reset port low, outputs not yet bound low
  longint core_clear_cycle;          // edge at which the model took the reset
  longint core_lost_transfers;
  int     core_fall_worst;
  longint core_release_edge;
  bit     cpl_up [Tiles];
  bit     req_up;
  bit     first_accesses;            // present an access through the next core reset
  int     first_request_domain;
  longint cpl_first_cycle [Tiles];
  longint req_first_cycle;
  longint ready_rise_cycle [Tiles];
  longint req_rise_cycle;

  // FIRST ACCESSES
  // A completion far outside every window is the only kind a cluster may
  // present before anything is granted, so the first completion after a
  // reset is one of those and lands in CPL_RANGE_DROPS.
  function automatic void plant_first_accesses();
    request_t request;
    for (int n = 0; n < Tiles; n++) begin
      cluster_queue[n].delete();
      push_completion(n, (4 * n + 1) % Domains, 2048 + 8 * n + random_below(8), OutRange);
    end
    request.id = request_id_next[15:0];
    request_id_next = (request_id_next + 1) % NoId;
    request.domain = 5'(first_request_domain);
    request.count = 5'(1 + random_below(MaxRequest));
    directed_requests.push_back(request);
    req_first_cycle = -1;
    for (int n = 0; n < Tiles; n++)
      cpl_first_cycle[n] = -1;
  endfunction

  // WINDOW PROBES
  // Accesses of the new number space offered while the ports still accept
  // after the reset port fell. They are lost, so a kept one shows later as
  // a release before its completion or as a tail that is not 0.
  function automatic void plant_window_probes();
    request_t request;
    for (int n = 0; n < Tiles; n++)
      for (int i = 3; i >= 0; i--) begin
        completion_t entry;
        entry.domain = 5'((4 * n + 2) % Domains);
        entry.seq = 12'(i);
        entry.ready_cycle = 32'(core_cycle);
        entry.outcome = OutAccept;
        cluster_queue[n].insert(cpl_presented[n] ? 1 : 0, entry);
      end
    first_request_domain = random_below(Domains);
    request.id = NoId[15:0];
    request.domain = 5'(first_request_domain);
    request.count = 5'(MaxRequest);
    directed_requests.push_front(request);
  endfunction

  function automatic void core_reset_agents();
    model.core_reset();
    for (int n = 0; n < Tiles; n++) begin
      cluster_queue[n].delete();
      promised[n] = 0;
      cpl_presented[n] = 0;
    end
    held_numbers.delete();
    directed_requests.delete();
    answers_due.delete();
    req_presented = 0;
    for (int d = 0; d < Domains; d++) begin
      lb_pending[d] = 0;
      live_timer[d] = 0;
      domain_stalled[d] = 0;
      for (int s = 0; s < SeqSpace; s++)
        withhold[d][s] = 0;
      for (int h = 0; h < 16; h++) begin
        head_xfer_history[h][d] = 0;
        head_view_history[h][d] = 0;
      end
    end
    if (first_accesses)
      plant_first_accesses();
  endfunction

  // CORE SAMPLE AND STEP
  logic [7:0]  seen_cpl_ready;
  logic        seen_req_ready;
  logic        seen_ans_valid;
  logic [31:0] seen_ans_data;
  logic [1:0]  seen_rel_valid;
  logic [31:0] seen_rel_data [2];

  function automatic void check_core_reset_outputs();
    for (int n = 0; n < Tiles; n++)
      if (seen_cpl_ready[n] !== 1'b0)
        fail($sformatf("cpl%0d_ready is %b in core reset", n, seen_cpl_ready[n]));
    if (seen_req_ready !== 1'b0)
      fail($sformatf("disp_req_ready is %b in core reset", seen_req_ready));
    if (seen_ans_valid !== 1'b0)
      fail($sformatf("disp_ans_valid is %b in core reset", seen_ans_valid));
    if (seen_ans_data !== 32'd0)
      fail($sformatf("disp_ans_data is %08h in core reset", seen_ans_data));
    for (int p = 0; p < 2; p++) begin
      if (seen_rel_valid[p] !== 1'b0)
        fail($sformatf("rel%0d_valid is %b in core reset", p, seen_rel_valid[p]));
      if (seen_rel_data[p] !== 32'd0)
        fail($sformatf("rel%0d_data is %08h in core reset", p, seen_rel_data[p]));
    end
  endfunction

  function automatic void check_ready_rise();
    for (int n = 0; n < Tiles; n++) begin
      if (cpl_up[n]) begin
        if (seen_cpl_ready[n] !== 1'b1)
          fail($sformatf("cpl%0d_ready is %b outside core reset", n, seen_cpl_ready[n]));
      end else if (seen_cpl_ready[n] === 1'b1) begin
        cpl_up[n] = 1;
        ready_rise_cycle[n] = core_cycle;
      end else if (seen_cpl_ready[n] !== 1'b0) begin
        fail($sformatf("cpl%0d_ready is %b after core reset", n, seen_cpl_ready[n]));
      end else if (core_cycle - core_release_edge >= ReadyRiseCore) begin
        fail($sformatf("cpl%0d_ready still low %0d cycles after core reset", n, core_cycle - core_release_edge));
        cpl_up[n] = 1;
      end
    end
    if (req_up) begin
      if (seen_req_ready !== 1'b1)
        fail($sformatf("disp_req_ready is %b outside core reset", seen_req_ready));
    end else if (seen_req_ready === 1'b1) begin
      req_up = 1;
      req_rise_cycle = core_cycle;
    end else if (seen_req_ready !== 1'b0) begin
      fail($sformatf("disp_req_ready is %b after core reset", seen_req_ready));
    end else if (core_cycle - core_release_edge >= ReadyRiseCore) begin
      fail("disp_req_ready still low 16 cycles after core reset");
      req_up = 1;
    end
  endfunction

  // Latest fall seen, in edges after the first edge that saw the reset port low.
  function automatic void note_core_fall();
    bit high;
    high = (seen_req_ready !== 1'b0) || (seen_ans_valid !== 1'b0) || (seen_rel_valid !== 2'b00);
    for (int n = 0; n < Tiles; n++)
      if (seen_cpl_ready[n] !== 1'b0)
        high = 1;
    if (high && core_cycle - core_reset_edge + 1 > core_fall_worst)
      core_fall_worst = int'(core_cycle - core_reset_edge + 1);
  endfunction

  function automatic void take_release(int port);
    string message;
    logic [31:0] data;
    int domain;
    data = seen_rel_data[port];
    domain = data[4:0];
    message = model.check_release(port, data);
    if (message != "")
      fail(message);
    else if (track_on && domain / 8 == track_beat)
      track_release(data);
    domain_descriptors[domain]++;
    live_timer[domain] = 0;
    rel_transfers[port]++;
  endfunction

  function automatic void take_answer();
    answer_due_t due;
    string message;
    int lo_index;
    int unsigned head_oldest;
    int unsigned head_newest;
    bit granted;
    if (answers_due.size() == 0 || answers_due[0].due != 32'(core_cycle)) begin
      fail($sformatf("answer %08h without a request four cycles before", seen_ans_data));
      return;
    end
    due = answers_due.pop_front();
    lo_index = int'(due.cycle) - HeadLag - 2;
    head_oldest = head_xfer_history[lo_index & 15][due.domain];
    head_newest = head_view_history[(core_cycle - 1) & 15][due.domain];
    if (longint'(lo_index) < core_clear_cycle)
      head_oldest = 0;
    message = model.check_answer(due.domain, due.count, head_oldest, head_newest, seen_ans_data);
    if (message != "") begin
      fail(message);
      granted = seen_ans_data[22];
    end else begin
      granted = seen_ans_data[22];
    end
    if (due.id != NoId[15:0]) begin
      answer_done[due.id] = 1;
      answer_granted[due.id] = granted;
      answer_first[due.id] = seen_ans_data[16:5];
      answer_cycle[due.id] = core_cycle;
    end
    if (message != "")
      return;
    if (due.id == NoId[15:0]) begin
      if (deal_mode[due.domain] != DealHold)
        promise(due.domain, model.tail[due.domain], due.count, -1);
      if (lb_pending[due.domain] > 0)
        lb_pending[due.domain]--;
    end
    if (granted) begin
      int unsigned first;
      first = model.tail[due.domain];
      model.apply_answer(due.domain, due.count, 1);
      for (int i = 0; i < due.count; i++) begin
        int unsigned s;
        int target;
        s = seq_add(first, i);
        target = deal_target(due.domain, s);
        if (target < 0) begin
          number_t held;
          held.domain = due.domain;
          held.seq = s[11:0];
          held_numbers.push_back(held);
        end else begin
          deal_number(due.domain, s, target, cluster_latency + random_below(cluster_jitter + 1));
        end
      end
    end else begin
      model.apply_answer(due.domain, due.count, 0);
    end
  endfunction

  function automatic void take_completion(int cluster);
    completion_t entry;
    byte unsigned outcome;
    string message;
    entry = cpl_current[cluster];
    outcome = entry.outcome;
    completions_transferred++;
    cluster_transfers[cluster]++;
    if (cpl_first_cycle[cluster] < 0)
      cpl_first_cycle[cluster] = core_cycle;
    if (outcome == OutProbe) begin
      probes_transferred[cluster]++;
      return;
    end
    if (outcome == 0)
      outcome = model.judge_completion(cluster, entry.domain, entry.seq);
    if (track_on && entry.domain / 8 == track_beat)
      track_completion(cluster, entry.domain, entry.seq, outcome);
    message = model.record_completion(cluster, entry.domain, entry.seq, outcome);
    if (message != "")
      fail(message);
  endfunction

  function automatic void update_liveness();
    for (int d = 0; d < Domains; d++) begin
      bit accepting;
      accepting = live_own_port ? (rel_ready[d & 1] == 1'b1) : (rel_ready == 2'b11);
      if (!live_enable || !model.head_completed(d)) begin
        live_timer[d] = 0;
      end else if (accepting) begin
        live_timer[d]++;
        if (live_timer[d] > live_worst)
          live_worst = live_timer[d];
        if (live_timer[d] == LivenessCycles + 1)
          fail($sformatf("domain %0d seq %0d completed but not released for %0d cycles", d,
                         model.next_expected[d], LivenessCycles));
      end
    end
  endfunction

  function automatic void record_heads();
    for (int d = 0; d < Domains; d++) begin
      head_xfer_history[core_cycle & 15][d] = model.next_expected[d];
      head_view_history[core_cycle & 15][d] = model.next_expected[d];
    end
    for (int p = 0; p < 2; p++)
      if (seen_rel_valid[p] === 1'b1 && !(rel_ready[p] === 1'b1)) begin
        int d;
        d = seen_rel_data[p][4:0];
        if (seen_rel_data[p][16:5] == model.next_expected[d][11:0])
          head_view_history[core_cycle & 15][d] = seq_add(model.next_expected[d], seen_rel_data[p][20:17]);
      end
  endfunction

  function automatic void core_step();
    bit reset_now;
    bit reset_edge;
    bit judge;
    bit down;
    bit settle;
    bit window;
    bit [7:0] cpl_taken;
    bit req_taken;

    for (int n = 0; n < Tiles; n++)
      seen_cpl_ready[n] = cpl_ready[n];
    seen_req_ready = disp_req_ready;
    seen_ans_valid = disp_ans_valid;
    seen_ans_data = disp_ans_data;
    seen_rel_valid = rel_valid;
    seen_rel_data[0] = rel_data[0];
    seen_rel_data[1] = rel_data[1];

    // reset tracking
    // The outputs sampled at the first edge after the port falls still
    // belong to the old state. From then on the ports may go on for up to
    // ResetFallCycles edges, and every transfer in that time is lost.
    reset_now = (rst_core_n !== 1'b1);
    reset_edge = reset_now && !core_reset_seen_prev;
    if (reset_edge) begin
      core_reset_edge = core_cycle;
      core_reset_count++;
      core_going_down = 1;
      if (first_accesses)
        plant_window_probes();
    end
    judge = core_judge;
    window = core_going_down && core_cycle != core_reset_edge;
    down = core_reset_seen_prev && core_cycle - core_reset_edge >= ResetFallCycles;
    settle = core_going_down && down;
    if (window && !down)
      note_core_fall();
    if (judge && down)
      check_core_reset_outputs();
    if (!reset_now && core_reset_seen_prev) begin
      core_release_edge = core_cycle;
      for (int n = 0; n < Tiles; n++)
        cpl_up[n] = 0;
      req_up = 0;
    end
    if (judge && !reset_now && !core_reset_seen_prev)
      check_ready_rise();

    // releases
    for (int p = 0; p < 2; p++) begin
      if (!judge || down) begin
        rel_waiting[p] = 0;
        continue;
      end
      if (seen_rel_valid[p] !== 1'b0 && seen_rel_valid[p] !== 1'b1)
        fail($sformatf("rel%0d_valid is %b", p, seen_rel_valid[p]));
      if (rel_waiting[p] && !window) begin
        if (seen_rel_valid[p] !== 1'b1)
          fail($sformatf("rel%0d_valid dropped before its transfer", p));
        else if (seen_rel_data[p] !== rel_last_data[p])
          fail($sformatf("rel%0d_data changed from %08h to %08h before its transfer", p, rel_last_data[p],
                         seen_rel_data[p]));
      end
      rel_waiting[p] = 0;
      if (seen_rel_valid[p] === 1'b1) begin
        if (rel_ready[p] == 1'b1) begin
          take_release(p);
        end else begin
          rel_waiting[p] = 1;
          rel_last_data[p] = seen_rel_data[p];
        end
      end
    end

    // answers
    // In the window an answer may be missing, but one that appears must
    // still be right for the state before the reset.
    if (judge && !down) begin
      if (seen_ans_valid === 1'b1)
        take_answer();
      else if (seen_ans_valid !== 1'b0)
        fail($sformatf("disp_ans_valid is %b", seen_ans_valid));
      else if (answers_due.size() != 0 && answers_due[0].due == 32'(core_cycle)) begin
        if (!window)
          fail($sformatf("no answer for the request of domain %0d in cycle %0d", answers_due[0].domain,
                         answers_due[0].cycle));
        void'(answers_due.pop_front());
      end
    end

    // requests
    req_taken = req_presented && seen_req_ready === 1'b1;
    if (req_taken) begin
      answer_due_t due;
      due.due = 32'(core_cycle + AnswerLatency);
      due.cycle = 32'(core_cycle);
      due.id = req_current.id;
      due.domain = req_current.domain;
      due.count = req_current.count;
      answers_due.push_back(due);
      if (req_current.id != NoId[15:0])
        request_cycle[req_current.id] = core_cycle;
      if (req_first_cycle < 0)
        req_first_cycle = core_cycle;
      if (core_going_down)
        core_lost_transfers++;
    end

    // completions
    // One taken after the port fell is lost, so the model never sees it.
    for (int n = 0; n < Tiles; n++) begin
      cpl_taken[n] = cpl_presented[n] && seen_cpl_ready[n] === 1'b1;
      if (cpl_taken[n] && core_going_down)
        core_lost_transfers++;
      else if (cpl_taken[n])
        take_completion(n);
    end

    record_heads();
    update_liveness();

    // the model takes the reset once the outputs are bound low
    if (settle) begin
      core_going_down = 0;
      core_clear_cycle = core_cycle;
      core_reset_agents();
      cpl_taken = '1;
      req_taken = 1;
    end
    core_reset_seen_prev = reset_now;

    // next completions
    for (int n = 0; n < Tiles; n++) begin
      if (cpl_taken[n] && !settle && cluster_queue[n].size() != 0)
        void'(cluster_queue[n].pop_front());
      if (cpl_presented[n] && !cpl_taken[n])
        continue;
      cpl_presented[n] = 0;
      while (cluster_queue[n].size() != 0 && withhold[cluster_queue[n][0].domain][cluster_queue[n][0].seq]) begin
        domain_stalled[cluster_queue[n][0].domain] = 1;
        void'(cluster_queue[n].pop_front());
      end
      if (cluster_queue[n].size() != 0 && longint'(cluster_queue[n][0].ready_cycle) <= core_cycle + 1
          && (cluster_queue[n][0].outcome != 0 || !random_percent(cluster_pause_percent))) begin
        cpl_presented[n] = 1;
        cpl_current[n] = cluster_queue[n][0];
      end
    end

    // next request
    if (req_taken || !req_presented) begin
      request_t request;
      req_presented = 0;
      if (directed_requests.size() != 0) begin
        req_current = directed_requests.pop_front();
        req_presented = 1;
      end else if (lb_auto && !reset_now && lb_pick(request)) begin
        req_current = request;
        req_presented = 1;
        lb_pending[request.domain]++;
        if (deal_mode[request.domain] != DealHold)
          promise(request.domain, model.tail[request.domain], request.count, 1);
      end
    end
  endfunction

  // Outputs are read at the rising edge before its updates land, and inputs
  // change at the falling edge.
  // The random words are drawn in both idle modes, so that +idle_data=hold
  // leaves the traffic of the run as it is.
  function automatic void core_drive();
    logic [31:0] idle_word;
    for (int n = 0; n < Tiles; n++) begin
      logic [14:0] flags;
      flags = 15'(random_word());
      cpl_valid[n] = cpl_presented[n];
      if (cpl_presented[n]) begin
        cpl_data[n] = completion_word(cpl_current[n].domain, cpl_current[n].seq, flags);
      end else begin
        idle_word = random_word();
        if (!hold_idle_data)
          cpl_data[n] = idle_word;
      end
    end
    disp_req_valid = req_presented;
    if (req_presented) begin
      disp_req_data = request_word(req_current.domain, req_current.count);
    end else begin
      idle_word = random_word();
      if (!hold_idle_data)
        disp_req_data = idle_word[9:0];
    end
    if (egress_mode[0] == EgressPulse || egress_mode[1] == EgressPulse) begin
      pulse_phase++;
      if (pulse_phase >= pulse_length) begin
        pulse_phase = 0;
        pulse_length = egress_period + int'(random_below(2 * egress_spread + 1)) - egress_spread;
      end
    end
    for (int p = 0; p < 2; p++) begin
      case (egress_mode[p])
        EgressOpen:   rel_ready[p] = 1'b1;
        EgressRandom: rel_ready[p] = random_percent(egress_percent);
        EgressPulse:  rel_ready[p] = pulse_phase < egress_open;
        default:      rel_ready[p] = 1'b0;
      endcase
    end
  endfunction

  initial begin : core_loop
    wait (clocks_on);
    forever begin
      @(posedge clk_core);
      core_cycle++;
      core_step();
      @(negedge clk_core);
      core_drive();
    end
  end

  // RING DRIVER AND MONITOR
  localparam int MaxTickets    = 8192;
  localparam int TicketQueued  = 0;
  localparam int TicketSent    = 1;
  localparam int TicketDone    = 2;
  localparam int TicketLost    = 3;
  localparam int NoTicket      = -1;

  typedef struct packed {
    logic        gap;                // one idle ring cycle instead of a word
    logic        start;
    logic [15:0] data;
    logic [31:0] ticket;
  } ring_word_t;

  ring_word_t  ring_send [$];
  int          ring_expect [$];
  int          ticket_next;
  int          ticket_status [MaxTickets];
  logic [15:0] ticket_header [MaxTickets];
  logic [15:0] ticket_word [MaxTickets];
  bit          ticket_pass [MaxTickets];
  logic [15:0] ticket_response [MaxTickets];
  logic [15:0] ticket_data [MaxTickets];
  bit          ticket_error [MaxTickets];
  real         ticket_in_time [MaxTickets];
  real         ticket_out_time [MaxTickets];
  longint      ticket_in_cycle [MaxTickets];
  longint      ticket_out_cycle [MaxTickets];

  bit          ring_presented;
  ring_word_t  ring_current;
  int          ring_out_percent;
  bit          ring_reset_seen_prev;
  longint      ring_reset_edge;
  bit          ring_going_down;
  longint      ring_lost_words;
  int          ring_fall_worst;
  bit          ring_in_up;
  longint      ring_release_cycle;
  longint      ring_rise_cycle;
  bit          monitor_have_header;
  logic [15:0] monitor_header;
  longint      ring_frames_out;

  // Bits 9 and 8 of a request header are ignored by the block.
  function automatic int ring_post(int node, bit write, byte unsigned address, int unsigned value,
                                   logic [1:0] ignored = 2'b00);
    int ticket;
    ring_word_t word;
    ticket = ticket_next;
    ticket_next = (ticket_next + 1) % MaxTickets;
    ticket_status[ticket] = TicketQueued;
    ticket_header[ticket] = ring_header(node, write, 0, 0, address) | {6'd0, ignored, 8'd0};
    ticket_word[ticket] = value[15:0];
    ticket_pass[ticket] = (node > TopNode);
    word.gap = 0;
    word.start = 1;
    word.data = ticket_header[ticket];
    word.ticket = ticket;
    ring_send.push_back(word);
    word.start = 0;
    word.data = value[15:0];
    ring_send.push_back(word);
    return ticket;
  endfunction

  // A frame that the block passes on unchanged, such as a response.
  function automatic int ring_post_frame(logic [15:0] header, logic [15:0] data);
    int ticket;
    ring_word_t word;
    ticket = ticket_next;
    ticket_next = (ticket_next + 1) % MaxTickets;
    ticket_status[ticket] = TicketQueued;
    ticket_header[ticket] = header;
    ticket_word[ticket] = data;
    ticket_pass[ticket] = 1;
    word.gap = 0;
    word.start = 1;
    word.data = header;
    word.ticket = ticket;
    ring_send.push_back(word);
    word.start = 0;
    word.data = data;
    ring_send.push_back(word);
    return ticket;
  endfunction

  function automatic void ring_post_raw(bit start, logic [15:0] data);
    ring_word_t word;
    word.gap = 0;
    word.start = start;
    word.data = data;
    word.ticket = 32'(NoTicket);
    ring_send.push_back(word);
  endfunction

  function automatic void ring_post_gap(int cycles);
    ring_word_t word;
    word.gap = 1;
    word.start = 0;
    word.data = 0;
    word.ticket = 32'(NoTicket);
    for (int i = 0; i < cycles; i++)
      ring_send.push_back(word);
  endfunction

  // Error policy of a core register frame from the core reset history: an
  // error is required when a reset covered the frame's whole flight and
  // forbidden when no reset came near it.
  function automatic int core_error_policy(real time_in, real time_out);
    bit covered;
    bit near;
    covered = 0;
    near = 0;
    for (int i = 0; i < core_reset_assert_time.size(); i++) begin
      real reset_start;
      real reset_end;
      reset_start = core_reset_assert_time[i];
      reset_end = core_reset_release_time[i];
      if (reset_start <= time_in - 40.0 && reset_end >= time_out)
        covered = 1;
      if (reset_start <= time_out && reset_end + 40.0 >= time_in)
        near = 1;
    end
    if (covered)
      return 1;
    if (near)
      return 2;
    return 0;
  endfunction

  function automatic void ring_check_frame(logic [15:0] header, logic [15:0] data);
    int ticket;
    int kind;
    int node;
    logic [15:0] request;
    bit error;
    ring_frames_out++;
    if (ring_expect.size() == 0) begin
      fail($sformatf("ring frame %04h %04h leaves with no frame outstanding", header, data));
      return;
    end
    ticket = ring_expect.pop_front();
    request = ticket_header[ticket];
    ticket_out_time[ticket] = $realtime;
    ticket_out_cycle[ticket] = ring_cycle;
    ticket_response[ticket] = header;
    ticket_data[ticket] = data;
    ticket_status[ticket] = TicketDone;
    if (ticket_pass[ticket]) begin
      if (header !== request || data !== ticket_word[ticket])
        fail($sformatf("ring frame %04h %04h passed on as %04h %04h", request, ticket_word[ticket], header, data));
      ticket_error[ticket] = 0;
      return;
    end
    if (header[15:12] !== request[15:12] || header[11] !== request[11] || header[7:0] !== request[7:0]
        || header[10] !== 1'b1 || header[8] !== 1'b0 || $isunknown(header)) begin
      fail($sformatf("ring request %04h answered with header %04h", request, header));
      return;
    end
    error = header[9];
    ticket_error[ticket] = error;
    if (error && data !== 16'h0000)
      fail($sformatf("ring request %04h: error response carries data %04h", request, data));
    if ($isunknown(data))
      fail($sformatf("ring request %04h: response data %04h unknown", request, data));
    node = request[15:12];
    kind = register_kind(node, request[7:0]);
    if (kind == KindUnknown) begin
      if (!error)
        fail($sformatf("ring request %04h to an unknown address answered without error", request));
    end else if (kind & KindRing) begin
      if (error)
        fail($sformatf("ring request %04h to a ring register answered with error", request));
    end else begin
      int policy;
      policy = core_error_policy(ticket_in_time[ticket], ticket_out_time[ticket]);
      if (policy == 1 && !error)
        fail($sformatf("ring request %04h crossed a whole core reset without error", request));
      if (policy == 0 && error)
        fail($sformatf("ring request %04h answered with error outside core reset", request));
    end
  endfunction

  function automatic void ring_reset_agents();
    while (ring_expect.size() != 0) begin
      int ticket;
      ticket = ring_expect.pop_front();
      ticket_status[ticket] = TicketLost;
    end
    monitor_have_header = 0;
    model.ring_reset();
  endfunction

  function automatic void ring_step();
    bit reset_now;
    bit reset_edge;
    bit down;
    bit in_taken;
    logic seen_in_ready;
    logic seen_out_valid;
    logic seen_out_start;
    logic [15:0] seen_out_data;

    seen_in_ready = ring_in_ready;
    seen_out_valid = ring_out_valid;
    seen_out_start = ring_out_start;
    seen_out_data = ring_out_data;

    // reset tracking
    // Frames in flight may still leave until the outputs are bound low, and
    // are lost from then on.
    reset_now = (rst_ring_n !== 1'b1);
    reset_edge = reset_now && !ring_reset_seen_prev;
    if (reset_edge) begin
      ring_reset_edge = ring_cycle;
      ring_reset_count++;
      ring_going_down = 1;
    end
    down = ring_reset_seen_prev && ring_cycle - ring_reset_edge >= ResetFallCycles;
    if (ring_going_down && !down && ring_cycle != ring_reset_edge
        && (seen_in_ready !== 1'b0 || seen_out_valid !== 1'b0)
        && ring_cycle - ring_reset_edge + 1 > ring_fall_worst)
      ring_fall_worst = int'(ring_cycle - ring_reset_edge + 1);

    // reset rules
    if (ring_judge) begin
      if (down) begin
        if (seen_in_ready !== 1'b0)
          fail($sformatf("ring_in_ready is %b in ring reset", seen_in_ready));
        if (seen_out_valid !== 1'b0)
          fail($sformatf("ring_out_valid is %b in ring reset", seen_out_valid));
        if (seen_out_start !== 1'b0 || seen_out_data !== 16'h0000)
          fail($sformatf("ring_out_start %b ring_out_data %04h in ring reset", seen_out_start, seen_out_data));
      end else begin
        if (!reset_now && !ring_in_up) begin
          if (seen_in_ready === 1'b1) begin
            ring_in_up = 1;
            ring_rise_cycle = ring_cycle;
          end
          else if (ring_cycle - ring_release_cycle >= ReadyRiseRing) begin
            fail("ring_in_ready still low 8 ring cycles after ring reset");
            ring_in_up = 1;
          end
        end
        if ($isunknown(seen_in_ready) || $isunknown(seen_out_valid))
          fail($sformatf("ring_in_ready %b ring_out_valid %b unknown", seen_in_ready, seen_out_valid));
      end
    end
    if (!reset_now && ring_reset_seen_prev) begin
      ring_release_cycle = ring_cycle;
      ring_in_up = 0;
    end

    // words in
    in_taken = ring_presented && !ring_current.gap && seen_in_ready === 1'b1;
    if (in_taken && ring_going_down)
      ring_lost_words++;
    if (ring_presented && ring_current.gap)
      in_taken = 1;
    if (in_taken && !ring_current.gap && ring_current.start && int'(ring_current.ticket) != NoTicket) begin
      int ticket;
      ticket = ring_current.ticket;
      ticket_status[ticket] = TicketSent;
      ticket_in_time[ticket] = $realtime;
      ticket_in_cycle[ticket] = ring_cycle;
      ring_expect.push_back(ticket);
    end

    // words out
    if (ring_judge && !down && seen_out_valid === 1'b1 && ring_out_ready == 1'b1) begin
      if ($isunknown(seen_out_start) || $isunknown(seen_out_data))
        fail($sformatf("ring_out word %b %04h unknown", seen_out_start, seen_out_data));
      else if (seen_out_start) begin
        if (monitor_have_header)
          fail($sformatf("ring_out header %04h after header %04h", seen_out_data, monitor_header));
        monitor_have_header = 1;
        monitor_header = seen_out_data;
      end else if (!monitor_have_header) begin
        fail($sformatf("ring_out data word %04h without a header", seen_out_data));
      end else begin
        monitor_have_header = 0;
        ring_check_frame(monitor_header, seen_out_data);
      end
    end

    if (ring_going_down && down) begin
      ring_going_down = 0;
      ring_reset_agents();
    end
    ring_reset_seen_prev = reset_now;

    // next word
    if (in_taken || !ring_presented) begin
      ring_presented = 0;
      if (ring_send.size() != 0) begin
        ring_current = ring_send.pop_front();
        ring_presented = 1;
      end
    end
  endfunction

  function automatic void ring_drive();
    ring_in_valid = ring_presented && !ring_current.gap;
    if (ring_in_valid || !hold_idle_data) begin
      ring_in_start = ring_presented ? ring_current.start : 1'b0;
      ring_in_data = ring_presented ? ring_current.data : 16'h0000;
    end
    ring_out_ready = random_percent(ring_out_percent);
  endfunction

  initial begin : ring_loop
    wait (clocks_on);
    forever begin
      @(posedge clk_ring);
      ring_cycle++;
      ring_step();
      @(negedge clk_ring);
      ring_drive();
    end
  end

  // WAITING
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles) @(posedge clk_ring);
  endtask

  task automatic ring_wait(int ticket, int limit = 600);
    longint start;
    start = ring_cycle;
    while (ticket_status[ticket] == TicketQueued || ticket_status[ticket] == TicketSent) begin
      @(posedge clk_ring);
      if (ring_cycle - start > limit) begin
        fail($sformatf("ring request %04h got no response in %0d ring cycles", ticket_header[ticket], limit));
        ticket_status[ticket] = TicketLost;
        ring_expect.delete();
      end
    end
  endtask

  task automatic ring_access(int node, bit write, byte unsigned address, int unsigned value,
                             output int unsigned data, output bit error);
    int ticket;
    ticket = ring_post(node, write, address, value);
    ring_wait(ticket);
    data = ticket_data[ticket];
    error = ticket_error[ticket] || ticket_status[ticket] != TicketDone;
  endtask

  task automatic ring_read_expect(int node, byte unsigned address, int unsigned expected);
    int unsigned data;
    bit error;
    ring_access(node, 0, address, random_below(65536), data, error);
    if (error)
      fail($sformatf("read of node %0d register %02h answered with error", node, address));
    else if (data != expected)
      fail($sformatf("node %0d register %02h reads %04h, expected %04h", node, address, data, expected));
  endtask

  task automatic ring_write_expect(int node, byte unsigned address, int unsigned value);
    int unsigned data;
    bit error;
    ring_access(node, 1, address, value, data, error);
    if (error)
      fail($sformatf("write of node %0d register %02h answered with error", node, address));
    else if (data != (value & 16'hFFFF))
      fail($sformatf("write of %04h to node %0d register %02h answered %04h", value, node, address, data));
    else
      model.write_register(node, address, value);
  endtask

  // QUIESCE AND AUDIT
  function automatic bit traffic_settled();
    if (directed_requests.size() != 0 || answers_due.size() != 0 || req_presented)
      return 0;
    for (int n = 0; n < Tiles; n++)
      if (cluster_queue[n].size() != 0 || cpl_presented[n])
        return 0;
    for (int d = 0; d < Domains; d++)
      if (!domain_stalled[d] && model.next_expected[d] != model.tail[d])
        return 0;
    return 1;
  endfunction

  task automatic quiesce(int limit = 4000, bit traffic_only = 0);
    longint start;
    lb_auto = 0;
    start = core_cycle;
    while (!traffic_settled()) begin
      @(posedge clk_core);
      if (core_cycle - start > limit) begin
        for (int d = 0; d < Domains; d++)
          if (!domain_stalled[d] && model.next_expected[d] != model.tail[d])
            note($sformatf("domain %0d next expected %0d tail %0d", d, model.next_expected[d], model.tail[d]));
        fail($sformatf("traffic did not settle in %0d cycles", limit));
        return;
      end
    end
    if (!traffic_only)
      wait_core(2 * LapCycles);
  endtask

  // Registers are read back to back, one register of every node in turn.
  // Level 0 reads the error counters and the top's issue counts, level 1
  // adds the accepted completions and refusals, level 2 reads everything.
  localparam int AuditErrors = 0;
  localparam int AuditCounters = 1;
  localparam int AuditAll = 2;

  task automatic audit(int level = AuditErrors);
    int tickets [$];
    int nodes [$];
    byte unsigned addresses [$];
    byte unsigned tile_registers [$];
    byte unsigned top_registers [$];
    int unsigned range_value [Tiles];
    int unsigned dup_value [Tiles];
    longint start;
    start = core_cycle;
    if (level == AuditAll) begin
      tile_registers = '{RegTileId, RegScratch, RegCplAccepted, RegCplRangeDrops, RegCplDupDrops, RegParityErrors,
                         RegDescQueued};
      top_registers = '{RegBlockId, RegScratch, RegLapCycles, RegOriginParityErrors, RegParityInject,
                        RegAllocGrants, RegAllocRefusals, RegRel0Issued, RegRel1Issued};
    end else if (level == AuditCounters) begin
      tile_registers = '{RegCplRangeDrops, RegCplDupDrops, RegParityErrors, RegCplAccepted};
      top_registers = '{RegOriginParityErrors, RegAllocGrants, RegAllocRefusals, RegRel0Issued, RegRel1Issued};
    end else begin
      tile_registers = '{RegCplRangeDrops, RegCplDupDrops, RegParityErrors};
      top_registers = '{RegOriginParityErrors, RegAllocGrants, RegRel0Issued};
    end
    for (int i = 0; i < top_registers.size(); i++)
      for (int node = 0; node < Nodes; node++) begin
        byte unsigned address;
        if (node < TopNode && i >= tile_registers.size())
          continue;
        address = (node < TopNode) ? tile_registers[i] : top_registers[i];
        tickets.push_back(ring_post(node, 0, address, 0));
        nodes.push_back(node);
        addresses.push_back(address);
      end
    for (int i = 0; i < tickets.size(); i++) begin
      string message;
      ring_wait(tickets[i]);
      if (ticket_status[tickets[i]] != TicketDone || ticket_error[tickets[i]]) begin
        fail($sformatf("audit read of node %0d register %02h failed", nodes[i], addresses[i]));
        continue;
      end
      message = model.check_register(nodes[i], addresses[i], ticket_data[tickets[i]]);
      if (message != "")
        fail(message);
      if (nodes[i] < TopNode && addresses[i] == RegCplRangeDrops)
        range_value[nodes[i]] = ticket_data[tickets[i]];
      if (nodes[i] < TopNode && addresses[i] == RegCplDupDrops)
        dup_value[nodes[i]] = ticket_data[tickets[i]];
    end
    for (int n = 0; n < Tiles; n++) begin
      string message;
      message = model.check_drop_total(n, range_value[n], dup_value[n]);
      if (message != "")
        fail(message);
    end
    note($sformatf("audit: %0d registers in %0d cycles, grants %0d refusals %0d, rel0 %0d rel1 %0d", tickets.size(),
                   core_cycle - start, model.grants, model.refusals, model.rel_issued[0], model.rel_issued[1]));
  endtask

  task automatic wait_tickets(int tickets [$]);
    foreach (tickets[i])
      ring_wait(tickets[i]);
  endtask

  task automatic wait_completed(int domain, int unsigned seq, int limit = 2000);
    longint start;
    start = core_cycle;
    while (model.number_state[domain][seq & SeqMask] == NumGranted) begin
      @(posedge clk_core);
      if (core_cycle - start > limit) begin
        fail($sformatf("domain %0d seq %0d never completed", domain, seq));
        return;
      end
    end
  endtask

  task automatic read_lap_cycles(output int unsigned lap);
    bit error;
    ring_access(TopNode, 0, RegLapCycles, 0, lap, error);
    if (error)
      fail("LAP_CYCLES read answered with error");
  endtask

  // LOAD HELPERS
  task automatic request_wait(int domain, int count, output bit granted, output int unsigned first);
    request_t request;
    int id;
    longint resets;
    resets = core_reset_count;
    id = request_id_next;
    request_id_next = (request_id_next + 1) % NoId;
    answer_done[id] = 0;
    request.id = id[15:0];
    request.domain = domain[4:0];
    request.count = count[4:0];
    directed_requests.push_back(request);
    while (!answer_done[id]) begin
      @(posedge clk_core);
      if (core_reset_count != resets) begin
        granted = 0;
        first = 0;
        return;
      end
    end
    granted = answer_granted[id];
    first = answer_first[id];
  endtask

  function automatic int post_request(int domain, int count);
    request_t request;
    int id;
    id = request_id_next;
    request_id_next = (request_id_next + 1) % NoId;
    answer_done[id] = 0;
    request.id = id[15:0];
    request.domain = domain[4:0];
    request.count = count[4:0];
    directed_requests.push_back(request);
    return id;
  endfunction

  task automatic wait_answer(int id);
    longint start;
    start = core_cycle;
    while (!answer_done[id]) begin
      @(posedge clk_core);
      if (core_cycle - start > 100) begin
        fail($sformatf("request %0d never answered", id));
        return;
      end
    end
  endtask

  task automatic wait_released(int domain, int unsigned seq, int limit = 1000);
    longint start;
    start = core_cycle;
    while (seq_diff(seq, model.next_expected[domain]) < 2048) begin
      @(posedge clk_core);
      if (core_cycle - start > limit) begin
        fail($sformatf("domain %0d seq %0d not released in %0d cycles", domain, seq, limit));
        return;
      end
    end
  endtask

  task automatic wait_clusters_idle(int limit = 3000);
    longint start;
    start = core_cycle;
    for (int n = 0; n < Tiles; n++)
      while (cluster_queue[n].size() != 0 || cpl_presented[n]) begin
        @(posedge clk_core);
        if (core_cycle - start > limit) begin
          fail("clusters did not drain");
          return;
        end
      end
  endtask

  function automatic void set_all_domains(int mode, bit on);
    for (int d = 0; d < Domains; d++) begin
      deal_mode[d] = mode;
      lb_domain_on[d] = on;
    end
  endfunction

  function automatic bit all_cpl_up();
    for (int n = 0; n < Tiles; n++)
      if (!cpl_up[n])
        return 0;
    return 1;
  endfunction

  // Two edges first, so that the core loop has seen the release.
  task automatic wait_core_ready();
    longint start;
    wait_core(2);
    start = core_cycle;
    while (!(req_up && all_cpl_up() && rst_core_n === 1'b1)) begin
      @(posedge clk_core);
      if (core_cycle - start > 400) begin
        fail("core ports never came out of reset");
        return;
      end
    end
  endtask

  task automatic wait_ring_ready();
    longint start;
    wait_ring(2);
    start = ring_cycle;
    while (!(ring_in_up && rst_ring_n === 1'b1)) begin
      @(posedge clk_ring);
      if (ring_cycle - start > 100) begin
        fail("ring_in_ready never came out of reset");
        return;
      end
    end
  endtask
