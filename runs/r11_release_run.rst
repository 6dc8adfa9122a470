Run 11: the release run from a clean checkout
=============================================

Run 11 is the first whole run of the layout from a clean checkout: a fresh
clone of main at commit ``77b5b7b``, an empty build folder, and one
``make signoff THREADS=12 RUN_NAME="run 11, the release run"``, which built
every stage from synthesis to the filled, sealed GDS, wrote the hand-off
views, ran ``signoff run signoff/brc_chip.toml -j 12 --record`` and
``scripts/signoff_checks.sh``. It differs from run 10 in two flow changes
and in the bench:

* ``flow/scripts/pdn.tcl`` draws each TopMetal2 join from a VDD pad to the
  core ring as strips of at most 28 um, 5 um apart, where run 10 drew the
  north and south joins 65 um wide and broke Slt.c.TM2 (TopMetal2 wider than
  30 um needs slits) three times;
* the electrical ECO (``flow/scripts/eco_electrical.tcl``) is a stage of the
  flow after the shift ECO, where run 10 had it only as run 10e, off the
  release's flow;
* the bench holds ``in_ready``'s first fall to 25 words of an image and runs
  a failing BIST run (``test_mode`` pulse) before a passing one; it has a run
  for fill patterns.

Power grid joins
----------------

The stage's own lines, run 11::

   joined u_pad_east_vdd0 on the east side in 1 strip(s) of 27.5 um
   joined u_pad_north_vdd0 on the north side in 3 strip(s) of 18.33 and 18.33 and 18.34 um
   joined u_pad_north_vdd1 on the north side in 3 strip(s) of 18.33 and 18.33 and 18.34 um
   joined u_pad_south_vdd0 on the south side in 3 strip(s) of 18.33 and 18.33 and 18.34 um
   joined u_pad_west_vdd0 on the west side in 1 strip(s) of 27.5 um
   joined u_pad_west_vdd1 on the west side in 1 strip(s) of 27.5 um

The stage fails on a strip wider than 28 um; with the strip count forced to
one it failed as it should::

   FAIL: join strip at pad u_pad_north_vdd0 is 65.0 um wide, over 28.0 um

The three split joins carry 55 um of metal in place of 65 um.

The same stages as run 10
-------------------------

The joins change no layer below TopMetal2 and no cell, so every stage up to
detailed routing reproduced run 10's figures from the empty build folder:

.. list-table::
   :header-rows: 1

   * - stage
     - run 10
     - run 11
   * - detailed placement (setup / hold, ns)
     - +0.014 / -0.620
     - +0.014 / -0.620
   * - clock tree
     - -0.530 / -1.645
     - -0.530 / -1.645
   * - repair, func
     - +0.061 / +0.040
     - +0.061 / +0.040
   * - global routes, repaired, antennas and hold
     - -0.426 / +0.042
     - -0.426 / +0.042
   * - detailed routing (wire, vias, violations)
     - 3,937,290 um, 452,804, 0
     - 3,937,290 um, 452,804, 0
   * - routed extraction before the ECO (setup / hold, ns)
     - -0.156 / -0.078
     - -0.156 / -0.078
   * - timing ECO in func (setup / hold, ns)
     - +0.068 / +0.051
     - +0.068 / +0.051

The clock tree stage's line on clock pins now counts only pins on clock
nets::

   clock pins over 150 ps at either corner: 0

where run 10's version of the line counted every pin of the report, pads and
scan enables included (80).

The ``clk`` spread, read at the tree stage
------------------------------------------

Run 10 left the ``clk`` registers spread over 2.075 ns at slow on the final
layout. To find where the spread comes from, every register's clock arrival
was read on run 11's ``8_cts.odb`` (slow corner, placement parasitics,
propagated clocks, by a short OpenROAD script that is not kept here), split
by whether the datapath clock gate lies upstream,
and two variants of the tree stage were built from the same ``7_detail.odb``
(11t-B and 11t-C, tree stage only, not carried further):

.. list-table::
   :header-rows: 1

   * - tree stage
     - gated registers (ns)
     - ungated registers (ns)
     - worst setup / hold (ns)
   * - run 11, as released
     - 4.0 to 5.5, 5,135 of 6,495 below 4.25
     - 3.25 to 4.75
     - -0.530 / -1.645
   * - 11t-B, no buffering of long clock wires after the tree
     - 4.5 to 5.5, most at 4.75 to 5.0
     - 3.0 to 4.0
     - -0.713 / -1.855
   * - 11t-C, gate moved to the pad's net before the tree, ``-balance_levels``
     - 6.75 to 8.25
     - 3.25 to 4.75
     - -1.970 / -3.903

The latest registers lie in the east half of the core (x from 1.5 to
2.5 mm), behind the gate. Each subtree spreads by about 1.5 ns of its own,
and the gated subtree lands after the ungated one. With the gate already on
the pad's net before the tree, the tree builder balanced the gate as one sink
of the pad's tree, and the gated registers landed about 3 ns after the
ungated ones. Without the long-wire buffers the gated registers came later
and the ungated ones earlier. Neither
variant is better than the released stage, so the spread stays open for the
next layout, whose tree needs the gated subtree's latency set against the
ungated one (a target latency for the gate's subtree, or delay on the ungated
trunk).

The synthesized and the scan-inserted netlists have the same sha256 as run
10's (doc/handoff.rst), so the flow repeats itself from an empty folder.

Time
----

The machine of this run was faster than run 10's (detailed routing 23
minutes against 54, the sign-off run 81 against 155). From the empty folder,
on 12 threads:

.. list-table::
   :header-rows: 1

   * - stages
     - minutes
   * - synthesis to detailed placement
     - 4
   * - clock tree, repair, spares
     - 4
   * - global routing and its repairs
     - 35
   * - detailed routing
     - 23
   * - timing ECO in func, in shift, electrical ECO
     - 12, 7, 7
   * - fill, extraction, hold checks, GDS, views
     - 8
   * - whole sign-off run (DRC 80 of it)
     - 81
   * - the project's own final-layout checks
     - 13

The whole ``make signoff`` took 3 hours 14 minutes.

The electrical ECO stage
------------------------

The stage found the same pins as run 10e and made the same edits::

   before: 6 slew and 17 capacitance pins over at slow, pads left out
   upsized 13 cells, inserted 11 buffers
   24 cells new or resized
   cleared the wires of 41 nets

Its detailed routing ended with 0 violations and no antenna violation, and
the six hold checks on the final extraction all passed (worst +0.044 ns,
shift at slow). The timing ECO in shift added 9 hold buffers (23 cells new or
resized) for a miss of -0.237 ns, as in run 10.

The whole sign-off run
----------------------

The last line::

   SIGNOFF OPEN brc_chip (not signed off): 27 passed; open: mutants, routing; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - verdict
     - checks
   * - PASS
     - lock, design, size, structure, bench (16 of 16), antenna, placement,
       crossings, equiv, coverage, parasitics, electrical (28 of 28), slack
       (57 of 57), corners, grid, constrained, clocks (27 of 27), exceptions,
       sdc, gatesim (22 of 22), power, macros, ir, rtl, lvs (27 of 27), drc
       (3 of 3), goals
   * - OPEN, listed in ``signoff/pending``
     - mutants (1 of 2), routing (5 of 6, the ``top_layer`` tool row)
   * - N/A
     - frozen, rebuilt, levels, faults, record (19 figures written to
       ``runs/signoff.csv``, not compared)

Against run 10, DRC and electrical now pass::

   run 10: fail rule/Slt.c.TM2: 3 of 'Max. TopMetal2 width without requiring a slit = 30.00'
   run 11: PASS  drc          3 of 3 items passed, 4818 s
           note: not counted: 958 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
   run 10: fail slew/func/slow_1p08V_125C: 6 pins over
           fail capacitance/func/slow_1p08V_125C: 17 pins over
   run 11: PASS  electrical   28 of 28 items passed, 195 s

The 958 uncounted markers are the same kit pad-cell markers as in run 10.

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
     - +0.067
     - +3.688
     - +5.648
     - +0.058
     - +0.041
     - +0.051
   * - shift
     - +10.834
     - +15.707
     - +18.270
     - +0.044
     - +0.050
     - +0.042
   * - bist
     - +0.067
     - +3.688
     - +5.648
     - +0.058
     - +0.041
     - +0.051

The worst paths::

   func and bist, setup, slow
   Startpoint: u_core.g_band[1].u_sram.macro
   Endpoint: u_core.g_band[1].u_collar.captured[3]$_DFFE_PP_
                                          12.4749   data required time
                                         -12.4077   data arrival time
                                           0.0671   slack (MET)

   func and bist, hold, typical
   Startpoint: u_core.u_band_buffer.sram_din[76]$_DFFE_PP_
   Endpoint: u_core.g_band[1].u_sram.macro
                                           3.3871   data required time
                                          -3.4278   data arrival time
                                           0.0407   slack (MET)

   shift, hold, fast
   Startpoint: u_core.u_regfile.response_data[22]$_DFFE_PN0P_
   Endpoint: u_core.u_ring_port.shift[20]$_DFFE_PN0P_
                                           2.0387   data required time
                                          -2.0805   data arrival time
                                           0.0419   slack (MET)

   shift, setup, slow
   Startpoint: u_core.u_tx_port.out_data[6]$_DFFE_PN0P_
   Endpoint: out_data[6] (output port clocked by clk)
                                          23.7000   data required time
                                         -12.8659   data arrival time
                                          10.8341   slack (MET)

The worst setup path is run 10's (+0.062 ns there), and the electrical ECO
is the only stage that run 10's layout did not have. Hold moved by under
1 ps.

The two open items
------------------

The mutant check, with the same survivors as listed in ``signoff/pending``::

   fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent)

The routing layer check, tried again on these routes::

   fail top_layer: 58 nets above Metal5: bist_done on TopMetal2 at 2238.000 2767.000 um, bist_fail on TopMetal2 at 2416.000 2767.000 um, clk on TopMetal2 at 1531.000 105.000 um, ...

The 58 places are the centres of the signal bond pads, and the router's own
figures show no routed wire on either top metal::

   wire_length_TopMetal1_um 0.0
   wire_length_TopMetal2_um 0.0

So the row stays, with ``routing_layers`` in ``scripts/check_floorplan.tcl``
(signals on Metal2 to Metal5, 0 signal shapes above Metal5) standing in.

Other figures (``runs/signoff.csv`` and the sign-off report)
-------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 10
     - run 11
   * - IR drop, VDD / VSS
     - 0.56% / 0.75%
     - 0.56% (6.78 mV) / 0.75% (9.04 mV)
   * - workload power (typical)
     - 105.286 mW
     - 105.285 mW: clock 52.93, sequential 30.79, SRAM macros 11.18, pads
       7.20, combinational 3.20
   * - cell area, routed
     - 1.0842 mm2
     - 1.0844 mm2
   * - wire, signal nets
     - 3.944 m
     - 3.944 m (Metal2 1.086, Metal3 1.509, Metal4 0.930, Metal5 0.419)
   * - cells after synthesis
     - 57,509
     - 57,509 (43,684 logic cells)

The IR drop reads the same as run 10's to the hundredth of a percent. The
figures rest on the SRAMs' abstract power views and are estimates.

The project's own checks
------------------------

``scripts/signoff_checks.sh``, all passing::

   checks passed: spares decap utilization clocks_slow clocks_fast tm2_spacing pinout scan_sim scan_cut bist_sim bist_power
   checks failed: none

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - utilization
     - 2,661,069 um2 of cells and macros in the 5,029,226 um2 core, 52.91%
   * - spares
     - 155 groups, 1.92% of the cell area, farthest point 199.9 um
   * - decap
     - 74.5% of the empty row sites
   * - clocks, slow and fast
     - port registers within 0.246 ns (slow) and 0.102 ns (fast) of the
       mean; ``clk`` registers from 3.889 to 5.966 ns at slow (2.077 ns);
       worst clock-pin slew 0.112 ns at slow
   * - TopMetal2 spacing
     - 140 polygons wider than 5 um, closest 5.000 um over 164 pairs
   * - pinout
     - doc/pinout.rst matches the database
   * - scan shift and cut link
     - 4 chains of 1,922 to 1,923 flip-flops; the cut copy fails as it should
   * - BIST and planted fault
     - done after 30,253 cycles; the fault reports mask bit 22
   * - BIST power
     - 43.049 mW for the worst group, 0.41 of the workload's 105.285 mW

Not run
-------

The strict copy of the kit's antenna deck was not run on this GDS; the
sign-off antenna check and the router's antenna check are clean. The
``clk`` spread has no limit of its own, and no variant that narrows it has
been taken past the tree stage.
