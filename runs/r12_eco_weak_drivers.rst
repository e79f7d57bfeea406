r12: ECO buffers for weak drivers of long nets on failing setup paths
=====================================================================

Run: ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of commit d44bfb0, its
build folder seeded with r11's stages up to the antenna stage (the ECO's inputs changed, so the ECO
and everything after it were built in this run). It started at 02:13 UTC, beside r11's own checks
and sign-off run, and ended with the sign-off command's verdict at 03:31 UTC.

What r11 showed
---------------

r11's worst 30 setup paths all ran from lane 5's E3 registers to the sorter's S1 registers, and
each had one cell with no stronger variant driving the wire to the sorter. Read on r11's ECO
database with the ECO's extraction:

.. code-block:: text

   slew    delay   load    pin
   1.050   0.913   0.057   u_tree/gen_lane[5].u_lane/_14931_/Y (sg13g2_nand4_1)
   1.001   0.844   0.055   u_tree/gen_lane[5].u_lane/_14936_/Y (sg13g2_nand4_1)
   0.905   0.766   0.066   u_tree/gen_lane[5].u_lane/_15024_/Y (sg13g2_nand3_1)
   0.862   0.795   0.047   u_tree/gen_lane[5].u_lane/_14665_/Y (sg13g2_nand4_1)

The ECO's setup repair sizes cells and swaps pins, and does not buffer (new nets have no extracted
parasitics there; see the ECO script), so these stages stayed.

Change
------

Commit d44bfb0: on every failing setup path at the slow corner, an output pin with a slew over
0.6 ns whose cell has no stronger variant gets an ``sg13g2_buf_8`` beside its cell, which takes
over the long net. The same commit makes the own clock report extract as the ECO does (r11 record).

Result
------

The ECO buffered 55 such drivers (lane E3 outputs, sorter, survivors, LLR unit, level input), sized
up or buffered 10 drivers for slew and load, routed 2,721 nets again with 0 violations and 0 antenna
nets (30.0 min):

.. code-block:: text

   before the ECO:  slow corner: setup -1.388 ns, hold -0.357 ns     (as in r11, the same database)
   after the ECO:   slow corner: setup -1.499 ns, hold 0.033 ns
                    fast corner: setup 2.924 ns, hold 0.033 ns
                    tns max -134.531                                 (r11: -170.276)

The long-net stages are gone from the worst paths: lane 5's NAND4 now drives a short net into a
buffer, and the worst path is 9.27 ns of logic from lane 5's E3 register ``order[36]`` through the
sorter's comparison chain to ``no_greater[405]``, with the S1 register clocked 0.40 ns before the
E3 register. TNS fell by a fifth, and the worst slack did not improve: what is left of the E3 to S1
stage is logic depth.

Sign-off
--------

The own checks passed (the clock report now with the kit's extraction: register insertion 3.033 to
5.270 ns at the slow corner, mean 3.384 ns, at most 193 ps of clock-pin slew; sign-off's own clock
figures were the same, mean arrival 3.384 ns and skew 2.237 ns). The sign-off command:

.. code-block:: text

   FAIL  electrical   19 of 29 items passed
         fail pending/slew/..., pending/capacitance/...: nothing fails under the pending row: remove the row (10 rows)
   OPEN  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -1.4988 ns (at least 0), u_tree/gen_lane[5].u_lane/order[36]$_DFF_P_/Q
              to u_tree/u_sorter/no_greater[405]$_DFF_P_/D; 419 of 19991 endpoints miss, by 134.5 ns in all
   OPEN  clocks       14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 154.94 ps (at most 150), u_tree/gen_lane[5].u_lane/level_sample_re[10]$_DFF_P_/CLK; 1 of 9754 pins over
         fail slew/shift/typ_1p20V_25C: the same pin
   PASS  lvs 11 of 11, drc 3 of 3, routing 6 of 6, antenna, ir (0.28%), power (102.05 mW), goals, and every other check
   figures: setup_slack_ns=-1.4988 hold_slack_ns=0.030052 (shift, typical) wire_length_um=7.7535e+06
   SIGNOFF FAIL greenshank_eq (not signed off): 26 passed; failed: electrical; open: slack, clocks

No pin is over a slew or capacitance limit at any corner in either mode: the electrical class fails
only on the pending rows that r09's misses had left, which this commit range removes. Hold is met
everywhere (+0.030 ns worst).

The pending list was then renewed from this run (the ten electrical rows taken out, the setup and
clock rows given r12's figures) and read by the sign-off command on the same build, with
``signoff run --only slack,clocks,electrical,design`` into a folder of its own:

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  electrical   19 of 19 items passed
   OPEN  slack        41 of 42 items passed
   OPEN  clocks       14 of 16 items passed
   SIGNOFF PARTIAL greenshank_eq (not signed off): 2 passed; open: slack, clocks; not run: (the other checks)

The other checks were not run again with the renewed list; in r12's full run each of them passed.

What failed or went unchecked
-----------------------------

* Setup at the slow corner still fails; the worst slack is 0.04 ns worse than r11's. Two ECO runs
  from the same database differ by that much in sizing and routing, so this one comparison does
  not show whether the buffers cost anything on the worst path.
* The clock pin over 150 ps at the typical corner is unchanged from r11 (the tree is r11's). In
  the final DEF the register sits at (447.8, 1606.5) um on the branch net ``clknet_4_11_0`` of lane
  5's broadcast clock, whose driver ``clkbuf_4_11_0`` stands at (491.0, 1353.2) um: 296 um apart,
  just inside the clock-tree stage's rule that gives a repeater to clock pins over 300 um from
  their buffer. A tighter rule needs a run from the clock tree on; it was not tried.
