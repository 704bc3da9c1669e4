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

Resumed run
-----------

The first ``make signoff`` stopped in the top's first ECO round, after the
top's detailed route (16:46 to 19:29, stubborn-tile passes at 32 and then
14 violations). ``make signoff`` went on at 20:40 in a new worktree of
commit 4d2e34c, on the same build folder: the layout stages kept every
database whose inputs' hashes matched, and the top's ECO stage ran again
from its start. Every sign-off step ran again, since the worktree's files
were new. The partition's and revision C's partition's sign-off runs and
their ``--release`` runs (20:43 to 22:24) and the top's sign-off run
(22:30 to 23:47) read commit 4d2e34c's ``signoff/pending``.

Revision B's top was then built with the current patch step. Its
``[frozen]`` list was regenerated from that build before its sign-off
started: ``scripts/eco_cells.tcl`` against the base top's final database
listed 29 cells that the patch removed and no moved base cell, at the
patch step and again at the final database (none of the three routes of
the patch and repair steps met a supply via stack). The list and the
removal of the two frozen rows from ``signoff/pending`` were written into
the worktree before revision B's sign-off started at 00:02.

Revision B's and revision C's tops then passed the clock slew that their
pending rows covered, so each sign-off failed only on those rows
("nothing fails under the pending row ... remove the row"). Both runs were
stopped at 00:50, the four rows removed, and both started again by hand
with the step's own command (``signoff run signoff/NAME.toml --record -j
4``) into their own folders (``build/signoff_rerun/``); ``make signoff``
counts the two stopped steps as failed.

Top and revisions
-----------------

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - top ECO, round 1 (20:54 to 21:54)
     - start setup +0.6 ps, hold +5.6 ps; 601 cells changed, 69 nets
       routed again; the route left one M3 spacing violation against VSS,
       and the retry moved two top cells (``cfg_data_reg[24]``,
       ``load_slew418``) out from under a supply via stack and ended clean
   * - top ECO, round 2 (21:54 to 22:29)
     - start setup +8.1 ps, hold +3.5 ps; 72 cells changed, 22 nets
   * - top sign-off (22:30 to 23:47)
     - **SIGNOFF PASS** (29 checks): setup +12.1 ps at SS, hold +6.7 ps,
       clock slew 52.2 ps at TT (0 of 2,477 pins over), port skew 27.5 /
       16.9 / 23.5 ps at SS / TT / FF, IR drop 0.93% VDD and 1.45% VSS,
       mutants 29 of 30 and 20 of 20, coverage 99.9% and 99.8%, cell area
       2,870.5 um2, power 216.3 mW; DRC alone took 77 minutes
   * - flat timing, clock report, target check (23:47 to 23:57)
     - pass: flat setup +8.1 ps at SS, hold +6.7 ps at SS and +5.8 ps at
       FF (shift +7.1 ps); port registers 23.9 ps off their mean at FF
       (limit 30); partition utilisation 46.98% routed, SLVT 30.5% pair,
       17.4% top, 29.4% design, IR sum 1.26% VDD and 1.80% VSS
   * - revision B's top, patch (22:30 to 22:59)
     - 87 patch cells, 29 cells removed, 19 registers renamed; the new
       flops joined 4 leaves (``clkdelay_405_clk``, ``clkdelay_496_clk``,
       ``clkdelay_497_clk``, ``clkbalance_3_clk``, at most 20 sinks
       after), 3 moved, longest stub 9.5 um
   * - revision B's top, repair rounds 1 and 2 (22:59 to 23:51)
     - round 1 start setup -10.9 ps, hold -11.8 ps, 192 cells repaired;
       round 2 start setup +5.2 ps, hold +8.0 ps, 16 cells
   * - revision B's top, cell count
     - 222 added of 250, 29 removed, 19 renamed, 12 resized, 0 moved
       (``make eco-cells``)
   * - revision C's top (00:02 to 00:13)
     - both repair rounds start at setup +5.2 ps and hold +10.2 ps and
       change no cell; 0 cells added or moved against revision B's top
   * - revision B's sign-off, first run (00:02, stopped 00:50)
     - frozen passed (6 of 6 items), slack 42 of 42, clocks failed only on
       its two pending slew rows, which nothing failed under
   * - revision C's top's sign-off, first run (00:13, stopped 00:50)
     - clocks failed only on its two pending slew rows
   * - revision B's sign-off, run again (00:50 to 02:16)
     - **SIGNOFF PASS** (30 checks): setup +5.2 ps at SS, hold +10.3 ps,
       clock slew 52.1 ps at TT (0 of 2,491 pins over), port skew 31.0 /
       21.6 / 31.3 ps, frozen 0 unlisted changes and 0 listed names without
       a change, 241 cells added or moved (limit 250), IR drop 0.93% VDD
       and 1.45% VSS, mutants 29 of 30 and 20 of 20, coverage 99.9% and
       99.5%, loop latency 21 cycles
   * - revision C's top's sign-off, run again (00:53 to 02:25)
     - **SIGNOFF PASS** (30 checks): setup +5.2 ps at SS, hold +10.3 ps,
       clock slew 52.1 ps, port skew 31.0 / 21.6 / 31.3 ps, frozen 0
       changes against revision B's top (logic kept too), IR drop 0.93%
       VDD and 1.45% VSS, mutants 29 of 30 and 20 of 20
   * - own scripts on the revisions (00:50 to 02:20)
     - scan shift, four-state netlist runs and flat timing pass on both
       (setup +5.2 ps at SS, hold +10.3 / +10.4 ps at SS and +5.8 ps at
       FF); the clock report fails on both tops at FF (port registers
       32.1 ps off their mean against 30, ``sa_valid_reg[0]`` at 319.0 ps
       against 308.2 ps in the base top); the target check passes all but
       the IR sum, which it could not read, since it looks for the tops'
       sign-off reports in ``build/signoff/``, where the stopped runs left
       none

The base top's ``--release`` run passed (23:51 to 01:16, 30 checks).
Revision B's and revision C's tops' ``--release`` runs, started by ``make
signoff`` at 00:58 and 01:16 with the current list and pending rows, had
not ended when this record was written.
