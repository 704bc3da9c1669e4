Runs R13 and R14: the port registers' clocks in the revision ECO steps
=======================================================================

Revision B's and revision C's tops of R12 fail the project's clock report
at FF: port registers up to 32.1 ps off their mean against 30
(``sa_valid_reg[0]`` at 319.0 ps, where the base top clocks it at
308.2 ps). The clock tree's cells and leaves are unchanged in both
revisions (revision B's frozen check keeps ``clock_tree`` and passes), so
a register's clock can move only by the load that new flops add to their
leaves or by signal wires that the revision's repair routes again beside
clock nets. This record gives the trace that separates the two on
revision C's partition, the change to the patch step that it led to, and
what ran of the two builds that followed.

R13: ``make signoff`` at commit f6e5705
-----------------------------------------

R13 is ``make signoff`` from an empty folder at commit f6e5705, started at
06:29 on 31 December on a machine with 15 cores (2.0 GHz), each stage on
7 threads, three sign-off steps at a time. The machine was replaced after
it stopped: R13's build folder was lost with it, and with it every figure
that this record does not quote.

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - partition, synthesis to global route
     - 54,308 synthesised cells, setup -5.57 ps at global route, as R12
   * - partition, detailed route
     - 68 minutes (28 minutes in R11, on another machine)
   * - partition, ECO rounds 1 and 2
     - start setup +15.3 ps and hold +4.7 ps, then +15.4 ps and +10.0 ps,
       as R12
   * - partition, sign-off (ended 09:38)
     - **SIGNOFF PASS** (28 checks): setup +15.387 ps, hold +10.042 ps,
       mutants with the same five survivors as R12
   * - own scripts on the RTL
     - four-state, restart burst, window pairs, reset sampling and bump
       check pass
   * - revision C's partition, patch (old rule)
     - 32 cells, 14 new flops, as R12; repair round 1 changed 14 cells and
       39 nets
   * - top
     - floorplan at 08:52, global route ended 09:16, detailed route started
       09:16 and had not ended its first iteration at 10:12

Every run stopped when the machine stopped at about 10:30: the partition's
``--release`` run, revision C's partition's repair route and the top's
detailed route did not end, and nothing later ran.

The trace on revision C's partition
-----------------------------------

``make clock-trace`` at FF, with R13's base partition (``final.odb``,
``final.spef``) against revision C's partition after its patch step
(``eco.odb`` with the flow's extraction of it, ``repair_start.spef``):

- The base partition's port registers (233) lie at most 11.4 ps from their
  mean in both layouts.
- The four registers that moved most are ``upd_delay_reg[12]`` to
  ``[15]``, 4.26 to 4.63 ps later. All four are on
  ``clknet_leaf_115_clk_regs``, which took four of the new flops: 15 to 19
  sinks, wire 5.160 to 9.167 fF (ground 4.658 to 7.918 fF, coupling 0.501
  to 1.249 fF), pin load 10.93 to 13.09 fF. Every stage above that leaf
  moved by at most 0.1 ps.
- The ``str_*`` port registers moved about 0.5 ps; ``clknet_leaf_130``,
  which also took new flops, went from 1.210 to 2.059 fF of ground
  capacitance.

So after the partition's patch step, the leaf that takes new flops, with
their stubs and its wire routed again, makes its own sinks later, and the
port registers on it move with it; the other port registers moved by about
0.5 ps or less. The trace read the patch step's result only, before any
repair round, so it says nothing of wires that a repair routes again.

The change
----------

The patch step (``flow/scripts/eco_revision.tcl``) now finds the level's
port registers by the clock report's rule (``flow/scripts/port_registers.tcl``)
and lets no new flop join a leaf that clocks one of them; a flop with no
such leaf left within reach stops the step with an error. The rest of the
leaf rule is R12's. The change acts wherever the patch step joins flops to
leaves: revision B's top, revision C's partition, and revision C's top,
which keeps revision B's top cell for cell.

A trial of the changed step on R13's base partition (revision C's patch,
then its repair round 1) excluded 38 port-register leaves and joined the 14
new flops to ``clknet_leaf_8``, ``16`` and ``77``; it moved flops up to
55.7 um (the old rule: 39.6 um) to a longest stub of 11.07 um. Its repair
route was at 51 violations when the machine stopped; it was not extracted or
traced.

R13 did not reach the tops. R12's revision B top had joined its new flops
to four leaves (``clkdelay_405_clk``, ``clkdelay_496_clk``,
``clkdelay_497_clk``, ``clkbalance_3_clk``), and its repair had changed
192 cells and then 16 and routed their nets again; which of these moved
``sa_valid_reg[0]`` is R14's trace below.

R14: ``make signoff`` at commit 6c2127d
-----------------------------------------

R14 is ``make signoff`` from an empty folder at commit 6c2127d, the first
commit with the changed patch step, started at 06:20 on 1 January on
another machine with 15 cores, each stage on 7 threads, three sign-off
steps at a time. Stage times are in the build's ``stage_times.txt``.

Base partition and top. Their inputs are R12's but for the Makefile's
sign-off steps, and every figure read so far repeats R12's: the partition
has 54,308 synthesised cells and its ECO rounds start at setup +15.3 ps
and hold +4.7 ps, then +15.4 ps and +10.0 ps; the top's first ECO round
starts at setup +0.6 ps and hold +5.6 ps with 38 port-register leaves
spared, as R12's. The partition's detailed route took 25 minutes and the
top's 74 minutes (06:39 to 07:04 and 07:29 to 08:43), against R12's 2 hours
43 minutes for the top.

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - partition, sign-off (ended 07:41) and ``--release`` (ended 08:04)
     - **SIGNOFF PASS** (28 checks; ``--release`` 29): setup +15.387 ps at
       SS, hold +10.042 ps, 54,308 synthesised cells, cell area 7,520.9
       um2, power 48.8 mW, as R12
   * - revision C's partition, patch (07:18 to 07:31)
     - 32 cells added, 4 removed; 38 port-register leaves passed over; the
       14 new flops joined 3 leaves (``clknet_leaf_8``, ``16`` and ``77``,
       12 to 15 sinks before and 17 to 20 after), 11 of them moved 0.4 to
       55.7 um, longest stub 11.07 um
   * - revision C's partition, repair rounds (07:31 to 07:48)
     - round 1 start setup +13.1 ps, hold +7.8 ps, 12 cells repaired;
       round 2 start setup +13.1 ps, hold +10.0 ps, no change
   * - revision C's partition, sign-off (ended 08:21) and ``--release`` (ended 08:48)
     - **SIGNOFF PASS** (29 checks): setup +13.1 ps at SS (R12: +15.2),
       hold +10.0 ps, clock slew 51.3 ps at TT at
       ``u_weight_table.hold2[24]`` (a base leaf; 0 of 3,819 pins over),
       port skew 13.3 / 14.3 / 14.9 ps at SS / TT / FF, frozen passed, 52
       cells added or moved (R12: 54), cell area 7,528.2 um2, power
       48.8 mW, mutants 27 of 30 and 18 of 20; ``--release`` passed
       (30 checks)
   * - revision C's partition, own clock report on the sign-off run's
       extraction
     - port registers within 8.1 / 9.4 / 11.2 ps of their mean at SS / TT
       / FF (base: 8.1 / 9.6 / 11.4 ps)
   * - revision C's partition, ``make clock-trace`` at FF against the base
     - the port registers that moved most are 8 of the discriminators'
       ``error`` registers, 0.44 to 0.48 ps later, all by the root: the
       clock port's net and ``clknet_0_clk`` took 0.08 and 0.34 fF more
       wire, and every stage below moved with them; no port register's
       leaf changed (R12's rule: ``upd_delay_reg[12]`` to ``[15]`` 4.3 to
       4.6 ps later after the patch step alone)
   * - top, ECO rounds and final (08:43 to 09:22)
     - round 1 starts at setup +0.6 ps and hold +5.6 ps, as R12's
   * - top, sign-off (09:23 to 10:05)
     - **SIGNOFF PASS** (29 checks): setup +12.1 ps at SS, hold +6.7 ps,
       clock slew 52.2 ps, port skew 27.5 / 16.9 / 23.5 ps at SS / TT /
       FF, IR drop 1.45%, mutants 29 of 30 and 20 of 20, 14,125
       synthesised cells, cell area 2,870.5 um2, power 216.3 mW, as R12
   * - own scripts on the base
     - pass: clock report (partition 8.1 / 9.6 / 11.4 ps, top 22.5 / 16.8
       / 23.9 ps at SS / TT / FF, limit 30), flat timing (setup +8.1 ps at
       SS, hold +6.7 ps at SS and +5.8 ps at FF, shift hold +7.1 ps at
       FF), target check (partition utilisation 46.98%, SLVT 30.5% / 17.4%
       / 29.4%, IR sum 1.257% VDD and 1.795% VSS), scan shift, four-state
       netlist runs, hand-off of the base
   * - revision B's top, patch (09:22 to 09:34)
     - 38 port-register leaves passed over; the 14 new flops joined the
       same 4 leaves as in R12 (``clkdelay_405_clk``, ``clkdelay_496_clk``,
       ``clkdelay_497_clk``, ``clkbalance_3_clk``), none of which clocks a
       port register; 3 moved, longest stub 9.5 um; 642 nets routed again
   * - revision B's top, repair rounds 1 and 2 (09:34 to 10:02)
     - round 1 start setup -10.9 ps, hold -11.8 ps, 192 cells repaired,
       route clean at the first attempt; round 2 start setup +5.2 ps, hold
       +8.0 ps, 16 cells; as R12
   * - revision B's top, own clock report on the flow's extraction of
       ``final.odb``
     - **fails**: port registers 25.0 / 25.5 / 32.1 ps from their mean at
       SS / TT / FF (limit 30), the latest at 319.0 ps at FF, as R12

The trace on revision B's top
-----------------------------

``make clock-trace`` at FF on the flow's own extractions, the base top's
final database (``final.odb``, ``final.spef``) against revision B's top
after its patch step (``eco.odb``, ``repair_start.spef``):

- The base top's port registers (262) lie at most 23.9 ps from their mean,
  as in R12's sign-off.
- The port registers that moved most, ``sa_valid_reg[0]``, ``sa_i_reg[3]``,
  ``sa_q_reg[1]`` and five of ``u_pilot_store``, are all 8.50 to 8.53 ps
  later, and all below one M4 trunk, ``clknet_3_0_1_clk``, a 105 um run at
  y = 199.6 um from ``clkbuf_3_0_1_clk`` (BUFx12f) to ``wire4215``
  (BUFx24). Its fanout and pin load are unchanged. Its wire went from
  14.69 to 18.29 fF: coupling 6.84 to 11.46 fF, of which 4.05 fF to
  ``net922`` (the loop filter's ``_8435_``, an AO21 that the patch
  changed, to ``place2506``, 44 um west along the trunk) and 2.57 fF to
  ``net10996`` (between the buffers ``wire11004`` and ``wire11003``),
  neither of which ran beside it in the base. The arrival at the trunk's
  load moved by 6.4 ps, and the slower edge added 2.1 ps in the stage
  after it; each stage below added at most 0.02 ps.
- Their leaves (``clkdelay_282_clk``, ``clknet_leaf_93_clk``,
  ``clknet_leaf_0_clk`` and a leaf of ``u_pilot_store``'s gated word
  clock) are none of the four that took the new flops.

So on the top the port registers move by a signal wire that the patch
step routes beside a clock trunk, not by a leaf's load. The ECO steps take
the trunks' double-spacing rule off (the routed trunks read as spacing
violations against the rails on M1 and M2), so the router may put a
revision's net on the next track. The repair rounds route their nets the
same way.

The second change
-----------------

The patch step and each repair round now give every net that they route
again a rule of twice the layer's spacing on M4 and above, where the
trunks run, and the default spacing on M1 to M3, where the pins are
(``keep_trunk_clearance``, ``flow/scripts/eco_place.tcl``): the clearance
that the trunks' own rule gave them in the base route, kept by the new
wires instead.

R14 resumed at commit b693181
-----------------------------

``make signoff`` was stopped at 10:20, with revision B's sign-off step
(started 10:03 on the revision B top above), the top's ``--release`` run
(started 10:19) and revision C's top's second repair round still running.
The worktree was moved to commit b693181 in place, so that only the three
changed files took new dates, and ``make signoff`` went on at 10:21 on the
same build folder. Every stage and passed sign-off step of the base
kept its result, the top's ``--release`` run started again, and the patch
steps of revision B's top and revision C's partition ran
again, since their inputs' hashes changed.

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - top, ``--release`` (10:21 to 11:12)
     - **SIGNOFF PASS** (30 checks)
   * - revision C's partition, patch (10:21 to 10:41)
     - the same 32 cells, leaves and moves as above; 100 of its 103 nets
       to route took the rule; its first route ended clean
   * - revision C's partition, repair rounds (10:41 to 11:00)
     - round 1 start setup +13.5 ps, hold +7.8 ps, 10 cells repaired, 22
       nets with the rule; round 2 start setup +13.5 ps, hold +10.0 ps, no
       change
   * - revision C's partition, sign-off
     - **SIGNOFF PASS** (29 checks, 11:03 to 11:33): setup +13.5 ps at
       SS, hold +10.0 ps, clock slew 51.3 ps at TT at
       ``u_weight_table.hold2[24]`` (a base leaf), port skew 13.5 / 14.4 /
       15.0 ps, 51 cells added or moved, cell area 7,528.1 um2, power
       48.8 mW, mutants 27 of 30 and 18 of 20; its note says that nets with
       a non-default rule were held to the LEF's spacing, not to that
       rule's; ``--release`` passed (30 checks, ended 11:55)
   * - revision C's partition, own clock report by hand on the sign-off
       extraction
     - port registers 8.1 / 9.7 / 11.4 ps from their mean at SS / TT / FF
       (base 8.1 / 9.6 / 11.4 ps)
   * - revision B's top, patch (from 10:21)
     - the same leaves as above; 637 of its 642 nets to route took the
       rule (the other 5 are clock nets); the route's first pass took
       19.5 minutes and left 2,640 violations (without the rule: 3.8
       minutes and 1,425), the next four 25.7, 16.5, 15.7 and 9.9
       minutes, leaving 652, 516, 112 and 27; it was in its sixth pass at
       11:56
   * - revision B's and revision C's tops, repair, sign-off, ``--release``
       and own scripts
     - not run at the time of this record
