Run 6: detailed routing
=======================

Detailed routing (``flow/scripts/detail_route.tcl``) started from the
decapped database of run 5, on 8 threads. Its first attempt stopped at once,
because this OpenROAD refuses the layer options of ``detailed_route``::

   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The layers now come from ``set_routing_layers`` alone. The second attempt
converged steadily. Violations after each pass:

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - minutes
   * - 0
     - 15,758
     - 17
   * - 1
     - 3,881
     - 9
   * - 2
     - 3,620
     - 8
   * - 3
     - 263
     - 4
   * - 4
     - 43
     - 9
   * - 5 and later
     - 0
     - 6

The routes came out clean, with 4,055,794 um of wire and 440,391 vias. Pin
access found every macro pin (``#macroNoAp = 0``). The antenna check on the
detailed routes then found what the global routes had not shown::

   [INFO ANT-0002] Found 20 net violations.
   [INFO ANT-0001] Found 22 pin violations.
   [INFO GRT-0015] Inserted 43 diodes.

The stage repairs them and routes again, up to two rounds.

What is open
------------

At the time of this record the router was routing again after the first
antenna round, so the final antenna count, filler cells, metal fill, extraction,
``final.odb`` and ``final.gds`` had not run. The stage chain that follows it
(fill, the spare and decap checks on ``final.odb``, output port timing at each
corner alone, streaming, seal ring and Activ and GatPoly fill) is scripted,
but only the fill step of the GDS was tried, on the seal ring alone, where it
reached 39.9% Activ and 13.1% GatPoly over the free area.

This layout comes from the RTL as synthesized before the line-copy and
byte-write fixes of the band buffer, so it must be built again from the
present RTL before any sign-off run.
