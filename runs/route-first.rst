First detailed route of the partition
=====================================

The first detailed route of the partition (run P8) started from a global
route with no overflow (M2 27%, M3 35% used) and a slow-corner setup slack of
-24.7 ps after repair. The router ran all 64 of its iterations in 2 h 16 min
on 8 threads. The violations fell quickly at first and then hovered between
20 and 130 for forty iterations:

.. code-block:: text

   iteration   0     1     3    10    20    30    40    50    57    63
   violations  10366 1793  499  162   130   105   48    62    24    18

The 18 left at the end were all of one kind, on clock trunk nets on M5:

.. code-block:: text

   violation type: Rect Only
       srcs: net:clknet_1_0_0_clk_regs
       bbox = (12.0000, 34.1280) - (12.0360, 34.1520) on Layer M5

The trunk carried a non-default rule of twice the width and twice the
spacing. M5 allows only rectangles, and the wide wire's ends and bends broke
that rule where they met a via. The stage then stopped in fill, before it
wrote its database:

.. code-block:: text

   [ERROR DPL-0050] No fillers found for LVTN.

The filler list held only RVT cells, and the filler needs a cell of the
threshold voltage of each neighbour. The routing was lost with it.

Fixes in the next run:

- The trunk rule keeps twice the spacing and the default width, at both
  levels.
- The stage writes its database right after the router, before fill.
- Fill takes the LVT, RVT and SLVT twins of each filler and decap cell. A
  trial on the globally routed database placed 84,311 fillers without error.
- The router stops after 30 iterations. Whatever it leaves is reported in
  ``9_route_drc.rpt`` and judged at sign-off.
