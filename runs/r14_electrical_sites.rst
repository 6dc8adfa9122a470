Run 14: SRAM output buffers on sites that are free
===================================================

Run 14 is a development run after release 1.1. It tries one flow change, in
the electrical ECO stage (``flow/scripts/eco_electrical.tcl``), against the
weakness that run 13's record lists first: the stage's free-site search had
counted a row that a hard keep-out covers in part as free, and the legalizer
then moved 16 of its 28 buffers by up to 60.6 um. Release 1.1 is still commit
``9033c92`` with run 13's layout and views; run 14 is not a release and wrote
no views that the hand-off names.

How it was made: a copy of run 13's build folder, in a checkout of
``c6286bc`` with the working-tree change that commit ``910ac1f`` then brought
(``flow/scripts/eco_electrical.tcl``, byte for byte the committed file; no
other flow, RTL, constraint or sign-off input differed),
``make final views THREADS=8``. The flow's checksums
reran the electrical ECO stage alone (``inputs of eco_electrical changed``)
and the stages after it: fill, the final hold checks, the sealed GDS and the
views. Every database up to the shift ECO is run 13's. Then the whole sign-off
run, ``signoff run signoff/brc_chip.toml -j 10`` without ``--record`` (its own
output folder), and ``scripts/signoff_checks.sh`` at 4 threads.

The cause, in two steps
-----------------------

First step. ``map_sites`` marks the rows that each cell, macro and hard
keep-out covers. It rounded a box's bottom edge up to the next row, so the row
that holds the bottom edge of a keep-out that starts inside it counted as free.
The keep-out below ``g_band[1]`` runs from y = 1082.42 to 1092.42 um, inside
the row at 1081.08 um, and run 13 put 16 buffers in that row. The row is now
taken from the one that holds the bottom edge. With that change alone, on the
same build (a first try, not carried to sign-off):

* 8 of the 28 buffers found no free place within 150 um and were left to the
  legalizer, and others were put up to 169 um from their pins;
* in the final database ``g_band[0]`` ``A_DOUT[17]``'s buffer stood 170.8 um
  from its pin, where run 13's stood 95.8 um.

Second step. The search found no room in the channel between ``g_band[0]``
and ``g_band[1]``, while the legalizer, run later, placed a buffer about 35 um
from its pin at (1487.41, 1092.55) um on ``g_band[1]``'s lower edge. The
stage's own map, read again on the shift-ECO database with the decap taken
out, showed why: in the row at 1058.40 um, between x = 1440 and 1530 um, the
widest free gap was 2.88 um (1483.68 to 1486.56 um), between two
``sg13g2_tiehi`` cells, against 3.84 um for an ``sg13g2_buf_4``; that row
held four ties there. The same stage shares ties later and removes 2,032 of
them, so the legalizer, run after the sharing, saw their sites free and the
search did not.

The change
----------

* The ties are shared first, inside the same incremental global route. A
  removed tie's place no longer gets its decap cell at once: it joins the list
  of decap that ``eco_begin`` took out, and ``eco_end`` puts a decap cell back
  on each place that is still free after legalization.
* ``map_sites`` runs after the sharing, and counts a row from the one that
  holds a box's bottom edge.
* A cell that the stage upsizes takes its wider span in the map, so a buffer
  is not put beside it on a site that it now covers.

Results
-------

The stage printed a free place for every buffer, 13.8 to 60.2 um from its pin
(run 13's stage printed 11.5 to 109.9 um, 16 of them in the row under the
keep-out)::

   shared tie cells: removed 2032 ties into 1509 nets, their places left for decap
   upsized 17 cells, inserted 28 buffers
   45 cells new or resized
   restored 143531 of 143575 decap cells

Run 13's same lines read ``2077 cells new or resized`` (its 2,032 tie decaps
were new cells for the legalizer) and ``restored 141503 of 141543``, with the
2,032 tie decaps on top: 143,535 decap cells in run 13 against 143,531 here.

.. list-table:: Run 13 against run 14 (sign-off run figures unless named)
   :header-rows: 1

   * - figure
     - run 13
     - run 14
   * - legalizer's largest move in the electrical stage (its log)
     - 60.6 um
     - 10.6 um
   * - SRAM output buffers from their pins, final database (23 pins)
     - 28.8 to 95.8 um
     - 18.6 to 58.3 um
   * - those 23 SRAM output nets, total capacitance at slow, worst
     - 31.5 fF (``g_band[0]`` ``A_DOUT[17]``)
     - 20.5 fF (``g_band[0]`` ``A_DOUT[29]``)
   * - their pins' slew at slow, worst
     - 0.105 ns
     - 0.087 ns
   * - worst setup, slow (func and bist)
     - +0.043 ns
     - +0.042 ns
   * - worst hold (shift, fast)
     - +0.036 ns
     - +0.036 ns
   * - electrical, clocks, IR drop (VSS 0.87%), DRC, LVS, antenna, frozen
     - pass
     - pass
   * - utilization (``scripts/check_final.tcl``)
     - 52.79%
     - 52.79%
   * - decap share of empty row sites
     - 74.6%
     - 74.6%
   * - power, workload (typical)
     - 105.89 mW
     - 105.89 mW
   * - wire length
     - 4.0366 m
     - 4.0361 m

The distances are from each buffer's centre to its driving pin, and the
capacitances and slews are from OpenSTA on the sign-off run's slow SPEF of
each run (a short script, not kept). The sign-off run ended::

   SIGNOFF OPEN brc_chip (not signed off): 29 passed; open: mutants, routing; not applicable: rebuilt, levels, faults

with the same two rows open as in run 13 (mutants 23 of 30; the routing layer
check's tool row), and its record check passed against run 13's
``runs/signoff.csv`` (23 of 23 figures within 2%). ``scripts/signoff_checks.sh``
passed every check: utilization 52.79%, decap 74.6%, spares within 200.0 um,
the clock checks at slow and fast, the TopMetal2 spacing, the pinout, the scan
and BIST simulations on the final netlist, and BIST power (43.60 mW, 0.41 of
the workload).

Still open
----------

* Fifteen of the 28 buffers (14 of them at SRAM outputs) stand 40 to 58.3 um
  from their pins. The rows beside the macros' pin edges are packed with
  logic, and the nearest free sites lie beyond the 10 um keep-out and those
  rows. Every pin is within its limits at sign-off.
* The second func pass still closes setup with few moves (run 13's record).
