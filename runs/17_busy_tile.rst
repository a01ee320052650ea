Busy tiles at two tiles
=======================

A busy tile copy drew 1.443 and 1.451 mW at the two-tile point of the
sign-off of commit 7fd97a9 and 1.152 to 1.241 mW at full load, at the same
1,000 completions per kilocycle. The cause is the state of the heads, not
the tile: the full-load run starts right after reset with the 32 heads
together, and the two-tile run first moves them apart. The analysis and its
figures are in ``doc/power.rst`` (Busy tiles at two tiles). No design change
was made.

Copy 0, in mW, from the power check's own scripts on the routed tile at TT:

.. list-table::
   :header-rows: 1

   * - heads
     - full load
     - two tiles busy
   * - together, as after reset
     - 1.152 (power check)
     - 1.134
   * - apart, on multiples of 8
     - 1.350
     - 1.303
   * - apart, as in the power check
     - 1.374
     - 1.443 (power check)

How it was run
--------------

The inputs were the power check's windows of the sign-off build of
7fd97a9 (``build/checks/power``), its routed tile DEF and TT parasitics and
the tile's abstract, copied into a work folder. The new windows come from
the power bench built with ``checks/power/heads.patch`` applied to a copy of
the testbench, which adds ``+heads=together``, ``+heads=aligned`` and
``+heads=apart``. The locked testbench is unchanged. The runs are not part
of ``make``:

.. code-block:: sh

   patch -p1 < checks/power/heads.patch          # in a scratch copy only
   make build/checks-heads/power/obj/Vpaonia_ord_power CHECKS_BUILD=build/checks-heads
   cd build/checks-heads/power/POINT && ../obj/Vpaonia_ord_power +test=TEST +seed=SEED \
       [+heads=together|aligned|apart] +period_ns=0.909 +idle_data=hold +vcd=activity.vcd > bench.log
   python3 checks/power/activity.py --vcd activity.vcd --log bench.log --window steady \
       --tile TILE.def --top TOP.def --lef KIT_LEFS ord_tile.lef --out window.vcd --summary mapping.json
   # power and parts of copies 0 and 7 from each window
   openroad -no_init -exit checks/power/power.tcl       # POWER_POINTS, POWER_SCOPES as in checks/checks.mk
   openroad -no_init -exit checks/power/parts.tcl
   openroad -no_init -exit checks/power/s1_fanout.tcl   # S1's fan-out power, POWER_WINDOWS=name=window ...
   python3 checks/power/busy_compare.py --point NAME=FOLDER ... --tile-def TILE.def --power TABLES --out FIGURES.csv
   python3 checks/power/bank_estimate.py --tile0 FIGURES.csv --tile7 FIGURES_TILE7.csv --s1 S1.csv --out ESTIMATE.csv

The two stock runs of the patched bench gave the sign-off's port digests,
and the two-tile window was byte for byte the check's.

What failed or was not checked
------------------------------

* The full-load run from the check's spread of heads ended in
  ``BENCH FAIL`` on its rate check alone, at 7,675 completions per
  kilocycle against the bench's 8,000, and its window was cut without the
  pass check. With the heads apart on multiples of 8 it reached 8,000. The
  sustained rate is therefore shown only from heads together and from
  heads on block boundaries. Whether the shortfall is the design's or that
  of the run's set-up (its wait before the window) was not found.
* The top, copies other than 0 and 7 and other seeds were not measured.
* The cause of the split runs (the order of the blocks against the ring) is
  inferred from counts, and no single domain was traced.
