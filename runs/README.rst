Runs
====

Each row is one run that decided something. Slack is setup at the slow corner in ``func`` with ideal
clocks unless the row says otherwise. Overflow and DRC come from global and detailed routing, and
from the kit's deck where the row says so. ``signoff.csv`` holds the main figures of r28 as
``signoff run --record`` wrote them in its ``make signoff``, for the command's ``record`` check.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - `unit_sorter_lane <unit_sorter_lane.rst>`_
     - fef001b, then 7ca9edd
     - unit synthesis
     - see record
     - see record
     - not run
     - not run
     - not run
     - lane 10,138 cells, sorter 17,863 (plain abc)
   * - `r01 <r01_first_synthesis.rst>`_
     - a960040
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 123,432 logic cells
   * - `r02 <r02_first_placement.rst>`_
     - a960040
     - detailed placement
     - -21.932
     - -3503.2
     - -0.698
     - not run
     - not run
     - 77.7% of 2420 x 1607 um core
   * - `r03 <r03_placement_at_outline.rst>`_
     - ea0738e, without setup repair
     - detailed placement
     - -1.945
     - -1196.7
     - -0.290
     - not run
     - not run
     - 54.3% of 2840 x 1886 um core, 111,520 logic cells
   * - `r04 <r04_setup_repair.rst>`_
     - ea0738e
     - detailed placement, setup repair
     - -1.419
     - -936.7
     - -0.293
     - not run
     - not run
     - 54.4%, 2840 x 1886 um core
   * - `r05 <r05_repair_without_buffering.rst>`_
     - 5abcae4, repair without buffering
     - detailed placement, setup repair
     - -1.435
     - -1022.6
     - not read
     - not run
     - not run
     - 2840 x 1886 um core
   * - `unit_tree_timing <unit_tree_timing.rst>`_
     - e97ca78
     - synthesis, block timed by stage
     - see record
     - see record
     - not run
     - not run
     - not run
     - 108,110 logic cells
   * - `r06 <r06_tree_timing_placed.rst>`_
     - e97ca78, 2850 x 1900 um
     - detailed placement, setup repair, scan stitching
     - -0.215
     - -11.9
     - -0.443
     - not run
     - not run
     - 52.2% of 2840 x 1886 um core
   * - `r07 <r07_first_full_pass.rst>`_
     - f6a53f6
     - clock tree, routing, GDS, sign-off in both modes
     - -1.349 (extracted, propagated clocks)
     - -843.7
     - -0.476 (func), -2.316 (shift)
     - 0
     - 130 router violations
     - 55.0% of 2840 x 1886 um core
   * - `synthesis_settings <synthesis_settings.rst>`_
     - 57ceaca, three synthesis settings
     - synthesis
     - 1.138 (synthesized netlist, settings kept)
     - 0.0
     - not run
     - not run
     - not run
     - 108,110 logic cells
   * - `r08 <r08_closure_pass.rst>`_, first route
     - f8c418e
     - global route with repair; detailed route stopped at iteration 10
     - -0.628 (global routes, propagated clocks)
     - -278.3
     - -0.114 (func, global routes)
     - 0
     - 257 after ten iterations, not converging
     - see record
   * - `r08 <r08_closure_pass.rst>`_
     - c91a76f
     - global route with repair; detailed route at iteration 10 when the session ended
     - -0.677 (global routes, propagated clocks)
     - -309.5
     - -0.085 (func, global routes)
     - 0
     - 94 at iteration 10, falling
     - see record
   * - `r09 <r09_release_run.rst>`_, r08's last route to its end
     - c91a76f
     - detailed route of r08's last global route, all 64 iterations
     - not read
     - not read
     - not read
     - 0
     - 4 Metal5 shorts at list macro C1, failed
     - see record
   * - `r09 <r09_release_run.rst>`_
     - 7929687 to 5aaf145, clean clone
     - ``make signoff``: global and detailed route, antennas, ECO, GDS, hand-off views, sign-off
     - -1.151 (sign-off; the flow's extraction after the ECO read -0.776)
     - -459.6
     - +0.020 (sign-off, every mode and corner)
     - 0
     - 0 router violations, 0 antenna nets; kit deck clean, LVS clean
     - 52.3% at stitching, 2850 x 1900 um die
   * - `r10 <r10_sign_off_rc_and_bank_skew.rst>`_, first attempt
     - d32418f, r09's stages to stitching
     - clock tree, global route with repair, detailed route to its 64th iteration
     - -1.230 (global routes, max RC; -0.889 after the tree)
     - -632.0
     - -0.204 (func, global routes)
     - 0
     - 5 Metal5 shorts at list macro C0's pin edge, failed
     - see record
   * - `r10 <r10_sign_off_rc_and_bank_skew.rst>`_
     - b717bb0, r09's stages to stitching
     - clock tree, global route with repair, detailed route to its 64th iteration
     - -1.234 (global routes, max RC; -0.859 after the tree)
     - -646.2
     - -0.014 (func, global routes)
     - 0
     - 9 Metal5 shorts, 8 at list macro straps, failed
     - see record
   * - `r10 <r10_sign_off_rc_and_bank_skew.rst>`_, strap experiment
     - c42fa53 with the list-macro grid of 98e9545
     - power grid to detailed route, then antennas and ECO
     - -1.296 (global routes, max RC; -0.859 after the tree)
     - -647.9
     - +0.027 (func, global routes)
     - 0
     - 0 router violations in 32 iterations
     - see record
   * - `r11 <r11_full_run_current_flow.rst>`_
     - a6cd24e and 183982e, strap experiment's stages to stitching
     - ``make signoff``: clock tree to GDS, own checks, sign-off
     - -1.460 (sign-off)
     - -170.3
     - +0.026 (sign-off, every mode and corner)
     - 0
     - 0 router violations in 9 iterations, 0 antenna nets; kit deck clean, LVS clean
     - 52.3% at stitching; sign-off FAIL: stale pending rows, 1 pin at 300.04 fF
   * - `r12 <r12_eco_weak_drivers.rst>`_
     - d44bfb0, r11's stages to antennas
     - ``make signoff``: ECO to GDS, own checks, sign-off
     - -1.499 (sign-off)
     - -134.5
     - +0.030 (sign-off, every mode and corner)
     - 0
     - 0 router violations, 0 antenna nets; kit deck clean, LVS clean
     - no slew or load miss; 1 clock pin at 154.94 ps; sign-off FAIL only on stale pending rows
   * - `r13 <r13_eco_load_margin.rst>`_
     - 9d25d45, r11's stages to antennas
     - ECO and GDS, stopped in the own checks
     - -1.499 (ECO's extraction)
     - not read
     - -0.647 (ECO's extraction, list writer), failed
     - 0
     - 0 router violations, 0 antenna nets
     - change taken out (b468ff3)
   * - `stage_table <stage_table.rst>`_
     - 44b3be2 on the databases of r11 and r12
     - analysis of r11 and r12
     - -1.499 (r12 sign-off, S1), loop sum -2.018
     - not read
     - not read
     - not run
     - not run
     - not read
   * - `r14 <r14_level_loop_levers.rst>`_
     - 59c9f41 to ca8eb84 and the tree of 16fee04, r11's stages where a lever left them unchanged
     - synthesis, placement and the tree stage for each lever (4 and 2 threads), all of them to GDS (8 threads)
     - -0.355 after the ECO (own extraction); loop -1.429 over four stages after the tree, -1.871 on
       the global routes, -0.434 at the end (r11: -3.348, -4.324 and -2.822 over five)
     - -1.516
     - -0.034 (own extraction, slow), failed
     - 0
     - 0 router violations after a rerouted antenna round, 0 antenna nets; sign-off not run
     - 49.6% at stitching
   * - `r15 <r17_release_1_1.rst>`_
     - e2a71ff
     - ``make signoff`` from an empty build folder to the sign-off verdict (8 threads, 145 minutes);
       sign-off FAIL on the pending list only, renewed in ce55723
     - -0.368 (sign-off, 12 endpoints)
     - -1.2
     - +0.031 (fast corner), met everywhere
     - 0
     - 0 router violations, 0 antenna nets, 0 DRC markers (kit's main deck), LVS clean
     - 49.6% at stitching, 52.5% final
   * - `r17 <r17_release_1_1.rst>`_ (release 1.1)
     - ce55723
     - ``make signoff`` from an empty build folder to the sign-off verdict (8 threads, 139
       minutes), then ``signoff run --release``
     - -0.368 (sign-off, 12 endpoints); loop -1.420 placed, -1.430 after the tree, -2.046 on the
       global routes, -0.582 at sign-off; every stage as r15 to the last digit read
     - -1.2
     - +0.031 (fast corner), met everywhere
     - 0
     - 0 router violations, 0 antenna nets, 0 DRC markers (kit's main deck), LVS clean
     - 49.6% at stitching, 52.5% final
   * - `r16 <r16_clock_cells_beside_macros.rst>`_
     - d5bf3af's tree stage on r15's stitched database
     - tree and global route, then detailed route, antennas and ECO without a clean route (6 threads)
     - -0.495 on the global routes (r15: -0.544); loop -1.922 (r15: -2.046)
     - -131.0 on the global routes (r15: -141.3)
     - +0.032 on the global routes
     - 0
     - 1 router violation left after the detailed route, the antenna stage's and the ECO's routes and their second sessions; no final layout
     - as r15
   * - `r18 <r18_eco_talking_skew.rst>`_
     - 9fa0b71 from the tree on, r17's stages before it; the ECO again with 15030f9, then with
       e0fcdd9 (6 and 8 threads)
     - tree to ECO (8 threads); the ECO of 9fa0b71 stopped (GRT-0703), those of 15030f9 and e0fcdd9
       routed clean in their second sessions; finish, own clock report, sign-off's slack, clock,
       electrical, power, IR and placement items
     - -0.317 (sign-off, 15030f9's ECO, 16 endpoints), -0.360 (sign-off, e0fcdd9's ECO, 27
       endpoints); -0.532 on the global routes
     - -1.598 and -2.177; -142.3 on the global routes
     - +0.028 (sign-off, both)
     - 0
     - detailed route 0 in 6 iterations; antenna and ECO routes 0 in their second sessions; capture
       pins over the talking-skew limit 8 (15030f9) and 0 (e0fcdd9; r17: 275); electrical: 10 pins
       over (15030f9), pass (e0fcdd9)
     - as r17
   * - `r20 <r20_release_1_1_1.rst>`_
     - 907ac81, from an empty build folder (release 1.1.1)
     - ``make signoff`` (8 threads), then ``make check-handoff-sdc`` and ``signoff run --release``
     - -0.360 (sign-off, 27 endpoints); -0.376 after the tree, -0.532 on the global routes
     - -2.177; -142.3 on the global routes
     - +0.028 (sign-off)
     - 0
     - detailed route 0 in 6 iterations; antenna and ECO routes 0 in their second sessions; DRC
       0 markers, LVS 11 of 11; own checks all pass (0 capture pins over the talking-skew limit);
       ``SIGNOFF OPEN`` on setup only
     - 112,426 logic cells; 49.6% at stitching, 52.6% final
   * - `C1 pin edge <c1_pin_edge_gcell_line.rst>`_
     - 9e0ddce from the floorplan on, r20's synthesis
     - floorplan to ECO (4 threads); no finish or sign-off
     - -0.156 after the ECO (own extraction; r20's ECO database -0.360 the same way), -0.400 after
       the tree, -0.748 on the global routes
     - -0.929; -256.9 on the global routes
     - +0.024 (fast, own extraction)
     - 0
     - detailed route 0 in 8 iterations; antenna and ECO routes 0 in their first sessions, no
       DRT-1231
     - 49.7% at stitching
   * - `r21 <r21_loop_clock_branch.rst>`_
     - ea7ec85, from r20's stitched database
     - ``make signoff`` (8 threads) to the own checks; sign-off run not ended
     - -0.255 after the ECO (own extraction), -0.301 after the tree (placement estimate), -0.576
       on the global routes
     - -1.635; -144.2 on the global routes
     - +0.024 (fast, own extraction)
     - 0
     - detailed route 0; antenna and ECO routes 0 in their first sessions; clock report fails
       (loop skew 0.495 ns, 162 capture pins over the talking-skew limit)
     - as r20 up to stitching
   * - `r22 <r22_release_1_2.rst>`_
     - b0cd6ca, from an empty build folder (release 1.2)
     - ``make signoff`` (8 threads), then ``make check-handoff-sdc`` and ``signoff run --release``
     - -0.020 (sign-off, 1 endpoint); -0.418 after the tree, -0.624 on the global routes; the
       loop's four stages +0.103 together at sign-off
     - -0.020; -195.8 on the global routes
     - +0.031 (sign-off)
     - 0
     - detailed route 0 in 5 iterations; antenna and ECO routes 0 in their first sessions; DRC 0
       markers, LVS 11 of 11; clock report fails (loop skew 0.263 ns, 1 capture pin over the
       talking-skew limit); ``SIGNOFF FAIL`` on electrical (two LLR buffer macro outputs over
       64 fF), open on setup
     - 112,426 logic cells; 49.7% at stitching, 52.9% final
   * - `r23 <r23_eco_fourth_pass.rst>`_
     - 5bc1f51 (main's ECO), on copies of r22's databases up to the antenna stage
     - ECO, finish, own checks and sign-off (8 threads); not a release
     - +0.010 (sign-off); the loop's four stages +0.099 together
     - 0
     - +0.031 (sign-off)
     - as r22
     - ECO routes 0 in their first sessions; DRC 0 markers, LVS 11 of 11; electrical passes;
       clock report fails as in r22; the sign-off run fails only on b0cd6ca's pending setup row
       and r20's recorded figures
     - as r22
   * - `r24 <r24_release_1_2_1.rst>`_
     - d627082, from an empty build folder (release 1.2.1)
     - ``make signoff`` (8 threads), then ``make check-handoff-sdc``, ``make handoff``,
       ``make check-liberty`` and ``signoff run --release``
     - +0.022 (sign-off); as r22 up to the antenna stage; the ECO's four passes -0.228, -0.065,
       +0.020, +0.022 on its own extraction
     - 0
     - +0.031 (sign-off)
     - 0
     - every route 0 in its first session; DRC 0 markers, LVS 11 of 11; clock report passes (loop
       skew 0.130 ns, no capture pin over the talking-skew limit); ``SIGNOFF PASS``
     - 112,426 logic cells; 49.7% at stitching, 53.0% final
   * - `r25 <r25_full_run_handshake_mend.rst>`_
     - c86ea71, from an empty build folder
     - ``make signoff`` (8 threads)
     - +0.014 (sign-off); global route -0.680 (TNS -171.0)
     - 0
     - +0.031 (sign-off)
     - 0
     - ``SIGNOFF PASS``; clock report fails: loop skew 0.198 ns and 308 capture pins over 0.3 ns,
       from a loop window anchored on an estimate
     - 122,440 cells as the command counts them
   * - `r26 <r26_eco_window_at_extraction.rst>`_
     - 407d22d, ECO on a copy of r25's build up to the antenna stage
     - ``make signoff`` (8 threads)
     - +0.023 (sign-off)
     - 0
     - +0.031 (sign-off)
     - 0
     - ``SIGNOFF PASS``; clock report fails: loop skew 0.164 ns and two capture pins over 0.3 ns,
       from two S1 registers behind one delay buffer
     - as r25
   * - `r27 <r27_release_1_3.rst>`_
     - ca496b5 to the antenna stage, then 3a9da48, from an empty build folder (release 1.3)
     - ``make signoff`` (8 threads), then ``make check-handoff-sdc``, ``make handoff``,
       ``make pin-tables`` and ``signoff run --release``
     - +0.023 (sign-off); as r25 up to the antenna stage; the ECO's four passes -0.081, -0.006,
       +0.023, +0.023 on its own extraction
     - 0
     - +0.031 (sign-off)
     - 0
     - every route 0; DRC 0 markers, LVS 11 of 11; clock report passes (loop skew 0.127 ns, no
       capture pin over the talking-skew limit, banks' offset 0.706 ns); ``SIGNOFF PASS``
     - 112,505 logic cells; 49.9% at stitching, 53.2% final
   * - `r28 <r28_release_1_4.rst>`_
     - 2eef31f to the tree stage, then 8883482 (5ff193f for the own checks), from an empty build
       folder (release 1.4)
     - ``make signoff`` (8 threads), then ``make check-handoff-sdc``, ``make pin-tables`` and
       ``signoff run --release``
     - +0.022 (sign-off); global route -0.660 (TNS -178.2); the ECO's three passes -0.275, +0.021,
       +0.022 on its own extraction
     - 0
     - +0.031 (sign-off)
     - 0
     - every route 0; DRC 0 markers, LVS 11 of 11; clock report passes (loop skew 0.112 ns, banks'
       offset 0.661 ns); strict antenna check on the GDS passes, two gates standing at 200.1;
       757 diodes beside the SRAMs, 83 nets with more than one; ``SIGNOFF PASS``
     - 112,505 logic cells; 49.9% at stitching, 53.3% final
   * - `r29 <r29_one_diode_per_pin.rst>`_
     - 5ff193f with ``r29_one_diode_per_pin.patch``, on a copy of r28's build up to the tree stage
     - ``make signoff`` (8 threads)
     - +0.034 (sign-off); global route -0.660 (TNS -178.2), as r28
     - 0
     - +0.031 (sign-off)
     - 0
     - 624 diodes beside the SRAMs, none added after the ECO's second pass; strict antenna check on
       the GDS finds nothing; clock report fails: one pair across the banks at -0.302 ns against
       0.3 ns; ``SIGNOFF PASS`` from the command
     - as r28
