Vitosha-ULC design review
=========================

The plan was read against the requirements before design work, by readers who
had no part in it, working concrete cases step by step. A second read of the
plan added the cases S1 to S6, and the rows L1 to L6 came from the first
synthesis, placement and bench runs. The rows E1 to E11 come from a read of
the plans of revisions B and C (``doc/revisions.rst``) against the
specification alone. The runs that cover E3 to E5, E7, E10 and E11 are those
of the revisions' ECO databases. The rows C1 to C3 come from directed
simulation of the top against the specification and a read of its reset
structure, after release 1.0. Their fixes changed the plan, which was then
read again by a reader who had no part in it and had only the requirements
and the plan (rows C4 to C11). The rows C12 and C13 come from directed
simulation of restarts that the limit of C11 allowed. The fix of C11 later
replaced the held prefetch, the tag ownership and the table of effective
weights, so the fixes of C4, C5, C6, C8, C12 and C13 no longer have
anything to act on, and their runs now hold the new structure. Each row gives the
failing case, its severity,
the fix (or the reason for none) and the bench run or flow run that covers it.
Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A registered layer ready loses and repeats samples: the sink lowers ready
       for one cycle, the FIFO advances past a sample that was never taken and
       then presents the next one twice, with ``layer_overflow`` clear.
     - serious
     - Ready goes from its pin straight to the FIFO read pointer and the output
       register's load enable; valid and data stay registered.
     - ``ready`` (random ready on both layers, then a long stall that sets
       ``layer_overflow``)
   * - R2
     - A clock-gated bank misses the synchronous reset: with no pilot window
       ending, the loop filter's gate stays closed through reset and keeps a
       stale integral; a run flag in a gated bank leaves ``layer0_valid``
       unknown after reset.
     - serious
     - The clock gate wrapper ORs the synchronous reset into the enable.
     - ``reset`` (minimum-length reset with every gate closed, from a random
       start); the four-state simulation
   * - R3
     - Weights and delay change at different samples: a new delay acts at the
       window and its rotated weights about seven cycles later, so samples
       get a phase that does not match their delay; a symbol boundary among
       the eight updates makes both want one shadow pair.
     - serious
     - Tags travel with every sample; the multiplier takes the weight of
       the sample's own symbol, rotated by the phasor of its own delay as
       the sample is selected (see S2).
     - ``boundary`` (a boundary swept across the eight updates, sample by
       sample)
   * - R4
     - The loop latency budget has no room once the phase product takes two
       stages and the clamp of revision B is added (25 cycles).
     - serious
     - The rotation leaves the loop path, the phase product has two stages;
       the budget is 20 cycles, 21 with the clamp, against 24.
     - ``FIGURE loop_latency_cycles`` of every tracking run; placed timing of
       the loop filter at the slow corner
   * - R5
     - Port registers on two clock latencies: stream port registers at the
       partitions' boundary latency and the others near the root put both
       groups more than 30 ps from the mean.
     - serious
     - Every top register, port registers included, is aimed at one latency
       at every corner.
     - the clock report after the tree at each corner; signoff's clocks check
   * - R6
     - A partition sized at 47.98% from the synthesised netlist lands at 51 to
       56% once scan, the tree and repair are in, leaving no room for the late
       changes.
     - serious
     - The outline is fixed at RTL freeze from a routed trial of the full
       netlist, for a base between 47 and 48% with half a point kept.
     - the utilisation check on the placed and final databases; the die-area
       goal set at RTL freeze
   * - R7
     - A reset released in mid-packet turns a payload word into a header whose
       bits can form a valid short command.
     - moderate
     - A fixed check field, and a word is a header only after a cycle with
       ``cfg_valid`` low or ``cfg_last`` high, across reset too.
     - ``framing`` (reset released in mid-packet; a packet in the first
       cycle after reset)
   * - R8
     - The loop integrator winds up at a delay limit and wraps; without reset
       it starts at a random value.
     - moderate
     - The integrator saturates and holds while the delay is at a limit with
       the error pointing outward; reset clears it and a preset clears that
       subarray's.
     - ``windup`` (skew beyond the delay range and back); ``reset``
   * - R9
     - A pair rounded to 16 bits at a quarter of the output LSB clips at
       8,192 output LSB, so cancelling partitions lose the wanted user.
     - moderate
     - A pair rounds to the output LSB; the tree adds with two guard bits and
       saturates once.
     - ``cancel`` (partitions at +9,490, +9,490, -7,496, -7,496, which gives
       3,988; the case of +13,000 is out of reach, see L4)
   * - R10
     - Five taps starting at lane 2 span three words, and the window held two.
     - moderate
     - The window holds three words for every order; the delay limits follow
       from the number of taps.
     - ``window`` (every lane alignment, steps of one sample both ways, large
       steps with exactly three samples not valid; in the revisions' bench
       also large steps at each pair of write lane and lag lane on every
       subarray); the trial synthesis at each order
   * - R11
     - The plan gave the partition 1.0% and the top 2.0% of IR drop; at about
       2.4 W/mm2 the top grid alone drops 2 to 4% with bumps 50 um apart.
     - moderate
     - 0.5% in a partition and 2.5% on the top, bumps of each rail at 50 um or
       closer given as pad-sized source points.
     - signoff's ir check at both levels in the first full pass
   * - S1
     - Valid and overrange flags are defined per input sample, but an
       interpolated sample uses four; a flag carried with one tap lets bad or
       stale data reach the layers through the other three outputs.
     - serious
     - An interpolated sample is valid only if every tap is valid, and
       overranged if any tap is.
     - ``window`` (single samples not valid: exactly the outputs with them as a
       tap contribute zero)
   * - S2
     - Two effective weight pairs cannot hold the old phase of symbol A and the
       old and new phases of symbol B when a delay update falls next to a
       symbol boundary.
     - serious
     - Phasors by delay tag in two banks, and each sample rotated by the
       phasor of its own delay tag as it is selected (see C11). This is an
       architecture change: it was read again against the update spacing
       (at least F - 3 cycles), stops and new starts, and reset.
     - ``boundary``
   * - S3
     - A delay preset can be overwritten by a loop update already in the
       filter, or get an error measured at the old delay.
     - moderate
     - The preset wins: an update of that subarray in the filter is cancelled
       and its next error is discarded.
     - ``preset``
   * - S4
     - Reset set the delay to zero, outside the delay line's legal range, and
       a partition that started at the lower limit kept an offset of 8.
     - moderate
     - Filter, partition and read pointer all reset to the lower limit of
       8.0 samples, with a phasor of 1 and a ratio of 0.
     - ``reset``
   * - S5
     - A multi-word load cannot be dropped whole once its wrong length shows,
       and a waiting weight write can be overwritten by the next word.
     - moderate
     - One weight entry or one pilot word a packet, buffered and written only
       after ``cfg_last`` confirms the length; the next header gives the cycle
       that a waiting write needs.
     - ``tables`` (bad check, wrong length, unknown opcode; two weight packets
       back to back against a symbol read)
   * - S6
     - Pilot writes sent after a swap command but before the swap takes effect
       overwrite the sequence about to be used.
     - moderate
     - Such writes are dropped; the sender waits for the swap to take effect.
     - ``tables``
   * - L1
     - The partition's first netlist had 71,481 cells against the planned
       27,000; in the planned 78 x 134 um core it would sit at about 96%.
     - serious
     - One rotator a stream fills a table of effective weights (8,200 cells
       less, bit-identical), Farrow order 2 from the trial counts, and the core
       sized from the measured area (108.0 x 186.0 um).
     - trial synthesis at each order; the utilisation check on every placed
       run
   * - L2
     - One Horner step a stage misses 889 ps at the slow corner by 432 ps on
       RVT and 90 ps on LVT cells.
     - serious
     - Two stages a Horner step (carry-save, then carry-propagate), F = 2N + 3,
       with L_I and the loop latency unchanged.
     - placed slack of the partition
   * - L3
     - With rotators running every cycle on the banks, an update 8 cycles
       after the last one to the same stream overwrites a phasor bank still in
       use at order 4 (needs F - 2 = 9).
     - moderate
     - The table of effective weights needs only F - 3, which the 8 cycles
       cover at every order.
     - ``boundary``, ``preset``
   * - L4
     - The cancelling case of R9 cannot be reached: with 8-bit samples and
       12-bit weights a pair gives at most about 10,160 output LSB.
     - minor
     - None needed; the bench scales the case down and keeps its meaning.
     - ``cancel``
   * - L5
     - A timing packet taken just after a stop changes the pilot window of the
       last samples of the stopped run, which are still counted.
     - moderate
     - A timing packet is taken only when no run is in effect and at least 19
       cycles after the stop.
     - ``tables`` (stop and restart with new timing)
   * - L6
     - Every Horner step rounds down, so at order 2 the interpolator lies up
       to 8 output LSB (one input LSB) below 8 times the exact Lagrange value,
       with a mean of -3 output LSB (order 3: about 5 below and up to 1 above,
       mean -1.2).
     - minor
     - None yet: it is within the quadratic interpolator's own error of about
       one input LSB. Keeping fraction bits in h would reduce it.
     - none: no test compares the model with floating-point Lagrange. The
       figures come from the plan's arithmetic evaluated over random taps
       and fractions
   * - E1
     - Revision B: a preset that arrives while its subarray's update is in the
       new stage 3 seems lost, since the stage-4 skip flag was set before the
       preset arrived.
     - serious as read; not a fault
     - None needed. The stage-4 delay write also requires that no preset of
       its subarray is pending, and a preset in stage 3 is pending by the next
       cycle. The plan now tabulates the outcome for every arrival cycle.
     - directed preset grid (each subarray, every cycle from e - 3 to e + 20)
       run on the filter alone; 598 checks fail with the pending term removed
   * - E2
     - Updates to one stream are not 8 cycles apart: a preset of subarray 7
       that meets its update in the delay write reaches the partition 3
       cycles after it in the base; two presets of one subarray in
       consecutive packets arrive 2 cycles apart.
     - moderate
     - The partition needs F - 3 = 4 cycles at order 2, not 8. Revision B
       holds a preset send one cycle while its subarray's update is in the
       output register (about 5 cells, no flop), so every loop and preset case
       gives at least 4. Presets of one subarray must come at least 20 cycles
       apart (21 in the base), a sender rule in the interface notes. The
       frozen base keeps its 3-cycle case.
     - preset grid with spacing checks (base fails 2, revision B passes);
       revision bench run on the top
   * - E3
     - The rewired delay update, the top's worst path in T8 (-0.2 ps), takes
       its operand from new flops, with one sign bit driving nine adder bits.
     - moderate
     - The -0.2 ps path started at the step-gating select, which revision B
       makes constant. The sign bit drives two BUFx6f at the centroids of its
       loads. The new update path is 21 to 22 cells against the base's 26.
     - STA at SS on the extracted revision B database
   * - E4
     - The 250-cell limit counted added cells only, not cells that
       legalisation moves or that hold repair adds.
     - moderate
     - The ECO's own count takes added, removed, resized and moved cells,
       and fails above 250 at either level.
     - ``scripts/eco_cells.tcl`` on each revision's database
   * - E5
     - New flops join leaves that already carry 20 registers, and the plan's
       leaf names were inconsistent.
     - moderate
     - Each leaf is read from the neighbour flop's clock pin. Leaves rise to
       at most 25 registers at the top and 23 in the partition, about 0.9 ps
       of delay and 2 ps of slew at SS a flop. Only new stubs may join a clock
       net.
     - clock report and the command's clock slew on each revision; the
       command's frozen check of the clock tree
   * - E6
     - The base ``cancel`` run passes on both the base and revision B models,
       so no bench run could see revision B's preset timing.
     - moderate
     - Revision runs with the clamp at +-128 and +-129, the delay limits with
       the hold, the preset grid, back-to-back presets, and revision C's skip
       cases at the first and last chips, runs of 1, 2 and 5, refills and
       one-sample delay changes, and windows with every chip overranged.
     - revision bench runs
   * - E7
     - In revision B the integral can no longer saturate: from zero, with the
       proportional term of the error's sign, an unclamped update keeps it
       within -32,768 to 33,023, far from 2^23.
     - minor
     - The saturation stays (the frozen base has it) and is excluded from
       revision B's coverage and mutant goals with this proof.
     - the revision's coverage and mutant runs
   * - E8
     - The specification gave only the base's preset and update timing.
     - minor
     - Revision B figures added: preset at the pins in p + 7 (worst p + 24),
       update of subarray s in a + 11 + s.
     - revision bench runs
   * - E9
     - Revision C: with the last chips of a window overranged, a literal
       reading of the loop latency from the last accumulated chip gives 25
       cycles.
     - minor
     - The latency counts from the cycle in which the correlator takes in the
       window's last chip, accumulated or skipped.
     - revision C bench run with the last chips overranged
   * - E10
     - What the top redoes in revision C was not stated.
     - minor
     - The plan lists it: the partition's port latency, flat timing, DRC, LVS
       and scan shift of the top with the new partition, and the top's own
       sign-off configuration with its frozen table.
     - the revision C sign-off runs
   * - E11
     - Scan insertion of the new flops was not specified.
     - minor
     - New flops are SDFHx1 like every other, inserted between two
       neighbouring chain flops on the same leaf, and each level's chain list
       is rewritten.
     - scan shift on each revision's netlists
   * - C1
     - A weight packet that ends in f - 2 to f + 1 is lost: the decoder's
       bus, the partition's configuration input register and the weight
       table's pending write are all cleared in reset, while the words reach
       the partition in c + 3 to c + 5 and the entry is written in c + 7.
     - serious
     - Reset starts no entry, but an entry that has started sends its words
       and the partition takes them. The pending write has no reset.
     - ``reset_weights`` (packets ending in f - 4 to f + 2, an 8-cycle reset,
       a run whose first symbol uses the entry)
   * - C2
     - A stop and a new start soon after it make three entries live, since
       the stopped run's last symbol can be one sample long. The new run's
       prefetch overwrote that symbol's raw bank, and the other bank still
       held the entry of the symbol before.
     - serious
     - Three raw banks a stream. A prefetch of a busy tag is held in the
       free bank until the tag is free.
     - ``restart`` (the sequence, and the sweep of 0 to 30 samples of the
       last symbol and 0 to 30 cycles from stop to start)
   * - C3
     - The asynchronous fall of the synchroniser's output was sampled by the
       first stage of each of eight reset pipelines, so a fall close to an
       edge could put part of the design in reset one cycle before the rest.
     - serious
     - One register, ``reset_sample_n``, samples it, and the eight pipelines
       start from there, each one stage shorter.
     - ``make reset-sampling`` (flops that sample the synchroniser's output
       in the RTL); a simulation cannot show the case
   * - C4
     - Two stops with new starts close together: the second held prefetch was
       written in turn into the raw bank of the symbol in use, and a delay
       update then rotated the wrong weight into that symbol's last samples.
     - moderate
     - The held prefetch always waits in the one bank that no tag owns, and a
       second one replaces it there.
     - probes only (double restarts with a preset, 1,476 cases).
       ``restart_limit`` stops judging a case at its first mismatch and
       fails while the limit of C11 stands, so it cannot hold the samples
       outside the middle symbol to their entries
   * - C5
     - A held prefetch's entries were urgent in every phasor bank that any
       sample in flight selects, which pushed a new phasor's entry past the
       selection of the stopped run's last sample.
     - moderate
     - Only the held symbol's own first sample decides which of its entries
       are urgent. A new phasor leaves out a tag whose symbol ends before the
       first sample formed with the new delay.
     - ``restart`` (a preset whose first new-delay sample is the fourth or
       fifth of a stopped run's last symbol, 4 to 13 samples long, with 1 or
       2 cycles to the new start, both streams with either tag and either
       phasor bank in use, 320 cases, and 64 cases with the seventh or
       eighth, whose update reaches the weight banks after the held
       prefetch's take)
   * - C6
     - The rule for a busy tag named no cycle, and read at window formation
       it frees the tag seven cycles early.
     - minor
     - The plan gives the rule by cycle at the selection stage.
     - ``restart``
   * - C7
     - The cycle figures from f and r were exact while a fall of ``rst_n``
       close to an edge is taken one edge later.
     - minor
     - f and r are defined at the design's own edges.
     - none (a definition)
   * - C8
     - The reset list did not name the tag ownership, the tag-to-bank map
       and the free bank. Kept through reset, a stale owner would hold the
       first symbol after reset on an old entry.
     - minor
     - The RTL clears all three; the plan lists them with their reset
       values.
     - probe only (a prefetch taken before a reset whose symbol never
       starts)
   * - C9
     - "No port accepts a transfer while any logic is in reset" disagreed
       with the plan's own figures in f + 4 and r + 5.
     - minor
     - The plan gives the windows at the pins.
     - ``reset``
   * - C10
     - The derivation of the minimum reset length added the assertion
       latency, which the release repeats.
     - minor
     - The minimum stays 8 cycles, derived from the weight entry written in
       reset and the four-state netlist run.
     - ``make four-state-netlist`` (fails at 4 cycles)
   * - C11
     - Two stops with new starts so close that the first samples of a
       symbol and of the symbol two after it are 20 cycles apart or less:
       the middle symbol takes the entry of the symbol two before it.
     - moderate
     - Starts may come every second cycle, so up to 11 prefetched
       symbols can wait for their start. The partition queues each
       prefetch's entry index (11 slots) and reads the table at the
       oldest index just before the symbol's first sample; each stream
       holds that one entry as rotator operands until the next symbol's
       read, so no entry waits for a free bank.
     - ``restart_limit`` (384 double restarts, 335 of which missed before
       the fix), in the sign-off run with ``reset_weights`` and
       ``restart``
   * - C12
     - Three stops with new starts outside the limit: run A's symbol 1 one
       sample long, run B two cycles later and 16 to 19 samples long, run C
       one to three samples. While run A's symbol 0 was in use, the busy test
       of its tag, whose other owner run B had not started, took the starts
       of run A's symbol 1 and of run B as run B's end. Run D's prefetch took
       run B's raw bank four cycles before run B's first sample, so run B
       ran on run D's entry from its third sample.
     - serious
     - A tag owned by the symbol in use and by one that has not started is
       busy, as the plan states.
     - ``restart`` (triple restarts with run A's symbol 1 one sample long)
   * - C13
     - Two stops with new starts outside the limit: run A's symbol 1 one
       sample long, run B two cycles later, run C 23 cycles after run A's
       symbol 1, and a delay update at the weight banks one cycle after run
       C's prefetch took run A's tag. The new phasor left out that tag
       because two starts were ahead, so run C's layer 0 entry in the new
       phasor bank, issued in the update's cycle, kept the old phasor for
       run C's first sample.
     - moderate
     - The next symbol's tag is left out only while no later symbol owns
       it, as the plan states.
     - ``restart`` (double restarts with a preset whose update reaches the
       weight banks around run C's prefetch)
