Full sign-off on the clean layout
=================================

``signoff run signoff/anatase_ltc.toml -j 12 --record`` on the layout of
run 11 (flow commit ``b706deb``, clean detailed route), in both modes at
the three corners, alone on the machine, from the source tree of commit
``adec99c``. The session ended the run after about 1 h 30 min, in its timing
audits: ir, exceptions, clocks, constrained, sdc and routing had not
reported, no verdict line or ``report.json`` was written, and
``runs/signoff.csv`` still holds the figures of run 10. OPEN marks a check
whose every failing item stands in ``signoff/pending``.

Verdicts
--------

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 40 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 83 s
    PASS  structure    7 of 7 items passed, 88 s
    PASS  bench        18 of 18 items passed, 96 s
    PASS  coverage     3 of 3 items passed, 274 s
    PASS  equiv        6 of 6 items passed, 306 s
    PASS  crossings    10 of 10 items passed, 490 s
    PASS  gatesim      24 of 24 items passed, 640 s
    PASS  lvs          7 of 7 items passed, 676 s
    PASS  mutants      2 of 2 items passed, 876 s
    PASS  drc          3 of 3 items passed, 1058 s
    PASS  rtl          7 of 7 items passed, 1091 s
    PASS  placement    4 of 4 items passed, 1740 s
    PASS  grid         7 of 7 items passed, 2442 s
    OPEN  electrical   6 of 13 items passed, 3166 s
    PASS  parasitics   3 of 3 items passed, 3169 s
    OPEN  slack        32 of 45 items passed, 3172 s
    PASS  corners      11 of 11 items passed, 3172 s
    PASS  power        6 of 6 items passed, 3299 s
    PASS  macros       11 of 11 items passed, 4588 s

Layout checks
-------------

drc and lvs pass in the full run as they did alone in run 11 (routing
had not reported; it passed alone in run 11).

Timing
------

Against run 10 (first-pass layout), the clean route moved timing by a few
picoseconds and changed no failing item:

.. list-table::
   :header-rows: 1

   * - Item
     - Run 10
     - Run 12
   * - setup/func/SS
     - -65.2 ps, 105 endpoints
     - -64.6 ps, 97 endpoints
   * - setup/func/TT, FF
     - +95.4, +160.0 ps
     - +95.3, +159.3 ps
   * - hold/func/SS, TT, FF
     - -28.0, -18.2, -40.9 ps (16, 40, 326)
     - -27.6, -20.3, -36.6 ps (14, 37, 322)
   * - setup/shift/SS, TT, FF
     - -624.5, -303.0, -128.6 ps
     - -617.3, -296.9, -122.4 ps
   * - removal/shift/SS, TT, FF
     - -104.1, -70.4, -52.3 ps
     - -103.0, -69.8, -52.4 ps

The paths are those of run 10: local clock-gate enables in the event
region (``u_events/_12664_/ENA``) for setup, the SRAM write data and
address inputs and scan inputs for hold, and the reset pins in shift mode.
Slew: 38 to 92 pins over 320 ps (was 79 to 123), worst 415.3 ps at a
local gate enable in lane group B0. The 11 input ports without a buffer
are unchanged.
