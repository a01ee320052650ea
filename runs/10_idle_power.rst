Idle and two-tile power, second round
=====================================

The sign-off of commit d0d1746 gave 2.21 mW at idle (18.6 %) and 4.95 mW
with two tiles busy (41.7 %) against 11.88 mW at full load. With full load
unchanged, the limits were 1.78 and 4.75 mW. We first listed the largest
contributors at idle on that build, cell by cell, from each level's routed
SPEF at TT. The power check now writes these lists (``*_idle_largest.csv``),
summed over the eight copies for the tile, and the tables below are taken
from the lists it wrote for that build. Switching power is counted at the
net's driver, so a buffer carries the wire that it drives.

Tile, eight copies, uW::

    rank cell                                   master     class                   uW  drives (fanout)
    1    clkbuf_0_clk_core                      BUFx12f_R  clock_above_gates     86.7  clknet_0_clk_core (1)
    2    clkbuf_leaf_0_clk_core                 BUFx12f_R  clock_above_gates     70.5  clknet_leaf_0_clk_core (2)
    3    clkbuf_leaf_2__03592_                  BUFx8_R    clock_leaf            42.1  clknet_leaf_2__03592_ (5)
    4    u_gate_token.u_icg                     ICGx5_L    clock_between         39.6  _03592_ (4)
    5    clkbuf_leaf_1__03592_                  BUFx8_R    clock_between         36.1  clknet_leaf_1__03592_ (3)
    6    clkbuf_leaf_1_clk_core                 BUFx4_R    clock_above_gates     30.8  clknet_leaf_1_clk_core (2)
    7    clkbuf_4_0__f_clk_core                 BUFx4_R    clock_above_gates     28.0  clknet_4_0__f_clk_core (2)
    8    clkbuf_3_0_0_clk_core                  BUFx4_R    clock_above_gates     23.7  clknet_3_0_0_clk_core (2)
    9    clkbuf_leaf_0__03592_                  BUFx8_R    clock_between         23.5  clknet_leaf_0__03592_ (1)
    10   clkbuf_2_0_0_clk_core                  BUFx4_R    clock_above_gates     22.9  clknet_2_0_0_clk_core (1)
    11   clkbuf_leaf_0_clk_ring                 BUFx12f_R  clock_ring            22.5  clknet_leaf_0_clk_ring (4)
    12   clkbuf_4_1__f_clk_core                 BUFx4_R    clock_above_gates     22.2  clknet_4_1__f_clk_core (2)
    13   clkbuf_0_clk_ring                      BUFx12f_R  clock_ring            22.1  clknet_0_clk_ring (1)
    14   clkbuf_leaf_2_clk_core                 BUFx4_R    clock_above_gates     22.0  clknet_leaf_2_clk_core (1)
    15   clkbuf_leaf_5_clk_core                 BUFx4_R    clock_above_gates     21.1  clknet_leaf_5_clk_core (2)
    16   clkbuf_leaf_4_clk_core                 BUFx4_R    clock_above_gates     19.6  clknet_leaf_4_clk_core (1)
    17   clkbuf_1_0_0_clk_core                  BUFx4_R    clock_above_gates     18.6  clknet_1_0_0_clk_core (1)
    18   clkbuf_leaf_3_clk_core                 BUFx4_R    clock_above_gates     18.3  clknet_leaf_3_clk_core (1)
    19   remap3969                              OR3x2_L    logic                 16.5  _04709_ (1)
    20   clkbuf_leaf_0__03692_                  BUFx12f_R  clock_between         15.1  clknet_leaf_0__03692_ (11)
    21   clkbuf_leaf_1__03692_                  BUFx12f_R  clock_between         15.1  clknet_leaf_1__03692_ (10)
    22   clkbuf_leaf_2__03583_                  BUFx12f_R  clock_leaf            14.9  clknet_leaf_2__03583_ (27)
    23   clkbuf_leaf_2__03692_                  BUFx12f_R  clock_between         14.9  clknet_leaf_2__03692_ (11)
    24   clkbuf_leaf_3__03592_                  BUFx4_R    clock_between         14.3  clknet_leaf_3__03592_ (1)
    25   clkbuf_leaf_3__03583_                  BUFx12f_R  clock_leaf            14.1  clknet_leaf_3__03583_ (31)
    26   clkbuf_leaf_1__03583_                  BUFx12f_R  clock_leaf            13.9  clknet_leaf_1__03583_ (32)
    27   clkbuf_leaf_1_clk_ring                 BUFx12f_R  clock_ring            12.9  clknet_leaf_1_clk_ring (1)
    28   clkbuf_leaf_0__03583_                  BUFx12f_R  clock_leaf            12.9  clknet_leaf_0__03583_ (20)
    29   clkbuf_1_0__f_clk_ring                 BUFx12f_R  clock_ring            12.6  clknet_1_0__f_clk_ring (1)
    30   clkbuf_1_1__f_clk_ring                 BUFx12f_R  clock_ring            12.3  clknet_1_1__f_clk_ring (2)
    31   u_gate_s1.u_icg                        ICGx5_L    clock_leaf            11.9  _03583_ (4)
    32   rebuffer2339                           BUFx3_R    logic                 11.8  net2339 (18)
    33   hop[1]$_SDFF_PP0_                      SDFHx1_L   register              11.4  _00544_ (7)
    34   core_rst_n$_DFF_P_                     SDFHx1_L   register              11.3  _03521_ (4)
    35   u_sync_request.stage1$_DFF_P_          SDFHx1_R   register              11.1  _03565_ (2)
    36   u_sync_request.stage2$_DFF_P_          SDFHx1_R   register              11.1  _03563_ (2)
    37   u_sync_ring_reset.stage1$_DFF_P_       SDFHx1_R   register              11.1  _03564_ (2)
    38   u_sync_ring_reset.stage2$_DFF_P_       SDFHx1_R   register              11.1  _03562_ (2)
    39   clkbuf_1_0__f__03592_                  BUFx4_R    clock_between         10.8  clknet_1_0__f__03592_ (1)
    40   u_cpl_in.u_gate_kept.u_icg             ICGx5_L    clock_between         10.2  _03692_ (3)

Top, uW::

    rank cell                                   master     class                   uW  drives (fanout)
    1    clock_spine_2                          BUFx12f_R  clock_trunk           20.5  clock_spine_net_2 (2)
    2    clkbuf_0_clock_spine_tap1_net_1        BUFx12f_R  clock_above_gates     17.3  clknet_0_clock_spine_tap1_net_1 (5)
    3    clkbuf_0_clock_spine_tap3_net_1        BUFx12f_R  clock_above_gates     17.1  clknet_0_clock_spine_tap3_net_1 (5)
    4    clkbuf_leaf_0_clock_spine_tap2_net_1   BUFx12f_R  clock_above_gates     15.5  clknet_leaf_0_clock_spine_tap2_net_1 (3)
    5    clkbuf_0_clock_spine_tap2_net_1        BUFx12f_R  clock_above_gates     15.0  clknet_0_clock_spine_tap2_net_1 (4)
    6    clock_branch_east_1                    BUFx12f_R  clock_trunk           14.8  clock_branch_east_net_1 (2)
    7    clkbuf_0_clock_spine_tap0_net_1        BUFx12f_R  clock_above_gates     14.1  clknet_0_clock_spine_tap0_net_1 (4)
    8    clkbuf_leaf_0_clock_spine_tap1_net_1   BUFx8_R    clock_above_gates     13.7  clknet_leaf_0_clock_spine_tap1_net_1 (6)
    9    clock_branch_west_1                    BUFx12f_R  clock_trunk           13.5  clock_branch_west_net_1 (2)
    10   clock_entry_1                          BUFx12f_R  clock_trunk           13.5  clock_entry_net_1 (1)
    11   clock_tap2_1                           BUFx12f_R  clock_trunk           13.3  clock_tap2_net_1 (3)
    12   clock_spine_1                          BUFx12f_R  clock_trunk           13.0  clock_spine_net_1 (1)
    13   clock_tap1_1                           BUFx12f_R  clock_trunk           12.7  clock_tap1_net_1 (3)
    14   clock_tap3_1                           BUFx12f_R  clock_trunk           12.6  clock_tap3_net_1 (3)
    15   clock_tap0_1                           BUFx12f_R  clock_trunk           12.4  clock_tap0_net_1 (3)
    16   clock_strip_1                          BUFx12f_R  clock_trunk           11.9  clock_strip_net_1 (1)
    17   clkbuf_leaf_0_clock_spine_tap0_net_1   BUFx8_R    clock_above_gates     11.8  clknet_leaf_0_clock_spine_tap0_net_1 (6)
    18   clkbuf_leaf_1_clock_spine_tap2_net_1   BUFx8_R    clock_above_gates     11.1  clknet_leaf_1_clock_spine_tap2_net_1 (4)
    19   clkbuf_leaf_1_clock_spine_tap3_net_1   BUFx12f_R  clock_above_gates     10.0  clknet_leaf_1_clock_spine_tap3_net_1 (3)
    20   clkbuf_leaf_0_clock_spine_tap3_net_1   BUFx12f_R  clock_above_gates      9.8  clknet_leaf_0_clock_spine_tap3_net_1 (2)
    21   clock_spine_tap1_1                     BUFx12f_R  clock_above_gates      8.6  clock_spine_tap1_net_1 (1)
    22   clock_spine_tap0_1                     BUFx12f_R  clock_above_gates      8.6  clock_spine_tap0_net_1 (1)
    23   clock_spine_tap3_1                     BUFx12f_R  clock_above_gates      8.4  clock_spine_tap3_net_1 (1)
    24   clock_spine_tap2_1                     BUFx12f_R  clock_above_gates      7.3  clock_spine_tap2_net_1 (1)
    25   clkbuf_leaf_2_clock_spine_tap1_net_1   BUFx12f_R  clock_above_gates      6.9  clknet_leaf_2_clock_spine_tap1_net_1 (1)
    26   clkbuf_1_0__f_clock_spine_tap1_net_1   BUFx4_R    clock_above_gates      6.6  clknet_1_0__f_clock_spine_tap1_net_1 (2)
    27   clkbuf_leaf_2_clock_spine_tap3_net_1   BUFx12f_R  clock_above_gates      6.5  clknet_leaf_2_clock_spine_tap3_net_1 (1)
    28   clkbuf_leaf_1_clock_spine_tap1_net_1   BUFx12f_R  clock_above_gates      6.4  clknet_leaf_1_clock_spine_tap1_net_1 (1)
    29   clkbuf_1_0__f_clk_ring                 BUFx12f_R  clock_ring             6.1  clknet_1_0__f_clk_ring (5)
    30   clock_balance6798                      BUFx4_R    clock_above_gates      5.6  clock_balance6799 (11)
    31   clock_balance6800                      BUFx4_R    clock_above_gates      5.6  clock_balance6801 (11)
    32   clock_balance6818                      BUFx4_R    clock_above_gates      5.6  clock_balance6819 (2)
    33   u_origin.u_gate_control.u_icg          ICGx5_L    clock_between          5.6  _06983_ (4)
    34   clkbuf_leaf_1_clock_spine_tap0_net_1   BUFx4_R    clock_above_gates      5.1  clknet_leaf_1_clock_spine_tap0_net_1 (2)
    35   clkbuf_4_0__f_clk_ring                 BUFx12f_R  clock_ring             5.0  clknet_4_0__f_clk_ring (5)
    36   clkbuf_2_0__f_clock_spine_tap0_net_1   BUFx8_R    clock_above_gates      4.9  clknet_2_0__f_clock_spine_tap0_net_1 (2)
    37   clkbuf_2_0_0_clk_ring                  BUFx12f_R  clock_ring             4.8  clknet_2_0_0_clk_ring (2)
    38   clkbuf_1_1__f_clock_spine_tap2_net_1   BUFx8_R    clock_above_gates      4.4  clknet_1_1__f_clock_spine_tap2_net_1 (2)
    39   clkbuf_leaf_4_clock_spine_tap0_net_1   BUFx8_R    clock_above_gates      4.3  clknet_leaf_4_clock_spine_tap0_net_1 (1)
    40   clkbuf_leaf_5_clock_spine_tap0_net_1   BUFx8_R    clock_above_gates      4.0  clknet_leaf_5_clock_spine_tap0_net_1 (1)

Reading the lists
-----------------

* In each tile, the two BUFx12f at the clock pin (11 and 9 uW a copy) and a
  chain of about ten BUFx4 (2 to 4 uW each) ran in every cycle. The chain
  only held the core reset register and the two synchronizers level with
  the gated registers.
* The token root and its BUFx8 tree ran in all five cycles of every pass.
* In the top, the trunk (ten BUFx12f, 12 to 20 uW each) and the spine trees
  (BUFx12f and BUFx8 of 4 to 17 uW) ran in every cycle. The spine trees fed
  the region gates and 37 free-running registers, most of them in the west
  column, which balance chains held level with the tiles.
* No single logic net of the beat pass stood out. In a toggle count of one
  tile over the idle window, the one-hot bank select (two toggles a pass,
  about 880 select pins) was the widest net that switched. The heads do not
  switch at this point, since every head is 0 after the reset.

Changes
-------

Each build is the whole flow from the committed files of its step, read by
``check-power`` (builds A, E, J, K) or by the same power script on the same
activity in a second build folder (builds G, H, I). Timing is the flow's
final report of each level.

.. list-table::
   :header-rows: 1

   * - build
     - change
     - full load
     - idle
     - two tiles
     - top setup, hold
   * - d0d1746
     - sign-off build
     - 11.88 mW
     - 2.21 mW, 18.6 %
     - 4.95 mW, 41.7 %
     - +7.7, +1.5 ps
   * - A
     - port stage, bank select held at idle, ring root gates, tile delay
       line, region gates at the taps, balance clones
     - 12.36 mW
     - 1.98 mW, 16.0 %
     - 4.89 mW, 39.6 %
     - -52.4, +14.1 ps
   * - B
     - taps dropped; top delay lines; light buffers made BUFx4
     - 12.30 mW
     - 1.86 mW, 15.1 %
     - 4.80 mW, 39.0 %
     - -37.1, +14.4 ps
   * - E
     - light buffers made BUFx6f; ready off the merge gates; east scan
       ports
     - 12.23 mW
     - 1.88 mW, 15.4 %
     - 4.80 mW, 39.2 %
     - +25.7, +14.0 ps
   * - G
     - light buffers below the tile's gates too
     - 12.15 mW
     - 1.85 mW, 15.2 %
     - 4.74 mW, 39.0 %
     - +18.2, +13.4 ps
   * - H
     - delay lines to the nearest step, balance kept off them
     - 12.18 mW
     - 1.83 mW, 15.0 %
     - 4.74 mW, 38.9 %
     - +19.9, +14.1 ps
   * - I
     - the token root's gates next to it (not kept)
     - 11.84 mW
     - 1.86 mW, 15.7 %
     - not read
     - +32.2, +14.0 ps
   * - J
     - gates on the reset pipe, the register handshake and the parity
       injection
     - 12.11 mW
     - 1.78 mW, 14.7 %
     - 4.68 mW, 38.7 %
     - +26.5, +14.5 ps
   * - K
     - balance clones by spread (clock slew)
     - 12.14 mW
     - 1.78 mW, 14.6 %
     - 4.69 mW, 38.7 %
     - +39.0, +14.0 ps

Build K is the working checkout of commit b2b0930. Full load rose by
0.26 mW from d0d1746, mostly in the tiles (the port stage's data gate and
registers, and hold buffers on the completion inputs), and every idle
saving of the list above is a saving at idle in absolute terms: 2.21 to
1.78 mW at idle and 4.95 to 4.69 mW with two tiles busy. At the full load
of build K the limits are 1.82 and 4.85 mW.

Idle breakdown of build K, in mW::

    class                               top idle    tile idle (one copy)
    clock trunk, port to tile pins         0.129        0.000
    clock tree above the first gates       0.205        0.036
    clock gates and tree between gates     0.017        0.026
    leaf clock gates and their trees       0.025        0.019
    clk_ring network                       0.040        0.006
    registers                              0.067        0.033
    combinational logic                    0.022        0.030
    leakage                                0.016        0.006

What did not work
-----------------

* Region gates next to the spine taps saved 0.02 mW and cost the ready
  port 47 ps of setup (Port paths and the top's clock slew).
* BUFx4 for the light buffers saved 0.03 mW more than BUFx6f but added 37 ps
  of tile insertion and cost the top's merge loop 25 ps of setup.
* The token root's gates next to the root raised idle by 0.03 mW: the trees
  below them grew more than the root's tree shrank.

Still open
----------

* The idle point follows the reset, so every head is 0 and S1's head
  registers and the lanes' adders do not switch. After traffic the heads
  differ from beat to beat and S1 loads about half of its head bits on each
  pass. That case is not measured.
* The top's trunk and spine trees (0.33 mW) and the clk_ring tree are
  mostly wire, which no buffer size changes.
