Run 22: run 21's base with the two flow mends, and its metal revision
======================================================================

Run 22 continues a copy of run 21's build (runs/r21_table_write.rst) from the
routed ECO, with the two flow changes that run 21's sign-off asked for:

- ``flow/scripts/eco.tcl`` (``e809a04``): the routed ECO delays a ``clk``
  port register only where it is over 0.20 ns before the clock's mean, where
  run 21's delayed those over 0.10 ns and put three buffers on transmit port
  registers 0.084 to 0.105 ns early, against release 1.3's target of none.
- ``flow/Makefile`` and ``flow/scripts/eco_electrical.tcl`` (``a8f6a3f``):
  the electrical ECO runs a second time on its own routes, because in run 21
  the first pass's routes lengthened the net of
  ``u_core.u_transposer.opening`` from 0.185 to 0.328 pF at slow and sign-off
  read 336.5 fF against 300 fF.

The RTL, the constraints and every stage up to detailed routing are run
21's, whose inputs these commits leave unchanged. The metal revision
(revision 0x02) is built on the new base.

How the run was made
--------------------

A worktree of the repository at ``e809a04``, with a copy of run 21's build
folder, ran ``make final THREADS=12`` (20:54 to 21:52), which reran the
routed ECO and every stage after it. A first start at ``a8f6a3f`` alone was
stopped in the electrical ECO when run 21's own clock check showed the
second fault. ``make fingerprint`` wrote the base fingerprint, committed as
``16d3a1d``. The final database has MD5 ``a40364da0be8...``, the final
netlist ``82de75902bb3...`` and the final SPEF ``92b95077e18f...``.

``make signoff THREADS=12`` then ran at ``16d3a1d`` in the development
checkout, over the same build folder (01:55 to 04:07 the next day, with the documents and the run name in the
``Makefile`` edited but not yet committed). It reran no flow
stage of the base, wrote the views, and ran the base's sign-off beside the
metal revision's build and sign-off. This is a development checkout, not a
fresh clone.

The run
-------

The routed ECO's first ``func`` pass read ``-0.049 ns`` of setup, as in run
21, and its second ``+0.243 ns``; it delayed no port register::

   port registers of clk delayed with 0 buffers

The electrical ECO's first pass, the same as run 21's, upsized 30 cells,
inserted 44 buffers, fed far registers through 2 buffers and split one
clock net. Its second pass, on the first pass's routes, listed three pins,
the ``opening`` register's net among them::

   before: 1 slew and 2 capacitance pins over at slow with a 15% margin, pads left out
   shift adds 0 slew and 0 capacitance pins
   upsized u_core.u_transposer.opening$_DFFE_PN0P_ from sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2
   buffered _80857_/Y at (1119.314, 1283.617) with eco_elec_buf_0
   upsized u_core.u_band_buffer.sram_addr[7]$_DFF_P_ from sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2
   upsized 2 cells, inserted 4 buffers

The ``opening`` register's net reads 0.2158 pF in the slow SPEF after it,
against 0.328 pF in run 21. The shift ECO added no hold buffer
(``routed worst setup slack 12.801 ns, worst hold slack 0.070 ns``), and the
final hold check on the extraction read ``final worst setup slack 0.249 ns,
worst hold slack 0.060 ns``. The fill stage's checks pass: spares (83
groups, 2.28%, 199.9 um, 166 spare flip-flops on the ungated tree and the
chains), decap.

The clock tree on the final database (``make clock-inventory``): 1,668 clock
cells (980 ``sg13g2_buf_8``, 538 ``sg13g2_buf_16``, 117 ``sg13g2_buf_2``, 17
``sg13g2_slgcp_1``, 14 ``sg13g2_buf_4``, 2 ``sg13g2_mux2_2``), three
``sg13g2_buf_2`` fewer than run 21's, the port-register delay buffers, and
255,106 um of routed clock wire.

Sign-off
--------

The whole sign-off runs' last lines (``/var/cache`` build)::

   SIGNOFF OPEN brc_chip (not signed off): 28 passed; open: mutants, routing; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN brc_chip_eco (not signed off): 27 passed; open: mutants, routing, goals; not applicable: rebuilt, levels, faults, record

Every open row is listed in ``signoff/pending``: mutants catch 24 of 30
(80.0%, against 85%; the pending row holds the earlier 23 of 30) with 2
others proved equivalent, and control 18 of 20 (90%); the routing check's
``top_layer`` counts the 58 signal ports' bond-pad pins on TopMetal2; the
metal revision's goals count 2 cells added and 2 removed, the revision tie
cells, which ``scripts/signoff_checks.sh``'s fingerprint comparison and
``flow/scripts/metal_eco.tcl``'s cell comparison hold as in the base. The
tool rows were tried again with signoff 1.6d and gave the same counts.

Both revisions pass lock, design, size, structure, placement, crossings (12
of 12), equiv, rtl, bench (16 of 16 on the base, 17 of 17 with release
1.4's run), coverage (97.6% of lines, 95.6% of branches), gatesim (22 and
24), parasitics, slack, corners, grid, clocks (27 of 27, worst 103 ps at
typical, ``clk`` port skew 0.100 ns at slow), electrical (28 of 28),
constrained, exceptions, sdc, power, ir, macros, antenna, frozen, lvs (27 of
27, 322,857 instances) and drc (3 of 3). The electrical items, which failed
in run 21::

   capacitance/func/slow_1p08V_125C pass 0 pins over; worst u_pad_east_out_clk/pad 1e+04 fF (at most 1.5e+04), ...
   fanout/func/slow_1p08V_125C pass 0 pins over; worst fanout32110/X 7 (at most 8)

Setup is +0.249 ns at slow in ``func`` and ``bist``
(``u_core.u_decoder.state[1]`` to ``u_core.u_band_buffer.sram_din[97]``, the
same path as run 21's), ``shift`` +12.801 ns; hold +0.066 ns worst
(``shift``, fast, ``u_core.u_ring_port.request_data[16]`` to a scan input),
+0.077 ns in ``func`` and ``bist``. Workload power 80.77 mW at typical
(metal revision 80.86 mW): clock 27.60, sequential 31.55, SRAM macros 11.17,
pads 7.19, combinational 3.25 mW. IR drop VDD 0.50% (6.02 mV), VSS 0.54%
(6.51 mV). Routed utilization 51.06%.

The project's own checks (``build/signoff/checks`` and ``checks_eco``) pass
16 of 16 on the base and 15 of 15 on the metal revision::

   checks passed: eco_fit spares decap utilization clocks_slow_func clocks_fast_func clocks_slow_shift clocks_fast_shift tm2_spacing routing_layers pinout fingerprint scan_sim scan_cut bist_sim bist_power
   checks passed: spares decap utilization clocks_slow_func clocks_fast_func clocks_slow_shift clocks_fast_shift tm2_spacing routing_layers pinout base_unchanged scan_sim scan_cut bist_sim bist_power

The clock check at slow in ``func`` on the base::

   all                7467   2.740   2.891   3.126   0.387
   clock_latest          met     latest clk register 3.126 ns (at most 3.5)
   clock_spread          met     clk register spread 0.387 ns, gated and ungated (at most 0.5)
   clock_port_registers  met     port registers within 0.105 ns of their clock mean (at most 0.3), 0 ECO clock delay buffers (none)
   clock_power           met     clock network power 27.60 mW (at most 32)

The worst clock pin reads 0.147 ns at slow (``clk_detour_end_1231004/A``)
and 0.089 ns at fast; at fast the registers see the clock from 1.168 to
1.348 ns. The transmit port's registers now sit up to 0.105 ns before the
mean with no delay buffer, within the 0.3 ns target.

The metal change took the same 2 flip-flops and 18 gates from groups 24, 38
and 43 as on run 21's layout, every cell as in the base, setup +0.249 ns and
hold +0.060 ns on the flow's extraction::

   PASS fingerprint: all 22 items match signoff/fingerprint/brc_chip_base.txt
   PASS eco_fit: 2 flip-flops and 18 gates from 3 groups within 400 um, 0 substitutes, every group drawn from keeps a flip-flop and a logic gate, farthest cell pair_n 181.6 um from its nets
   44 nets changed, 26 of them had wires; 1021540 metal fill shapes taken out

BIST passes on the final netlist (hold of 30,810 ``clk`` cycles), and its
highest group draws 42.464 mW, 0.53 of the workload's 80.774 mW
(doc/bist_record.rst). The scan shift passes and fails on a copy with one
link cut; spares (83 groups, 2.28%, 199.9 um, chains of 1,969, 1,969, 1,969
and 1,968), decap (76.2%), TopMetal2 spacing, routing layers (58,384 nets),
pinout and the fingerprint pass.

What failed or went unchecked
-----------------------------

- Nothing in the sign-off command failed. It is OPEN, not PASS, on the
  listed rows above; mutants is a shortfall of the testbench, the other rows
  are faults of the command's counts.
- The run was made in a development checkout over a copy of run 21's build,
  not in a fresh clone from empty. No build from empty was made at
  ``16d3a1d``, so that such a build gives this layout again rests on the
  flow's stage checksums and on earlier rebuilds, not on this run; the
  fingerprint comparison in ``make signoff`` compared the copied build's
  layout with the committed fingerprint.
- The repository's duplicate finder pairs the table-write bench with other
  unit benches on their opening lines, their end-of-run report and the
  register file's port list, as in run 21.
