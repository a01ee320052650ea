`timescale 1ns/1ps

module paonia_ord_regions;

  paonia_ord_tb bench ();

  // With +regions_open every region gate of the top, both root gates of each tile and the ring root gates pass
  // every edge. Their enables are the OR of the enables below them, so the ports must show
  // exactly what they show with those gates at work. So do the reset pipe's, the register
  // handshake's, the parity injection's and each tile's completion port gate, whose enables
  // cover every change of the registers below them. The last-drop ECO's judge and last-drop gates
  // are of that kind too, and are forced only where REGIONS_LAST_DROP is defined, because the
  // released tile has neither.
  initial begin
    if ($test$plusargs("regions_open")) begin
      force bench.dut.u_merge.g_tile_region[0].u_gate_region.enable = 1'b1;
      force bench.dut.u_merge.g_tile_region[1].u_gate_region.enable = 1'b1;
      force bench.dut.u_merge.g_tile_region[2].u_gate_region.enable = 1'b1;
      force bench.dut.u_merge.g_tile_region[3].u_gate_region.enable = 1'b1;
      force bench.dut.u_merge.g_tile_region[4].u_gate_region.enable = 1'b1;
      force bench.dut.u_merge.g_tile_region[5].u_gate_region.enable = 1'b1;
      force bench.dut.u_merge.g_tile_region[6].u_gate_region.enable = 1'b1;
      force bench.dut.u_merge.g_tile_region[7].u_gate_region.enable = 1'b1;
      force bench.dut.u_merge.g_port[0].u_gate_region.enable = 1'b1;
      force bench.dut.u_merge.g_port[1].u_gate_region.enable = 1'b1;
      force bench.dut.u_alloc.g_tail_region[0].u_gate_region.enable = 1'b1;
      force bench.dut.u_alloc.g_tail_region[1].u_gate_region.enable = 1'b1;
      force bench.dut.u_alloc.u_gate_control.enable = 1'b1;
      force bench.dut.u_origin.u_gate_control.enable = 1'b1;
      force bench.dut.g_link[0].g_stage[0].u_relay.u_gate_control.enable = 1'b1;
      force bench.dut.g_link[0].g_stage[1].u_relay.u_gate_control.enable = 1'b1;
      force bench.dut.g_link[1].g_stage[0].u_relay.u_gate_control.enable = 1'b1;
      force bench.dut.g_link[1].g_stage[1].u_relay.u_gate_control.enable = 1'b1;
      force bench.dut.g_link[2].g_stage[0].u_relay.u_gate_control.enable = 1'b1;
      force bench.dut.g_link[3].g_stage[0].u_relay.u_gate_control.enable = 1'b1;
      force bench.dut.g_link[4].g_stage[0].u_relay.u_gate_control.enable = 1'b1;
      force bench.dut.g_link[5].g_stage[0].u_relay.u_gate_control.enable = 1'b1;
      force bench.dut.g_link[6].g_stage[0].u_relay.u_gate_control.enable = 1'b1;
      force bench.dut.g_link[6].g_stage[1].u_relay.u_gate_control.enable = 1'b1;
      force bench.dut.g_link[7].g_stage[0].u_relay.u_gate_control.enable = 1'b1;
      force bench.dut.g_link[7].g_stage[1].u_relay.u_gate_control.enable = 1'b1;
      force bench.dut.u_top_regs.u_gate_region.enable = 1'b1;
      force bench.dut.u_tile0.u_gate_root.enable = 1'b1;
      force bench.dut.u_tile0.u_gate_token.enable = 1'b1;
      force bench.dut.u_tile1.u_gate_root.enable = 1'b1;
      force bench.dut.u_tile1.u_gate_token.enable = 1'b1;
      force bench.dut.u_tile2.u_gate_root.enable = 1'b1;
      force bench.dut.u_tile2.u_gate_token.enable = 1'b1;
      force bench.dut.u_tile3.u_gate_root.enable = 1'b1;
      force bench.dut.u_tile3.u_gate_token.enable = 1'b1;
      force bench.dut.u_tile4.u_gate_root.enable = 1'b1;
      force bench.dut.u_tile4.u_gate_token.enable = 1'b1;
      force bench.dut.u_tile5.u_gate_root.enable = 1'b1;
      force bench.dut.u_tile5.u_gate_token.enable = 1'b1;
      force bench.dut.u_tile6.u_gate_root.enable = 1'b1;
      force bench.dut.u_tile6.u_gate_token.enable = 1'b1;
      force bench.dut.u_tile7.u_gate_root.enable = 1'b1;
      force bench.dut.u_tile7.u_gate_token.enable = 1'b1;
      force bench.dut.u_tile0.u_ring_node.u_gate_root.enable = 1'b1;
      force bench.dut.u_tile1.u_ring_node.u_gate_root.enable = 1'b1;
      force bench.dut.u_tile2.u_ring_node.u_gate_root.enable = 1'b1;
      force bench.dut.u_tile3.u_ring_node.u_gate_root.enable = 1'b1;
      force bench.dut.u_tile4.u_ring_node.u_gate_root.enable = 1'b1;
      force bench.dut.u_tile5.u_ring_node.u_gate_root.enable = 1'b1;
      force bench.dut.u_tile6.u_ring_node.u_gate_root.enable = 1'b1;
      force bench.dut.u_tile7.u_ring_node.u_gate_root.enable = 1'b1;
      force bench.dut.u_ring_master.u_node.u_gate_root.enable = 1'b1;
      force bench.dut.u_ring_master.u_gate_root.enable = 1'b1;
      force bench.dut.u_reset.u_gate_pipe.enable = 1'b1;
      force bench.dut.u_top_regs.u_gate_handshake.enable = 1'b1;
      force bench.dut.u_top_regs.u_gate_inject.enable = 1'b1;
      force bench.dut.u_tile0.u_cpl_in.u_gate_port.enable = 1'b1;
      force bench.dut.u_tile1.u_cpl_in.u_gate_port.enable = 1'b1;
      force bench.dut.u_tile2.u_cpl_in.u_gate_port.enable = 1'b1;
      force bench.dut.u_tile3.u_cpl_in.u_gate_port.enable = 1'b1;
      force bench.dut.u_tile4.u_cpl_in.u_gate_port.enable = 1'b1;
      force bench.dut.u_tile5.u_cpl_in.u_gate_port.enable = 1'b1;
      force bench.dut.u_tile6.u_cpl_in.u_gate_port.enable = 1'b1;
      force bench.dut.u_tile7.u_cpl_in.u_gate_port.enable = 1'b1;
`ifdef REGIONS_LAST_DROP
      force bench.dut.u_tile0.u_cpl_in.u_gate_judge.enable = 1'b1;
      force bench.dut.u_tile1.u_cpl_in.u_gate_judge.enable = 1'b1;
      force bench.dut.u_tile2.u_cpl_in.u_gate_judge.enable = 1'b1;
      force bench.dut.u_tile3.u_cpl_in.u_gate_judge.enable = 1'b1;
      force bench.dut.u_tile4.u_cpl_in.u_gate_judge.enable = 1'b1;
      force bench.dut.u_tile5.u_cpl_in.u_gate_judge.enable = 1'b1;
      force bench.dut.u_tile6.u_cpl_in.u_gate_judge.enable = 1'b1;
      force bench.dut.u_tile7.u_cpl_in.u_gate_judge.enable = 1'b1;
      force bench.dut.u_tile0.u_tile_regs.u_gate_last_drop.enable = 1'b1;
      force bench.dut.u_tile1.u_tile_regs.u_gate_last_drop.enable = 1'b1;
      force bench.dut.u_tile2.u_tile_regs.u_gate_last_drop.enable = 1'b1;
      force bench.dut.u_tile3.u_tile_regs.u_gate_last_drop.enable = 1'b1;
      force bench.dut.u_tile4.u_tile_regs.u_gate_last_drop.enable = 1'b1;
      force bench.dut.u_tile5.u_tile_regs.u_gate_last_drop.enable = 1'b1;
      force bench.dut.u_tile6.u_tile_regs.u_gate_last_drop.enable = 1'b1;
      force bench.dut.u_tile7.u_tile_regs.u_gate_last_drop.enable = 1'b1;
`endif
    end
  end

endmodule
