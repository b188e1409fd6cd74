hme_lp, hme with its held registers' clocks gated
=================================================

``hme_lp`` is hme with clock gates that synthesis inserts at the enables of its held registers: the same RTL, clock, modes, SDCs, port budgets, macros, outline, pins and grid, and a power goal of at most 73.5 mW at TT with the workload. This record covers hme's power breakdown, the synthesis with inserted gates, the two layout runs that decided something, and the recorded sign-off of the grade and its leakage recovery. Run A was made on the tree of commit ec75643, and run B, the power reports and the recorded sign-off on that of commit 7e9fb37, all on one machine, with the settings that each paragraph names. The main lines of both sign-off reports are in ``hme_lp_signoff_report.txt``.

Where hme's power goes
----------------------

``make power-breakdown`` (``flow/power_breakdown.py``) reads sign-off's per-instance power report at TT, the workload's activity and the final DEF. It traces every register's clock pin through the tree to its port and classifies the register by the gates that it meets, counts every cell on those traces as clock tree whatever its flavour, and finds the held registers by their output coming back into the cell that drives their D pin. The load rate of a held register is the share of time its enable is at its loading value, by the cell's Liberty function and the enable's high time. On hme's release layout (``signoff run signoff/hme.toml --only power`` on a rebuild whose final DEF has release 1.0's SHA-256) it gave sign-off's 79.436 mW to the last digit:

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - hme (mW)
     - hme_lp (mW)
   * - Registers behind the RTL's 12 gates
     - 8,963
     - 17.25
     - 17.35
   * - Registers behind inserted gates
     - 0 in hme, 4,473 in hme_lp
     - 0
     - 0.78
   * - Free-running registers
     - 5,915 in hme, 1,442 in hme_lp
     - 7.79
     - 2.03
   * - Clock-tree buffers
     - 501 in hme, 514 in hme_lp
     - 8.14
     - 5.80
   * - RTL clock gates, 16 of them clocking register files only
     - 28
     - 0.35
     - 0.32
   * - Inserted clock gates
     - 0 in hme, 323 in hme_lp
     - 0
     - 0.38
   * - Register files, Liberty
     - 8
     - 17.31
     - 17.31
   * - Register files, the specification's share
     - 8
     - 21.00
     - 21.00
   * - Other logic
     - 40,335 in hme, 35,117 in hme_lp
     - 7.59
     - 7.58
   * - Total, equal to sign-off's ``power_mw``
     - 
     - 79.44
     - 72.53

Of hme's 5,915 free-running registers, 4,666 (6.10 mW) are held through a cell that takes their own output back, exactly as the plan counts them, with 2,138 in lookup, 1,480 in the extension, 556 in the crossing and 363 in the insert path. The script finds the enable of 4,397 of them, 3,606 within the one cell and 791 in a two-cell cone, and they load in a median 0.32% and a mean 11.8% of cycles (6.3% for those found within one cell). That differs from the plan's 4,016 with a mean of 8.2%, since the plan does not say how its enables were found. A further 974 registers (1.33 mW) take their output back further up the D path, so only 275 truly load in every cycle, not the plan's 1,249. The clock tree counts 529 cells and 8.49 mW when traced from register and macro clock pins, and 513 cells and 8.36 mW, the plan's figures, from register pins alone.

By unit, the registers' power in mW at TT (units with under 0.1 mW left out):

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - hme
     - hme_lp
   * - ``u_win``, behind its RTL gates
     - 5,204
     - 8.90
     - 8.98
   * - ``u_col``, behind its RTL gate
     - 2,079
     - 4.53
     - 4.54
   * - ``u_lookup``
     - 3,094
     - 4.06
     - 1.54
   * - ``g_row``, behind its RTL gates
     - 1,376
     - 3.26
     - 3.25
   * - ``u_extend``
     - 1,626
     - 2.18
     - 0.23
   * - ``u_cdc``
     - 643
     - 0.71
     - 0.35
   * - ``u_ins``
     - 392
     - 0.64
     - 0.64
   * - ``u_seq``, ``u_rhbuf0``, ``u_rhbuf1``
     - 233
     - 0.43
     - 0.45

The script failed once on a copy of sign-off's folder with one line of ``instances.tsv`` cut after its third field (``power breakdown: FAIL (...instances.tsv:311864: malformed line ...)``, exit 1). It also failed on hme_lp's first report, where one OR4 cell has an internal power of -8.5e-16 W, and now accepts a negative internal power while still checking that the three parts add up to each cell's total.

Synthesis with inserted gates
-----------------------------

Synthesis ran on hme's RTL at 889 ps with ``flow/hme_lp/clock_gating.tcl``: the kit's ICGx3 with its test enable, 4 to 16 register bits a gate, no gate in series behind an RTL gate, a clock-gating setup margin of 100 ps, and the skid-buffer registers that load from ``ins_ready``, ``req_ready`` and ``mat_ready`` left out. ``python3 flow/gating_record.py build/hme_lp/synth_registers.tsv build/hme_lp/synth.v flow/hme_lp/clock_gating.tcl`` lists the result (``--gates`` adds each gate with its registers)::

    registers by clock
      inserted gate      4473
      RTL gate           8963
      free-running       1442
    inserted gates 323, registers behind them 4473
      registers a gate: 3 x1, 4 x1, 5 x2, 10 x4, 12 x36, 13 x66, 14 x114, 15 x54, 16 x45
      unit          gates  registers
      u_cand0..3      2 each   28 each
      u_cdc            26        400
      u_extend        103       1505
      u_lookup        183       2443
      u_win             3         13
    registers with an enable that keep their multiplexer
         234  behind an RTL gate, so not gated in series
              u_colst0 45, u_colst1 45, u_rhbuf0 64, u_rhbuf1 64, u_seq 16
         431  enable shared by fewer than 4 bits, or not worth a gate
              u_lookup.kept[*][*] (384), u_lookup and u_extend counters and flags,
              u_cdc handshake and held control levels, u_regs.ctrl, u_win.beat_row
         471  loaded from an input port in the same cycle
              u_extend.out_entry (41), out_valid, skid_valid
              u_ins.ins_data (192), ins_valid, skid_data (192)
              u_lookup.out_entry (41), out_valid, skid_valid

Synthesis gave 44,343 cells against hme's 49,806 by its own count, most of the 5,463 fewer being hold multiplexers, and every register kept its RTL name. Its own estimate of the layout missed the clock by 7 ps, against 6 ps for hme, on the same path into ``mat_valid``. The gates come with their test enable tied low, and the scan swap joined all 323 to ``scan_en``. The equivalence of the placed netlist to the RTL passed (``make lp-equiv``), with the inserted gates read as the enables of their registers, ``scan_en`` held at 0 and the scan outputs taken off, as for hme. The script failed once on a register record with one line cut to three fields (``gating record: cannot read the line ...``).

Runs
----

Slacks are setup at SS in func and hold at FF, by the flow's own reports, and power is that of sign-off's power check at TT with the workload on the routed layout (``signoff run ... --only power``). No power was judged at placement, where the flow's own report would have no activity, since the flow reached a routed layout within minutes. The run table holds these rows with their power.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global placement
     - Global route
     - Routed (after the ECO)
     - Power
   * - A
     - Inserted gates; hme's tree (BUFx4, BUFx8, BUFx12f)
     - +48.4 ps, 47,069 cells
     - +32.7 / +7.1 ps, no overflow
     - +34.9 / +5.5 ps
     - 73.18 mW
   * - B
     - As A, with the tree builder given BUFx4 and BUFx8 only (the trunk and subtree roots stay BUFx12f)
     - the same
     - +32.0 / +6.4 ps, no overflow
     - +35.8 / +6.7 ps
     - 72.53 mW

Run A met the goal at its first routed layout, with 0.32 mW to spare. Its breakdown put 6.41 mW in 505 tree buffers, and the 202 BUFx12f among them drew 15.9 uW each against 11.5 uW for a BUFx8, every one of them toggling in every cycle. Behind the gates the tree drives 323 gates instead of 4,473 registers, so its leaves need less drive. Run B built the tree without BUFx12f: its 402 BUFx8 and 98 BUFx4 drew 5.74 mW, the tree's insertion at SS grew from 251 to 267 ps after the tree and its skew stayed at 23 ps, and the worst clock-pin slew at TT was 37.8 ps behind a gate and 31.2 ps at sign-off. That saved 0.65 mW, and run B is the released layout (``flow/hme_lp/settings.tcl``). Run B's final DEF came out the same at six and at eight layout threads.

Right behind the tree, the clock report lists the worst slew below each gate at every corner (limit 60 ps at TT)::

    clock gates: worst slew at the output and its loads (limit: 60.0 ps at typical)
      kind        gates  loads       slow    typical       fast
      rtl            28    213       50.5       38.8       33.3
      inserted      323   4298       44.9       37.8       35.4

The check failed once with its limit set to 30 ps on a copy of the script, listing ``u_col.u_pipe_cg.u_icg`` at 38.8 ps first. The layout then resized the gates as it does other clock cells: 178 of the 323 are still ICGx3, most of them now LVT, 31 are ICGx1 or ICGx2 and 114 are stronger. The tree builder also put buffers below 13 gates whose registers lie up to 40 um apart, in the extension's east end among others: 8 drive one BUFx12f, the tree's root cell, and 5 a BUFx8 and a BUFx4. Every clock pin behind them stays within the slew limit, but these gates do not meet the plan's rule of no buffer below a gate.

Sign-off
--------

``make lp-signoff-run RECORD=--record`` and ``make lp-recovery-run RECORD=--record`` on run B's layouts gave::

    SIGNOFF PASS hme_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hme_lp_recovery: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - hme (release 1.2)
     - hme_lp
   * - Power at TT with the workload
     - 79.44 mW (79.29 mW after recovery)
     - 72.53 mW (72.36 mW after recovery)
   * - Setup at SS in func
     - +34.5 ps (+25.7 ps after recovery)
     - +43.3 ps (+25.3 ps after recovery)
   * - Hold at FF; at the register-file inputs
     - +6.9 ps; +29.7 ps
     - +6.5 ps (+6.7 ps after recovery); +24.3 ps, the same after recovery
   * - Scan shift at 200 MHz, setup at SS
     - +1,908 ps
     - +2,053 ps (+1,974 ps after recovery)
   * - Worst enable of an inserted gate at SS; ``mat_ready`` into the match skid
     - none; +43.7 ps
     - +172.9 ps (+87.8 ps after recovery); +53.0 ps
   * - ``clk`` insertion, mean at SS; skew at SS
     - 236.2 ps; 11.2 ps
     - 254.2 ps; 25.0 ps
   * - Port registers against the mean arrival (final clock report, SS)
     - -3.4 to +4.7 ps
     - -4.8 to +11.1 ps
   * - Clock-pin slew at TT
     - 34.8 ps
     - 31.2 ps
   * - Static IR drop, worst rail
     - 2.51%
     - 2.50%, at ``u_colst0``
   * - Cells synthesized; placed
     - 49,798; 55,742
     - 44,335; 50,860
   * - Vt mix after recovery (SLVT, LVT, RVT)
     - 1.2%, 4.5%, 94.3%
     - 1.4%, 5.4%, 93.1% (3.6%, 7.6%, 88.8% before)
   * - Standard-cell leakage at SS, before and after recovery
     - 241 and 165 uW
     - 280 and 199 uW

The release run of release 1.3, on a clean checkout of commit d0694c6, gave both levels the same figures and final DEFs under the release bars (the run record of release 1.3).

The port registers stay far inside 44.45 ps, and the recovery moved no clock pin by more than 0.51 ps, so R31's failing case did not arise with the stronger gates. The static drop hardly falls, since its worst lies at the column-state macros, whose power is fixed, and it stays just inside hme's 2.51% (``make lp-ir-check``). The leakage at SS is higher than hme's because the tree's BUFx8 and the resized gates are LVT and SLVT, which the recovery leaves alone, like every clock cell.

``make lp-critical-paths`` on the sign-off run lists the same kind of paths as hme's. The ten worst setup endpoints at SS are all in the column hash and the row-hash lanes, 16 to 23 cells deep, from +43.3 ps, and the ten worst hold endpoints at FF are scan paths between neighbouring flops, from +6.5 ps::

    g_row[0].u_row.row_hash[3]$_DFF_P_    u_col.first_part[31]$_DFF_P_/D          column hash    18   4   43.3
    g_row[0].u_row.quad[6]$_DFF_P_        g_row[0].u_row.half[31]$_DFF_P_/D       row hash       20   0   46.6
    u_lookup.handle[61]$_DFFE_PP_         u_lookup.handle[23]$_DFFE_PP_/SI        lookup          0   0    6.5 (hold)

No enable of an inserted gate is among them. The worst one has +172.9 ps at SS, since synthesis gated only enables with room and kept the port-loaded registers on their multiplexers.

What limits its power
---------------------

Of the 72.53 mW, 38.3 mW are the register files (21 mW of them the specification's fixed share), and 17.4 mW are the 8,963 registers behind the RTL's gates in the window staging, the column hash and the row-hash lanes, which are open in most cycles of the workload. The tree's buffers draw 5.8 mW, the other logic 7.6 mW. What gating could still take is small: the 384 ``kept`` bits of lookup, whose three-bit enables would each need a gate of their own, and the 471 skid-buffer registers that load from a port in the same cycle, about 0.6 mW together at most. A further step would have to come from the RTL's own gates opening less often, or from the register files.

Releases kept
-------------

The grade changed shared scripts: the synthesis script (clock gating where a grade names it), the scan swap (every gate's test enable on ``scan_en``), the tree script (its buffer list as a setting), the clock report (the slew below every gate, at all three corners) and hme_fast's outline file, now shared. hme, hme_fast and hme_compact rebuilt on this machine with the final DEFs of releases 1.0, 1.1 and 1.2, and their recoveries too (``make release-def``). That check now reads ``runs/release_1.2.sha256`` as well, and it failed once on a copy of hme_compact's final DEF with one filler moved by 1 nm (``build/hme_compact/final.def: FAILED``, exit 1).

Not run or open
---------------

- The tree's buffer sizes were judged on two trees only. A tree of BUFx4 alone, or BUFx8 leaves under a BUFx12f trunk, was not tried.
- The load rates rest on the enables' high time over the whole workload run, reset and idle tail included, and the enables of 269 of hme's held registers were not found.
- 13 gates have tree buffers below them, against the plan's rule, as said above. Synthesis groups registers by enable, not by place, and the layout does not move a gate's registers together.
- The gates' flavour follows the layout's repair, and 107 of them are SLVT. The recovery does not touch clock cells, so their leakage stays.
