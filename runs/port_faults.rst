Three faults at the ports
=========================

This record covers the change of the RTL after release 1.4 for three faults that broke rules of the interface page at both revisions, the testbench parts that show them, the new layouts of all five variants and of revision 2, and their recording runs. The runs were on one machine at eight layout threads, on the commits named below.

The faults
----------

The timeout did not bound a request's life. ``u_lookup``'s silence count was cleared by every accepted beat, so a manager that sent one stale beat, one beat with neither candidate nor last mark, or one fifth candidate every 3,000 cycles held the oldest request for ever, its CTU never sent its marked entry, and two CTUs later beat 0 waited for that CTU's slot and the window input stopped. The count now restarts only when a request is retired, and it stops at 4,096. The interface page states the rule by cycle: counting the cycle in which a request becomes the oldest as 0, a beat accepted up to cycle 4,094 is handled against it, and it is retired in cycle 4,096 otherwise, so a request whose last beat is accepted within 4,096 cycles after it is taken never times out.

``win_ready`` and ``ins_valid`` were registers that the core reset cleared only at the fifth ``clk`` edge after ``rst_n`` fell, one edge after ``req_valid``, ``rsp_ready`` and ``mat_valid``, which are gated with ``core_rst``. A window beat or an insert beat could be taken at that edge and lost. Both are now gated with ``core_rst`` as well.

A fabric reset held the crossing's flush, so the reset value of CTRL reached the core only after ``hresetn`` rose. Until then the core kept ENABLE and took a new window every 1,152 cycles with the control that it held. A core-side flag, set by the synchronized flush and cleared by the next control capture, now gates ``cfg_enable``, so no new window is taken from the sixth ``clk`` edge after the first ``hclk`` edge of the reset until ENABLE is written.

The first form of the timeout fix took the timeout term into the retirement after its beat exclusions, which put the beat's identifier compare in front of the outstanding table's shift select twice. Synthesis answered with 50,325 cells and 9,446.3 um2, against 49,806 and 9,424.5 um2 for the released RTL, and hme's first sign-off run of it read 80.24 mW and a hold slack of +2.4 ps. The retirement now takes the register-fed expiry alone, which is the same function, and the beat compare only sets the error flag. Synthesis then gave 49,906 cells and 9,425.6 um2.

The tests
---------

The testbench got three parts, written from the interface page: the keep-alive beats of all three kinds with a boundary pair at 4,096 and 4,097 cycles, the five stream ports sampled at every edge from the fifth after ``rst_n`` falls to the fourth after it rises over ten resets with a beat waiting at each port in turn, and fabric resets of 2,600 and 3,700 ``hclk`` cycles in mid-window with windows offered. They first ran as three runs of their own, which sign-off's design check refused (``fail bench/runs: 15 runs (at most 12)``), so they now run at the end of ``timeout``, ``core_reset`` and ``fabric_reset``. On the released RTL those three runs fail in their new parts::

    keepalive behind: ERR.TIMEOUT not set 154 cycles after the request was due to time out in cycle 21730 (ERR 00000008)
    edge 5 after rst_n fell (3 after it rose): win_ready 1 rsp_ready 0 ins_valid 0 req_valid 0 mat_valid 0, all must be low
    beat 0 of a window taken 945 clk edges after the first hclk edge of a fabric reset, before ENABLE was written

On the mended RTL all twelve runs pass, at 889 and 833 ps and on revision 2. The boundary pair also failed on copies of the mended RTL whose timeout fired one cycle early or late.

The route stage
---------------

With the new netlists the router left M4 spacing faults at register-file pins in three of the five layouts: ``hme_lp`` at ``rdata_out[0]`` of ``u_cand1``, ``hme_fast`` at its ``rdata_out[2]``, and hme at four pins of the candidate banks. Extraction then refused the layout (``RCX-0577``). Each came from a via dropped onto a 24 nm pin from the M5 track just inside the macro's edge, whose M4 enclosure reached 59 nm into the macro, within spacing of the macro's own supply stripes that start 48 nm in::

    violation type: Metal Spacing
        srcs: net:_015166_ net:VDD
        bbox = (132.7440, 66.6480) - (132.7800, 66.6720) on Layer M4

Routing the faulty net again on its own closed ``hme_lp`` but not ``hme_fast``, and in hme it moved the faults onto four other nets. The route stage now keeps M5 free over the first 60 nm of each register file's pin edge, so every pin is reached on M4 from the channel, and removes the obstructions before the database is written. All six layouts then routed with no violation, and the stage stops if any is left.

Revision 2
----------

The metal patch of release 1.4 names cells of that base, so it was written again for the new one (``eco/rev2_metal.txt``; the old patch stays beside it as ``eco/rev2_metal_release_1_4.txt``). busy_bus's D is now one AO332, and one spare NAND2 of ``slot_busy[1]`` and ``ctu_event`` feeds two of its inputs, so the capture net is not touched. Bit 8 of ID comes out of an AND3 of the decode terms and id_miss whose output and id_miss itself run on M5, which the patch may not touch. id_miss's OR3 therefore gets one input tied high, a copy of id_miss is rebuilt in ``spare_05``, and bit 9 and the six other ID bits that read id_miss take the copy through spares in islands 05, 14, 15 and 25::

    patch: 17 spare cells used, 26 cells touched, 39 nets to route
    router violations: 0
    wiring faults: 0, unrouted ECO nets: 0
    replaced 38 of 61586 nets in build/hme_rev2/spliced.def
    metal: 434 spare gates kept for the next revision

The equivalence check proved the ECO netlist equal to the revision-2 RTL, the same check of the base's netlist against it failed at ``ahb_hrdata[8]``, and the scan shift simulation passed through the base's nine chains.

Recording runs
--------------

Each level's ``signoff-run`` and ``recovery-run`` with ``RECORD=--record``, and the project's own parts of ``make signoff`` behind each, ran on the build of commit 8657db7 (hme's started on its parent 68dc1b4, which differs only in revision 2's metal patch), two levels side by side. Every level passed at the limits of release 1.4; the record check is not applicable to a recording run, which writes its figures to ``signoff.csv``::

    SIGNOFF PASS hme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hme_recovery: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hme_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hme_fast_recovery: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hme_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hme_compact_recovery: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hme_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hme_lp_recovery: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hme_spare: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hme_spare_recovery: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hme_rev2: 30 passed; not applicable: antenna, rebuilt, levels, record

hme_rev2's frozen check against ``build/hme_spare_recovery/final.def`` passed 15 of 15 items, with 0 cells added, removed, moved or resized and 39 nets rerouted, the patch's 38 routed nets and the tie net that lost its loads, and its fault without the OR failed the bench in ``fabric_reset``. Of the 74 parts, 71 passed, and the three that failed are the grade's own IR bar on hme_spare, its recovery and hme_rev2. The main lines of the eleven reports and the parts are in ``port_faults_signoff_report.txt``.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
     - Power at TT
     - Static drop
     - Placed cells
   * - hme
     - +34.5 -> +33.4 ps
     - +6.9 -> +6.0 ps
     - 79.44 -> 80.24 mW
     - 2.507 -> 2.509%
     - 55,742 -> 57,445
   * - hme_fast (833 ps)
     - +58.8 -> +40.5 ps
     - +5.3 -> +7.2 ps
     - 83.89 -> 83.54 mW
     - 2.08 -> 2.07%
     - 58,293 -> 58,233
   * - hme_compact
     - +55.1 -> +33.4 ps
     - +5.5 -> +3.9 ps
     - 79.32 -> 79.13 mW
     - 1.84 -> 1.83%
     - 56,480 -> 55,979
   * - hme_lp
     - +43.3 -> +42.0 ps
     - +6.5 -> +4.8 ps
     - 72.53 -> 73.26 mW
     - 2.50 -> 2.50%
     - 50,860 -> 51,257
   * - hme_spare
     - +36.9 -> +88.5 ps
     - +7.0 -> +5.4 ps
     - 79.61 -> 81.18 mW
     - 2.511 -> 2.522%
     - 56,393 -> 58,866
   * - hme_rev2
     - +26.3 -> +25.3 ps
     - +7.0 -> +7.9 ps
     - 79.46 -> 80.78 mW
     - 2.510 -> 2.519%
     - the base's

The left figure of each pair is release 1.4's release run. The recoveries keep setup between +23.5 and +27.4 ps. hme's tree builder now spends more skew (``clk`` skew 19.1 ps against 11.2 ps at SS in the final clock report), so hold repair inserted 1,990 buffers after the tree and 1,284 at global route, and the placed cells grew by 1,703 where synthesis added 100. That costs hme 0.8 mW and 106 um2. Bounding the tree's skew was not tried here. The run record of the spare base's drop tried it later: it took 700 hold buffers out of hme but saved no power, and most of the added hold buffers pad the scan inputs of ``u_win``.

What failed or is open
----------------------

- The grade's own IR bar of hme's 2.51% fails on VSS at ``u_colst0`` on hme_spare (2.522%), its recovery (2.519%) and hme_rev2 (2.519%), as it did in release 1.4 by less. Sign-off's 3% passes. It stood in ``signoff/pending``, and no fix was tried here. The spare base's denser M7 grid later mended it (the run record of the spare base's drop).
- No release run and no whole ``make signoff`` on a clean checkout were made of this state. The levels were built from the committed scripts in ``build/`` and signed off there, two at a time. A whole ``make signoff`` on a clean checkout was made later (the run record of the whole sign-off).
- Revision 2's patch now uses 17 spares of islands 05, 14, 15 and 25, nearly all of 05 and 15, and makes id_miss's OR3 input constant, so stuck-at faults on it can no longer be tested. ``make rev2-patch-paths`` times only the spares, not the rewired base gates.
- The timeout's exact cycle is held by the boundary pair of ``timeout`` alone, and the long fabric reset offers no beat 0 near the sixth edge after its start (the verification page).
