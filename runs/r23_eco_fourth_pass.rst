r23: the ECO with a fourth pass and buffered macro outputs, on r22's layout
==========================================================================

Release 1.2 (r22) missed setup by 0.020 ns at one endpoint, after the ECO's third pass had still
gained 0.063 ns and stopped at the limit of three passes, and it failed the sign-off command's
electrical check on two outputs of the LLR buffer macro over their load limit, which the ECO
could not reach. Two changes to the ECO (commits 564c1a9 and 5bc1f51, merged into main after the
release):

* at most four passes, in place of three;
* a macro output over its load limit gets a ``sg13g2_buf_8`` at the pin, which takes over the
  pin's net; legalization then takes it out of the macro's halo.

What ran
--------

``make signoff THREADS=8`` in a fresh clone of commit 5bc1f51, in a build folder that holds copies
of r22's databases, logs, reports and stamps up to the antenna stage. Every stamp up to the antenna
stage matched (the two commits change only ``flow/eco.tcl`` and ``flow/eco_pass.tcl``, which the
ECO stage alone reads), so the ECO, finish, own checks and sign-off ran anew and nothing before
them. The stages before the ECO are r22's: a ``make signoff`` of main from an empty build folder
would run them identically at 8 threads, but this run is not one and no release comes from it. The
ECO started at 18:50:54 UTC, beside r22's release run, ``make check-handoff-sdc`` and a CI run on
another clone. (A first start with the macro buffer in ``flow/route_repair.tcl`` changed the
global-route stage's inputs and was stopped within a minute; the procedure moved into
``flow/eco.tcl``.)

The ECO's passes
----------------

Pass 1 ran as in r22 but for the two macro outputs (33 drivers sized up or buffered, 5 of them
buffered, against r22's 31 and 3; 605 cells repaired against 603). Its talk step and loop stages
read as in r22. Each later pass timed the one before on that pass's own extraction
(``reports/8_2_eco_passes.rpt``):

.. code-block:: text

   ECO pass 1: slow setup -0.334 ns (+1.283 ns), TNS -2.421 ns, 31 failing; hold 0.098 ns slow, 0.021 ns fast, 0 failing; cells repaired: 605 (153 resized, 421 added, 31 with swapped pins); 12 electrical violators; routed in its own session
   ECO pass 2: slow setup -0.093 ns (+0.241 ns), TNS -0.144 ns, 2 failing; hold 0.101 ns slow, 0.031 ns fast, 0 failing; cells repaired: 46 (44 resized, 2 added, 0 with swapped pins); 12 electrical violators; routed in its own session
   ECO pass 3: slow setup -0.043 ns (+0.050 ns), TNS -0.043 ns, 1 failing; hold 0.101 ns slow, 0.031 ns fast, 0 failing; cells repaired: 3 (3 resized, 0 added, 0 with swapped pins); 12 electrical violators; routed in its own session
   ECO pass 4: slow setup 0.010 ns (+0.053 ns), TNS 0.000 ns, 0 failing; hold 0.101 ns slow, 0.031 ns fast, 0 failing; cells repaired: 14 (14 resized, 0 added, 0 with swapped pins); 12 electrical violators; routed in its own session
   pass 4 kept as 8_2_eco.odb

The 12 electrical violators are drivers over a fanout of 8 in the ECO's report, as in r22; the two
macro outputs are no longer among them. Pass times 27.0, 10.8, 10.4 and 10.3 min, and 1.9 min for
the session that timed pass 4 and kept it. Every route was clean in its first session.

Level loop by stage
-------------------

``make stage-table TABLE_STAGE=9_final`` (8 threads) in r23's build after the run:

=================  ======  ======  ======  ======  =======  ======
database           E1      E2      E2>S1   S2      loop     banks
=================  ======  ======  ======  ======  =======  ======
r23 final          +0.022  +0.020  +0.046  +0.010  +0.099   +0.016
r22 final          +0.025  +0.030  +0.023  +0.025  +0.103   -0.020
=================  ======  ======  ======  ======  =======  ======

Own checks and the clock report
-------------------------------

Every own check but the clock report passed (the Liberty models within 20 ps at both corners). The
clock report fails as on r22's layout: the loop's spread is 0.263 ns again (the latest loop
register at 3.041 ns against 3.042, the banks' spread 0.118 against 0.117 ns), and the same capture
pin is over:

.. code-block:: text

   slow level loop: 1833 registers without the banks, mean 2.902 ns, skew 0.263 ns; 924 bank registers, mean 3.605 ns, skew 0.118 ns (limit 0.150 ns)
   FAIL clock clk: level loop registers without the banks see 0.263 ns of skew at slow, over 0.150 ns (earliest 2.779 ns behind u_tree/u_survivors/u_history_gate/u_cell, latest 3.041 ns behind u_tree/u_sorter/u_s1_gate/u_cell)
   FAIL clock clk: 1 capture pins see more skew than their limit at slow from a register that talks to them, widest 0.318 ns (u_level_buffer/g_macro\[1\].u_sram/u_macro/B_CLK -> u_tree/u_reader/row\[49\]$_DFF_P_/D)

Sign-off
--------

The run's sign-off read the pending list and ``runs/signoff.csv`` of commit b0cd6ca (r20's
figures), and was run without ``--record``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 307 s
   FAIL  slack        42 of 43 items passed, 308 s
           fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row greenshank_eq:slack:setup/func/slow_1p08V_125C: remove the row
   FAIL  record       16 of 17 items passed, 0 s
           fail setup_slack_ns: 0.010389, recorded as -0.36045 (within 0.174)
   SIGNOFF FAIL greenshank_eq (not signed off): 27 passed; failed: slack, record; not applicable: lock, frozen, rebuilt, levels, faults

Setup is met at every corner and mode: +0.010 ns at the slow corner, from the sorter's
``child_largest[0]`` to the survivors' ``e1_history[75]`` (S2), +2.291 ns at typical and
+2.996 ns at fast; hold +0.031 ns. No pin is over a slew, capacitance or fanout limit (the worst
load at slow is a hold buffer's, 290.4 fF against 300 fF). DRC, LVS, routing, antennas, IR drop
(0.318%), power (97.40 mW), the bench, coverage and mutants pass as in r22. The two failures are
of the inputs, not the layout: the pending row for setup, under which nothing fails any more, and
the recorded figures of r20. With the pending list of main (the two own clock-report rows alone)
and a record of this run, nothing that the sign-off command checks would fail on this layout; that
combination was not run.

Main's pending list drops the rows for setup and for the macro outputs' load, and keeps the own
clock-report rows. A ``make signoff`` of main from an empty build folder has not run; at 8 threads
its stages up to the antenna stage would repeat r22's, and its ECO this run's.
