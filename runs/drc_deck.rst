.. ============================================================================
.. drc_deck.rst : the kit's whole DRC deck on run 18's layout
.. ============================================================================

==============================
Run record: the whole DRC deck
==============================

The kit's extra DRC rules had never finished on this layout: they were still
running after 90 minutes in run 9, and every whole sign-off run since has set
``[decks] extra_rules = false``. They were run once on their own, with
``signoff run signoff/fescue_dfm_deck.toml --only drc -j 4 --out
build/signoff-deck``, on run 18's layout (GDS ``8806ae8b``, DEF
``75e9293788``), in the background while the closure of runs 19 and 20 went
on. ``signoff/fescue_dfm_deck.toml`` includes the same locked limits and the
same block file as ``signoff/fescue_dfm.toml`` and differs only in
``[decks]``. Both files set ``patience = 2``, which doubles the deck's
three-hour time-out. The density rules were left out, since metal fill is
the chip's.

The deck runs as parts, one KLayout session each on one core, from 05:12
on the checker's clock. Their state is given in the following table.

============ ================================ ========== ======== ==========
Part         Rules                            Time (s)   Markers  State
============ ================================ ========== ======== ==========
front        main rules, front end, tiled     888        0        finished
back         main rules, back end, tiled      850        0        finished
wells        main rules, wells, tiled         1064       0        finished
extra1       ``LU.a``                         1122       0        finished
extra2       ``LU.d``                         1715       0        finished
extra3       ``LU.d1``                        1550       0        finished
extra5       93 metal, fill and slit rules    925        0        finished
extra4       ``LU.c``, ``LU.c1``              over 19000 none yet running
extra0       179 rules (``NW``, ``pSD``,      over 19000 none yet running
             ``CntB``, seal ring and others)
============ ================================ ========== ======== ==========

No part that finished found a marker, so nothing was fixed. The latch-up
rules ``LU.c`` and ``LU.c1`` and the 179 device and well rules of ``extra0``
had not finished after 5 hours 16 minutes, when this record was written
(10:28 on the checker's clock), and the check gives no verdict until every
part has ended. Each part has six hours before it is stopped, so these two
end, or time out, by 11:12. Neither the whole deck nor its verdict is
therefore on record. The deck was not run on run 20's layout,
which has the same floorplan, placement and taps but another clock tree and
repair buffers. The whole deck on the final layout stays an open item in the
README.
