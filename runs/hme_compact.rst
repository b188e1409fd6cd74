hme_compact in 80% of hme's area
================================

``hme_compact`` is hme in a 180.36 x 90.18 um outline (16,265 um2), with the same RTL, clock, SDCs, macros and pin order. This record covers its closure: the floorplan and unit regions, the choice of its power grid, six flow runs that decided something, and its recorded sign-off with the leakage recovery. The flow runs were made on the tree of commit 50887d8 with the settings that each paragraph names, and the final one with the settings as committed. The main lines of both sign-off reports are in ``hme_compact_signoff_report.txt``.

Floorplan
---------

The outline and the pin plan are fixed inputs (``flow/hme_compact/floorplan_plan.tcl`` and the pin settings). The macro row keeps hme's order and orientations, with channels sized from each pair's signal pins and the rest shared out evenly::

    pair            macros           signal pins   channel   west macro x   east macro x
    row-hash        2 x 128x64       420           20.0 um     9.352          37.704
    column state    2 x 32x46        304           14.5 um    54.304          74.856
    candidates 0,1  2 x 128x64       420           20.0 um    89.176         117.528
    candidates 2,3  2 x 128x64       420           20.0 um   134.152         162.504
    gaps: five of 8.28 um, before, between and after the pairs

``make compact-unit-regions`` gives every cell of the synthesized netlist to a unit and reports each unit's area against its region of the plan (the regions are in the specification)::

    region        unit um2  free um2 unit/free  in region   all um2  density
    g_row             1107      1364       81%        41%       934      69%
    u_cdc              382       462       83%        32%       342      74%
    u_col             1389      2036       68%        48%      1478      73%
    u_extend          1223      2401       51%        63%      1640      68%
    u_ins              231       285       81%        67%       199      70%
    u_lookup          1893      2937       64%        75%      2058      70%
    u_win             2462      2987       82%        64%      2174      73%
    west half                   6476                           4653      72%
    east half                   6189                           4287      69%

That is the released placement, without fences. Its placed utilization is 69.0% by the floorplan check (cells and macros over the core), against hme's 54.9%. hme's own placement reads 57% in the west half and 50% in the east by the same script, so the smaller core took the higher density evenly: the placer did not leave the west end at the 98% that hme's split would give it, and it did not pay for that in timing.

Runs
----

Each run went as far as its figures allowed. Slacks are setup at SS in func and hold at FF, by the flow's own reports.

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - Placement
     - Global route
     - Routed
   * - A
     - the faster grade's grid (M7 at 10.8 um, M5 at 5.4 um), no fences
     - +57.6 ps, 69.0%
     - +46.1 ps, no overflow
     - not routed
   * - B
     - fences on seven unit regions, other units free
     - -15.2 ps (-19.6 ps TNS)
     - stopped
     -
   * - C
     - M7 at 5.4 um and M5 at 2.7 um
     - as E (the grid does not move the placement)
     - +41.1 ps, no overflow
     - +49.2 ps, 3 router faults at ``u_cand3``
   * - D
     - M7 at 5.4 um, M5 at hme's 5.4 um
     - as E
     - +25.1 ps, overflow 1 (M2)
     - 6 router faults at ``u_cand3``
   * - E
     - M7 at 10.8 um and M5 at 2.7 um (released)
     - +68.7 ps, 69.0%
     - +41.3 ps, no overflow
     - +49.8 ps, no router fault
   * - F
     - fences on regions that tile the core, for global placement only
     - -348 ps (no buffering)
     - +21.7 ps, overflow 5
     - stopped

Run A was the free placement in the new outline, with the faster grade's grid. It met timing at global placement by more than hme did (+57.6 ps against +45.3 ps) and had no overflow at global route, so the outline and the data flow were not what limited the derivative. Its database was the one on which the grids below were compared.

Run B put fences on the regions of the seven large units and left the small ones free. The placer keeps every cell that belongs to no region out of all regions, whatever the type of the region, so the register-file wrappers, the sequencer, the registers and the placer's own buffers all went into the one free corner in the south-east, far from their macros and ports. The row-hash buffers' wrappers stood more than 100 um east of their macros. Setup read -15.2 ps at placement, and the run was stopped there.

Run F gave every unit a region, the wrappers with the unit that they serve, and the regions tiled the core but for two rows along the south edge, which the tie cells of constant outputs need. The placer added no buffers while the regions stood, and the regions were removed after global placement, so the tree and the repair could place their cells anywhere. Setup read +32.3 ps after repair and +21.7 ps at global route, 20 ps worse than run E, with five overflows where the fenced units met. The fenced placement read 78% in the west half and 60% in the east, the west regions at 81 to 84%. The fences held each unit where the plan put it, but in denser boxes than the placer chose by itself and with longer paths between units, so the derivative places freely (``make compact-place UNIT_FENCES=1`` gives run F again).

Power grid
----------

The derivative's own static drop must stay at or below 2.38% at sign-off, with every M9 strap fed. The layout tool's own analysis (``make compact-grid-drop GRID_DB=... GRADE_SETTINGS=FILE``, at the slow corner, fed over the M9 straps) rebuilt each grid on run A's global-routed database, which holds the clock tree and the hold buffers, so no allowance for the tree was needed::

    grid                                       VDD      VSS    at
    faster grade (M7 10.8 um, M5 5.4 um)       2.21 %   2.46 %  101 mW
    M7 5.4 um                                  1.95 %   2.10 %  101 mW
    M6 straps 0.576 um wide                    2.03 %   2.20 %  101 mW
    macro M5 straps at 1.2 um                  2.20 %   2.44 %  101 mW
    M5 2.7 um (E, released)                    1.20 %   1.64 %  101 mW
    M7 5.4 um and M5 2.7 um (C)                0.94 %   1.24 %  101 mW

On hme's released layout the tool reads 3.03% at 102 mW where sign-off reads 2.51% at 79.4 mW, a ratio of 0.83. Scaled by it, grid E would read 1.36% at sign-off and grid C 1.03%. Sign-off's power and IR checks (``--only power,ir``) on the first routed databases read more::

    grid   tool VSS   scaled   sign-off VDD   sign-off VSS   power at TT   worst place
    C      1.24 %     1.03 %   1.39 %         1.58 %         79.33 mW      u_colst1, u_colst0
    E      1.64 %     1.36 %   1.61 %         1.84 %         79.32 mW      u_colst1, u_colst0

Sign-off's worst drop lies at the column-state macros, whose 1.5 mW each the tool does not see, while the tool's worst lies among the standard cells. Once the standard cells' grid is strong, the macros' share sets the worst drop, and hme's ratio no longer holds: it read 0.48 to 0.55 points low. Both grids still meet the bar. Grid C left three router faults at the pins of ``u_cand3``, and run D, with the M7 straps alone, six at two of its pins: the M6 straps end 1 um before the macro, beside the M6-M7 vias of the strap in front of its pin face, and the router could not reach those pins clean. It reported the faults as lying at fixed shapes, which its later rounds do not move, and rerouting the nets did not clear them. The M7 straps therefore stay at the faster grade's 10.8 um, and the M5 straps go to 2.7 um, where the M5 tracks were 13% used at global route. Grid E routed with no fault and reads 1.84% at sign-off, 0.54 points inside the bar, at 79.3 mW, so the bar stays 2.38%.

Closure
-------

With grid E the layout closed in the flow alone, with the same RTL and the flow options of hme plus the faster grade's buffer at each register-file input. Global route had no overflow and used 22.4% of the tracks (M4 the most, at 32.8%), the detailed route ended with no fault, and the routed ECO stage found no miss and passed the layout through. Slacks in ps at SS (setup, func) and FF (hold), by the flow's own reports up to the routed layout and by sign-off after it:

.. list-table::
   :header-rows: 1

   * - Stage
     - hme: setup, hold, register-file hold
     - hme_compact: setup, hold, register-file hold
   * - Global placement (no tree)
     - +45.3
     - +68.7
   * - Repair after the tree
     - +15.2, +5.5, +8.5
     - +39.8, +5.6, +15.1
   * - Global route, after its repair
     - +23.4, +7.1, +32.3
     - +41.3, +5.2, +32.8
   * - Routed, own extraction
     - +27.9, +7.3, +30.3
     - +49.8, +5.8, +33.1
   * - Sign-off
     - +34.5, +6.9, +29.7
     - +55.1, +5.5, +31.1

The hme column is the rebuild of release 1.0 (the same final DEF). Shorter wires gave the derivative 20 ps more setup slack than hme at every stage, for 1.3% more placed cells (56,480 against 55,742) and 0.4% more cell area (9,299 against 9,258 um2), most of it the 452 register-file input buffers.

Sign-off
--------

Both levels were signed off by ``make compact-signoff-run RECORD=--record`` and ``make compact-recovery-run RECORD=--record`` on the build of commit 50887d8, whose final DEF (SHA-256 ``6ac0acae2ee62f75bc0fb67cf4fca3b19d6acf586f5c469628aeba8f9a298281``) is the one that grid E gave, so their figures stand in ``runs/signoff.csv``::

    SIGNOFF PASS hme_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hme_compact_recovery: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The testbench passed every run (bench 16 of 16 items) at 889 ps from ``hme_compact.json``, and the workload run took 1,152 cycles per CTU. Sign-off's goals check read the die at 16,265 um2 against at most 16,315. The project's own scripts passed on the same build: the critical-path list, the scan shift simulation through all nine chains of the closed and the recovered netlist, the four-state simulation, the three-corner clock report of both layouts, the floorplan check, the Vt mix before and after recovery, the IR bar of 2.38% on both sign-off reports and the equivalence of the placed netlist to the RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - hme (release 1.0)
     - hme_compact
     - hme_compact after recovery
   * - Setup, SS func and shift
     - +34.5 ps, +1,908 ps
     - +55.1 ps, +1,933 ps
     - +25.9 ps, +1,933 ps
   * - Hold, FF (worst, and at the register-file inputs)
     - +6.9 ps, +29.7 ps
     - +5.5 ps, +31.1 ps
     - +6.4 ps, +30.4 ps
   * - Port registers against the mean clk arrival, SS (clock report; sign-off's port skew)
     - -3.4 to +4.7 ps; 5.6 ps
     - -3.5 to +5.4 ps; 6.0 ps
     - -3.5 to +5.4 ps; 6.0 ps
   * - clk insertion, mean and skew at SS (clock report)
     - 236.2 ps, 11.2 ps
     - 232.8 ps, 13.8 ps
     - 232.8 ps, 13.9 ps
   * - Power at TT, static IR drop (VDD, VSS)
     - 79.4 mW, 2.51% (VSS)
     - 79.32 mW, 1.61%, 1.84%
     - 79.19 mW, 1.61%, 1.84%
   * - Placed utilization, final utilization (cells and macros over the core)
     - 54.9%, 56.5%
     - 69.0%, 71.3%
     - 71.3%
   * - SLVT, LVT, RVT (``make compact-vt-mix``)
     - 3.1%, 7.3%, 89.7%
     - 2.0%, 7.5%, 90.6%
     - 1.2%, 4.6%, 94.1%
   * - Standard-cell leakage at SS, from the recovery script's power report
     - 241 uW
     - 212 uW
     - 168 uW

The recovery ECO (``eco/recovery.tcl``, unchanged) took 4,707 and then 276 cells to a slower flavour and gave 2,506 and 69 back where a path fell under its 20 ps guard, and no clock pin moved by more than 0.21 ps.

The ten worst setup endpoints at sign-off (``make compact-critical-paths``) are all in the column hash and the row hash, from +55.1 to +66.6 ps, with no buffer on them and 99 to 100% of their delay in cells::

    start                          end                                 unit          depth  sign-off
    u_col.word[9][7]               u_col.product_low[62]/D             column hash      15     55.1
    u_rhbuf0.rdata[40]             u_col.first_part[62]/D              column hash      20     59.2
    u_col.first_part[32]           u_col.difference[62]/D              column hash      24     61.1
    g_row[0].u_row.pair[0]         g_row[0].u_row.quad[22]/D           row hash         23     65.1

The worst hold endpoints at FF (+5.5 to +7.5 ps) are scan inputs of flops whose previous flop in the chain sits next to them, as in hme.

What limits the area and the clock
----------------------------------

The area is now set by the south edge, not by the logic. The 361 pins that face the hash-table manager must stay where hme has them, up to 167.8 um, and the 66 match pins need about 11 um more at three M5 tracks each, so no 2:1 die much narrower than 180 um can hold the pin plan. The logic itself placed at 69% with no overflow and 22% of the tracks used at global route, so a derivative with a manager of its own, whose pins could move with the edge, could go smaller. The clock is set by logic depth: the worst paths are the column-state products and the row-hash quad sums, 15 to 24 cells deep with almost no wire delay, as in hme, and they hold about 55 ps inside the period.

Checks seen to fail
-------------------

- ``make compact-check-floorplan``'s script on a copy of the placed DEF with ``rsp_ready`` moved by 48 nm: "FAIL: manager pins: 361 pins facing the hash-table manager at hme's places and layers, 1 differ ['rsp_ready']", and on a copy with every fifth cell taken out: "FAIL: utilization: 57.6% (... target 69% +-2)".
- ``make release-def`` on a copy of hme_fast's final DEF with one filler moved by 1 nm: "build/hme_fast/final.def: FAILED".
- ``make compact-ir-check``'s script with the derivative's bar on hme's sign-off report: "FAIL: drop/VSS: 2.51% against at most 2.38%".

Not done
--------

No RTL change was made, so none went through the plan review. The fenced placements (runs B and F) were not routed, and run A's layout was not routed either. The grid was not tried with fewer M5 straps than in E, since E met the bar with 0.54 points to spare and its M5 tracks were lightly used. The derivative shares hme's open items: the register files have only a typical view, the IR drop is judged with every M9 strap fed, and the DRC deck runs on a sample of windows. The release run of all six levels from a clean checkout is in its own record.
