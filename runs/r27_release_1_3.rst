r27: release 1.3, one make signoff of main from an empty build folder, signed off
=================================================================================

Release 1.3 mends the clock-domain handshakes, whose receivers copied a request that had waited
through their reset (commit 20ae7d5), and lets the RTL's assertions rest in scan shift and capture
(commits 6575a59 and ca496b5, outside the netlist). The own checks were tightened: the floorplan
check holds the core to 2257 um, and pairs across the survivor banks are judged on their skew less
the banks' measured offset (commit b0bfa28). Runs r25 and r26 signed off with these changes but
failed the clock report, and the ECO's second pass now trims the loop's delay buffers on the first
pass's routes (commit 3a9da48). r27 is the run of record for release 1.3.

What ran
--------

``/usr/bin/time -v make antenna THREADS=8`` in a fresh clone of commit ca496b5 with an empty build
folder (a link to a new folder under ``/var/cache``), from 15:32 to 17:02 UTC (1 h 30 min). The
clone was then moved on to commit 3a9da48, whose changes since ca496b5 are the bench and the ECO's
second pass, and ``/usr/bin/time -v make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on in the
same build from 17:02 to 18:51 UTC (1 h 49 min; peak resident memory of one process 10.6 GB). No
stage up to the antenna stage has an input that changed between the two commits, so ``make
signoff`` went on from the ECO. It exited with status 0. No stage read anything from another
build.

Synthesis gives the netlist of r25 (the same text once Yosys's source-line attributes are taken
out), and every stage up to the antenna stage repeats r25's figures.

=======================  ==========  =====================================================
Stage                    Time        Result
=======================  ==========  =====================================================
synthesis to stitching   10 min      as r25: seven ``clk`` chains of 1,177 and 1,178 flops
                                     and the ``pclk`` chain of 76; the floorplan check
                                     passes (core 2839.7 um wide, 49.9%)
tree                     8.9 min     as r25: setup -0.275 ns
global route             20.6 min    as r25: 0 overflow; setup -0.680 ns (TNS -171.0 ns)
detailed route           24.6 min    0 violations
antennas                 24.4 min    0 nets after three repair rounds
ECO                      73.4 min    pass 1 34.3 min, pass 2 18.6 min, pass 3 10.1 min,
                                     pass 4 8.5 min, and a session of 1.9 min that timed
                                     pass 4 and kept it
finish                   1.7 min     GDS written
own checks and sign-off  36 min      all pass; ``SIGNOFF PASS``
=======================  ==========  =====================================================

The ECO
-------

The first pass runs as in r26: the loop window from 2.999 to 3.119 ns with 375 buffers ahead of
early registers and 28 leaf buffers passed, 174 clock buffers for registers that talk, and setup
-0.081 ns on its own extraction. The second pass read the first pass's routes:

.. code-block:: text

   loop trim: window 2.995 to 3.115 ns, 305 delay buffers
   loop trim: u_tree/u_sorter/eco_loop_delay61416 from 3.160 ns, passed: about 3.053 to 3.053 ns
   ECO pass 2: slow setup -0.006 ns (+0.075 ns), TNS -0.006 ns, 1 failing; hold 0.113 ns slow, 0.031 ns fast
   ECO pass 3: slow setup 0.023 ns (+0.029 ns), TNS 0.000 ns, 0 failing; hold 0.113 ns slow, 0.031 ns fast
   ECO pass 4: slow setup 0.023 ns (+0.000 ns), TNS 0.000 ns, 0 failing; hold 0.113 ns slow, 0.031 ns fast
   ECO: pass 4 kept as 8_2_eco.odb

A copy of r26's build from its first pass had run the same second pass, at the same commit's ECO and
8 threads, beside r27, and read the same figures.

Own checks
----------

Every own check passed: floorplan and pin order, the scan shift of all eight chains, no shape on
TopMetal2, the proofs, the four-state run, the Liberty models within 20 ps (worst -10.8 ps at slow,
-6.3 ps at fast), and the clock report:

.. code-block:: text

   slow level loop: 1833 registers without the banks, mean 2.914 ns, skew 0.127 ns; 924 bank registers,
     mean 3.621 ns, skew 0.078 ns (limit 0.150 ns)
   banks' clock offset at slow: 0.706 ns over the rest of the level loop (3.621 against 2.914 ns)
   talking pairs at slow: 8369 register D pins and SRAM inputs reached from registers, 0 over their
     limit of 0.3 ns either way, the widest:
     0.281 ns (-0.019) u_tree/u_survivors/s_metric[41] at 2.683 ns -> u_tree/u_sorter/child_metric[166]/D at 2.964 ns
   clock report: pass

Sign-off
--------

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed   (28 of 30, 19 of 20 control; the same three survivors as r24)
   PASS  slack        42 of 42 items passed (setup +0.023 ns slow, hold +0.031 ns fast)
   PASS  clocks       16 of 16 items passed (clock-pin slew at typical 62.6 ps)
   PASS  electrical   19 of 19 items passed
   PASS  ir           2 of 2 items passed   (0.297% VDD, 0.276% VSS at 99.94 mW)
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS greenshank_eq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The worst setup path runs from the sorter's ``child_largest[17]`` into bank 1's ``bank_path[49]``,
as in r24. After the run, ``make check-handoff-sdc``, ``make handoff``, ``make pin-tables`` and
``signoff run --release`` ran in the same build (see the README).

Not checked
-----------

DRC ran the kit's main rules only (``extra_rules = false``). The second pass places the trimmed
registers from the leaf buffer's input arrival and their own wire, without an estimate of the
moved pins; only the third pass's extraction reads them, and there they met the window.
