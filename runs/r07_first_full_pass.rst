Run 7: first full pass
======================

Run 7 took the RTL of commit ``e3ea227`` (the three RTL fixes of runs 2 to 6
included) from synthesis to the filled, sealed GDS with
``make -f flow/Makefile final`` on 8 threads, at flow commit ``3ae1494``. The
whole sign-off run (``signoff run signoff/brc_chip.toml``) then ran on its
``final.odb``, ``final.gds`` and synthesized netlist, in every mode (``func``,
``shift``, ``bist``) at every corner. ``brc_chip`` is one flat level, so there
was no hierarchy to time across. The layout took 2 hours 10 minutes, of which
detailed routing took 64 minutes and its antenna round 23.

Changes since run 6
-------------------

Three changes came from the run 5 and 6 results:

* Scan insertion now gates both ends of every chain with ``test_mode``. On the
  global routes of run 5, ``scan_out`` missed its func budget by 2.2 ns, with
  3.6 ns of tree latency and 4.8 to 5.9 ns through a 16 mA pad into 10 pF. The
  scan ports carry nothing outside test, so no func path reaches them now.
* A second hold repair reads the shift constraints alone
  (``flow/scripts/repair_shift.tcl``). In shift, the chains cross between the
  ``clk``, ``in_clk`` and ``ring_clk`` trees, and the func constraints time none
  of those steps::

     shift worst hold slack before repair -2.440 ns
     [INFO RSZ-0046] Found 199 endpoints with hold violations.
     [INFO RSZ-0032] Inserted 240 hold buffers.
     shift worst hold slack after repair 0.043 ns

* Before global routing, a diode is placed at every SRAM input and at every
  gate that an SRAM drives, because the SRAM abstracts carry no antenna areas
  (2,599 diodes).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS, slow (ns)
     - TNS (ns)
     - worst hold (ns)
     - notes
   * - detailed placement
     - -0.138
     - -0.98
     - -0.630
     - 50.2% utilization; 4 chains of 1,893 to 1,894
   * - clock tree
     - -0.481
     - -14.13
     - -1.043
     -
   * - repair, func
     - -0.174
     - -3.20
     - +0.021
     - 667 hold buffers
   * - repair, shift hold
     -
     -
     - +0.043
     - 240 hold buffers
   * - spares
     -
     -
     -
     - 149 groups, 1.96%, farthest point 198.9 um
   * - global routing, repaired
     - -0.344
     - -1.02
     - +0.041
     - no overflow; 187 more diodes
   * - decap
     -
     -
     -
     - 73.8% of the empty row sites
   * - detailed routing
     -
     -
     -
     - 0 violations after 12 passes; 14 antenna nets, 0 after one round
   * - filled, extracted
     - -1.487
     - -29.11
     - +0.023
     - nominal RC; 2,250 Activ and GatPoly fill tiles

The figures up to global routing come from placement or global-route
parasitics. The last row is the flow's own extraction with the nominal rules.

What the sign-off run found
---------------------------

The run took 2 hours 30 minutes on this machine, most of it in DRC (150
minutes, in parallel with the rest), LVS and the router's own rule check. It
ended::

   SIGNOFF FAIL brc_chip (not signed off): 10 passed; failed: gatesim, equiv, rtl, structure, placement, macros, grid, antenna, power, parasitics, sdc, record; open: mutants, routing, ir, drc, lvs, slack, clocks, electrical

Of the failures, all but ``sdc`` and ``record`` are checks that passed every
item and then asked for their stale pending row to go, for example::

   FAIL  gatesim      20 of 21 items passed, 832 s
           fail pending/*: nothing fails under the pending row brc_chip:gatesim: remove the row

Those rows are gone. The checks that passed outright were lock, design, size,
bench (15 of 15), coverage, crossings, corners, constrained, exceptions and
goals. The main figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow, func and bist
     - -2.492 ns
   * - hold slack, shift, slow / typical / fast
     - -1.253 / -0.854 / -0.644 ns
   * - hold slack, func, fast
     - +0.046 ns
   * - power, workload, typical
     - 96.751 mW (clock 44.95, sequential 30.27, macros 11.18, pads 7.23)
   * - IR drop, VDD
     - 1.643% (19.7 mV)
   * - DRC markers
     - 64,579
   * - cell area
     - 1.038 mm2 in a 4.905 mm2 core
   * - synthesized cells
     - 55,544

The misses and their causes:

* Setup, -2.492 ns at slow in func and bist on 113 endpoints (-88.55 ns in
  all). The worst path starts at ``u_band_buffer.dec_source[0][10]``, whose
  ``inv_1`` drives a 0.84 mm net across the band column with a 3.2 ns slew.
  The global routes had read it at -0.24 ns. Slew (115 pins at slow) and
  capacitance (71 pins) miss on the same long nets.
* Hold in shift, -1.253 ns at slow, -0.854 ns at typical and -0.644 ns at
  fast, on 20 endpoints from ``out_ready`` into ``u_tx_port``. The shift hold
  repair of the placement stage had fixed them (+0.043 ns), and the func
  repair on the global routes took those buffers out again.
* Clock-pin slew at typical, 165.79 ps against 150 ps at one of 7,574 pins.
* VDD drop, 1.643% against 1.6%, at a clock leaf buffer west of the band
  column, far from the VDD pads. VSS passes.
* Routing, 16,572 Metal2, 1,947 Metal3 and 620 Metal4 minimum-area markers
  and 2 spacing markers. The fill stage wrote the database after extraction,
  which drops the router's patches. The same order left 6 LVS faults, wires
  touching an SRAM's inner Metal1 at pins whose routes extraction had
  rewritten. The fill stage now writes the database first.
* ``top_layer`` counts the bond pads' own TopMetal2 pins of the 58 signal
  ports as wiring above Metal5. No routed signal wire lies above Metal5. This
  stays open as a ``tool:`` row.
* ``sdc`` asked for a func and bist budget on ``scan_in``, whose entry this
  pass had dropped once the ``test_mode`` gates came in. The entry is back,
  and no path reaches the scan ports in those modes.
* DRC, 64,579 markers. 62,395 are the minimum-area errors of the missing
  router patches (M2.d 53,975, M3.d 6,575, M4.d 1,845). The rest lie mostly
  along the SRAM pin edges near y = 1440 um and near the south core edge
  (M1.b 1,298, M1.e 646, NW.b1 93, pSD.c 81, M2Fil.h 29, NW.c 12, NW.a 5,
  pSD.e 5, M2.b 4, M2.a 3, M3Fil.h 3, Cnt.c 3, M1.j 1, M2.j 1). They have
  not yet been traced to their cells. The SRAM diodes at the pins are the
  first suspects there.
* Mutants, 20 of 30 as before.
* ``record``, which has no ``runs/signoff.csv`` yet.

The project's own checks on the same layout
-------------------------------------------

The final-layout checks of ``scripts/signoff_checks.sh`` ran on the same
``final.odb``, ``final.spef`` and ``final.gds``, one by one:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - spare distance
     - PASS, 149 groups, 1.93%, farthest point 198.9 um
   * - decap share
     - PASS, 73.8% of the empty row sites
   * - utilization
     - FAIL, 53.31% (51.0 to 53.0%), with 2,811 antenna diodes (15,301 um2)
   * - clocks, slow
     - PASS, port registers within 30 ps of the mean; ``clk`` 3.261 to 3.920 ns,
       0.659 ns over all registers
   * - clocks, fast
     - PASS, port registers within 22 ps of the mean; ``clk`` mean 1.608 ns,
       0.464 ns over all registers
   * - TopMetal2 spacing
     - PASS, 143 wide polygons, 164 pairs, closest 5.000 um
   * - scan shift, final netlist
     - PASS, 4 chains of 1,893 to 1,894; the cut copy fails as it must
   * - BIST, final netlist
     - PASS in 30,253 cycles; the planted fault reports fail, mask bit 22
   * - BIST power
     - FAIL, 107.53 mW at typical while a band-buffer pair is under test,
       against the workload's 96.751 mW from the run's ``report.json``
       (ratio 1.11)

The clock figures read the flow's nominal SPEF, since this fill stage wrote
no scaled ones.

What comes next
---------------

Run 8 (:doc:`r08_routed_eco`) repaired the routes of this run. The next full
pass builds on the frozen outline, which holds this run's routed area at
51.99%, and takes these changes:

* keep the shift hold buffers through the func repair on the global routes
  (no buffer removal there), and run the routed ECO in shift as well;
* buffer the BIST comparator fan-out from ``expect_q`` and the BIST address
  nets to the table and differential SRAMs before routing;
* add VDD straps west of the band column, where the drop peaks;
* upsize the clock leaf that drives ``u_band_buffer.sram_din[173]``;
* bring BIST power below the workload's, for example by gating the clock of
  the datapath that BIST holds in reset, which is an RTL change that this
  report gives the reason for.
