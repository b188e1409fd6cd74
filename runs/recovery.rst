Leakage recovery
================

This is the first run of the leakage-recovery ECO (``eco/recovery.tcl``) on the closed, routed hme, and the first whole sign-off of its result with ``signoff/hme_recovery.toml``. Both were made by ``make signoff RECORD=--record`` on the tree of commit 6db60db, right after the closed design's own sign-off. The main lines of both reports are in ``recovery_signoff_report.txt``.

What the ECO did
----------------

The closed design already lay inside the chip's Vt budget, at 3.1% SLVT and 89.6% RVT, so the run only had to show that the ECO keeps timing and to take what leakage it could. Of the 5,773 SLVT and LVT cells, 5,244 are candidates (``candidates.txt``). The other 529 are clock gates or drive a clock net, and keep their flavour. The script's log::

    pass 1: 4794 cells taken, 1936 given back, setup worst 20.4 ps
    pass 2: 915 cells taken, 170 given back, setup worst 20.4 ps
    pass 3: 0 cells taken, 0 given back, setup worst 20.4 ps
    clock pins moved at most 0.169 ps

Pass 1 moved 1,031 cells from SLVT to LVT and 1,827 from LVT to RVT, and pass 2 took 745 of the LVT cells on to RVT. The cells given back lie on paths that fell under the 20 ps guard. Sign-off counts 2,859 cells resized and none added, removed or moved, and no net rerouted.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed design
     - After recovery
   * - SLVT, LVT, RVT (``make vt-mix``)
     - 3.1%, 7.3%, 89.6%
     - 1.2%, 4.5%, 94.3%
   * - Standard-cell leakage at SS, from the script's power report
     - 241 uW
     - 165 uW
   * - Leakage at TT, sign-off (register files included)
     - 1.061 mW
     - 1.048 mW
   * - Setup, SS func (sign-off)
     - +31.9 ps
     - +26.4 ps
   * - Setup, SS shift (sign-off)
     - +1,908 ps
     - +1,889 ps
   * - Hold, FF (sign-off)
     - +4.1 ps
     - +4.1 ps
   * - Power at TT and IR drop (sign-off)
     - 79.4 mW, 2.51%
     - 79.3 mW, 2.51%
   * - Clock skew, port-register skew, clock slew (sign-off)
     - 12.3 ps, 7.4 ps, 34.8 ps
     - 12.3 ps, 7.4 ps, 34.6 ps

Both runs ended in SIGNOFF PASS (``hme: 28 passed`` and ``hme_recovery: 29 passed``, the record check not applicable while recording). The frozen check passed all 24 items. The scan shift simulation on the recovered netlist, the clock report on the recovered layout (every port register within 5.0 ps of its clock's mean) and the Vt mix passed as well.

The register files leak about 1 mW at TT and have no flavour, so the ECO's share of the whole block's leakage is small at TT. At SS, where leakage matters for the idle budget, the standard cells' part falls by 31%.

The ECO's own checks
--------------------

To see the clock-pin check fail once, the script was run on the same database with the clock-cell filter taken out (a copy with the two lines that skip clock gates and cells driving a clock net removed). It then also slowed the clock buffers, and stopped before writing the database::

    clock pins moved at most 48.556 ps
    FAIL a clock pin moved

The setup guard, hold, slew and load checks were not driven to fail on purpose. The DRC deck again ran on 47 of the die's 231 windows, as the sign-off command chooses for this size.
