Run 21: the base with the table-write repair, and its metal revision
====================================================================

Run 21 lays out the base again from synthesis with one more RTL repair, a
TABLE_DATA write that the register file took in the cycle in which the
differential encoder opened a band and that was then dropped, and with the
electrical ECO listing its pins in ``shift`` as well as in ``func``. It
carries run 19's repairs (runs/r19_repairs.rst) and run 20's tree changes
(runs/r20_clock_tree.rst), and builds the metal revision (revision 0x02) on
the new base. Both revisions are judged by the sign-off command and by
``scripts/signoff_checks.sh``.

How the run was made
--------------------

The build folder was empty at the start, on a new machine.
``make final THREADS=12`` in the development checkout at commit ``6d9391c``
built the base from synthesis to the sealed GDS (17:04 to 18:44).
``make fingerprint`` wrote the base fingerprint, committed as ``a4198d3``,
and ``make signoff THREADS=12`` at that commit (18:49 to 20:35) reran no
flow stage, wrote the views and ran the base's sign-off beside the metal
revision's build and sign-off. This is a development checkout, not a fresh
clone; the final database has MD5 ``74566e63e19d...``, the final netlist
``81bf3fe1c73b...`` and the final SPEF ``12aacbfb011b...``.

The sign-off command ends ``SIGNOFF FAIL`` on both revisions on one
electrical item that is not listed, a transposer register whose net the
electrical ECO's own routes lengthened to 336.5 fF against 300 fF at slow.
``scripts/signoff_checks.sh`` fails on both on the clock check at slow in
``func``: the routed ECO put three clock delay buffers on transmit port
registers, against release 1.3's target of none. Both misses were traced to
flow stages and mended after the run (below, and runs/r22_electrical.rst).

The fault and its test
----------------------

Interface, Registers: a TABLE_DATA write stores the word at TABLE_ADDR and
increments TABLE_ADDR. Interface, Shared resources: a write while the
encoder has a band open is refused, with the table unchanged, TABLE_ADDR
still and STATUS.write_refused set; at other times it may be refused or
taken. So every write is refused with the flag or taken with its word in the
table.

``rtl/brc_regfile.sv`` judges a write on ``tbl_busy`` in its request cycle
and offers it to the encoder in the next. ``tbl_busy`` was ``RUN`` or
``DRAIN`` alone, and ``rtl/brc_diff_encoder.sv`` opened a band in a cycle
with ``IDLE``, ``pair_valid``, ``coder_idle`` and no write offered in that
cycle. A write that the register file took in the cycle of the opening met
``RUN`` in the next, where the encoder's write enable, ``tbl_wr_valid`` and
not ``tbl_busy``, dropped it: TABLE_ADDR moved on, the flag stayed 0 and the
table kept its word.

The mend (``23685d4``): ``tbl_busy`` also covers ``IDLE`` with ``pair_valid``
and ``coder_idle``, each cycle in which a band can open, and the encoder
writes an offered word in every cycle without a band open (``band_open``,
``RUN`` or ``DRAIN``). A write taken in such a cycle is refused; a write
taken in the cycle before still holds the opening back by one cycle, as
before. The other places where a request is judged against a unit's state
in the same cycle were read: the BIST start (``bist_running`` rises only
from the start that it judges), CONTROL's resets (``core_soft_reset`` is the
register file's own register) and the core block (raised a cycle ahead of
the core reset, while a ring access takes many ``clk`` cycles) leave no such
gap.

The test, ``tests/unit/brc_table_write_tb.sv`` (``918ea40``), holds the
register file and the differential encoder together. It resets both 25
times, offers the reference model's first band at a fixed cycle and sends
one TABLE_DATA write a ``clk`` cycle later in each trial, from 12 cycles
before to 12 after. After each write it requires either TABLE_ADDR a + 1,
write_refused 0 and the new word in the table, or TABLE_ADDR a,
write_refused 1, the old word and band words that match the unchanged
table, and the sweep must hold both outcomes. ``make unit`` runs it at 24
and 48 lines. On the encoder before the mend it fails at both heights::

   FAIL offset 1: TABLE_ADDR 487 after 486, write_refused 0, table word 00000000 (old 00000000, new ffffffff), band opened at cycle 1201
   table write bench: 13 taken, 11 refused, 1 errors

and with the mend it passes, 13 writes taken and 12 refused, the write at
offset 0 taken and the band opened one cycle later. The locked top-level
bench passes on the mended RTL (16 of 16), and the Interface's Shared
resources row no longer carries the exception of a lost write.

The electrical ECO in ``shift``
-------------------------------

Run 20's sign-off failed on one pin, ``hold31194/X``, an
``sg13g2_dlygate4sd3_1`` that a routed ECO's hold repair put on a scan link
of about 980 um, at 332.1 fF in ``shift`` at slow against 300 fF. The
electrical ECO listed its pins with the ``func`` constraints, under which
the scan path is held by case analysis. The stage now runs three times
(``6d9391c``): the extraction, a run that reads it with the ``shift``
constraints and writes the list of pins over their limits at slow, and the
repair, which adds that list to ``func``'s. On run 21's layout the shift
list held 114 pins over their limits, pads among them, and none that the
``func`` list lacks::

   listed the pins over their limits in shift
   before: 23 slew and 35 capacitance pins over at slow with a 15% margin, pads left out
   shift adds 0 slew and 0 capacitance pins

The shift ECO after it added no hold buffer (``routed worst setup slack
12.726 ns, worst hold slack 0.070 ns``), so no cell placed after the
electrical ECO drives a scan link.

The run
-------

Synthesis to detailed placement took 6 minutes. The tree stage read
``clk registers 7467, 2.864 to 3.196 ns at slow, spread 0.331 ns`` on
placement estimates. Global routing took 12 extra iterations to remove its
overflow and ended with none (5,195,757 um of wire), and the repair on the
global routes ended::

   final |  0 | 85 | 63 | 0 | 43 | +0.0% | -0.028 | -0.0 | -0.0 | 1 | u_core.u_band_buffer.sram_addr\[6\]$_DFF_P_/D

Detailed routing (17:21 to 18:00) ended with no violation. The routed
ECO read ``-0.049 ns`` setup before its first ``func`` pass and ``+0.251 ns``
before its second. The electrical ECO buffered SRAM outputs and split one
clock net::

   split clock net clknet_6_21__leaf_clk_gated_east30907, worst 0.160 ns, into 2 clusters with a buffer each

The hold check on the final extraction read +0.060 ns worst (``func`` and
``bist`` at fast), +0.070 ns in ``shift`` at fast. The fill stage's checks
pass: spares (83 groups, 2.28%, 199.9 um, 166 spare flip-flops on the
ungated tree and on four chains of 1,969, 1,969, 1,969 and 1,968), decap
76.2% of empty row sites.

Sign-off
--------

The whole sign-off runs' last lines (``/var/cache`` build, 18:49 to 20:35)::

   SIGNOFF FAIL brc_chip (not signed off): 27 passed; failed: electrical; open: mutants, routing; not applicable: rebuilt, levels, faults, record
   SIGNOFF FAIL brc_chip_eco (not signed off): 26 passed; failed: electrical; open: mutants, routing, goals; not applicable: rebuilt, levels, faults, record

The electrical miss, the same on both and in every mode::

   capacitance/func/slow_1p08V_125C fail 1 pins over; worst u_core.u_transposer.opening$_DFFE_PN0P_/Q 336.5 fF (at most 300)
   capacitance/func/typ_1p20V_25C fail 1 pins over; worst u_core.u_transposer.opening$_DFFE_PN0P_/Q 302 fF (at most 300)

The register, an ``sg13g2_sdfrbpq_1`` at (1,045, 1,274) um, drives its scan
successor beside it, a ``sg13g2_nand2_1`` beside it and a
``sg13g2_nand2_1`` at (2,001, 1,312) um, across the band-buffer column. Its
net's total capacitance in the SPEF files of the slow corner::

   13_eco_electrical_margin.spef (before the electrical ECO, 15% margin)  0.212615 pF
   13_eco_shift_max.spef (the electrical ECO's output)                    0.32802 pF
   final_max.spef (after the fill)                                       0.32802 pF

So the electrical ECO's own legalization and routes lengthened a net that it
did not list, and nothing after it read the net again. The flow now runs
the electrical ECO a second time on its own routes (``a8f6a3f``).

Both revisions pass lock, design, size, structure, placement, crossings (12
of 12), equiv, rtl, bench (16 of 16 on the base, 17 of 17 with release 1.4's
run), coverage (97.6% of lines, 95.6% of branches), gatesim (22 and 24 of
24), parasitics, slack, corners, grid, clocks (27 of 27, worst 103 ps at
typical), constrained, exceptions, sdc, power, ir, macros, antenna, frozen,
lvs (27 of 27) and drc (3 of 3). Mutants catch 24 of 30 (80.0%; run 20: 23
of 30) with 2 others proved equivalent, open as listed; the routing check's
``top_layer`` counts the 58 bond-pad pins on TopMetal2, and the metal
revision's goals count 2 cells added and 2 removed, the revision ties, as
listed.

Setup is +0.256 ns at slow in ``func`` and ``bist``
(``u_core.u_decoder.state[1]`` to ``u_core.u_band_buffer.sram_din[97]``),
``shift`` +12.726 ns; hold +0.066 ns worst (``shift``, fast), +0.077 ns in
``func`` and ``bist``. Workload power 80.78 mW at typical (metal revision
80.87 mW): clock 27.61, sequential 31.55, SRAM macros 11.17, pads 7.19,
combinational 3.25 mW. IR drop VDD 0.50% (6.02 mV), VSS 0.54% (6.51 mV).

The project's own checks (``build/signoff/checks``) pass 15 of 16 on the
base and 14 of 15 on the metal revision; both fail the clock check at slow
in ``func``::

   all                7467   2.739   2.891   3.126   0.387
   clock_latest          met     latest clk register 3.126 ns (at most 3.5)
   clock_spread          met     clk register spread 0.387 ns, gated and ungated (at most 0.5)
   clock_port_registers  missed  port registers within 0.093 ns of their clock mean (at most 0.3), 3 ECO clock delay buffers (none)

The routed ECO (``build/flow/13_eco_func.log``) delayed every port register
over 0.10 ns before the mean: the transmit port's registers sat at 0.084 to
0.105 ns, and three clusters took a buffer each. The target is 0.3 ns with
no such buffer, so the ECO now acts only over 0.20 ns (``e809a04``). The
worst clock pin at slow reads 0.147 ns (``clk_detour_end_1231004/A``) against
0.150; at fast the registers see the clock from 1.168 to 1.348 ns.

The metal change took 2 flip-flops and 18 gates from groups 24, 38 and 43
(run 20: 24, 59 and 66), every cell as in the base, setup +0.256 ns and
hold +0.060 ns on the flow's extraction::

   PASS eco_fit: 2 flip-flops and 18 gates from 3 groups within 400 um, 0 substitutes, every group drawn from keeps a flip-flop and a logic gate, farthest cell pair_n 181.6 um from its nets
   44 nets changed, 26 of them had wires; 1021609 metal fill shapes taken out

BIST passes on the final netlist (hold of 30,810 ``clk`` cycles), and its
highest group draws 42.47 mW, 0.53 of the workload. The scan shift passes
and fails on a copy with one link cut; spares, decap (76.2%), utilization
(51.06%), TopMetal2 spacing, routing layers, pinout and the fingerprint
pass.

The clock tree on the final database (``make clock-inventory``): 1,671 clock
cells (980 ``sg13g2_buf_8``, 538 ``sg13g2_buf_16``, 120 ``sg13g2_buf_2``, 17
``sg13g2_slgcp_1``, 14 ``sg13g2_buf_4``, 2 ``sg13g2_mux2_2``) and 255,182 um
of routed clock wire.

What failed or went unchecked
-----------------------------

- The sign-off command's electrical check on both revisions (one register's
  net over its capacitance limit at slow and typical), and the own clock
  check at slow on both (three ECO delay buffers). Neither is listed.
- The run was made in a development checkout, not in a fresh clone.
- The repository's duplicate finder pairs the new table-write bench with
  other unit benches on their opening lines, their end-of-run report and the
  register file's port list; the encoder benches now share one header for
  the encoder's port signals and beat fields.
