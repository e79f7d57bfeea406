First placement
===============

Run: ``make place`` at commit a960040 with the first synthesis (123,432 logic cells), die
2430 x 1620 um as the architecture's first floorplan, 8 threads, 17 minutes.

The flow completed, but the design does not fit the outline. Placed utilization was 77.7% (cells
2.01 mm2 with 13,762 tie cells and about 12,800 repair buffers, macros 1.005 mm2, core 3.887 mm2),
against the 52% target. Two earlier attempts stopped in detailed placement with DPL-0036, with cells
crowded into the channels around the list macros. Density 0.70, no cell padding and a larger
displacement limit got it through.

.. code-block:: text

   tns max -3503.162
   wns max -21.932
   worst slack min -0.698

   Startpoint: u_list_path/u_llr_unit/difference_bank$_DFF_PN0_
   Endpoint: u_list_path/u_llr_unit/g_bank[0].u_bank/distance[21]$_DFF_P_
      1.64    3.93 v u_list_path/u_llr_unit/_1471_/Y (sg13g2_nand2_1)
      1.66    6.77 ^ u_list_path/u_llr_unit/place93244/X (sg13g2_buf_1)
      ...
     -21.93   slack (VIOLATED)

The worst path has 25 levels of logic with 1.2 to 2 ns a gate. Detailed placement moved cells up to
840 um and wire length grew by 22%, so the gates drive long wires across an overfull core. The LLR
unit's depth was a fault of its own: that unit was rewritten to take one position per cycle from
entry registers that already hold the scaled distances, and at unit level it now meets the period
with 1.0 ns to spare (ideal clocks, no placement).

Hold before the clock tree was -0.698 ns at SRAM inputs, which the hold repair after the tree must
take.

What follows: the cell count comes down first (first synthesis record), and the outline is then
derived from the placed area at 52% utilization, keeping 3:2 and a core at least 2257 um wide.
Not checked: clock tree, routing, scan chains (flops are scan flops, chains not stitched).
