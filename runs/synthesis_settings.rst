Synthesis settings compared
===========================

Run: ``make synth THREADS=1`` on commit 57ceaca, once for each variant in its own build folder, with
the variant set on make's command line. Each netlist ``1_2_yosys.v`` was then timed in OpenSTA 3.1.0
with the functional constraints and the slow Liberty files of the cells and both SRAM masters, with
ideal clocks and no parasitics. Cells and area come from ``flow/synth_report.tcl``.

Cause
-----

Two synthesis settings had reasons that no longer held or had not been measured here.
``SYNTH_OPERATIONS_ARGS = -booth`` was set to stay under a ceiling of 96,000 cells, which became
165,000 when the planned size was corrected to 110,000 cells, and ``ABC_AREA = 1`` had no timing
figure from this design behind it. We synthesized the frozen RTL three ways:

.. list-table::
   :header-rows: 1

   * - variant
     - settings
     - what the log shows
   * - a
     - as committed
     - ``Using ABC area script.``, a BOOTH pass
   * - b
     - ``ABC_AREA=0``
     - ``Using ABC speed script.``
   * - c
     - ``SYNTH_OPERATIONS_ARGS=`` (the flow's default)
     - no BOOTH pass, ``lcu_kogge_stone.v`` read in the techmap step

Variant c changes two things at once, because the flow adds its Kogge-Stone carry map only when
``SYNTH_OPERATIONS_ARGS`` is empty. Two more runs separated them. With ``-booth`` and the Kogge-Stone
map together the netlist was identical to c, and with an empty extra map and no ``-booth`` it was
identical to a. Booth recoding changes nothing on this RTL, and the whole difference between a and c
is the carry structure (Yosys's own Brent-Kung carries in a, Kogge-Stone in c).

Results
-------

.. list-table:: Whole block, slow corner, ideal clocks
   :header-rows: 1

   * - figure
     - a (committed)
     - b (default ABC script)
     - c (Kogge-Stone carries)
   * - logic cells, buffers, ties and macros aside
     - 108,110
     - 108,630
     - 118,282
   * - all cells, with ABC's buffers and the 8 macros
     - 117,599
     - 131,231
     - 128,082
   * - ABC's buffers
     - 9,436
     - 22,548
     - 9,747
   * - cell area, buffers aside (mm\ :sup:`2`)
     - 1.375
     - 1.492
     - 1.437
   * - cell area with buffers (mm\ :sup:`2`)
     - 1.496
     - 1.734
     - 1.561
   * - worst setup slack on ``clk`` (ns)
     - 1.138
     - 0.168
     - 1.138
   * - WNS and TNS over every path group (ns)
     - 0, 0
     - -3.093, -1268.0
     - 0, 0
   * - utilization at placement (estimate)
     - 52.2%
     - 54.4%
     - 53.3%
   * - synthesis time (Yosys)
     - 2 min 16 s
     - 5 min 28 s
     - 2 min 49 s

The macros add 1.005 mm\ :sup:`2` in every variant. The utilization of a is the one measured in
run r06, which placed 1.790 mm\ :sup:`2` of standard cells from a netlist of the same 108,110 logic
cells in the 2840 x 1886 um core. For b and c we added their extra cell area to that.

.. list-table:: Worst setup slack by stage on ``clk`` (ns)
   :header-rows: 1

   * - stage (endpoints)
     - a
     - b
     - c
   * - broadcast copies in the lanes
     - 5.839
     - 6.118
     - 6.075
   * - E1 (``error_re``, ``error_im``)
     - 2.562
     - 1.663
     - 3.588
   * - E2 (``magnitude``, ``region``)
     - 2.889
     - 1.982
     - 3.327
   * - E3 (``branch``, ``order``, ``point``)
     - 2.600
     - 2.044
     - 3.130
   * - S1 (sorter registers)
     - 1.588
     - 0.168
     - 2.025
   * - S2 (survivor banks)
     - 2.929
     - 2.728
     - 2.955
   * - histories for E1
     - 3.358
     - 3.152
     - 3.278
   * - level reader capture
     - 1.346
     - 1.346
     - 1.346
   * - LLR output
     - 1.138
     - 1.138
     - 1.138

.. code-block:: text

   a  u_tree/u_sorter/no_greater[453]$_DFF_P_/D            8.227    6.638    1.588 (MET)
   b  u_tree/u_sorter/no_greater[454]$_DFF_P_/D            8.238    8.070    0.168 (MET)
   c  u_tree/u_sorter/no_greater[378]$_DFF_P_/D            8.223    6.197    2.025 (MET)
   b  u_core_settings/cfg_valid$_DFFE_PN0P_/RESET_B       5.983    9.076   -3.093 (VIOLATED)

Variant a gives the cell counts and stage slacks of the whole-block run in the unit timing record
(E3 reads 2.600 here against 2.640 there, because the ``point`` registers are counted with it).
The worst ``clk`` path is the same in all three. It starts at the LLR buffer's 6.89 ns read and
ends at the LLR output's registers, and no synthesis setting reaches it. The negative TNS of b is
all in recovery checks behind the core reset synchronizer. There ABC drove 410 reset pins from one
``sg13g2_mux2_1``, where a took an ``sg13g2_nand2_2``. The flow strips ABC's buffers at the
floorplan and repairs that net during placement, so this figure says nothing about the setting.

Decision
--------

``ABC_AREA = 1`` stays, for timing and area together. The default script lost 0.56 to 1.42 ns in
stages E1 to S1, took 8.5% more cell area with ABC's buffers aside, and ran more than twice as
long.

``SYNTH_OPERATIONS_ARGS = -booth`` stays, for area. Kogge-Stone carries give E1 1.03 ns more slack
and E2, E3 and S1 0.44 to 0.53 ns more, but S2 only 0.03 ns. After placement in run r06 the worst
paths ran from the sorter into the survivor banks (S2) and from the survivor histories into the
lanes (E1), so Kogge-Stone would relieve one of the two. For that it costs 10,172 logic cells
(9.4%) and about 1.2 points of utilization at the fixed outline. If the lanes or the sorter become
the limit once the clock tree's skew is reduced, variant c is the one to place.

Not checked
-----------

None of the variants was placed here, so the utilization of b and c is an estimate and their placed
timing is unknown. The synthesis times come from a shared machine, with a and b running side by
side, and compare only roughly. The netlists were timed with ABC's buffers in place, which the
floorplan stage removes.
