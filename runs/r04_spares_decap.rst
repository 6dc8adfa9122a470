Run 4: spare-cell groups and decap
==================================

Spare groups
------------

A group is one row of ten gates (``nand2``, ``nor2``, ``inv``, ``buf``,
``a21oi``, ``o21ai``, ``mux2``, ``xor2``, ``and2``, ``or2``) whose inputs share
one ``sg13g2_tielo``, 45.1 um long with two sites between cells. The spare
stage (``flow/scripts/spares.tcl``) samples the core every 20 um, macros
included, and adds a group at the free place nearest the farthest point until
every point is within 195 um, and then goes on until the groups reach 2% of
the cell area. Inside a macro halo a group may only take the row against the
macro's back edge, where the halo is opened for it, because every SRAM has
pins along the whole of its other long edge. ``scripts/check_spares.tcl``
then measures every point of the core, on a 10 um grid, against the outline of
each group and fails beyond 200 um.

The first version placed the halo groups only where a whole group fitted 45 um
in from the macro's ends. The check failed on it::

   FAIL spare_distance: farthest point (2670, 613) is 200.1 um from a group, 1 of 49416 points beyond 200 um

The point lies on the middle line of the differential state SRAM, at its east
end. The macro stands against the east edge of the core, so no row lies
beyond that end, and its middle line is 193 um from either long edge. Groups
may now run up to the ends of the back edge, and the search measures to a
group's outline as the check does. A group under the east end of the back
edge brings the point within 197 um.

.. list-table::
   :header-rows: 1

   * - figure
     - first version
     - final
   * - groups
     - 117
     - 149
   * - groups in opened halos
     - 20
     - 32
   * - spare area (um2)
     - 15,709
     - 20,006
   * - share of cell area
     - 1.57%
     - 1.97%
   * - farthest point (um)
     - 200.1
     - 198.9

The spares are set ``dont_touch`` and hold no flip-flop, because a
``dont_touch`` flip-flop stops the tree builder and a plain one would also
break the scan check, which wants every flip-flop on a chain.

Decap
-----

The decap stage (``flow/scripts/decap.tcl``) fills the gaps of every row
with ``sg13g2_decap_8`` and ``sg13g2_decap_4``, leaving the macro halos
empty and two sites free in every gap of eight sites or more for antenna
diodes and the legalizer during routing repair. ``scripts/check_decap.tcl``
counts the share of empty row sites that decap covers, with plain fill
counted as empty.

The first version also left a quarter of each gap free and counted
``sg13g2_decap_8`` as eight sites. It is seven (3.36 um), so decap overlapped
its neighbours and the legalizer's check stopped the stage::

   u_core.u_transposer.rows\[2\]\[86\]$_DFFE_PP_ (sg13g2_sdfrbpq_1) overlaps decap_39343 (sg13g2_decap_4)
   [ERROR DPL-0033] detailed placement checks failed.

With the width read from the cell, the quarter kept free left the share
below the bar::

   FAIL decap_share: decap covers 1310392 of 2267686 um2 of empty row sites, 57.8% (at least 60%)

Keeping two sites a gap instead gives::

   PASS decap_share: decap covers 1678654 of 2267409 um2 of empty row sites, 74.0% (at least 60%)

with 139,784 decap cells.
