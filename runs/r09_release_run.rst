Release run: keep-out for the global router only, a clean detailed route, antennas, ECO and sign-off
======================================================================================================

Run: ``make signoff THREADS=8`` in a clean clone of commit 7929687 with an empty build folder,
started 2026-12-25 11:05 UTC. Where a later stage failed, the fault was fixed in a commit, the clone
pulled it, and ``make signoff`` was run again in the same clone; each time only the stages whose
inputs' content had changed were redone. The fixes: the antenna stage's retry after DRT-1231
(commits c797a2c and 1b10408), the ECO's extraction in a session of its own (2835a8a), antenna
repair in the ECO (7e986e9), the ECO without electrical repair (cd7ec8c) and with setup repair by
sizing alone (5aaf145), and ``SIGNOFF_FLAGS`` (f5d59bd). Synthesis, floorplan, placement,
stitching and the clock tree ran once and repeated r08 exactly (clock tree: setup -0.418 ns, hold
+0.037 ns). The flow stages took from 11:05 to 15:29 UTC in all, failed attempts included.

Global route
------------

The last detailed route of r08 (commit c91a76f) was run again to its end beside this run, from the
same global-route database. It repeated r08's first ten iterations exactly and then went on: 94,
25, 25, 18, ..., 16 for fifteen iterations, then 4 from iteration 30 to the router's last iteration
(64), and failed with 4 violations. All four were Metal5 shorts against the VSS pins on the far
edge of list macro C1, where Metal4 was closed by the keep-out:

.. code-block:: text

   violation type: Short
     srcs: net:VSS net:u_list_path/u_writer/net69711
     bbox = (366.1600, 214.3000) - (366.3600, 216.1000) on Layer Metal5

The keep-out was an obstruction in the database, so the detailed router saw it too. It closed
Metal4 in the 10 um halos above macro L3 and the list macros, and the router stepped across the
wires that run along those edges on Metal5, against its direction. The keep-out is now for the
global router only (commit e95128a): on Metal4 over each macro and on Metal2 and Metal3 in the
strips beyond its three edges without pins, each out to the next gcell line (7.2 um), within the
core, and it is removed before the database is saved. The global route of this run:

.. code-block:: text

   macro keep-out: 44 obstructions
   overflowing gcells after global routing: 0
   worst slack max -1.038                                      (before repair)
   [INFO RSZ-0040] Inserted 647 buffers.
   [INFO RSZ-0051] Resized 953 instances: 953 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 328 hold buffers.
   overflowing gcells after timing repair: 0
   [INFO GRT-0015] Inserted 236 diodes.
   macro keep-out: 44 obstructions removed
   wns max -0.665   tns max -285.687   worst slack min 0.011
   stage time 2806.87 s

Detailed route
--------------

The detailed route converged to no violation in 25 iterations (34 minutes at 8 threads):

.. code-block:: text

   33659, 8353, 7935, 94, 5, 5, 5, 5, 5, 5, 5, 12, 9, 9, 9, 3, 3, 3, 3, 8, 5, 3, 2, 2, 0
   detailed routing violations: 0
   [INFO ANT-0002] Found 11 net violations.
   stage time 2059.41 s

Antennas
--------

The antenna stage inserts diodes for the 11 nets and routes again. Loaded from the routed database,
the detailed router stopped in its first iteration at a pin of list macro C1, the one macro whose
pin edge lies on a gcell line (y = 151.2 um, 21 gcells):

.. code-block:: text

   [ERROR DRT-1231] Pin u_list_path/g_list\[1\].u_list_buffer/u_macro/A_DIN[40] does not have access point

The same stop was seen on the antenna round of the routed r08 database, at A_DOUT[23] of the same
macro, and again at A_DIN[24] once that pin's net alone had been routed again. The stage now takes
away the wires of every signal net on an SRAM named by DRT-1231 and routes again (commit 1b10408);
that gcell line is a likely cause, not a proven one. With it:

.. code-block:: text

   detailed route attempt 1: DRT-1231 at u_list_path/g_list\[1\].u_list_buffer/u_macro/A_DIN[40], wires of 342 nets on u_list_path/g_list\[1\].u_list_buffer/u_macro taken away
   [INFO GRT-0015] Inserted 20 diodes.
   1096, 19, 9, 3, 3, 2, 2, 2, 2, 2, 2, 2, 9, 0            (violations by iteration)
   antenna nets left: 0, routing violations: 0
   stage time 973.51 s

ECO
---

The first ECO stopped in its detailed route on non-orthogonal wires of 2-pin nets (tie cells to
SRAM pins, output buffers to ports) that the routed database did not have:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(48.96, 151.33) end=(49.92, 136.92), layer Metal2 on net net56830

In ``8_1_antenna.odb`` that net's wire is two orthogonal Metal2 segments. The ECO had extracted
parasitics in the same session, and OpenRCX reorders the wires of the database it reads (OpenROAD
issue 11471 reports the same: extraction turns a clean route into one with shorts). Extraction now
runs in a session of its own that saves nothing, the ECO reads its SPEF, and the routed database is
saved before the extraction that reports it (commit 2835a8a).

Extracted, before the ECO:

.. code-block:: text

   slow corner: setup -0.836 ns, hold -0.293 ns
   fast corner: setup 3.233 ns, hold -0.229 ns
   max slew: 22 pins, worst 1.03 ns against 0.60 at list macro A_DIN[29]

The first full ECO routed clean and left two antenna nets, so the ECO now repairs antennas on the
nets it routes again, as the antenna stage does (commit 7e986e9). Read in a session of its own on
that ECO's database, setup had become worse, though its total had improved:

.. code-block:: text

   slow corner: setup -1.278 ns, hold 0.049 ns      (before the ECO: -0.836 ns, -0.293 ns)
   fast corner: setup 2.974 ns, hold 0.019 ns       (before the ECO: 3.233 ns, -0.229 ns)
   tns max -207.932                                 (before the ECO: -286.368)

The worst path ran from a survivor history register into lane 4 through ``fanout70007``, an
``sg13g2_buf_1`` that the ECO's electrical repair had added for fanout on the lane's broadcast net:

.. code-block:: text

   8    0.267    1.679    1.315    5.425 ^ fanout70007/X (sg13g2_buf_1)

The nets that a repair makes have no extracted parasitics, so the repair saw that net without its
wire. The ECO now repairs setup and hold only, and slews and loads stay with the global-route stage
(commit cd7ec8c). Without the electrical repair before it, the setup repair stopped the stage while
rebuffering:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_tree/u_sorter/child_largest\[8\]$_DFF_P_/Q' and net 'u_tree/u_sorter/child_largest\[8\]' at grid (1537200, 212400): found route to 1 pins, expected 5

It had placed no buffer in the first ECO either (``RSZ-0075 makeBufferedNet failed``, with every
existing cell held in place), so setup is now repaired by sizing and pin swaps alone (commit
5aaf145).

The ECO of the run, with these changes:

.. code-block:: text

   [INFO RSZ-0051] Resized 706 instances: 706 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 460 instances.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 17 hold buffers.
   ECO: 692 new or resized cells
   ECO: 1494 nets routed again
   detailed route attempt 1: DRT-1231 at u_list_path/g_list\[1\].u_list_buffer/u_macro/A_DIN[40], wires of 342 nets on u_list_path/g_list\[1\].u_list_buffer/u_macro taken away
   [INFO ANT-0002] Found 2 net violations.
   [INFO GRT-0015] Inserted 2 diodes.
   ECO antenna repair rounds: 1
   ECO routing violations: 0, antenna nets: 0
   tns max -162.590
   slow corner: setup -0.776 ns, hold 0.049 ns
   fast corner: setup 2.913 ns, hold 0.029 ns
   stage time 2304.57 s

These figures are the flow's, from its own extraction with the kit's OpenRCX rules at one nominal
RC, with the block's derates and uncertainty; the sign-off's figures follow.

Finish and own checks
---------------------

Filler cells, supplies, GDS (stage time 114 s). The own checks of ``make signoff`` on the final
database: floorplan and scan targets pass, the pin order check passes, the TopMetal2 check passes
(no shape), and the clock report reads:

.. code-block:: text

   clock clk: 9679 registers, 14 SRAM clock pins, 79 clock gates, 3371 buffers and inverters
     slow registers: insertion 2.465 to 2.988 ns, mean 2.692 ns, skew 0.523 ns
     slow clock-pin slew at most 0.064 ns (u_list_path/g_hold\[1\].list_q\[23\]$_DFF_P_/CLK)
     fast registers: insertion 1.084 to 1.314 ns, mean 1.183 ns, skew 0.230 ns
   clock pclk: 75 registers, 0 SRAM clock pins, 3 clock gates, 34 buffers and inverters
     slow registers: insertion 0.749 to 0.811 ns, mean 0.791 ns, skew 0.062 ns

The skew on ``clk`` grew from 0.431 ns after the tree to 0.523 ns routed (r07: 0.483 ns), against
the 0.15 ns aimed at.

.. figure:: r09_routed_layout.png
   :width: 600

   Final layout of run r09.

Hand-off views and the Liberty check
------------------------------------

In the first pass of ``make signoff`` the hand-off SDC writer stopped on the ``shift`` constraints,
whose hold exception at the handshake D pins names inner pins, so ``make check-liberty`` failed:

.. code-block:: text

   Error: handoff_sdc.tcl, 81 written SDC names an inner object:     -to [list [get_pins {u_apb_regs/u_settings_source/u_ack_sync/stage1$_DFF_PN0_/D}]\

The writer now keeps timing exceptions on inner pins as written and stops on any other command that
names an inner object (commit d6c97c0). ``make check-liberty`` in the same build then passed:

.. code-block:: text

   slow: setup: 483 ports compared, largest difference -11.8 ps at lvl_valid
         hold: 483 ports compared, largest difference -8.6 ps at pass_in_data[107]
   PASS slow
   fast: setup: 483 ports compared, largest difference -5.3 ps at pass_in_data[65]
         hold: 483 ports compared, largest difference -6.5 ps at pass_out_data[22]
   PASS fast

Sign-off
--------

The sign-off run of that first pass was stopped by the kernel's out-of-memory killer 15 minutes in,
because ``signoff run --release`` had been started beside it (two runs, each with KLayout DRC
tiles, Magic and OpenSTA, over the machine's 47 GB). The release run went on alone and ended in
1223 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1210 s       (ran 590 KLayout rules)
   FAIL  lvs          11 of 12 items passed, 1181 s     (only: the r07 pending row, nothing fails under it)
   FAIL  routing      6 of 11 items passed, 865 s       (only: five r07 pending rows)
   FAIL  antenna      1 of 2 items passed, 146 s        (only: the r07 pending row)
   FAIL  slack        41 of 54 items passed, 463 s      (setup/func/slow -1.1511 ns; twelve hold,
                                                         removal and output-hold rows of r07 stale)
   FAIL  electrical   9 of 22 items passed, 460 s       (slew 46 pins, capacitance 11 pins; three rows stale)
   FAIL  clocks       14 of 16 items passed, 761 s      (clock-pin slew at typical, 224.23 ps, 8 pins)
   PASS  ir           2 of 2 items passed, 1133 s       (VDD 0.28158 %, VSS 0.24175 %)
   PASS  power        4 of 4 items passed, 659 s        (101.3 mW on the workload run)
   FAIL  record       9 of 12 items passed, 0 s         (runs/signoff.csv still held r07's figures)
   SIGNOFF FAIL greenshank_eq (not signed off): 23 passed; failed: routing, antenna, lvs, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

The worst setup path runs from the sorter's ``child_largest[8]`` to the survivors'
``bank_path[88]`` (1,104 of 19,991 endpoints miss, TNS -459.6 ns). Hold, removal and output hold
pass in both modes at every corner (worst +0.020 ns), as do DRC, LVS, routing and antennas, so the
pending rows of r07 for them were removed and the remaining failures written as rows with r09's
figures (commit efcc6e7). ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` was then run once
more in the same build (no stage redone), alone on the machine.

The last ``make signoff`` (commit efcc6e7, 16:14 to 16:50 UTC, 2118 s, exit 0) redid no stage. Its
own checks all passed (floorplan and scan targets, pin order, scan shift through every chain, clock
report, TopMetal2, the five proofs, the four-state run, the Liberty models against the block), and
its sign-off run wrote ``runs/signoff.csv``:

.. code-block:: text

   OPEN  slack        (setup/func/slow_1p08V_125C -1.1511 ns, in signoff/pending)
   OPEN  electrical   (slews and capacitance at the SRAM pins, in signoff/pending)
   OPEN  clocks       14 of 16 items passed, 579 s
   PASS  routing      6 of 6 items passed, 695 s
   PASS  ir           2 of 2 items passed, 888 s
   PASS  lvs          11 of 11 items passed, 992 s
   PASS  drc          3 of 3 items passed, 1016 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_burst_cycles=360 synth_cells=1.1759e+05 die_area_um2=5.415e+06 core_area_um2=5.3563e+06 cell_area_um2=1.9645e+06 wire_length_um=7.6691e+06 power_mw=101.28 period_ns=8.695 setup_slack_ns=-1.1511 hold_slack_ns=0.020319 timed_endpoints=41332 exceptions=15 excepted_endpoints=111 max_delays_ns=28.695
   SIGNOFF OPEN greenshank_eq (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The verdict is ``SIGNOFF OPEN``: every failing item is on the pending list, and the block is not
signed off. The release run (``signoff run --release``) gave ``SIGNOFF FAIL`` above, before the
pending list and the record were renewed; it was not run again.

What limits each open class, and what was tried:

* Setup. r07 -1.349 ns; r08 rebuilt the clock tree (skew 0.643 to 0.431 ns after the tree) and
  added repair on the global routes; two placements that would draw the sorter and survivors
  together were tried and rejected (r08); r09 added the ECO on extracted routes (-0.836 to -0.776 ns
  in the flow's nominal extraction). At sign-off -1.151 ns. The ECO reads the slow corner at
  nominal RC while sign-off reads max RC; that is the next change.
* Slews and loads at the SRAM pins. Repair after the tree and on the global routes (r08, r09) took
  the slow-corner count from 139 to 46 pins; repair in the ECO made setup worse and was removed.
* Clock-pin slew behind one LLR-unit clock gate: 274.8 ps (r07) to 224.2 ps (r09) at 8 pins, after
  the repeater rule of r08; not analysed further.
