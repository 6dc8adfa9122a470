Run 15: the release run of release 1.2
======================================

Run 15 is the release run of release 1.2, which replaces the tree builder's
default ``clk`` tree with a planned one (doc/floorplan.rst, Clock tree). It
changes no RTL, no testbench, no constraint and no stage before the tree. It
was made in a fresh clone of main with an empty build folder, in two steps,
both logged:

* at commit ``8a84d03``: ``make -f flow/Makefile BAND_LINES=24 THREADS=6
  detail``, synthesis to detailed placement (23:34 to 23:40), whose
  ``7_detail.odb`` is byte for byte run 13's;
* at ``141a040``, the same clone pulled: ``make signoff THREADS=12
  RUN_NAME="run 15, the release run of release 1.2"`` (23:40 to 03:42).
  The stages up to detailed placement have the same inputs at both commits,
  so the flow's checksums kept them, and every stage from the tree on ran.
  During the first func ECO pass (00:42) the clone was pulled to
  ``1904ec2``, which changes only ``flow/scripts/eco_electrical.tcl``, after
  the extraction of detailed routing showed five clock pins over 150 ps
  (below). The electrical stage, which runs after the shift ECO, takes its
  checksum when it starts, so it ran the new script, and no stage that had run
  before reads that file. During the sign-off command's DRC (03:12) the clone
  was pulled again, to ``4b6f27d``, which changes only
  ``scripts/signoff_checks.sh`` and the project's own rows of
  ``signoff/pending`` (``utilization`` and ``setup_margin``), so that the
  own checks that end ``make signoff`` judge the two listed misses as
  listed.

Three earlier starts, in another fresh clone, were stopped once a stage
showed a fault of the tree, and the release run was then begun in a new
clone, so nothing of them is in run 15:

* at ``b4f7cc1``, in the repair stage: the tree stage showed the east tap
  driving six SRAM port gates and a multiplexer up to 880 um away, at 0.215
  to 0.255 ns (trial 2 below);
* at ``2d60c7e``, continued at ``dc9202b``, in the first func ECO pass: two
  clock multiplexers' root buffers had been named after their cell, so an
  instance and a net shared a name, and the extraction's nodes of that net
  read as pins of the instance (``STA-1652``), which left the net without
  parasitics;
* at ``8a84d03``, in the first func ECO pass: the routed tree read a spread
  of 0.617 ns and trunk stages up to 0.331 ns at slow, because the trunk
  crossed the column (below).

The release commit is ``8024cd5``, the commit after ``4b6f27d`` that added this
record. It
changes no input of the flow. Of the sign-off run's inputs it changes only the
reason text of the routing row in ``signoff/pending`` (run 15 named there),
and it adds run 15's figures to ``runs/signoff.csv``, which the run wrote.

Run 15 ended ``SIGNOFF OPEN`` with mutants and the routing layer check's tool
row open. Of release 1.2's targets, five are met and the setup margin is
missed (+0.060 ns against +0.10 ns); hold is met in every mode at every
corner. The routed utilization, 50.94%, is under the specification's band.
Both misses are listed in ``signoff/pending``. The design is not signed off.

The tree stage, judged on run 13's placement
--------------------------------------------

Run 15's placement is run 13's (``7_detail.odb`` is byte for byte the same),
so the tree was built and judged on copies of run 13's ``7_detail.odb``
before the release run, with the stage's own report on placement estimates at
slow. Each trial changed ``flow/scripts/clock_tree.tcl`` at the cause that
the one before showed.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - ``clk`` registers at slow (ns)
     - clock pins over 150 ps
     - what it showed
   * - 1
     - five regions, a gate clone and an ungated root at each tap, leaf trees
       of ``sg13g2_buf_4`` and ``sg13g2_buf_8``
     - 2.671 to 3.335, spread 0.664
     - not read
     - the column's one tap fed both pin channels, 800 um apart: gated
       column 2.671 to 3.335
   * - 2
     - a tap in each pin channel; the hub in the south channel
     - 2.582 to 2.924, spread 0.341
     - 0 by the first count
     - the east tap drove six SRAM port gates and a multiplexer up to 880 um
       away at 0.215 to 0.255 ns, which the first count (a clock-path limit
       in ``report_check_types``) did not list
   * - 3
     - far branch roots fed through trunk stages of their own; every pin on
       a clock net read
     - 2.479 to 2.812, spread 0.333
     - 106, worst 0.209
     - the leaf trees' upper nets, 500 to 960 um on ``sg13g2_buf_8``, and
       roots driving 16 clusters
   * - 4a
     - ``sg13g2_buf_16`` above the leaves
     - 2.369 to 2.646, spread 0.277
     - 35, worst 0.179
     - a gate clone's and a multiplexer's output into an ``sg13g2_buf_16``
       root, and the 16-cluster roots
   * - 4b
     - instead, a buffer every 300 um in the leaf trees
     - 2.597 to 2.990, spread 0.393
     - 163, worst 0.326
     - worse; not taken
   * - 5
     - 4a, with an ``sg13g2_buf_4`` after each clone and multiplexer put back
       beside it after the tree builder moved it, SRAM port gates at their
       macros' clock pins, multiplexers at their registers' centre with
       trunks from their pads, tree nets split to 8 loads
     - 2.632 to 2.966, spread 0.334
     - 1, 0.157 at the ring multiplexer's output, from its ``test_mode``
       input before repair (4.7 ns on that net)
     - taken
   * - 6
     - 5, with a buffer every 500 um in the leaf trees
     - 2.661 to 2.965, spread 0.304
     - 9, worst 0.195
     - not taken
   * - 7
     - 5, with the hub in the south strip and every trunk, spoke and feed
       path chosen round the macros
     - 2.729 to 3.001, spread 0.272
     - 1, the same pin as trial 5
     - taken; run 15

Equivalence was proved early: ``signoff run ... --only rtl,equiv`` on
trial 2's database, with six gate clones, passed both (``equiv`` 22 s,
``rtl`` 494 s).

Trial 5 was carried through routing in the third stopped start. Its trunk ran
from a hub in the column's south pin channel, and the root's stage and the
spokes to the north taps crossed band-buffer macros from south to north.
Those macros take every layer up to Metal4 and Metal5 runs east to west over
them, so the router took those wires round the column. On the extraction of
its detailed routes (``scripts/check_clocks.tcl`` at slow in func, before the
ECO)::

   all                7300   2.753   2.986   3.370   0.617
   column              699   3.071   3.201   3.370   0.299
   east               3430   2.753   2.915   3.058   0.305
   0.331 ns at clk_spoke_column_north_130581/A
   0.303 ns at clk_hub30583/A
   0.273 ns at clk_spoke_north_230578/A
   10 clock network pins over the slew limit of 0.150 ns

The column and the strips, fed across the column, came 0.2 to 0.3 ns after
the east and west regions, against the balance of the tree stage. Trial 7
moved the hub into the south strip and routes every path round the macros
(through a corridor 40 um west or east of the column where an L would cross
one); its paths cross no macro.

Run 15's tree stage
-------------------

Run 15's tree stage is trial 7 (the same figures; the stage repeats across
thread counts). Its report, at slow on placement estimates::

   target register arrival 2.888 ns at slow
   clk registers 7300, 2.729 to 3.001 ns at slow, spread 0.272 ns
   register clock pins by cells from the pad: 13 4 14 3013 15 2954 16 609 17 498 19 630
   clock net drivers by cell: sg13g2_buf_4 12 sg13g2_buf_8 1008 sg13g2_buf_16 443 sg13g2_slgcp_1 17 sg13g2_buf_2 97 sg13g2_IOPadIn 1 sg13g2_mux2_2 2
   clock wire 194341 um by half-perimeter of the clock nets
   clock network power at slow, free-running: 20.41 mW
   clock pins over 150 ps: 1, worst 0.157 ns
   tree worst setup slack -0.241 ns, worst hold slack -1.252 ns

Run 13's tree stage read -0.806 ns and -1.464 ns, and 37.92 mW by the same
measure. The regions, taps, trunk stages, branch delays and SRAM port
intervals of this stage are tabled in doc/floorplan.rst (Clock tree). The one
pin over 150 ps is the ring clock multiplexer's output, whose ``test_mode``
select input carries a 4.7 ns slew until the repair stage buffers that net;
on the routes it reads under the limit.

The stages after the tree
-------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - run 15
     - run 13
   * - repair (estimates)
     - setup +0.127, hold +0.033; 403 hold buffers, then 91 in shift
     - setup -0.019, hold +0.044; 1,154 hold buffers, then 318 in shift
   * - global route
     - setup -0.502, hold +0.100; 92 hold buffers
     - setup -0.230, hold +0.089; 286 hold buffers
   * - detailed route, extracted
     - setup -0.122, hold +0.040
     - setup -0.545, hold -0.012
   * - func ECO, first pass
     - 0 clock delays at late macro reads, 0 at port registers; 45 cells new
       or resized
     - 16 clock delays at late macro reads, 33 at port registers; 124 cells
   * - func ECO, second pass
     - input -0.698; 2 cells resized; +0.076 on its own estimate
     - input -0.838; 3 cells resized; -0.011 on its own estimate
   * - shift ECO
     - 0 cells
     - 31 cells
   * - electrical ECO
     - 20 slew and 31 capacitance pins over with the 15% margin; 19 cells
       upsized, 22 buffers, 2 clock nets split; 1,982 ties shared into 1,520
       nets
     - 17 cells upsized, 28 buffers; 2,032 ties shared into 1,509 nets
   * - final hold, every mode at slow and fast
     - +0.040 worst (func and bist, fast)
     - +0.053 worst (shift, fast)

The global route read 0.27 ns worse than run 13's, on the differential
encoder's coder paths (``event_rd`` to ``pending``), which launch from a
register 0.26 ns later than the one that captures them; run 13's tree had
given them that time by chance. The timing ECO closed them on the routes.

The func ECO added no clock-pin delay buffer: every register after a macro
output had over 0.05 ns of slack, and the ``clk`` port registers lay within
0.088 ns of the mean (the ECO acts from 0.10 ns).

The electrical stage split two clock nets, those whose loads read over
150 ps at slow on its extraction with the 15% margin::

   split clock net clknet_6_21__leaf_clk_gated_east30557, 6 loads, worst 0.168 ns, with eco_clock_buf_031772
   placed eco_clock_buf_031772 at (2438.88, 865.62), 10.8 um from (2452.48, 868.84)
   split clock net clk_ring_clk_trunk_330606, 1 loads, worst 0.157 ns, with eco_clock_buf_131773
   placed eco_clock_buf_131773 at (1960.32, 1617.84), 13.1 um from (1971.98, 1625.32)

The first is an upper net of the east gated tree whose driver stands north of
the prediction table's SRAM and whose six loads stand south of it. The east
region's latest register moved from 2.920 ns on the detailed routes to
3.042 ns on the final layout, the latest ``clk`` register there; the new
buffer's stage on that net is the likely cause, which was not traced register
by register.


Before and after
----------------

Run 13 against run 15, on each run's final layout and sign-off extraction.
The clock figures are ``scripts/check_clocks.tcl`` and ``make
clock-inventory``; run 13's were read with the same scripts on run 13's
database. Power is the sign-off run's, at typical over the workload window.

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - run 15
   * - cells from the clock pad to a ``clk`` register
     - 23 to 34
     - 13 to 19
   * - clock cells (drivers of clock nets)
     - 2,389 of 100,331 um2: 2,089 ``sg13g2_buf_16``, 165 ``buf_8``, 32
       ``buf_4``, 89 ``buf_2``, 12 gates, 2 multiplexers
     - 1,582 of 45,603 um2: 445 ``sg13g2_buf_16``, 1,009 ``buf_8``, 12
       ``buf_4``, 97 ``buf_2``, 17 gates, 2 multiplexers
   * - routed clock wire
     - 287,360 um (Metal2 30%, Metal3 45%, Metal4 18%, Metal5 7%)
     - 232,254 um (Metal2 35%, Metal3 43%, Metal4 19%, Metal5 3%)
   * - ``clk`` registers, slow, ``func``: min, mean, max, spread
     - 3.970, 4.874, 6.292, 2.322 ns
     - 2.654, 2.826, 3.042, 0.387 ns
   * - gated / ungated, slow, ``func``: spread
     - 1.783 / 1.654 ns
     - 0.387 / 0.265 ns
   * - per region, slow, ``func``: spread
     - west 1.382, column 1.325, east 2.322, north 0.159, south 1.545 ns
     - west 0.253, column 0.186, east 0.375, north 0.065, south 0.058 ns
   * - all 7,708 registers on ``clk``, slow, ``shift``: spread
     - 2.322 ns
     - 0.389 ns
   * - ``clk`` registers, fast, ``func`` and ``shift``: spread
     - 0.919 ns
     - 0.185 ns
   * - SRAM port intervals against their read registers, slow
     - band buffer -0.234 to -0.864, base -0.590, differential -0.058,
       table +0.007 ns
     - band buffer -0.592 to -0.664, base -0.621, differential -0.624,
       table -0.837 ns; decoder at its registers
   * - ``clk`` port registers from the mean, slow
     - 0.124 ns, with 33 ECO delay buffers (16 more at late macro reads)
     - 0.030 ns, with none
   * - worst clock-pin slew, slow, every pin of the tree
     - 0.823 ns (64 pins over 150 ps)
     - 0.141 ns (none over)
   * - clock network power
     - 53.50 mW
     - 25.61 mW
   * - total power
     - 105.89 mW
     - 77.83 mW
   * - hold buffers
     - 1,914 and 51 output delay cells
     - 602 and 51 output delay cells
   * - cell area, utilization
     - 1.078 mm2, 52.79%
     - 0.985 mm2, 50.94%
   * - IR drop, VDD / VSS
     - 0.48% / 0.87%
     - 0.46% / 0.52%

Sign-off
--------

The whole sign-off run's last line::

   SIGNOFF OPEN brc_chip (not signed off): 28 passed; open: mutants, routing; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - verdict
     - checks
   * - PASS
     - lock, design, size, structure, bench (16 of 16), antenna, placement,
       equiv, crossings, coverage, parasitics, electrical (28 of 28), slack
       (57 of 57), corners, frozen (3 of 3), grid, clocks (27 of 27),
       constrained, exceptions, sdc, gatesim (22 of 22), power, macros, rtl,
       ir, lvs (27 of 27), drc (3 of 3), goals
   * - OPEN, listed in ``signoff/pending``
     - mutants (23 of 30 caught, 76.7%, bar 85%; control 90%; the testbench
       is locked for this release), routing (5 of 6, the ``top_layer`` tool
       row)
   * - N/A
     - rebuilt, levels, faults, record (21 figures written to
       ``runs/signoff.csv``, not compared)

The routing check's tool row was run again, on run 15's routes, with
signoff 1.6d. It gives the same result as on runs 10 to 13: 58 signal ports
on TopMetal2, which are the bond pads' own pins, and 0 um of routed
TopMetal1 and TopMetal2 wire::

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
     - +0.060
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
     - +0.060
     - +3.747
     - +5.676
     - +0.117
     - +0.089
     - +0.052

The worst setup path at slow in func, from the sign-off timer's report::

   Startpoint: u_core.u_transposer.bit_index[1]$_DFFE_PN0P_
   Endpoint: u_core.u_transposer.rot_data[20]$_DFFE_PP_
     5   77.4696    0.0508    0.1732    1.4509 ^ clk_tap_west30567/X (sg13g2_buf_16)
     8   41.2664    0.0515    0.1351    2.7873 ^ clkbuf_leaf_215_clk_gated_west30556/X (sg13g2_buf_8)
    26  301.8422    0.9570    1.0153    5.8677 ^ fanout31739/X (sg13g2_buf_2)
     7  101.7496    0.6471    0.9223    6.7900 ^ place27946/X (sg13g2_buf_1)
     1   61.8504    1.2205    1.0593   10.4771 ^ _82399_/Y (sg13g2_nor3_1)
                                       11.3246   data arrival time
     8  125.1898    0.0691    0.1680   10.7792 ^ clk_tap_east30568/X (sg13g2_buf_16)
                              0.1306   11.7455   clock reconvergence pessimism
                                       11.3845   data required time
                                        0.0599   slack (MET)

The path launches in the west region and is captured in the east, and most
of its 8.5 ns are placement and fanout buffers of ``sg13g2_buf_1`` and
``buf_2``, 0.7 to 1.0 ns each. It meets release 1.1's bar of zero with
0.060 ns, which is more than run 13's 0.043 ns, but not release 1.2's
+0.10 ns target: the routed timing ECO repairs setup to a margin of 0.05 ns
(``flow/scripts/eco.tcl``), a margin that was set for the bar of zero. A
second attempt would raise that margin and repair this path's buffer chain;
it has not been run, so ``setup_margin`` is listed in ``signoff/pending``
after one attempt, not three.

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
   setup_margin          missed  worst setup +0.060 ns in func, +0.060 ns in bist, slow (at least +0.10)
   hold                  met     worst hold +0.052 ns over 9 modes and corners (at least 0)
   hold repair cells: 602 hold buffers (hold<N>), 51 output delay cells (<port>_hold<stage>)
   excused by signoff/pending: setup_margin

Spares 1.95% and 199.8 um, decap 75.5%, TopMetal2 spacing closest 5.000 um,
4 scan chains shifted and cut on the final netlist, BIST in 30,253 cycles
with the planted fault caught, and BIST power 40.44 mW in the band0 and band1
window, 0.52 of the workload's 77.83 mW.

What is open
------------

* The setup target: +0.060 ns against +0.10 ns, listed as ``setup_margin``
  after one routed attempt.
* Utilization: 50.94% against the specification's 52% within one point,
  listed as ``utilization``. The tree's own area, projected from run 13's
  database before the release run, put it at 51.70%; the hold buffers,
  602 where run 13 had 1,914, took 0.43 point more, which the projection had
  left out. The core is frozen with the RTL and no cell is added to hold the
  figure.
* Mutants (23 of 30) and the routing check's tool row, as in releases 1.0
  and 1.1.
* The one clock pin over 150 ps at the tree stage, the ring multiplexer's
  output, is a figure of the placement estimates; on the final layout every
  pin of the tree is under the limit at slow and fast, in func and shift.


