r29: one diode for each SRAM pin and driven gate; the clock report fails by 0.002 ns
====================================================================================

In run r28 the flow placed diodes beside the SRAMs again in every ECO pass, for each pin or gate
whose diode legalization had taken further than 40 um (41, 37 and 35 in the three passes, 757 in
all, 83 nets with more than one). r29 tried the change in ``runs/r29_one_diode_per_pin.patch``:
each diode carries the pin or gate that it was placed for (the instance property
``macro_diode_for``), a pin or gate whose diode is still on its net counts as protected, and the
placement reports how many of its new diodes landed further than 40 um. The change converges and
the strict antenna check on r29's GDS finds nothing, but the layout misses the own clock report by
0.002 ns on one pair across the survivor banks. The change is therefore not in the flow of release
1.4, and the repeated diodes stay open.

What ran
--------

A fresh clone of commit 5ff193f with the patch applied and committed, and a new build folder
holding a copy of r28's databases, stamps and reports up to the tree stage (stages that the patch
does not touch, so their stamps matched). ``/usr/bin/time -v make signoff THREADS=8
SIGNOFF_FLAGS=--record`` from 14:33 UTC; it redid the stages from the global route on.

=======================  ==========  =====================================================
Stage                    Time        Result
=======================  ==========  =====================================================
global route             26.8 min    606 diodes before the routes (30 of them legalized
                                     further than 40 um, the farthest 60.2 um), 6 after the
                                     timing repair; 0 overflow; setup -0.660 ns (TNS
                                     -178.2 ns), as r28
detailed route           29.2 min    0 violations
antennas                 11.5 min    0 nets after one repair round
ECO                      83.8 min    pass 1 42.7 min, pass 2 15.0 min, pass 3 13.8 min,
                                     pass 4 10.0 min, and a session of 2.4 min that kept pass 4
=======================  ==========  =====================================================

.. code-block:: text

   macro diodes ECO pass 1: 10 added for 2428 SRAM input pins and 284 gates driven by SRAM outputs, 622 in all
   macro diodes ECO pass 1: 10 legalized, 1 of them further than 40.0 um from their pin or gate, the farthest 67.0 um
   ECO pass 1: slow setup -0.276 ns (+3.284 ns), TNS -2.159 ns, 26 failing; hold 0.095 ns slow, 0.029 ns fast, 0 failing
   macro diodes ECO pass 2: 2 added for 2428 SRAM input pins and 284 gates driven by SRAM outputs, 624 in all
   ECO pass 2: slow setup -0.024 ns (+0.252 ns), TNS -0.024 ns, 1 failing; hold 0.095 ns slow, 0.031 ns fast, 0 failing
   macro diodes ECO pass 3: 0 added for 2428 SRAM input pins and 284 gates driven by SRAM outputs, 624 in all
   ECO pass 3: slow setup 0.034 ns (+0.058 ns), TNS 0.000 ns, 0 failing; hold 0.095 ns slow, 0.031 ns fast, 0 failing
   ECO pass 4: slow setup 0.034 ns (+0.000 ns), TNS 0.000 ns, 0 failing; hold 0.095 ns slow, 0.031 ns fast, 0 failing
   ECO: pass 4 kept as 8_2_eco.odb

The diodes converge: 624 in all against r28's 757, and the later passes add none.

Own checks
----------

The strict antenna check on r29's final GDS (deck time 37 min with 4 threads, beside other runs):

.. code-block:: text

   strict antenna report: 0 items on 0 gates, 0 of them over 220 or over another rule, 0 standing
   ANTENNA GDS PASS: no gate over the strict limits (0 gates over 200 and up to 220 stand)

The clock report fails:

.. code-block:: text

   slow level loop: 1833 registers without the banks, mean 2.899 ns, skew 0.122 ns; 924 bank registers,
     mean 3.564 ns, skew 0.105 ns (limit 0.150 ns)
   banks' clock offset at slow: 0.664 ns over the rest of the level loop (3.564 against 2.899 ns)
   talking pairs at slow: 8369 register D pins and SRAM inputs reached from registers, 1 over their
     limit of 0.3 ns either way, the widest:
     -0.302 ns (+0.002) u_tree/u_survivors/gen_bank[0].bank_metric[2] at 3.622 ns -> u_tree/u_survivors/s_metric[2]/D at 2.656 ns
   FAIL clock clk: 1 capture pins see more skew than their limit at slow from a register that talks to them
   clock report: 1 failures

The failing pair is the one that was widest in r28 too (-0.293 ns there). The ECO's talk step read
the banks' offset at 0.703 ns at its last reading, and the final extraction reads 0.664 ns, so the
pair lost the 0.039 ns that the step had counted on. The two layouts differ from the global
route's timing repair on, and the ECO's clock steps came out differently (126 clock buffers for
registers that talk against r28's 109). How the diodes moved this pair was not traced.

Sign-off
--------

The sign-off command's run in the same ``make signoff`` passes; ``make signoff`` exits with status 2
for the clock report alone (3 h 57 min, ended 18:30 UTC):

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  slack        42 of 42 items passed (setup +0.034 ns slow, hold +0.031 ns fast)
   SIGNOFF PASS greenshank_eq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The own checks other than the clock report pass: floorplan and pin order, scan shift, TopMetal2,
the strict antenna check, the proofs, the four-state run and the Liberty models.

What it decided
---------------

One diode for each pin or gate is enough for the strict antenna check on this layout and stops the
repeats, but r29 cannot be released while the own clock report fails, and no further run fitted in
the time left. Release 1.4 stays r28's layout with the flow of commit 5ff193f. The talk step's
reading of the banks' offset, taken before the ECO's later passes, is a second open point that r29
shows.
