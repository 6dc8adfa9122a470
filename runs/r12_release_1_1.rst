Run 12: the layout of release 1.1
=================================

Run 12 builds the RTL of release 1.1, whose decoder copies consecutive
typical lines at 64 pixels a cycle, from synthesis on the frozen outline and
floorplan of release 1.0. It started as one
``make signoff THREADS=10 RUN_NAME="run 12, the release run of release 1.1"``
in a fresh clone of main at commit ``58a8a75`` with an empty build folder.
The func ECO could not close the routed timing, so the run was stopped there,
the flow was changed at the cause, and the same build was continued:

* run 12 proper, at ``58a8a75``: every stage from synthesis to detailed
  routing, stopped in the func ECO at -0.152 ns;
* run 12b, the clone brought to ``8cf6d4e`` (the clock delays of late macro
  read registers in the func ECO, and the bench and pending list of the
  release), ``make signoff THREADS=12`` again: the flow reran the stages from
  the func ECO on, since only their inputs had changed, and the whole
  sign-off ran with ``--record``;
* run 12e, a copy of run 12b's build at ``7843bd9`` (a second func ECO pass),
  ``make -f flow/Makefile final``: the stages from the second func pass on,
  then the sign-off's slack, electrical and clocks checks alone. The first
  func pass was taken over from run 12b, whose pass it equals, by writing the
  ECO stage's checksum file by hand.

The stages up to detailed routing have the same inputs at all three commits.
A clean checkout of the final commit built by one command has not been run,
and release 1.1's layout is not closed: run 12b misses setup, four SRAM
output loads, three slews, the port-register skew of ``clk`` and the
utilization window (below).

The netlist
-----------

The decoder change adds 339 cells after synthesis (57,848 against run 11's
57,509, as the sign-off's size check counts them). The frozen start file,
written from run 11's floorplan database by ``scripts/frozen_start.tcl``, was
rebuilt from a floorplan stage built at
release 1.0's commit ``359a11c`` and came out byte for byte the same. The
frozen check passed on run 11's final database and failed on a copy of it
with one pad moved 20 um::

   fail pins: 1 changes: in_data[0] (was TopMetal2 70.0 337.0 140.0 407.0, is TopMetal2 70.0 317.0 140.0 387.0)

Synthesis to detailed routing
-----------------------------

Worst setup and hold slack in ns, from each stage's own timing:

.. list-table::
   :header-rows: 1

   * - stage
     - run 11
     - run 12
   * - detailed placement
     - +0.014 / -0.620
     - -0.091 / -0.621
   * - clock tree
     - -0.530 / -1.645
     - -0.806 / -1.464
   * - repair, func
     - +0.061 / +0.040
     - -0.019 / +0.044
   * - global routes, repaired, antennas and hold
     - -0.426 / +0.042
     - -0.230 / +0.089
   * - detailed routing (wire, vias, violations)
     - 3,937,290 um, 452,804, 0
     - 4,011,303 um, 459,629, 0
   * - routed extraction before the ECO
     - -0.156 / -0.078
     - -0.545 / -0.012

The worst path after the repair on placement was already a read of the
differential-state SRAM's port B by its BIST collar
(``u_core.u_diff_collar.captured[12]``, -0.022 ns). The clock tree stage's
port-register line read the ``clk`` port registers up to 0.610 ns before the
mean of 3.910 ns (run 11: 0.240 ns before 3.684 ns).

A late macro clock
------------------

The routed extraction read 27 of the collar's registers short of setup, by
up to 0.152 ns, behind the transposer's worst path::

   Startpoint: u_core.u_diff_sram.macro
   Endpoint: u_core.u_diff_collar.captured[12]$_DFFE_PP_
                             4.63    4.63   clock network delay (propagated)
          0.11    7.88   12.51 ^ u_core.u_diff_sram.macro/B_DOUT[12] (RM_IHPSG13_2P_1024x32_c2_bm_bist)
                             3.55   12.98   clock network delay (propagated)
                                    -0.15   slack (VIOLATED)

Port B of that SRAM is clocked through a gate of its own. On the routed
extraction the capture arrivals at slow read its clock at the macro at
4.14 ns and at the collar's registers at 3.55 ns, 0.59 ns apart. On the clock
tree stage's database the two read 3.66 and 3.18 ns in run 12, and 3.40 and
3.40 ns in run 11 (placement parasitics, a short probe script that is not
kept). The data path after the macro is two gates, so the func ECO could only
resize, and it ended at -0.152 ns. In run 11 the same registers were not among
the 20 worst endpoints.

The func ECO now gives each register whose setup slack from a macro output is
under 0.05 ns a chain of ``sg13g2_buf_2`` on its clock pin, in clusters of at
most 8 registers on one clock net, about 0.12 ns a buffer, to bring it 0.10 ns
over (``flow/scripts/eco.tcl``). In run 12b the stage printed::

   delayed 3 registers on clknet_leaf_112_core_clk_regs by 3 buffers, the worst 0.252 ns short of a 0.10 ns slack
   ...
   32 registers after macro outputs delayed with 16 buffers

and its own figure rose to +0.045 ns. The shift ECO then repaired a shift
hold miss of -0.333 ns with 32 cells.

An optimistic first pass
------------------------

The extraction of the filled layout read -0.505 ns, and sign-off agreed::

   fail setup/func/slow_1p08V_125C: -0.50463 ns (at least 0), u_core.u_transposer.bit_index[1]$_DFFE_PN0P_/Q to u_core.u_transposer.rot_data[19]$_DFFE_PP_/D; 10 of 16478 endpoints miss, by 2.151 ns in all

The same figure is read on the extraction of the func ECO's own routes, so it
comes from that stage. Its ``repair_design`` put 44 buffers on 68 nets and
timed them on wire-load models (EST-0027). One of them, ``fanout33175``, an
``sg13g2_buf_1``, drives 0.25 pF on the transposer's path with a slew of
1.58 ns, and the same path passes a placement buffer of that size driving
0.22 pF::

     8    0.25    1.58    1.29    8.03 ^ fanout33175/X (sg13g2_buf_1)
     1    0.22    1.37    1.06   11.33 ^ place25585/X (sg13g2_buf_1)

The flow now runs a second func pass (``13_eco_func2``), which extracts the
first pass's routes and repairs setup and hold again, without
``repair_design`` or the clock delays. In run 12e it started from -0.505 ns
and ended at +0.045 ns by resizing three cells.

Sign-off
--------

Run 12b's whole sign-off run ended::

   SIGNOFF FAIL brc_chip (not signed off): 25 passed; failed: slack, clocks, electrical; open: mutants, routing; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - verdict
     - checks
   * - PASS
     - lock, design, size, structure, bench (16 of 16), placement, equiv,
       crossings, antenna, parasitics, corners, frozen (3 of 3), constrained,
       sdc, exceptions, coverage, grid, gatesim (22 of 22), power, macros,
       ir, rtl, lvs (27 of 27), drc (3 of 3), goals
   * - FAIL
     - slack (55 of 57), electrical (22 of 28), clocks (25 of 27)
   * - OPEN, listed in ``signoff/pending``
     - mutants (1 of 2), routing (5 of 6, the ``top_layer`` tool row)
   * - N/A
     - rebuilt, levels, faults, record (21 figures written to
       ``runs/signoff.csv``, not compared)

The misses::

   fail setup/func/slow_1p08V_125C: -0.50463 ns (at least 0), u_core.u_transposer.bit_index[1]$_DFFE_PN0P_/Q to u_core.u_transposer.rot_data[19]$_DFFE_PP_/D; 10 of 16478 endpoints miss, by 2.151 ns in all
   fail slew/func/slow_1p08V_125C: 3 pins over; worst u_core.g_band[1].u_sram.macro/A_BIST_DIN[33] 0.6067 ns (at most 0.5952), u_core.g_band[1].u_sram.macro/A_BIST_DIN[32] 0.6067 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_core.g_band[0].u_sram.macro/A_DOUT[29] 71.56 fF (at most 64), u_core.g_band[1].u_sram.macro/A_DOUT[26] 68.2 fF (at most 64)
   fail port_skew/func/slow_1p08V_125C/clk: 0.73429 ns (at most 0.5), u_core.u_tx_port.out_valid$_DFFE_PN0P_/CLK at 3.88, mean 4.615; 18 of 18 port registers over

The same misses stand in shift and bist, the setup one in bist only. The
run's ``--record`` wrote its figures to the clone's ``runs/signoff.csv``; they
are not committed, because the layout is not closed, and the committed file
keeps run 11's.

Run 12e, the second func pass, judged by the sign-off's slack, electrical and
clocks checks alone (``-D flow_dir`` on its build)::

   PASS  slack        57 of 57 items passed, 139 s
   FAIL  electrical   22 of 28 items passed, 139 s
           fail slew/func/slow_1p08V_125C: 5 pins over; worst u_core.g_band[1].u_sram.macro/A_BIST_DIN[33] 0.6033 ns (at most 0.5952), ...
           fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_core.g_band[1].u_sram.macro/A_DOUT[26] 68.39 fF (at most 64), u_core.g_band[0].u_sram.macro/A_DOUT[17] 67.49 fF (at most 64)
   FAIL  clocks       25 of 27 items passed, 259 s
           fail port_skew/func/slow_1p08V_125C/clk: 0.73242 ns (at most 0.5), u_core.u_tx_port.out_valid$_DFFE_PN0P_/CLK at 3.882, mean 4.614; 18 of 18 port registers over

Timing of run 12e, from the sign-off command's own extraction and timer
(worst slack in ns):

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
     - +0.028
     - +3.680
     - +5.628
     - +0.068
     - +0.082
     - +0.074
   * - shift
     - +11.248
     - +15.946
     - +18.408
     - +0.068
     - +0.048
     - +0.036
   * - bist
     - +0.028
     - +3.680
     - +5.628
     - +0.068
     - +0.082
     - +0.074

The worst paths of run 12e::

   func and bist, setup, slow
   Startpoint: u_core.g_band[1].u_sram.macro
   Endpoint: u_core.g_band[1].u_collar.captured[33]$_DFFE_PP_
                                          12.8682   data required time
                                         -12.8403   data arrival time
                                           0.0279   slack (MET)

   func and bist, hold, slow
   Startpoint: u_core.u_diff_encoder.coder.event_mem[11][7]$_DFFE_PP_
   Endpoint: u_core.u_diff_encoder.coder.event_mem[8][3]$_DFFE_PP_
                                           5.4320   data required time
                                          -5.5000   data arrival time
                                           0.0680   slack (MET)

   shift, hold, fast
   Startpoint: u_core.u_regfile.response_data[29]$_DFFE_PN0P_
   Endpoint: u_core.u_ring_port.shift[29]$_DFFE_PN0P_
                                           2.1160   data required time
                                          -2.1519   data arrival time
                                           0.0359   slack (MET)

   shift, setup, slow
   Startpoint: u_core.u_tx_port.out_data[6]$_DFFE_PN0P_
   Endpoint: out_data[6] (output port clocked by clk)
                                          23.7000   data required time
                                         -12.4519   data arrival time
                                          11.2481   slack (MET)

What is still open, and why
---------------------------

SRAM loads and slews. The electrical ECO put a buffer beside each SRAM output
that its extraction read over 64 fF, as in run 11, but the legalizer found no
free site near some of the pins. The buffer for
``u_core.g_band[0].u_sram.macro/A_DOUT[29]``, asked for at (1476.2, 971.4) um,
stands at (1239.8, 1031.9) um in run 12b's final database, so the pin still
drives about 300 um of wire (71.56 fF). The three or five ``A_BIST_DIN`` slews
of ``g_band[1]`` are 1% to 2% over, on the BIST collar's write-data nets. Both
need room beside the band-buffer pins, or a driver placed before the
legalization; neither has been tried.

Port registers. The clock tree of run 12 puts the ``clk`` mean 0.23 ns later
than run 11's (3.910 against 3.684 ns at the tree stage), while the output
port's registers stay early, and no stage after the tree moves them: 0.734 ns
from the mean at sign-off, against 0.5 ns (run 11: within 0.246 ns, by the
project's own check). The tree stage reports this line but does not fail on
it. The next layout needs the port registers' clocks set against the mean at
the tree stage, for instance with the same clock-pin delay that the func ECO
now gives late macro read registers.

Utilization. ``scripts/signoff_checks.sh`` read 53.06% of the frozen core,
above the window of 51 to 53% (run 11: 52.91%). The cell area grew by
7,653 um2 to 1.092 mm2: the decoder's 339 cells and the ECO buffers (16 clock
delays, 22 electrical). The outline is frozen, so the next layout has to give
the area back in cells. The other own checks of run 12b passed: spares
(1.92%, 200.0 um), decap (74.4%), TopMetal2 spacing, pinout, scan shift and
its cut-link check, BIST on the final netlist, and BIST power (43.51 mW for
the worst group, 0.41 of the workload's 105.78 mW; run 11: 43.05 mW).

IR drop. The worst VSS point moved, and VSS reads 0.87% (10.4 mV) against run
11's 0.75%, still within 1.6%; VDD improved to 0.48%. The average drops are
the same (3.17 and 6.2 mV). The worst VSS point of run 12b is the clock trunk
buffer ``clkbuf_4_1_1_core_clk_regs`` at (1940.4, 1330.9) um, where run 11's
was a filler at (1129.2, 1474.2) um.

Power rose by 0.5 mW to 105.78 mW, 0.47 of it in the clock tree (53.40 mW).
The frozen check passed on run 12b: pins, pin order and outline are release
1.0's.

A clean checkout of the final commit, built by one ``make signoff``, has not
been run, so release 1.1 has no release run yet.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 11 (release 1.0)
     - run 12b
     - run 12e
   * - full-width typical line (bench ``test=copy``)
     - 88 cycles
     - 80.0 cycles
     - same netlist as 12b's RTL
   * - cells after synthesis
     - 57,509 (43,684 logic)
     - 57,848 (44,012 logic)
     -
   * - cell area
     - 1.084 mm2
     - 1.092 mm2
     -
   * - workload power (typical)
     - 105.29 mW
     - 105.78 mW (clock 53.40)
     - not run
   * - worst setup, slow (func and bist)
     - +0.067 ns
     - -0.505 ns
     - +0.028 ns
   * - worst hold (all modes)
     - +0.041 ns
     - +0.036 ns (shift, fast)
     - +0.036 ns (shift, fast)
   * - IR drop, VDD / VSS
     - 0.56% / 0.75%
     - 0.48% / 0.87%
     - not run
   * - ``clk`` skew, slow (sign-off's figure)
     - 1.978 ns
     - 2.210 ns
     - 2.209 ns
   * - ``clk`` registers' arrivals, slow (``scripts/check_clocks.tcl``)
     - 3.889 to 5.966 ns
     - 3.970 to 6.291 ns
     - not run
   * - ``clk`` port registers from the mean
     - within 0.246 ns
     - 0.734 ns
     - 0.732 ns

Time
----

On the same machine as run 11, at 10 threads: synthesis to global routing 26
minutes, decap and detailed routing 35. Run 12b at 12 threads: func ECO 13
minutes, shift ECO 14, electrical ECO 14, fill to GDS 7, the whole sign-off
run 80 (DRC 79 of it), the project's own checks about 20; the continued
``make signoff`` took 146 minutes. Run 12e ran on a
loaded machine at 6 threads: second func pass 11 minutes, shift 22,
electrical 23.

Run 13 (runs/r13_release_1_1.rst) is release 1.1's release run: it rebuilt
these stages from empty, byte for byte the same to detailed routing, and
closed the misses above with three changes to the routed ECO.
