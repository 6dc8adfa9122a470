Run 18: the release run of release 1.3
======================================

Run 18 builds release 1.3, the ECO-ready base: spare groups with two scan
flip-flops and two antenna diodes each, on the ungated tree and the scan
chains, and the ID register's revision byte from kept tie cells
(``doc/floorplan.rst``, Spare cells and metal revision; review rows F1 to F5
in ``doc/design_review.rst``). It was started in a fresh clone of main at
commit ``19b415b``, with an empty build folder, by one command::

   make signoff THREADS=12 RUN_NAME="run 18, the release run of release 1.3"

It ran from 22:17 to 01:45: synthesis to the views in 1 hour 36 minutes, the
sign-off command in 1 hour 30 minutes (DRC 5,450 s) and the project's own
checks in 22 minutes. Every stage is the third development build's of run 17's
record, byte for byte: the tree stage's database has MD5 ``e152a69c4e1a...``
and the final database ``5d3fc9b77f3f...`` in both.

The sign-off command ended ``SIGNOFF FAIL`` on one check, the clock-domain
crossings, which found the input FIFO's read pointer under a register name
that the crossing list did not hold. The layout itself meets every release
1.3 target, and every other check passed or is open on a listed row. The
crossing list was corrected after the run (below). The sign-off command run
again on run 18's unchanged build then ended ``SIGNOFF OPEN`` with only the
mutants and routing tool rows open, but that is not a release run from a
clean checkout, so release 1.3 is built and not signed off.

Spare plan as built
-------------------

``flow/scripts/spares.tcl`` right after global placement, and
``scripts/check_spares.tcl`` on the final layout::

   group of 17 cells, 272 um2, 87.4 um wide
   seeded 7 groups along the pin side of the 685.5 x 385.4 um macro at (2016, 416), 8.5 um past each
   83 groups, farthest sampled point 199.9 um from a group
   placed 83 groups, 13 of them in opened halos, 166 spare flip-flops

   PASS spare_distance: farthest point (2210, 613) is 199.9 um from a group, 0 of 50525 points beyond 200 um
   PASS spare_flop_distance: farthest point (770, 1333) is 212.5 um from a spare flip-flop, 99 of 50525 points beyond 200 um; every group holds a free flip-flop
   PASS spare_area: 2.28% of 989175 um2 of cells (1.8 to 2.5%)
   PASS spare_groups: every group holds a free flip-flop, a free gate and two diodes
   PASS spare_clock: 166 spare flip-flops on the ungated tree from core_clk, 16 to 19 stages
   PASS spare_chains: chains of 1969, 1969, 1968, 1968 (7874 of 7874 scan flip-flops), every spare flip-flop on one
   PASS spare_revision: ID[7:0] = 0x01 from the kept tie cells, pairs at most 8.6 um apart

Every group holds a spare flip-flop, so the target on groups is met by the
first of its two forms; 99 sampled points lie more than 200 um from a spare
flip-flop, which the target does not require. ``doc/spares.png`` marks the
groups and the revision cells (``make spares-picture`` on run 18's final
database).

The tree stage
--------------

The tree stage moved 10 groups of loads that it had left behind a macro to
other nets of the same root (8 through a buffer), fed one branch round the
macros and removed one buffer that the moves left without loads. At slow on
placement estimates::

   clk registers 7466, 2.759 to 3.076 ns at slow, spread 0.318 ns   (run 16: 7300, 2.729 to 3.001, 0.272)
   register clock pins by cells from the pad: 14 7 15 3408 16 2776 17 911 18 374 19 398
   clock network power at slow, free-running: 21.26 mW   (run 16: 20.41 mW)
   clk 7295 registers, mean arrival 2.637 ns, 17 port registers, worst offset -0.039 ns (limit 0.30)

Equivalence and the RTL match on a netlist with the spare flip-flops and the
revision cells were checked before the release run on the tree stage of run
17's development build (run 17's record, Early checks). Run 18's sign-off run
checked both on the final netlist: equivalence with 7,719 of 7,719 registers'
next states and the RTL match with 7,891 of 7,891 proved.

Count of release 1.4's change
-----------------------------

``scripts/eco_fit.tcl`` on run 18's tree stage (the ``eco_fit`` check of
``scripts/signoff_checks.sh``) derives the band-closed interrupt gate by gate
from register names and counts it against the groups within 400 um of the
register file's registers::

   within reach, radius 400 um from the centroid: 7 of 83 groups (24, 30, 38, 40, 43, 59, 66)
   group 24    56.1 um away, takes xor2_1, nand2_1, nor2_1, inv_2, nand3_1, a21o_1, sdfrbpq_1, and2_1, a22oi_1; keeps 1 flip-flops and 3 gates
   group 38   243.1 um away, takes nor3_1, nand3_1, mux2_1, sdfrbpq_1, nor2_1, a21o_1; keeps 1 flip-flops and 6 gates
   group 43   271.3 um away, takes nor2_1; keeps 2 flip-flops and 10 gates
   group 59   203.8 um away, takes a21o_1; keeps 2 flip-flops and 10 gates
   PASS eco_fit: 2 flip-flops and 15 gates from 4 groups within 400 um, 0 substitutes, every group drawn from keeps a flip-flop and a logic gate, farthest cell irq_next 263.1 um from its nets

Sign-off
--------

The whole sign-off run's last line::

   SIGNOFF FAIL brc_chip (not signed off): 27 passed; failed: crossings; open: mutants, routing; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - verdict
     - checks
   * - PASS
     - lock, design, size, structure, placement, antenna, bench (16 of 16),
       equiv, coverage, parasitics, electrical (28 of 28), slack (57 of 57),
       corners, frozen (3 of 3), clocks (27 of 27), constrained, exceptions,
       sdc, grid, gatesim (22 of 22), macros, power, ir, rtl, lvs (27 of 27),
       drc (3 of 3), goals
   * - FAIL
     - crossings (10 of 12)
   * - OPEN, listed in ``signoff/pending``
     - mutants (23 of 30 caught, 76.7%, bar 85%, the same seven survivors as
       run 16), routing (5 of 6, the ``top_layer`` tool row)
   * - N/A
     - rebuilt, levels, faults, record (21 figures written to
       ``runs/signoff.csv``, not compared)

The crossing check failed in ``func`` and ``bist``::

   fail unlisted/func: 1 crossings with no [[crossing]] entry: u_core.u_rx_port.fifo.rd_bin[4] (clk) to u_core.u_rx_port.fifo.rd_pointer_sync.bit_sync[4].stage1 (in_clk).

The read pointer's top bit is the same in its Gray and binary forms, so
synthesis keeps one register for ``rd_gray[4]`` and ``rd_bin[4]``. Run 16's
netlist named it ``rd_gray[4]``, which the crossing list's synchronizer entry
covers. Release 1.3's RTL change (the revision wrapper) changed synthesis's
order, and run 18's netlist names it ``rd_bin[4]``; the write side kept
``wr_gray[4]``. The bit still passes through its two-stage synchronizer, and
nothing in the logic changed. The entry in ``signoff/brc_chip.common.toml``
now names ``rd_bin[4]`` with that reason. The crossing check run again on run
18's unchanged build (``signoff run signoff/brc_chip.toml --only crossings -D
flow_dir=...``) passes 12 of 12. The partial trials of the development builds
had not included this check, and the fault came to light only in the whole
run.

The whole sign-off command was then run again on run 18's unchanged build
from commit ``15557f5`` (``-D flow_dir=...``, 8 jobs, without ``--record``),
beside the metal change's trial, and ended::

   SIGNOFF OPEN brc_chip (not signed off): 29 passed; open: mutants, routing; not applicable: rebuilt, levels, faults

Its record check held all 23 recorded figures within 2% of run 18's rows in
``runs/signoff.csv``. This is a second judgement of run 18's layout, not a
release run from a clean checkout.

The routing check's tool row was run again within run 18's whole run and
counts the same 58 bond-pad pins on TopMetal2, with 0 um of routed TopMetal1
and TopMetal2 wire in the router's report. The check that stands in for it,
``routing_layers``, had been run by ``scripts/check_floorplan.tcl`` on placed
databases only, where no net has a wire; on a routed database it would have
stopped on a ``dbWire`` method that this OpenROAD does not have. It now reads
the wire shapes through the path iterator, runs as ``scripts/check_routing.tcl``
on each final layout in ``scripts/signoff_checks.sh``, passes on run 18's
(``58418 routed signal nets on Metal2 to Metal5, 0 signal shapes above
Metal5``) and fails on a copy with one TopMetal1 segment added.

Timing, from the sign-off command's own extraction and timer (worst slack in
ns; run 16's in brackets):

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
     - +0.333 (+0.224)
     - +3.754 (+3.747)
     - +5.710 (+5.676)
     - +0.149 (+0.117)
     - +0.109 (+0.089)
     - +0.064 (+0.052)
   * - shift
     - +20.764
     - +22.022
     - +22.690
     - +0.230
     - +0.121
     - +0.057
   * - bist
     - +0.333 (+0.224)
     - +3.754
     - +5.710
     - +0.149
     - +0.109
     - +0.064

The worst setup path at slow, in ``func`` and in ``bist`` alike, runs from the
decoder's state register in the west region to a band-buffer address register
under the column's north tap, 62 cells::

   Startpoint: u_core.u_decoder.state[2]$_DFF_PN0_
   Endpoint: u_core.u_band_buffer.sram_addr[36]$_DFF_P_
     5   72.5685    0.0486    0.1595    1.4370 ^ clk_tap_west30711/X (sg13g2_buf_16)
     4   35.2062    0.2370    0.4821    3.3456 ^ u_core.u_decoder.state[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     4  105.7053    0.9952    0.8645    9.3331 v _057390_/X (sg13g2_xor2_1)
     1  103.8800    1.6175    1.7168   11.0499 ^ _057651_/Y (sg13g2_o21ai_1)
                                       11.0742   data arrival time
     4   31.4758    0.0358    0.1538   11.0461 ^ clk_tap_column_north30716/X (sg13g2_buf_16)
                                       11.4070   data required time
                                        0.3329   slack (MET)

Its last two gates drive about 104 fF each, and the ``sg13g2_o21ai_1`` at the
end reaches the register with a slew of 1.62 ns, within the kit's limits
(the electrical check passes) but slow; the routed ECO's margin of 0.2 ns
left it alone. The worst hold paths at fast are scan paths: in ``func`` and
``bist`` from ``spare_67_sdfrbpq_1_1/Q`` to the scan input of the next
register on its chain (+0.064 ns), in ``shift`` from ``scan_in[2]`` to the
first register of its chain (+0.057 ns).

Own checks
----------

``scripts/signoff_checks.sh``, at the end of ``make signoff``::

   checks passed: eco_fit spares decap utilization clocks_slow_func clocks_fast_func clocks_slow_shift clocks_fast_shift tm2_spacing pinout fingerprint scan_sim scan_cut bist_sim bist_power
   checks failed: none
   PASS: every final-layout check passed

``make signoff`` ended with status 1, from the sign-off command's failure.
The clocks check at slow in ``func`` printed the release targets::

   clock_latest          met     latest clk register 3.140 ns (at most 3.5)
   clock_spread          met     clk register spread 0.461 ns, gated and ungated (at most 0.5)
   clock_port_registers  met     port registers within 0.063 ns of their clock mean (at most 0.3), 0 ECO clock delay buffers (none)
   clock_power           met     clock network power 26.41 mW (at most 32)
   setup_margin          met     worst setup +0.333 ns in func, +0.333 ns in bist, slow (at least +0.10)
   hold                  met     worst hold +0.057 ns over 9 modes and corners (at least 0)
   hold repair cells: 550 hold buffers (hold<N>), 51 output delay cells (<port>_hold<stage>)

Utilization now passes: 2,565,810 um2 of cells and macros in the 5,029,226
um2 core is 51.02%, inside the specification's 51.0 to 53.0%, because the
spare groups added 1,411 cells (38,352 um2 of logic area with the revision
cells); its row in ``signoff/pending`` is removed. Decap covers 73.5% of the
empty row sites, TopMetal2 spacing is at least 5 um, the four scan chains
shift and cut on the final netlist with the spare flip-flops on them, and
BIST passes in 30,253 cycles with the planted fault caught (mask bit 22).
BIST power is 42.19 mW in the band0 and band1 window, 0.53 of the workload's
79.38 mW.

Base fingerprint
----------------

The ``fingerprint`` check wrote run 18's base fingerprint, which is
committed as ``signoff/fingerprint/brc_chip_base.txt`` (322,208 instances
and 21 base layers of the GDS). ``scripts/fingerprint.sh --compare`` against
it, after the run:

.. list-table::
   :header-rows: 1

   * - layout compared
     - result
   * - the third development build's final layout, built before run 18
     - ``PASS fingerprint: all 22 items match``
   * - a copy of run 18's final database with ``FILLER_0_4466`` moved by 0.48 um
     - ``FAIL instances: 322208 2ebe757c... committed, 322208 b0eec710... rebuilt``, 1 of 22 items
   * - run 16's final layout (release 1.2)
     - ``FAIL fingerprint: 9 of 22 items differ`` (instances, Activ, GatPoly, Cont, pSD, NWell and others)
   * - the metal revision drawn on the development build (below)
     - ``PASS fingerprint: all 22 items match``

Before and after
----------------

Run 16 against run 18, on each run's final layout and sign-off extraction.
The clock figures are ``scripts/check_clocks.tcl`` and ``make
clock-inventory``; power is the sign-off run's, at typical over the workload
window.

.. list-table::
   :header-rows: 1

   * - figure
     - run 16
     - run 18
   * - spare groups with flip-flops; spare flip-flops on the tree and chains
     - none; none
     - 83 of 83; 166 of 166
   * - spare share of cell area; farthest point from a group
     - 1.95%; 199.8 um
     - 2.28%; 199.9 um
   * - revision bits from kept tie cells
     - none
     - ID[7:0], reading 0x01
   * - cells from the clock pad to a ``clk`` register
     - 13 to 19
     - 14 to 19
   * - clock cells (drivers of clock nets)
     - 1,582 of 45,603 um2
     - 1,620 of 46,416 um2
   * - routed clock wire
     - 232,254 um
     - 251,469 um
   * - ``clk`` registers, slow, ``func``: min, mean, max, spread
     - 2.654, 2.826, 3.042, 0.387 ns
     - 2.680, 2.899, 3.140, 0.461 ns
   * - every register on ``clk``, slow, ``shift``: spread
     - 0.389 ns
     - 0.461 ns (7,874 registers)
   * - ``clk`` registers, fast: spread
     - 0.185 ns
     - 0.217 ns
   * - ``clk`` port registers from the mean, slow
     - 0.030 ns, with no ECO delay buffer
     - 0.063 ns, with none
   * - worst clock-pin slew, every pin of the tree, slow / fast
     - 0.141 / 0.081 ns
     - 0.148 / 0.090 ns
   * - clock network power; total power
     - 25.61 mW; 77.83 mW
     - 26.41 mW; 79.38 mW
   * - hold buffers
     - 602 and 51 output delay cells
     - 550 and 51 output delay cells
   * - worst setup, slow, ``func`` and ``bist``
     - +0.224 ns
     - +0.333 ns
   * - worst hold, every mode and corner
     - +0.052 ns
     - +0.057 ns
   * - cell area; utilization
     - 0.985 mm2; 50.94%
     - 0.989 mm2; 51.02%
   * - IR drop, VDD / VSS
     - 0.46% / 0.52%
     - 0.40% / 0.53%
   * - BIST power, band0 and band1 window
     - 40.44 mW, 0.52 of the workload
     - 42.19 mW, 0.53 of the workload

The clock figures that came out worse than run 16's have these causes. The
166 spare flip-flops are clock sinks, which adds leaf buffers, wire and about
0.8 mW of clock power; the whole workload power rose by 1.55 mW with them and
the other spare cells. The spread is 0.074 ns wider because the electrical
ECO split the trunk spoke to the column's north tap (``split clock net
clk_spoke_column_north_230730, 1 loads, worst 0.152 ns``), which puts one
more ``sg13g2_buf_16`` ahead of that whole region, whose registers are now
the latest (3.140 ns). The worst clock pin, 0.148 ns at slow, is the input of
the buffer that feeds the west gated tree's northern branch round the
decoder's SRAM (``clk_detour_end_030768/A``), 2 ps under the limit. Both are
inside their targets, and no attempt was made to recover them.

Release 1.4's change on this base
---------------------------------

The metal change was tried on the third development build's final layout,
which is run 18's byte for byte. Its first trial (run 17's record) ran the
sign-off command on the changed layout with ``signoff/brc_chip_eco.toml``
and this time with every check but DRC and the goals, which it did not
reach, because the machine ran out of memory with run 18's sign-off beside
it and the kernel ended the trial's sign-off process (about 14.5 GB) after
its mutants check. What it had judged:

- equiv, rtl, structure, frozen (4 of 4), placement, antenna, bench (17 of
  17, the band-closed interrupt's runs included), coverage, parasitics,
  slack (57 of 57), corners, grid, lvs (27 of 27), power, clocks,
  constrained, sdc, exceptions, ir, macros and gatesim (24 of 24) passed;
- electrical failed on one net, ``fanout30643/X 9 (at most 8)``: the change
  had joined ``u_core.u_regfile.respond`` at the copy of its fanout buffer
  nearest the register file, which already drove 8 loads;
- crossings failed as in run 18, and mutants (23 of 30) and routing (the
  tool row) were open on the same rows as the base.

``scripts/eco_fit.tcl`` now taps the copy of a source nearest the register
file that has room for the loads the change adds within the constraints'
fanout of 8 (here ``net28969`` in place of ``net30642``), and
``flow/scripts/metal_eco.tcl`` stops on a changed net over 8 loads, the
spare groups' tie nets left out; on the first trial's selection it stops
with ``FAIL: 1 changed nets drive over 8 loads: net30642 (9)``.

The second trial, with the fix, wired 2 flip-flops and 15 gates from groups
24, 38, 43 and 59, moved revision bits 0 and 1 and mended two antenna misses
with spare diodes in one round::

   41 changed nets, each within a fanout of 8 but for the tie nets
     antenna round 1: spare_24_antennanp_1 joins eco_irq_next beside u_core.u_regfile.status_irq$_DFF_PN0_/D
     antenna round 1: spare_24_antennanp_2 joins eco_pair_n beside spare_24_nor2_1_1/A
   every cell as in the base
   final worst setup slack 0.333 ns, worst hold slack 0.063 ns

A partial sign-off run on it (``--only`` equiv, rtl, frozen, goals, antenna,
routing, structure, electrical, slack, clocks, drc, crossings, placement)
passed structure, placement, antenna, crossings (with the corrected list),
equiv, electrical (28 of 28), slack (57 of 57, setup +0.333 ns and hold
+0.057 ns), frozen (4 of 4), clocks, rtl and drc (3 of 3); routing was open on
the tool row. The goals count the two revision spare tie cells, unconnected in the base,
as added and the two kept tie cells as removed, because the command counts
only instances with a connected pin; the frozen check's instance lists are
the same, and the two rows are listed in ``signoff/pending`` as a fault of
the count. ``doc/eco_spares.png`` was drawn from this trial by ``make
eco-picture``; the release of the change is release 1.4's run.

``scripts/signoff_checks.sh`` with ``LAYOUT=revision`` and
``SPARE_REVISION=0x02``, on the second trial's layout and the partial run's
report, passed 13 of its 15 checks: the spare check (ID[7:0] = 0x02 from the
tie cells; it fails without the revision, and on the base with it), decap,
utilization, three of the four clock checks, TopMetal2 spacing, the signal
routing layers (58,433 routed nets, none above Metal5), the pinout, the base
fingerprint, the scan shift and cut simulations and BIST. The clock check at
slow in ``func`` met every target it could read (latest 3.141 ns, spread
0.461 ns, port registers 0.063 ns, setup +0.333 ns, hold +0.057 ns) and
failed on the clock power, and BIST power failed, because the partial run's
report holds no power figure.

What was not done
-----------------

- Run 18's ``make signoff`` ended ``SIGNOFF FAIL`` on crossings alone. The
  sign-off command run again on the same build with the corrected list ended
  ``SIGNOFF OPEN`` on the two listed rows, but no release run from a clean
  checkout has been made with the corrected list, so release 1.3 has no
  release verdict of that kind.
- The worst setup path ends on a 1.62 ns slew from an ``sg13g2_o21ai_1``
  that drives about 104 fF; it meets timing and the kit's limits, and was
  left as it is.
- The spread (0.461 ns) and the worst clock pin (0.148 ns) meet their
  targets with little to spare.
- Two sign-off runs side by side do not fit in this machine's 47 GB of memory
  without swap; release 1.4's ``make signoff`` runs the base's sign-off beside
  the metal change's build and sign-off, and was not run here.
