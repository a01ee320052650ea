Idle power after traffic, runs out of ring order, and the sign-off of commit fa4f0ff
====================================================================================

Release 1.0 measured idle power right after reset, when every head is 0, and
started its two-tile run from the same state. Runs were dealt to the clusters
in ring order only. This record measures both power points after traffic,
covers dealing out of ring order (review item P2), and gives the sequential
sign-off of the commit that holds both. No RTL, clock structure or flow
setting was changed, so the layout is that of release 1.0 (commit b2b0930).

Idle power after traffic
------------------------

The idle run now moves every domain's head to a target of its own by
traffic in ring order (64 to 1023 numbers, drawn so that no two heads are
equal and none is 0), drains, and holds a second window of 46 laps with no
transfer on the core ports (``after_traffic``). The two-tile run moves its
heads apart in the same way first. The power check reads both idle windows
and judges the target at the higher. From the power check of the sign-off
run below (``build/checks/power/power.rpt``)::

    point                 window (ns)  top own (mW)  8 tiles (mW)  tile min-max (mW)  total (mW)  of workload
    workload                 383-2564         2.803         9.334    1.118-1.208          12.137       100.0%
    idle                     118-2051         0.521         1.255    0.156-0.158           1.776        14.6%
    idle_after_traffic      6671-8511         0.626         3.487    0.412-0.443           4.113        33.9%
    two_tiles               2405-4586         1.682         5.730    0.448-1.510           7.412        61.1%

    FAIL: idle power is 33.9% of full load at idle_after_traffic, at most 15% allowed
    FAIL: two-tile power is 61.1% of full load, at most 40% allowed

.. list-table::
   :header-rows: 1

   * - point
     - release 1.0 (heads at 0)
     - after traffic
     - limit
   * - idle
     - 1.776 mW, 14.6 %
     - 4.113 mW, 33.9 %
     - 1.82 mW, 15 %
   * - two tiles busy
     - 4.693 mW, 38.7 %
     - 7.412 mW, 61.1 %
     - 4.85 mW, 40 %
   * - one idle tile copy
     - 0.156 to 0.158 mW
     - 0.412 to 0.443 mW
     -
   * - an idle tile copy at two tiles
     - 0.204 mW
     - 0.448 to 0.476 mW
     -

Both targets are missed, and both stand open in ``signoff/pending``. The
cause is the heads on the token. We counted the toggles of every dumped pin
in the two idle windows (2127 cycles after reset, 2024 after traffic) with
``make power-head-cone``, which also runs ``checks/power/toggles.py`` over
the two activity files. Only S1's head and parity registers, the token ports
of every tile and the origin's head registers toggle more often after
traffic (``s1_head`` 768 times after reset, 61,120 after traffic, over eight
copies; ``doc/power.rst`` gives the table). The other groups toggle in
proportion to the windows' lengths or less.
``make power-head-cone`` on the same build then splits tile copy 0's dynamic
power: the 7,108 cells that the S1 heads drive up to the next register draw
0.000 mW after reset and 0.198 mW after traffic, the registers 0.034 and
0.060 mW, and the rest 0.118 and 0.148 mW. So the lane logic behind S1
switches with each new beat although no lane is active. The recovery is left
to a later change of the design, on this bench.

Other heads after traffic
~~~~~~~~~~~~~~~~~~~~~~~~~

The figures above hold one set of heads, drawn by seed 2 for the idle run
and seed 3 for the two-tile run. The same power check was run for seeds 4,
5 and 6 (both runs take the seed; the workload keeps seed 1), each into a
folder of its own, on the working build whose routed DEFs and SPEF equal
those of the clone below, at commit 884f909::

    make check-power CHECKS_BUILD=build/checks-seedN power_seed_idle=N power_seed_two_tiles=N

Every run moved all 32 heads apart (``FIGURE heads_apart 32`` in both bench
logs) and ended in ``BENCH PASS``. From each run's ``power.rpt``:

.. list-table::
   :header-rows: 1

   * - seed
     - idle after reset
     - idle after traffic
     - two tiles busy
   * - 2 / 3 (sign-off run)
     - 1.776 mW, 14.6 %
     - 4.113 mW, 33.9 %
     - 7.412 mW, 61.1 %
   * - 4
     - 1.777 mW, 14.6 %
     - 3.979 mW, 32.8 %
     - 7.410 mW, 61.1 %
   * - 5
     - 1.776 mW, 14.6 %
     - 4.085 mW, 33.7 %
     - 7.282 mW, 60.0 %
   * - 6
     - 1.776 mW, 14.6 %
     - 4.191 mW, 34.5 %
     - 7.472 mW, 61.6 %

Over these four sets of heads, idle after traffic lies between 32.8 and
34.5 % and two tiles busy between 60.0 and 61.6 %, so both misses stand
whichever heads the traffic left; the spread is about one and a half points.
Four seeds are a sample, not a bound: heads chosen to differ in more bits
from one domain to the next would read higher.

The 40 largest contributors at the point after traffic, as the power check
wrote them (``*_idle_after_traffic_largest.csv``). Switching power counts at
the net's driver. The tile's list is summed over the eight copies and holds
0.79 of their 3.49 mW, since the rise is spread over thousands of small logic
cells. The top's holds 0.34 of its 0.63 mW.

Tile, eight copies, uW::

    rank cell                                   master     class                    uW  drives (fanout)
    1    clkbuf_leaf_0_clk_core                 BUFx6f_R   clock_above_gates      66.9  clknet_leaf_0_clk_core (4)
    2    clkbuf_0_clk_core                      BUFx6f_R   clock_above_gates      59.2  clknet_0_clk_core (1)
    3    clkbuf_leaf_2__03610_                  BUFx12f_R  clock_leaf             54.5  clknet_leaf_2__03610_ (5)
    4    clkbuf_leaf_1__03610_                  BUFx12f_R  clock_between          50.6  clknet_leaf_1__03610_ (3)
    5    clock_free_drive_0                     BUFx2_R    clock_above_gates      48.4  clock_free_drive_0_net (6)
    6    u_gate_token.u_icg                     ICGx5_L    clock_between          45.4  _03610_ (4)
    7    clkbuf_leaf_1_clk_core                 BUFx6f_R   clock_above_gates      35.7  clknet_leaf_1_clk_core (1)
    8    clkbuf_leaf_0__03610_                  BUFx6f_R   clock_between          22.0  clknet_leaf_0__03610_ (1)
    9    clock_free_drive_1                     BUFx2_R    clock_above_gates      21.6  clock_free_drive_1_net (1)
    10   clkbuf_0_clk_ring                      BUFx12f_R  clock_ring             20.6  clknet_0_clk_ring (1)
    11   clkbuf_2_0__f__03610_                  BUFx6f_R   clock_between          19.9  clknet_2_0__f__03610_ (1)
    12   clock_free_line_1                      HB4xp67_R  clock_above_gates      19.0  clock_free_line_1_net (1)
    13   hop[5]$_SDFF_PP0_                      SDFHx2_L   register               18.2  _00548_ (10)
    14   clkbuf_leaf_1__03712_                  BUFx12f_R  clock_between          15.7  clknet_leaf_1__03712_ (11)
    15   clkbuf_leaf_2__03712_                  BUFx12f_R  clock_between          15.2  clknet_leaf_2__03712_ (11)
    16   clkbuf_leaf_0__03712_                  BUFx12f_R  clock_between          14.7  clknet_leaf_0__03712_ (10)
    17   u_gate_s1.u_icg                        ICGx5_L    clock_leaf             13.5  _03601_ (5)
    18   clkbuf_leaf_3__03601_                  BUFx12f_R  clock_leaf             13.3  clknet_leaf_3__03601_ (31)
    19   remap2822                              OR2x2_R    logic                  13.2  _04877_ (1)
    20   hop[4]$_SDFF_PP0_                      SDFHx1_R   register               12.0  _00547_ (5)
    21   clkbuf_leaf_2__03601_                  BUFx12f_R  clock_leaf             11.8  clknet_leaf_2__03601_ (17)
    22   hop[3]$_SDFF_PP0_                      SDFHx1_R   register               11.7  _00546_ (6)
    23   clkbuf_1_0_0__03610_                   BUFx4_R    clock_between          11.7  clknet_1_0_0__03610_ (1)
    24   clkbuf_leaf_4__03601_                  BUFx12f_R  clock_leaf             11.7  clknet_leaf_4__03601_ (26)
    25   rebuffer157                            BUFx4_R    logic                  11.6  net157 (25)
    26   clkbuf_leaf_1__03601_                  BUFx12f_R  clock_leaf             11.4  clknet_leaf_1__03601_ (25)
    27   core_rst_n$_DFF_P_                     SDFHx1_L   register               11.3  _03538_ (2)
    28   u_sync_ring_reset.stage1$_DFF_P_       SDFHx1_R   register               11.1  _03582_ (2)
    29   u_cpl_in.port_valid$_SDFF_PP0_         SDFHx1_R   register               11.1  _03576_ (4)
    30   u_sync_request.stage1$_DFF_P_          SDFHx1_R   register               11.1  _03583_ (2)
    31   u_sync_request.stage2$_DFF_P_          SDFHx1_R   register               11.1  _03581_ (2)
    32   u_sync_ring_reset.stage2$_DFF_P_       SDFHx1_R   register               11.1  _03580_ (2)
    33   u_cpl_in.u_gate_kept.u_icg             ICGx5_L    clock_between          10.5  _03712_ (3)
    34   clkbuf_leaf_0__03601_                  BUFx12f_R  clock_leaf             10.3  clknet_leaf_0__03601_ (11)
    35   hop[2]$_SDFF_PP0_                      SDFHx1_R   register               10.2  _00545_ (3)
    36   hop[1]$_SDFF_PP0_                      SDFHx1_R   register                9.6  _00544_ (2)
    37   rebuffer2590                           INVx4_R    logic                   9.5  net2513 (19)
    38   clkbuf_leaf_0_clk_ring                 BUFx6f_R   clock_ring              8.6  clknet_leaf_0_clk_ring (2)
    39   u_gate_check.u_icg                     ICGx5_L    clock_leaf              8.5  _03622_ (8)
    40   rebuffer1656                           INVx11_R   logic                   8.1  net1656 (38)

Top, uW::

    rank cell                                   master     class                    uW  drives (fanout)
    1    clock_spine_2                          BUFx12f_R  clock_trunk            19.5  clock_spine_net_2 (2)
    2    clkbuf_0_clock_spine_tap1_net_1        BUFx12f_R  clock_above_gates      18.7  clknet_0_clock_spine_tap1_net_1 (6)
    3    clkbuf_leaf_0_clock_spine_tap3_net_1   BUFx12f_R  clock_above_gates      15.8  clknet_leaf_0_clock_spine_tap3_net_1 (6)
    4    clock_branch_east_1                    BUFx12f_R  clock_trunk            14.8  clock_branch_east_net_1 (2)
    5    clkbuf_0_clock_spine_tap2_net_1        BUFx12f_R  clock_above_gates      14.1  clknet_0_clock_spine_tap2_net_1 (4)
    6    clock_entry_1                          BUFx12f_R  clock_trunk            13.5  clock_entry_net_1 (1)
    7    clock_branch_west_1                    BUFx12f_R  clock_trunk            13.4  clock_branch_west_net_1 (2)
    8    clkbuf_0_clock_spine_tap0_net_1        BUFx12f_R  clock_above_gates      13.0  clknet_0_clock_spine_tap0_net_1 (3)
    9    clock_spine_1                          BUFx12f_R  clock_trunk            12.8  clock_spine_net_1 (1)
    10   clkbuf_leaf_1_clock_spine_tap2_net_1   BUFx8_R    clock_above_gates      12.2  clknet_leaf_1_clock_spine_tap2_net_1 (2)
    11   clock_strip_1                          BUFx12f_R  clock_trunk            11.6  clock_strip_net_1 (1)
    12   clkbuf_leaf_1_clock_spine_tap0_net_1   BUFx8_R    clock_above_gates      11.5  clknet_leaf_1_clock_spine_tap0_net_1 (5)
    13   clock_tap2_1                           BUFx12f_R  clock_trunk            11.0  clock_tap2_net_1 (3)
    14   clock_tap1_1                           BUFx12f_R  clock_trunk            10.8  clock_tap1_net_1 (3)
    15   clock_tap3_1                           BUFx12f_R  clock_trunk            10.7  clock_tap3_net_1 (3)
    16   clock_tap0_1                           BUFx12f_R  clock_trunk            10.5  clock_tap0_net_1 (3)
    17   clkbuf_leaf_0_clock_spine_tap2_net_1   BUFx6f_R   clock_above_gates       8.0  clknet_leaf_0_clock_spine_tap2_net_1 (2)
    18   clkbuf_leaf_1_clock_spine_tap1_net_1   BUFx6f_R   clock_above_gates       7.6  clknet_leaf_1_clock_spine_tap1_net_1 (3)
    19   clkbuf_0_clock_spine_tap3_net_1        BUFx6f_R   clock_above_gates       6.7  clknet_0_clock_spine_tap3_net_1 (2)
    20   clkbuf_leaf_3_clock_spine_tap0_net_1   BUFx6f_R   clock_above_gates       6.6  clknet_leaf_3_clock_spine_tap0_net_1 (2)
    21   clock_spine_tap0_1                     BUFx6f_R   clock_above_gates       6.5  clock_spine_tap0_net_1 (2)
    22   clkbuf_1_0__f_clk_ring                 BUFx12f_R  clock_ring              6.4  clknet_1_0__f_clk_ring (6)
    23   u_origin.u_gate_control.u_icg          ICGx5_L    clock_between           5.9  _06985_ (4)
    24   clkbuf_leaf_0_clock_spine_tap1_net_1   BUFx6f_R   clock_above_gates       5.9  clknet_leaf_0_clock_spine_tap1_net_1 (2)
    25   clock_spine_tap1_1                     BUFx6f_R   clock_above_gates       5.5  clock_spine_tap1_net_1 (1)
    26   clkbuf_1_1__f_clock_spine_tap1_net_1   BUFx6f_R   clock_above_gates       5.3  clknet_1_1__f_clock_spine_tap1_net_1 (1)
    27   clkbuf_leaf_4_clock_spine_tap0_net_1   BUFx6f_R   clock_above_gates       5.2  clknet_leaf_4_clock_spine_tap0_net_1 (1)
    28   clock_spine_tap3_1                     BUFx6f_R   clock_above_gates       5.1  clock_spine_tap3_net_1 (2)
    29   clkbuf_1_0__f_clock_spine_tap1_net_1   BUFx6f_R   clock_above_gates       5.0  clknet_1_0__f_clock_spine_tap1_net_1 (1)
    30   clkbuf_leaf_3_clock_spine_tap3_net_1   BUFx6f_R   clock_above_gates       4.9  clknet_leaf_3_clock_spine_tap3_net_1 (1)
    31   clkbuf_leaf_5_clock_spine_tap0_net_1   BUFx4_R    clock_above_gates       4.7  clknet_leaf_5_clock_spine_tap0_net_1 (2)
    32   clock_spine_tap2_1                     BUFx6f_R   clock_above_gates       4.4  clock_spine_tap2_net_1 (1)
    33   clock_free0_drive_1                    BUFx2_R    clock_above_gates       4.4  clock_free0_drive_1_net (7)
    34   clkbuf_leaf_1_clock_spine_tap3_net_1   BUFx4_R    clock_above_gates       4.4  clknet_leaf_1_clock_spine_tap3_net_1 (1)
    35   clkbuf_0_clk_ring                      BUFx12f_R  clock_ring              4.3  clknet_0_clk_ring (1)
    36   clkbuf_2_1__f_clock_spine_tap0_net_1   BUFx6f_R   clock_above_gates       4.2  clknet_2_1__f_clock_spine_tap0_net_1 (2)
    37   clock_free0_drive_0                    BUFx2_R    clock_above_gates       4.1  clock_free0_drive_0_net (7)
    38   clkbuf_leaf_2_clock_spine_tap0_net_1   BUFx4_R    clock_above_gates       3.6  clknet_leaf_2_clock_spine_tap0_net_1 (1)
    39   clkbuf_leaf_6_clock_spine_tap0_net_1   BUFx4_R    clock_above_gates       3.6  clknet_leaf_6_clock_spine_tap0_net_1 (1)
    40   rebuffer4630                           BUFx2_L    logic                   3.5  net4630 (3)

Runs out of ring order
----------------------

The run ``reverse`` now ends with runs of 8 dealt in ring order turned by
four clusters every 64 numbers, on the eight domains of beat 2, with the
clusters completing within 3 cycles (``tb/README.rst``, Runs out of ring
order). The bench first finds each tile's pass from 44 single releases
(passes 5 cycles apart, 10 to 11 cycles before the port), then places every
descriptor at its pass. The sign-off run's bench figures, equal at both
levels::

    bench_out_of_order_numbers          18888
    bench_kept_head_lag_max                56
    bench_completion_offset_max            91
    bench_completions_beyond_window       503

So a kept head lagged the head on the token by the full 56 that the
interface specification now states, and 503 accepted completions lay 64 to
91 numbers ahead of their tile's kept head, which a range check against 64
would have dropped. No tile's ``CPL_RANGE_DROPS`` moved, every granted
number was released in order, and no domain waited past the 200-cycle bound.
The largest offset reached is 91 of the 119 that the rules allow. We did not
try other turns of the dealing for a larger one.

Unconstrained endpoints in flat timing
---------------------------------------

The two endpoints that the flat check reported as unconstrained in every
session are the first stages of the top's reset synchronizers. The top's
SDC times them only by its 909 ps bound from the asynchronous reset ports,
which the timer does not count as a constraint. The check now looks each
listed endpoint up, counts those with a path-delay slack apart, and fails on
any other. From the sign-off run::

    mode   corner  setup WNS  setup TNS   hold WNS   hold TNS  reg setup   reg hold unconstrained path delay
    func   SS          18.69       0.00      30.66       0.00      49.73      30.66             0          2
    func   FF         208.93       0.00      13.97       0.00     456.00      13.97             0          2
    shift  SS         547.27       0.00      30.66       0.00     547.27      30.66             0          2
    shift  FF         729.60       0.00      13.97       0.00     729.60      13.97             0          2

Their slack is 840 to 878 ps. The fault case now also takes the bound off
``rst_ring_n`` and shows one unconstrained endpoint.

Sign-off of commit fa4f0ff
--------------------------

We cloned commit fa4f0ff into an empty folder, with ``build/`` linked to an
empty cache folder, and ran ``make signoff SIGNOFF_ARGS=--record``. It built
both levels to GDS and the views, ran both sign-offs and the project's
checks in 112 minutes::

    SIGNOFF PASS ord_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS paonia_ord: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The routed DEFs of both levels are byte for byte those of the working build
of commit b2b0930, and so are the layout pictures (``runs/ord_tile.png``,
``runs/paonia_ord.png``, drawn again by ``make pictures`` in the clone).

.. list-table::
   :header-rows: 1

   * - figure
     - ``ord_tile``
     - ``paonia_ord``
   * - setup slack (SS)
     - +24.7 ps
     - +36.4 ps
   * - hold slack (FF)
     - +13.7 ps
     - +13.2 ps
   * - clock latency, skew (SS)
     - 268 ps, 43 ps
     - 494 ps, 63 ps
   * - clock slew at TT
     - 43.2 ps
     - 41.5 ps
   * - IR drop, worst rail, sign-off's own activity
     - 0.23 %
     - 0.55 %
   * - mutants (all, control)
     - 28 of 30, 17 of 20
     - 27 of 30, 19 of 20
   * - coverage (lines, branches)
     - 99.4 %, 96.6 %
     - 99.5 %, 96.2 %

The worst paths (sign-off's ``timing/func/SS/setup.rpt`` and
``timing/func/FF/hold.rpt``)::

    ord_tile   setup SS  rel_ready -> u_desc_queue.out_data[6]                                +24.7 ps
    ord_tile   hold  FF  u_desc_queue.g_entry[8].entry_q[11] -> g_entry[5].entry_q[11]         +13.7 ps
    paonia_ord setup SS  rel1_ready -> u_merge.g_port[1].out_data[27]                          +36.4 ps
    paonia_ord hold  FF  u_origin.return_head[45] -> u_origin.return_head[0]                   +13.2 ps

The mutant draws are those of release 1.0, and so are the survivors (tile
0, 6, 105, 106 and 109, top 9, 14, 30 and 104), listed with their reasons in
``tb/README.rst``. The longer runs killed no further mutant.

The project's checks::

    FAIL: idle power is 33.9% of full load at idle_after_traffic, at most 15% allowed
    FAIL: two-tile power is 61.1% of full load, at most 40% allowed
    PASS: at least 90% of flops gated at every level and in all
    PASS: at most 28% SLVT cells at every level and in all
    PASS: hop 5 cycles (at most 5), lap 44 cycles (at most 44)
    PASS: no control output unknown in 617 clk_core cycles after the ready rise time
    PASS: 9 runs show the same ports, cycle by cycle, with every region and root gate open
    PASS: all 12 chains wired as listed and shifting as traced, flop by flop, at tile and top level
    PASS: no negative register-to-register slack (func SS, func FF, shift SS, shift FF), clk_core insertion at most 650 ps and skew at most 120 ps
    PASS: tile within 0.6% and top within 1.8% on each rail at full load, and their sum within 3.0% at 1.25 times full load

Because the checks failed, ``make signoff`` stopped before the fault cases.
We ran ``make checks-faults`` in the same clone right after, and each of the
ten cases failed as it should (two for power). The power analysis (``make
power-head-cone``) came in later commits and ran in the working checkout,
on a build whose routed DEFs, SPEF and activity files equal the clone's.

The run recorded its figures in ``runs/signoff.csv``, which now also holds
the new bench figures. Release 1.1 was not made, since the power check
fails, and ``signoff run --release`` was not run. Release 1.0 (commit
4dae8b8) stands with the power figures corrected in the README.

Not checked: power at SS and FF, heads chosen for the worst bit changes
after traffic (four random sets were measured, above), glitch power, and
dealing orders other than the one above.
