Placement with the pipelined rule region
========================================

The rule region was rebuilt as run 02 called for, ``RULE_ENGINES`` was set
to 8 (run 01), and the flow was run from synthesis to timing repair on eight
threads (commit ``c63f7bc``).

.. code-block:: text

    repair_timing ... RSZ-0098 No setup violations found
    worst slack max 10.5
    tns max 0.0

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02
     - Run 03
   * - Synthesized cells
     - 168,581 (12 engines)
     - 124,290 (8 engines)
   * - core_clk WNS, func, slow corner (ps)
     - -295.3
     - +10.5
   * - TNS (ps)
     - -81,093
     - 0

Setup closed at placement without any flow setting changed, so the fix
belonged in the RTL. The per-mode report of this run was lost to a build
collision (three make targets rebuilt the same synthesis at once after an
RTL edit), so run 04 repeats the flow and gives the per-mode figures.
Since then every stage runs from one script in sequence.

Not checked: shift mode and the per-clock figures (see run 04), hold.
