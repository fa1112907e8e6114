Full sign-off on the first-pass layout
======================================

``signoff run signoff/anatase_ltc.toml -j 12 --record`` on the layout of
run 09 (flow commit ``e9252dd``, fill of ``8b629ee``, routed with
``make route DRT_END_ITER=0``), with both modes, func and shift, at the
slow, typical and fast corners. The run took 8,193 s (2 h 17 min); a
detailed route of the same block ran beside it for the last 115 minutes,
so its later check times are long. Its 17 figures are the first
``runs/signoff.csv``. The source tree was that of commit ``ca284f7``.

Verdicts
--------

.. code-block:: text

    PASS  lock, size, design, structure, bench (18 of 18), coverage, equiv,
          placement, gatesim (24 of 24), mutants, rtl, crossings, grid,
          power, parasitics, corners, ir, exceptions, constrained, sdc,
          macros, goals
    FAIL  lvs          6 of 7 items passed, 713 s
    FAIL  drc          3 of 20 items passed, 1170 s
    FAIL  electrical   6 of 13 items passed, 3753 s
    FAIL  slack        32 of 45 items passed, 3772 s
    FAIL  clocks       26 of 28 items passed, 6944 s
    FAIL  routing      3 of 41 items passed, 8193 s
    N/A   frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL anatase_ltc (not signed off): 22 passed; failed: routing,
          drc, lvs, slack, clocks, electrical

    figures: setup_slack_ns=-0.62448 hold_slack_ns=-0.10414
    power_mw=61.357 wire_length_um=1.2668e+06 cell_area_um2=25489
    core_area_um2=57562 timed_endpoints=1.236e+05 exceptions=22

Every failing item stands in ``signoff/pending`` with its figure.

Layout checks
-------------

The route had one detailed-route pass and its 55,082 router violations
were never repaired, so the layout checks fail where the router left
them: ``routing`` reads 5,384 shorts and 38 rule items (15,774 M2
end-of-line keep-out markers lead), ``lvs`` 2,854 shorts (no net open, no
port without its label, every n-well tapped), and ``drc`` 17 rules on the
126 sampled windows of 630, all of them spacing, bend and via rules of
M2 to M7 (M4.S.2 441, M4.AUX.3 409, M4.S.1 360, V4.S.1-2-3 246 lead).
64,289 further markers lie in 18 rules that stock blocks break too, and
are not judged. No front-end rule fails.

Timing
------

Setup in func mode fails only at the slow corner, and hold at all three:

.. list-table::
   :header-rows: 1

   * - Item
     - Worst
     - Endpoints
     - Where
   * - setup/func/SS
     - -65.2 ps
     - 105
     - enables of local clock gates in the event and rule regions
       (``u_events/_12664_/ENA`` from ``g_holder[5].valid``), queue SRAM
       write data
   * - hold/func/SS, TT, FF
     - -28.0, -18.2, -40.9 ps
     - 16, 40, 326
     - history and queue SRAM write data and address inputs; two scan
       inputs against their port budget
   * - setup/shift/SS, TT, FF
     - -624.5, -303.0, -128.6 ps
     - 5, 5, 4
     - ``core_rst_n``, taken straight from its pin when ``scan_mode`` is 1,
       to the receive domains' control synchronizers, under the 800 ps
       crossing bound that counts from the pin
   * - removal/shift/SS, TT, FF
     - -104.1, -70.4, -52.3 ps
     - 8 of 8
     - the reset synchronizers' clear pins against the 200 ps reset budget
   * - hold/shift/SS, TT, FF
     - -28.0, -18.2, -40.9 ps
     - 19, 43, 328
     - as in func mode

Setup at typical and fast passes in both modes. The 13 regional gates meet
their enable checks at the slow corner in func mode (worst
``u_group_b0/u_clock_gate/u_cell/ENA`` +66.5 ps, the rule region's gate
+76.0 ps, the eight bank gates +112.9 ps or more), and hold at the fast
corner by at least +165 ps. The shift-mode setup and removal misses
start at the reset pins, whose budget in that mode (200 ps from each clock's mean arrival)
was set for the placement estimate; the paths cross the die from the
southwest corner.

Electrical and clock checks: 79 to 123 pins over the 320 ps slew limit
(local clock-gate enables and FIFO read muxes in lane group B0, up to
433.9 ps), 11 input ports (the four resets, ``apb_psel``, ``evt_ready``
and others) with no buffer between the pin and the logic, and 136 of
30,124 clock pins over the 60 ps clock slew limit at the typical corner
(118.0 ps), at flops behind the leaf delay chains of BUFx2 that the
balancing step inserts.

Sign-off's own clock figures differ from the own clock check's on the
same layout: a mean core_clk arrival (``clock_latency_ns``) of 546.4 ps at
the slow corner and a skew (``clock_skew_ns``) of 80.4 ps, against the
check's largest insertion of 442.2 ps and skew of 124.2 ps (run 09). The
cause is not yet found: the check extracts with the platform's rules in
OpenROAD, while sign-off reads its own SPEF of each corner and the SDC's
5% derate, and neither was held to the other. Since the check's insertion
is the lower figure, it is not yet a safe stand-in for the 350 ps
target. Port skew
passes at every corner (core_clk 43.0 ps against 44.4 at the fast
corner).

Power and IR drop pass: 61.4 mW, resting on the SRAM models' figures and
the ``power.macro_mw`` estimates, so an estimate (54.6 mW of it in the
SRAMs). Static IR drop is 1.39% on VDD and 1.25% on VSS against 3%.

Own clock check: gated share
----------------------------

The clock check of run 09 counted 87.6% of core_clk flops behind a clock
gate. A walk up the clock nets of the clock-stage database, cell by cell
to the port, found the cause in the check: its walk stopped 12 cells
above each flop, and the regional gates stand 12 or 13 cells above 2,579
flops of lane groups A1 and B0 and the rule region (five to seven BUFx2
delay stages of the balancing step lie below each gate). The 22,036
flops that the check found and the 2,579 that the deeper walk adds give
24,615 of 25,153 (97.9%); the rest reach the port with no gate: the
gates' enable registers, the core reset synchronizer, the timestamp, and
113 event-region and 69 register-block flops. ``scripts/check_clocks.tcl`` now walks 60 cells, as
its region walk does; its rerun on a final database is still to come, and
the pending row says so.

What follows
------------

- Detailed route to convergence, started beside this run with
  ``DRT_END_ITER`` 29 (run 11).
- The clock tree: the balancing step pads early sinks up to the latest
  one with 8,372 BUFx2 stages, which sets the insertion delay, the clock
  slew misses and much of the skew that the hold cells then repair. Read
  on the tree before balancing (``4_1_tree.odb``, placement estimate, slow
  corner), the 25,169 core_clk sinks arrive between 420.5 and 640.6 ps
  (median 543.1, 90th percentile 586.3, 99th 615.5); the latest are the
  decoder and former flops of lanes 2 and 3 in lane group B0 and the other
  lane groups' flops behind their second, local gates (613.9 to 640.6 ps),
  while the banks (444 to 491 ps), the registers and the event region end
  near 500. Balancing every sink to the latest one therefore sets the
  insertion delay; the late local-gate branches are the ones to shorten.
- Input buffers on the 11 ports, a post-route repair of slew, and the
  reset budget of shift mode.
