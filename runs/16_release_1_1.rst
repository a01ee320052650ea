Release 1.1
===========

Release 1.1 is commit 41d0e3f. Its design is that of commit 7fd97a9
(``runs/14_signoff.rst``). Since then the hand-off abstract, timing views
and manifest of both levels are committed in ``views/`` and compared with
the built ones by the sign-off's ``rebuilt`` check, the GDS is written
without timestamps so that its checksum repeats, the views carry a header
that names the stage, ``make signoff`` runs the pin order check and every
project check even after one fails, and ``make release`` runs the release
bars.

We cloned commit 41d0e3f into an empty folder, linked ``build/`` to an empty
folder under ``/var/cache``, and ran ``make signoff SIGNOFF_ARGS=--record``
with an empty ``HOME``. It took 102 minutes. Every stage was built in the
clone, and the committed views matched the built ones::

    PASS  rebuilt      5 of 5 items passed, 1 s
    SIGNOFF PASS ord_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS paonia_ord: 30 passed; not applicable: frozen, antenna, faults, record

The recorded figures equal those of commit 7fd97a9 in ``runs/signoff.csv``,
so the file did not change. The routed netlists and parasitics of both
levels have the checksums of the build of 7fd97a9, and ``make pictures``
drew ``runs/ord_tile.png`` and ``runs/paonia_ord.png`` from the clone byte
for byte as committed.

.. list-table::
   :header-rows: 1

   * - figure
     - ``ord_tile``
     - ``paonia_ord``
   * - setup slack (SS), worst of both modes
     - +25.2 ps
     - +21.5 ps
   * - hold slack (FF)
     - +14.6 ps
     - +13.9 ps
   * - clock latency, skew (SS)
     - 313 ps, 47 ps
     - 526 ps, 56 ps
   * - clock slew at TT
     - 30.8 ps
     - 47.0 ps
   * - utilization
     - 76.6 %
     - 84.1 %
   * - mutants (all, control)
     - 26 of 30, 17 of 20
     - 27 of 30, 18 of 20
   * - coverage (lines, branches)
     - 99.4 %, 96.7 %
     - 99.5 %, 96.3 %

The worst paths (sign-off's ``timing/func/SS/setup.rpt`` and
``timing/func/FF/hold.rpt``)::

    ord_tile   setup SS  rel_ready -> u_desc_queue.count[0]                                   +25.2 ps
    ord_tile   hold  FF  u_desc_queue.g_entry[14].entry_q[4] -> g_entry[2].entry_q[2]        +14.6 ps
    paonia_ord setup SS  disp_req_data[3] -> u_alloc.a_select[3]                              +21.5 ps
    paonia_ord setup SS  rel1_ready -> u_merge.g_port[1].out_data[6]                          +23.5 ps
    paonia_ord hold  FF  u_merge.g_port_fifo[0].g_fifo[2].g_entry[1].value[4]
                         -> g_port_fifo[1].g_fifo[2].g_entry[7].value[6]                      +13.9 ps

The port paths of this build are in ``runs/15_port_paths.rst``.

Project checks
--------------

::

    FAIL: idle power is 24.5% of full load at idle_after_traffic, at most 15% allowed
    FAIL: two-tile power is 52.3% of full load, at most 40% allowed
    PASS: at least 90% of flops gated at every level and in all
    PASS: at most 28% SLVT cells at every level and in all
    PASS: hop 5 cycles (at most 5), lap 44 cycles (at most 44)
    PASS: no control output unknown in 617 clk_core cycles after the ready rise time
    PASS: 9 runs show the same ports, cycle by cycle, with every region and root gate open
    PASS: all 12 chains wired as listed and shifting as traced, flop by flop, at tile and top level
    PASS: no negative register-to-register slack (func SS, func FF, shift SS, shift FF), clk_core insertion at most 650 ps and skew at most 120 ps
    PASS: tile within 0.6% and top within 1.8% on each rail at full load, and their sum within 3.0% at 1.25 times full load
    PASS pin order: doc/pin_order.rst matches the layout, 272 completion pins of 8 clusters

All eleven fault cases failed as they should (the ten of ``checks-faults``
and the swapped pins of ``check-pin-order-fault``). ``make signoff`` ended
with exit 2, from the power check alone.

Power at TT with the routed parasitics (``build/checks/power/power.rpt``):

.. list-table::
   :header-rows: 1

   * - point
     - top's own logic
     - tile copy
     - block
     - of full load
   * - full load
     - 2.918 mW
     - 1.152 to 1.241 mW
     - 12.487 mW
     - 100 %
   * - idle right after reset
     - 0.538 mW
     - 0.178 to 0.180 mW
     - 1.972 mW
     - 15.8 %
   * - idle after traffic
     - 0.603 mW
     - 0.306 to 0.307 mW
     - 3.053 mW
     - 24.5 %
   * - two tiles busy
     - 1.696 mW
     - 1.443 and 1.451 busy, 0.318 to 0.341 idle
     - 6.527 mW
     - 52.3 %

Flat timing: ``clk_core`` insertion 610.0 ps and skew 92.5 ps at SS, 333.3
and 56.1 ps at FF; register-to-register setup +54.0 ps (func SS) and hold
+14.8 ps (func FF). IR drop at 1.25 times full load: 1.50 % (VDD) and
1.55 % (VSS).

Release bars
------------

``make release`` on the same build ran ``signoff run --release`` at both
levels, each into its own folder:

::

    signoff 1.6d: ord_tile (block, asap7); logs in /var/cache/paonia-r11/signoff-release/ord_tile
    N/A   frozen       the configuration freezes nothing
    N/A   macros       the layout holds no macro
    N/A   antenna      the kit has no antenna rules
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run
    SIGNOFF PASS ord_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    signoff 1.6d: paonia_ord (block, asap7); logs in /var/cache/paonia-r11/signoff-release/paonia_ord
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    N/A   faults       no [[fault]] is listed for this run
    SIGNOFF PASS paonia_ord: 31 passed; not applicable: frozen, antenna, faults

Every check of the sign-off command passed at both levels, ``record``
among them (28 of 28 figures within 2 % of ``runs/signoff.csv`` at the
top). Nothing held either level back. The release bars judge the command's
own checks, and the two rows of ``signoff/pending`` are items of the
project's power check, which the command does not run, so they could not
hold it back either. The command's SIGNOFF PASS therefore does not make
the block signed off: the power check fails on both rows, and release 1.1
is released as not signed off for them.

Release 1.1 is named at commit 41d0e3f, not signed off for idle power and
two busy tiles.
