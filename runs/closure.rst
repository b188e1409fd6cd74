Closure under the final limits
==============================

The locked limits now hold the outline fixed at RTL freeze as a goal, a die of at most 20,395 um2, which the 201.96 x 100.98 um outline meets at 20,394 um2. Under those limits we narrowed the sign-off configuration's one excuse from register pairing, gave the register files' inputs their own hold margin, listed the critical paths, and added a fabric-reset sweep to the testbench. The RTL did not change.

The layout figures come from a trial build of the working tree at commit b8af01a (``build/hme_f2``), signed off with ``--release`` and without recording, and from ``make signoff RECORD=--record`` on a clean checkout of commit 74f2b5d, which repeated the trial layout exactly (equal SHA-256 of the final DEF) and wrote ``signoff.csv``. Both levels passed in that run, ``SIGNOFF PASS hme: 27 passed`` and ``SIGNOFF PASS hme_recovery: 28 passed`` (lock was not applicable, since the clean checkout stood where no locked copy could be compared, and record is not applicable in a recording run), and so did every project script. Its first attempt on the same checkout had asked for ``--record`` and ``--release`` together, which the sign-off command refuses ("CI and releases compare figures with the record; write it in a run of your own"), so both sign-off parts and the critical-path list, which reads their output, stopped at once, while the other scripts passed. The recording run then used that attempt's build. The main lines of both reports are in ``closure_signoff_report.txt``. The release run, from a clean checkout of the commit that holds the record, is in the run record of release 1.0.

Register pairing
----------------

``[[retimed]]`` excused every register of ``u_extend`` from the RTL check's pairing. Synthesis renames only one array there: the sign-off's RTL reader flattens the two inner indices of ``equal[1:3][4][4]`` (``equal[1][15]``), while the netlist keeps all three (``equal[1][3][3]``). We ran the RTL check three times on the same netlist:

.. list-table::
   :header-rows: 1

   * - Entry
     - Result
   * - None
     - FAIL: "68 of 14847 registers' next states differ from the RTL", with 48 registers of ``equal`` unpaired on each side
   * - ``u_extend.equal*``
     - FAIL: the same 68. Of them 52 (``emit``, ``p16_present``, ``p32_present``) are judged to differ only through the unpaired registers, and 16 (``present``) to differ outright
   * - ``u_extend.equal*``, ``u_extend.present*``
     - PASS, 7 of 7 items

``present`` takes its next value from ``p16_present`` and ``p32_present``, which take theirs from the compare results. The check excuses a register whose difference runs straight from an unpaired register, but it reads ``present``, two stages behind, as a plain difference. So the entry lists ``present`` as well, 64 registers in all, and the other 680 registers of the extension stay paired. Sign-off's equiv check still proves the final netlist equal to the synthesized one register by register, and the project's own equivalence check in CI proves the placed netlist equal to the RTL.

Register-file hold
------------------

Hold at the fast corner had 4.1 ps in hand, at ``u_cand0``'s ``wdata_in[3]``, and the register files' hold times come from a typical-only view. Fifteen register-file inputs had less than 10 ps. Repair at global route had held them to the global 5 ps only, and extraction then read some of them up to 18 ps worse than the global-route estimate.

Global-route repair now gives the register files' input pins 25 ps more hold than the rest. It sets a hold uncertainty on the macros' clock pins, in both modes, for the length of the hold repair. This replaces the clock's own 8 ps there, so only the register-file checks are tightened. The routed ECO stage counts a register-file input with less than 12 ps of hold on extracted wires as a miss. On the trial build the extracted worst was 30.3 ps, so that stage passed the design through unchanged.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Before (6db60db)
     - After (trial, b8af01a)
   * - Worst hold at a register-file input, FF, func and shift
     - +4.1 ps (``u_cand0.u_macro/wdata_in[3]``)
     - +29.7 ps (``u_cand0.u_macro/wdata_in[18]``)
   * - Register-file inputs under 10 ps at FF
     - 15 of 452
     - 0 of 452
   * - Worst hold, FF
     - +4.1 ps
     - +6.9 ps (a scan input, ``u_win.stage_row[888]/SI``)
   * - Worst setup, SS func
     - +31.9 ps
     - +34.5 ps
   * - Hold buffers
     - 1,925
     - 1,978
   * - Placed cells, cell area
     - 55,689, 9,252.5 um2
     - 55,742, 9,258.2 um2
   * - Power at TT, IR drop
     - 79.42 mW, 2.506%
     - 79.44 mW, 2.507%

The margin cost 53 buffers and 5.7 um2, and setup did not pay for it: the worst path changed (below), and the setup figure moved within the run-to-run spread of repair.

Critical paths
--------------

``make critical-paths`` takes the ten worst endpoints of each check from the sign-off run's own endpoint table (``timing/func/SS`` and ``FF``) and times each path on the sign-off run's extracted wires with that one corner loaded. The slack columns give sign-off's figure and the script's own. Depth counts the cells behind the launching register, and buffers those of them that are buffers. Wire delay is the extracted nets' own delay. The load that wires put on the cells shows in the cells' delay.

The lists of the trial build, which the release run repeated (``build/hme/critical_paths_max.txt`` and ``_min.txt``)::

    Setup, mode func, corner SS
    start                                    end                                      unit             depth buffers sign-off     here   wire   cell
    g_row[0].u_row.row_hash[19]$_DFF_P_      u_col.first_part[31]$_DFF_P_/D           column hash         18       3     34.5     34.4     1%    99%
    u_col.first_part[32]$_DFF_P_             u_col.difference[62]$_DFF_P_/D           column hash         24       0     36.5     36.2     0%   100%
    g_row[1].u_row.row_hash[25]$_DFF_P_      u_col.first_part[63]$_DFF_P_/D           column hash         15       3     43.6     43.7     0%   100%
    mat_ready                                u_extend.out_entry[39]$_DFFE_PP_/D       extension            9       5     43.7     45.0     1%    99%
    g_row[2].u_row.row_hash[25]$_DFF_P_      u_col.first_part[95]$_DFF_P_/D           column hash         16       2     44.0     43.8     0%   100%
    u_col.state[7][12]$_DFF_P_               u_col.product_low[30]$_DFF_P_/D          column hash         16       0     44.5     44.0     0%   100%
    g_row[3].u_row.quad_tail[8]$_DFF_P_      g_row[3].u_row.initial_hash[30]$_DFF_P_/D row hash            17       0     44.6     44.5     0%   100%
    u_col.product_low[64]$_DFF_P_            u_col.word[13][95]$_DFF_P_/D             column hash         22       0     47.6     43.6     0%   100%
    mat_ready                                u_extend.out_entry[35]$_DFFE_PP_/D       extension            9       5     48.1     49.4     1%    99%
    mat_ready                                u_extend.out_entry[36]$_DFFE_PP_/D       extension            9       5     48.3     49.6     1%    99%

    Hold, mode func, corner FF
    start                                    end                                      unit             depth buffers sign-off     here   wire   cell
    u_win.fill[792]$_DFF_P_                  u_win.stage_row[888]$_DFF_P_/SI          window input         0       0      6.9      6.9     0%   100%
    u_win.fill[2115]$_DFF_P_                 u_win.above_row[443]$_DFF_P_/SI          window input         0       0      7.0      7.0     0%   100%
    u_win.fill[1875]$_DFF_P_                 u_win.stage_row[1915]$_DFF_P_/SI         window input         0       0      7.0      7.0     0%   100%
    u_win.fill[984]$_DFF_P_                  u_win.stage_row[1024]$_DFF_P_/SI         window input         0       0      7.2      7.2     0%   100%
    u_win.fill[1339]$_DFF_P_                 u_win.stage_row[1395]$_DFF_P_/SI         window input         0       0      7.2      7.2     0%   100%
    u_win.fill[1571]$_DFF_P_                 u_win.stage_row[1579]$_DFF_P_/SI         window input         0       0      7.2      7.2     0%   100%
    u_win.fill[1242]$_DFF_P_                 u_win.above_row[159]$_DFF_P_/SI          window input         0       0      7.3      7.3     0%   100%
    ahb_hsel                                 u_regs.error_first$_SDFF_PP0_/D          registers            2       1      7.4      7.4     2%    98%
    u_win.fill[1859]$_DFF_P_                 u_win.stage_row[1923]$_DFF_P_/SI         window input         0       0      7.5      7.5     0%   100%
    u_win.fill[2100]$_DFF_P_                 u_win.stage_row[2108]$_DFF_P_/SI         window input         0       0      7.5      7.5     0%   100%

The clock is set by the column hash. Its worst path runs from a row-hash register to ``u_col.first_part``, the first product of the block-hash multiply by C, through 18 cells. Three of them are hold buffers (59, 41 and 41 ps at SS) that repair put on the branch that the column hash shares with the row-hash buffer's ``wdata_in``, whose 50 ps hold need comes from the register file's view. Next come the column roll's adder chains (``first_part`` to ``difference``, 24 cells with no buffer at all) and the match stream's ready path (``mat_ready`` with its 444 ps budget, then 9 cells, 5 of them buffers, to the skid buffer's load enables).

The next 50 ps would come in two steps. The first is a flow change: give each register-file input its own buffer ahead of hold repair, so that hold buffers drive the macro pin alone and never sit on a path to other logic. That takes about 140 ps off the worst path, and about 100 ps off the third. The column roll's adder chains then set the clock at about +36 ps. Beyond that, the RTL must change: a third pipeline stage for each row of the column roll (four cycles more latency and no loss of throughput), or a match skid buffer that registers ``mat_ready`` before its 41 load enables. Both are outside this release, since the RTL is frozen.

Hold at FF is set by scan paths in the window input, a flop's output straight into its neighbour's scan input, at 6.9 to 7.5 ps, which repair keeps above its 5 ps margin.

Fabric resets over a control transfer
-------------------------------------

The ``fabric_reset`` run now ends with a sweep that places a fabric reset of one and of two ``hclk`` cycles at every offset from a CTRL write's data phase to two cycles past the end of its control transfer (offsets 0 to 9). After each, beat 0 must be refused until ENABLE is written, and the next CTU must run with the control written after the reset. The run grew from 13 to 28 us of simulated time, 0.35 s of wall time. Every new check was seen to fail once on a faulty copy of the testbench, and the verification page describes the sweep. The bench and mutants were run again before the release run and gave the same results, 26 of 30 and 20 of 20 mutants caught.

Not run
-------

The whole sign-off ran three times on this layout: the trial, the recording run and the release run. No other corner, seed or repair setting was tried. The flow's routed ECO stage has its register-file test but was not made to repair anything, since the extracted worst was 30.3 ps against its 12 ps.
