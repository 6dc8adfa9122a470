Run 2: the floorplan at 24 band lines
=====================================

With ``BAND_LINES`` = 24 the core shrinks to 2314 x 2124 um (die 3034 x
2850 um), and the first trial stopped in the power grid::

   [WARNING PDN-0178] Remaining channel (1920.4800, 661.2800) - (1928.6400, 805.3600) on Metal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

Cause
-----

The channel lies between two macros. The band column ends at x = 1910.02 um,
and the differential state SRAM, placed 50 um in from the east edge of the
narrower core, started at x = 1938.80 um. After the 10 um halo on each side,
a strip of rows 8.16 um wide was left between them. The TopMetal1 straps
(10 um wide, 150 um pitch) do not pass over it, and the channel repair cannot
fit a strap into it, so its Metal1 rails had no way up to the grid. At 32
lines the same strip was 89 um wide and was served by an ordinary strap.

Fix
---

The differential state SRAM, the prediction table and the base state SRAM now
stand against the east edge of the core instead of 50 um in from it. The strip
between the band column and the east SRAMs grows to 78 um (58 um of rows),
which also gives the transposer more room on the column's east side. The
macro script now fails on any strip of rows between two halos that is
narrower than 30 um, the width of a VDD and VSS pair of TopMetal1 straps.
Run on the failing floorplan, the check stops the stage before the grid::

   FAIL: 8.8 um of rows between u_core.g_band\[0\].u_sram.macro and u_core.u_diff_sram.macro, less than the 30 um the grid needs

Result
------

The whole flow then ran through detailed placement (``make -f flow/Makefile
detail BAND_LINES=24 THREADS=8``, about 7 minutes after synthesis), passed
``check_floorplan.tcl`` on every item and gave SIGNOFF PARTIAL in the early
sign-off run, with lock, constrained, sdc and exceptions passing.

.. list-table::
   :header-rows: 1

   * - figure
     - 32 lines
     - 24 lines, first trial
     - 24 lines, fixed
   * - band-buffer macros
     - 5
     - 4
     - 4
   * - synthesized logic cells
     - 46,427
     - 43,336
     - 43,336
   * - placed cells (ties aside)
     -
     -
     - 50,424
   * - core (um)
     - 2474 x 2268
     - 2314 x 2124
     - 2314 x 2124
   * - die (um)
     - 3194 x 2994
     - 3034 x 2850
     - 3034 x 2850
   * - placed utilization
     - 50.3%
     -
     - 50.1%
   * - WNS, slow, func (ns)
     - -0.299
     -
     - -0.052
   * - TNS, slow, func (ns)
     -
     -
     - -0.27
   * - worst hold, fast (ns)
     - -0.643
     -
     - -0.632
   * - stage reached
     - detailed placement
     - power grid (PDN-0179)
     - detailed placement

All placed setup misses are in the differential encoder: its in-flight write
merge (``write0_word``, -0.05 ns) and its coder registers. The decoder's
next-address path into the band-buffer SRAMs, the worst path at 32 lines,
now meets timing, because the shorter column brings the pin channels nearer
the decoder. Hold is still unrepaired at this stage, and the timing uses ideal
clocks and placement parasitics.
