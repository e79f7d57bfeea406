=======================================
Greenshank-EQ interface specification
=======================================

Greenshank-EQ has four interfaces: the level stream from the channel-estimation and QR neighbor,
the LLR stream to the channel decoder, the front end's pass-through bus, and an APB port for its
settings and status. The streams and the pass-through run on ``clk`` and the APB port on ``pclk``.
This page gives what can be seen at the ports and registers. How the block works inside is in the
Greenshank-EQ specification.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 115 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``lvl_valid``
     - in
     - 1
     - ``clk``
     - a level word is offered
   * - ``lvl_ready``
     - out
     - 1
     - ``clk``
     - the block takes a word, from a register
   * - ``lvl_data``
     - in
     - 144
     - ``clk``
     - level word
   * - ``llr_valid``
     - out
     - 1
     - ``clk``
     - an LLR stream word is offered, from a register
   * - ``llr_ready``
     - in
     - 1
     - ``clk``
     - the decoder takes the word, into a register
   * - ``llr_data``
     - out
     - 32
     - ``clk``
     - header or LLR word, from a register
   * - ``pass_in_valid``
     - in
     - 1
     - ``clk``
     - front-end bus valid
   * - ``pass_in_data``
     - in
     - 128
     - ``clk``
     - front-end bus samples
   * - ``pass_out_valid``
     - out
     - 1
     - ``clk``
     - ``pass_in_valid`` two cycles later
   * - ``pass_out_data``
     - out
     - 128
     - ``clk``
     - ``pass_in_data`` two cycles later
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - ``pclk``
     - APB control
   * - ``paddr``
     - in
     - 8
     - ``pclk``
     - byte address, bits 1 and 0 ignored
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - read data
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - high whenever the APB side is out of reset
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - error response
   * - ``test_mode``
     - in
     - 1
     -
     - 0 in function, 1 in test (reset synchronizers bypassed, scan outputs enabled)
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs, 0 while ``test_mode`` is 0

In function ``test_mode`` and ``scan_en`` must be held at 0.


Streams
=======

Both streams use valid and ready. A word moves at a rising edge of ``clk`` where valid and ready are
both high.

Level stream
  The block does not require the neighbor to hold a word until it is taken. ``lvl_valid`` can rise
  and fall in any cycle, and each word that is offered while ``lvl_ready`` is high is taken.
  ``lvl_ready`` is low while the core is in reset, while padding rows are written after a short
  burst, in idle while the next level-buffer region is still in use, and when the input skid
  register is full.

LLR stream
  Once ``llr_valid`` is high it stays high, and ``llr_data`` stays unchanged, until the word is
  taken. ``llr_ready`` may change in any cycle. The block never needs ``llr_ready`` to make progress
  within a burst, but a new burst enters the tree only when an LLR-buffer region is free, so a
  decoder that holds ``llr_ready`` low for long will, after two or three bursts, hold the level
  stream too.

Pass-through
  ``pass_out_valid`` and ``pass_out_data`` are ``pass_in_valid`` and ``pass_in_data`` delayed by
  exactly two ``clk`` cycles, in every cycle, through both resets.


Level word
==========

``r_j`` multiplies the symbol decided j levels earlier (level k-j). Signed fields are two's
complement.

===========  ===========  ================
Bits         Field        Type
===========  ===========  ================
13:0         y_re         signed 14
27:14        y_im         signed 14
39:28        d            unsigned 12
51:40        r1_re        signed 12
63:52        r1_im        signed 12
75:64        r2_re        signed 12
87:76        r2_im        signed 12
99:88        r3_re        signed 12
111:100      r3_im        signed 12
123:112      r4_re        signed 12
135:124      r4_im        signed 12
136          first        flag
137          last         flag
143:138      tag          unsigned 6
===========  ===========  ================

A burst is 144 words in tree order, the first with ``first`` set and the last with ``last`` set.
Words that break this rule are framed as the Greenshank-EQ specification describes in its section
Framing and errors.


LLR stream words
================

Bursts leave in the order in which their first words arrived. Each leaves as one header word
followed by 144 LLR words, level 0 first. A header leaves only once its burst's framing is final, so
its flags are always right. The header can leave before its burst enters the tree, so its LLR words
can follow after a pause. Discarded words produce no output.

Header word:

=======  =============================================================
Bits     Field
=======  =============================================================
5:0      tag of the burst's first word
6        short: the burst was closed before level 143 and padded
7        long: the word stored as level 143 had no last flag
29:8     0
30       0
31       1, header mark
=======  =============================================================

LLR word:

=======  =============================================================
Bits     Field
=======  =============================================================
5:0      LLR of label bit 0, signed 6
11:6     LLR of label bit 1
17:12    LLR of label bit 2
23:18    LLR of label bit 3
29:24    LLR of label bit 4
30       0
31       0, no header mark
=======  =============================================================

A decoder that sees bit 31 set drops any partial burst and starts a new one. After a core reset
that cut a burst, this is how it realigns.


APB registers
=============

The port follows the AMBA 3 APB protocol with no wait states. ``pslverr`` is valid with ``pready``
in the access phase.

=======  ========  ======  =====================================================
Address  Name      Access  Fields
=======  ========  ======  =====================================================
0x00     CONFIG    RW      LLR scale and clip
0x04     STATUS    RO      framing errors, core state, bursts sent
=======  ========  ======  =====================================================

Any other address returns ``pslverr`` = 1 and read data 0, and a write to it is ignored. A write to
STATUS returns ``pslverr`` = 1 and is ignored.

CONFIG:

=======  ======  =====  ==========================================================
Bits     Name    Reset  Meaning
=======  ======  =====  ==========================================================
3:0      scale   6      right shift of the metric difference, 0 to 15
12:8     clip    31     LLR magnitude limit, 0 to 31
others   --      0      read as 0, writes ignored
=======  ======  =====  ==========================================================

STATUS:

=======  ==========  =====================================================================
Bits     Name        Meaning
=======  ==========  =====================================================================
0        short       a burst was closed short since the last core reset
1        long        a burst was closed long since the last core reset
2        discard     a word was discarded since the last core reset
3        configured  the core has received settings since its last reset
15:4     --          0
31:16    sent        bursts sent since the last core reset, modulo 65536
=======  ==========  =====================================================================

A burst counts as sent when its last LLR word has left. STATUS is a copy of core state, refreshed
by the status transfers. Its bits are cleared only by a core reset. An APB reset sets the copy to
zero until the next status transfer refreshes it.

Settings and status latency
---------------------------

Settings written to CONFIG are the core's active settings within 20 ``pclk`` cycles after the
write's access phase, and apply to every burst that enters the tree after that. A burst that
enters earlier may use the old or the new settings, but always one of them for the whole burst.
STATUS follows a change in the core within 20 ``pclk`` cycles as well. A testbench that waits 30
``pclk`` cycles after a write can rely on the new settings.


Resets at the ports
===================

Both resets are active low and asynchronous on assertion. Each must be held for at least three
cycles of its own clock with that clock running. No port takes a transfer while the logic behind
it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Port
     - ``rst_n`` asserted
     - ``presetn`` asserted
   * - ``lvl_ready``
     - 0
     - unaffected
   * - ``llr_valid``, ``llr_data``
     - 0
     - unaffected
   * - ``pass_out_*``
     - unaffected
     - unaffected
   * - ``pready``, ``pslverr``, ``prdata``
     - unaffected
     - 0
   * - ``scan_out``
     - 0 in function
     - 0 in function

After a reset is released, its synchronizer holds the domain for two more edges of its clock.

* ``lvl_ready`` rises at the third rising edge of ``clk`` after ``rst_n`` is released (the fourth
  if the release falls close to an edge). A word offered from then on is taken, and the level
  input starts in idle. It discards words until one has the first flag.
* ``pready`` rises at the third rising edge of ``pclk`` after ``presetn`` is released, with the same
  margin. An access whose setup phase comes in the first cycle after that behaves like any other.
  An access already waiting in its access phase completes in the first cycle with ``pready`` high,
  with the read data and response of its address, and a write to CONFIG takes effect in that cycle.
* After a core reset, CONFIG is unchanged and is sent again by the next settings transfer, which the
  core copies within 20 ``pclk`` cycles after ``lvl_ready`` rises. No burst enters the tree before
  that copy, but level words are taken and stored meanwhile. STATUS reads return the value copied
  before the reset until the first status transfer after it.
* After an APB reset, CONFIG reads its defaults at once. The core keeps its active settings until
  the next settings transfer brings the defaults, within 20 ``pclk`` cycles after ``pready`` rises.
  A CONFIG write in that time reaches the core as any other write does. A CONFIG write less than
  20 ``pclk`` cycles before ``presetn`` is asserted may never reach the core, which then keeps its
  earlier settings until the defaults arrive.
* A burst cut by a core reset is lost, on both streams. The LLR stream may stop in the middle of a
  burst, and the next word after the reset is a header.

Either reset can fall in any cycle of a settings or a status transfer. The side that stays out of
reset then completes the transfer or waits for the next one, and it never copies data that is
changing. The bounds above hold whichever cycle the reset meets. A side leaving reset copies only
a transfer that starts after it has left reset, so a transfer that waited through its reset, with
the data it started with, never lands there. After a core reset the core's first copy is of the
value that CONFIG holds when that copy's transfer starts, and a burst whose first word is taken 20
``pclk`` cycles or more after the end of a CONFIG write uses the written value, however long
``rst_n`` was held and whether the write came before it or during it. After an APB reset STATUS
reads 0 until the first status transfer that starts after the reset lands, and that transfer
carries the core's state of its start. A transfer cut by the sender's reset can still land on the
receiving side, with the data it started with: after a core reset STATUS may take one more copy of
the state from before the reset, and after an APB reset the core may take the value that CONFIG
held before the reset once more before the defaults arrive.


Requests that meet
==================

This section gives the outcome wherever two requests can meet on one address or resource. Cycles
are cycles of ``clk`` unless ``pclk`` is named.

CONFIG write during a settings transfer
  The register takes the new value at the end of the write's access phase, and a read returns it
  from then on. A settings transfer carries the value that CONFIG had at the ``pclk`` edge where it
  started, so a write at that edge or later is carried by the next transfer. Transfers start one
  after the other, about every seven ``pclk`` cycles and at most every ten, so the written value is
  the core's active settings within 20 ``pclk`` cycles whichever cycle of a transfer the write
  meets. Of several writes in quick succession the core may take any of the earlier values for
  a while, and it ends with the last.

STATUS read during a status transfer
  The read returns the STATUS copy as it stood just before the ``pclk`` edge that ends the setup
  phase. A transfer that lands at that edge or later is seen by the next read. Every field of one
  read comes from the same transfer, and without a reset in between a later read never returns an
  older copy.

Burst entry during a settings copy
  The core copies each settings transfer at one edge. A burst that enters the tree at that edge gets
  the previous settings, and one that enters later gets the new ones. It keeps them for all 18 blocks.
  The *configured* flag is set at the same edge, so the first burst after a core reset enters at
  least one cycle after the first copy and uses the copied settings. Seen at the ports, a burst whose
  first word is taken 20 ``pclk`` cycles or more after the end of a CONFIG write uses the written
  value. An earlier burst uses the old or the new settings, in every word of the burst.

Level buffer, write and read of one address
  The two-port macros do not arbitrate, and a read of the address that is written at the same edge
  would return undefined data. The design never does this. The tree reads level k of a region only
  when the level count of that region, as it stood at the end of the previous cycle, is above k. The
  count rises at the edge that writes level k, so the read comes two cycles after the write at the
  earliest. A slot whose next level is not written yet stalls the tree. A region takes the first row
  of a new burst only after the tree has read level 143 of the old one, again two cycles later at the
  earliest, because the release and the count take a cycle each. A write and a read of different
  addresses in the same cycle both take effect.

List macros, write and read in the same cycle
  The two single-port list macros work in ping-pong with one writer (the list writer) and one reader
  (the LLR unit). A write and a read of one macro in the same cycle would collide, and the design
  never does this. The writer starts a list only on a macro that is not full, and the reader reads
  only a full one. A macro becomes full at the edge of its K-th write and is released at the edge of
  its K-th read, and the other side starts its first access a cycle later. So at least one idle cycle
  separates the last write from the first read, and the last read from the next write. The two banks
  of entry registers in the LLR unit change hands in the same way.

Block ends of the two slots in consecutive cycles
  The slots issue in different cycles, so their block ends never coincide, but they can be one
  cycle apart. Each slot has its own holding register, and the list writer takes the lists in the
  order of their block ends. Both are written and read before either slot's next block end.

LLR buffer regions
  The LLR unit writes each region in level order. The LLR output reads a word in the cycle after its
  write at the earliest, never in the same cycle. A region is free again from the second cycle after
  its last word (level 143) has left the port, and a new burst can claim it from then on.

Header queue
  The level input pushes a header when a burst's framing is final, and the LLR output pops it when
  it sends that header. A push and a pop in the same cycle both take effect. The output waits while
  the queue is empty. The queue holds eight entries and at most six can wait, so a push never finds
  it full.

The order is free in these cases, and the outputs do not depend on it:

* LLR buffer writes for the two slots go to different regions and may interleave in any way.
* The settings and status transfers run independently of each other and of APB accesses.
* The level stream, the LLR stream and the pass-through have no order between them, except that a
  burst's header leaves only after its last level has arrived or been padded.
