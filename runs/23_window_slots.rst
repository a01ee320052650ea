Window depth at the tiles
=========================

The requirements accept a window of 32 to 64 slots, and the top has the
parameter ``WINDOW_SLOTS``. Its eight ``ord_tile`` instances were written
without a parameter, so every tile elaborated with its default of 64
whatever the top's value, and only the allocator took the top's window. In
a 32-slot build the tiles kept 64-slot windows and a range limit of 128,
so completions 96 to 127 ahead of the kept head were accepted and set a
slot instead of being dropped. The synthesis script read each level at its
default, so the hardened tile could not follow the top either.

Fix
---

* ``eco/window_slots.patch`` passes ``WINDOW_SLOTS`` to the eight tile
  instances. It applies after the last-drop ECO, in ``build/eco/src``.
  Inside the tile every unit already took the tile's parameter, and no
  other unit of the top depends on the window.
* The Makefile's ``WINDOW_SLOTS`` (64) is given to synthesis of both levels
  and to the equivalence reference (``tools/``), so the hardened tile takes
  the top's value.

At 64 slots the elaborated design is unchanged, so the layout is unchanged.
The top keeps release 1.1's routed netlist, and a new stage proves it equal
to the patched top:

::

    eco-equiv-final-paonia_ord: Verdict: EQUIVALENT (exit 0) ... boxes,
        compared at their pins alone: 8
    eco-equiv-window-fault (same netlist, RTL at 32 slots):
        Verdict: NOT-EQUIVALENT (exit 1)

Synthesis with the parameter wrote both levels' netlists byte for byte as
before at 64 slots. At 32 slots the ECO tile synthesized to 13,978 cells
(2,708 flops) against 19,269 (3,736 flops) at 64. No 32-slot layout was
made.

The run
-------

The patched bench has a new run, ``window_range``. Once traffic has
settled, every tile takes one completion for each sequence from
``WINDOW_SLOTS`` + 64 to 143 ahead of its kept head, and both last-drop
registers are read after each. The range drop and accepted counts are read
after the span, and traffic then carries each probed domain's head past
it. The sign-off bench may not override a parameter, so ``make
eco-window-range`` builds the patched bench with ``ORD_WINDOW_SLOTS`` = 32
for the design and the model.

.. list-table::
   :header-rows: 1

   * - sources, window
     - ``window_range``
   * - patched, without ``eco/window_slots.patch``, 32 slots (seed 16)
     - BENCH FAIL at the first read, in every tile
   * - patched, 32 slots (seeds 16 to 20)
     - BENCH PASS, about 36,500 cycles each
   * - patched, 64 slots (seeds 16 and 17)
     - BENCH PASS

The unmended build fails as the fault case requires::

    BENCH FAIL: node 0 register 10 reads 1, expected 0
    BENCH FAIL: node 0 register 11 reads 0, expected 1 to 1
    BENCH FAIL: node 0 register 15 reads 0, expected 40963
    BENCH FAIL: node 0 register 16 reads 0, expected 96

A first version read all four registers of every tile after each
completion and took over 60 us of simulated time, past the watchdog; the
committed run reads the two last-drop registers after each completion and
the counts once.

What else was run at 32 slots
-----------------------------

As a probe, the seventeen runs of the patched bench (``make eco-bench``)
ran on the 32-slot build. Twelve passed, ``window_range`` and the ECO's
runs among them. Five failed:

* ``workload`` (7,995 per kilocycle) and ``reverse`` (6,627), whose rates
  are given for 64 slots;
* ``window``, ``idle`` and ``completions``, whose requests and completion
  offsets are written for 64 slots (a batch granted up to 64, requests of
  16 in four, offsets 127 and 128). We read the failing checks of
  ``window`` and ``completions`` in the bench and found them to be such
  offsets; the cause of the ``idle`` failure, a refused request of 16, was
  not traced further.

Nothing else was checked at 32 slots: no layout, timing, power or
sign-off. The sign-off configurations, the views and the project's checks
are for 64 slots.
