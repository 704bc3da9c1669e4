Clock tree stage repeatability (run C2)
=======================================

Up to placement every rebuild gave the same databases byte for byte, and
the clock tree stage did not. From one placed database at one thread count
its result differed only in the orientation of a few cells, after the
stage's call to ``optimize_mirroring``, and every later stage then differed:

.. list-table::
   :header-rows: 1

   * - level
     - runs of the stage on one input
     - cells mirrored (DPL-0020)
   * - partition
     - R1, the clean build R5
     - 14,610, 14,609
   * - top
     - R1, two scratch runs on R2's placed top
     - 9,494, 9,490 and 9,490

The mirroring pass keeps the nets in a hash table keyed by their
addresses, sorts them by wirelength with an unstable sort, and flips each
candidate cell in that order when the flip does not lengthen its nets
(OpenROAD's ``OptMirror.cpp``). Ties between nets of equal wirelength are
therefore taken in address order, and a later flip sees the earlier ones.

Diagnosis
---------

We ran the partition's stage on R5's placed partition (``6_place.odb``,
commit 1b2ba8c's scripts, 7 threads), two runs at a time, in a scratch
folder:

.. list-table::
   :header-rows: 1

   * - runs
     - what ran
     - result
   * - pa, pb
     - the whole stage, address randomisation off (``setarch -R``)
     - 14,609 and 14,610 mirrored, databases differ
   * - qa, qb
     - the stage stopped before ``optimize_mirroring``
     - equal (``84877925…``)
   * - m1, m2, s1, s2
     - ``read_db`` of qa's database, ``optimize_mirroring``, ``write_db``
       in a new session; s1 and s2 with randomisation off
     - all four equal (``6ce37dc2…``, 14,609 mirrored)

So the tree, the repairs and the legaliser repeat, the mirroring does not,
and address randomisation is not the cause: the tree builder and the
repairs run on several threads and leave the heap, and with it the order
of the nets that the stage creates, different from run to run. A freshly
read database allocates its nets in file order.

Fix
---

The stage writes ``7_cts_unmirrored.odb`` and a second OpenROAD session
(``flow/scripts/mirror.tcl``) reads it, mirrors, checks the placement and
writes ``7_cts.odb``; the Makefile's clock tree rule runs both. The stage's
timing reports are now read before the mirroring, which shortens the
wirelength by 1.6% (partition) and 1.5% (top); the global route stage reads
the mirrored database. The pass stays: it is what shortens the wires.

Check on the top, with the new scripts on R5's placed top and its
partition views (runs ta and tb, 7 threads, side by side, then three more
mirroring sessions on ta's database):

.. list-table::
   :header-rows: 1

   * - database
     - ta
     - tb
   * - ``7_cts_unmirrored.odb``
     - ``90076655…``
     - ``90076655…``
   * - ``7_cts.odb`` (9,238 mirrored)
     - ``4388defd…``
     - ``4388defd…``

The three further sessions wrote ``4388defd…`` too. R5's own stage,
mirroring in the tree session, had mirrored 9,240 cells of the same input.
The release build's record gives the hashes of its two builds of each
level through the clock tree stage.
