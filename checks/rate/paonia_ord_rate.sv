`timescale 1ns/1ps

module paonia_ord_rate;

  paonia_ord_tb bench ();

  // TILE SIGNALS
  wire [7:0]  lane_starting [8];
  wire [7:0]  lane_working [8];
  wire [31:0] lane_run [8];
  wire [95:0] lane_head [8];
  wire [5:1]  hop [8];
  wire [1:0]  beat [8];
  wire        queue_room [8];
  wire [4:0]  queue_count [8];

`define RATE_TILE(n) \
  assign lane_starting[n] = bench.dut.u_tile``n.lane_starting; \
  assign lane_working[n] = bench.dut.u_tile``n.lane_working; \
  assign lane_run[n] = bench.dut.u_tile``n.lane_run; \
  assign lane_head[n] = bench.dut.u_tile``n.lane_work_head; \
  assign hop[n] = bench.dut.u_tile``n.hop; \
  assign beat[n] = bench.dut.u_tile``n.s1_beat; \
  assign queue_room[n] = bench.dut.u_tile``n.queue_room; \
  assign queue_count[n] = bench.dut.u_tile``n.u_desc_queue.count;

  `RATE_TILE(0)
  `RATE_TILE(1)
  `RATE_TILE(2)
  `RATE_TILE(3)
  `RATE_TILE(4)
  `RATE_TILE(5)
  `RATE_TILE(6)
  `RATE_TILE(7)

  // TOP SIGNALS
  wire [383:0] next_expected = bench.dut.next_expected;
  wire [383:0] tails = bench.dut.u_alloc.tail_all;
  wire         refusal = bench.dut.u_alloc.alloc_refusal;
  wire         grant = bench.dut.u_alloc.alloc_grant;
  wire [4:0]   answer_domain = bench.dut.u_alloc.c_domain;
  wire [63:0]  merge_counts = bench.dut.u_merge.count_next_all;
  wire [7:0]   link_ready = bench.dut.u_merge.link_ready;

  // SAMPLING
  // Everything is read on the falling edge, when the registers of both the free and the gated
  // clocks have settled and before the testbench drives its next inputs.
  integer     out;
  bit         room_at_count [8];
  bit [11:0]  expected_before [32];

  initial begin
    string path;
    if (!$value$plusargs("rate_out=%s", path))
      path = "rate.txt";
    out = $fopen(path, "w");
  end

  final
    $fclose(out);

  always @(negedge bench.clk_core) begin
    int released [2];
    int ready;
    bit [7:0] presented;
    string line;

    released[0] = 0;
    released[1] = 0;
    for (int d = 0; d < 32; d++) begin
      released[d % 2] += int'(next_expected[12*d +: 12] - expected_before[d]);
      expected_before[d] = next_expected[12*d +: 12];
    end

    if (bench.lb_auto) begin
      for (int c = 0; c < 8; c++)
        presented[c] = bench.cpl_presented[c];
      line = $sformatf("C %0.3f %0d %0d %0d %0d %0d %0d %02h %02h", $realtime, bench.completions_transferred,
                       bench.req_presented, grant, refusal ? int'(answer_domain) : -1, released[0], released[1],
                       link_ready, presented);
      for (int d = 0; d < 32; d++)
        line = {line, $sformatf(" %0d", 12'(tails[12*d +: 12] - next_expected[12*d +: 12]))};
      for (int t = 0; t < 8; t++)
        line = {line, $sformatf(" %0d", queue_count[t])};
      for (int f = 0; f < 16; f++)
        line = {line, $sformatf(" %0d", merge_counts[4*f +: 4])};
      for (int c = 0; c < 8; c++)
        line = {line, $sformatf(" %0d", bench.cluster_queue[c].size())};

      // Numbers that a cluster could complete by the next edge
      for (int c = 0; c < 8; c++) begin
        ready = 0;
        for (int i = 0; i < bench.cluster_queue[c].size(); i++)
          if (longint'(bench.cluster_queue[c][i].ready_cycle) <= bench.core_cycle + 1)
            ready++;
        line = {line, $sformatf(" %0d", ready)};
      end
      $fdisplay(out, "%s", line);
    end

    // A lane's run is counted in S3 against the queue room of that cycle, and read in S4.
    for (int t = 0; t < 8; t++) begin
      if (hop[t][2])
        room_at_count[t] = queue_room[t];
      if (hop[t][3] && bench.lb_auto)
        for (int j = 0; j < 8; j++)
          if (lane_working[t][j])
            $fdisplay(out, "L %0.3f %0d %0d %0d %0d %0d", $realtime, t, 8 * beat[t] + j,
                      lane_head[t][12*j +: 3], lane_run[t][4*j +: 4], room_at_count[t]);
    end
  end

endmodule
