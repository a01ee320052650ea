First full sign-off runs of both levels
=======================================

We ran the whole sign-off command on the routed tile and then on the routed
top, each into its own folder, and fixed what they found before the runs
recorded in ``runs/signoff.csv``.

What the first runs found
-------------------------

* Gate-level runs failed at both levels on the RTL's own assertions. The
  runs start from random states and from all ones, and the top's reset pipes
  can deliver a high cycle before the reset port has reached them, so an
  assertion judged state that no reset had cleared::

      fail synth/test=workload,seed=1: fails from seed1, seed2, seed3, ones:
          %Error: ord_merge.v:455: Assertion failed in paonia_ord_tb.dut.u_merge.g_port[0]

  Every module with assertions now holds them until its reset has been low
  for 16 cycles. The arming registers have no load once synthesis drops the
  assertions, and both netlists stayed byte-identical.
* The top's trunk buffers and the nets they drove shared names
  (``clock_branch_east_1`` and 13 more). The netlist reader refused the
  routed top, so rtl, structure, crossings, equivalence, power, IR and the
  gate-level runs could not start, and the 14 nets had no parasitics. The
  nets are now named apart.
* Crossings and structure listed the register handshakes, the reset
  synchronizers, the static tile number and the reserved completion bits
  with no entry. Both configurations now list them, each with a reason.
* Timing repair left one buffer with neither driver nor load in the top,
  which structure reported as undriven. It is removed after repair.
* The top's clock slew missed on the allocator's answer registers. Splitting
  the gates above 32 loads did not help (151 ps on 2 pins), because the miss
  was one register, the grant bit, 220 um west of its word beside the clock
  gate that global placement had drawn toward the clock port. The clock tree
  stage now moves such stray registers to their word before the chains are
  stitched (2 moved), and clocks pass.

.. list-table::
   :header-rows: 1

   * - top build
     - setup at SS (flow)
     - hold at FF (flow)
     - worst clock slew at TT
   * - before (gates split above 48)
     - +33 ps
     - +12 ps
     - 143.5 ps on 9 pins
   * - gates split above 32
     - +6.4 ps
     - +12.4 ps
     - 151.2 ps on 2 pins
   * - stray registers moved, dangling buffer removed
     - +20.8 ps
     - +13.9 ps
     - within 60 ps

Flat timing of the last build (``check-flat``) gives +22.8 ps of
register-to-register setup slack at SS and +13.5 ps of hold at FF, with
``clk_core`` at 522 ps of insertion and 53 ps of skew.

Recorded runs
-------------

Both levels were then run in full on the routed build of the RTL freeze,
with ``--record``, which wrote their figures to ``runs/signoff.csv``. The
tile signed off::

    SIGNOFF PASS ord_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

with 41 ps of setup slack at SS, 12 ps of hold slack at FF, 8000
completions a kilocycle and a lap of 44 cycles. The top passed 28 checks,
with 15 ps of setup slack, 13 ps of hold slack, gate-level runs, mutants,
DRC and LVS among them, and failed one::

    FAIL  levels       0 of 1 items passed, 0 s
            fail ord_tile: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL paonia_ord (not signed off): 28 passed; failed: levels

The top's run was started while the tile's was still running, so the
tile's report was not yet there. ``--only levels`` run afterwards passed.
The next sign-off runs the levels one after the other, as ``make signoff``
does.

Static IR drop from these runs, scaled by ``check-ir`` to full load: tile
0.32 % (VDD) and 0.37 % (VSS), top 1.03 % and 0.89 %, and 1.68 % and 1.57 %
summed at 1.25 times full load, against 0.6 %, 1.8 % and 3 %.

Still open
----------

* Idle and two-tile power. On the routed DEFs, which count the clock
  trees, the ratios are 27.9 % and 47.6 % against 15 % and 40 %. In the
  idle window 94 % of the top's own 2.18 mW is its clock network, and
  1.73 mW of it is the 156 tree buffers between the spine taps and the 253
  clock gates. The next step is a clock gate per region of the top (merge,
  allocator, relays, register ring) at the spine taps, so that the tree
  below each stops with its region, and fewer, smaller leaf buffers.
* The tile's clock insertion (235 ps) stays over the plan's 200 ps budget.
  The flat limit of 650 ps holds.
