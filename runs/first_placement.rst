First placement of the full RTL
===============================

This is the first run of the complete RTL (all units, four lanes) through synthesis, the scan flop swap, floorplan, pins, power grid and timing-driven global placement, at commit 9cbd618 with ``make place``. Timing is read at the slow corner with ideal clocks and placement parasitics, so it is an estimate. The register files have only a typical view, so every path through them is an estimate too.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 50,438
   * - Synthesized flops
     - 14,878
   * - Placed cells (taps aside)
     - 52,828
   * - Outline
     - 201.96 x 100.98 um
   * - Utilization (cells and macros over the core)
     - 54.7%
   * - Worst setup slack, clk
     - 66.2 ps
   * - Worst setup slack, hclk
     - 56.5 ps
   * - Worst hold slack
     - -7.9 ps
   * - Density overflow at the end of placement
     - 0.099

The first synthesis already gives about 50,000 cells at four lanes, against the 38,000 that the plan estimated, so the clock tree and hold repair will take the placed design past 50,000. The flops by unit show where the count goes:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
   * - ``u_win``
     - 5,204
   * - ``u_lookup``
     - 3,094
   * - ``u_col``
     - 2,079
   * - ``u_extend``
     - 1,626
   * - ``g_row`` (four lanes)
     - 1,376
   * - ``u_cdc``
     - 643
   * - ``u_ins``
     - 392
   * - register-file wrappers
     - 338
   * - others
     - 126

Paths
-----

The worst hclk path is combinational from ``hresetn`` to ``ahb_hrdata[0]``, because bit 0 of the status read depends on ``ctrl_send``, which is gated by the fabric reset. It meets with the 900 ps budgets at both ends, but it is the one port-to-port path of the block::

    900.00  900.00 v input external delay
      5.73  905.73 v hresetn (in)
     43.89  949.62 v _052959_/Y (AO331x2_ASAP7_75t_SL)
     16.57  966.20 ^ rebuffer1755/Y (INVx4_ASAP7_75t_SL)
     15.49  981.69 v rebuffer1758/Y (INVx6_ASAP7_75t_SL)
            983.48   data arrival time
             56.52   slack (MET)

The worst clk path stays inside the window input (``u_win.beat_column[1]`` to ``u_win.beat_row[1]``, 66.2 ps). The hold misses are all port inputs into the window staging (``win_data[26]`` to ``u_win.fill[2266]``, -6.6 ps) and AHB-Lite inputs, which hold repair after the clock tree will fix.

Checks
------

Both modes read with no unconstrained endpoint and no constraint that matches nothing. The macros are legal and fixed, every supply pin is connected, the floorplan check passes all 30 items, the placed netlist is equivalent to the RTL with ``scan_en`` held low, and the early sign-off run passes lock, placement (taps), sdc, constrained and exceptions.

An equivalence run made while ``hme_regs.sv`` was being edited failed on ``ahb_hreadyout``. The netlist was older than the RTL, and the run on a fresh synthesis passed.

Not checked
-----------

No clock tree, hold repair or routing was run, so hold, skew, slew, routing overflow and DRC are not measured. The scan chains are not stitched (each SI is looped to its own QN), and no scan shift simulation was run.
