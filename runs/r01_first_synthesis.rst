Run 1: first synthesis and the band height
==========================================

The whole design was synthesised with the flow's synthesis step
(``make synth``, ORFS with ``ABC_AREA = 1`` and ``REMOVE_ABC_BUFFERS = 1``,
slow corner, 9.43 ns) at two band heights, from commit ``d416077``. Cells are
counted without pads, macros and the buffers that ABC leaves, as the
specification's cell target counts logic.

.. list-table::
   :header-rows: 1

   * - ``BAND_LINES``
     - macros
     - logic cells
     - ABC buffers
     - flip-flops
     - cell area (mm2)
   * - 24
     - 8 (4 band buffer)
     - 43,347
     - 13,750
     - 7,568
     - 0.796
   * - 32
     - 9 (5 band buffer)
     - 46,427
     - 54,497
     - 8,410
     - 1.233

From the statistics of the two runs::

   BL=24   7520 3.68E+05   sg13g2_dfrbpq_1    Chip area for module '\brc_chip': 3496728.98
   BL=32   8362  4.1E+05   sg13g2_dfrbpq_1    Chip area for module '\brc_chip': 4197089.70

The transposer moves the count by about 385 cells per band line here, close
to the 200 planned plus its share of repair, and the rest of the design is
about 40,000 cells, above the 32,000 estimated. The band height that comes
nearest the 32,000-cell estimate within the accepted 24 to 48 lines is
therefore 24, with four band-buffer macros (stride 20, 960 words used per
macro). ``BAND_LINES`` is set to 24.

The ABC buffer count is not stable between the two runs (13,750 against
54,497 for nearly the same logic), so the area figure at 32 lines overstates
the real cost; placement's repair replaces these buffers anyway. The core is
sized from the cell area at the chosen height (see the floorplan document).
