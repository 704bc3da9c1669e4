Stream weight slots (run R10)
=============================

Two stops with new starts close together gave one symbol another symbol's
weights (design review row C11). With one symbol tag bit and three raw
banks a stream, run C's prefetch found its tag owned by run A's symbol 1,
which had not started, so it was held in the free bank and replaced run
B's held entry there. Run B's symbol then selected its tag's old entries,
which were run A's symbol 0's. Runs of one sample can follow each other
every second cycle, and a prefetch comes 25 cycles before its symbol's
first selection, so up to 14 entries can be live. One rotator a stream,
at one table entry a cycle, could not keep that many ready.

Fix
---

Each prefetch takes the next of 16 raw entry slots and the weight
selection moves to the next slot at each symbol start, so a symbol reads
its own prefetch however short it and its neighbours are. Each layer has
its own rotator, which rotates the raw entry read two cycles before the
selection by the phasor read three cycles before it, straight into the
layer's weight register. The table of effective weights, its pending and
urgent marks, the held prefetch and the tag ownership are gone. The phasor
is read three cycles ahead because the table's entries were rewritten
three cycles after a phasor write, so two updates of one stream still need
F - 3 cycles between them. The rotator takes three products in place of
four, with the same sums.

Tests
-----

.. list-table::
   :header-rows: 1

   * - test
     - three raw banks (commit 756c371)
     - slots (commit cf91250 and later)
   * - ``restart_limit`` (384 double restarts)
     - fails: 335 of 335 cases within 20 cycles miss, 0 of 49 further
       apart
     - passes, 0 of 384; now in the sign-off run with ``reset_weights``
       and ``restart``
   * - ``restart_burst`` (24 chains of up to 40 short runs at the closest
       spacing, presets inside)
     - fails in chain 0, run 0 (layer 0 I 10 Q 484, the model -983 and
       244)
     - passes in all five configurations and on 20 more seeds
   * - ``restart_burst`` on a copy with 8 slots
       (``make restart-burst-bad-input``)
     - -
     - fails in the lead run of chain 0, whose slot the chain's prefetches
       overwrite
   * - sign-off bench, 12 runs
     - passes (without the two runs above)
     - passes in all five configurations (``--only lock,design,bench``),
       the 12 runs 7 to 13 s of simulation against 40 s
   * - partition mutants (``--only mutants``)
     - 27 of 30, control 13 of 20 (fails against 14)
     - 27 of 30 (two set aside), control 18 of 20; revision C's partition
       the same; the top 29 of 30 with the pair-sum survivor
   * - scratch probe, 1,500 random runs from a reset (not committed)
     - 9 miss
     - 10 miss on the base, 0 on revision B's RTL (README, Known
       weaknesses)

Area
----

.. list-table::
   :header-rows: 1

   * - figure
     - R9 (three raw banks)
     - slots, four products a rotator
     - slots, three products (R10)
   * - synthesised partition, um2 with SRAMs
     - 8,243
     - 9,804
     - 9,502
   * - synthesised cells
     - 53,421
     -
     - 62,808
   * - one stream's weights and rotators, um2
     - 813
     - 1,537
     - 1,387
   * - utilisation after placement
     - 45.46%
     -
     - 52.42%

The partition misses the specification's 48% by about seven points on the
outline fixed at RTL freeze. Both the slots and the second rotator follow
from the limits above, and the outline stays, since the specification
holds the partition's die area.

Flow changes
------------

- The partition's ECO stage repairs hold that ends below 8 ps, to 10 ps, so
  that flat timing keeps a margin inside a partition whose clock arrives
  with the top's slew (R9's flat timing missed hold by 0.3 ps in
  ``u_pair1``, with +2.4 ps in the partition alone).
- A revision's new register joins only a leaf that keeps at most the
  level's cluster size (20 sinks). On R9's databases the revision B patch
  step then spreads its nine clamp-stage step registers over four leaves
  and leaves ``clkdelay_327_clk``, whose slew failed at 71.5 ps, alone.
  The patch step alone ran there, with no route or extraction.

Build
-----

R10 is ``make signoff`` from an empty folder at commit cf91250, started at
20:54. The partition's placement read setup -0.43 ps and hold -4.16 ps
with 52.42% utilisation; its global route has no overflow and reads setup
-26.3 ps at SS after repair (R9: -22.7 ps).

R10 reached the partition's final database (52.42% placed, 55.08% with
the repairs of the later stages) and was stopped at the top: its RTL
missed the utilisation target, and the weight index queue (run R11,
``runs/weight-queue-r11.rst``) replaced the slots. No level of R10 was
signed off.
