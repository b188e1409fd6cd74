First routed build and whole sign-off
=====================================

This is the first build of hme through scan stitching, the clock trees, repair, routing, the routed-database ECO, fill and GDS, and the first three whole sign-off runs on it (``make signoff``, both modes at the SS, TT and FF corners). The first run was made at commit 077f0a7 and the second at b001d34, after two faults that the first run found were mended. The third, at d3eb987, read the same DEF and GDS (equal SHA-256) with the sign-off configuration's new crossing, structure and retimed entries, and passed. Excerpts of both reports are in ``first_signoff_report.txt``, and ``signoff.csv`` holds the figures that the second run recorded (written by ``make signoff``).

Route at the register-file pins
-------------------------------

The first detailed route stopped with 286 spacing, end-of-line and short faults, all at the pin faces of the register files. Each macro has 212 pins of 24 nm on M4 along one edge, 24 nm from its own M4 supply strips, and the pin column stood 8 to 16 nm off an M5 track. Putting the column exactly on a track made it far worse (1,924 faults), because every pin then wanted its via on the same track. With the column halfway between two tracks (``flow/floorplan.tcl``), the route closed with no fault. The router's messages for the three cases are kept in ``tools/``.

Faults found by the first sign-off
----------------------------------

The first run ended in SIGNOFF FAIL with eleven failed checks, but only two causes were ours.

A clk trunk buffer and its output net had the same name (``clk_trunk_0``), which the netlist reader refuses::

    error run: yosys exited with 1: .../layout/final.v:193505: ERROR: Cannot add cell `\clk_trunk_0' because a signal with the same name was already created

So rtl, structure, crossings, equiv, power, ir and the gate-level runs could not run, and the three trunk nets had no parasitics. The buffers are now named ``clk_trunk_buffer_N``.

DRC failed two M4 rules that stock blocks don't break::

    fail rule/M4.S.2: 56 of 'Min. horizontal spacing between M4 : 40nm' at (180.91, 69.37) ...
    fail rule/M4.W.5: 72 of 'Min. horizontal width of M4 : 44nm' at (180.91, 71.53) ...

Every marker sat on a register-file pin. The GDS merge had drawn the macros' LEF pins into the stream, and a 24 nm pin 24 nm from the macro's supply strip breaks both rules by itself. The register files have no layout, so they are now streamed empty and the router's own wires to the pins stay. The mutant score (83.3% against 85%) belongs to the testbench, and passed in the second run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 077f0a7
     - b001d34
   * - Verdict
     - FAIL, 11 checks
     - FAIL, 3 checks (PASS at d3eb987)
   * - Worst setup slack (func, SS)
     - 25.3 ps
     - 25.3 ps
   * - Worst hold slack (FF, both modes)
     - 4.1 ps
     - 4.1 ps
   * - Worst setup slack (shift, SS)
     - 1,923 ps
     - 1,909 ps
   * - Total negative slack
     - 0
     - 0
   * - Router faults
     - 0
     - 0
   * - DRC markers outside the stock rules
     - 128
     - 0
   * - Placed cells (tap and fill aside)
     - 55,607
     - 55,607
   * - Cell and macro area
     - 11,131 um2
     - 11,131 um2
   * - Utilization (cells, taps and macros)
     - 56.9%
     - 56.9%
   * - clk skew, insertion delay (SS)
     - 12.3 ps, 224 ps
     - 12.3 ps, 238 ps
   * - Port registers from the mean
     - 7.4 ps
     - 7.4 ps
   * - Power, static IR drop
     - not run
     - 79.4 mW, 2.51%
   * - Vt mix (SLVT, LVT, RVT)
     - 2.9%, 6.7%, 90.4%
     - 2.9%, 6.7%, 90.4%

Global routing ended with no overflow on M2 to M7 and 17% of the tracks used. ``hme_routed.png`` shows the routed layout of the second run (``make image-routed`` at b001d34), with the supply straps left out. The routed-database ECO found 126 hold misses at the fast corner on extracted wires (worst -14.1 ps), repaired them and rerouted incrementally with no router fault left. The project's own checks passed: the scan shift simulation through all nine chains on the final netlist, the four-state check, the clock report on the extracted final database (port registers within 8.1 ps of the mean, against 44.45 ps), the floorplan check and the Vt mix.

What is left
------------

The second run failed only on the design's own configuration: 68 registers of ``u_extend`` whose ``equal`` array synthesis names by a flattened index, 30 constant outputs and 36 unread inputs that the interface defines as 0 or ignores, and the handshakes of ``u_cdc`` and the core reset synchronizer, which had no ``[[crossing]]`` entries. With those entries listed, the third run gave SIGNOFF PASS with 29 checks passed, record included::

    PASS  rtl          7 of 7 items passed, 1456 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS hme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The IR drop was judged with the supply fed over all M9 straps, as no bump plan is given, so it is likely low. Hold at the fast corner has only 4 ps in hand. The paths through the register files rest on their typical-only views, so they are estimates. The Vt mix already meets the recovery target, so the leakage recovery ECO is not run yet.
