Register ring timing and release cases
======================================

The interface notes gave a release bound for any dealing and a held-port
figure that the design does not meet, and left the register access time and
the core reset windows of a ring access open. We derived each figure from
the patched sources (``make eco-sources``, rtl/ with the last-drop ECO) and
ran the cases in a probe: a small testbench of our own in the build folder,
not committed, that drives the ports of ``paonia_ord`` directly and logs the
clock edge of every transfer. It was built with Verilator 5.046 at -O0 and
run at the nominal clocks (``clk_core`` 0.909 ns, ``clk_ring`` 4.0 ns) and at
two other pairs. The port budget reference was read from the constraints
and the earlier run records, and nothing of the layout was run.

.. list-table::
   :header-rows: 1

   * - statement
     - before
     - now
   * - release within 200 cycles
     - any dealing
     - ring-order runs of 8, no bound for other dealing
   * - other port flows while one is held
     - up to 8 descriptors a tile
     - up to 6 descriptors a tile
   * - register access time
     - none
     - 25 ``clk_ring`` plus 8 ``clk_core`` cycles, 26 ``clk_ring`` at the
       nominal clocks
   * - core reset windows of a ring access
     - "while the core is in reset"
     - 6 ``clk_core`` plus 3 ``clk_ring`` cycles after each edge of
       ``rst_core_n``
   * - port budget reference
     - mean over the block's registers
     - mean over the top's own registers, 28 ps ahead of the block's at SS

Register access time
--------------------

A frame crosses ten store-and-forward stages (node 8, the eight tile nodes
and the master's return buffer), each two ``clk_ring`` cycles from data word
to data word. The access itself raises the request one ring cycle after the
node takes the data word. In a tile the request passes the free-clock
synchronizer that opens the register gate and then the register block's own
synchronizer behind it, so the acknowledge comes 6 ``clk_core`` edges after
the first stage samples it (4 at the top). The acknowledge crosses back
through a two-flop synchronizer, and the node loads the response one ring
cycle later. With one edge of synchronizer uncertainty on each crossing the
response leaves at most 25 ``clk_ring`` plus 8 ``clk_core`` cycles after the
data word entered (25 plus 6 for node 8), which is 26 ``clk_ring`` cycles at
the nominal clocks.

Each run reads ``CPL_ACCEPTED`` or ``LAP_CYCLES`` and writes the counter at
0x13, node by node, with the core idle so that the tile's register gate is
closed when the request comes::

    ACCESS bound 25 clk_ring + 8 clk_core = 26.82 clk_ring cycles
    ACCESS node 0 core register: 25 to 25 clk_ring cycles, data word in to response data word out
    ACCESS node 8 core register: 24 to 25 clk_ring cycles, data word in to response data word out

.. list-table:: entry to exit in ``clk_ring`` cycles
   :header-rows: 1

   * - clocks (ns)
     - accesses
     - tiles
     - node 8
     - bound
   * - 0.909 and 4.0
     - 990 (three seeds)
     - 25
     - 24 to 25
     - 26
   * - 0.909 and 4.0, ``clk_ring`` stopped 1 to 3 us after every third
     - 90
     - 25
     - 24 to 25
     - 26
   * - 10.0 and 4.0
     - 90
     - 39 to 41
     - 34 to 36
     - 45
   * - 0.909 and 37.0
     - 45
     - 24
     - 24
     - 25

No access got an error. A zero-delay simulation never shows the extra
synchronizer edge, so the last cycle of each bound is derived, not seen.

Core reset windows
------------------

``rst_core_n`` reaches the top's own core reset after 4 ``clk_core`` edges
and a tile's core reset register after 5, one more each with synchronizer
uncertainty. The node's synchronizer adds 2 ``clk_ring`` edges, 3 with
uncertainty, and the node judges the core reset only in the cycle of its
access. A node therefore sees a fall or a rise of the port at most 6
``clk_core`` plus 3 ``clk_ring`` cycles later, in both directions. The
register block arms on its first edge out of reset, before the node can
raise a request after seeing the rise.

Each trial of the probe sends one read to node 8, 0, 1 or 7 at a random time
around the fall of a core reset and one around its rise, and logs when each
entered and left and whether it carried the error bit.

.. list-table::
   :header-rows: 1

   * - clocks (ns)
     - frames
     - bound (ns)
     - entered at the bound or later after the fall, left before the rise
     - latest normal entry after the fall (ns)
     - entered at the bound or later after the rise
     - latest error entry after the rise (ns)
   * - 0.909 and 4.0
     - 3600
     - 17.45
     - 681, all errors
     - -5.1 (node 8)
     - 346, all normal
     - 7.2 (node 8)
   * - 10.0 and 4.0
     - 300
     - 72.0
     - 30, all errors
     - -18.8
     - 24, all normal
     - 41.9 (tile 0)
   * - 0.909 and 37.0
     - 120
     - 116.5
     - 18, all errors
     - none (errors from 66 ns before the fall)
     - 17, all normal
     - 23.6 (node 8)

At the nominal clocks every access that entered after the fall and left
before the rise got an error, because the register block is in reset before
it can acknowledge. We did not run the case of a request that enters before
the fall and reaches its node after the rise behind a held ``ring_out``. It
follows from the node judging the reset only in its access cycle, and is
left to either outcome.

Release cases
-------------

One domain was granted 64 numbers in four requests of 16, with both egress
ports ready throughout and every number completed within 8 cycles of the
last answer. The wait is from the completion of every number up to s to the
transfer of s:

.. list-table::
   :header-rows: 1

   * - dealing
     - descriptors
     - worst wait (cycles)
   * - runs of 8, run k to cluster k mod 8
     - 8
     - 70
   * - runs of 8, run k to cluster 7 - (k mod 8)
     - 8, at edges 483, 522, 560, 599, 638, 677, 717, 756
     - 299 (number 40: 220)
   * - single numbers, s to cluster 7 - (s mod 8)
     - 64
     - 2455

With ``rel0_ready`` low throughout, the odd domains ran at one descriptor a
cycle on port 1 in ring-order runs. Then each of several even domains was
granted 8 numbers, number s completed by cluster s mod 8::

    HELD 7 even domains granted 8 numbers each at edge 4449
    HELD port 1: 136 descriptors in cycles 0 to 200 after the even grants
    HELD port 0 FIFO counts 6 6 7 7 7 7 7 7, port 1 7 7 0 0 0 0 0 0
    HELD port 1: 0 descriptors in cycles 200 to 400 after the even grants

Port 1 issued nothing from then to cycle 2000. With 6 even domains the
port 0 FIFOs held 5 or 6 entries and port 1 kept 200 descriptors in every
window of 200 cycles. Tiles 0 and 1 hold one fewer because the first two
descriptors went into port 0's output and skid registers. The case with
port 1 held was not run.

Port budget reference
---------------------

Read, not run. The constraints place each port budget with the sign-off
procedure ``at_mean_arrival``, which at the top averages over the top's own
registers, since the tiles are macros there. In the flat design of release
1.1's build the register nearest the mean is ``u_tile0/s1_head[24]``, 28 ps
later at SS (Port paths of release 1.1, Notes), and the dispatch input read
-7.9 ps there against +19.9 ps at the top alone. Release 1.3's release run
gave -11.6 ps for the same path in the flat design, with the top unchanged,
which suggests that the offset grew by about 3.7 ps with the ECO tile. That
offset was not measured at release 1.3. The flat timing check's comment and
the checks notes (Project checks, Flat timing) gave 12 ps. The comment now
gives 28 ps, and the checks notes refer to the integration notes.

What was not checked
--------------------

* None of these cases was run with ``WINDOW_SLOTS`` = 32. What was run at
  32 slots is in the run record Window depth at the tiles.
* The 200-cycle release bound for ring-order runs was not run again beyond
  the single case above. It rests on the testbench's liveness check.
* ``clk_ring`` was stopped only with the core idle.
* No layout, sign-off or project check was run.
