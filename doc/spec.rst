==============================
Greenshank-EQ specification
==============================

Greenshank-EQ is the 32QAM equalizer of a pooled GSM/EDGE base-station baseband chip that serves
128 carriers from rural and private-network sites. There is one equalizer on the chip, shared by
every carrier and both receive antennas. It takes EGPRS2-B uplink bursts after channel estimation,
whitening and QR decomposition, which the neighbor block does, searches the symbol tree with a
K-best list, and sends five max-log LLRs per symbol to the channel decoder.

The block is hardened flat in IHP SG13G2 as ``greenshank_eq`` with a 115 MHz core clock and eight
SRAM macros. It also carries the digital front end's 128-bit sample bus from its west edge to its
east edge for the legacy GMSK/8PSK equalizer, in exactly two core cycles.

The ports, word formats and registers are given in the Greenshank-EQ interface specification.


Data flow
=========

A burst is 144 symbols. The neighbor sends one tree level per symbol, in tree order, on the level
stream. Each level word holds the whitened and de-rotated sample after QR rotation, one row of the
banded upper-triangular factor (the real diagonal and four complex off-diagonal terms), the first
and last flags and a burst tag. The level input frames the bursts and writes each level into the
level buffer. The tree then searches one level after the other, keeping ``LIST_SIZE`` (K) survivor
paths, and at the end of every eight levels writes the final list of that block into the
candidate-list buffer. The LLR unit turns each list into eight LLR words, one per symbol, and the
LLR output sends every burst as a header word and 144 LLR words.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Job
   * - level input
     - skid register on the level stream, framing, region allocation, level buffer writes, header
       queue
   * - level buffer
     - five two-port 512x32 macros, 160-bit rows, three burst regions
   * - level reader
     - reads the next row of each burst slot, captures the macro outputs and forms the multiples of
       the factor terms, which every lane registers in a copy of its own
   * - expansion lanes (K)
     - cancellation, slicing, the four children and their metrics
   * - sorter and survivors
     - best K of 4K candidates, one survivor bank per burst slot
   * - tree control
     - burst slots, level and block counters, seeding, the stall register
   * - list path
     - holding registers, list writer, two single-port 64x64 list macros, LLR unit, LLR buffer
   * - LLR output
     - header and LLR words in burst order on the LLR stream
   * - APB registers
     - scale, clip and status on ``pclk``, with handshakes into and out of the core
   * - pass-through
     - two register stages on ``clk`` from ``pass_in_*`` to ``pass_out_*``

SRAMs, clock gates, synchronizers and reset synchronizers are only used through their wrappers
(``eq_sram_2p_512x32``, ``eq_sram_1p_64x64``, ``eq_clock_gate``, ``eq_sync``, ``eq_reset_sync``).
The shared constants and the label table are in ``eq_pkg``.


Tree search
===========

Levels and blocks
-----------------

Level k of a burst (k = 0 to 143) is its word number k in arrival order, counting from 0. The burst is cut into
18 blocks of eight levels, and block b covers levels 8b to 8b+7. Position p = k - 8b is the place
of a level within its block.

At every level each valid survivor is expanded by its own lane into four children, so the sorter
sees 4K candidates and keeps K of them. A survivor holds a valid bit, an 18-bit path metric and the
labels of the block's positions 0 to 7 (5 bits each), which is 59 bits. Lane i expands survivor i.

Seeding
-------

Every block starts from one parent with metric 0. Its history (the symbols of the four levels before
the block) is the labels at positions 4 to 7 of survivor 0 of the previous block of the same burst,
which is the best path of that block. In block 0 the history is "no symbol", and those four symbols
count as x = 0 in the cancellation. This gives the following valid lanes:

=========  ===============  =======================================
Position   Valid lanes      Reason
=========  ===============  =======================================
0          lane 0           the seed is the only parent
1          lanes 0 to 3     four children of the seed
2 to 7     lanes 0 to K-1   16 or more candidates for K up to 10
=========  ===============  =======================================

At position p the cancellation uses the path labels at positions p-1 to p-4. A negative position
reads the history, so position -1 is the seed's position 7 and position -4 is the seed's position 4.
After position 7 the K survivors, all valid, are the block's final list in survivor order.

Survivor order and ties
-----------------------

The 4K candidates are ordered by these keys, in this order of priority:

1. valid candidates before invalid ones,
2. path metric, ascending,
3. lane, ascending,
4. child index (0 to 3, see below), ascending.

This is a total order, so the result never depends on how the sorter is built. The first K
candidates become survivors 0 to K-1 in that order. The order matters beyond the list itself,
because survivor i feeds lane i at the next level, and so lane order breaks the next level's ties.
Invalid candidates carry no path and sort last.


Arithmetic
==========

The model is bit-exact to the rules below, and the RTL is bit-exact to the model. The constellation
levels are L = {-5, -3, -1, 1, 3, 5}. The 32 points are the pairs (a, b) of levels without the four
corners where \|a\| = \|b\| = 5, and the symbol value is x = a + jb.

Widths
------

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Quantity
     - Definition
     - Width
   * - sample y
     - from the level word
     - signed 14 per part
   * - diagonal d
     - from the level word
     - unsigned 12
   * - off-diagonal r\ :sub:`j`
     - from the level word, multiplies the symbol of level k-j
     - signed 12 per part
   * - e
     - y - sum over j = 1..4 of r\ :sub:`j` x\ :sub:`k-j`, exact
     - signed 18 per part
   * - err(a)
     - e - a d, per axis and level, exact
     - signed 18
   * - m(a), n(b)
     - rank of a level on the real and imaginary axis
     - 0 to 5
   * - mag(a)
     - min(\|err(a)\| >> 3, 1023)
     - unsigned 10
   * - sq(a)
     - mag(a)\ :sup:`2`
     - unsigned 20
   * - bm
     - min(262143, (sq\ :sub:`re`\ (a) + sq\ :sub:`im`\ (b)) >> 2)
     - unsigned 18
   * - path metric
     - min(262143, parent metric + bm)
     - unsigned 18, saturating
   * - D
     - M1 - M0
     - signed 19
   * - LLR
     - rounded, scaled and clipped D
     - signed 6

The exact ranges fit with room to spare. The largest \|e\| is 8192 + 4 x (2048 x 5 + 2048 x 3) =
73728, because a symbol never has both parts at 5, and the largest \|err(a)\| is 73728 + 5 x 4095 =
94203, both below 2\ :sup:`17`. The sum of two squares needs 21 bits before the shift.

The branch metric is err\ :sup:`2`/256 with a resolution of 8 in the error, and it saturates near an
error of 8192. We chose the shift of 3 so that saturation stays clear of the four nearest points for
every diagonal that a 14-bit sample allows: at the outer level 5d must fit 8191, so d is at most
1638, and the fourth nearest point of a sample up to 1.5d outside the constellation lies within
about 3.5d, which is 5733. With a shift of 2 the metric saturated at 4096, and the review case
6.5+0.1j at d = 1260 got 3+1j as its fourth child instead of 5-3j.

Cancellation (E1)
-----------------

The real and imaginary parts are

* e\ :sub:`re` = y\ :sub:`re` - sum (r\ :sub:`j,re` x\ :sub:`re` - r\ :sub:`j,im` x\ :sub:`im`)
* e\ :sub:`im` = y\ :sub:`im` - sum (r\ :sub:`j,re` x\ :sub:`im` + r\ :sub:`j,im` x\ :sub:`re`)

where x is the path's symbol of level k-j, and x = 0 before the first level of a burst. Symbol parts
are 0, ±1, ±3 or ±5, so every product is a selection among the multiples 1, 3 and 5 of the factor
terms, which the level reader forms once per level and broadcasts to every lane.

Ranks and magnitudes (E2)
-------------------------

Each axis is handled alone, with e\ :sub:`re` or e\ :sub:`im` and the shared d. The six levels of an
axis are ranked by ascending \|err(a)\|, and a tie goes to the lower level. The rank m(a) is the
number of levels that come before a, so the nearest level has rank 0.

In hardware the ranks come from nine comparisons per axis. For k = -4 to 4 let
g\ :sub:`k` = (d ≠ 0) and (e > k d). Of two levels a < a' with midpoint (a + a')/2 = k, a' comes
first exactly when g\ :sub:`k` is set. The term d ≠ 0 is needed because with d = 0 every level ties
and the order must then be -5, -3, -1, 1, 3, 5 whatever the sign of e.

mag and sq are nondecreasing in rank, because the shift, the clamp and the square are all monotone
in \|err\|.

Branch metrics and the four children (E3)
-----------------------------------------

The branch metric of point (a, b) is bm(a, b) as in the table above. The four children of a parent
are the four of the 32 points with the least key

  (bm, m + n, n)

where m is the rank of a and n the rank of b. The pair (m, n) fixes the point, so the key is a total
order and the four children are always well defined, also at the missing corners and when metrics
tie. The child index c = 0 to 3 is the place in key order. The child's path metric is the saturating
sum of the parent metric and bm.

The lanes do not search all 32 points. The children always lie among these ten rank pairs:

* the row (m, 0) for m = 0 to 4,
* the column (0, n) for n = 1 to 4,
* the pair (1, 1).

The key is nondecreasing along the row and along the column, so each of them is already sorted, and
a lane finds its children as the first four of a merge of the row, the column and (1, 1), with
missing corners left out. The model checks this structured form against the full search over all
32 points.

Why these ten pairs are enough
------------------------------

Say that (m, n) dominates (m', n') when m' ≤ m, n' ≤ n and the pairs differ. A dominated pair has
bm no larger and m + n strictly smaller, so its key is strictly smaller. A point can only be a child
if fewer than four present points have a smaller key, so it must dominate at most three present
points.

Corners are rare in the rank grid. On each axis the last rank (5) always belongs to an outer level,
because \|e - a d\| is largest at one end of the line of levels, and with d = 0 the tie order puts
5 last. So ranks 0 to 4 hold exactly one outer level per axis, and among the pairs with m, n ≤ 4 at
most one is a missing corner.

* A pair with m, n ≥ 1 other than (1, 1) dominates at least five pairs, for example (2, 1)
  dominates (0, 0), (1, 0), (0, 1), (1, 1) and (2, 0). At most one of these is a corner, which
  leaves four present points ahead of it. For m = 5 or n = 5 there are at least eleven, of which
  at most two are corners.
* (5, 0) dominates (0, 0) to (4, 0), at most one of which is a corner, and (0, 5) likewise.

What remains is the row, the column and (1, 1).

The plain 2x2 box of nearest levels, or three levels per axis, is not enough. The three examples
below use d = 1000 and the sample in units of d. They are in the ``points`` test case.

============  =====  =========  ========  ========
Sample        Child  Point      (m, n)    bm
============  =====  =========  ========  ========
1.1 + 1.1j    0      (1, 1)     (0, 0)    72
\             1      (3, 1)     (1, 0)    14078
\             2      (1, 3)     (0, 1)    14078
\             3      (-1, 1)    (2, 0)    17197
6.5 + 0.1j    0      (5, 1)     (0, 0)    11878
\             1      (5, -1)    (0, 1)    13434
\             2      (5, 3)     (0, 2)    41503
\             3      (5, -3)    (0, 3)    46184
4.5 + 4.6j    0      (3, 5)     (1, 0)    9367
\             1      (5, 3)     (0, 1)    10961
\             2      (3, 3)     (1, 1)    18742
\             3      (1, 5)     (2, 0)    48367
============  =====  =========  ========  ========

For the first sample the 2x2 box of nearest levels would take (3, 3), at bm 28084, instead of
(-1, 1). For the second, three levels per axis would take (3, 1), at 50878, instead of (5, -3).
For the third, three levels per axis miss (1, 5), and (5, 5) is a missing corner.

In the first example (3, 1) and (1, 3) tie on bm and on m + n, and n puts (3, 1) first. The pairs
(-1, 1) and (1, -1) tie in the same way.

Symbol labels
-------------

Each point carries a 5-bit label, bit 4 being the most significant. LLR bit i refers to label bit i.
Rows are b = 5 down to -5 and columns a = -5 to 5, and a dash marks a missing corner.

======  ====  ====  ====  ====  ====  ====
b \\ a   -5    -3    -1     1     3     5
======  ====  ====  ====  ====  ====  ====
 5       --     2     0    16    18    --
 3       30    10     8    24    26    31
 1       28    12    13     9    25    29
-1       20     4     5     1    17    21
-3       22     6     7     3    19    23
-5       --    14    15    11    27    --
======  ====  ====  ====  ====  ====  ====

For example the point (1, 1) has label 9 and (-5, 3) has label 30. The same table is typed into
``eq_pkg`` and the model.

.. note::

   This table is meant to be the 32QAM mapping of 3GPP TS 45.004 (Modulation), but it has not been
   checked against that specification, which could not be read while the table was typed in. It
   must be compared with the standard's 32QAM mapping before tape-out. A change touches the table in
   ``eq_pkg``, the model and the test vectors, and nothing else.

LLRs
----

The LLR unit works on one block's final list of K entries. For position p and label bit i, M1 is
the least metric among the entries whose label at p has bit i set, and M0 the least metric among
those where it is clear. With scale s (0 to 15) and clip c (0 to 31):

* If no entry has the bit set, the LLR is +31. If no entry has it clear, the LLR is -31. This holds
  whatever the clip.
* Otherwise D = M1 - M0. For s = 0, V = D. For s > 0,
  V = sign(D) ((\|D\| + 2\ :sup:`s-1`) >> s), which rounds half away from zero.
* The LLR is V clamped to -c .. +c.

A positive LLR therefore favors a 0 bit. With the reset scale of 6, D = 32 gives 1, D = 31 gives 0
and D = -96 gives -2. The ±31 for absent bits is fixed, because an absent bit is the strongest
statement the list can make, and a clip above 31 would not fit the 6-bit field.

Scale and clip are taken from the core's active settings when a burst enters the tree and apply to
all 18 blocks of that burst.


Level loop and throughput
=========================

Two bursts are in flight at once, in burst slots A and B. A level takes exactly five cycles from
the survivor registers back to them:

=====  ===================================================================================  ==================
Stage  Work                                                                                 Registered in
=====  ===================================================================================  ==================
E1     cancellation of the last four path symbols by selection among the broadcast multiples  lane
E2     the nine comparisons per axis, err(a) and mag(a), the magnitudes put in rank order   lane
E3     sq(a), the branch metrics of the ten candidate points and their pairwise order       no stage register
S1     places of the candidates and pick of the four children in each lane, child metrics,  sorter
       comparison of every pair of children from different lanes
S2     saturation rule on the comparisons, ranks, one-hot select of the new survivors,      survivor banks,
       survivor write                                                                       histories
=====  ===================================================================================  ==================

E3 ends at no stage register. Its logic and that of S1 form one path of two cycles, from the lane's
E2 registers to the sorter's S1 registers (see `Two-cycle path from E2 to S1`_). The level still
takes five cycles, and every slot still uses one stage per cycle. Two registers outside the loop do
load at the end of a slot's E3: the parent metrics and valid bits, copied from the slot's bank for
S1 and S2, and the level read of the slot's next level.

The level reader captures a level's row in the cycle after its read and forms the multiples from it,
and every lane loads its own copy of them (the broadcast registers) at the end of the next cycle,
which is the slot's S2. The wires from the reader to the K lanes therefore take a cycle of their
own, and E1 and E2 start from registers inside the lane.

The lanes and the sorter are shared. Each slot issues into the loop in its own cycle of the five,
so both slots use every stage, in different cycles, and each slot has its own survivor bank. The
sort does not fit a compare-exchange merge tree, which would be about eleven stages of 2.3 ns
against the sorter's two cycles, S1 and S2. It uses merges by counting (all pairs of two sorted lists compared at once,
each element placed by its index plus a thermometer count, then a one-hot select) or an all-pairs
rank, whichever the unit synthesis of the sorter shows to be smaller at the slow corner.

A slot advances one level every five cycles, so a burst takes 144 x 5 = 720 cycles in its slot, and
the two slots together finish one burst every 720 / 2 = 360 cycles. The limit is one burst every
400 cycles, sustained. The pool itself needs less than that: a TDMA frame of 4.615 ms carries
128 x 8 = 1024 bursts, which is one every 518 cycles at 115 MHz. The 40 cycles per burst in hand
must not be used up by bubbles at block or burst boundaries, so the tree seeds a block in the loop
itself and starts a burst in a free slot without a pause. A slot's read state and loop state are kept
apart: the slot is free for the next burst once the last level of its burst has been read, and the
burst's loop state is copied from the read state in each E1. The throughput does not depend on K.

With the input always valid and the output always ready, bursts arrive 144 cycles apart. Slot A
takes burst 0 and slot B takes burst 1 144 cycles later. The level buffer holds three bursts, so the
level input then waits for a free region until burst 0 leaves the tree, and completions come in
pairs about 144 and 576 cycles apart. A single interval would either pass or fail by chance, so the
figure ``burst_cycles`` that the workload run prints is a mean over pairs. With c\ :sub:`i` the cycle
in which the last LLR word of burst i leaves (``llr_valid`` and ``llr_ready`` high) and B bursts, let
m be the largest integer with 2 + 2m ≤ B - 1. Then

  burst_cycles = round((c\ :sub:`2+2m` - c\ :sub:`2`) / 2m)

The first two bursts are left out because they include the filling of the pipeline.


Stage timing
------------

The loop is closed, so clock skew, and logic moved across a register, only shift slack between
neighbouring stages. The loop is therefore budgeted as a sum: the worst slacks of its stages at the
slow corner must add up to at least zero at sign-off, and the clock tree then spreads what is left.
Run r11 read that sum at +13.0 ns after synthesis, -1.75 ns after placement with ideal clocks and
-3.35 ns after the clock tree (runs, "Level loop by stage"). Each stage lost 2.1 to 3.8 ns from
synthesis to placement, far more than the 1.5 ns first planned for placement, wires and scan.

Every register boundary in the loop costs about 1.3 ns at sign-off: the scan flip-flop's
clock-to-output and setup (about 0.8 ns, 0.2 ns of it for scan), the 0.26 ns setup uncertainty, and
the 5% derate on the parts of the launch and capture clocks that are not shared. The loop
therefore has four register boundaries in its five cycles. E3 is the stage left without one,
because a slot's E2 registers hold for at least the two cycles of its E3 and S1, no other stage
reads the E3 outcomes, and at 212 flip-flops a lane they were the largest register group in the
loop.

On r11's figures, taking out that boundary alone leaves the loop at about -0.45 ns after placement
and -2.05 ns after the clock tree, so it does not close the loop by itself. The rest must come from
three measures, each judged at placement and at the tree stage and recorded with its figure in the
runs: faster carries on the chains that the loop's worst paths hold, the lanes and the sorter placed
compactly by region, and a clock tree with less insertion and more of the launch and capture
branches shared. Whatever is still missing at sign-off is a listed miss with its figure.

The parent metrics and valid bits stay one-cycle paths into S1, since they are loaded at the end of
E3. They are outside the loop, and their own input paths from the banks have several nanoseconds to
spare (+2.4 ns in r12), so the clock tree can launch them earlier. The stage table reports the paths
from the parents into S1 on a line of their own.

Synthesis maps each module once to simple gates without a delay target before its timing-driven
mapping, and that first pass turns an adder into a ripple chain whatever structure the RTL gives
it. Most of the arithmetic is therefore mapped as ripple carries, so the comparators that follow an
adder take the sums before saturation, with a saturation flag beside them, and run along with the
carries. For the lane's pairwise order, with S the sum of two squares before saturation, that is
S = (sq\ :sub:`re` + sq\ :sub:`im`) >> 2 in 19 bits, M = 262143 and bm = min(S, M):

* bm\ :sub:`x` ≤ bm\ :sub:`y` exactly when S\ :sub:`y` ≥ M or S\ :sub:`x` ≤ S\ :sub:`y`,
* bm\ :sub:`x` < bm\ :sub:`y` exactly when S\ :sub:`x` < M and S\ :sub:`x` < S\ :sub:`y`.

The sorter registers the comparisons of the child sums before saturation (the parent metric plus S
of the child, in 19 bits), one saturation flag per child (set for an invalid child too) and the
child metrics and labels at the end of S1, and applies the rule above in S2. The flags' fanout then stays out of S1, and S2 starts from the sorter's own
registers instead of the lanes across the die. Taking an invalid child as saturated is exact only
because the valid lanes always come first (lane 0 holds the seed, and survivors are ordered valid
first), which the tree asserts in every bench run.

The two final adders of the cancellation in E1 are the exception, because nothing runs along with
their carries and the stage ends at their sums. Each is a carry-lookahead adder over groups of four
bits in a module of its own (``eq_lookahead_adder``). Its group generate and propagate terms are kept
nets, which the first mapping must leave in place, so a carry passes through at most one group, the
group carries and one group again. In S1 and E3 a comparator follows the carries of its adder, so a
faster adder there gains little unless the comparators change as well. A kept adder is also larger
than a ripple chain, and synthesis then maps the rest of its module for a shorter critical path,
which costs more area again.

In E2 the nine comparison flags of an axis form a thermometer code, so the region of the error is
the one position where the code ends, and it selects the magnitudes directly without a count. E3
forms the outcomes of its 22 comparisons rather than the places, and the lane counts the places
and picks its four children from these outcomes in the same path, which the sorter registers at the
end of S1. S2 counts in the same way. A lane's children are in key order, so the four flags of one
lane against a child are a thermometer code of how many of them come first. The codes of the other
lanes are merged without carries (bit n of the merge of a and b is the OR over k of a[k] and
b[n-k]), and the one-hot select reads two bits of the merged code.

Two-cycle path from E2 to S1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A single phase counter in tree control, one of the stalled registers, names the stage of each slot.
Slot A is in E1 in phase 0 and slot B two phases later, and a burst that enters a slot takes up that
slot's phases. A register "loads in phase n" when it loads at the clock edge that ends phase n.

=====  ======  ======  =============================================================
Phase  Slot A  Slot B  Loads in this phase
=====  ======  ======  =============================================================
0      E1      S1      E1 registers (A), S1 registers (B), read capture (B)
1      E2      S2      E2 registers (A), bank B, histories, broadcast registers (B)
2      E3      E1      parent registers (A), level read (A), E1 registers (B)
3      S1      E2      S1 registers (A), E2 registers (B), read capture (A)
4      S2      E3      bank A, histories, broadcast registers (A), parent registers (B),
                       level read (B)
=====  ======  ======  =============================================================

So the E2 registers never load in the cycle before an S1 load, and a slot's E2 value stands for at
least the two cycles that its E3 and S1 take. A stall repeats a phase and stops both groups at once,
so it can only lengthen that time. This holds for slot offsets of two and three phases only, which
is why the offset is fixed. The E2 registers hold, for each axis, the magnitudes of ranks 0 to 4 and
the region code, from which E3 and S1 take the rank-to-level map. The E3 and S1 logic reads only the
E2 registers and the parent registers. Any other register that it read would change inside the
other slot's window (the broadcast registers load in phase 4, inside B's window of phases 4 and 0,
and the E1 registers in phase 2, inside A's window of phases 2 and 3).

The functional constraints give every path from the E2 registers to the S1 registers a setup
multicycle of two, and a hold multicycle of one on the same paths, so the hold check stays at the
launch edge. A setup multicycle alone would move the hold check a period later and have hold repair
pad every short path. The constraints name the two register groups by their instance names
(``magnitude`` and ``region`` in each lane, ``no_greater`` and ``child_*`` in the sorter).
Synthesis does not retime registers, so these names stay.

The exception is only true while the tree control keeps that schedule. One E2 enable and one S1
enable from tree control drive the clock gates of every lane and of the sorter. The tree asserts in
every bench run that the S1 enable is never high in the cycle after the E2 enable, and a formal proof
of the tree control shows the same from reset for all inputs, stalls and both slots included, with a
reset allowed in any cycle. A reset in the middle of a level forces phase 0, so the S1 registers can
load one cycle after an E2 load. That load is harmless, because no slot is busy after a reset and
the S1 registers' content is never used before a burst enters.

Flow control and the stall
==========================

A burst enters a free slot when all of these hold:

* its first level is in the level buffer,
* an LLR buffer region is free for it,
* the core has completed a settings transfer since its last reset (see `Resets`_),
* a slot is free, and the burst is the next one in arrival order.

A burst can therefore enter before the neighbor has sent all of it, and the tree can overtake a
slow neighbor. When the level that the tree will read next is not yet written, tree control raises
``stall``. This is the stall's only cause. Output back-pressure never stalls the tree, because a
burst only enters with a whole LLR region of its own, and the list path never stalls it either (see
`Holding registers and list path`_).

``stall`` is a single register, computed one cycle ahead from the level counts of the level input
and the levels the slots will read. While it is high, no register of the tree pipeline changes, in
either slot. That pipeline consists of:

* tree control (slot, level and block counters, seeding),
* the level reads and their capture registers,
* the lanes' copies of the multiples (the broadcast registers),
* the lanes' stage registers,
* the sorter's stage registers and both survivor banks.

``stall`` drives the enables of the clock gates of these groups directly, so it reaches every one of
these registers in the cycle after it is asserted. The path from the stall register to a gate's
enable has a full cycle, less the gate's setup, which is what makes a single source possible for
this fanout.

The level input, the list path, the LLR output, the header queue, the APB side, the handshakes and
the pass-through are never stalled. The level input must keep writing levels, since a written level
is what clears the stall. The list path must finish every list within its fixed time whatever the
tree does. If the stall also froze the list path, a block end that waits for a list macro still
being read would never clear, and the tree would hang.


Holding registers and list path
===============================

At a block end the slot's survivors are overwritten by its next level five cycles later, but a
single-port list macro takes K cycles to take in K entries. So in the S2 cycle of a block's last
level the K survivors are written, and in the next cycle they are copied into a holding register
of that slot, K x 58 bits (metric and eight labels). The survivor bank keeps them for at least five
cycles, so the copy is safe. The tree signals it with a one-cycle ``block_valid`` that carries the slot, the
burst's ring region, the block index and the burst's scale and clip.

The list writer drains the holding registers into the two list macros in turn, one entry per
cycle, while the LLR unit reads the other macro. Both slots' lists are written and read within
3K + 2 cycles (20 at K = 6, 32 at K = 10), because each of the two steps spends a cycle deciding to
start. A slot's next block end is 40 cycles later, so a holding
register is always empty again before it is reloaded and the list path never needs to stall the
tree. The two slots issue in different cycles, so their ``block_valid`` pulses never coincide. They
come two or three cycles apart, and the list writer takes them in the order of their pulses. The
pulse is the registered block end gated by the inverse of ``stall``, so a stall never lengthens it.

The LLR unit writes the eight words of block b to the LLR buffer at the region's base plus 8b + p,
in level order within a region.


Framing and errors
==================

The level input frames bursts by the flags and its level counter together, so that a broken or
restarted neighbor never hangs the tree and the framing realigns at the next first flag.

* In idle (after a reset or after a burst is closed) a word without the first flag is accepted and
  discarded, and the sticky status bit *discard* is set. A word with the first flag starts a burst
  at level 0 in the next ring region, once that region is free.
* Within a burst at level count c (1 to 143), a word with the first flag closes the current burst
  short. Padding rows are written for levels c to 143, the header flag *short* and the sticky bit
  are set, and the same word then starts the next burst. It is held, not lost.
* A word with the last flag at level c < 143 is stored as level c, and padding rows fill c+1 to 143.
  The burst is short, as above.
* A word with both flags closes the current burst as a first flag does and then forms a one-word
  short burst.
* The word stored as level 143 completes the burst. If it lacks the last flag, the header flag
  *long* and the sticky bit are set, and the level input returns to idle and discards until the
  next first flag.
* The tag of a burst is the tag of its first word.

A padding row has a zero sample, d = 0 and all r terms zero. The tree treats it as any other level.
``lvl_ready`` is low while padding rows are written.

A burst's framing is final when its 144th level, stored or padded, is written. Only then is its
header entry (tag, *short*, *long*) pushed into the header queue, which holds 8 entries. The LLR
output sends a burst's header word only when it has the entry, so a header never leaves before its
flags are known. At most three bursts hold a level region and three an LLR region, so no more than
six headers can wait, and the queue never fills.

Each header word has bit 31 set and no LLR word has. A decoder that sees bit 31 drops any partial
burst and starts a new one. This is how the decoder realigns after a core reset cut a burst in the
middle.


Clocks
======

=========  ========  ==========  =========================================================
Clock      func      shift       Feeds
=========  ========  ==========  =========================================================
``clk``    115 MHz   25 MHz      the core through clock gates, the pass-through ungated
``pclk``   50 MHz    25 MHz      the APB registers and the APB side of the handshakes
=========  ========  ==========  =========================================================

``clk`` and ``pclk`` are asynchronous. Each crossing between them is a handshake with two-flop
synchronizers (``eq_sync``), and the constraints bound every crossing path to one core period.

``clk`` feeds one tree with clock gates (``eq_clock_gate``) throughout. Each group of registers is
gated by its own load enable, and the tree pipeline's gates also by ``stall``. The pass-through
hangs on a branch of its own without a gate. It has no reset and no stall, so ``pass_out_*`` is
``pass_in_*`` delayed by exactly two cycles whatever the equalizer is doing, including during a core
reset.

Clock tree
----------

Each clock has a trunk of buffers from its pin to the centre of its sinks. From there the tree
builder makes one balanced level to the clock gates and SRAM clock pins, and a tree below each
gate whose leaves hold at most eight registers within 60 um.

The level loop's gates are the exception. Its registers launch and capture under different gates,
and on the builder's balanced level the worst loop paths of release 1.1.1 shared only about
0.63 ns of their clock paths, so the 5% derate fell on about 2.2 ns of each launch and capture
branch. These gates therefore form one group on a branch of their own:

==========  ========================================================================
Group       Gates
==========  ========================================================================
loop        the six lanes' ``u_e1_gate`` and ``u_e2_gate``, the sorter's ``u_s1_gate``,
            the survivors' ``u_history_gate`` and the two banks' ``u_bank_gate``
==========  ========================================================================

The branch starts at the end of the trunk with a chain of buffers to a hub at the centre of the
group. The sorter's, histories' and banks' gates hang on the hub, and the lanes' twelve gates on a
lane hub behind it, since their trees below the gate are shallower and need about 0.5 ns more
delay above it. Each gate has an arm of its own, a driver at the hub and a buffer beside the gate,
with delay buffers that bring the mean clock arrival of its registers to the loop's mean. Loop
registers whose leaf buffer makes them late are moved to the net above it where their clock-pin
slew stays under 0.1 ns. The ECO trims the arms again on the extracted routes, since the routes of
the long arms move the gates apart. Launch and capture in the loop share the clock path down to the hub.

The arms align the gates' means, but not the spread inside each gate's own tree, so the ECO then
brings every loop register, the banks apart, into one window 0.12 ns wide of late clock arrival at
the slow corner, on the extracted routes. The window ends at the latest loop register. A leaf
buffer of its own that makes loop registers late (more than 0.06 ns after the loop's mean) is
passed where their clock-pin slew stays under 0.1 ns, and the loop registers on each clock net
that starts before the window get buffers ahead of them, placed at their centre, until they are
inside it. These buffers are sized on placement estimates, so the ECO's second pass reads them again
on the first pass's routes. A buffer whose registers come out more than 0.01 ns after the latest
loop register that no such buffer drives is sized to fit, or else its registers move to its input
net.

The banks keep a deliberate delay from three delay cells after each bank's gate, which clocks their
registers 0.661 ns after the rest of the loop at the slow corner on the final layout of run r28
(the clock report's offset below). The paths from the sorter into the banks have S2's logic and the
bank's write selection, and at the tree stage of run r21 they met setup by only 0.09 ns with the
delay in place.

The clock report holds the tree to these limits at the slow corner:

=====================================================  ========
Registers                                               Skew
=====================================================  ========
every pair with a data path between them                0.3 ns
the loop's registers, the banks apart                   0.15 ns
the banks' registers among themselves                   0.15 ns
=====================================================  ========

The banks' delay is measured as their offset over the rest of the loop (the bank registers' mean
slow arrival less that of the other loop registers) and taken off the pairs that it separates; the
remainder, signed, is held to 0.3 ns. The ECO's talk step judges those pairs the same way, while
the tree stage, where the delay is still being set, leaves them out. The tree stage reaches 0.281 ns over
the loop's registers (run r22), most of it inside the gates' own trees, and the ECO's window and
its second pass's trim take them to 0.112 ns on the final layout of run r28, inside the limit. No
pair there is over 0.3 ns (the widest 0.293 ns, a pair across the banks once their offset is taken
off), the bank pairs included.


Resets
======

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are active low, asserted
asynchronously and released through a two-flop reset synchronizer (``eq_reset_sync``) in their own
domain. Every flop of the domain clears at once when its reset is asserted, and the domain leaves
reset on the second edge of its own clock after the reset is released.

Core reset alone
  The level input, tree, list path, LLR output and the core side of both handshakes return to their
  reset state. Bursts in progress are lost, and the sticky status bits and the burst count are
  cleared. ``lvl_ready`` and ``llr_valid`` are low while the reset is asserted and until the
  synchronizer releases it. The pass-through runs on. The core's active settings return to the
  defaults and the core is not *configured*. No burst enters the tree until the next settings
  transfer has completed, although level words are accepted and stored meanwhile. That transfer
  brings the current value of CONFIG, which the core reset does not touch.

APB reset alone
  CONFIG returns to its defaults, the STATUS copy to zero and ``pready`` is low until the
  synchronizer releases the reset. The core keeps its active settings and its bursts. The next
  settings transfer brings the default settings into the core, and bursts that enter after it use
  them.

Minimum length
  Each reset must be held for at least three cycles of its own clock, with that clock running. The
  assertion itself needs no clock. The three cycles let the reset reach every flop through the
  reset tree at full level, and let the reset synchronizer see at least two edges in reset, so it
  releases cleanly however the release falls against the clock. The handshakes below need no
  longer reset.

Clock-domain handshakes
-----------------------

CONFIG is sent from ``pclk`` to ``clk`` by a four-phase handshake, and the status back the other way
by the same scheme. Both run freely, one transfer after another, without waiting for a write.

1. The sender starts a transfer when its ``req`` has been low for a few of its own cycles and it
   sees ``ack`` low. It loads its data register and raises ``req``.
2. The receiver sees ``req`` high through its synchronizer while its ``ack`` is low. It copies the
   data register, and raises ``ack``. For the settings the copy becomes the core's active settings
   and sets *configured*.
3. The sender sees ``ack`` and drops ``req``. The receiver sees ``req`` low and drops ``ack``.

The data register of each sender has no reset and loads only at the start of a transfer, and the
receiver only copies while it sees ``req`` high. A reset of the sender puts its ``req`` and its
``ack`` synchronizer to 0. A reset of the receiver puts its ``ack`` to 0 and clears its *armed*
flag, which rises once the receiver sees ``req`` low. The receiver copies only while armed, so it
copies only a request that it has seen rise after its reset. A request already high when it leaves
reset was raised before or during the reset, with data that a later write may have overtaken: the
receiver acknowledges it without a copy, and the sender's next transfer brings the current value.
The receiver's ``req`` synchronizer has no reset. It goes on sampling through the reset, so the
receiver sees a waiting request at once and never takes a reset value for a low ``req``. The
other side then either completes the transfer that was in flight or waits for a new one, and the
scheme restarts by itself:

* A sender reset while its ``req`` was high can leave a receiver that is still copying the cut
  request. The sender cannot load new data until it is out of reset and ``req`` has stayed low for
  its hold time, which is later than the receiver's last possible copy, two of the receiver's cycles
  after its synchronizer caught ``req`` high. The copy is therefore always of stable data.
* A receiver reset while ``ack`` was high can make the sender count a transfer as complete although
  the receiver lost it. A receiver reset while ``req`` was high, or long enough for the sender to
  start a transfer meanwhile, leaves a request waiting, which the receiver acknowledges without a
  copy when it leaves reset. Because the transfers run freely, the next one brings the current
  value.

So after any reset the receiver holds the sender's current value within two round trips, whatever
the number and parity of earlier writes, and its first copy after its own reset is of data loaded
after that reset. A toggle handshake, which remembers the count, gets this
wrong after a reset of one side. A round trip takes at most about ten ``pclk`` cycles, so settings
written over APB reach the core well within the bound of 20 ``pclk`` cycles that the interface
specification gives.

Settings are latched per burst. When a burst enters the tree its slot copies the active scale and
clip, and they travel with every block list of that burst to the LLR unit. A write while two bursts
are in flight therefore changes neither of them halfway, and it applies to the first burst that
enters after the transfer completed.


Memories
========

All macros have their BIST inputs inactive, ``A_DLY`` and ``B_DLY`` tied to 1 and all bit masks
set. Each two-port macro writes on port A and reads on port B.

.. list-table::
   :header-rows: 1
   :widths: 18 22 8 52

   * - Memory
     - Macro
     - Count
     - Contents
   * - level buffer
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 5
     - one 160-bit row per level, macro m holding row bits 32m+31 to 32m
   * - candidate list
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 2
     - one block's final list each, in ping-pong
   * - LLR buffer
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 1
     - one LLR word per level

The level buffer and the LLR buffer have three regions each, at base addresses r x 160 (0, 160 and
320). Bursts are numbered in arrival order, and burst n uses region n mod 3 of both. Level k of region r is at r x 160 + k. A level row holds bits 135 to 0 of
the level word (sample, diagonal and the r terms), and bits 159 to 136 are written as zero. Entry i
of a list is at address i of its list macro, bits 57 to 0: the labels of positions 7 to 0 above the
18-bit metric, position 0 at bits 22 to 18. Bits 63 to 58 are zero.

A read returns its data in the next cycle. At the slow corner the two-port macro takes 6.56 to 6.86
ns from ``B_CLK`` to ``B_DOUT`` (from its Liberty model), which leaves about 1.5 ns of the 8.695 ns
period. Every macro output is therefore captured by a register placed beside the macro's pins, and
no logic sits between the macro and that register.

Other storage, derived from the sizes above:

====================================  =========================  =================
Item                                  Bits                       At K = 6
====================================  =========================  =================
survivor banks                        2 x K x 59                 708
holding registers                     2 x K x 58                 696
header queue                          8 x 8                      64
pass-through                          2 x 129                    258
====================================  =========================  =================


Scan
====

Scan is full. Every flop becomes a scan flop, and the flow stitches eight chains after synthesis.
In the RTL ``scan_in`` is unused and ``scan_out`` is tied to 0.
Shift then loads each register with its functional input out of turn, so from the first shift edge
until the next reset the state is not one that function reaches, in capture cycles too. The RTL's
assertions rest over that span, and function is defined again after the reset that follows a test.

* Clock gates are ``sg13g2_slgcp_1`` with their test enable (``SCE``) on ``scan_en``, so every gated
  clock runs during shift.
* ``test_mode`` bypasses both reset synchronizers, so in test each reset comes straight from its
  port and the synchronizer flops can be scanned like any other.
* No chain mixes ``clk`` and ``pclk`` flops, so the ``pclk`` flops form at least one chain of their
  own.
* No chain ends on the first stage of a synchronizer. That stage may be metastable in function, and
  its only load must be the second stage.
* Each ``scan_out`` is the chain's tail gated by ``test_mode``, so the scan outputs are constant in
  function.

In shift mode both clocks run at 25 MHz, and every port is timed with 10 ns budgets. A port counts
from the clock of the flops behind it: the APB ports and the ports of the ``pclk`` chain (chain 3 in
the stitched design) from ``pclk``, and every other port from ``clk``.

In shift every scan flop takes ``SCD``, so the shift constraints drop the hold checks at the ``D``
pins that the settings and status handshakes reach from the other clock. Those pins matter only in
capture, and a capture cycle pulses one of the two clocks at a time, so the paths between the two
trees are never timed as one clock.


Floorplan
=========

The outline is a 3:2 rectangle, wider than tall, sized so that standard cells and macros cover 52%
of the core. It was fixed at RTL freeze. The floorplan follows the data flow from north to south.

::

  north   lvl_* pins, input registers in the gap of row N1
  N1      [ level L0 ]        level input         [ level L1 ]          pins face south
          --------------- capture registers of row N1 ---------------
  N2      [ level L2 ]  gap  [ level L3 ]  gap  [ level L4 ]            pins face south
          pass-through band over row N2 on Metal5, registers at the gap mouths
          read capture, multiples
  middle  lanes 0 to K-1 across the band, sorter below them in the centre
          survivors and tree control west of the sorter, list writer and LLR unit by the list macros
  south   [ list C0 / C1 stacked, facing ]   LLR output   [ LLR buffer ]   pins face north
  south   llr_* pins by the output registers

  west    pass_in_* (height of row N2), APB, clocks, resets, scan      east   pass_out_*

The macros' signal pins are all on one long edge. Rows N1 and N2 are placed with that edge to the
south, towards the logic that uses them, and the south row is flipped so that its pins face north.
The two list macros face each other across a shared channel. No macro's pin edge may lie on a line
of the 7.2 um gcell grid, because the detailed router then stops at those pins when it routes a
saved layout again (DRT-1231). The upper list macro therefore sits one row higher than the snapped
channel would put it, with its pin edge at 154.98 um instead of 151.2 um.

The logic band is placed without regions, by the timing-driven placer alone. Every lane sends its
children to the sorter (E3 to S1) and takes its parent's history from the survivors (S2 to E1), so
all six lanes must reach the centre of the band. We tried holding each lane in a compact region of
its own around a sorter column, and holding the sorter with the survivors in one region at the foot
of the band. In both the lanes' own stages gained little while S1 and S2 lost more, so the loop lost
setup slack, and the regions were not kept.

Pins by side:

=====  ====================================================================
Side   Pins
=====  ====================================================================
north  level stream
south  LLR stream
west   pass-through in, APB, ``clk``, ``rst_n``, ``pclk``, ``presetn``, scan
east   pass-through out
=====  ====================================================================

The pass-through runs straight across at the height of row N2, on Metal5 over the macros. Its first
register stage stands at the mouth of the gap between L2 and L3 and its second at the gap between
L3 and L4, at about one third and two thirds of the width, so each of the three spans is about
800 um. The gaps themselves stay free for the routes that pass them. The band takes Metal5 over row
N2 only, which leaves Metal4 and the rest of Metal5 in the logic band to the broadcast and the stall
fanout. Over the macros only Metal5 is free, because the macro obstructions cover Metal1 to Metal3
and parts of Metal4. An unbuffered span of 686 um over a macro is about 0.47 kΩ and 59 fF with the
platform's Metal5 figures, which is some 15 ps of wire delay.

Signals are routed on Metal1 to Metal5. The grid uses the Metal1 rails, horizontal Metal5 straps
(over the macros too, but clear of the pass-through band) and vertical TopMetal1 straps. The
TopMetal1 straps are the block's supply pins. The macros' supply pins are on Metal4 and are reached
from the Metal5 straps. TopMetal2 is left to the chip.

Main sizes
----------

The macro area follows from the LEF sizes:

* two-port 512x32: 685.49 x 219.77 um = 150,650 um\ :sup:`2`, six of them 903,901 um\ :sup:`2`
* single-port 64x64: 784.48 x 64.36 um = 50,489 um\ :sup:`2`, two of them 100,978 um\ :sup:`2`
* total 1.005 mm\ :sup:`2`

The plan began with about 1.0 mm\ :sup:`2` of standard cells and a core near 2420 x 1610 um. The
first synthesis gave far more (see the run records), so the outline is derived from the placed design
of the frozen RTL. The floorplan check measured 1.790 mm\ :sup:`2` of standard cells after placement,
repair and scan stitching (run r06), so the core needs (1.005 + 1.790) / 0.52 = 5.37 mm\ :sup:`2`.
At 3:2 that is a core of about 2840 x 1893 um, and the die is 2850 x 1900 um with a 5 um margin.
Rows snap the core to 2839.7 x 1886.2 um, which the cells and macros cover to 52.2%. The die area of
5.415 mm\ :sup:`2` is fixed from here on.

The rows then fit as follows:

* Row N1 holds two macros, 1371 um, and leaves about 1470 um in the middle for the level input and
  the level stream pins.
* Row N2 holds three macros, 2056.5 um. Each of its two gaps must be at least 100 um wide for the
  pass-through registers, their buffers and the roughly 180 nets that pass, so the core must be at
  least 2256.5 um wide, rounded up to 2257 um. At 2840 um each gap is about 390 um. The floorplan
  check in CI holds the outline to this width. The pass-through registers stand in six rows at the
  mouth of each gap, the first stage in the west gap and the second in the east gap.
* The south row holds the stacked list macros (784.48 um wide, 128.7 um tall) and the LLR buffer
  (685.49 um), 1470 um in all, with about 1370 um between them for the LLR output.
* The three macro rows take 3 x 219.77 = 659 um of the 1886 um core height, which leaves about
  1230 um for the channels and the logic band.
* The pass-through needs 129 Metal5 wires across row N2. Its pins are placed at 0.84 um, every
  second Metal5 track, so the bus takes 108 um of the 120 um band (60 to 180 um above the row's
  lower edge) that the grid leaves free of Metal5 straps, out of the row's 220 um height.


Size
====

``LIST_SIZE`` is 6, the smallest of the 6 to 10 that the architects accept. The plan counted about
3,700 cells a lane and expected the block near 32,000 cells. The first synthesis found about 13,500
cells a lane and 123,432 for the block. After an area pass on the lanes and sorter, with the adders
mapped for area and the tree retimed for placement, the block is 108,110 logic cells (six lanes of
about 11,700, a sorter of about 22,000, survivors of about 7,300). The planned size is
corrected to 110,000 cells at ``LIST_SIZE`` = 6, with a ceiling of 165,000 synthesized cells. A
lane needs ten 10-bit squarers, two nine-operand adder trees and the rank and child logic, and the
library has no full-adder cell. The function is never cut to reach a size, and nothing is added to
reach one.


RTL freeze
==========

The RTL is frozen at commit ca8eb84. From there on, a change to ``rtl/`` needs a failing test or a
failing sign-off item that only an RTL change can mend, and it restarts the flow from synthesis.

The first freeze, at commit e97ca78, was opened again for the level loop. Run r12 missed setup by
1.499 ns at the slow corner, every failing endpoint in the loop, with the loop's five stages at
-2.018 ns together and its worst path 9.27 ns of logic from a lane's E3 register through the
sorter's comparison chain (runs, "Level loop by stage"). No clock schedule or placement closes a
loop, so the RTL took the E3 register boundary out (see `Two-cycle path from E2 to S1`_), counts
S2's ranks as thermometer codes and gives E1 carry-lookahead adders (run r14).

At the freeze the bench passes all sixteen runs on the locked vectors, coverage is 100% of lines
and branches, and the bench catches 28 of 30 drawn mutants and 19 of 20 in control logic. Placed
with ideal clocks at sign-off RC, the loop's four stages are 1.42 ns short together, and 1.43 ns
after the clock tree (run r14).


Timing budgets at the ports
===========================

Setup is signed off at the slow corner (1.08 V, 125 °C) and hold at the slow and the fast corner,
with 5% on-chip variation. The uncertainty is 0.26 ns for setup and 0.05 ns for hold. Every input
is driven by ``sg13g2_buf_2`` and every output drives 10 fF. The part of the period left inside the
block is the period less the external delay and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 16 26

   * - Interface
     - Clock
     - External
     - Inside
     - Register at the port
   * - level stream (``lvl_*``)
     - ``clk``, 8.695 ns
     - 3.5 ns
     - 4.935 ns
     - ``lvl_ready`` from a register, data and valid into one
   * - LLR stream (``llr_*``)
     - ``clk``
     - 4.35 ns
     - 4.085 ns
     - ``llr_valid``, ``llr_data`` from registers, ``llr_ready`` into one
   * - pass-through
     - ``clk``
     - 3.9 ns
     - 4.535 ns
     - both stages
   * - APB
     - ``pclk``, 20 ns
     - 8 ns
     - 11.74 ns
     - ``prdata``, ``pready``, ``pslverr`` from registers
   * - all ports in shift
     - both, 40 ns
     - 10 ns
     - 29.74 ns
     -

The ready signal of each stream has its stream's budget too, so both come straight from a register
or go straight into one. The minimum external delays are zero, so the input registers need input
paths longer than their clock arrival plus the hold uncertainty, at both corners. The LLR stream has
the tightest budget because the decoder is across the die, and its output registers are placed
beside the south pins.
