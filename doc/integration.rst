Laugharne-HME integration notes
===============================

hme is one flat ASAP7 macro of 201.96 x 100.98 um that runs the hash block-matching engine of one encoder core at 1.125 GHz. Its faster grade ``hme_fast`` runs the same design at 1.2 GHz in the same outline, the compact derivative ``hme_compact`` runs it in 80% of the area, the low-power grade ``hme_lp`` gates the clocks of its held registers in hme's outline, and ``hme_spare`` carries spare cells on which revision 2 (``hme_rev2``) is made in metal. A section for each says what differs. The chip places four engines, each abutting its hash-table manager on the south edge. The function and the port behaviour are on the interface page, and the design itself in the specification.

Unless another run is named, the figures come from the recording runs of every level on the mended RTL (the run record of the port faults). A whole sign-off of this state on a clean checkout gave the same figures and final DEFs (the run record of the whole sign-off).

Views
-----

``make handoff`` builds everything that it needs from a clean checkout and writes the views into ``build/handoff/``. They come from the leakage-recovered database, which is the closed design after the Vt-swap ECO, so every view shows the macro as it will be taped out.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``hme.gds``
     - The register files are the platform's fakeregfile macros, which have no layout, so their cells are empty
   * - Abstract
     - ``hme.lef``
     - Signal pins on M4 to M7, power pins on M8 and M9, and an obstruction over the whole outline on M1 to M9
   * - Netlist
     - ``hme.v``
     - The routed netlist, scan chains, clock trees and repair buffers included
   * - Placed and routed layout
     - ``hme.def``
     - For flat timing and checks at the chip
   * - Parasitics
     - ``hme.spef``
     - Extracted once, since the kit has one set of RC rules for every corner
   * - Timing views
     - ``hme_SS.lib``, ``hme_TT.lib``, ``hme_FF.lib``
     - One per corner, each written in a session of its own, in mode ``func``
   * - Constraints
     - ``constraints/handoff/hme_MODE_CORNER.sdc``
     - Committed, and written again by ``make handoff``

The register files have only a typical timing view, which sign-off uses at every corner with a derate of 0.90 and 1.10. Every path that starts or ends at a register file is therefore an estimate, at the block and in the timing views, and so are the block's power and IR figures, which count the macros' Liberty power. No port path passes through a register file, so the port arcs of the timing views do not rest on them.

``make view-check`` reads the abstract and each corner's timing view as the only instance of a small netlist, with that corner's hand-off SDC, and fails on a load error, a pin missing from either view, a data port with no timed setup or hold path, or a port that misses its budget. Ports that the design leaves constant or unread (listed in the sign-off configuration) and ``scan_en``, which the functional SDC holds low, have no arcs.

Outline and pins
----------------

The die is 201.96 x 100.98 um (20,394 um2), with its core 1.08 um inside on every side. The eight register files stand along the north edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Order
   * - South
     - 427: window input, insert, request, response and match streams
     - M5 and M7, alternating, at a pitch of about 0.455 um from x = 4.2 to 197.7 um
     - West to east, the groups in that order, each with its handshake pins first and then its data from bit 0 upwards. This is the hash-table manager's bit order.
   * - West
     - 109: AHB-Lite, ``clk``, ``hclk``, ``rst_n``, ``hresetn``, scan
     - M4 and M6, alternating, from y = 4.3 to 62.0 um
     - ``clk`` at y = 50.3 um, near the middle of the edge

The hash-table manager abuts the south edge with no channel, so its pins must meet the block's south pins at the same x and on the same layers. The block routes its signals on M1 to M7 and the abstract obstructs the whole outline on every layer from M1 to M9, so no chip signal may cross the block. The chip reaches the block only at its pins.

Power
-----

``VDD`` and ``VSS`` are the block's only supplies. Their pins are the top straps of its grid. On M9 they are vertical straps 1.6 um wide, with one VDD and one VSS strap every 21.6 um across the whole width, and on M8 horizontal straps 1.6 um wide, one of each every 10.8 um. The chip's grid must join every M9 strap.

Sign-off judged the static IR drop with the supply fed at every M9 strap, since no bump plan was given: 2.51% (17.6 mV of 0.70 V) at the typical corner for 80.2 mW of total power with the workload's activity. The drops of the levels add, and the limit is 3% per rail in all, so the chip's grid and bumps above the block may drop at most the difference, 0.49% of the supply (3.4 mV at 0.70 V), at every M9 strap, with the block drawing 80.2 mW. Note that this figure is optimistic, because a bump plan feeds fewer points than every strap.

Clocks
------

Both clocks enter on the west edge. ``clk`` is carried by a buffered trunk from the middle of the west edge to the centre of the block, where its tree is rooted, and every gated subtree is balanced in that one tree. ``hclk`` has a small tree of its own in the west of the block. The register files' clock pins hang on the ``clk`` tree behind their wrappers' clock gates.

The insertion delay is the mean clock arrival at the registers after the clock pin, from the final clock report of the recovered layout on extracted wires:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Insertion (mean)
     - Earliest
     - Latest
     - Skew
   * - ``clk``
     - SS
     - 14,652
     - 233.1 ps
     - 225.4 ps
     - 244.5 ps
     - 19.1 ps
   * - ``clk``
     - TT
     - 14,652
     - 173.4 ps
     - 167.0 ps
     - 181.8 ps
     - 14.8 ps
   * - ``clk``
     - FF
     - 14,652
     - 140.7 ps
     - 134.2 ps
     - 148.8 ps
     - 14.5 ps
   * - ``hclk``
     - SS
     - 236
     - 123.7 ps
     - 120.9 ps
     - 125.1 ps
     - 4.2 ps
   * - ``hclk``
     - TT
     - 236
     - 89.7 ps
     - 88.0 ps
     - 91.0 ps
     - 3.0 ps
   * - ``hclk``
     - FF
     - 236
     - 71.0 ps
     - 69.5 ps
     - 72.4 ps
     - 2.9 ps

The port budgets count from this mean arrival, and so do the hand-off SDCs' port delays and the timing views' arcs. The chip's tree must therefore deliver ``clk`` to the block's pin that much earlier than to the hash-table manager's and mode decision's registers, so that both sides see the edge together: about 233 ps at SS and 141 ps at FF. The same holds for ``hclk`` against the fabric's AHB-Lite manager. Every port register lies within 8.3 ps of the mean at every corner, against a limit of 44.45 ps.

Resets
------

``rst_n`` resets the core. It is asynchronous at the pin and passes a two-flop synchronizer and a two-stage registered tree, so it must be held low for at least two ``clk`` cycles. ``hresetn`` resets the AHB-Lite side. It follows the AMBA rule, asserted and released on ``hclk``, and one ``hclk`` cycle low is enough. Either reset may come alone, in any order and at any time, and the interface page states what each does. After scan shift, both must be applied before normal use.

The hash-table manager shares ``rst_n`` with the engine. Under it the manager must drop its outstanding lookup requests and queued responses, because the engine forgets every request it has sent (review finding R14).

Port budgets
------------

Each budget is the delay outside the block, counted from the mean clock arrival at the block's registers. Every input is driven by a BUFx4_ASAP7_75t_R in the constraints, the clocks included.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Mode ``func``
     - Mode ``shift``
     - Load
   * - Window input, insert, request and response streams
     - ``clk``
     - 356 ps in and out
     - 2,000 ps (40% of 5 ns)
     - 4 fF (10 fF in ``shift``)
   * - Match stream
     - ``clk``
     - 444 ps in and out
     - 2,000 ps
     - 10 fF
   * - AHB-Lite and ``hresetn``
     - ``hclk``
     - 900 ps in and out
     - 2,000 ps
     - 10 fF
   * - Scan inputs and outputs, ``scan_en``
     - ``clk`` (chains 0 to 7), ``hclk`` (chain 8)
     - 40% of the period
     - 2,000 ps
     - 10 fF
   * - ``rst_n``
     - none
     - at most one ``clk`` period to the synchronizer
     - at most 5 ns
     - none

The minimum delay outside is 0 on every port. ``clk`` and ``hclk`` are asynchronous to each other. Every path between them inside the block passes a two-flop synchronizer or a held bus and is bounded to one period of its destination clock. Each port is timed against its own clock only, apart from ``scan_en``, which reaches both domains and is timed against both. ``rst_n`` is asynchronous and has no hold check.

The hand-off SDCs in ``constraints/handoff/`` hold these budgets with each port delay written out as a number that carries the corner's mean clock arrival, so they load without any file of this machine. They propagate the clocks, as sign-off does. The two derate lines marked "netlist only" apply when the netlist is timed rather than the timing view.

Scan
----

Every flop is a scan flop, and there are nine chains, ordered by placement. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. The scan flops have only an inverting output, so data inverts along a chain.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0
     - ``clk``
     - 1830
   * - 1
     - ``clk``
     - 1831
   * - 2
     - ``clk``
     - 1830
   * - 3
     - ``clk``
     - 1831
   * - 4
     - ``clk``
     - 1830
   * - 5
     - ``clk``
     - 1831
   * - 6
     - ``clk``
     - 1830
   * - 7
     - ``clk``
     - 1831
   * - 8
     - ``hclk``
     - 236

``scan_en`` high selects shift for every chain and opens every clock gate. Mode ``shift`` times shift at 200 MHz on both clocks. The register files are not in the chains. A scan shift simulation through every chain passes on the final netlist of both the closed and the recovered layout.

Vt mix and leakage
------------------

The chip allots the block at most 25% SLVT and at least 35% RVT among its placed standard cells, tap and fill cells aside.

.. list-table::
   :header-rows: 1

   * - Layout
     - SLVT
     - LVT
     - RVT
     - Standard-cell leakage at SS
   * - Closed design
     - 4.2%
     - 5.1%
     - 90.7%
     - 304 uW
   * - After recovery
     - 1.7%
     - 5.3%
     - 93.1%
     - 185 uW

The recovery swaps cells off the clock network to the next slower flavour where slack allows, and moves no cell and no wire.

The faster grade hme_fast
-------------------------

``hme_fast`` is the same block with ``clk`` at 1.2 GHz (833 ps), and it drops into the same place as hme. Its outline, its pins with their places and layers, its M8 and M9 power pins and its abstract's obstructions are hme's, and so are the function, the modes, the resets, the scan chains and the port budgets as delays outside the block. The macro and its Liberty cell are both named ``hme``, so a chip takes one grade or the other. ``make handoff`` writes the faster grade's views into ``build/handoff_hme_fast/`` (``hme_fast.gds``, ``.lef``, ``.v``, ``.def``, ``.spef`` and ``hme_fast_SS.lib`` to ``hme_fast_FF.lib``) and its SDCs into ``constraints/handoff/hme_fast_MODE_CORNER.sdc``, from its recovered database. The figures below come from the recording runs of the mended RTL (the run record of the port faults) and from the final clock report of the faster grade's recovered layout.

.. list-table::
   :header-rows: 1

   * - Item
     - hme
     - hme_fast
   * - ``clk`` period in mode ``func``
     - 889 ps
     - 833 ps
   * - ``clk`` insertion, mean at SS, TT and FF
     - 233.1, 173.4 and 140.7 ps
     - 232.2, 172.8 and 140.3 ps
   * - ``clk`` skew at SS
     - 19.1 ps
     - 24.1 ps
   * - ``hclk`` insertion, mean at SS, TT and FF
     - 123.7, 89.7 and 71.0 ps
     - 123.0, 89.0 and 70.4 ps
   * - Port registers against the mean arrival, worst at any corner
     - 8.3 ps, limit 44.45 ps
     - 5.1 ps, limit 41.6 ps
   * - Power at TT, workload activity
     - 80.2 mW
     - 83.5 mW
   * - Block's static IR drop, worst rail, every M9 strap fed
     - 2.51%
     - 2.07%
   * - Left to the chip's grid and bumps of the 3% per rail
     - 0.49% (3.4 mV at 0.70 V)
     - 0.93% (6.5 mV at 0.70 V)
   * - SLVT, LVT and RVT after recovery
     - 1.7%, 5.3% and 93.1%
     - 1.8%, 6.8% and 91.4%
   * - Standard-cell leakage at SS, before and after recovery
     - 304 and 185 uW
     - 273 and 192 uW

The port delays of the faster grade's hand-off SDCs carry its own mean arrivals, and its timing views carry its clock insertion, so the chip's tree for ``clk`` must lead the block's pin by about 232 ps at SS and 140 ps at FF, as for hme. ``hclk`` arrives within 1 ps of hme's.

hme leaves the chip's grid and bumps 0.49% of the 3% per rail at its 80.2 mW. Scaled to the faster grade's 83.5 mW, that share is about 0.51%, which fits in the 0.93% left. The faster grade reaches that with twice the M7 straps below its pins (every 10.8 um), while its M8 and M9 pins stay where hme has them. A check of the project holds its own drop to 2.48%, so that the sum stays within 3% at the plan's share for the chip. The faster grade draws more power and leaks more than hme, because synthesis and repair at 833 ps take 1.4% more cells and more of the faster flavours. After recovery it still lies far inside the chip's Vt budget.

The compact derivative hme_compact
----------------------------------

``hme_compact`` is hme in a smaller outline: the same function, RTL, clocks, modes, resets, scan chains and port budgets, in a die of 180.36 x 90.18 um (16,265 um2) with its core 1.08 um inside on every side. The macro and its Liberty cell are named ``hme`` as well, so a chip takes one variant. ``make handoff`` writes its views into ``build/handoff_hme_compact/`` (``hme_compact.gds``, ``.lef``, ``.v``, ``.def``, ``.spef`` and ``hme_compact_SS.lib`` to ``hme_compact_FF.lib``) and its SDCs into ``constraints/handoff/hme_compact_MODE_CORNER.sdc``, from its recovered database.

The 361 south pins that face the hash-table manager (window input, insert, request and response groups) keep hme's places and layers, from x = 4.236 to 167.772 um, so the same manager abuts the derivative unchanged along its west part. The 66 match pins, which go on to mode decision, take the east end of the south edge in their order, about 0.166 um apart and alternating M7 and M5:

.. list-table::
   :header-rows: 1

   * - Pin
     - x (um)
     - Layer
   * - ``mat_valid``
     - 168.208
     - M7
   * - ``mat_ready``
     - 168.348
     - M5
   * - ``mat_data[0]``
     - 168.528
     - M7
   * - ``mat_data[k]``
     - about 168.528 + 0.166k, on the track of its layer
     - M7 for even k, M5 for odd k
   * - ``mat_data[63]``
     - 179.004
     - M5

The exact places are in ``build/hme_compact/pin_plan.tcl`` and in the abstract. The 109 west pins keep hme's order and layers, spread at about 0.436 um from y = 4.2 to 51.3 um, with ``clk`` at y = 41.7 um. The power pins keep hme's widths, pitch and offset from the south-west corner: M9 straps every 21.6 um and M8 straps every 10.8 um, so the chip's straps that feed hme line up with the derivative's over its smaller area.

The figures below come from the recording runs of the mended RTL (the run record of the port faults) and from the final clock report of the derivative's recovered layout.

.. list-table::
   :header-rows: 1

   * - Item
     - hme
     - hme_compact
   * - ``clk`` insertion, mean at SS, TT and FF
     - 233.1, 173.4 and 140.7 ps
     - 232.6, 172.3 and 139.2 ps
   * - ``clk`` skew at SS
     - 19.1 ps
     - 13.3 ps
   * - ``hclk`` insertion, mean at SS, TT and FF
     - 123.7, 89.7 and 71.0 ps
     - 119.1, 86.8 and 69.4 ps
   * - Port registers against the mean arrival, worst at any corner
     - 8.3 ps, limit 44.45 ps
     - 5.4 ps, limit 44.45 ps
   * - Power at TT, workload activity
     - 80.2 mW
     - 79.1 mW (79.0 mW after recovery)
   * - Block's static IR drop, worst rail, every M9 strap fed
     - 2.51%
     - 1.83% (1.60% on VDD)
   * - The chip's share of the 3% per rail at that power and area
     - 0.49% (3.4 mV at 0.70 V)
     - 0.61% (4.3 mV at 0.70 V)
   * - SLVT, LVT and RVT after recovery
     - 1.7%, 5.3% and 93.1%
     - 1.1%, 4.4% and 94.4%
   * - Standard-cell leakage at SS, before and after recovery
     - 304 and 185 uW
     - 249 and 163 uW

The chip's drop above a block grows with the current per unit area. At hme's current over the derivative's 16,265 um2, the share that release 1.0 leaves to the chip becomes about 0.49% x 1.254 = 0.61%, and the derivative holds its own drop to 2.38% (``make compact-ir-check``) so that the two stay within 3%. Its grid has the faster grade's M7 straps at 10.8 um and M5 straps at 2.7 um below the unchanged M8 and M9 pins. The derivative's worst drop lies at the column-state macros. The chip's grid must feed every M9 strap of the smaller die, and a bump plan that feeds fewer points needs its own check, as for hme.

The hand-off SDCs and timing views carry the derivative's own insertion, within 1 ps of hme's for ``clk`` and about 5 ps shorter for ``hclk`` at SS. Its Vt mix after recovery lies far inside the chip's budget.

The low-power grade hme_lp
--------------------------

``hme_lp`` is hme with clock gates that synthesis inserted at the enables of its held registers. Its function, RTL, outline, pins with their places and layers, power pins, modes, resets, scan chains and port budgets are hme's, and the macro and its Liberty cell are named ``hme``, so it drops into hme's place in the chip. ``make handoff`` writes its views into ``build/handoff_hme_lp/`` (``hme_lp.gds``, ``.lef``, ``.v``, ``.def``, ``.spef`` and ``hme_lp_SS.lib`` to ``hme_lp_FF.lib``) and its SDCs into ``constraints/handoff/hme_lp_MODE_CORNER.sdc``, from its recovered database. The figures below come from the recording runs of the mended RTL (the run record of the port faults) and from the final clock report of its recovered layout.

There are 323 inserted gates with 3 to 16 registers each, 4,473 registers in all. In the netlist of the recovered layout, 318 of them drive their registers directly. Five, whose registers lie far apart, drive tree buffers: four drive one BUFx12f each, and one drives five BUFx4. Their test enables join the ``scan_en`` tree like those of the RTL's gates, so with ``scan_en`` high every gate is open, every register is clocked, and the nine chains shift at 200 MHz as in hme. The chains, their order and their lengths are hme's. An ATPG tool must read the gates' test enables as held high in shift. In mode ``func`` ``scan_en`` is held low by case analysis as before.

.. list-table::
   :header-rows: 1

   * - Item
     - hme
     - hme_lp
   * - ``clk`` insertion, mean at SS, TT and FF
     - 233.1, 173.4 and 140.7 ps
     - 248.3, 183.2 and 146.8 ps
   * - ``clk`` skew at SS
     - 19.1 ps
     - 32.4 ps
   * - ``hclk`` insertion, mean at SS, TT and FF
     - 123.7, 89.7 and 71.0 ps
     - 153.9, 116.0 and 94.6 ps
   * - Port registers against the mean arrival, worst at any corner
     - 8.3 ps, limit 44.45 ps
     - 13.1 ps, limit 44.45 ps
   * - Worst clock-pin slew at TT
     - 27.7 ps
     - 26.0 ps
   * - Power at TT, workload activity
     - 80.2 mW (80.0 mW after recovery)
     - 73.3 mW (73.1 mW after recovery)
   * - of which registers, clock tree and gates, other logic, register files, after recovery
     - 25.2, 8.5, 8.0 and 38.3 mW
     - 20.1, 7.1, 7.7 and 38.3 mW
   * - Block's static IR drop, worst rail, every M9 strap fed
     - 2.51%
     - 2.50%
   * - SLVT, LVT and RVT after recovery
     - 1.7%, 5.3% and 93.1%
     - 1.5%, 5.4% and 93.1%
   * - Standard-cell leakage at SS, before and after recovery
     - 304 and 185 uW
     - 261 and 196 uW

Below its trunk and the roots of its subtrees, the tree of ``clk`` is built from BUFx4 and BUFx8 instead of hme's BUFx12f, to save power, so its insertion is about 15 ps longer than hme's at SS and 6 ps at FF, and the hand-off SDCs and timing views carry it. The chip's tree must lead the block's pin by that much more than for hme. The skew at the registers is larger, since the gated registers sit one gate delay behind the tree's leaves, but the registers on port paths stay within 13.1 ps of the mean.

Each engine draws about 7.0 mW less than hme at TT, or 27.9 mW for four. The register files and the registers behind the RTL's own gates, which are open in most cycles, are now three quarters of it. The static drop hardly falls, because its worst lies at the column-state macros, whose power is fixed, so the chip's share of the 3% per rail stays as for hme. The leakage at SS is higher than hme's because the tree's buffers and most of the gates are LVT or SLVT, which the recovery leaves alone, as it does every clock cell. It still lies far inside the chip's Vt budget.

Spare cells and metal ECOs
--------------------------

``hme_spare`` is hme at revision 1 with 492 spare cells in 41 islands, so that a later change of function can be made in metal alone. Its function, RTL, outline, pins with their places and layers, power pins, modes, resets, scan chains and port budgets are hme's, and the macro and its Liberty cell are named ``hme``, so it drops into hme's place in the chip. ``make handoff`` writes its views into ``build/handoff_hme_spare/`` from its recovered database, which is the base layers that a chip takes, with ``hme_spare_spares.csv``: every spare's island, kind, master, place, orientation, clock, tie nets and pins. Revision 2 (``hme_rev2``) is made on that base in metal, and its views go into ``build/handoff_hme_rev2/``, with the same list marking the 17 spares that it used. A chip that takes the spare base can change to revision 2 by its metal masks alone.

An island holds two INVx1, two NAND2x1, a NOR2x1, a BUFx2, an AOI22x1, an OAI21x1, an XOR2x1, a TIEHIx1, a TIELOx1 and an SDFHx1, all RVT, on a grid of 20 um. Half the standard cells lie within 8.6 um of an island, 99% within 23.4 um and all within 27.3 um (``flow/spare_list.py``). NAND inputs are tied high and all others low, and outputs are open. The gates and tie cells are dont_touch, so the recovery leaves them as placed. The spare flops are on the tree, 39 on ``clk`` and 2 on ``hclk``, outside the scan chains and with D, SI and SE tied low.

The hme_spare figures in this section come from the build of commit 3289349: the recording runs of hme_spare and its recovery (the run record of the spare base's drop), the final clock report of the closed layout, the recovery's log and the spare list of the recovered base. hme's come from the run record of the port faults.

.. list-table::
   :header-rows: 1

   * - Item (sign-off of the closed layout unless named)
     - hme
     - hme_spare
   * - Cells placed; cell area; utilization
     - 57,445; 9,365 um2; 57.0%
     - 58,873; 9,554 um2; 58.0%
   * - Setup at SS in func; hold at FF
     - +33.4 ps; +6.0 ps
     - +97.9 ps; +6.5 ps
   * - ``clk`` insertion, mean at SS, TT and FF (final clock report)
     - 233.1, 173.4 and 140.7 ps
     - 238.3, 177.1 and 143.3 ps
   * - ``clk`` skew at SS (final clock report)
     - 19.1 ps
     - 64.2 ps, set by the five spare flops with a clock buffer of their own
   * - Port registers against the mean arrival, worst at any corner
     - 8.3 ps, limit 44.45 ps
     - 12.3 ps, limit 44.45 ps
   * - Worst clock-pin slew (sign-off)
     - 27.7 ps at TT
     - 54.2 ps, at a spare flop
   * - Power at TT, workload activity
     - 80.2 mW
     - 81.3 mW
   * - Block's static IR drop, worst rail, every M9 strap fed
     - 2.509%
     - 1.996%
   * - Standard-cell leakage at SS, before and after recovery
     - 304 and 185 uW
     - 342 and 183 uW
   * - SLVT, LVT and RVT after recovery
     - 1.7%, 5.3% and 93.1%
     - 1.5%, 3.1% and 95.4%

The spare flops stand where the west of the core has few free-running registers, so some hang on a leaf net far from its buffer. The five that lie more than 60 um from it have a clock buffer of their own beside them, which keeps their clock's slew within the limit, and they are clocked up to 57 ps after the mean arrival at SS. They set the larger skew. The registers on port paths are not affected.

The spare base's grid has M7 straps every 10.8 um, between the M9 straps as well as under them, where hme's has them only under the M9 straps. Its own drop of 2.00% at 81.3 mW leaves the chip 1.00% of the 3% per rail, and hme's share of 0.49%, scaled to the spare base's power, is 0.50%.

The next metal ECO
^^^^^^^^^^^^^^^^^^

A metal revision starts from ``hme_spare_recovery``'s final database and changes only wires and vias of M1 to M4. Its steps, as revision 2 took them:

1. Patch the RTL and the bench as files in ``eco/`` that make applies to copies under ``build/hme_rev2/`` (or a folder of the new revision), and synthesize the copies (``make rev2-synth``) for the reference netlist.
2. Compare that synthesis with the base netlist (``build/hme_spare_recovery/final.v``) around the changed registers, and write the patch by hand (``eco/rev2_metal.txt``): ``use`` lines name the spares, and ``connect`` lines move a pin onto a net, where a net named as INSTANCE/PIN is the base's net on that pin. Take spares from the nearest islands in the spare list, and tap and cut only nets that the base routes on M1 to M4, since every touched net is routed again on M2 to M4.
3. ``make rev2-final`` applies the patch, routes its nets with every other wire held, and splices them into the base DEF. It fails on a net that still has wire above M4, a router violation, an open or a wire above M4.
4. Prove the ECO netlist equal to the new RTL (``make rev2-equiv``), time the patch (``make rev2-patch-paths``), and run sign-off with the frozen table, whose count of rerouted nets must equal the patch's.

Not checked and open
--------------------

For all variants:

- The IR drop was judged with every M9 strap fed, as said above.
- The register-file paths, power and IR rest on typical-only views.
- The DRC deck ran on the sign-off command's sample of the die's windows, not on all of them.
- The timing views are written without the bounds between ``clk`` and ``hclk``, which the model cannot carry. No port path crosses between the clocks in mode func, so no port arc depends on them.
- Chip-level checks (abutment with the hash-table manager, the chip grid's drop and the clock tree's balance) are the integrator's.
