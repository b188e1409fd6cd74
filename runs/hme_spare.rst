hme_spare: spare cells in hme's base layers
===========================================

``hme_spare`` is hme at revision 1 with spare cells placed after global placement and the scan stitch, and ``hme_spare_recovery`` is its leakage recovery, the base on which revision 2 is made in metal. The RTL, clocks, modes, SDCs, port budgets, macros, outline, pins and grid are hme's. This record covers the spare plan, the layout runs that decided something, and the recorded sign-off of both levels. All runs were on one machine at eight threads, on the working tree before commit 09a0860 for the first four and on the commits named below for the rest. The main lines of both sign-off reports are in ``hme_spare_signoff_report.txt``.

The spare plan
--------------

A metal fix needs a gate of the right kind close to the logic that it changes, since a wire of 25 um adds about 10 ps at SS. We put one island in each tile of a 20 x 20 um grid over the core, so that any cell finds one within about 14 um in a straight line, and made every island the same: two INVx1, two NAND2x1, a NOR2x1, a BUFx2, an AOI22x1, an OAI21x1, an XOR2x1, a TIEHIx1, a TIELOx1 and an SDFHx1, 12 cells and 4.86 um of one row. That mix gives an inversion, a two-input AND or OR in either polarity, an AND-OR or OR-AND term, a parity bit, a buffer for a long net and one state bit, which is what most metal fixes take. The drives are x1, which the synthesis and repair may use too, and every spare is RVT, since the recovery leaves the rest of the logic mostly RVT and the spares then add the least leakage. NAND inputs are tied high and all others low, so that a NAND or NOR can also serve as an inverter with one input left on its tie, and each island has its own tie cells, so that no tie net crosses the core.

The flop is an SDFHx1, the design's scan kind, created after the stitch so that the chains stay hme's (``make spare-scan-sim``: nine chains of hme's lengths, 41 spare flops outside them). A flop takes ``hclk`` where its island's tile holds a tenth or more of the ``hclk`` registers, which is 3 of the 41 tiles, and ``clk`` elsewhere.

Island placement
----------------

The first placement put 50 islands at the tile centres, moved sideways off the macros' 2 um halo. The router left three spacing faults at one pin of ``u_cand1``, where an island stood 2 um from the register file's pin face, and reported them as lying at fixed shapes. Islands then kept 8 um from each pin face, which left 46, and the router left three faults at the same pin, now with an island 3 um under the macro's lowest pin. With the band extended under every macro, 41 islands found a place (the tiles that lie mostly over the macros find none), 492 cells or 0.9% of the placed cells::

    spare cells: 492 in 41 islands, aoi 41, buf 41, flop 41, inv 82, nand 82, nor 41, oai 41, tie_high 41, tie_low 41, xor 41
    reach: half the cells within 8.6 um of an island, 99% within 23.6 um, all within 27.2 um; 168 of 55901 beyond 25 um

The 168 cells beyond 25 um stand between the macros in the north band.

That layout left 21 faults at pins of ``u_cand1``, ``u_cand2`` and ``u_rhbuf0``, although no island was near them. The router had landed the V4 vias to three register-file pins 36 nm inside the macro's edge, 12 nm from the macro's own M4 supply stripe, where hme's layout has them 12 nm outside it. Routing those nets again alone left 13 faults, and so did keeping vias inside pins on M4 and M5. A V4 obstruction over each macro's first 100 nm behind its 24 nm pins keeps those vias outside the edge, and the layout routed with no fault in 7 s. The obstruction is a setting of this grade alone, so the released floorplans are unchanged.

The recovery
------------

Its second pass ended at +19.6 ps, under its 20 ps guard, with no cell of that pass on the failing path: the path slowed through the input load of a swapped cell beside it. The recovery now takes such a pass back whole, which left +20.0 ps and 1,667 cells unswapped in that run. ``make release-def`` passed on all eight released final DEFs with this change and with the recovery leaving dont_touch cells alone, so the released recoveries are as they were.

Spare flops and the tree
------------------------

With the spare flops among the tree builder's sinks, the layout closed and sign-off passed every check but the record (run A below), but the tree's skew at SS rose from hme's 9.4 to 16.1 ps at the clock report behind the tree, and hold repair inserted 2,834 buffers against hme's 1,041. The flops stand in islands away from the logic, and the tree balanced them. They are now taken off their clock while the tree is built and then join a leaf net of their own clock (``flow/spare_clocks.tcl``). In the clock report behind the tree, where hme's latest arrival at SS is 252 ps, joining the leaf net of the nearest register put some of them 100 um from its buffer and 294 ps late, and joining any net of the tree clocked some at 131 ps. Joining the leaf net whose buffer stands nearest gave 284 ps there and 251 ps on the routed wires, 16 ps after the mean, with 997 hold buffers. The west of the core has few free-running registers, so the latest spare flops are there.

.. list-table::
   :header-rows: 1

   * - Run (commit)
     - Setup SS
     - Hold FF
     - Cells placed
     - Cell area
     - Hold buffers
     - Power TT
   * - A: spare flops in the tree (09a0860)
     - +45.3 ps
     - +7.4 ps
     - 58,941
     - 9,508 um2
     - 2,834
     - 80.03 mW
   * - B: spare flops on leaf nets (e42fcbe, recorded)
     - +36.9 ps
     - +7.0 ps
     - 56,393
     - 9,316 um2
     - 997
     - 79.61 mW

Both are sign-off's figures on the closed layout. One sign-off of run B failed LVS on a GDS left from an earlier layout, since the sign-off target did not yet depend on the GDS; it now does.

Recorded sign-off
-----------------

``make spare-signoff-run RECORD=--record`` and ``make spare-recovery-run RECORD=--record`` on the tree of commit 5f55702 gave SIGNOFF PASS for both levels (28 and 29 checks passed), and their figures are in ``runs/signoff.csv``. Against hme's release figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - hme
     - hme_spare
   * - Setup at SS in func (after recovery)
     - +34.5 ps (+25.7 ps)
     - +36.9 ps (+26.3 ps)
   * - Hold at FF (after recovery)
     - +6.9 ps
     - +7.0 ps (+7.0 ps)
   * - Scan shift at 200 MHz, setup at SS
     - +1,908 ps
     - +1,979 ps
   * - Cells synthesized; placed
     - 49,798; 55,742
     - 49,798; 56,393
   * - Cell area; utilization
     - 9,258 um2; 56.5%
     - 9,316 um2; 56.8%
   * - ``clk`` insertion, mean at SS (final clock report); skew at SS
     - 236.2 ps; 11.2 ps
     - 234.8 ps; 23.5 ps
   * - Port registers against the mean arrival, worst at any corner
     - 4.9 ps
     - 10.8 ps
   * - Worst clock-pin slew by sign-off
     - 34.8 ps
     - 54.6 ps, at a spare flop
   * - Power at TT with the workload (after recovery)
     - 79.44 mW (79.29 mW)
     - 79.61 mW (79.46 mW)
   * - Static IR drop, worst rail (after recovery)
     - 2.507%
     - 2.511% (2.510%)
   * - Vt mix after recovery (SLVT, LVT, RVT)
     - 1.2%, 4.5%, 94.3%
     - 1.2%, 4.6%, 94.2% (2.9%, 6.9%, 90.1% before)
   * - Standard-cell leakage at SS, before and after recovery
     - 241 and 165 uW
     - 238 and 166 uW

The spares cost 58 um2 of cells (0.6%), 651 placed cells with their ties and the flops' clock wires, 0.17 mW at TT and 1 uW of leakage after recovery. The clock skew and the slowest clock pin are the spare flops', and the registers on port paths stay within 10.8 ps of the mean, far inside 44.45 ps. ``make spare-critical-paths`` lists the same kind of paths as hme's: column-hash and row-hash setup endpoints from +36.9 ps, and scan hold endpoints between neighbouring flops from +7.0 ps.

What failed or is open
----------------------

- The static drop on VSS is 2.511% (2.510% after recovery) at ``u_colst0``, where hme reads 2.507%, against the grade's own bar of hme's 2.51%. Sign-off's 3% passes. The release run of release 1.4 gave the same figures. ``make macro-neighbourhood`` and ``make spare-macro-neighbourhood`` on that run's build compare the standard cells around the macro by the layout tool's own power estimate at TT with its default activity (not sign-off's workload): within 5 um of ``u_colst0``, hme has 18 hold buffers drawing 18.2 uW and hme_spare 43 drawing 73.9 uW, of 1,382.8 and 1,458.0 uW for all the cells there, while the 12 spare cells within 10 um draw 1.4 uW. The difference is the hold chains of the five shared read-address nets ``raddr_in[0]`` to ``raddr_in[4]``: in hme their last stages stand about 17.5 um east of the macro, where the nets branch to ``u_colst1``, and draw 3.7 to 3.8 uW each; in hme_spare the last stages that drive ``u_colst0``, ``u_colst1`` and ``u_rhbuf1`` stand at ``u_colst0``'s pin face, 2.7 to 3.8 um from it, and draw 6.3 to 8.6 uW each. The spare cells themselves add almost nothing there; the hold repair placed those chains elsewhere on the changed placement. No fix was tried: the layout is released in release 1.4 as it is, and both rows stand in ``signoff/pending``.
- The spare flops' late clock (up to 16 ps after the mean) is timed only while they are unused. A patch that uses one must time it.
- One run was spoilt by two makes of this grade at different thread counts writing the same build folder, and its results were thrown away. A stage's hash includes the thread count, so they rebuilt each other's stages.
