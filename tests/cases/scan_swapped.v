// A tile with two scan chains, in which core_q[2] and core_q[3] are stitched in each other's place.
module scan_swapped_tile (clk_core, clk_ring, scan_en, scan_in, scan_out, flag);
  input clk_core;
  input clk_ring;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  output flag;
  wire clk_gated;
  wire clk_ring_buffered;
  wire tie_low;
  wire [1:0] scan_in_buffered;
  wire [5:0] core_qn;
  wire [3:0] ring_qn;
  wire core_q4_inverted;
  wire ring_q1_held;
  wire flag_load;

  TIELOx1_ASAP7_75t_R u_tie (
    .L(tie_low)
  );
  ICGx1_ASAP7_75t_R u_gate (
    .CLK(clk_core),
    .ENA(tie_low),
    .SE(scan_en),
    .GCLK(clk_gated)
  );
  BUFx2_ASAP7_75t_R u_ring_clock (
    .A(clk_ring),
    .Y(clk_ring_buffered)
  );
  BUFx2_ASAP7_75t_R u_scan_in0 (
    .A(scan_in[0]),
    .Y(scan_in_buffered[0])
  );
  BUFx2_ASAP7_75t_R u_scan_in1 (
    .A(scan_in[1]),
    .Y(scan_in_buffered[1])
  );

  // CORE CHAIN
  SDFHx1_ASAP7_75t_R \core_q[0]$_DFF_P_  (
    .CLK(clk_gated),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in_buffered[0]),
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
  INVx1_ASAP7_75t_R u_scan_invert (
    .A(core_qn[4]),
    .Y(core_q4_inverted)
  );
  SDFHx1_ASAP7_75t_R \core_q[5]$_DFF_P_  (
    .CLK(clk_gated),
    .D(tie_low),
    .SE(scan_en),
    .SI(core_q4_inverted),
    .QN(core_qn[5])
  );
  BUFx2_ASAP7_75t_R u_scan_out0 (
    .A(core_qn[5]),
    .Y(scan_out[0])
  );

  // RING CHAIN
  SDFHx1_ASAP7_75t_R \ring_q[0]$_DFFE_PP_  (
    .CLK(clk_ring_buffered),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in_buffered[1]),
    .QN(ring_qn[0])
  );
  SDFHx1_ASAP7_75t_R \ring_q[1]$_DFFE_PP_  (
    .CLK(clk_ring_buffered),
    .D(tie_low),
    .SE(scan_en),
    .SI(ring_qn[0]),
    .QN(ring_qn[1])
  );
  HB1xp67_ASAP7_75t_R u_scan_hold (
    .A(ring_qn[1]),
    .Y(ring_q1_held)
  );
  SDFHx1_ASAP7_75t_L \ring_q[2]$_DFFE_PP_  (
    .CLK(clk_ring_buffered),
    .D(tie_low),
    .SE(scan_en),
    .SI(ring_q1_held),
    .QN(ring_qn[2])
  );
  SDFHx1_ASAP7_75t_R \ring_q[3]$_DFFE_PP_  (
    .CLK(clk_ring_buffered),
    .D(tie_low),
    .SE(scan_en),
    .SI(ring_qn[2]),
    .QN(ring_qn[3])
  );
  BUFx2_ASAP7_75t_R u_scan_out1 (
    .A(ring_qn[3]),
    .Y(scan_out[1])
  );

  // FUNCTIONAL LOADS
  BUFx2_ASAP7_75t_R u_flag_load (
    .A(core_qn[1]),
    .Y(flag_load)
  );
  NAND2xp5_ASAP7_75t_R u_flag (
    .A(flag_load),
    .B(ring_qn[0]),
    .Y(flag)
  );
endmodule
