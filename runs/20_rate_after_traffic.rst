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

The block-side figures come from the rate probe (``make rate-probe``, a
wrapper of the bench that samples the allocator, the lanes, the descriptor
queues, the merge buffers and the egress ports over the measure window),
seeds 1 to 12, as the mean of seeds with seed 1 beside it:

.. list-table:: the workload's balancer, measure window
   :header-rows: 1

   * - figure
     - mean
     - seed 1
     - limits the rate
   * - clusters presenting nothing (of cluster-cycles)
     - 1.27 %
     - 4.22 %
     - yes
   * - cluster queue empty
     - 0.02 %
     - 0.25 %
     -
   * - window occupancy (of 64 a domain)
     - 16.3
     - 15.6
     - no
   * - domain-cycles at a full window
     - 0.54 %
     - 0.68 %
     - no
   * - allocator refusals
     - 0
     - 0
     - no
   * - balancer requests a cycle; cycles with no eligible domain
     - 0.494; 50.6 %
     - 0.478; 52.2 %
     -
   * - lane starts with no run
     - 13.9 %
     - 14.3 %
     - no
   * - mean run of lanes that release
     - 6.03
     - 6.17
     - no
   * - descriptor queue occupancy, mean and max (of 16)
     - 0.22, 6.9
     - 0.19, 7
     - no
   * - merge buffer occupancy, mean and max (of 8); cycles full
     - 0.35, 4.6; 0
     - 0.25, 4; 0
     - no
   * - egress ports 0 and 1, descriptors a cycle
     - 0.660, 0.651
     - 0.612, 0.634
     - no
   * - lane starts with the head inside a dealt block
     - 34.6 %
     -
     - no

Eight clusters idle 1.27 % of the time give 7,898 completions per
kilocycle, the measured mean. No lane found its descriptor queue short of
room, so every start with no run came from an empty head slot. A lane that
starts with its head inside a dealt block releases only the rest of the
block (0.5 to 4.6 numbers on average by position), yet the runs average
6.0, and each port at 0.66 descriptors a cycle keeps about a third of its
capacity. Every window of 400 cycles showed the same figures (7,876 to
7,919 per kilocycle), so the state is steady.

The fix
-------

The run's balancer keeps the workload's dealing, latency, threshold and
largest request, and deals whole runs, each to a cluster with room
(``lb_whole_runs`` in the bench): a request takes the rest of the tail's
run when that run's cluster has room, and adds the next run where its
cluster has room too, up to 16 numbers. The run also checks that every
domain is granted numbers in the window. Two simpler rule sets were tried
first.

.. list-table:: completions per kilocycle from heads apart, seeds 1 to 12
   :header-rows: 1

   * - balancer
     - settle
     - figures
     - domains granted in the window
   * - the workload's
     - 512
     - 7662 to 7985, every seed short
     - 32
   * - requests end on run boundaries, room asked of both runs
     - 300 to 4000
     - 7968 to 8000, seeds 1 and 12 short at every settle time
     - not counted
   * - room asked of the first run only
     - 300, 2000
     - 6655 to 7954
     - not counted
   * - requests end on run boundaries, room asked of the first run only
     - 300 to 2000
     - 8000 on every seed
     - 14 to 21 on 11 seeds, 32 on seed 9
   * - whole runs, each to a cluster with room (the run)
     - 512
     - 8000 on every seed
     - 32 on every seed
   * - the same, instrumented copy
     - 2000
     - 8000 on every seed
     - 32 on every seed

The first rule set left cycles in which every domain that could feed a
starving cluster was held back by its other cluster (45 of the 51 idle
cluster-cycles of seed 12's window). The second reached 8000 but starved
whole domains, which the rate probe showed. With room asked of the first
run only, a domain's first runs stay on clusters of one parity, the other
parity's clusters are filled without a check by the second runs, and the
domains whose first runs fall there never find room. Dealing a run only to
a cluster with room removes both faults.

.. list-table:: the run's balancer, measure window (rate probe)
   :header-rows: 1

   * - figure
     - mean
     - seed 1
   * - clusters presenting nothing
     - 0 %
     - 0 %
   * - window occupancy; domain-cycles at a full window; refusals
     - 15.9; 0 %; 0
     - 15.6; 0 %; 0
   * - balancer requests a cycle; cycles with no eligible domain
     - 0.981; 1.9 %
     - 1.000; 0 %
   * - lane starts with no run; mean run
     - 1.2 %; 6.97
     - 0 %; 6.89
   * - descriptor queue mean and max; merge buffer mean and max
     - 0.23, 6.5; 0.45, 3.6
     - 0.25, 7; 0.56, 4
   * - egress ports 0 and 1, descriptors a cycle
     - 0.573, 0.575
     - 0.582, 0.581

The settle of 512 cycles is two turns of a domain's window (64 numbers at a
quarter of a number a cycle). With the run's balancer every 100-cycle
window after the first ran at 8000. In the sign-off's runs the test follows
``reset_ring`` (``+then``), after which it sets the workload's traffic
settings again. Joined after each of the other eleven released runs it also
gave 8000 with every domain granted.

What failed or was not checked
------------------------------

* With the workload's balancer the run fails on every seed. It stays
  runnable as ``+balancer=workload``, and ``make rate-probe`` runs it. A
  load balancer that asks for 16 numbers from any tail and waits for room
  at every cluster of the request starves clusters in the same way, and
  the block cannot prevent it.
* The run's balancer needs almost one request a cycle (0.981 on average,
  one in every cycle of seed 1's window), because most requests take a
  single run while the clusters stand near their threshold. The request
  port takes one a cycle, so this balancer has no margin left there.
* The trace of single domains and the settle sweep ran in an instrumented
  copy of the bench that is not committed. The committed run and the rate
  probe gave the other figures.
