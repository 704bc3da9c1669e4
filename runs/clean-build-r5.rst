Clean build after R4 (run R5)
=============================

R5 was ``make signoff`` at commit 03dcfbe from an empty build folder, the
first clean build after R4, meant to make a release of main. It was
stopped at 12:28 with the top in its detailed route, so no release came
of it.

What it showed
--------------

- The partition matched R1's byte for byte through placement. Its clock
  tree stage mirrored one cell differently (DPL-0020: 14,609 cells against
  R1's 14,610), so every later stage differed from R1's and P13's.
- That partition signed off all the same: SIGNOFF PASS, setup +11.8 ps at
  SS and hold +5.8 ps, against R1's +11.1 and +5.5 ps.
- Its top's clock tree stage mirrored 9,240 cells of its placed top.

Stage times: the partition 94 minutes to its final database (10:05 to
11:39, with the four-state run beside it), the top's stages to global
route 17 minutes after that.

What followed
-------------

The variation was traced to the mirroring pass's order and moved into a
session of its own (``runs/clock-tree-repeat.rst``). The databases that
R5 left served as the inputs of those trials; its figures are nowhere
else in these documents.
