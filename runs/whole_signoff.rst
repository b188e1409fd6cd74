Whole sign-off of the mended RTL
================================

The levels of the mended RTL had been signed off only in recording runs, in a build folder that was reused between runs. This run makes the whole ``make signoff`` that the project's sign-off asks for: a clean checkout of commit bafbcfa in a folder beside the locked files, with an empty ``build/``, then ``make signoff RELEASE=--release`` and ``make handoff``, at eight layout threads. The release bars hold every level to the figures that its recording run wrote to ``signoff.csv`` (builds of commits 8657db7 and 3289349) and allow nothing open. No release number was given to this state.

Sign-off
--------

All eleven levels passed under the release bars, and so did all 74 parts of ``make signoff``. The run took 282 minutes, of which about 22 were the layouts of the five variants, their recoveries and revision 2::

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
    74 passed, 0 failed

The record check passed 16 of 16 items on every level, so every recorded figure came out again. The lock check compared the locked limits and testbench with the project's copies. hme_rev2's frozen check against ``build/hme_spare_recovery/final.def`` of the same run passed 15 of 15 items, with 0 cells added, removed, moved or resized and 39 nets rerouted, and its fault without the OR failed the bench in ``fabric_reset``. The project's parts behind the levels all passed: the critical-path lists, the scan shift simulation through the nine chains, the four-state simulation, the three-corner clock reports, the floorplan checks, the Vt mix before and after recovery, the IR bars of the grades that have one of their own, hme_lp's power breakdowns, and revision 2's equivalence, scan simulation and patch paths. The main lines are in ``whole_signoff_report.txt``.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
     - Power at TT
     - Static drop
     - Placed cells
   * - hme
     - +33.4 ps
     - +6.0 ps
     - 80.24 mW
     - 2.509%
     - 57,445
   * - hme_recovery
     - +27.4 ps
     - +5.9 ps
     - 79.96 mW
     - 2.506%
     - 57,445
   * - hme_fast (833 ps)
     - +40.5 ps
     - +7.2 ps
     - 83.54 mW
     - 2.073%
     - 58,233
   * - hme_fast_recovery
     - +24.8 ps
     - +7.2 ps
     - 83.36 mW
     - 2.073%
     - 58,233
   * - hme_compact
     - +33.4 ps
     - +3.9 ps
     - 79.13 mW
     - 1.830%
     - 55,979
   * - hme_compact_recovery
     - +24.9 ps
     - +5.0 ps
     - 78.99 mW
     - 1.830%
     - 55,979
   * - hme_lp
     - +42.0 ps
     - +4.8 ps
     - 73.26 mW
     - 2.501%
     - 51,257
   * - hme_lp_recovery
     - +23.5 ps
     - +5.8 ps
     - 73.11 mW
     - 2.500%
     - 51,257
   * - hme_spare
     - +97.9 ps
     - +6.5 ps
     - 81.33 mW
     - 1.996%
     - 58,873
   * - hme_spare_recovery
     - +25.1 ps
     - +7.6 ps
     - 80.90 mW
     - 1.994%
     - 58,873
   * - hme_rev2
     - +25.1 ps
     - +7.6 ps
     - 80.90 mW
     - 1.994%
     - the base's

The final DEFs of this run equal those of the recording builds byte for byte:

.. list-table::
   :header-rows: 1

   * - Final DEF
     - SHA-256
   * - ``build/hme/final.def``
     - ``e8307359abbda0569337ad81a87abb15fd336803989683d06dc71f3115777922``
   * - ``build/hme_recovery/final.def``
     - ``51aaf800171614e32de9bb9517cd75f03b8292f681e1c0f2b7c2c700b23f37ad``
   * - ``build/hme_fast/final.def``
     - ``d962a89174dff26388a9cfd338d7a5b16f8e707305051023c078e966f88bfd81``
   * - ``build/hme_fast_recovery/final.def``
     - ``1d847a9f64747a30215297d263aefc4791b38942b3c01c4b4b363e81381407be``
   * - ``build/hme_compact/final.def``
     - ``9a20e300001ea139a8eb16a10455e2db316c4690fbc73d180558fb166ad76231``
   * - ``build/hme_compact_recovery/final.def``
     - ``6c073cf6e73e33781fe6facca7dc392bbc0f2d7b713866d392c63dc5b6231dc3``
   * - ``build/hme_lp/final.def``
     - ``66b173ad69576e3692abd69a8ead0a2caea2b8549bd048247d598dcad8c0909b``
   * - ``build/hme_lp_recovery/final.def``
     - ``a4034015b2c2da446c91a026158fa704a5daff80edf0369a49cc1dec563d4c64``
   * - ``build/hme_spare/final.def``
     - ``d87e1fe7c1991edc35bd4bb2fe530e0582e26649a18bbcca91d3cb37247c0126``
   * - ``build/hme_spare_recovery/final.def``
     - ``bf0731e26a944d4fe2c8cc63bd6d430a697b7b7607dfa5ca781aaac231f922b3``
   * - ``build/hme_rev2/final.def``
     - ``36c2c32b168b442f518c8acd377733b028f4b7551380d45af7fa76fde1298c87``

Hand-off
--------

``make handoff`` took 3 minutes, and its load check passed at every corner for all six hand-off levels (the lines are at the end of the report excerpt). It left ``constraints/handoff/`` as committed, and the 86 view and SDC files that it wrote equal those written from the recording builds byte for byte.

Not run
-------

- ``make release-def`` is not part of ``make signoff`` since the RTL changed after release 1.4. It runs on a checkout of commit 3b28f94 and was not run here.
- The DRC deck ran on sign-off's sample of 47 of the die's 231 windows in each run, not on all of them.
- CI was not run on this checkout. Against commit 3b2ebef, whose fresh clone passed CI, the commit changes only documents and adds an unread copy of a metal patch.
