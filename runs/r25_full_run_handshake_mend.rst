r25: full run with the mended handshakes, signed off but the clock report failed
===============================================================================

r25 is the first full run after the handshake receivers were mended (commit 20ae7d5) and the
own checks were tightened: the floorplan check holds the core to 2257 um, and the clock report and
the ECO's talk step judge pairs across the survivor banks on their skew less the banks' measured
offset, signed (commit b0bfa28). It decided that the loop window must not end at the leaf step's
estimate.

What ran
--------

``/usr/bin/time -v make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit
c86ea71 with an empty build folder, 3 h 27 min of wall-clock time, peak resident memory of one
process 11.6 GB. The clone was moved on to commit 48b4998 (bench and documents only, no input of a
stage) before the own checks ran. It exited with status 2, because the clock report failed.

The netlist has 122,440 cells as the sign-off command counts them (r24: 122,339), from the new
handshake logic. The layout follows r24's flow up to the antenna stage.

=====================  ============================================================
Stage                  Result
=====================  ============================================================
placement              the loop's four stages -1.698 ns together, the banks' input
                       -0.537 ns
tree                   setup -0.275 ns, 1,126 hold buffers
global route           setup -0.680 ns (TNS -171.0 ns), 0 overflow
detailed route,        0 violations, 0 antenna nets
antennas
ECO                    before -2.988 ns; passes -0.290, -0.083, +0.010, +0.014
                       ns on their own extraction, pass 4 kept
=====================  ============================================================

The sign-off run ended ``SIGNOFF PASS greenshank_eq: 28 passed`` with setup +0.014 ns and hold
+0.031 ns. The floorplan check and the TopMetal2 check passed.

The loop window
---------------

The ECO's leaf step estimates the nets that it tries again on placement, and those estimates read
the latest loop register at 3.248 ns against 3.119 ns on the extraction. The window was anchored
at 3.248 ns, so the step delayed every other loop register by about 0.13 ns (714 buffers, r24 170).
On the final layout the clock report then read:

.. code-block:: text

   FAIL clock clk: level loop registers without the banks see 0.198 ns of skew at slow, over 0.150 ns
   FAIL clock clk: 308 capture pins see more skew than their limit at slow from a register that
        talks to them, widest 0.418 ns (u_tree/u_survivors/s_metric[41] -> u_tree/u_sorter/child_metric[168]/D)
   banks' clock offset at slow: 0.602 ns

Of the 308 pins, 286 are S1 registers fed from the parents' ``s_metric`` registers. No pair across
the banks was over its limit. Since commit 407d22d the window ends at the latest loop register on
the extraction before the leaf step (run r26).
