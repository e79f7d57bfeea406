r16: clock cells kept on their side of the SRAM macros
======================================================

Run r14's own clock report found the list writer's registers clocked 2.0 ns after the holding
registers that feed them once routed (0.55 ns after the tree), and r15's found 275 capture pins
over the 0.3 ns talking-skew limit, the widest 1.968 ns at the same registers. This run finds the
cause and measures a fix at global route.

Cause
-----

An SRAM macro blocks Metal1 to Metal4, the only layers with vertical tracks, so a net between a
cell above a macro and one below it, both within the macro's width, is routed round the macro's
end. The tree stage times its nets on straight estimates and does not see that. On r14's final
database the list writer's info gate ``g_macro[1].u_info_gate`` (an ``sg13g2_slgcp_1``) drives
0.266 pF at 1.675 ns of slew; its net runs from the gate at (330.2, 132.3) um in the channel
between the list macros, east to x = 835 um round list macro C1 and back to the gate's tree
buffer at (323.0, 257.0) um north of C1 (read from r14's final DEF).

The tree stage places each clock gate on a register near the centre of its group, here north of C1
with 14 of its 16 registers. A diagnostic run of the tree stage on r15's stitched database (the
flow of e2a71ff with positions printed) showed the gates placed north of C1 at y = 232.7 and
236.0 um, then over C1 itself at y = 189.0 and 192.8 um before the first legalization (between the
two come the tree builder's call and the stage's buffer insertions, and no step of the stage moves a
gate, so most likely the builder moved them), and in the channel after it (y = 132.3 and 136.1 um),
while every buffer of their trees stayed north of C1. A count of clock
nets whose driver and a load lie on opposite sides of a macro, both within its width, reads 16
such nets as the builder leaves them and 19 after that legalization; the three new ones are the
info gates' two gated nets and their common input net (654 to 697 um of detour each). The other 16
are the builder's: the list channel's repeaters (by design), and branches of lanes 1, 4 and 5, the
reader's capture tree and three delay buffers across the level macros of row N2.

Change
------

``flow/macro_side.tcl`` (commit d5bf3af, kept out of release 1.1 and merged after its tag), used by
the tree stage for both of its legalizations:
each clock cell (clock gate, or buffer, inverter or delay cell driving a clock net) keeps the side
of the macros where it stood before legalizing, or, where the builder left it over a macro, the
side where the pins of its clock nets lie on average. A cell that the legaliser moves across a
macro is set back on a free site of its own side, held there while the legaliser moves the cells
under it, and released. The stage prints the crossing count before and after. The clock report
also counts the capture pins over the talking-skew limit by clock group.

What ran
--------

The tree stage and global route of commit d5bf3af at 6 threads, from r15's stitched database,
beside r15 (which ran both at 8 threads without the change). The thread counts differ, so part of
the timing difference may be the thread count's. r17, release 1.1's run, repeated r15 to the last
digit, so r15's columns are release 1.1's. ``make clock-report`` and ``make stage-table`` read
both global-route databases with the same scripts.

=============================================  ======================  ======================
Figure at global route (slow corner)           r15 (without)           r16 (with)
=============================================  ======================  ======================
clock nets across a macro, after the tree      19                      16
info gates' registers, mean clock arrival      4.012 and 3.731 ns      2.727 and 2.725 ns
``clk`` registers, spread                      1.746 ns                1.196 ns
capture pins over the talking-skew limit       398                     236
widest talking pair                            1.709 ns                0.463 ns
setup after the global-route repair            -0.544 ns (TNS -141.3)  -0.495 ns (TNS -131.0)
hold after the global-route repair             +0.033 ns               +0.032 ns
loop, four stages                              -2.046 ns               -1.922 ns
=============================================  ======================  ======================

The tree stage itself read the same setup with and without the change (-0.376 ns, TNS -39.8 ns),
as expected from its straight estimates. The capture pins still over at global route with the
change, by clock group of the capturing register: the sorter's S1 registers 98, lane 3's E2 73,
lane 4's E1 23, SRAM clock pins 18, lane 4's broadcast registers 13, and 11 others (r15: S1 183,
lane 3's E2 88, ungated 34, lane 4's E1 23, SRAM 18, info registers 32, LLR unit 20).

After global route
------------------

The same build went on at 6 threads through detailed route, the antenna stage and the ECO, with
the flow of commit d5bf3af. It did not reach a clean route:

* Detailed routing ended with 1 violation, a Metal5 short between ``VSS`` and a signal net at
  (309.2, 1371.5) um, 3 um inside the lower edge of level macro L2. The stage stops on any violation, and the
  flow has no second session for this stage, so its database was taken on as it was.
* The antenna stage repaired every antenna but left 84 routing violations, and its route run
  again in a new session left 1.
* The ECO, started from that database, left 2 violations, and its route run again left 1.

So r16 has no final layout, and sign-off did not read it. Whether the change or the thread count
causes the short was not found; r15 and r17 routed clean at 8 threads without the change. The own
clock report on the ECO's last database (its routes extracted, the 1 to 2 violations in it), against
r15's final database:

=============================================  ======================  ======================
Figure after the ECO (slow corner)             r15 (final)             r16 (ECO, not clean)
=============================================  ======================  ======================
worst setup slack, clock report's timer        -0.368 ns               -0.367 ns
info gates' registers, mean clock arrival      4.357 and 4.339 ns      2.780 and 2.793 ns
``clk`` registers, spread (slow / fast)        2.019 / 0.778 ns        1.196 / 0.509 ns
capture pins over the talking-skew limit       275                     176
widest talking pair                            1.968 ns                0.417 ns
=============================================  ======================  ======================

The ECO's own timing before its edits read hold +0.112 ns at the slow corner and -0.002 ns at the
fast one on r16's database; its timing after its edits is written only when its route is clean,
so it was not read. Of the 176 capture pins still over, lane 3's E2 registers hold 88, lane 2's
broadcast registers 27, lane 4's E1 registers 20 and the SRAM clock pins 18.

The change is kept in the flow after release 1.1: it removes the largest talking-skew pairs and
leaves setup where it was, but no sign-off run has read a layout built with it, and the routing
short above is not explained.

What was not done
-----------------

* The builder's own crossings of the level macros were not changed; they are real detours that the
  tree stage does not see.
* The remaining talking-skew pairs (S1, lanes 3 and 4) were not traced.
* No sign-off run read r16's layout.
