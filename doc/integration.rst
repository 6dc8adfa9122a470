Integration notes
=================

This page is for the board and system engineers who put the BRC between a host
controller and an engine controller. The port timing and the registers are in
:doc:`interface`.

Clocks and supplies
-------------------

Drive ``clk`` at 106 MHz from a clean source near the south edge. ``in_clk``
comes from the host at up to 53 MHz and ``ring_clk`` from the ring master at
25 MHz; neither needs a fixed relation to ``clk``. ``out_clk`` is ``clk``
divided by 2 and leaves the east edge next to its data, so route
``out_clk``, ``out_valid`` and ``out_data`` as one matched group.

Every edge carries three core supply pads and one I/O supply pair. Connect
all 12 core supply pads; the grid's IR-drop budget assumes every one of them
feeds current.

Bring-up
--------

1. Hold ``rst_n`` low for at least two ``clk`` cycles with ``clk`` running,
   ``test_mode`` and ``scan_en`` low.
2. Release ``rst_n``. The first word on the output port is 0xFFFF.
3. Read ID (0x00) over the ring; it returns 0x42524301.
4. Optionally run memory BIST: write 1 to BIST (0x04) and wait for
   ``bist_done``. ``bist_fail`` and BIST[24:16] name a failing macro. The
   first output word after the run is 0xFFFF again.
5. Write 0 to TABLE_ADDR (0x05), then the 512 words of the deterministic
   prediction table to TABLE_DATA (0x06). Load it again after every BIST run.
6. Set IRQ_ENABLE (0x03) for the STATUS events that you want on ``irq``.
7. Send images on the input port.

Receiving the output
--------------------

Read the output port as a sequence of packets. A word of 0xFFFF ends whatever
packet was open and is otherwise ignored. Every other word outside a packet is
a header; it gives the layer, the band and the payload count. Append each
packet's payload to its layer's stream. A band of one layer ends with the
marker FF 02 and an optional pad byte 0x00. The two layers' packets
interleave in an order that depends on timing, so keep one stream per layer.

Each band's base layer is an image of n' = ceil(n/2) pixels by ceil(W/2)
lines, and its differential layer an image of n pixels by W lines, where n is
the band's valid line count (the header's width field plus 1) and W the page
width. Decode the base layer first, then the differential layer with the base
layer as its low-resolution image and the same deterministic prediction table.

Errors and recovery
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Event
     - What to do
   * - STATUS.stream_error
     - The parser now drops all input. Write 1 then 0 to CONTROL[1], clear the
       bit, and send the next image from its header.
   * - STATUS.write_refused
     - A TABLE_DATA write met a busy encoder or a core reset. Wait until the
       output is idle and load the table again from TABLE_ADDR 0.
   * - STATUS.ring_overrun
     - A request started before the previous response ended. Send it again.
   * - An image to be dropped mid-stream
     - Send ABORT (FF 04), or reset the input port with CONTROL[1]; bands
       already closed are still turned and sent.
   * - A hung or unknown state
     - Write 1 then 0 to CONTROL[0]. Everything but the register file and the
       ring restarts; the first output word is 0xFFFF.

Scan test
---------

Hold ``test_mode`` at 1 for the whole test. It puts every flip-flop on
``clk``, opens the clock gates, bypasses the reset synchronisers and masks the
soft resets and BIST. Shift with ``scan_en`` at 1 at 25 MHz; the four chains
start at ``scan_in[3:0]`` and end at ``scan_out[3:0]``. Keep ``rst_n`` high
while shifting. ``scan_out[3:0]`` stays low whenever ``test_mode`` is 0.
