Interface
=========

This page gives everything that you can see at the pads and in the registers
of the BRC, with the outcome wherever two requests can meet on one address or
resource. The function behind it is in :doc:`specification`.

Pads
----

Every signal goes through a kit I/O cell. Outputs use ``sg13g2_IOPadOut16mA``,
because a 4 mA pad needs 8.6 ns into the 10 pF board load at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Pad
     - Dir
     - Edge
     - Function
   * - ``in_clk``
     - in
     - west
     - input port clock from the host, 53 MHz at most
   * - ``in_valid``
     - in
     - west
     - the host offers ``in_data``
   * - ``in_ready``
     - out
     - west
     - the BRC accepts a word
   * - ``in_data[15:0]``
     - in
     - west
     - compressed input words
   * - ``out_clk``
     - out
     - east
     - forwarded output clock, ``clk`` / 2
   * - ``out_valid``
     - out
     - east
     - ``out_data`` holds a word
   * - ``out_ready``
     - in
     - east
     - the engine controller accepts a word
   * - ``out_data[15:0]``
     - out
     - east
     - packet words
   * - ``ring_clk``
     - in
     - north
     - register ring clock, 25 MHz
   * - ``ring_sync_in``, ``ring_data_in``
     - in
     - north
     - request frames
   * - ``ring_sync_out``, ``ring_data_out``
     - out
     - north
     - response frames
   * - ``irq``
     - out
     - north
     - interrupt, STATUS masked by IRQ_ENABLE
   * - ``bist_done``, ``bist_fail``
     - out
     - north
     - memory BIST result
   * - ``clk``
     - in
     - south
     - core clock, 106 MHz
   * - ``rst_n``
     - in
     - south
     - chip reset, active low
   * - ``test_mode``
     - in
     - south
     - scan test mode; 0 in normal operation
   * - ``scan_en``
     - in
     - south
     - scan shift enable
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - south
     - scan chains; ``scan_out`` is 0 while ``test_mode`` is 0

Each edge also has three core supply pads and one pair of I/O supply pads.

Input port
----------

``in_valid`` and ``in_data`` are sampled, and ``in_ready`` is launched, on the
rising edge of ``in_clk``. A word is transferred on a rising edge of ``in_clk``
at which ``in_valid`` and ``in_ready`` are both 1. While ``in_valid`` is 1 and
``in_ready`` is 0 you must hold the word. A reset of the input port cancels the
word on offer: from the reset on, you may drop ``in_valid`` or change
``in_data``. The host drives its inputs at most 8.5 ns after the edge and
samples ``in_ready`` with the same budget.

``in_ready`` is 0 while either side of the input FIFO is in reset, and for the
first ``in_clk`` edges after the release until both sides are running. It is
also 0 while the FIFO is full, for example while the decoder waits for a free
band half or while BIST runs.

The input FIFO holds 16 words. At the start of every image the decoder pauses
to clear its states (see :doc:`specification`), and a host that sends without
gaps at 53 MHz fills the FIFO there. ``in_ready`` then first falls after
exactly 25 words of the image. These are the 4 header words, 5 words held by
the input register, the parser and the arithmetic decoder, and the 16 FIFO
words. The count does not depend on the words that came before, provided that
no earlier image is still being decoded when the header arrives and that the
first ten bytes of stripe data hold no 0xFF. Stuffing bytes change what the
parser holds.

Output port
-----------

``out_clk`` is ``clk`` divided by 2. ``out_valid`` and ``out_data`` change on
the ``clk`` edge that raises ``out_clk``, and ``out_ready`` is sampled on that
same edge. A word is transferred on a rising edge of ``out_clk`` at which
``out_valid`` and ``out_ready`` are both 1; you sample ``out_data`` there. Once
``out_valid`` is 1 the word is held until it is transferred, except that a
core reset drops it. The engine controller drives ``out_ready`` at most 8.5 ns
after the rising edge of ``out_clk``.

``out_clk`` runs from the release of the chip reset on. After ``rst_n`` falls,
``out_clk`` still toggles on the first two ``clk`` edges and is held low from
the third, and after power-up it is unknown until then. A chip reset of the
minimum two cycles therefore holds ``out_clk`` low only on the edges after
``rst_n`` rises. ``out_clk`` never makes a short pulse, and ``out_valid`` is 0
throughout the reset. A soft core reset and BIST leave ``out_clk`` running and
hold ``out_valid`` low.

Register ring
-------------

``ring_sync_in`` and ``ring_data_in`` are sampled, and ``ring_sync_out`` and
``ring_data_out`` are launched, on the rising edge of ``ring_clk``, with 16 ns
each way. A request frame is 40 bits, most significant first, and
``ring_sync_in`` is 1 with its first bit.

.. list-table:: Frame
   :header-rows: 1

   * - Bits
     - Request
     - Response
   * - 39
     - 1 write, 0 read
     - as in the request
   * - 38 to 32
     - register address
     - as in the request
   * - 31 to 0
     - write data
     - register value after the access

The first bit of the response, with ``ring_sync_out`` 1, is launched on the
fifth or sixth rising edge of ``ring_clk`` after the edge that samples the last
bit of the request. The request crosses to ``clk`` through a two-flip-flop
synchroniser and the response comes back through another, so the phase of
``clk`` decides which of the two edges it is. ``ring_data_out`` is 0 between
responses. Send the next request only
after the response has ended: its first bit may be sampled on the
``ring_clk`` edge that ends the response's last bit, or later. A request that
starts earlier is dropped without a response, and STATUS.ring_overrun is set.
A second ``ring_sync_in`` pulse inside a request sets STATUS.ring_overrun; the
request is still taken and answered.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 64

   * - Address
     - Name
     - Access
     - Bits
   * - 0x00
     - ID
     - R
     - [31:8] 0x425243, [7:0] metal revision: 0x42524301 at revision 0x01,
       0x42524302 at revision 0x02
   * - 0x01
     - CONTROL
     - RW
     - [0] core soft reset, [1] input-port soft reset
   * - 0x02
     - STATUS
     - R, W1C
     - [0] image ended, [1] stream error, [2] write refused, [3] ring overrun,
       [4] BIST done, [5] BIST failed; from revision 0x02 also [6] band closed
   * - 0x03
     - IRQ_ENABLE
     - RW
     - one bit for each STATUS bit: [5:0] at revision 0x01, [6:0] from
       revision 0x02
   * - 0x04
     - BIST
     - W, R
     - write [0] = 1 starts, and the response to that write reads [0] = 1;
       read [0] running, [1] done, [2] failed, [16 + k] macro k failed
   * - 0x05
     - TABLE_ADDR
     - RW
     - [8:0] next prediction table word
   * - 0x06
     - TABLE_DATA
     - W
     - writes the table word at TABLE_ADDR, then TABLE_ADDR increments
   * - 0x07
     - COUNT
     - R
     - [15:0] images ended, [31:16] bands closed, both since the last core
       reset

ID[7:0] is the metal revision. Each of its bits is wired from a tie cell of
its own, so a revision of the part that changes only metal can give itself a
new revision number (``doc/integration.rst``). Read ID first: the bits that
a revision adds read 0 and ignore writes on an earlier revision.

Revision 0x02 adds STATUS[6], band closed. It is set on every band close,
the event that COUNT[31:16] counts, and like the other STATUS bits it is
sticky, cleared by writing 1, and set when a band closes in the cycle of its
clear. IRQ_ENABLE[6] enables it onto ``irq``. STATUS[6] and IRQ_ENABLE[6]
return to 0 on a core reset and during BIST. The firmware can pace the host by
bands from the interrupt in place of polling COUNT.

Unused addresses read 0 and ignore writes, and so does a write to a read-only
register. STATUS bits are sticky; writing 1 clears a bit, and an event in the
same cycle wins over the clear. TABLE_DATA reads 0, and TABLE_ADDR wraps from
511 to 0. A BIST start while BIST runs is ignored. COUNT returns to 0 on a
core reset and during BIST, and wraps at 16 bits. ``irq`` is the OR of STATUS
and IRQ_ENABLE over their bits (six at revision 0x01, seven from 0x02), and ``irq``, ``bist_done`` and ``bist_fail`` come from
``ring_clk`` registers that change only after two equal samples.

The BIST fail bits count band-buffer macros first, then the decoder states,
the base-layer states, the differential-layer states and the prediction
table. With ``BAND_LINES`` = 24 these are bits 16 to 19, 20, 21, 22 and 23.

Shared resources and their outcome
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - Band-buffer macro: decoder write, decoder read (context row or copy
       source) and transposer read in one cycle
     - One access per macro per cycle, in the order decoder write, decoder
       read, transposer read. The loser waits and retries the next cycle. The
       decoder and transposer never use one half except that the decoder reads
       the last two lines of the half being turned, so no request changes data
       that another reads.
   * - Two-port state SRAM: a read and a write of one word in one cycle
     - The SRAM's own result is undefined, so it is never used. Every write
       in flight carries the complete merged word, and a read of that word
       takes the newest value of each context from it. Each write changes only
       its own context's byte through the bit mask.
   * - Register writes while a band is running
     - CONTROL, IRQ_ENABLE, TABLE_ADDR and STATUS writes act at once. They
       change no image in progress, except the resets of CONTROL.
   * - TABLE_DATA write while the differential encoder has a band open, or
       during a core reset
     - Refused: the table is unchanged, TABLE_ADDR does not move, and
       STATUS.write_refused is set. The encoder has a band open from the
       first cycle in which it can take the band's first line pair to the
       band's flush. With ``BAND_LINES`` = 24 that
       starts at most 142 ``clk`` cycles after the band closes (COUNT[31:16]
       counts it) if the encoder is idle then. It ends while at most 58 of the
       band's differential payload words remain to leave the output port, plus
       one for each byte of a run of data bytes 0xFF (0x00 after a carry) that
       the encoder still holds then. A write is always taken while every
       closed band has left the output port and no core reset is in progress.
       At other times it may be refused or taken. Load the table while the
       output is idle, after reset or BIST.
   * - BIST start while an image is in progress
     - BIST starts at once and holds the core in reset. The image and every
       band in the buffer are lost; 0xFFFF is the first output word after the
       run.
   * - A request frame before the previous response has ended
     - Dropped, STATUS.ring_overrun set.
   * - Input-port reset while the decoder codes a line
     - The decoder ends its image as with ABORT: complete lines are kept as a
       short band, the partial line is dropped, and an empty open half is
       freed. The rest of the chip goes on with the bands it holds.
   * - Core reset during an output packet
     - The packet is cut. The first word after the reset is 0xFFFF, which
       ends it for the receiver.

Resets
------

Every reset clears its flip-flops asynchronously, so no clock has to run while
a reset is held, and only the release is synchronised.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Reset
     - Minimum length
     - Release
   * - ``rst_n``
     - 2 ``clk`` cycles (19 ns) with ``clk`` running; ``in_clk`` and
       ``ring_clk`` need not run
     - the ``clk`` domain leaves reset on the second ``clk`` edge after
       ``rst_n`` rises, the ring port on the second ``ring_clk`` edge, and the
       ``in_clk`` side two ``in_clk`` edges after the ``clk`` side
   * - CONTROL[0], CONTROL[1]
     - 1 ``clk`` cycle; a write of 1 followed by a write of 0 over the ring
       always takes longer
     - the reset asserts on the second ``clk`` edge after the bit is set and
       is released on the fourth ``clk`` edge after it clears; the ``in_clk``
       side follows two ``in_clk`` edges later
   * - BIST
     - the whole run, 30,810 ``clk`` cycles (291 us) with four band-buffer
       macros
     - as CONTROL[0], at the end of the run

The ``clk`` register that blocks the parser and the SRAM enables is set one
``clk`` edge before its reset asserts and drops one edge after the reset is
released. A soft reset that is held for a single cycle still gives a reset of
about three ``clk`` cycles.

After ``rst_n`` rises

- ``out_clk`` first rises on the fifth ``clk`` edge, and the first word
  offered on the output port is 0xFFFF;
- ``in_ready`` rises on the third ``in_clk`` edge after the ``in_clk`` side
  leaves reset, because the write side of the input FIFO has a two-stage
  release of its own. That is up to 2 ``clk`` cycles plus 5 ``in_clk`` cycles
  after ``rst_n`` rises, and the two counts add;
- the ring port takes a request that starts 2 ``ring_clk`` cycles after the
  release or later.

After CONTROL[0] or CONTROL[1] clears, and at the end of BIST, ``in_ready``
rises by the same rule, up to 4 ``clk`` cycles plus 5 ``in_clk`` cycles after
the ``clk`` edge at which the bit clears or the run ends.

The input port is cleared asynchronously, so ``in_ready`` can fall late in an
``in_clk`` cycle when a reset asserts, and a word offered in that cycle may be
lost. After an input-port reset, send the next image from its header; the
first word is taken on the first ``in_clk`` edge at which ``in_ready`` is 1.

SRAM enables and clock gates
----------------------------

The SRAM enables and clock gates are inside the chip and cannot be seen at the
pads. Their rules are given here because the testbench cannot observe them,
and the RTL checks them with assertions (see the end of this section).

Each macro port is driven by one unit through its wrapper. The wrapper passes
the unit's MEN to the macro only while the SRAM block register is clear and
``test_mode`` is 0. Every unit raises MEN in exactly the cycles in which it
raises REN or WEN on that port, so MEN at the macro pin is asserted exactly in
the cycles of a read or a write that the unit requests. The block register is
set from one ``clk`` edge before the core reset asserts until one edge after
its release (see Resets), so MEN stays low through every core reset and the
whole BIST run.

.. list-table:: MEN of each macro port
   :header-rows: 1
   :widths: 20 32 6 42

   * - Macro
     - Wrapper and instance
     - Port
     - MEN is asserted for
   * - band buffer
     - ``brc_sram_1p_1024x64``, ``u_core.g_band[m].u_sram``
     - A
     - the one access that the band buffer grants the macro in a cycle: a
       decoder line write, a decoder context or copy read, or a transposer
       read
   * - decoder states
     - ``brc_sram_2p_512x16``, ``u_core.u_decoder_sram``
     - A
     - decoder state reads, and writes while the states are cleared
   * - decoder states
     - ``brc_sram_2p_512x16``, ``u_core.u_decoder_sram``
     - B
     - decoder state writes, and writes while the states are cleared
   * - base-layer states
     - ``brc_sram_2p_512x16``, ``u_core.u_base_sram``
     - A
     - base encoder state reads
   * - base-layer states
     - ``brc_sram_2p_512x16``, ``u_core.u_base_sram``
     - B
     - base encoder state writes and the clear at the start of a band
   * - differential-layer states
     - ``brc_sram_2p_1024x32``, ``u_core.u_diff_sram``
     - A
     - differential encoder state reads (A_WEN is tied low)
   * - differential-layer states
     - ``brc_sram_2p_1024x32``, ``u_core.u_diff_sram``
     - B
     - differential encoder state writes and the clear at the start of a band
   * - prediction table
     - ``brc_sram_1p_512x32``, ``u_core.u_table_sram``
     - A
     - TABLE_DATA writes and the differential encoder's table reads

Every clock gate is a latch gate, so the enable in a cycle decides whether the
``clk`` edge that ends the cycle is passed. ``test_mode`` opens every gate.

.. list-table:: Clock gates
   :header-rows: 1
   :widths: 24 34 42

   * - Gate
     - Instances
     - Passes the ``clk`` edge at the end of a cycle in which
   * - macro port clock, on the port's functional and BIST clock pins
     - ``clock_gate`` of each single-port wrapper, ``a_clock_gate`` and
       ``b_clock_gate`` of each two-port wrapper
     - the port's MEN is asserted, its BIST_EN is 1, or its BIST_EN was 1 in
       the cycle before
   * - datapath clock, to the decoder, band buffer, transposer, filter, both
       encoders and output merge
     - ``u_core.u_datapath_clock_gate``
     - ``datapath_clock_on`` of ``brc_reset_ctrl`` is 1

BIST_EN comes from a register in the macro's BIST collar and changes only on a
``clk`` edge. A port's gate therefore passes every edge from the first one
after BIST_EN rises to the first one after it falls, and otherwise only the
edges of the port's accesses. A port whose unit is idle, blocked or in reset
sees neither MEN nor a clock edge outside BIST.

``datapath_clock_on`` is 1 except while memory BIST holds the core in reset. It
falls on the ``clk`` edge after both the core reset and the input-path reset
have asserted under the BIST hold, which is the third edge at which the BIST
hold is set. This is the last edge that reaches the datapath until the gate
opens again. An input port that is already held in reset by CONTROL[1] does not
move that edge, since the gate also waits for the core reset.
``datapath_clock_on`` rises again on the first edge at which the hold is clear,
three edges before the core reset is released (see Resets). It is 1 in every
cycle that begins with the core reset released, and the chip reset and the soft
resets leave it at 1.

The wrappers, ``brc_reset_ctrl`` and ``brc_core`` check these rules with
concurrent assertions in every Verilator simulation of the RTL that contains
them, the sign-off's testbench runs included, and a broken rule stops the run
with an error. They check that no MEN and no macro clock edge comes outside the
cycles above, and when the datapath gate closes and opens. A missing enable or
edge shows up in the data that the testbench checks. The sign-off's mutation
check simulates a netlist written by Yosys, which leaves the assertions out,
and the testbench sees only the pads. A mutant that only holds an SRAM enable
or a clock gate on, or that closes the datapath gate before a core reset that
then clears the datapath anyway, changes nothing at the pads. Such survivors
stay listed in ``signoff/pending`` with that reason.
