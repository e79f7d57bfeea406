=============================
Greenshank-EQ design review
=============================

The plan was reviewed before design work began, by working concrete cases through it and
recomputing its budgets. R1 to R12 are the faults found there. S1 to S4 came from a second reading
of the plan against the requirements. L1 to L12 are the faults found by an independent review of
the new level-loop and stage-timing sections, made from the requirements and the specification
alone, when the E3 register boundary was taken out of the level loop. Each row gives the failing
case, the fix that is now in the specification, and what covers it. Bench runs are named by their ``+test`` argument, and every bench
run compares the LLR stream with the model's vectors word for word.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At K = 8 a slot's survivors are overwritten five cycles after a block end, but the
       single-port list macro needs eight cycles to take them, so entries 5 to 7 are lost. A stall
       instead costs 414 cycles per burst and makes throughput depend on K.
     - serious
     - A holding register of K x 58 bits per slot, loaded right after the block end's S2 cycle and drained by
       a list writer that is never stalled.
     - ``workload``, ``blockends`` (at ``LIST_SIZE`` = 6 only, since the bench does not override
       parameters)
   * - R2
     - With the sample at 1.1 + 1.1j (in units of d) the 2x2 box of nearest levels gives (3, 3),
       but (-1, 1) is nearer.
     - serious
     - The four children are the least of an exact key (bm, m + n, n), found among the row, the
       column and the (1, 1) rank pair, see S1.
     - the model's exhaustive test against all 32 points, ``points`` with its lane corner blocks
   * - R3
     - A compare-exchange merge of K lists of four is about eleven stages of 2.3 ns, against about
       12.7 ns of logic in S1 and S2 together at the slow corner.
     - serious
     - Merges by counting or an all-pairs rank.
     - unit synthesis of the sorter
   * - R4
     - At a block end whose list macro is still being read, a stall that also freezes the list
       writer and LLR unit never clears.
     - serious
     - The stall reaches only the tree pipeline, and its only cause is a level not yet written.
     - ``backpressure`` with seeds 1 and 2, which also slows every second or third burst so that
       the tree stalls while the other slot is busy, and the assertions in ``eq_tree`` that every
       tree register holds in the cycle after ``stall`` is high, active in every bench run
   * - R5
     - With toggle handshakes, after two APB writes a core reset alone leaves the core on the
       defaults while ``prdata`` shows the written settings. An APB reset can change data while the
       core samples it.
     - serious
     - Free-running four-phase handshakes whose data registers have no reset and load only at a
       transfer start.
     - ``reset_core``, ``reset_apb``, ``reset_both``, ``settings``, and STATUS read against the
       20 ``pclk`` bound throughout every run without resets
   * - R6
     - A core reset in burst N makes level 60 the first level of a new burst, and every later burst
       straddles two. A 100-level burst followed by a first flag waits for level 100 for ever.
     - serious
     - Framing by flags and counter: discard until a first flag, pad a short burst, close a long
       one, flags in the header and in STATUS.
     - ``framing``, ``reset_core``
   * - R7
     - A three-cycle stall with ``pass_in_valid`` high loses three samples, and a core reset
       empties the stages.
     - serious
     - The pass-through is on an ungated clock branch with no stall and no reset.
     - every run checks each ``pass_in`` sample on ``pass_out`` two cycles later, ``backpressure``,
       ``reset_core``, ``reset_both``
   * - R8
     - A lane needs about 3,700 cells and the sorter 15,000 to 21,000, so K = 8 is near 60,000
       cells rather than 32,000.
     - minor
     - ``LIST_SIZE`` is 6, the smallest the architecture accepts. The first synthesis found
       123,432 cells, so the lanes and sorter got an area pass and the adders were mapped for area.
     - first synthesis record; still open while the block is above the cell ceiling
   * - R9
     - At a 2190 um core the gaps of row N2 are 67 um, which the 129 pass-through registers and
       their buffers nearly fill while about 180 nets must pass.
     - minor
     - The registers stand at the gap mouths, and the core is at least 2257 um wide.
     - floorplan check in CI (core at least 2257 um wide); the placement stage places and locks
       the 129 registers of each pass-through stage at the mouth of its gap before global
       placement, and stops if it does not find them; no check reads their places back
   * - R10
     - Completions alternate about 144 and 576 cycles apart, so a single interval gives a false
       pass or a false fail.
     - minor
     - ``burst_cycles`` is the mean over an even number of completions after the first two.
     - ``workload``
   * - R11
     - With clip = 15 an absent bit gets ±15 instead of ±31, and a clip above 31 overflows the
       6-bit field.
     - minor
     - Absent bits always get ±31, and clip is five bits wide.
     - ``clip``
   * - R12
     - A scale written while two bursts are in flight changes one of them halfway.
     - minor
     - Settings are latched per burst when it enters the tree and travel with its lists.
     - ``settings``, ``random``
   * - S1
     - Three levels per axis cannot give the four nearest points for outer samples: 6.5 + 0.1j
       gives 3 + 1j instead of 5 - 3j, and 4.5 + 4.6j misses 1 + 5j.
     - serious
     - The rank rule over five levels per axis, with the row, column and (1, 1) candidates, and a
       branch metric that saturates only near an error of 8192, clear of the fourth nearest point
       for every diagonal up to 1638.
     - the model's exhaustive test and its review cases up to d = 1638, ``points`` with its lane
       corner blocks, which reach the candidates (3, 0), (4, 0), (0, 3) and (0, 4) and saturated
       metrics in every lane
   * - S2
     - The first burst after a core reset alone would use the default settings rather than CONFIG.
     - serious
     - No burst enters the tree until the core has copied a settings transfer that started after
       the core reset: the core copies only a request that it has seen rise, and acknowledges one
       that waited through the reset without a copy.
     - ``reset_core``: a burst after a core reset alone; CONFIG written with ``rst_n`` held, at
       boot and in operation, or 0.1 to 3 ``pclk`` cycles before it, with a burst at the release
   * - S3
     - A header could leave before its burst's framing error is known.
     - serious
     - The header is held until the burst's framing is final.
     - ``framing``
   * - S4
     - A core reset in the middle of a burst could leave the decoder misaligned for good.
     - serious
     - Headers carry a mark in bit 31, and the decoder restarts its burst on it.
     - ``reset_core``
   * - L1
     - The parent metrics and valid bits load at the end of E3 and are read in S1, so the path from
       them through the child sums and the comparisons into the S1 registers keeps one cycle. The
       two-cycle path does not relax it, and the loop budget did not count it.
     - moderate
     - The specification gives it its own budget line: the parents are outside the loop, and their
       input paths from the banks have time to spare, so the clock tree can launch them early.
     - the stage table's line for the parents into S1, in every run record from this change on
   * - L2
     - On r11's figures the loop stays at about -0.45 ns after placement and -2.05 ns after the tree
       with the E3 boundary taken out alone, so the budget did not close on its own numbers.
     - moderate
     - The stage-timing section states the remaining shortfall and the three measures that must
       cover it (faster carries, compact units, a tree with less insertion), each judged at
       placement and at the tree stage, and a listed miss for whatever is left at sign-off.
     - the stage table in the run records
   * - L3
     - A setup multicycle of two alone moves the hold check a period later, and hold repair would
       then pad every short path from E2 to S1 with about 8.7 ns of delay.
     - moderate
     - Setup multicycle of two and hold multicycle of one on the same paths.
     - the functional constraints, and sign-off's hold and exception checks
   * - L4
     - The section limited what the E2 registers drive, not what the E3 and S1 logic reads. Logic
       taking the diagonal from the broadcast registers (loaded in phase 4, inside B's window) or the
       error from the E1 registers (phase 2, inside A's window) would be timed as a one-cycle path
       and could still pass, while B or A used the other slot's value.
     - moderate
     - The E3 and S1 logic reads only the E2 registers (the magnitudes of ranks 0 to 4 and the
       region code of each axis) and the parent registers.
     - the lane's E3 and pick logic, read in full (it takes only ``magnitude`` and ``region``), and
       every bench run against the vectors
   * - L5
     - Only slot offsets of two and three phases keep the E2 value for two cycles. B in E1 in phase
       1 or phase 4 would overwrite the other slot's E2 value a cycle before its S1 load, and the
       section did not pin the offset or name the phase counter among the stalled registers.
     - moderate
     - A phase table with every load, one phase counter in tree control among the stalled
       registers, and a burst that enters a slot takes up that slot's phases.
     - the schedule proof of the tree control, and the stall proof, which holds the phase counter
   * - L6
     - A ``block_valid`` register held high through a stall would give the unstalled list path a
       longer pulse, and the section said that the two slots' pulses can come in consecutive
       cycles, which this schedule never gives.
     - moderate
     - The pulse is the registered block end gated by the inverse of ``stall`` (as the RTL already
       had it), and the pulses come two or three cycles apart.
     - the tree control's RTL, read; no bench run was checked for a block end that meets a stall
   * - L7
     - "The sum of two squares before saturation" read as the unshifted sum. With magnitudes 0 and 1
       on the real axis and 0 on the imaginary axis, the points (1, 0) and (0, 1) have raw sums 1
       and 0 but the same branch metric, so raw sums would swap children 1 and 2 against the tie
       key.
     - moderate
     - S is (sq\ :sub:`re` + sq\ :sub:`im`) >> 2 in 19 bits, and a child sum is the parent metric
       plus that S.
     - the model and every bench run against the vectors (the RTL adds quarter squares)
   * - L8
     - A slot counted as free only once its burst left the loop would cost a five-cycle round per
       burst (362.5 cycles per burst, within the limit but not "without a pause").
     - minor
     - A slot's read state and loop state are kept apart, and the slot is free once its last level
       has been read.
     - ``workload`` (``burst_cycles`` 360)
   * - L9
     - A reset in the middle of a level forces phase 0, so the S1 registers can load one cycle after
       an E2 load, which the proof from reset did not cover.
     - minor
     - The specification states that this load is harmless (no slot is busy after a reset), and
       the assertion is disabled in reset.
     - the schedule proof, which allows a reset in any cycle
   * - L10
     - Retiming across the E2 or S1 registers, or other names for them, would leave the exception
       matching nothing or the wrong registers, and an assertion on one enable would not cover
       several gate enables.
     - minor
     - The constraints name both groups by instance name, synthesis does not retime, and one E2
       enable and one S1 enable drive every gate of their groups.
     - sign-off's check that every name in the constraints matches something
   * - L11
     - Taking an invalid child as saturated orders it last only while the valid lanes come first.
     - minor
     - The specification states that invariant beside the rule.
     - the tree's ``valid_lanes_first`` assertion in every bench run
   * - L12
     - "Hold for exactly the two cycles" (a stall lengthens it), "the six lanes" (K lanes), and an
       E3 row that hid the parent registers and the level read clocked at its end.
     - minor
     - Reworded.
     - the specification
