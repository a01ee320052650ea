  // SETUP
  function automatic void bench_defaults();
    error_count = 0;
    core_cycle = 0;
    ring_cycle = 0;
    clocks_on = 0;
    core_judge = 0;
    ring_judge = 0;
    core_reset_count = 0;
    ring_reset_count = 0;
    core_reset_seen_prev = 1;
    ring_reset_seen_prev = 1;
    core_reset_edge = 0;
    core_going_down = 0;
    core_clear_cycle = 0;
    core_lost_transfers = 0;
    core_fall_worst = 0;
    ring_reset_edge = 0;
    ring_going_down = 0;
    ring_lost_words = 0;
    ring_fall_worst = 0;
    core_release_edge = 0;
    ring_release_cycle = 0;
    ring_rise_cycle = -1;
    ring_in_up = 0;
    req_up = 0;
    first_accesses = 0;
    req_first_cycle = -1;
    req_rise_cycle = -1;
    completions_transferred = 0;
    rel_transfers[0] = 0;
    rel_transfers[1] = 0;
    rel_waiting[0] = 0;
    rel_waiting[1] = 0;
    rel_last_data[0] = 0;
    rel_last_data[1] = 0;
    egress_mode[0] = EgressOpen;
    egress_mode[1] = EgressOpen;
    egress_percent = 100;
    egress_period = 12;
    egress_open = 3;
    egress_spread = 1;
    pulse_phase = 0;
    pulse_length = 12;
    live_enable = 1;
    live_own_port = 0;
    live_worst = 0;
    lb_auto = 0;
    lb_count = MaxRequest;
    lb_random_count = 0;
    lb_whole_runs = 0;
    lb_threshold = 24;
    lb_pointer = 0;
    request_id_next = 0;
    req_presented = 0;
    req_current = '0;
    cluster_latency = 12;
    cluster_jitter = 0;
    cluster_pause_percent = 0;
    ticket_next = 0;
    ring_presented = 0;
    ring_current = '0;
    ring_out_percent = 100;
    monitor_have_header = 0;
    monitor_header = 0;
    ring_frames_out = 0;
    deal_shift = 0;
    track_on = 0;
    track_beat = 0;
    for (int n = 0; n < Tiles; n++) begin
      cpl_up[n] = 0;
      cpl_presented[n] = 0;
      cpl_current[n] = '0;
      cpl_first_cycle[n] = -1;
      ready_rise_cycle[n] = -1;
      promised[n] = 0;
      cluster_transfers[n] = 0;
      probes_transferred[n] = 0;
    end
    for (int d = 0; d < Domains; d++) begin
      deal_mode[d] = DealRing;
      deal_cluster[d] = 0;
      lb_domain_on[d] = 0;
      lb_pending[d] = 0;
      live_timer[d] = 0;
      domain_stalled[d] = 0;
      domain_descriptors[d] = 0;
      for (int s = 0; s < SeqSpace; s++)
        withhold[d][s] = 0;
      for (int h = 0; h < 16; h++) begin
        head_xfer_history[h][d] = 0;
        head_view_history[h][d] = 0;
      end
    end
    for (int t = 0; t < MaxTickets; t++)
      ticket_status[t] = TicketDone;
  endfunction

  function automatic void drive_idle();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    cpl_valid = '0;
    for (int n = 0; n < Tiles; n++)
      cpl_data[n] = '0;
    disp_req_valid = 1'b0;
    disp_req_data = '0;
    rel_ready = 2'b11;
    ring_in_valid = 1'b0;
    ring_in_start = 1'b0;
    ring_in_data = '0;
    ring_out_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
  endfunction

  task automatic power_on();
    real hold;
    core_reset_assert_time.push_back(0.0);
    core_reset_release_time.push_back(1.0e18);
    ring_reset_assert_time = 0.0;
    clocks_on = 1;
    hold = minimum_reset_ns() + 2.0 * ring_period;
    #(hold);
    core_judge = 1;
    ring_judge = 1;
    wait_core(2 + random_below(8));
    release_resets(0, 1);
    wait_core(random_below(12));
    release_resets(1, 0);
    wait_core_ready();
    wait_ring_ready();
  endtask

  task automatic finish_run();
    note($sformatf("completions %0d, descriptors %0d + %0d, ring frames %0d, core resets %0d, ring resets %0d, worst wait %0d",
                   completions_transferred, rel_transfers[0], rel_transfers[1], ring_frames_out, core_reset_count,
                   ring_reset_count, live_worst));
    if (core_reset_count > 1 || ring_reset_count > 1)
      note($sformatf("outputs fell within %0d core and %0d ring edges of a reset; %0d core transfers and %0d ring words lost",
                     core_fall_worst, ring_fall_worst, core_lost_transfers, ring_lost_words));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  // MEASUREMENT
  task automatic measure_rate(int window, output int per_kcycle, output int unsigned lap);
    longint start_count;
    longint start_cycle;
    start_count = completions_transferred;
    start_cycle = core_cycle;
    $display("FIGURE steady_start_ns %0d", longint'($realtime));
    wait_core(window / 2);
    read_lap_cycles(lap);
    while (core_cycle - start_cycle < window)
      @(posedge clk_core);
    per_kcycle = int'((completions_transferred - start_count) * 1000 / (core_cycle - start_cycle));
    $display("FIGURE steady_end_ns %0d", longint'($realtime));
  endtask

  task automatic check_lap(int unsigned lap);
    $display("FIGURE token_lap_cycles %0d", lap);
    if (lap != LapCycles)
      fail($sformatf("LAP_CYCLES reads %0d, the token lap is %0d cycles", lap, LapCycles));
  endtask

  function automatic void start_traffic(int mode);
    set_all_domains(mode, 1);
    lb_auto = 1;
  endfunction

  // WORKLOAD
  task automatic test_workload();
    int rate;
    int unsigned lap;
    cluster_latency = 12;
    lb_threshold = 24;
    start_traffic(DealRing);
    wait_core(300);
    measure_rate(2400, rate, lap);
    $display("FIGURE completions_per_kcycle %0d", rate);
    check_lap(lap);
    if (rate < 8000)
      fail($sformatf("%0d completions per 1000 cycles with runs dealt in ring order, 8000 expected", rate));
  endtask

  // WORKLOAD FROM HEADS APART
  // The workload's dealing, cluster latency, load threshold and request size, after traffic has moved
  // every head apart as in the idle and two-tile runs. With tails off the run boundaries, a request of
  // 16 deals parts of three runs, and the workload's room check on every run holds back each domain
  // whose other cluster is full, so clusters starve while the block has room. The load balancer
  // therefore deals whole runs: the rest of the tail's run to a cluster with room, and the next run in
  // the same request where its cluster has room too. +balancer=workload keeps the workload's rules,
  // which miss the rate from heads apart.
  //
  // Settle: at 8 completions a cycle over 32 domains, a domain's 64-slot window turns over every 256
  // cycles. After two turns no number granted while the queues filled is still outstanding.
  localparam int ApartSettleCycles = 2 * WindowSlots * Domains / 8;

  task automatic test_workload_apart();
    int rate;
    int unsigned lap;
    int unsigned tails [Domains];
    int granted;
    string balancer;
    if (!$value$plusargs("balancer=%s", balancer))
      balancer = "whole_runs";
    if (balancer != "whole_runs" && balancer != "workload")
      fail($sformatf("unknown balancer %s", balancer));
    cluster_jitter = 0;
    cluster_pause_percent = 0;
    egress_mode[0] = EgressOpen;
    egress_mode[1] = EgressOpen;
    egress_percent = 100;
    lb_count = MaxRequest;
    lb_random_count = 0;
    spread_heads();
    cluster_latency = 12;
    lb_threshold = 24;
    lb_whole_runs = (balancer == "whole_runs");
    start_traffic(DealRing);
    wait_core(ApartSettleCycles);
    for (int d = 0; d < Domains; d++)
      tails[d] = model.tail[d];
    measure_rate(2400, rate, lap);
    lb_whole_runs = 0;
    granted = 0;
    for (int d = 0; d < Domains; d++)
      if (model.tail[d] != tails[d])
        granted++;
    $display("FIGURE completions_after_traffic_per_kcycle %0d", rate);
    $display("FIGURE domains_granted_after_traffic %0d", granted);
    check_lap(lap);
    if (rate < 8000)
      fail($sformatf("%0d completions per 1000 cycles from heads apart, 8000 expected", rate));
    if (granted != Domains)
      fail($sformatf("%0d of %0d domains granted numbers in the window from heads apart", granted, Domains));
  endtask

  // FULL LAPS
  // A window of 64 numbers whose first completes last is released in one
  // lap as eight runs of 8, one from each tile. Runs are dealt from cluster
  // rotation onwards, so the tiles' queues see other first sequences.
  int laps_done;

  task automatic full_lap(int domain, int rotation);
    int unsigned first;
    int unsigned next;
    longint issued;
    get_numbers(domain, 16, first);
    for (int i = 1; i < 4; i++) begin
      get_numbers(domain, 16, next);
      if (next != seq_add(first, 16 * i))
        fail($sformatf("domain %0d: grant %0d starts at %0d, expected %0d", domain, i, next, seq_add(first, 16 * i)));
    end
    for (int i = 1; i < WindowSlots; i++)
      deal_number(domain, seq_add(first, i), ((i >> 3) + rotation) % Tiles, 1);
    wait_completed(domain, seq_add(first, WindowSlots - 1));
    wait_core(2 * LapCycles);
    issued = domain_descriptors[domain];
    deal_number(domain, first, rotation % Tiles, 0);
    wait_released(domain, seq_add(first, WindowSlots - 1), 4 * LapCycles);
    if (domain_descriptors[domain] - issued != WindowSlots / MaxRun)
      fail($sformatf("domain %0d: %0d completed numbers released in %0d descriptors, not %0d runs of %0d", domain,
                     WindowSlots, domain_descriptors[domain] - issued, WindowSlots / MaxRun, MaxRun));
    laps_done++;
  endtask

  task automatic test_full_laps();
    for (int d = 0; d < Domains; d++)
      deal_mode[d] = DealHold;
    for (int round = 0; round < 8; round++) begin
      laps_done = 0;
      for (int k = 0; k < 8; k++) begin
        automatic int domain = 8 * (round % 4) + k;
        automatic int rotation = round;
        fork
          full_lap(domain, rotation);
        join_none
      end
      while (laps_done < 8)
        @(posedge clk_core);
      held_numbers.delete();
    end
  endtask

  // IDLE
  task automatic test_idle();
    int unsigned lap;
    int unsigned first;
    bit granted;
    $display("FIGURE steady_start_ns %0d", longint'($realtime));
    wait_core(1000);
    read_lap_cycles(lap);
    wait_core(1000);
    $display("FIGURE steady_end_ns %0d", longint'($realtime));
    check_lap(lap);
    if (rel_transfers[0] + rel_transfers[1] != 0)
      fail("descriptors released with no completion");

    // every head and tail still at 0
    set_all_domains(DealRing, 0);
    for (int d = 0; d < Domains; d++) begin
      request_wait(d, 1 + (d % 8), granted, first);
      if (!granted || first != 0)
        fail($sformatf("domain %0d after idle: granted %0d first %0d", d, granted, first));
    end
    quiesce();
    for (int d = 0; d < Domains; d++)
      if (model.next_expected[d] != 1 + (d % 8))
        fail($sformatf("domain %0d released up to %0d", d, model.next_expected[d]));
    test_full_laps();

    // idle after traffic
    spread_heads();
    idle_window("after_traffic", 46);
  endtask

  // A window of whole laps in which nothing may transfer on the core ports.
  task automatic idle_window(string name, int laps);
    longint completions;
    longint descriptors;
    completions = completions_transferred;
    descriptors = rel_transfers[0] + rel_transfers[1];
    $display("FIGURE %s_start_ns %0d", name, longint'($realtime));
    wait_core(laps * LapCycles);
    $display("FIGURE %s_end_ns %0d", name, longint'($realtime));
    if (completions_transferred != completions || rel_transfers[0] + rel_transfers[1] != descriptors)
      fail($sformatf("%0d completions and %0d descriptors in the idle window", completions_transferred - completions,
                     rel_transfers[0] + rel_transfers[1] - descriptors));
  endtask

  // HEADS APART
  // Traffic in ring order takes every domain's head to a target of its own,
  // away from 0 and from every other head, and then drains. Each passing
  // beat then carries eight different heads, as in service.
  int heads_spread;

  task automatic spread_domain(int domain, int unsigned target);
    while (model.tail[domain] != target) begin
      int count;
      bit granted;
      int unsigned first;
      count = seq_diff(target, model.tail[domain]);
      if (count > MaxRequest)
        count = MaxRequest;
      while (model.outstanding(domain) + count > WindowSlots)
        @(posedge clk_core);
      request_wait(domain, count, granted, first);
      if (!granted)
        wait_core(HeadLag);
    end
    heads_spread++;
  endtask

  task automatic spread_heads();
    int unsigned target [Domains];
    bit used [SeqSpace];
    int distinct;
    lb_auto = 0;
    quiesce(4000, 1);
    for (int s = 0; s < SeqSpace; s++)
      used[s] = 0;
    for (int d = 0; d < Domains; d++) begin
      do
        target[d] = seq_add(model.next_expected[d], WindowSlots + random_below(15 * WindowSlots));
      while (target[d] == 0 || used[target[d]]);
      used[target[d]] = 1;
    end
    set_all_domains(DealRing, 0);
    heads_spread = 0;
    for (int d = 0; d < Domains; d++) begin
      automatic int domain = d;
      automatic int unsigned head = target[d];
      fork
        spread_domain(domain, head);
      join_none
    end
    while (heads_spread < Domains)
      @(posedge clk_core);
    quiesce();
    for (int s = 0; s < SeqSpace; s++)
      used[s] = 0;
    distinct = 0;
    for (int d = 0; d < Domains; d++) begin
      if (model.next_expected[d] != target[d])
        fail($sformatf("domain %0d head %0d after the spread, %0d expected", d, model.next_expected[d], target[d]));
      if (model.next_expected[d] != 0 && !used[model.next_expected[d]])
        distinct++;
      used[model.next_expected[d]] = 1;
    end
    $display("FIGURE heads_apart %0d", distinct);
    if (distinct != Domains)
      fail($sformatf("%0d of %0d heads are non-zero and differ from every other", distinct, Domains));
  endtask

  // TWO TILES
  task automatic test_two_tiles();
    int rate;
    int unsigned lap;
    spread_heads();
    for (int n = 0; n < Tiles; n++)
      cluster_transfers[n] = 0;
    cluster_latency = 12;
    lb_threshold = 24;
    start_traffic(DealTwo);
    wait_core(200);
    measure_rate(2400, rate, lap);
    $display("FIGURE two_tiles_completions_per_kcycle %0d", rate);
    check_lap(lap);
    for (int n = 2; n < Tiles; n++)
      if (cluster_transfers[n] != 0)
        fail($sformatf("cluster %0d completed with only clusters 0 and 1 dealt", n));
    if (rate < 1900)
      fail($sformatf("%0d completions per 1000 cycles from two clusters", rate));
  endtask

  // REVERSE
  task automatic test_reverse();
    int rate;
    int unsigned lap;
    cluster_latency = 12;
    lb_threshold = 48;
    start_traffic(DealReverse);
    wait_core(300);
    measure_rate(2000, rate, lap);
    $display("FIGURE reverse_completions_per_kcycle %0d", rate);
    check_lap(lap);
    if (rate < 2000 || rate > 8000)
      fail($sformatf("%0d completions per 1000 cycles against the ring order", rate));

    // scattered numbers
    // Ring order gives each tile the same first-sequence bits and fills its
    // queue eight lanes at a time. Numbers scattered one by one put every
    // lane at every queue entry, with first sequences of all kinds.
    lb_auto = 0;
    quiesce(2000, 1);
    cluster_jitter = 6;
    lb_threshold = 32;
    start_traffic(DealScatter);
    wait_core(1500);

    // runs out of ring order
    deal_out_of_order(2, 4, 3000);
  endtask

  // BEAT PASSES
  // A number completed in cycle n is released by the first pass of its beat
  // that reaches the tile in cycle n + 4 or later. One number completed at
  // each phase of a lap therefore shows the cycle of the tile's pass, and
  // the cycles from the pass to the port. Each tile has a domain of the
  // beat of its own, so the tiles are measured side by side.
  localparam int HopCycles = 5;
  localparam int PassDelayLimit = 20;
  int pass_phase [Tiles];
  int pass_latency [Tiles];
  int passes_measured;

  function automatic longint lap_mod(longint value);
    return ((value % LapCycles) + LapCycles) % LapCycles;
  endfunction

  task automatic measure_tile_pass(int tile, int domain, longint base);
    for (int k = 0; k < LapCycles; k++) begin
      int unsigned first;
      longint due;
      get_numbers(domain, 1, first);
      model.deal(domain, first, tile);
      due = base + LapCycles * ((core_cycle + 2 - base) / LapCycles + 1) + k;
      push_completion(tile, domain, first, 0, int'(due - core_cycle));
      wait_released(domain, first);
    end
    passes_measured++;
  endtask

  task automatic measure_passes(int beat);
    longint base;
    release_log.delete();
    completion_log.delete();
    track_beat = beat;
    track_on = 1;
    base = core_cycle;
    passes_measured = 0;
    for (int n = 0; n < Tiles; n++) begin
      automatic int tile = n;
      fork
        measure_tile_pass(tile, 8 * beat + tile, base);
      join_none
    end
    while (passes_measured < Tiles)
      @(posedge clk_core);
    track_on = 0;

    // one phase only fits every number
    for (int tile = 0; tile < Tiles; tile++) begin
      longint judged [$];
      longint port [$];
      int found;
      foreach (completion_log[i]) begin
        if (completion_log[i].tile != tile[2:0] || completion_log[i].domain != 5'(8 * beat + tile))
          continue;
        foreach (release_log[j])
          if (release_log[j].domain == completion_log[i].domain && release_log[j].first == completion_log[i].seq) begin
            judged.push_back(longint'(completion_log[i].cycle) + 4);
            port.push_back(longint'(release_log[j].cycle));
          end
      end
      found = 0;
      for (int phase = 0; phase < LapCycles; phase++) begin
        longint low;
        longint high;
        low = 1 << 30;
        high = -(1 << 30);
        foreach (judged[i]) begin
          longint delay;
          delay = port[i] - (judged[i] + lap_mod(phase - judged[i]));
          if (delay < low)
            low = delay;
          if (delay > high)
            high = delay;
        end
        if (low == high) begin
          found++;
          pass_phase[tile] = phase;
          pass_latency[tile] = int'(low);
        end
      end
      if (judged.size() != LapCycles || found != 1)
        fail($sformatf("tile %0d: %0d numbers released, %0d pass phases fit them", tile, judged.size(), found));
    end
    for (int tile = 1; tile < Tiles; tile++)
      if (lap_mod(pass_phase[tile] - pass_phase[tile - 1]) != HopCycles)
        fail($sformatf("beat %0d passes tile %0d %0d cycles after tile %0d", beat, tile,
                       lap_mod(pass_phase[tile] - pass_phase[tile - 1]), tile - 1));
    note($sformatf("beat %0d passes tiles at lap phases %p, %p cycles before their descriptors", beat, pass_phase,
                   pass_latency));
  endtask

  // KEPT HEADS
  // A tile's kept head is the head after every release of a pass up to the
  // tile's own last pass before the judging cycle. The head on the token is
  // the head after every release whose tile has handed the beat on. Heads
  // count from the first tracked release, so they never wrap here.
  longint head_pass [8][$];
  longint head_end [8][$];

  function automatic longint head_at(int slot, longint cycle);
    longint head;
    head = 0;
    for (int i = 0; i < head_pass[slot].size() && head_pass[slot][i] <= cycle; i++)
      head = head_end[slot][i];
    return head;
  endfunction

  function automatic void kept_head_figures(int beat, int unsigned base [8], output longint lag_max,
                                            output longint offset_max, output int beyond_window);
    for (int slot = 0; slot < 8; slot++) begin
      head_pass[slot].delete();
      head_end[slot].delete();
    end
    foreach (release_log[i]) begin
      int slot;
      int tile;
      longint ready;
      longint pass;
      slot = release_log[i].domain - 8 * beat;
      tile = release_log[i].tile;
      ready = longint'(release_log[i].cycle) - pass_latency[tile];
      pass = ready - lap_mod(ready - pass_phase[tile]);
      if (ready - pass > PassDelayLimit)
        fail($sformatf("descriptor of domain %0d at cycle %0d left %0d cycles late, so its pass is unknown",
                       release_log[i].domain, release_log[i].cycle, ready - pass));
      if (head_pass[slot].size() != 0 && pass < head_pass[slot][head_pass[slot].size() - 1])
        fail($sformatf("domain %0d: passes out of order at cycle %0d", release_log[i].domain, release_log[i].cycle));
      head_pass[slot].push_back(pass);
      head_end[slot].push_back(((head_end[slot].size() == 0) ? 0 : head_end[slot][head_end[slot].size() - 1])
                               + release_log[i].run);
    end
    lag_max = 0;
    offset_max = 0;
    beyond_window = 0;
    foreach (completion_log[i]) begin
      int slot;
      int tile;
      longint judged;
      longint last_pass;
      longint kept;
      longint carried;
      longint offset;
      if (completion_log[i].outcome != OutAccept)
        continue;
      slot = completion_log[i].domain - 8 * beat;
      tile = completion_log[i].tile;
      judged = longint'(completion_log[i].cycle) + 4;
      last_pass = (judged - 1) - lap_mod(judged - 1 - pass_phase[tile]);
      kept = head_at(slot, last_pass);
      carried = head_at(slot, judged - HopCycles);
      offset = seq_diff(completion_log[i].seq, seq_add(base[slot], int'(kept % SeqSpace)));
      if (carried - kept > lag_max)
        lag_max = carried - kept;
      if (offset > offset_max)
        offset_max = offset;
      if (offset >= WindowSlots)
        beyond_window++;
    end
  endfunction

  // RUNS OUT OF RING ORDER
  // Runs of eight go to the clusters in ring order turned by shift
  // clusters every 64 numbers, with the clusters answering at once, so a
  // tile can hold numbers of the next window while the beat is still
  // passing the tiles after it.
  task automatic deal_out_of_order(int beat, int shift, int cycles);
    int unsigned counts_start [Tiles][3];
    int unsigned counts_end [Tiles][3];
    int unsigned range_before [Tiles];
    int unsigned base [8];
    int unsigned tail_start [8];
    longint released;
    longint granted;
    longint lag_max;
    longint offset_max;
    int beyond_window;
    lb_auto = 0;
    quiesce(4000, 1);
    set_all_domains(DealHold, 0);
    measure_passes(beat);
    quiesce(4000, 1);
    read_tile_counts(counts_start);
    for (int n = 0; n < Tiles; n++)
      range_before[n] = model.range_drops[n];

    for (int slot = 0; slot < 8; slot++) begin
      base[slot] = model.next_expected[8 * beat + slot];
      tail_start[slot] = model.tail[8 * beat + slot];
      deal_mode[8 * beat + slot] = DealShift;
      lb_domain_on[8 * beat + slot] = 1;
    end
    deal_shift = shift;
    cluster_latency = 0;
    cluster_jitter = 3;
    lb_count = MaxRun;
    lb_threshold = 64;
    release_log.delete();
    completion_log.delete();
    track_beat = beat;
    track_on = 1;
    lb_auto = 1;
    wait_core(cycles);
    quiesce();
    track_on = 0;

    // every granted number released, none dropped
    released = 0;
    granted = 0;
    foreach (release_log[i])
      released += release_log[i].run;
    for (int slot = 0; slot < 8; slot++)
      granted += seq_diff(model.tail[8 * beat + slot], tail_start[slot]);
    read_tile_counts(counts_end);
    for (int n = 0; n < Tiles; n++)
      if (counts_end[n][1] != counts_start[n][1] || model.range_drops[n] != range_before[n])
        fail($sformatf("tile %0d dropped %0d completions out of range with runs out of ring order", n,
                       counts_end[n][1] - counts_start[n][1]));
    if (released != granted || granted == 0)
      fail($sformatf("%0d numbers granted and %0d released with runs out of ring order", granted, released));
    kept_head_figures(beat, base, lag_max, offset_max, beyond_window);
    $display("FIGURE out_of_order_numbers %0d", granted);
    $display("FIGURE kept_head_lag_max %0d", lag_max);
    $display("FIGURE completion_offset_max %0d", offset_max);
    $display("FIGURE completions_beyond_window %0d", beyond_window);
    if (lag_max > LapAdvance - MaxRun)
      fail($sformatf("a kept head lagged the token's head by %0d, more than the %0d that seven tiles can release",
                     lag_max, LapAdvance - MaxRun));
    if (lag_max < LapAdvance - 2 * MaxRun)
      fail($sformatf("the largest lag of a kept head was %0d, more than a run short of %0d", lag_max,
                     LapAdvance - MaxRun));
    if (beyond_window == 0)
      fail("no completion lay a window or more beyond its tile's kept head");
    cluster_latency = 12;
    cluster_jitter = 0;
    lb_count = MaxRequest;
  endtask

  // WINDOW
  task automatic request_batch(int domain, int counts [$], output int ids [$]);
    ids.delete();
    foreach (counts[i])
      ids.push_back(post_request(domain, counts[i]));
    foreach (ids[i])
      wait_answer(ids[i]);
    for (int i = 1; i < ids.size(); i++)
      if (request_cycle[ids[i]] != request_cycle[ids[i - 1]] + 1)
        fail("batch requests did not transfer in consecutive cycles");
    foreach (ids[i])
      if (answer_cycle[ids[i]] != request_cycle[ids[i]] + AnswerLatency)
        fail($sformatf("answer %0d cycles after its request", answer_cycle[ids[i]] - request_cycle[ids[i]]));
  endtask

  function automatic void deal_held_ring(int latency);
    while (held_numbers.size() != 0) begin
      number_t number;
      number = held_numbers.pop_front();
      deal_number(number.domain, number.seq, (number.seq >> 3) & 7, latency);
    end
  endfunction

  task automatic expect_answers(int ids [$], bit grants [$], int unsigned firsts [$]);
    foreach (ids[i]) begin
      if (answer_granted[ids[i]] != grants[i])
        fail($sformatf("request %0d of the batch: granted %0d, expected %0d", i, answer_granted[ids[i]], grants[i]));
      if (answer_first[ids[i]] != firsts[i])
        fail($sformatf("request %0d of the batch: first %0d, expected %0d", i, answer_first[ids[i]], firsts[i]));
    end
  endtask

  task automatic test_window();
    int ids [$];
    int unsigned value;
    bit error;

    // full window, refusals and counts out of range, back to back
    deal_mode[3] = DealHold;
    deal_mode[4] = DealHold;
    request_batch(3, '{16, 16, 16, 16, 1, 0, 17, 31, 24}, ids);
    expect_answers(ids, '{1, 1, 1, 1, 0, 0, 0, 0, 0}, '{0, 16, 32, 48, 64, 64, 64, 64, 64});
    request_batch(4, '{0, 17, 16, 16, 16, 2, 10, 5, 4, 1}, ids);
    expect_answers(ids, '{0, 0, 1, 1, 1, 1, 1, 0, 1, 0}, '{0, 0, 0, 16, 32, 48, 50, 60, 60, 64});

    // interleaved domains
    deal_mode[5] = DealHold;
    deal_mode[6] = DealHold;
    ids.delete();
    ids.push_back(post_request(5, 7));
    ids.push_back(post_request(6, 9));
    ids.push_back(post_request(5, 16));
    ids.push_back(post_request(5, 16));
    ids.push_back(post_request(6, 16));
    ids.push_back(post_request(5, 16));
    ids.push_back(post_request(5, 16));
    ids.push_back(post_request(6, 0));
    ids.push_back(post_request(5, 9));
    foreach (ids[i])
      wait_answer(ids[i]);
    expect_answers(ids, '{1, 1, 1, 1, 1, 1, 0, 0, 1}, '{0, 0, 7, 23, 9, 39, 55, 25, 55});

    // release the windows and ask again while heads move
    deal_held_ring(2);
    wait_released(3, 63);
    wait_released(4, 63);
    request_batch(3, '{16, 16, 16, 17, 16, 1}, ids);
    expect_answers(ids, '{1, 1, 1, 0, 1, 0}, '{64, 80, 96, 112, 112, 128});
    deal_held_ring(3);
    for (int i = 0; i < 12; i++) begin
      void'(post_request(3, 1 + random_below(16)));
      void'(post_request(4, 1 + random_below(16)));
      wait_core(random_below(20));
      deal_held_ring(1 + random_below(6));
    end
    wait_core(100);
    deal_held_ring(2);
    quiesce();

    // counter saturation
    ring_write_expect(TopNode, RegAllocRefusals, 16'hFFFE);
    request_batch(7, '{0, 17, 0, 31}, ids);
    ring_read_expect(TopNode, RegAllocRefusals, 16'hFFFF);

    // wrap of the sequence space at full rate, and odd counts
    for (int d = 0; d < Domains; d++)
      deal_mode[d] = DealRing;
    lb_domain_on[10] = 1;
    lb_domain_on[13] = 1;
    lb_threshold = 40;
    lb_auto = 1;
    while (model.released_total[10] < 4200 || model.released_total[13] < 4200) begin
      wait_core(50);
      if (core_cycle > 60000) begin
        fail("sequence wrap not reached");
        break;
      end
    end
    lb_domain_on[21] = 1;
    lb_domain_on[22] = 1;
    lb_random_count = 1;
    wait_core(400);
    if (model.released_total[21] == 0 || model.released_total[22] == 0)
      fail("no releases with random counts");
    ring_access(TopNode, 0, RegAllocGrants, 0, value, error);
    note($sformatf("released %0d and %0d numbers, grants %0d", model.released_total[10], model.released_total[13],
                   value));
  endtask

  // BACKPRESSURE
  localparam int DrainSweepCycles = 600;

  // Every domain is dealt to one cluster and requested one number at a time,
  // so that the tile's shared queue fills with runs of all 32 domains. Both
  // ports then accept for 3 cycles every 11 to 13 cycles, while a beat passes
  // the tile every 11, so the queue leaves full in every cycle of each pass.
  task automatic drain_sweep(int tile);
    for (int d = 0; d < Domains; d++) begin
      deal_mode[d] = DealFixed;
      deal_cluster[d] = tile;
      lb_domain_on[d] = 1;
    end
    lb_count = 1;
    cluster_latency = 2;
    lb_auto = 1;
    wait_core(100);
    live_enable = 0;
    egress_mode[0] = EgressPulse;
    egress_mode[1] = EgressPulse;
    wait_core(DrainSweepCycles);
    egress_mode[0] = EgressOpen;
    egress_mode[1] = EgressOpen;
    lb_auto = 0;
    wait_core(LivenessCycles);
    live_enable = 1;
    quiesce(2000, 1);
  endtask

  task automatic test_backpressure();
    longint port1_before;
    longint port0_before;
    egress_percent = 100;

    // held port within the merge buffers: the other port must not notice
    for (int d = 0; d < Domains; d++) begin
      deal_mode[d] = d[0] ? DealRing : DealFixed;
      deal_cluster[d] = (d >> 1) & 7;
      lb_domain_on[d] = d[0];
    end
    lb_auto = 1;
    wait_core(200);
    egress_mode[0] = EgressHeld;
    live_own_port = 1;
    for (int d = 0; d < 16; d += 2)
      void'(post_request(d, 8));
    port0_before = rel_transfers[0];
    port1_before = rel_transfers[1];
    wait_core(500);
    if (rel_transfers[0] != port0_before)
      fail("port 0 transferred while held");
    note($sformatf("port 1 issued %0d descriptors while port 0 was held", rel_transfers[1] - port1_before));
    if (rel_transfers[1] - port1_before < 250)
      fail($sformatf("port 1 slowed to %0d descriptors in 500 cycles while port 0 was held",
                     rel_transfers[1] - port1_before));
    egress_mode[0] = EgressOpen;
    live_own_port = 0;
    quiesce(2000, 1);

    // long hold past the buffers, with every domain loaded
    start_traffic(DealRing);
    wait_core(150);
    egress_mode[0] = EgressHeld;
    live_enable = 0;
    port1_before = rel_transfers[1];
    wait_core(700);
    note($sformatf("port 1 issued %0d descriptors during a 700-cycle hold of port 0", rel_transfers[1] - port1_before));
    egress_mode[0] = EgressOpen;
    lb_auto = 0;
    wait_core(LivenessCycles);
    live_enable = 1;
    quiesce(2000, 1);

    // the other port held, odd domains bounded
    for (int d = 0; d < Domains; d++) begin
      deal_mode[d] = d[0] ? DealFixed : DealRing;
      deal_cluster[d] = (d >> 1) & 7;
      lb_domain_on[d] = !d[0];
    end
    lb_auto = 1;
    wait_core(150);
    egress_mode[1] = EgressHeld;
    live_own_port = 1;
    for (int d = 1; d < 16; d += 2)
      void'(post_request(d, 8));
    port0_before = rel_transfers[0];
    wait_core(400);
    if (rel_transfers[0] - port0_before < 200)
      fail($sformatf("port 0 slowed to %0d descriptors in 400 cycles while port 1 was held",
                     rel_transfers[0] - port0_before));
    egress_mode[1] = EgressOpen;
    live_own_port = 0;

    // random ready on both ports
    start_traffic(DealRing);
    egress_mode[0] = EgressRandom;
    egress_mode[1] = EgressRandom;
    egress_percent = 60;
    wait_core(700);
    egress_mode[0] = EgressOpen;
    egress_mode[1] = EgressOpen;

    // each tile's queue leaving full at every cycle of a beat's pass
    lb_auto = 0;
    quiesce(2000, 1);
    for (int n = 0; n < Tiles; n++)
      drain_sweep(n);
    lb_count = MaxRequest;
    cluster_latency = 12;
  endtask

  // PARITY
  task automatic inject_parity(int domain);
    int unsigned value;
    bit error;
    longint start;
    ring_access(TopNode, 1, RegParityInject, 16'h8000 | (random_below(1024) << 5) | domain, value, error);
    if (error || value != (16'h8000 | domain))
      fail($sformatf("arming PARITY_INJECT for domain %0d answered %04h, error %0d", domain, value, error));
    start = core_cycle;
    do begin
      wait_core(20);
      ring_access(TopNode, 0, RegParityInject, 0, value, error);
      if (error)
        fail("PARITY_INJECT read answered with error");
      else if (value != (16'h8000 | domain) && value != domain)
        fail($sformatf("PARITY_INJECT reads %04h after arming domain %0d", value, domain));
      if (core_cycle - start > 20 * LapCycles) begin
        fail("PARITY_INJECT never cleared its armed bit");
        break;
      end
    end while (value != domain);
    model.parity_injected(domain);
    model.parity_inject = domain;
  endtask

  task automatic check_parity_counts();
    int tickets [$];
    for (int n = 0; n < Tiles; n++)
      tickets.push_back(ring_post(n, 0, RegParityErrors, 0));
    tickets.push_back(ring_post(TopNode, 0, RegOriginParityErrors, 0));
    wait_tickets(tickets);
    foreach (tickets[i]) begin
      int unsigned expected;
      expected = (i < Tiles) ? model.parity_errors[i] : model.origin_parity_errors;
      if (ticket_error[tickets[i]] || ticket_data[tickets[i]] != expected)
        fail($sformatf("node %0d counts %0d parity errors, expected %0d", i, ticket_data[tickets[i]], expected));
    end
  endtask

  task automatic test_parity();
    for (int d = 0; d < Domains; d++)
      deal_mode[d] = DealRing;
    lb_domain_on[6] = 1;
    lb_domain_on[17] = 1;
    lb_domain_on[28] = 1;
    lb_threshold = 40;
    lb_auto = 1;
    wait_core(200);

    // a domain with nothing to release
    inject_parity(9);
    wait_core(2 * LapCycles);
    check_parity_counts();

    // a busy domain, whose descriptors carry the wrong bit for one lap
    model.parity_watch[6] = 1;
    inject_parity(6);
    wait_core(2 * LapCycles);
    check_parity_counts();
    note($sformatf("domain 6: %0d descriptors with the inverted parity bit", model.parity_block_length[6]));
    if (model.parity_block_length[6] == 0)
      fail("no descriptor of the injected domain carried the inverted parity bit");

    // later laps stay clean
    wait_core(5 * LapCycles);
    check_parity_counts();
    model.parity_watch[17] = 1;
    inject_parity(17);
    wait_core(3 * LapCycles);
  endtask

  // COMPLETIONS
  task automatic get_numbers(int domain, int count, output int unsigned first);
    bit granted;
    request_wait(domain, count, granted, first);
    if (!granted)
      fail($sformatf("domain %0d count %0d refused", domain, count));
    held_numbers.delete();
  endtask

  // The run's first number completes last, so one pass of the tile
  // releases the whole run, and the duplicate lands at a set offset from it.
  task automatic duplicate_during_release(int domain, int cluster, int offset, int position);
    int unsigned first;
    int unsigned duplicate;
    get_numbers(domain, 8, first);
    duplicate = seq_add(first, position);
    for (int i = 1; i < 8; i++)
      deal_number(domain, seq_add(first, i), cluster, 1);
    wait_completed(domain, seq_add(first, 7));
    if (offset < 0)
      push_completion(cluster, domain, duplicate, OutDup);
    deal_number(domain, first, cluster, 0);
    wait_completed(domain, first);
    if (offset >= 0) begin
      wait_core(offset);
      push_completion(cluster, domain, duplicate, OutDup | OutRange);
    end
    wait_released(domain, seq_add(first, 7));
    while (cluster_queue[cluster].size() != 0 || cpl_presented[cluster])
      @(posedge clk_core);
  endtask

  // FORWARDED RANGE CHECK
  // Each event releases one number h of the tile's own domain and sends a
  // pair a set number of cycles after h: a duplicate of h, then h + 128.
  // Judged before the release, the pair is a duplicate and a range drop.
  // Judged after it, h lies behind the kept head and h + 128 is in range,
  // so it is taken. At most one of the pair is ever out of range, whichever
  // cycle the release falls in. The pair's delay steps through more than a
  // lap, and every event starts at the same phase of the token.
  localparam int ProbeEvents = 54;
  int probes_done;

  task automatic forward_probe(int tile, int domain, longint phase_cycle);
    for (int k = 1; k <= ProbeEvents; k++) begin
      int unsigned first;
      longint start;
      get_numbers(domain, 1, first);
      model.deal(domain, first, tile);
      start = phase_cycle + LapCycles * ((core_cycle - phase_cycle) / LapCycles + 1);
      push_completion(tile, domain, first, 0, int'(start - core_cycle));
      push_completion(tile, domain, first, OutProbe, int'(start - core_cycle) + k);
      push_completion(tile, domain, seq_add(first, AcceptRange), OutProbe, int'(start - core_cycle) + k + 1);
      wait_released(domain, first);
      while (cluster_queue[tile].size() != 0 || cpl_presented[tile])
        @(posedge clk_core);
      wait_core(4);
    end
    probes_done++;
  endtask

  task automatic read_tile_counts(output int unsigned counts [Tiles][3]);
    int tickets [$];
    byte unsigned addresses [3];
    addresses = '{RegCplAccepted, RegCplRangeDrops, RegCplDupDrops};
    for (int n = 0; n < Tiles; n++)
      for (int a = 0; a < 3; a++)
        tickets.push_back(ring_post(n, 0, addresses[a], 0));
    wait_tickets(tickets);
    foreach (tickets[i]) begin
      if (ticket_status[tickets[i]] != TicketDone || ticket_error[tickets[i]])
        fail($sformatf("counter read %04h failed", ticket_header[tickets[i]]));
      counts[i / 3][i % 3] = ticket_data[tickets[i]];
    end
  endtask

  // A domain of beat 1 for each tile, so that its h + 64 is never granted
  // before the core reset that ends the run clears the slots these set.
  task automatic forward_probes();
    int unsigned counts_start [Tiles][3];
    int unsigned counts_end [Tiles][3];
    int unsigned model_before [Tiles][3];
    longint phase_cycle;
    lb_auto = 0;
    quiesce(2000, 1);
    read_tile_counts(counts_start);
    for (int n = 0; n < Tiles; n++) begin
      model_before[n] = '{model.accepted[n], model.range_drops[n], model.dup_drops[n]};
      probes_transferred[n] = 0;
    end
    phase_cycle = core_cycle;
    probes_done = 0;
    for (int n = 0; n < Tiles; n++) begin
      automatic int tile = n;
      fork
        forward_probe(tile, 8 + tile, phase_cycle);
      join_none
    end
    while (probes_done < Tiles)
      @(posedge clk_core);
    read_tile_counts(counts_end);
    for (int n = 0; n < Tiles; n++) begin
      int unsigned taken;
      int unsigned ranges;
      int unsigned duplicates;
      taken = counts_end[n][0] - counts_start[n][0] - (model.accepted[n] - model_before[n][0]);
      ranges = counts_end[n][1] - counts_start[n][1] - (model.range_drops[n] - model_before[n][1]);
      duplicates = counts_end[n][2] - counts_start[n][2] - (model.dup_drops[n] - model_before[n][2]);
      note($sformatf("tile %0d: %0d probe pairs, %0d taken, %0d range drops, %0d duplicates", n, ProbeEvents, taken,
                     ranges, duplicates));
      if (probes_transferred[n] != 2 * ProbeEvents || taken + ranges + duplicates != 2 * ProbeEvents)
        fail($sformatf("tile %0d: %0d probe completions counted of %0d sent", n, taken + ranges + duplicates,
                       probes_transferred[n]));
      if (ranges > ProbeEvents || duplicates > ProbeEvents || taken > ProbeEvents)
        fail($sformatf("tile %0d: %0d range drops in %0d pairs, so both of one pair were out of range", n,
                       ranges, ProbeEvents));
      model.accepted[n] = saturate(model.accepted[n] + taken);
      model.range_drops[n] = saturate(model.range_drops[n] + ranges);
      model.dup_drops[n] = saturate(model.dup_drops[n] + duplicates);
    end
    lb_auto = 1;
  endtask

  // Both drop counters of every tile start a few counts short of 65535
  // before the range sweep, which carries them into saturation.
  task automatic set_drop_counters(int unsigned base);
    int tickets [$];
    int unsigned values [$];
    for (int n = 0; n < Tiles; n++)
      for (int a = 0; a < 2; a++) begin
        values.push_back(base + ((base != 0) ? random_below(8) : 0));
        tickets.push_back(ring_post(n, 1, RegCplRangeDrops + a, values[values.size() - 1]));
      end
    wait_tickets(tickets);
    foreach (tickets[i]) begin
      if (ticket_error[tickets[i]] || ticket_data[tickets[i]] != values[i])
        fail($sformatf("write of %04h to node %0d register %02h answered %04h", values[i], i / 2,
                       RegCplRangeDrops + i % 2, ticket_data[tickets[i]]));
      model.write_register(i / 2, RegCplRangeDrops + i % 2, values[i]);
    end
  endtask

  task automatic check_drop_counters();
    int tickets [$];
    for (int n = 0; n < Tiles; n++)
      for (int a = 0; a < 2; a++)
        tickets.push_back(ring_post(n, 0, RegCplRangeDrops + a, 0));
    wait_tickets(tickets);
    foreach (tickets[i]) begin
      string message;
      if (ticket_error[tickets[i]] || ticket_data[tickets[i]] != CounterMax)
        fail($sformatf("node %0d register %02h reads %04h after the range sweep, not saturated", i / 2,
                       RegCplRangeDrops + i % 2, ticket_data[tickets[i]]));
      message = model.check_register(i / 2, RegCplRangeDrops + i % 2, ticket_data[tickets[i]]);
      if (message != "")
        fail(message);
    end
  endtask

  task automatic test_completions();
    int unsigned first;
    int unsigned head;
    for (int d = 0; d < Domains; d++)
      deal_mode[d] = (d < 16) ? DealHold : DealRing;
    for (int d = 16; d < Domains; d++)
      lb_domain_on[d] = 1;
    lb_threshold = 16;
    cluster_latency = 6;
    cluster_jitter = 20;
    cluster_pause_percent = 10;
    egress_mode[0] = EgressRandom;
    egress_mode[1] = EgressRandom;
    egress_percent = 85;
    lb_auto = 1;
    wait_core(150);

    // withheld completion: the domain stalls, slots stay set, others go on
    get_numbers(1, 16, head);
    withhold[1][head] = 1;
    domain_stalled[1] = 1;
    for (int i = 0; i < 8; i++)
      deal_number(1, seq_add(head, i), 2, 1);
    for (int i = 8; i < 16; i++)
      deal_number(1, seq_add(head, i), 3, 1);
    wait_completed(1, seq_add(head, 15));
    wait_core(2 * LapCycles);
    push_completion(2, 1, seq_add(head, 3), OutDup);
    push_completion(2, 1, seq_add(head, 65), OutDup);
    push_completion(2, 1, seq_add(head, 127), OutAccept);
    push_completion(2, 1, seq_add(head, 128), OutRange);
    push_completion(2, 1, seq_add(head, 192), OutRange);
    push_completion(2, 1, seq_add(head, 4095), OutRange);
    push_completion(2, 1, seq_add(head, 2048), OutRange);
    push_completion(3, 1, seq_add(head, 9), OutDup);
    push_completion(3, 1, seq_add(head, 128), OutRange);
    push_completion(3, 1, seq_add(head, 126), OutAccept);
    push_completion(3, 1, seq_add(head, 3000), OutRange);

    // Every tile judges the range edge of the stalled domain in every cycle
    // of two laps, so that some of these meet the pass of its beat. Range and
    // duplicate alternate, so each two-cycle step of the pass sees an offset
    // of 128 to 131 in the first lap and of 128 to 135 in the second.
    lb_auto = 0;
    wait_clusters_idle();
    set_drop_counters(16'hFFE0);
    for (int n = 0; n < Tiles; n++) begin
      int unsigned taken;
      taken = (n == 3) ? 126 : 127;
      if (n != 2 && n != 3)
        push_completion(n, 1, seq_add(head, 127), OutAccept);
      for (int i = 0; i < LapCycles; i++) begin
        push_completion(n, 1, seq_add(head, 128 + ((i < LapCycles / 2) ? i % 4 : i % 8)), OutRange);
        push_completion(n, 1, seq_add(head, taken), OutDup);
      end
    end
    wait_clusters_idle();
    wait_core(8);
    check_drop_counters();
    set_drop_counters(0);
    lb_auto = 1;

    // resends of released numbers
    get_numbers(2, 16, first);
    for (int i = 0; i < 16; i++)
      deal_number(2, seq_add(first, i), 4, 1 + random_below(4));
    wait_released(2, seq_add(first, 15));
    wait_core(LapCycles);
    push_completion(4, 2, seq_add(first, 3), 0);
    push_completion(4, 2, seq_add(first, 15), 0);
    push_completion(4, 2, seq_add(first, 0), 0);
    get_numbers(2, 16, first);
    for (int i = 0; i < 16; i++)
      deal_number(2, seq_add(first, i), 4, 1);
    wait_released(2, seq_add(first, 15));
    if (model.next_expected[1] != head)
      fail($sformatf("stalled domain 1 moved to %0d", model.next_expected[1]));

    // duplicates at every offset around the release of their run
    quiesce(2000, 1);
    egress_percent = 95;
    cluster_pause_percent = 0;
    fork
      for (int offset = -1; offset < 48; offset += 2)
        duplicate_during_release(4, (offset + 1) / 2 % 4, offset, (offset + 1) % 8);
      for (int offset = 0; offset < 48; offset += 2)
        duplicate_during_release(7, 4 + offset / 2 % 4, offset, (offset + 3) % 8);
    join

    // every slot of those tiles taken again after the sweep
    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < 2; k++) begin
        int domain;
        int cluster;
        domain = k ? 7 : 4;
        cluster = k ? round : 4 + round;
        for (int block = 0; block < 4; block++) begin
          get_numbers(domain, 16, first);
          for (int i = 0; i < 16; i++)
            deal_number(domain, seq_add(first, i), cluster, 1 + random_below(2));
        end
      end
      wait_released(4, seq_add(model.tail[4], 4095));
      wait_released(7, seq_add(model.tail[7], 4095));
    end

    forward_probes();

    // counts before a core reset clears them
    quiesce();
    audit(AuditCounters);
    lb_auto = 1;
    wait_core(100 + random_below(200));
    pulse_resets(1, 0);
    wait_core_ready();
    get_numbers(1, 8, first);
    if (first != 0)
      fail($sformatf("domain 1 after core reset starts at %0d", first));
    for (int i = 0; i < 8; i++)
      deal_number(1, seq_add(first, i), 5, 1);
    wait_released(1, 7);
    lb_auto = 1;
    wait_core(200);
  endtask

  // RING
  task automatic test_ring();
    int unsigned data;
    bit error;
    int tickets [$];
    int unsigned values [Nodes];
    int nodes [$];
    byte unsigned addresses [$];
    int unsigned written [$];

    ring_out_percent = 70;

    // scratch everywhere
    for (int node = 0; node < Nodes; node++) begin
      values[node] = random_below(65536);
      tickets.push_back(ring_post(node, 1, RegScratch, values[node], 2'(node % 4)));
    end
    for (int node = 0; node < Nodes; node++)
      tickets.push_back(ring_post(node, 0, RegScratch, 0, 2'(3 - node % 4)));
    wait_tickets(tickets);
    foreach (tickets[i]) begin
      int node;
      node = i % Nodes;
      if (ticket_error[tickets[i]] || ticket_data[tickets[i]] != values[node])
        fail($sformatf("SCRATCH of node %0d answered %04h, wrote %04h", node, ticket_data[tickets[i]], values[node]));
      model.write_register(node, RegScratch, values[node]);
    end

    // counters written and read back
    tickets.delete();
    for (int node = 0; node < Nodes; node++) begin
      int count;
      count = (node < TopNode) ? 2 : 6;
      for (int k = 0; k < count; k++) begin
        byte unsigned address;
        int unsigned value;
        address = (node < TopNode) ? 8'(RegCplAccepted + (node + 2 * k) % 5) : 8'(RegOriginParityErrors + k);
        value = (address == RegParityInject && node == TopNode) ? random_below(32768) : random_below(65536);
        tickets.push_back(ring_post(node, 1, address, value, 2'(random_below(4))));
        nodes.push_back(node);
        addresses.push_back(address);
        written.push_back(value);
      end
    end
    foreach (nodes[i])
      tickets.push_back(ring_post(nodes[i], 0, addresses[i], 0, 2'(random_below(4))));
    wait_tickets(tickets);
    foreach (nodes[i]) begin
      int back;
      int unsigned expected;
      back = tickets[nodes.size() + i];
      expected = (nodes[i] == TopNode && addresses[i] == RegParityInject) ? written[i] & ParityInjectMask : written[i];
      if (ticket_error[tickets[i]] || ticket_data[tickets[i]] != expected)
        fail($sformatf("write of %04h to node %0d register %02h answered %04h", written[i], nodes[i], addresses[i],
                       ticket_data[tickets[i]]));
      if (ticket_error[back] || ticket_data[back] != expected)
        fail($sformatf("node %0d register %02h reads %04h after a write of %04h", nodes[i], addresses[i],
                       ticket_data[back], written[i]));
      model.write_register(nodes[i], addresses[i], written[i]);
    end

    // read-only registers keep their value, unknown addresses answer with error
    tickets.delete();
    for (int node = 0; node < Nodes; node++)
      tickets.push_back(ring_post(node, 1, RegTileId, 16'h5A5A ^ node, 2'(node % 4)));
    tickets.push_back(ring_post(TopNode, 1, RegLapCycles, 16'h1234, 2'b11));
    for (int node = 0; node < Nodes; node++)
      tickets.push_back(ring_post(node, 0, RegTileId, 0));
    tickets.push_back(ring_post(TopNode, 0, RegLapCycles, 0));
    wait_tickets(tickets);
    for (int i = 0; i <= Nodes; i++) begin
      int unsigned expected;
      expected = (i == Nodes) ? LapCycles : (i < TopNode) ? i : BlockId;
      if (ticket_error[tickets[i]] || ticket_data[tickets[i]] != expected)
        fail($sformatf("write to read-only register %04h answered %04h, error %0d", ticket_header[tickets[i]],
                       ticket_data[tickets[i]], ticket_error[tickets[i]]));
      if (ticket_error[tickets[i + Nodes + 1]] || ticket_data[tickets[i + Nodes + 1]] != expected)
        fail($sformatf("read-only register %04h reads %04h after a write", ticket_header[tickets[i + Nodes + 1]],
                       ticket_data[tickets[i + Nodes + 1]]));
    end
    tickets.delete();
    for (int node = 0; node < Nodes; node++) begin
      byte unsigned unknown [6];
      unknown = (node < TopNode) ? '{8'h02, 8'h0F, 8'h15, 8'h80, 8'hFF, 8'h11 + 8'h04} :
                                   '{8'h02, 8'h17, 8'h20, 8'h81, 8'hFF, 8'h0F};
      tickets.push_back(ring_post(node, node[0], unknown[node % 6], 16'hFFFF));
      tickets.push_back(ring_post(node, !node[0], unknown[(node + 3) % 6], 16'hFFFF));
    end
    wait_tickets(tickets);
    foreach (tickets[i])
      if (!ticket_error[tickets[i]])
        fail($sformatf("ring request %04h to an unknown address answered without error", ticket_header[tickets[i]]));

    // frames that pass unchanged, back to back
    tickets.delete();
    for (int node = 9; node < 16; node++) begin
      tickets.push_back(ring_post(node, node[0], 8'(random_below(256)), random_below(65536), 2'(node % 4)));
      tickets.push_back(ring_post_frame(ring_header(node % 9, 1, 1, node[1], 8'(random_below(256))),
                                        16'(random_below(65536))));
      tickets.push_back(ring_post(node % 9, 0, RegScratch, 0));
    end
    wait_tickets(tickets);
    for (int i = 2; i < tickets.size(); i += 3)
      if (ticket_data[tickets[i]] != model.scratch[ticket_header[tickets[i]][15:12]])
        fail($sformatf("SCRATCH of node %0d reads %04h in a stream", ticket_header[tickets[i]][15:12],
                       ticket_data[tickets[i]]));

    // words out of place are dropped
    ring_post_raw(0, 16'h1234);
    tickets.delete();
    tickets.push_back(ring_post(3, 0, RegTileId, 0));
    ring_post_raw(0, 16'h8001);
    ring_post_raw(1, ring_header(5, 1, 0, 0, RegScratch));
    tickets.push_back(ring_post(6, 0, RegTileId, 0));
    ring_post_raw(1, ring_header(2, 1, 0, 0, RegScratch));
    ring_post_gap(3);
    ring_post_raw(1, ring_header(4, 1, 0, 0, RegScratch));
    tickets.push_back(ring_post(TopNode, 0, RegBlockId, 0));
    wait_tickets(tickets);
    if (ticket_data[tickets[0]] != 3 || ticket_data[tickets[1]] != 6 || ticket_data[tickets[2]] != BlockId)
      fail("frames after misplaced words answered wrongly");
    tickets.delete();
    for (int node = 0; node < Nodes; node++)
      tickets.push_back(ring_post(node, 0, RegScratch, 0));
    wait_tickets(tickets);
    foreach (tickets[i])
      if (ticket_data[tickets[i]] != model.scratch[i])
        fail($sformatf("SCRATCH of node %0d reads %04h after misplaced words", i, ticket_data[tickets[i]]));

    // counters a few counts short of 65535, so that the traffic below saturates them
    tickets.delete();
    nodes.delete();
    addresses.delete();
    written.delete();
    for (int node = 0; node < Nodes; node++) begin
      byte unsigned near_full [$];
      near_full = (node < TopNode) ? '{RegCplAccepted, RegDescQueued} : '{RegAllocGrants, RegRel0Issued, RegRel1Issued};
      foreach (near_full[k]) begin
        int unsigned value;
        value = 16'hFFF0 + random_below(12);
        tickets.push_back(ring_post(node, 1, near_full[k], value));
        nodes.push_back(node);
        addresses.push_back(near_full[k]);
        written.push_back(value);
      end
    end
    wait_tickets(tickets);
    foreach (tickets[i]) begin
      if (ticket_error[tickets[i]] || ticket_data[tickets[i]] != written[i])
        fail($sformatf("write of %04h to node %0d register %02h answered %04h", written[i], nodes[i], addresses[i],
                       ticket_data[tickets[i]]));
      model.write_register(nodes[i], addresses[i], written[i]);
    end

    // ring reset in the middle of a frame, with core traffic running
    start_traffic(DealRing);
    lb_threshold = 8;
    for (int trial = 0; trial < 2; trial++) begin
      int cut;
      tickets.delete();
      cut = ring_post(trial * 3, 1, RegScratch, 16'hC0DE);
      ring_send.delete();
      ring_send.push_back('{gap: 0, start: 1, data: ticket_header[cut], ticket: cut});
      ring_post_gap(12);
      ring_send.push_back('{gap: 0, start: 0, data: 16'hC0DE, ticket: 32'(NoTicket)});
      while (ticket_status[cut] == TicketQueued)
        @(posedge clk_ring);
      wait_ring(2 + trial);
      pulse_resets(0, 1);
      tickets.push_back(ring_post(trial * 3 + 1, 0, RegTileId, 0));
      tickets.push_back(ring_post(trial * 3, 0, RegScratch, 0));
      tickets.push_back(ring_post(TopNode, 0, RegScratch, 0));
      wait_tickets(tickets);
      if (ticket_data[tickets[0]] != trial * 3 + 1)
        fail($sformatf("TILE_ID of node %0d after ring reset reads %04h", trial * 3 + 1, ticket_data[tickets[0]]));
      if (ticket_data[tickets[1]] != 0 || ticket_data[tickets[2]] != 0)
        fail("SCRATCH survived a ring reset or took the cut frame");
    end
    lb_auto = 0;
  endtask

  // RESETS
  // One write to a tile counter and one to a top counter are in flight when
  // the reset comes. The reads after it must not take a stale acknowledge.
  task automatic reset_during_access(bit core, bit ring, int offset);
    int tile;
    int tickets [$];
    int after [$];
    int nodes [2];
    byte unsigned addresses [2];
    int unsigned values [2];
    int unsigned olds [2];
    int next_node;
    byte unsigned next_address;
    int unsigned next_value;
    real assert_time;
    real release_time;
    tile = offset % Tiles;
    nodes = '{tile, TopNode};
    addresses = '{RegCplDupDrops, RegOriginParityErrors};
    for (int i = 0; i < 2; i++) begin
      values[i] = 16'h0100 + offset * 2 + i;
      olds[i] = model.register_value(nodes[i], addresses[i]);
      tickets.push_back(ring_post(nodes[i], 1, addresses[i], values[i]));
    end
    while (ticket_status[tickets[0]] == TicketQueued)
      @(posedge clk_ring);
    wait_ring(offset);
    #((offset % 4) * core_period * 1.1);
    assert_time = $realtime;
    pulse_resets(core, ring);
    release_time = $realtime;
    if (core)
      wait_core_ready();
    if (ring)
      wait_ring_ready();
    wait_tickets(tickets);

    next_node = offset[0] ? TopNode : (tile + 3) % Tiles;
    next_address = offset[0] ? RegAllocRefusals : RegCplRangeDrops;
    next_value = 16'h0A00 + offset;
    for (int i = 0; i < 2; i++)
      after.push_back(ring_post(nodes[i], 0, addresses[i], 0));
    after.push_back(ring_post(next_node, 1, next_address, next_value));
    wait_tickets(after);

    for (int i = 0; i < 2; i++) begin
      int unsigned value;
      bit answered;
      bit failed;
      answered = ticket_status[tickets[i]] == TicketDone;
      failed = answered && ticket_error[tickets[i]];
      value = ticket_data[after[i]];
      if (!answered && !ring)
        fail($sformatf("write to node %0d lost across a core reset", nodes[i]));
      if (answered && !failed && ticket_data[tickets[i]] != values[i])
        fail($sformatf("write of %04h to node %0d answered %04h", values[i], nodes[i], ticket_data[tickets[i]]));
      if (ticket_status[after[i]] != TicketDone || ticket_error[after[i]]) begin
        fail($sformatf("read of node %0d after the reset failed", nodes[i]));
        continue;
      end
      if (answered && ticket_in_time[tickets[i]] > release_time) begin
        if (failed || value != values[i])
          fail($sformatf("node %0d register %02h reads %04h after a write of %04h sent after the reset", nodes[i],
                         addresses[i], value, values[i]));
      end else if (core) begin
        bit before_reset;
        before_reset = answered && ticket_out_time[tickets[i]] < assert_time;
        if ((failed || ring || before_reset) ? value != 0 : (value != 0 && value != values[i]))
          fail($sformatf("node %0d register %02h reads %04h after a core reset (write of %04h, %s)", nodes[i],
                         addresses[i], value, values[i], failed ? "error" : answered ? "answered" : "lost"));
      end else begin
        if (answered && !failed ? value != values[i] : (value != olds[i] && value != values[i]))
          fail($sformatf("node %0d register %02h reads %04h after a ring reset (old %04h, write of %04h, %s)",
                         nodes[i], addresses[i], value, olds[i], values[i], answered ? "answered" : "lost"));
      end
      model.write_register(nodes[i], addresses[i], value);
    end
    if (ticket_error[after[2]] || ticket_data[after[2]] != next_value)
      fail($sformatf("access after the reset: write of %04h to node %0d answered %04h", next_value, next_node,
                     ticket_data[after[2]]));
    model.write_register(next_node, next_address, next_value);
  endtask

  task automatic reset_in_traffic(bit core, bit ring);
    int tickets [$];
    int first_frame;
    int unsigned scratch_values [Nodes];
    real assert_time;

    // scratch values that a core reset keeps
    for (int node = 0; node < Nodes; node++) begin
      scratch_values[node] = random_below(65536);
      tickets.push_back(ring_post(node, 1, RegScratch, scratch_values[node]));
      model.write_register(node, RegScratch, scratch_values[node]);
    end
    wait_tickets(tickets);

    start_traffic(DealRing);
    cluster_latency = 4;
    cluster_jitter = 30;
    egress_mode[0] = EgressRandom;
    egress_mode[1] = EgressRandom;
    egress_percent = 90;
    wait_core(200 + random_below(400));

    // frames in flight when the reset comes
    tickets.delete();
    tickets.push_back(ring_post(random_below(Tiles), 0, RegCplAccepted, 0));
    tickets.push_back(ring_post(TopNode, 0, RegAllocGrants, 0));
    tickets.push_back(ring_post(random_below(Nodes), 0, RegScratch, 0));
    while (ring_send.size() != 0 || ring_presented)
      @(posedge clk_ring);
    wait_ring(random_below(6));
    if (core) begin
      lb_auto = 0;
      first_accesses = 1;
    end
    assert_resets(core, ring);
    assert_time = $realtime;
    wait_ring(ResetFallCycles + 2);
    first_frame = ring_post(5, 0, RegTileId, 0);
    tickets.push_back(ring_post(TopNode, 0, RegScratch, 0));
    tickets.push_back(ring_post(2, 0, RegDescQueued, 0));
    #(minimum_reset_ns() - ($realtime - assert_time));
    release_resets(core, ring);
    if (core && !ring)
      tickets.push_back(ring_post(3, 0, RegCplRangeDrops, 0));
    if (core)
      wait_core_ready();
    if (ring)
      wait_ring_ready();
    ring_wait(first_frame);
    if (ticket_status[first_frame] != TicketDone || ticket_data[first_frame] != 5)
      fail("TILE_ID read across the reset answered wrongly");
    if (ring && ticket_in_cycle[first_frame] != ring_rise_cycle)
      fail($sformatf("the frame waiting through the ring reset transferred in ring cycle %0d, ready rose in %0d",
                     ticket_in_cycle[first_frame], ring_rise_cycle));
    wait_tickets(tickets);

    if (core) begin
      wait_core(20);
      for (int n = 0; n < Tiles; n++)
        if (cpl_first_cycle[n] != ready_rise_cycle[n])
          fail($sformatf("cluster %0d: completion waiting through the reset transferred in cycle %0d, ready rose in %0d",
                         n, cpl_first_cycle[n], ready_rise_cycle[n]));
      if (req_first_cycle != req_rise_cycle)
        fail("the request waiting through the reset was not taken when disp_req_ready rose");
      first_accesses = 0;
    end

    // what each reset keeps
    tickets.delete();
    for (int node = 0; node < Nodes; node++)
      tickets.push_back(ring_post(node, 0, RegScratch, 0));
    wait_tickets(tickets);
    foreach (tickets[i])
      if (ticket_error[tickets[i]] || ticket_data[tickets[i]] != model.scratch[i])
        fail($sformatf("SCRATCH of node %0d reads %04h after the reset, expected %04h", i, ticket_data[tickets[i]],
                       model.scratch[i]));
    if (core && ring) begin
      quiesce(2000);
      audit();
    end
    if (core)
      start_traffic(DealRing);
    wait_core(200);
    quiesce(3000, 1);
  endtask

  task automatic reset_sweep(bit core, bit ring, int step);
    int tickets [$];
    int span;
    egress_mode[0] = EgressOpen;
    egress_mode[1] = EgressOpen;

    // length of a core register access around the ring
    tickets.push_back(ring_post(Tiles - 1, 1, RegCplDupDrops, 0));
    tickets.push_back(ring_post(TopNode, 1, RegOriginParityErrors, 0));
    wait_tickets(tickets);
    model.write_register(Tiles - 1, RegCplDupDrops, 0);
    model.write_register(TopNode, RegOriginParityErrors, 0);
    span = int'(ticket_out_cycle[tickets[1]] - ticket_in_cycle[tickets[0]]);
    note($sformatf("two core register writes take %0d ring cycles around the ring", span));
    if (span > 60)
      span = 60;
    for (int offset = seed % step; offset <= span + 1; offset += step)
      reset_during_access(core, ring, offset);
  endtask

  // Core register accesses that reach their nodes during a core reset are
  // answered with an error while the reset lasts.
  task automatic long_core_reset();
    int tickets [$];
    real assert_time;
    lb_auto = 0;
    assert_resets(1, 0);
    assert_time = $realtime;
    wait_ring(ResetFallCycles + 4);
    for (int node = 0; node < Nodes; node++)
      tickets.push_back(ring_post(node, node % 2, (node < TopNode) ? RegCplAccepted : RegAllocGrants, 16'h0123 + node));
    wait_tickets(tickets);
    if ($realtime - assert_time < minimum_reset_ns())
      #(minimum_reset_ns() - ($realtime - assert_time));
    release_resets(1, 0);
    foreach (tickets[i])
      if (ticket_status[tickets[i]] != TicketDone || !ticket_error[tickets[i]] || ticket_data[tickets[i]] != 0)
        fail($sformatf("ring request %04h in a core reset answered %04h, error %0d", ticket_header[tickets[i]],
                       ticket_data[tickets[i]], ticket_error[tickets[i]]));
    wait_core_ready();
  endtask

  // Each domain's head stands away from 0 when the reset comes, so that none
  // of the numbers 0 to 7 lies in range of a kept head left from before it.
  // One request of eight numbers for each domain waits through the reset, in
  // domain order, and every number completes at its own cluster in the cycle
  // after its answer. Every tile then judges a completion of every domain
  // before the token's first pass after the reset can load its kept head.
  task automatic kept_heads_reset(bit ring);
    int ids [Domains];
    int latency;
    int jitter;
    real assert_time;
    lb_auto = 0;
    quiesce(2000, 1);
    for (int d = 0; d < Domains; d++) begin
      deal_mode[d] = DealRing;
      while (model.next_expected[d] < MaxRun || model.next_expected[d] > SeqSpace - AcceptRange) begin
        int unsigned first;
        bit granted;
        request_wait(d, MaxRequest, granted, first);
        if (!granted) begin
          fail($sformatf("domain %0d count %0d refused before the reset", d, MaxRequest));
          break;
        end
        wait_released(d, seq_add(first, MaxRequest - 1));
      end
    end
    quiesce();

    latency = cluster_latency;
    jitter = cluster_jitter;
    assert_resets(1, ring);
    assert_time = $realtime;
    wait_core(ResetFallCycles + 3);
    for (int d = 0; d < Domains; d++) begin
      deal_mode[d] = DealSpread;
      ids[d] = post_request(d, MaxRun);
    end
    cluster_latency = 0;
    cluster_jitter = 0;
    #(minimum_reset_ns() - ($realtime - assert_time));
    release_resets(1, ring);
    wait_core_ready();
    if (ring)
      wait_ring_ready();

    foreach (ids[d]) begin
      wait_answer(ids[d]);
      if (!answer_granted[ids[d]] || answer_first[ids[d]] != 0)
        fail($sformatf("domain %0d after core reset: granted %0d first %0d", d, answer_granted[ids[d]],
                       answer_first[ids[d]]));
      if (request_cycle[ids[d]] != ((d == 0) ? req_rise_cycle : request_cycle[ids[d - 1]] + 1))
        fail($sformatf("request of domain %0d waiting through the reset taken in cycle %0d", d, request_cycle[ids[d]]));
    end
    foreach (ids[d])
      wait_released(d, MaxRun - 1);
    for (int d = 0; d < Domains; d++)
      deal_mode[d] = DealRing;
    cluster_latency = latency;
    cluster_jitter = jitter;
  endtask

  task automatic test_resets(bit core, bit ring);
    reset_in_traffic(core, ring);
    if (core && !ring)
      long_core_reset();
    if (core)
      kept_heads_reset(ring);
    reset_sweep(core, ring, (core && !ring) ? 1 : 4);

    // windows partly full at a second moment
    start_traffic(DealRing);
    cluster_latency = 10;
    cluster_jitter = 40;
    wait_core(150 + random_below(250));
    if (core)
      lb_auto = 0;
    pulse_resets(core, ring);
    if (core)
      wait_core_ready();
    if (ring)
      wait_ring_ready();
    lb_auto = 1;
    wait_core(200);
  endtask

  // MAIN
  initial begin : main
    int unsigned watchdog_us;
    string idle_data;
    drive_idle();
    bench_defaults();
    model = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.909;
    if (!$value$plusargs("idle_data=%s", idle_data))
      idle_data = "random";
    hold_idle_data = (idle_data == "hold");
    random_state = 32'h9E3779B9 ^ (seed * 32'h01000193);
    if (random_state == 0)
      random_state = 1;
    void'(random_word());
    core_high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    core_low = core_period - core_high;
    ring_period = 4.0;
    ring_high = 2.0;
    ring_low = 2.0;
    core_start = 0.2;
    ring_start = 0.1 + random_below(3800) / 1000.0;
    case (test_name)
      "workload", "parity": watchdog_us = 15;
      "workload_apart": watchdog_us = 20;
      default: watchdog_us = 60;
    endcase
    $display("test %s seed %0d core period %0.3f ns ring phase %0.3f ns idle data %s", test_name, seed, core_period,
             ring_start, idle_data);
    if (idle_data != "random" && idle_data != "hold")
      fail($sformatf("unknown idle_data %s", idle_data));
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: %s still running after %0d us", test_name, watchdog_us));
        $finish;
      end
    join_none
    power_on();
    case (test_name)
      "workload":     test_workload();
      "workload_apart": test_workload_apart();
      "idle":         test_idle();
      "two_tiles":    test_two_tiles();
      "reverse":      test_reverse();
      "window":       test_window();
      "backpressure": test_backpressure();
      "parity":       test_parity();
      "completions":  test_completions();
      "ring":         test_ring();
      "reset_core":   test_resets(1, 0);
      "reset_ring":   test_resets(0, 1);
      "reset_both":   test_resets(1, 1);
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    quiesce();
    audit((test_name == "ring") ? AuditAll : (test_name == "completions") ? AuditCounters : AuditErrors);
    finish_run();
  end
