Release 1.1
===========

This is the release run of both grades: a clean checkout of commit 125dc28 in a folder beside the locked files, with an empty ``build/``, then ``make signoff RELEASE=--release`` and ``make handoff``. The commit holds the figures of release 1.0's recording run for hme and its recovery, and those of the faster grade's recording run at 4d9218d (the faster grade's run record), and the release bars hold this run to them and allow nothing open. The main lines of the four reports and the project's parts are in ``release_1_1_signoff_report.txt``.

Sign-off
--------

All four levels passed under the release bars, and so did all 25 parts of ``make signoff``. The run took 110 minutes from the empty ``build/``, about 13 of them for the flows of both grades to their recovered GDS files::

    build/hme/final.def: OK
    build/hme_recovery/final.def: OK
    SIGNOFF PASS hme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hme_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hme_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hme_fast_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults
    25 passed, 0 failed

The first two lines are ``make release-def``: hme and its recovery came out of the clean build with the final DEFs of release 1.0. The lock check compared the locked limits and the locked testbench with the project's copies, and the record check held each level to its recorded figures (16 of 16 items each). Every figure equals that of its recording run, and the faster grade's final DEF (SHA-256 ``19725b1f9e0ea000cdc8da9306b8b7c31e8965ffd09ad01440d9371db5aad4c0``) equals that of the build on which it was recorded.

.. list-table::
   :header-rows: 1

   * - Figure
     - hme
     - hme_recovery
     - hme_fast
     - hme_fast_recovery
   * - Period of ``clk``
     - 889 ps
     - 889 ps
     - 833 ps
     - 833 ps
   * - Setup, SS func
     - +34.5 ps
     - +25.7 ps
     - +58.8 ps
     - +25.8 ps
   * - Hold, FF
     - +6.9 ps
     - +6.9 ps
     - +5.3 ps
     - +5.3 ps
   * - Power at TT
     - 79.44 mW
     - 79.29 mW
     - 83.89 mW
     - 83.61 mW
   * - Static IR drop, worst rail
     - 2.51%
     - 2.51%
     - 2.08%
     - 2.08%
   * - Cell area, placed cells
     - 9,258.2 um2, 55,742
     - 9,258.2 um2, 55,742
     - 9,434 um2, 58,293
     - 9,434 um2, 58,293
   * - SLVT, LVT, RVT
     - 3.1%, 7.3%, 89.7%
     - 1.2%, 4.5%, 94.3%
     - 4.5%, 9.5%, 86.0%
     - 1.9%, 4.8%, 93.3%

The project's parts passed on all four layouts: the critical-path lists of both grades, the scan shift simulation through all nine chains, the four-state simulation, the three-corner clock reports (port registers within 4.9 ps of the mean against 44.45 ps for hme, within 5.3 ps against 41.6 ps for the faster grade), the floorplan checks (the faster grade's outline and pins equal to hme's), the Vt mix before and after recovery, and the faster grade's IR bar of 2.48% on both of its reports.

Hand-off
--------

``make handoff`` wrote the views of both recovered grades in 74 seconds and left ``constraints/handoff/`` as committed. Its load check passed at every corner::

    hme       SS  worst slack: setup 46.4 ps, hold 42.9 ps    536 pins, 467 timed, 67 without arcs, 0 failures
    hme       TT  worst slack: setup 177.8 ps, hold 23.3 ps   536 pins, 467 timed, 67 without arcs, 0 failures
    hme       FF  worst slack: setup 237.7 ps, hold 15.6 ps   536 pins, 467 timed, 67 without arcs, 0 failures
    hme_fast  SS  worst slack: setup 47.9 ps, hold 45.7 ps    536 pins, 467 timed, 67 without arcs, 0 failures
    hme_fast  TT  worst slack: setup 150.1 ps, hold 25.5 ps   536 pins, 467 timed, 67 without arcs, 0 failures
    hme_fast  FF  worst slack: setup 202.5 ps, hold 14.6 ps   536 pins, 467 timed, 67 without arcs, 0 failures

hme's views equal release 1.0's byte for byte, apart from the GDS, whose library and cell records carry the date on which they were written (1,170 bytes in 195 cells). The faster grade's abstract equals hme's, as its outline and pins do.

.. list-table:: Views (not committed)
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``build/handoff/hme.gds``
     - 81,417,554
     - ``8287d52d8a0a3b528e001c66cd7f3286a0169c5a9ee43ab6ff66c30510422b6d``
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
     - ``e3c6f7ce2b10e96b536dc75c8517a8c077d744eb61d1209b2fe5c311852e23d2``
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

Not run
-------

The hand-off views were read only by the load check, and sign-off read the layouts that they are written from. CI passed on a fresh clone of the release commit with an empty HOME (12 passed, 0 failed, in 23 minutes while another sign-off ran on the machine), and again on commit 328c03d, whose later changes are records, documents, the picture target and the register-file input report (12 passed, 0 failed, in 20 minutes).
