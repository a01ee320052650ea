Port paths and the top's clock slew
===================================

The sign-off of commit d0d1746 left the top with +7.7 ps of setup on
``cpl2_valid`` at SS and +1.5 ps of hold on ``cpl3_valid`` at FF, and 79.9 ps
of clock slew at TT behind the balance buffers of the merge ports
(Sequential sign-off of commit d0d1746). We read the completion paths at
both levels first.

Cause
-----

In the tile alone (routed tile of d0d1746, SS), the setup endpoint of
``cpl_valid`` was the main root gate. Its clock pin sees the clock at
73 ps, the register that the port budget counts from at 284 ps::

    Endpoint: u_gate_root.u_icg (rising clock gating-check end-point clocked by clk_core)
      284.1  g_bank[1].u_bank.g_window[7].window_q[32]$_SDFF_PP0_/CLK   (reference)
      395.0  input external delay
      683.8  cpl_valid (in)
      714.1  input1856/Y (BUFx2)
      731.2  remap2961/Y (NOR2x1)
      750.8  remap2962/Y (NAND2x1)
      784.5  remap3971/Y (OR2x2)
      818.1  remap3980/Y (OR2x2)
      820.5  u_gate_root.u_icg/ENA                     arrival
      973.0  u_gate_root.u_icg/CLK                     211 ps ahead of the reference
     -50.6   library setup time (ICGx4)
      +74.9  slack

At the top the same endpoint sits behind the tile's timing view. The top's
port buffers took 75 ps against the 30 ps that the tile's budget allows
for them, which left +7.7 ps. The hold miss is the other end of the same
structure: at FF the tile's leaf registers, among them ``c1_valid``, clock
up to 60 ps after the top's reference register (0.253 ns at FF against the
tile pin's 0.159 ns plus the tile's 0.13 to 0.15 ns). The cause is
confirmed: a port input opened the root gate in its own cycle, and the FF
offset between the levels was not repaired at either.

Fixes
-----

* RTL: a port stage ahead of C1 in each tile. The valid is captured on the
  free clock and the domain and sequence behind a leaf gate beside the
  roots, and the completion, root and bank gates open a cycle later.
  Completions are judged in cycle n + 4 (interface specification,
  Completions). The bench sustains 8000 completions per kilocycle.
* RTL: the egress ready steers only the data inputs of the merge ports'
  output and skid registers. In the build with the new clock structure it
  had fallen to 10 ps of setup or less into the skid gate's enable.
* Flow: hold into the input ports is repaired against an early input, by
  port group (tile: completions 30 ps, token and ring 25 ps; top:
  completions and ring 30 ps, dispatch 10 ps).
* Floorplan: the scan ports of chains 2 to 5 moved to the east edge. The
  tiles' new netlists made the 240 um scan routes to tiles 3 and 4 miss
  setup by up to 47 ps in the functional mode.
* Flow: the balance step clones its last buffer per cluster of at most 12
  registers and 40 um, with one chain above. A BUFx4 over a gate's 32
  registers reached 80 ps, and one over the reset pipe's registers by each
  tile 65 ps.

After the fix, the same port at SS (routed tile, working checkout of
commit b2b0930) ends at the port register, at leaf latency::

    Endpoint: u_cpl_in.port_valid$_SDFF_PP0_
      295.5  reference
      697.1  cpl_valid (in)
      962.4  u_cpl_in.port_valid$_SDFF_PP0_/D  (three BUFx4 and a BUFx2 of hold repair)
     1149.4  u_cpl_in.port_valid$_SDFF_PP0_/CLK, 28 ps ahead of the reference
      +166.1 slack

Results
-------

Worst slack of each port group, in ps, from the project's own reading of
the routed databases with their extracted parasitics (setup at SS, hold at
FF, each corner in its own session). "Before" is the sign-off build of
d0d1746, "after" the working checkout of commit b2b0930, whose stages were
built from the committed files.

.. list-table::
   :header-rows: 1

   * - level, ports
     - setup before
     - setup after
     - hold before
     - hold after
   * - tile, completions (valid, data)
     - 74.9, 267.6
     - 166.1, 152.4
     - 16.0, 14.6
     - 48.1, 53.4
   * - tile, token in
     - 90.7
     - 51.4
     - 13.0
     - 47.1
   * - tile, release ready
     - 52.6
     - 19.5
     - 31.5
     - 44.5
   * - tile, ring in
     - 1977.4
     - 1975.5
     - 14.2
     - 37.4
   * - tile, scan in
     - 208.7
     - 174.5
     - 15.2
     - 27.0
   * - tile, resets
     - 104.6
     - 72.0
     - 32.0
     - 33.9
   * - top, completions (valid, data)
     - 7.7, 141.2
     - 101.3, 97.0
     - 1.5, 14.5
     - 44.7, 49.7
   * - top, dispatch
     - 30.2
     - 37.6
     - 21.2
     - 39.2
   * - top, release ready
     - 60.7
     - 35.0
     - 27.3
     - 31.9
   * - top, ring in
     - 1405.7
     - 1364.6
     - 15.5
     - 49.6
   * - top, scan in
     - 39.9
     - 74.9
     - 12.6
     - 21.5

Worst clock pin slew at TT in the top went from 79.8 to 43.1 ps, with no
register clock pin over 45 ps.

The tile's release ready lost setup (52.6 to 19.5 ps): its capturing
registers in the descriptor queue clock 58 ps ahead of the tile's mean
arrival in this build. That path is still the one with least setup of any
port, and one buffer stage of the tree could take most of it. It was not
worked on.

Along the way
-------------

* Region gates placed next to the spine taps (not kept): idle power fell
  by only 0.02 mW, while the ready port's setup into the skid gate fell
  from 60.7 to 13.7 ps, because the balance then sat below the leaf gates.
* A 60 ps hold margin on the tile's completion inputs left the top's
  completion data 10 ps of setup. The margin is 30 ps.
* Tile buffers above the roots made BUFx4 (in place of BUFx6f) added 37 ps
  of insertion, and the longer clock paths cost the merge's eligibility
  loop 25 ps of setup at the top through on-chip variation.
