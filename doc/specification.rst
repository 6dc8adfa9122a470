Band rotation codec
===================

The band rotation codec (BRC) sits between a printer's host controller and its
engine controller. The host sends a page as a compressed portrait image. The
BRC decodes it one band at a time into a two-band buffer, turns every full band
by 90 degrees, and encodes the turned band again as two layers, a
half-resolution base layer and a full-resolution differential layer, which the
engine controller receives in packets. One band is decoded while the other is
turned and encoded, so a page streams through the chip at the decoder's rate.

The chip is built in IHP SG13G2 with 78 pads, eight SRAM macros and about
43,000 standard cells, and runs its core at 106 MHz. This document is the
specification. What you see at the ports and registers, with every ordering
rule, is in :doc:`interface`. The floorplan and its sizes are in
:doc:`floorplan`, and the findings of the plan's review in
:doc:`design_review`.

Data flow
---------

Data moves from west to east across the die.

.. list-table::
   :header-rows: 1
   :widths: 22 10 48 20

   * - Unit
     - Clock
     - Function
     - Rate
   * - ``brc_rx_port``, ``brc_async_fifo``
     - ``in_clk``, ``clk``
     - input registers and a 16-word Gray-pointer FIFO into the core
     - one word per ``in_clk``
   * - ``brc_marker_parser``
     - ``clk``
     - header, stuffing and markers; bytes to the decoder
     - two bytes per cycle at peak
   * - ``brc_decoder``, ``brc_arith_decoder``
     - ``clk``
     - three-line context, typical prediction, line copy
     - one pixel per two cycles; 64 pixels per cycle on a copy
   * - ``brc_band_buffer``
     - ``clk``
     - ``BAND_MACROS`` single-port macros, arbitration, read registers
     - one access per macro per cycle
   * - ``brc_transposer``
     - ``clk``
     - turns 64-pixel word columns into rotated lines
     - one rotated line per cycle at peak
   * - ``brc_rr_filter``
     - ``clk``
     - half-resolution image
     - one low-resolution pixel per cycle
   * - ``brc_base_encoder``
     - ``clk``
     - base layer
     - one pixel per two cycles
   * - ``brc_diff_encoder``
     - ``clk``
     - differential layer with typical and deterministic prediction
     - one pixel per cycle
   * - ``brc_arith_encoder``
     - ``clk``
     - coder core, one in each layer encoder
     - one symbol per cycle
   * - ``brc_out_merge``, ``brc_tx_port``
     - ``clk``
     - packets of both layers onto the output port, ``out_clk``
     - one word per ``out_clk``
   * - ``brc_ring_port``, ``brc_regfile``
     - ``ring_clk``, ``clk``
     - register ring, registers, prediction table load
     - one bit per ``ring_clk``
   * - ``brc_mbist_ctrl``, ``brc_mbist_collar``
     - ``clk``
     - March C- through every macro's BIST port
     - one access per macro per cycle

The design is parameterised by ``BAND_LINES``, the number of lines in a band.
The chip is built with ``BAND_LINES`` = 24 and four band-buffer macros, the
height within the legal 24 to 48 that comes nearest the planned cell count
(see the first synthesis run in runs/). Other heights change ``BAND_MACROS`` and
the transposer's size, by about 385 cells per band line.

Pixels and image lines
----------------------

A pixel is 1 for black and 0 for white. An image line of width W (1 to 5,120
pixels) occupies up to 80 words of 64 bits. Pixel x lies in word ``x >> 6`` at
bit ``63 - (x & 63)``, so the leftmost pixel of a word is its most significant
bit. Bits of the last word beyond W are 0.

Wherever a context, a copy or the filter reads a pixel outside an image (left
or right of the line, above line 0 of the image or below its last line), the
pixel reads as 0.

Input stream
------------

The host sends 16-bit words, the earlier byte in bits 15 to 8. Each image is a
header followed by its stripes. The header starts on a word boundary and is not
escaped.

.. list-table:: Image header
   :header-rows: 1
   :widths: 12 20 50 18

   * - Byte
     - Field
     - Meaning
     - Legal values
   * - 0, 1
     - XD
     - width in pixels, most significant byte first
     - 1 to 5,120
   * - 2, 3
     - YD
     - height in lines, most significant byte first
     - 1 to 65,535
   * - 4
     - L0
     - lines per stripe
     - 1 to 255
   * - 5
     - TX
     - horizontal offset of the adaptive-template pixel
     - 2 to 15
   * - 6
     - options
     - bit 0 enables typical prediction (TPGDON); bits 7 to 1 are 0
     - 0, 1
   * - 7
     - reserved
     - 0
     - 0

The image is coded in stripes of L0 lines; the last stripe ends at line YD - 1
and may be shorter. A stripe is the arithmetic coder's output, in which every
data byte 0xFF is followed by a stuffing byte 0x00, ended by a marker.

.. list-table:: Markers
   :header-rows: 1
   :widths: 16 20 64

   * - Marker
     - Bytes
     - Action
   * - ESC STUFF
     - FF 00
     - a data byte 0xFF
   * - SDNORM
     - FF 02
     - end of stripe
   * - SDRST
     - FF 03
     - end of stripe; all 1,024 decoder states return to 0 before the next
       stripe
   * - ABORT
     - FF 04
     - the image ends; inside stripe data it first ends the stripe like any
       marker
   * - NEWLEN
     - FF 05, two bytes
     - a new height YD (1 to 65,535), most significant byte first; allowed only
       directly after SDNORM or SDRST
   * - any other
     - FF xx
     - stream error

The arithmetic decoder is initialised at the start of every stripe. If it
reaches a marker before it has decoded the stripe's last line, it is fed 0x00
bytes until it has. The parser then drops bytes up to and including the next
marker, which must be SDNORM or SDRST, or ABORT, which ends the image. An ABORT
inside stripe data therefore keeps that stripe's lines, decoded on 0x00 bytes.
This makes the lines that an aborted image keeps independent of how far the
decoder reads ahead. An ABORT in place of a stripe's first byte ends the image
with the earlier stripes' lines. A NEWLEN
after that marker changes the height; if the new height is at or below the
number of lines already decoded, the image ends there. Otherwise the image
ends after the stripe that holds line YD - 1 and its marker.

After an image ends, normally or by ABORT, the parser drops the rest of the
current 16-bit word, so the next header starts on the next word.

Stream errors
~~~~~~~~~~~~~

An illegal header field, an unknown marker, a marker other than SDNORM, SDRST
or ABORT at the end of a stripe, or a NEWLEN anywhere else is a stream error.
STATUS.stream_error is set, the image ends as if ABORT had been read, and the
parser accepts and drops every further word until an input-port reset or a
core reset. An illegal header starts no image: it sets STATUS.stream_error
alone, and neither STATUS.image_ended nor COUNT[15:0] counts it.

Decoder
-------

The decoder keeps 1,024 probability states of eight bits each (the MPS value
in bit 7 and the state index in bits 6 to 0). They are all 0 at the start of an
image and after SDRST. The context of pixel (x, y) has ten bits, bit 9 first:

.. code-block:: text

   cx = { p(y-2,x-1), p(y-2,x), p(y-2,x+1),
          p(y-1,x-2), p(y-1,x-1), p(y-1,x), p(y-1,x+1), p(y-1,x+2),
          p(y,x-1), p(y,x-TX) }

The last pixel is the adaptive-template pixel.

With typical prediction enabled, a pseudo-pixel S(y) is decoded at the start of
every line with context 0x195, which shares its state with pixel context 0x195.
The line is typical when T(y) = S(y) XOR T(y-1) is 1, with T(-1) = 0 at the
start of each image. A typical line is a copy of the line above it (line -1 is
white) and has no coded pixels. Without typical prediction every pixel is
coded.

Rows above line 0 of an image read as white both in the context and as the
source of a copy, whatever the band buffer holds there.

Line sequence
~~~~~~~~~~~~~

A coded line is decoded pixel by pixel, and its words are written to the band
buffer as they complete. A typical line is copied one 64-bit word a cycle: word
w of the line above is read, and three cycles later the same word is written to
the new line.

While line y is copied, S(y+1) is decoded, provided that line y+1 lies in the
same band and stripe. Its context 0x195 does not depend on pixels, and a
typical line codes no other symbol, so the arithmetic decoder is free for the
whole copy. The decision is held until the line change. When line y+1 is
typical, its reads start in the cycle after the last read of line y was
issued. A read of word w of line y waits only until word w of line y has been
written, which is at least four cycles after line y read that word. Lines of
up to three words therefore take four cycles.

A line counts as decoded once its last word has been written to the band
buffer, and it is settled once the renormalization after its last symbol has
had its bytes. For a copied line y, that is at the latest when S(y+1) has been
decided, because the decision needs the renormalization done. A
renormalization that still waits for bytes after S(y+1) belongs to line y+1. It
is charged to line y+1 at its own end, so a host that stalls after the bytes
of S(y+1) and then resets the input port during line y+1 keeps line y. An
image end, an abort or an input-port reset keeps exactly the settled lines,
as the reference decoder keeps them for the same cut stream. The stripe's last
line keeps the arithmetic decoder until it is settled, so its renormalization
takes the bytes before the marker, or 0x00 at the marker, even when the host
pauses just before the marker.

The decoder clears its states through both ports of their SRAM, two words a
cycle, so a clear takes 256 cycles. No pixel is decoded meanwhile, and the
stripe data waits in the input FIFO (see :doc:`interface`).

Arithmetic coder
----------------

The coder is the QM-coder of ITU-T Recommendation T.82 (JBIG), with the
probability estimation table of that recommendation. The encoder registers are
A (17 bits), C (28 bits), the shift counter CT, the count SC of held 0xFF bytes
and a one-byte output buffer. The encoder works as follows.

.. code-block:: text

   INIT:     A = 0x10000, C = 0, CT = 11, SC = 0, buffer empty

   ENCODE(cx, pix):
       lsz = LSZ[index]
       A = A - lsz
       if pix != mps:
           if A >= lsz: C = C + A; A = lsz
           state = (mps XOR SWITCH[index]) << 7 | NLPS[index]
       else:
           if A >= 0x8000: done
           if A < lsz: C = C + A; A = lsz
           state = mps << 7 | NMPS[index]
       repeat
           A = A << 1; C = C << 1; CT = CT - 1
           if CT == 0: BYTEOUT; C = C & 0x7FFFF; CT = 8
       until A >= 0x8000

   BYTEOUT:
       t = C >> 19
       if t > 0xFF:  emit(buffer + 1) if held; emit 0x00 SC times; SC = 0; buffer = t & 0xFF
       if t == 0xFF: SC = SC + 1
       if t < 0xFF:  emit(buffer) if held; emit 0xFF SC times; SC = 0; buffer = t

   FLUSH:
       t = (A - 1 + C) & 0xFFFF0000
       C = t + 0x8000 if t < C, else t
       C = C << CT
       if C & 0xF8000000: emit(buffer + 1) if held; emit 0x00 SC times
       else:              emit(buffer) if held; emit 0xFF SC times
       emit((C >> 19) & 0xFF); emit((C >> 11) & 0xFF)

``emit(b)`` writes b and, if b is 0xFF, a stuffing byte 0x00 after it. The
decoder is the inverse of this encoder; its register layout is free.

Band buffer
-----------

The band buffer holds two halves of ``BAND_LINES`` lines each, in ``BAND_MACROS``
single-port 1024x64 macros. With M macros and the stride S = ceil(80 / M),
word w of line l in half b lies in macro ``w mod M`` at address
``(b * BAND_LINES + l) * S + w / M``. M is the smallest count for which
2 x ``BAND_LINES`` x S is at most 1,024, so 32 lines fill five macros exactly.

.. list-table:: Macro count
   :header-rows: 1

   * - ``BAND_LINES``
     - ``BAND_MACROS``
     - stride
     - words used per macro
   * - 24, 25
     - 4
     - 20
     - 960, 1,000
   * - 26 to 32
     - 5
     - 16
     - 832 to 1,024
   * - 33 to 36
     - 6
     - 14
     - 924 to 1,008
   * - 37 to 42
     - 7
     - 12
     - 888 to 1,008
   * - 43 to 48
     - 8
     - 10
     - 860 to 960

Consecutive words of a line lie in different macros. A typical-line copy reads
word w of the line above while it writes word w - 3 of the new line, and the
transposer reads its column from a macro that neither uses in most cycles.

Image line y is band line ``y mod BAND_LINES`` of band ``y / BAND_LINES``.
Bands use the halves in turn; the first band after a core reset uses half 0,
and every image starts in the next half in turn. A band is closed when it holds
``BAND_LINES`` lines, or when the image ends with at least one complete line in
the open half. That count n is the band's valid line count. If the image ends
with no complete line in the open half, the half is freed again: no band is
closed, the transposer does not start and no packet is sent. A closed band
carries its valid line count, the image width, whether it is the first band of
its image, and its number within the image.

The decoder writes only the half that it is filling, and reads only that half
and the last two lines of the other half. The transposer reads only a closed
half. The decoder waits for a free half when both are taken.

Rotation
--------

A closed band of n lines and width W becomes a rotated image R of H = W lines
of n pixels, turned counter-clockwise:

.. code-block:: text

   R(r, i) = band line i, column W-1-r        for r = 0 .. H-1, i = 0 .. n-1

The transposer reads 64-pixel word columns from word ``(W-1) >> 6`` down to 0,
one read from each band line, and releases the half once it has read the last
column.

Resolution reduction
--------------------

The base layer is the low-resolution image Lo of H' = ceil(H/2) lines of
n' = ceil(n/2) pixels, with h = R:

.. code-block:: text

   S = 4 h(2j,2i)
     + 2 (h(2j-1,2i) + h(2j+1,2i) + h(2j,2i-1) + h(2j,2i+1))
     +   (h(2j-1,2i-1) + h(2j-1,2i+1) + h(2j+1,2i-1) + h(2j+1,2i+1))
     - 3 (L(j-1,i-1) + L(j-1,i) + L(j-1,i+1) + L(j,i-1))

   L(j,i) = 1 if S > 4, else 0

Encoded layers
--------------

Each band gives one base-layer stream and one differential-layer stream. Each
stream is one stripe: INIT, the band's symbols, FLUSH, then SDNORM (FF 02). All
probability states are 0 at the start of every band.

Base layer
~~~~~~~~~~

Lo is coded with the decoder's context, with TX = 2 and without typical
prediction. The states are 1,024 bytes.

Differential layer
~~~~~~~~~~~~~~~~~~

R is coded with Lo known. For pixel (y, x) with j = y >> 1 and i = x >> 1 the
context has twelve bits, bit 11 first:

.. code-block:: text

   cx = { y&1, x&1, L(j-1,i), L(j,i-1), L(j,i), L(j+1,i),
          h(y-1,x-1), h(y-1,x), h(y-1,x+1), h(y-1,x+2), h(y,x-1), h(y,x-2) }

Typical prediction works on line pairs. At the start of every even line 2j a
symbol T(j) is coded with context 0xFFF, which shares its state with pixel
context 0xFFF. T(j) is 1 when, for every i whose 3x3 neighbourhood in Lo (lines
j-1 to j+1, pixels i-1 to i+1) has one colour c, every pixel of R in lines 2j,
2j+1 and pixels 2i, 2i+1 is c. T(j) is coded for the last pair too, even if its
odd line does not exist.

Pixels are coded line by line from x = 0. A pixel is skipped when T(j) is 1
and the neighbourhood of L(j,i) has one colour. Otherwise a pixel with both y
and x odd is skipped when the deterministic prediction table gives it. Every
other pixel is coded with its context.

Deterministic prediction
~~~~~~~~~~~~~~~~~~~~~~~~

Pixel (2j+1, 2i+1) is the last pixel of the filter's window for L(j,i). Its
table index has 13 bits, bit 12 first:

.. code-block:: text

   { L(j,i), L(j-1,i-1), L(j-1,i), L(j-1,i+1), L(j,i-1),
     h(2j-1,2i-1), h(2j-1,2i), h(2j-1,2i+1),
     h(2j,2i-1), h(2j,2i), h(2j,2i+1),
     h(2j+1,2i-1), h(2j+1,2i) }

Entry k is two bits at bits ``2(k & 15) + 1`` and ``2(k & 15)`` of table word
``k >> 4``, so the table is 512 words of 32 bits. Entry 2 means the pixel is 0,
3 means it is 1, and 0 or 1 means it is coded. The table is data: you load it
over the register ring. The one that matches the filter has, for each index,
2 or 3 where exactly one value of the pixel gives L(j,i) back through the
filter, and 0 otherwise. The reference model derives it.

Output packets
--------------

A layer's band stream, its bytes followed by SDNORM and, if the count is odd, a
pad byte 0x00, is packed into 16-bit words with the earlier byte in bits 15 to
8. The words leave in packets of a header and 1 to 16 payload words of one
layer of one band.

.. list-table:: Packet header
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 15
     - layer: 0 base, 1 differential
   * - 14
     - first band of its image
   * - 13
     - bit 0 of the band's number within its image
   * - 12 to 7
     - width of the layer's image minus 1: n - 1 for the differential layer,
       n' - 1 for the base layer
   * - 6 to 0
     - payload words, 1 to 16

A packet closes when it holds 16 words or when its layer's band stream ends.
Each layer's packets leave in order. The order of packets between the two
layers is free, so neither encoder waits for the other, and only a full output
FIFO stalls an encoder.

The first word after every core reset (the chip reset, the soft core reset and
the end of memory BIST) is 0xFFFF. It ends any packet that the receiver still
had open. No header equals it, because the width field is at most 47, and no
payload word does, because every 0xFF byte is followed by 0x00.

Throughput
----------

The decoder codes one pixel every two cycles on a dense halftone and copies a
typical line at 64 pixels a cycle. A full-width line of 5,120 coded pixels
therefore takes 10,240 cycles, and the decoder may spend about 10 cycles more
per line on the typical-prediction symbol, the line change and the band change.
Over two consecutive full-width dense bands, counted from the first pixel of
the first to the last pixel of the second, with no stripe end inside the two
bands, it reaches at least 499.5 pixels per 1,000 cycles, which is 53 Mpixel/s
at 106 MHz. A letter page at 600 dpi (5,100 by 6,600 pixels) then takes 0.64 s.
Each stripe end adds its cost from the table of line changes below.

A line starts in the cycle in which its first word is read (a typical line) or
its first pixel is decided (a coded line). With N = ceil(W/64) words a line
and M = ``BAND_MACROS``, consecutive typical lines in one band and stripe take
exactly

.. code-block:: text

   max(N, 4) cycles, plus 1 where N > M and N mod M = 3

from the start of one line to the start of the next. With eight macros, for
example, 7 words take 7 cycles, 11 words 12 and 19 words 20. A full-width line
of 80 words takes 80 cycles, 64 pixels a cycle, whether the transposer is idle
or reads the other half. Across the line change the read of word w and the
write of word w - 3 keep their distance, so no macro is asked for twice in one
cycle. Where N > M and N mod M = 3, the first read of the next line meets the
write of word N - 3 in macro 0 and waits one cycle.

The other line changes keep an overhead. The table gives each as the time from
the start of the typical line before the change to the start of the line
after it, with the coder's bytes and the next half available.

.. list-table:: Line changes with an overhead
   :header-rows: 1
   :widths: 60 40

   * - Change after a typical line of N words
     - Cycles to the next line's start
   * - into a coded line
     - N + 5
   * - into the next band, the next half free
     - N + 7
   * - stripe end with SDNORM, the marker and the next stripe's first bytes
       waiting in the input FIFO
     - at most N + 18
   * - stripe end with SDRST, as above
     - at most N + 274

A typical line after a coded line starts 3 cycles after the coded line's last
pixel decision. An image starts with the 256-cycle clear of the states, and
its first line, when typical, copies the white line -1 without reads in N
cycles.

The differential encoder codes one symbol per cycle, so a dense band of
24 x 5,120 = 122,880 pixels takes about 125,000 cycles with its
typical-prediction symbols, about half the decoder's 245,760 cycles for the
same band. The base encoder codes a
quarter of the pixels at one per two cycles.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk``
     - south pad
     - 9.43 ns (106 MHz); 40 ns in scan shift
     - every core unit
   * - ``in_clk``
     - west pad, from the host
     - 18.86 ns (53 MHz) or longer
     - input registers, FIFO write side
   * - ``ring_clk``
     - north pad
     - 40 ns (25 MHz)
     - ring port and status outputs
   * - ``clk_div2``
     - divide-by-2 register of ``clk`` and its clock buffer
     - 18.86 ns
     - drives the ``out_clk`` pad
   * - ``out_clk``
     - east pad, forwarded
     - 18.86 ns
     - output port

``in_clk`` and ``ring_clk`` are asynchronous to ``clk``. Every crossing goes
through a two-flip-flop synchroniser, a Gray-coded FIFO pointer, or held data
qualified by a synchronised handshake. The constraints bound each crossing by
``set_max_delay -ignore_clock_latency``. The bits of a Gray-coded pointer are
bounded by at most one period of the clock that moves the pointer, because the
other side reads the pointer correctly only while the delays of its bits differ
by less than that period. The input FIFO's read pointer, which can step on
every ``clk`` edge, is therefore bounded by 9.43 ns into ``in_clk``, as its
write pointer is into ``clk``. Every other crossing is bounded by at most one
destination period.

The ``out_clk`` divider has no asynchronous clear. Its clear is ``rst_n``
through a two-flip-flop synchroniser on ``clk``, so ``out_clk`` still toggles
on the first two ``clk`` edges after ``rst_n`` falls and is held low from the
third. It never makes a short pulse. What the output port shows meanwhile is
in :doc:`interface`.

Clock gates
~~~~~~~~~~~

Every clock gate is the kit's latch gate ``sg13g2_slgcp_1`` behind
``brc_clock_gate``, and ``test_mode`` opens all of them.

The datapath clock gate drives the decoder, the band buffer, the transposer,
the filter, both encoders and the output merge from a gated copy of ``clk``. It
is closed only while memory BIST holds the core in reset. It closes on the
``clk`` edge after both the core reset and the input-path reset have asserted
under the BIST hold, and it opens again on the edge after the BIST hold drops.
That edge comes at least two ``clk`` cycles before the core reset is released,
so the datapath flip-flops see clock edges before they leave reset. The chip
reset and the soft resets leave the gate open.

Each port of an SRAM macro has a gate of its own on its clock pins. A port's
``MEN`` is asserted only in a cycle in which its unit reads or writes that
port. It is held low in ``test_mode`` and while the ``clk`` register that
blocks the SRAM enables is set (see Resets), which covers every core reset and
the whole BIST run. The port's gate is open in a cycle in which ``MEN`` is asserted,
in every cycle in which ``BIST_EN`` is 1, and in the cycle after ``BIST_EN``
falls, so that the macro sees every edge from the first one after ``BIST_EN``
rises to the first one after it falls.
A macro whose unit is idle, blocked or in reset therefore sees neither an
enable nor a clock edge.

.. list-table:: Functional SRAM accesses
   :header-rows: 1
   :widths: 34 66

   * - Macro
     - Accesses that assert ``MEN``
   * - band buffer, single port
     - decoder line writes, decoder context and copy reads, transposer reads
   * - decoder states, two ports
     - state reads on port A, state writes on port B, both ports while the
       states are cleared at the start of an image and after SDRST
   * - base-layer and differential-layer states, two ports each
     - state reads on port A, state writes on port B and the clear at the
       start of a band
   * - prediction table, single port
     - TABLE_DATA writes and the differential encoder's table reads

Resets
------

``rst_n`` asserts asynchronously everywhere and is released through a reset
synchroniser in each clock domain. Two register bits give soft resets.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n`` (chip)
     - everything (the ``out_clk`` divider from the third ``clk`` edge after
       ``rst_n`` falls)
     -
   * - CONTROL[0] (core)
     - input port, FIFO, parser, decoder, band buffer control, transposer,
       filter, encoders, output stage, COUNT and, from revision 0x02,
       STATUS[6] and IRQ_ENABLE[6]; ``out_valid`` goes low
     - the rest of the register file, ring crossing, reset bits, BIST
       controller, ``out_clk``
   * - CONTROL[1] (input port)
     - input port, FIFO (both sides), parser (back to its header state, stream
       error cleared); the decoder ends its image as ABORT would
     - everything else
   * - memory BIST
     - holds the core reset for the whole run
     -

Before a soft reset or the BIST hold asserts, a ``clk`` register blocks the
parser's outputs and holds every functional SRAM enable low. The reset asserts
one cycle later, and the block is removed after the reset has been released.
The decoder therefore sees an orderly abort, and no SRAM sees a clock edge with
its pins changing under a clear.

No port accepts a transfer while the logic behind it is in reset. ``in_ready``
is 0 while either side of the input FIFO is in reset, and ``out_valid`` is 0
while the output stage is. The minimum lengths and the behaviour of the first
cycles after each reset are in :doc:`interface`.

In ``test_mode`` every reset synchroniser passes ``rst_n`` straight through,
and the soft-reset and BIST-hold terms are masked, so shifting a scan chain
never resets a domain.

Memory BIST
-----------

You start BIST by writing 1 to BIST[0] over the ring. The controller holds the
core in reset for the whole run, so ``in_ready`` and ``out_valid`` stay low and
any image in progress is lost. It runs March C-
({w0}, up {r0, w1}, up {r1, w0}, down {r0, w1}, down {r1, w0}, {r0}) on every
macro through its BIST port at 106 MHz. A two-port macro is written through
port A and read through port B. The macros are tested in groups, band-buffer
macros two at a time and then the rest, so that BIST power stays below the
functional workload's.

A port's BIST_EN changes only while its MEN and BIST_MEN have been low on the
edge before and stay low on the edge after, as the SRAM datasheet requires.
Each SRAM wrapper checks this rule with an assertion.

``bist_done`` rises at the end of the run, and ``bist_fail`` with it if any
read differed. Both hold until the next start or the chip reset. A start also
clears every macro's fail bit from the run before. BIST leaves test patterns in
every macro, so you must load the prediction table again afterwards.

You can check the fail path on good memories with ``test_mode``. It holds the
BIST enables low as well as the functional ones, so while it is 1 the macros
under test miss their accesses, and reads later in the run can differ.
With four band-buffer macros the run has three groups of equal length. A
``test_mode`` pulse of 1,000 cycles that starts 1,500 cycles into the run falls
in the up {r0, w1} element of the first group, and the run then ends with
``bist_fail`` and the fail bits of band-buffer macros 0 and 1 set. The next
run without the pulse passes. While ``test_mode`` is 1 the BIST hold is masked
and the ``in_clk`` and ``ring_clk`` domains run on ``clk`` (see Scan test), so
``in_ready`` may rise. Send no input word and no ring request until
``test_mode`` is 0 again.

Scan test
---------

Every flip-flop is a scan flip-flop on one of four chains, balanced to within
one flip-flop, from ``scan_in[3:0]`` to ``scan_out[3:0]``. ``test_mode`` puts
the ``in_clk`` and ``ring_clk`` domains on ``clk`` through clock multiplexers,
opens the clock gates and bypasses the reset synchronisers; ``scan_en``
selects shifting. Chains shift at 25 MHz. No chain ends on the first stage of a
synchroniser. Both ends of every chain are gated with ``test_mode``, so
``scan_out`` is 0 and ``scan_in`` is ignored outside test mode.
