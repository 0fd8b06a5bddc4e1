.. ============================================================================
.. integration.rst : notes for placing Fescue-DFM in the chip
.. ============================================================================

=============================
Fescue-DFM integration notes
=============================

1 Block
=======

Fescue-DFM is one flat hard block in IHP SG13G2, a 4:1 rectangle placed in
the channel between the ISP back end to the north and the statistics DMA to
the south. Its views are the GDS, the LEF abstract, Liberty models at the
slow and fast corners, the netlist, SPEF and the SDC of each mode, all built
by ``make views``.

2 Pins
======

The pins lie on the edges given in the following table, in the order of the
interface document, section 7. Every signal pin is on the metal layers from
Metal2 to Metal4 at the die edge.

===== ======================================================================
Edge  Pins
===== ======================================================================
north ``clk`` and ``rst_n`` at the middle. Pixel input over the line
      buffers, toward the east end
south result port under the tile zone, toward the west end
west  APB, ``irq``, ``pclk``, ``presetn``, ``scan_en``, ``test_mode``,
      ``scan_in``
east  ``scan_out``
===== ======================================================================

3 Clocks and resets
===================

``clk`` is the ISP's pixel clock, 127.5 MHz, and must reach the pin with the
ISP's launch clock so that the 3.1 ns input budget of the pixel port holds.
``pclk`` is 50 MHz and asynchronous to ``clk``. The budgets count from the
mean clock arrival at the block's registers. The chip must give ``rst_n`` at
least 8 ``clk`` cycles and 4 ``pclk`` cycles with both clocks running, and
``presetn`` at least 4 cycles of each clock.

The APB budgets (9 ns in, 10 ns out) assume the APB master across the die.
Every APB access has one wait state.

4 Power
=======

The supply pins are the block's vertical TopMetal1 straps, named VDD and VSS.
The chip grid on TopMetal2 must land on every strap. TopMetal2 is not used by
the block, and the chip grid must keep 5 um between TopMetal2 lines wider
than 5 um that run side by side for over 50 um (the kit's rule TM2.bR). The
static IR drop of the block is held to 3% of the supply at its own pins, and
the chip's grid drop adds to it.

5 Test
======

Scan uses 16 chains at 25 MHz on both clocks. ``scan_in[i]`` and
``scan_out[i]`` belong to chain ``i``. Chain 15 holds the ``pclk``
flip-flops. ``test_mode`` must be held at 1 and ``scan_en`` at 1 during
shift. In functional mode both must be 0.
