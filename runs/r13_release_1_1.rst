Run 13: the release run of release 1.1
======================================

Run 13 is the release run of release 1.1. It was made in a fresh clone of
main with an empty build folder, in two steps, both logged:

* at commit ``979b859``: ``make -f flow/Makefile BAND_LINES=24 THREADS=10 droute``,
  every stage from synthesis to detailed routing (12:21 to 13:24);
* the same clone brought to commit ``b731f5f``, which changes only the routed
  ECO scripts (``flow/scripts/eco.tcl``, ``eco_common.tcl``,
  ``eco_electrical.tcl``) and a comment in ``flow/Makefile``:
  ``make signoff THREADS=10 RUN_NAME="run 13, the release run of release 1.1"``
  (13:27 to 15:51). The stages up to detailed routing have the same inputs at
  both commits, so the flow's checksums kept them; every stage from the func
  ECO on ran, then the views, the whole sign-off run with ``--record`` and
  ``scripts/signoff_checks.sh``.

The release commit is ``9033c92``, the commit after ``b731f5f`` that added this record.
It changes no input of the flow; of the sign-off run's inputs it changes only
the reason text of the routing row in ``signoff/pending`` (run 13 named
there), and it adds run 13's figures to ``runs/signoff.csv``.

Run 13 ended ``SIGNOFF OPEN`` with mutants and the routing layer check's tool
row open, and ``scripts/signoff_checks.sh`` passed. The design is not signed
off, because those two stay open.

The same stages as run 12
-------------------------

Every database from the spare cells to ``13_droute.odb`` is byte for byte
run 12's, built a second time from empty (``cmp`` on ``10_spares.odb``,
``11_grepair.odb``, ``11_groute.odb``, ``12_decap.odb`` and
``13_droute.odb``), so the stage table of runs/r12_release_1_1.rst holds for
run 13 up to detailed routing. The ECO stages repeat across thread counts as
well: the first func pass of run 13 (10 threads) wrote a database of the same
size as a development copy at 4 threads, and both second passes read the same
-0.838 ns on their input.

Three flow changes since run 12
-------------------------------

Each answers one of run 12b's misses.

Port registers to the clock mean. The clocks check holds each register at a
port within 0.5 ns of its clock's mean arrival (``scripts/check_clocks.tcl``
within 0.3 ns), and run 12b's 18 ``clk`` port registers were all early, by up
to 0.734 ns. The func ECO's first pass now gives each port register that is
more than 0.10 ns early a chain of ``sg13g2_buf_2`` on its clock pin, in
clusters of at most 8 on one clock net, one stage at a time until the
cluster's earliest register is within 0.06 ns of the mean. The hold repair of
the same pass and of the shift ECO covers the paths that the later clock
makes shorter, and the output budgets lose what the registers gain. Run 13's
stage printed::

   clk mean arrival 4.876 ns over 7300 registers; 18 port registers
   delayed 3 port registers on clknet_leaf_59_core_clk_regs by 8 buffers, the earliest now +0.018 ns from the mean
   delayed 7 port registers on clknet_leaf_55_core_clk_regs by 5 buffers, the earliest now -0.047 ns from the mean
   delayed 6 port registers on clknet_leaf_58_core_clk_regs by 6 buffers, the earliest now -0.020 ns from the mean
   delayed 1 port registers on clknet_leaf_54_core_clk_regs by 6 buffers, the earliest now +0.021 ns from the mean
   delayed 1 port registers on net30841 by 8 buffers, the earliest now +0.033 ns from the mean
   port registers of clk delayed with 33 buffers

At sign-off the ``clk`` port registers are within 0.118 ns of the mean at
slow, 0.065 ns at typical and 0.046 ns at fast (run 12b: 0.734 ns at slow).

Electrical margin and buffer placement. Run 12b's SRAM output buffers had
either been legalized far from their pins (``g_band[0]`` ``A_DOUT[29]``: asked
for at the pin, inside the macro, put 300 um away) or their pins had been
under the limit on the stage's extraction and over it at sign-off, after the
stage's own routes and the decap put back (``g_band[1]`` ``A_DOUT[26]``:
56.8 fF of wire on the stage's extraction of run 12e, 60.8 fF at the end).
The electrical stage now lists its pins on an extraction whose capacitance is
15% over the slow corner's, and places each SRAM output buffer on the free
sites nearest its pin, outside the macro's keep-out, before legalization. In
run 13 it read 16 slew and 28 capacitance pins over with the margin (pads left
out), upsized 17 cells and inserted 28 buffers; the SRAM output buffers stand
30 to 96 um from their pins in the final database.

Shared tie cells. The floorplan gives each tied pin a tie cell of its own
(``repair_tie_fanout``), 5,650 ``sg13g2_tiehi`` in run 12b, and run 12b's
routed utilization was 53.06% against 52% within one point. The electrical
stage now merges the ties whose only load lies in one 20 um square of the
core, up to 8 loads to a tie (the kit's fanout limit), into the tie nearest
the group's centre, and puts a decap cell of the same width in each removed
tie's place. The spare groups' ties stay. A tie net has no timing; each merged
net is routed again. Run 13::

   shared tie cells: removed 2032 ties into 1509 nets, a decap cell in each one's place

The routed cell area fell by 14,000 um2 against run 12b, to 1.078 mm2, and
utilization to 52.79%.

Development checks
------------------

Two copies of run 12e's build tried the changes before the release run; they
are not layouts of their own and are not in the table of runs.

* The electrical stage with the margin, the buffer placement (then within
  60 um) and the shared ties, on run 12e's shift-ECO database: 2,032 ties
  removed into 1,509 nets, 15 cells upsized and 28 SRAM and hold-buffer
  outputs buffered,
  utilization 52.77% by ``scripts/check_final.tcl``; on a fresh extraction of
  its output no slew or capacitance pin over at slow (pads left out), and
  worst setup +0.04 ns (a short OpenSTA script, not kept).
* The func ECO with the port-register delays on run 12's routes, through the
  second func pass, stopped once run 13 had passed it. The second pass's
  input read -0.838 ns, through ``sg13g2_buf_1`` cells that the first pass's
  ``repair_design`` had put on the transposer's long nets; its output read
  +0.04 ns at slow in func on the next extraction.

The ECO stages
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - input, setup / hold (ns, the stage's own extraction)
     - edits
   * - func, first pass
     - -0.545 / -0.012
     - 16 clock delays at late macro reads, 33 at port registers;
       ``repair_design`` 44 buffers on 68 nets; 6 cells resized; 25 hold
       buffers; 124 cells new or resized
   * - func, second pass
     - -0.838 / +0.056
     - 3 cells resized
   * - shift
     - +10.499 / -0.333 (shift mode)
     - 31 cells new or resized
   * - electrical
     - (slew and capacitance, with a 15% margin)
     - 17 cells upsized, 28 buffers; 2,032 ties shared into 1,509 nets
   * - final hold, every mode at slow and fast
     - +0.053 worst (shift, fast)
     -

The second func pass's repair printed ``RSZ-0062 Unable to repair all setup
violations`` with its own estimate at -0.011 ns; the extraction of its routes
read +0.04 ns, and sign-off +0.043 ns. That pass is the thinnest step of the
flow: it closed here with the three resizes that ``repair_timing`` found.

Sign-off
--------

The whole sign-off run's last line::

   SIGNOFF OPEN brc_chip (not signed off): 28 passed; open: mutants, routing; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - verdict
     - checks
   * - PASS
     - lock, design, size, structure, bench (16 of 16), placement, crossings,
       equiv, antenna, parasitics, electrical (28 of 28), slack (57 of 57),
       corners, frozen (3 of 3), constrained, clocks (27 of 27), exceptions,
       sdc, coverage, grid, gatesim (22 of 22), power, macros, ir, rtl,
       lvs (27 of 27), drc (3 of 3, 863 KLayout rules and density), goals
   * - OPEN, listed in ``signoff/pending``
     - mutants (1 of 2: 23 of 30 caught, 76.7%, bar 85%; control 90%),
       routing (5 of 6, the ``top_layer`` tool row)
   * - N/A
     - rebuilt, levels, faults, record (21 figures written to
       ``runs/signoff.csv``, not compared)

The routing check's open item is the one of runs 10 to 12, run again with
signoff 1.6d::

   fail top_layer: 58 nets above Metal5: bist_done on TopMetal2 at 2238.000 2767.000 um, bist_fail on TopMetal2 at 2416.000 2767.000 um, clk on TopMetal2 at 1531.000 105.000 um, ...

and the sign-off's own wire lengths on TopMetal1 and TopMetal2 are 0 um.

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
     - +0.043
     - +3.679
     - +5.625
     - +0.059
     - +0.080
     - +0.059
   * - shift
     - +10.498
     - +15.483
     - +18.100
     - +0.059
     - +0.048
     - +0.036
   * - bist
     - +0.043
     - +3.679
     - +5.625
     - +0.059
     - +0.080
     - +0.059

The worst paths (excerpts of the sign-off's timing reports)::

   func and bist, setup, slow
   Startpoint: u_core.g_band[1].u_sram.macro
   Endpoint: u_core.g_band[1].u_collar.captured[33]$_DFFE_PP_
        2   35.9726    0.1140    7.7439   12.4444 ^ u_core.g_band[1].u_sram.macro/A_DOUT[33] (RM_IHPSG13_1P_1024x64_c2_bm_bist)
                       0.0528    0.0001   12.8242 ^ u_core.g_band[1].u_collar.captured[33]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                          12.8673   data required time
                                         -12.8242   data arrival time
                                           0.0431   slack (MET)

   func and bist, hold, slow
   Startpoint: u_core.u_diff_encoder.coder.event_mem[11][3]$_DFFE_PP_
   Endpoint: u_core.u_diff_encoder.coder.event_mem[11][2]$_DFFE_PP_
                                           5.4297   data required time
                                          -5.4889   data arrival time
                                           0.0591   slack (MET)

   func and bist, hold, fast
   u_core.u_tx_port.divider$_SDFF_PN0_/Q to u_core.u_tx_port.out_data[5]$_DFFE_PN0P_/D, 0.059 ns

   shift, hold, fast
   Startpoint: u_core.u_regfile.response_data[29]$_DFFE_PN0P_
   Endpoint: u_core.u_ring_port.shift[29]$_DFFE_PN0P_
                                           2.1158   data required time
                                          -2.1516   data arrival time
                                           0.0359   slack (MET)

   shift, setup, slow
   u_core.u_tx_port.out_data[6]$_DFFE_PN0P_/Q to out_data[6], 10.498 ns

The worst setup path is run 12e's (+0.028 ns there): the band SRAM's read of
bit 33 into its BIST collar, with the SRAM output itself 7.74 ns of the
path. The fast-corner hold path in func now ends at a transmit port register,
whose clock the port-register delay made later; the hold repair left it at
+0.059 ns. The output ports' worst hold in func is +0.375 ns at fast
(``out_data[8]``).

Electrical at slow: no slew or capacitance pin over in any mode (pads'
board-facing pins aside, as the check leaves them), worst fanout 7 of 8.
Clocks: clock-pin slew 88.75 ps at typical (limit 150), ``clk`` skew 2.212 ns
over all registers at slow, and every port register within its limit (above).
IR drop: VDD 0.48% (5.82 mV at ``ANTENNA_48``), VSS 0.87% (10.4 mV at the
clock trunk buffer ``clkbuf_4_1_1_core_clk_regs``, as in run 12b).

The project's own checks
------------------------

``scripts/signoff_checks.sh`` passed every check::

   156 groups, 20945 um2 of spares, 1.94% of the cell area
   PASS spare_distance: farthest point (2390, 613) is 200.0 um from a group, 0 of 50525 points beyond 200 um
   PASS decap_share: decap covers 1711892 of 2294249 um2 of empty row sites, 74.6% (at least 60%)
   PASS utilization: 2654728 um2 of cells and macros in a 2342.40 x 2147.04 um core (5029226 um2) is 52.79% (51.0 to 53.0%)
     clk        18 port registers, worst +0.124 ns from the mean at u_core.u_tx_port.staged_valid$_DFFE_PN0P_/CLK (limit 0.300)
     clk        18 port registers, worst +0.058 ns from the mean at u_core.u_tx_port.staged_valid$_DFFE_PN0P_/CLK (limit 0.300)
   PASS tm2_spacing: every run of over 50 um beside a line wider than 5 um is at least 5 um
   PINOUT CHECK PASS
   scan-sim: PASS on build/flow/final.v
   scan-cut: PASS, the trace and the shift bench both failed on the cut at 1:900
   bist_tb: 292.787 us, bist_done 1 bist_fail 0 after 30253 clk cycles
   bist_power: PASS, the highest group (band0+band1) draws 43.596 mW, 0.41 of the workload's 105.888 mW

(the two ``clk`` lines are the slow and fast corners of the clocks check).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 11 (release 1.0)
     - run 13 (release 1.1)
   * - full-width typical line (bench ``test=copy``)
     - 88 cycles
     - 80.0 cycles, with the transposer idle and busy
   * - cells after synthesis
     - 57,509 (43,684 logic)
     - 57,848 (44,012 logic)
   * - cell area, routed
     - 1.084 mm2
     - 1.078 mm2
   * - utilization
     - 52.91%
     - 52.79%
   * - workload power (typical)
     - 105.29 mW (clock 52.93)
     - 105.89 mW (clock 53.50)
   * - worst setup, slow (func and bist)
     - +0.067 ns
     - +0.043 ns
   * - worst hold (all modes)
     - +0.041 ns
     - +0.036 ns (shift, fast)
   * - IR drop, VDD / VSS
     - 0.56% / 0.75%
     - 0.48% / 0.87%
   * - ``clk`` registers' arrivals, slow (``scripts/check_clocks.tcl``)
     - 3.889 to 5.966 ns
     - 3.970 to 6.292 ns
   * - ``clk`` skew, slow (sign-off's figure)
     - 1.978 ns
     - 2.212 ns
   * - ``clk`` port registers from the mean, slow (own check)
     - within 0.246 ns
     - within 0.124 ns
   * - wire length
     - 3.944 m
     - 4.037 m
   * - BIST power, worst group
     - 43.05 mW
     - 43.60 mW (0.41 of the workload)

Where run 13 is worse than run 11:

* Setup slack fell by 24 ps, on the same kind of path: in both runs the worst
  is a read of ``g_band[1]`` into its BIST collar (bit 3 in run 11, bit 33
  here), whose SRAM output delay (7.74 ns at slow) no ECO can change. The
  func ECO delays a collar register's clock only where its slack is under
  +0.05 ns on the first pass's extraction, and this one was not; run 12e read
  the same path at +0.028 ns.
* The ``clk`` arrivals reach 6.292 ns at slow, 0.33 ns later than run 11's
  latest, and the spread (sign-off's skew) grew from 1.978 to 2.212 ns: the
  func ECO delays the registers that capture a late macro clock by up to three
  buffers (runs/r12_release_1_1.rst, a late macro clock).
* VSS drop 0.87% against 0.75%: the worst point is the clock trunk buffer
  ``clkbuf_4_1_1_core_clk_regs``, the same as in run 12b, where run 11's was
  a filler cell; the average drops are unchanged (3.17 and 6.22 mV), and the
  limit is 1.6%.
* Workload power rose by 0.6 mW (0.6%), 0.57 mW of it in the clock network,
  which now carries the func ECO's 49 clock-pin delay buffers (16 at late
  macro reads, 33 at port registers) that run 11 did not have.
* Worst hold fell by 5 ps, on the same shift path as run 12e's (``regfile``
  response to the ring port's shift register at fast).

Known weaknesses
----------------

* The electrical stage's free-site search counts a row that a hard keep-out
  covers only in part as free. Sixteen of its 28 buffers were first put in
  the row just below ``g_band[1]``'s keep-out, and the legalizer then moved
  them by up to 60.6 um; the SRAM output buffers of ``g_band[0]`` stand 47 to
  96 um from their pins. Every pin is within its limit at sign-off. The
  stage was changed after the release: runs/r14_electrical_sites.rst.
* The second func pass closes setup with few moves (three resizes in run
  13), and its own estimate ended below zero. A layout whose first pass
  leaves more behind would need another pass.
* The shared tie nets are routed again in the electrical stage, so that stage
  now reroutes about 1,500 more nets than in run 12 (its detailed routing
  took about 6 minutes at 10 threads).

After the release
-----------------

Two checks were run again on run 13's build after the release, with no change
to the design or the flow:

* The routing check alone (``signoff run signoff/brc_chip.toml --only
  routing``, signoff 1.6d, 892 s) gave the same result: 5 of 6 items, and
  ``top_layer`` counts the 58 signal ports' bond-pad pins on TopMetal2, with
  ``wire_length_TopMetal1_um=0`` and ``wire_length_TopMetal2_um=0``.
* The mutation check alone, from a scratch copy of the configuration with
  ``patience = 4`` (not committed), gave the same 23 of 30 and 18 of 20. Its
  proofs ran under the same CPU limits as before (``prlimit --cpu=20`` for the
  equivalence proof, ``--cpu=21`` for the RAM-pin analysis), so the analysis
  of survivors 13, 17 and 25 (an SRAM clock gate or enable held on) again did
  not finish.

Time
----

At 10 threads on the same machine as runs 11 and 12: synthesis to detailed
routing 63 minutes, func ECO 14, second func pass 8, shift ECO 13, electrical
ECO 15, fill and final hold 3, GDS 4, views 1, the whole sign-off run 73
(DRC 73 of it, side by side with the other checks), the project's own checks
about 13.
