hme_spare: the drop at u_colst0
===============================

The spare base ``hme_spare``, its recovery and ``hme_rev2`` are held to hme's own static drop of 2.51% per rail, so that the chip's grid above them keeps the share that hme leaves it. After the RTL was mended for the port faults, their recording runs (build of commit 8657db7, the run record of the port faults) missed that bar on VSS at the centre of ``u_colst0``, by more than the 0.001 points listed for release 1.4::

    FAIL: drop/VSS: 2.522% against at most 2.51% (2.5223 % (at most 3), 17.7 mV at u_colst0.u_macro (63.776, 90.864))
    FAIL: drop/VSS: 2.519% against at most 2.51% (2.5187 % (at most 3), 17.6 mV at u_colst0.u_macro (63.776, 90.864))

The first line is hme_spare's, the second that of its recovery and of hme_rev2. This record covers the runs that found the cause, the grid that mends it, the clock slew that the new routing then broke at one spare flop, and the recording runs of the three levels. All layouts were made at eight layout threads. The trials ran on the working tree of commit 2925f83 in folders of their own, each with a settings file read after the grade's (and, for the two tree settings, a hook in the tree stage that was not kept), and were judged by sign-off's power and IR checks alone (``signoff run ... --only power,ir``).

The cause
---------

The record of the port faults put the extra power down to the tree: hme's ``clk`` skew rose from 11.2 to 19.1 ps and hold repair added about 1,300 buffers. We rebuilt release 1.4's hme and hme_spare from a checkout of commit 3b28f94 (both final DEFs equal release 1.4's SHA-256), ran the same checks on them, and tried two other trees on the mended RTL: one with its skew bounded to 10 ps, and one that the tree builder built without regard to the data paths' timing.

.. list-table::
   :header-rows: 1

   * - Layout
     - ``clk`` skew at SS
     - Hold buffers
     - Tree buffers
     - Power at TT
     - Drop on VSS
   * - hme, release 1.4
     - 11.2 ps
     - 1,978
     - 497
     - 79.44 mW
     - 2.507%
   * - hme, mended RTL
     - 19.1 ps
     - 3,292
     - 592
     - 80.24 mW
     - 2.509%
   * - hme, skew bounded to 10 ps
     - 14.5 ps
     - 2,569
     - 642
     - 80.26 mW
     - 2.512%
   * - hme_spare, release 1.4
     - 23.5 ps
     - 2,128
     - 494
     - 79.61 mW
     - 2.511%
   * - hme_spare, mended RTL
     - 25.4 ps
     - 3,636
     - 616
     - 81.18 mW
     - 2.522%
   * - hme_spare, skew bounded to 10 ps
     - 18.8 ps
     - 2,627
     - 555
     - 80.84 mW
     - 2.526%
   * - hme_spare, tree built without regard to timing
     - 22.9 ps
     - 3,752
     - 501
     - 80.84 mW
     - 2.520%
   * - hme_spare, M7 every 10.8 um
     - 26.1 ps
     - 3,526
     - 616
     - 81.18 mW
     - 1.995%
   * - hme_spare, M7 every 10.8 um and skew bounded to 10 ps
     - 19.4 ps
     - 2,627
     - 555
     - 80.88 mW
     - 1.996%

Skew is that of the final clock report, and for hme_spare it is set by the spare flops. Bounding the skew took 700 to 1,000 hold buffers out, but the tree grew 20 to 25 ps of insertion to do it. hme's power stayed where it was, the spare base's fell by 0.34 mW, and the drop rose on both. Neither tree brought hme_spare under the bar.

The hold buffers are not where the drop is. Of hme's 3,292, 1,685 pad the scan inputs of ``u_win`` (0.40 mW by sign-off's power of each cell), against 782 in release 1.4 (0.21 mW). Those paths run from the ``fill`` registers behind ``u_win``'s gate ``u_fill_cg`` to the ``stage_row`` registers behind ``u_stage_cg``, and in the path that we traced the new tree clocks the second branch 4.9 ps later at FF. ``u_win`` lies in the south-west, and only 40 hold buffers stand in the 20 um tile around the worst point.

The worst point is the centre of ``u_colst0``. Its own current, and that of the clock and logic cells in the channels beside it, reaches the M9 straps through M6 and the M7 straps under the M9 straps, which stand 21.6 um apart, near x = 46 and 67 um on either side of the macro. In the box from x = 49 to 80 um and y = 80 to 101 um the spare base's clock cells draw 0.34 mW against hme's 0.20 mW, with the same logic and registers, and every spare layout read 0.011 to 0.017 points over hme's. All three spare layouts share one placement, since the tree comes after it, and their drops lay between 2.520% and 2.526%. The trees that we tried moved the drop by a few thousandths of a point either way, and none mended it.

The fix
-------

``hme_spare`` now takes the faster grade's M7 straps every 10.8 um, between the M9 straps as well as under them (``m7_pitch`` in ``flow/hme_spare/settings.tcl``). The M8 and M9 straps and pins stay hme's, and the floorplan check now also compares the shapes of the power pins with hme's placed DEF (it failed once on a copy with one M8 shape of VDD moved by 5.4 um). The placement is unchanged, and the drop fell to 1.995% in the trial. A metal revision changes only M1 to M4, so it never meets the new straps.

The far spare flop
------------------

The first recording run of the new base failed sign-off's clock slew at one spare flop::

    fail slew/func/TT: 60.527 ps (at most 60), spare_36_flop_0/CLK; 1 of 14921 pins over

``spare_36_flop_0`` hangs 117 um from its leaf buffer, which five other spare flops share, and on the new routing its clock pin read 60.5 ps at TT, where the worst spare flop had read 58.7 ps before. A spare flop that lies more than 60 um from its leaf buffer now gets a clock buffer of its own beside it (``flow/spare_clocks.tcl``). Five flops got one, and they are now clocked up to 57 ps after the mean arrival at SS, against 18 ps before. No port register is among them, and a patch that uses one of them times it.

Revision 2
----------

The new base no longer has ``_052502_``, an OR2 of the ID decode that repair rebuilt, so the metal patch failed on it (``FAIL no instance _052502_``). Its output net is the one on id_miss's own B input, so the patch now names that pin. The patch then applied with 17 spares, 26 cells touched and 39 nets routed on M2 to M4 with no router fault, and ``make rev2-equiv`` passed.

Results
-------

The three levels were built on commit 3289349, and their recording runs (``make spare-signoff-run``, ``make spare-recovery-run`` and ``make rev2-signoff-run`` with ``RECORD=--record``) gave ``SIGNOFF PASS`` at the same limits. The project's parts behind them all passed: the grade's own IR check on each level, the clock reports, the scan shift simulation, the four-state simulation, the Vt mix, the floorplan check, revision 2's equivalence and the timing of the patch's paths. ``hme_rev2``'s frozen check against the new recovery found 0 cells added, removed, moved or resized and 39 nets rerouted, the patch's 38 routed nets and the tie net that lost its loads, and its fault without the OR was caught by the bench. The patch's paths keep at least +368.1 ps of setup at SS and +48.1 ps of hold at FF. A rebuild from that commit in a clean folder gave the same final DEFs bit for bit. The main lines of the reports are in ``spare_drop_signoff_report.txt``.

.. list-table::
   :header-rows: 1

   * - Level
     - Drop on VSS
     - Power at TT
     - Setup at SS
     - Hold at FF
     - Worst clock-pin slew at TT
   * - hme_spare
     - 2.522% -> 1.996%
     - 81.18 -> 81.33 mW
     - +88.5 -> +97.9 ps
     - +5.4 -> +6.5 ps
     - 58.7 -> 54.2 ps
   * - hme_spare_recovery
     - 2.519% -> 1.994%
     - 80.78 -> 80.90 mW
     - +25.3 -> +25.1 ps
     - +7.9 -> +7.6 ps
     - 58.7 -> 54.2 ps
   * - hme_rev2
     - 2.519% -> 1.994%
     - 80.78 -> 80.90 mW
     - +25.3 -> +25.1 ps
     - +7.9 -> +7.6 ps
     - 58.7 -> 54.2 ps

The left figures are those of the recording runs on commit 8657db7. The spare base has 58,873 placed cells against 58,866. Its register-file inputs keep +17.2 ps of hold at FF, against +35.0 ps, which is still over the 10 ps that the specification asks for. The drop leaves the chip 1.00% of the 3% per rail, where hme's share of 0.49%, scaled to the spare base's 81.3 mW, is 0.50%.

What failed or is open
----------------------

- The power that the mended RTL added is not mended: hme draws 80.24 mW against release 1.4's 79.44 mW, and about half of the 0.8 mW is hold buffers (0.90 mW against 0.53 mW), most of the added ones on ``u_win``'s scan inputs between its two clock gates' branches. A scan stitch that keeps each chain within one gate's registers would take most of them out, and was not tried.
- The five far spare flops are clocked up to 57 ps after the mean at SS.
