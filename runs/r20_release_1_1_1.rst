r20: release 1.1.1, one make signoff of the current flow from an empty build folder
===================================================================================

Release 1.1 (run r17) left three items open: setup at the slow corner, the own clock report's
talking-skew limit (275 capture pins over 0.3 ns) and two list-macro input pins over their slew
limit. Runs r16 and r18 measured the flow changes since then on layouts stitched from several
builds (the tree stage keeps clock cells on their side of the macros; Metal5 edge strips over the
SRAMs; the ECO balances registers that talk on the extracted routes, sizes drivers near a limit and
buffers those with no stronger variant; a second route session in every routing stage). r20 is the
one full ``make signoff`` of that flow, and the run of record for release 1.1.1.

What ran
--------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit 907ac81, with an empty
build folder (a link to a new folder under ``/var/cache``),
from 03:01:24 to 06:59:05 UTC (``/usr/bin/time``: 3:57:41, peak resident memory 11.3 GB, exit
status 0). The machine also ran ``bash .ci/run`` on another clone during the tree stage and the
first half of global route, which made those two stages slower than in r17 (their results are not
affected: the stages repeat exactly at a pinned thread count, below).

r20 repeated run r18 where their flows are the same: the tree stage (5,662, 458 and 448 talking
pairs over 0.26 ns in three rounds, 75 clock buffers, 889 hold buffers, setup -0.376 ns, hold
+0.040 ns), global route (-0.532 ns, TNS -142.3 ns), detailed route (0 violations in 6 iterations),
the antenna stage (73 route violations, clean in a second session) and the ECO of e0fcdd9 at 8
threads on r18's antenna database (345 new or resized cells, 747 nets, 25 hold buffers, the same
DRT-1231). The final layout picture is the same file, byte for byte, as that of r18's 8-thread ECO,
and the sign-off figures below equal those that r18's partial sign-off read on it.

=======================  ==========  =====================================================
Stage                    Time        Result
=======================  ==========  =====================================================
synthesis to stitching   14.8 min    utilization 49.6% at stitching (target 52%, check allows
                                     three points under); seven ``clk`` chains of 1,177 flops
                                     and the ``pclk`` chain of 75
tree                     10.2 min    setup -0.376 ns (TNS -39.8 ns), hold +0.040 ns; 75 clock
                                     buffers for registers that talk; 889 hold buffers
global route             28.9 min    0 overflow; setup -0.532 ns (TNS -142.3 ns), hold
                                     +0.046 ns; 192 hold buffers
detailed route           31.5 min    0 violations after 6 iterations
antennas                 20.6 min    15 nets before, 0 after one repair round; the route kept
                         + 15.8 min  73 violations, and its second session ended with 0
ECO                      52.9 min    before, by its own extraction: setup -0.858 ns, hold
                         + 8.9 min   +0.049 ns (slow) and -0.042 ns (fast); 68 pins near a
                                     limit, 34 drivers sized up or buffered; 49 weak drivers
                                     buffered; 136 clock buffers for registers that talk, 11
                                     late clock pins moved off their leaf buffers; 25 hold
                                     buffers. Its route stopped on DRT-1231 at list macro C1's
                                     ``A_DIN[54]`` and kept 1,134 violations; its second
                                     session ended with 0
finish and GDS           2.9 min     GDS written
own checks, sign-off     51 min      see below
=======================  ==========  =====================================================

The ECO writes its own figures after the repair only when its first route passes, so this run has
no ECO "after" figures; the sign-off figures below take their place.

Own checks
----------

Every own check passed, and ``make signoff`` exited 0:

* floorplan and scan targets (utilization 49.6%), pin order (every group on its edge, layer and
  pitch, in order), scan shift through all eight chains, TopMetal2 (no shape), the proofs
  (``eq_tree_hold`` cut, full and cover, ``eq_tree_schedule`` prove and cover, ``eq_pass_through``
  unit and top), the four-state run (two seeds), and the Liberty models against the block (``make
  check-liberty``, which also builds the hand-off views):

  .. code-block:: text

     slow: setup: 483 ports compared, largest difference -7.8 ps at lvl_valid
           hold: 483 ports compared, largest difference -8.3 ps at lvl_data[80]
     PASS slow
     fast: setup: 483 ports compared, largest difference +4.7 ps at pass_out_data[0]
           hold: 483 ports compared, largest difference -6.3 ps at pass_out_data[0]
     PASS fast

* The clock report (``make clock-report`` on the final database) passed:

  .. code-block:: text

     clock clk: 8239 registers, 14 SRAM clock pins, 73 clock gates, 3363 buffers and inverters
       slow registers: insertion 2.557 to 3.736 ns, mean 2.854 ns, skew 1.180 ns
       slow SRAM clock pins: 2.543 to 2.802 ns
       slow clock-pin slew at most 0.061 ns
       fast registers: insertion 1.146 to 1.649 ns, mean 1.275 ns, skew 0.503 ns
       talking pairs at slow: 8368 register D pins and SRAM inputs reached from registers, 0 over their limit, the widest:
         0.264 ns (-0.036) u_tree/gen_lane\[3\].u_lane/level_threshold_minus4\[5\]$_DFF_P_ at 2.820 ns -> u_tree/gen_lane\[3\].u_lane/magnitude\[3\]$_DFF_P_/D at 2.557 ns
     clock pclk: 75 registers, 0 SRAM clock pins, 3 clock gates, 35 buffers and inverters
       slow registers: insertion 0.815 to 0.919 ns, mean 0.879 ns, skew 0.104 ns
     clock report: pass

  The latest ``clk`` registers are the survivor banks' (group means 3.659 and 3.681 ns, their
  deliberate delay). The list writer's info gates, 1.968 ns late against their holding registers
  in r17, read group means of 2.804 and 2.808 ns.

After ``make signoff`` and the release run, the clone was brought to commit 237e3ca, which adds
``make check-handoff-sdc`` and shares the Liberty check's scripts with it (own checks only; every
stage's stamp still matched, so nothing was rebuilt). In r20's build, at 8 threads, ``make
handoff`` found every view up to date (exit 0), ``make check-liberty`` repeated the figures above
(exit 0), and ``make check-handoff-sdc`` held each hand-off SDC to the block's own SDC of its mode
on the flat routed block (exit 0; the script called directly at 4 threads before gave the same):

.. code-block:: text

   func slow: 1038 port figures compared, largest difference +0.03 ps at pass_in_data[13] setup; 32 untimed under both
   func fast: 1038 port figures compared, largest difference -0.04 ps at pwdata[12] setup; 32 untimed under both
   shift slow: 1056 port figures compared, largest difference -0.03 ps at llr_data[12] setup; 14 untimed under both
   shift fast: 1056 port figures compared, largest difference +0.04 ps at prdata[26] setup; 14 untimed under both

Sign-off
--------

The sign-off run of ``make signoff`` ended ``SIGNOFF OPEN`` and wrote ``runs/signoff.csv``:

.. code-block:: text

   OPEN  slack        41 of 42 items passed, 404 s
           fail setup/func/slow_1p08V_125C: -0.36045 ns (at least 0), u_tree/u_sorter/child_largest[0]$_DFF_P_/Q to u_tree/u_survivors/e1_history[123]$_SDFF_PP0_/D; 27 of 17105 endpoints miss, by 2.177 ns in all
   SIGNOFF OPEN greenshank_eq (not signed off): 27 passed; open: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other item passed, electrical and clocks among them (r17: open on electrical). The failing
setup endpoints are the survivors' S2 register ``e1_history[123]`` (-0.360 ns) and ``[124]``
(-0.183 ns), the sorter's S1 register ``no_greater[164]`` (-0.288 ns), the banks'
``bank_path[200]`` (-0.213 and -0.197 ns), lane 4's E1 register ``error_im[17]`` (-0.154 ns) and
their neighbours (from sign-off's slow setup report and the stage table below).

Figures (sign-off, run r20)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================================  ==================================================
Figure                               r20
===================================  ==================================================
setup, slow corner, ``func``         -0.360 ns, 27 of 17,105 endpoints, 2.177 ns in all
                                     (r17: -0.368 ns, 12, 1.2 ns)
setup, typical and fast              +2.407 ns and +3.053 ns
hold, every corner and mode          +0.028 ns worst (fast corner)
clock-pin slew, typical              39.5 ps at most
slew, capacitance, fanout            no pin over at any corner; worst slew at slow 0.523 ns
                                     (level macro L3 ``A_DIN[9]``, limit 0.595 ns)
port skew, ``clk`` at slow           0.239 ns (at most 0.5)
routing, antennas, DRC, LVS          0 violations, 0 nets, 0 markers (590 rules), 11 of 11
placement utilization                52.6% by the sign-off command (cells and macros over
                                     the core, filler aside)
cells                                112,426 logic cells (122,339 with buffers and ties),
                                     8,314 registers
power (typical, workload)            96.38 mW (internal 59.23, switching 37.12, leakage
                                     0.03; clock network 24.99, registers 24.19,
                                     combinational 36.93, SRAM macros 10.26)
static IR drop                       VDD 0.325% (3.90 mV), VSS 0.331% (3.97 mV)
bench, coverage, mutants             16 of 16, 100% lines and branches, 28 of 30 and
                                     19 of 20
===================================  ==================================================

Level loop at sign-off
~~~~~~~~~~~~~~~~~~~~~~

``scripts/stage_table.tcl`` with ``TABLE_STAGE=9_final`` on r20's final database (the clock
report's slow SPEF):

.. code-block:: text

   stage      registers   worst_ns    failing
   E1               216     -0.154          3
   E2               648      0.157          0
   E3                 0 no register
   S1               825     -0.288          2
   S2               144     -0.360          4
   banks            924     -0.213         18
   broadcast       2580      1.310          0
   parents          114      2.196          0
   E2>S1                    -0.288
   parents>S1               -0.234
   loop                     -0.645

   stage     slack   launch  capture    crpr   setup   clk_q   cells   wires  derate drt_data   hold hold_ns   scan  n_cells longest_um
   E1      -0.1537   2.8315   2.6714  0.0632  0.3670  0.4173  7.5697  0.1379  0.5991  0.3869      0  0.0000 0.1796       33      740.2
   E2       0.1569   2.8847   2.6524  0.2026  0.3488  0.5394  7.3119  0.0483  0.4505  0.3762      0  0.0000 0.2607       38      177.1
   S1      -0.2876   2.9461   2.6424  0.0632  0.3284  0.4187 16.2947  0.1353  1.0184  0.8023      0  0.0000 0.1742       65      375.1
   S2      -0.3605   2.9326   2.6551  0.0632  0.3507  0.5237  7.5930  0.1138  0.6081  0.3919      0  0.0000 0.2101       30      520.6
   banks   -0.2127   2.9326   3.4723  0.0632  0.3762  0.5237  8.2095  0.1413  0.6818  0.4226      0  0.0000 0.2400       31      560.3

With the same script, the loop's four stages read -1.420 ns at placement (ideal clocks), -1.430 ns
after the tree and -1.951 ns on the global routes (r17: -1.420, -1.430 and -2.046 ns). At sign-off
the loop's four stages miss by 0.645 ns together (r17: 0.582 ns; r12: 2.018 ns over five). The
slack moved between the stages: E1 gained 0.214 ns and S2 lost 0.094 ns, and the two-cycle path
from E2 to S1 went from +0.028 to -0.288 ns. In each worst path the launch clock comes 0.16 to
0.30 ns after the capture clock (launch 2.83 to 2.95 ns, capture 2.64 to 2.67 ns), and cells and
derate make up the rest (S1 16.3 ns of cells and 1.02 ns of derate over its two cycles; E1 and S2
7.6 ns and 0.6 ns each). No run separated the share of the ECO's talking-skew buffers and moved
pins in this shift.

.. figure:: r20_routed_layout.png
   :width: 600

   Final layout of run r20 (the same file, byte for byte, as r18's 8-thread ECO picture).

Release run
-----------

``signoff run signoff/greenshank_eq.toml --release --out build/signoff_release`` in r20's build,
after ``make signoff``, with no other sign-off run on the machine, from 07:04 to 07:27 UTC (the
longest check, DRC, took 1,248 s):

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 393 s
           fail setup/func/slow_1p08V_125C: -0.36045 ns (at least 0), u_tree/u_sorter/child_largest[0]$_DFF_P_/Q to u_tree/u_survivors/e1_history[123]$_SDFF_PP0_/D; 27 of 17105 endpoints miss, by 2.177 ns in all
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL greenshank_eq (not signed off): 28 passed; failed: slack; not applicable: lock, frozen, rebuilt, levels, faults

The release bars allow nothing open, so the pending setup item fails there. Every other check
passes, the record check among them (``runs/signoff.csv`` agrees with this run). The run read the
pending row's text of commit 907ac81 (r17's figures); the release commit renews that text to r20's
figures and keeps its key.

What was not done
-----------------

* No setup repair beyond the flow's own was tried on this layout.
* The cause of DRT-1231 at C1's ``A_DIN[54]`` in the ECO's first route was not found; the second
  session clears it.
