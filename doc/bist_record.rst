Memory BIST simulation record
=============================

Memory BIST runs March C- on every SRAM macro through the macro's own BIST
port, and you start it with one register write over the ring. This record
shows that sequence on a gate-level netlist of the chip, from the ring frame
that starts the run to the result read back over the ring, once with good
memories and once with a stuck bit planted in one macro. It also gives the
power of the run, taken from the simulated activity of every cell pin.

Netlist and models
------------------

The runs below are on the final netlist of run 22, which the flow writes
from the routed, filled and extracted database, at ``BAND_LINES`` = 24 with
four band-buffer macros. Run 22 lays out release 1.3's base with the decoder
and table-write repairs, and runs the electrical ECO a second time on its own
routes. They ran as
part of ``make signoff`` (``scripts/signoff_checks.sh``). The netlist holds
the datapath clock gate, the clock tree, the repair and shift-hold buffers,
the 83 spare groups of release 1.3 with their 166 spare flip-flops on the scan
chains, the revision tie cells, the antenna diodes, the decap and filler cells
and the ``test_mode`` gates at each scan end.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Netlist
     - ``build/flow/final.v`` of run 22 (MD5
       ``82de75902bb3f4b2a184789e37ffe19f``), 7,875 flip-flops, 166 of them
       spares
   * - Database
     - ``build/flow/final.odb`` of run 22 (MD5 ``a40364da0be8ae98a26a69e007f8c788``)
   * - Parasitics
     - ``build/flow/final.spef`` of run 22 (MD5 ``92b95077e18f1d756a9a9e6031d6870a``)
   * - Standard cells
     - functions from the PDK's typical Liberty, converted by
       ``tests/gates/make_netlist_models.sh``, zero delay
   * - Cells without logic
     - ``sg13g2_decap_4``, ``sg13g2_decap_8``, ``sg13g2_fill_1`` to
       ``sg13g2_fill_8`` and ``sg13g2_antennanp``, modelled as empty
       modules
   * - Clock gate
     - ``tests/models/sg13g2_slgcp_1.v``
   * - SRAMs
     - the kit's behavioural models with ``FUNCTIONAL`` defined
   * - Pads
     - the kit's I/O model, and an empty model for the bond pads
   * - Simulator
     - Verilator 5.046, ``--binary --timing``

The model script gives a cell an empty model only when its Liberty entry has
no output or inout pin. It stops on any output that the converted model
leaves undriven, so a logic cell without a Liberty function cannot pass as a
filler.

The simulation is functional only. Setup and hold of the ``bist`` mode are
checked by static timing, not here.

How to run it
-------------

Run both BIST runs on the final netlist::

   make -f tests/gates/Makefile.gates bist-sim NETLIST=build/flow/final.v

For an earlier stage, write a netlist from a copy of its database first::

   make -f tests/gates/Makefile.gates gates-netlist ODB=build/flow/12_decap.odb NETLIST=build/gates/decap.v

``gates-netlist`` keeps the database copy beside the netlist, because a rerun
of the flow rewrites the stage databases. ``bist-sim`` finds the macros in
the netlist, so it follows ``BAND_MACROS``. It builds the testbench in about
2.5 minutes, and each run then takes about 2 seconds. The second run plants
the fault set by ``FAULT`` (a macro name, ``band0`` to ``band7``,
``decoder``, ``base``, ``diff`` or ``table``), ``FAULT_ADDR``, ``FAULT_BIT``
and ``FAULT_VALUE``. The target ends with ``bist-sim: PASS`` only if both runs
give exactly the expected result. Set ``GATES_BUILD`` to move the build
folder.

Procedure
---------

The testbench (``tests/gates/bist_tb.sv``) drives only the chip's pads.

1. ``clk`` runs at 9.43 ns, ``in_clk`` at 18.86 ns and ``ring_clk`` at 40 ns,
   with offsets so that no two edges meet. ``test_mode`` and ``scan_en`` are
   low and ``out_ready`` is high.
2. ``rst_n`` is held low for 10 ``clk`` cycles and released.
3. A request frame writes 1 to BIST (0x04). Its 40 bits are driven on the
   falling edge of ``ring_clk``, most significant first, with
   ``ring_sync_in`` high on the first.
4. BIST is read back once during the run, where it must show running and not
   done.
5. The testbench waits for ``bist_done`` at its pad and then reads BIST and
   STATUS (0x02).

Every response must start within 16 ``ring_clk`` cycles of the request's last
bit and echo the request's write bit and address. That bound is looser than
the interface's fifth or sixth edge, which the top-level bench holds on RTL.

The testbench also watches the pins of every macro instance in the netlist.
It counts the BIST writes (port A) and BIST reads (port B of a two-port macro,
port A otherwise) that reach a running macro clock, and March C- needs five of
each per word. It fills every macro with ones before the run and requires
every word to read zero afterwards, since the last write element writes
zeros. It checks the datasheet's rule that BIST_EN changes only with MEN and
BIST_MEN low on the edges before and after, because the wrapper's assertion
of that rule is not in the netlist. While the core is held in reset it
requires every functional MEN, ``in_ready`` and ``out_valid`` to stay low.
It prints the span of the BIST hold and of each group of macros in BIST, and
requires one group per pair of band-buffer macros plus one for the other
four macros.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Result
     - Run 1, no fault
     - Run 2, ``diff`` address 1000 bit 7 stuck at 0
   * - Start frame ends
     - 3.947 us
     - 3.947 us
   * - ``bist_done`` at the pad
     - 1 at 292.787 us, 30,253 ``clk`` cycles after the start access
     - 1 at 292.787 us
   * - ``bist_fail`` at the pad
     - 0
     - 1
   * - BIST register
     - 0x00000002 (done)
     - 0x00400006 (done, fail, bit 22)
   * - STATUS register
     - 0x00000010 (BIST done)
     - 0x00000030 (BIST done, BIST fail)
   * - BIST hold
     - 30,810 ``clk`` cycles, core in reset for 30,808
     - 30,810 ``clk`` cycles, core in reset for 30,808
   * - BIST_EN changes
     - 22, none next to an enabled edge
     - 22, none next to an enabled edge
   * - Testbench
     - PASS
     - PASS

The core was in reset for all but two hold cycles, which matches the two
``clk`` edges that a reset request takes to assert. Bit 22 is the
differential-layer state macro, the seventh macro in the fail mask with four
band-buffer macros.

The lines of the first run::

   bist_tb: 292.787 us, bist_done 1 bist_fail 0 after 30253 clk cycles
   bist_tb: BIST register 0x00000002, running 0 done 1 fail 0 mask 00000000
   bist_tb: peak 4 macros in BIST, 2 of them band buffer
   bist_tb: BIST hold for 30810 clk cycles, core in reset for 30808 of them
   bist_tb: 22 BIST_EN changes, 0 next to an enabled edge
   bist_tb: PASS

The macro coverage was the same in both runs.

.. list-table::
   :header-rows: 1

   * - Macro
     - Fail bit
     - Words
     - BIST writes
     - BIST reads
     - Words nonzero after the run
   * - ``band0`` to ``band3``
     - 16 to 19
     - 1,024
     - 5,120 each
     - 5,120 each
     - 0
   * - ``decoder``
     - 20
     - 512
     - 2,560
     - 2,560
     - 0
   * - ``base``
     - 21
     - 512
     - 2,560
     - 2,560
     - 0
   * - ``diff``
     - 22
     - 1,024
     - 5,120
     - 5,120
     - 0
   * - ``table``
     - 23
     - 512
     - 2,560
     - 2,560
     - 0

The controller ran three groups, one after the other.

.. list-table::
   :header-rows: 1

   * - Group
     - Macros
     - BIST_EN high (us)
   * - 1
     - ``band0``, ``band1``
     - 2.164 to 98.897
   * - 2
     - ``band2``, ``band3``
     - 98.982 to 195.715
   * - 3
     - ``decoder``, ``base``, ``diff``, ``table``
     - 195.800 to 292.533

BIST power
----------

The design must keep the power of each BIST group below the functional
workload's, because the grid and its IR-drop budget are sized for the
workload. The figures come from the clean run with a dump of every cell pin::

   make -f tests/gates/Makefile.gates bist-power NETLIST=build/flow/final.v ODB=build/flow/final.odb \
     SPEF=build/flow/final.spef SIGNOFF_REPORT=build/signoff/brc_chip/report.json

``bist-power`` builds the testbench again with tracing, runs the clean run
with a VCD dump from the start access on, and checks that it passes. The
traced build takes about 10 minutes, and the dump is about 120 MB. The dump
is cut into the BIST hold and the three groups, using the spans that the
testbench prints. ``scripts/bist_power.tcl`` then reads the database with the
typical Liberty of the cells, pads and SRAMs (1.20 V, 25 C), the ``bist``
constraints with propagated clocks, and each window's dump, and runs
``report_power``. Give ``SPEF`` for extracted parasitics. Without it the
script estimates them from placement and says so, which serves only for
stages before detailed routing.

The script fails if a window's dump annotates less than 95% of the pins, if a
cell with signal pins has no Liberty model, or if the database and the
netlist differ in their instance count. It then reads ``power_mw`` and
``macro_power_mw`` from the sign-off report (``SIGNOFF_REPORT``, by default
``build/signoff/brc_chip/report.json``) and fails if the highest group draws
more than the workload.

Every window annotated 204,336 of 204,336 pins. Power is in mW, with the
extracted parasitics of run 22's final layout, from the check that
``make signoff`` ran.

.. list-table::
   :header-rows: 1

   * - Window
     - Sequential
     - Combinational
     - Clock
     - SRAM macros
     - Pads
     - Total
     - SRAM share
   * - Group 1
     - 5.310
     - 1.004
     - 8.087
     - 21.479
     - 6.579
     - 42.459
     - 50.6%
   * - Group 2
     - 5.324
     - 1.003
     - 8.087
     - 21.479
     - 6.570
     - 42.464
     - 50.6%
   * - Group 3
     - 5.363
     - 0.991
     - 8.105
     - 8.911
     - 6.570
     - 29.939
     - 29.8%
   * - Whole hold
     - 5.250
     - 1.000
     - 8.095
     - 6.173
     - 6.573
     - 27.088
     - 22.8%

The datapath clock gates close for the whole hold, so the clock tree draws
8.1 mW where it drew 45 mW in run 7 (9.7 mW in run 13, whose default tree had
2,389 clock cells against 1,582 in run 16's planned tree), and the flip-flops
5.3 mW where they drew 33 mW. The pads still draw 6.6 mW, mostly for
``out_clk``, which keeps running into its 10 pF load.

In run 18 each group drew about 1.8 mW more than in run 16 (group 1 rose
from 40.435 to 42.190 mW). That rise was in the flip-flops (4.545 to 5.300 mW
in group 1) and the clock tree (6.761 to 7.805 mW), while the SRAM and pad
figures are unchanged and the logic draws 0.04 mW less. It comes from the
spare flip-flops. The clock check on the final layout counts 952 registers on
the ungated branches of ``clk`` where run 16 had 786, with the gated count
unchanged at 6,514, and 11,139 pins on the clock network against 10,895. The
ungated branches keep running while the datapath gates are closed, and the
166 spares on them are clocked through the whole hold. The rise in the
flip-flop figure comes to about 4.5 uW for each of them. Run 19's layout added
0.27 mW more (42.463 mW), 0.22 mW of it in the clock tree, and run 20's adds
0.10 mW (42.565 mW), in the clock tree, whose leaf and split buffers it adds.
Run 21's highest group is group 2 at 42.470 mW, 0.10 mW under run 20's, with
0.1 mW less in the logic, and run 22's is group 2 at 42.464 mW, 0.01 mW
less in the clock tree, which lost run 21's three port-register delay buffers.

The SRAM figures are the same as in run 7: a band-buffer macro in BIST draws
9.387 mW; the four macros of group 3 draw 0.420 (``decoder``), 0.420
(``base``), 3.319 (``diff``) and 1.172 mW (``table``). The whole-hold figure
understates the SRAM power, since the macro's Liberty weights its access
energy by the probability that MEN is high as well as by the clock's toggle
rate, and over the whole hold both are about a third of their value within
the macro's own group. Judge BIST power by the group windows.

The comparison with the workload of run 22's whole sign-off run::

   bist_power: workload power 80.774 mW, of it SRAM macros 11.174 mW (from /work/main/build/signoff/brc_chip/report.json)
   bist_power: group1  42.459 mW, ratio 0.53 to the workload; SRAM macros 21.479 mW, ratio 1.92
   bist_power: group2  42.464 mW, ratio 0.53 to the workload; SRAM macros 21.479 mW, ratio 1.92
   bist_power: group3  29.939 mW, ratio 0.37 to the workload; SRAM macros 8.911 mW, ratio 0.80
   bist_power: PASS, the highest group (band2+band3) draws 42.464 mW, 0.53 of the workload's 80.774 mW

The ratio rose from run 13's 0.41 to run 16's 0.52 because the planned tree
took 28 mW out of the workload's clock power and only 3 mW out of BIST's. In
run 18 the workload rose by 1.6 mW as well (77.831 to 79.382 mW, with the
clock network at 26.41 mW against 25.61 mW), so the ratio moved only to
0.53.

In run 7, before the clock gate, the same comparison failed on the figures::

   bist_power: workload power 96.751 mW, of it SRAM macros 11.181 mW (from /work/main/build/signoff/brc_chip/report.json)
   bist_power: group1  107.530 mW, ratio 1.11 to the workload; SRAM macros 21.479 mW, ratio 1.92
   bist_power: FAIL, the group band0+band1 draws 107.530 mW, above the workload's 96.751 mW

It also failed, as it must, when a sign-off run had emptied its folder and not
yet written a report::

   bist_power: FAIL, no sign-off report /work/main/build/signoff/brc_chip/report.json, so there is no workload power to compare with; run the sign-off power check first

Checks seen to fail
-------------------

Each of the following made a check fail as it must.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Input
     - Result
   * - ``diff`` address 1000 bit 7 stuck at 0
     - ``bist_fail`` 1 and mask bit 22, as listed above
   * - Clean-run dump without ``--trace-underscore``, on the placed netlist
     - Verilator left out every gate whose name begins with an underscore,
       and ``bist-power`` failed with 35.9% of the pins annotated
   * - Sign-off report without power figures
     - ``bist-power`` failed at the comparison, as shown above
   * - Run 7's netlist, without the datapath clock gate
     - ``bist-power`` failed: 107.530 mW against the workload's 96.751 mW

Earlier runs on the 32-line placed netlist also made ``bist-sim`` fail with
the ``table`` macro's A_BIST_MEN tied low (mask bit 24, no BIST writes or
reads, 512 words nonzero) and with its A_MEN tied high (two BIST_EN changes
next to an enabled edge).

Not shown
---------

The runs check function without delays, so they say nothing about timing in
the ``bist`` mode, which the sign-off run judges (setup +0.249 ns at the slow
corner and hold +0.077 ns at the fast corner in run 22). The power is a
zero-delay estimate without glitches, at the typical corner, and it rests on
the typical Liberty of the SRAMs, so it is an estimate.
