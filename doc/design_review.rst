Laugharne-HME design review
===========================

The plan was reviewed against the requirements before any design work, and again later for cases of ordering, slots and resets. Each row gives the case that failed on the plan as first written, how the design now handles it, and the test or run that shows it. The tests are runs of the top-level testbench (``+test=NAME``) unless another script is named.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After the last window of a burst, the staging is empty, a single advance enable falls, and the last steps of the CTU never reach the outputs, so its marked match entry never leaves.
     - serious
     - Every step carries a valid bit. An empty staging sends empty steps, and only output backpressure stops the pipeline.
     - ``idle``: one CTU, then no input; its inserts, requests and marked entry leave within the stated bound.
   * - R2
     - With ``ins_ready`` only registered, the insert output register bubbles after every beat, so a CTU with no flat position takes 2,048 cycles.
     - serious
     - Every output ends in a two-entry skid buffer whose output register loads under the ready input in the same cycle.
     - ``workload`` (FIGURE ctu_cycles at most 1,152) and ``backpressure`` (random readies, nothing lost or repeated).
   * - R3
     - At three lanes group 3 needs rows that group 2 has overwritten, and at five or six lanes the row-hash read port and the insert beat are too narrow.
     - serious
     - LANES is fixed at four, the size that the memory map and the insert beat serve.
     - The first synthesis, whose cell count by unit stands in the run table.
   * - R4
     - A core reset during a long ``ins_ready`` stall leaves the gated flops unclocked, so an old skid-buffer count leaks entries after the reset.
     - serious
     - Every clock gate is held open while its domain is in reset, and the core reset lasts at least four cycles.
     - ``core_reset`` (reset during an ``ins_ready`` stall) and the four-state simulation.
   * - R5
     - Toggle handshakes lose or corrupt control when one domain is reset alone.
     - serious
     - A four-phase handshake with a held bus, a "control needed" flag in the core, and a fresh transfer after either reset.
     - ``core_reset`` and ``fabric_reset``, each in mid-traffic and during a control write. ``fabric_reset`` also places resets of one and two ``hclk`` cycles at every offset of a control transfer.
   * - R6
     - A dropped last beat or an out-of-order answer leaves a request outstanding forever and stops the engine.
     - serious
     - The response rules of the interface page: a skipped request is retired, stale and orphan beats are dropped, and each case sets a sticky error.
     - ``malformed``
   * - R7
     - Sending each vector once drops the 16x16 matches of a quadrant next to a promoted 32x32.
     - serious
     - Matches are merged per block: a vector goes out once for each largest block that it reached.
     - ``merge``, entry by entry against the model.
   * - R8
     - A clock trunk fed from the west edge puts the window and match registers more than 88 ps apart.
     - serious
     - The tree is rooted at the block centre and all gated branches are balanced in one run.
     - The port-register arrival report after the clock tree, and sign-off's clocks check.
   * - R9
     - A reset on every data register costs 8,000 to 11,000 cells and would push the sizing rule to three lanes.
     - serious
     - Only control state has a reset.
     - Gate-level simulation from random and all-ones starts in sign-off, and the cell count by unit.
   * - R10
     - Leakage recovery can swap clock-tree cells and move the port registers' arrival by 73 ps.
     - serious
     - Clock buffers, clock inverters and clock gates are never swapped, and the recovery checks every register's clock arrival, slew and load after its passes.
     - The recovery script's list of swappable cells, its clock-pin check (which fails when clock cells are let in), the clock report on the recovered layout and the recovery ECO's own sign-off run.
   * - R11
     - With B = 257 two reorderings of a row hash alike.
     - minor
     - B = 33.
     - The reference model's collision search.
   * - R12
     - The macros' Liberty power is two to four times the plan's share.
     - minor
     - Every macro clock pin is gated by its strobe in the wrapper, and the grid is sized from the first power figure.
     - The first power and IR run.
   * - R13
     - CTU 0 waits on a late response while flat CTUs 1 to 3 run on. They send nothing, so no skid buffer fills, and CTU 2 reaches the candidate slot that CTU 0 still holds.
     - serious
     - A CTU holds its slot from beat 0 until its marked entry has been sent, and beat 0 of a CTU waits for its slot.
     - ``flat_stall``: a late response and a 5,000-cycle match-stream stall with flat CTUs behind, then a sweep that retires a CTU's last request at twelve offsets around the next CTU's last step.
   * - R14
     - After a core reset alone, an old response for tag 0 arrives and retires a new request with the same tag.
     - serious
     - The hash-table manager shares ``rst_n`` and drops its outstanding work, as the interface page requires of it.
     - ``core_reset``, whose manager model drops its queue on the reset.
   * - R15
     - A core reset too short for an ``hclk`` edge to see leaves the core with reset control while the register reads as programmed.
     - serious
     - The core keeps a "control needed" flag from its reset until control arrives, the fabric side resends on seeing it, and ``win_ready`` stays low until then.
     - ``core_reset`` (a two-cycle reset between ``hclk`` edges).
   * - R16
     - A response without its last mark, followed by flat CTUs, deadlocks the engine, because no later beat ever retires the request.
     - serious
     - The oldest request is retired with ``ERR.TIMEOUT`` after 4,096 cycles with no accepted beat.
     - ``timeout``
