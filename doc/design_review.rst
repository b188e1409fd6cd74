Laugharne-HME design review
===========================

The plan was reviewed against the requirements before any design work, again later for cases of ordering, slots and resets, once more for the faster grade ``hme_fast`` (R17 to R21), and for the compact derivative ``hme_compact`` (R22 to R29), for the low-power grade ``hme_lp`` (R30 to R37), and for the spare-cell base ``hme_spare`` and the metal-only revision ``hme_rev2`` (R38 to R43, with R44 and R45 from the review of revision 2's RTL patch by an engineer who had no part in it), and R46 for the spare base's denser M7 grid. Each row gives the case that failed on the plan as first written, how the design now handles it, and the test or run that shows it. The tests are runs of the top-level testbench (``+test=NAME``) unless another script is named.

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
     - The oldest request is retired with ``ERR.TIMEOUT`` 4,096 cycles after it became the oldest, and only a retirement starts the count again, so beats that retire nothing cannot hold it.
     - ``timeout``, ``keepalive``
   * - R17
     - The outline script sizes the faster grade's die from its own netlist. A netlist 1% larger than hme's needs a core 99.36 um high, and the die becomes 203.04 x 101.52 um (20,613 um2), over the 20,395 um2 goal, with the south pins moved about 1 um at the east end.
     - serious
     - ``hme_fast`` takes hme's outline as a fixed input (``flow/hme_outline.tcl``, which hme_lp takes too), and its pins are placed from it as for hme. Its utilization is reported, not held to 54%.
     - ``make fast-check-floorplan``, which holds outline, pin places and pin layers equal to hme's placed DEF and failed once on a copy with one pin moved by 48 nm and once on one with a taller die; sign-off's goals check on ``die_area_um2``.
   * - R18
     - The plan lists ten critical paths at 833 ps from the release's ranking, takes the initial hash for the row-hash loop, and misses two column-state paths, so endpoints up to +56 ps at 889 ps go uncounted.
     - serious
     - The released routed database of hme was timed once with the faster grade's SDC, and every endpoint that misses is listed by unit. The list is the work list, and any endpoint still negative at global route could take an RTL change.
     - ``flow/negative_endpoints.tcl`` on hme's routed database (60 misses: 14 column hash, 5 initial hash, 41 at ``mat_ready``), in the faster grade's run record; ``make fast-critical-paths`` at sign-off.
   * - R19
     - Release 1.0 leaves the chip's grid 0.49% of the 3% per rail at 79.4 mW. Scaled to about 85 mW, the chip's share is about 0.52%, and the block's own drop, scaled from 1.0's 2.51%, is about 2.68%, so the two add up to more than the 3%.
     - serious
     - The faster grade has M7 straps every 10.8 um, between the M9 straps as well as under them, twice as many as hme, with the M8 and M9 straps and pins unchanged. The project holds its own drop to 2.48%, and the integration notes give the chip's share for each grade.
     - ``make fast-ir-check`` on sign-off's IR figure of ``hme_fast``, which failed once on hme's own report (2.51%); the integration notes.
   * - R20
     - A change for the faster grade in a file that hme builds from (RTL, ``flow/settings.tcl``, the synthesis script or ``constraints/func.sdc``) changes hme's netlist, so its final DEF no longer equals the release's, and only a whole sign-off would show it.
     - serious
     - The faster grade has its own SDC, settings, design file and outline. Shared scripts changed only where hme's build is shown to come out identical. ``make signoff`` first checks the SHA-256 of both final DEFs of release 1.0.
     - ``make release-def`` in ``make signoff``, which failed once on a DEF with one coordinate changed; the record checks of ``hme`` and ``hme_recovery``.
   * - R21
     - Placement read 13 to 41 ps better than sign-off on release 1.0, so a placement gate at -42 ps points to -55 to -83 ps at sign-off. 5% of 833 ps is 41.65 ps, which the plan rounded up to 41.7 ps.
     - minor
     - The faster grade is judged at global route against the repair margins, and its port-register limit is 41.6 ps.
     - The run table's rows of ``hme_fast`` at placement, global route and sign-off; the clock report of ``hme_fast``.
   * - R22
     - By the unit estimates, about 6,600 um2 of hme's placed cells lie west of the middle. In the compact core that half would run at about 98% placed, and the placer would spread the window staging and the column hash east and lengthen the paths that set the clock.
     - serious
     - Every cell of the synthesized netlist is given to a unit, and each unit has a region of the plan, sized from its placed area at 51 to 83% and drawn from the data flow, with the column hash reaching under the first candidate pair. Placement is judged by the density of each region and of both halves. Fences on the regions cost setup slack in two layouts of them, so the released derivative places freely and is judged against the regions.
     - ``make compact-unit-regions`` (unit areas, regions and density at global placement) and the derivative's run record: free placement reads 72% in the west half and 69% in the east, every region between 68% and 74%, and +41.3 ps at global route; fences read -15.2 ps at placement and +21.7 ps with overflow at global route.
   * - R23
     - The hash-table manager abuts with no channel. Spread evenly over the shorter edge, pin k of its 361 moves west by about 0.05k um, so every pin but the first misses an unchanged manager.
     - serious
     - The 361 pins of the window input, insert, request and response groups keep hme's places and layers. The 66 match pins take the rest of the edge from 168.2 to 179.0 um, alternating M5 and M7 at about 0.166 um. The west pins keep hme's order and layers, ``clk`` included.
     - ``make compact-check-floorplan``, which compares the 361 pins with hme's placed DEF and the order and layers of all pins on both edges, and failed once on a copy with ``rsp_ready`` moved by 48 nm; the integration notes give the match pins' places.
   * - R24
     - The layout tool's drop analysis sees neither the 21 mW that sign-off adds for the macros nor the clock tree and hold buffers of a placed database, so a grid tuned to 2.38% there reads about 3.0% at sign-off.
     - serious
     - The grid was chosen before congestion was judged, on a global-routed database that holds the tree and hold buffers, and confirmed by sign-off's power and IR checks on the first routed databases. Scaling the tool's figure by hme's ratio proved optimistic, since the column-state macros that the tool does not load set sign-off's worst drop. The derivative keeps the faster grade's M7 straps and has M5 straps at 2.7 um.
     - The grid table in the derivative's run record (tool, scaled and sign-off figures for each grid tried) and ``make compact-ir-check`` at 2.38% on sign-off's drop.
   * - R25
     - The floorplan check holds a placed design to 54% plus or minus 2 points, and the derivative places at about 69%, so the check fails on its first landing.
     - minor
     - The derivative's settings give its own target of 69%, which its floorplan check holds, and the check reports the final utilization.
     - ``make compact-check-floorplan``, which failed once on a copy of the placed DEF with every fifth cell taken out (57.6%).
   * - R26
     - 80% of 20,394 um2 is 16,315.1 um2, so a goal of 16,316 um2 lets 80.004% pass.
     - minor
     - The goal is 16,315 um2. The outline of 180.36 x 90.18 um gives 16,265 um2.
     - Sign-off's goals check on ``die_area_um2``.
   * - R27
     - Each 128x64 register file has 210 signal pins on its face and each 32x46 one 152, so the column-state channel carries 304 signals, not 424, and a channel sized for 424 spends width that the macro row does not have.
     - minor
     - Each channel is sized from its own pair's signal pins: 20 um for the 420 of a 128x64 pair, as in hme, and 14.5 um for the 304 of the column-state pair. The rest of the row is shared out between the pairs.
     - The floorplan table of the derivative's run record; ``make compact-check-floorplan`` (every channel at least 14 um).
   * - R28
     - Changing hme's design file or settings for the derivative changes a file that hme's bit-for-bit rebuild reads.
     - minor
     - The derivative has its own design file, settings, outline and build folders. Shared scripts changed only where hme and hme_fast come out identical.
     - ``make release-def`` in ``make signoff``, which now checks the final DEFs of releases 1.0 and 1.1 and failed once on a copy of hme_fast's DEF with one filler moved.
   * - R29
     - The plan rounds 5% of 889 ps to 44 ps in one place and uses 44.45 ps in another.
     - minor
     - None needed: the project's clock report holds every 889 ps variant to 44.45 ps.
     - The derivative's clock report.
   * - R30
     - An ICGx1 that drives about 16 scan registers directly gives 86 to 107 ps of slew at TT, against sign-off's 60 ps clock slew limit, and the flow's repair does not see the limit, since the SDC sets none and Liberty allows 320 ps.
     - serious
     - Synthesis inserts ICGx3, which holds 16 clock pins near 35 ps, and no gate gets more than 16 register bits. The clock report behind the tree lists the worst slew below every gate at SS, TT and FF and fails above 60 ps at TT. The tree builder still put one or two buffers below 13 gates whose registers lie up to 40 um apart, which the grade's run record lists as open against the plan's rule.
     - The clock report after the tree (inserted gates 37.8 ps at TT, RTL gates 38.8 ps), which failed once with its limit set to 30 ps on a copy of the script, and sign-off's clock slew item on hme_lp (31.2 ps at TT).
   * - R31
     - Behind an ICGx1 with 16 loads, the recovery's swap of the registers moves their clock pins by about 1.1 ps at SS and stops on its 1 ps check, and a gated output register drifts about 22 ps more between SS and FF than one behind a BUFx12f leaf.
     - serious
     - The stronger gates of R30. The recovery's clock-pin check and the three-corner clock report were run on the first routed database of each layout run.
     - The recovery's log (clock pins moved at most 0.51 ps) and the final clock report at SS, TT and FF on hme_lp and its recovery (port registers -4.8 to +11.2 ps against 44.45 ps).
   * - R32
     - The output registers of the insert, request and match skid buffers load under ``ins_ready``, ``req_ready`` and ``mat_ready`` in the same cycle. Synthesis times them with ideal clocks and would gate them, and with the tree built ``mat_ready`` into the match skid would lose about 100 ps at SS, from +43.7 ps to about -55 ps.
     - serious
     - These registers, the insert skid entry and their valid flags keep their multiplexers (listed in the grade's clock-gating settings), synthesis gets a clock-gating setup margin of 100 ps, and enable timing is judged at sign-off with propagated clocks. The synthesis record lists every register left ungated and why.
     - The synthesis record in the grade's run record (471 registers loaded from a port, 431 in small sets, 234 behind RTL gates), and sign-off's setup items at SS: the worst enable of an inserted gate has +172.9 ps and ``mat_ready`` into the match skid +53.0 ps.
   * - R33
     - The plan's first table counted a register as gated when its clock pin toggled less often than the clock, so registers behind the RTL's gates that are open in nearly every cycle showed as free-running.
     - serious
     - ``flow/power_breakdown.py`` classifies registers by tracing each clock pin through the tree to its port, counts every cell on the traces as clock tree whatever its flavour, and checks its total against sign-off's power.
     - ``make power-breakdown`` on hme (8,963 registers behind 12 RTL gates, 5,915 free-running, 4,666 held, 79.436 mW as sign-off), which failed once on a copy of the power report with one line cut.
   * - R34
     - The estimate charged 0.45 mW for some 300 gates, where their clock pins and closed-state internal energy come to 0.6 to 0.75 mW.
     - minor
     - The estimate is restated at 0.75 mW for the gates.
     - The breakdown of hme_lp: the 323 inserted gates draw 0.38 mW at TT.
   * - R35
     - A missed power goal left open after three attempts would fail both low-power levels under the release bars, and with them the one release run of all eight levels.
     - serious
     - If the goal stays open, hme_lp and hme_lp_recovery are signed off without the release bars and listed as not signed off, while the other six levels keep them.
     - Not needed so far: the recorded sign-off read 72.53 mW against 73.5. The release run's record will show it.
   * - R36
     - The flow's own power report reads no activity and takes every clock pin to toggle in every cycle, so it shows none of the gating's saving at placement.
     - serious
     - Power is judged only by sign-off's power check with the workload's activity on each routed layout, and the tree's share only after the tree is built.
     - The power column of the grade's run table (73.18 mW for run A and 72.53 mW for run B, both by sign-off's power check on the routed layout).
   * - R37
     - The project's equivalence of the placed netlist treats clock gates as cells by default, so the registers behind inserted gates do not match a reference with hold multiplexers, and CI's equivalence part would fail on the first landing.
     - serious
     - The grade's equivalence reads clock gates as enables, with the hints that synthesis writes for them, from its first synthesis, and CI runs it.
     - ``make lp-equiv`` in CI, which proves the placed netlist equal to the RTL with the inserted gates read as enables.
   * - R38
     - The plan chose the revision by a define in ``rtl/`` and in the locked bench, so every released level would resynthesize from changed text, against the rule that an ECO leaves the frozen design's sources as they are. A version field kept as tie cells through synthesis cannot exist either, since ID is folded into the read multiplexer.
     - serious
     - ``rtl/`` and ``tb/`` stay as released. Revision 2's RTL and bench changes are patches in ``eco/`` that make applies to copies under ``build/hme_rev2/``, and ``hme_rev2.json`` names only those copies. ID's bits 8 and 9 change at the inputs of the read multiplexer's last gates, with spare gates.
     - ``make release-def``: all eight released final DEFs rebuilt bit for bit after the new scripts went in. The lock check of every level.
   * - R39
     - The rule that a snapshot with BUSY at 0 never shows CTUS short fails on correct hardware across a core reset (the counters clear) and after a fabric reset (the copies read 0 until the first refresh). INSERTS is counted at the insert port, which the extension does not wait for.
     - serious
     - The rule holds only for snapshots with CORE_READY at 1, and covers CTUS, MATCHES, FLATS, REQUESTS and VERIFIED. The interface page states INSERTS' lag for both revisions.
     - The revision-2 bench's core_reset and fabric_reset runs pass with the check active, holding 15 and 63 counter reads to settled STATUS reads.
   * - R40
     - The bad capture edge is one ``clk`` cycle in a snapshot round of about 18, so stepping CTU ends hits it about one time in 18. A revision-2 bench run on revision 1 also fails on ID first, which says nothing about the race.
     - serious
     - The fabric_reset run of the revision-2 bench anchors each trial on a fabric reset at one ``clk`` phase and releases an isolated CTU's last entry at each of 18 ``clk`` offsets, then reads STATUS and CTUS. hme_rev2's configuration has a fault that takes the OR out with ID left at version 2.
     - Sign-off's faults check on hme_rev2: the fault is caught by the fabric_reset run, at offset 8 of 18.
   * - R41
     - Spares set dont_touch before their supplies are joined keep VDD and VSS open. The leakage recovery ranks a spare's open output first and stops on a dont_touch cell. The patch's first reconnection of a spare input, or of its tie net, is refused.
     - serious
     - Supplies are joined before dont_touch. Spares are RVT from the start, and the recovery leaves every dont_touch cell alone. The metal ECO lifts dont_touch from exactly the spares and tie nets that it uses.
     - Sign-off's LVS and supply items on hme_spare, hme_spare_recovery's run, and ``make release-def`` on the eight released recoveries.
   * - R42
     - The stitch takes every scan flop, so a spare scan flop would join a chain. A non-scan spare flop fails the floorplan check's scan-flop count, and one off the tree fails sign-off's constrained item.
     - serious
     - Spare flops are SDFHx1, created after the stitch and free of dont_touch. They are taken off their clock while the tree is built and join the nearest leaf net of their own clock afterwards.
     - The scan simulation on hme_spare: nine chains of hme's lengths, 41 spare flops outside them. Sign-off's constrained item and the floorplan check (every flop an SDFH).
   * - R43
     - With signals on M1 to M7, freezing only V7 to M9 passes whatever the ECO does, while a rerun of the router moves neighbours and clock trunks on M5 to M7, where hme has +6.9 ps of hold and a 44.45 ps window at the port registers.
     - serious
     - The patch's nets alone are routed, on M2 to M4, with every other net held as fixed special wiring, and spliced into the base DEF. hme_rev2's frozen table holds V4 to V8 and M5 to M9, and the base layers.
     - Sign-off's frozen check on hme_rev2: 0 cells added, removed, moved or resized, and 23 nets rerouted, the patch's 23 (the revision's run record).
   * - R44
     - At revision 2 a snapshot taken at the first capture edge after a core reset takes hold shows BUSY at 1 with CORE_READY at 0 when a CTU's last entry was taken just before the reset, since ``ctu_event`` has no reset. The plan said that BUSY reads 0 during a core reset.
     - minor
     - None in the RTL, since revision 2's function is set as ``core_busy | ctu_event``, and a driver that waits for CORE_READY = 1 is not misled. The interface page states the case.
     - A directed simulation in the review showed it. The project's bench does not test it, and it is listed as open.
   * - R45
     - Counting finished CTUs from the last rise of ``rst_n`` is wrong for a short reset pulse: the core reset takes hold four ``clk`` edges after ``rst_n`` falls, and a CTU finished at the first or second of them is counted and then cleared.
     - minor
     - The interface page states that CTUs count from the release of the core reset. The bench counts from five edges after ``rst_n`` rises and drops a pending comparison across any reset.
     - The revision-2 bench's core_reset run, which passes with the check active.
   * - R46
     - The spare base's M7 straps every 10.8 um were said to stand under every M8 strap, but M7 runs across M8, so the new straps stand between the M9 straps. ``make rev2-grid-drop`` built hme's grid again on revision 2's database, since hme_rev2 read no settings of the base. The floorplan check compared the power pins' places and layers but not their shapes, so a copy of the spare base's placed DEF with one M8 strap of VDD moved by 5.4 um, and one of M9 by 10.8 um, passed, and nothing held the drop-in claim that the grid change leans on.
     - minor
     - The documents and settings say that the straps stand every 10.8 um, between the M9 straps as well as under them. hme_rev2 reads the spare base's settings. The floorplan check compares every pin's shapes with hme's placed DEF.
     - ``make spare-check-floorplan``, which failed once on a copy with one M8 shape of VDD moved by 5.4 um; the recording runs of hme_spare, its recovery and hme_rev2 (the run record of the spare base's drop).
