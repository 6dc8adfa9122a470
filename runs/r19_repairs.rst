Run 19: the repaired base and its metal revision
================================================

Run 19 lays out the base again with two decoder repairs and a tighter bound
on the input FIFO's read pointer, and builds the metal revision (revision
0x02) on it with a register-file change that now clears the band-closed bit
and its enable in a core reset. Both are judged by the sign-off command and
by ``scripts/signoff_checks.sh``.

The build folder was empty at the start. ``make final THREADS=12`` built the
base in the development checkout at commit ``a69f672`` (19:16 to 21:00;
synthesis to the power grid come from the same inputs built at ``dc1f792``),
and ``make fingerprint`` wrote the base fingerprint, committed as
``03da8e2``. ``make signoff THREADS=12`` at that commit then reran no flow
stage, wrote the views and started the base's sign-off beside the metal
revision. The metal revision took three attempts (below). The third, from commit
``342609d``, was built and judged by ``make eco-release THREADS=12`` beside
the base's sign-off, which was still running.
This is a development checkout over a build made from the same committed
inputs, not a fresh clone; the final database has MD5 ``680812a89e8c...``.

The base ends ``SIGNOFF OPEN`` with mutants and the routing tool row open,
and the metal revision ``SIGNOFF OPEN`` with the same rows and the goals'
tool rows. ``scripts/signoff_checks.sh`` fails on both layouts on the clock
check at slow, which run 18 passed, and passes its other 14 checks.

Faults and their tests
----------------------

Each fault has a test that was run once on the design before its mend and
failed, and passes after it.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - fault
     - mend
     - test
     - before the mend
   * - An image that keeps no line closes a band of 63 lines after an
       input-port reset that dropped an unsettled line
     - ``rtl/brc_decoder.sv`` clears ``unsettled`` when an image ends
       (``finish_now``) and when a header starts the next (``1f4779c``)
     - decoder unit bench, run ``unsettled_reset``, at 24, 32 and 48 lines
     - fails at every height and seed: after each of the 10 cuts that leave
       a decided line unsettled, both following images close a band of 63
       lines
   * - A copy trusts the previous image's last band-buffer write
     - ``rtl/brc_decoder.sv`` forgets the last write at a header
       (``dc1f792``)
     - decoder unit bench at 48 lines, now part of ``make unit``
     - corners, markers, dec_basic, dec_pages and pages fail on seed 2, a
       stale word copied into the typical lines of band 0
   * - STATUS[6] and IRQ_ENABLE[6] survive a core reset and BIST at
       revision 0x02
     - ``eco/rtl.patch`` clears both while ``core_in_reset`` is high, and
       ``eco/band_irq.tcl`` adds an ``sg13g2_inv_2`` of ``core_block`` and
       two ``sg13g2_and2_1``
     - release 1.4 bench run ``band_closed`` (``eco/tb.patch``), and the
       proof ``eco/band_irq_check.sh``
     - the bench misses six checks (STATUS 0x41 and IRQ_ENABLE 0x7F after the
       core reset, 0x51 and 0x7F after BIST, ``irq`` left high), and the
       proof of the change without the two AND gates fails on both bits
   * - The input FIFO's Gray read pointer is bounded by 18.86 ns into
       ``in_clk``, twice the period at which it can step
     - ``constraints/brc_func.sdc`` bounds every ``clk`` to ``in_clk`` path
       by 9.43 ns
     - ``scripts/check_crossings.tcl`` (``make check-crossings``, in CI)
     - 5 of 10 pointer paths fail, each bounded by 18.860 ns against the
       launching clock's 9.43 ns

The unsettled-line run failing on the decoder before ``1f4779c``::

   %Error: brc_decoder_tb.sv:287: ... band 35 closed in image 77 with 63 lines, the model's next band is in image 79
   FAIL .../vectors/unsettled_reset.stream.hex with 889 failures

The release 1.4 bench on the register file patch before the mend::

   BENCH FAIL 322587.1 ns: band_closed: STATUS after the core reset: register 0x02 reads 0x00000041, expected 0x00000001 under mask 0x0000007f
   BENCH FAIL 654107.1 ns: band_closed: STATUS after BIST: register 0x02 reads 0x00000051, expected 0x00000011 under mask 0x0000007f

The crossing check on the constraints before the mend::

   FAIL crossing: u_core.u_rx_port.fifo.rd_gray[0]$_DFFE_PN0P_ (clk, 9.43 ns) to u_core.u_rx_port.fifo.rd_pointer_sync.bit_sync[0].stage1: bound 18.860 ns, ...
   FAIL crossings: 5 of 10 pointer paths

The decoder was read for other state that an image ended by a reset leaves
behind. ``kind_tp`` can stay at 1 when an image ends in READ, but LINE sets it
again before any use; the line words, the bypass entry and the fetch, copy
and look-ahead state are rewritten or cleared before the next image reads
them. The last band-buffer write was the one that could mislead the next
image, and is the second repair above. At chip level the band buffer takes
every write in the cycle it is offered, so that fault needs the unit bench's
throttled write port to show.

Global routes
-------------

The first build of the repaired RTL (``dc1f792``) placed as before, and its
global routing needed 13 overflow iterations where run 18's needed 6. The
detours round the differential encoder's SRAM gave nets of 0.4 to 0.5 pF at a
fanout of 1 to 7, and the repair on the global routes began far short and
made no progress in over 30 minutes (``build/flow/11_grepair.log``)::

   0* |  0 |  0 |  0 | 0 | 0 | +0.0% | -1.815 | -75.1 | -185.6 | 358 | u_core.u_diff_encoder.write0_word[3]/D

A plain global route of its repaired placement in a session of its own read
-6.46 ns (TNS -626.56 ns). The same route with ``-critical_nets_percentage
10`` read the same, to the last digit, so the router's timing priority does
not act here. Global placement with ``-routability_driven`` as well
(``a69f672``) spreads the cells by their route demand, and the same stage then
read::

   extra iterations 6
   0*   |  0 |  0 |  0 | 0 |  0 | +0.0% | -1.010 | -15.3 | -120.0 | 338 | u_core.u_decoder.next_two_ok/D
   final|  0 | 66 | 40 | 0 | 19 | +0.0% | -0.005 |  -0.0 |   -0.0 |   2 | u_core.u_decoder.line_word0[37]/D

The tree stage improved with it (spread 0.350 ns against the first build's
0.469 ns, at slow on placement estimates), and the trial at 4 threads and the
build at 12 gave the same tree and global routes. Detailed routing read
+0.194 ns setup and +0.046 ns hold, and the routed ECO's second func pass
+0.250 ns.

The metal change
----------------

The metal revision took three attempts on the same base.

The first stopped in ``scripts/eco_fit.tcl``::

   FAIL eco_fit: no copy of u_core.request_data\[6\] has room for 2 more loads within a fanout of 8

Request data bit 6 feeds the clear of STATUS[6] and the load of IRQ_ENABLE[6].
On the final layout its register's net holds 8 loads, four of them antenna
diodes that detailed routing's repair added, and no buffered copy of it
exists. A metal change cannot add a buffer, so a spare ``sg13g2_buf_4`` now
takes the bit and also takes over the register's scan load (the SCD pin of
the next flip-flop on its chain), which leaves the register's net at 8 loads.
``eco/band_irq.tcl`` names the move by pin (``eco_load_moves``), and
``eco_fit.tcl`` and ``flow/scripts/metal_eco.tcl`` carry it out
(``fd9cc64``). A tap is also searched from the root of a buffered net,
because on the tree stage the chip reset's leaf at STATUS[0] was full while
other copies had room.

The second was routed and signed off as far as the power and IR checks,
which simulate the workload on the changed netlist::

   error run: the workload test=workload fails on the final netlist: BENCH FAIL 2338547.1 ns: workload: STATUS.band_closed after band 0: register 0x02 reads 0x00000000, expected 0x00000040

``u_core.u_reset_ctrl.core_block`` resets to 1, so synthesis built it from an
``sg13g2_sdfrbpq_1``, which resets to 0, with its D and Q inverted
(``core_block$_DFF_PN1_``). Its Q pin carries the complement of the register,
and the change's inverter after it held both new bits clear while the core
ran. The proof of the gates took the pin for the register and passed. The
change now uses the Q pin itself as the run state, ``eco/band_irq.tcl`` lists
such registers in ``eco_inverted``, the proof reads their Q pins inverted (it
fails on both bits without the entry), and ``eco_fit.tcl`` stops where a
register that resets to 1 is not listed (``342609d``). The second attempt's
sign-off run was stopped there.

The third attempt's count on the final layout, with every group drawn from
keeping a flip-flop and gates::

   within reach, radius 400 um from the centroid: 7 of 83 groups (24, 30, 38, 40, 43, 59, 66)
   group 24    42.2 um away, takes xor2_1, nand2_1, inv_2, buf_4, nand3_1, mux2_1, and2_1, sdfrbpq_1, a22oi_1, nor2_1, a21o_1; keeps 1 flip-flops and 1 gates (nor3_1)
   group 59   190.2 um away, takes nor3_1, nor2_1, nand3_1, a21o_1, and2_1, sdfrbpq_1; keeps 1 flip-flops and 6 gates (a22oi_1, mux2_1, xor2_1, buf_4, inv_2, nand2_1)
   group 66   214.2 um away, takes nor2_1, and2_1, a21o_1; keeps 2 flip-flops and 8 gates (xor2_1, nor3_1, mux2_1, a22oi_1, nand3_1, inv_2, nand2_1, buf_4)
   PASS eco_fit: 2 flip-flops and 18 gates from 3 groups within 400 um, 0 substitutes, every group drawn from keeps a flip-flop and a logic gate, farthest cell irq_next 235.5 um from its nets

The spares taken and the nets they join (``build/eco/flow/metal_eco.log``):

.. list-table::
   :header-rows: 1

   * - cell
     - spare
     - inputs
   * - access
     - ``spare_24_xor2_1_1``
     - ``u_core.u_regfile.request_sync``, ``u_core.u_regfile.request_seen``
   * - write_access_n
     - ``spare_24_nand2_1_1``
     - access, ``u_core.request_write``
   * - upper_zero
     - ``spare_59_nor3_1_1``
     - ``u_core.request_address[6:4]``
   * - middle_zero
     - ``spare_59_nor2_1_1``
     - ``u_core.request_address[3:2]``
   * - pair_n
     - ``spare_59_nand3_1_1``
     - upper_zero, middle_zero, ``u_core.request_address[1]``
   * - pair_write
     - ``spare_66_nor2_1_1``
     - pair_n, write_access_n
   * - address0_n
     - ``spare_24_inv_2_1``
     - ``u_core.request_address[0]``
   * - data6_copy
     - ``spare_24_buf_4_1``
     - ``u_core.request_data[6]``, and takes over the SCD pin of
       ``u_core.u_regfile.image_count[9]``
   * - clear_n
     - ``spare_24_nand3_1_1``
     - pair_write, address0_n, data6_copy
   * - status_kept
     - ``spare_59_a21o_1_1``
     - status6, clear_n, ``net31531`` (a buffered copy of
       ``u_core.u_decoder.band_close``)
   * - status_next
     - ``spare_59_and2_1_1``
     - status_kept, ``_000413_`` (the Q pin of ``core_block``)
   * - status6 (STATUS[6])
     - ``spare_59_sdfrbpq_1_2``
     - D status_next, reset ``net28194`` (a copy of the register file's reset)
   * - enable_load
     - ``spare_66_and2_1_1``
     - pair_write, ``u_core.request_address[0]``
   * - enable_kept
     - ``spare_24_mux2_1_1``
     - irq_enable6, data6_copy, enable_load
   * - enable_next
     - ``spare_24_and2_1_1``
     - enable_kept, ``_000413_``
   * - irq_enable6 (IRQ_ENABLE[6])
     - ``spare_24_sdfrbpq_1_1``
     - D enable_next, reset ``net28194``
   * - irq_next
     - ``spare_66_a21o_1_1``
     - status6, irq_enable6, ``_000369_`` (the old D of ``status_irq``),
       and drives ``status_irq``'s D
   * - read_select_n
     - ``spare_24_a22oi_1_1``
     - address0_n, status6, ``u_core.request_address[0]``, irq_enable6
   * - read_bit
     - ``spare_24_nor2_1_1``
     - pair_n, read_select_n
   * - response_next
     - ``spare_24_a21o_1_1``
     - ``u_core.u_regfile.respond``, read_bit, ``_005310_`` (the old D of
       ``response_data[6]``), and drives its D

Revision bits 0 and 1 moved from their kept tie cells to the spares beside
them (0x01 to 0x02). The router's lines::

   44 changed nets, each within a fanout of 8 but for the tie nets
   44 nets changed, 26 of them had wires; 1018164 metal fill shapes taken out
   detailed routing: 133, 45, 31, 2, 1, 1 and 0 violations
   [INFO ANT-0002] Found 0 net violations.
   metal fill done, 7393 fill shapes removed at the macros
   every cell as in the base
   final worst setup slack 0.218 ns, worst hold slack 0.054 ns

Sign-off
--------

The whole sign-off runs' last lines::

   SIGNOFF OPEN brc_chip (not signed off): 28 passed; open: mutants, routing; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN brc_chip_eco (not signed off): 27 passed; open: mutants, routing, goals; not applicable: rebuilt, levels, faults, record

Both pass lock, design, size, structure, placement, crossings (12 of 12),
equiv, rtl, bench (16 of 16 on the base, 17 of 17 with release 1.4's run),
coverage, gatesim (22 and 24 of 24), parasitics, electrical (28 of 28), slack
(57 of 57), corners, grid, clocks (27 of 27), constrained, exceptions, sdc,
power, ir, macros, antenna, frozen (3 and 4 of 4), lvs (27 of 27) and drc (3
of 3). Mutants catch 23 of 30 on both, and the routing check's
``top_layer`` counts the 58 bond-pad pins on TopMetal2 again, so both tool
rows were tried again and stay listed. The metal revision's goals count 2
cells added and 2 removed, the revision ties, as listed.

The read pointer into ``in_clk`` is timed against its 9.43 ns bound in
``func`` and ``bist`` at every corner; its worst path, ``rd_gray[4]`` to
``rd_pointer_sync.bit_sync[4].stage1``, has +8.553 ns at slow.

Worst paths at slow in ``func``, before and after the metal change:

.. list-table::
   :header-rows: 1

   * - endpoint
     - base
     - metal revision
   * - worst path, ``u_core.u_diff_encoder.stage2_match[2]`` to
       ``coder.interval[11]``
     - +0.218 ns
     - +0.218 ns
   * - ``u_core.u_regfile.response_data[6]`` D
     - +5.838 ns
     - +5.192 ns
   * - ``u_core.u_regfile.status_irq`` D
     - +7.406 ns
     - +6.265 ns
   * - STATUS[6] (``spare_59_sdfrbpq_1_2``) D
     - spare
     - +4.228 ns
   * - IRQ_ENABLE[6] (``spare_24_sdfrbpq_1_1``) D
     - spare
     - +4.681 ns

Hold is +0.064 ns worst on both, at fast in ``shift`` and ``func``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 18
     - run 19
   * - setup, ``func`` and ``bist``, slow
     - +0.333 ns
     - +0.218 ns
   * - hold, every mode and corner
     - +0.057 ns
     - +0.064 ns
   * - latest ``clk`` register, slow
     - 3.140 ns
     - 3.245 ns
   * - spread over the ``clk`` registers, slow
     - 0.461 ns
     - 0.515 ns, over the 0.5 ns target
   * - clock pins over 0.150 ns at slow
     - none (worst 0.148 ns)
     - 3 (worst 0.167 ns)
   * - port registers from the mean, slow
     - 0.063 ns, no delay buffer
     - 0.050 ns, one delay buffer
   * - clock power, typical
     - 26.41 mW
     - 26.95 mW
   * - power, workload, typical
     - 79.38 mW
     - 80.04 mW (metal revision 80.13 mW)
   * - IR drop, VDD and VSS
     - 0.40% and 0.53%
     - 0.39% and 0.57%
   * - utilization
     - 51.02%
     - 51.14%
   * - decap share
     - 73.5%
     - 76.5%
   * - BIST power, band-buffer pair
     - 42.19 mW (0.53)
     - 42.46 mW (0.53)

The clock figures are worse than run 18's, and three of them miss their
targets. The ``column ungated`` registers alone spread from 2.768 to
3.245 ns at slow, the three slow pins are inputs of buffers in the ungated
east tree (``clkbuf_leaf_43_clk_ungated_east30491/A`` at 0.167 ns), and the
routed ECO delayed one port register on that tree by one ``sg13g2_buf_2``::

   delayed 1 port registers on clknet_4_12_0_clk_ungated_east30491 by 1 buffers, the earliest now -0.053 ns from the mean

The tree was built on the routability-driven placement without being tuned
again, and the electrical ECO splits a clock net by its loads' slew, not by
the slew at a buffer's input. This is one attempt's result. It is not listed
in ``signoff/pending``, so ``make signoff`` fails on it.

What failed or went unchecked
-----------------------------

- The own clock check at slow in ``func`` and ``shift``, on both layouts.
- The run was made in a development checkout over a build started empty,
  not in a fresh clone, and the metal revision was judged by ``make
  eco-release`` after ``make signoff``'s own metal half had stopped.
- The decoder unit bench's 48-line fault shows only with the bench's
  throttled band-buffer writes; no chip-level test reaches it.
- A TABLE_DATA write in the cycle in which the differential encoder opens a
  band is lost without STATUS.write_refused. It was found while the
  interface was written up, is stated there, and has no RTL change or test
  here.
- Equivalence, the RTL match and gate-level simulation judge the metal
  change's logic; the proof ``eco/band_irq_check.sh`` covers one cycle of the
  changed functions only, and it passed on the inverted ``core_block`` pin
  until the polarity was written into the change.

