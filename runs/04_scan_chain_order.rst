Scan chain order and the tiles' scan outputs
============================================

Each tile's scan input and output sit side by side at the middle of its inner
edge. The first stitching ran one snake of 8-row bands from the scan input
across the whole tile, so chain 0 ended at the far corner, 28 um from its
output pin. At the top, the tiles' ``scan_out[0]`` pins run to the top's
``scan_out[k]`` ports on the west edge, and the scan ports keep the release
links' 455 ps in every mode, the functional mode too. The far tiles missed::

    Startpoint: u_tile4 (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: scan_out[4] (output port clocked by clk_core)
       454.3  723.0 v u_tile4/scan_out[0] (ord_tile)
       ...
       -21.9   slack (VIOLATED)

The chain now folds at the median of the flops along the scan edge. The half
beside the scan input is taken in bands moving away from the edge, the other
half in bands coming back, and the snakes start and end at the fold, so the
chain leaves and returns beside the ports. A synchronizer's first stage is
still followed by its own second stage.

.. list-table::
   :header-rows: 1

   * - chain 0 of the tile
     - last flop
     - tile, clock to ``scan_out[0]`` at SS (ps)
     - top, ``scan_out[4]`` slack, routed (ps)
   * - one snake
     - ``u_desc_queue.planned[1]`` at (1.2, 2.4) um
     - 220
     - -21.9
   * - folded
     - ``u_desc_queue.g_entry[3].entry_q[19]`` beside the pin
     - 167
     - met (WNS of the top +6.2)

The chain lists are written to ``build/LEVEL/cts/scan_chains.txt`` (chain,
position from the scan input, flop). Every link inverts, since ``SDFHx1`` has
only QN. No shift simulation has been run on these chains yet.
