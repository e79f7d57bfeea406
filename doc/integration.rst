===============================
Greenshank-EQ integration notes
===============================

Greenshank-EQ is delivered as one flat hard block, ``greenshank_eq``, at ``LIST_SIZE`` = 6. It sits
between the channel-estimation and QR neighbor to the north and the channel decoder to the south,
and the front end's sample bus to the legacy GMSK/8PSK equalizer crosses it from west to east.
These notes give what the chip team needs to place it, wire it, time it and test it. The ports,
word formats and registers are in the Greenshank-EQ interface specification, and the port budgets
in the Greenshank-EQ specification (Timing budgets at the ports).


Views
=====

=============  ====================================================================
View           Contents
=============  ====================================================================
GDS            the full layout, SRAM macros included
LEF            outline, pins, obstructions on Metal1 to Metal5, supply pins on
               TopMetal1
Liberty        timing model at the slow corner (1.08 V, 125 °C) and at the fast
               corner (1.32 V, -40 °C)
netlist        Verilog of the final layout, with the scan chains stitched
SPEF           parasitics of the final layout at each corner
SDC            one file per mode: ``func`` and ``shift``
=============  ====================================================================

The Makefile builds every view from a clean checkout. The Liberty models are written from the
routed block with its extracted parasitics.


Pins
====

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

The pass-through has no reset. Its outputs are undefined until ``clk`` has run for two cycles after
power-up, and from then on they are the inputs two cycles later, through both resets.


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

The block has eight scan chains, ``scan_in[i]`` to ``scan_out[i]``, stitched in the netlist. No chain
mixes ``clk`` and ``pclk`` flops.

* ``test_mode`` must be 1 for the whole test. It bypasses the reset synchronizers, so ``rst_n`` and
  ``presetn`` act directly, and it enables ``scan_out``, which is held at 0 while ``test_mode`` is 0.
* ``scan_en`` selects shift and opens every clock gate.
* In shift both clocks run at 25 MHz. Every port is timed against them with 10 ns of external delay
  in the ``shift`` SDC.
* ``rst_n`` and ``presetn`` must be held high during shift.

The SRAM macros' BIST ports are tied off inside the block and are not available to the chip.


Power
=====

The block's supply pins are its vertical TopMetal1 straps, ``VDD`` and ``VSS``. The block's own grid
uses the Metal1 rails, horizontal Metal5 straps and these TopMetal1 straps. TopMetal2 is left to the
chip, and nothing of the block uses it.

We judge the block's static IR drop with ideal sources where the chip's TopMetal2 straps cross the
TopMetal1 straps. The chip's TopMetal2 straps are assumed to run horizontally at a pitch of 100 um
across the whole block, with the first one 50 um above the block's lower edge (y = 50 um, 150 um and
so on, 19 lines over the 1900 um outline). Each line crossing a TopMetal1 strap gives one source on
the strap's center line. The block's limit is 3% per rail from those crossings to the cells. The
drop in the chip's own grid down to TopMetal2 adds to this, so the chip must budget it apart from
the block's 3%. A coarser TopMetal2 pitch over the block makes the block's figure invalid.
