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
     - Two unanswered requests in a row. Each is retired with ERR.TIMEOUT 4,096 cycles after it becomes the oldest, so the marked match entry leaves at least 8,192 cycles after the last response beat, and every CTU completes. Then the one request of case ``flat`` gets no last beat. Instead one beat of a single kind is taken every 3,000 cycles: a beat one identifier behind it (ERR.STALE), a beat with neither candidate nor last mark, or, after four candidates, a fifth (ERR.EXTRA). The request must still time out 4,096 cycles after it became the oldest, ERR.TIMEOUT must not read 1 before then and must read 1 within 64 ``hclk`` cycles after, the CTU and the three behind it complete, and the beat after the timeout sets ERR.ORPHAN. Then the last beat of a lone request is taken 4,096 cycles after the request, which is in time, and in a second CTU 4,097 cycles after it, which must give ERR.TIMEOUT and ERR.ORPHAN. Two workload CTUs follow. The boundary pair fails on a timeout one cycle early or late, which the first part of the run does not notice.
   * - ``core_reset``
     - Core resets in mid-traffic, during a control write, during a long ``ins_ready`` stall and for two cycles between ``hclk`` edges, each followed by an access on every port and a checked CTU. Then nine resets at every other ``clk`` phase of the status refresh, each in the second of two CTUs, with STATUS and CTUS read in pairs during the reset: a snapshot of the busy core must not show BUSY at 0 while CTUS is not 0. Then ten core resets of 2 to 11 ``clk`` cycles, with ``rst_n`` falling and rising at varied points of the ``clk`` cycle and of the traffic. A beat waits in turn at the window, response, insert, request and match port, the last three with their ready held low. At every ``clk`` edge from the fifth after the fall to the fourth after the rise, ``win_ready``, ``rsp_ready``, ``ins_valid``, ``req_valid`` and ``mat_valid`` must be low and no beat may be taken. Two workload CTUs then pass against the model, with the counters and ERR.
   * - ``fabric_reset``
     - Fabric resets in mid-traffic and during a control write, an AHB-Lite transfer in the first cycle after the reset, and ENABLE back at 0 until it is written. Then sixteen resets of one and two ``hclk`` cycles at each phase of the status refresh, each with an unsolicited response beat in its first cycle: ERR.ORPHAN must arrive within 64 ``hclk`` cycles, and STATUS must settle at ready and idle. Then a sweep over a control transfer, described below. Last, six windows are offered back to back, with CTRL 0x3 (a CTU of case ``mixed``, six times) and then 0x7 (case ``workload``). A fabric reset of 2,600 and then 3,700 ``hclk`` cycles starts 120 and 470 beats into the first window while the others stay offered. The CTU in progress must complete against the model, its marked entry within 1,024 cycles plus the response latency after its last window beat. Beat 0 of the next window must be refused from the sixth ``clk`` edge after the first ``hclk`` edge of the reset until ENABLE is written, 3,000 ``clk`` cycles after ``hresetn`` rises, and the five windows must then complete.
   * - ``ahb``
     - Every register, W1C, refused writes, unmapped, misaligned and non-word accesses, IDLE and BUSY transfers, and a write followed by a read.
   * - ``frame``
     - Misplaced ``win_first`` and ERR.FRAME.

All twelve runs take about 3.3 s of simulation together in the sign-off command's Verilator build, of which the parts added to ``timeout``, ``core_reset`` and ``fabric_reset`` for the keep-alive beats, the reset edges and the long fabric reset take about 0.9 s. The sign-off command allows twelve runs at most, so these parts run behind the checks that those runs already made.

Fabric resets over a control transfer
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The sweep at the end of ``fabric_reset`` places a fabric reset at every ``hclk`` offset of a CTRL write, from its data phase (offset 0) to two cycles past the end of its control transfer. The run first times one transfer from STATUS.PENDING, which reads 7 cycles, so offsets 0 to 9 are covered. Each offset gets two resets, one and two cycles long in turn, and before each of them the core holds a control value with ENABLE set.

.. list-table::
   :header-rows: 1

   * - Reset
     - Write that it drops
     - Checked afterwards
   * - First
     - 0x7, the reset value with ENABLE set
     - CTRL reads 0x6 in the first cycle after the reset. Beat 0 of a window is offered from 14 ``hclk`` cycles after the reset (twice the transfer) and must be refused for 64 ``clk`` cycles. The next CTU's control is then written back.
   * - Second
     - The next CTU's control with FILTER or LOOKUP inverted
     - The same checks, then the next CTU's control is written and that CTU is checked in full against the model.

A core that kept a dropped ENABLE takes the beat, and one that kept a dropped FILTER or LOOKUP sends inserts or requests that the model does not expect. The CTUs are those of case ``mixed`` with FILTER set, so each inversion changes the streams. The ten offsets add ten CTUs and bring the run from 13 us to 28 us of simulated time (0.19 s to 0.35 s of wall time). Each of these checks was seen to fail once on a copy of the testbench that wrote ENABLE before offering beat 0, or that wrote the dropped value in place of the CTU's control.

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

With the control transfer sweep added to ``fabric_reset``, bench and mutants were run again. The bench passed, and the mutants gave the same figures and the same four survivors. The release run at commit dcbcb75 then passed bench, coverage, mutants and the gate-level runs with the figures above.

The surviving mutants, and why no port-level test catches them:

- The SE pin of a candidate bank's write clock gate inverted, the row-hash buffer's ``wen_in`` held at 1 while its clock is gated off, and a column-state wrapper's read-data enable held at 1. Each changes only a macro pin or a register that holds the same value, so the macro models give the same outputs.
- Bit 5 of a CTU-end count in the lookup's write of its second end slot, taken only when three CTU ends are pending. That never happens, because beat 0 of CTU m waits until CTU m-2 has sent its marked entry, so at most two ends are pending.

Two crossing mutants survived earlier runs: the fabric-reset flush request stuck at 0, and the status capture enable stuck at 1 for BUSY. The short fabric resets of the ``fabric_reset`` run and the phase sweep of core resets in ``core_reset`` now catch them.

The faster grade
----------------

``hme_fast`` has the same RTL and the same testbench, which is locked as it stood for release 1.0. Its design file gives ``clk`` at 833 ps, and the sign-off run of the faster grade's recording passed all twelve runs at that clock, and the gate-level runs on its synthesized and final netlists, with the figures above: 99.7% of lines, 99.0% of branches, 26 of 30 and 20 of 20 mutants. The workload run took 1,152 cycles per CTU. CI runs the bench at 833 ps too. The testbench's clock has a resolution of 1 ps and its half period is rounded, so the runs apply 834 ps. That changes no cycle count, and the sign-off command accepts it.

The compact derivative
----------------------

``hme_compact`` has the same RTL, the same clock and the same testbench as hme, and its own design file names the same files. The sign-off run of its recording passed all twelve runs at 889 ps, and the gate-level runs on its synthesized and final netlists, with the same coverage and mutants as hme: 99.7% of lines, 99.0% of branches, 26 of 30 and 20 of 20. The workload run took 1,152 cycles per CTU. CI does not run the bench for it again, since the bench, the RTL and the clock are hme's, but its sign-off configuration does.

The low-power grade
-------------------

``hme_lp`` has the same RTL, clock and testbench as hme. Its netlists differ, since 4,473 registers sit behind clock gates that synthesis inserted in place of their hold multiplexers. The sign-off run of its recording passed all twelve runs at 889 ps, and the gate-level runs on its synthesized and final netlists from three random starts and from all ones, with the same coverage and mutants as hme: 99.7% of lines, 99.0% of branches, 26 of 30 and 20 of 20. The workload run took 1,152 cycles per CTU, and its activity gives the grade's power. The scan shift simulation passed on all nine chains of both its layouts, with every gate's test enable on ``scan_en``, and the equivalence of its placed netlist, with the inserted gates read as enables, runs in CI.

The spare-cell base and revision 2
----------------------------------

``hme_spare`` has hme's RTL, clock and testbench, and its own design file names the same files. Its netlists carry 492 spare cells whose outputs are open, so they add nothing that the bench or the equivalence can see. The scan shift simulation on its netlists gives the nine chains hme's lengths, with the 41 spare flops outside them. ``make scan-sim`` holds the chain list to the scan flops other than spares and prints how many spares it left out; counting the spares as well, the same run fails with the chain list at 14,878 flops and the netlist at 14,924.

Revision 2's bench is the locked testbench with ``eco/rev2_bench.patch`` applied to a copy in ``build/hme_rev2/tb/``. It expects ID 0x484D0204 and adds two checks.

- A rule check in every run. Once a STATUS read shows CORE_READY = 1 and BUSY = 0, every later read of CTUS, MATCHES and REQUESTS must hold at least what the ports had finished when that STATUS read began (marked last entries taken, non-empty match entries, requests taken). CTUs count from five ``clk`` edges after ``rst_n`` rises, and a reset of either domain drops the pending comparison. INSERTS is exempt, since it may lag by two beats while ``ins_ready`` is low.
- A sweep at the end of the fabric_reset run. The capture edge that revision 1 gets wrong is one ``clk`` cycle in a snapshot round of 8 ``hclk`` cycles, so a CTU end hits it only by chance. Each of 18 trials holds the last entry of an isolated CTU, applies a fabric reset at the same ``clk`` phase, which restarts the snapshot handshake at a known edge, and releases the entry 36 + k ``clk`` cycles after ``hresetn`` rises, for k = 0 to 17. It then reads STATUS and CTUS in pairs until STATUS shows CORE_READY = 1 and BUSY = 0, and compares CTUS, FLATS, REQUESTS, VERIFIED and MATCHES exactly with the totals expected. Both clock periods are whole picoseconds in the bench, so the phase recurs exactly.

All twelve runs pass on revision 2, and the fabric_reset run's simulated time grows from 28.1 to 54.1 us. With the OR taken out of the revision-2 copy and ID left at version 2, the fabric_reset run fails at offset 8 (``CTUS reads 24 right after STATUS 00000002, expected 25``), at seeds 1 to 9. Other ``clk`` periods move the offset (9 at 800 ps, 5 at 950 ps) but every one tried was caught. hme_rev2's sign-off configuration carries that fault (``tests/faults/rev2_no_busy_or.patch``), so every sign-off run shows that the check catches the race. Sign-off runs the revision-2 bench, its coverage and mutants and the gate-level runs on hme_rev2's netlists, and CI runs the bench.

The project's equivalence proves hme_rev2's final netlist, from the metal ECO, equal to the revision-2 RTL (``make rev2-equiv``). The same check on the base netlist of ``hme_spare_recovery`` against the revision-2 RTL fails. The scan shift simulation passes on the ECO's netlist with the base's chains, and the four-state simulation passes on the revision-2 RTL.

Other project checks
--------------------

- ``make xcheck``: a four-state simulation of two CTUs with random readies and AHB-Lite reads, failing if any control output or AHB-Lite response is unknown after reset. It passes for all three variants, and a copy of ``hme_insert`` with its resets removed made it fail with ``ins_valid`` unknown.
- ``make scan-sim``: shifts a walking one, alternating and random bits through all nine chains of the stitched netlist at 200 MHz and checks every bit and each chain length against the chain list. All nine chains pass on the placed, the routed and the recovered netlist of every variant (eight of 1,830 or 1,831 flops on ``clk``, one of 236 on ``hclk``, 14,878 in all). A netlist with two SI pins swapped fails.
- ``make equiv``: the placed netlist, with ``scan_en`` held at 0 and the scan outputs removed, is proved equal to the RTL.
- ``python3 model/hme_model.py --selftest`` and ``python3 model/gen_cases.py --check``: known answers of the model and the committed cases against a fresh generation. Each was seen to fail on a broken copy.

Not checked
-----------

- Setting and clearing an ERR bit in the same cycle cannot be placed from the ports, so the rule that the set wins is not tested.
- The scan simulation checks chain order and length but not that the flop named at each position is the one wired there.
- Scan shift timing is left to the sign-off command's timing in mode ``shift``; the scan simulation has zero delay.
- At revision 2, the snapshot that shows BUSY at 1 with CORE_READY at 0 at the start of a core reset (review finding R44) is not tested by the bench.
- No spare flop is used by a patch yet, so a spare flop's function and its late clock are seen only in sign-off's timing of the unused flops.
- In the control transfer sweep only the second reset at each offset is followed by a CTU, so a CTU follows one-cycle resets at odd offsets only and two-cycle resets at even offsets only. Longer resets are not swept.
- The transfer of the reset value to the core has no stated length, so the sweep offers beat 0 only from 14 ``hclk`` cycles after the reset. A window taken before then would not be seen.
- A dropped write with ENABLE at 0 that differs from the reset value only in FILTER or LOOKUP cannot be seen at the ports, because ENABLE must be written before any CTU and that write sets FILTER and LOOKUP as well.
- In the long fabric reset of ``fabric_reset`` the reset starts well inside a window, so no beat 0 is offered near the sixth ``clk`` edge after the reset's first ``hclk`` edge, and that boundary itself is not probed.
- The keep-alive part of ``timeout`` reads ERR.TIMEOUT over AHB-Lite, which places it only within the length of a read and the crossing. The exact timeout cycle is held by the boundary pair alone.
- The testbench moves the phase between ``clk`` and ``hclk`` only through its seed and the drift between the two clocks. The reset sweeps, the control transfer sweep included, were also run once at seeds 1 to 9, outside CI.
