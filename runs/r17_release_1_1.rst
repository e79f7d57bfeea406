r15 and r17: release 1.1, one make signoff from an empty build folder
=====================================================================

Release 1.1 takes delay out of the level loop (run r14: the E3 register boundary out of the loop,
S2's thermometer rank count, E1's lookahead adders, the tree by level). The reason for the RTL
change is run r12's timing report and stage table: the loop's five stages missed by 2.018 ns
together at r12's sign-off, so no clock schedule could close them (``runs/stage_table.rst``). r17
is the run of record for release 1.1; r15 is the same command on the commit before, which showed
the pending list that r17 needed.

What ran
--------

r15: ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit e2a71ff, with an
empty build folder (a link to a new folder under ``/var/cache``), from 15:14:10 to 17:39:12 UTC (145 minutes; ``/usr/bin/time``: 2:25:02, peak resident memory
11.3 GB). Its sign-off run ended ``SIGNOFF FAIL`` on the pending list (below), so the list was
renewed from it in commit ce55723, which changes ``signoff/pending`` only. A second ``make signoff``
in r15's build was stopped: a ``make pin-tables`` call at 4 threads in that build first redid every
stage up to the tree at 4 threads, since the thread count is part of every stage's stamp, and the
build no longer held one run's databases. That build was given up.

r17: the same command in a fresh clone of commit ce55723 with another empty build folder, from
18:21:41 to 20:40:18 UTC (139 minutes; ``/usr/bin/time``: 2:18:37, peak resident memory 11.3 GB).
The machine also ran the ECO of experiment r16 at 6 threads during r17's first hour.

r17 repeated r15 exactly: the flow's own figures at the tree, global-route and ECO stages, the
stage table at placement, the
tree stage, global route and sign-off, and all 88 figures of the sign-off report (only the bench's
wall-clock time differs), so the figures below hold for both. Stage times are r17's.

=======================  ==========  =====================================================
Stage                    Time        Result
=======================  ==========  =====================================================
synthesis to stitching   12 min      utilization 49.6% at stitching (target 52%, check allows
                                     three points under); seven ``clk`` chains of 1,177 flops
                                     and the ``pclk`` chain of 75
tree                     7.9 min     setup -0.376 ns (TNS -39.8 ns), hold +0.040 ns; 889 hold
                                     buffers
global route             21.3 min    0 overflow; setup -0.544 ns (TNS -141.3 ns), hold
                                     +0.033 ns; 192 hold buffers
detailed route           26.4 min    0 violations after 7 iterations
antennas                 9.5 min     17 nets before, 0 after one repair round, 0 route violations
ECO                      22.8 min    by its own extraction, before: setup -0.911 ns, hold
                                     -0.261 ns (slow) and +0.001 ns (fast); after: setup
                                     -0.368 ns, hold +0.068 ns (slow) and +0.031 ns (fast);
                                     49 weak drivers buffered, 54 hold buffers, route 0
finish and GDS           2 min       GDS written
own checks, sign-off     37 min      see below
=======================  ==========  =====================================================

No stage failed, and neither the antenna stage nor the ECO needed its
route run again in a new session.

Own checks
----------

Every own check passed except the clock report:

* floorplan and scan targets, pin order (every group on its edge, layer and pitch, in order), scan
  shift through all eight chains, TopMetal2 (no shape), the proofs (``eq_tree_hold`` cut, full and
  cover, ``eq_tree_schedule`` prove and cover, ``eq_pass_through`` unit and top), the four-state
  run, and the Liberty models against the block (``make check-liberty``, which also builds the
  hand-off views):

  .. code-block:: text

     slow: setup: 483 ports compared, largest difference -10.4 ps at lvl_valid
           hold: 483 ports compared, largest difference -7.9 ps at lvl_data[82]
     PASS slow
     fast: setup: 483 ports compared, largest difference -4.2 ps at lvl_valid
           hold: 483 ports compared, largest difference -5.0 ps at lvl_data[131]
     PASS fast

* The clock report (``make clock-report`` on the final database) FAILED on talking skew:

  .. code-block:: text

     talking pairs at slow: 8368 register D pins and SRAM inputs reached from registers, 275 over their limit, the widest:
       1.968 ns (+1.668) u_list_path/g_hold\[0\].info_q\[1\]$_DFF_P_ at 2.615 ns -> u_list_path/u_writer/g_macro\[0\].info_q\[1\]$_DFF_P_/D at 4.583 ns
     FAIL clock clk: 275 capture pins see more skew than their limit at slow from a register that talks to them, widest 1.968 ns

  At the tree stage of r14 no capture pin was over. The list writer's info gates are the widest
  pairs: the tree builder left both gates over list macro C1 and the legaliser took them into the
  channel below it, so each gated net runs round C1 and back (654 and 680 um of detour by the
  crossing count of run r16). Run r16 measures a fix at global route. The other pins over are
  mostly the sorter's S1 registers and lanes 3 and 4 (counted by clock group at global route in
  r16); their cause was not analysed. The row ``own:clock-report:talking-skew/clk`` in
  ``signoff/pending`` holds it.

Clock figures from the same report (slow / fast): ``clk`` registers 8,239, insertion 2.564 to
4.583 ns (mean 2.876) / 1.155 to 1.933 ns (mean 1.288), spread 2.019 / 0.778 ns, SRAM clock pins
2.567 to 2.783 / 1.164 to 1.254 ns, clock-pin slew at most 63 / 28 ps; ``pclk`` registers 75,
0.815 to 0.919 ns (mean 0.878) / 0.357 to 0.402 ns (mean 0.381).

Sign-off
--------

r15's sign-off run ended ``SIGNOFF FAIL`` (25 passed; failed: clocks, electrical; open: slack).
Nothing failed under the two clock-pin slew rows of ``signoff/pending`` (r12's pin is gone; the
worst clock pin at the typical corner reads 38.5 ps), so the command asked for them to be removed,
and two list-macro input pins were over the slew limit at the slow corner with no row:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 331 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_list_path/g_list[0].u_list_buffer/u_macro/A_DIN[50] 0.6306 ns (at most 0.5952), u_list_path/g_list[1].u_list_buffer/u_macro/A_DIN[50] 0.6305 ns (at most 0.5952)
   FAIL  clocks       16 of 18 items passed, 561 s
           fail pending/slew/func/typ_1p20V_25C: nothing fails under the pending row greenshank_eq:clocks:slew/func/typ_1p20V_25C: remove the row
   SIGNOFF FAIL greenshank_eq (not signed off): 25 passed; failed: clocks, electrical; open: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

Commit ce55723 removed the two clock rows, added rows for the two pins and a project row for the own
clock report. r17's sign-off run, with that list, ended ``SIGNOFF OPEN`` and wrote
``runs/signoff.csv``:

.. code-block:: text

   OPEN  electrical   17 of 19 items passed, 323 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_list_path/g_list[0].u_list_buffer/u_macro/A_DIN[50] 0.6306 ns (at most 0.5952), u_list_path/g_list[1].u_list_buffer/u_macro/A_DIN[50] 0.6305 ns (at most 0.5952)
   OPEN  slack        41 of 42 items passed, 325 s
           fail setup/func/slow_1p08V_125C: -0.36754 ns (at least 0), u_tree/u_survivors/e1_history[97]$_SDFF_PP0_/Q to u_tree/gen_lane[4].u_lane/error_im[17]$_DFF_P_/D; 12 of 17105 endpoints miss, by 1.2 ns in all
   SIGNOFF OPEN greenshank_eq (not signed off): 26 passed; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

``make signoff`` exited 2 because the own clock report failed. ``make handoff`` afterwards in the
same build found every view up to date (exit 0); ``make check-liberty`` had passed inside ``make
signoff``. The failing setup endpoints are lane 4's ``error_im[17]`` (E1, -0.368 ns), the
survivors' ``e1_history[123]`` and ``[124]`` (S2, -0.266 and -0.120 ns), the banks'
``bank_path[200]`` (-0.140 and -0.134 ns) and seven more (from sign-off's slow setup report).

Figures (sign-off, run r17)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================================  ==================================================
Figure                               r17
===================================  ==================================================
setup, slow corner, ``func``         -0.368 ns, 12 of 17,105 endpoints, 1.2 ns in all
setup, typical and fast              +2.423 ns and +3.060 ns
hold, every corner and mode          +0.031 ns worst (fast corner)
clock-pin slew, typical              38.5 ps at most
slew, slow corner                    2 pins over (0.631 ns, limit 0.595 ns); none at
                                     typical or fast
capacitance, fanout                  no pin over
routing, antennas, DRC, LVS          0 violations, 0 nets, 0 markers (590 rules), 11 of 11
placement utilization                52.5% by the sign-off command (cells and macros over
                                     the core, filler aside)
cells                                112,426 logic cells (122,339 with buffers and ties),
                                     8,314 registers
power (typical, workload)            95.95 mW (r12: 102.05 mW)
static IR drop                       VDD 0.283% (3.39 mV), VSS 0.335% (4.02 mV)
bench, coverage, mutants             16 of 16, 100% lines and branches, 28 of 30 and
                                     19 of 20
===================================  ==================================================

Level loop at sign-off
~~~~~~~~~~~~~~~~~~~~~~

``scripts/stage_table.tcl`` with ``TABLE_STAGE=9_final`` on r17's final database (the clock
report's slow SPEF); r15's read the same:

.. code-block:: text

   stage      registers   worst_ns    failing
   E1               216     -0.368          3
   E2               648      0.024          0
   E3                 0 no register
   S1               825      0.028          0
   S2               144     -0.266          3
   banks            924     -0.140          6
   broadcast       2580      0.949          0
   parents          114      2.339          0
   E2>S1                     0.028
   parents>S1                0.117
   loop                     -0.582

The loop's four stages miss by 0.582 ns together (r12: 2.018 ns over five). E1 and S2 hold all of
it; E2 and the two-cycle path from E2 to S1 meet. The E1 path has 7.77 ns of cells and 0.61 ns of
derate, with a 740 um wire from a lane-4 buffer to its register.

.. figure:: r17_routed_layout.png
   :width: 600

   Final layout of run r17 (r15's picture is the same file, byte for byte).

Release run
-----------

``signoff run signoff/greenshank_eq.toml --release --out build/signoff_release`` in r17's build,
after ``make signoff``, with no other sign-off run on the machine (the longest check, DRC, took 904 s):

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 306 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_list_path/g_list[0].u_list_buffer/u_macro/A_DIN[50] 0.6306 ns (at most 0.5952), u_list_path/g_list[1].u_list_buffer/u_macro/A_DIN[50] 0.6305 ns (at most 0.5952)
   FAIL  slack        41 of 42 items passed, 307 s
           fail setup/func/slow_1p08V_125C: -0.36754 ns (at least 0), u_tree/u_survivors/e1_history[97]$_SDFF_PP0_/Q to u_tree/gen_lane[4].u_lane/error_im[17]$_DFF_P_/D; 12 of 17105 endpoints miss, by 1.2 ns in all
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL greenshank_eq (not signed off): 27 passed; failed: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults

The release bars allow nothing open, so the two pending sign-off items fail there. Every other
check passes, the record check among them (``runs/signoff.csv`` agrees with this run).

What was not done
-----------------

* The cause of the other talking-skew pairs (S1, lanes 3 and 4) was not analysed.
* The two list-macro input pins over the slew limit were not repaired (the ECO's order; see the
  pending row).
* No setup repair beyond the flow's own was tried on this layout.
