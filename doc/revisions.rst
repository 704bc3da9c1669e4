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
added, removed or changed. Register
names below are those of the base netlists (runs P11 and T8), relative to
``u_loop/u_filter`` at the top and to ``g_stream[s]`` in the partition.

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
loses the base's gating cell.

We looked at three other places for the stage:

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

.. list-table:: New registers, plain flops on ``clk``
   :header-rows: 1

   * - register
     - input
     - beside (leaf nets in run T8)
   * - ``stage3_step[8:0]``
     - clamped delta, zero when ``stage2_valid`` is low
     - ``stage2_delta`` (``clkdelay_645_clk``, ``_668_``, ``_690_``,
       ``_703_``)
   * - ``stage3_subarray[2:0]``
     - ``stage2_subarray``
     - ``stage2_subarray`` (``clkdelay_940_clk``, ``clkdelay_902_clk``)
   * - ``stage3_skip``
     - ``stage2_skip``
     - ``stage2_skip`` (``clkdelay_936_clk``)
   * - ``stage3_send``
     - ``stage2_send``, synchronous reset
     - ``stage2_send`` (``clkdelay_902_clk``)

No clock gate is added. The enables of 16 existing gates change, while their
cells and clock nets stay:

- ``g_state[s].u_delay_gate``: the loop write and subarray decode come from
  the stage-4 registers;
- ``g_state[s].u_integral_gate``: the loop write term gains "not clamped".

Presets
~~~~~~~

The filter is busy in the same cycles as in the base (e + 1 to e + 10 for a
window whose errors arrive in cycle e). Every send takes one more cycle, so a
preset reaches the partition pins in cycle p + 7 with the filter idle, and in
p + 24 at worst (base p + 6 and p + 23). A preset that reaches the filter while
the update of its subarray is in stage 1, 2 or 3 cancels it. In stage 4 the
update is written and sent, and the preset then overwrites the state and is
sent after it, as in the base's stage 3.

Cost
~~~~

We synthesised ``ulc_loop_filter`` alone with the top's settings (slang, SS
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
   * - delay update (``emit_delay``)
     - 175
     - kept, step operand rewired
   * - delay read multiplexer
     - 299
     - kept, select rewired

With the update and the read multiplexer kept in place, the ECO adds about 70
cells at the top (14 flops among them), and at most about 210 if every small
cone above is copied whole. Copying the update and read cones as well would
take about 680 and break the limit of 250.

The new logic is six cells deep on the loop path (``stage2_delta`` to
``stage3_step``) and arrives at 249 ps of 889 at SS in module synthesis,
without wires. The update maps to 19 cells and 652 ps there, against 22 cells
and 599 ps in the base, which is the spread of the mapping rather than of the
logic. The ECO should keep the base's update cells, less the gating cell, and
not take the resynthesised cone.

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
     - beside (leaf nets in run P11, streams 0 and 1)
   * - ``u_front.u_farrow.ovr[1]`` to ``ovr[6]``
     - ``tap_ovr``, then the previous stage
     - ``u_front.u_farrow.valid[k]``, same k (``clknet_leaf_115, 109, 110,
       107, 106, 104`` and ``clknet_leaf_110, 108, 108, 107, 106, 106``)
   * - ``u_front.corr_y_ovr``
     - ``ovr[6]``
     - ``u_front.corr_y_valid`` (``clknet_leaf_27_clk_regs``,
       ``clknet_leaf_16_clk_regs``)

That is 2N + 3 = 7 flops a stream at order 2. No clock gate is added. The
enable of each stream's ``u_correlator.u_sums_gate`` gains the term, and so
does the data path that clears the sums, because both read the accumulate
term.
``corr_y_valid`` feeds only the correlator, so the ECO can insert the term on
its output net (one or two cells a stream) and leave everything after it as
it is.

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
partition. The top has no RTL change in revision C and takes the partition's
new views.

Verification
------------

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
- With the revisions' bench patches applied, the 11 runs pass on both trees,
  and the loop latency figure reads 21.
- The revision design files keep the base bench's 11 runs on the revision
  trees. The revisions' own directed runs come with their bench patches and
  go in each revision's sign-off configuration as an extra bench, since a
  bench holds at most 12 runs.

Open points
-----------

- The estimates above assume that the ECO keeps the delay update and the read
  multiplexer at the top and rewires them. They rest on synthesis of single
  modules, without placement or repair.
- In both the base and revision B, a preset of subarray 5, 6 or 7 that reaches
  the filter while that subarray's update is in the write stage reaches the
  partition 3 to 7 cycles after the update, closer than the 8 cycles that the
  specification's detailed behaviour states for updates to one stream.
