Sign-off of the lane head copies
================================

We cloned commit a304d85, the last design change of the power recovery
(``runs/13_power_recovery.rst``), into an empty folder with ``build/``
linked to an empty cache folder, and ran ``make signoff
SIGNOFF_ARGS=--record``. The tile signed off. The top failed its structure
check on one undriven pin, ``rebuffer1031.A``: hold repair at the clock
tree stage had left two buffers in a chain from an undriven net to a net
with no load, and the flow's cleanup takes only a buffer that is both.
Commit 7fd97a9 deletes every buffer whose output feeds nothing, until none
is left (``unloaded buffer rebuffer1032 removed``, then ``rebuffer1031``).
We pulled it into the same clone and ran ``make signoff
SIGNOFF_ARGS=--record`` again. The stages whose inputs had not changed were
kept, so the tile's layout is the one built in the clone from a304d85, and
the top was laid out again from its clock tree stage. The tile's sign-off
ran again, because the pending list in ``signoff/`` had changed::

    SIGNOFF PASS ord_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS paonia_ord: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``ord_tile``
     - ``paonia_ord``
   * - setup slack (SS)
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
   * - IR drop, worst rail, sign-off's own activity
     - 0.19 %
     - 0.56 %
   * - mutants (all, control)
     - 26 of 30, 17 of 20
     - 27 of 30, 18 of 20
   * - coverage (lines, branches)
     - 99.4 %, 96.7 %
     - 99.5 %, 96.3 %
   * - synthesized cells
     - 19,559
     - 22,829

The tile's clock slew was 83.4 ps at the core reset register in the first
build of A6 (``runs/13_power_recovery.rst``, A8), and is 30.8 ps here.

The worst paths (sign-off's ``timing/func/SS/setup.rpt`` and
``timing/func/FF/hold.rpt``)::

    ord_tile   setup SS  rel_ready -> u_desc_queue.count[0]                                   +25.2 ps
    ord_tile   setup SS  tok_in_beat[0] -> g_lane[5].u_lane.u_gate_head (lane_go)            +31.8 ps
    ord_tile   hold  FF  u_desc_queue.g_entry[14].entry_q[4] -> g_entry[2].entry_q[2]        +14.6 ps
    paonia_ord setup SS  disp_req_data[3] -> u_alloc.a_select[3]                              +21.5 ps
    paonia_ord hold  FF  u_merge.g_port_fifo[0].g_fifo[2].g_entry[1].value[4]
                         -> g_port_fifo[1].g_fifo[2].g_entry[7].value[6]                      +13.9 ps

The copies' gate enable (``lane_go``) is the tile's second worst setup
path, 6.6 ps behind the release ready.

The mutant draws changed with the RTL. The tile's survivors are 0, 7, 21
and 25 of the full draw and 105, 106 and 109 of the control draw, the
top's 8, 14 and 30 and 104 and 112.
``tb/README.rst`` gives each its reason. Survivors 21 and 25 are new: a
kept head that also loads when its head has not moved, and a head copy
that also loads when its lane will not start. Both load the value that is
already there or one that is never read. The top's 112 is new too: the
reset term of a lane's copy gate inverted, so that the copy loads at every
beat and keeps its value in reset, which no working lane reads. The other
survivors are those of release 1.0 under new numbers.

The project's checks (``make signoff`` stops after them when one fails, so
we ran ``make checks-faults`` in the same clone right after)::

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

.. list-table::
   :header-rows: 1

   * - check figure
     - value
   * - idle, after reset and after traffic, of full load (12.487 mW)
     - 15.8 %, 24.5 %
   * - two tiles busy
     - 52.3 %
   * - flops behind gates (all, worst level)
     - 99.7 %, 99.5 %
   * - flat ``clk_core`` insertion and skew, SS and FF
     - 610 and 92.5 ps, 333 and 56.1 ps
   * - flat register-to-register setup (func SS), hold (func FF)
     - +54.0 ps, +14.8 ps
   * - IR drop at 1.25 times full load (VDD, VSS)
     - 1.50 %, 1.55 %

The flat run's worst setup over all endpoints, ports included, is -9.5 ps
(``rel1_ready`` to the merge's port 1 output register). The flat check
judges register-to-register slack only. The top's own sign-off, which
judges the port budgets, gives the release-ready paths +23.5 ps and more.

``make checks-faults`` in the clone: all 10 fault cases fail as they should
(``fault seen`` for the scan chains, the region gates, flat timing, IR
drop, both power tables, clock gating, SLVT share, the hop and the
four-state reset). The run recorded its figures in ``runs/signoff.csv``.

The routed DEF and SPEF files of both levels equal those of the working
build on which ``doc/power.rst`` measured the other heads after traffic,
and the layout pictures (``runs/ord_tile.png``, ``runs/paonia_ord.png``)
were drawn from that build by ``make pictures``.

Release 1.1 is not made, because the power check fails. Release 1.0
stands.
