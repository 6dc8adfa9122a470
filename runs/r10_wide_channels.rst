Run 10: wide pin channels, the gated datapath clock, and release 1.0
====================================================================

Run 10 builds the RTL with the datapath clock gate (``10fccdc``) on the frozen
outline with 120 um pin channels between the facing band SRAMs, on 8 threads.
Its first attempt (10a) reached the timing repair on the global routes with
the shift constraints of ``3279fd7``; the second restarted at the shift hold
repair with those of ``d315548``, which hold the functional inputs static in
shift.

Clock tree with the gate on the pad's net
-----------------------------------------

After the tree is built, the gate's clock pin moves onto the clock pad's own
net and the gate beside the pad::

   datapath clock gate on core_clk at 1530.975 372.88 um
   u_core.g_band\[2\].u_sram.macro   A_CLK 3.100 ns, read registers 3.627 to 3.932 ns, macro late by -0.527 ns
   u_core.u_diff_sram.macro         A_CLK 3.398 ns, read registers 3.638 to 3.710 ns, macro late by -0.240 ns
   tree worst setup slack -0.530 ns, worst hold slack -1.645 ns

Every SRAM clock arrives before its read registers, as the tree stage
requires, and the tree misses less than run 9's tree without the gate
(-0.842 / -1.773 ns). ``report_clock_skew`` now reads 3.69 ns for ``clk``,
from the gate's own enable register against the gate's early clock pin; that
pair has 3.3 ns of setup slack. The tree stage's line "clock pins over 150 ps"
counts every pin over its limit, pads included (80), not clock pins alone; it
is to be narrowed to clock pins.

Shift and func on one path
--------------------------

In 10a, timed against ``clk`` with no minimum delay in shift, ``out_ready``
took seven delay cells (about 4.5 ns) from the hold repair, and the same path
then missed func setup behind ``out_clk``'s 8.5 ns budget::

   Startpoint: out_ready (input port clocked by out_clk)
   Endpoint: u_core.u_tx_port.out_valid$_DFFE_PN0P_
                                -2.15   slack (VIOLATED)

The repair on the routes, which may not remove buffers, spent over 25 minutes
on it and its 258 endpoints. In shift every register that a functional input
reaches takes its scan input, so the shift constraints now hold those inputs
at 0 by case analysis, as the test program must. The early sign-off run passes
``sdc``, ``constrained`` and ``exceptions`` with it, and the same path now has
+2.30 ns at placement.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS, slow (ns)
     - worst hold (ns)
     - notes
   * - detailed placement
     - +0.014
     - -0.620
     - 49% utilization
   * - clock tree
     - -0.530
     - -1.645
     - gate on the pad's net
   * - repair, func
     - +0.061
     - +0.040
     - 1,017 hold buffers, 52% utilization
   * - repair, shift hold
     -
     - +0.061
     - 8 hold buffers
   * - hold check, six modes and corners
     -
     - +0.017 (func and bist, fast)
     - shift +0.061 at fast, +0.197 at slow
   * - spares
     -
     -
     - 155 groups, farthest point 194.8 um
   * - global routing, before repair
     - -0.492
     -
     - no overflow, 5.23 m of wire; 2,624 SRAM diodes
   * - global routing, repaired
     - -0.239
     - -0.011
     - 41 endpoints, TNS -3.6 ns; 30 buffers, 39 resized; the incremental routes ended congested

The placement and tree figures are the flow's own, on the fitted wire values
of run 9. The setup repair on the global routes took about 40 minutes for
1,200 iterations, against a few minutes in run 7 on the platform's values::

       0* | ... |   -0.492 |  -6.8 |  -30.8 | 153 | u_core.u_base_encoder.coder.code_value\[8\]$_DFFE_PN0P_/D
    final | ... |   -0.239 |  -0.5 |   -3.6 |  41 | u_core.u_diff_encoder.w...
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
       final | ... |  -0.011 |  -0.011 | u_core.g_band[1].u_collar.data_q$_DFF_PN0_/D

The stage then stopped at its last timing report::

   [INFO GRT-0302] Inserted 90 jumpers for 76 nets.
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

A second pass of the stage with diode-only antenna repair (423 diodes, no
jumpers) repeated the same figures and stopped on the same error, so the
jumpers are not its cause. In both passes each incremental route after a
repair ended with ``GRT-0115`` (routing finished with congestion).

Global routing split in two stages
----------------------------------

The incremental routes after a repair run none of the extra iterations that
clear overflow, so the repairs' few hundred new buffers left congestion that
the first route had cleared. The stage is now two (commits ``b317caa`` and ``8f487b8``):

* ``11_grepair.odb`` (``global_route.tcl``): the first route, the design and
  timing repairs on it, their incremental routes, and the database written
  there;
* ``11_groute.odb`` (``antenna_route.tcl``): a whole fresh route of the
  repaired design, antenna repair on it, a hold repair with 0.1 ns of margin,
  its incremental route, and the timing report.

Three passes of the split stages decided it:

.. list-table::
   :header-rows: 1

   * - pass
     - change
     - result
   * - repairs, ``-max_iterations 800``
     - bound the setup repair to save time
     - stopped at move 880 with WNS -5.145 ns and TNS -507.4 ns: a bound
       reached in the middle of a pass leaves its moves half made. The bound
       was taken out, and the repair again ends at -0.239 ns after its 1,200
       moves, as before.
   * - route, antennas, route again
     - a fresh route after antenna repair, for clean guides
     - antenna repair ended with 0 violations (77 jumpers, 231 diodes), but
       the second fresh route dropped the jumpers: 98 net violations again,
       setup -0.351 ns; the hold checks on placement estimates failed in func
       and bist by up to 0.024 ns at SRAM address inputs
   * - route, antennas, hold repair
     - no second route; hold repaired on the fresh routes with 0.1 ns margin
     - no overflow on the fresh route (5.247 m); antenna repair to 0
       violations; 9 nets left after the hold buffers' incremental route, for
       the detailed router's antenna repair; setup -0.426 ns (TNS -14.66 ns),
       hold +0.042 ns; all six hold checks pass

The hold checks of the last pass, on placement estimates::

   hold func fast worst slack 0.052 ns
   hold shift slow worst slack 0.197 ns
   hold shift fast worst slack 0.061 ns
   hold bist slow worst slack 0.180 ns
   hold bist fast worst slack 0.052 ns
   hold func slow worst slack 0.180 ns

The worst setup paths on the fresh routes, before the hold buffers, run from
the decoder's ``last_word`` to the band buffer's SRAM address registers
(-0.35 ns) and inside the differential encoder (``stage2_match`` to
``write0_word``, -0.32 ns), both left for the routed ECO.

Detailed routing, ECO, fill and GDS
-----------------------------------

``make -f flow/Makefile final`` took the global routes on from there, on 14
threads, with the flow of commit ``dde070b``; every stage's input checksums
match that commit. Decap to GDS took 1 hour 50 minutes: detailed routing
54 minutes (0 violations, then one antenna round on 23 nets), the ECO in func
26, the ECO in shift 16, fill and extraction 4, the GDS 9.

The ECO's own extraction (the kit's rules, capacitance times 1.12 at slow)
read the routes before any ECO at -0.156 ns setup and -0.078 ns hold::

   routed worst setup slack -0.156 ns, worst hold slack -0.078 ns
       0* | ... |   -0.156 |  -0.3 |  -0.6 |  24 | u_core.u_band_buffer.sram_addr\[24\]$_DFF_P_/D
    final | ... |    0.068 |   0.0 |   0.0 |   0 | u_core.g_band\[1\].u_collar.captured\[3\]$_DFFE_PP_/D

The ECO in func took setup to +0.068 ns with 8 cells resized and hold to
+0.051 ns; the ECO in shift added 23 hold buffers for a shift miss of
-0.237 ns (``event_mem`` scan inputs). All six hold checks on the final
extraction pass (worst +0.043 ns, shift at slow).

Correlation: the global routes read -0.426 ns after their last repair, and
the routed extraction with sign-off's rules and scaling read -0.156 ns on the
same netlist before the ECO: 0.27 ns apart, with the estimate on the safe
side. In run 7 the global routes had read 2.15 ns better than sign-off.

The whole sign-off run
----------------------

``make signoff THREADS=11`` wrote the views and ran
``signoff run signoff/brc_chip.toml -j 11 --record`` on ``final.odb``,
``final.gds`` and the synthesized netlist.

Timing, from the sign-off command's own extraction and timer (worst slack in
ns, every mode at every corner):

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
     - +0.062
     - +3.688
     - +5.648
     - +0.057
     - +0.040
     - +0.050
   * - shift
     - +10.834
     - +15.707
     - +18.270
     - +0.043
     - +0.049
     - +0.042
   * - bist
     - +0.062
     - +3.688
     - +5.648
     - +0.057
     - +0.040
     - +0.050

The worst paths, as the sign-off timer gives them::

   func and bist, setup, slow
   Startpoint: u_core.g_band[1].u_sram.macro
   Endpoint: u_core.g_band[1].u_collar.captured[3]$_DFFE_PP_
                                        12.4752   data required time
                                       -12.4133   data arrival time
                                         0.0619   slack (MET)

   shift, hold, fast
   Startpoint: u_core.u_regfile.response_data[22]$_DFFE_PN0P_
   Endpoint: u_core.u_ring_port.shift[20]$_DFFE_PN0P_
                                         2.0387   data required time
                                        -2.0805   data arrival time
                                         0.0419   slack (MET)

   func, hold, typical
   Startpoint: u_core.u_band_buffer.sram_din[76]$_DFFE_PP_
   Endpoint: u_core.g_band[1].u_sram.macro
                                         3.3870   data required time
                                        -3.4272   data arrival time
                                         0.0402   slack (MET)

The run's verdicts, check by check:

.. list-table::
   :header-rows: 1

   * - verdict
     - checks
   * - PASS
     - lock, design, size, structure, placement, bench (15 of 15), antenna,
       equiv, crossings, coverage, parasitics, corners, grid, exceptions,
       constrained, sdc, gatesim, power, macros, rtl, goals
   * - FAIL on a stale pending row only
     - slack (57 of 58), clocks (27 of 28), ir (2 of 3), lvs (27 of 28),
       record (0 of 1): each item of its own passed, and the one that failed
       was "nothing fails under the pending row ...: remove the row"
   * - OPEN
     - electrical (16 of 28), mutants (1 of 2), routing (5 of 6, the
       ``top_layer`` tool row), drc (3 of 4)
   * - N/A
     - frozen, rebuilt, levels, faults

The last line::

   SIGNOFF FAIL brc_chip (not signed off): 21 passed; failed: ir, lvs, slack, clocks, record; open: mutants, routing, drc, electrical; not applicable: frozen, rebuilt, levels, faults

The stale rows are removed with this record, so the same layout now leaves
drc, electrical, mutants and the routing tool row open. The whole run took
2 hours 35 minutes on 11 cores, DRC most of it.

DRC, the one rule left::

   fail rule/Slt.c.TM2: 3 of 'Max. TopMetal2 width without requiring a slit = 30.00' at (1670.00, 312.19) in brc_chip, (458.00, 2560.21) in brc_chip, (2594.00, 2560.21) in brc_chip
   note: not counted: 958 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

The three places are the TopMetal2 joins that ``pdn.tcl`` draws from the
south and the two north VDD pads to the core ring, 65 um wide (the east and
west ones are 27.5 um)::

   joined u_pad_north_vdd0 on the north side, 65.0 um wide
   joined u_pad_north_vdd1 on the north side, 65.0 um wide
   joined u_pad_south_vdd0 on the south side, 65.0 um wide

Every minimum-area, Metal1, well, implant and fill-density marker of run 7 is
gone. IR drop, which those joins were drawn for, reads VDD 0.56% and VSS
0.75% (run 7: VDD 1.643%).

Other figures of the run (``runs/signoff.csv``): workload power 105.29 mW at
typical (clock tree 52.93, sequential 30.79, SRAM macros 11.18, pads 7.20,
combinational 3.20), 57,509 cells after synthesis, 3.94 m of wire, 53,824
timed endpoints.

The project's own checks (``scripts/signoff_checks.sh``), all passing:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - utilization
     - 2,660,859 um2 of cells and macros in the 5,029,226 um2 core, 52.91%
   * - spares
     - 155 groups, 1.92% of the cell area, farthest point 199.9 um
   * - decap
     - 74.5% of the empty row sites
   * - clocks, slow and fast
     - port registers within 0.246 ns (slow) and 0.102 ns (fast) of the mean;
       ``clk`` registers from 3.889 to 5.964 ns at slow
   * - TopMetal2 spacing
     - closest 5.000 um over 164 pairs
   * - pinout
     - doc/pinout.rst matches the database
   * - scan shift and cut link
     - 4 chains of 1,922 to 1,923 flip-flops; the cut copy fails as it should
   * - BIST and planted fault
     - done after 30,253 cycles; the fault reports mask bit 22
   * - BIST power
     - 43.049 mW for the worst group, 0.41 of the workload's 105.286 mW

The ``clk`` tree spreads over 2.075 ns at slow, against 0.659 ns in run 7.
The gated datapath registers hang below the gate on the clock pad's net and
the rest on the tree; timing is met across the spread, but the tree's power
rose by 8 mW. Balancing the two is work for the next layout.

Electrical, left open by this run::

   fail slew/func/slow_1p08V_125C: 6 pins over; worst u_core.u_diff_sram.macro/B_BIST_MEN 0.7166 ns (at most 0.5952), u_core.g_band[2].u_sram.macro/A_MEN 0.6654 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 17 pins over; worst u_core.u_band_buffer.read_data[88]$_DFF_P_/Q 394.4 fF (at most 300), _73293_/Y 381.7 fF (at most 300)

Eleven of the 17 capacitance pins are band and decoder SRAM outputs
(``A_DOUT``) over the macro's own 64 fF limit, on nets of several hundred um;
six are cell outputs over 300 fF, the worst an ``sdfrbpq_1`` driving 850 um.
The six slew pins are four SRAM enable inputs, behind ``inv_1`` and
``nor2b_1`` gates whose own inputs come late from hold delay cells, and two
loads of the 850 um net. The timing ECO's ``repair_design`` found them on the
extracted parasitics, but timed each net it rebuilt on wire-load models::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0036] Found 19 capacitance violations.
   [INFO RSZ-0038] Inserted 27 buffers in 45 nets.

and sign-off then read the same values on those pins.

Run 10e: an electrical ECO on run 10's routes
---------------------------------------------

``flow/scripts/eco_electrical.tcl`` repairs each pin that the extraction
reads over its limit at slow, by hand: a ``buf_4`` beside each SRAM output
over its limit, the next stronger cell of the same function at each other
driver, and for a slew miss, a stronger driver for the net and for that
driver's own inputs where their slew is over 1 ns. Clock nets and tie cells
are left alone. It ran in ``build/flow_e`` on run 10's ``13_eco.odb``, and
fill and extraction followed (``fill.tcl``)::

   before: 6 slew and 17 capacitance pins over at slow, pads left out
   upsized 13 cells, inserted 11 buffers
   24 cells new or resized
   cleared the wires of 41 nets

Its detailed routing ended with 0 violations and no antenna violation. The
sign-off command judged it on ``--only electrical,slack,clocks``, with the
GDS of run 10 in place (no GDS was written for 10e)::

   FAIL  electrical   28 of 29 items passed, 292 s
           fail pending/*: nothing fails under the pending row brc_chip:electrical: remove the row
   FAIL  slack        57 of 58 items passed, 292 s
   FAIL  clocks       27 of 28 items passed, 511 s

Each of the three fails only on its stale pending row: every electrical,
slack and clock item passes. Two earlier tries of the script were stopped
before routing: the first upsized or buffered the driver of every input,
because it read the slew property in the wrong unit (it buffered a clock
leaf buffer and a tie cell), and the second gave each SRAM only one buffer,
because it counted a macro as done after its first pin.

The script was committed with the release as it ran, but it is not a stage
of the release's flow, which keeps run 10's stages. The commit after the
release puts it after the shift ECO (``13_eco_shift.odb`` to ``13_eco.odb``),
with the steps that it shares with the timing ECO moved into
``flow/scripts/eco_common.tcl``; that version was run once more on run 10's
routes: it made the same edits (24 cells new or resized, 41 nets cleared) and its detailed routing went through the same violation counts (263, 19, 7, 0) to a routed database. The refactored timing ECO in shift, run on run 10's ``13_eco_func.odb``, made run 10's 23 changes and routed through 34, 20, 18, 1, 1 and 0 violations, as run 10's shift ECO did. Run 10e's database is not the release, and no
whole sign-off run has been made on it.

Not run
-------

The layout was not rebuilt from a clean checkout for the release; it was
built in a kept build folder whose stage input checksums match ``dde070b``.
Run 10e has no GDS, DRC, LVS or whole sign-off run.
