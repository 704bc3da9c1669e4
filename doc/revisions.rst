Vitosha-ULC revisions B and C
=============================

Two functional changes ship after netlist freeze, each as an ECO on the routed
base database. Revision B clamps each delay update in the top's loop filter.
Revision C, built on revision B, makes the correlators skip overranged samples
inside the partition. The base RTL stays as it is, so that make still rebuilds
the base database.

Each revision's RTL and bench changes are patches in ``eco/rev_b`` and
``eco/rev_c``. ``make rev-b-src`` copies ``rtl/``, ``tb/`` and ``tests/`` to
``build/rev_b/src`` and applies every ``eco/rev_b/*.patch`` in name order.
``make rev-c-src`` starts from that tree and applies ``eco/rev_c/*.patch``. A
patch that misses or needs fuzz stops the build, and a tree is rebuilt only
when a base file or a patch changes. The design files
``designs/ulc_top_rev_b.json``, ``designs/ulc_top_rev_c.json`` and
``designs/ulc_pair_rev_c.json`` point at these trees.

Each ECO may add or move at most 250 cells at each level. New flops join
existing clock leaf nets and scan chains, and no clock buffer or clock gate is
added, removed or changed. Register names below are those of the base netlists
(runs P11 and T8), relative to ``u_loop/u_filter`` at the top and to
``g_stream[s]`` in the partition.

The tables below give each new flop's neighbour flop of the base database
and that neighbour's leaf, read from the routed database (``final.odb`` of P11
and T8) rather than from its name. The patch step
(``flow/scripts/eco_revision.tcl``) chooses by rule instead. Each new cell
starts at the mean of the pins that it shares a net with and is legalised with
every base cell locked. A new flop then takes, of the leaves below its clock
source that clock no SRAM and no port register, keep at most the tree's
cluster size of 20 sinks with it, and arrive no later than the median of its
own module's leaves plus 15 ps, the one with a sink nearest to it. A leaf
that takes new sinks is routed again with their stubs and its sinks come
later, and the port registers are held within 30 ps of their mean, so their
leaves take none (port registers by the clock report's rule,
``flow/scripts/port_registers.tcl``). A flop more than 10 um from that sink
is moved to 10 um from it and legalised again with every other cell locked, so
that each leaf gains a short stub. The ECO log lists each choice (``clock
leaf`` and ``clock:`` lines).

The patch and repair steps keep every base cell in its place. New cells are
legalised into free sites with every base cell locked, and the timing repair
gives a base cell a wider master only where that master fits the free sites
at the cell's own origin; otherwise the cell takes the widest master of its
kind that fits, at worst its old size with the new threshold, and the repair
runs again with it held (``flow/scripts/eco_place.tcl``). Both steps stop if
any base cell moved. The route step that they share with the base's ECO
stage (``flow/scripts/eco.tcl``) may move a base cell: where a violation
that the router left meets a supply via stack, it moves each cell with a pin
of the violating net within a micron of it out from under the stack. Each
revision's ``[frozen]`` table keeps placement, and its exception list names
the cells that the plan renames or removes and each base cell that the route
step moved.

Both steps route only the nets whose pins they changed, and every other
wire, the clock tree's included, stays. The base routes its clock trunks
with twice each layer's spacing, and the ECO steps take that rule off,
since the routed trunks then read as spacing violations against the rails
on M1 and M2. Each net that a revision's step routes again therefore keeps
twice the spacing itself on M4 and above, where the trunks run, and the
default spacing on M1 to M3, where its pins are (``keep_trunk_clearance``,
``flow/scripts/eco_place.tcl``): a net routed on the track beside a trunk
adds its coupling to the trunk and makes every register below it later,
the port registers among them, which the plan holds within 30 ps of their
mean.

Revision B: update clamp
------------------------

The rule is in the specification, section Loop filter: each update is held to
+-128 (an eighth of a sample), the integral is held while the update is
clamped, and the clamp takes a filter stage of its own.

Where the stage goes
~~~~~~~~~~~~~~~~~~~~

The base filter's delay update (stage 3) is the worst path of the top: in run
T8 ``emit_delay[11]`` closes at -0.2 ps at SS. The clamp is six cells deep and
cannot join it. It gets its own stage between the integral and the update:

.. list-table::
   :header-rows: 1

   * - stage
     - base
     - revision B
   * - 1
     - products
     - products
   * - 2
     - integral, delta, delay read
     - integral, delta
   * - 3
     - delay update, integral and delay writes
     - clamp, integral write, delay read
   * - 4
     -
     - delay update, delay write

The delay read moves from stage 2 to stage 3, so its 19 flops move with it
rather than being copied a stage down. The integral is written in stage 3,
where its value and the clamp are known, and the delay in stage 4. A preset
that arrives in stage 3 wins the integral write and is pending in time to
cancel the delay write, so the two banks stay consistent. The step that enters
stage 4 is 9 bits wide and already zero for a preset send, so the update path
loses the base's step gating.

Three other places for the stage were weighed:

- an output register after the update, with the clamp in stage 3: 23 flops,
  but the clamp lands on the worst path;
- a copy of every stage-2 register one stage down: 67 flops;
- a copy of what stage 4 reads, the delay included: 33 flops.

The chosen one costs 14 flops.

Registers
~~~~~~~~~

.. list-table:: Changed registers
   :header-rows: 1

   * - register
     - change
   * - ``stage2_delay[18:0]``
     - becomes ``stage3_delay``: read one stage later, selected by
       ``stage2_subarray`` instead of ``read_subarray``; the flops stay
   * - ``emit_delay[18:0]``, ``g_state[s].delay_held``, ``at_max_held``,
       ``at_min_held``
     - same update logic, step operand from ``stage3_step`` (bits 8 to 16 of
       the old operand take ``stage3_step[8]``)
   * - ``emit_subarray[2:0]``
     - from ``stage3_subarray``
   * - ``emit_valid``
     - stage-4 loop write or ``stage3_send``
   * - ``stage3_valid``
     - unchanged (from ``stage2_valid``); it now marks an update in stage 4,
       and the busy term that holds back a preset send is unchanged
   * - ``stage2_send``, ``pending``
     - a send also waits while ``emit_valid`` is set for the subarray that it
       would send (``emit_subarray`` against the lowest pending subarray)

.. list-table:: New registers, plain flops on ``clk``
   :header-rows: 1

   * - register
     - input
     - neighbour
     - leaf in run T8
     - registers on the leaf
   * - ``stage3_step[0]`` to ``[3]``, ``[5]``
     - clamped delta, zero when ``stage2_valid`` is low
     - ``stage2_delta``, same bit
     - ``clkdelay_645_clk``
     - 20 to 25
   * - ``stage3_step[4]``
     - as above
     - ``stage2_delta[4]``
     - ``clkdelay_668_clk``
     - 20 to 21
   * - ``stage3_step[6]`` to ``[8]``
     - as above
     - ``stage2_delta[8]``, ``[9]``
     - ``clkdelay_690_clk``
     - 20 to 23
   * - ``stage3_subarray[2:0]``
     - ``stage2_subarray``
     - ``emit_subarray``, same bit
     - ``clkdelay_902_clk``
     - 20 to 24, with ``stage3_send``
   * - ``stage3_send``
     - ``stage2_send``, synchronous reset
     - ``stage2_send``
     - ``clkdelay_902_clk``
     -
   * - ``stage3_skip``
     - ``stage2_skip``
     - ``stage2_skip``
     - ``clkdelay_936_clk``
     - 20 to 21

Every ungated leaf within 20 um of the filter's stage-2 registers already
drives 20 registers, the tree's cluster size, except ``clkdelay_940_clk``
(12). That leaf launches ``stage3_delay[4]``, which keeps only 2.1 ps in T8
(see Update path timing below), and ``clkdelay_939_clk`` launches
``stage3_delay[1]`` with 16.5 ps, so neither takes a new flop. Each added
flop (0.46 fF of clock pin and a short stub) delays its leaf by about 0.9 ps
and adds about 2 ps of slew at SS, from STA of the leaf drivers with the load
added. The five leaves start at 46 to 53 ps of slew. ``stage3_step[6]`` and
``[7]`` go to ``clkdelay_690_clk`` rather than beside their own bits, so that
``clkdelay_668_clk``, which launches bit 4, takes one flop only.

No clock gate is added. The enables of 16 existing gates change, while their
cells and clock nets stay:

- ``g_state[s].u_delay_gate``: the loop write and subarray decode come from
  the stage-4 registers;
- ``g_state[s].u_integral_gate``: the loop write term gains "not clamped".

Presets
~~~~~~~

The filter is busy in the same cycles as in the base (e + 1 to e + 10 for a
window whose errors reach the filter in cycle e). Subarray s is in stage 1 in
cycle e + s, writes its delay in stage 4 in e + s + 3 and reaches the partition
pins in e + s + 7, which is a + 11 + s. Every send takes one more cycle than in
the base, so a preset reaches the pins in cycle p + 7 with the filter idle, and
in p + 24 at worst, with seven presets of lower subarrays queued behind a
window (base p + 6 and p + 23).

.. list-table:: A preset of subarray s that reaches the filter in cycle p
   :header-rows: 1

   * - p
     - at the partition
     - state of s afterwards
   * - before e
     - the error of s in this window is discarded, and the preset is sent
       when the filter is idle
     - D is the preset, I is zero
   * - e to e + s + 2 (stages 1 to 3)
     - the update is cancelled, and the preset is sent after the window
     - D is the preset, I is zero, the next error of s is discarded
   * - e + s + 3 (stage 4, the delay write) or later
     - the update is sent, and the preset follows it
     - as above

In stage 3 the preset wins the integral write in its own cycle, and from the
next cycle the pending bit blocks the stage-4 delay write and ``emit_valid``,
so the update that read the old delay never reaches the pins. In stages 1 and
2 the pending bit blocks both writes. A preset that arrives in the cycle of
its own subarray's send stays pending and is sent again. Since the delay is
read one cycle after the send, that first send already carries it.

Spacing at the partition
~~~~~~~~~~~~~~~~~~~~~~~~

The partition needs two updates of one stream at least F - 3 cycles apart,
4 at order 2, so that the effective weight table does not rewrite an entry
that a sample of the older delay still selects (specification, section
Weights and phase rotation). A large step's refill takes three cycles and is
covered by the same figure. The specification stated 8 cycles before, which
is F - 3 at order 4, and now states the order-2 figure. A bench run drove
``ulc_stream_weights`` alone at order 2 with two phasor updates 1 to 8 cycles
apart, for both raw banks and both delay tags. At 1 to 3 cycles, 1 to 5 weight
selections of the stream took the other delay's phase, and at 4 to 8 cycles
none did.

Two updates of one stream come closer than 8 cycles only when a preset meets
something else of its own subarray:

- A preset that reaches the filter in the delay-write cycle of its subarray's
  update, or just after it, is sent after the window. Its send reaches the pins
  10 - s cycles after the update for s = 3 to 6 (7 down to 4 cycles). For
  subarray 7 the send would come 3 cycles after the update, so revision B
  holds a send for one cycle while its own subarray's update is in the output
  register (``emit_valid``), which makes it 4. This costs a 3-bit compare and
  one more term in the send condition, about five cells, and no register.
- Two presets of one subarray reach the pins as far apart as they reached the
  filter, as long as the filter is idle. When the first one is held by a
  window, it is sent up to 18 cycles after it arrived. A second preset that
  arrives in that send's cycle or the next one is sent 1 or 2 cycles after it.
  Presets of one subarray at least 20 cycles apart avoid this in revision B,
  and at least 21 cycles apart in the base, where the delay is read in the
  send cycle itself. The interface notes give this rule to the sender.

With that rule, revision B keeps every update of one stream at least 4 cycles
after the previous one. The base gives 3 cycles for subarray 7 when its preset
meets the update's delay write or the cycle after, and stays as it is.

Update path timing
~~~~~~~~~~~~~~~~~~

In T8 the delay update ends at ``emit_delay[11]`` with -0.2 ps at SS. That path
starts at ``stage2_valid``, whose output goes through a ``BUFx6f`` (22 inputs)
and a ``BUFx4`` behind it (30 inputs) to the 52 adder cells in which
synthesis merged the step gating. The operands launch with these margins in
T8:

.. list-table::
   :header-rows: 1

   * - launched by
     - worst slack to ``emit_delay``
   * - ``stage2_valid`` (step gating)
     - -0.2 ps
   * - ``stage2_delta[4]``, ``stage2_delay[4]``
     - 2.0 ps, 2.1 ps
   * - ``stage2_delay[1]``, ``stage2_delta[1]``
     - 16.5 ps, 26.7 ps
   * - ``stage2_delta[0]``, ``[5]``, ``[6]``, ``[7]``
     - 33.0 to 39.6 ps
   * - ``stage2_delta[8]`` to ``[16]``
     - 92.0 to 267.7 ps

In revision B the step arrives already zeroed, so the gating input of those 52
cells is constant. The ECO ties it and lets each cell reduce to a function of
its other inputs, which removes the -0.2 ps path and both buffers. The
operands move from ``stage2_delta`` to ``stage3_step``:

- ``stage3_step[k]`` for k = 0 to 7 is placed at the centroid of the adder
  inputs that ``stage2_delta[k]`` drove (x 125 to 133 um, y 207 to 215 um,
  next to the ``stage2_delta`` flops), and drives exactly those inputs, so each
  launches as its base bit did. Bit 4 is the one to watch, at 2.0 ps.
- ``stage3_step[8]`` replaces bits 8 to 16, about 45 adder inputs in a
  region of 10 by 9 um. Its flop drives two ``BUFx6f_ASAP7_75t_L``, one at the
  centroid of the inputs of bits 8 to 12 and one at that of bits 13 to 16, the
  same cell and about the same load as the base's ``BUFx6f`` gating buffer
  (22 inputs). A buffer and its wire cost about 50 ps, inside the 92 ps that
  these bits kept in T8.
- ``stage3_delay`` is the base's ``stage2_delay`` flops, kept in place with
  their leaves, so their paths to ``emit_delay`` are unchanged.

The clock tree is frozen, so no useful skew is available. The check is STA at
SS with extraction on the revision B database.

At module level (``ulc_loop_filter`` synthesised alone with the top's
settings, SS, no wires) the paths are:

.. list-table::
   :header-rows: 1

   * - path
     - cells, flop included
     - arrival
   * - base: ``stage2_valid`` or ``stage2_delta`` to ``emit_delay``
     - 26
     - 716 to 720 ps
   * - revision B: ``stage3_step`` or ``stage3_delay`` to ``emit_delay``
     - 21 to 22
     - 631 to 700 ps
   * - revision B: ``stage2_delta`` to ``stage3_step`` (clamp)
     - 6
     - 253 ps
   * - revision B: ``emit_subarray`` to ``stage2_send`` (send hold)
     - 5
     - 236 ps

The two revision B figures for the update come from two runs that differ only
in the send hold, which shows the spread of the mapping rather than a change
in the logic.

Integral saturation
~~~~~~~~~~~~~~~~~~~

In revision B the integral's saturation can no longer act. The integral starts
at zero after reset and after a preset, and it changes only with an unclamped
update, where ``|prop + (I' >>> 8)| <= 128``. The proportional term has the
sign of e, so for e > 0 it gives ``I' <= 128 * 256 + 255 = 33,023``, for e < 0
``I' >= -32,768``, and the other bound holds because ``I' = I + e * ki`` moves
away from it. The integral therefore stays within -32,768 to 33,023, and the
largest ``e * ki`` (2,048 x 255 = 522,240) keeps the sum far below 2^23. The
overflow branch of ``integral_next`` and ``delta_limited`` are unreachable,
which is the reason for their coverage exclusions and for mutants there that
no test can kill.

Cost
~~~~

``ulc_loop_filter`` was synthesised alone with the top's settings (slang, SS
mapping, the Makefile's DONT_USE list) from the base and revision trees:

.. list-table::
   :header-rows: 1

   * - cells
     - base
     - revision B
     - difference
   * - flops
     - 624
     - 638
     - +14
   * - clock gates
     - 17
     - 17
     - 0
   * - combinational
     - 4,046
     - 3,932
     - -114

The combinational total moves with the mapping and says little about the ECO.
Counted as fan-in cones in the revision netlist:

.. list-table::
   :header-rows: 1

   * - logic
     - cells
     - in the ECO
   * - clamp, step select and inputs of the new registers
     - 32 (12 buffers and inverters)
     - new
   * - stage-4 write, delay gate enables, ``emit_valid``, ``emit_subarray``
     - 85 at most
     - new or rewired
   * - integral gate enables
     - 76, of which about 2 new
     - one term added
   * - send hold (``emit_subarray`` against the lowest pending subarray)
     - about 5
     - new
   * - delay update (``emit_delay``)
     - 175
     - kept, step operand rewired
   * - delay read multiplexer
     - 299
     - kept, select rewired

With the update and the read multiplexer kept in place, the ECO adds about 75
cells at the top (14 flops and the two sign-bit buffers among them), and at
most about 215 if every small cone above is copied whole. Copying the update
and read cones as well would take about 680 and break the limit of 250. The
ECO keeps the base's update cells, less the gating, and does not take the
resynthesised cone, whose depth moves with the mapping (see Update path
timing).

Loop latency
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - step
     - base
     - revision B
   * - magnitudes, error, gate, partition output register
     - 3
     - 3
   * - top input register
     - 1
     - 1
   * - filter, eight subarrays one a cycle
     - 10
     - 11
   * - phase product and cosine table
     - 3
     - 3
   * - transport, partition input register
     - 1
     - 1
   * - delay commit, window
     - 2
     - 2
   * - total for subarray 7 (limit 24)
     - 20
     - 21

Revision C: overrange skip
--------------------------

The rule is in the specification, section Correlators and discriminator, with
the interpolated sample flags of section Delay line (review case S1): an
interpolated sample with any overranged tap is skipped by the early, prompt
and late correlators of its stream. The layers are unchanged.

The RTL change is one term in the accumulate enable of ``ulc_correlator``
(``window & sample_valid & !sample_overrange``). A skipped first chip still
clears the sums, since the clear does not depend on the term. The term adds
no stage, so the loop latency stays at 21.

The last-chip marker snaps the sums whether or not the last chip's sample is
accumulated, so the error leaves the partition in the same cycle either way.
The loop latency therefore counts from the cycle in which the correlator takes
in the window's last chip, accumulated or skipped. Counted from the last chip
actually accumulated, a burst that skips the last four chips would read 25.

The flag pipeline is already in the base RTL: the window's overrange bits,
``tap_ovr`` in the tap register, ``ovr[1:6]`` in ``ulc_farrow`` beside
``valid[1:6]``, and ``corr_y_ovr`` in the correlators' copy of the output
register, aligned with the valid flag at every stage. Synthesis of the base
removed what follows ``tap_ovr`` because nothing read it. The delay line keeps
a hierarchy of its own in synthesis, so its window bits and ``tap_ovr`` are
still in the base netlist, with no load.

.. list-table:: New registers, plain flops on ``clk`` without reset
   :header-rows: 1

   * - register
     - input
     - neighbour
   * - ``u_front.u_farrow.ovr[1]`` to ``ovr[6]``
     - ``tap_ovr``, then the previous stage
     - ``u_front.u_farrow.valid[k]``, same k
   * - ``u_front.corr_y_ovr``
     - ``ovr[6]``
     - ``u_front.corr_y_valid``

That is 2N + 3 = 7 flops a stream at order 2. Their leaves in run P11, all
ungated:

.. list-table::
   :header-rows: 1

   * - leaf
     - stream 0
     - stream 1
     - registers on the leaf
   * - ``clknet_leaf_115_clk_regs``
     - ``ovr[1]``
     -
     - 20 to 21
   * - ``clknet_leaf_109_clk_regs``
     - ``ovr[2]``
     -
     - 20 to 21
   * - ``clknet_leaf_110_clk_regs``
     - ``ovr[3]``
     - ``ovr[1]``
     - 17 to 19
   * - ``clknet_leaf_108_clk_regs``
     -
     - ``ovr[2]``, ``ovr[3]``
     - 20 to 22
   * - ``clknet_leaf_107_clk_regs``
     - ``ovr[4]``
     - ``ovr[4]``
     - 20 to 22
   * - ``clknet_leaf_106_clk_regs``
     - ``ovr[5]``
     - ``ovr[5]``, ``ovr[6]``
     - 20 to 23
   * - ``clknet_leaf_104_clk_regs``
     - ``ovr[6]``
     -
     - 20 to 21
   * - ``clknet_leaf_27_clk_regs``
     - ``corr_y_ovr``
     -
     - 20 to 21
   * - ``clknet_leaf_16_clk_regs``
     -
     - ``corr_y_ovr``
     - 20 to 21

Every neighbour's leaf but ``clknet_leaf_110_clk_regs`` already holds the
tree's 20 registers, so the patch step's rule above hangs most of these flops
on other leaves. The clock slew of the leaves with their added load is judged
by the sign-off's clocks check.

No clock gate is added. The enable of each stream's
``u_correlator.u_sums_gate`` gains the term, and so does the data path that
clears the sums, because both read the accumulate term. ``corr_y_valid``
feeds only the correlator, so the ECO can insert the term on its output net
(one or two cells a stream) and leave everything after it as it is.

.. list-table:: Synthesis of ``ulc_pair`` with the partition's settings
   :header-rows: 1

   * - cells
     - base
     - revision C
     - difference
   * - flops
     - 4,085
     - 4,099
     - +14
   * - clock gates
     - 36
     - 36
     - 0
   * - combinational
     - 49,541
     - 48,749
     - -792 (mapping)

The new flops take 12 inverters in the module netlist, since the kit's flops
have only an inverting output. The ECO therefore adds about 30 cells to each
partition.

What the top redoes
~~~~~~~~~~~~~~~~~~~

The top has no RTL change in revision C, but it takes the partition's new
views, so its revision C database is not revision B's. On it the ECO redoes:

- ``partition_port_latency``, read again from the routed revision C partition
  at SS, and the top's clock report against it;
- flat timing across the hierarchy with the revision C partition netlist;
- the top's DRC and LVS with the new partition abstract and GDS;
- the scan shift through every top chain with the revision C partition
  netlist and its chain list, since each partition chain that gains a flop
  changes its length and parity as seen from the top;
- the top's own sign-off configuration for revision C, with the same limits
  and a ``[frozen]`` table.

New flops in the scan chains
----------------------------

The flow turns every flop into ``SDFHx1_ASAP7_75t_L``, which has only an
inverting output, so each chain inverts once a flop. The new flops of both
revisions are the same cell. Each one goes into a chain between two
consecutive chain flops on its own leaf, next to its neighbour, so that its
shift path sees little skew. The chain gains one flop and its inverting parity
flips, and the level's ``scan_chains.txt`` is written again from the chains
as traced in the ECO database. Every ECO netlist then gets a scan-shift run
through every chain, the top with the partition netlist of its own revision.

Verification
------------

Each revision's bench patch changes ``tb/ulc_tb.sv`` and ``tb/ulc_model.sv``
in its own tree. The model takes the clamp, the extra filter stage and the
loop latency of 21, and in revision C the overrange skip. The base runs
keep their names and seeds, but ``cancel`` and ``integral`` run as one run
with the seed of ``cancel`` (below). Of their stimulus ``integral`` changes,
because the clamp now holds the integral long before it can saturate, so the
run checks that hold at both signs instead. In both revisions, ``window``
also ends with nine large delay steps on each subarray (10 or 11 samples
each, presets 70 cycles apart, integer delays of 200 + 5s + 10k + k/3 and a
drawn fraction), which meet each pair of the lane being written and the new
delay's lag lane (the integer delay modulo 3) once per subarray: the delay
line's refill after a step of two samples or more depends on that pair.
Probed by a display in a scratch copy of the delay line (not part of any
bench), the 11 base runs meet all nine pairs on every stream of the base
RTL, much of it through the loop's own large steps in ``integral``, which
the clamp removes; before the added steps, revision B's 12 runs met 4 to 7
pairs a stream, and revision C's met neither (write lane 0, lag lane 1) nor
(1, 2) on ``u_pair0``'s stream 0. A mutant of the refill lane in its borrow
branch, which shows only at those two pairs, survived revision C's top's
draw there until the steps were added; with them, every stream of both
revisions meets all nine pairs.

We check those pairs in the bench itself. The model counts each stream's
large steps by pair, and at its end the ``window`` run fails with a bench
error that names every stream with a missing pair, or else prints the pairs
met on each stream (9 of 9 on every stream in both revisions). The write lane
is the lane that the delay line writes in the refill cycle, the cycle before
the step's first window, counted from lane 0 in the cycle that takes the
first input after reset. The lag lane is the new integer delay plus 7 (at
Farrow order 2), modulo 3. Both come from the model's own windows and delays,
so the netlist runs check the same pairs. Steps taken before the layer
outputs start are not counted, because only the outputs place a preset's
first window. ``make window-pairs-bad-input`` takes the nine aimed steps out
of a copy of revision B's tree and expects the failure.

Each revision adds one run to the base's 12, the most that a bench holds, so
its design file runs ``cancel`` and ``integral`` as one run
(``+test=cancel,integral +seed=7``):

.. list-table::
   :header-rows: 1

   * - design file
     - added run
   * - ``designs/ulc_top_rev_b.json``
     - ``+test=revision_b +seed=12``
   * - ``designs/ulc_top_rev_c.json``, ``designs/ulc_pair_rev_c.json``
     - ``+test=revision_c +seed=13``

The pair has no bench of its own and is checked through the top.

``revision_b`` runs four parts, presets, burst, clamp and limits, each from a
reset. It then checks that the switch of every subarray to an updated delay
was seen, and prints the loop latency figure. ``revision_c`` runs the same
parts and two more, changes and overrange, after presets. Each part also
keeps other readings of the model, each of which breaks one rule of the
specification. The layer outputs must rule out every one of them before the
part ends, or the run fails and names the reading.

- Presets. The gains (kp 40, ki 4) and the ratio are nonzero. The latency
  of a preset with the filter idle is measured first and then held. A preset
  of subarray 0 and one of subarray 7 reach the filter in the cycle before
  their window's errors, in each of filter stages 1 to 4, and in the send
  cycle. The outcome must be the one in the specification, section Loop
  filter. A preset that comes before the errors has the window's error
  discarded, one in stages 1 to 3 cancels the update, and from stage 4 on
  the update is sent with the preset after it. Either way the preset's
  delay is the last one that the partition takes, and the next error of the
  subarray is discarded.
- Every first window of a preset from 1 to 40 cycles after its packet is a
  reading, with each of those three outcomes. A preset lost under the
  update (with and without its integral cleared) and, for a second preset,
  the earlier one withdrawn are readings too. A reading in which two updates
  of one stream reach the partition out of order or fewer than 4 cycles
  apart (F - 3 at order 2) carries that departure, so a run that ends on it
  names the rule.
- In stage 4 and in the send cycle, subarray 7 also gets the base
  revision's timing as a reading, with the preset 3 cycles after the update.
  The model must flag its spacing, and the outputs rule it out.
- Two presets of subarray 7 come exactly 20 cycles apart, the sender's
  minimum. The first reaches the filter with the window's errors, so the
  update is cancelled and the preset waits for the filter. The partition
  must take both at least 4 cycles apart (10 in the run) and end on the
  second, and the next error of subarray 7 must be discarded. A reading in
  which that error is used is ruled out.
- Burst. A stronger copy of each stream, one sample early for even subarrays
  and late for odd ones, corrupts windows 8 to 13. Every loop must be within
  a quarter sample before the burst, at least half of the burst's updates and
  every subarray in at least two windows must be clamped, and from the eighth
  window after the burst on no update may be clamped and every loop must be
  locked again. Readings ruled out: no clamp on positive or on negative
  updates, a limit of 127 or 129 on either side, and an integral that moves
  with a clamped update.
- Clamp. Constant streams and two pilots give errors of +60 and -60,
  and kp is set each window so that the update is exactly 40, 128, 40, 129,
  40, 60, -40, -128, -40, -129, -40 and -60. Readings ruled out: those of the
  burst, and an update of exactly 128 or -128 counted as clamped.
- Limits. Four delays start near D_MAX and four near D_MIN, and the gains
  move between small and clamped updates. Each limit must see the limit hold
  with an unclamped and with a clamped update, an error pointing inward, an
  unclamped step landing on the limit and a clamped step cut by it. Readings
  ruled out: no limit hold, a limit hold that also takes an inward error, a
  limit hold on the updated delay, an update judged clamped by the change
  left after the limits, a clamped step not held to the limits, and an
  integral that moves with a clamped update.
- Changes (revision C). A preset moves one subarray's delay by +1 or -1
  sample, or by +5.3 or -4.2 samples so that the window refills, at chips -3
  to 4 of the next 80-chip window, and the stream moves with it. Overranged
  samples sit where the old and the new tap positions differ. Readings ruled
  out: no skip, and the overrange flags of the first sample, or of the first
  four samples, after a change or after a refill following the old delay.
- Overrange (revision C). Over 18 windows each subarray gets runs of 1, 2, 3,
  5 and 24 overranged samples inside the window, a single sample that skips
  only the first chip and one that skips only the last chip, the first two and
  the last two chips, samples outside the window only, and a run across the
  first chip. The model's count of skipped chips in every window must match
  the stimulus. One window skips every chip of a subarray at threshold 4 and
  one at threshold 0, and each must give error 0 with the integral alone
  moving the delay. One window skips the last three chips of every subarray,
  and subarray 7 must still take its new delay 21 cycles after the last chip.
  Readings ruled out: no skip in all correlators or in the early, prompt or
  late one alone, taps ``x_-1``, ``x_0`` or ``x_1`` not marking a sample, a
  skipped first chip that does not clear the sums, layers that drop an
  overranged sample, no update or the last error repeated after a window with
  every chip skipped, and a skipped last chip that ends no window.

Results of ``signoff run --only lock,design,bench -j 3`` on each revision
configuration, each tree built by ``make rev-b-src rev-c-src``, with each
run's Verilator wall time:

.. list-table::
   :header-rows: 1

   * - configuration
     - runs
     - result
     - revision run
     - ``reset_weights,restart``
     - all 12 runs
     - loop latency
   * - ``ulc_top_rev_b``
     - 9 base, ``cancel,integral``, ``reset_weights,restart``, ``revision_b``
     - 12 pass
     - 0.6 s
     - 2.0 s
     - 5.7 s
     - 21
   * - ``ulc_top_rev_c``
     - 9 base, ``cancel,integral``, ``reset_weights,restart``, ``revision_c``
     - 12 pass
     - 1.9 s
     - 3.1 s
     - 8.7 s
     - 21

``ulc_pair_rev_c`` runs the same bench and passes as well (8.2 s), and each
of the three ends with ``bench`` 15 of 15 items passed.

With the send hold taken out of a copy of the revision B RTL, ``revision_b``
fails in stage 4 of subarray 7. The outputs then match none of the
readings, including those with the preset 3 cycles after the update.

The bench resolves the presets of one subarray at a time, so presets of
several subarrays queued behind one window, the case behind the sender's
20 cycles, are not driven. The unit-level testbench of ``ulc_loop`` below
covers them.

Other runs on the revision RTL:

- ``verilator --lint-only -Wall`` on both levels of each tree gives no new
  warning; revision C clears the base's warning on the unused
  ``sample_overrange``.
- The base bench and model, built with Verilator against the revision RTL
  alone, fail where behaviour changed on purpose. On revision B and on
  revision C, 10 of the 11 runs fail (all but ``cancel``), because the model
  expects the base loop latency and unclamped updates. Revision C's patch
  alone on the base fails 8 runs (all but ``ready``, ``cancel`` and
  ``window``), because the base bench drives overranged samples inside pilot
  windows and the model still accumulates them.
- A unit-level testbench of ``ulc_loop``, which is not part of the revision
  bench, checks presets against the pipeline at the partition pins
  (``upd_*``) with kp, ki and the ratio nonzero. It places a preset of each
  subarray in every cycle from e - 3 to e + 20, two presets of subarray 0 or 7
  2 to 24 cycles apart (the first one held by a window or not), and eight
  queued presets, and checks each update's cycle and value, the phasor, that
  the preset's delay is the last one sent, the next window's update (which
  shows D and I), and the spacing of updates to one stream. Revision B passes
  with a minimum spacing of 4 and presets of one subarray at least 20 cycles
  apart, and misses at 19. Without the send hold it misses the spacing in two
  cases (subarray 7, 3 cycles), and with the pending term removed from the
  stage-4 write it fails 598 checks. The base passes everything but the
  spacing for subarray 7 (3 cycles). A preset that arrives in stage 3 cancels
  the update with and without the send hold.
- The unit-level run of ``ulc_stream_weights`` in Spacing at the partition is
  not part of any bench.

Not run: gate-level simulation, STA, the scan shift and equivalence of the
ECO netlists, since the ECO databases do not exist yet.

Open points
-----------

- The estimates above assume that the ECO keeps the delay update and the read
  multiplexer at the top and rewires them. They rest on synthesis of single
  modules and on the T8 timing, without placement or repair of the ECO.
- The update path after the ECO rests on ``stage3_step[4]`` and
  ``stage3_delay[4]`` launching as their base bits did (2.0 and 2.1 ps in T8).
  STA at SS with extraction on the revision B database decides it.
- In the base, a preset of subarray 7 that reaches the filter in its update's
  delay-write cycle or the cycle after reaches the partition 3 cycles after
  that update, one fewer than the order-2 weight table needs. The base RTL
  stays as it is.
- Several leaves take more than the tree's 20 registers (up to 25 at the top
  and 23 in the partition), since no leaf near the new flops has room.
