// Two levels in which the tile's clock gates were taken out: two of ten tile flops stay gated.
module ord_tile (clk_core, enable, d, q);
  input clk_core;
  input enable;
  input [9:0] d;
  output [9:0] q;
  wire clk_gated;
  wire clk_buffered;

  ICGx1_ASAP7_75t_R u_gate_root (
    .CLK(clk_core),
    .ENA(enable),
    .SE(1'b0),
    .GCLK(clk_gated)
  );
  BUFx2_ASAP7_75t_R clock_buffer (
    .A(clk_core),
    .Y(clk_buffered)
  );
  DFFHQNx1_ASAP7_75t_R \q_reg[0]$_DFF_P_  (
    .CLK(clk_gated),
    .D(d[0]),
    .QN(q[0])
  );
  DFFHQNx1_ASAP7_75t_R \q_reg[1]$_DFF_P_  (
    .CLK(clk_gated),
    .D(d[1]),
    .QN(q[1])
  );
  DFFHQNx1_ASAP7_75t_R \q_reg[2]$_DFF_P_  (
    .CLK(clk_buffered),
    .D(d[2]),
    .QN(q[2])
  );
  DFFHQNx1_ASAP7_75t_R \q_reg[3]$_DFF_P_  (
    .CLK(clk_buffered),
    .D(d[3]),
    .QN(q[3])
  );
  DFFHQNx1_ASAP7_75t_R \q_reg[4]$_DFF_P_  (
    .CLK(clk_buffered),
    .D(d[4]),
    .QN(q[4])
  );
  DFFHQNx1_ASAP7_75t_R \q_reg[5]$_DFF_P_  (
    .CLK(clk_buffered),
    .D(d[5]),
    .QN(q[5])
  );
  DFFHQNx1_ASAP7_75t_R \q_reg[6]$_DFF_P_  (
    .CLK(clk_buffered),
    .D(d[6]),
    .QN(q[6])
  );
  DFFHQNx1_ASAP7_75t_R \q_reg[7]$_DFF_P_  (
    .CLK(clk_buffered),
    .D(d[7]),
    .QN(q[7])
  );
  DFFHQNx1_ASAP7_75t_R \q_reg[8]$_DFF_P_  (
    .CLK(clk_buffered),
    .D(d[8]),
    .QN(q[8])
  );
  DFFHQNx1_ASAP7_75t_R \q_reg[9]$_DFF_P_  (
    .CLK(clk_buffered),
    .D(d[9]),
    .QN(q[9])
  );
endmodule

module paonia_ord (clk_core, enable, d, q);
  input clk_core;
  input enable;
  input [3:0] d;
  output [3:0] q;
  wire clk_gated;
  wire [9:0] tile_q;

  ICGx1_ASAP7_75t_R u_gate_spine (
    .CLK(clk_core),
    .ENA(enable),
    .SE(1'b0),
    .GCLK(clk_gated)
  );
  ord_tile u_tile0 (
    .clk_core(clk_core),
    .enable(enable),
    .d({d, d, d[1:0]}),
    .q(tile_q)
  );
  DFFHQNx1_ASAP7_75t_R \q_reg[0]$_DFF_P_  (
    .CLK(clk_gated),
    .D(d[0]),
    .QN(q[0])
  );
  DFFHQNx1_ASAP7_75t_R \q_reg[1]$_DFF_P_  (
    .CLK(clk_gated),
    .D(d[1]),
    .QN(q[1])
  );
  DFFHQNx1_ASAP7_75t_R \q_reg[2]$_DFF_P_  (
    .CLK(clk_gated),
    .D(d[2]),
    .QN(q[2])
  );
  DFFHQNx1_ASAP7_75t_R \q_reg[3]$_DFF_P_  (
    .CLK(clk_gated),
    .D(d[3]),
    .QN(q[3])
  );
endmodule
