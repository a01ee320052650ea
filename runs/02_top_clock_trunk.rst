Top clock trunk
===============

``clk_core`` at the top is built as the plan draws it. A buffer at the
southwest corner drives the west strip, the strip buffer drives the spine, and
two spine buffers reach the root at the middle of the spine. Two branch
buffers, one for each half, drive the four taps. Each tap drives the clock
pins of its column's two tiles and, through one more buffer, the spine net of
its column, which takes the top's own clock gates and registers nearest to
it. The tree builder then runs on the four spine nets and ``clk_ring``
(``clock_tree_synthesis -clk_nets``). The stock builder was run once on the
same placement for comparison and is not used.

Five changes were needed before the trunk beat the stock tree.

* **Gated nets listed.** With the gated nets listed beside the tap nets, the
  builder made a tree for each net on its own and balanced none of them
  against the tiles. The top's registers came 58 ps after the taps and the
  tiles' registers about 310 ps after, 388 ps apart. 974 endpoints failed
  setup and hold repair added 4,573 buffers. Listing only the spine nets lets
  the builder work through the gates, and the spread fell to 184 ps.
* **Clock gates at the west edge.** The unbuffered clock net had drawn the
  top's clock gates toward the clock port. ``u_alloc.u_gate_answer`` stood in
  the west and fed the allocator in the east through an 87 ps buffer stage.
  Each gate is now moved to the middle of its loads before the trunk is
  built.
* **Balance to the tiles.** The spine nets get buffers until their registers
  meet, at SS, the tiles' registers: the tile pin's arrival plus the middle
  of the tile's own insertion from its timing view. One buffer was added on
  three of the four columns.
* **Span between trunk buffers.** Shorter spans added stages faster than they
  saved wire delay. The target (the tiles' mean register arrival at SS,
  placement estimate) measured the trunk:

  .. list-table::
     :header-rows: 1

     * - span, cell
       - target (ps)
     * - 40 um, ``BUFx24``
       - 710
     * - 40 um, ``BUFx16f``
       - 652
     * - 70 um, ``BUFx16f``
       - 584
     * - 100 um, ``BUFx12f``
       - 564

* **Trunk wires.** The first routed top had its tile pins at 429 ps at SS,
  against 300 ps at placement. The trunk nets were plain signal nets:
  repair put slew buffers into three of them (``load_slew12467`` on
  ``clock_spine_1``) and the router took them down to M2. The trunk nets are
  now clock nets with a double-width, double-spaced rule, kept from repair,
  and clock nets without register pins route on M6 and M7.

.. list-table::
   :header-rows: 1

   * - top, SS
     - tile pins (ps)
     - top registers (ps)
     - WNS, routed (ps)
     - hold, FF (ps)
   * - stock builder, placement estimate
     - 219 to 253
     - up to 517
     - not routed
     -
   * - trunk, signal nets, routed
     - 429 and more
     - up to 755
     - -26.3
     - +2.5
   * - trunk, clock nets on M6 and M7, routed
     - 262 to 267
     - up to 532
     - +7.8
     - +13.8

The tile pins lie within 5 ps of each other at SS (148 to 152 ps at FF),
inside the 30 ps allowed between tile pins, and 265 ps from the port, inside
the top's 300 ps. Timed flat with the tile's routed netlist and parasitics
(``make flat-paonia_ord``, final databases with the wide gates split), every
``clk_core`` register of both levels lies between 371 and 508 ps at SS,
derates included, so the 650 ps limit holds. Flat setup slack is +12.0 ps and
hold +12.6 ps. The spread of 137 ps includes the 5 % early and late derates,
about 45 ps at these latencies, so the 120 ps skew limit is met only with the
derates taken out, an estimate that sign-off does not check. The top's
registers sit on average about 58 ps ahead of the tiles' registers rather
than on their mean, because the routed trunk came out faster than the
estimate that the balance used.
