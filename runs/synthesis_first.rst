First synthesis at full size
============================

Both levels were synthesized at ``WINDOW_SLOTS`` = 64 with the slow-corner
Liberty, RVT and LVT cells only, registers kept by name (``make synth``,
commit e0b41be).

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - clock gates
     - cell area (um2)
     - LVT share
   * - ``ord_tile``
     - 18,160
     - 3,565
     - 131
     - 2,736
     - 6.5 %
   * - ``paonia_ord``, own cells
     - 22,007
     - 5,451
     - 253
     - 3,287
     - 7.4 %
   * - whole block (8 tiles and the top)
     - 167,287
     - 33,971
     - 1,301
     - 25,175
     -

The requirements estimate 35,000 cells a tile and about 305,000 in all. The
synthesized tile is about half that, and the block about 55 %. The windows
(2,048 flops a tile) and the lanes' rotate muxes come out smaller in ASAP7
than the estimate assumed. ``WINDOW_SLOTS`` stays at 64, the largest value
the specification allows and so the nearest to the estimate. Nothing was
added to reach a size. The counts exclude the scan swap, the clock trees and
timing repair, which add 10 to 20 % by the end of the flow.

The synthesis estimate at 909 ps, by ideal clocks and fan-out wire loads,
gave a worst tile path on the token output (``tok_out_head`` is a mux of S5
and S1 after the lanes' idle-power change) and a worst top path in the
allocator loop. Neither was judged here: placement decides.
