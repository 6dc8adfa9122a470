Memory BIST simulation record
=============================

Memory BIST runs March C- on every SRAM macro through the macro's own BIST
port, and you start it with one register write over the ring. This record
shows that sequence on a gate-level netlist of the chip, from the ring frame
that starts the run to the result read back over the ring, once with good
memories and once with a stuck bit planted in one macro.

Netlist and models
------------------

The netlist is the flow's placed design at ``BAND_LINES`` = 24, with four
band-buffer macros, 7,568 scan flip-flops stitched into four chains and the
placement repair buffers. It has no clock tree and no routing yet. It was
written from the detailed-placement database with OpenROAD.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Database
     - ``build/flow/7_detail.odb`` (MD5 ``62e8c167f1f4bc04d735564cf9515188``)
   * - Netlist
     - ``build/gates/brc_chip_bl24_detail.v`` (MD5
       ``efc050e51a2fa81a1507974545862abb``), 56,580 instances
   * - Standard cells
     - functions from the PDK's typical Liberty, converted by
       ``tests/gates/make_netlist_models.sh``, zero delay
   * - Clock gate
     - ``tests/models/sg13g2_slgcp_1.v``
   * - SRAMs
     - the kit's behavioural models with ``FUNCTIONAL`` defined
   * - Pads
     - the kit's I/O model, and an empty model for the bond pads
   * - Simulator
     - Verilator 5.046, ``--binary --timing``

The simulation is functional only. Setup and hold of the ``bist`` mode are
checked by static timing, not here.

How to run it
-------------

Write a netlist from a placed or routed database, then run both BIST runs on
it::

   make -f tests/gates/Makefile.gates gates-netlist ODB=build/flow/7_detail.odb NETLIST=build/gates/brc_chip_bl24_detail.v
   make -f tests/gates/Makefile.gates bist-sim NETLIST=build/gates/brc_chip_bl24_detail.v

``bist-sim`` finds the macros in the netlist, so it follows ``BAND_MACROS``.
It builds the testbench in about 2.5 minutes, and each run then takes about
2 seconds. The second run plants the fault set by ``FAULT`` (a macro name,
``band0`` to ``band7``, ``decoder``, ``base``, ``diff`` or ``table``),
``FAULT_ADDR``, ``FAULT_BIT`` and ``FAULT_VALUE``. The target ends with
``bist-sim: PASS`` only if both runs give exactly the expected result.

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
bit and echo the request's write bit and address.

The testbench also watches the pins of every macro instance in the netlist.
It counts the BIST writes (port A) and BIST reads (port B of a two-port macro,
port A otherwise) that reach a running macro clock, and March C- needs five of
each per word. It fills every macro with ones before the run and requires
every word to read zero afterwards, since the last write element writes
zeros. It checks the datasheet's rule that BIST_EN changes only with MEN and
BIST_MEN low on the edges before and after, because the wrapper's assertion
of that rule is not in the netlist. While the core is held in reset it
requires every functional MEN, ``in_ready`` and ``out_valid`` to stay low.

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
     - 1 at 292.787 us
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

At most four macros had BIST_EN high at once, and at most two of them were
band-buffer macros.

The same two runs also passed on the placed netlist at ``BAND_LINES`` = 32
(database MD5 ``a12b5c0d7fe20bd66f2543282a4339f4``, five band-buffer macros,
8,410 scan flip-flops). There the hold lasted 41,077 ``clk`` cycles, the figure
that the interface specification gives for five band-buffer macros, with
24 BIST_EN changes, and the planted fault gave 0x00800006 (bit 23).

Checks seen to fail
-------------------

Each of the following copies of the 32-line netlist differs from it in one
connection, and each made ``bist-sim`` fail.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Result
   * - ``table`` macro's A_BIST_MEN tied low
     - ``bist_fail`` 1 in run 1 with mask bit 24, ``table`` 0 BIST writes and
       0 BIST reads, 512 words nonzero, and in run 2 mask ``110000000``
       against ``010000000``
   * - ``table`` macro's A_MEN tied high
     - BIST itself passes, but both runs fail with 2 of 24 BIST_EN changes
       next to an enabled edge and the functional enable high while the core
       is held

Not yet shown
-------------

The runs above are on placed netlists, not the final one. The acceptance run
must be repeated on the netlist written from the routed and filled database,
which adds the clock tree and the hold buffers. The run checks function
without delays, so it says nothing about timing in the ``bist`` mode. BIST
power is judged here only by the number of macros active at once, not by
measured activity.
