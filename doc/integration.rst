===============================
Greenshank-EQ integration notes
===============================

Greenshank-EQ is delivered as one flat hard block, ``greenshank_eq``, at ``LIST_SIZE`` = 6. It sits
between the channel-estimation and QR neighbor to the north and the channel decoder to the south,
and the front end's sample bus to the legacy GMSK/8PSK equalizer crosses it from west to east.
These notes give what the chip team needs to place it, wire it, time it and test it. The ports,
word formats and registers are in the Greenshank-EQ interface specification. Every figure taken
from the layout names the run that gave it.


Views
=====

``make handoff`` writes the views into ``build/handoff`` from the final database.

=====================================  ==========================================================
File                                   Contents
=====================================  ==========================================================
``greenshank_eq.gds``                  the full layout, SRAM macros included
``greenshank_eq.lef``                  outline, pins, obstructions on Metal1 to Metal5, supply
                                       pins on TopMetal1, nothing on TopMetal2
``greenshank_eq_slow.lib``             timing model at the slow corner (1.08 V, 125 °C), max
``greenshank_eq_slow_min.lib``         the same, min
``greenshank_eq_fast.lib``             timing model at the fast corner (1.32 V, -40 °C), max
``greenshank_eq_fast_min.lib``         the same, min
``greenshank_eq.v``                    Verilog of the final layout, with the scan chains stitched
``greenshank_eq_slow.spef``            parasitics of the final layout, max RC
``greenshank_eq_fast.spef``            parasitics of the final layout, min RC
``greenshank_eq_MODE_CORNER.sdc``      constraints of ``func`` and ``shift`` at each corner
=====================================  ==========================================================

The LEF covers Metal1 to Metal5 over the whole block with obstructions, which open only at the
signal pins (the pin and 0.21 um on either side, 1 um deep from the edge). The chip can therefore
reach each pin from outside the outline and route nothing else across the block below TopMetal2.
The LEF carries no antenna areas, so the chip's antenna check does not see the block's gates and
drivers on a net that crosses the edge. The chip should place a diode (``sg13g2_antennanp``) beside
each pin on such nets.

Inside the block, every SRAM input pin has a diode or a driver beside it, and every gate that an
SRAM output drives has a diode beside it. The GDS of run r28 passes the kit's antenna deck in a
stricter form (``make check-antenna-gds``), which sees the SRAMs' own gates and wires and counts a
diode or driver only from the layer on which it joins a gate's wires. Two gates of one cell of the
LLR output stand at a cumulative Metal4 ratio of 200.1 against 200, which that check allows up to
220.

The parasitics are extracted once with OpenRCX and the kit's rules, which hold a single nominal
corner. Max RC and min RC are that extraction with both capacitances scaled by 1.12 and 0.88, as
the sign-off timing takes them from the same rules. The slow corner takes max RC
and the fast corner min RC. The SRAM macros are timed at the fast corner with the kit's 1.32 V,
-55 °C views, the nearest that the kit ships.

Each corner is written in a session that loads only that corner's libraries and SPEF, because
a session with both corners loaded can give the fast model the slow corner's clock-to-output
times and so hide hold misses at the chip.

Timing models
-------------

The models are written in the ``func`` mode from the block's constraints without
``set_driving_cell`` and ``set_load``. With a driver, ``write_timing_model`` counts the clock port's
driver into every arc, and with a load it writes each output's delay table on top of that load, so
the chip's own load would be counted twice. An output pin's capacitance in the model is the block's
own wire at that port. The models contain setup and hold constraints of every timed input against
its clock, clock-to-output delays as tables over load, and the clock insertion delay of ``clk`` and
``pclk``.

Each corner has a max and a min model, which the chip reads as one corner's maximum and minimum
library (``read_liberty -max`` and ``-min`` in OpenSTA). The two differ only in the clock-to-output
delay and transition tables, where the max model has the latest arrival at each output and the min
model the earliest. A single model would give hold checks at the chip the late clock-to-output
time, which at the slow corner is about 0.36 ns later than the earliest one at ``llr_data``.

OpenSTA's ``write_timing_model`` leaves ``set_timing_derate`` out of the arcs it writes, so the
block's on-chip variation is put into the libraries instead. The models are written from copies of
the corner's libraries with every cell delay scaled by 1.05 for maximum delays and by 0.95 for
minimum delays, the derates of the block's constraints, and from copies of the corner's SPEF with
the wire resistance scaled alike. The arcs therefore include the block's on-chip variation, and
the chip must not derate the model instance again (set its derate to 1.0).

Some timing is not in the models:

* ``test_mode``, ``scan_en`` and ``scan_in`` are held by case analysis in ``func`` and have no arcs,
  and ``scan_out`` is constant there. Shift is timed only on the netlist with the ``shift`` SDC.
* The one-period bound on ``rst_n`` and ``presetn`` (``set_max_delay -ignore_clock_latency``)
  becomes a setup constraint against the clock in the model, which credits the clock insertion
  delay. The chip must time these two ports with the bound in the hand-off SDC, not with the model.
* The unread inputs and the reserved read-data bits of the APB register map have no arcs.
* The input constraints are single values, so they do not follow the slew of the chip's drivers.
* The paths between ``clk`` and ``pclk`` inside the block are covered by the block's own timing.

``make check-liberty`` loads each corner's max and min model in a wrapper, applies that corner's
``func`` SDC, and compares the setup and hold slack of every port with the flat block's own slack
(routed netlist, the same corner's SPEF, the block's ``func`` constraints without drivers). It fails
where a port differs by more than 20 ps, is timed on one side only, or where either run does not
complete. The reset ports are shown and not compared, for the reason above. On the final layout of
run r28 every compared port agrees within 11 ps:

======  ================  ===================================  ===================================
Corner  Ports compared    Largest setup difference             Largest hold difference
======  ================  ===================================  ===================================
slow    483               -10.8 ps (``lvl_valid``)             -9.2 ps (``lvl_data[67]``)
fast    483               -4.9 ps (``lvl_data[7]``)            -5.7 ps (``pass_out_data[57]``)
======  ================  ===================================  ===================================

A positive difference means the model gives more slack than the flat block.

Constraints for the chip
------------------------

The block's own SDC counts its port delays from the clock arrival at a reference register near
the mean of the tree, which only the full netlist can resolve. The hand-off SDC of each mode and
corner is written from it on the final layout, with every port delay counted from the clock port
instead. It names ports and clocks, and keeps the block's clocks, uncertainty, derates, output
loads, case analysis and exceptions; only a timing exception may name inner pins, as the ``shift``
SDC's hold exception at the handshake D pins does, for a chip that times the block's netlist flat.
For example, on the final layout of run r28 the reference register's clock arrives 2.942 ns (late)
and 2.662 ns (early) after the edge at ``clk`` at the slow corner, so the ``lvl_data`` budget of
3.5 ns becomes an input delay of 6.442 ns and its minimum of 0 ns one of 2.662 ns (read from the
hand-off ``func`` SDC of the slow corner).

``make check-handoff-sdc`` holds each hand-off SDC to the block's own SDC of its mode: on the flat
routed netlist with the SDC's corner's SPEF, it reads every signal port's setup and hold slack under
both and fails where the two differ by more than 1 ps, where a port is timed under one only, or
where a session does not complete. On the final layout of run r28:

=====  ======  ================  ===========================================
Mode   Corner  Figures compared  Largest difference
=====  ======  ================  ===========================================
func   slow    1038              -0.02 ps (``pwdata[2]`` hold)
func   fast    1038              +0.03 ps (``paddr[0]`` setup)
shift  slow    1056              +0.03 ps (``prdata[8]`` setup)
shift  fast    1056              +0.04 ps (``penable`` setup)
=====  ======  ================  ===========================================

The differences are the rounding of the written delays to 0.1 ps. The check was seen to fail on a
copy of r17's ``func`` SDC at the slow corner with ``lvl_data``'s maximum input delay 5 ps short
(+4.99 ps at every ``lvl_data`` port).


Outline and pins
================

The block is a 2850 x 1900 um rectangle (3:2, 5.415 mm\ :sup:`2`), fixed at RTL freeze. Positions
in these notes are in microns from its lower-left corner. The block routes its signals on Metal1 to
Metal5 and has its supply straps on TopMetal1. TopMetal2 is left to the chip (see `Power`_).

Each interface has its pins on the edge that faces its partner, so no interface crosses the block.
The level stream is on the north edge, centered on the level input between the two macros of the
northern row. The LLR stream is on the south edge, between the list macros and the LLR buffer,
beside the output registers. The pass-through bus enters on the west edge and leaves on the east
edge, both on Metal5 at the height of the second macro row. Every output pin is at the height of
its input pin, so each bit crosses the block on one horizontal track. The APB port, the clocks and
resets and the scan pins are on the west edge, below the pass-through.

Within every group the pins are evenly spaced and in bus order. For example, on the north edge
``lvl_data[0]`` is the westernmost pin, ``lvl_data[143]`` is followed by ``lvl_valid`` and
``lvl_ready`` at the east end, and on the west edge ``pass_in_data[0]`` is the lowest pass-through
pin with ``pass_in_valid`` above ``pass_in_data[127]``. The order, edge, layer and pitch of every
group are written once in the pin order file (``constraints/greenshank_eq.pin_order``). The
floorplan places the pins from it, and ``make check-pin-order`` holds the final layout to it.

The tables below are generated from the final layout of the run that they name.

.. include:: integration_pins.rst


Port budgets
============

A budget is the external delay that the chip may use at a port, outside the block. It counts from
the mean arrival of the port's clock at the block's registers, and the hand-off SDC turns it into a
delay from the clock pin (see `Constraints for the chip`_). The minimum external delay is 0 ns at
every port. The budgets hold for an ``sg13g2_buf_2`` driving each input and 10 fF on each output.

.. list-table::
   :header-rows: 1
   :widths: 18 44 8 10 10 10

   * - Interface
     - Ports
     - Clock
     - Input (ns)
     - Output (ns)
     - Mode
   * - level stream
     - ``lvl_valid``, ``lvl_data``, ``lvl_ready``
     - ``clk``
     - 3.5
     - 3.5
     - ``func``
   * - LLR stream
     - ``llr_ready``, ``llr_valid``, ``llr_data``
     - ``clk``
     - 4.35
     - 4.35
     - ``func``
   * - pass-through
     - ``pass_in_valid``, ``pass_in_data``, ``pass_out_valid``, ``pass_out_data``
     - ``clk``
     - 3.9
     - 3.9
     - ``func``
   * - APB
     - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``, ``prdata``, ``pready``,
       ``pslverr``
     - ``pclk``
     - 8.0
     - 8.0
     - ``func``
   * - APB side and ``pclk`` chain
     - the APB ports, ``presetn``, ``scan_in[3]``, ``scan_out[3]``
     - ``pclk``
     - 10.0
     - 10.0
     - ``shift``
   * - everything else
     - every other port, ``rst_n`` included
     - ``clk``
     - 10.0
     - 10.0
     - ``shift``

In ``func`` the scan ports have no budget, because ``test_mode``, ``scan_en`` and ``scan_in`` are held
at 0 and ``scan_out`` is constant. The resets have no budget in ``func`` either. They are
asynchronous, and inside the block the path from each reset pin is bounded to one period of its own
clock (see `Timing models`_). The ``pclk`` chain is chain 3 in run r28 (see `Scan`_).


Clocks and resets
=================

=============  ==================================================================
Input          What the chip must supply
=============  ==================================================================
``clk``        115 MHz in function, 25 MHz in shift
``pclk``       50 MHz in function, asynchronous to ``clk``, 25 MHz in shift
``rst_n``      core reset, active low, at least 3 ``clk`` cycles
``presetn``    APB reset, active low, at least 3 ``pclk`` cycles
=============  ==================================================================

Both resets may be asserted and released at any time. Each is synchronized inside the block in its
own domain, so neither needs to be synchronous to its clock. Each must be held for at least three
cycles of its own clock while that clock runs, and the domain leaves reset two edges after the
release.

The two resets are independent. A core reset alone keeps CONFIG, and the block sends it to the core
again by itself. An APB reset alone returns CONFIG to its defaults, which the core takes at the next
transfer. The core processes no burst after its own reset until a settings transfer has completed,
so ``pclk`` must run and ``presetn`` must be released for the core to start, even if the defaults
are wanted.

No port takes a transfer while the logic behind it is in reset. ``lvl_ready`` and ``llr_valid``
are low while the core is held, and ``pready`` is low while the APB side is held.

The pass-through has no reset. Its outputs are undefined until ``clk`` has run for two cycles after
power-up, and from then on they are the inputs two cycles later, through both resets.

Clock insertion delay
---------------------

The block's clock report (``make clock-report``) read these figures on the final database of run
r28. It times the clock from the edge at the clock pin to every sink, with the routes extracted by
the kit's OpenRCX rules in a session of their own, scaled to max RC at the slow corner and min RC
at the fast one (as the flow's ECO and the sign-off read them), and takes each sink midway between
its early and late arrival; the derates are not in its figures. Skew is the spread from the
earliest to the latest register. The survivor banks' registers are clocked 0.661 ns after the rest
of the level loop by design (the clock report's offset at the slow corner, group means 3.575 and
3.538 ns), and they hold the latest arrivals, so most of the spread is theirs. The list writer's
info registers, 1.5 ns after the mean in run r17, are at 2.878 and 2.867 ns (group means): the tree stage keeps their clock gates on
their side of list macro C1 since run r16.

=============================================  =========================  =========================
Figure (ns, run r28)                           slow (1.08 V, 125 °C)      fast (1.32 V, -40 °C)
=============================================  =========================  =========================
``clk`` registers (8,240), earliest            2.627                      1.181
``clk`` registers, mean                        2.889                      1.291
``clk`` registers, latest                      3.623                      1.576
``clk`` skew                                   0.996                      0.395
``clk`` SRAM clock pins (14)                   2.659 to 2.833             1.204 to 1.273
``pclk`` registers (76), earliest              0.812                      0.361
``pclk`` registers, mean                       0.853                      0.375
``pclk`` registers, latest                     0.915                      0.405
``pclk`` skew                                  0.103                      0.044
=============================================  =========================  =========================

The sign-off timing counts the port budgets from a mean register arrival. On run r28's final
database it read 2.889 ns for ``clk`` and 0.853 ns for ``pclk`` at the slow corner and 1.291 and
0.375 ns at the fast corner, the clock report's means. Before commit d44bfb0 the clock report extracted
with the platform's ``rcx_patterns.rules`` in the session that reported, which read far less wire
capacitance. On r11's final database the old extraction read a mean ``clk`` arrival of 2.799 ns
at the slow corner and the new one 3.384 ns, sign-off's figure; the gap noted for r07 (2.525 ns
against sign-off's 3.509 ns) is of the same size and most likely has the same cause. The chip's clock tree should still be balanced against the
insertion delay in the timing models (see `Timing models`_), which carry the derates.


Settings and streams
====================

* Settings written to CONFIG apply within 20 ``pclk`` cycles after the write's access phase, to
  every burst that enters the tree after that. A burst that is already in the tree keeps the
  settings it entered with.
* The neighbor may offer a level word in any cycle and need not hold it. It must send each burst
  as 144 words with the first and last flags set, because a burst with a misplaced flag is padded
  or closed and flagged in its header.
* The decoder must treat a word with bit 31 set as the header of a new burst, dropping any partial
  burst. This is how the stream realigns after a core reset.
* ``llr_valid`` stays high with its word until ``llr_ready`` takes it. The decoder may hold
  ``llr_ready`` low for any time. The level stream then stops after the block has filled its
  buffers.


Scan
====

The block has eight scan chains, stitched in the netlist after placement. Chain i runs from
``scan_in[i]`` to ``scan_out[i]``, and no chain mixes ``clk`` and ``pclk`` flops. The lengths are
those of the final netlist of run r28 (read from its scan chain report):

=====  ===============  ================  ========  =======
Chain  Scan in          Scan out          Clock     Flops
=====  ===============  ================  ========  =======
0      ``scan_in[0]``   ``scan_out[0]``   ``clk``   1177
1      ``scan_in[1]``   ``scan_out[1]``   ``clk``   1177
2      ``scan_in[2]``   ``scan_out[2]``   ``clk``   1177
3      ``scan_in[3]``   ``scan_out[3]``   ``pclk``  76
4      ``scan_in[4]``   ``scan_out[4]``   ``clk``   1178
5      ``scan_in[5]``   ``scan_out[5]``   ``clk``   1177
6      ``scan_in[6]``   ``scan_out[6]``   ``clk``   1177
7      ``scan_in[7]``   ``scan_out[7]``   ``clk``   1177
=====  ===============  ================  ========  =======

The stitch keeps the ``pclk`` chain on port 3, which the ``shift`` constraints budget on ``pclk``,
and numbers the ``clk`` chains by the height of their first flop along the other ``scan_in``
pins.

* ``test_mode`` must be 1 for the whole test. It bypasses the reset synchronizers, so ``rst_n`` and
  ``presetn`` act directly, and it enables ``scan_out``, which is held at 0 while ``test_mode`` is 0.
* ``scan_en`` selects shift and opens every clock gate.
* In shift the tester drives ``clk`` and ``pclk`` from one 25 MHz clock, so all eight chains shift
  together. A full load takes one cycle per flop of the longest chain, which is 47.1 us at 25 MHz
  in run r28.
* ``rst_n`` and ``presetn`` must be held high during shift.
* A capture cycle must pulse only one of the two clocks. The shift timing drops the hold checks at
  the flops that the settings and status handshakes reach from the other clock, which is safe only
  while no capture clocks both trees at once.

The SRAM macros' BIST ports are tied off inside the block and are not available to the chip.


Power
=====

The block's supply pins are its vertical TopMetal1 straps, ``VDD`` and ``VSS``. The block's own grid
uses the Metal1 rails, horizontal Metal5 straps and these TopMetal1 straps. The straps as placed in
run r28 (read from its final database):

=======  =========  =======  ======================  =========  ======  ==================
Net      Layer      Width    First strap center (x)  Pitch      Straps  Extent (y)
=======  =========  =======  ======================  =========  ======  ==================
``VSS``  TopMetal1  2.2 um   18.88 um                75.6 um    38      7.34 to 1894.0 um
``VDD``  TopMetal1  2.2 um   23.28 um                75.6 um    38      7.34 to 1894.0 um
=======  =========  =======  ======================  =========  ======  ==================

Each ``VDD`` strap runs 2.2 um east of a ``VSS`` strap, so the pairs repeat every 75.6 um across the
block.

TopMetal2 belongs to the chip, and nothing of the block is on it (``make check-tm2`` finds no
TopMetal2 shape in the GDS of run r28). Over the block the chip must keep 5 um between two
TopMetal2 lines where one of them is wider than 5 um and they run side by side for more than 50 um,
in power straps and rings too. This is the kit's wide-metal spacing rule TM2.bR. The kit's KLayout
deck checks it as a recommended rule, so a precheck run or a run with ``--no_recommended`` skips it.

The block's static IR drop is judged with ideal sources where the chip's TopMetal2 straps cross the
TopMetal1 straps. The chip's TopMetal2 straps are assumed to run horizontally at a pitch of 100 um
across the whole block, with the first one 50 um above the block's lower edge (y = 50 um, 150 um and
so on, 19 positions over the 1900 um outline), and with a ``VDD`` line and a ``VSS`` line at each of
the 19 positions. Each line crossing a TopMetal1 strap of its net gives one source on the strap's
center line, so every strap has 19 sources. A grid whose nets alternate from one position to the
next gives each rail half the sources, and the block's figure does not hold for it. The block's limit is 3% per rail from those crossings to the cells. The
drop in the chip's own grid down to TopMetal2 adds to this, so the chip must budget it apart from
the block's 3%. A coarser TopMetal2 pitch over the block makes the block's figure invalid.

Power and IR drop
-----------------

The power comes from the sign-off of the final layout of run r28 (the sign-off run of its
``make signoff``),
with the switching activity of the testbench run ``workload``. That run keeps the level stream
valid and the LLR stream ready for 61 us, with ``clk`` at 115 MHz and ``pclk`` at 50 MHz. Power is given at the typical corner
(1.20 V, 25 °C) in ``func``, and the IR drop is for that power with the sources above. The power
is split two ways, by kind and by group of cells, and each split adds up to the total.

======================================  ================
Figure                                  Run r28
======================================  ================
total power                             100.23 mW
internal                                61.61 mW
switching                               38.59 mW
leakage                                 0.03 mW
clock network                           27.65 mW
registers                               24.19 mW
combinational logic                     38.12 mW
SRAM macros                             10.27 mW
static IR drop, ``VDD``                 0.30% (3.62 mV)
static IR drop, ``VSS``                 0.29% (3.44 mV)
======================================  ================


Figures that rest on models
===========================

Some figures above rest on a model or an assumption rather than on a measurement of this layout:

* The SRAM macros are timed by the kit's Liberty views and placed from its LEF abstracts. Their
  timing is the kit's characterization, and at the fast corner it is that of -55 °C rather than the
  block's -40 °C (see `Views`_).
* Both RC corners are the one nominal extraction with its capacitance scaled by 12% (see `Views`_).
* The IR drop rests on the assumed TopMetal2 crossings (see `Power`_).
* The power uses activity from a simulation without cell delays, so glitch power is left out, and
  it is given at the typical corner only.
* The LLR bit labels follow a table that has not yet been checked against the 3GPP 32QAM mapping
  (Greenshank-EQ specification, Symbol labels).
