Sustained rate after traffic
============================

The workload reaches 8000 completions per kilocycle from reset, with every
head at 0. A block spends its life with its heads apart, so we added the run
``workload_apart``: it moves every head apart as the idle and two-tile runs
do (``spread_heads``, targets not on multiples of 8), then runs the
workload's traffic (ring order, cluster latency 12, load threshold 24,
requests of 16), waits 512 cycles and measures over the workload's window of
2400 cycles. It prints ``FIGURE completions_after_traffic_per_kcycle`` and
checks the lap, the order and every descriptor against the model like
``workload``.

The shortfall is the load balancer's, not the block's. With the workload's
own balancer the run misses 8000 on every seed, in a steady state, while the
allocator refuses nothing and almost no domain stands at a full window. The
clusters starve because the balancer holds back every domain whose request
would feed a short cluster. We fixed the run's balancer and made no design
change.

The run first
-------------

The design is release 1.2 (the ECO design, sources from ``make
eco-sources``), simulated with the bench's own build (Verilator, -O0), seeds
1 to 12. The first table is the committed run with ``+balancer=workload``.
The settle times were swept in an instrumented copy of the bench that waits
the given number of cycles before the same measurement.

.. list-table:: completions per kilocycle, workload's balancer
   :header-rows: 1

   * - settle (cycles)
     - seeds 1 to 12
     - lowest
   * - 300
     - 7660 7950 7884 7982 7896 7882 7949 7932 7957 7915 7944 7858
     - 7660
   * - 512 (the run)
     - 7662 7948 7866 7985 7899 7872 7940 7927 7957 7922 7947 7848
     - 7662
   * - 1000
     - 7672 7949 7840 7985 7901 7887 7944 7932 7965 7901 7942 7870
     - 7672
   * - 2000
     - 7685 7938 7784 7985 7898 7881 7953 7910 7975 7889 7939 7889
     - 7685
   * - 4000
     - 7647 7955 7804 7972 7920 7887 7967 7921 7984 7884 7935 7889
     - 7647

A longer wait does not help, so the shortfall is not a transient. In
windows of 400 cycles, seed 1 ran between 7,487 and 7,772 from the first
window to the fifteenth. With the heads moved apart onto multiples of 8 or
16 instead, seeds 1 to 8 reached 8000.

The cause
---------

We traced seed 1 cycle by cycle over 2000 cycles of steady traffic, with
the cluster queues, the balancer's loads and every domain's tail, window
and pending request logged each cycle (instrumented copy of the bench):

* The clusters were idle for 318 of every 8000 cluster-cycles (4.0 %, so
  7,682 per kilocycle). In most of those cycles the cluster's queue was not
  empty but held only numbers dealt less than 12 cycles before, so they had
  been dealt too late.
* The allocator refused no request (5,236 grants, 0 refusals in the run),
  and on average 0.2 to 1.0 of the 32 domains stood at a full window. The
  windows held 464 to 509 numbers in all, a quarter of their 2048 slots.
* The balancer held back 28 to 29 of the 32 domains on average by its room
  check, which asks every cluster that the request deals to for a load
  (queued plus promised numbers) below 24. With the tails off the run
  boundaries, 842 of 960 requests dealt parts of three runs (for example 5,
  8 and 3 numbers), and a domain waits whenever either checked cluster is
  full.
* Each idle cycle was preceded by cycles in which the starving cluster had
  room and every domain whose next request would feed it was held back by
  the load of its other cluster. From heads together every request deals
  two whole runs to a fixed pair of clusters (0 and 1, 2 and 3, and so on),
  so the pairs fill and drain together and never block each other.

The egress ports were not the limit: seed 1 issued about 1.2 descriptors a
cycle over both ports (61 % of each port), a mean run of about 6.2 numbers
against the 4 that 8 completions a cycle need.

The fix
-------

The run's balancer keeps the workload's dealing, latency, threshold and
request size, with two rules (``lb_whole_runs`` in the bench):

* a request whose domain's tail is off a run boundary ends on the next one
  (9 to 15 numbers), so every later request deals two whole runs;
* room is asked of the cluster of the request's first run alone.

.. list-table:: completions per kilocycle from heads apart, seeds 1 to 12
   :header-rows: 1

   * - balancer
     - settle
     - figures
   * - the workload's
     - 512
     - 7662 to 7985, every seed short
   * - requests end on run boundaries only
     - 300 to 4000
     - 7968 to 8000, seeds 1 and 12 short at every settle time
   * - room asked of the first run only
     - 300, 2000
     - 6655 to 7954
   * - both rules (the run)
     - 512
     - 8000 on every seed
   * - both rules
     - 300, 1000, 2000
     - 8000 on every seed

The first rule alone left cycles in which every domain that could feed a
starving cluster was held back by its partner cluster (45 of the 51 idle
cluster-cycles of seed 12's window). With both rules, every 100-cycle window
after the first ran at 8000 on every seed. The settle of 512 cycles is two
turns of a domain's window (64 numbers at a quarter of a number a cycle).

In the sign-off's runs the test follows ``reset_ring`` (``+then``), after
which it sets the workload's traffic settings again; joined after each of
eight other runs it also gave 8000.

What was not checked
--------------------

* The block-side figures (lane starts, descriptor queues, merge buffers,
  heads against the dealt blocks) were not probed in this analysis, which
  read the bench's own state.
* The balancer's rules are the bench's. A load balancer that deals runs of
  eight but asks for 16 numbers from any tail starves clusters in the same
  way; the block cannot prevent it, and the figures above with the
  workload's balancer stand as a listed miss of such a balancer.
* The trace and the settle sweep ran in an instrumented copy of the bench
  that is not committed; the committed run gave the 512-cycle rows.
