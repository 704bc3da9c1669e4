Vitosha-ULC specification
=========================

Vitosha-ULC is the uplink hybrid subarray combiner of an FR2 massive-MIMO radio
unit. The 256 antenna elements form eight analog subarrays. Each subarray
arrives as one 8-bit I/Q stream at one sample per clock cycle. The block aligns
every stream with a fractional delay, rotates it by the matching carrier phase,
weights it into two uplink layers and sums the layers over all eight streams.
It also tracks each subarray's delay against a known pilot with early, prompt
and late correlators and one shared loop filter.

The design is ``ulc_top``, which holds four copies of the hardened partition
``ulc_pair``. Each partition serves two subarrays (streams a and b). The kit is
ASAP7 and the clock is 1.125 GHz (889 ps). The carrier phase rotation that goes
with a baseband delay follows the phase-rotation beamforming of "Display
Pixel-based Synthetic Aperture Focusing Method for Intravascular Ultrasound
Imaging", section II.D.

Conventions
-----------

- One clock, ``clk``. All cycle numbers below count rising edges of ``clk``.
  A value "at a pin in cycle c" is sampled by the edge that ends cycle c.
- A register "in cycle c" means its output holds the value during cycle c.
- Two's complement for signed values. ``>>>`` is an arithmetic shift right
  (floor). ``sat_N(x)`` limits x to the signed N-bit range.
- ``sample n`` of a subarray is the sample at the ``sa_*`` pins in cycle n.
- Subarray s (0 to 7) is stream a of partition s/2 when s is even and stream b
  when s is odd. Its pins are ``sa_i[8s+7:8s]``, ``sa_q[8s+7:8s]``,
  ``sa_valid[s]`` and ``sa_ovr[s]``.

Data flow
---------

Every stream runs through its partition from the south edge to the north edge:
port register at the top, partition input register, delay line, Farrow
interpolator, interpolator output register (duplicated), then on one side the
two layer multipliers and the pair sum, and on the other side the three
correlators and the discriminator.

Number formats
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - notes
   * - input sample I, Q
     - signed 8 bits, integer
     - valid and overrange flag with each sample
   * - delay D
     - unsigned 19 bits, 9 integer and 10 fraction bits
     - D_int = D[18:10], mu = D[9:0]; limited to 8.0 to 372.0 samples
   * - interpolated sample y
     - signed 12 bits, 3 fraction bits
     - unit of an input LSB / 8
   * - weight w, effective weight
     - signed 12 bits, 10 fraction bits, each of I and Q
     - table entries are raw weights
   * - phasor p
     - signed 12 bits each of re and im, 10 fraction bits
     - magnitude 1023/1024
   * - partial sum, layer output
     - signed 16 bits, 3 fraction bits
     - output LSB = input LSB / 8
   * - correlator sum
     - signed 26 bits each of I and Q
     - unit of y
   * - error
     - signed 12 bits
     - early-minus-late, normalised by the prompt magnitude
   * - carrier ratio
     - unsigned 24 bits, 8 integer and 16 fraction bits
     - carrier frequency over sample rate
   * - loop gains kp, ki
     - unsigned 8 bits
     -
   * - integrator
     - signed 24 bits, unit 2^-18 sample
     -

Delay line
~~~~~~~~~~

A write packer collects three samples of 18 bits each and writes them as one
64-bit word every third cycle into a ``fakeregfile_128x64``. Lane k holds
{valid, overrange, I, Q} in bits 18k+17:18k, lane 0 the oldest, and bits 63:54
are zero. The packer restarts at lane 0 after reset and writes nothing during
reset. The line holds 384 samples. The read side keeps the three words that
can hold the current window and reads one word a cycle, so that the taps of an
interpolated sample never need two reads in one cycle.

Timing is fixed and does not depend on the word and lane alignment: the
interpolated sample in the interpolator output register in cycle t has its tap
x_0 equal to sample ``t - 16 - D_int`` of that stream (``L_I = 16``).

The tap set of order N is ``k = -1 .. N-1`` for N = 2 and 3 and ``k = -2 .. 2``
for N = 4, with ``x_k = sample (t - 16 - D_int - k)``. Negative k are the newer
samples.

The delay line itself serves integer delays from 0 to 376 samples at order 2
(2 to 378 at order 3, 5 to 381 at order 4) with no read meeting a write of the
same word. The limits of 8.0 and 372.0 keep a margin inside that range at every
order.

A committed delay change of one sample (D_int moves by 0 or 1 either way) is
served without a gap. A larger change refills the window, and exactly the three
interpolated samples that follow the change are marked not valid.

After reset every sample older than the first sample written since reset is
taken as not valid, so that stale or unknown memory contents never reach the
layers or the correlators. The delay line reaches its full depth 384 samples
after the first valid write.

Interpolated sample flags (review case S1): an
interpolated sample is valid only if every tap is valid, and overranged if any
tap is overranged. A sample that is not valid contributes zero to the layers and
is skipped by the correlators.

Farrow interpolator
~~~~~~~~~~~~~~~~~~~

The parameter ``FARROW_ORDER`` (N, 2 to 4) sets the polynomial order. The
branch filters are the Lagrange polynomial of the tap set, written in powers of
mu and scaled by N! so that every coefficient is an integer:

.. math::

   N! \, y(\mu) = \sum_{m=0}^{N} \mu^m \sum_k C_{m,k}\, x_k

``C`` is the exact integer matrix of the Lagrange basis of the tap set times N!
(for N = 3 and taps -1, 0, 1, 2 the rows are
``m=0: 0 6 0 0``, ``m=1: -2 -3 6 -1``, ``m=2: 3 -6 3 0``,
``m=3: -1 3 -3 1``). The bit-true evaluation is:

1. ``b_m = sum_k C[m][k] * x_k`` (exact integers).
2. Horner in the fraction, with mu as an unsigned 10-bit number:
   ``h_N = b_N``, then ``h_m = b_m + ((h_{m+1} * mu) >>> 10)`` for
   m = N-1 down to 0.
3. Normalisation by 1/N! with a constant: ``y = sat_12((h_0 * 8K + 2^(S-1)) >>> S)``
   with (K, S) = (1, 1) for N = 2, (683, 12) for N = 3 and (683, 14) for N = 4.
   The bounds of the taps keep ``|y|`` at or below 1,288, 1,285 and 1,425 for the
   three orders, so the saturation never acts and the RTL leaves it out.

The interpolator is pipelined to about half a multiply-add a stage, because a
whole Horner step misses 889 ps at the slow corner on RVT and LVT cells. Each
Horner step takes two stages: the rows of h * mu and the branch value are
reduced to a sum and a carry row, which are registered at full width, and the
carry-propagate add and the shift follow in the next stage. The floor at every
step is therefore exact. The depth from the window register to the
interpolator output register is F = 2N + 3 cycles.
The output register is duplicated: one copy feeds the layer multipliers, the
other the correlators.

Weights and phase rotation
~~~~~~~~~~~~~~~~~~~~~~~~~~

A weight table entry holds four raw weights of 24 bits ({I, Q}, I in the upper
12 bits): bits 23:0 stream a layer 0, 47:24 stream a layer 1, 71:48 stream b
layer 0, 95:72 stream b layer 1. Bits 63:0 are kept in a ``fakeram_256x64`` and
bits 95:64 in a ``fakeram7_256x32``. Both are read together at one address and
written together in one cycle from a 96-bit holding register, so an entry is
never seen half written.

Each stream keeps the raw entry of the symbol at the selection and two
phasor banks. A delay tag is attached to every sample when its window is
formed and travels with it. It toggles on the first sample formed with a
newly committed delay. A new phasor is written into the bank of the new tag
at the moment its delay is committed, and no sample in flight selects that
bank.

Each prefetch (``tb_weight_load``) is for the next symbol that has none yet,
so prefetches come in the order of the symbols, one for each symbol. The
partition keeps the prefetched indices in a queue of 11 and reads the table
for each symbol just before its first sample, at the oldest index. A
prefetch enters the queue 15 cycles before its symbol's start is at the
partition pins and is read 7 cycles after that start. Symbol starts are at
least two cycles apart, also across a stop and a new start, since a run can
be one sample long and a new start may come in the cycle after a stop, so at
most 11 indices wait, and a slot is written again 11 prefetches later, at
the earliest at the clock edge that reads it, which still reads the old
index. Reset empties the queue.

Each layer has its own rotator. A sample in the interpolator output registers
in cycle t is selected in cycle t - 1, when its layer weight registers are
loaded. Its symbol's entry is read from the table in cycle t - 5 and held in
the stream's operand registers from t - 4 until the next symbol's read, and
its phasor is read from its delay tag's bank in cycle t - 5. Both rotators of
a stream share the phasor operands. A rotator multiplies in t - 3 and rounds
in t - 2, and the weight register adds I and Q in t - 1. The rotator
computes

- ``re = wI*pr - wQ*pi``, ``im = wI*pi + wQ*pr``
- ``w_eff = sat_12((x + 512) >>> 10)`` for each of re and im

from three products, ``pr*(wI + wQ)``, ``wQ*(pr + pi)`` and ``wI*(pi - pr)``,
which give the same sums exactly. A phasor's parts lie within +-1023, so
``pr + pi`` and ``pi - pr`` fit in 12 bits.

So every sample is multiplied by exactly the weight of its own symbol rotated by
exactly the phase of its own delay, for every sequence of stops and starts,
and a delay update never waits for a rotator (review case S2). A phasor bank
is rewritten only after the last sample of its old delay has read it, as long
as updates to one stream come at least F - 3 cycles apart (4 cycles at order
2). Revisions B and C keep updates to one stream at least 4 cycles apart
when the sender gives two delay presets of one subarray at least 20 cycles
apart (21 in the base revision). The base revision can send a preset of
subarray 7 three cycles after that subarray's loop update (review case E2),
which its frozen RTL keeps.

The phasor of a delay D is ``p = exp(-j 2 pi phi)``, where ``phi`` is the
carrier phase in turns:

- ``prod = ratio * D`` (43 bits, 26 fraction bits)
- ``phi = prod[25:16]`` (10 bits, a fraction of a turn, truncated)
- ``pr = round(1023 * cos(2 pi phi / 1024))``, ``pi = -round(1023 * sin(2 pi phi / 1024))``,
  with round meaning floor(x + 0.5)

Layer combining
~~~~~~~~~~~~~~~

For each stream and layer: ``prod = y * w_eff`` as a complex product of 25 bits
with 13 fraction bits, zero when the sample is not valid. It is formed from
three products, ``yI*(wI + wQ)``, ``wQ*(yI + yQ)`` and ``wI*(yQ - yI)``, which
give ``yI*wI - yQ*wQ`` and ``yI*wQ + yQ*wI`` exactly. The layer copy of the
interpolator output register holds ``yI + yQ`` and ``yQ - yI``, and each
weight register holds ``wI + wQ``. The pair adds its two
streams per layer and rounds to the output LSB:
``psum = sat_16((prod_a + prod_b + 512) >>> 10)`` for each of I and Q. A partial
sum therefore spans the whole output range, and partitions that cancel do not
clip. The top adds the four partial sums of a layer with two guard bits (18
bits) and saturates once to 16 bits.

Correlators and discriminator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Pilot chips are QPSK: ``c = cI + j cQ`` with ``cI, cQ`` in {+1, -1}. In memory
chip bit 0 is 1 for cI = -1 and bit 1 is 1 for cQ = -1. For pilot chip n of the
window (n = 0 .. len-1), the early, prompt and late correlators of a stream add

- E += y * conj(c[n+1]), P += y * conj(c[n]), L += y * conj(c[n-1])

where ``y * conj(c) = (yI cI + yQ cQ) + j (yQ cI - yI cQ)``. Chip indices outside
the window read the pilot bank as they are, modulo 4096. A sample is accumulated
when it is in the pilot window and valid (in revision C, and not overranged).
The sums are cleared at the first chip of each window.

In revision C an interpolated sample with any overranged tap (review case
S1) is skipped by all three correlators of its stream, exactly as a sample
that is not valid. A skipped first chip still clears the sums. The layers
are unchanged: an overranged sample that is valid is combined as before.

At the last chip the sums are snapped, and the discriminator forms:

- ``mag(z) = max(|re|, |im|) + (min(|re|, |im|) >> 1)``
- ``d = mag(E) - mag(L)`` (signed 28 bits)
- ``k`` = position of the leading one of ``mag(P)``
- ``err = sat_12(d >>> (k - 10))`` for k >= 10, else ``sat_12(d << (10 - k))``
- ``err = 0`` when ``mag(P) < threshold * 256`` (threshold unsigned 16 bits)

A positive error means the stream is early, so its delay must grow.

Loop filter
~~~~~~~~~~~

One filter at the top serves the eight subarrays, one a cycle in order 0 to 7,
in three stages. State a subarray: delay D (19 bits) and integral I (24 bits).
For error e:

- ``prop = (e * kp) >>> 6`` (unit 2^-10 sample)
- hold when ``D == D_MAX`` and e > 0, or ``D == D_MIN`` and e < 0
- ``I' = hold ? I : sat_24(I + e * ki)``
- ``delta = prop + (I' >>> 8)``
- ``D' = min(max(D + delta, D_MIN), D_MAX)`` with D_MIN = 8.0 (8192) and
  D_MAX = 372.0 (380928)

Revision B clamps each update to an eighth of a sample. With delta formed as
above:

- ``clamped = delta > 128 or delta < -128``
- ``step = min(max(delta, -128), 128)``
- ``I_new = clamped ? I : I'``
- ``D' = min(max(D + step, D_MIN), D_MAX)``

The clamp takes a filter stage of its own, so every update leaves the filter
one cycle later than in the base revision. Presets cancel updates as in the
base revision. An update that has reached the delay write when the preset
arrives is sent, and the preset follows it, so the preset's delay is the
last one that the partition takes.

Delay presets. A preset of subarray s sets D to the preset value (limited to
D_MIN..D_MAX), clears I, and is sent to the partition like any update. The
preset wins over the loop: an update of s that is in the filter when a preset of
s arrives is cancelled, and the first error of s that arrives after the preset
is discarded (review case S3). A preset waits while the filter works
through the eight errors of a pilot window.

Reset state (review case S4). Reset sets every D to D_MIN, every I to
zero, every partition's committed delay to D_MIN with its read pointer to match,
and every phasor to 1 (1023 + 0j). The ratio resets to zero, so the phase of
the reset delay is zero and delay and phasor agree. A ratio change applies from
each subarray's next update on.

Timebase and pilot
~~~~~~~~~~~~~~~~~~

The timebase counts aligned samples, that is interpolated samples, from the
start command on. Aligned sample m is in every interpolator output register in
cycle ``c_start + 40 + m``, where c_start is the cycle in which the start
command's last word is at the ``cfg_*`` pins.

- symbol = m / sym_len, position = m mod sym_len (sym_len 64 to 65535)
- pilot window: symbols whose number is a multiple of pilot_period (1 to 255),
  positions pilot_off to pilot_off + pilot_len - 1 (pilot_len 1 to 4096,
  pilot_off + pilot_len <= sym_len); chip n = position - pilot_off
- the layer outputs carry aligned samples 0, 1, 2, ... in order

The pilot store holds two banks of 4,096 chips, each a ``fakeram7_256x32``
(chip n in word n/16, bits 2(n mod 16)+1 : 2(n mod 16)). The window reads the
active bank. Configuration writes the other one. A swap command takes effect at
the first pilot window that starts at least 64 cycles after the command, and
the whole window uses one bank. Pilot writes that arrive between a swap command
and the swap taking effect are dropped (review case S6). The sender
must wait until the swap has taken effect, which it knows from its own timing
configuration, before loading the next sequence.

Weight index. The command sets the table entry for the next symbols. Symbol k
uses the index set by the last command that arrived at least 64 cycles before
the first sample of symbol k is in the interpolator output registers.

Loop latency
~~~~~~~~~~~~

The requirement is at most 24 cycles from the cycle in which the last pilot
chip is accumulated to the cycle in which every interpolator forms its window
with the new delay. In revision C the last chip of a window may be skipped,
and the count then starts in the cycle in which the correlator takes in that
chip, accumulated or skipped. With a the cycle in which the correlator takes in the last
chip (one cycle after that sample is in the interpolator output register):

.. list-table::
   :header-rows: 1

   * - step
     - where
     - cycles
     - revisions B and C
   * - magnitudes, error, gate, partition output register
     - pair
     - 3
     - 3
   * - top input register
     - top
     - 1
     - 1
   * - filter, eight subarrays one a cycle, three stages (four in revision B)
     - top
     - 10
     - 11
   * - phase product and cosine table
     - top
     - 3
     - 3
   * - transport, partition input register
     - pair
     - 1
     - 1
   * - delay commit, window
     - pair
     - 2
     - 2
   * - total for subarray 7
     -
     - 20
     - 21

Subarray s is one cycle ahead of s+1, so subarray 7 sets the figure. The
revision B clamp adds one cycle (21). The bench measures the figure from the
layer outputs and prints ``FIGURE loop_latency_cycles N``.

Detailed behaviour
------------------

These rules settle the cases where two events meet inside a unit. They are
part of the specification and the bench holds the design to them.

Delay line and interpolator:

- Updates to one stream come at least F - 3 cycles apart (4 at order 2), as
  the phasor banks need, with the exception and the preset rule given under
  Weights and phase rotation.
- The delay line reads its SRAM every cycle, and writes nothing during reset.

Partition:

- The first chip of a window is a window sample whose previous sample was not
  a window sample, or was the last chip of the previous window. It clears the
  sums even when it is not valid. ``tb_pilot_last`` outside a window is
  ignored.
- When mag(P) is zero, k is taken as zero. This matters only with a threshold
  of zero.
- ``err_a`` and ``err_b`` hold their values between ``err_valid`` pulses.
- The pair sum's saturation can never act (each product is inside 2^23) and is
  left out of the RTL.
- Weight word 2 at the partition pins in cycle p is written in cycle p + 2,
  also in reset. A symbol whose start (``tb_symbol_start``) is at the pins in
  cycle p - 5 reads the table in p + 2, meets the write, takes the old entry,
  and the write moves to p + 3. A symbol whose start is at the pins in cycle
  p - 5 or earlier takes the old entry, one in p - 4 or later the new one.
- A threshold write at the partition pins in cycle p applies to windows whose
  last chip is accumulated in cycle p or later.
- A transfer at the partition pins in cycle c is taken only if the
  partition's ``rst_n`` was high in cycle c - 1, with two exceptions for
  weight words. Word 0 is also taken when ``rst_n`` was high in cycle c - 2,
  and words 1 and 2 are taken whenever the word before them was taken in
  cycle c - 1. With q the first cycle with the partition's ``rst_n`` low, an
  entry whose word 0 is at the pins in cycle q + 1 or earlier is therefore
  written, in cycle q + 5 at the latest, and a later entry is not.
- A symbol whose start is at the pins in cycle q - 6 or earlier reads the
  table, in q + 1 at the latest, takes its entry and moves a write that it
  meets, as above.
  A later start is lost with the ``tb_*`` alignment.
- Reset clears the input valids but for the weight words above, the ``tb_*``
  alignment, the delay tag (to 0), the index queue (to empty), the phasor
  banks (to 1023 + 0j), the threshold, the error pipeline and the window
  state. The queue's slots, the raw entry operands, the holding register and
  the sums are datapath and keep their contents.

Loop filter:

- A preset writes D and I in the cycle it arrives and wins over a loop write
  in the same cycle. Only its send to the partition waits, while the filter
  works through a window's errors (cycles e + 1 to e + 10). With the filter
  idle, a preset whose strobe reaches the filter in cycle p is at the
  partition pins in cycle p + 6; the worst case is p + 23 (p + 7 and p + 24
  in revisions B and C).
- An error counts as arriving after a preset only if its ``err_valid`` reaches
  the filter in a later cycle. A preset that arrives in the cycle in which its
  own subarray's update is sent stays pending, so the newer value is sent
  too.
- An ``err_valid`` within 7 cycles of an accepted one is ignored. The pilot
  window spacing never causes this. An ignored ``err_valid`` holds no preset
  send and is not the error that a preset discards.
- Gains written in cycle w apply to subarrays whose first filter stage is in
  cycle w + 1 or later. A ratio written in cycle w applies to updates at the
  partition pins from cycle w + 4 on.

Timebase, pilot store and configuration (c is the cycle in which a packet's
last word is at the ``cfg_*`` pins):

- A stop in cycle c_stop ends the run at aligned sample c_stop - c_start - 1.
  A start while running and a stop while stopped are ignored. With start and
  stop in one word, stop wins. A new start may come in the cycle after a stop.
- A timing packet is taken only when no run is in effect and c >= c_stop + 19,
  because the last samples of a stopped run are still counted until then.
  Otherwise it is dropped. A run takes the timing of every packet taken
  before its start command, including one that ends in cycle c_start - 1.
- ``tb_weight_load`` for symbol k is at the partition pins in cycle
  c_start + 12 + m_k, where m_k is the symbol's first aligned sample. Loads are
  sent only for symbols that start inside the run.
- A swap takes effect at the first pilot window whose first sample is in the
  interpolator output registers in a cycle W >= c_swap + 64. A second swap
  command before W is ignored. A pilot packet with c_swap < c < W is dropped,
  and from W on pilot packets go to the new inactive bank.
- ``pilot_len`` bit 12 is ignored, so the value 0 means 4,096 chips.
- ``tb_chips`` outside a window and ``tb_weight_index`` outside a load hold
  their last values.
- Gains and the ratio are written, and a preset reaches the filter, in cycle
  c + 2 (so w = p = c + 2 in the loop filter's rules).
- Weight words reach the partition pins in cycles c + 3, c + 4 and c + 5. The
  threshold arrives in c + 3, or in c + 4 when it meets weight word 2.
- Aligned sample m reaches the output stage in cycle c_start + 45 + m. It is
  dropped only when all five places are taken and ready is low in that cycle.
  A sample that reaches an empty stage is in the output register, with valid
  high, in the next cycle. The first layer sample can leave in cycle
  c_start + 46. ``layer_overflow[L]`` rises in the cycle after a drop. A clear
  command clears it from cycle c + 3, and a drop in cycle c + 2 still sets it.
- With f and r as defined under Resets, the logic is in reset from cycle
  f + 4 to r + 5. Stream samples and configuration words at the pins in
  cycles f + 3 to r + 4 are ignored, and the first ones that count are at
  the pins in cycle r + 5. Packets that end in cycle f + 1 or earlier take
  effect, weight packets included, and packets that end in f + 2 or later
  are dropped. A layer sample with its valid high in f + 4 still leaves, and
  the layer valids are low from f + 5 until the first sample after reset
  reaches the output registers.
- A weight entry leaves the decoder as words 0 to 2 in three cycles. Reset
  starts no entry, but an entry that has started sends its last words in
  reset, and the partitions take them.

Resets
------

``rst_n`` is asserted asynchronously and released through a two-stage
synchroniser, whose stages it clears at once. The top's register
``reset_sample_n``, a plain flop behind the synchroniser, is the single point
at which the asynchronous assertion is brought into the clock domain.

Every reset figure counts cycles at the design's own edges:

- f is the first cycle at whose closing edge ``reset_sample_n`` samples a low
  input, so ``reset_sample_n`` is low from f + 1;
- r is the first cycle at whose closing edge the synchroniser's first stage
  samples ``rst_n`` high, so ``reset_sample_n`` is high from r + 3.

A fall or rise of ``rst_n`` well inside a cycle is counted in that cycle. One
within the synchroniser's aperture before an edge (the clear-to-output delay
and ``reset_sample_n``'s setup for a fall, the first stage's setup and hold
window for a rise) can be counted in the next cycle, and the whole design
follows it in the same cycle.

Eight reset pipelines start from that register, each its own instance placed
near its loads:

- two stages to each of the four partitions, which register ``rst_n`` once
  more;
- three stages to each group of the top's own units: the configuration
  decoder and pilot store, the timebase and loop, and each of the two layer
  outputs.

So the top and all four partitions enter and leave reset in the same cycle.
Resets are synchronous everywhere but in the synchroniser's two stages.
Datapath registers have no reset. Clock-gated banks with a reset open their
gate during reset.

The minimum reset length is 8 cycles of ``rst_n`` low. With L = r - f, the
logic is in reset from f + 4 to r + 5, which is L + 2 cycles, and one of
them clears every reset register, FIFO pointer and gated bank. A weight entry
that the decoder started before reset is written in f + 8 at the latest and
must be written in reset, to avoid meeting the first transfers after it, so
r + 5 >= f + 8 and L >= 3. A fall counted one cycle late makes L one less
than the pin's low time, so this needs 4 cycles at the pin. From an unknown
state the netlists need 5 cycles at the pin in the four-state simulation, so
8 cycles leave 3 cycles of margin.

No port accepts a transfer while the logic behind it is in reset. The cycles
at the pins are given under Detailed behaviour. A weight entry that the
decoder started before reset still completes its write.

Configuration packets
---------------------

See the interface notes for the packet format. A packet is a header word
followed by its payload, sent without gaps and framed by ``cfg_last`` on its
last word. A word is taken as a header only if the cycle before it had
``cfg_valid`` low or ``cfg_last`` high, also across reset, so a reset released
in mid-packet never turns a payload word into a command. A packet is buffered
whole and acts only after its last word has confirmed its length, so a packet of
the wrong length, a bad check field or an unknown opcode is dropped whole.
Weight packets carry one entry and pilot packets one word (review case S5).

Clocking
--------

One clock, no generated clocks. Clock gates (``ICGx1`` behind a wrapper, test
enable on ``scan_en``) sit on the banks that load seldom: correlator sums,
weight banks, loop filter state and configuration registers.

Scan: every flop but the synchroniser's two stages is a muxed-D scan flop,
eight chains at each level. Scan ports stand in the RTL of both levels.

Floorplan
---------

The partition's data flows from south to north, so its stream pins are on the
south edge and everything else is on the north edge, in the order of the
adder tree. Stream a takes the west half and stream b the east half.

- The two delay-line SRAMs (``fakeregfile_128x64``, 8.36 x 33.6 um) sit flush in
  the south-west corner (mirrored, pins facing east) and the south-east corner,
  next to the stream pins they serve.
- The weight SRAMs (``fakeram_256x64``, 16.72 x 42.0 um, and
  ``fakeram7_256x32``, 8.36 x 42.0 um) sit at mid-height on the west and east
  edges with their pins facing inward, between the interpolators and the
  multipliers that read them.
- Signal pins are on M5 and supply pins on M6. The partition routes M1 to M6.

The top is a rectangle about twice as wide as tall. The four partitions stand
in a row along the south edge, 6 um above it, with channels of 6 um (at most
8 um). A strip along the north holds the adder tree, the loop filter and the
timebase in the centre, and the FIFOs and output registers under the layer
pins. A column along the west holds the configuration decoder, the ``cfg_*``
port registers and the two pilot SRAMs, flush with the west edge. The stream
port registers sit under their pins along the south edge. The top routes M1
to M7 and crosses the partitions only on M7.

Sizes and margins
~~~~~~~~~~~~~~~~~

The first figures come from the estimates and are replaced by measured ones
at RTL freeze.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - derivation
   * - partition cells
     - 27,000 (estimate)
     - about 3,400 um2 at 0.12 um2 a cell with scan flops
   * - partition SRAM area
     - 1,615 um2
     - 2 x 280.9 + 702.2 + 351.1
   * - partition core
     - about 78 x 134 um
     - (3,400 + 1,615) / 0.48 = 10,448 um2
   * - top die
     - about 356 x 164 um
     - 4 x 78 + 3 x 6 + 14 west column + margins; 6 + 134 + 22 north strip + margin
   * - top cells
     - 13,000 (estimate)
     - adder tree 3,500, loop filter and phasor 3,500, configuration and timebase 2,500, ports, FIFOs and pilot store 3,500

The first synthesis replaced these figures. Every real 12 x 12 multiply maps
to about 1,100 ASAP7 cells, so the partition came out at 71,481 cells at order
3. With one rotator a stream and ``FARROW_ORDER`` = 2 (the order nearest the
planned count, from the trial at each order), the partition has 53,673 cells
and 6,672 um2 after synthesis and 7,198 um2 placed with scan and repair. Its
core is 108.0 x 186.0 um (20,091 um2, 44.2% placed), and the top's die
follows from it and from the strips and channels above.

Cell area grows 8 to 24% from the scan netlist to routing, so a partition
sized at exactly 48% from the synthesised netlist ends above it. The outline
is therefore fixed at RTL freeze from a trial of the full netlist through
routing, to land the base between 47 and 48% with half a point kept for the two
late changes.

RTL freeze
~~~~~~~~~~

The RTL is frozen from the first full pass to GDS. Later RTL changes need a
reason from a report, a review or a failing test.

The routed trial partition (run P9) holds 7,574 um2 of cells, 77 um2 of taps
and 1,615 um2 of SRAM, 9,266 um2 in all, which is 46.12% of the trial core of
108.0 x 186.03 um. The base is aimed at 47.25%, so the frozen core is
9,266 / 0.4725 = 19,610 um2. The height stays at 689 rows, and the width is
rounded to whole sites:

.. list-table::
   :header-rows: 1

   * - outline
     - trial
     - frozen
   * - partition core
     - 108.0 x 186.03 um (2,000 sites)
     - 105.408 x 186.03 um (1,952 sites)
   * - partition die
     - 108.864 x 188.73 um
     - 106.272 x 188.73 um
   * - base utilisation
     - 46.12% (routed)
     - 47.25% (estimate from the routed area)
   * - top die
     - 475.5 x 216.81 um
     - 465.156 x 216.81 um (100,850 um2)

The top's die follows from the partition's width, four partitions on a
pitch of 112.272 um (the partition and a 6 um channel, on the M5 track
pitch), the 14 um west column and the 8 um east margin. Its height is
unchanged.

Port budgets
~~~~~~~~~~~~

Top port budgets are those of the specification's limits and count from the
mean clock arrival at the port registers: 356 ps input delay on ``sa_*``,
445 ps on ``cfg_*``, 400 ps on the layer outputs and on the layer ready
inputs, whose sink drives them from its own register with the same share of
the cycle as it gives the block's outputs. The ready path goes from the pin straight
to the FIFO read pointer and the output register's load enable, which leaves
889 - 400 - 27 = 462 ps for that logic.

Power
~~~~~

The static IR-drop limit of 3% a rail is shared out as 0.5% inside a partition
and 2.5% on the top grid, because the drops add and the top grid carries the
whole die's current. Each SRAM counts 3 mW. The partition grid has M1 and M2
rails, M5 and M6 straps and macro grids onto the SRAMs' M4 pins, with supply
pins on M6. The SRAM grids add M5 straps every 1.08 um, since the delay-line
SRAM is only 8.4 um wide and the core's straps, 5.4 um apart, cross it once.
The top grid has M7 straps over the partitions onto their M6 pins and an M8
and M9 mesh, fed from bumps of each rail at a pitch of 50 um or less. M8 runs
every 5.4 um, four times as dense as M9, to carry the west column's current
sideways to the VSS bumps 20 um east of it, and an extra M7 pair stands just
inside the east end of the column's rows, which the die's pairs miss.

Clock tree
~~~~~~~~~~

Every top register, port registers included, is aimed at one latency at every
corner: that of the partitions' boundary registers (pin latency plus the
partition's own insertion delay). The port registers of all edges then lie
within 30 ps of one mean, and paths across the partition edge see no skew.
SRAM clock pins are aimed about 40 ps early for their 50 ps hold.

Both levels build the tree from LVT buffers (BUFx4, BUFx8, BUFx12f) with
leaf clusters of at most 20 registers within 30 um, estimated on M5 and
routed on M4 and above. Nets that drive only clock buffers form the trunk and
carry a non-default rule of twice the spacing. The SRAM clock pins
are taken off the net before the tree is built, because the tree builder
would give them a macro tree of their own, clocked far from the registers.
Each SRAM then gets its own BUFx12f beside its pins, fed from the net three
levels above the nearest ungated leaf.

The partition's tree is the tree builder's, balanced by levels. The top's is
built in three steps:

- The four partition clock pins are taken off the net and fed from a branch
  of their own: a BUFx12f beside the clock port and one BUFx12f between each
  two partitions.
- The tree for the top's registers is built without insertion-delay
  balancing, which would delay the clock gates' subtrees by a gate and two
  buffers too many.
- Clock loads whose estimated slew is over 250 ps get a buffer midway from
  their driver, before any latency is measured.
- Every leaf is delayed to the target: the later of the latest leaf and the
  partitions' port registers at SS. A buffer is counted at 30 ps. In the
  first pass each tree buffer or clock gate gets, ahead of its clock input,
  a chain of BUFx4 as long as the delay that every leaf below it still
  needs, so that a delay shared by a branch is built once. The later passes
  top up each leaf with a chain fed from its net, which carries only that
  net's registers and SRAMs. Clock gates and buffers on the net keep their
  place. The partition branch is delayed ahead of its root. The partition
  trees and the chains are the same LVT cells, so the match holds at TT and
  FF as well.

Useful skew is used in one place. At global route, a leaf that captures a
remaining setup miss gets one BUFx4 ahead of its driver, where every path
launched from its registers keeps 35 ps. The ECO stage on the routed
database does the same with the extracted timing, then repairs hold. At the
top, leaves that clock port registers get no useful skew, since a skew
buffer moves them out of the port-register window.

The ECO stage also balances leaves on the extraction at SS and FF, by whole
delay buffers. The top judges a leaf that clocks port registers against the
mean of the port registers, within 20 ps, and every other leaf against the
mean of all registers. The top runs the stage three times, the last time
without leaf moves or useful skew, so that the last route is read by a
repair that leaves the tree alone.

The partition's insertion delay to its port registers is a setting of the
top (``partition_port_latency``), read by the clock report from the routed
partition at SS.
