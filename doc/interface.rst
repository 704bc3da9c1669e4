Vitosha-ULC interface
=====================

These notes give what is seen at the pins and in the configuration space of
``ulc_top``, and the ports of the partition ``ulc_pair``, fully enough to build
a bench from. Formats and pipeline figures are those of the specification.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - description
   * - clk
     - in
     - 1
     - north, centre
     - the only clock, 889 ps
   * - rst_n
     - in
     - 1
     - west
     - reset, active low, asserted asynchronously
   * - sa_i, sa_q
     - in
     - 64 each
     - south
     - subarray s in bits 8s+7:8s
   * - sa_valid, sa_ovr
     - in
     - 8 each
     - south
     - bit s for subarray s
   * - cfg_valid, cfg_last
     - in
     - 1 each
     - west
     - one word a cycle, no back-pressure
   * - cfg_data
     - in
     - 32
     - west
     -
   * - layer0_i, layer0_q, layer1_i, layer1_q
     - out
     - 16 each
     - north
     - layer samples
   * - layer0_valid, layer1_valid
     - out
     - 1 each
     - north
     -
   * - layer0_ready, layer1_ready
     - in
     - 1 each
     - north
     - straight to the output stage, not registered
   * - layer_overflow
     - out
     - 2
     - north
     - bit l sticky: a sample of layer l was dropped
   * - scan_en
     - in
     - 1
     - west
     - held 0 in mode func, 1 in mode shift
   * - scan_in, scan_out
     - in, out
     - 8 each
     - west
     - eight chains

Every functional input but the layer ready inputs is registered next to its
pin, and every output leaves a register.

Stream input
~~~~~~~~~~~~

A sample is taken in every cycle. ``sa_valid[s]`` low marks sample n of
subarray s as not valid. It then never reaches the layers or the correlators,
nor does any interpolated sample whose taps include it. ``sa_ovr[s]`` marks it
as overranged; in the base revision the flag only travels with the sample, and
in revision C the correlators skip interpolated samples with an overranged tap.

Layer output
~~~~~~~~~~~~

Each layer has an output stage of five places: a four-entry FIFO and the
output register. A transfer happens in a cycle in which ``layerL_valid`` and
``layerL_ready`` are both high at the pins. Once the timebase runs, the adder
tree delivers one aligned sample a cycle to each layer. A sample that arrives
while all five places are taken is dropped and sets ``layer_overflow[L]``,
which stays set until reset or a clear command. With ready held high no sample
is ever dropped, and the outputs carry one sample a cycle. The samples that do
leave a layer are aligned samples in increasing order with no repeats.

Configuration packets
---------------------

``cfg_data`` carries one 32-bit word in each cycle with ``cfg_valid`` high.
Header word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:24
     - check, always 0xA5
   * - 23:20
     - opcode
   * - 19:0
     - operand

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - words
     - operand
     - payload
   * - 0x1
     - weight
     - 4
     - [9:8] partition, [7:0] entry
     - three words, entry bits 31:0, 63:32, 95:64
   * - 0x2
     - pilot
     - 2
     - [7:0] word address
     - sixteen chips, chip 16a+i in bits 2i+1:2i
   * - 0x3
     - gains
     - 2
     -
     - [7:0] kp, [15:8] ki
   * - 0x4
     - threshold
     - 2
     -
     - [15:0] prompt magnitude threshold
   * - 0x5
     - delay preset
     - 2
     - [2:0] subarray
     - [18:0] delay
   * - 0x6
     - ratio
     - 2
     -
     - [23:0] carrier ratio
   * - 0x7
     - timing
     - 3
     -
     - word 1: [15:0] sym_len, [31:16] pilot_off; word 2: [12:0] pilot_len, [23:16] pilot_period
   * - 0x8
     - command
     - 1
     - [0] timebase start, [1] timebase stop, [2] pilot bank swap, [3] clear overflow, [4] set weight index, [15:8] weight index
     -

Unused operand and payload bits are ignored. A packet whose ``cfg_last`` does
not fall on the word that its opcode's length gives, whose check field is not
0xA5, or whose opcode is not listed, is dropped whole. After a dropped packet,
the next header is the first word after a cycle with ``cfg_valid`` low or
``cfg_last`` high.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - register
     - reset
     - written by
     - takes effect
   * - weight table, 4 x 256 entries
     - unknown
     - weight
     - the next time the entry is selected
   * - pilot banks, 2 x 4096 chips
     - unknown
     - pilot
     - at the first window that uses the bank
   * - active pilot bank
     - 0
     - command bit 2
     - first pilot window starting at least 64 cycles later
   * - kp, ki
     - 0
     - gains
     - errors that reach the filter at least 64 cycles later
   * - threshold
     - 0
     - threshold
     - windows ending at least 64 cycles later
   * - delay of subarray s
     - 8.0
     - delay preset, the loop
     - the interpolator of subarray s forms its window with a preset's delay
       within 40 cycles of the packet's last word
   * - ratio
     - 0
     - ratio
     - updates computed at least 64 cycles later
   * - sym_len, pilot_off, pilot_len, pilot_period
     - 64, 0, 1, 1
     - timing
     - only while the timebase is stopped
   * - timebase running
     - 0
     - command bits 0 and 1
     - aligned sample 0 at the interpolators 40 cycles after start
   * - weight index
     - 0
     - command bit 4
     - symbols that start at least 64 cycles later

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - weight write meets the per-symbol read of the same table
     - the read goes first; the write waits one cycle in the holding register,
       and the next packet's header gives that cycle
   * - weight entry written while it is in use
     - the symbols in flight keep the entry as read; the new value applies the
       next time the entry is selected
   * - pilot write during a pilot window
     - goes to the inactive bank; the window is not disturbed
   * - pilot write after a swap command, before the swap takes effect
     - dropped
   * - swap command during a pilot window
     - the window finishes on its bank; the swap waits for the next window
   * - packet cut by reset
     - dropped whole; after reset its remaining words are not headers
   * - packet that ends just before reset
     - takes effect if it ends in cycle f + 1 or earlier, with f as the
       specification's Resets section defines it, weight packets included;
       dropped if it ends later
   * - packet starting in the first cycle after reset
     - accepted, when ``cfg_valid`` was low or ``cfg_last`` high in the cycle before
   * - full output stage
     - the new sample is dropped, ``layer_overflow`` set
   * - delay preset during tracking
     - the preset wins; an update of that subarray in the filter is cancelled and
       its next error is discarded
   * - symbol boundary among the eight delay updates
     - each sample uses the entry of its own symbol and the phase of its own
       delay; the order of the two events does not matter
   * - start in the cycle after a stop, or soon after it
     - each sample uses the entry of its own symbol, however short the runs
       and symbols around it are
   * - timing packet while the timebase runs
     - dropped

Partition ports
---------------

``ulc_pair`` has one clock and its ports are registered at its edge, except
``clk`` and the scan ports. All the figures below are in cycles at the
partition's pins.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - description
   * - clk
     - in
     - 1
     - north
     -
   * - rst_n
     - in
     - 1
     - north
     - synchronous reset from the top's reset pipeline
   * - scan_en, scan_in, scan_out
     - in, in, out
     - 1, 8, 8
     - north
     -
   * - str_i, str_q
     - in
     - 16 each
     - south
     - stream a in bits 7:0, b in 15:8, from the top's port registers
   * - str_valid, str_ovr
     - in
     - 2 each
     - south
     - bit 0 stream a, bit 1 stream b
   * - tb_symbol_start
     - in
     - 1
     - north
     - first sample of a symbol
   * - tb_weight_load, tb_weight_index
     - in
     - 1, 8
     - north
     - table index of the next symbol, queued in the partition until the
       symbol's table read
   * - tb_pilot_window, tb_pilot_last
     - in
     - 1 each
     - north
     - sample in the pilot window; its last chip
   * - tb_chips
     - in
     - 6
     - north
     - {c[n+1], c[n], c[n-1]}, two bits each
   * - upd_valid, upd_stream
     - in
     - 1 each
     - north
     - delay update for stream a (0) or b (1)
   * - upd_delay
     - in
     - 19
     - north
     -
   * - upd_phasor_re, upd_phasor_im
     - in
     - 12 each
     - north
     -
   * - pcfg_valid, pcfg_word, pcfg_entry, pcfg_data
     - in
     - 1, 2, 8, 32
     - north
     - weight words 0 to 2 of an entry, or the threshold (word 3)
   * - err_valid, err_a, err_b
     - out
     - 1, 12, 12
     - north
     - errors of the two streams
   * - psum0_i, psum0_q, psum1_i, psum1_q
     - out
     - 16 each
     - north
     - partial sums of layers 0 and 1

Partition timing:

- A stream sample at ``str_*`` in cycle c is sample c - 1 at the top pins.
- ``tb_*`` at the pins in cycle c qualify the sample that is in the
  interpolator output register in cycle c + 12. ``tb_weight_load`` comes 16
  cycles before the ``tb_symbol_start`` that it prepares.
- An update at the pins in cycle u forms its first window in cycle u + 3, so
  its first interpolated sample is in the output register in cycle u + 3 + F.
  Updates to one stream must come at least F - 3 cycles apart (4 at order 2,
  8 at order 4). The top, built at order 2, keeps them at least 4 apart,
  provided that two delay presets of one subarray reach it at least 20
  cycles apart (21 in the base revision). The base revision can send a
  preset of subarray 7 three cycles after that subarray's loop update (review
  case E2).
- ``pcfg_valid`` with words 0, 1 and 2 of an entry in three cycles, the entry
  written at word 2; the next entry's words come at least two cycles later.
  An entry whose word 0 arrives up to one cycle after ``rst_n`` falls is
  still taken and written in reset, as Detailed behaviour in the
  specification gives.
- ``err_valid`` is high for one cycle, in cycle a + 3, where a is the cycle in
  which the correlators hold the sums that include the last chip (one cycle
  after that sample is in the interpolator output register). The top sends the
  update of subarray s at the partition pins in cycle a + 10 + s (a + 11 + s
  in revisions B and C).
- The partial sums of an interpolated sample in the output register in cycle t
  are at the pins in cycle t + 3.
