Idle and two-tile power: region gates, two tile roots, smaller clock gates
=========================================================================

The full sign-off of the RTL freeze left idle power at 27.9 % and two busy
tiles at 47.6 % of full load, measured with placement estimates. We first
moved the power check onto each level's routed SPEF (TT, all three corners
of the flow carry one extraction) and split the power of every cell into
classes by its place in the clock network. On the freeze build this gives
29.0 % and 48.4 %::

    point         top own (mW)  8 tiles (mW)  total (mW)  of workload
    workload             4.450        10.497      14.946       100.0%
    idle                 2.395         1.945       4.340        29.0%
    two_tiles            2.982         4.253       7.235        48.4%

    class                               top idle    tile idle
    clock trunk, port to tile pins         0.153        0.000
    clock tree above the first gates       1.880        0.031
    clock gates and tree between gates     0.000        0.080
    leaf clock gates and their trees       0.177        0.024

The 135 buffers above the top's 253 clock gates drew 1.88 mW, 12.6 % of full
load, in every cycle. A power list of single cells showed why: about 120
BUFx12f leaf buffers at 17 to 24 uW each, each driving three to five gates
whose clock pins the flow had sized up to ICGx8DC. In each tile, every idle
beat pass opened the root gate and with it the tree to all region gates
(0.08 mW a tile).

Changes
-------

* A, RTL: a region gate for each tile's merge FIFOs and for each merge port,
  the allocator's, origin's and relay stages' control gates above their
  other gates, a region gate over the top registers, and in each tile a
  token root beside the main root (doc/plan.rst, section Clocks). The
  enable of each upper gate is the OR of the enables below it.
* B, RTL and flow: the allocator's 32 tail gates under two region gates of
  their own, since one valid-bit gate over 36 gates was split behind buffers
  and came 40 ps late; the DC clock gates kept out of both levels, because
  their clock pin takes 6.2 fF against 2.3 fF.
* C, flow: the top's balance step now buffers every register net whose mean
  arrival at SS is under the tiles' mean, in place of one buffer a column.
  Without it the flat ``clk_core`` skew was 169 ps (origin control registers
  at 414 ps behind one gate, relay entries at 583 ps behind two).
* D, flow, not kept: the spine trees on BUFx4 and BUFx8 only. It saved
  nothing at idle, since the wire to the region gates is most of that tree's
  load, and cost timing. With the trunk on BUFx8 as well, the top's register
  groups reached 659 ps and the run was stopped.

Results
-------

Power at TT with the routed parasitics of each build, and timing from the
flow's final reports and the flat check (``check-flat``) at SS.

.. list-table::
   :header-rows: 1

   * - build
     - full load
     - idle
     - two tiles
     - flat insertion, skew
     - top setup, hold
   * - RTL freeze
     - 14.95 mW
     - 4.34 mW, 29.0 %
     - 7.24 mW, 48.4 %
     - 522 ps, 53 ps
     - +20.8 ps, +13.9 ps
   * - A
     - 13.62 mW
     - 2.36 mW, 17.3 %
     - 5.48 mW, 40.2 %
     - not run
     - -11.4 ps, -0.7 ps
   * - B
     - 12.19 mW
     - 2.19 mW, 17.9 %
     - 4.92 mW, 40.3 %
     - 583 ps, 169 ps
     - +1.3 ps, +2.3 ps
   * - C
     - 12.22 mW
     - 2.21 mW, 18.1 %
     - 4.95 mW, 40.5 %
     - 560 ps, 65 ps
     - +5.5 ps, +5.5 ps
   * - D
     - 12.22 mW
     - 2.21 mW, 18.1 %
     - 4.95 mW, 40.5 %
     - 575 ps, 81 ps
     - -1.2 ps, +4.9 ps

Every point fell in absolute terms: idle by 2.13 mW and two tiles by
2.29 mW, with full load 2.73 mW lower, so no ratio improved through a
larger full load. A first try of A with BUFx4 and BUFx8 trees at both levels
missed top setup by 63 ps and hold by 13 ps and was dropped. Build A missed
the port budgets into the tiles because the top's registers came late, which
B and C mended.

Build C is the one kept. Its idle breakdown, in mW::

    class                               top idle    tile idle
    clock trunk, port to tile pins         0.138        0.000
    clock tree above the first gates       0.296        0.048
    clock gates and tree between gates     0.016        0.023
    leaf clock gates and their trees       0.022        0.017
    clk_ring network                       0.049        0.013
    registers                              0.100        0.032
    combinational logic                    0.015        0.056
    leakage                                0.016        0.007

Still open
----------

Idle at 18.1 % and two tiles at 40.5 % stay in ``signoff/pending`` (18.6 %
and 41.7 % in the sign-off run of ``runs/08_signoff_release.rst``, where the
bench's load balancer fix lowered full load to 11.88 mW). What
remains runs in every cycle or every beat: the top's trunk and the spine
trees to the region gates (0.43 mW), each tile's tree above its two roots
(0.05 mW, most of it delay buffers that hold the free-running reset register
and synchronizers level with the gated registers) and each tile's registers
and logic as the beats pass (0.09 mW). None of the three attempts reached
these.

The region and root gates were checked to change no port value in nine
bench runs (``check-regions-open``). A merge region built without the
port 1 pop stopped the gated runs on the merge's own assertion, which that
check reports. While probing, the workload run gave 7997 to 7999
completions per kilocycle at seeds 2, 5, 6, 7 and 11 (8000 at the sign-off
seed 1), with the RTL of the freeze as with this one. That stays open.
