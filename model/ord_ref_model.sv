`timescale 1ns/1ps

package ord_ref_model;

  // SIZES
  localparam int Domains        = 32;
  localparam int Tiles          = 8;
  localparam int Nodes          = 9;      // tiles 0..7 and the top
  localparam int TopNode        = 8;
  localparam int SeqSpace       = 4096;
  localparam int SeqMask        = 4095;
  localparam int WindowSlots    = 64;
  localparam int LapAdvance     = 64;     // most a head moves in one lap
  localparam int AcceptRange    = WindowSlots + LapAdvance;
  localparam int MaxRun         = 8;
  localparam int MaxRequest     = 16;
  localparam int AnswerLatency  = 4;
  localparam int HeadLag        = 4;
  localparam int LapCycles      = 44;
  localparam int LivenessCycles = 200;
  localparam int ReadyRiseCore  = 16;
  localparam int ReadyRiseRing  = 8;
  localparam int ResetFallCycles = 6;
  localparam int ResetCoreCycles = 88;
  localparam int ResetRingCycles = 20;
  localparam int CounterMax     = 65535;
  localparam int BlockId        = 16'h4F52;
  localparam int ParityInjectMask = 16'h801F;

  // TILE REGISTERS
  localparam byte unsigned RegTileId        = 8'h00;
  localparam byte unsigned RegScratch       = 8'h01;
  localparam byte unsigned RegCplAccepted   = 8'h10;
  localparam byte unsigned RegCplRangeDrops = 8'h11;
  localparam byte unsigned RegCplDupDrops   = 8'h12;
  localparam byte unsigned RegParityErrors  = 8'h13;
  localparam byte unsigned RegDescQueued    = 8'h14;

  // TOP REGISTERS
  localparam byte unsigned RegBlockId            = 8'h00;
  localparam byte unsigned RegLapCycles          = 8'h10;
  localparam byte unsigned RegOriginParityErrors = 8'h11;
  localparam byte unsigned RegParityInject       = 8'h12;
  localparam byte unsigned RegAllocGrants        = 8'h13;
  localparam byte unsigned RegAllocRefusals      = 8'h14;
  localparam byte unsigned RegRel0Issued         = 8'h15;
  localparam byte unsigned RegRel1Issued         = 8'h16;

  // COMPLETION OUTCOMES
  localparam byte unsigned OutAccept = 8'h1;
  localparam byte unsigned OutRange  = 8'h2;
  localparam byte unsigned OutDup    = 8'h4;

  // NUMBER STATES
  localparam byte unsigned NumFree      = 8'd0;
  localparam byte unsigned NumGranted   = 8'd1;
  localparam byte unsigned NumCompleted = 8'd2;

  // REGISTER KINDS
  localparam int KindUnknown  = 0;
  localparam int KindRing     = 1;      // ID and SCRATCH, answer in core reset
  localparam int KindCore     = 2;
  localparam int KindReadOnly = 4;

  // RING HEADER
  function automatic logic [15:0] ring_header(int node, bit write, bit response, bit error, byte unsigned address);
    ring_header = {node[3:0], write, response, error, 1'b0, address};
  endfunction

  // SEQUENCE ARITHMETIC
  function automatic int unsigned seq_add(int unsigned a, int unsigned b);
    seq_add = (a + b) & SeqMask;
  endfunction

  function automatic int unsigned seq_diff(int unsigned a, int unsigned b);
    seq_diff = (a - b) & SeqMask;
  endfunction

  function automatic bit seq_parity(int unsigned s);
    logic [11:0] bits;
    bits = s[11:0];
    seq_parity = ^bits;
  endfunction

  // FIELD PACKING
  function automatic logic [31:0] completion_word(int domain, int unsigned seq, logic [14:0] flags);
    completion_word = {flags, seq[11:0], domain[4:0]};
  endfunction

  function automatic logic [9:0] request_word(int domain, int count);
    request_word = {count[4:0], domain[4:0]};
  endfunction

  function automatic logic [31:0] answer_word(int domain, int unsigned first, int count, bit granted);
    answer_word = {9'd0, granted, count[4:0], first[11:0], domain[4:0]};
  endfunction

  // GRANT RULE
  function automatic bit grant_rule(int unsigned tail, int unsigned head, int count);
    if (count < 1 || count > MaxRequest)
      return 0;
    return (seq_diff(tail, head) + count) <= WindowSlots;
  endfunction

  // JUDGING RULE
  // A kept head and the slot bit as they stand in the judging cycle give one outcome.
  function automatic byte unsigned judge_rule(int unsigned kept_head, bit slot_set, int unsigned seq);
    if (seq_diff(seq, kept_head) >= AcceptRange)
      return OutRange;
    if (slot_set)
      return OutDup;
    return OutAccept;
  endfunction

  function automatic int register_kind(int node, byte unsigned address);
    if (node < TopNode) begin
      case (address)
        RegTileId:        return KindRing | KindReadOnly;
        RegScratch:       return KindRing;
        RegCplAccepted,
        RegCplRangeDrops,
        RegCplDupDrops,
        RegParityErrors,
        RegDescQueued:    return KindCore;
        default:          return KindUnknown;
      endcase
    end
    case (address)
      RegBlockId:            return KindRing | KindReadOnly;
      RegScratch:            return KindRing;
      RegLapCycles:          return KindCore | KindReadOnly;
      RegOriginParityErrors,
      RegParityInject,
      RegAllocGrants,
      RegAllocRefusals,
      RegRel0Issued,
      RegRel1Issued:         return KindCore;
      default:               return KindUnknown;
    endcase
  endfunction

  function automatic int unsigned saturate(int unsigned value);
    return (value > CounterMax) ? CounterMax : value;
  endfunction

  class ord_model;

    // ALLOCATOR AND MERGE
    int unsigned tail [Domains];
    int unsigned next_expected [Domains];
    int unsigned released_total [Domains];
    byte unsigned number_state [Domains][SeqSpace];
    byte unsigned number_owner [Domains][SeqSpace];
    int unsigned tile_release_end [Tiles][Domains];
    bit tile_released [Tiles][Domains];

    // EXPECTED COUNTERS
    int unsigned accepted [Tiles];
    int unsigned range_drops [Tiles];
    int unsigned dup_drops [Tiles];
    int unsigned either_drops [Tiles];     // duplicate or range, not knowable from the ports
    int unsigned parity_errors [Tiles];
    int unsigned desc_queued [Tiles];
    int unsigned origin_parity_errors;
    int unsigned grants;
    int unsigned refusals;
    int unsigned rel_issued [2];
    int unsigned parity_inject;
    int unsigned scratch [Nodes];

    // PARITY LAP TRACKING
    bit parity_watch [Domains];
    int parity_block_state [Domains];     // 0 none, 1 inside the block, 2 after it
    int parity_block_length [Domains];
    int parity_block_cluster [Domains];

    function new();
      core_reset();
      ring_reset();
    endfunction

    function void core_reset();
      for (int d = 0; d < Domains; d++) begin
        tail[d] = 0;
        next_expected[d] = 0;
        released_total[d] = 0;
        parity_watch[d] = 0;
        parity_block_state[d] = 0;
        parity_block_length[d] = 0;
        parity_block_cluster[d] = -1;
        for (int s = 0; s < SeqSpace; s++) begin
          number_state[d][s] = NumFree;
          number_owner[d][s] = 0;
        end
        for (int t = 0; t < Tiles; t++) begin
          tile_release_end[t][d] = 0;
          tile_released[t][d] = 0;
        end
      end
      for (int t = 0; t < Tiles; t++) begin
        accepted[t] = 0;
        range_drops[t] = 0;
        dup_drops[t] = 0;
        either_drops[t] = 0;
        parity_errors[t] = 0;
        desc_queued[t] = 0;
      end
      origin_parity_errors = 0;
      grants = 0;
      refusals = 0;
      rel_issued[0] = 0;
      rel_issued[1] = 0;
      parity_inject = 0;
    endfunction

    function void ring_reset();
      for (int n = 0; n < Nodes; n++)
        scratch[n] = 0;
    endfunction

    // ALLOCATION
    // The allocator may use any head from head_oldest to head_newest, so a
    // grant must fit the newest and a refusal must fail the oldest.
    function string check_answer(int domain, int count, int unsigned head_oldest, int unsigned head_newest,
                                 logic [31:0] answer);
      logic [31:0] granted_word;
      logic [31:0] refused_word;
      bit must_grant;
      bit may_grant;
      must_grant = grant_rule(tail[domain], head_oldest, count);
      may_grant = grant_rule(tail[domain], head_newest, count);
      granted_word = answer_word(domain, tail[domain], count, 1);
      refused_word = answer_word(domain, tail[domain], count, 0);
      if (answer === granted_word) begin
        if (!may_grant)
          return $sformatf("domain %0d count %0d granted at tail %0d with head %0d: window overfilled",
                           domain, count, tail[domain], head_newest);
        return "";
      end
      if (answer === refused_word) begin
        if (must_grant)
          return $sformatf("domain %0d count %0d refused at tail %0d with head %0d",
                           domain, count, tail[domain], head_oldest);
        return "";
      end
      return $sformatf("domain %0d count %0d: answer %08h, expected %08h or %08h",
                       domain, count, answer, granted_word, refused_word);
    endfunction

    function void apply_answer(int domain, int count, bit granted);
      if (!granted) begin
        refusals = saturate(refusals + 1);
        return;
      end
      grants = saturate(grants + 1);
      for (int i = 0; i < count; i++)
        number_state[domain][seq_add(tail[domain], i)] = NumGranted;
      tail[domain] = seq_add(tail[domain], count);
    endfunction

    function void deal(int domain, int unsigned seq, int cluster);
      number_owner[domain][seq] = cluster[7:0];
    endfunction

    function int outstanding(int domain);
      return seq_diff(tail[domain], next_expected[domain]);
    endfunction

    // COMPLETION JUDGING
    // Kept head of a tile: at least where its own last release ended and at
    // most one lap of advance behind the merge; at most the first number not
    // yet completed.
    function int unsigned first_open(int domain);
      int unsigned s;
      s = next_expected[domain];
      while (s != tail[domain] && number_state[domain][s] == NumCompleted)
        s = seq_add(s, 1);
      return s;
    endfunction

    function byte unsigned judge_completion(int tile, int domain, int unsigned seq);
      int unsigned head_high;
      int unsigned lag;
      int unsigned head_low;
      byte unsigned outcome;
      seq = seq & SeqMask;
      if (number_state[domain][seq] == NumGranted && seq_diff(seq, next_expected[domain]) < WindowSlots) begin
        if (number_owner[domain][seq] == tile)
          return OutAccept;
        return 0;
      end
      head_high = first_open(domain);
      if (number_state[domain][seq] == NumCompleted) begin
        if (number_owner[domain][seq] != tile)
          return 0;
        if (seq_diff(seq, next_expected[domain]) < seq_diff(head_high, next_expected[domain]))
          return OutDup | OutRange;
        return OutDup;
      end
      lag = (released_total[domain] < LapAdvance) ? released_total[domain] : LapAdvance;
      head_low = seq_diff(next_expected[domain], lag);
      if (tile_released[tile][domain]
          && seq_diff(tile_release_end[tile][domain], head_low) <= seq_diff(head_high, head_low))
        head_low = tile_release_end[tile][domain];
      outcome = OutRange;
      for (int i = 0; i <= seq_diff(head_high, head_low); i++)
        if (judge_rule(seq_add(head_low, i), 0, seq) != OutRange)
          outcome = 0;
      return outcome;
    endfunction

    function string record_completion(int tile, int domain, int unsigned seq, byte unsigned outcome);
      seq = seq & SeqMask;
      case (outcome)
        OutAccept: begin
          accepted[tile] = saturate(accepted[tile] + 1);
          if (number_state[domain][seq] == NumGranted) begin
            number_state[domain][seq] = NumCompleted;
            number_owner[domain][seq] = tile[7:0];
          end
        end
        OutRange:          range_drops[tile] = saturate(range_drops[tile] + 1);
        OutDup:            dup_drops[tile] = saturate(dup_drops[tile] + 1);
        OutDup | OutRange: either_drops[tile] = either_drops[tile] + 1;
        default:
          return $sformatf("completion of domain %0d seq %0d from cluster %0d has no predictable outcome",
                           domain, seq, tile);
      endcase
      return "";
    endfunction

    // RELEASE
    function string check_release(int port, logic [31:0] data);
      int domain;
      int unsigned first;
      int run;
      int cluster;
      bit parity;
      bit parity_right;
      domain = data[4:0];
      first = data[16:5];
      run = data[20:17];
      cluster = data[23:21];
      parity = data[24];
      if ($isunknown(data))
        return $sformatf("descriptor %08h has unknown bits", data);
      if (data[31:25] != 0)
        return $sformatf("descriptor %08h: bits 31:25 not zero", data);
      if (domain[0] != port[0])
        return $sformatf("descriptor %08h of domain %0d on port %0d", data, domain, port);
      if (first != next_expected[domain])
        return $sformatf("descriptor %08h: domain %0d first %0d, expected %0d", data, domain, first,
                         next_expected[domain]);
      if (run < 1 || run > MaxRun)
        return $sformatf("descriptor %08h: run length %0d", data, run);
      for (int i = 0; i < run; i++) begin
        int unsigned s;
        s = seq_add(first, i);
        if (number_state[domain][s] != NumCompleted)
          return $sformatf("descriptor %08h releases domain %0d seq %0d, which was never completed",
                           data, domain, s);
        if (number_owner[domain][s] != cluster)
          return $sformatf("descriptor %08h names cluster %0d for domain %0d seq %0d, completed by %0d",
                           data, cluster, domain, s, number_owner[domain][s]);
      end
      parity_right = (parity == seq_parity(first));
      if (!parity_right) begin
        if (!parity_watch[domain])
          return $sformatf("descriptor %08h: parity %0d, expected %0d", data, parity, seq_parity(first));
        if (parity_block_state[domain] == 2)
          return $sformatf("descriptor %08h: wrong parity in a second lap", data);
        if (parity_block_state[domain] == 1 && cluster <= parity_block_cluster[domain])
          return $sformatf("descriptor %08h: wrong parity from cluster %0d after cluster %0d, not one lap",
                           data, cluster, parity_block_cluster[domain]);
        parity_block_state[domain] = 1;
        parity_block_cluster[domain] = cluster;
        parity_block_length[domain]++;
      end else if (parity_block_state[domain] == 1) begin
        parity_block_state[domain] = 2;
      end
      for (int i = 0; i < run; i++)
        number_state[domain][seq_add(first, i)] = NumFree;
      next_expected[domain] = seq_add(first, run);
      released_total[domain] = released_total[domain] + run;
      tile_release_end[cluster][domain] = next_expected[domain];
      tile_released[cluster][domain] = 1;
      desc_queued[cluster] = saturate(desc_queued[cluster] + 1);
      rel_issued[port] = saturate(rel_issued[port] + 1);
      return "";
    endfunction

    function bit head_completed(int domain);
      return next_expected[domain] != tail[domain] && number_state[domain][next_expected[domain]] == NumCompleted;
    endfunction

    // TOKEN PARITY
    function void parity_injected(int domain);
      parity_watch[domain] = 1;
      for (int t = 0; t < Tiles; t++)
        parity_errors[t] = saturate(parity_errors[t] + 1);
      origin_parity_errors = saturate(origin_parity_errors + 1);
    endfunction

    // REGISTERS
    // A counter that counts drops of either kind has a range, so the caller
    // gets the expected value and the slack that may move between them.
    function int unsigned register_value(int node, byte unsigned address);
      if (node < TopNode) begin
        case (address)
          RegTileId:        return node;
          RegScratch:       return scratch[node];
          RegCplAccepted:   return accepted[node];
          RegCplRangeDrops: return range_drops[node];
          RegCplDupDrops:   return dup_drops[node];
          RegParityErrors:  return parity_errors[node];
          RegDescQueued:    return desc_queued[node];
          default:          return 0;
        endcase
      end
      case (address)
        RegBlockId:            return BlockId;
        RegScratch:            return scratch[TopNode];
        RegLapCycles:          return LapCycles;
        RegOriginParityErrors: return origin_parity_errors;
        RegParityInject:       return parity_inject;
        RegAllocGrants:        return grants;
        RegAllocRefusals:      return refusals;
        RegRel0Issued:         return rel_issued[0];
        RegRel1Issued:         return rel_issued[1];
        default:               return 0;
      endcase
    endfunction

    function string check_register(int node, byte unsigned address, int unsigned value);
      int unsigned expected;
      expected = register_value(node, address);
      if (node < TopNode && (address == RegCplRangeDrops || address == RegCplDupDrops)) begin
        int unsigned slack;
        int unsigned total;
        slack = either_drops[node];
        if (value >= expected && value <= saturate(expected + slack))
          return "";
        return $sformatf("node %0d register %02h reads %0d, expected %0d to %0d", node, address, value,
                         expected, saturate(expected + slack));
      end
      if (value != expected)
        return $sformatf("node %0d register %02h reads %0d, expected %0d", node, address, value, expected);
      return "";
    endfunction

    // Both drop counters together must account for every ambiguous drop.
    function string check_drop_total(int node, int unsigned range_value, int unsigned dup_value);
      int unsigned expected;
      expected = range_drops[node] + dup_drops[node] + either_drops[node];
      if (expected <= CounterMax && range_value + dup_value != expected)
        return $sformatf("tile %0d drops: range %0d + duplicate %0d, expected %0d in all", node, range_value,
                         dup_value, expected);
      return "";
    endfunction

    function void write_register(int node, byte unsigned address, int unsigned value);
      value = value & 16'hFFFF;
      if (node < TopNode) begin
        case (address)
          RegScratch:       scratch[node] = value;
          RegCplAccepted:   accepted[node] = value;
          RegCplRangeDrops: begin range_drops[node] = value; either_drops[node] = 0; end
          RegCplDupDrops:   begin dup_drops[node] = value; either_drops[node] = 0; end
          RegParityErrors:  parity_errors[node] = value;
          RegDescQueued:    desc_queued[node] = value;
          default: ;
        endcase
        return;
      end
      case (address)
        RegScratch:            scratch[TopNode] = value;
        RegOriginParityErrors: origin_parity_errors = value;
        RegParityInject:       parity_inject = value & ParityInjectMask;
        RegAllocGrants:        grants = value;
        RegAllocRefusals:      refusals = value;
        RegRel0Issued:         rel_issued[0] = value;
        RegRel1Issued:         rel_issued[1] = value;
        default: ;
      endcase
    endfunction

  endclass

endpackage
