Top clock tree trials
=====================

The top's registers must share one latency with the partitions' port
registers at every corner. The trials below ran the top's clock tree stage on
timing views written from the partition after its clock tree (placement
estimate, not the routed partition), so their latencies are estimates. The
clock report (``scripts/clock_report.tcl``) read each result at SS in a
session of its own.

Stock balancing
---------------

With the partitions and clock gates left to the tree builder, it put the
gates and the partitions on a tree of its own and delayed that tree to the
plain registers. It counts a gate or a partition pin as the sink, so the
registers behind them came late. The mean top register latency was 738 ps,
the registers of the south strip near 960 ps, and hold repair stopped:

.. code-block:: text

   worst slack min -220
   [INFO RSZ-0032] Inserted 3641 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Partition branch and delay chains
---------------------------------

The stage now takes the partitions' clock pins off the net before the tree is
built and feeds them from a branch of their own (a root buffer beside the
clock port and one buffer between each two partitions). The tree is built
without insertion-delay balancing, so the gated registers start early instead
of late. Every net that clocks top registers is then delayed by a chain of
LVT buffers ahead of its driver until it meets the target, the later of the
latest leaf and the partitions' port registers.

A single chain at the root (run C) moved the mean but left the tree's own
spread of 291 ps. Chains on every leaf (run D) were sized from latencies read
before the trunk's non-default rule was set; the estimate follows the rule,
so the far leaves of the west column read 125 ps late and got too few
buffers, and hold repair stopped again at 3,875 buffers. With the rule set
before the latencies are read (run E), the leaves landed within 16 ps of the
port registers' mean, except two.

.. list-table::
   :header-rows: 1

   * - run
     - registers (ps)
     - skew (ps)
     - port registers off mean (ps)
     - delay buffers
     - hold before repair (ps)
   * - C, chain at the root
     - 398 to 689
     - 291
     - 191
     - 9
     - -370
   * - D, chains per leaf, rule set late
     - 475 to 680
     - 205
     - 112
     - 1,331
     - -270
   * - E, chains per leaf, rule set first
     - 509 to 625
     - 116
     - 92
     - 1,160
     - see the run table

The two registers left 86 and 92 ps late in run E are the first flops of
scan chains 5 and 7, behind clock gates in the loop filter and the
configuration decoder, whose gated subtrees land after the target. They count
as port registers only through ``scan_in``. A fix would rebalance those gated
subtrees or start the chains on ungated flops; it was not tried. The SRAMs
are aimed 40 ps early and landed 44 ps ahead of the registers.
