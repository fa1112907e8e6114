ECO rerun with the wires beside each changed cell removed
=========================================================

Run 19 reran the ECO stage of commit ``c3b1961`` (``f3071f1`` with one
change to ``flow/eco.tcl``) on the routed database of run 17, in run 17's
build folder, at 12 threads. The change removed the wires of every cell
within 1 um of a new, resized or moved cell as well as those of the
changed nets, and allowed five route attempts. It was stopped by hand in
its third attempt, since it had repeated run 17 up to there.

What it showed
--------------

Repair repeated run 17 exactly: 263 cells added, 30 resized, 607 nets
changed and 344 wires removed, with the same figures before and after
repair. The change then removed the wires of 11,560 more nets of the 7,272
cells beside the changed ones. The route stopped on ``DRT-1231`` at the
same pin as in run 17 after 12 min 10 s, and, with that pin's net
unrouted, at the same second pin after 20 min 17 s:

::

    eco: 7272 cells beside the changed ones, wires of 11560 more nets destroyed
    eco: detailed_route stopped (DRT-1231), 1 wires of 1 nets destroyed for attempt 2
    eco: detailed_route attempt 1              730.1 s   memory  44.1 GB   peak  46.7 GB
    eco: detailed_route stopped (DRT-1231), 1 wires of 1 nets destroyed for attempt 3
    eco: detailed_route attempt 2             1217.2 s   memory  45.5 GB   peak  46.7 GB

Each failing pin's net still had its wire when the router stopped on it,
so neither flop stands within 1 um of a changed cell, and neither net had
lost a pin. A reading that fits, and that has not been shown: the router
keeps the wire of a routed net and computes no access point for its pins,
and when a violation elsewhere on that wire makes it rip the net up, it
finds none and stops; with the wire destroyed the pin gets one. What makes
the router rip up these two nets, a new cell or a new route crossing their
wires away from their pins, is the next thing to read. The change is taken back (``flow/eco.tcl`` is again as in run 17).
