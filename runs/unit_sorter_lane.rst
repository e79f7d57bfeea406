Unit synthesis of the sorter and one lane
=========================================

We synthesized ``eq_sorter`` (``LIST_SIZE`` = 6) and one ``eq_lane`` on their own, before the rest of
the tree, to see whether the five stages of the level loop fit the 8.695 ns clock at the slow corner
and what they cost. The sorter ranks all 24 children at once. It compares every pair of children from
different lanes in S1 and, in S2, counts for each child the children that come before it and turns
these ranks into one-hot selects. A merge tree of lane pairs needs fewer comparators, but at
``LIST_SIZE`` = 6 it takes three compare, count and select levels (four at 10) across S1 and S2, which
leaves no room for the child metric addition and the survivor update.

Both units were read with ``read_slang`` and mapped to ``sg13g2_stdcell_slow_1p08V_125C`` in two ways.
The first is plain abc with the delay target:

.. code-block:: text

   read_slang -D SYNTHESIS rtl/eq_pkg.sv rtl/eq_clock_gate.sv rtl/eq_lane.sv --top eq_lane
   synth -top eq_lane -flatten
   dfflibmap -liberty sg13g2_stdcell_slow_1p08V_125C.lib
   abc -liberty sg13g2_stdcell_slow_1p08V_125C.lib -D 8695

The second follows the flow's synthesis step: Kogge-Stone carries (``-extra-map lcu_kogge_stone.v``)
and the flow's abc speed script with buffering and sizing (driver ``sg13g2_buf_4``, 6 fF), also with
``-D 8695``. OpenSTA then timed each netlist, with the stage registers grouped by name:

.. code-block:: text

   create_clock -period 8.695 [get_ports clk]
   set_clock_uncertainty 0.26 [get_clocks clk]
   set_timing_derate -late 1.05
   set_input_delay 0.35 -clock clk ...   ;# broadcast and survivor registers
   set_input_delay 1.47 -clock clk ...   ;# children, picked from the lane's E3 registers
   set_output_delay 1.5 -clock clk ...   ;# S2 outputs, before the path and history update

Results
-------

The first RTL failed every stage with plain abc. The adders came out as ripple carries, and nets with
dozens of loads stayed unbuffered, so two nets in E2 alone took 4 ns:

.. code-block:: text

   _21977_/D (sg13g2_dfrbpq_1)             8.22   14.27   -6.05 (VIOLATED)     E3, first RTL
   _19974_/D (sg13g2_dfrbpq_1)             8.24    9.94   -1.71 (VIOLATED)     E3, final RTL
   _32783_/D (sg13g2_dfrbpq_1)             8.21    8.22   -0.01 (VIOLATED)     E3, final RTL, flow

With the flow's synthesis every stage comes near its target, at 1.6 times the cells for the lane and
1.9 times for the sorter. The speed script sets its own effort, so a tighter target (``-D 6500``) gave
the same netlist. The table gives the worst arrival in ns and its slack against about 8.2 ns required.
In the final RTL the lane's E3 registers hold each candidate's branch metric and place, and the four
children are picked from them in the sorter's cycles (1.47 ns with the flow's synthesis, 2.29 ns with
plain abc), so S1 is timed from that arrival. S2 is given as the arrival at the sorter's outputs. The
survivor metrics take it directly, while the path and history update adds about 1.5 ns.

.. list-table::
   :header-rows: 1

   * - unit, RTL, synthesis
     - cells
     - E1 or S1
     - E2 or S2 (outputs)
     - E3
   * - lane, first, abc
     - 11,294
     - 8.65 (-0.43)
     - 11.49 (-3.27)
     - 14.27 (-6.05)
   * - lane, final, abc
     - 10,435
     - 7.83 (+0.39)
     - 10.13 (-1.92)
     - 9.94 (-1.71)
   * - lane, first, flow
     - 19,840
     - 8.68 (-0.46)
     - 8.59 (-0.36)
     - 9.89 (-1.65)
   * - lane, final, flow
     - 16,822
     - 7.59 (+0.62)
     - 7.57 (+0.66)
     - 8.22 (-0.01)
   * - sorter, first, abc
     - 19,480
     - 11.31 (-3.07)
     - 5.76
     -
   * - sorter, final, abc
     - 18,767
     - 10.41 (-2.23)
     - 8.04
     -
   * - sorter, first, flow
     - 42,272
     - 8.03 (+0.19)
     - not timed
     -
   * - sorter, final, flow
     - 36,469
     - 6.14 (+2.08)
     - 5.72
     -

The whole tree at ``LIST_SIZE`` = 6 with plain abc has 86,980 cells, of which 4,598 are flip-flops and
26 are clock gates. With the flow's synthesis, one change before the final RTL (the children were still
picked in E3), it had 235,862 cells, but 119,428 of them were
``sg13g2_buf_1`` from abc's own buffering, while nets of 100 to 700 loads (the stage selects and the
parents' keys) stayed unbuffered and gave stage arrivals of 9 to 22 ns. Neither mapping says much
about the tree's timing, which waits for the flow's own buffering and repair.

Changes between the first and the final RTL
-------------------------------------------

E1 adds its nine terms in an explicit carry-save tree. The inverted terms need a carry-in of one, and
the eight carry-ins go into the free low bits of the tree's carry vectors, so no operand is added. E1
no longer clips the error to 16 bits, because E2 takes the full 18 bits at no cost. E2 compares the
error against all nine thresholds directly (the reader broadcasts -d to -4d) instead of taking four of
them from the error subtractors, and forms the absolute error as an increment of the upper bits. E3
squares by its 55 partial products instead of a general 10 x 10 multiplier, which saved about 1,100
cells per lane, and drops the select terms that a candidate can never reach (checked over every pair
of regions). The choice of the four children moved out of E3: E3 now registers the place of each
candidate, and the lane picks the children from those registers, which hold through S1 and S2. The
sorter registers its pairwise comparisons in S1 and counts them in S2, four flags per lane at a time as
a thermometer code. In the tree the lanes' histories and the parents' metrics come straight from
registers loaded one cycle ahead, so no slot multiplexer sits in front of E1 or S1.

What is still open
------------------

E3 has no margin with the flow's synthesis, and E1 and E2 keep about 0.6 ns of the 1 ns that
placement, wires and scan flip-flops will take. S1 and S2 have 1.2 to 2 ns. The lane output and the
sorter input were timed apart, and abc puts no effort on a path that looks short in one unit, so the
split is an estimate until the lanes and the sorter are timed together. The lane costs 10,435 cells
and the sorter 18,767 with plain abc, so the tree alone is above the specification's ceiling of 64,000
cells for the whole block at the smallest list size, and the flow's synthesis adds to that. The cell
count, more than the timing, is what the size table and the choice of ``LIST_SIZE`` must answer first.

Not checked: placement, wires and scan, hold, the fast corner, and the tree's timing as a whole.
