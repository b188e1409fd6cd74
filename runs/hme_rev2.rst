hme_rev2: revision 2 made in metal
==================================

``hme_rev2`` is revision 2 of the engine, made only in M1 to M4 on the final database of ``hme_spare_recovery``. This record covers the race that revision 2 closes, the patch, the metal ECO run, the frozen figures, the timing of the patch's paths and the fault that shows the bench catching the race. The runs were on one machine at eight threads, on the commits named below. The main lines of the sign-off report are in ``hme_rev2_signoff_report.txt``.

The race
--------

An independent review traced it on a simulation of revision 1, with the marked entry of a CTU taken at ``clk`` edge T:

.. list-table::
   :header-rows: 1

   * - After edge
     - ``done_pulse``
     - ``slot_busy``
     - ``core_busy``
     - ``ctu_event``
     - ``ctus_count``
   * - T
     - 1
     - 10
     - 1
     - 0
     - 15
   * - T+1
     - 0
     - 00
     - 0
     - 1
     - 15
   * - T+2
     - 0
     - 00
     - 0
     - 0
     - 16

A status capture at T+2 takes ``busy_bus`` at 0 with ``ctus_bus`` at 15, and the fabric side then reads STATUS 0x2 and CTUS one short. MATCHES is counted in the same stage and is short with it. At revision 2 ``busy_bus`` takes ``core_busy | ctu_event``, so that capture holds BUSY at 1. The review found no case in which a revision-2 snapshot with CORE_READY at 1 and BUSY at 0 holds CTUS, MATCHES, FLATS, REQUESTS or VERIFIED short, over 17 release offsets at three seeds, back-to-back CTUs and a CTU that ends as the next starts. It found two cases at a core reset, which the interface page now states (review findings R44 and R45).

The patch
---------

The revision-2 synthesis (``make rev2-synth``) differs from the base's only around ``busy_bus``'s D and the read multiplexer's bits 8 and 9, as the RTL change says. The base is not the synthesis netlist but hme_spare_recovery's final netlist, whose repair restructured the read multiplexer, so the patch is written against the final netlist, in ``eco/rev2_metal.txt``:

- ``spare_06``, 3 um from ``busy_bus``: an INVx1 gives ``ctu_event`` from its register's QN, an AOI22x1 with one pair on the island's tie-high gives not(capture and ``ctu_event`` or the old D), and an INVx1 drives ``busy_bus``'s D.
- ``spare_05``, beside the read-index registers: a NOR2x1 and a NAND2x1 rebuild id_miss, low only when ID is read. The base's own copy runs on M5 and M6, which the patch may not touch.
- ``spare_15``, 6 um from the read multiplexer's last gates: for bit 8 an INVx1 and a NAND2x1 turn the second input of ``remap4807`` from id_miss and C into C or not id_miss, and for bit 9 a NAND2x1 and an INVx1 turn the second input of ``_052476_`` into Q and id_miss.

No gate is left dead. Nine spares are used, three base cells get a new input net, and 23 nets change: 9 new nets, 8 base nets that gain or lose a pin, and 6 tie nets. One tie net, ``spare_15_tie_high``, loses every load and keeps only its tie cell, so 22 nets are routed. A first version of the patch, written before the spare flops left the tree builder, named cells of an earlier base and tapped the base's id_miss. The stage refused it on a net with wire above M4, and it was rewritten for the final base.

The ECO run
-----------

``make rev2-final`` on commit e42fcbe::

    patch: 9 spare cells used, 12 cells touched, 23 nets to route
    held nets: 58785
    router violations: 0
    ECO wire shapes by layer: M2 191 M3 139 M2-M3 164 M1-M2 140 M4 36 M3-M4 63
    wiring faults: 0, unrouted ECO nets: 0
    replaced 22 of 59118 nets in build/hme_rev2/spliced.def
    metal: 442 spare gates kept for the next revision

The routing took 4 s, with every other net held as special wiring, and no wire or via lies above M4. ``make rev2-equiv`` proved the final netlist equal to the revision-2 RTL, and the same check of hme_spare_recovery's netlist against the revision-2 RTL failed, as it must, with its first difference at ``ahb_hrdata[8]``.

Recorded sign-off
-----------------

``make rev2-signoff-run RECORD=--record`` on the tree of commit 5f55702 gave ``SIGNOFF PASS hme_rev2: 30 passed``, with the frozen check against ``build/hme_spare_recovery/final.def``:

.. list-table::
   :header-rows: 1

   * - Frozen figure
     - hme_rev2
   * - Cells added, removed, moved, resized
     - 0, 0, 0, 0
   * - Nets rerouted
     - 23, the patch's 23 nets (22 routed, and the tie net that lost its loads)
   * - Kept: ports, base layers, pins, pin order, outline
     - passed
   * - Layers held: V4 to V8, M5 to M9
     - passed

Its equivalence compared the final netlist with the revision-2 synthesis, its RTL check with the revision-2 copy, and its bench, coverage (99.7% of lines, 99.0% of branches), mutants and gate-level runs ran on the revision-2 copies. The faults check planted ``tests/faults/rev2_no_busy_or.patch``, which takes the OR out of the revision-2 RTL patch with ID left at version 2, and the bench caught it in the fabric_reset run. The other figures equal the base's after recovery, since no cell changed: setup at SS +26.3 ps, hold at FF +7.0 ps, shift +1,965 ps, 79.46 mW at TT, a static drop of 2.510%, SLVT 1.2% and RVT 94.2%.

``make rev2-patch-paths`` times the worst setup and hold path through each spare that the patch uses, on sign-off's extracted wires, one corner a session:

.. list-table::
   :header-rows: 1

   * - Patch path
     - Setup at SS
     - Hold at SS, TT, FF
   * - ``ctu_event`` and capture into ``busy_bus`` (``spare_06``)
     - +312.7 ps (from ``status_ack``)
     - +106.0, +67.9, +45.6 ps (from ``ctu_event``)
   * - read index into ``ahb_hrdata[8]`` and ``[9]`` through id_miss (``spare_05``)
     - +530.7 ps
     - +307.3, +202.5, +142.7 ps
   * - read multiplexer into ``ahb_hrdata[8]`` and ``[9]`` (``spare_15``)
     - +401.9 ps (from ``read_phase``)
     - +292.6, +193.0, +135.5 ps

The OR's path is a ``clk`` path of 889 ps and the read data an ``hclk`` path of 2 ns with 900 ps outside, so the patch left them far from their limits, and no other endpoint moved.

What failed or is open
----------------------

- The static drop on VSS is 2.5103% against the grade's own bar of hme's 2.51%, as on its base (the spare base's run record). Sign-off's 3% passes. It stands in ``signoff/pending``.
- The snapshot that shows BUSY at 1 with CORE_READY at 0 at the start of a core reset (review finding R44) is stated on the interface page but not tested by the bench.
- The patch taps ``net1930``, the capture strobe's net of 42 pins, and routes it again on M2 to M4 as a whole, since the stage reroutes every touched net. Its loads' timing is in sign-off's slack check, which passed, but a stage that keeps a tapped net's wiring and adds only a branch would touch less.
- Sign-off's faults check ran on a copy of the project without 305 built files of over 1 MB, as it notes; the fault needs none of them.

The patch on the mended base
----------------------------

After release 1.4 the RTL was mended for three faults at the ports and the spare base was laid out again, so the patch above, which names cells of release 1.4's base, was written again (``eco/rev2_metal.txt``; the old one is kept as ``eco/rev2_metal_release_1_4.txt`` and runs at commit 3b28f94). It now uses 17 spares, touches 26 cells and changes 39 nets, because bit 8 of ID on the new base comes out of an AND3 whose output and id_miss input both run on M5. Its recording run gave ``SIGNOFF PASS hme_rev2: 30 passed`` with 0 cells added, removed, moved or resized and 39 nets rerouted. The run record of the port faults has the patch, its stage lines and its figures.
