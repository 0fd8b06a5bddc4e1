.. ============================================================================
.. design_review.rst : review findings against the plan and their fixes
.. ============================================================================

==========================
Fescue-DFM design review
==========================

1 Findings
==========

The plan was reviewed against the Fescue-DFM statement of work by reviewers
who had no part in it. Each finding below was shown by a failing case. The
table gives the case, its severity, the fix now in the specification and the
testbench run or flow run that covers it. Runs are named as in
``design.json`` (for example ``test=wide``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A registered ``rec_ready`` is seen one cycle late, so a record is
       taken twice or the next one is lost when the sink toggles ready.
     - high
     - ``rec_ready`` is the one input without a pin register. It drives
       the load enable of a two-word output stage directly (4.1 ns budget).
     - ``test=ready``, ``rec_ready`` paths in placed timing
   * - R2
     - At 1920 pixels without line blanking, tile slots of a tile row are
       respilled before tile statistics reads them.
     - high
     - Final sums are handed to a one-tile input buffer at their last
       spill, and every tile finishes within 48 cycles (two radix-4
       dividers).
     - ``test=wide``, ``test=basic``
   * - R3
     - Draining only L cycles leaves the last tile of a frame unspilled.
     - high
     - The drain runs exactly D = 40 cycles (window entry, L = 20, final
       spill).
     - ``test=basic`` (one frame, no following frame)
   * - R4
     - A commit at the old 64-cycle gap changes gain or size under the
       previous frame's last tiles.
     - high
     - Commit copies at once and applies at the next start of frame,
       staging writes are refused while busy, and the gap is 128 cycles.
     - ``test=commit``
   * - R5
     - The drift state is read before any write has set it (X in
       simulation, random in silicon).
     - high
     - A baseline write writes the whole word with the drift state cleared.
     - ``test=baseline``, gate-level runs from random memory contents
   * - R6
     - A flat or saturated frame divides by zero and feeds all ones into
       the index and the drift.
     - high
     - A zero divisor gives zero and NO_DATA, and such a tile keeps its
       drift state and raises no event.
     - ``test=flat``
   * - R7
     - A reset of one side alone makes a toggle synchronizer report a
       false event.
     - high
     - Edges are ignored while the core-in-reset flag is set, the event
       synchronizers are one stage longer than the flag's, and the
       last-seen values are reloaded when either reset ends.
     - ``test=resets``
   * - R8
     - The unit estimates summed to 123k cells, and utilization was taken
       before scan flip-flops.
     - medium
     - The estimates sum to 112k and the outline is derived with every
       flip-flop counted as its scan flip-flop.
     - first synthesis record in ``runs/``
   * - R9
     - An abandoned frame's results in flight are summed into the next
       frame.
     - medium
     - Abandon clears the measure tags in flight and the working sums.
     - ``test=errors``

2 Second review
===============

A second review of the plan found the cases below. The fixes changed the
architecture and are part of the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Severe defocus spreads every edge below the edge threshold. No tile
       has an edge, so every drift state is held and the worst defocus
       raises no event.
     - high
     - Blur detection counts the tiles without edges in each completed
       frame and raises BLUR when the count stays at or above BLUR_TILES
       for BLUR_FRAMES frames (specification 5.3).
     - ``test=blur``
   * - S2
     - An asynchronous ``rst_n`` assertion changes the baseline macro's
       address, mask and enable inside its 1.05 ns hold window and can
       corrupt another tile's baseline.
     - high
     - The core reset asserts synchronously through its synchronizer, so
       SRAM inputs change only at clock edges (specification 8.2).
     - ``test=resets``, reset paths in sign-off timing
   * - S3
     - ``presetn`` clears the staging and baseline registers while the core
       is copying them, so the core takes defaults or a mixture.
     - high
     - Commit and baseline payloads are copied into registers that
       ``presetn`` does not clear and are changed only with the handshake
       idle on both sides (specification 7.1 and 7.2).
     - ``test=resets`` (reset in each cycle of a handshake)
   * - S4
     - Two events in consecutive core cycles toggle twice within one
       ``pclk`` period, so the status bit can miss both.
     - high
     - Each event has a pending bit and a toggle with return acknowledge.
       Events that meet merge (specification 8.3).
     - ``test=errors``, ``test=events``
   * - S5
     - An early start of frame arrives after some tiles of a row have
       reported, and a pending commit is applied while tile statistics is
       still working on them.
     - medium
     - Tiles whose final sums have been handed over finish with the
       configuration carried in their job. Only the other tiles are
       abandoned (specification 6.4 and 7.1).
     - ``test=errors``
