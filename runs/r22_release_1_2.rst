r22: release 1.2, one make signoff of main from an empty build folder
=====================================================================

Release 1.1.1 (r20) missed setup by 0.360 ns, every failing endpoint in the level loop or the banks
behind it. Since then main hangs the loop's sixteen clock gates on a branch of their own (r21), the
ECO repairs in up to three passes, each timed on the extraction of the pass before, and trims the
loop's arms again on the extracted routes, and list macro C1 sits one row higher, off the router's
gcell lines. r22 is the one full ``make signoff`` of that flow, and the run of record for release
1.2.

What ran
--------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit b0cd6ca, with an empty
build folder (a link to a new folder under ``/var/cache``), from 15:43:06 to 18:48:01 UTC (3 h 05 min
by the make process's start and the log's last line; the make was not run under ``/usr/bin/time``).
It exited with status 2, since the own clock report and the sign-off run fail (below); every other
step ran to its end. While it ran, the machine also read the tree stage and the global routes with
the stage table and the clock report (read-only, 8 threads), and from the finish stage on ran a
4-thread ECO pass on a copy of this run's third pass (below), and from 18:33, during the own
checks and the sign-off run, an 8-thread ECO of another build (the first start of r23), so the
later stages were not alone on the machine. No stage of this run read anything from another build.

=======================  ==========  =====================================================
Stage                    Time        Result
=======================  ==========  =====================================================
synthesis to stitching   13.5 min    seven ``clk`` chains of 1,177 flops and the ``pclk``
                                     chain of 75; the floorplan check passes
tree                     9.8 min     setup -0.418 ns (TNS -56.3 ns), hold +0.021 ns; the
                                     loop's arms within -0.065 to +0.076 ns of their
                                     targets; 30 leaf buffers taken out ahead of late loop
                                     registers; talking pairs over 0.26 ns 438 and 320 in two
                                     rounds, 17 clock buffers; 1,235 hold buffers
global route             21.3 min    0 overflow; setup -0.624 ns (TNS -195.8 ns), hold
                                     -0.053 ns (scan inputs of the pass-through); 250 hold
                                     buffers, 250 diodes
detailed route           25.1 min    0 violations after 5 iterations
antennas                 24.8 min    14 nets before, 0 after three repair rounds; the route
                                     clean in its first session
ECO                      55.7 min    pass 1 25.3 min, pass 2 18.2 min, pass 3 10.3 min, and
                                     a session of 1.9 min that timed pass 3 and kept it (see
                                     below); every route clean in its first session, no
                                     DRT-1231
finish and GDS           1.9 min     GDS written
own checks               18.9 min    all pass but the clock report (below)
sign-off run             13.9 min    ``SIGNOFF FAIL``: open on setup, fails on electrical
=======================  ==========  =====================================================

The ECO's passes
----------------

Before the ECO, on its own extraction of the antenna stage's database: setup -1.617 ns at the slow
corner (TNS -145.9 ns, 488 endpoints), hold -0.025 ns (slow) and -0.051 ns (fast), and 49
electrical violators (the list writer's nets at up to 3.18 ns of slew against 2.507 ns, list macro
C0's ``A_DIN[32]`` at 1.010 ns against 0.595 ns). Pass 1 sized or buffered 31 drivers at or near a
limit and buffered 54 weak drivers on failing paths, trimmed the loop's arms (10 links changed, gate
means 2.963 to 3.086 ns), balanced registers that talk (2,300, 512 and 506 pairs over 0.24 ns in
three rounds; 332 clock buffers, 8 clock pins moved off their leaf buffers), and repaired setup
and hold. Each later pass timed the one before on that pass's own extraction
(``reports/8_2_eco_passes.rpt``):

.. code-block:: text

   ECO pass 1: slow setup -0.311 ns (+1.306 ns), TNS -6.278 ns, 54 failing; hold 0.095 ns slow, 0.020 ns fast, 0 failing; cells repaired: 603 (153 resized, 419 added, 31 with swapped pins); 14 electrical violators; routed in its own session
   ECO pass 2: slow setup -0.083 ns (+0.228 ns), TNS -0.148 ns, 4 failing; hold 0.099 ns slow, 0.031 ns fast, 0 failing; cells repaired: 73 (71 resized, 2 added, 0 with swapped pins); 14 electrical violators; routed in its own session
   ECO pass 3: slow setup -0.020 ns (+0.063 ns), TNS -0.020 ns, 1 failing; hold 0.099 ns slow, 0.031 ns fast, 0 failing; cells repaired: 5 (5 resized, 0 added, 0 with swapped pins); 14 electrical violators; routed in its own session
   pass 3 kept as 8_2_eco.odb

Pass 3 still gained 0.063 ns, but three passes are the most that the flow of b0cd6ca runs, so the
ECO stopped with one endpoint at -0.020 ns. The 14 electrical violators after every pass are 12
drivers over a fanout of 8 in the ECO's report (the sign-off command reads a fanout of 8 at
most for each; it counts antenna diodes as capacitance and not as fanout) and the LLR buffer
macro's ``B_DOUT[10]`` and ``[11]`` over their load limit, which the ECO cannot reach (a macro has
no stronger variant, and the ECO buffers only standard cells).

The loop's stages in the ECO's talk step, on the ECO's extraction
(``reports/8_2_eco_talk_stages.rpt``): the talk step keeps every loop register fixed, and its share
is nil.

.. code-block:: text

   stage    registers before_ns trimmed_ns  after_ns change_ns
   E1             216    -0.784    -0.541    -0.541     0.242
   E2             648    -0.093    -0.215    -0.215    -0.121
   S1             825    -0.260    -0.260    -0.260     0.000
   S2             144    -0.700    -0.822    -0.822    -0.122
   banks          924    -0.452    -0.452    -0.452     0.000
   parents        114     2.662     2.662     2.662     0.000

Level loop by stage
-------------------

``scripts/stage_table.tcl`` on r22's databases (``make stage-table``, 8 threads, in r22's build
after ``make signoff``): placement with ideal clocks and the tree stage on the placement estimate at
sign-off RC, the global routes as stored, and the final database with the slow SPEF that the clock
report extracted.

=================  ======  ======  ======  ======  =======  ======
database           E1      E2      E2>S1   S2      loop     banks
=================  ======  ======  ======  ======  =======  ======
placement          -0.355  -0.217  -0.627  -0.442  -1.641   -0.532
tree               -0.376  -0.418  -0.341  -0.355  -1.490   -0.089
global route       -0.564  -0.624  -0.494  -0.389  -2.071   -0.140
final (sign-off)   +0.025  +0.030  +0.023  +0.025  +0.103   -0.020
r20 final          -0.154  +0.157  -0.288  -0.360  -0.645   -0.213
=================  ======  ======  ======  ======  =======  ======

The loop's four stages meet setup together and each on its own on the final layout, for the first
time in any run. The one endpoint that misses is in the banks' input behind S2, which is not in the
loop: the banks are clocked about 0.7 ns after the sorter by design, and the path from the sorter's
``child_largest`` registers to the banks' ``bank_path`` registers is the only one left. The
columns of the final table (ns):

.. code-block:: text

   stage     slack   launch  capture    crpr   setup   clk_q   cells   wires  derate drt_data   hold hold_ns   scan  n_cells longest_um
   E1       0.0251   3.0469   2.7831  0.1096  0.4295  0.5777  7.1846  0.0638  0.5547  0.3727      0  0.0000 0.1556       31      264.5
   E2       0.0299   3.0937   2.7931  0.0315  0.3476  0.4921  7.2621  0.0342  0.6337  0.3709      0  0.0000 0.2476       36      191.0
   S1       0.0234   3.0242   2.7852  0.1096  0.3473  0.4898 15.9135  0.2266  0.9729  0.7919      0  0.0000 0.2108       74      530.8
   S2       0.0247   3.0710   2.6427  0.1096  0.3545  0.4989  7.1112  0.1270  0.5442  0.3684      0  0.0000 0.2091       28      379.1
   banks   -0.0200   3.0865   3.3879  0.1096  0.3235  0.4931  7.9226  0.1268  0.6225  0.4068      0  0.0000 0.2140       29      359.4

Without the derates the same paths read +0.580 (E1), +0.664 (E2), +0.996 (E2 to S1) and +0.569 ns
(S2). The shared clock path on the final layout gives a credit of 0.110 ns (E2's worst path 0.032
ns), against 0.063 ns in r20. With the derate on, the launch clocks come 0.24 to 0.43 ns after
their capture clocks (r20: 0.16 to 0.30 ns); the gain over r20 is in the cells (E1 7.18 ns against 7.57, S1
15.91 against 16.29, S2 7.11 against 7.59), which the ECO's three passes sized on the extracted
routes. From the global routes to sign-off the loop gained 2.17 ns (r20: 1.31 ns).

Clock tree
----------

The clock report (``make clock-report`` on the final database, in ``make signoff``) fails twice:

.. code-block:: text

   clock clk: 8239 registers, 14 SRAM clock pins, 73 clock gates, 3552 buffers and inverters
     slow registers: insertion 2.723 to 3.664 ns, mean 2.991 ns, skew 0.941 ns
     slow SRAM clock pins: 2.663 to 3.185 ns
     slow clock-pin slew at most 0.073 ns (u_tree/gen_lane\[4\].u_lane/error_im\[3\]$_DFF_P_/CLK)
     fast registers: insertion 1.212 to 1.621 ns, mean 1.344 ns, skew 0.408 ns
     level loop class          sinks gates    slow mean/skew/gate means    fast mean/skew/gate means
     u_e1_gate                   216     6    2.873  0.135        0.129    1.260  0.079        0.065
     u_e2_gate                   648     6    2.884  0.202        0.099    1.269  0.089        0.047
     u_s1_gate                   825     1    2.935  0.144        0.000    1.298  0.084        0.000
     u_history_gate              144     1    2.837  0.149        0.000    1.251  0.088        0.000
     u_bank_gate                 924     2    3.605  0.117        0.075    1.585  0.065        0.028
     slow level loop: 1833 registers without the banks, mean 2.902 ns, skew 0.263 ns; 924 bank registers, mean 3.605 ns, skew 0.117 ns (limit 0.150 ns)
   FAIL clock clk: level loop registers without the banks see 0.263 ns of skew at slow, over 0.150 ns (earliest 2.779 ns behind u_tree/u_survivors/u_history_gate/u_cell, latest 3.042 ns behind u_tree/u_sorter/u_s1_gate/u_cell)
     talking pairs at slow: 8368 register D pins and SRAM inputs reached from registers, 1 over their limit, the widest:
       0.318 ns (+0.018) u_level_buffer/g_macro\[1\].u_sram/u_macro/B_CLK at 2.663 ns -> u_tree/u_reader/row\[49\]$_DFF_P_/D at 2.981 ns
   FAIL clock clk: 1 capture pins see more skew than their limit at slow from a register that talks to them, widest 0.318 ns (u_level_buffer/g_macro\[1\].u_sram/u_macro/B_CLK -> u_tree/u_reader/row\[49\]$_DFF_P_/D)

The loop's gate means now lie within 0.129 ns (E1) and 0.099 ns (E2) of each other, and the four
classes' means within 0.098 ns, 2.837 to 2.935 ns (r21's layout: 0.495 ns of loop skew). The
0.263 ns is the spread inside the gates' own trees: E2's 648 registers over 0.202 ns, the
histories' over 0.149 ns and the sorter's over 0.144 ns. The one capture pin over the talking-skew
limit is the reader's ``row[49]``, whose leaf buffer the ECO kept (0.184 ns of clock-pin slew
without it), 0.018 ns over against level macro L1's read clock. At the tree stage the same report
read 0.281 ns of loop skew and 199 capture pins over (the ECO's talk step took them back). The
tree stage put in 1,235 hold buffers (r20 889, r21 1,022), and mean insertion over the ``clk``
registers is 2.991 ns at slow (r20 2.854 ns).

Own checks
----------

Every own check but the clock report passed: floorplan and scan targets, pin order, scan shift
through all eight chains, TopMetal2 (no shape), the proofs, the four-state run, and the Liberty
models against the block:

.. code-block:: text

   slow: setup: 483 ports compared, largest difference -9.8 ps at lvl_data[36]
         hold: 483 ports compared, largest difference -11.1 ps at lvl_data[33]
   PASS slow
   fast: setup: 483 ports compared, largest difference -5.7 ps at pass_in_data[118]
         hold: 483 ports compared, largest difference -6.5 ps at pass_out_data[45]
   PASS fast

After ``make signoff``, in r22's build at 8 threads, ``make check-handoff-sdc`` held each hand-off
SDC to the block's own SDC of its mode on the flat routed block (exit 0), and ``make handoff`` found
every view up to date (exit 0):

.. code-block:: text

   func slow: 1038 port figures compared, largest difference -0.04 ps at paddr[2] hold; 32 untimed under both
   shift slow: 1056 port figures compared, largest difference -0.04 ps at paddr[2] hold; 14 untimed under both
   func fast: 1038 port figures compared, largest difference -0.05 ps at llr_data[0] hold; 32 untimed under both
   shift fast: 1056 port figures compared, largest difference +0.05 ps at scan_en hold; 14 untimed under both

``make check-liberty`` run again after it repeated the figures above (exit 0).

Sign-off
--------

The sign-off run of ``make signoff`` ended ``SIGNOFF FAIL`` and wrote ``runs/signoff.csv``:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed, 300 s
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_list_path/u_llr_buffer/u_macro/B_DOUT[10] 79.21 fF (at most 64), u_list_path/u_llr_buffer/u_macro/B_DOUT[11] 74.78 fF (at most 64)
           (the same two pins at typical, 71.1 and 67.14 fF, and in shift)
   OPEN  slack        41 of 42 items passed, 301 s
           fail setup/func/slow_1p08V_125C: -0.020049 ns (at least 0), u_tree/u_sorter/child_largest[12]$_DFF_P_/Q to u_tree/u_survivors/gen_bank[0].bank_path[127]$_DFF_P_/D; 1 of 17105 endpoints miss, by 0.02005 ns in all
   SIGNOFF FAIL greenshank_eq (not signed off): 26 passed; failed: electrical; open: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

The run read the pending list of b0cd6ca, whose setup row still held r20's figures and whose own
rows held r21's; the release commit renews their text from this run and keeps their keys, and adds
a row for the two macro pins. Every other check passed: hold at every corner and mode, clock-pin
slew, port skew, DRC, LVS, routing, antennas, IR drop, power, the bench, coverage and mutants
among them.

Figures (sign-off, run r22)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================================  ==================================================
Figure                               r22
===================================  ==================================================
setup, slow corner, ``func``         -0.020 ns, 1 of 17,105 endpoints, from the sorter's
                                     ``child_largest[12]`` to the banks' ``bank_path[127]``
                                     (r20: -0.360 ns, 27 endpoints, 2.177 ns in all)
setup, typical and fast              +2.291 ns and +2.995 ns
hold, every corner and mode          +0.031 ns worst (fast corner, a level macro input)
clock-pin slew, typical              50.2 ps at most
port skew, ``clk`` at slow           0.152 ns in ``func`` (at most 0.5)
slew                                 no pin over at any corner; worst at slow 0.569 ns
                                     (list macro C0 ``A_DIN[43]``, limit 0.595 ns)
capacitance                          the LLR buffer macro's ``B_DOUT[10]`` and ``[11]``
                                     over at slow (79.2 and 74.8 fF) and typical (71.1 and
                                     67.1 fF), limit 64 fF; none over at fast
routing, antennas, DRC, LVS          0 violations, 0 nets, 0 markers (590 rules), 11 of 11
placement utilization                52.9% by the sign-off command (cells and macros over
                                     the core, filler aside)
cells                                112,426 logic cells (122,339 with buffers and ties),
                                     8,314 registers, 143,201 placed
power (typical, workload)            97.40 mW (internal 59.53, switching 37.84, leakage
                                     0.03; clock network 25.41, registers 24.21,
                                     combinational 37.52, SRAM macros 10.26)
static IR drop                       VDD 0.318% (3.81 mV), VSS 0.282% (3.39 mV)
bench, coverage, mutants             16 of 16, 100% lines and branches, 28 of 30 and
                                     19 of 20 (the same three survivors as r20)
===================================  ==================================================

.. figure:: r22_routed_layout.png
   :width: 600

   Final layout of run r22.

Release run
-----------

``signoff run signoff/greenshank_eq.toml --release --out build/signoff_release`` in r22's build,
after ``make signoff``, from 18:50:58 to 19:04:54 UTC, beside ``make check-handoff-sdc`` and the
ECO of another build (the longest check, DRC, took 828 s):

.. code-block:: text

   FAIL  electrical   15 of 19 items passed, 298 s
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_list_path/u_llr_buffer/u_macro/B_DOUT[10] 79.21 fF (at most 64), u_list_path/u_llr_buffer/u_macro/B_DOUT[11] 74.78 fF (at most 64)
           (and the same three other items as in the sign-off run above)
   FAIL  slack        41 of 42 items passed, 299 s
           fail setup/func/slow_1p08V_125C: -0.020049 ns (at least 0), u_tree/u_sorter/child_largest[12]$_DFF_P_/Q to u_tree/u_survivors/gen_bank[0].bank_path[127]$_DFF_P_/D; 1 of 17105 endpoints miss, by 0.02005 ns in all
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL greenshank_eq (not signed off): 27 passed; failed: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults

The release bars allow nothing open, so setup fails there as well as the two macro pins. Every
other check passes, the record check among them (``runs/signoff.csv`` agrees with this run).

A fourth ECO pass, measured on this run's database
--------------------------------------------------

A copy of ``flow/eco_pass.tcl`` with four passes at most ran at 4 threads on a copy of r22's
``8_2_eco_pass3.odb`` (``ECO_PASS=4``, then ``ECO_PASS=5`` to time it). Its extraction of pass 3
repeated the 8-thread figures to the last digit. Pass 4 resized one cell, routed two nets again
(0 violations, 0 antenna nets), and read on its own extraction:

.. code-block:: text

   ECO pass 4: slow setup 0.023 ns (+0.043 ns), TNS 0.000 ns, 0 failing; hold 0.099 ns slow, 0.031 ns fast, 0 failing; cells repaired: 1 (1 resized, 0 added, 0 with swapped pins); 14 electrical violators; routed in its own session

Finish and sign-off were not run on that database.

What was not done
-----------------

* No ECO beyond the flow's three passes went into release 1.2's layout.
* The loop's registers spread over 0.263 ns inside their gates' trees; nothing in the flow yet
  balances the registers below a loop gate.
* The LLR buffer macro's two outputs over their load limit were not buffered in this run.
