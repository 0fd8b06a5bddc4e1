.. ============================================================================
.. interface.rst : Fescue-DFM ports, registers and contention outcomes
.. ============================================================================

=========================
Fescue-DFM interface
=========================

1 Ports
=======

Every output is driven by a register. The pixel and APB inputs are captured
in registers placed at their pins. ``rec_ready`` goes straight to the output
stage's load enable, ``rst_n`` and ``presetn`` go to their synchronizers, and
the clocks and test inputs have no pin register. The ports are given in the
following table.

=============== ===== ====== ===== ===========================================
Port            Dir   Width  Clock Function
=============== ===== ====== ===== ===========================================
clk             in    1            core clock, 127.5 MHz
rst_n           in    1      clk   core reset, active low
pix_valid       in    1      clk   a pixel pair is present
pix_sof         in    1      clk   first pair of a frame
pix_sol         in    1      clk   first pair of a line
pix_data        in    32     clk   pixel 1 in 31:16, pixel 0 in 15:0
rec_valid       out   1      clk   record present on rec_data
rec_data        out   64     clk   record
rec_ready       in    1      clk   sink takes the record in this cycle
pclk            in    1            APB clock, 50 MHz
presetn         in    1      pclk  APB reset, active low
apb_psel        in    1      pclk  APB select
apb_penable     in    1      pclk  APB enable
apb_pwrite      in    1      pclk  APB write
apb_paddr       in    12     pclk  byte address, bits 1:0 ignored
apb_pwdata      in    32     pclk  write data
apb_prdata      out   32     pclk  read data
apb_pready      out   1      pclk  transfer ends
apb_pslverr     out   1      pclk  transfer refused
irq             out   1      pclk  interrupt, active high
scan_en         in    1            scan shift enable
test_mode       in    1            test mode
scan_in         in    16           scan chain inputs
scan_out        out   16           scan chain outputs
=============== ===== ====== ===== ===========================================

2 Pixel input
=============

A pair is taken at every rising edge of ``clk`` at which ``pix_valid`` is
high. The frame rules, the minimum gap of 128 cycles and the error outcomes
are those of the specification, section 6.4. Pairs are never refused by a
handshake. There is no limit on the length of gaps inside a frame.

3 Result port
=============

A record is transferred at every rising edge of ``clk`` at which both
``rec_valid`` and ``rec_ready`` are high. While ``rec_valid`` is high and
``rec_ready`` is low, ``rec_data`` holds its value. ``rec_ready`` may change
in any cycle, and ``rec_valid`` never depends on it in the same cycle.
``rec_valid`` is low during a core reset and until a report is ready.

When fewer than three of the record FIFO's 32 places are free at a report's
first record (the output stage not counted), the report is dropped and
OVERFLOW is set. Reports that were accepted are never reordered or torn.

4 APB transfers
===============

Every transfer takes exactly one wait state, except the first after an APB
reset (specification, section 8.2). ``apb_pready`` is low in the
first cycle of the access phase and high in the second, with ``apb_prdata``
and ``apb_pslverr`` valid. Reads have no side effects. An access to an
address that is not in the register map reads zero and ends with
``apb_pslverr``. While the APB side is in reset ``apb_pready`` stays low. A
transfer held across an APB reset is answered after the release like an
access whose setup phase ends at the first or second rising edge of ``pclk``
after ``presetn`` rises. A write to COMMIT or BASE_CMD starts its handshake
one ``pclk`` cycle before its transfer ends.

5 Registers
===========

5.1 Map
-------

The registers are given in the following table. Offsets are byte addresses.

====== =============== ====== ==============================================
Offset Name            Access Content
====== =============== ====== ==============================================
0x000  ID              RO     ``0x4644_02nn`` in revision 2, ``0x4644_01nn``
                              in revision 1. Bits 15:8 give the revision,
                              nn = BAND_COUNT
0x004  STATUS          W1C    events and state, section 5.2
0x008  IRQ_ENABLE      RW     bits 5:0 enable STATUS bits 5:0 onto ``irq``
0x00C  COMMIT          W      bit 0 written as 1 starts a commit. Reads
                              bit 0 as COMMIT_BUSY
0x010  FRAME_SIZE      RW, S  4:0 TILES_X (4..20), 12:8 TILES_Y (2..16)
0x014  EDGE            RW, S  14:0 EDGE_THRESHOLD, 23:16 OFFSET_LIMIT
0x018  DRIFT           RW, S  2:0 GAIN_SHIFT
0x01C  DRIFT_LIMIT     RW, S  14:0 SHARP_LIMIT, 30:16 WIDTH_LIMIT
0x020  BLUR            RW, S  8:0 BLUR_TILES, 19:16 BLUR_FRAMES
0x024  WEIGHT_A        RW, S  bytes 0 to 3: WEIGHT_0 to WEIGHT_3, unsigned
0x028  WEIGHT_B        RW, S  7:0 WEIGHT_4, unsigned
0x040  BAND_0_A        RW, S  9:0 k0, 25:16 k1 of band 0
0x044  BAND_0_B        RW, S  9:0 k2, 25:16 k3 of band 0
0x048  BAND_1_A ..     RW, S  bands 1 to 4 follow at 8-byte steps, to 0x064
0x080  BASE_INDEX      RW     8:0 tile index {row[3:0], col[4:0]}
0x084  BASE_WDATA      RW     31:0 baseline word bits 31:0
0x088  BASE_CMD        W      bit 0 write, bit 1 read (write wins). Reads
                              bit 0 as BASE_BUSY
0x08C  BASE_RDATA_LO   RO     bits 31:0 of the word last read
0x090  BASE_RDATA_HI   RO     bits 63:32 of the word last read
====== =============== ====== ==============================================

Registers marked S are staging registers, copied to the core by a commit.
Fields not listed read as zero and ignore writes. A write to an RO register
is ignored and ends without an error. The band registers of bands at or above
BAND_COUNT read as zero and ignore writes. They raise ``apb_pslverr`` only
under the rule for staging writes while COMMIT_BUSY. WEIGHT_0 to WEIGHT_4 are
read and written at every BAND_COUNT. A write to COMMIT with bit 0 clear, or
to BASE_CMD with bits 1:0 clear, does nothing and ends without an error.

The reset values are given in the following table. The core's own copy
returns to the same values on a core reset.

================== =========
Field              Default
================== =========
TILES_X, TILES_Y   4, 2
EDGE_THRESHOLD     512
OFFSET_LIMIT       16
GAIN_SHIFT         3
SHARP_LIMIT        0x7FFF
WIDTH_LIMIT        0x7FFF
BLUR_TILES         0 (off)
BLUR_FRAMES        1
WEIGHT_0 .. 4      0
k0 .. k3           0
IRQ_ENABLE         0
BASE_INDEX, WDATA  0
BASE_RDATA_LO, HI  0
================== =========

5.2 STATUS
----------

Event bits are set by the core and cleared by writing 1. When an event and a
clear meet in one ``pclk`` cycle the bit stays set. ``irq`` is the registered
OR of the event bits enabled in IRQ_ENABLE, so it follows a change one
``pclk`` cycle later. The bits are given in the following table.

==== ============ ==== ==========================================
Bit  Name         Type Set by
==== ============ ==== ==========================================
0    DRIFT        W1C  a tile's drift event (specification, 5.2).
                       Revision 2 sets it only for a loss of
                       sharpness or a growth of width
1    BLUR         W1C  a blur event
2    ERR_GAP      W1C  a pair outside a frame
3    ERR_SOF      W1C  a start of frame inside a frame
4    ERR_LINE     W1C  a line of the wrong length
5    OVERFLOW     W1C  a report dropped (section 3)
16   CORE_RESET   RO   the core is in reset (synchronized)
17   COMMIT_BUSY  RO   a commit handshake is not idle
18   BASE_BUSY    RO   a baseline handshake is not idle
==== ============ ==== ==========================================

6 Contention outcomes
=====================

The cases in which two requests meet on one address or resource, and their
outcome, are given in the following table.

+----------------------------------------+-------------------------------------------------------+
| Case                                   | Outcome                                               |
+========================================+=======================================================+
| staging write while COMMIT_BUSY        | ``apb_pslverr``, register unchanged                   |
+----------------------------------------+-------------------------------------------------------+
| COMMIT write with bit 0 set while      | ``apb_pslverr``, no second commit                     |
| COMMIT_BUSY                            |                                                       |
+----------------------------------------+-------------------------------------------------------+
| COMMIT write with bit 0 set, or        | ``apb_pslverr``, nothing started                      |
| BASE_CMD write with bit 0 or 1 set,    |                                                       |
| while CORE_RESET                       |                                                       |
+----------------------------------------+-------------------------------------------------------+
| FRAME_SIZE write out of range          | ``apb_pslverr``, register unchanged                   |
+----------------------------------------+-------------------------------------------------------+
| BASE_CMD write with bit 0 or 1 set     | ``apb_pslverr``, no second access                     |
| while BASE_BUSY                        |                                                       |
+----------------------------------------+-------------------------------------------------------+
| BASE_INDEX or BASE_WDATA write while   | accepted. The access in flight uses the payload       |
| BASE_BUSY                              | copied at its BASE_CMD write                          |
+----------------------------------------+-------------------------------------------------------+
| baseline write against the drift       | drift filter first. The APB access waits until the    |
| read-modify-write of one tile          | update is written. Which of the two comes first for   |
|                                        | one word is free (specification, 7.2)                 |
+----------------------------------------+-------------------------------------------------------+
| event set against W1C clear            | bit stays set                                         |
+----------------------------------------+-------------------------------------------------------+
| fewer than three record FIFO places    | whole report dropped, OVERFLOW set                    |
| free at a report's first record        |                                                       |
+----------------------------------------+-------------------------------------------------------+
| tile-sum slot                          | a slot is reloaded or zeroed in the first measured    |
|                                        | line of its tile row and spilled when the line leaves |
|                                        | the tile. Reload and spill of neighbouring tiles      |
|                                        | never share a word                                    |
+----------------------------------------+-------------------------------------------------------+
| line-buffer word                       | the oldest line's word is read in the read slot       |
|                                        | before the new line's word is written in the write    |
|                                        | slot of the same word                                 |
+----------------------------------------+-------------------------------------------------------+
| commit arriving during a frame         | copied at once, applied at the next accepted start of |
|                                        | frame                                                 |
+----------------------------------------+-------------------------------------------------------+
| commit meeting a start of frame        | the frame takes the old or the new configuration,     |
|                                        | whole                                                 |
+----------------------------------------+-------------------------------------------------------+
| presetn during a commit or baseline    | the payload is not cleared. A request already seen by |
| handshake                              | the core completes with the held payload. COMMIT_BUSY |
|                                        | and BASE_BUSY stay set after the reset until the      |
|                                        | core's acknowledge has dropped                        |
+----------------------------------------+-------------------------------------------------------+

7 Pin order
===========

The pins are placed by edge in the order given in the following table. Buses
run from bit 0 upward in the direction stated.

===== ======================================================= ==================
Edge  Pins, in order                                          Direction
===== ======================================================= ==================
north clk, rst_n at the middle of the edge                    west to east
north pix_valid, pix_sof, pix_sol, pix_data[0..31], over the  west to east
      line-buffer zone
south rec_valid, rec_ready, rec_data[0..63], in the tile zone west to east
west  pclk, presetn, apb_psel, apb_penable, apb_pwrite,       north to south
      apb_paddr[0..11], apb_pwdata[0..31], apb_prdata[0..31],
      apb_pready, apb_pslverr, irq, scan_en, test_mode,
      scan_in[0..15]
east  scan_out[0..15]                                         north to south
===== ======================================================= ==================
