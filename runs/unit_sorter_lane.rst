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

Area pass
=========

The block must stay under the specification's 96,000 logic cells with margin, and the tree alone took
86,980 at ``LIST_SIZE`` = 6. We set out to bring one lane to 7,000 cells, the sorter to 12,000 and the
tree to 62,000, with the level loop, the two slots, the stall and the interface of ``eq_tree`` as they
were. The same pass took in the new per-axis magnitude of the model, ``min(|err| >> 3, 1023)``, so the
branch metric is now err^2/256 and saturates near an error of 8,192.

Cells were counted as before, with plain ``synth -flatten`` and ``abc -D 8695`` against the slow
Liberty, each unit on its own (``LIST_SIZE`` = 6), and the tree flattened as a whole. Stage arrivals
come from the flow's synthesis of each unit and the same OpenSTA script, with the lane's stage registers
(E1 ``error_*``, E2 ``magnitude``, E3 ``branch`` and ``place``) and the sorter's S1 ``ahead`` register
as endpoints, and the children taken at 1.47 ns into the sorter.

Where the cells are
-------------------

We cut one lane apart by replacing the logic behind a stage with a plain function of its registers.
E1 took about 2,200 cells, E2 about 2,500, E3 about 5,300 (ten squarers of 240 cells each, ten sums,
22 key comparators, the places and 238 flip-flops) and the pick of the four children about 460. In the
sorter, the 225 comparators, the 24 metric adders and the ranks took about 11,300 cells and the
one-hot select of the new survivors about 6,500.

Changes
-------

The lane forms the magnitude from the error shifted right by three. A negative error is rounded as
before, by adding one to the inverted upper bits when the three low bits are zero. E1 no longer sign
extends its eight terms. Each term enters the carry-save tree as 15 bits with its sign bit flipped, and
the sample operand carries the constant that the flipped bits leave over (2^17 modulo 2^18), so the
three upper columns hold only the sample and the carries. E2 takes the four odd thresholds (-3d, -d, d,
3d) from the signs of the level errors, and the threshold at zero from the error itself, so only the
even thresholds need comparators and the reader no longer broadcasts -d and -3d. E3 forms only bits
19:2 of each square. A square is 0 or 1 modulo 4, so the quarters of the two squares add up to the
quarter of their sum and the 19-bit sum gives the branch metric directly.

The sorter compares 18-bit keys. An invalid child takes the largest metric instead of a separate
invalid bit, which is exact because the invalid lanes (lanes 1 and up at a block's first level, 4 and
up at its second) always follow the valid ones, so the lane order puts a valid child of saturated
metric first. A new assertion in ``eq_tree`` (``valid_lanes_first``) checks this at every survivor
write. Two children c and k of different lanes are only compared when c + k < ``LIST_SIZE``, because
both can never be kept otherwise. A child then counts at most ``LIST_SIZE`` - c children of another
lane, which leaves every kept child's rank exact and every other rank at ``LIST_SIZE`` or above. At
``LIST_SIZE`` = 6 this drops the 15 comparisons between fourth children, and none at 7 and above.
Child c of a lane never lands in a survivor below c, so the select skips those terms.

Two further changes were synthesized and dropped. Selecting the new survivor's lane one-hot and its
child by a binary index gave 19,548 sorter cells against 17,863. A squarer whose first row was written
apart saved 58 cells per lane, but the flow's E3 arrival rose from 8.17 ns to 8.72 ns.

Results
-------

.. code-block:: text

   lane, flow     STAGE place*     _31527_/D (sg13g2_dfrbpq_1)   8.22   8.17   0.05 (MET)
   sorter, flow   STAGE ahead*     _66401_/D (sg13g2_dfrbpq_1)   8.22   6.39   1.84 (MET)

.. list-table:: Cells with plain abc, ``LIST_SIZE`` = 6
   :header-rows: 1

   * - unit
     - before
     - after
     - target
   * - lane
     - 10,435 (10,446 with the shift by three alone)
     - 10,138
     - 7,000
   * - sorter
     - 18,767
     - 17,863
     - 12,000
   * - survivors
     - 4,604
     - 4,604
     -
   * - level reader
     - 1,475
     - 1,443
     -
   * - tree control
     - 485
     - 485
     -
   * - whole tree
     - 86,980
     - 84,679
     - 62,000

The whole tree has 4,572 flip-flops and 26 clock gates after the pass. With the flow's synthesis the
lane has 16,194 cells (16,822 before) and the sorter 33,612 (36,469).

.. list-table:: Worst arrival in ns at the slow corner, against about 8.2 ns required
   :header-rows: 1

   * - unit, synthesis
     - E1 or S1
     - E2 or S2 (outputs)
     - E3 (``branch``, ``place``)
     - children
   * - lane, flow
     - 7.49
     - 7.59
     - 6.86, 8.17
     - 1.47
   * - lane, abc
     - 7.94
     - 11.71
     - 7.02, 10.32
     - 2.26
   * - sorter, flow
     - 6.39
     - 5.71
     -
     -
   * - sorter, abc
     - 10.47
     - 7.87
     -
     -

Every stage with the flow's synthesis stays under 8.2 ns. E3 is still the tightest, at the same
8.17 ns as before the pass, and E2 lost about 0.6 ns of its margin to the sign tests that replaced
four comparators. Plain abc gives ripple carries, so its arrivals are not a timing figure.

Checks
------

The lane and the sorter passed 16,000 random single levels against a golden level model with the shift
by three (seeds 1 to 6). The whole tree matched the reference model's block lists on every case in
tests/cases at ``LIST_SIZE`` = 6 and 10, and on the random, workload and clip cases with random gaps
in the level writes, which stall the tree (eight stalled cycles in the run with the most). The hold
assertions and ``valid_lanes_first`` held in all of them. ``verilator --lint-only -Wall`` and
``read_slang -D SYNTHESIS`` are clean at 6 and 10, and the block's own testbench passed all its runs
(``burst_cycles`` 360).

What is still open
------------------

Every cell target is missed. The pass took 3% off the lane and 5% off the sorter, and the tree is at
84,679 cells, 22,679 over its target, so the block is still above 96,000 with the rest added. The
lane's ten squarers, its 22 key comparators and E1's two nine-term sums are each needed by the
structured rule, and the sorter's cost lies in comparing every pair of children of different lanes and
in the one-hot select. A real cut needs a change of structure. Merging lane pairs in S1 and the three
merged lists in S2, with the same saturated counts, needs 108 comparators instead of 225 at
``LIST_SIZE`` = 6, but about 60% more select terms and 243 more flip-flops, so we estimate it at only
about 2,000 cells less. It was not tried. The stall coverage in the
tree runs is thin. Not checked: the whole tree's timing, placement, scan, hold and the fast corner.
