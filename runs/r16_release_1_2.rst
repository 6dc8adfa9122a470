Run 16: the second release run of release 1.2
============================================

Run 16 repeats run 15, the first release run of release 1.2, with one change:
the routed timing ECO repairs setup to a margin of 0.2 ns where run 15's
repaired to 0.05 ns (``flow/scripts/eco.tcl``). It was made in a fresh clone
of main at commit ``4255f14``, with an empty build folder, by one command::

   make signoff THREADS=12 RUN_NAME="run 16, the release run of release 1.2"

It ran from 04:31 to 08:42, synthesis to the sign-off command and the
project's own checks, and the clone was not pulled during the run. The
release commit is ``00794a8``, the commit after ``4255f14`` that added this
record. It changes no input of a flow stage. Of the sign-off run's inputs it
changes only ``signoff/pending``, where the ``setup_margin`` row is taken
out and the ``utilization`` and routing rows name run 16. It also adds run
16's figures to ``runs/signoff.csv``, which the run wrote, and sets the
Makefile's default ``RUN_NAME``, which only names the run in the pinout and
hand-off pages, to run 16.

Run 16 ended ``SIGNOFF OPEN`` with mutants and the routing layer check's tool
row open. Every release 1.2 target is met: setup is +0.224 ns at slow in
``func`` and ``bist``, against the target of +0.10 ns. The routed utilization,
50.94%, is still under the specification's band and stays listed. The design
is not signed off.

Setup margin
------------

Run 15 missed the setup target with +0.060 ns. Its worst path ran from the
transposer's ``bit_index[1]`` in the west region to ``rot_data[20]`` in the
east, and most of its 8.5 ns were a select net's fanout and placement
buffers::

    26  301.8422    0.9570    1.0153    5.8677 ^ fanout31739/X (sg13g2_buf_2)
     7  101.7496    0.6471    0.9223    6.7900 ^ place27946/X (sg13g2_buf_1)
     1   61.8504    1.2205    1.0593   10.4771 ^ _82399_/Y (sg13g2_nor3_1)
                                        0.0599   slack (MET)

The first func ECO pass runs ``repair_design``, which had left
``fanout31739`` on an ``sg13g2_buf_1`` driving 26 loads (1.63 ns). The second
pass read -0.698 ns on the first pass's routes and repaired setup until every
endpoint was over its margin of 0.05 ns, which one resize of that buffer did
(+0.076 ns on the pass's own extraction). The sign-off timer then read
0.016 ns less. The margin of 0.05 ns had been chosen for release 1.1's bar of
zero, and it leaves the second pass nothing to spend on the select chain once
the bar is +0.10 ns.

The tree does not limit this path. It launches at 2.788 ns on the late clock
and is captured at 2.485 ns on the early one, and that difference is the 5%
OCV derate on the two branches below the hub, of which the reconvergence
pessimism gives 0.131 ns back. Run 13's default tree had missed the same
target with +0.043 ns. The fix was therefore made in the routed ECO, where the path's
cells are sized on extracted routes. With a margin of 0.2 ns the second pass
repairs every endpoint under 0.2 ns, and the 0.12 ns over the target covers
the sign-off timer's difference and the shift and electrical passes after it.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - second func pass
     - worst setup, sign-off, slow
   * - 1, run 15
     - planned tree; ECO setup margin 0.05 ns
     - 5 endpoints under the margin; ``fanout31739`` resized to
       ``sg13g2_buf_2``; +0.076 on its own extraction
     - +0.060 ns, missed
   * - 2, run 16
     - the same tree; ECO setup margin 0.2 ns
     - 8 endpoints under the margin; ``fanout31739`` to ``sg13g2_buf_4``,
       ``_82399_`` to ``sg13g2_nor3_2``, ``place25310`` to ``sg13g2_buf_4``;
       +0.225 on its own extraction
     - +0.224 ns, met

The first func pass is the same in both runs (81 endpoints under 0.2 ns
where run 15 saw 11 under 0.05 ns, and the same three resizes brought all of
them over 0.209 ns on its wire-load estimate). The shift and electrical
passes changed nothing that the second pass had done: the shift pass added no
cell, and the electrical pass upsized the same 19 cells, inserted the same 22
buffers and split the same two clock nets as in run 15.

The stages before the ECO
-------------------------

Run 16's stages up to detailed routing are run 15's. Their databases are byte
for byte the same (MD5 of ``build/flow``, both runs)::

   7_detail.odb    c3bf222a93ee...
   8_cts.odb       3e211f774fc1...
   9_repair.odb    1ac17256bac5...
   11_groute.odb   7887b53d5ff7...
   12_decap.odb    9ca4185f79e4...
   13_droute.odb   0d9d835100e5...

The tree stage, its trials and the stages to detailed routing are therefore
recorded once, in runs/r15_release_1_2.rst, and every tree figure there holds
for run 16. ``make clock-inventory`` on run 16's final database reads the same
1,582 clock cells (45,603 um2), the same levels (13 to 19 cells from the pad)
and the same 232,254 um of routed clock wire as run 15's.

Before and after
----------------

Run 13 against runs 15 and 16, on each run's final layout and sign-off
extraction. The clock figures are ``scripts/check_clocks.tcl`` and ``make
clock-inventory``. Power is the sign-off run's, at typical over the workload
window.

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - run 15
     - run 16
   * - cells from the clock pad to a ``clk`` register
     - 23 to 34
     - 13 to 19
     - 13 to 19
   * - clock cells (drivers of clock nets)
     - 2,389 of 100,331 um2
     - 1,582 of 45,603 um2
     - the same
   * - routed clock wire
     - 287,360 um
     - 232,254 um
     - the same
   * - ``clk`` registers, slow, ``func``: min, mean, max, spread
     - 3.970, 4.874, 6.292, 2.322 ns
     - 2.654, 2.826, 3.042, 0.387 ns
     - the same
   * - all 7,708 registers on ``clk``, slow, ``shift``: spread
     - 2.322 ns
     - 0.389 ns
     - the same
   * - ``clk`` registers, fast, ``func`` and ``shift``: spread
     - 0.919 ns
     - 0.185 ns
     - the same
   * - ``clk`` port registers from the mean, slow
     - 0.124 ns, with 33 ECO delay buffers
     - 0.030 ns, with none
     - the same
   * - worst clock-pin slew, every pin of the tree, slow / fast
     - 0.823 ns (64 pins over 150 ps)
     - 0.141 / 0.081 ns
     - the same
   * - clock network power
     - 53.50 mW
     - 25.61 mW
     - 25.61 mW
   * - total power
     - 105.89 mW
     - 77.83 mW
     - 77.83 mW
   * - hold buffers
     - 1,914 and 51 output delay cells
     - 602 and 51 output delay cells
     - the same
   * - worst setup, slow, ``func`` and ``bist``
     - +0.043 ns
     - +0.060 ns
     - +0.224 ns
   * - worst hold, every mode and corner
     - +0.036 ns
     - +0.052 ns
     - +0.052 ns
   * - cell area, utilization
     - 1.078 mm2, 52.79%
     - 0.985 mm2, 50.94%
     - 0.985 mm2, 50.94%
   * - IR drop, VDD / VSS
     - 0.48% / 0.87%
     - 0.46% / 0.52%
     - 0.46% / 0.52%

The per-region spreads and each SRAM port's interval are run 15's, tabled in
its record; ``scripts/check_clocks.tcl`` read the same figures on run 16. The
ECO's three resizes changed no clock figure that the checks print to three
decimals.

Sign-off
--------

The whole sign-off run's last line::

   SIGNOFF OPEN brc_chip (not signed off): 28 passed; open: mutants, routing; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - verdict
     - checks
   * - PASS
     - lock, design, size, structure, bench (16 of 16), placement, equiv,
       crossings, antenna, coverage, parasitics, electrical (28 of 28), slack
       (57 of 57), corners, frozen (3 of 3), clocks (27 of 27), constrained,
       exceptions, sdc, grid, gatesim (22 of 22), power, macros, ir, rtl,
       lvs (27 of 27), drc (3 of 3, 6,710 s), goals
   * - OPEN, listed in ``signoff/pending``
     - mutants (23 of 30 caught, 76.7%, bar 85%; control 90%; the testbench
       is locked for this release), routing (5 of 6, the ``top_layer`` tool
       row)
   * - N/A
     - rebuilt, levels, faults, record (21 figures written to
       ``runs/signoff.csv``, not compared)

The routing check's tool row was run again with signoff 1.6d, on run 15's
routes (``--only routing``, 2,064 s) and within run 16's whole run. Both count
the same 58 signal ports on TopMetal2, which are the bond pads' own pins, and
0 um of routed TopMetal1 and TopMetal2 wire::

   fail top_layer: 58 nets above Metal5: bist_done on TopMetal2 at 2238.000 2767.000 um, bist_fail on TopMetal2 at 2416.000 2767.000 um, clk on TopMetal2 at 1531.000 105.000 um, ...

Timing, from the sign-off command's own extraction and timer (worst slack in
ns):

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typ
     - setup fast
     - hold slow
     - hold typ
     - hold fast
   * - func
     - +0.224
     - +3.747
     - +5.676
     - +0.117
     - +0.089
     - +0.052
   * - shift
     - +12.882
     - +17.013
     - +19.155
     - +0.263
     - +0.144
     - +0.080
   * - bist
     - +0.224
     - +3.747
     - +5.676
     - +0.117
     - +0.089
     - +0.052

The worst setup path at slow in func, and in bist, which times the same
paths with the same worst slack::

   Startpoint: u_core.u_diff_encoder.stage2_match[1]$_DFF_PN0_
   Endpoint: u_core.u_diff_encoder.coder.interval[4]$_DFFE_PN0P_
     8  125.1898    0.0691    0.1857    1.5486 ^ clk_tap_east30568/X (sg13g2_buf_16)
     1  120.1699    0.0663    0.2009    1.3629 ^ clk_spoke_east_230576/X (sg13g2_buf_16)
                                       11.1936   data arrival time
     1    4.0430    0.0252    0.1119   10.2373 ^ clk_tap_south30570/X (sg13g2_buf_16)
                                       11.4176   data required time
                                        0.2240   slack (MET)

It was run 15's third path (+0.2245 ns), a chain of 40 gates in the
differential encoder's arithmetic coder, launched in the east region and
captured in the south. The transposer's select path is no longer among the
worst five. In shift the worst setup path is +12.882 ns and the worst hold
+0.080 ns at fast, as in run 15.

Own checks
----------

``scripts/signoff_checks.sh``, at the end of ``make signoff``:

::

   checks passed: spares decap clocks_slow_func clocks_fast_func clocks_slow_shift clocks_fast_shift tm2_spacing pinout scan_sim scan_cut bist_sim bist_power
   checks failed: utilization
   OPEN: 1 final-layout checks failed, each listed in signoff/pending: utilization

``make signoff`` therefore ended with status 0. The clocks check at slow in
func printed the release targets::

   clock_latest          met     latest clk register 3.042 ns (at most 3.5)
   clock_spread          met     clk register spread 0.387 ns, gated and ungated (at most 0.5)
   clock_port_registers  met     port registers within 0.030 ns of their clock mean (at most 0.3), 0 ECO clock delay buffers (none)
   clock_power           met     clock network power 25.61 mW (at most 32)
   setup_margin          met     worst setup +0.224 ns in func, +0.224 ns in bist, slow (at least +0.10)
   hold                  met     worst hold +0.052 ns over 9 modes and corners (at least 0)
   hold repair cells: 602 hold buffers (hold<N>), 51 output delay cells (<port>_hold<stage>)
   excused by signoff/pending: none

Spares 1.95% and 199.8 um, decap 75.5%, TopMetal2 spacing at least 5 um, 4
scan chains shifted and cut on the final netlist, BIST in 30,253 cycles with
the planted fault caught (mask bit 22), and BIST power 40.44 mW in the band0
and band1 window, 0.52 of the workload's 77.83 mW, all as in run 15.

Probes
------

* The strict copy of the kit's antenna deck (the kit's ``antenna.drc``, with a
  diode counted only where the net reaches it on the layer being judged) was
  run with KLayout on run 15's sealed GDS, which has run 16's routing except
  for the ECO's cells and nets. It took 61 minutes and wrote no marker in any
  of its categories. It was not run on run 16's GDS, and it was not seen to
  mark a bad input, so it is a probe and not a check.
* The hand-off Liberty views are written one corner a session
  (``flow/scripts/views.tcl``), so the fast view keeps its own delays: the
  ``bist_done`` output arc of run 15's views starts at 6.274 ns in the slow
  view, 3.800 ns in the typical and 2.504 ns in the fast.

What is open
------------

* Utilization: 50.94% against the specification's 52% within one point,
  listed as ``utilization``. The planned tree has 1,582 clock cells of
  45,603 um2 where run 13's had 2,389 of 100,331 um2, and the hold buffers
  fell from 1,914 to 602. The core is frozen with the RTL and no cell is
  added to hold the figure.
* Mutants (23 of 30) and the routing check's tool row, as in releases 1.0
  and 1.1.
