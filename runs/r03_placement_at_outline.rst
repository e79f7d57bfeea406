Placement at the derived outline
================================

Run: ``make place`` on commit ea0738e without the setup-repair lines of ``flow/place.tcl`` (global
placement, electrical repair, detailed placement only), 8 threads, slow corner, ideal clocks.

Cause and fix
-------------

The first placement overfilled the architecture's 2430 x 1620 um die. The outline is now derived
from the synthesized area: 1.46 mm2 of standard cells (111,520 logic cells after the area pass and
area-mapped adders), grown by the 23% that repair, tie cells and scan flops added in the first
placement, plus 1.005 mm2 of macros, over 52% gives 5.38 mm2. At 3:2 that is a core of about
2840 x 1894 um, so the die is 2850 x 1900 um with a 5 um margin. The core is wider than the 2257 um
that row N2's gaps need.

The pass-through registers are now locked in rows at the mouths of row N2's gaps before global
placement (first stage in the west gap, second in the east gap), six rows each.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first placement
     - this run
   * - die (um)
     - 2430 x 1620
     - 2850 x 1900
   * - utilization (cells and macros over core)
     - 77.7%
     - 54.3%
   * - WNS, setup (ns)
     - -21.932
     - -1.945
   * - TNS, setup (ns)
     - -3503.2
     - -1196.7
   * - worst hold before the tree (ns)
     - -0.698
     - -0.290

The floorplan check passes every item (die 3:2, core width, utilization 54.3% in its band, every
macro inside the core, fixed, facing as planned and clear of cells, pins on their sides in bus order,
routing layers).

.. code-block:: text

   Startpoint: u_tree/u_reader/threshold_minus2[1]$_DFF_P_
   Endpoint: u_tree/gen_lane[2].u_lane/magnitude[62]$_DFF_P_
     0.32    0.32 ^ u_tree/u_reader/threshold_minus2[1]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     0.17    0.49 ^ u_tree/place84897/X (sg13g2_buf_8)
     ...
     0.33    2.32 ^ u_tree/gen_lane[2].u_lane/place84877/X (sg13g2_buf_1)
     ...
     0.22    9.98 v u_tree/gen_lane[2].u_lane/_24009_/Y (sg13g2_a21oi_1)
     -1.94   slack (VIOLATED)

The worst paths are in E2 (the lanes' magnitude registers) and E3 (the place registers). 2.3 ns of
the worst path is the buffer tree that carries one broadcast threshold register to all six lanes,
and the rest is ripple arithmetic. No setup repair ran in this placement. The next run adds
``repair_timing`` on the legal placement. A copy of the broadcast registers for each half of the
lanes would take most of the fan-out delay out of E1 and E2, at about 300 more flops a copy.

Not run: clock tree, hold repair, global routing (so no overflow figure), scan chain stitching.
