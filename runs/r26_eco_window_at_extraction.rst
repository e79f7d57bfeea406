r26: the loop window on the extraction, two S1 registers left late
==================================================================

r26 ran the ECO of commit 407d22d, whose loop window ends at the latest loop register on the
extraction, on a copy of r25's build up to the antenna stage (only the ECO's stamp changed). It
decided that the first pass's estimates cannot place every delay buffer and that a routed pass
must trim them.

What ran
--------

``/usr/bin/time -v make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of 407d22d,
1 h 54 min (ECO 76 min, finish 2 min, own checks and sign-off 36 min). It exited with status 2,
because the clock report failed.

The window ran from 2.999 to 3.119 ns: 375 buffers ahead of early registers (r25: 714) and 28
leaf buffers passed. The talk step left 5,266 pairs over its 0.24 ns on the first pass's estimates.
The passes read -0.081, -0.007, +0.023 and +0.023 ns on their own extraction, and pass 4 was kept.
The sign-off run ended ``SIGNOFF PASS greenshank_eq: 28 passed`` with setup +0.023 ns and hold
+0.031 ns.

.. code-block:: text

   FAIL clock clk: level loop registers without the banks see 0.164 ns of skew at slow, over 0.150 ns
        (earliest 2.846 ns behind u_history_gate, latest 3.010 ns behind u_s1_gate)
   banks' clock offset at slow: 0.706 ns over the rest of the level loop (3.621 against 2.915 ns)
   FAIL clock clk: 2 capture pins see more skew than their limit at slow from a register that
        talks to them, widest 0.326 ns (u_tree/u_survivors/s_metric[41] -> u_tree/u_sorter/child_metric[168]/D)

Cause
-----

A probe on the final database listed the loop registers by late slow arrival (the clock report
takes the midpoint of early and late, which is about 0.95 of late here). All lay between 2.988 and
3.122 ns except ``child_metric[168]`` and ``child_metric[348]``, at 3.160 ns behind one delay buffer
(``eco_loop_delay61416``). The buffer stands beside the leaf buffer that feeds it, whose output is
at 3.049 ns, and adds 0.111 ns on its routes. The first pass had sized it on a placement estimate.
Sized as ``sg13g2_buf_16`` it still gives 3.157 ns. Both failures come from these two registers.

Since commit 3a9da48 the ECO's second pass reads each delay buffer on the first pass's extraction,
and sizes one whose registers lie more than 0.01 ns after the latest loop register that no delay
buffer drives, or moves its registers to its input net. On a copy of r26's build from the first
pass, that pass moved the two registers to the leaf net (about 3.053 ns), as in run r27.
