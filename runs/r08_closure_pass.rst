Closure pass: port buffers, a new clock tree, routing kept off the macros, repair at each stage
===============================================================================================

Run: ``make finish THREADS=8`` on the flow of commit f8c418e (RTL frozen at e97ca78, synthesis
unchanged), from synthesis to GDS, then the sign-off checks on ``9_final.odb`` and ``9_final.gds``.
Each fix below was judged first on a copy of an r07 database, and all of them went into this run.

.. figure:: r08_placed_units.png
   :width: 600

   Placement by unit: lanes green, sorter yellow, survivors cyan, level path magenta, list path
   red, LLR output dark green, tree control purple, pass-through blue.

Placement
---------

The 50 worst setup paths of r07 (routed, extracted) were read with the positions of their cells.
259 of the 300 worst paths on ``clk`` run from the sorter's ``no_greater`` registers to the
survivors' ``bank_path`` registers, over 1.4 to 1.6 mm: the sorter sits in the south centre, and
the survivors are split between a group beside the lanes and a group among the list path at the
list macros in the south-west corner. The rest run from the survivors' histories into lane 4 or
from a lane into the sorter. On the worst path 0.42 ns was clock skew, and a ``nand4_1`` drove
the wire from the sorter to the survivors in 0.96 ns.

Two placements were tried and neither was kept:

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - sorter and survivors in a fence at the centre of the logic band (720 x 1110 um)
     - ``GPL-0305`` (divergence): the region's initialization counted the macros and halos as
       fixed area inside the region (``Utilization: -132.924 %``)
   * - list macros moved to the centre of the south edge, to draw the survivors towards the sorter
     - placed setup -0.616 ns (TNS -36.1) against -0.215 ns (TNS -11.9) with the macros at the
       west edge

The placement is therefore that of r06, which repeats exactly (-0.215 ns).

Port buffers
------------

``buffer_ports`` now runs at scan stitching, after the scan outputs have drivers, and puts 304
input and 198 output buffers beside the pins. The pass-through pins face macros L2 and L4, so
their buffers landed above and below those macros, and the pin nets then needed Metal4 over them:
402 overflowing gcells in the first global route. Each pass-through port buffer is now moved
beside its register at the gap, the output buffers are ``sg13g2_buf_8``, and the 258 pin nets are
kept from repair, so each bit keeps its Metal5 span across the row.

Clock tree
----------

The chain of twelve ``delaybuf`` cells at the root of the ``clk`` register tree came from the tree
builder's latency balancing (``CTS-0033``, ``CTS-0036 inserted 150 delay buffers``), which pads every
branch up to the slowest. The SRAM Liberty views carry no insertion delay, and ``-balance_levels``
is ignored by this build (``CTS-0132``). The slowest branches are the clock gates whose registers
are spread widely (lane 4's broadcast registers over 1647 x 703 um), and macro clusters of four
shared one delay chain. The wire from the ``clk`` pin on the west edge to the root at the die
centre (1.3 mm) had no buffer.

The tree now clusters gates and SRAM clock pins in pairs at most 50 um across, puts a buffer every
150 um, buffers the trunk from each clock pin every 350 um and adds a repeater for every clock pin
more than 300 um from its driver (70 pins). The builder already moves each gate to the centre of
its registers; moving them there before the tree changed nothing.

.. list-table:: After the tree, placement parasitics
   :header-rows: 1

   * - figure
     - r07
     - r08
   * - ``clk`` skew, slow / fast (ns)
     - 0.643 / 0.520
     - 0.431 / 0.329
   * - ``clk`` insertion, slow (ns)
     - 3.447 to 4.090
     - 3.319 to 3.750
   * - worst clock-pin slew, slow (ns)
     - 0.210
     - 0.141
   * - setup WNS / TNS (ns)
     - -0.533 / -169.4
     - -0.418 / -133.4
   * - hold buffers
     - 957
     - 608

The skew target of about 0.15 ns is not met. The widely spread gated groups set it, and only a
placement that keeps each group together or cloned clock gates would reduce it.

Global route
------------

With the SRAMs as BLOCK masters the global router gave Metal5 no capacity over them. Its macro
handling closes the top routing layer over a macro whose obstructions reach the layer below it
(read in the router's source and confirmed by the capacities it reports on the copied database),
so the SRAMs' Metal4 obstructions closed Metal5, the pass-through band included. r07 routed the
SRAMs as core cells instead, which also left one Metal4 track a gcell column over them, where the
Metal4 shorts of r07 came from. Now the SRAMs stay BLOCK, TopMetal1 is given to the router as its
top layer with no capacity, and Metal5 is raised by 40% over the macros, where the router halves it
next to Metal4 obstructions (11 tracks against the 9 pass-through wires of a gcell row; 20% left 9
overflowing gcells and 25% left 2). A Metal4 obstruction covers each macro and its halo on the
edges without pins: a trial on r07's tree database routed with no violation inside any macro and
left 12 Metal4 shorts only where wires reached 2 to 4 um into the far edge of list macro C1.

The stage then repairs slews and capacitances, setup (bounded), hold, and hold in ``shift``, each
followed by incremental routing, and only then inserts antenna diodes. The EST-0104 stop of r07
came from repairing after the antenna repair; in this order it does not occur.

.. code-block:: text

   overflowing gcells after global routing: 0          (global route 1.5 minutes)
   worst slack max -1.049                              (before repair)
   [INFO RSZ-0040] Inserted 624 buffers.
   [INFO RSZ-0051] Resized 916 instances
   overflowing gcells after timing repair: 0
   [INFO GRT-0012] Found 0 antenna violations.
   wns max -0.677   tns max -309.478   worst slack min -0.085
   stage time 2352.12 s

These are the figures of the last global route (commit c91a76f). The first, with the keep-out drawn
to the die edge, read -0.628 ns (TNS -278.3) and -0.114 ns of hold.

Detailed route, antennas and ECO
--------------------------------

The first detailed route (commit f8c418e) did not converge. Its violations went 34,813, 8,947,
7,906, 391, 298, 293, 276, 264, 263 and 257 in the first ten iterations, about five minutes an
iteration, and it was stopped. At the fifth iteration 270 of the 293 violations were Metal5 shorts
between neighbouring pass-through nets within 8 um of the west and east pins, and 20 were Metal4
shorts:

.. code-block:: text

   violation type: Short
     srcs: net:pass_in_data[64] net:pass_in_data[65]
     bbox = (5.9200, 1488.3800) - (6.1200, 1488.5800) on Layer Metal5

The Metal4 keep-out had been drawn over the halo on the sides of each macro too. L2 and L4 start
5 um from the die edge, so that closed the Metal4 strip where each pass-through wire steps from
its pin to the track that its global route gives it, and the router could only jog on Metal5. The
keep-out was then drawn over the macro and its halo beyond the edge opposite the pins alone
(commit 9a99f45). That global route ended with no overflow again, but the incremental route after
the electrical repair stopped in the router:

.. code-block:: text

   [ERROR GRT-0183] Net u_list_path/u_llr_unit/_0600_: heap underflow during 3D maze routing.

The keep-out now covers each macro and its halo on the three edges without pins as at first, but
only within the core, so that the 5 um strip between the die edge and macros L2 and L4 stays open
for the pass-through wires (commit c91a76f).

The detailed route of that global route was still running when this record was written. Its
violations went 34,256, 8,199, 8,058, 289, 170, 156, 139, 121, 111 and 94 in the first ten
iterations, falling by about a tenth an iteration at three minutes each. At the fifth iteration
none of the 156 was at the pass-through pins any more: 134 were Metal5 shorts and 18 Metal4 shorts,
in the halos above macro L3 and above the list macros and the LLR buffer, where a vertical net
crosses the pass-through stage nets or the macro edge on Metal5 because the keep-out closes
Metal4 there:

.. code-block:: text

   violation type: Short
     srcs: net:u_tree/net42381 net:u_pass_through/net43694
     bbox = (1385.3200, 1592.9600) - (1385.5200, 1593.1600) on Layer Metal5

The run ended with the session, so it reached no routed database, and the antenna, ECO and finish
stages and the sign-off checks did not run on this flow. The next pass should draw the keep-out
over the macro only, up to the gcell row that the macro's far edge ends in, and leave the halo to
Metal4.

Sign-off
--------

No sign-off check ran on a layout of this flow. Run r07 remains the last complete sign-off, and
``signoff/pending`` keeps its rows, each with what the flow now does about it. What ran on this
flow: CI on commit b24e30e and again on 9a99f45 (model, sign-off function checks, flow through
stitching, early sign-off, floorplan and scan targets, pin order, scan shift, proofs, four-state
run), 9 of 9 passed.
