First placements of the partition and the top
=============================================

The first placement of the full partition netlist (run P1, Farrow order 3,
four rotators running every cycle) met the period within a few picoseconds
but landed above the utilisation limit, because the netlist was 2.6 times the
planned size:

.. code-block:: text

   worst slack max -3.24
   tns max -20.94
   FIGURE cells 74204
   FIGURE cell_area_um2 9331.7
   FIGURE utilisation_pct 50.56

The floorplan check failed on utilisation, as it should. The planned core of
78 x 134 um would have held this netlist at about 96%. The core grew with
the same aspect, and then the logic was cut (runs P2 to P5): one rotator a stream
filling a table of effective weights removed 8,200 cells with bit-identical
outputs, and a second round of design-rule repair after timing repair cleared
the slew misses on the top's scan links, which cross partitions where no row
can hold a repeater.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - WNS (ps)
     - utilisation
   * - P1
     - 74,204
     - -3.2
     - 50.56%
   * - P5
     - 64,090
     - +2.0
     - 44.05%
   * - T3 (top)
     - 14,602
     - +1.6
     - 83.9%

The longest paths left at placement, each with less than 12 ps to spare, are
the rounding and saturation after the rotator's product, the first stage of
the layer multipliers, the cosine table of the phasor and the first stage of
the loop filter. Order 2 was then chosen from the trial counts (see the trial
synthesis record), which shrinks the partition again, and the core was cut to
108.0 x 186.0 um for 44% at placement.
