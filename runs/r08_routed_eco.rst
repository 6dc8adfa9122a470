Run 8: routed timing ECO
========================

Run 8 is the ECO stage (``flow/scripts/eco.tcl``) on run 7's routed database
``13_droute.odb``, followed by fill and the GDS, with the flow of commit
``b6162b5``. It ran in a build folder of its own, and the sign-off command
judged only its timing (``--only slack,electrical,clocks,parasitics``), since
a whole run takes about two hours here.

Two attempts failed first
-------------------------

The first attempt stopped in the legalizer, because the new cells went into
gaps beside locked cells whose placement padding it could not keep::

   [WARNING DPL-0011] Padding check failed (13).
   [ERROR DPL-0033] detailed placement checks failed.

The ECO now legalizes without padding. The second attempt stopped in the
router on 26 nets::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(722.4, 1466.77) end=(725.28, 1460.76), layer Metal2 on net u_core.u_decoder_sram.b_men_pin

The extraction earlier in the same session had rewritten the routed wires,
with off-grid jogs at SRAM pins. The same rewrite explains run 7's routing and
LVS misses, because the fill stage wrote ``final.odb`` after extracting. The
ECO now extracts in a session of its own, and the fill stage writes the
database before it extracts.

The ECO
-------

The ECO reads the routes' parasitics scaled as sign-off scales the nominal
rules (1.12 for the slow corner, 0.88 for the fast one). Its first figure
equals sign-off's on run 7::

   routed worst setup slack -2.493 ns, worst hold slack 0.057 ns

It lifts the 137,387 decap cells, repairs slew, capacitance, setup and hold
with pin swaps, cloning and buffer removal left out, legalizes the 60 new or
resized cells with every other cell locked, clears the wires of their 99 nets
and routes them again. It then puts back 137,340 decap cells where nothing has
come to overlap them. One antenna round added 23 diodes. Routing ended with no
violation and no antenna.

.. list-table::
   :header-rows: 1

   * - figure (sign-off command)
     - run 7
     - run 8
   * - setup, slow, func and bist
     - -2.492 ns, 113 endpoints, -88.55 ns in all
     - -1.793 ns, 5 endpoints, -2.19 ns in all
   * - hold, shift, slow
     - -1.253 ns, 20 endpoints
     - -1.255 ns, 20 endpoints
   * - slew, slow, pins over
     - 115
     - 66
   * - capacitance, slow, pins over
     - 71
     - 57

The worst setup path left is the BIST comparator's fan-out from
``g_band[0].u_collar.expect_q`` to ``u_diff_collar.fail``, where the ECO's
buffering failed (``RSZ-0075 makeBufferedNet failed``) and its estimate for
the new nets (-0.22 ns, from wire-load models) was far from the routed
-1.79 ns. The worst slew is now at the table and differential SRAMs'
``A_BIST_ADDR[1]`` (1.228 ns against 0.595 ns), whose nets the ECO's antenna
diodes load. The ECO worked in func only, so the shift hold misses stayed.

What was not run
----------------

The DRC, LVS, routing, IR-drop and power checks did not run on this layout,
nor did the project's own final-layout checks.
