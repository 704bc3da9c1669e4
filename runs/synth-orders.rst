Trial synthesis at each Farrow order
====================================

The full ``ulc_pair`` RTL was synthesised (first version: one Horner step a
stage, four rotators running every cycle) at each ``FARROW_ORDER`` with the
project's flow settings (ORFS synthesis at the slow corner, hierarchy kept,
LVT, RVT and SLVT allowed, ``DFFHQx4`` not used), to choose the order that
comes nearest the planned 27,000 cells a partition.

.. list-table::
   :header-rows: 1

   * - order
     - cells
     - cells without buffers and ties
     - cell area (um2)
     - SLVT share
   * - 2
     - 59,821
     - 56,942
     - 7,290
     - 38.6%
   * - 3
     - 71,481
     - 67,788
     - 8,585
     - 37.0%
   * - 4
     - 80,028
     - 75,856
     - 9,613
     - 36.1%

Order 2 comes nearest, so ``FARROW_ORDER`` is 2. Every order is far above the
plan's 27,000. The breakdown at order 3 shows why: each real 12 x 12 multiply
maps to about 1,100 ASAP7 cells, and the partition has 32 of them (four
rotators and four layer multipliers, each a complex product), which alone
take 35,000 cells. The four interpolator paths take 15,000 and the two
discriminators 6,000.

.. code-block:: text

   73027 1.05E+04 ulc_pair
    3745  452.432 ulc_farrow_path (each of four)
    4303  524.545 ulc_layer_multiplier (each of four)
    4523  539.985 ulc_rotator (each of four)
    3055  371.382 ulc_discriminator (each of two)

What followed: the rotators were reduced to one a stream, which computes the
effective weight of each pair of raw and phasor banks only when a bank
changes, and the order was set to 2. The partition outline is sized from the
measured area, not from the plan's figure.
