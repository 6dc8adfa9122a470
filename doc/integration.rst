Integration notes
=================

The BRC sits on the board between the host controller and the engine
controller. Compressed portrait bands enter on the 16-bit input port at the
west edge, and packets of the rotated base and differential layers leave on
the 16-bit output port at the east edge. You set the chip up over the serial
register ring at the north edge, which also carries ``irq`` and the BIST
result. Clock, reset and test pads are on the south edge. Every port and
register is described in :doc:`interface`.

Supplies
--------

.. list-table::
   :header-rows: 1
   :widths: 20 12 22 46

   * - Supply
     - Nominal
     - Timed at
     - Pads
   * - Core (VDD, VSS)
     - 1.2 V
     - 1.08 V and 1.32 V
     - 6 ``sg13g2_IOPadVdd`` and 6 ``sg13g2_IOPadVss``
   * - I/O (IOVDD, IOVSS)
     - 3.3 V
     - 3.0 V and 3.6 V
     - 4 ``sg13g2_IOPadIOVdd`` and 4 ``sg13g2_IOPadIOVss``, one pair on each
       edge

Timing is checked at the slow corner (125 C), the typical corner (1.2 V,
3.3 V, 25 C) and the fast corner (-40 C). Every signal pad switches at the I/O
supply level. The west and north edges carry two VDD pads and one VSS pad, and
the east and south edges one VDD pad and two VSS pads. Connect all 12 core
supply pads, because the core ring is fed only through them and the IR-drop
figures assume that each one carries current.

The I/O library of the PDK states no power-up order for its pads. The design
imposes no order of its own beyond holding ``rst_n`` low until both supplies
are up and ``clk`` runs. Follow the PDK's documentation on pad sequencing
where it gives one. Because ``rst_n`` enters through a 3.3 V pad, drive it from
a source that is low from the moment IOVDD starts to rise, such as a reset
supervisor.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 26 22 38

   * - Clock
     - Source
     - Frequency
     - Drives
   * - ``clk``
     - south pad, from your oscillator
     - 106 MHz (9.43 ns), 25 MHz in scan shift
     - the core, the register file, BIST and the output port
   * - ``in_clk``
     - west pad, from the host
     - 53 MHz (18.86 ns) or slower
     - input registers and the write side of the input FIFO
   * - ``ring_clk``
     - north pad, from the ring master
     - 25 MHz (40 ns)
     - ring port and the ``irq``, ``bist_done`` and ``bist_fail`` pads
   * - ``out_clk``
     - east pad, ``clk`` divided by 2
     - 53 MHz (18.86 ns)
     - forwarded with ``out_valid`` and ``out_data``

``in_clk`` and ``ring_clk`` need no fixed relation to ``clk``. The constraints
carry 0.3 ns of setup uncertainty and 50 ps of hold uncertainty on every
clock, which must also cover the jitter of your clock sources. Keep
``ring_clk`` running whenever you need ``irq``, ``bist_done`` or
``bist_fail``, because those pads are driven by ``ring_clk`` registers.

Inside the chip, ``clk`` reaches most of the logic through clock gates of the
kit's ``sg13g2_slgcp_1`` cell. ``test_mode`` opens every gate.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Gated clock
     - Logic
     - Gate open
   * - datapath clock (``u_datapath_clock_gate``, six gate cells with one
       enable, one beside each tap of the clock tree)
     - parser and decoder, band-buffer control, transposer, filter, both
       encoders, output merge
     - at all times except while memory BIST holds the core and the input
       port in reset
   * - SRAM port clocks, 11 gates (one for each single-port macro, one for
       each port of the three two-port macros)
     - one macro port each
     - for every functional or BIST access, and on every ``clk`` edge from
       the first after the port's BIST_EN rises to the first after it falls

The input FIFO's read side, the output port, the register file and the BIST
controller and collars run on ``clk`` itself.

The ``clk`` tree is a planned trunk from the pad to six region taps, with a
datapath gate beside each tap and leaf trees below them (``doc/floorplan.rst``,
Clock tree). On run 22's final layout the ``clk`` registers see the clock at
2.740 to 3.126 ns after the pad at slow (mean 2.891 ns) and 1.168 to 1.348 ns
at fast (mean 1.228 ns). The range is the same in ``shift``, where the mean
is 2 ps earlier. The latest register and the spread of 0.387 ns are
within release 1.3's limits of 3.5 ns and 0.5 ns. Each SRAM
port's clock leads the mean of its read registers by 0.69 to 0.95 ns at
slow, except the decoder's state SRAM, whose clock lands with the
registers. The hand-off
Liberty views are written from the layout with propagated clocks, so their
port arcs include this latency.

Board connection and port timing
--------------------------------

Every output pad is a ``sg13g2_IOPadOut16mA``, and every output is timed into
a board load of 10 pF. Every input is timed with a ``sg13g2_buf_4`` cell as
its driver. Every port delay is taken at the chip's pins, against the port's
clock at its pin on the chip. Any skew between a clock trace and its data
traces on the board comes out of the budget.

.. list-table::
   :header-rows: 1
   :widths: 26 16 18 40

   * - Ports
     - Clock
     - Constraint
     - What the board must give
   * - all outputs
     -
     - 10 pF load
     - At most 10 pF of trace and receiver input on each output. A heavier
       load delays the output beyond its budget.
   * - all inputs
     -
     - ``sg13g2_buf_4`` driver
     - Sharp input edges. A slower edge adds delay in the input pad that the
       timing does not cover, and that delay must come out of the input
       budget.
   * - ``in_valid``, ``in_data[15:0]``
     - ``in_clk`` rise
     - input delay 0 to 8.5 ns
     - The host changes them no earlier than the ``in_clk`` edge and has them
       stable within 8.5 ns after it.
   * - ``in_ready``
     - ``in_clk`` rise
     - output delay 0 to 8.5 ns
     - ``in_ready`` is stable 8.5 ns before the next ``in_clk`` edge, which
       must cover the trace and the host's setup time. It changes no earlier
       than the edge, so the host's hold time must be 0 ns or less. The
       exception is a reset of the input port: when CONTROL[0], CONTROL[1] or
       a BIST start asserts it, ``in_ready`` is cleared asynchronously a few
       gate delays after a ``clk`` edge, at any point of the ``in_clk``
       cycle, and ``rst_n`` clears it at once.
   * - ``out_valid``, ``out_data[15:0]``
     - ``out_clk`` rise
     - output delay 0 to 8.5 ns
     - They are stable 8.5 ns before the ``out_clk`` rise that takes them,
       which must cover the engine controller's setup time and the skew
       between ``out_clk`` and the data traces. They change no earlier than
       the ``out_clk`` rise that launches them, so the receiver's hold time
       after trace skew must be 0 ns or less. Route ``out_clk``,
       ``out_valid`` and ``out_data`` as one matched group.
   * - ``out_ready``
     - ``out_clk`` rise
     - input delay 0 to 8.5 ns
     - The engine controller changes it no earlier than the ``out_clk`` rise
       and has it stable within 8.5 ns after it.
   * - ``ring_sync_in``, ``ring_data_in``
     - ``ring_clk`` rise
     - input delay 0 to 16 ns
     - The ring master changes them no earlier than the ``ring_clk`` edge and
       has them stable within 16 ns after it.
   * - ``ring_sync_out``, ``ring_data_out``, ``irq``, ``bist_done``,
       ``bist_fail``
     - ``ring_clk`` rise
     - output delay 0 to 16 ns
     - They are stable 16 ns before the next ``ring_clk`` edge, which must
       cover the trace and the ring master's setup time. They change no
       earlier than the edge.
   * - ``rst_n``
     - none
     -
     - It can change at any time. Only its release is synchronised inside
       the chip.
   * - ``test_mode``, ``scan_en``
     - none
     -
     - Tie both low for normal operation.

Resets
------

Apart from the ``out_clk`` divider and the SRAM BIST_EN registers, which
clear on a ``clk`` edge, every reset clears its flip-flops asynchronously, and
only the release is synchronised. The counts below are in ``clk`` edges from the edge at which
the reset input or register bit changes. A ring write reaches the CONTROL or
BIST register a few ``clk`` cycles after its frame, through the ring
synchroniser, so that delay depends on the phase of ``ring_clk`` to ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 16 20 34 30

   * - Reset
     - Minimum length
     - Clears
     - Assertion and release
   * - Chip reset, ``rst_n`` low
     - 2 ``clk`` cycles (19 ns) with ``clk`` running. ``in_clk`` and
       ``ring_clk`` need not run.
     - Everything, including the register file, the ring port, the BIST
       result and the ``out_clk`` divider. The divider clears on a ``clk``
       edge, which is why ``clk`` must run.
     - Asserts at once. The ``clk`` side is released on the second ``clk``
       edge after ``rst_n`` rises, the ring port on the second ``ring_clk``
       edge, and the ``in_clk`` side two ``in_clk`` edges after the ``clk``
       side. ``out_clk`` first rises on the fifth ``clk`` edge.
   * - Core soft reset, CONTROL[0] = 1
     - 1 ``clk`` cycle. A write of 1 followed by a write of 0 over the ring
       always lasts longer.
     - The input port and FIFO, parser, decoder, band-buffer control,
       transposer, filter, both encoders, the output stage, COUNT and, from
       revision 0x02, STATUS[6] and IRQ_ENABLE[6]. The rest of the register
       file, the ring port, the BIST controller, ``out_clk`` and the SRAM
       contents are kept.
     - Asserts on the second ``clk`` edge after the bit is set and is
       released on the fourth ``clk`` edge after it clears. The ``in_clk``
       side follows two ``in_clk`` edges later.
   * - Input-port soft reset, CONTROL[1] = 1
     - 1 ``clk`` cycle, as for CONTROL[0]
     - The input registers, both sides of the FIFO and the parser, which
       returns to its header state with the stream error cleared. The
       decoder ends its image as ABORT would.
     - As CONTROL[0]
   * - BIST hold
     - The whole run, 30,810 ``clk`` cycles (291 us) with four band-buffer
       macros
     - As CONTROL[0]
     - As CONTROL[0], counted from the end of the run

A ``clk`` register blocks the parser's outputs and every functional SRAM
enable from one edge before a soft reset or the BIST hold asserts until one
edge after its release. A soft-reset bit held for a single cycle therefore
still gives a reset of about three ``clk`` cycles. No port accepts a transfer
while the logic behind it is in reset, so ``in_ready`` and ``out_valid`` are
low throughout.

Bring-up
--------

1. Hold ``rst_n`` low while the supplies come up and for at least two
   ``clk`` cycles after ``clk`` runs. Keep ``test_mode`` and ``scan_en`` low.
2. Release ``rst_n``. The first word on the output port is 0xFFFF.
3. Read ID (0x00) over the ring. It returns 0x42524301.
4. If you want a memory test, run BIST as described below. From before the
   BIST write until ``in_ready`` rises again, offer no input word and do not
   sample ``in_ready``.
5. Write 0 to TABLE_ADDR (0x05), then the 512 words of the deterministic
   prediction table to TABLE_DATA (0x06). Load the table again after every
   BIST run.
6. Set IRQ_ENABLE (0x03) for the STATUS events that you want on ``irq``.
7. Send images on the input port.

Receiving the output
--------------------

Read the output port as a sequence of packets. A word of 0xFFFF ends any open
packet and is otherwise ignored. Every other word outside a packet is a
header, which gives the layer, the band and the payload count. Append each
packet's payload to the stream of its layer. A band of one layer ends with the
marker FF 02 and an optional pad byte 0x00. The packets of the two layers
interleave in an order that depends on timing, so keep one stream for each
layer.

The base layer of a band is an image of n' = ceil(n/2) pixels by ceil(W/2)
lines, and its differential layer an image of n pixels by W lines. Here n is
the valid line count of the band (the header's width field plus 1) and W the
page width. Decode the base layer first, then the differential layer with the
base layer as its low-resolution image and the same deterministic prediction
table.

Errors and recovery
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Event
     - What to do
   * - STATUS.stream_error
     - The parser now drops all input. Write 1 then 0 to CONTROL[1], clear
       STATUS.stream_error and send the next image from its header.
   * - STATUS.write_refused
     - A TABLE_DATA write met a busy encoder or a core reset. Wait until the
       output is idle and load the table again from TABLE_ADDR 0.
   * - STATUS.ring_overrun
     - A request started before the previous response ended. Send it again.
   * - An image to be dropped in mid-stream
     - Send ABORT (FF 04), or reset the input port with CONTROL[1]. Bands that
       are already closed are still turned and sent.
   * - A hung or unknown state
     - Write 1 then 0 to CONTROL[0]. Everything except the register file and
       the ring restarts, and the first output word is 0xFFFF.

Before you write CONTROL or BIST, stop offering input words and stop sampling
``in_ready``, and resume once ``in_ready`` rises again. The reset that the
write asserts clears ``in_ready`` at any point of an ``in_clk`` cycle.

Power and IR drop
-----------------

The power is read over the window of the workload run in which the decoder,
the transposer, the filter and both encoders are all busy. That window is the
peak load. The IR-drop limit is 1.6% per rail at this power, which is the
specification's 2% at 1.25 times the peak load.

.. list-table::
   :header-rows: 1
   :widths: 34 34 18 14

   * - Figure
     - Corner and condition
     - Estimate
     - Run
   * - Power, total
     - typical (1.20 V, 25 C), ``func``, workload window
     - 80.77 mW
     - 22
   * - Power, clock tree
     - as above
     - 27.60 mW
     - 22
   * - Power, sequential cells
     - as above
     - 31.55 mW
     - 22
   * - Power, SRAM macros
     - as above
     - 11.17 mW
     - 22
   * - Power, pads
     - as above
     - 7.19 mW
     - 22
   * - Power, combinational cells
     - as above
     - 3.25 mW
     - 22
   * - IR drop, VDD
     - typical, at the workload power, pad current left out
     - 0.50% of 1.2 V (6.0 mV)
     - 22
   * - IR drop, VSS
     - as above
     - 0.54% of 1.2 V (6.5 mV)
     - 22
   * - BIST power, band-buffer group
     - typical (1.20 V, 25 C), ``bist``, first group window
     - 42.46 mW
     - 22

Every figure in the table is an estimate, because the power views of the SRAM
macros are abstract. The BIST figure is also a zero-delay estimate without
glitches. The table holds the figures of run 22, from its whole sign-off run
and its BIST power check on the final netlist. The BIST figure is 0.53 of the
workload's power. The workload's
clock-tree power fell from run 13's 53.50 mW to 25.61 mW with the planned
tree of release 1.2, which has 1,582 clock cells where run 13's default tree
had 2,389, most of them ``sg13g2_buf_16``. In run 22 the same tree also
clocks the 166 spare flip-flops of release 1.3 and draws 27.60 mW, within
release 1.3's limit of 32 mW.

Memory BIST
-----------

Memory BIST tests every SRAM macro with March C- through the macro's BIST port
at 106 MHz. You start it by writing 1 to BIST (0x04) over the ring. A start
while BIST runs is ignored.

For the whole run the controller holds the core and the input port in reset.
``in_ready`` and ``out_valid`` stay low, and any image in progress is lost.
The datapath clock stops from the fourth ``clk`` edge after the hold begins,
once both resets are asserted, and runs again two ``clk`` edges before the
core reset is released. ``clk`` must keep running, and so must ``ring_clk``
if you watch the result pads or read BIST during the run. The macros are
tested in groups, the band-buffer macros two at a time and then the other four
together. With four band-buffer macros the run takes 30,810 ``clk`` cycles
(291 us), as simulated on the final netlist of run 22 in
:doc:`bist_record`.

``bist_done`` rises at the end of the run, and ``bist_fail`` rises with it if
any read differed. Both pads hold their value until the next start or the
chip reset, and both reach their pads through ``ring_clk`` registers that
change only after two equal samples. STATUS[4] and STATUS[5] record the same
events. Read BIST to find the failing macro.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - BIST bit
     - Meaning
   * - 0
     - running
   * - 1
     - done
   * - 2
     - failed
   * - 16 to 19
     - band-buffer macros 0 to 3 failed
   * - 20
     - decoder state SRAM failed
   * - 21
     - base-layer state SRAM failed
   * - 22
     - differential-layer state SRAM failed
   * - 23
     - prediction table SRAM failed

The fail mask is BIST[23:16] at ``BAND_LINES`` = 24. Another band height
gives one bit for each band-buffer macro first, with the other four bits
after them. BIST leaves test patterns in every macro, so load the prediction
table again before you send an image. The first output word after the run is
0xFFFF.

Scan test
---------

Hold ``test_mode`` at 1 for the whole test. It puts every flip-flop on
``clk``, opens every clock gate, bypasses the reset synchronisers and masks
the soft resets and BIST. Keep ``rst_n`` high while shifting, and hold the
functional inputs (``in_valid``, ``in_data``, ``out_ready``, ``ring_sync_in``
and ``ring_data_in``) at 0, because the shift timing assumes them static. Shift with
``scan_en`` at 1 and ``clk`` at 25 MHz. The four chains start at
``scan_in[3:0]`` and end at ``scan_out[3:0]``. Drive ``scan_in`` within 16 ns
after the rising edge of ``clk`` and sample ``scan_out`` with a budget of
16 ns before the next edge. ``scan_out[3:0]`` stays low whenever
``test_mode`` is 0.

Metal-only changes
------------------

A revision of the part that changes only metal and vias draws on cells that
the base layout already holds: spare groups spread over the core, within
200 um of every point, and the revision tie cells of ID[7:0].
``scripts/check_spares.tcl`` lists every group with its free and used cells,
and ``doc/floorplan.rst`` gives the groups' mix. A change starts from the base
that ``make`` rebuilds and first compares it with the released base's
fingerprint (``scripts/fingerprint.sh --compare``), because a rebuild at
another thread count or with another tool build can place the base
differently.

- You take a spare flip-flop (``spare_<g>_sdfrbpq_1_<n>``) by moving its D
  pin from the group's tie-low net ``spare_<g>_low`` to the new logic and, for
  a bit cleared by the core reset, its RESET_B pin from ``spare_<g>_high`` to
  the reset net of the neighbouring registers. Its clock already comes from
  the ungated ``clk`` tree and it stays on its scan chain, so CLK, SCE and
  SCD stay as they are and Q keeps feeding the next scan input while the new
  logic reads it too.
- You take a spare gate (``spare_<g>_<kind>_1``) by moving its inputs from
  ``spare_<g>_low`` to the new nets and joining its output, which is left
  open in the base. Draw from several groups, so that every group keeps a
  flip-flop and gates for the next change.
- A register that resets to 1 is built from a flip-flop that resets to 0,
  with its D and Q inverted, so its Q pin carries the register's complement.
  Synthesis names it ``<register>$_DFF_PN1_`` (or ``$_DFFE_PN1P_``), and
  ``scripts/eco_fit.tcl`` stops where a change reads one without listing it
  in ``eco_inverted``.
- A net already at the fanout limit of 8 reaches new loads through a spare
  ``sg13g2_buf_4`` that also takes over one of the net's scan loads (an SCD
  pin), which leaves the net at 8. The change names such a move in
  ``eco_load_moves``.
- A new net that breaks the kit's antenna ratio joins one of its group's two
  unconnected ``sg13g2_antennanp`` diodes, or its long run moves to the layer
  that joins its driver.
- You change a revision bit by moving the bit's wire from
  ``u_core.u_regfile.u_revision.bit<N>_tie`` to ``bit<N>_spare`` beside it,
  which holds the other value. The kept cells give 0x01, bit 0 from an
  ``sg13g2_tiehi`` and bits 1 to 7 from ``sg13g2_tielo``, and 0x02 moves
  bits 0 and 1.

No cell may be added, moved, resized or removed, and the base layers stay as
they are. The changed layout is signed off as the base is, with its own
``[frozen]`` table for the base layers, pins, pin order and outline.

Release 1.4, the band-closed interrupt with revision 0x02
(:doc:`interface`), is the first change of this kind. It is built on run
22's layout by ``make signoff`` from ``eco/band_irq.tcl``, with 2 spare
flip-flops and 18 spare gates from groups 24, 38 and 43. A chip of release
1.3 reads revision 0x01.

Open items
----------

The chip is not signed off. Run 22 is the base with two decoder repairs,
the table-write repair, the 9.43 ns bound on the input FIFO's read pointer
into ``in_clk`` and the rebalanced clock tree, laid out from synthesis in
run 21 and continued from the routed ECO with a second electrical ECO pass
on the first pass's routes and port-register delays only over 0.20 ns, and
the metal revision built on it. Its whole sign-off run ends SIGNOFF OPEN on
both revisions: every other check passes in every mode and corner, and
``scripts/signoff_checks.sh`` passes all of its checks on both (16 on the
base, 15 on the metal revision).

Two rows of the sign-off stay open, and ``signoff/pending`` holds each with
its figure and cause:

- The testbench catches 24 of 30 mutants in run 22 (80.0%; the pending row
  holds the earlier figure, 23 of 30), against 85%. The six survivors are among the
  seven that the pending row describes and change nothing at the ports.
- The routing-layer check counts the bond-pad pins of the 58 signal ports on
  TopMetal2 as wiring above Metal5, although the same check measures 0 um
  of signal wire on TopMetal1 and TopMetal2 (a fault of the check, listed as
  such).

On the metal revision the sign-off command ends SIGNOFF OPEN with 27
checks passed, with the same two rows open and the goals'
counts of added and removed cells as a third: the command counts only
instances with a connected pin, so the revision tie cells whose outputs move
count as two added and two removed, though every cell stays as in the base.
``signoff/pending`` lists it as a fault of the check.

The routed utilization is 51.06% in run 22 (2,567,796 um2 of cells and
macros in a 5,029,226 um2 core), within 51.0 to 53.0%, because the spare
flip-flops and spare cells of release 1.3 add to the cell area. The ``bist`` mode's SDC view is the same
file as ``func``'s, since BIST runs on the functional clocks and pins. This
is by design.

Release 1.1 copies a full-width typical line in 80 cycles (release 1.0: 88),
as the specification's formula states. Its pins, their order and the outline
are release 1.0's, so a board or package laid out for release 1.0 takes it
unchanged.
