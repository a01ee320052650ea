`timescale 1ns/1ps

`ifndef HOP_TILE
`define HOP_TILE ord_tile
`endif

module hop_tb;

  localparam real CorePeriod = 0.909;
  localparam real RingPeriod = 4.0;
  localparam int  CoreResetCycles = 88;
  localparam int  RingResetCycles = 20;
  localparam int  Timeout = 20;

  logic clk_core = 0;
  logic clk_ring = 0;
  logic rst_core_n = 0;
  logic rst_ring_n = 0;

  always #(CorePeriod / 2) clk_core = ~clk_core;
  always #(RingPeriod / 2) clk_ring = ~clk_ring;

  // TILE UNDER TEST
  logic        cpl_valid = 0;
  logic [31:0] cpl_data = 0;
  wire         cpl_ready;
  logic        tok_in_valid = 0;
  logic [1:0]  tok_in_beat = 0;
  logic [95:0] tok_in_head = 0;
  logic [7:0]  tok_in_parity = 0;
  wire         tok_out_valid;
  wire  [1:0]  tok_out_beat;
  wire  [95:0] tok_out_head;
  wire  [7:0]  tok_out_parity;
  wire  [1:0]  rel_valid;
  wire  [43:0] rel_data;
  wire         ring_in_ready;
  wire         ring_out_valid;
  wire         ring_out_start;
  wire  [15:0] ring_out_data;
  wire  [1:0]  scan_out;

  `HOP_TILE u_tile (
    .clk_core      (clk_core),
    .clk_ring      (clk_ring),
    .rst_core_n    (rst_core_n),
    .rst_ring_n    (rst_ring_n),
    .tile_id       (3'd0),
    .cpl_valid     (cpl_valid),
    .cpl_data      (cpl_data),
    .cpl_ready     (cpl_ready),
    .tok_in_valid  (tok_in_valid),
    .tok_in_beat   (tok_in_beat),
    .tok_in_head   (tok_in_head),
    .tok_in_parity (tok_in_parity),
    .tok_out_valid (tok_out_valid),
    .tok_out_beat  (tok_out_beat),
    .tok_out_head  (tok_out_head),
    .tok_out_parity(tok_out_parity),
    .rel_valid     (rel_valid),
    .rel_data      (rel_data),
    .rel_ready     (1'b1),
    .ring_in_valid (1'b0),
    .ring_in_start (1'b0),
    .ring_in_data  (16'd0),
    .ring_in_ready (ring_in_ready),
    .ring_out_valid(ring_out_valid),
    .ring_out_start(ring_out_start),
    .ring_out_data (ring_out_data),
    .ring_out_ready(1'b1),
    .scan_en       (1'b0),
    .scan_in       (2'b00),
    .scan_out      (scan_out)
  );

  // TOP FOR THE LAP
  // The lap is taken from the whole block with no traffic, from one start of beat 0 at the
  // origin to the next.
  wire [7:0]  top_cpl_ready;
  wire        top_disp_req_ready;
  wire        top_disp_ans_valid;
  wire [31:0] top_disp_ans_data;
  wire [1:0]  top_rel_valid;
  wire [63:0] top_rel_data;
  wire        top_ring_in_ready;
  wire        top_ring_out_valid;
  wire        top_ring_out_start;
  wire [15:0] top_ring_out_data;
  wire [9:0]  top_scan_out;

  paonia_ord u_top (
    .clk_core      (clk_core),
    .clk_ring      (clk_ring),
    .rst_core_n    (rst_core_n),
    .rst_ring_n    (rst_ring_n),
    .cpl0_valid    (1'b0), .cpl0_data(32'd0), .cpl0_ready(top_cpl_ready[0]),
    .cpl1_valid    (1'b0), .cpl1_data(32'd0), .cpl1_ready(top_cpl_ready[1]),
    .cpl2_valid    (1'b0), .cpl2_data(32'd0), .cpl2_ready(top_cpl_ready[2]),
    .cpl3_valid    (1'b0), .cpl3_data(32'd0), .cpl3_ready(top_cpl_ready[3]),
    .cpl4_valid    (1'b0), .cpl4_data(32'd0), .cpl4_ready(top_cpl_ready[4]),
    .cpl5_valid    (1'b0), .cpl5_data(32'd0), .cpl5_ready(top_cpl_ready[5]),
    .cpl6_valid    (1'b0), .cpl6_data(32'd0), .cpl6_ready(top_cpl_ready[6]),
    .cpl7_valid    (1'b0), .cpl7_data(32'd0), .cpl7_ready(top_cpl_ready[7]),
    .disp_req_valid(1'b0),
    .disp_req_data (10'd0),
    .disp_req_ready(top_disp_req_ready),
    .disp_ans_valid(top_disp_ans_valid),
    .disp_ans_data (top_disp_ans_data),
    .rel0_valid    (top_rel_valid[0]),
    .rel0_data     (top_rel_data[31:0]),
    .rel0_ready    (1'b1),
    .rel1_valid    (top_rel_valid[1]),
    .rel1_data     (top_rel_data[63:32]),
    .rel1_ready    (1'b1),
    .ring_in_valid (1'b0),
    .ring_in_start (1'b0),
    .ring_in_data  (16'd0),
    .ring_in_ready (top_ring_in_ready),
    .ring_out_valid(top_ring_out_valid),
    .ring_out_start(top_ring_out_start),
    .ring_out_data (top_ring_out_data),
    .ring_out_ready(1'b1),
    .scan_en       (1'b0),
    .scan_in       (10'd0),
    .scan_out      (top_scan_out)
  );

  // CYCLE COUNT
  longint cycle = 0;
  always @(posedge clk_core) cycle <= cycle + 1;

  int errors = 0;

  task automatic fail(string text);
    $display("HOP ERROR: %s", text);
    errors++;
  endtask

  // Inputs change on the falling edge, so every rising edge sees settled values.
  task automatic drive_edge();
    @(posedge clk_core);
    @(negedge clk_core);
  endtask

  function automatic logic [7:0] head_parity(logic [95:0] heads);
    for (int lane = 0; lane < 8; lane++)
      head_parity[lane] = ^heads[12 * lane +: 12];
  endfunction

  task automatic complete(int domain, int number);
    cpl_valid = 1;
    cpl_data = {15'd0, number[11:0], domain[4:0]};
    do
      @(posedge clk_core);
    while (!cpl_ready);
    @(negedge clk_core);
    cpl_valid = 0;
    cpl_data = 0;
  endtask

  // One beat into the tile, and the edges until it leaves.
  task automatic pass(string name, int beat, logic [95:0] heads, output int hop, output logic [95:0] out_heads);
    tok_in_valid = 1;
    tok_in_beat = beat[1:0];
    tok_in_head = heads;
    tok_in_parity = head_parity(heads);
    @(posedge clk_core);
    hop = 0;
    @(negedge clk_core);
    tok_in_valid = 0;
    tok_in_head = 0;
    tok_in_parity = 0;
    do begin
      hop++;
      @(posedge clk_core);
    end while (!tok_out_valid && hop < Timeout);
    out_heads = tok_out_head;
    if (!tok_out_valid)
      fail($sformatf("%s pass: no beat out after %0d cycles", name, Timeout));
    else if (tok_out_beat != beat[1:0])
      fail($sformatf("%s pass: beat %0d out, %0d in", name, tok_out_beat, beat));
    else if (tok_out_parity != head_parity(tok_out_head))
      fail($sformatf("%s pass: parity %02h out for heads %024h", name, tok_out_parity, tok_out_head));
    $display("%s pass of beat %0d: %0d cycles port to port", name, beat, hop);
    $display("FIGURE %s_hop_cycles %0d", name, hop);
    repeat (8) drive_edge();
  endtask

  // RUN
  int idle_hop;
  int release_hop;
  int lap;
  logic [95:0] heads;
  logic [95:0] out_heads;
  longint beat0_start [$];
  int releases = 0;

  always @(posedge clk_core)
    if (rst_core_n && u_top.tok_valid[0] && u_top.tok_beat[1:0] == 2'd0)
      beat0_start.push_back(cycle);

  always @(posedge clk_core)
    releases += rel_valid[0] + rel_valid[1];

  initial begin
    fork
      repeat (CoreResetCycles) @(posedge clk_core);
      repeat (RingResetCycles) @(posedge clk_ring);
    join
    @(negedge clk_core);
    rst_core_n = 1;
    rst_ring_n = 1;
    repeat (32) drive_edge();

    // idle pass, beat 1, heads of no completed number
    heads = {12'd700, 12'd600, 12'd500, 12'd400, 12'd300, 12'd200, 12'd100, 12'd7};
    pass("idle", 1, heads, idle_hop, out_heads);
    if (out_heads != heads)
      fail($sformatf("idle pass moved the heads to %024h", out_heads));
    if (releases != 0)
      fail("idle pass released a descriptor");

    // releasing pass, beat 0: domain 0 has 0 to 7 completed and domain 5 has 0 to 2
    for (int number = 0; number < 8; number++)
      complete(0, number);
    for (int number = 0; number < 3; number++)
      complete(5, number);
    repeat (8) drive_edge();
    pass("release", 0, 96'd0, release_hop, out_heads);
    if (out_heads[11:0] != 12'd8 || out_heads[71:60] != 12'd3)
      fail($sformatf("releasing pass left heads %0d and %0d, 8 and 3 expected", out_heads[11:0], out_heads[71:60]));
    repeat (16) drive_edge();
    if (releases == 0)
      fail("releasing pass released no descriptor");

    // lap of the whole block
    while (beat0_start.size() < 3 && cycle < 2000)
      drive_edge();
    if (beat0_start.size() < 3) begin
      fail("beat 0 did not go round the block twice");
      lap = 0;
    end else begin
      lap = int'(beat0_start[2] - beat0_start[1]);
    end
    $display("token lap of the block: %0d cycles", lap);
    $display("FIGURE token_lap_cycles %0d", lap);
    $display("FIGURE token_hop_cycles %0d", (idle_hop > release_hop) ? idle_hop : release_hop);
    if (errors == 0)
      $display("HOP RUN COMPLETE");
    else
      $display("HOP RUN COMPLETE WITH %0d ERRORS", errors);
    $finish;
  end

endmodule
