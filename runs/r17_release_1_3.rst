Run 17: release 1.3's first release run, stopped at detailed routing
=====================================================================

Run 17 was to build the ECO-ready base of release 1.3. Every spare group now
holds two scan flip-flops and two antenna diodes beside its gates, and the
ID register's revision byte comes from kept tie cells that a metal change
can rewire (``doc/floorplan.rst``, Spare cells and metal revision; review
rows F1 to F5 in ``doc/design_review.rst``). It was started in a fresh clone
of main at commit ``2bb7a92``, with an empty build folder, by one command::

   make signoff THREADS=12 RUN_NAME="run 17, the release run of release 1.3"

It ran from 11:34 and was stopped at 13:03, in detailed routing, because its
timing repair on the global routes had ended 1.512 ns short on 514
endpoints, which the routed ECO could not be expected to close. Its stages
up to the tree are the development build's, its global-route stage is
recorded below with the cause and the fix, and release 1.3 goes on with the
next release run from the commit that holds the fix.

Spare plan as built
-------------------

``flow/scripts/spares.tcl`` placed the groups in run 17 before global placement::

   group of 17 cells, 272 um2, 87.4 um wide
   seeded 7 groups along the pin side of the 685.5 x 385.4 um macro at (2016, 416), 8.5 um past each
   83 groups, farthest sampled point 199.9 um from a group
   placed 83 groups, 13 of them in opened halos, 166 spare flip-flops

Development
-----------

Four development trials were stopped before the tree stage or at it, each
for a cause found in its log or database:

- The revision tie cells, made ``dont_touch`` before the tie repair, were
  skipped by every later global connection (ODB-0383), and the grid stage
  stopped on their 32 open supply pins. Their supplies are now connected
  first.
- The first planner measured groups against rows that the macro stage had
  cut (rows within 2.2 um of a macro are removed), so its halo groups landed
  one row lower than planned, and the greedy search left gaps along the
  1024x32 macro's axis that it could not close: "no place comes nearer than
  218.1 um to (2545, 628)". The planner now takes every place from the rows
  that exist and seeds the macro's north side (``doc/floorplan.rst``).
- The chain-end spare flip-flop ``spare_6_sdfrbpq_1_1`` was upsized to
  ``sg13g2_sdfrbpq_2`` by the repair of its long wire to the ``scan_out``
  gate, and the tree stage's legalizer stopped on its fixed neighbour
  (DPL-0033). Stitching now keeps spares off a chain's end.
- The revision tie cells, fixed after detailed placement, stood against each
  other without the site of padding that the tree stage legalizes with
  (DPL-0033 on ``bit2_tie``, ``bit3_tie``, ``bit6_tie``). Detailed placement
  now pads them by a site.

The tree stage of the first complete trial read a spread of 0.376 ns at
slow, against 0.272 ns in run 16. Its branch delays landed within 0.05 ns of
their target when measured, and the south branches then came out 0.10 to
0.12 ns late once their delay buffers were legalized and their nets marked
as clock nets (``gated_south`` from 2.834 to 2.951 ns with 10 buffers,
``ungated_south``, which holds only spare flip-flops, from 2.846 to 2.950 ns
with 11). ``flow/scripts/clock_tree.tcl`` now delays every branch a second
time on the legalized tree, against the latest register branch's new mean.

Early checks
------------

Run 17's tree stage is byte for byte the development build's (MD5 of
``build/flow/8_cts.odb`` ``c56aa738d579...`` in both), so the checks that
were run on the development build's tree stage hold for run 17.

Equivalence and the RTL match, on the tree stage's netlist with the 166
spare flip-flops and the 16 revision tie cells (``signoff run ... --only
rtl,equiv`` with ``flow_dir`` on a copy of the tree stage)::

   PASS  equiv        6 of 6 items passed, 25 s
   PASS  rtl          6 of 6 items passed, 592 s

The tree with the added sinks, at slow on placement estimates (the tree
stage's own report; run 16's tree stage in brackets):

.. list-table::
   :header-rows: 1

   * - region
     - gated: sinks, min, mean, max (ns)
     - ungated: sinks, min, mean, max (ns)
   * - west
     - 2,554, 2.834, 2.974, 3.018
     - 141, 2.879, 2.915, 3.032
   * - column south
     - 211, 2.973, 2.996, 3.017
     - 140, 2.904, 2.921, 2.954
   * - column north
     - 188, 2.940, 2.948, 2.956
     - 157, 2.908, 2.916, 2.923
   * - east
     - 3,009, 2.775, 2.916, 2.969
     - 456, 2.754, 2.915, 2.969
   * - north
     - 312, 2.877, 2.915, 2.936
     - 24, 2.899, 2.919, 2.940
   * - south
     - 240, 2.818, 2.951, 2.967
     - 34, 2.915, 2.950, 2.994

::

   clk registers 7466, 2.754 to 3.032 ns at slow, spread 0.278 ns   (run 16: 7300, 2.729 to 3.001, 0.272)
   register clock pins by cells from the pad: 14 3 15 3334 16 3426 17 486 18 352 19 273
   clock network power at slow, free-running: 21.44 mW   (run 16: 20.41 mW)
   clock pins over 150 ps: 5, worst 0.159 ns   (run 16: 1, 0.157 ns)
   clk 7295 registers, mean arrival 2.609 ns, 17 port registers, worst offset +0.018 ns (limit 0.30)

The north and south regions gained ungated branches, which hold spare
flip-flops only. The 166 sinks add 1.03 mW of clock power at this stage and
20 more branch delay buffers (117 ``sg13g2_buf_2`` against run 16's 97).

Count of release 1.4's change
-----------------------------

``scripts/eco_fit.tcl`` on run 17's tree stage (the check ``eco_fit`` of
``scripts/signoff_checks.sh``, run by hand here) derives the band-closed interrupt gate by gate from
register names and counts it against the groups within 400 um of the
register file's registers:

::

   within reach, radius 400 um from the centroid: 7 of 83 groups (24, 30, 38, 40, 43, 59, 66)
     kind       needed   free
     a21o_1          3      7
     a22oi_1         1      7
     and2_1          1      7
     inv_2           1      7
     mux2_1          1      7
     nand2_1         1      7
     nand3_1         2      7
     nor2_1          3      7
     nor3_1          1      7
     sdfrbpq_1       2     14
     xor2_1          1      7
   groups drawn from:
     group 24    51.7 um away, takes xor2_1, nand2_1, nor2_1, inv_2, nand3_1, a21o_1, sdfrbpq_1, and2_1, a22oi_1;
                 keeps 1 flip-flops and 3 gates (buf_4, nor3_1, mux2_1)
     group 38   235.3 um away, takes nor3_1, nor2_1, nand3_1, mux2_1, sdfrbpq_1, a21o_1;
                 keeps 1 flip-flops and 6 gates (buf_4, and2_1, nand2_1, inv_2, xor2_1, a22oi_1)
     group 59   214.2 um away, takes nor2_1, a21o_1; keeps 2 flip-flops and 9 gates
   PASS eco_fit: 2 flip-flops and 15 gates from 3 groups within 400 um, 0 substitutes, every group drawn
   from keeps a flip-flop and a logic gate, farthest cell irq_next 242.2 um from its nets

The change's logic (``eco/band_irq.tcl``) is proved against the register
file's intent by ``eco/band_irq_check.sh`` (four next-state functions, 0.35 s),
which fails on a derivation in which the clear wins over the band close.

Spare check on a bad input
--------------------------

``scripts/check_spares.tcl`` was run on copies of the development build's
tree stage made by ``scripts/spares_bad_input.tcl``. Each copy fails on the
part that it breaks, and the unbroken database passes every part:

.. list-table::
   :header-rows: 1

   * - copy
     - line
   * - ``spare_85_sdfrbpq_1_2/CLK`` disconnected
     - ``FAIL spare_clock: 1 of 172 spare flip-flops off the ungated tree, spare_85_sdfrbpq_1_2 no clock net``
   * - ``bit0_spare/L_LO`` joined to ``revision[0]``
     - ``FAIL spare_revision: bit 0 spare cell drives u_core.u_regfile.revision\[0\], ...``
   * - ``bit5_spare`` removed
     - ``FAIL spare_revision: no bit5_spare, ...``
   * - ``spare_85_sdfrbpq_1_2/SCD`` disconnected
     - ``FAIL spare_chains: 1 of 4 chains broken, ...``

These copies were made from the development build's second trial (86 groups,
172 spare flip-flops), before the planner took its places from the rows that
exist. Run 16's final database, which has no spare flip-flop and no revision
cell, fails five parts.

Four copies of the third development build's final layout (below), made the
same way, each fail on the one part that they break, while the database
itself passes every part::

   disconnecting spare_0_sdfrbpq_1_1/CLK from clknet_leaf_83_clk_ungated_east30709
   FAIL spare_clock: 1 of 166 spare flip-flops off the ungated tree, spare_0_sdfrbpq_1_1 no clock net
   disconnecting spare_0_sdfrbpq_1_1/SCD from spare_0_sdfrbpq_1_2_scan_q
   FAIL spare_chains: 1 of 4 chains broken, chain 0 reaches 0 scan pins after spare_0_sdfrbpq_1_2
   connecting u_core.u_regfile.u_revision.bit0_spare/L_LO to u_core.u_regfile.revision\[0\]
   FAIL spare_revision: bit 0 spare cell drives u_core.u_regfile.revision\[0\]
   removing u_core.u_regfile.u_revision.bit5_spare
   FAIL spare_revision: no bit5_spare

Global routes
-------------

Run 17's global routing needed 14 extra iterations to clear its overflow,
where run 16's needed 6, and its repair on the global routes began and ended
far short (``build/flow/11_grepair.log``)::

   run 16   0* ...  -0.555   -6.8    -67.4   251   u_core.u_diff_encoder.coder.event_mem[4][8]
            final    0.017    0.0      0.0     0
   run 17   0* ...  -2.232  -160.8  -336.8   514   u_core.u_diff_encoder.coder.interval[7]
            final   -1.512  -117.5  -287.4   514

A global route of run 17's repaired database in a session of its own read
-9.402 ns, against -0.560 ns for run 16's. Its worst paths run through the
differential encoder west and north of its SRAM, and three of their nets,
whose pins lie 190 um apart, were routed 2,250 to 2,390 um round the SRAM,
down to the core's south edge and back up its east edge::

   _016590_  global route wire length: 2390.40um
   _018235_  global route wire length: 2304.00um
   _018239_  global route wire length: 2253.60um

These are detours that the overflow iterations chose, not obstructions: the
special wires, fixed cells and obstructions in the channel between the band
column and the SRAM are the same in both runs. Three trials, each a global
route of run 17's repaired database or of a rebuild:

.. list-table::
   :header-rows: 1

   * - trial
     - global routes
     - taken
   * - the seven seeded groups on the SRAM's north side taken out
     - the same detours (2,470, 2,390 and 2,246 um)
     - no
   * - Metal2 derated by 45% in place of 60%
     - the three nets direct (295, 209 and 202 um), but -2.463 ns and
       -337 ns of TNS left
     - no
   * - the groups placed right after global placement, on the spread cells,
       in place of before it
     - the repair begins at -0.838 ns on 313 endpoints and ends at
       0.000 ns on none; spread at the tree stage 0.270 ns
     - yes

With the groups fixed ahead of it, global placement spread the logic
differently: the west region between x = 400 and 800 um and y = 750 and
950 um holds 2,325 cells where run 16 had 351, and the route demand of that
area's 50 um bins rose from nothing to 4,000 to 5,800 um each. The third
trial keeps a similar number of cells there (2,244) and still routes, so the
crowding that mattered was not that area's alone, and it was not found. The
fix was judged at the global routes, as the stage where run 17 had failed.

Development build with the fix
------------------------------

The development build was carried from placement to the final layout with
the groups placed after global placement, at 12 threads, from the flow
scripts of commit ``be54536`` (the stage scripts of every later commit of
this session are the same, apart from comments). It is not a release run and
was not judged by the sign-off command; it shows what the next release run
should read. Its tree stage (MD5 ``c3088be3f7e6...``), at slow on placement
estimates:

.. list-table::
   :header-rows: 1

   * - region
     - gated: sinks, min, mean, max (ns)
     - ungated: sinks, min, mean, max (ns)
   * - west
     - 2,554, 2.804, 2.967, 3.007
     - 158, 2.860, 2.913, 3.009
   * - column south
     - 226, 2.933, 2.949, 2.977
     - 129, 2.969, 2.981, 3.029
   * - column north
     - 201, 2.829, 2.981, 2.997
     - 146, 2.982, 2.990, 3.001
   * - east
     - 2,987, 2.818, 2.971, 3.001
     - 461, 2.759, 2.910, 3.007
   * - north
     - 306, 2.767, 2.918, 2.934
     - 24, 2.898, 2.919, 2.940
   * - south
     - 240, 2.785, 2.923, 2.936
     - 34, 2.913, 2.948, 2.992

::

   clk registers 7466, 2.759 to 3.029 ns at slow, spread 0.270 ns
   clock network power at slow, free-running: 21.14 mW
   clock pins over 150 ps: 11, worst 0.208 ns
   clk 7295 registers, mean arrival 2.627 ns, 17 port registers, worst offset -0.029 ns (limit 0.30)

Eleven clock pins read over 150 ps on placement estimates, against one in
run 16's tree stage; the electrical ECO splits a clock net whose loads read
over 150 ps on the routes, and the final layout's figure is the one that the
clocks check judges.

On the routes: the repair on the global routes ended at 0.000 ns, detailed
routing read -0.470 ns, and the routed ECO's two func passes took setup to
-0.004 ns and then to +0.211 ns on the final extraction, with 39 and 3 cells
new or resized. The spare check passes on the repaired database (83 groups, 2.31%,
199.9 um, 166 flip-flops on the ungated tree and the chains, pairs of
revision cells at most 8.6 um apart), and ``eco_fit`` passes on its tree
stage with 2 flip-flops and 15 gates from 4 groups.

The development build's final layout (``build/flow/14_fill.log`` and the
final hold check)::

   final worst setup slack 0.211 ns, worst hold slack -0.296 ns
   PASS spare_area: 2.28% of 988765 um2 of cells (1.8 to 2.5%)
   PASS spare_distance: farthest point (2210, 613) is 199.9 um from a group
   PASS spares: every part passed
   FAIL: hold in func at fast misses by -0.296 ns, see build/flow/final_hold_func_fast.rpt

Setup is +0.211 ns, over the +0.10 ns target. Hold misses in every mode at
fast (-0.296 ns) and in shift at slow (-0.272 ns), on four and three
endpoints. The worst is a scan path into a spare flip-flop::

   Startpoint: u_core.u_band_buffer.read_data[97]$_DFF_P_   (clock 1.09 ns at fast)
   Endpoint:   spare_63_sdfrbpq_1_2/SCD                     (clock 1.66 ns at fast)
   -0.30   slack (VIOLATED)

The electrical ECO, which runs after the hold ECO, split five clock nets
whose loads read over 150 ps on the routes (run 16: two), among them a leaf
of the column's south ungated branch with 11 loads at 0.372 ns::

   split clock net clknet_5_27__leaf_clk_ungated_column_south30708, 11 loads, worst 0.372 ns, with eco_clock_buf_131905

Each split puts a buffer ahead of its loads, so their clocks arrive later,
and the spare flip-flops and their chain neighbours behind those leaves lose
their hold margin. The three split leaves of ungated branches clock 13
flip-flops, 10 of them spare flip-flops (``spare_28``, ``spare_63``,
``spare_56``, ``spare_53``, ``spare_31`` and ``spare_73``), and the slowest
also carries 8 antenna diodes that the routing stage put on it. Spare
flip-flops stand two to a group, far from other sinks, so the tree builder's
leaves for them run long. The next release run needs either a hold pass after the
electrical ECO's clock splits or leaves for the spare flip-flops that meet
150 ps on their own; the builds below took the first and moved the far
loads at the tree stage.


Development builds after the fix
--------------------------------

Three more development builds followed in the same build folder, at 12
threads, each from the stage that its change touched. None is a release run
and none was judged by the whole sign-off run.

Hold. The first build had its shift ECO, the last hold repair, ahead of the
electrical ECO, whose clock splits then made five leaves later. The shift ECO
now runs last (``flow/Makefile``). On the first build's routes that alone met
hold in every mode (+0.051 ns at fast) with setup at +0.198 ns, and the spare
check passed.

Far clock pins. The split that had read 0.372 ns was a leaf at y 1,071 um,
south of band-buffer SRAM 1, with one load in the 22 um channel between SRAMs
1 and 2 at y 1,435 um. No wire crosses an SRAM north to south, so the router
reached it from the channel's end, and three antenna diodes on that route
stood 730 um from the driver. The split buffer, at the centre of the loads,
fell inside the SRAM, and the legalizer put it 500 um away, so that the leaf
read 0.369 ns at sign-off. Two splits of the west gated tree, whose root and
one branch cross the decoder's SRAM, stacked two buffers on 43 registers and
set the latest register at 3.176 ns, a spread of 0.535 ns, and four pins of
the first split read 0.160 to 0.168 ns in ``scripts/check_clocks.tcl`` at
slow. The tree stage now moves each load that it left behind a macro, where
the way round is over 250 um longer than the straight one, to a tree net of
the same root that reaches it clear of the macros, keeping its levels, and
only where the estimated arrival stays within 0.05 ns; the electrical ECO
feeds a far register pin left over 150 ps from a leaf that reaches it clear,
and leaves a split whose buffer would stand beside its driver.

.. list-table::
   :header-rows: 1

   * - tree stage trial
     - moves
     - clk registers at slow, placement estimates
   * - first build (no moves)
     - none
     - 2.759 to 3.029 ns, spread 0.270 ns
   * - any net of the same root, any depth
     - 26 groups, 23 through a buffer; 4 fed round the macros
     - 2.579 to 3.193 ns, spread 0.615 ns
   * - own depth, or one level up through a buffer; way round over 150 um longer
     - 11 groups moved, 9 through a buffer; 10 fed round; 2 left
     - 2.759 to 3.116 ns, spread 0.357 ns
   * - the same, way round over 250 um longer (kept)
     - 10 groups moved, 8 through a buffer; 1 fed round
     - 2.759 to 3.076 ns, spread 0.318 ns

Antenna. One net, between two hold cells of a scan path 290 um apart on
Metal2 along the core's west edge, read a Metal2 ratio of 531 against 200
after the routing stage, and every later round put one more diode beside the
gate without effect: the router joined the diodes on Metal3, which does not
protect Metal2. A round of ``repair_antennas -jumper_only`` on the routed
database changed nothing. The first func ECO now cuts each net that the
routing stage's rounds left over the ratio with buffers spaced along it (3
here), and its own rounds then ended clean.

The second build (tree moves, the cut, the new order) read, on its final
layout (``signoff run --only clocks,slack,electrical,antenna,placement,power``)::

   PASS  slack        57 of 57 items passed
   PASS  clocks       27 of 27 items passed
   PASS  antenna      1 of 1 items passed
   FAIL  electrical   25 of 28 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.g_band[1].u_sram.macro/A_DOUT[22] 67.22 fF (at most 64)
   figures: setup_slack_ns=0.2249 hold_slack_ns=0.064797 clock_power_mw=26.46

The SRAM output had read under 64 fF with the electrical ECO's 15% margin,
before the metal fill was drawn; the fill added about a fifth. The electrical
ECO now also buffers each SRAM output over 85% of its limit on its own
extraction. The project's clock check stopped on that build, because one
tree buffer whose every load had moved drove a net with no wire; the tree
stage now removes such buffers (one here).

The third build (the same, with the SRAM output rule and the removal; tree
stage MD5 ``e152a69c4e1a``, final database ``5d3fc9b77f3f``) is the one that
the next release run should repeat. Its scripts are main's at commit
``4557e90``: the one later change to the tree stage, which shares the path
choice between two procedures, gives the same tree stage database.

::

   clk registers 7466, 2.759 to 3.076 ns at slow, spread 0.318 ns      (tree stage)
   final worst setup slack 0.333 ns, worst hold slack 0.063 ns          (14_fill.log)
   PASS spares: every part passed
   hold func fast worst slack 0.063 ns, shift fast 0.059 ns, every mode and corner met

``signoff run --only clocks,slack,electrical,antenna,placement,power,structure,equiv``
on its final layout passed all eight checks (setup +0.333 ns, hold +0.057 ns,
electrical 28 of 28, clocks 27 of 27), and ``scripts/check_clocks.tcl``
passed at slow and fast in ``func`` and ``shift``:

.. list-table::
   :header-rows: 1

   * - figure (final layout)
     - run 16
     - release 1.3 target
     - third development build
   * - latest ``clk`` register, slow
     - 3.042 ns
     - at most 3.5 ns
     - 3.140 ns
   * - spread over every ``clk`` register, slow, ``func`` and ``shift``
     - 0.387 and 0.389 ns
     - at most 0.5 ns
     - 0.461 and 0.461 ns
   * - port registers from their clock's mean, slow
     - 0.030 ns, no ECO delay buffer
     - at most 0.3 ns, with none
     - 0.063 ns, with none
   * - clock network power, workload, typical
     - 25.61 mW
     - at most 32 mW
     - 26.41 mW
   * - worst clock-pin slew, every pin of the tree, slow / fast
     - 0.141 / 0.081 ns
     - at most 0.150 ns
     - 0.148 / 0.090 ns
   * - worst setup, ``func`` and ``bist``, slow
     - +0.224 ns
     - at least +0.10 ns
     - +0.333 ns
   * - hold, every mode and corner
     - +0.052 ns
     - met
     - +0.057 ns

The spread is 0.074 ns wider than run 16's. The earliest registers are the
east region's ungated ones and the north region's gated ones (2.680 and
2.685 ns). The latest are the registers of the column's north tap, gated and
ungated (up to 3.140 ns, where the tree stage read 3.001 ns at most): the
electrical ECO read the trunk spoke to that tap at 0.152 ns with its 15%
margin and split it halfway (``split clock net clk_spoke_column_north_230730,
1 loads, worst 0.152 ns``), which puts one more ``sg13g2_buf_16`` ahead of
the whole region. The worst clock pin, 0.148 ns, is the input of the buffer
that feeds the west gated tree's northern branch round the decoder's SRAM,
2 ps under the limit.


What was not done
-----------------

- No release run completed, so no release 1.3 figure on a final layout is
  signed off, no base fingerprint is committed, and the views, hand-off,
  pinout and BIST record still describe run 16.
- The first development build's final layout misses hold. The third one
  passed the eight sign-off checks named above and the project's clock
  check; the rest of the sign-off run (DRC, LVS, IR drop, gate-level
  simulation, the RTL match and the others) and the project's utilization,
  scan, BIST, pinout and TopMetal2 checks were not run on it.
- The third build's spread (0.461 ns) and worst clock pin (0.148 ns) meet
  their targets with little to spare; no attempt was made to recover the
  column's north tap, whose spoke the electrical ECO split.
- The root cause of the crowding with groups fixed ahead of global placement
  was not found; the fix rests on the global-route figures of the trial.


