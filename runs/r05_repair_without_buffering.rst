Setup repair without rebuffering
================================

Run: ``make place BUILD=build/exp_repair`` on commit 5abcae4 with ``-skip_buffering`` added to the
place stage's ``repair_timing``, 8 threads. Not kept.

The worst E3 path of r04 runs through a chain of 22 ``rebuffer*`` cells (``sg13g2_buf_1``, about
0.11 ns each, 2.4 ns in all) that setup repair strung on it:

.. code-block:: text

   0.20    3.68 ^ u_tree/gen_lane[3].u_lane/rebuffer105629/X (sg13g2_buf_1)
   0.13    3.81 ^ u_tree/gen_lane[3].u_lane/rebuffer105628/X (sg13g2_buf_1)
   ...
   0.11    5.98 ^ u_tree/gen_lane[3].u_lane/rebuffer105466/X (sg13g2_buf_1)

``remove_buffers`` on the 356 rebuffer cells of r04's database removed only 7 of them and left the
slack at -1.42 ns. Repair without buffering then gave:

.. code-block:: text

   final |  0 |  715 |  0 |  0 | 370 | +0.1% | -1.404 | -953.2 | -977.5 | 1542
   tns max -1022.551
   wns max -1.435

That is no better than r04 (-1.419 ns, TNS -936.7 ns), so the place stage keeps the default repair.
The chain costs E3 time, but without it the same endpoints stay about as late, which points again at
the logic depth of E2 and E3 rather than at the repair.
