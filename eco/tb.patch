diff -ruN a/tb/paonia_ord_tb.sv b/tb/paonia_ord_tb.sv
--- a/tb/paonia_ord_tb.sv	2026-12-25 19:29:23.264255906 +0000
+++ b/tb/paonia_ord_tb.sv	2026-12-25 19:29:23.273456741 +0000
@@ -32,7 +32,12 @@
   logic [9:0]  scan_in;
   wire  [9:0]  scan_out;
 
+  // A build for another window depth defines ORD_WINDOW_SLOTS, which the model reads too.
+`ifdef ORD_WINDOW_SLOTS
+  paonia_ord #(.WINDOW_SLOTS(`ORD_WINDOW_SLOTS)) dut (
+`else
   paonia_ord dut (
+`endif
     .clk_core       (clk_core),
     .clk_ring       (clk_ring),
     .rst_core_n     (rst_core_n),
@@ -103,6 +108,7 @@
     $display("PORT DIGEST %016h", port_digest);
 
   `include "paonia_ord_tb_agents.svh"
+  `include "paonia_ord_tb_last_drop.svh"
   `include "paonia_ord_tb_tests.svh"
 
 endmodule
diff -ruN a/tb/paonia_ord_tb_agents.svh b/tb/paonia_ord_tb_agents.svh
--- a/tb/paonia_ord_tb_agents.svh	2026-12-25 19:29:23.264509609 +0000
+++ b/tb/paonia_ord_tb_agents.svh	2026-12-25 19:29:23.274813719 +0000
@@ -644,6 +644,7 @@
       cpl_first_cycle[cluster] = core_cycle;
     if (outcome == OutProbe) begin
       probes_transferred[cluster]++;
+      model.completion_unseen(cluster);
       return;
     end
     if (outcome == 0)
@@ -1333,7 +1334,7 @@
     start = core_cycle;
     if (level == AuditAll) begin
       tile_registers = '{RegTileId, RegScratch, RegCplAccepted, RegCplRangeDrops, RegCplDupDrops, RegParityErrors,
-                         RegDescQueued};
+                         RegDescQueued, RegLastDrop, RegLastDropSequence};
       top_registers = '{RegBlockId, RegScratch, RegLapCycles, RegOriginParityErrors, RegParityInject,
                         RegAllocGrants, RegAllocRefusals, RegRel0Issued, RegRel1Issued};
     end else if (level == AuditCounters) begin
diff -ruN a/tb/paonia_ord_tb_last_drop.svh b/tb/paonia_ord_tb_last_drop.svh
--- a/tb/paonia_ord_tb_last_drop.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/paonia_ord_tb_last_drop.svh	2026-12-25 19:29:23.274294787 +0000
@@ -0,0 +1,727 @@
+  // LAST DROP
+  localparam int StreamLength = 120;
+  localparam int TrafficDrops = 24;
+
+  // Both registers of every tile in the mask, read back to back
+  task automatic check_last_drops(logic [7:0] mask = 8'hFF);
+    int tickets [$];
+    for (int n = 0; n < Tiles; n++)
+      if (mask[n]) begin
+        tickets.push_back(ring_post(n, 0, RegLastDrop, random_below(65536)));
+        tickets.push_back(ring_post(n, 0, RegLastDropSequence, random_below(65536)));
+      end
+    wait_tickets(tickets);
+    foreach (tickets[i]) begin
+      int node;
+      byte unsigned address;
+      string message;
+      node = ticket_header[tickets[i]][15:12];
+      address = ticket_header[tickets[i]][7:0];
+      if (ticket_status[tickets[i]] != TicketDone || ticket_error[tickets[i]]) begin
+        fail($sformatf("read of node %0d register %02h answered with error", node, address));
+        continue;
+      end
+      message = model.check_register(node, address, ticket_data[tickets[i]]);
+      if (message != "")
+        fail(message);
+    end
+  endtask
+
+  // A write meets no drop here, so it answers 0 and clears both registers.
+  task automatic clear_last_drops(logic [7:0] mask, bit sequence_register);
+    int tickets [$];
+    int unsigned values [$];
+    for (int n = 0; n < Tiles; n++)
+      if (mask[n]) begin
+        values.push_back((n < 2) ? 16'hFFFF : random_below(65536));
+        tickets.push_back(ring_post(n, 1, sequence_register ? RegLastDropSequence : RegLastDrop,
+                                    values[values.size() - 1]));
+      end
+    wait_tickets(tickets);
+    foreach (tickets[i]) begin
+      int node;
+      byte unsigned address;
+      node = ticket_header[tickets[i]][15:12];
+      address = ticket_header[tickets[i]][7:0];
+      model.write_register(node, address, values[i]);
+      if (ticket_status[tickets[i]] != TicketDone || ticket_error[tickets[i]]
+          || ticket_data[tickets[i]] != model.register_value(node, address))
+        fail($sformatf("write of %04h to node %0d register %02h answered %04h, error %0d", values[i], node, address,
+                       ticket_data[tickets[i]], ticket_error[tickets[i]]));
+    end
+  endtask
+
+  // A drop is held from the edge that ends its judging cycle, four cycles after its transfer.
+  task automatic settle_drops();
+    wait_clusters_idle();
+    wait_core(8);
+  endtask
+
+  task automatic saturate_drop_counters();
+    int tickets [$];
+    for (int n = 0; n < Tiles; n++)
+      for (int a = 0; a < 2; a++)
+        tickets.push_back(ring_post(n, 1, RegCplRangeDrops + a, CounterMax));
+    wait_tickets(tickets);
+    foreach (tickets[i]) begin
+      if (ticket_error[tickets[i]] || ticket_data[tickets[i]] != CounterMax)
+        fail($sformatf("write of %04h to node %0d register %02h answered %04h", CounterMax, i / 2,
+                       RegCplRangeDrops + i % 2, ticket_data[tickets[i]]));
+      model.write_register(i / 2, RegCplRangeDrops + i % 2, CounterMax);
+    end
+  endtask
+
+  // The neighbours of both registers, 0x14 and 0x17, and the accepted count
+  task automatic write_other_registers();
+    int tickets [$];
+    int unsigned values [$];
+    byte unsigned addresses [3];
+    addresses = '{RegCplAccepted, RegDescQueued, 8'h17};
+    for (int n = 0; n < Tiles; n++)
+      foreach (addresses[a]) begin
+        values.push_back(random_below(65536));
+        tickets.push_back(ring_post(n, 1, addresses[a], values[values.size() - 1]));
+      end
+    wait_tickets(tickets);
+    foreach (tickets[i]) begin
+      int node;
+      byte unsigned address;
+      node = i / 3;
+      address = addresses[i % 3];
+      if (address == 8'h17 ? !ticket_error[tickets[i]] : ticket_error[tickets[i]] || ticket_data[tickets[i]] != values[i])
+        fail($sformatf("write of %04h to node %0d register %02h answered %04h, error %0d", values[i], node, address,
+                       ticket_data[tickets[i]], ticket_error[tickets[i]]));
+      model.write_register(node, address, values[i]);
+    end
+  endtask
+
+  // A number ahead of every kept head of the domain by the range or more, but short of a wrap
+  function automatic int unsigned far_number(int domain);
+    return seq_add(model.tail[domain], AcceptRange + random_below(SeqSpace - 2 * AcceptRange - WindowSlots));
+  endfunction
+
+  function automatic void range_drop_everywhere();
+    for (int n = 0; n < Tiles; n++) begin
+      int domain;
+      domain = random_below(Domains);
+      push_completion(n, domain, far_number(domain), 0);
+    end
+  endfunction
+
+  // The tile completes the second of two numbers and not the first, so that another completion
+  // of the second is a duplicate until the first is dealt and releases both.
+  task automatic hold_behind(int tile, int domain, output int unsigned first);
+    deal_mode[domain] = DealHold;
+    get_numbers(domain, 2, first);
+    deal_number(domain, seq_add(first, 1), tile, 1);
+    wait_completed(domain, seq_add(first, 1));
+  endtask
+
+  task automatic release_held(int tile, int domain, int unsigned first);
+    deal_number(domain, first, tile, 1);
+    wait_released(domain, seq_add(first, 1), 2000);
+  endtask
+
+  // WRITE IN THE CYCLE OF A DROP
+  // A write to LAST_DROP_SEQUENCE meets a stream of range drops, one every cycle from the core
+  // edge after its header entered the ring, and answers with the drop of its own cycle. That
+  // drop's place in the stream then times single drops around later writes, so that one lands in
+  // the write's cycle with no drop after it, and both registers must hold it. The single drop
+  // comes inside a stream of accepted completions, because the register block's request
+  // synchronizer is clocked only when the block is busy or a completion is judged, and a lone
+  // drop would move the write by its own edge.
+  task automatic write_during_drops(int tile);
+    int domain;
+    int held_domain;
+    int unsigned base;
+    int unsigned met;
+    int ticket;
+    int trials;
+    bit same;
+    domain = random_below(Domains);
+    held_domain = (domain + 1 + random_below(Domains - 1)) % Domains;
+    base = seq_add(model.tail[domain], AcceptRange);
+    if (seq_diff(0, base) < 2 * StreamLength)
+      base = seq_add(base, 2 * StreamLength);
+
+    // the stream of drops
+    ticket = ring_post(tile, 1, RegLastDropSequence, random_below(65536));
+    while (ticket_status[ticket] == TicketQueued)
+      @(posedge clk_core);
+    for (int k = 0; k < StreamLength; k++)
+      push_completion(tile, domain, seq_add(base, k), 0, k);
+    ring_wait(ticket);
+    settle_drops();
+    met = seq_diff(ticket_data[ticket], base);
+    if (ticket_error[ticket] || met >= StreamLength - 4 || met < 8) begin
+      fail($sformatf("tile %0d: a write in a stream of drops answered %04h, error %0d, not a drop of the stream", tile,
+                     ticket_data[ticket], ticket_error[ticket]));
+      return;
+    end
+    check_last_drops(8'(1 << tile));
+
+    // single drops among accepted completions
+    // The write's cycle moves by a cycle from one write to the next, so the sweep goes on until a
+    // drop has met one.
+    deal_mode[held_domain] = DealHold;
+    same = 0;
+    for (trials = 0; trials < 15 && !same; trials++) begin
+      int offset;
+      byte unsigned address;
+      int unsigned seq;
+      int unsigned word;
+      int unsigned answer;
+      int unsigned first;
+      int unsigned more;
+      int reads [$];
+      int taken;
+      bit held;
+      offset = int'(met) + trials % 5;
+      get_numbers(held_domain, MaxRequest, first);
+      get_numbers(held_domain, 1, more);
+      address = offset[0] ? RegLastDrop : RegLastDropSequence;
+      seq = seq_add(base, StreamLength + trials);
+      word = {1'b1, 1'b0, 1'b1, 8'd0, 5'(domain)};
+      ticket = ring_post(tile, 1, address, random_below(65536));
+      while (ticket_status[ticket] == TicketQueued)
+        @(posedge clk_core);
+      taken = 1;
+      for (int k = int'(met) - 8; k <= int'(met) + 8; k++)
+        if (k == offset)
+          push_completion(tile, domain, seq, 0, k);
+        else
+          deal_number(held_domain, seq_add(first, taken++), tile, k);
+      ring_wait(ticket);
+      settle_drops();
+      reads.push_back(ring_post(tile, 0, RegLastDrop, 0));
+      reads.push_back(ring_post(tile, 0, RegLastDropSequence, 0));
+      wait_tickets(reads);
+      answer = ticket_data[ticket];
+      held = ticket_data[reads[0]] == word && ticket_data[reads[1]] == seq;
+      if (ticket_error[ticket] || (answer != 0 && answer != ((address == RegLastDrop) ? word : seq))) begin
+        fail($sformatf("tile %0d: write to register %02h with a drop %0d cycles after its frame answered %04h",
+                       tile, address, offset, answer));
+        model.completion_unseen(tile);
+      end else if (answer != 0) begin
+        if (!held)
+          fail($sformatf("tile %0d: write to register %02h answered with the drop of its cycle, then read %04h %04h",
+                         tile, address, ticket_data[reads[0]], ticket_data[reads[1]]));
+        same = 1;
+        model.write_meets_drop(tile, domain, seq, OutRange);
+      end else begin
+        model.write_register(tile, address, 0);
+        if (held)
+          model.hold_drop(tile, domain, seq, OutRange);
+      end
+      foreach (reads[i]) begin
+        string message;
+        message = model.check_register(tile, RegLastDrop + i, ticket_data[reads[i]]);
+        if (message != "")
+          fail(message);
+      end
+      deal_number(held_domain, first, tile, 1);
+      wait_released(held_domain, more);
+    end
+    deal_mode[held_domain] = DealRing;
+    note($sformatf("tile %0d: a write met drop %0d of a stream, a single drop met one after %0d writes", tile, met,
+                   trials));
+    if (!same)
+      fail($sformatf("tile %0d: no single drop fell in the cycle of a write", tile));
+  endtask
+
+  // COUNTER WRITE IN THE CYCLE OF A DROP
+  // A write to a drop counter answers with the written value whatever drop meets it, so its cycle
+  // is measured on the counter instead. In a stream of drops of the counter's kind, one every
+  // cycle, the counter ends at the written value plus the drops after the write's cycle. A single
+  // drop of that kind then goes into that cycle and, in the next trial, into the cycle after, which
+  // must count. Drops of the other kind fill the cycles before it, so that the register block is
+  // clocked as in the stream and no drop of the kind follows.
+  // The write's cycle follows the phase at which the header meets the core clock, and that phase
+  // drifts, so each write is held back by ring gaps to the phase of the trial before it. A trial
+  // that misses that phase, or a count that disagrees with the measured cycle, measures again.
+  localparam int CounterTrials = 16;
+  localparam real PhaseSlack = 0.1;
+
+  function automatic real core_phase_at(real when);
+    real cycles;
+    cycles = (when - core_start) / core_period;
+    return cycles - $floor(cycles);
+  endfunction
+
+  function automatic bit near_phase(real first, real second);
+    real distance;
+    distance = first - second;
+    distance = distance - $floor(distance);
+    return distance < PhaseSlack || distance > 1.0 - PhaseSlack;
+  endfunction
+
+  // Ring gap that brings a header posted now nearest to the target phase
+  function automatic int gap_to_phase(real target, real last_phase, longint last_cycle, int lead);
+    real best;
+    int gap;
+    best = 2.0;
+    gap = 0;
+    for (int g = 0; g < 12; g++) begin
+      real phase;
+      real distance;
+      phase = last_phase + (ring_cycle + lead + g - last_cycle) * ring_period / core_period;
+      distance = phase - target;
+      distance = distance - $floor(distance);
+      if (distance > 0.5)
+        distance = 1.0 - distance;
+      if (distance < best) begin
+        best = distance;
+        gap = g;
+      end
+    end
+    return gap;
+  endfunction
+
+  task automatic counter_write_meets_drop(int tile, bit duplicate);
+    byte unsigned address;
+    int dup_domain;
+    int range_domain;
+    int unsigned dup_first;
+    int unsigned dup_seq;
+    int met;
+    real target;
+    real last_phase;
+    longint last_cycle;
+    int lead;
+    bit at_write;
+    bit past_write;
+    int trials;
+    address = duplicate ? RegCplDupDrops : RegCplRangeDrops;
+    dup_domain = random_below(Domains);
+    range_domain = (dup_domain + 1 + random_below(Domains - 1)) % Domains;
+    hold_behind(tile, dup_domain, dup_first);
+    dup_seq = seq_add(dup_first, 1);
+    met = -1;
+    lead = 2;
+    last_cycle = -1;
+    at_write = 0;
+    past_write = 0;
+
+    for (trials = 0; trials < CounterTrials && !(at_write && past_write); trials++) begin
+      int ticket;
+      int unsigned value;
+      int unsigned range_seq;
+      int unsigned count;
+      int unsigned word;
+      int unsigned seq;
+      real phase;
+      longint posted;
+      int gap;
+      int offset;
+      int reads [$];
+
+      // the write, at the phase of the last trial
+      value = random_below(CounterMax - 2 * StreamLength);
+      gap = (last_cycle < 0) ? 0 : gap_to_phase(target, last_phase, last_cycle, lead);
+      posted = ring_cycle;
+      ring_post_gap(gap);
+      ticket = ring_post(tile, 1, address, value);
+      while (ticket_status[ticket] == TicketQueued)
+        @(posedge clk_core);
+      lead = int'(ticket_in_cycle[ticket] - posted) - gap;
+      phase = core_phase_at(ticket_in_time[ticket]);
+      if (met >= 0 && !near_phase(phase, target)) begin
+        met = -1;
+        at_write = 0;
+      end
+
+      // a stream of drops of the kind, or drops of the other kind up to a single one of the kind
+      range_seq = far_number(range_domain);
+      offset = (met < 0) ? -1 : at_write ? met + 1 : met;
+      for (int k = 0; k < ((offset < 0) ? StreamLength : offset + 1); k++)
+        if ((offset < 0 || k == offset) == duplicate)
+          push_completion(tile, dup_domain, dup_seq, 0, k);
+        else
+          push_completion(tile, range_domain, (k == offset) ? range_seq : far_number(range_domain), 0, k);
+      ring_wait(ticket);
+      settle_drops();
+      reads.push_back(ring_post(tile, 0, address, 0));
+      reads.push_back(ring_post(tile, 0, RegLastDrop, 0));
+      reads.push_back(ring_post(tile, 0, RegLastDropSequence, 0));
+      wait_tickets(reads);
+      count = ticket_data[reads[0]];
+      if (ticket_error[ticket] || ticket_data[ticket] != value)
+        fail($sformatf("tile %0d: write of %04h to register %02h among drops answered %04h, error %0d", tile, value,
+                       address, ticket_data[ticket], ticket_error[ticket]));
+
+      // the cycle of the write
+      if (offset < 0) begin
+        if (count <= value || count >= value + StreamLength)
+          fail($sformatf("tile %0d: register %02h read %0d after a write of %0d in a stream of %0d drops", tile,
+                         address, count, value, StreamLength));
+        else
+          met = StreamLength - 1 - int'(count - value);
+      end else if (count != value && count != value + 1) begin
+        fail($sformatf("tile %0d: register %02h read %0d after a write of %0d and one drop", tile, address, count,
+                       value));
+      end else if ((count == value) == (offset == met)) begin
+        at_write |= offset == met;
+        past_write |= offset == met + 1;
+      end else begin
+        met = -1;
+        at_write = 0;
+      end
+
+      // a drop in the write's cycle is held although the counter keeps the write
+      if (offset == met && count == value) begin
+        word = {1'b1, duplicate, !duplicate, 8'd0, 5'(duplicate ? dup_domain : range_domain)};
+        seq = duplicate ? dup_seq : range_seq;
+        if (ticket_data[reads[1]] != word || ticket_data[reads[2]] != seq)
+          fail($sformatf("tile %0d: a drop in the cycle of a write to register %02h left %04h %04h, not %04h %04h",
+                         tile, address, ticket_data[reads[1]], ticket_data[reads[2]], word, seq));
+      end
+      model.write_register(tile, address, count);
+      foreach (reads[i]) begin
+        string message;
+        message = model.check_register(tile, ticket_header[reads[i]][7:0], ticket_data[reads[i]]);
+        if (message != "")
+          fail(message);
+      end
+      target = phase;
+      last_phase = phase;
+      last_cycle = ticket_in_cycle[ticket];
+    end
+    release_held(tile, dup_domain, dup_first);
+    note($sformatf("tile %0d: a write to register %02h met drop %0d of a stream and a single drop after %0d writes",
+                   tile, address, met, trials));
+    if (!(at_write && past_write))
+      fail($sformatf("tile %0d: no single drop fell in the cycle of a write to register %02h", tile, address));
+  endtask
+
+  task automatic test_last_drop();
+    int domains [Tiles];
+    int unsigned firsts [Tiles];
+    lb_auto = 0;
+    cluster_pause_percent = 0;
+    quiesce(4000, 1);
+    set_all_domains(DealRing, 0);
+
+    // a range drop in every tile
+    range_drop_everywhere();
+    settle_drops();
+    check_last_drops();
+
+    // a duplicate replaces it
+    for (int n = 0; n < Tiles; n++) begin
+      domains[n] = 4 * n + random_below(4);
+      hold_behind(n, domains[n], firsts[n]);
+    end
+    for (int n = 0; n < Tiles; n++)
+      push_completion(n, domains[n], seq_add(firsts[n], 1), 0);
+    settle_drops();
+    check_last_drops();
+
+    // two drops in consecutive cycles, the second stands, with both drop counters saturated
+    saturate_drop_counters();
+    for (int n = 0; n < Tiles; n++) begin
+      int domain;
+      domain = random_below(Domains);
+      if (n[0]) begin
+        push_completion(n, domain, far_number(domain), 0);
+        push_completion(n, domains[n], seq_add(firsts[n], 1), 0);
+      end else begin
+        push_completion(n, domains[n], seq_add(firsts[n], 1), 0);
+        push_completion(n, domain, far_number(domain), 0);
+      end
+    end
+    settle_drops();
+    check_last_drops();
+
+    // other writes leave them
+    write_other_registers();
+    check_last_drops();
+    for (int n = 0; n < Tiles; n++)
+      release_held(n, domains[n], firsts[n]);
+    check_last_drops();
+
+    // writes clear both registers, held or not
+    clear_last_drops(8'b01010101, 0);
+    clear_last_drops(8'b10101010, 1);
+    check_last_drops();
+    clear_last_drops(8'hFF, 0);
+    range_drop_everywhere();
+    settle_drops();
+    clear_last_drops(8'hFF, 1);
+    check_last_drops();
+
+    // a write in the cycle of a drop
+    for (int n = 0; n < Tiles; n++)
+      write_during_drops(n);
+
+    // a counter write in the cycle of a drop of its kind
+    counter_write_meets_drop(random_below(Tiles / 2), 1);
+    counter_write_meets_drop(Tiles / 2 + random_below(Tiles / 2), 1);
+    counter_write_meets_drop(random_below(Tiles / 2), 0);
+    counter_write_meets_drop(Tiles / 2 + random_below(Tiles / 2), 0);
+    set_all_domains(DealRing, 0);
+  endtask
+
+  // CORE RESET
+  localparam int EdgeTiles = 3;
+
+  task automatic test_last_drop_reset();
+    int tickets [$];
+    real assert_time;
+    logic [7:0] refused;
+    logic [7:0] answered;
+    int first_refused [EdgeTiles];
+    lb_auto = 0;
+    cluster_pause_percent = 0;
+    quiesce(4000, 1);
+    set_all_domains(DealRing, 0);
+
+    // accesses in a long core reset answer with error, and the reset clears both registers
+    range_drop_everywhere();
+    settle_drops();
+    check_last_drops();
+    assert_resets(1, 0);
+    assert_time = $realtime;
+    wait_ring(ResetFallCycles + 4);
+    for (int n = 0; n < Tiles; n++) begin
+      tickets.push_back(ring_post(n, 0, RegLastDrop, 0));
+      tickets.push_back(ring_post(n, 1, RegLastDropSequence, random_below(65536)));
+      tickets.push_back(ring_post(n, 1, RegLastDrop, random_below(65536)));
+      tickets.push_back(ring_post(n, 0, RegLastDropSequence, 0));
+    end
+    wait_tickets(tickets);
+    if ($realtime - assert_time < minimum_reset_ns())
+      #(minimum_reset_ns() - ($realtime - assert_time));
+    release_resets(1, 0);
+    foreach (tickets[i])
+      if (ticket_status[tickets[i]] != TicketDone || !ticket_error[tickets[i]] || ticket_data[tickets[i]] != 0)
+        fail($sformatf("ring request %04h in a core reset answered %04h, error %0d", ticket_header[tickets[i]],
+                       ticket_data[tickets[i]], ticket_error[tickets[i]]));
+    wait_core_ready();
+    check_last_drops();
+
+    // a ring reset keeps them
+    range_drop_everywhere();
+    settle_drops();
+    check_last_drops();
+    pulse_resets(0, 1);
+    wait_ring_ready();
+    check_last_drops();
+
+    // drops in a ring reset are taken
+    // They clock the register block while the ring reset holds, with no ring access to open it.
+    assert_resets(0, 1);
+    for (int n = 0; n < Tiles; n++) begin
+      int domain;
+      domain = random_below(Domains);
+      push_completion(n, domain, far_number(domain), 0, 30 + n);
+    end
+    #(minimum_reset_ns());
+    release_resets(0, 1);
+    wait_ring_ready();
+    settle_drops();
+    check_last_drops();
+
+    // accesses as a core reset ends
+    // Tiles 0 to 2 hold a drop when the reset starts, and each gets one access whose header enters
+    // the ring lead ring cycles before the reset port rises. The lead grows a ring cycle a trial
+    // until every one of them has refused an access, so the trial before that carries the first
+    // access that its tile takes after the reset.
+    refused = 0;
+    answered = 0;
+    for (int lead = 0; refused[EdgeTiles - 1:0] != '1 && lead < 60; lead++) begin
+      real hold;
+      range_drop_everywhere();
+      settle_drops();
+      hold = lead * ring_period + 20.0;
+      if (hold < minimum_reset_ns())
+        hold = minimum_reset_ns();
+      tickets.delete();
+      assert_resets(1, 0);
+      #(hold - lead * ring_period);
+      for (int n = 0; n < EdgeTiles; n++)
+        tickets.push_back(ring_post(n, (lead + n) % 2, ((lead + n) % 4 < 2) ? RegLastDrop : RegLastDropSequence,
+                                    random_below(65536)));
+      #(lead * ring_period);
+      release_resets(1, 0);
+      wait_core_ready();
+      wait_tickets(tickets);
+      foreach (tickets[i]) begin
+        byte unsigned address;
+        address = ticket_header[tickets[i]][7:0];
+        if (ticket_status[tickets[i]] != TicketDone) begin
+          fail($sformatf("ring request %04h at the end of a core reset got no response", ticket_header[tickets[i]]));
+        end else if (ticket_error[tickets[i]]) begin
+          if (!refused[i])
+            first_refused[i] = lead;
+          refused[i] = 1;
+        end else begin
+          answered[i] = 1;
+          if (ticket_data[tickets[i]] != 0)
+            fail($sformatf("ring request %04h sent %0d ring cycles before a core reset ended answered %04h",
+                           ticket_header[tickets[i]], lead, ticket_data[tickets[i]]));
+          if (ticket_header[tickets[i]][11])
+            model.write_register(i, address, 0);
+        end
+      end
+    end
+    note($sformatf("accesses at the end of a core reset: first refused %p ring cycles ahead in tiles 0 to %0d",
+                   first_refused, EdgeTiles - 1));
+    if (refused[EdgeTiles - 1:0] != '1 || answered[EdgeTiles - 1:0] != '1)
+      fail("the accesses did not reach both sides of the end of a core reset in every tile swept");
+    check_last_drops();
+
+    // the first completion after a reset is a drop
+    first_accesses = 1;
+    pulse_resets(1, 0);
+    wait_core_ready();
+    settle_drops();
+    first_accesses = 0;
+    check_last_drops();
+  endtask
+
+  // DROPS IN TRAFFIC
+  // Behind the completion that the cluster presents now, so that traffic surrounds it
+  function automatic void cut_in(int cluster, int domain, int unsigned seq);
+    completion_t entry;
+    entry.domain = domain[4:0];
+    entry.seq = seq[11:0];
+    entry.ready_cycle = 32'(core_cycle);
+    entry.outcome = 0;
+    cluster_queue[cluster].insert((cluster_queue[cluster].size() != 0) ? 1 : 0, entry);
+  endfunction
+
+  // Domains 24 to 31 carry no traffic and give the drops, the others run in ring order.
+  task automatic test_last_drop_traffic();
+    int unsigned lap;
+    lb_auto = 0;
+    cluster_pause_percent = 0;
+    quiesce(4000, 1);
+    for (int d = 0; d < Domains; d++) begin
+      deal_mode[d] = (d < 24) ? DealRing : DealHold;
+      lb_domain_on[d] = d < 24;
+    end
+    cluster_latency = 12;
+    cluster_jitter = 4;
+    lb_threshold = 24;
+    lb_auto = 1;
+    wait_core(300);
+
+    for (int k = 0; k < TrafficDrops; k++) begin
+      int tile;
+      int domain;
+      int unsigned seq;
+      int unsigned first;
+      bit duplicate;
+      longint start;
+      tile = random_below(Tiles);
+      domain = 24 + random_below(8);
+      duplicate = random_below(2);
+      if (duplicate) begin
+        hold_behind(tile, domain, first);
+        seq = seq_add(first, 1);
+      end else begin
+        seq = far_number(domain);
+      end
+      cut_in(tile, domain, seq);
+      start = core_cycle;
+      while (!(model.last_held[tile] && model.last_domain[tile] == domain && model.last_sequence[tile] == seq)) begin
+        @(posedge clk_core);
+        if (core_cycle - start > 2000) begin
+          fail($sformatf("tile %0d: the drop of domain %0d seq %0d never transferred", tile, domain, seq));
+          break;
+        end
+      end
+      wait_core(8);
+      check_last_drops(8'(1 << tile));
+      if (duplicate)
+        release_held(tile, domain, first);
+      if (k % 4 == 3) begin
+        clear_last_drops(8'(1 << tile), k[2]);
+        check_last_drops(8'(1 << tile));
+      end
+    end
+
+    // the token still laps in 44 cycles
+    read_lap_cycles(lap);
+    if (lap != LapCycles)
+      fail($sformatf("LAP_CYCLES reads %0d after drops in traffic, the token lap is %0d cycles", lap, LapCycles));
+    lb_auto = 0;
+    set_all_domains(DealRing, 0);
+  endtask
+
+  // RANGE LIMIT
+  // Every tile takes completions from WINDOW_SLOTS + 64 to 143 numbers ahead of its kept head, one at
+  // a time. Each must leave its domain and sequence in both last-drop registers, and together they
+  // must step the range drop count and not the accepted count. At 32 slots the span starts at 96,
+  // inside the range of a 64-slot tile. Traffic then carries each domain's head past the span, where
+  // a slot set by one of them would release a number that was never completed.
+  localparam int RangeSpanEnd = 2 * LapAdvance + 16;
+
+  task automatic check_range_registers();
+    int tickets [$];
+    byte unsigned addresses [4];
+    addresses = '{RegCplAccepted, RegCplRangeDrops, RegLastDrop, RegLastDropSequence};
+    for (int n = 0; n < Tiles; n++)
+      foreach (addresses[a])
+        tickets.push_back(ring_post(n, 0, addresses[a], 0));
+    wait_tickets(tickets);
+    foreach (tickets[i]) begin
+      string message;
+      int node;
+      byte unsigned address;
+      node = i / 4;
+      address = addresses[i % 4];
+      if (ticket_status[tickets[i]] != TicketDone || ticket_error[tickets[i]]) begin
+        fail($sformatf("read of node %0d register %02h answered with error", node, address));
+        continue;
+      end
+      message = model.check_register(node, address, ticket_data[tickets[i]]);
+      if (message != "")
+        fail(message);
+    end
+  endtask
+
+  task automatic test_window_range();
+    int domains [Tiles];
+    int unsigned heads [Tiles];
+    longint start;
+    bit behind;
+    lb_auto = 0;
+    cluster_pause_percent = 0;
+    quiesce(4000, 1);
+    set_all_domains(DealRing, 0);
+
+    // one completion a tile across the span, each judged before the next
+    for (int n = 0; n < Tiles; n++) begin
+      domains[n] = 4 * n + random_below(4);
+      heads[n] = model.next_expected[domains[n]];
+    end
+    for (int ahead = AcceptRange; ahead < RangeSpanEnd; ahead++) begin
+      for (int n = 0; n < Tiles; n++)
+        push_completion(n, domains[n], seq_add(heads[n], ahead), 0);
+      settle_drops();
+      check_last_drops();
+    end
+    check_range_registers();
+    note($sformatf("completions %0d to %0d ahead of the kept head, %0d slots", AcceptRange, RangeSpanEnd - 1,
+                   WindowSlots));
+
+    // the heads past the span
+    set_all_domains(DealRing, 1);
+    lb_auto = 1;
+    start = core_cycle;
+    do begin
+      wait_core(50);
+      behind = 0;
+      for (int n = 0; n < Tiles; n++)
+        if (seq_diff(model.next_expected[domains[n]], heads[n]) < RangeSpanEnd)
+          behind = 1;
+      if (core_cycle - start > 20000) begin
+        fail("traffic did not carry every probed head past the span in 20000 cycles");
+        break;
+      end
+    end while (behind);
+    lb_auto = 0;
+    quiesce(4000, 1);
+    set_all_domains(DealRing, 0);
+  endtask
diff -ruN a/tb/paonia_ord_tb_tests.svh b/tb/paonia_ord_tb_tests.svh
--- a/tb/paonia_ord_tb_tests.svh	2026-12-25 19:29:23.264812004 +0000
+++ b/tb/paonia_ord_tb_tests.svh	2026-12-25 19:29:23.274950740 +0000
@@ -1342,7 +1342,7 @@
     tickets.delete();
     for (int node = 0; node < Nodes; node++) begin
       byte unsigned unknown [6];
-      unknown = (node < TopNode) ? '{8'h02, 8'h0F, 8'h15, 8'h80, 8'hFF, 8'h11 + 8'h04} :
+      unknown = (node < TopNode) ? '{8'h02, 8'h0F, 8'h17, 8'h80, 8'hFF, 8'h1F} :
                                    '{8'h02, 8'h17, 8'h20, 8'h81, 8'hFF, 8'h0F};
       tickets.push_back(ring_post(node, node[0], unknown[node % 6], 16'hFFFF));
       tickets.push_back(ring_post(node, !node[0], unknown[(node + 3) % 6], 16'hFFFF));
@@ -1737,14 +1737,60 @@
   endtask
 
   // MAIN
+  task automatic run_test(string name);
+    case (name)
+      "workload":          test_workload();
+      "workload_apart":    test_workload_apart();
+      "idle":              test_idle();
+      "two_tiles":         test_two_tiles();
+      "reverse":           test_reverse();
+      "window":            test_window();
+      "backpressure":      test_backpressure();
+      "parity":            test_parity();
+      "completions":       test_completions();
+      "ring":              test_ring();
+      "reset_core":        test_resets(1, 0);
+      "reset_ring":        test_resets(0, 1);
+      "reset_both":        test_resets(1, 1);
+      "last_drop":         test_last_drop();
+      "last_drop_reset":   test_last_drop_reset();
+      "last_drop_traffic": test_last_drop_traffic();
+      "window_range":      test_window_range();
+      default:             fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
+  function automatic int watchdog_of(string name);
+    case (name)
+      "":                  return 0;
+      "workload", "parity": return 15;
+      "workload_apart":    return 20;
+      "last_drop_traffic": return 20;
+      default:             return 60;
+    endcase
+  endfunction
+
+  function automatic int audit_of(string name);
+    case (name)
+      "ring", "last_drop", "last_drop_reset", "last_drop_traffic", "window_range": return AuditAll;
+      "completions":       return AuditCounters;
+      default:             return AuditErrors;
+    endcase
+  endfunction
+
+  // A run can go on with a second test (+then=NAME), which lets the sign-off's
+  // twelve runs hold more tests than twelve.
   initial begin : main
     int unsigned watchdog_us;
     string idle_data;
+    string then_name;
     drive_idle();
     bench_defaults();
     model = new();
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    if (!$value$plusargs("then=%s", then_name))
+      then_name = "";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     if (!$value$plusargs("period_ns=%f", core_period))
@@ -1763,13 +1809,11 @@
     ring_low = 2.0;
     core_start = 0.2;
     ring_start = 0.1 + random_below(3800) / 1000.0;
-    case (test_name)
-      "workload", "parity": watchdog_us = 15;
-      "workload_apart": watchdog_us = 20;
-      default: watchdog_us = 60;
-    endcase
+    watchdog_us = watchdog_of(test_name) + watchdog_of(then_name);
     $display("test %s seed %0d core period %0.3f ns ring phase %0.3f ns idle data %s", test_name, seed, core_period,
              ring_start, idle_data);
+    if (then_name != "")
+      $display("then test %s", then_name);
     if (idle_data != "random" && idle_data != "hold")
       fail($sformatf("unknown idle_data %s", idle_data));
     fork
@@ -1780,23 +1824,12 @@
       end
     join_none
     power_on();
-    case (test_name)
-      "workload":     test_workload();
-      "workload_apart": test_workload_apart();
-      "idle":         test_idle();
-      "two_tiles":    test_two_tiles();
-      "reverse":      test_reverse();
-      "window":       test_window();
-      "backpressure": test_backpressure();
-      "parity":       test_parity();
-      "completions":  test_completions();
-      "ring":         test_ring();
-      "reset_core":   test_resets(1, 0);
-      "reset_ring":   test_resets(0, 1);
-      "reset_both":   test_resets(1, 1);
-      default:        fail($sformatf("unknown test %s", test_name));
-    endcase
+    run_test(test_name);
+    if (then_name != "") begin
+      quiesce();
+      run_test(then_name);
+    end
     quiesce();
-    audit((test_name == "ring") ? AuditAll : (test_name == "completions") ? AuditCounters : AuditErrors);
+    audit((audit_of(test_name) > audit_of(then_name)) ? audit_of(test_name) : audit_of(then_name));
     finish_run();
   end
