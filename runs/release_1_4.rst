Release 1.4
===========

This is the release run of all five variants and the metal revision: a clean checkout of commit b919cc7 in a folder beside the locked files, with an empty ``build/``, then ``make signoff RELEASE=--release`` and ``make handoff``. The commit holds the figures of the recording runs of releases 1.0 to 1.3 for hme, hme_fast, hme_compact, hme_lp and their recoveries, and those of the recording runs of hme_spare, hme_spare_recovery and hme_rev2 on the tree of commit 5f55702 (the run records of the spare base and of revision 2), and the release bars hold this run to them and allow nothing open in sign-off. ``make signoff`` took 173 minutes (10,354 s), layouts of all eleven levels from an empty ``build/`` included, and ``make handoff`` 140 seconds, on one machine at eight threads with nothing else beside it but short layout-tool reads of finished databases. The main lines of the eleven reports, the project's parts and the view checks are in ``release_1_4_signoff_report.txt``.

Sign-off
--------

All eleven levels passed under the release bars. Of the 75 parts of ``make signoff``, 72 passed and 3 failed, the grade's own IR bar on hme_spare, hme_spare_recovery and hme_rev2, so ``make signoff`` ended with an error::

    build/hme/final.def: OK
    build/hme_recovery/final.def: OK
    build/hme_fast/final.def: OK
    build/hme_fast_recovery/final.def: OK
    build/hme_compact/final.def: OK
    build/hme_compact_recovery/final.def: OK
    build/hme_lp/final.def: OK
    build/hme_lp_recovery/final.def: OK
    SIGNOFF PASS hme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hme_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hme_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hme_fast_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hme_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hme_compact_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hme_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hme_lp_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hme_spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hme_spare_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hme_rev2: 31 passed; not applicable: antenna, rebuilt, levels
    72 passed, 3 failed

The first eight lines are ``make release-def``: every variant of release 1.3 and its recovery came out of the clean build with the final DEFs of releases 1.0 to 1.3. The lock check compared the locked limits, hme_spare's and hme_rev2's among them, and the locked testbench with the project's copies, and the record check held each level to its recorded figures (16 of 16 items each). Every figure equals that of its recording run.

hme_rev2's frozen check compared its final DEF with ``build/hme_spare_recovery/final.def`` of the same run and passed 15 of 15 items: no change to ports, base layers, pins, pin order, outline, or V4 to V8 and M5 to M9. Its figures give 0 cells added, removed, moved or resized and 23 nets rerouted, the patch's 23. Its faults check passed: the copy without the OR, with ID left at version 2, failed the bench in the fabric_reset run. The recovery of hme_spare resized 2,514 cells and moved, added and removed none. The project's own parts of hme_rev2 passed: the equivalence of the ECO netlist to the revision-2 RTL, the scan simulation through nine chains, the four-state simulation, the clock report, the Vt mix and the patch's paths at SS, TT and FF, with setup slack from +312.7 ps and hold slack from +106.0 ps at SS.

The final DEFs of the three new levels, whose SHA-256 are now in ``release_1.4.sha256``, which ``make release-def`` checks from the commit after the release on, and which failed once on a copy of hme_spare's final DEF with one filler moved by 1 nm:

.. list-table::
   :header-rows: 1

   * - Final DEF
     - Bytes
     - SHA-256
   * - ``build/hme_spare/final.def``
     - 76,880,966
     - ``32939b0c00c7ee9d4a2fa8f5d3a2412976b7e29c9ed7949957fae1f203ad6064``
   * - ``build/hme_spare_recovery/final.def``
     - 76,879,987
     - ``9161ffbb2519cc9479d68a6cd976e9ff4dfd0cbb195f1316f57797158cc63620``
   * - ``build/hme_rev2/final.def``
     - 76,884,858
     - ``286e947137589145be1a5c2a8cbfd84620d38a4fa527c32414647449a4747354``

.. list-table::
   :header-rows: 1

   * - Figure
     - hme
     - hme_spare
     - hme_spare_recovery
     - hme_rev2
   * - Setup, SS func; shift
     - +34.5 ps; +1,908 ps
     - +36.9 ps; +1,979 ps
     - +26.3 ps; +1,965 ps
     - +26.3 ps; +1,965 ps
   * - Hold, FF
     - +6.9 ps
     - +7.0 ps
     - +7.0 ps
     - +7.0 ps
   * - Clock skew; slowest clock-pin slew; port registers against the mean arrival
     - 12.1 ps; 34.8 ps; 7.4 ps
     - 22.8 ps; 54.6 ps; 11.4 ps
     - 22.8 ps; 54.6 ps; 11.4 ps
     - 22.8 ps; 54.6 ps; 11.4 ps
   * - Power at TT with the workload
     - 79.44 mW
     - 79.61 mW
     - 79.46 mW
     - 79.46 mW
   * - Static IR drop on VSS at ``u_colst0``, against 3% and the grade's bar of 2.51%
     - 2.507%
     - 2.511%, bar missed
     - 2.510%, bar missed
     - 2.510%, bar missed
   * - Cell area, placed cells
     - 9,258.2 um2, 55,742
     - 9,315.7 um2, 56,393
     - the same
     - the same
   * - SLVT and RVT of placed standard cells
     - 1.2% and 94.3% after recovery
     - 2.9% and 90.1%
     - 1.2% and 94.2%
     - 1.2% and 94.2%

The skew, slew and port-register figures are sign-off's, all at SS, hme's from this run; the project's clock reports, which hold the port registers within 44.45 ps of the mean at every corner, passed on every layout. The figures of hme_fast, hme_compact and hme_lp are those of the release 1.3 record.

The project's parts passed on every layout but for the three IR bars: the release DEF check, the critical-path lists of every level, the scan shift simulation through all nine chains (with hme_spare's 41 spare flops outside them), the four-state simulation, the three-corner clock reports, the floorplan checks, the Vt mix before and after recovery, the IR bars of hme_fast (2.48%), hme_compact (2.38%) and hme_lp (2.51%), the power breakdown of hme_lp and its recovery, and hme_rev2's equivalence and patch paths. The three that failed::

    == spare-ir-check
    PASS: drop/VDD: 2.40% against at most 2.51% (2.4029 % (at most 3), 16.8 mV at u_colst0.u_macro (63.776, 91.632))
    FAIL: drop/VSS: 2.51% against at most 2.51% (2.511 % (at most 3), 17.6 mV at u_colst0.u_macro (63.776, 90.864))
    == spare-recovery-ir-check
    FAIL: drop/VSS: 2.51% against at most 2.51% (2.5103 % (at most 3), 17.6 mV at u_colst0.u_macro (63.776, 90.864))
    == rev2-ir-check
    FAIL: drop/VSS: 2.51% against at most 2.51% (2.5103 % (at most 3), 17.6 mV at u_colst0.u_macro (63.776, 90.864))

The IR check printed its figure to two decimals in this run, so a miss of 2.511% read as 2.51%; it prints three since commit 1262884. Sign-off's own IR limit of 3% passed on all three. What raises the drop at ``u_colst0`` is in the spare base's run record (What failed or is open): the hold chains of the shared read-address nets stand at that macro's pin face in the spare layout.

Hand-off
--------

``make handoff`` wrote the views of the four recovered variants and of hme_rev2, with the spare lists, and left ``constraints/handoff/`` as committed. Its load check passed at every corner::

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
    hme_spare    SS  worst slack: setup 62.6 ps, hold 59.4 ps    536 pins, 467 timed, 67 without arcs, 0 failures
    hme_spare    TT  worst slack: setup 192.1 ps, hold 34.4 ps   536 pins, 467 timed, 67 without arcs, 0 failures
    hme_spare    FF  worst slack: setup 243.5 ps, hold 21.7 ps   536 pins, 467 timed, 67 without arcs, 0 failures
    hme_rev2     SS  worst slack: setup 66.9 ps, hold 59.8 ps    536 pins, 467 timed, 67 without arcs, 0 failures
    hme_rev2     TT  worst slack: setup 196.4 ps, hold 34.7 ps   536 pins, 467 timed, 67 without arcs, 0 failures
    hme_rev2     FF  worst slack: setup 250.4 ps, hold 22.8 ps   536 pins, 467 timed, 67 without arcs, 0 failures

All 32 views of hme, hme_fast, hme_compact and hme_lp equal release 1.3's byte for byte, GDS files included. The spare list beside hme_spare's views equals ``hme_spare_spares.csv``. The views of the two new levels:

.. list-table:: Views of the new levels (not committed)
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``build/handoff_hme_spare/hme_spare.def``
     - 76,879,987
     - ``9161ffbb2519cc9479d68a6cd976e9ff4dfd0cbb195f1316f57797158cc63620``
   * - ``build/handoff_hme_spare/hme_spare.gds``
     - 81,691,448
     - ``49c935fa66ea85b20efff25d921b5bbcc4b09742e447fe401ebdc203d991ac65``
   * - ``build/handoff_hme_spare/hme_spare.lef``
     - 82,906
     - ``f54c3c51139925261e481a8b1bf3c4de7a6a6f421b1ee33d550c4065d8b69e8d``
   * - ``build/handoff_hme_spare/hme_spare.spef``
     - 51,721,423
     - ``ec67fee393dd24baa4880493afd0c0290334bfee5c5e5c1a55207760eccdb04d``
   * - ``build/handoff_hme_spare/hme_spare.v``
     - 17,758,422
     - ``a6f2be9d8c28b3c9c4be2525ed3b9415534df370fdb50ebddb72ebbeed2caaf7``
   * - ``build/handoff_hme_spare/hme_spare_FF.lib``
     - 1,332,444
     - ``39039338e3ea9a87c369149a71f81aa7f03e65be4117e757f0abc7e75b77007a``
   * - ``build/handoff_hme_spare/hme_spare_SS.lib``
     - 1,324,875
     - ``fc57e872c35de2449736df21baa5a061f2a48c57670c121b77f6c2327de7ed1b``
   * - ``build/handoff_hme_spare/hme_spare_TT.lib``
     - 1,338,563
     - ``ada687ccf3c1a7f1852e32759a4bf86e965ed51af8f7704cfb77f47931f61881``
   * - ``build/handoff_hme_spare/hme_spare_spares.csv``
     - 64,373
     - ``aece44d50c48d2c181a97b3e6cb2bb631694b5f7f7364189aed964a87d8d62aa``
   * - ``build/handoff_hme_rev2/hme_rev2.def``
     - 76,884,858
     - ``286e947137589145be1a5c2a8cbfd84620d38a4fa527c32414647449a4747354``
   * - ``build/handoff_hme_rev2/hme_rev2.gds``
     - 81,697,392
     - ``9b8d6364e3d4f45dc52fa2864051f9d93bbec9f74ed3531cc1f671d97ea1424d``
   * - ``build/handoff_hme_rev2/hme_rev2.lef``
     - 82,906
     - ``56491fcc3f389c84585d08b39c19dd20dac08d60107637e72574e00a72f7ce21``
   * - ``build/handoff_hme_rev2/hme_rev2.spef``
     - 45,022,427
     - ``85ea2d22bcfbb939b70ada3b8cfd870472f2f85f8a8c4e282962bfe8d1e30201``
   * - ``build/handoff_hme_rev2/hme_rev2.v``
     - 17,758,843
     - ``c82ac05a1b8e7cbf77dd1b45ebd7bd82de24be3d73278b017f52b219f76a24a8``
   * - ``build/handoff_hme_rev2/hme_rev2_FF.lib``
     - 1,327,745
     - ``b71bd4f0d25fe4c0d7e38d846a4019b0c513a54db79b1312939334f4901b2f06``
   * - ``build/handoff_hme_rev2/hme_rev2_SS.lib``
     - 1,325,766
     - ``3b42c274b3234fe127fdc7778e0ab93cd78a4a3d4f55996b3bb2e4d17adce054``
   * - ``build/handoff_hme_rev2/hme_rev2_TT.lib``
     - 1,346,129
     - ``1e740246389b9db2f78f889f12a955fea4eae4739bf0cb7cb08b63b2d4660f1b``
   * - ``build/handoff_hme_rev2/hme_rev2_spares.csv``
     - 64,339
     - ``6f5e36e0a560476a700f88d50c2f3d07197e659619c78dab0e3dd952701aef18``

Not run
-------

The hand-off views were read only by the load check, and sign-off read the layouts that they are written from. ``make signoff`` compares the final DEFs with their release checksums, but no view. The three IR-bar misses were not fixed: any change to the spare base's layout would change its released DEFs, and no new layout was made in this run. CI passed on a fresh clone of commit e9a777e, which records this run, with an empty HOME (26 passed, 0 failed, in 9 minutes, after this run).
