Port paths of release 1.1
=========================

The port-path row of the README was measured on release 1.0's build
(``runs/09_port_paths.rst``). Since then the tile gained its lane head
copies and the top its banked return register, so every port group was
measured again on the routed build of commit 41d0e3f (the design of
7fd97a9), from the fresh clone of the release run (``runs/16_release_1_1.rst``).

The measurement is ``make port-paths``. It reads each level's routed
database with its extracted parasitics, one corner a session, with the
SDC of each mode, propagated clocks and the sign-off's 5 % derates, and
reports the least setup slack at SS and the least hold slack at FF of
each port group. A third design joins both netlists with the tile's
parasitics in all eight copies and reports the paths through the tile
pins. Twelve sessions took 30 s. The same run on the working build of
7fd97a9 gave the same table to the tenth of a ps.

In every group the shift mode's hold equals the functional one, and its
setup has the 10 ns shift period, so only the functional figures are
given below. The shift figures are in ``build/checks/port_paths/summary.tsv``.

Results
-------

Slack in ps, functional mode, setup at SS and hold at FF. "Before" is the
after column of the release 1.0 record.

.. list-table::
   :header-rows: 1

   * - level, ports
     - setup before
     - setup now
     - hold before
     - hold now
     - worst setup endpoint now
   * - tile, completions (valid, data)
     - 166.1, 152.4
     - 194.3, 187.2
     - 48.1, 53.4
     - 47.6, 47.9
     - ``u_cpl_in.port_valid``
   * - tile, token in
     - 51.4
     - 27.2
     - 47.1
     - 48.4
     - ``g_lane[5].u_lane.u_gate_head`` enable
   * - tile, token out
     - (not measured)
     - 61.1
     - (not measured)
     - 28.5
     - ``tok_out_parity[2]``
   * - tile, release ready
     - 19.5
     - 22.6
     - 44.5
     - 46.0
     - ``u_desc_queue.count[0]``
   * - tile, ring in
     - 1975.5
     - 1983.4
     - 37.4
     - 40.9
     - ``u_ring_node.header[5]``
   * - tile, scan in
     - 174.5
     - 167.5
     - 27.0
     - 28.4
     - first flop of chain 0
   * - tile, resets
     - 72.0
     - 95.2
     - 33.9
     - 34.6
     - ``u_tile_regs.u_sync_ring_reset.stage1``
   * - top, completions (valid, data)
     - 101.3, 97.0
     - 108.5, 113.0
     - 44.7, 49.7
     - 46.7, 43.3
     - ``u_tile7/cpl_valid``
   * - top, dispatch
     - 37.6
     - 19.9
     - 39.2
     - 36.4
     - ``u_alloc.a_select[3]``
   * - top, release ready
     - 35.0
     - 18.4
     - 31.9
     - 27.7
     - ``u_merge.g_port[1].out_data[0]``
   * - top, ring in
     - 1364.6
     - 1358.8
     - 49.6
     - 46.2
     - ``u_ring_master.u_node.data[3]``
   * - top, scan in
     - 74.9
     - 77.0
     - 21.5
     - 18.4
     - ``u_tile4/scan_in[0]``

Across the tile pins, in the flat design, over the eight copies:

.. list-table::
   :header-rows: 1

   * - path
     - setup
     - hold
     - worst copy (setup, hold)
   * - completions into the tiles (valid, data)
     - 80.7, 85.1
     - 62.5, 59.1
     - u_tile7 and u_tile0, u_tile3
   * - token from tile to tile
     - 100.4
     - 79.3
     - u_tile3 to u_tile4, u_origin to u_tile0
   * - token back to the origin
     - 100.4
     - 72.7
     - u_tile3, u_tile7
   * - release ready into the tiles
     - 328.2
     - 81.0
     - u_tile5, u_tile3
   * - release out of the tiles
     - 260.4
     - 42.1
     - u_tile1, u_tile5
   * - ring, tile to tile
     - 2786.9
     - 131.8
     - u_tile3 to u_tile4, u_tile5 to u_tile6
   * - ring, last tile to the master
     - 2786.9
     - 55.6
     - u_tile3, u_tile7
   * - resets into the tiles
     - 443.7
     - 68.5
     - u_tile3, u_tile1

Dispatch reaches no tile pin, so it is timed at the top alone.

What moved
----------

Three groups lost more than 10 ps of setup since release 1.0, and each
keeps at least 18 ps:

* Tile, token in (51.4 to 27.2). The worst path now ends at the enable of
  a lane's head-copy gate, which ``tok_in_beat`` opens in its own cycle.
  That gate clocks about 95 ps ahead of the port budget's reference
  register, and its setup time is 51.8 ps.
* Top, dispatch (37.6 to 19.9) and release ready (35.0 to 18.4). Both
  paths carry three hold buffers, and their capturing registers clock
  about 80 ps ahead of the reference register in this build.

Notes
-----

* The flat design counts port budgets from a register in a tile copy
  (``u_tile0/s1_head[24]`` at SS), 28 ps later than the top's own
  reference, so its figures at the top's own ports (dispatch -7.9 ps of
  setup there, +19.9 ps at the top alone) are not port budgets. The
  flat timing check judges only register-to-register paths for this
  reason. At the top alone every group meets its budget.
* The kit has one set of extraction rules, so the SS and FF parasitics
  are the same file.
* Hold on the top's reset ports is a false path in the constraints.
  ``tile_id``, ``scan_en`` and the clock ports are not port groups.
