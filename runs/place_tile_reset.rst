Tile placement and the core reset fan-out
=========================================

The first placement of the tile on the full RTL (commit b9f88cc's RTL without
the reset register) missed setup at SS by 102 ps, with 19 failing endpoints.

::

    Startpoint: rst_core_n (input port clocked by clk_core)
    Endpoint: u_cpl_in.c2_kept_head[7]$_SDFF_PP0_
         455.0  455.0 v input external delay
    ...
                954.0   data arrival time
               -102.2   slack (VIOLATED)

Every failing path started at ``rst_core_n``. The tile's reset input has a
455 ps budget at the port, the same as the token links, and synthesis had
folded the synchronous reset into the data logic of about 3,500 flops, so the
reset's fan-out tree and the kept-head read mux shared the 450 ps that the
budget leaves.

The fix registers the core reset once on the free clock at the tile's edge
(``core_rst_n`` in ``ord_tile``). The fan-out then starts from a flop with the
whole period. It adds one cycle to the reset pipe, which the specified
minimum reset length and ready rise time already cover.

.. list-table::
   :header-rows: 1

   * - tile, placed, SS, ideal clocks
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
     - utilization
   * - before
     - -102.2
     - -914.1
     - 19
     - 71 %
   * - after (commit e0b41be)
     - +0.8
     - 0
     - 0
     - 71 %

The top, placed on its own netlist of the same RTL with the tile views of the
earlier tile placement, gave +33.3 ps, with global routing at no overflow (11 % of the tracks used, the tightest spot at 115 % near tile
5's inner-edge pins). Clock trees, timing repair and routing were not run;
clocks are ideal in these figures.
