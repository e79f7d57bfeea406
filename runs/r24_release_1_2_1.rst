r24: release 1.2.1, one make signoff of main from an empty build folder, signed off
===================================================================================

Release 1.2 (r22) missed setup by 0.020 ns, had two LLR buffer macro outputs over their load limit,
and its own clock report failed on the level loop's skew (0.263 ns against 0.15 ns) and on one
capture pin's talking skew (0.318 ns against 0.3 ns). Since then main's ECO runs up to four passes
and buffers a macro output over its load limit (r23), brings the loop's registers into one window
of clock arrival, and moves a leaf buffer that it keeps for the slew towards its driver (commit
2b65ffb, ``flow/eco_clock.tcl``). r24 is the one full ``make signoff`` of that flow, and the run of
record for release 1.2.1.

What ran
--------

``/usr/bin/time -v make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit
d627082, with an empty build folder (a link to a new folder under ``/var/cache``), from 21:29:19 to
00:36:58 UTC (3 h 07 min 38 s of wall-clock time by ``/usr/bin/time``; peak resident memory of one
process 10.65 GB). It exited with status 0. No stage read anything from another build.

Beside it, from 21:29, a copy of r22's build up to the antenna stage ran the same commit's ECO,
finish and clock report at 4 threads, and then ``signoff run --only clocks`` (4 cores), as an early
look at the ECO's new steps (a build of its own; nothing of it went into r24). Its four ECO passes
read the same figures as r24's below.

=======================  ==========  =====================================================
Stage                    Time        Result
=======================  ==========  =====================================================
synthesis to stitching   11.4 min    as r22: seven ``clk`` chains of 1,177 flops and the
                                     ``pclk`` chain of 75; the floorplan check passes
tree                     7.9 min     as r22: setup -0.418 ns (TNS -56.3 ns), hold
                                     +0.021 ns; 30 leaf buffers taken out ahead of late
                                     loop registers; 17 clock buffers for registers that
                                     talk; 1,235 hold buffers
global route             18.8 min    as r22: 0 overflow; setup -0.624 ns (TNS -195.8 ns),
                                     hold -0.053 ns
detailed route           23.6 min    0 violations
antennas                 23.9 min    0 nets after three repair rounds; the route clean in
                                     its first session
ECO                      64.8 min    pass 1 26.8 min, pass 2 17.9 min, pass 3 10.1 min,
                                     pass 4 10.0 min, and a session of 1.9 min that timed
                                     pass 4 and kept it; every route clean in its first
                                     session, no DRT-1231
finish and GDS           3.8 min     GDS written
own checks               19.5 min    all pass, the clock report too (below)
sign-off run             13.7 min    ``SIGNOFF PASS``
=======================  ==========  =====================================================

The stages up to the antenna stage have the inputs of r22's and repeat its figures (same stamps
at 8 threads); the ECO is where the two runs part.

The ECO's passes
----------------

Before the ECO, on its own extraction of the antenna stage's database (as r22): setup -1.617 ns at
the slow corner, hold -0.025 ns (slow) and -0.051 ns (fast). Pass 1 sized or buffered 33 drivers at
or near a limit and buffered 54 weak drivers on failing paths, trimmed the loop's arms (10 links
changed, gate means 2.963 to 3.086 ns), then brought the loop's registers into one window:

.. code-block:: text

   loop leaf buffer u_tree/u_sorter/clock_leaf58291 passed: 1 registers, 0.038 ns of slew at their clock pins
   loop leaf buffer u_tree/u_sorter/clock_leaf58310 passed: 1 registers, 0.042 ns of slew at their clock pins
   loop leaf buffer u_tree/u_sorter/clock_leaf58317 passed: 1 registers, 0.039 ns of slew at their clock pins
   loop leaf buffer u_tree/gen_lane\[3\].u_lane/clock_leaf58295 passed: 2 registers, 0.040 ns of slew at their clock pins
   loop window round 1: 154 buffers (0 sized again), loop registers 3.020 to 3.180 ns (window 3.060 to 3.180)
   loop window round 2: 16 buffers (0 sized again), loop registers 3.055 to 3.180 ns (window 3.060 to 3.180)
   ECO: loop registers from 2.917-3.193 to 3.055-3.180 ns, 4 leaf buffers passed, 170 buffers ahead of early registers

(late arrivals at the slow corner, on the ECO's extraction with placement estimates for the new
nets). It then balanced registers that talk (2,260, 472 and 466 pairs over 0.24 ns in three rounds;
332 clock buffers; 7 clock pins moved off their leaf buffers), and moved the reader's ``row[49]``
leaf buffer, which it keeps for the slew, half way along the path from its driver, across the rows
first (0.057 ns earlier at an estimated 0.083 ns of clock-pin slew), and repaired setup and hold.
The loop's stages across these steps (``reports/8_2_eco_talk_stages.rpt``; its "trimmed" column is
read after the arms and the window):

.. code-block:: text

   stage    registers before_ns trimmed_ns  after_ns change_ns
   E1             216    -0.784    -0.747    -0.747     0.037
   E2             648    -0.093    -0.105    -0.105    -0.011
   S1             825    -0.260    -0.260    -0.260     0.000
   S2             144    -0.700    -0.639    -0.639     0.061

Against r22's ECO (arms alone: E1 -0.541, E2 -0.215, S1 -0.260, S2 -0.822) the window moves time
from E1 to S2 and E2, and the four stages' sum goes from -1.838 to -1.751 ns. Each later pass timed
the one before on that pass's own extraction (``reports/8_2_eco_passes.rpt``):

.. code-block:: text

   ECO pass 1: slow setup -0.228 ns (+1.389 ns), TNS -3.102 ns, 40 failing; hold 0.100 ns slow, 0.021 ns fast, 0 failing; cells repaired: 756 (134 resized, 590 added, 32 with swapped pins); 12 electrical violators; routed in its own session
   ECO pass 2: slow setup -0.065 ns (+0.163 ns), TNS -0.069 ns, 2 failing; hold 0.103 ns slow, 0.031 ns fast, 0 failing; cells repaired: 54 (51 resized, 3 added, 0 with swapped pins); 13 electrical violators; routed in its own session
   ECO pass 3: slow setup 0.020 ns (+0.085 ns), TNS 0.000 ns, 0 failing; hold 0.103 ns slow, 0.031 ns fast, 0 failing; cells repaired: 7 (7 resized, 0 added, 0 with swapped pins); 13 electrical violators; routed in its own session
   ECO pass 4: slow setup 0.022 ns (+0.002 ns), TNS 0.000 ns, 0 failing; hold 0.103 ns slow, 0.031 ns fast, 0 failing; cells repaired: 1 (1 resized, 0 added, 0 with swapped pins); 13 electrical violators; routed in its own session
   pass 4 kept as 8_2_eco.odb

r22's passes read -0.311, -0.083 and -0.020 ns, r23's four -0.334, -0.093, -0.043 and +0.010 ns.
The 13 electrical violators are drivers over a fanout of 8 in the ECO's own report; the sign-off
command reads a fanout of 8 at most for each (it counts antenna diodes as capacitance and not as
fanout) and no pin over a load limit.

Level loop by stage
-------------------

``scripts/stage_table.tcl`` on r24's databases (``make stage-table``, 8 threads, in r24's build
after ``make signoff``): placement with ideal clocks and the tree stage on the placement estimate at
sign-off RC, the global routes as stored, and the final database with the slow SPEF that the clock
report extracted. The first three are r22's figures again.

=================  ======  ======  ======  ======  =======  ======
database           E1      E2      E2>S1   S2      loop     banks
=================  ======  ======  ======  ======  =======  ======
placement          -0.355  -0.217  -0.627  -0.442  -1.641   -0.532
tree               -0.376  -0.418  -0.341  -0.355  -1.490   -0.089
global route       -0.564  -0.624  -0.494  -0.389  -2.071   -0.140
final (sign-off)   +0.031  +0.030  +0.025  +0.055  +0.140   +0.022
r22 final          +0.025  +0.030  +0.023  +0.025  +0.103   -0.020
=================  ======  ======  ======  ======  =======  ======

The columns of the final table (ns):

.. code-block:: text

   stage     slack   launch  capture    crpr   setup   clk_q   cells   wires  derate drt_data   hold hold_ns   scan  n_cells longest_um
   E1       0.0306   3.1265   2.8055  0.1096  0.3261  0.5170  7.1727  0.1771  0.5616  0.3746      0  0.0000 0.2146       30      357.6
   E2       0.0299   3.0937   2.7922  0.0315  0.3476  0.4921  7.2612  0.0342  0.6336  0.3708      0  0.0000 0.2476       36      191.0
   S1       0.0248   3.0930   2.7680  0.1096  0.5539  0.5160 15.6378  0.1820  0.9613  0.7779      0  0.0000 0.1277       75      426.1
   S2       0.0551   3.0890   2.8437  0.1096  0.3525  0.4461  7.2912  0.1544  0.5630  0.3758      0  0.0000 0.2099       22      559.5
   banks    0.0222   3.0807   3.3828  0.1096  0.3598  0.4403  7.8827  0.1417  0.6182  0.4031      0  0.0000 0.2195       28      357.6

Without the derates the same paths read +0.592 (E1), +0.664 (E2), +0.986 (E2 to S1) and +0.618 ns
(S2). With the derate on, the worst paths' launch clocks still come 0.25 to 0.33 ns after their
capture clocks (r22: 0.24 to 0.43 ns), since the derates fall on the part of each clock path that
launch and capture do not share (a credit of 0.110 ns for the shared part); without the derates,
launch and capture lie 0.007 to 0.052 ns apart on the four paths. The loop gained 2.21 ns from the global routes to sign-off (r22: 2.17 ns).

Clock tree
----------

The clock report (``make clock-report`` on the final database, in ``make signoff``) passes:

.. code-block:: text

   level loop class          sinks gates    slow mean/skew/gate means    fast mean/skew/gate means
   u_e1_gate                   216     6    2.944  0.074        0.061    1.290  0.058        0.035
   u_e2_gate                   648     6    2.967  0.123        0.084    1.305  0.057        0.037
   u_s1_gate                   825     1    2.946  0.117        0.000    1.302  0.077        0.000
   u_history_gate              144     1    2.967  0.107        0.000    1.308  0.070        0.000
   u_bank_gate                 924     2    3.604  0.108        0.065    1.584  0.062        0.025
   slow level loop: 1833 registers without the banks, mean 2.955 ns, skew 0.130 ns; 924 bank registers, mean 3.604 ns, skew 0.108 ns (limit 0.150 ns)
   fast level loop: 1833 registers without the banks, mean 1.302 ns, skew 0.090 ns; 924 bank registers, mean 1.584 ns, skew 0.062 ns
   talking pairs at slow: 8368 register D pins and SRAM inputs reached from registers, 0 over their limit, the widest:
     0.268 ns (-0.032) u_level_buffer/g_macro\[1\].u_sram/u_macro/B_CLK at 2.663 ns -> u_tree/u_reader/row\[45\]$_DFF_P_/D at 2.931 ns
     0.262 ns (-0.038) u_level_buffer/g_macro\[1\].u_sram/u_macro/B_CLK at 2.663 ns -> u_tree/u_reader/row\[49\]$_DFF_P_/D at 2.925 ns
   slow registers: insertion 2.723 to 3.658 ns, mean 3.003 ns, skew 0.935 ns
   slow clock-pin slew at most 0.158 ns (u_tree/u_reader/row\[49\]$_DFF_P_/CLK)
   clock report: pass

The loop's registers, the banks apart, spread over 0.130 ns at the slow corner (r22 0.263 ns; the
window's own estimate was 0.125 ns of late arrival, about 0.119 ns in the report's mean of early
and late, so the routes and the extraction added about 0.01 ns). The histories now arrive with the
other classes (mean 2.967 ns against r22's 2.837 ns), and every class's spread is under 0.125 ns.
The reader's ``row[49]`` reads 0.262 ns against level macro L1's read clock (r22 0.318 ns).

A weakness of the leaf buffer's move: the ECO estimated ``row[49]``'s clock-pin slew at 0.083 ns
on placement, and the routed, extracted wire gives 0.158 ns at the slow corner, the worst clock
pin of the block (r22: 0.073 ns). The sign-off command reads it as 114.39 ps at typical against its
150 ps limit (``clocks``). The move does not check the routed slew, and a later layout could put
such a pin over that limit.

Mean insertion over the ``clk`` registers is 3.003 ns at slow (r22 2.991 ns, r20 2.854 ns); the tree
stage's hold buffers are r22's 1,235 (r20 889).

Own checks
----------

Every own check passed: floorplan and scan targets, pin order, scan shift through all eight chains,
the clock report, TopMetal2 (no shape), the proofs, the four-state run, and the Liberty models
against the block:

.. code-block:: text

   slow: setup: 483 ports compared, largest difference -9.8 ps at lvl_data[36]
         hold: 483 ports compared, largest difference -11.2 ps at lvl_data[33]
   PASS slow
   fast: setup: 483 ports compared, largest difference -5.7 ps at pass_in_data[49]
         hold: 483 ports compared, largest difference -6.5 ps at pass_out_data[45]
   PASS fast

Sign-off
--------

The sign-off run of ``make signoff`` ended ``SIGNOFF PASS greenshank_eq: 28 passed; not applicable:
lock, frozen, rebuilt, levels, faults, record`` and wrote ``runs/signoff.csv`` (the record check
writes and does not compare in a ``--record`` run). From its report:

.. code-block:: text

   setup/func/slow_1p08V_125C | 0.022188 ns (at least 0), u_tree/u_sorter/child_largest[4]$_DFF_P_/Q to u_tree/u_survivors/gen_bank[0].bank_path[209]$_DFF_P_/D
   hold/func/fast_1p32V_m40C | 0.030814 ns (at least 0), u_tree/gen_lane[4].u_lane/level_times1[92]$_DFF_P_/Q to u_tree/u_survivors/e1_history[114]$_SDFF_PP0_/SCD
   slew/func/typ_1p20V_25C | 114.39 ps (at most 150), u_tree/u_reader/row[49]$_DFF_P_/CLK; 0 of 8314 pins over
   capacitance/func/slow_1p08V_125C | 0 pins over; worst u_list_path/hold60639/X 290.4 fF (at most 300)
   capacitance/func/typ_1p20V_25C | 0 pins over; worst u_level_buffer/g_macro[1].u_sram/u_macro/B_DOUT[12] 48.35 fF (at most 64)
   slew/func/slow_1p08V_125C | 0 pins over; worst u_list_path/g_list[0].u_list_buffer/u_macro/A_DIN[43] 0.5665 ns (at most 0.5952)
   drop/VDD | 0.31783 % (at most 3), 3.81 mV at ANTENNA_68 (965.04, 1591.38)
   total | 98.11 mW on the run test=workload, mode func, corner typ_1p20V_25C
   mutants all | 93.333 % (at least 85), 28 of 30 caught
   mutants control | 95 % (at least 70), 19 of 20 caught
   SIGNOFF PASS greenshank_eq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup is met with 0.022 ns at the slow corner, hold with 0.031 ns at the fast corner. The worst
setup path is still the sorter's ``child_largest`` into a bank's ``bank_path`` (r22 -0.020 ns).
The LLR buffer macro's outputs, over their load limit in r22, are under it (the ECO's buffer at a
macro output over its load limit, r23). The mutants' survivors are r22's three.

After make signoff
------------------

In r24's clone and build, at 8 threads, from 00:39 UTC: ``make check-handoff-sdc`` held each
hand-off SDC to the block's own SDC of its mode on the flat routed block (exit 0), ``make handoff``
found every view up to date (exit 0, no stage redone), and ``make check-liberty`` repeated the
figures above (exit 0). Beside them, ``signoff run signoff/greenshank_eq.toml --release -j 6 --out
build/signoff_release`` ran on the same build (below).

.. code-block:: text

   func slow: 1038 port figures compared, largest difference -0.04 ps at paddr[2] hold; 32 untimed under both
   shift slow: 1056 port figures compared, largest difference -0.04 ps at paddr[2] hold; 14 untimed under both
   func fast: 1038 port figures compared, largest difference -0.05 ps at pass_out_data[113] setup; 32 untimed under both
   shift fast: 1056 port figures compared, largest difference +0.05 ps at lvl_data[117] setup; 14 untimed under both

``make pin-tables PIN_RUN=r24 PIN_COMMIT=d627082`` then wrote ``doc/integration_pins.rst`` from the
final database (537 pins), and ``make stage-table`` read the four databases above.

Release sign-off
----------------

``signoff run signoff/greenshank_eq.toml --release -j 6 --out build/signoff_release`` on r24's
build, from 00:39 to 00:59 UTC (20 min on 6 cores, beside the checks above), applied the release
bars and compared this run's figures with the ``runs/signoff.csv`` that r24 had just written:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS greenshank_eq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Release 1.2.1 is d627082's flow, constraints, RTL and sign-off configuration with these records.
