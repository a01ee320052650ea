`timescale 1ns/1ps

module paonia_ord_tb;

  import ord_ref_model::*;

  // DUT PORTS
  logic        clk_core;
  logic        clk_ring;
  logic        rst_core_n;
  logic        rst_ring_n;
  logic [7:0]  cpl_valid;
  logic [31:0] cpl_data [Tiles];
  wire  [7:0]  cpl_ready;
  logic        disp_req_valid;
  logic [9:0]  disp_req_data;
  wire         disp_req_ready;
  wire         disp_ans_valid;
  wire  [31:0] disp_ans_data;
  wire  [1:0]  rel_valid;
  wire  [31:0] rel_data [2];
  logic [1:0]  rel_ready;
  logic        ring_in_valid;
  logic        ring_in_start;
  logic [15:0] ring_in_data;
  wire         ring_in_ready;
  wire         ring_out_valid;
  wire         ring_out_start;
  wire  [15:0] ring_out_data;
  logic        ring_out_ready;
  logic        scan_en;
  logic [9:0]  scan_in;
  wire  [9:0]  scan_out;

  paonia_ord dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .cpl0_valid     (cpl_valid[0]),
    .cpl0_data      (cpl_data[0]),
    .cpl0_ready     (cpl_ready[0]),
    .cpl1_valid     (cpl_valid[1]),
    .cpl1_data      (cpl_data[1]),
    .cpl1_ready     (cpl_ready[1]),
    .cpl2_valid     (cpl_valid[2]),
    .cpl2_data      (cpl_data[2]),
    .cpl2_ready     (cpl_ready[2]),
    .cpl3_valid     (cpl_valid[3]),
    .cpl3_data      (cpl_data[3]),
    .cpl3_ready     (cpl_ready[3]),
    .cpl4_valid     (cpl_valid[4]),
    .cpl4_data      (cpl_data[4]),
    .cpl4_ready     (cpl_ready[4]),
    .cpl5_valid     (cpl_valid[5]),
    .cpl5_data      (cpl_data[5]),
    .cpl5_ready     (cpl_ready[5]),
    .cpl6_valid     (cpl_valid[6]),
    .cpl6_data      (cpl_data[6]),
    .cpl6_ready     (cpl_ready[6]),
    .cpl7_valid     (cpl_valid[7]),
    .cpl7_data      (cpl_data[7]),
    .cpl7_ready     (cpl_ready[7]),
    .disp_req_valid (disp_req_valid),
    .disp_req_data  (disp_req_data),
    .disp_req_ready (disp_req_ready),
    .disp_ans_valid (disp_ans_valid),
    .disp_ans_data  (disp_ans_data),
    .rel0_valid     (rel_valid[0]),
    .rel0_data      (rel_data[0]),
    .rel0_ready     (rel_ready[0]),
    .rel1_valid     (rel_valid[1]),
    .rel1_data      (rel_data[1]),
    .rel1_ready     (rel_ready[1]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_start  (ring_in_start),
    .ring_in_data   (ring_in_data),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_start (ring_out_start),
    .ring_out_data  (ring_out_data),
    .ring_out_ready (ring_out_ready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // PORT DIGEST
  // Every output, sampled on each core edge, folded into one word.
  logic [63:0] port_digest = 64'd0;
  logic [63:0] port_word;

  always_comb begin
    port_word = {cpl_ready, disp_req_ready, disp_ans_valid, rel_valid, ring_in_ready, ring_out_valid, ring_out_start,
                 ring_out_data, disp_ans_data}
              ^ {rel_data[1], rel_data[0]};
  end

  always @(posedge clk_core)
    port_digest <= ({port_digest[50:0], port_digest[63:51]} * 64'd11400714819323198485) ^ port_word;

  final
    $display("PORT DIGEST %016h", port_digest);

  `include "paonia_ord_tb_agents.svh"
  `include "paonia_ord_tb_tests.svh"

endmodule
