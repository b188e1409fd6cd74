Release 1.0
===========

This is the release run of hme and its leakage recovery: a clean checkout of commit dcbcb75 with an empty ``build/``, then ``make signoff RELEASE=--release`` and ``make handoff``. The commit holds the figures that the recording run at 74f2b5d wrote to ``signoff.csv`` (run record of the closure), and the release bars hold this run to them and allow nothing open. The main lines of both reports are in ``release_signoff_report.txt``.

Sign-off
--------

Both levels passed under the release bars, and so did all eleven parts of ``make signoff``. The run took 69 minutes from the empty ``build/``, 7 of them for the flow to both GDS files::

    SIGNOFF PASS hme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hme_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults
    11 passed, 0 failed

The lock check compared the locked limits with the project's copy, and the record check held both levels to the recorded figures (16 of 16 items each). The figures equal those of the recording run.

.. list-table::
   :header-rows: 1

   * - Figure
     - hme
     - hme_recovery
   * - Setup, SS func
     - +34.5 ps
     - +25.7 ps
   * - Hold, FF
     - +6.9 ps
     - +6.9 ps
   * - Power at TT
     - 79.44 mW
     - 79.29 mW
   * - Cell area, placed cells
     - 9,258.2 um2, 55,742
     - 9,258.2 um2, 55,742
   * - SLVT, LVT, RVT
     - 3.1%, 7.3%, 89.7%
     - 1.2%, 4.5%, 94.3%

The layout is the one that the trial and the recording run signed off. The final DEF of the closed design has the SHA-256 ``47bec36a2c6712d7cb592ec2d16249a431275b32f16e7551e6dea5aeda7b2f18`` in all three builds.

Hand-off
--------

``make handoff`` wrote the views from the recovered database in about a minute and left ``constraints/handoff/`` as committed, so the hand-off SDCs in the release are those of this layout. Its load check passed at every corner::

    worst slack: setup 46.4 ps, hold 42.9 ps
    view check SS: 536 pins, 467 timed, 67 without arcs, 0 failures
    worst slack: setup 177.8 ps, hold 23.3 ps
    view check TT: 536 pins, 467 timed, 67 without arcs, 0 failures
    worst slack: setup 237.7 ps, hold 15.6 ps
    view check FF: 536 pins, 467 timed, 67 without arcs, 0 failures

The load check was seen to fail once on each kind of bad input, on the views of the trial build (same layout, written by the same scripts): on a copy of the SS view with the four timing groups of ``ahb_hsel`` removed ("FAIL port ahb_hsel has no setup path", then the same for hold) and on a copy of the SS SDC without the two delays of ``mat_ready`` ("FAIL port mat_ready has no setup path"). Neither copy was kept.

.. list-table:: Views in ``build/handoff/`` (not committed)
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``hme.gds``
     - 81,417,554
     - ``aeea2d680505999d9a52d93d98a1ff1add6db2a986cf7278e03215162720c475``
   * - ``hme.lef``
     - 82,906
     - ``f54c3c51139925261e481a8b1bf3c4de7a6a6f421b1ee33d550c4065d8b69e8d``
   * - ``hme.v``
     - 17,773,399
     - ``d28db37367892d8f20a7d1a52f95a467ffbb12a0a801070b019034a8e953f1b5``
   * - ``hme.def``
     - 76,597,403
     - ``1923e160d7eddf6a2ebfa2e68409d1d073818a551ebaed086a28f82d01365107``
   * - ``hme.spef``
     - 51,425,140
     - ``d526ea6f8023bdd1c1c6dee171e721f0af01a6935326fa27fd0cff28012b6a3d``
   * - ``hme_SS.lib``
     - 1,325,071
     - ``be257b3cef848606c40058705ba37e864ecee3700b8efc19b20e951813b7dd88``
   * - ``hme_TT.lib``
     - 1,339,832
     - ``686087b0ffb7a1fc8335f7ec50fde834f619c43feac9dc9a7fda22f45e0fff5b``
   * - ``hme_FF.lib``
     - 1,325,988
     - ``c3d4bd81bb43d10c90713f1f5358139b5843cdd626301c2693490de6c35d7ae0``

Not run
-------

The hand-off views were read only by the load check. Sign-off read the layouts that they are written from, not the views themselves. CI passed on a fresh clone of e638fc9, which differs from the release commit only in the integration notes' wording, with an empty HOME (7 passed, 0 failed).
