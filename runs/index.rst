Runs
====

Each row is one run of the physical flow. Timing is at the slow corner in
``func`` for setup and at the fast corner for hold, in ns. Area is the cell
area without fill and decap. A run that decided something has its own record.
Runs 2 to 6 were synthesized from the RTL of commit ``c4be4bb`` with
``BAND_LINES`` = 24 given on the command line. Runs 7 and 8 use the frozen RTL
of commit ``e3ea227``. From run 7 on, WNS, TNS and hold come from the sign-off
command's own extraction and timing (TNS as the sum of the missing endpoints'
slack), and the DRC column counts the kit deck's markers. Runs 9 and 9a stopped
at global routing, so their figures are the flow's own, with the stage named.
Run 10 was the first release candidate. Run 11, built from a clean checkout,
is the release run of release 1.0. Runs 12, 12b and 12e are one build of
release 1.1's RTL, continued after each of two changes to the timing ECO.
Run 13, built from empty in a fresh clone, is the release run of release
1.1. Run 14 continues a copy of run 13's build through a changed electrical
ECO stage; it is a development run, not a release. Run 15, built from empty
in a fresh clone, was the first release run of release 1.2; three earlier starts of
it, stopped at the faults that their trees showed, are in its record. Run 16
repeats run 15 from empty in a fresh clone with the routed ECO's setup margin
raised, and is the release run of release 1.2. Run 17, the first release run
of release 1.3 from a fresh clone, stopped in detailed routing; its figures
are the flow's own at the global-route repair, and its record also holds the
development build that carried the fix to a final layout. Run 18, from a
fresh clone, is the release run of release 1.3. Run 19 lays out the base
again with two decoder repairs and a tighter crossing bound, in a development
checkout whose build folder started empty, and builds the metal revision on
it; its sign-off run judges both. Run 20 continues a copy of run 19's build
from the clock tree stage with a rebalanced tree and a changed electrical ECO,
and builds the metal revision on it; its sign-off run judges both. Run 21
lays out the base from synthesis with the table-write repair, in a
development checkout whose build folder started empty, and its sign-off run
judges both revisions. Run 22 continues a copy of run 21's build from the
routed ECO with two flow changes, and its sign-off run judges both
revisions.

.. list-table::
   :header-rows: 1

   * - run
     - ``BAND_LINES``
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area (mm2)
     - record
   * - 1
     - 24, 32
     - synthesis
     -
     -
     -
     -
     -
     - 0.796, 1.233
     - :doc:`r01_first_synthesis`
   * - 2a
     - 24
     - power grid (PDN-0179)
     -
     -
     -
     -
     -
     -
     - :doc:`r02_band24_grid`
   * - 2b
     - 24
     - detailed placement
     - -0.052
     - -0.27
     - -0.632
     -
     -
     - 0.888
     - :doc:`r02_band24_grid`
   * - 3
     - 24
     - clock tree and repair
     - -1.937
     - -5.28
     - +0.027
     -
     -
     -
     - :doc:`r03_clock_tree_repair`
   * - 4
     - 24
     - spare groups and decap
     -
     -
     -
     -
     -
     -
     - :doc:`r04_spares_decap`
   * - 5a
     - 24
     - global routing, no repair
     - -4.823
     - -580.71
     - -0.493
     - 0
     -
     -
     - :doc:`r05_global_route`
   * - 5b
     - 24
     - global routing, repaired
     - -2.218
     - -87.68
     - +0.049
     - 0
     -
     -
     - :doc:`r05_global_route`
   * - 6
     - 24
     - detailed routing, before antenna repair
     -
     -
     -
     - 0
     - 0
     -
     - :doc:`r06_detail_route`
   * - 7
     - 24
     - filled, sealed GDS; whole sign-off run
     - -2.492
     - -88.55
     - -1.253 (shift)
     - 0
     - 64,579
     - 1.038
     - :doc:`r07_first_full_pass`
   * - 8
     - 24
     - routed ECO on run 7, filled GDS; sign-off timing only
     - -1.793
     - -2.19
     - -1.255 (shift)
     - 0
     -
     - 1.039
     - :doc:`r08_routed_eco`
   * - 9a
     - 24
     - global routing, with the datapath clock gate; stopped on overflow
     - -0.868 (tree)
     -
     - -2.251 (tree)
     - 36
     -
     -
     - :doc:`r09_closure_inputs`
   * - 9
     - 24
     - global routing; stopped on overflow before its timing repair
     - -6.163 (routes)
     - -494.3
     - +0.050 (placement)
     - 157
     -
     -
     - :doc:`r09_closure_inputs`
   * - 10
     - 24
     - filled, sealed GDS; whole sign-off run with ``--record`` (first release candidate)
     - +0.062
     - 0
     - +0.040
     - 0
     - 3
     - 1.084
     - :doc:`r10_wide_channels`
   * - 10e
     - 24
     - electrical ECO on run 10's routes, fill; sign-off electrical, slack and clocks only
     - met
     -
     - met
     - 0
     -
     -
     - :doc:`r10_wide_channels`
   * - 11
     - 24
     - filled, sealed GDS from a clean checkout; whole sign-off run with ``--record`` (release 1.0)
     - +0.067
     - 0
     - +0.041
     - 0
     - 0
     - 1.084
     - :doc:`r11_release_run`
   * - 11t
     - 24
     - clock tree only, two variants on run 11's placement
     - -0.713, -1.970 (tree)
     -
     - -1.855, -3.903 (tree)
     -
     -
     -
     - :doc:`r11_release_run`
   * - 12
     - 24
     - release 1.1's RTL from a clean checkout to detailed routing; stopped in the func ECO
     - -0.545 (routes)
     -
     - -0.012 (routes)
     - 0
     -
     -
     - :doc:`r12_release_1_1`
   * - 12b
     - 24
     - run 12's build continued with the macro read-register clock delays; whole sign-off run with ``--record``
     - -0.505
     - -2.151
     - +0.036
     - 0
     - 0
     - 1.092
     - :doc:`r12_release_1_1`
   * - 12e
     - 24
     - run 12b's build with a second func ECO pass; sign-off slack, electrical and clocks only
     - +0.028
     - 0
     - +0.036
     - 0
     -
     -
     - :doc:`r12_release_1_1`
   * - 13
     - 24
     - filled, sealed GDS from a clean clone and an empty build folder; whole sign-off run with ``--record`` (release 1.1)
     - +0.043
     - 0
     - +0.036
     - 0
     - 0
     - 1.078
     - :doc:`r13_release_1_1`
   * - 14
     - 24
     - copy of run 13's build, electrical ECO stage and later rerun with SRAM output buffers on free sites; whole sign-off run without ``--record``
     - +0.042
     - 0
     - +0.036
     - 0
     - 0
     - 1.078
     - :doc:`r14_electrical_sites`
   * - 15
     - 24
     - first release run of release 1.2, the planned clock tree, from a clean clone; whole sign-off run with ``--record``
     - +0.060
     - 0
     - +0.052
     - 0
     - 0
     - 0.985
     - :doc:`r15_release_1_2`
   * - 16
     - 24
     - second release run of release 1.2, run 15 with the routed ECO's setup margin at 0.2 ns, from a clean clone; whole sign-off run with ``--record``
     - +0.224
     - 0
     - +0.052
     - 0
     - 0
     - 0.985
     - :doc:`r16_release_1_2`
   * - 17
     - 24
     - first release run of release 1.3, spare flip-flops and revision cells, from a clean clone; stopped in detailed routing after the repair on the global routes (the development builds after it, in the same record, reached a final layout at +0.333 ns setup and +0.057 ns hold)
     - -1.512 (global routes)
     - -287.4 (514 endpoints)
     - +0.054 (global routes)
     - 3 tiles
     - not reached
     - not measured
     - :doc:`r17_release_1_3`
   * - 18
     - 24
     - release run of release 1.3 from a clean clone; whole sign-off run with ``--record``, SIGNOFF FAIL on the crossing list alone (the FIFO read pointer's top bit renamed ``rd_bin[4]`` by synthesis), corrected after the run
     - +0.333
     - 0
     - +0.057
     - 0
     - 0
     - 0.989
     - :doc:`r18_release_1_3`
   * - 19
     - 24
     - the repaired base and its metal revision (revision 0x02), routability-driven placement; whole sign-off runs with ``--record`` on both, base SIGNOFF OPEN (mutants, routing tool row), own clock check failing on the spread (0.515 ns), three clock pins at slow and one ECO clock delay buffer
     - +0.218
     - 0
     - +0.064
     - 0
     - 0
     - 0.995
     - :doc:`r19_repairs`
   * - 20
     - 24
     - run 19's base from the tree stage on, registers that skipped a tree level behind leaf buffers, moved groups delayed as branches, clock nets split by clusters; whole sign-off runs with ``--record`` on both, base SIGNOFF FAIL on one hold buffer's capacitance in ``shift`` at slow (332.1 fF against 300), every own check passing (clock spread 0.449 ns)
     - +0.196
     - 0
     - +0.072
     - 0
     - 0
     - 0.996
     - :doc:`r20_clock_tree`
   * - 21
     - 24
     - the base with the table-write repair and its metal revision, the electrical ECO listing pins in ``shift`` too; whole sign-off runs with ``--record`` on both, SIGNOFF FAIL on one register's net at 336.5 fF against 300 after the electrical ECO's own routes, own clock check failing on three ECO clock delay buffers
     - +0.256
     - 0
     - +0.066
     - 0
     - 0
     - 0.991
     - :doc:`r21_table_write`
   * - 22
     - 24
     - run 21's base from the routed ECO on, port-register delays only over 0.20 ns, a second electrical ECO pass on the first pass's routes, and its metal revision; whole sign-off runs with ``--record`` on both, base SIGNOFF OPEN (mutants, routing tool row), metal revision SIGNOFF OPEN (and the goals' tool rows), every own check passing on both
     - +0.249
     - 0
     - +0.066
     - 0
     - 0
     - 0.991
     - :doc:`r22_electrical`
