r18: registers that talk balanced again in the ECO, Metal5 edge strips closed
==========================================================================

Release 1.1 (run r17) left two items open besides setup: the own clock report's talking-skew
limit (275 capture pins over 0.3 ns, after the tree none) and two list-macro ``A_DIN[50]`` pins
over their slew limit at the slow corner. Run r16 then kept clock cells on their side of the macros
but did not route clean (one Metal5 short with ``VSS`` inside level macro L2). This run measures
the changes for all three before the release run.

Changes (commits 9fa0b71 and 15030f9)
-------------------------------------

* ``flow/talk_skew.tcl``: the tree stage's talking-skew procedures, moved out of ``flow/cts.tcl``.
  The tree stage is unchanged in effect (below).
* ECO, on the extracted routes of the antenna stage: the early register of each pair that talks
  over 0.24 ns gets buffers ahead of it while its outputs keep 0.2 ns of setup slack after the
  delay, up to three rounds. Unlike the tree stage, the loop's clock gates may be delayed under
  that condition; the survivor banks keep their deliberate delay. The new buffers' nets get
  placement estimates, the others keep their extraction.
* ECO: the driver of every pin over or within 10% of its slew or load limit is sized up (before,
  only pins over). Before r17's ECO the two ``A_DIN[50]`` pins read 0.581 ns against 0.595 ns, so
  they were left, and they ended at 0.631 ns.
* Global and detailed routing: Metal5 is closed over each SRAM from an edge to the far side of the
  strap pair beside it, where that pair starts within 8 um of the edge (9 strips: the lower edges
  of L0 to L4 and the LLR buffer, the upper edges of row N2). Metal4 is closed over the macros, so a
  Metal5 wire in such a strip can leave only along it; r16's short lay in L2's lower strip
  (net into L2's ``A_ADDR[1]``, stepping across the ``VSS`` strap at y = 1371.5 um).
* A detailed route left with violations is run again in a session of its own
  (``flow/reroute.tcl``), as the antenna stage's and the ECO's already were.

9fa0b71 also took a late clock pin's stray-pin leaf buffer out in the ECO. That step stopped this
run's ECO with ``GRT-0703`` (``remove_buffers`` inside the ECO's incremental global route); 15030f9
removes it.

What ran
--------

* ECO of 9fa0b71's first form (without the leaf-buffer step) on r16's antenna database, 6
  threads, and ``make clock-report`` on the result. r16's layout keeps its Metal5 short, so the
  ECO saved ``8_2_eco_failed.odb`` (2 route violations), which the clock report reads.
* r18: ``make eco THREADS=8`` with the flow of 9fa0b71 in a build that holds r17's databases and
  stamps up to scan stitching (the inputs of those stages are unchanged, and their stamps matched),
  so the tree stage onwards ran anew. After the ECO stopped, the ECO of 15030f9 ran alone on the
  same antenna database (``flow/eco.tcl`` called directly, 8 threads).

Results
-------

ECO on r16's antenna database, own clock report on its result (slow corner):

=============================================  ======================  ======================
Figure                                         r16's ECO               this ECO
=============================================  ======================  ======================
clock buffers ahead of early registers         0                       79
capture pins over 0.3 ns                       176                     6
widest talking pair                            0.417 ns                0.359 ns
worst setup after the ECO                      -0.367 ns               -0.376 ns
=============================================  ======================  ======================

The six left are lane 3's E2 registers ``magnitude[3]``, ``[90]`` and ``[91]`` against lane 3's
broadcast register ``level_diagonal[7]`` (0.35 ns later, behind a stray-pin leaf buffer of its
own) and ``magnitude[3]`` against three sorter S1 registers. The E2 registers were not delayed:
their outputs keep 0.014 to 0.243 ns of setup slack, under the 0.2 ns plus the excess that the
step asks. Without the leaf buffer (taken out outside an incremental route, with the ECO's limits)
the step's own estimate read no pair over 0.3 ns; inside the ECO that step stopped r18 (above).

r18, stage by stage (8 threads):

=======================  ==========  =====================================================
Stage                    Time        Result
=======================  ==========  =====================================================
tree                     7.9 min     as r17: setup -0.376 ns (TNS -39.8 ns), hold
                                     +0.040 ns, 889 hold buffers, 75 talking-skew buffers
global route             21.8 min    0 overflow; setup -0.532 ns (TNS -142.3 ns), hold
                                     +0.046 ns (r17: -0.544, -141.3, +0.033); 193 hold
                                     buffers; 279 capture pins over 0.3 ns (own clock report)
detailed route           27.4 min    0 violations after 6 iterations
antennas                 16.1 min    15 nets, 0 after one repair round, but the route after
                                     the diodes kept 73 violations (69 shorts, 4 spacing)
                                     from its first iteration to its last
antennas, second session 14.1 min    0 violations, 0 antenna nets
ECO (9fa0b71)            12.5 min    stopped with ``GRT-0703`` after three rounds of
                                     talking-skew buffers (10,412, 2,363, 2,356 pairs over
                                     0.24 ns)
ECO (15030f9)            41.0 min    before, by its own extraction: setup -0.858 ns, hold
                                     +0.049 ns (slow) and -0.042 ns (fast); 68 pins over or
                                     within 10% of a slew or load limit, 30 drivers sized up;
                                     49 weak drivers buffered; 108 talking-skew buffers; setup
                                     repair -0.524 to -0.062 ns on its estimate; 25 hold
                                     buffers; 320 new or resized cells, 703 nets routed again.
                                     The route stopped at ``DRT-1231`` (list macro C1's
                                     ``A_DIN[54]``), took the wires of the 342 nets on C1 away,
                                     and then kept 1,096 violations (1,031 shorts) for 60
                                     iterations
ECO, second session      7.2 min     0 violations in the first iteration, 0 antenna nets
=======================  ==========  =====================================================

The ECO ran outside ``make`` here, so its second session (``flow/reroute.tcl``, which ``make``
runs on a failed ECO) was started by hand; it is the same script and database that ``make`` would
have used. As in r14's antenna stage, the stuck route came out clean in a new session.

Own clock report on r18's ECO database (``make clock-report``, slow corner):

.. code-block:: text

   worst slack max -0.317
   slow registers: insertion 2.557 to 3.733 ns, mean 2.852 ns, skew 1.176 ns
   talking pairs at slow: 8368 register D pins and SRAM inputs reached from registers, 8 over their limit, the widest:
     0.363 ns (+0.063) u_tree/gen_lane\[3\].u_lane/level_diagonal\[7\]$_DFF_P_ at 2.920 ns -> u_tree/gen_lane\[3\].u_lane/magnitude\[3\]$_DFF_P_/D at 2.557 ns
           5 over in u_tree/gen_lane\[3\].u_lane/u_e2_gate/u_cell
           3 over in u_tree/u_sorter/u_s1_gate/u_cell
   FAIL clock clk: 8 capture pins see more skew than their limit at slow from a register that talks to them, widest 0.363 ns

From 279 capture pins over at global route to 8 after the ECO (r17: 275 on its final database,
widest 1.968 ns). All eight come from the one lane 3 broadcast register behind its own leaf buffer
(``level_diagonal[7]``, clocked 0.36 ns after lane 3's earliest E2 registers), the E2 registers that
it feeds, and those E2 registers against the sorter: the same pins as on r16's layout. Delaying
those E2 registers would cost their two-cycle paths to S1 setup slack that they do not have, so the
late register itself has to come earlier, which the ECO cannot do inside its incremental route
(above). The tree stage, which has no routes yet, is where that buffer can go.

Sign-off items on r18's final database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/finish.tcl`` on r18's ECO database, then ``signoff run signoff/greenshank_eq.toml --only
slack,clocks,electrical,power,ir,placement`` (the pending list of release 1.1, whose electrical
rows turn those items' failures into ``OPEN``):

.. code-block:: text

   PASS  placement    3 of 3 items passed, 28 s
   PASS  power        4 of 4 items passed, 260 s
   OPEN  electrical   17 of 19 items passed, 268 s
           fail slew/func/slow_1p08V_125C: 10 pins over; worst u_list_path/u_writer/_1790_/B 2.606 ns (at most 2.507), u_list_path/u_writer/_1820_/A 2.606 ns (at most 2.507)
   OPEN  slack        41 of 42 items passed, 268 s
           fail setup/func/slow_1p08V_125C: -0.31666 ns (at least 0), u_tree/u_sorter/child_largest[0]$_DFF_P_/Q to u_tree/u_survivors/e1_history[123]$_SDFF_PP0_/D; 16 of 17105 endpoints miss, by 1.598 ns in all
   PASS  clocks       16 of 16 items passed, 470 s
   PASS  ir           2 of 2 items passed, 646 s
   figures: ... power_mw=96.298 period_ns=8.695 setup_slack_ns=-0.31666 hold_slack_ns=0.028448

The two list-macro ``A_DIN[50]`` pins are no longer over (the ECO's margin sized their driver), and
setup reads -0.317 ns (r17: -0.368 ns at 12 endpoints). Two other nets are over the slew limit at
the slow corner, each from a driver with no stronger variant, so the ECO's sizing passed them by:
the list writer's ``sg13g2_nand3_1`` ``_1781_``, placed in the channel under list macro C1 since
placement, with both its loads north of C1 (0.193 pF round the macro, 2.60 ns at sign-off, 3.01 ns
by the ECO's extraction before its edits), and the reader's ``_1506_``, which drives
``level_times3[47]`` of all six lanes (2.58 ns). Both were over the limit before the ECO's edits.

Release run started and stopped
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` of 15030f9 in a fresh clone with an empty build
folder (r19) ran from 23:31 UTC beside r18's ECO. Its tree and global-route stages repeated r18's to
the last digit (the global-route log is the same, line for line, apart from times). Since r18 then
showed the two slew misses and the eight capture pins, which the pending list of 15030f9 does not
hold, r19 was stopped in its detailed route at 00:38 UTC and is not a release. An earlier start of
the same command on 9fa0b71 (22:41 UTC) had been stopped in its global route at 23:31 UTC, once
r18's ECO had stopped with ``GRT-0703``, since its ECO would have stopped the same way.

Tree stage: late pins off their leaf buffers (not kept)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree stage of r18 at 6 threads, with a step that takes a stray-pin leaf buffer out where its one
pin is the late end of a pair over 0.26 ns (``bypass_buffer``, then the pin's slew at most 0.1 ns
on the placement estimate, else the buffer goes back), between two rounds of the early-register
step. It took 8 leaf buffers out and kept 2 (0.149 and 0.151 ns without them); the pairs over
0.26 ns fell from 448 to 207, and those with the early pin on a fixed clock from 70 to 32, with the
same setup and hold (-0.376 ns, +0.040 ns). Lane 3's ``level_diagonal[7]`` was not among them: at
the tree stage it is not yet 0.26 ns late. The step was not kept, since the pair that fails after
routing is not one it sees.

ECO of e0fcdd9 on r18's antenna database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit e0fcdd9 adds two steps to the ECO: a buffer beside a driver with no stronger variant whose
pin is over a slew or load limit (hold delay cells had one already), and late clock pins moved off
a stray-pin leaf buffer of their own. Inside the incremental global route only pins move: the pin
goes to the buffer's input net, the buffer's input is disconnected, the pin's slew is read on a
placement estimate of that net (at most 0.1 ns, else the move is undone), and the loose buffers and
their nets are deleted once the incremental route has ended. Its ECO ran on r18's antenna database
twice, outside ``make``, by a shell loop that called ``flow/eco.tcl``, then ``flow/reroute.tcl`` on
the failed route as ``make`` does, then ``flow/finish.tcl``: at 6 threads, and at 8 threads, the
release run's count.

=============================================  =============================================
ECO step (both runs)                           result
=============================================  =============================================
pins over or within 10% of a limit             68; 34 drivers sized up or buffered, 2 of them
                                               buffered (``_1781_`` and ``_1506_``)
weak drivers on failing setup paths            49 buffered
talking-skew buffers, first pass               3 rounds: 10,412, 2,363, 2,356 pairs over 0.24 ns
late pins moved off their leaf buffers         11, among them lane 3's ``level_diagonal[7]``; 2
                                               buffers kept (0.119 and 0.123 ns without them)
talking-skew buffers, second pass              2,136, 904, 876 pairs over 0.24 ns; 136 buffers
                                               in all
hold buffers                                   25
cells new or resized, nets routed again        345, 747; 11 loose leaf buffers deleted
route                                          ``DRT-1231`` at list macro C1's ``A_DIN[54]``, as
                                               in r18, then stuck at 1,134 (6 threads) and 1,136
                                               (8 threads) violations; 0 in the second session
                                               (10.7 and 7.1 min)
time                                           57.5 min (6 threads), 53.1 min (8 threads) before
                                               the second session
=============================================  =============================================

On the final database of the 8-thread run (``make clock-report``; the 6-thread run's ECO database
read the same figures):

.. code-block:: text

   worst slack max -0.360
   slow registers: insertion 2.557 to 3.736 ns, mean 2.854 ns, skew 1.180 ns
   slow SRAM clock pins: 2.543 to 2.802 ns
   slow clock-pin slew at most 0.061 ns (u_tree/gen_lane\[4\].u_lane/level_times3\[8\]$_DFF_P_/CLK)
   talking pairs at slow: 8368 register D pins and SRAM inputs reached from registers, 0 over their limit, the widest:
     0.264 ns (-0.036) u_tree/gen_lane\[3\].u_lane/level_threshold_minus4\[5\]$_DFF_P_ at 2.820 ns -> u_tree/gen_lane\[3\].u_lane/magnitude\[3\]$_DFF_P_/D at 2.557 ns
   clock report: pass

Sign-off items on the 6-thread run's final database (``signoff run --only slack,clocks,electrical``
with the pending list of 15030f9, which holds the setup row alone):

.. code-block:: text

   OPEN  slack        41 of 42 items passed, 273 s
           fail setup/func/slow_1p08V_125C: -0.36045 ns (at least 0), u_tree/u_sorter/child_largest[0]$_DFF_P_/Q to u_tree/u_survivors/e1_history[123]$_SDFF_PP0_/D; 27 of 17105 endpoints miss, by 2.177 ns in all
   PASS  electrical   19 of 19 items passed, 273 s
   PASS  clocks       16 of 16 items passed, 501 s
   figures: period_ns=8.695 setup_slack_ns=-0.36045 hold_slack_ns=0.02845

The same items and power, IR and placement on the 8-thread run's final database, with that same
pending list:

.. code-block:: text

   PASS  placement    3 of 3 items passed, 29 s
   PASS  electrical   19 of 19 items passed, 270 s
   OPEN  slack        41 of 42 items passed, 270 s
           fail setup/func/slow_1p08V_125C: -0.36045 ns (at least 0), u_tree/u_sorter/child_largest[0]$_DFF_P_/Q to u_tree/u_survivors/e1_history[123]$_SDFF_PP0_/D; 27 of 17105 endpoints miss, by 2.177 ns in all
   PASS  power        4 of 4 items passed, 307 s
   PASS  clocks       16 of 16 items passed, 503 s
   PASS  ir           2 of 2 items passed, 747 s
   figures: die_area_um2=5.415e+06 core_area_um2=5.3563e+06 cell_area_um2=1.8125e+06 power_mw=96.375 period_ns=8.695 setup_slack_ns=-0.36045 hold_slack_ns=0.02845

The other sign-off items (DRC, LVS, routing, antennas, the bench and the rest) were not run on
this layout.

.. figure:: r18_eco_layout.png
   :width: 600

   Final layout after the ECO of e0fcdd9 at 8 threads on r18's antenna database.

Setup is 0.044 ns worse than without the two steps (-0.317 ns on r18's own final database, 16
endpoints), and 0.008 ns better than release 1.1's -0.368 ns; the talking-skew buffers and the
moved pins shift the loop's clocks, and their effect on the loop was not split out.

Decision
--------

The next release run takes commit e0fcdd9's flow (with these records) from an empty build folder.
Its stages up to the antenna stage are r18's (same inputs, same thread count); its ECO is the
8-thread run above. On that layout the own clock report passes, sign-off's electrical and clock
items pass, and setup is open at -0.360 ns, which the pending list's setup row covers. The full
``make signoff`` of that commit has not run.
