Run 5: global routing
=====================

Global routing (``flow/scripts/global_route.tcl``) runs on Metal2 to Metal5,
with the resources derated by 0.65 on Metal2, 0.5 on Metal3 and 0.15 on
Metal4 and Metal5. It needed 21 extra iterations to clear its first overflow,
and then finished with none::

   Metal2          414396        132057           31.87%             0 /  0 /  0
   Metal3          765501        195007           25.47%             0 /  0 /  0
   Metal4         1002306        146585           14.62%             0 /  0 /  0
   Metal5         1315055         88225            6.71%             0 /  0 /  0
   Total          3497258        561874           16.07%             0 /  0 /  0

Timing on the routes
--------------------

The first run routed and repaired antennas only. Its timing on the global
routes was far from the repaired placement: WNS -4.82 ns and TNS -580.7 ns at
the slow corner. The worst stages were weak cells driving nets that the
router takes around the band column, for example::

   1.70   10.58 ^ place24039/X (sg13g2_buf_1)
   5.33   15.91 v _97797_/Y (sg13g2_nand2_1)

The ``nand2_1`` sits below the column and drives a single pin 600 um away on
its east side. Such nets break no slew or capacitance limit, so only timing
repair on the routes' parasitics mends them.

The second run repaired slew and timing on the global routes, as the first
step after routing, and routed only the touched nets again. In its first form
the decap stage came before global routing, and the legalizer could then find
no room for one resized cell (``DPL-0036``). Decap is now inserted after
global routing and antenna repair, and before detailed routing.

.. list-table::
   :header-rows: 1

   * - figure
     - repaired placement
     - routes, no repair
     - routes, repaired
   * - WNS, slow (ns)
     - -1.937
     - -4.823
     - -2.218
   * - TNS, slow (ns)
     - -5.28
     - -580.71
     - -87.68
   * - worst hold, fast (ns)
     - +0.027
     - -0.493
     - +0.049
   * - overflow
     -
     - 0
     - 0
   * - antenna diodes
     -
     - 251
     - 206

Setup repair on the routes left 7 violating endpoints, with the ``scan_out``
ports worst (-2.22 ns, see run 3). The antenna diodes added after it, and the
routes estimated again, bring the differential encoder's coder back to
-0.91 ns (``coder.word_mem``, from ``coder.event_rd``). Global routes read
about 0.6 ns worse than the extracted layout on this kit, so detailed routing
was started on this database. That judgement is checked on the extracted
final layout.
