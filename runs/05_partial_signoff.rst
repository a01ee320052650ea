Partial sign-off of both levels and the top's wide clock gates
==============================================================

Both routed levels were run through the sign-off command's slack,
electrical, clocks, placement and routing groups, each with its own output
folder (``build/signoff-try/LEVEL``). The tile passed all five on the first
run, with 33 ps of setup slack at SS and 14 ps of hold slack at FF. The top
failed two groups::

    FAIL  electrical   7 of 13 items passed
            fail capacitance/func/SS: 1 pins over; worst u_merge.u_gate_control.u_icg/GCLK 116.6 fF (at most 92.16)
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 173.62 ps (at most 60), u_merge.g_port_fifo[1].g_fifo[7].count[1]$_SDFF_PP0_/CLK; 341 of 5451 pins over

The tree builder, run through the clock gates from the spine nets, sized
three gates up to ``ICGx8DC`` instead of buffering behind them:
``u_merge.u_gate_control`` with 128 registers and the origin's
``u_gate_out`` and ``u_gate_return`` with 106 each, 340 of the 341 pins. The
placement estimate put their loads under the gate's 92 fF limit, and the
extracted load was up to 126 fF. Neither ``set_max_transition -clock_path 40``
nor ``-sink_clustering_size 24`` changed the builder's choice.

Two repairs followed:

* The clock tree stage splits the loads of any clock gate that still drives
  more than 48 registers into groups of at most 32 by place, each behind a
  ``BUFx8`` at the group's centre (``split_gate_loads``).
* The ECO stage buffers any clock net that extraction finds over its
  driver's load limit (``repair_clock_loads``). It buffered
  ``u_merge.u_gate_control`` once when tried on the earlier route, and finds
  nothing on the current one.

.. list-table::
   :header-rows: 1

   * - top
     - WNS, SS (ps)
     - hold, FF (ps)
     - sign-off groups passed
   * - gates sized only
     - +7.8 (sign-off +2.3)
     - +13.8 (sign-off +12.8)
     - placement, routing, slack
   * - wide gates split
     - +17.5
     - +12.6
     - placement, routing, slack, electrical

The tile's second run, on the final flow, passed all five groups again:
setup +41 ps, hold +12 ps, mean insertion 235 ps at SS, skew 19 ps, clock
slew 28 ps, port skew 9 ps.

The ECO stage ran on both levels in every run. On the final databases it
added hold buffers only (the tile's margin of 5 ps, 285 nets routed again;
the top 80 nets), and setup, slew and load needed nothing.

The second run of the top (sign-off setup +33 ps, hold +12 ps) still fails
one item of the clocks group::

    fail slew/func/TT: 143.52 ps (at most 60), u_alloc.disp_ans_data[22]$_SDFF_PP0_/CLK; 9 of 5451 pins over

These registers hang on a gate with 44 loads, under the split limit of 48,
spread across the allocator. Lowering ``gate_fanout_limit`` or splitting by
the span of the loads is the next step. It has not been tried.

Not run here: the grid, drop, antenna, DRC and LVS checks, the function and
logic groups, and a full sign-off of either level.
