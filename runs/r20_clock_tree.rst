Run 20: the repaired base with its clock tree rebalanced
=========================================================

Run 20 lays out run 19's repaired base again from the tree stage on, with two
changes to the clock tree and one to the electrical ECO, and builds the metal
revision (revision 0x02) on it. Run 19's layout missed three of the project's
own clock targets at slow; run 20's meets them. Both revisions are judged by
the sign-off command and by ``scripts/signoff_checks.sh``.

How the run was made
--------------------

The build folder was a copy of run 19's (``a69f672``), whose stages from
synthesis to detailed placement have the same inputs at run 20's commits.
``make final THREADS=12`` in the development checkout reran the tree stage
and every stage after it (00:42 to 02:32). The tree stage and the stages to
the second func ECO ran at ``1886d89``; the electrical ECO, written while they
ran, was committed as ``c6c9d5b`` before that stage started, and the stages
from it on ran at that commit. ``make fingerprint`` wrote the base
fingerprint, committed as ``d036292``, and ``make signoff THREADS=12`` at
that commit (02:36 to 04:59) reran no flow stage, wrote the views and ran the
base's sign-off beside the metal revision's build and sign-off; it exited
with an error on the two sign-off verdicts below. This is a development
checkout over a build made from the same committed inputs, not a fresh
clone; the final database has MD5 ``2a9a9edb20e3...`` and the final netlist
``641853ef2e5a...``.

``scripts/signoff_checks.sh`` passes all 16 of its checks on the base, the
clock check at slow and fast included. The sign-off command ends ``SIGNOFF
FAIL`` on both revisions on one electrical item that is not listed: a hold
buffer whose scan link reads 332.1 fF against 300 fF in ``shift`` at slow.
Mutants and the routing tool row stay open as listed, and on the metal
revision the goals' tool rows as well.

What run 19's layout missed
---------------------------

Run 19's own clock check at slow read the ``clk`` registers from 2.729 to
3.245 ns (spread 0.515 ns against 0.5), three tree pins over 0.150 ns of slew,
and one clock delay buffer that the routed ECO put on a port register. Each
register's clock arrival on run 19's final database, with its clock net and
the net's driver, showed three causes at the early end:

- The tree builder leaves a cluster of one sink without a leaf buffer, so
  such a register hangs on the level above beside the leaf buffers of the
  other clusters, one buffer early. Two registers of the west gated tree were
  the earliest of the chip (2.729 and 2.735 ns, against 2.844 ns for the
  earliest behind a leaf buffer); ten registers of the east ungated tree sat
  on level-4 nets at 2.826 to 2.945 ns, one of them the port register that
  the routed ECO then delayed (``eco_skew_buf_031704`` on
  ``clknet_4_12_0_clk_ungated_east30491``).
- The tree stage's macro move took three spare flip-flops in the column's
  channel at y 1,433 um off the column's south ungated tree and fed them from
  the west ungated tree through a buffer, comparing arrivals before the
  branches were delayed. The west branch took fewer delay buffers than the
  column's, and on the routes the three arrived at 2.768 to 2.819 ns against
  3.145 ns for the rest of their branch.
- The electrical ECO split a clock net by one buffer at the centre of all its
  loads. On ``clknet_2_1_0_clk_ungated_east30491`` that left the two far loads
  at 0.155 ns behind the new buffer; on ``clknet_4_12_0`` the loads' centre
  lay beside the driver, so the stage left the net as it was, with one leaf
  buffer 420 um away at 0.167 ns.

The changes
-----------

- ``flow/scripts/clock_tree.tcl`` (``1886d89``): the registers on a tree net
  that also drives buffers go, in groups of up to 8 within 60 um, behind an
  ``sg13g2_buf_8`` (the leaves' cell) at each group's centre. A group that
  the macro move sends to a net of another branch goes there only through a
  buffer, and that buffer is delayed as a branch of its own in both delay
  passes.
- ``flow/scripts/eco_electrical.tcl`` (``c6c9d5b``): a clock net with a load
  over 150 ps at slow has its loads, antenna diodes left out, taken in
  clusters within 150 um of the farthest load, and each cluster gets an
  ``sg13g2_buf_16``, so that every load gains the same one buffer. A cluster
  over 150 um from the driver has its buffer halfway along the shortest path
  to it that runs clear of the macros.

Both were tried before the run. The tree stage on run 19's detailed
placement, in a folder of its own::

   17 registers that skipped a tree level put behind 16 leaf buffers
   moved_clk_detour_030562                      from 2.769 to 2.888 ns with 1 buffers (target 2.879)
   clk registers 7467, 2.958 to 3.214 ns at slow, spread 0.256 ns

against run 19's ``2.854 to 3.204 ns at slow, spread 0.350 ns`` on the same
estimates. The electrical ECO on run 19's second func ECO database split its
two nets into 4 and 2 clusters, and an extraction of the result read no
clock pin but the pads over 0.141 ns at slow.

The run
-------

The tree stage (``build/flow/8_cts.log``) gave the same tree as the trial.
Global routing and its repair ended at -0.003 ns on one endpoint (run 19:
-0.005 ns), detailed routing at +0.208 ns setup and +0.048 ns hold on the
routed ECO's extraction, and the routed ECO delayed no port register::

   clk mean arrival 3.023 ns over 7467 registers; 18 port registers
   port registers of clk delayed with 0 buffers

The electrical ECO split two clock nets on the routes::

   split clock net clknet_2_1_0_clk_ungated_east30491, worst 0.159 ns, into 2 clusters with a buffer each
   split clock net clknet_0_clk_gated_west30480, worst 0.175 ns, into 2 clusters with a buffer each

The second is the root net of the west gated tree, whose 2,210 registers all
gained one buffer. The final stage read ``final worst setup slack 0.196 ns,
worst hold slack 0.066 ns``.

The own clock check on the final layout at slow in ``func``
(``build/signoff/checks/clocks_slow_func.log``)::

   all                7467   2.841   3.033   3.290   0.449
   clk        10678   0.143     0  clk_level_1330559/A
   clock_latest          met     latest clk register 3.290 ns (at most 3.5)
   clock_spread          met     clk register spread 0.449 ns, gated and ungated (at most 0.5)
   clock_port_registers  met     port registers within 0.098 ns of their clock mean (at most 0.3), 0 ECO clock delay buffers (none)

The latest registers (3.290 ns) are the decoder's behind
``clkbuf_leaf_16_clk_gated_west30480``, which the tree stage feeds round the
decoder's SRAM (616 um) with a level more; the earliest (2.841 ns) are spare
flip-flops of the north ungated tree on the top row.

Sign-off
--------

The whole sign-off runs' last lines::

   SIGNOFF FAIL brc_chip (not signed off): 27 passed; failed: electrical; open: mutants, routing; not applicable: rebuilt, levels, faults, record
   SIGNOFF FAIL brc_chip_eco (not signed off): 26 passed; failed: electrical; open: mutants, routing, goals; not applicable: rebuilt, levels, faults, record

The electrical miss, the same on both::

   capacitance/shift/slow_1p08V_125C fail 1 pins over; worst hold31194/X 332.1 fF (at most 300)

``hold31194`` is an ``sg13g2_dlygate4sd3_1`` at (1,581, 1,070) um, put in by
a routed ECO's hold repair on the scan path into
``u_core.g_band[3].u_collar.expect_issued`` at (1,762, 1,871) um; it drives
that whole link of about 980 um across the band-buffer column. The
electrical ECO lists the pins over their limits with the ``func``
constraints, under which ``scan_en`` holds the scan path and the pin is not
checked, so it never saw it; in ``func`` and ``bist`` the pin passes. The
cell has no stronger size. A copy of the electrical ECO that lists the
pins in ``shift`` as well, tried on run 20's second func ECO database in a
folder of its own, added this one pin to the 41 of ``func`` and put an
``sg13g2_buf_4`` beside the delay cell. An extraction of that trial's
database, timed with the ``shift`` constraints at slow, reads no pin but the
pads over its capacitance or slew limit. The change is not part of the flow
at the run's commits, and it was not carried on through the shift ECO, the
fill and a sign-off run here.

Both pass lock, design, size, structure, placement, crossings (12 of 12),
equiv, rtl, bench (16 of 16 on the base, 17 of 17 with release 1.4's run),
coverage, gatesim (22 and 24 of 24), parasitics, slack, corners, grid, clocks
(27 of 27, worst 100 ps at typical), constrained, exceptions, sdc, power, ir,
macros, antenna, frozen (3 and 4 of 4), lvs (27 of 27) and drc (3 of 3).
Mutants catch 23 of 30 on both, the routing check's ``top_layer`` counts the
58 bond-pad pins on TopMetal2 again, and the metal revision's goals count 2
cells added and 2 removed, the revision ties, all as listed.

The read pointer into ``in_clk`` meets its 9.43 ns bound with +8.553 ns at
slow, as in run 19 (the bound ignores clock latency, and the placement is
run 19's).

Worst paths at slow in ``func``, before and after the metal change:

.. list-table::
   :header-rows: 1

   * - endpoint
     - base
     - metal revision
   * - worst path, ``u_core.u_diff_encoder.stage2_match[2]`` to
       ``coder.interval[14]``
     - +0.196 ns
     - +0.196 ns
   * - ``u_core.u_regfile.response_data[6]`` D
     - +5.802 ns
     - +5.224 ns
   * - ``u_core.u_regfile.status_irq`` D
     - +7.352 ns
     - +6.054 ns
   * - STATUS[6] (``spare_59_sdfrbpq_1_2``) D
     - spare
     - +4.087 ns
   * - IRQ_ENABLE[6] (``spare_24_sdfrbpq_1_1``) D
     - spare
     - +4.812 ns

Hold is +0.072 ns worst on both, at fast in ``func`` and ``bist``.

The metal change took the same 2 flip-flops, 18 gates and 2 diodes from
groups 24, 59 and 66 as on run 19's layout (``build/eco/flow/metal_eco.log``)::

   PASS eco_fit: 2 flip-flops and 18 gates from 3 groups within 400 um, 0 substitutes, every group drawn from keeps a flip-flop and a logic gate, farthest cell irq_next 235.5 um from its nets
   44 nets changed, 26 of them had wires; 1018064 metal fill shapes taken out
   every cell as in the base
   final worst setup slack 0.196 ns, worst hold slack 0.066 ns

The project's own checks (``build/signoff/checks``) pass all 16 on the base::

   checks passed: eco_fit spares decap utilization clocks_slow_func clocks_fast_func clocks_slow_shift clocks_fast_shift tm2_spacing routing_layers pinout fingerprint scan_sim scan_cut bist_sim bist_power
   PASS: every final-layout check passed

and all 15 on the metal revision, whose list compares the base fingerprint in
place of writing it and leaves out the tree stage's spare count::

   checks passed: spares decap utilization clocks_slow_func clocks_fast_func clocks_slow_shift clocks_fast_shift tm2_spacing routing_layers pinout base_unchanged scan_sim scan_cut bist_sim bist_power
   PASS: every final-layout check passed

The clock tree on the final database (``make clock-inventory``)::

   levels from u_pad_south_clk to the register clock pins
      cells registers
         16      3124
         17      2837
         18      1029
         19       391
         20       492
         21         2
   clock cells: 1,012 sg13g2_buf_8, 491 sg13g2_buf_16, 147 sg13g2_buf_2,
   17 sg13g2_slgcp_1, 14 sg13g2_buf_4, 2 sg13g2_mux2_2 (1,683 cells, 48,243 um2)
   routed clock wire 253,883 um: Metal2 33.3%, Metal3 44.8%, Metal4 18.1%, Metal5 3.8%

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 19
     - run 20
   * - setup, ``func`` and ``bist``, slow
     - +0.218 ns
     - +0.196 ns
   * - hold, every mode and corner
     - +0.064 ns
     - +0.072 ns
   * - ``clk`` registers, slow: earliest, latest
     - 2.729, 3.245 ns
     - 2.841, 3.290 ns
   * - spread over the ``clk`` registers, slow
     - 0.515 ns, over the 0.5 ns target
     - 0.449 ns
   * - clock pins over 0.150 ns at slow
     - 3 (worst 0.167 ns)
     - none (worst 0.143 ns)
   * - port registers from the mean, slow
     - 0.050 ns, one delay buffer
     - 0.098 ns, no delay buffer
   * - clock power, typical
     - 26.95 mW
     - 27.17 mW
   * - power, workload, typical
     - 80.04 mW (metal revision 80.13 mW)
     - 80.25 mW (metal revision 80.34 mW)
   * - IR drop, VDD and VSS
     - 0.39% and 0.57%
     - 0.39% and 0.56%
   * - utilization
     - 51.14%
     - 51.16%
   * - decap share
     - 76.5%
     - 76.6%
   * - BIST power, band-buffer pair
     - 42.46 mW (0.53)
     - 42.57 mW (0.53)
   * - electrical, sign-off
     - 28 of 28
     - 27 of 28 (one hold buffer in ``shift``, slow)

What failed or went unchecked
-----------------------------

- The sign-off command's electrical check on both revisions: one hold
  buffer over its capacitance limit in ``shift`` at slow, not listed in
  ``signoff/pending``. The cause is the electrical ECO's ``func``-only list.
- The run was made in a development checkout over a copy of run 19's build,
  not in a fresh clone, and the electrical ECO was committed while the
  stages before it ran.
- The electrical ECO's new split was seen on two runs' nets only (run 19's
  trial and run 20); the tree stage's level buffers were judged on run 19's
  placement, which run 20 keeps.
- The repository's duplicate finder pairs the tree stage's new
  ``tree_branch`` with the electrical ECO's ``clock_root`` by shape (the same
  walk up a net's drivers, stopping on a different test); they are left as
  two procedures here.
