// A tile with two scan chains, in which core_q[2] and core_q[3] are stitched in each other's place.
module scan_misordered_tile (clk_core, clk_ring, scan_en, scan_in, scan_out);
  input clk_core;
  input clk_ring;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire clk_gated;
  wire tie_low;
  wire [5:0] core_qn;
  wire [3:0] ring_qn;

  TIELOx1_ASAP7_75t_R u_tie (
    .L(tie_low)
  );
  ICGx1_ASAP7_75t_R u_gate (
    .CLK(clk_core),
    .ENA(tie_low),
    .SE(scan_en),
    .GCLK(clk_gated)
  );
  SDFHx1_ASAP7_75t_R \core_q[0]$_DFF_P_  (
    .CLK(clk_gated),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(core_qn[0])
  );
  SDFHx1_ASAP7_75t_R \core_q[1]$_DFF_P_  (
    .CLK(clk_gated),
    .D(tie_low),
    .SE(scan_en),
    .SI(core_qn[0]),
    .QN(core_qn[1])
  );
  SDFHx1_ASAP7_75t_R \core_q[2]$_DFF_P_  (
    .CLK(clk_gated),
    .D(tie_low),
    .SE(scan_en),
    .SI(core_qn[3]),
    .QN(core_qn[2])
  );
  SDFHx1_ASAP7_75t_R \core_q[3]$_DFF_P_  (
    .CLK(clk_gated),
    .D(tie_low),
    .SE(scan_en),
    .SI(core_qn[1]),
    .QN(core_qn[3])
  );
  SDFHx1_ASAP7_75t_R \core_q[4]$_DFF_P_  (
    .CLK(clk_gated),
    .D(tie_low),
    .SE(scan_en),
    .SI(core_qn[2]),
    .QN(core_qn[4])
  );
  SDFHx1_ASAP7_75t_R \core_q[5]$_DFF_P_  (
    .CLK(clk_gated),
    .D(tie_low),
    .SE(scan_en),
    .SI(core_qn[4]),
    .QN(core_qn[5])
  );
  SDFHx1_ASAP7_75t_R \ring_q[0]$_DFFE_PP_  (
    .CLK(clk_ring),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(ring_qn[0])
  );
  SDFHx1_ASAP7_75t_R \ring_q[1]$_DFFE_PP_  (
    .CLK(clk_ring),
    .D(tie_low),
    .SE(scan_en),
    .SI(ring_qn[0]),
    .QN(ring_qn[1])
  );
  SDFHx1_ASAP7_75t_L \ring_q[2]$_DFFE_PP_  (
    .CLK(clk_ring),
    .D(tie_low),
    .SE(scan_en),
    .SI(ring_qn[1]),
    .QN(ring_qn[2])
  );
  SDFHx1_ASAP7_75t_R \ring_q[3]$_DFFE_PP_  (
    .CLK(clk_ring),
    .D(tie_low),
    .SE(scan_en),
    .SI(ring_qn[2]),
    .QN(ring_qn[3])
  );
  BUFx2_ASAP7_75t_R u_scan_out0 (
    .A(core_qn[5]),
    .Y(scan_out[0])
  );
  BUFx2_ASAP7_75t_R u_scan_out1 (
    .A(ring_qn[3]),
    .Y(scan_out[1])
  );
endmodule
