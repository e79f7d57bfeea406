r11: full run of the current flow, from the clock tree to the sign-off verdict
=============================================================================

Run: ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of commit a6cd24e, its
build folder seeded with the strap experiment's stages up to scan stitching (r10 record). Those
stages' inputs equal the current flow's (power grid of commit 98e9545), so their content stamps
matched and they were not redone; the clock tree changed (commit 680267d), so every stage from it
on was built in this run. Commit 183982e (the ECO's lookup of a delay cell's database instance)
was pulled into the clone before the run reached the ECO. The run started at 23:48 UTC and ended
with the sign-off command's verdict at 02:40 UTC.

Changes against the strap experiment
------------------------------------

* The clock-channel rule finds its register pins one by one (commit 680267d): 12 clock nets got a
  buffer amid their loads in the list-macro channel, against none of the 11 register pins before.
* The ECO buffers a hold delay cell (``sg13g2_dlygate4sd3_1``, no stronger variant, 0.3 pF limit)
  whose net is over a slew or load limit: an ``sg13g2_buf_8`` beside it takes the long net
  (commits a6cd24e and 183982e). On the strap experiment's antenna database this buffered 4 delay
  cells, among them the three that sign-off had read at up to 337.5 fF.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - clock tree
     - setup -0.860 ns (TNS -318.3 ns), hold +0.030 ns at max RC; 1,510 hold buffers
     - 5.2 min
   * - global route
     - 0 overflow; setup -1.323 ns (TNS -692.4 ns) after repair, hold -0.109 ns (pass-through
       nets, kept from repair)
     - 32.7 min
   * - detailed route
     - 0 violations after 9 iterations (34676, 8392, 7444, 173, 44, 3, 3, 1, 0)
     - 29.0 min
   * - antennas
     - 3 rounds of diodes, 0 antenna nets, 0 routing violations
     - 32.7 min
   * - ECO
     - before: setup -1.388 ns, hold -0.357 ns (slow), -0.169 ns (fast); 10 drivers sized up or
       buffered (2 delay cells); 1,148 new or resized cells, 2,478 nets routed again, 0 violations,
       0 antenna nets; after: setup -1.460 ns, hold +0.029 ns (slow), +0.026 ns (fast)
     - 28.6 min
   * - GDS
     - written
     - 1.9 min

Sign-off
--------

The own checks passed (floorplan and scan targets, pin order, scan shift, clock figures, TopMetal2,
proofs, four-state run, Liberty models against the block). The sign-off command:

.. code-block:: text

   FAIL  electrical   17 of 27 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_tree/place42232/X 300 fF (at most 300)
         fail capacitance/shift/slow_1p08V_125C: the same pin
         fail pending/slew/{func,shift}/{slow,typ,fast}: nothing fails under the pending row: remove the row
         fail pending/capacitance/{func,shift}/typ_1p20V_25C: nothing fails under the pending row: remove the row
   OPEN  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -1.46 ns (at least 0), u_tree/gen_lane[5].u_lane/point_valid[8]$_DFF_P_/Q
              to u_tree/u_sorter/no_greater[405]$_DFF_P_/D; 550 of 19991 endpoints miss, by 170.3 ns in all
   OPEN  clocks       14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 154.87 ps (at most 150), u_tree/gen_lane[5].u_lane/level_sample_re[10]$_DFF_P_/CLK; 1 of 9754 pins over
         fail slew/shift/typ_1p20V_25C: the same pin
   PASS  lvs 11 of 11, drc 3 of 3, routing 6 of 6, antenna, ir, power, goals, and every other check
   figures: setup_slack_ns=-1.46 hold_slack_ns=0.02649 power_mw=101.99 wire_length_um=7.7513e+06
   SIGNOFF FAIL greenshank_eq (not signed off): 26 passed; failed: electrical; open: slack, clocks

The electrical class fails for two reasons: eight pending rows that nothing fails under any more
(every slew miss of r09 is gone at all three corners, and so is the capacitance miss at the
typical corner), and one pin that no row covers: ``u_tree/place42232/X``, an ``sg13g2_buf_1``
with 300.04 fF against its 300 fF limit. The ECO's own extraction read that pin within the limit,
so its sizing did not pick it. The capacitance misses of the strap experiment (hold delay cells on
list-macro inputs) are gone.

The clock-pin slew class went from 8 pins at 224.2 ps (r09) and 7 at 214.25 ps (strap experiment)
to one pin at 154.87 ps, a lane 5 register; the list-macro channel's registers are all within
150 ps.

Setup is -1.460 ns, 550 endpoints, TNS -170.3 ns (r09: -1.151 ns, 1,104 endpoints, -459.6 ns; strap
experiment: -1.054 ns, 470, -137.1 ns). The worst 30 paths all run from lane 5's E3 registers to
the sorter's S1 registers. Each has one ``sg13g2_nand4_1`` or ``sg13g2_nand3_1`` in lane 5 driving
the wire to the sorter with a slew of 0.9 to 1.05 ns and 0.77 to 0.91 ns of delay; a cell with no
stronger variant, which the ECO could not size and did not buffer. Run r12 takes that up.

Own clock report
----------------

The clock report in this run read setup +0.488 ns and at most 64 ps of clock-pin slew at the slow
corner on the final database, against the ECO's -1.460 ns. It extracted in its own session with
the platform's ``rcx_patterns.rules``, where the ECO and the hand-off SPEF use the kit's OpenRCX
rules in a separate session, scaled per corner. On this database that is the whole gap between the
own clock report and sign-off (below); the gap noted since r07 is of the same size and most likely
has the same cause. The report now extracts as the ECO does (commit d44bfb0); on
this database it then reads setup -1.460 ns, at most 193 ps of clock-pin slew at the slow corner
(the lane 5 register that sign-off names) and a register insertion spread of 3.031 to 5.269 ns at
the slow corner (the survivor banks' 0.95 ns delay is part of that spread by design).

What failed or went unchecked
-----------------------------

* Setup, one clock pin and one capacitance pin fail (above); the verdict is ``SIGNOFF FAIL``
  because of the stale pending rows and the uncovered capacitance pin.
* The run's stages before the clock tree came from the strap experiment's build and were not
  rebuilt in it; their stamps matched the current inputs.
