Level loop by stage, from synthesis to sign-off (r11 and r12)
=============================================================

The level loop is closed (E1, E2, E3, S1, S2 and back to E1), so clock skew can only move time
between its stages, and what counts is the sum of the five stages' worst slacks. We read that sum
on every database of r11 and on r12's final one, and took each stage's worst path apart at r12's
sign-off.

Run: ``make stage-table BUILD=<folder> TABLE_STAGE=<stage> THREADS=1`` with
``scripts/stage_table.tcl`` at commit 44b3be2 (its table part is that of df1d152), in build folders
of links to the two runs' databases. r11 is commit a6cd24e with 183982e, and its synthesis and
placement databases are the strap experiment's, which r11 reused (r11 record). r12 is commit d44bfb0
and shares r11's databases up to the antenna stage. Every figure is setup at the slow corner in
``func``. Synthesis and placement are timed with ideal clocks, synthesis without wires and placement
with the placement estimate at sign-off RC. From the tree stage on the clocks are propagated. The
tree stage uses the placement estimate, the global-route stage the global routes stored in its
database, and the final stage the slow SPEF that the clock report extracted with the kit's rules at
max RC.

Stage table
-----------

.. list-table:: Worst slack (ns) by the registers a stage ends at, failing endpoints in parentheses
   :header-rows: 1

   * - stage
     - synthesis (r11)
     - placement, ideal clocks (r11)
     - tree stage, propagated clocks (r11)
     - global route (r11)
     - sign-off (r11)
     - sign-off (r12)
   * - E1
     - 2.562 (0)
     - -0.416 (23)
     - -0.730 (42)
     - -1.062 (72)
     - -0.751 (29)
     - -0.322 (20)
   * - E2
     - 2.889 (0)
     - -0.134 (2)
     - -0.331 (68)
     - -0.480 (380)
     - 0.116 (0)
     - 0.115 (0)
   * - E3
     - 2.600 (0)
     - -0.264 (7)
     - -0.685 (120)
     - -0.709 (616)
     - -0.012 (1)
     - 0.043 (0)
   * - S1
     - 1.588 (0)
     - -0.526 (332)
     - -0.860 (580)
     - -1.323 (649)
     - -1.460 (326)
     - -1.499 (336)
   * - S2
     - 3.358 (0)
     - -0.413 (65)
     - -0.743 (102)
     - -0.750 (127)
     - -0.714 (104)
     - -0.354 (45)
   * - loop sum
     - 12.997
     - -1.753
     - -3.348
     - -4.324
     - -2.822
     - -2.018
   * - survivor banks' input
     - 2.929 (0)
     - -0.575 (518)
     - 0.014 (0)
     - -0.489 (295)
     - -0.224 (90)
     - -0.206 (18)

The global routes are read back from ``7_groute.odb`` without routing again. The table's S1 figure
there (-1.323 ns) is the stage's own worst slack from its timing report (``wns max -1.323``), so the
script needed no change for that column.

The table on r12's final database:

.. code-block:: text

   stage      registers   worst_ns    failing
   E1               216     -0.322         20
   E2               648      0.115          0
   E3              1272      0.043          0
   S1               825     -1.499        336
   S2               144     -0.354         45
   banks            924     -0.206         18
   broadcast       2580      1.212          0
   parents          114      2.418          0
   loop                     -2.018

On r12's final database S1 reads -1.4988 ns from lane 5's ``order[36]`` to the sorter's
``no_greater[405]``, which is sign-off's worst setup slack and path. The parts agree with sign-off's
report too (launch clock 3.5012 ns, capture clock 3.1022 ns, reconvergence credit 0.0623 ns, setup
0.3259 ns). The failing endpoints of the five stages and the banks add up to sign-off's count in
both runs (550 in r11, 419 in r12), so every setup miss of the block is in these groups.

Worst paths at r12's sign-off
-----------------------------

.. list-table:: Worst path of each stage (ns unless stated)
   :header-rows: 1

   * - figure
     - E1
     - E2
     - E3
     - S1
     - S2
     - loop
     - banks
   * - worst slack
     - -0.3225
     - 0.1149
     - 0.0428
     - -1.4988
     - -0.3543
     - -2.0179
     - -0.2064
   * - launch clock arrival
     - 3.3916
     - 3.4711
     - 3.5306
     - 3.5012
     - 3.4157
     - 17.3102
     - 3.4315
   * - capture clock arrival
     - 3.1224
     - 3.0998
     - 3.1676
     - 3.1022
     - 3.0494
     - 15.5414
     - 3.9923
   * - reconvergence credit
     - 0.0623
     - 0.1089
     - 0.1536
     - 0.0623
     - 0.0623
     - 0.4494
     - 0.0623
   * - setup time
     - 0.3774
     - 0.3947
     - 0.3491
     - 0.3259
     - 0.3486
     - 1.7957
     - 0.4107
   * - clock to output
     - 0.6097
     - 0.5631
     - 0.3503
     - 0.4435
     - 0.3560
     - 2.3226
     - 0.4039
   * - cell delay, registers aside
     - 7.4392
     - 7.0547
     - 7.4438
     - 8.7022
     - 7.6447
     - 38.2846
     - 8.3655
   * - wire delay (sum of net delays)
     - 0.1243
     - 0.0453
     - 0.0394
     - 0.1255
     - 0.1359
     - 0.4704
     - 0.0844
   * - cells on the path, registers aside
     - 40
     - 36
     - 32
     - 44
     - 34
     - 186
     - 30
   * - longest wire, driver to load (um)
     - 760
     - 142
     - 163
     - 226
     - 540
     -
     - 232
   * - hold delay cells in the data path
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 3 (2.1683)
   * - derate's share
     - 0.6527
     - 0.5844
     - 0.5543
     - 0.7092
     - 0.6483
     - 3.1489
     - 0.7328
   * - of it on the data path
     - 0.3892
     - 0.3649
     - 0.3730
     - 0.4415
     - 0.3875
     - 1.9561
     - 0.4216
   * - scan flip-flops against plain ones
     - 0.2011
     - 0.2088
     - 0.1989
     - 0.2133
     - 0.2006
     - 1.0227
     - 0.1979
   * - slack without derates
     - 0.3302
     - 0.6993
     - 0.5971
     - -0.7897
     - 0.2940
     - 1.1309
     - 0.5264

Each column adds up as the timer does: slack = 8.695 - 0.26 + capture clock + credit - setup -
launch clock - clock to output - cell delay - wire delay. The derate, hold and scan rows are parts
of those rows, not further terms. Net delay is the RC delay from the driver pin to the load pin. The
load that a wire puts on its driver is in the driver's cell delay.

The derate's share is the slack of the same path timed again with the derates removed
(``unset_timing_derate``, the path held by ``-through`` on each of its pins) less the slack with
them. Its data-path part is the change in data-path delay, and the rest is the clocks: 5% on the
launch clock, 5% on the capture clock, less the credit that the derate itself creates on their
common part.

The scan row compares each path's ``sg13g2_sdfrbpq_1`` or ``_2`` with the plain ``sg13g2_dfrbpq`` of
the same drive in the platform's slow Liberty (``sg13g2_stdcell_slow_1p08V_125C``), interpolated at
the path's own slews and load: clock to output at the launch (with the 5% derate) and setup at the
capture. For S1 that is 0.4244 against 0.3404 ns clock to output and 0.3259 against 0.2009 ns setup.
The setup lookups equal the timer's to four places. The clock-to-output lookups are up to 0.006 ns
above the timer's underated figure, probably because the timer drives an effective load below the
total load that the lookup uses.

Where the loop's time goes
--------------------------

From synthesis to placement the loop sum falls by 14.75 ns, 2.11 ns in S1 and 3.77 ns in S2. The
synthesized netlist is timed with no wire load and with plain flip-flops. Over the five worst paths
the cell delay grows by 11.9 ns (26.7 to 38.6 ns), clock to output and setup by 1.97 ns, of which
0.94 ns is the scan flip-flops, and net delay adds 0.86 ns. The specification (Stage timing) gives
each stage about 1.5 ns for this step, and every stage lost more than that.

From placement to the tree stage the loop loses another 1.60 ns. The clocks take 1.30 ns of it, and
1.15 ns of that is the derate. The loop's registers see 3.0 to 3.8 ns of clock insertion at the slow
corner, and the derate adds 5% to the launch clock and takes 5% off the capture clock. The launch
and capture clocks of a stage part early (on the S1 path right after the root buffer, long before
lane 5's E3 gate and the sorter's S1 gate), so the credit is only 0.06 to 0.15 ns a path. At r12's
sign-off the clocks' share of the derate is 1.19 ns in the loop, while the launch and capture clocks
without derates differ by only 0.13 ns in sum.

Global routing with its repair reads the loop at -4.324 ns, the worst of the columns, and r11's
sign-off reads it 1.50 ns better after detailed routing and the ECO. r12's buffers beside weak
drivers then gained 0.80 ns in the loop (E1 0.43 ns, S2 0.36 ns) and lost 0.04 ns in S1.

At r12's sign-off S1 holds -1.499 of the loop's -2.018 ns. Its path has 44 cells and 8.70 ns of cell
delay against 0.13 ns of net delay, and its longest wire is 226 um, so what is left there is logic
depth. Over the loop the derate takes 3.15 ns (1.96 ns on the data paths), the scan flip-flops 1.02
ns and the net delays 0.47 ns. Timed without derates, these five paths have 1.13 ns in hand in sum.
No hold delay cell sits on a loop path. The banks' path has three (2.17 ns), and it still misses by
0.206 ns with its capture clock 0.56 ns after its launch clock.

What was not done
-----------------

* Only the worst path of each stage was taken apart. Other failing paths may split differently.
* The wire's load on its driver was not separated from the cell delay.
* The table did not read sign-off's own SPEF, which has another hierarchy divider and its slow
  capacitance scale in the unit line. r12's comparison rests on the clock report's extraction, which
  gave sign-off's worst path to 0.1 ps.
* The scan figure leaves out the scan chain's own load on each register output.
* Nothing was built or signed off for this record.

Later columns
-------------

The levers measured against this table, each at synthesis, placement and the tree stage, and the
table of the RTL that takes the E3 register boundary out of the loop, are in run r14.

Release runs r15 and r17
------------------------

The RTL of r14 (E3 without a register, so four loop stages with E2 to S1 over two cycles), read on
the databases of runs r15 and r17 (release 1.1) with ``scripts/stage_table.tcl`` of commit e2a71ff
at 4 threads (``make stage-table`` in r15's build, the script called directly in r17's). Both runs
read the same to the last digit in every column.
Placement and the tree stage read the placement estimate, the global-route column the stored
global routes, and the sign-off column the slow SPEF of each run's clock report.

.. list-table:: Worst slack (ns), failing endpoints in parentheses
   :header-rows: 1

   * - stage
     - placement, ideal clocks
     - tree stage
     - global route
     - sign-off
   * - E1
     - -0.249 (4)
     - -0.376 (14)
     - -0.544 (38)
     - -0.368 (3)
   * - E2
     - -0.227 (52)
     - -0.374 (195)
     - -0.492 (512)
     - 0.024 (0)
   * - S1 (E2 to S1, two cycles)
     - -0.610 (99)
     - -0.360 (61)
     - -0.515 (219)
     - 0.028 (0)
   * - S2
     - -0.334 (14)
     - -0.320 (39)
     - -0.496 (43)
     - -0.266 (3)
   * - loop sum
     - -1.420
     - -1.430
     - -2.046
     - -0.582
   * - survivor banks' input
     - -0.431 (332)
     - 0.024 (0)
     - -0.242 (14)
     - -0.140 (6)

The placement and tree columns equal r14's to 1 ps (r14's tree was built before the talking-skew
balance, which left the loop unchanged). The global routes read the loop 0.175 ns worse than r14's.
From the global routes to sign-off the loop gains 1.46 ns (r11: 1.50 ns over five stages). At
sign-off E1 and S2 hold the whole miss; the worst E1 path has 7.77 ns of cells, 0.14 ns of net
delay and 0.61 ns of derate, with a 740 um wire from a lane-4 buffer to its register.

Release run r20
---------------

The same RTL on the databases of run r20 (release 1.1.1), read with ``scripts/stage_table.tcl`` of
commit 7f24cbf (unchanged since e2a71ff) called directly at 4 threads in r20's build. The
placement and tree columns equal r17's to the last digit (the same stages at the same thread
count); the global-route and sign-off columns follow r20's routing stages and ECO.

.. list-table:: Worst slack (ns), failing endpoints in parentheses
   :header-rows: 1

   * - stage
     - placement, ideal clocks
     - tree stage
     - global route
     - sign-off
   * - E1
     - -0.249 (4)
     - -0.376 (14)
     - -0.488 (40)
     - -0.154 (3)
   * - E2
     - -0.227 (52)
     - -0.374 (195)
     - -0.532 (511)
     - 0.157 (0)
   * - S1 (E2 to S1, two cycles)
     - -0.610 (99)
     - -0.360 (61)
     - -0.464 (232)
     - -0.288 (2)
   * - S2
     - -0.334 (14)
     - -0.320 (39)
     - -0.468 (43)
     - -0.360 (4)
   * - loop sum
     - -1.420
     - -1.430
     - -1.951
     - -0.645
   * - survivor banks' input
     - -0.431 (332)
     - 0.024 (0)
     - -0.270 (10)
     - -0.213 (18)

The global routes read the loop 0.095 ns better than r17's (the tree keeps clock cells on their
side of the macros since r16). From the global routes to sign-off the loop gains 1.31 ns, against
1.46 ns in r17: at sign-off E1 is 0.214 ns better than in r17, and S1 0.316 ns and S2 0.094 ns
worse. The ECO's clock buffers for registers that talk (136) and its moved clock pins change the
launch and capture arrivals of these paths; no run separated their share.

Release run r22
---------------

The same RTL on the databases of run r22 (release 1.2), read with ``scripts/stage_table.tcl`` of
commit b0cd6ca (``make stage-table`` at 8 threads in r22's build: the tree stage and global route
while the run went on, placement and sign-off after it). The tree stage has the loop's own clock
branch (r21) and the sign-off column follows the ECO's three passes.

.. list-table:: Worst slack (ns), failing endpoints in parentheses
   :header-rows: 1

   * - stage
     - placement, ideal clocks
     - tree stage
     - global route
     - sign-off
   * - E1
     - -0.355 (11)
     - -0.376 (24)
     - -0.564 (58)
     - 0.025 (0)
   * - E2
     - -0.217 (41)
     - -0.418 (262)
     - -0.624 (575)
     - 0.030 (0)
   * - S1 (E2 to S1, two cycles)
     - -0.627 (114)
     - -0.341 (121)
     - -0.494 (218)
     - 0.023 (0)
   * - S2
     - -0.442 (13)
     - -0.355 (27)
     - -0.389 (25)
     - 0.025 (0)
   * - loop sum
     - -1.641
     - -1.490
     - -2.071
     - 0.103
   * - survivor banks' input
     - -0.532 (270)
     - -0.089 (2)
     - -0.140 (21)
     - -0.020 (1)

Placement differs from r20's (list macro C1 one row higher), and reads the loop 0.22 ns worse.
From the global routes to sign-off the loop gains 2.17 ns (r20: 1.31 ns), and every stage meets
setup at sign-off. The gain is in the cells that the ECO's passes sized on the extracted routes
(S1's worst path 15.91 ns of cells against r20's 16.29 ns, E1 7.18 against 7.57, S2 7.11 against
7.59), with the clocks' shared path worth 0.110 ns of credit (r20: 0.063 ns).

Release run r24
---------------

The same RTL on the databases of run r24 (release 1.2.1), read with ``scripts/stage_table.tcl`` of
commit d627082 (``make stage-table`` at 8 threads in r24's build after its ``make signoff``). Up to
the global routes r24 has r22's databases again (same inputs at 8 threads), and the figures repeat
r22's; the sign-off column follows the ECO's loop window and four passes.

.. list-table:: Worst slack (ns), failing endpoints in parentheses
   :header-rows: 1

   * - stage
     - placement, ideal clocks
     - tree stage
     - global route
     - sign-off
   * - E1
     - -0.355 (11)
     - -0.376 (24)
     - -0.564 (58)
     - 0.031 (0)
   * - E2
     - -0.217 (41)
     - -0.418 (262)
     - -0.624 (575)
     - 0.030 (0)
   * - S1 (E2 to S1, two cycles)
     - -0.627 (114)
     - -0.341 (121)
     - -0.494 (218)
     - 0.025 (0)
   * - S2
     - -0.442 (13)
     - -0.355 (27)
     - -0.389 (25)
     - 0.055 (0)
   * - loop sum
     - -1.641
     - -1.490
     - -2.071
     - 0.140
   * - survivor banks' input
     - -0.532 (270)
     - -0.089 (2)
     - -0.140 (21)
     - 0.022 (0)

From the global routes to sign-off the loop gains 2.21 ns (r22: 2.17 ns), every stage meets setup,
and so does the banks' input, which missed by 0.020 ns in r22. On the final layout the loop's
registers lie within 0.130 ns of clock arrival (r22 0.263 ns), from the ECO's window
(``runs/r24_release_1_2_1.rst``).

Release run r27
---------------

The databases of run r27 (release 1.3), read with ``scripts/stage_table.tcl`` of commit 3a9da48
(``make stage-table`` at 2 threads in r27's build after its ``make signoff``). The netlist carries
the mended handshake receivers, and up to the antenna stage r27 repeats run r25's databases (same
inputs at 8 threads). The sign-off column follows the ECO's loop window, its second pass's trim and
four passes.

.. list-table:: Worst slack (ns), failing endpoints in parentheses
   :header-rows: 1

   * - stage
     - placement, ideal clocks
     - tree stage
     - global route
     - sign-off
   * - E1
     - -0.317 (7)
     - -0.275 (8)
     - -0.572 (62)
     - 0.032 (0)
   * - E2
     - -0.250 (30)
     - -0.264 (148)
     - -0.680 (543)
     - 0.047 (0)
   * - S1, every path
     - -0.787 (116)
     - -0.273 (87)
     - -0.463 (216)
     - 0.026 (0)
   * - S1, from E2 (two cycles)
     - -0.787
     - -0.273
     - -0.463
     - 0.164
   * - S2
     - -0.344 (3)
     - -0.190 (19)
     - -0.385 (12)
     - 0.032 (0)
   * - loop sum (E1, E2, E2 to S1, S2)
     - -1.698
     - -1.002
     - -2.100
     - 0.275
   * - survivor banks' input
     - -0.537 (154)
     - 0.025 (0)
     - -0.257 (11)
     - 0.023 (0)

From the global routes to sign-off the loop gains 2.38 ns (r24: 2.21 ns). At sign-off the worst
S1 path does not start at an E2 register, so the E2 to S1 row is given apart. On the final
layout the loop's registers lie within 0.127 ns of clock arrival (``runs/r27_release_1_3.rst``).

Release run r28
---------------

The databases of run r28 (release 1.4), read with ``scripts/stage_table.tcl`` of commit 5ff193f
(``make stage-table`` at 2 threads in r28's build after its ``make signoff``). Up to the tree stage
r28 repeats r27's databases, so those columns are r27's. From the global route on, the layout
carries the diodes beside the SRAMs. The sign-off column follows the ECO's loop window, its second
pass's trim and three passes.

.. list-table:: Worst slack (ns), failing endpoints in parentheses
   :header-rows: 1

   * - stage
     - placement, ideal clocks
     - tree stage
     - global route
     - sign-off
   * - E1
     - -0.317 (7)
     - -0.275 (8)
     - -0.477 (55)
     - 0.022 (0)
   * - E2
     - -0.250 (30)
     - -0.264 (148)
     - -0.660 (543)
     - 0.053 (0)
   * - S1, every path
     - -0.787 (116)
     - -0.273 (87)
     - -0.472 (196)
     - 0.022 (0)
   * - S1, from E2 (two cycles)
     - -0.787
     - -0.273
     - -0.472
     - 0.022
   * - S2
     - -0.344 (3)
     - -0.190 (19)
     - -0.330 (12)
     - 0.033 (0)
   * - loop sum (E1, E2, E2 to S1, S2)
     - -1.698
     - -1.002
     - -1.939
     - 0.129
   * - survivor banks' input
     - -0.537 (154)
     - 0.025 (0)
     - -0.262 (10)
     - 0.044 (0)

From the global routes to sign-off the loop gains 2.07 ns (r27: 2.38 ns). At sign-off the worst
paths of E1 and of S1, the latter from an E2 register, share the block's worst setup slack. On the
final layout the loop's registers lie within 0.112 ns of clock arrival
(``runs/r28_release_1_4.rst``).
