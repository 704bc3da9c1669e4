Run R12: the revision patch step's leaf rule
============================================

R12 is ``make signoff`` from an empty folder at commit 5e83bdd, started at
14:23 on 15 cores, each stage on 7 threads, three sign-off steps at a time.
Before revision C's partition reached its patch step, the build's copy of
``flow/scripts/eco_revision.tcl`` took the leaf rule of commit e93dbbc, the
same file byte for byte; every other input is commit 5e83bdd's.

Why
---

A build of commit 5e83bdd failed two sign-off items that ``signoff/pending``
did not cover:

- ``ulc_pair_rev_c:clocks:slew``: 132.82 ps at TT against 60, at
  ``g_stream[1].u_front.u_farrow.ovr[1]``, 16 of 3,819 clock pins over.
  The patch step chose a new register's leaf by the distance to the leaf's
  driver, among the leaves of the register's own module with room. Stream
  1's overrange flops, placed at the mean of their data pins, joined leaves
  29 to 80 um from their drivers and far from any of their sinks.
- ``ulc_top_rev_b:frozen``: 9 unlisted changes and 9 listed names that
  match no change. The exception list names R9's cells, and the base top
  has been rebuilt since.

The leaf rule
-------------

A new register now takes, of all leaves below its clock source that clock
no SRAM, keep at most the cluster size of 20 sinks with it, and arrive no
later than the median of its own module's leaves plus 15 ps, the one with a
sink nearest to it. A register more than 10 um from that sink is moved to
10 um from it and legalised with every other cell locked.

Results
-------

Partition (layout and sign-off from commit 5e83bdd's inputs): **SIGNOFF
PASS**, also with ``--release``, with R11's figures to the last digit:
setup +15.4 ps at SS, hold +10.0 ps, clock slew 51.3 ps, 54,308 synthesised
cells, cell area 7,520.9 um2, power 48.8 mW.

Revision C's partition, on that partition, with the leaf rule:

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - patch
     - 32 cells added, 4 removed; the 14 new flops joined 5 leaves
       (``clknet_leaf_8``, ``16``, ``77``, ``115`` and ``130``, 15 to 20
       sinks after), 11 of them moved 0.4 to 39.6 um, longest stub to a
       sink 11.1 um
   * - repair, round 1
     - start setup +15.2 ps, hold +4.4 ps; 14 cells repaired
   * - repair, round 2
     - start setup +15.2 ps, hold +10.0 ps; no change
   * - sign-off
     - **SIGNOFF PASS** (29 checks; also with ``--release``, 30 checks): setup +15.2 ps at SS, hold +10.0 ps,
       clock slew 51.3 ps at TT at ``u_weight_table.hold2[24]`` (a base
       leaf; 0 of 3,819 pins over), port skew 13.3 / 14.3 / 14.9 ps,
       frozen 0 unlisted changes (14 flops and 4 removed cells excepted),
       54 cells added or moved, 54,224 synthesised cells, cell area
       7,528.4 um2, mutants 27 of 30 and 18 of 20

The flow's own TT extraction of the routed ECO, read by an STA script
before sign-off, gave no clock pin of a joined leaf over 45 ps.

Not reached
-----------

The top's detailed route took over 60 minutes (stubborn-tile passes at 32
and then 14 violations), so revision B's top, revision C's top, the top's
sign-off, flat timing, the clock report and the target check had not ended
when this record was written. Revision B's ``[frozen]`` list is therefore
not regenerated; ``signoff/pending`` lists both of its items with the
figures of the build of commit 5e83bdd.
