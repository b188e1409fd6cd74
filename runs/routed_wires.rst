Routed timing on extracted wires
================================

The routed-database ECO stage and the clock report on the final layout had been timing the routed design without its wires. The extractor keeps its result for the SPEF writer, and the timer sees the wires only once that SPEF is read back. Both scripts extracted and then timed at once, so the timer saw pin loads only, and warned that the placed design had no parasitics. This was found while writing the leakage recovery, whose first timing showed the warning.

Without wires the ECO stage saw 126 hold misses, down to -14.1 ps at the fast corner, and inserted hold buffers for them. With the SPEF read back, the same routed database has no setup or hold miss, so the stage now passes it through unchanged. The scripts now share one step (``flow/parasitics.tcl``) that extracts, writes the SPEF and reads it back, and the hand-off views and the recovery use it too (commit 95a6881).

.. list-table:: ECO stage on the routed database (``11_eco.log``)
   :header-rows: 1

   * - Scene
     - Without wires
     - With the SPEF
   * - slow, setup
     - +60.8 ps
     - +25.3 ps
   * - slow, hold
     - -3.7 ps
     - +21.9 ps
   * - fast, hold
     - -14.1 ps
     - +5.2 ps
   * - Misses sent to repair
     - 126 hold
     - none

The whole sign-off was then run again on the rebuilt design, with ``make signoff RECORD=--record`` on the tree of commit 6db60db. It gave ``SIGNOFF PASS hme: 28 passed`` (the record check is not applicable in a recording run), and ``signoff.csv`` holds its figures.

.. list-table:: Closed design, whole sign-off
   :header-rows: 1

   * - Figure
     - d3eb987 (ECO without wires)
     - 6db60db (ECO with the SPEF)
   * - Setup, SS func
     - +25.3 ps
     - +31.9 ps
   * - Hold, FF
     - +4.1 ps
     - +4.1 ps
   * - Placed cells
     - 55,607
     - 55,689
   * - Cell area
     - 9,241.8 um2
     - 9,252.5 um2
   * - Power (TT) and IR drop
     - 79.4 mW, 2.51%
     - 79.4 mW, 2.51%
   * - Clock skew and port-register skew
     - 12.3 ps, 7.4 ps
     - 12.3 ps, 7.4 ps

Setup is 6.6 ps better, since the routed design now reaches sign-off without the ECO's hold buffers and the rerouting around them. The fast-corner hold slack stays at 4.1 ps, so the buffers had bought nothing that sign-off counts. The project's clock report on the final layout now also reads the wires. It gives a clk skew of 11.3 ps (slow) and 11.9 ps (fast), and every port register within 5.0 ps of its clock's mean.

Before this change the previous sign-off's design was rebuilt from a clean checkout on a new machine (commit 6be5b7a) and passed again (29 passed, the record check within its 2%), so the flow repeats.
