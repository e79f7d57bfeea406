r13: ECO with a 10% load margin (stopped after the ECO, change taken out)
========================================================================

Run: ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of commit 9d25d45, its build
folder seeded with r11's stages up to the antenna stage. It was stopped during the own checks, after
the GDS, once the ECO's own figures had shown the fault below; no sign-off run exists for it.

Why
---

r11's sign-off read one pin over its load limit, ``u_tree/place42232/X`` (``sg13g2_buf_1``) at
300.04 fF against 300 fF, which the ECO's extraction before its repair had read at 298.5 fF. Commit
9d25d45 had the ECO size up or buffer every standard-cell driver whose load at the slow corner was
over 90% of its Liberty limit (limits read from the slow corner's Liberty file). Tried on r11's
antenna database, that picked 11 drivers besides the 10 violators, among them ``place42232`` and
three hold delay cells (``sg13g2_dlygate4sd3_1``, 278 to 287 fF).

Result
------

.. code-block:: text

   ECO: 10 violators' drivers and 11 drivers within 10% of their load limit sized up or buffered
   ECO: 54 weak drivers on failing setup paths buffered
   ECO: 1289 new or resized cells, 2746 nets routed again, 0 routing violations, 0 antenna nets
   after the ECO:  slow corner: setup -1.499 ns, hold -0.647 ns
                   fast corner: setup 2.924 ns, hold -0.251 ns

The worst hold path, read on the ECO's database with its own extraction at the slow corner:

.. code-block:: text

   3.043   ^ u_list_path/g_hold[1].info_q[6]$_DFF_P_/CLK
   0.612   4.206 ^ u_list_path/u_writer/hold70943/X (sg13g2_dlygate4sd3_1)
   0.169   4.375 ^ u_list_path/u_writer/eco_load_buffer71140/X (sg13g2_buf_8)
           4.393   data arrival time
   5.376   clock network delay at u_list_path/u_writer/g_macro[1].info_q[6]$_DFF_P_/CLK
   5.307   after clock uncertainty (+0.050) and reconvergence pessimism (-0.119)
   5.040   data required time (library hold time -0.266)
  -0.647   slack (VIOLATED)

The delay cell had been placed by hold repair, and its slow edge into 287 fF was part of the delay
that the path needs, since the list writer's registers are clocked 2.3 ns after the hold registers.
With a buffer taking the long net, the path lost that delay. The hold repair in the same session did
not see the loss: the timer still held the old parasitics of the net that the buffer split, and
only the extraction after routing showed it.

Decision
--------

Commit b468ff3 takes the margin pass out, so the flow is again that of r12. The capacitance pin it
was written for did not fail in r12 (no pin over a load limit there), so nothing that sign-off read
depends on it. The same blind spot (new nets timed with the old net's parasitics in the ECO session)
applies to the delay-cell and weak-driver buffers that r11 and r12 kept; in those runs hold after
routing was +0.029 and +0.033 ns at the slow corner, and sign-off read it met everywhere.
