Setup repair at placement
=========================

Run: ``make place`` on commit ea0738e (the placement of r03 with ``repair_timing -setup
-setup_margin 0.1`` on the legal placement, then detailed placement again), 8 threads.

.. code-block:: text

   Iter | Removed | Resized | Inserted | ... |   WNS  |  StTNS  |  EnTNS  | Viol
     0* |       0 |       0 |        0 | ... | -1.945 | -1042.3 | -1196.7 | 1566
  final |       1 |     591 |      356 | ... | -1.101 |  -864.6 |  -864.0 | 1516
  [WARNING RSZ-0062] Unable to repair all setup violations.

   tns max -936.747
   wns max -1.419

Repair brought the worst slack from -1.945 to -1.101 ns, and the second legalization gave back
0.32 ns, so the placed result is -1.419 ns and TNS -936.7 ns. The worst endpoints are now the E3
place registers of the lanes (the child selection) and the E2 magnitude registers. Those stages had
only 0.05 ns (E3) and about 0.6 ns (E2) of margin at unit level, so placement and scan (0.18 ns a
path on this kit) use them up.

.. list-table::
   :header-rows: 1

   * - figure
     - r03
     - this run
   * - WNS (ns)
     - -1.945
     - -1.419
   * - TNS (ns)
     - -1196.7
     - -936.7
   * - worst hold before the tree (ns)
     - -0.290
     - -0.293

What follows is an RTL change, not more repair. The broadcast registers of the level reader feed
all six lanes from one copy, so a copy per half of the lanes shortens E1 and E2. E3's child
selection must move part of its work into E2 or into S1, where the sorter has 2 ns of slack. Until
then placed timing misses the -0.43 ns aimed at for placement.

Not run: clock tree, hold repair, global routing, scan chain stitching.
