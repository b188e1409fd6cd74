hme_fast at 1.2 GHz
===================

``hme_fast`` is hme with ``clk`` at 833 ps, in the same outline, with the same pins and power pins. This record covers its first closure: the released layout of hme timed at 833 ps, the one flow run that closed the faster grade without an RTL change, and its sign-off with the leakage recovery. The builds were made on the tree of commit 4d9218d. The main lines of both sign-off reports are in ``hme_fast_signoff_report.txt``.

The released layout at 833 ps
-----------------------------

We first timed the routed database of release 1.0 (``build/hme/final.odb``, final DEF SHA-256 ``47bec36a...``) with the faster grade's functional SDC at SS, on our own extraction, with no repair (``make fast-negative-endpoints ENDPOINTS_DB=build/hme/final.odb``). Our extraction reads that layout's worst setup at 889 ps as +27.9 ps where sign-off reads +34.5 ps, so these slacks are about 7 ps on the low side. Sixty endpoints miss, 553.7 ps in all::

    unit               misses     worst mean depth  most deep with buffers
    column hash            14     -28.1       18.3         24            6
    row hash                5     -15.8       16.8         17            0
    extension              41     -13.2        9.0          9           41
    setup misses: 60

The worst ones, with depth in cells behind the launching register and the buffers among them::

    start                                end                                  unit         depth buffers  slack
    g_row[0].u_row.row_hash[19]          u_col.first_part[31]/D               column hash     18       3  -28.1
    u_col.first_part[32]                 u_col.difference[62]/D               column hash     24       0  -25.2
    g_row[1].u_row.row_hash[25]          u_col.first_part[63]/D               column hash     15       3  -18.5
    g_row[2].u_row.row_hash[25]          u_col.first_part[95]/D               column hash     16       2  -16.8
    g_row[3].u_row.quad_tail[8]          g_row[3].u_row.initial_hash[30]/D    row hash        17       0  -15.8
    u_col.state[7][12]                   u_col.product_low[30]/D              column hash     16       0  -15.5
    u_col.product_low[64]                u_col.word[13][95]/D                 column hash     22       0  -14.9
    mat_ready                            u_extend.out_entry[39]/D             extension        9       5  -13.2

The column hash misses in its roll adders and column-state products, and in the first product behind the row-hash registers, where up to three hold buffers for the row-hash buffer's write data sit on the branch that both share. The five row-hash endpoints are the initial hash RH(0), outside the one-cycle loop. The 41 extension endpoints are the load enables of the match skid buffer behind ``mat_ready``, with five buffers of its tree on each path. This list was the work list.

The flow run
------------

The faster grade got its own SDC, settings and outline, and the run changed the flow only:

- Synthesis and repair aim at 833 ps with the same scripts and margins as hme.
- Every register-file input that logic drives gets a ``BUFx2`` of its own ahead of repair. That was 452 of the 1,072 macro inputs, since the other 620 are tied to a constant. In the final database each of the 452 is fed through its own buffer, with no hold cell behind it on 352 inputs, one on 20, two on 54 and three on 26 (``make fast-register-file-inputs``, run on the release build, whose final DEF equals this one). Hold repair can no longer pad a branch that other logic shares.
- The M7 straps are at 10.8 um instead of 21.6 um.

Global route had no overflow, and no endpoint was negative at any stage, so none of the RTL changes that the plan allowed was needed. The routed ECO stage found no miss and passed the layout through unchanged. Slacks in ps at SS (setup, func) and FF (hold), by the flow's own reports up to the ECO stage and by sign-off after it:

.. list-table::
   :header-rows: 1

   * - Stage
     - hme at 889 ps: setup, hold, register-file hold
     - hme_fast at 833 ps: setup, hold, register-file hold
   * - Global placement (no tree)
     - +45.3
     - +77.5
   * - Repair after the tree
     - +15.2, +5.5, +8.5
     - +51.8, +6.5, +11.3
   * - Global route, after its repair
     - +23.4, +7.1, +32.3
     - +52.6, +6.5, +37.5
   * - Routed, own extraction
     - +27.9, +7.3, +30.3
     - +53.8, +5.3, +28.3
   * - Sign-off
     - +34.5, +6.9, +29.7
     - +58.8, +5.3, +27.0

The hme column is this machine's rebuild of release 1.0 (the same final DEF). Repair stops once it has its margin in hand, so hme at 889 ps was never pushed past +15 ps after the tree, while at 833 ps synthesis and repair worked their paths harder. The price is in cells, area, power and Vt: 58,293 placed cells against 55,742, 9,434 against 9,258 um2 of cell area, and 4.5% SLVT against 3.1% before recovery. Placed utilization is 55.1% against hme's 54.9%, by the floorplan check (cells and macros over the core).

Power grid
----------

The worst static drop of release 1.0 lies at the column-state macro ``u_colst0`` (2.51% on VSS at 79.4 mW, from a sign-off run of hme with ``--only power,ir`` on this machine), under the M9 straps that the chip feeds. The M7 straps take the current from M8 down to the M6 mesh, and hme has them only under the M9 straps. We rebuilt the grid on hme's routed database with the layout tool's own analysis at the slow corner (``flow/grid_drop.tcl``)::

    make grid-drop GRID_DB=build/hme/final.odb          VDD 2.37 %  VSS 3.03 %  at 102 mW
    make fast-grid-drop GRID_DB=build/hme/final.odb     VDD 1.72 %  VSS 2.20 %  at 109 mW

The second run has M7 at 10.8 um and times the layout at 833 ps, hence its higher power. Wider M6 straps (1.87% and 2.49% at 102 mW) or denser M5 straps (1.73% and 2.25%) helped less and cost more signal tracks where the logic is dense. These two are ``make grid-drop GRID_DB=build/hme/final.odb GRADE_SETTINGS=FILE``, with ``set m6_width 0.576`` or ``set m5_pitch 2.7`` in ``FILE``. Sign-off then read 2.08% on VSS and 1.87% on VDD for the faster grade at 83.9 mW, both at ``u_colst0``, against the grade's own bar of 2.48% (``make fast-ir-check``).

Sign-off
--------

``make fast-signoff-run RECORD=--record`` and ``make fast-recovery-run RECORD=--record`` on the same build wrote the faster grade's rows of ``signoff.csv``::

    SIGNOFF PASS hme_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The testbench, at 833 ps from ``hme_fast.json``, passed every run (bench 16 of 16 items), and the workload run took 1,152 cycles per CTU. The project's own scripts passed on the same build: the critical-path list, the scan shift simulation through all nine chains of the closed and the recovered netlist, the four-state simulation, the three-corner clock report of both layouts, the floorplan check, the Vt mix before and after recovery, the IR bar on both sign-off reports and the equivalence of the placed netlist to the RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - hme (release 1.0)
     - hme_fast
   * - Setup, SS func
     - +34.5 ps at 889 ps
     - +58.8 ps at 833 ps
   * - Hold, FF (worst, and at the register-file inputs)
     - +6.9 ps, +29.7 ps
     - +5.3 ps, +27.0 ps
   * - Port registers against the mean clk arrival, SS (clock report; sign-off's port skew)
     - -3.4 to +4.7 ps; 5.6 ps, within 44.45 ps
     - -3.9 to +5.3 ps; 7.3 ps, within 41.6 ps
   * - clk insertion, mean and skew at SS (clock report)
     - 236.2 ps, 11.2 ps
     - 237.1 ps, 12.4 ps
   * - Power at TT, workload
     - 79.4 mW
     - 83.9 mW
   * - Static IR drop, VSS and VDD
     - 2.51%, 2.40%
     - 2.08%, 1.87%
   * - Synthesized and placed cells, cell area
     - 49,798, 55,742, 9,258 um2
     - 50,421, 58,293, 9,434 um2
   * - Utilization, final (cells and macros over the core, ``make vt-mix``; with the tap cells too)
     - 56.5%, 57.0%
     - 57.4%, 57.9%

What limits the clock
---------------------

The ten worst setup endpoints at sign-off (``make fast-critical-paths``) lie between +58.8 and +72.1 ps. Five are the 32-bit status counters of the crossing (``requests_count``, ``verified_count``, ``ctus_count``), whose incrementers are 23 to 24 cells deep, and five are column-hash products (``word`` to ``product_low``, ``leave_keep`` to ``first_part``), 14 to 16 cells deep. None has a buffer on it. The row-hash loop and ``mat_ready`` are not among them. The next step up would come from splitting the counters' carry chains over two cycles, since they only feed a snapshot that the fabric reads.

The worst hold endpoints at FF (+5.3 to +6.6 ps) are scan inputs of flops whose previous flop in the chain sits next to them, as in hme.

Checks seen to fail
-------------------

Each new check of the project was seen to fail once on a bad input:

- ``make release-def`` (``sha256sum --check runs/release_1.0.sha256``) on a copy of hme's final DEF with one filler moved by 10 um: "build/hme/final.def: FAILED".
- ``make fast-ir-check``'s script on hme's report of 2.51%: "FAIL: drop/VSS: 2.51% against at most 2.48%".
- ``make fast-check-floorplan``'s script on a copy of the placed DEF with ``ahb_haddr[0]`` moved by 48 nm ("FAIL: same pins: ... 1 differ ['ahb_haddr[0]']") and on one with a die 0.54 um taller ("FAIL: same outline").

Leakage recovery
----------------

The recovery ECO (``eco/recovery.tcl``, unchanged) ran on the faster grade's routed database as it does on hme's. Its passes took 7,574 and then 1,262 cells to a slower flavour and gave 2,873 and 130 back where a path fell under its 20 ps guard. No clock pin moved by more than 0.26 ps. Sign-off of the result passed with the [frozen] table of hme's recovery::

    SIGNOFF PASS hme_fast_recovery: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - hme_fast
     - After recovery
   * - SLVT, LVT, RVT (``make fast-vt-mix``)
     - 4.5%, 9.5%, 86.0%
     - 1.9%, 4.8%, 93.3%
   * - Standard-cell leakage at SS, from the script's power report
     - 317 uW
     - 191 uW
   * - Leakage at TT, sign-off (register files included)
     - 1.073 mW
     - 1.052 mW
   * - Setup, SS func and shift (sign-off)
     - +58.8 ps, +2,170 ps
     - +25.8 ps, +2,126 ps
   * - Hold, FF (worst, and at the register-file inputs)
     - +5.3 ps, +27.0 ps
     - +5.3 ps, +27.0 ps
   * - Power at TT, static IR drop (VSS)
     - 83.9 mW, 2.08%
     - 83.6 mW, 2.08%

Sign-off's equivalence check of the recovered netlist notes, as it did for hme's recovery, that 10 of 46,066 compare points (bits of ``g_row[3].u_row.initial_hash``) rest on 20,000 random cycles and not on a proof. The project's own equivalence check proves the placed netlist of the faster grade equal to the RTL (``make fast-equiv``).

Not done
--------

No RTL change was made, so none went through the plan review. The faster grade shares hme's open items: the register files have only a typical view, the IR drop is judged with every M9 strap fed, and the DRC deck runs on a sample of windows. The release run of both grades from a clean checkout is in its own record.
