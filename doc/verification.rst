Laugharne-HME verification
==========================

The engine is checked against a timing-free reference model (``model/hme_model.py``), which implements the interface page and includes a hash-table manager that builds its table from the inserts of earlier CTUs. The model's generator (``model/gen_cases.py``) writes six cases into ``tests/cases/``: window beats, control per CTU, the expected insert, request and match streams, the manager's scripted responses and the expected counters. The top-level testbench ``tb/hme_tb.sv`` was written from the specification, not from the RTL. It plays the cases at the ports, acts as the manager, and checks every stream, the counters and ERR.

Testbench runs
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``workload``
     - Eight textured CTUs back to back, every ready high. Prints ``FIGURE ctu_cycles 1152`` and gives the activity for power.
   * - ``backpressure`` (seeds 1 and 2)
     - Random readies on every output, random response latency and input gaps. Nothing is lost or repeated, and up to 32 requests are outstanding.
   * - ``idle``
     - One CTU and then no input. Its last insert left 108 cycles and its marked match entry 228 cycles after its last window beat.
   * - ``malformed``
     - 0, 4 and 5 candidates, skipped requests (two across a CTU boundary and one where the request identifier wraps), stale, orphan, mismatched and duplicate beats, sent in bursts.
   * - ``merge``
     - The review's merge example and a 64x64 promotion, entry by entry.
   * - ``flat_stall``
     - A late response and a 5,000-cycle match-stream stall with flat CTUs behind, then a sweep that retires a CTU's last request at twelve offsets around the next CTU's last step.
   * - ``timeout``
     - Two unanswered requests in a row, each retired after 4,096 cycles with ERR.TIMEOUT, and every CTU completes.
   * - ``core_reset``
     - Core resets in mid-traffic, during a control write, during a long ``ins_ready`` stall and for two cycles between ``hclk`` edges, each followed by an access on every port and a checked CTU. Then nine resets at every other ``clk`` phase of the status refresh, each in the second of two CTUs, with STATUS and CTUS read in pairs during the reset: a snapshot of the busy core must not show BUSY at 0 while CTUS is not 0.
   * - ``fabric_reset``
     - Fabric resets in mid-traffic and during a control write, an AHB-Lite transfer in the first cycle after the reset, and ENABLE back at 0 until it is written. Then sixteen resets of one and two ``hclk`` cycles at each phase of the status refresh, each with an unsolicited response beat in its first cycle: ERR.ORPHAN must arrive within 64 ``hclk`` cycles, and STATUS must settle at ready and idle.
   * - ``ahb``
     - Every register, W1C, refused writes, unmapped, misaligned and non-word accesses, IDLE and BUSY transfers, and a write followed by a read.
   * - ``frame``
     - Misplaced ``win_first`` and ERR.FRAME.

All twelve runs take about 2.4 s of simulation together in the sign-off command's Verilator build.

Sign-off's function checks
--------------------------

The run ``--only bench,coverage,mutants,gatesim`` at commit 21c1360 passed all four, and bench, coverage and mutants gave the same figures again at commit 95f6bb9, after the bench's AHB-Lite access tasks were merged:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bar
   * - Lines covered
     - 99.7%
     - 90%
   * - Branches covered
     - 99.0%
     - 90%
   * - Mutants caught, all modules
     - 26 of 30
     - 26
   * - Mutants caught, control logic
     - 20 of 20
     - 14

The surviving mutants, and why no port-level test catches them:

- The SE pin of a candidate bank's write clock gate inverted, the row-hash buffer's ``wen_in`` held at 1 while its clock is gated off, and a column-state wrapper's read-data enable held at 1. Each changes only a macro pin or a register that holds the same value, so the macro models give the same outputs.
- Bit 5 of a CTU-end count in the lookup's write of its second end slot, taken only when three CTU ends are pending. That never happens, because beat 0 of CTU m waits until CTU m-2 has sent its marked entry, so at most two ends are pending.

Two crossing mutants survived earlier runs: the fabric-reset flush request stuck at 0, and the status capture enable stuck at 1 for BUSY. The short fabric resets of the ``fabric_reset`` run and the phase sweep of core resets in ``core_reset`` now catch them.

Other project checks
--------------------

- ``make xcheck``: a four-state simulation of two CTUs with random readies and AHB-Lite reads, failing if any control output or AHB-Lite response is unknown after reset. It passes, and a copy of ``hme_insert`` with its resets removed made it fail with ``ins_valid`` unknown.
- ``make scan-sim``: shifts a walking one, alternating and random bits through all nine chains of the stitched netlist at 200 MHz and checks every bit and each chain length against the chain list. All nine chains pass on the placed, the routed and the recovered netlist (eight of 1,830 or 1,831 flops on ``clk``, one of 236 on ``hclk``, 14,878 in all). A netlist with two SI pins swapped fails.
- ``make equiv``: the placed netlist, with ``scan_en`` held at 0 and the scan outputs removed, is proved equal to the RTL.
- ``python3 model/hme_model.py --selftest`` and ``python3 model/gen_cases.py --check``: known answers of the model and the committed cases against a fresh generation. Each was seen to fail on a broken copy.

Not checked
-----------

- Setting and clearing an ERR bit in the same cycle cannot be placed from the ports, so the rule that the set wins is not tested.
- The scan simulation checks chain order and length but not that the flop named at each position is the one wired there.
- Scan shift timing is left to the sign-off command's timing in mode ``shift``; the scan simulation has zero delay.
- Fabric resets are not swept across the hclk offsets of a control transfer. Reading the crossing, a request that a reset drops is always at least one ``hclk`` cycle wide, so the core still captures it, but no run shows that.
- The testbench moves the phase between ``clk`` and ``hclk`` only through its seed; the reset sweeps were also run once at seeds 1 to 9, outside CI.
