Release 1.3
===========

This is the release run of all four variants: a clean checkout of commit d0694c6 in a folder beside the locked files, with an empty ``build/``, then ``make signoff RELEASE=--release`` and ``make handoff``. The commit holds the figures of the recording runs of releases 1.0 to 1.2 for hme, hme_fast, hme_compact and their recoveries, and those of the low-power grade's recording run on the build of commit 7e9fb37 (the grade's run record), and the release bars hold this run to them and allow nothing open. ``make signoff`` took 125 minutes and ``make handoff`` 75 seconds, with CI's run on a fresh clone of the same commit beside it for its first 7 minutes. The main lines of the eight reports, the project's parts and the view checks are in ``release_1_3_signoff_report.txt``.

Sign-off
--------

All eight levels passed under the release bars, and so did all 53 parts of ``make signoff``::

    build/hme/final.def: OK
    build/hme_recovery/final.def: OK
    build/hme_fast/final.def: OK
    build/hme_fast_recovery/final.def: OK
    build/hme_compact/final.def: OK
    build/hme_compact_recovery/final.def: OK
    SIGNOFF PASS hme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hme_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hme_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hme_fast_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hme_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hme_compact_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hme_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hme_lp_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults
    53 passed, 0 failed

The first six lines are ``make release-def``: every variant of release 1.2 and its recovery came out of the clean build with the final DEFs of releases 1.0 to 1.2. The lock check compared the locked limits, hme_lp's among them, and the locked testbench with the project's copies, and the record check held each level to its recorded figures (16 of 16 items each). Every figure equals that of its recording run. The low-power grade's final DEFs equal those of the build on which it was recorded. Their SHA-256 are now in ``release_1.3.sha256``, which ``make release-def`` checks from the commit after the release on, and which failed once on a copy of hme_lp's final DEF with one filler moved by 1 nm:

.. list-table::
   :header-rows: 1

   * - Final DEF
     - Bytes
     - SHA-256
   * - ``build/hme_lp/final.def``
     - 72,712,011
     - ``2c13e5fc5c34ed8b3b5a86141e54b31f2df849c4591dda0334006b27f91de3ec``
   * - ``build/hme_lp_recovery/final.def``
     - 72,710,933
     - ``870859e1d73ab69ea1dffb6e1ca7fdb8e507b49df05442ba9f25a3acef038355``

.. list-table::
   :header-rows: 1

   * - Figure
     - hme
     - hme_fast
     - hme_compact
     - hme_lp
   * - Period of ``clk``
     - 889 ps
     - 833 ps
     - 889 ps
     - 889 ps
   * - Die
     - 20,394 um2
     - 20,394 um2
     - 16,265 um2
     - 20,394 um2
   * - Setup, SS func (after recovery)
     - +34.5 ps (+25.7 ps)
     - +58.8 ps (+25.8 ps)
     - +55.1 ps (+25.9 ps)
     - +43.3 ps (+25.3 ps)
   * - Hold, FF (after recovery)
     - +6.9 ps (+6.9 ps)
     - +5.3 ps (+5.3 ps)
     - +5.5 ps (+6.4 ps)
     - +6.5 ps (+6.7 ps)
   * - Power at TT (after recovery)
     - 79.44 mW (79.29 mW)
     - 83.89 mW (83.61 mW)
     - 79.32 mW (79.19 mW)
     - 72.53 mW (72.36 mW)
   * - Static IR drop, worst rail, and the variant's bar
     - 2.51%, 3%
     - 2.08%, 2.48%
     - 1.84%, 2.38%
     - 2.50%, 2.51%
   * - Cell area, placed cells
     - 9,258.2 um2, 55,742
     - 9,434 um2, 58,293
     - 9,298.8 um2, 56,480
     - 8,821.8 um2, 50,860
   * - SLVT and RVT, before and after recovery
     - 3.1% and 89.7%; 1.2% and 94.3%
     - 4.5% and 86.0%; 1.9% and 93.3%
     - 2.0% and 90.6%; 1.2% and 94.1%
     - 3.6% and 88.8%; 1.4% and 93.1%

The project's parts passed on all eight layouts: the critical-path lists of the four variants, the scan shift simulation through all nine chains, the four-state simulation, the three-corner clock reports with the slew below every clock gate, the floorplan checks, the Vt mix before and after recovery, the IR bars of hme_fast (2.48%), hme_compact (2.38%) and hme_lp (2.51%) on both of their reports, and the power breakdown of hme_lp and its recovery, whose totals equal sign-off's 72.528 and 72.356 mW.

Hand-off
--------

``make handoff`` wrote the views of the four recovered variants and left ``constraints/handoff/`` as committed. Its load check passed at every corner::

    hme          SS  worst slack: setup 46.4 ps, hold 42.9 ps    536 pins, 467 timed, 67 without arcs, 0 failures
    hme          TT  worst slack: setup 177.8 ps, hold 23.3 ps   536 pins, 467 timed, 67 without arcs, 0 failures
    hme          FF  worst slack: setup 237.7 ps, hold 15.6 ps   536 pins, 467 timed, 67 without arcs, 0 failures
    hme_fast     SS  worst slack: setup 47.9 ps, hold 45.7 ps    536 pins, 467 timed, 67 without arcs, 0 failures
    hme_fast     TT  worst slack: setup 150.1 ps, hold 25.5 ps   536 pins, 467 timed, 67 without arcs, 0 failures
    hme_fast     FF  worst slack: setup 202.5 ps, hold 14.6 ps   536 pins, 467 timed, 67 without arcs, 0 failures
    hme_compact  SS  worst slack: setup 58.4 ps, hold 48.3 ps    536 pins, 467 timed, 67 without arcs, 0 failures
    hme_compact  TT  worst slack: setup 176.8 ps, hold 26.8 ps   536 pins, 467 timed, 67 without arcs, 0 failures
    hme_compact  FF  worst slack: setup 244.7 ps, hold 16.4 ps   536 pins, 467 timed, 67 without arcs, 0 failures
    hme_lp       SS  worst slack: setup 42.1 ps, hold 55.5 ps    536 pins, 467 timed, 67 without arcs, 0 failures
    hme_lp       TT  worst slack: setup 180.5 ps, hold 31.8 ps   536 pins, 467 timed, 67 without arcs, 0 failures
    hme_lp       FF  worst slack: setup 240.1 ps, hold 22.4 ps   536 pins, 467 timed, 67 without arcs, 0 failures

All 24 views of hme, hme_fast and hme_compact equal release 1.2's byte for byte, GDS files included. hme_lp's views equal those written on the build of its recording run, and its abstract equals hme's, since the outline, pins and obstructions are hme's.

.. list-table:: Views (not committed)
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``build/handoff/hme.gds``
     - 81,417,554
     - ``aba163e7f87935137e341591bc9a0b8070e78ba6030fcf72a5d5535c01ef5783``
   * - ``build/handoff/hme.lef``
     - 82,906
     - ``f54c3c51139925261e481a8b1bf3c4de7a6a6f421b1ee33d550c4065d8b69e8d``
   * - ``build/handoff/hme.v``
     - 17,773,399
     - ``d28db37367892d8f20a7d1a52f95a467ffbb12a0a801070b019034a8e953f1b5``
   * - ``build/handoff/hme.def``
     - 76,597,403
     - ``1923e160d7eddf6a2ebfa2e68409d1d073818a551ebaed086a28f82d01365107``
   * - ``build/handoff/hme.spef``
     - 51,425,140
     - ``d526ea6f8023bdd1c1c6dee171e721f0af01a6935326fa27fd0cff28012b6a3d``
   * - ``build/handoff/hme_SS.lib``
     - 1,325,071
     - ``be257b3cef848606c40058705ba37e864ecee3700b8efc19b20e951813b7dd88``
   * - ``build/handoff/hme_TT.lib``
     - 1,339,832
     - ``686087b0ffb7a1fc8335f7ec50fde834f619c43feac9dc9a7fda22f45e0fff5b``
   * - ``build/handoff/hme_FF.lib``
     - 1,325,988
     - ``c3d4bd81bb43d10c90713f1f5358139b5843cdd626301c2693490de6c35d7ae0``
   * - ``build/handoff_hme_fast/hme_fast.gds``
     - 83,372,390
     - ``0a97ca43b0fca3a2e5789d93a9fa0120e2f03623642a659aa3e75ce578bb8c89``
   * - ``build/handoff_hme_fast/hme_fast.lef``
     - 82,906
     - ``f54c3c51139925261e481a8b1bf3c4de7a6a6f421b1ee33d550c4065d8b69e8d``
   * - ``build/handoff_hme_fast/hme_fast.v``
     - 17,953,677
     - ``8a7b541dd44a0676f67fb89fbd99ccded7669a02734fa9241463c28c801dbcd8``
   * - ``build/handoff_hme_fast/hme_fast.def``
     - 77,894,313
     - ``c97bb5b35324f84850a95e5b39d2f6372b80d1522e7eec5de000e9fb72c802fb``
   * - ``build/handoff_hme_fast/hme_fast.spef``
     - 53,058,148
     - ``505c914aebfe91a3f215b69bfabef204802ce72a913e5806bba2f23133def136``
   * - ``build/handoff_hme_fast/hme_fast_SS.lib``
     - 1,310,998
     - ``39cd2abf8d56c07464dfdeb68d6cdd740283dece553bce88cb6561f623c8802b``
   * - ``build/handoff_hme_fast/hme_fast_TT.lib``
     - 1,329,011
     - ``fa05975abe12e7d255b1e3ffa426bbd696ec2b5c8fdac70cf54eb6ef46a516f5``
   * - ``build/handoff_hme_fast/hme_fast_FF.lib``
     - 1,311,297
     - ``063274e0b874d2c340efbe7dbeb5cae45f9021825a641da251919415a231bba0``
   * - ``build/handoff_hme_compact/hme_compact.gds``
     - 74,264,128
     - ``2c5af0f8a2fd827d8834491173d52b5e98941c870c64415db1e203af866432d1``
   * - ``build/handoff_hme_compact/hme_compact.lef``
     - 82,724
     - ``25ca8b7071485bf08120b5a10d1ade284784113b884240b70e5c3b08dec23de5``
   * - ``build/handoff_hme_compact/hme_compact.v``
     - 12,244,069
     - ``db3f57a4c639a0f6a839f878636a6e2c343eeee390e5c6f909d01b99dd06b356``
   * - ``build/handoff_hme_compact/hme_compact.def``
     - 67,381,730
     - ``f9202cb9b546f66a3389cc4d836350283392b625593a5afa80e69eb1173b6fd1``
   * - ``build/handoff_hme_compact/hme_compact.spef``
     - 51,545,057
     - ``06a604d83ebb97440d8e65bad378bf0ea05927f76369140d55f4011b709326c2``
   * - ``build/handoff_hme_compact/hme_compact_SS.lib``
     - 1,363,732
     - ``10b29a58aa4db319a082a1f3557e278422593c0a559728b814b54abb6c9d97f8``
   * - ``build/handoff_hme_compact/hme_compact_TT.lib``
     - 1,364,420
     - ``f02c794b471e74067fc83fa4ae88652e6e931ba5f6c755400ba787b6491d89f9``
   * - ``build/handoff_hme_compact/hme_compact_FF.lib``
     - 1,347,441
     - ``4ce19a14d63cb5800e88d12d0bb178b198f1f9f239cefb858d85e9884afbe819``
   * - ``build/handoff_hme_lp/hme_lp.gds``
     - 76,707,166
     - ``31c2c06c78a7feacf04e9d107ebe27d46796cb70ec0f87a0f0b79de734436260``
   * - ``build/handoff_hme_lp/hme_lp.lef``
     - 82,906
     - ``f54c3c51139925261e481a8b1bf3c4de7a6a6f421b1ee33d550c4065d8b69e8d``
   * - ``build/handoff_hme_lp/hme_lp.v``
     - 17,743,458
     - ``c8de49e82f285ea034878382648668aebd43a77af7df382863abff69148244b1``
   * - ``build/handoff_hme_lp/hme_lp.def``
     - 72,710,933
     - ``870859e1d73ab69ea1dffb6e1ca7fdb8e507b49df05442ba9f25a3acef038355``
   * - ``build/handoff_hme_lp/hme_lp.spef``
     - 45,446,538
     - ``cd5ded00ff07824500d001e3347cf22d2b12fbabc6841b3adb3542866cde21c1``
   * - ``build/handoff_hme_lp/hme_lp_SS.lib``
     - 1,324,990
     - ``86a5abcf83b124d93cb149257509cca6933e72f6ced97e74583430ee4449c917``
   * - ``build/handoff_hme_lp/hme_lp_TT.lib``
     - 1,338,495
     - ``1362b9c0f73b7a2e272d59a3f22bcda7529a8da59484ac14b6881f9539fd9e9a``
   * - ``build/handoff_hme_lp/hme_lp_FF.lib``
     - 1,323,170
     - ``cc899c575ab680600d8066875ed77f12e48a07db6d5026e780ac1890eee790dd``

Not run
-------

The hand-off views were read only by the load check, and sign-off read the layouts that they are written from. ``make signoff`` compares the final DEFs with their release checksums, but no view. CI passed on a fresh clone of the release commit with an empty HOME (20 passed, 0 failed, in 7 minutes beside this run).
