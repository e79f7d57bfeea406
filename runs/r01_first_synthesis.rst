First synthesis and the list size
=================================

Run: ``make synth`` at commit a960040 (ORFS synthesis, ``ABC_AREA = 1``, Kogge-Stone carries,
hierarchy kept, slow corner), counted by ``flow/synth_report.tcl`` without ABC's buffers.

The block came out at 123,432 logic cells at ``LIST_SIZE`` = 6, the smallest list size the
specification allows. The architecture planned about 3,700 cells a lane and 15,000 to 21,000 for the
sorter. The lanes are nearly four times that.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - expansion lane (each of 6)
     - 13,434 to 13,723
   * - sorter
     - 25,275
   * - survivors
     - 7,282
   * - level reader
     - 1,730
   * - LLR unit
     - 1,233
   * - list writer
     - 1,058
   * - level input
     - 863
   * - LLR output
     - 823
   * - pass-through
     - 259
   * - header FIFO
     - 205
   * - APB registers
     - 130
   * - whole block
     - 123,432

``LIST_SIZE`` therefore stays at 6, the value nearest the planned 32,000 cells. Even there the block
is over the specification's ceiling for the synthesized netlist (1.5 times 64,000 cells), so the
planned size could not simply be corrected upwards.

Two changes followed. The flow's Kogge-Stone carries were replaced by plain carries with Booth-coded
products (``SYNTH_OPERATIONS_ARGS = -booth``), which gave 113,248 logic cells on the same RTL
(``build/exp_noks``), against 123,336 with the speed script and Kogge-Stone (``build/exp_speed``).
The lanes and sorter then got an area pass in the RTL, recorded in the unit synthesis record.

Not checked here: timing (see the first placement), and the netlist's function (the bench runs on
RTL only so far).
