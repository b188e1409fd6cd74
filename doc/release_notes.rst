Laugharne-HME release notes
===========================

Since release 1.4
-----------------

The RTL was mended for three faults at the ports, which every variant and revision 2 carried, and all eleven levels were laid out again and passed their recording runs at the same limits. A whole ``make signoff RELEASE=--release`` on a clean checkout of commit bafbcfa then passed at every level, with every recorded figure and all 74 parts (the run record of the whole sign-off). This state has no release number yet. The interface page states the rules as the design now keeps them:

- The timeout counts from the cycle in which a request becomes the oldest and restarts only when a request is retired, so beats that retire nothing can no longer hold a CTU for ever. A request whose last beat is accepted within 4,096 cycles after it is taken never times out.
- ``win_ready`` and ``ins_valid`` are low at every ``clk`` edge from the fifth after ``rst_n`` falls to the fourth after it rises, as the other three stream handshake ports were already.
- From the sixth ``clk`` edge after the first ``hclk`` edge of a fabric reset, no new window is taken until ENABLE is written to 1, however long ``hresetn`` stays low.

The testbench's ``timeout``, ``core_reset`` and ``fabric_reset`` runs have new parts that fail on the RTL of release 1.4 and pass now. The route stage keeps M5 free along the register files' pin edges, since the new netlists left router faults at those pins. Revision 2's metal patch was written again for the new spare base and uses 17 spares, where release 1.4's used 9. The final DEFs differ from release 1.4's, so ``make signoff`` no longer runs ``make release-def``, which checks releases 1.0 to 1.4 on a checkout of commit 3b28f94, and release 1.4's metal patch stays beside the new one as ``eco/rev2_metal_release_1_4.txt``. The figures are in the README's table and the run record of the port faults.

The spare base now has M7 straps every 10.8 um, between the M9 straps as well as under them, as hme_fast has, while the M8 and M9 straps and pins stay hme's. Its static drop and that of revision 2 are 2.00%, under the grade's own bar of hme's 2.51%. A spare flop that lies more than 60 um from its leaf buffer has a clock buffer of its own. The run record of the spare base's drop gives the cause, the runs and the figures.

Known limits
^^^^^^^^^^^^

- hme draws 80.2 mW against 79.4 mW in release 1.4. About half of the difference is hold repair (0.90 mW against 0.53 mW), and most of the added buffers pad the scan inputs of ``u_win`` between the branches of its two clock gates (1,685 against 782). Bounding the tree's skew took hold buffers out but saved no power.
- Five spare flops are clocked up to 57 ps after the mean arrival at SS, behind their own clock buffers.
- Revision 2's patch takes 17 spares, most of islands 05 and 15, and ties one input of id_miss's OR3 high, so stuck-at faults there can no longer be tested.
- 148 of the 58,381 standard cells of hme_spare lie more than 25 um from a spare island.

Release 1.4
-----------

Release 1.4 is commit b919cc7. It adds ``hme_spare``, hme at revision 1 with 492 spare cells in 41 islands of its base layers, its leakage recovery ``hme_spare_recovery``, and ``hme_rev2``, revision 2 of the engine made in metal alone on that recovered base, with the metal ECO flow that made it. Revision 2 holds STATUS.BUSY at 1 while a CTU's event is on its way to CTUS and reads ID 0x484D0204. hme, hme_fast, hme_compact, hme_lp and their recoveries are those of release 1.3. On a clean checkout of that commit with an empty ``build/``, ``make signoff RELEASE=--release`` rebuilt the eight levels of release 1.3 with their released final DEFs and gave ``SIGNOFF PASS`` for all eleven levels under the release bars; 72 of its 75 parts passed, and the three that failed are the grade's own IR bar of 2.51% on hme_spare, its recovery and hme_rev2 (below). ``make handoff`` wrote the views of all six, and their load check passed at every corner. The run record of release 1.4 gives the reports, the figures and the checksums, and the run records of the spare base and of revision 2 their closure.

Deliverables
^^^^^^^^^^^^

The deliverables of releases 1.0 to 1.3 stand unchanged, and these are added:

.. list-table::
   :header-rows: 1

   * - Deliverable
     - Where
   * - GDS, abstract LEF, routed netlist and DEF, SPEF, and a Liberty timing view for each of SS, TT and FF, of the recovered ``hme_spare`` and of ``hme_rev2``
     - ``make handoff``, into ``build/handoff_hme_spare/`` and ``build/handoff_hme_rev2/``
   * - Their constraints for each mode and corner
     - ``constraints/handoff/hme_spare_*.sdc``, ``constraints/handoff/hme_rev2_*.sdc``
   * - The list of every spare cell with its kind, place, clock, tie nets and pins, and for hme_rev2 the spares it used
     - ``hme_spare_spares.csv`` and ``hme_rev2_spares.csv`` beside the views, and ``runs/hme_spare_spares.csv``
   * - The spare-cell placement and its settings
     - ``flow/spare_cells.tcl``, ``flow/spare_clocks.tcl``, ``flow/hme_spare/``
   * - Revision 2's RTL and bench patches, and the metal patch on the spares
     - ``eco/rev2_rtl.patch``, ``eco/rev2_bench.patch``, ``eco/rev2_metal.txt``
   * - The metal ECO stage
     - ``eco/metal_patch.tcl``, ``flow/eco_route.tcl``, ``flow/eco_splice.py``, ``eco/metal_final.tcl`` (``make rev2-final``)
   * - Sign-off configurations, hme_rev2's with its [frozen] table and the fault without the OR
     - ``signoff/hme_spare.toml``, ``signoff/hme_spare_recovery.toml``, ``signoff/hme_rev2.toml``

Figures
^^^^^^^

.. list-table::
   :header-rows: 1

   * - Figure
     - hme_spare
     - After recovery
     - hme_rev2
     - hme (release 1.0)
   * - Setup, SS func and shift
     - +36.9 ps, +1,979 ps
     - +26.3 ps, +1,965 ps
     - +26.3 ps, +1,965 ps
     - +34.5 ps, +1,908 ps
   * - Hold, FF (worst, and at the register-file inputs)
     - +7.0 ps, +33.7 ps
     - +7.0 ps, +33.7 ps
     - +7.0 ps, +33.7 ps
     - +6.9 ps, +29.7 ps
   * - Power at TT with the workload
     - 79.61 mW
     - 79.46 mW
     - 79.46 mW
     - 79.44 mW
   * - Static IR drop, worst rail
     - 2.511%
     - 2.510%
     - 2.510%
     - 2.507%
   * - Cells placed; cell area
     - 56,393; 9,316 um2
     - the same
     - the same
     - 55,742; 9,258 um2
   * - Vt mix (SLVT, RVT)
     - 2.9%, 90.1%
     - 1.2%, 94.2%
     - 1.2%, 94.2%
     - 1.2%, 94.3% after recovery
   * - Frozen check against hme_spare_recovery
     - 
     - 
     - 0 cells added, removed, moved or resized; 23 nets rerouted, the patch's 23
     - 

Known limits
^^^^^^^^^^^^

- The static drop of hme_spare, its recovery and hme_rev2 is 2.510 to 2.511% on VSS at ``u_colst0``, over the grade's own bar of hme's 2.51% by up to 0.001 points, while sign-off's 3% passes, so the chip's share of the 3% per rail above these levels is 0.489% rather than the 0.49% of hme. The hold chains of the shared read-address nets stand at that macro's pin face in the spare layout (the spare base's run record). It stands in ``signoff/pending``, and no fix was tried.
- 168 of the 55,901 standard cells lie more than 25 um from a spare island, all between the macros of the north band.
- Some spare flops hang far from their leaf buffer and are clocked up to 16 ps after the mean arrival at SS, which sets the spare base's clock skew of 23.5 ps and its slowest clock pin of 54.6 ps. A patch that uses one must time it.
- The metal ECO routes every net that it touches again as a whole, so a patch may tap only nets that the base routes on M1 to M4.
- At revision 2 one snapshot at the start of a core reset can show BUSY at 1 with CORE_READY at 0 (review finding R44). The interface page states it, and the bench does not test it.
- The release 1.0 items stand for every variant.

Release 1.3
-----------

Release 1.3 is commit d0694c6. It adds ``hme_lp``, hme with clock gates that synthesis inserted at the enables of its held registers, in hme's outline with hme's pins, grid, SDCs and RTL, and its leakage recovery. hme, hme_fast, hme_compact and their recoveries are those of release 1.2, rebuilt bit for bit. All eight levels passed the whole sign-off with the release bars in one ``make signoff RELEASE=--release`` run from a clean checkout of that commit, followed by ``make handoff`` for all four variants. The run record of release 1.3 gives the reports, the figures and the views' checksums, and the grade's run record its closure.

Deliverables
^^^^^^^^^^^^

The deliverables of releases 1.0 to 1.2 stand unchanged, and the low-power grade adds its own:

.. list-table::
   :header-rows: 1

   * - Deliverable
     - Where
   * - GDS, abstract LEF, routed netlist and DEF, SPEF, and a Liberty timing view for each of SS, TT and FF, all of the recovered ``hme_lp``
     - ``make handoff``, into ``build/handoff_hme_lp/`` as ``hme_lp.*``
   * - Its constraints for each mode and corner, with the port budgets written out as numbers
     - ``constraints/handoff/hme_lp_*.sdc``, written again by ``make handoff``
   * - Its clock-gating settings, tree setting and design file (hme's SDCs and outline)
     - ``flow/hme_lp/``, ``flow/hme_outline.tcl``, ``hme_lp.json``
   * - Its sign-off configurations, the recovery's with the [frozen] table
     - ``signoff/hme_lp.toml``, ``signoff/hme_lp_recovery.toml``
   * - The power breakdown of any level by group and by unit, and the record of the inserted gates
     - ``make power-breakdown``, ``flow/gating_record.py``
   * - The SHA-256 of the final DEFs of releases 1.0 to 1.3, which ``make signoff`` checks from the commit after the release on
     - ``runs/release_1.0.sha256`` to ``runs/release_1.3.sha256``

Figures
^^^^^^^

.. list-table::
   :header-rows: 1

   * - Figure
     - hme_lp
     - After recovery
     - hme (release 1.0)
   * - Power at TT with the workload
     - 72.53 mW, against at most 73.5 mW
     - 72.36 mW
     - 79.44 mW (79.29 mW after recovery)
   * - Registers, clock tree and gates, other logic, register files (TT)
     - 20.15, 6.49, 7.58 and 38.31 mW
     - 20.08, 6.49, 7.48 and 38.31 mW
     - 25.04, 8.49, 7.59 and 38.31 mW
   * - Setup, SS func and shift
     - +43.3 ps, +2,053 ps at 889 ps
     - +25.3 ps, +1,974 ps
     - +34.5 ps, +1,908 ps
   * - Hold, FF (worst, and at the register-file inputs)
     - +6.5 ps, +24.3 ps
     - +6.7 ps, +24.3 ps
     - +6.9 ps, +29.7 ps
   * - clk insertion and skew, port registers against the mean (SS, final clock report); port skew (sign-off)
     - 254.2 ps, 25.0 ps, -4.8 to +11.1 ps; 13.4 ps
     - 254.2 ps, 25.0 ps, -4.7 to +11.2 ps; 13.5 ps
     - 236.2 ps, 11.2 ps, -3.4 to +4.7 ps; 5.6 ps
   * - Clock-pin slew at TT (sign-off)
     - 31.2 ps
     - 31.1 ps
     - 34.8 ps
   * - Synthesized and placed cells
     - 44,335 and 50,860
     - the same
     - 49,798 and 55,742
   * - Static IR drop (worst rail)
     - 2.50% against hme's 2.51%
     - 2.50%
     - 2.51% against 3%
   * - SLVT, LVT, RVT
     - 3.6%, 7.6%, 88.8%
     - 1.4%, 5.4%, 93.1%
     - 3.1%, 7.3%, 89.7% (1.2%, 4.5%, 94.3% after recovery)
   * - Standard-cell leakage at SS
     - 280 uW
     - 199 uW
     - 241 uW (165 uW after recovery)
   * - Throughput
     - 1,152 cycles per CTU, 977,000 CTUs/s
     - the same
     - the same

Known limits
^^^^^^^^^^^^

Release 1.0's known limits hold for all four variants, and so do the derivative's of release 1.2. For the low-power grade in addition:

- 13 of the 323 inserted gates drive one or two tree buffers, where their registers lie up to 40 um apart, against the plan's rule that a gate drives its registers directly. Every clock pin behind them is within the slew limit.
- 107 of the gates are SLVT after repair, and the recovery does not touch clock cells, so the grade leaks more at SS than hme.
- The load rates of the power breakdown rest on the enables' high time over the whole workload run, and the enables of 269 of hme's 4,666 held registers were not found.
- Its power is now set by the register files and by the registers behind the RTL's own gates, which are open in most cycles. Gating what is left (the skid buffers' port-loaded registers and three-bit enables) would take about 0.6 mW at most.
- Its static drop stays at hme's 2.50%, since the worst lies at the column-state macros, whose power is fixed.

Release 1.2
-----------

Release 1.2 is commit 190d2dd. It adds ``hme_compact``, the same engine at 1.125 GHz with the same RTL, clock, SDCs, macros and pin order, in a 2:1 outline of 180.36 x 90.18 um (16,265 um2, 80% of hme's), and its leakage recovery. hme, hme_fast and their recoveries are those of release 1.1, rebuilt bit for bit. All six levels passed the whole sign-off with the release bars in one ``make signoff RELEASE=--release`` run from a clean checkout of that commit, followed by ``make handoff`` for all three variants. The run record of release 1.2 gives the reports, the figures and the views' checksums, and the derivative's run record its closure.

Deliverables
^^^^^^^^^^^^

The deliverables of releases 1.0 and 1.1 stand unchanged, and the derivative adds its own:

.. list-table::
   :header-rows: 1

   * - Deliverable
     - Where
   * - GDS, abstract LEF, routed netlist and DEF, SPEF, and a Liberty timing view for each of SS, TT and FF, all of the recovered ``hme_compact``
     - ``make handoff``, into ``build/handoff_hme_compact/`` as ``hme_compact.*``
   * - Its constraints for each mode and corner, with the port budgets written out as numbers
     - ``constraints/handoff/hme_compact_*.sdc``, written again by ``make handoff``
   * - Its settings, outline, pin plan, grid and unit regions, and its design file (hme's SDCs)
     - ``flow/hme_compact/``, ``flow/unit_regions.py``, ``hme_compact.json``
   * - Its sign-off configurations, the recovery's with the [frozen] table
     - ``signoff/hme_compact.toml``, ``signoff/hme_compact_recovery.toml``
   * - The SHA-256 of the final DEFs of releases 1.0 and 1.1, which ``make signoff`` checks
     - ``runs/release_1.0.sha256``, ``runs/release_1.1.sha256``

The GDS files of all three variants are now written without time stamps in their library and structure headers, so that every view of a release can be checked against its record. hme's and hme_fast's other views are byte for byte those of release 1.1, and their GDS files differ from release 1.1's only in those headers.

Figures
^^^^^^^

.. list-table::
   :header-rows: 1

   * - Figure
     - hme_compact
     - After recovery
     - hme (release 1.0)
   * - Die, placed and final utilization (cells and macros over the core)
     - 16,265 um2, 69.0%, 71.3%
     - the same
     - 20,394 um2, 54.9%, 56.5%
   * - Setup, SS func and shift
     - +55.1 ps, +1,933 ps at 889 ps
     - +25.9 ps, +1,933 ps
     - +34.5 ps, +1,908 ps
   * - Hold, FF (worst, and at the register-file inputs)
     - +5.5 ps, +31.1 ps
     - +6.4 ps, +30.4 ps
     - +6.9 ps, +29.7 ps
   * - clk insertion and skew, port registers against the mean (SS, final clock report); port skew (SS, sign-off)
     - 232.8 ps, 13.8 ps, -3.5 to +5.4 ps; 6.0 ps
     - 232.8 ps, 13.9 ps, -3.5 to +5.4 ps; 6.0 ps
     - 236.2 ps, 11.2 ps, -3.4 to +4.7 ps; 5.6 ps
   * - Placed cells
     - 56,480
     - 56,480
     - 55,742
   * - Power at TT, static IR drop (worst rail)
     - 79.3 mW, 1.84% against its 2.38%
     - 79.2 mW, 1.84%
     - 79.4 mW, 2.51% against 3%
   * - SLVT, LVT, RVT
     - 2.0%, 7.5%, 90.6%
     - 1.2%, 4.6%, 94.1%
     - 3.1%, 7.3%, 89.7% (1.2%, 4.5%, 94.3% after recovery)
   * - Standard-cell leakage at SS
     - 212 uW
     - 168 uW
     - 241 uW (165 uW after recovery)
   * - Throughput
     - 1,152 cycles per CTU, 977,000 CTUs/s
     - the same
     - the same

Known limits
^^^^^^^^^^^^

Release 1.0's known limits hold for all three variants. For the derivative in addition:

- Its own IR bar of 2.38% rests on the plan's share for the chip's grid, 0.49% of the 3% at 79.4 mW over hme's area, scaled to the smaller area. No run measured the chip's grid. The integration notes give the chip's share for each variant.
- The grid was chosen from the layout tool's drop analysis scaled to sign-off's by hme's released layout, and that scaled figure read 0.48 points below what sign-off then gave on the routed derivative (1.36% against 1.84%). Sign-off's figure is the one signed off.
- The unit regions were a yardstick for density, not fences: the fenced placements lost slack, and the released layout is placed without them.
- The outline is close to the smallest 2:1 die that holds the pin plan, since the 361 pins that face the hash-table manager keep hme's places up to 167.8 um and the 66 match pins take the rest of the south edge. A smaller derivative needs a manager whose pins move with the edge.
- Sign-off's equivalence of the recovered derivative proved every compare point.

Release 1.1
-----------

Release 1.1 is commit 125dc28. It adds ``hme_fast``, the same engine closed at 1.2 GHz in hme's outline with hme's pins, and its leakage recovery. hme and its recovery are those of release 1.0, rebuilt bit for bit. All four passed the whole sign-off with the release bars in one ``make signoff RELEASE=--release`` run from a clean checkout of that commit, followed by ``make handoff`` for both grades. The run record of release 1.1 gives the reports, the figures and the views' checksums, and the faster grade's run record its closure.

Deliverables
^^^^^^^^^^^^

Release 1.0's deliverables stand unchanged, and the faster grade adds its own:

.. list-table::
   :header-rows: 1

   * - Deliverable
     - Where
   * - GDS, abstract LEF, routed netlist and DEF, SPEF, and a Liberty timing view for each of SS, TT and FF, all of the recovered ``hme_fast``
     - ``make handoff``, into ``build/handoff_hme_fast/`` as ``hme_fast.*``
   * - Its constraints for each mode and corner, with the port budgets written out as numbers
     - ``constraints/handoff/hme_fast_*.sdc``, written again by ``make handoff``
   * - Its functional SDC (the shift SDC is hme's), settings, outline and design file
     - ``constraints/hme_fast/func.sdc``, ``flow/hme_fast/``, ``hme_fast.json``
   * - Its sign-off configurations, the recovery's with the [frozen] table
     - ``signoff/hme_fast.toml``, ``signoff/hme_fast_recovery.toml``
   * - The SHA-256 of release 1.0's final DEFs, which ``make signoff`` checks
     - ``runs/release_1.0.sha256``

Figures
^^^^^^^

.. list-table::
   :header-rows: 1

   * - Figure
     - hme_fast
     - After recovery
     - hme (release 1.0)
   * - Setup, SS func
     - +58.8 ps at 833 ps
     - +25.8 ps
     - +34.5 ps at 889 ps
   * - Setup, SS shift
     - +2,170 ps
     - +2,126 ps
     - +1,908 ps
   * - Hold, FF (worst, and at the register-file inputs)
     - +5.3 ps, +27.0 ps
     - +5.3 ps, +27.0 ps
     - +6.9 ps, +29.7 ps
   * - Clock skew and mean insertion of clk, port registers against the mean (SS, final clock report)
     - 12.4 ps, 237.1 ps, -3.9 to +5.3 ps
     - 12.4 ps, 237.1 ps, -3.8 to +5.3 ps
     - 11.2 ps, 236.2 ps, -3.4 to +4.7 ps
   * - Port skew (SS, sign-off)
     - 7.3 ps
     - 7.3 ps
     - 5.6 ps
   * - Placed cells, utilization (cells and macros over the core, then with the tap cells too)
     - 58,293, 57.4%, 57.9%
     - 58,293, 57.4%, 57.9%
     - 55,742, 56.5%, 57.0%
   * - Power at TT, static IR drop
     - 83.9 mW, 2.08%
     - 83.6 mW, 2.08%
     - 79.4 mW, 2.51%
   * - SLVT, LVT, RVT
     - 4.5%, 9.5%, 86.0%
     - 1.9%, 4.8%, 93.3%
     - 3.1%, 7.3%, 89.7% (1.2%, 4.5%, 94.3% after recovery)
   * - Standard-cell leakage at SS
     - 317 uW
     - 191 uW
     - 241 uW (165 uW after recovery)
   * - Throughput
     - 1,152 cycles per CTU, 1,042,000 CTUs/s
     - the same
     - 1,152 cycles per CTU, 977,000 CTUs/s

Known limits
^^^^^^^^^^^^

Release 1.0's known limits below hold for both grades. In addition:

- The faster grade's own IR bar of 2.48% rests on the plan's share for the chip's grid, scaled from 0.49% at 79.4 mW. The integration notes give what the chip may drop above each grade.
- The testbench runs the faster grade's clock at 834 ps, since its 1 ps resolution rounds the half period. Cycle counts do not change.
- Sign-off's equivalence of the recovered faster grade rests on random cycles for 10 of 46,066 compare points, as it did for hme's recovery with 8.

Release 1.0
-----------

Release 1.0 is commit dcbcb75. It holds hme, the hash block-matching engine of one encoder core, closed at 1.125 GHz as one flat ASAP7 macro with eight register files, and its leakage recovery. Both passed the whole sign-off with the release bars (``--release``, under which nothing may be open) in one ``make signoff`` run from a clean checkout of that commit, followed by ``make handoff``. The run record of release 1.0 gives the reports, the figures and the views' checksums.

Deliverables
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Deliverable
     - Where
   * - GDS, abstract LEF, routed netlist and DEF, SPEF, and a Liberty timing view for each of SS, TT and FF, all of the recovered macro
     - ``make handoff``, into ``build/handoff/``
   * - Constraints for each mode and corner, with the port budgets written out as numbers
     - ``constraints/handoff/``, written again by ``make handoff``
   * - The mode SDCs that the block was closed and signed off with
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
   * - The leakage-recovery ECO and its sign-off configuration
     - ``eco/recovery.tcl``, ``signoff/hme_recovery.toml``
   * - RTL, testbench and reference model
     - ``rtl/``, ``tb/``, ``model/``
   * - Specification, interface, design review, verification and integration notes
     - ``doc/``

The views are built from the committed sources and are not committed themselves.

Figures
^^^^^^^

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed design
     - After recovery
   * - Setup, SS func
     - +34.5 ps
     - +25.7 ps
   * - Setup, SS shift
     - +1,908 ps
     - +1,891 ps
   * - Hold, FF (worst, and at the register-file inputs)
     - +6.9 ps, +29.7 ps
     - +6.9 ps, +29.4 ps
   * - Clock skew and mean insertion of clk, port registers against the mean (SS, final clock report)
     - 11.2 ps, 236.2 ps, -3.4 to +4.7 ps
     - 11.2 ps, 236.2 ps, -3.4 to +4.7 ps
   * - Port skew (SS, sign-off)
     - 5.6 ps
     - 5.6 ps
   * - Placed cells, utilization (cells and macros over the core, then with the tap cells too)
     - 55,742, 56.5%, 57.0%
     - 55,742, 56.5%, 57.0%
   * - Power at TT, static IR drop
     - 79.4 mW, 2.51%
     - 79.3 mW, 2.51%
   * - SLVT, LVT, RVT
     - 3.1%, 7.3%, 89.7%
     - 1.2%, 4.5%, 94.3%
   * - Standard-cell leakage at SS
     - 241 uW
     - 165 uW
   * - DRC beyond the stock rules, LVS
     - 0, pass
     - 0, pass

Known limits
^^^^^^^^^^^^

- The IR drop was judged with the supply fed at every M9 strap, since no bump plan was given, so it is optimistic. The integration notes say what the chip's grid must hold.
- The register files have only a typical timing view. Their paths, and the power and IR figures, are estimates.
- The DRC deck ran on the sign-off command's sample of 47 of the die's 231 windows.
- The timing views are written without the bounds between ``clk`` and ``hclk``, which the model cannot carry. No port path crosses between the clocks in mode func, so no port arc depends on them.
- Four mutants survive the testbench, and the verification page lists what the testbench does not check.
- The RTL check pairs every register but the extension's ``equal`` and ``present`` arrays, whose next states rest on random runs.
