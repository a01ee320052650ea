`timescale 1ns/1ps

`ifndef FOUR_STATE_DUT
`define FOUR_STATE_DUT paonia_ord
`endif

module four_state_tb;

  localparam real CorePeriod = 0.909;
  localparam real RingPeriod = 4.0;
  localparam real RingPhase = 1.3;
  localparam int  CoreResetCycles = 88;
  localparam int  RingResetCycles = 20;
  localparam int  CoreReadyCycles = 16;
  localparam int  RingReadyCycles = 8;
  localparam int  CheckCycles = 600;

  logic clk_core = 0;
  logic clk_ring = 0;
  logic rst_core_n = 0;
  logic rst_ring_n = 0;

  always #(CorePeriod / 2) clk_core = ~clk_core;

  initial begin
    #(RingPhase);
    forever #(RingPeriod / 2) clk_ring = ~clk_ring;
  end

  // IDLE INPUTS
  wire [7:0]  cpl_ready;
  wire        disp_req_ready;
  wire        disp_ans_valid;
  wire [31:0] disp_ans_data;
  wire [1:0]  rel_valid;
  wire [31:0] rel0_data;
  wire [31:0] rel1_data;
  wire        ring_in_ready;
  wire        ring_out_valid;
  wire        ring_out_start;
  wire [15:0] ring_out_data;
  wire [9:0]  scan_out;

  `FOUR_STATE_DUT dut (
    .clk_core      (clk_core),
    .clk_ring      (clk_ring),
    .rst_core_n    (rst_core_n),
    .rst_ring_n    (rst_ring_n),
    .cpl0_valid    (1'b0), .cpl0_data(32'd0), .cpl0_ready(cpl_ready[0]),
    .cpl1_valid    (1'b0), .cpl1_data(32'd0), .cpl1_ready(cpl_ready[1]),
    .cpl2_valid    (1'b0), .cpl2_data(32'd0), .cpl2_ready(cpl_ready[2]),
    .cpl3_valid    (1'b0), .cpl3_data(32'd0), .cpl3_ready(cpl_ready[3]),
    .cpl4_valid    (1'b0), .cpl4_data(32'd0), .cpl4_ready(cpl_ready[4]),
    .cpl5_valid    (1'b0), .cpl5_data(32'd0), .cpl5_ready(cpl_ready[5]),
    .cpl6_valid    (1'b0), .cpl6_data(32'd0), .cpl6_ready(cpl_ready[6]),
    .cpl7_valid    (1'b0), .cpl7_data(32'd0), .cpl7_ready(cpl_ready[7]),
    .disp_req_valid(1'b0),
    .disp_req_data (10'd0),
    .disp_req_ready(disp_req_ready),
    .disp_ans_valid(disp_ans_valid),
    .disp_ans_data (disp_ans_data),
    .rel0_valid    (rel_valid[0]),
    .rel0_data     (rel0_data),
    .rel0_ready    (1'b1),
    .rel1_valid    (rel_valid[1]),
    .rel1_data     (rel1_data),
    .rel1_ready    (1'b1),
    .ring_in_valid (1'b0),
    .ring_in_start (1'b0),
    .ring_in_data  (16'd0),
    .ring_in_ready (ring_in_ready),
    .ring_out_valid(ring_out_valid),
    .ring_out_start(ring_out_start),
    .ring_out_data (ring_out_data),
    .ring_out_ready(1'b1),
    .scan_en       (1'b0),
    .scan_in       (10'd0),
    .scan_out      (scan_out)
  );

  // CONTROL OUTPUTS
  localparam int CoreOutputs = 12;
  localparam int RingOutputs = 3;

  wire [CoreOutputs-1:0] core_outputs = {cpl_ready, disp_req_ready, disp_ans_valid, rel_valid};
  wire [RingOutputs-1:0] ring_outputs = {ring_in_ready, ring_out_valid, ring_out_start};

  string core_names [CoreOutputs] = '{"cpl7_ready", "cpl6_ready", "cpl5_ready", "cpl4_ready", "cpl3_ready",
                                      "cpl2_ready", "cpl1_ready", "cpl0_ready", "disp_req_ready",
                                      "disp_ans_valid", "rel1_valid", "rel0_valid"};
  string ring_names [RingOutputs] = '{"ring_in_ready", "ring_out_valid", "ring_out_start"};

  bit     core_checking = 0;
  bit     ring_checking = 0;
  int     core_cycle = 0;
  int     ring_cycle = 0;
  int     unknown_samples = 0;
  int     core_first_known [CoreOutputs];
  int     ring_first_known [RingOutputs];
  int     reported = 0;

  task automatic report_unknown(string name, string clock, int cycle);
    unknown_samples++;
    if (reported < 10)
      $display("UNKNOWN %s at %0.3f ns, %s cycle %0d after its reset ended", name, $realtime, clock, cycle);
    reported++;
  endtask

  // Both edges are sampled, so a value that is unknown for half a cycle is caught too.
  always @(clk_core) begin
    if (rst_core_n) begin
      if (clk_core)
        core_cycle++;
      for (int i = 0; i < CoreOutputs; i++) begin
        if ($isunknown(core_outputs[CoreOutputs - 1 - i])) begin
          if (core_checking)
            report_unknown(core_names[i], "clk_core", core_cycle);
        end else if (core_first_known[i] < 0) begin
          core_first_known[i] = core_cycle;
        end
      end
    end
  end

  always @(clk_ring) begin
    if (rst_ring_n) begin
      if (clk_ring)
        ring_cycle++;
      for (int i = 0; i < RingOutputs; i++) begin
        if ($isunknown(ring_outputs[RingOutputs - 1 - i])) begin
          if (ring_checking)
            report_unknown(ring_names[i], "clk_ring", ring_cycle);
        end else if (ring_first_known[i] < 0) begin
          ring_first_known[i] = ring_cycle;
        end
      end
    end
  end

  // The start must really be unknown, or the run shows nothing.
  int start_unknown = 0;

  initial begin
    @(posedge clk_core);
    #(CorePeriod / 4);
    for (int i = 0; i < CoreOutputs; i++)
      start_unknown += $isunknown(core_outputs[i]);
    for (int i = 0; i < RingOutputs; i++)
      start_unknown += $isunknown(ring_outputs[i]);
    $display("%0d of %0d control outputs unknown after the first clk_core edge", start_unknown,
             CoreOutputs + RingOutputs);
  end

  // RUN
  initial begin
    foreach (core_first_known[i]) core_first_known[i] = -1;
    foreach (ring_first_known[i]) ring_first_known[i] = -1;
    $display("both resets asserted for %0d clk_core and %0d clk_ring cycles from an unknown start",
             CoreResetCycles, RingResetCycles);
    fork
      begin
        repeat (CoreResetCycles) @(posedge clk_core);
        #(CorePeriod / 4);
        rst_core_n = 1;
        repeat (CoreReadyCycles) @(posedge clk_core);
        core_checking = 1;
        $display("clk_core outputs checked from %0.3f ns", $realtime);
      end
      begin
        repeat (RingResetCycles) @(posedge clk_ring);
        #(RingPeriod / 4);
        rst_ring_n = 1;
        repeat (RingReadyCycles) @(posedge clk_ring);
        ring_checking = 1;
        $display("clk_ring outputs checked from %0.3f ns", $realtime);
      end
    join
    repeat (CheckCycles) @(posedge clk_core);

    for (int i = 0; i < CoreOutputs; i++)
      $display("  %s known from clk_core cycle %0d after reset", core_names[i], core_first_known[i]);
    for (int i = 0; i < RingOutputs; i++)
      $display("  %s known from clk_ring cycle %0d after reset", ring_names[i], ring_first_known[i]);
    $display("checked %0d clk_core and %0d clk_ring cycles after the ready rise time", core_cycle - CoreReadyCycles,
             ring_cycle - RingReadyCycles);
    $display("FIGURE four_state_checked_core_cycles %0d", core_cycle - CoreReadyCycles);
    $display("FIGURE four_state_unknown_at_start %0d", start_unknown);
    $display("FIGURE four_state_unknown_samples %0d", unknown_samples);
    $display("FOUR STATE RUN COMPLETE");
    $finish;
  end

endmodule
