Laugharne-HME specification
===========================

Laugharne-HME is the hash block-matching engine of one encoder core. It hashes every 8x8 position of a 64x64 luma CTU, sends the non-flat ones to the hash-table manager for insertion, looks up the aligned 8x8 blocks, keeps the candidates whose check matches, and promotes vectors that hold over whole 16x16, 32x32 and 64x64 blocks. It is one flat ASAP7 macro with a core clock of 1.125 GHz (889 ps) and eight SRAM macros. What can be seen at the ports and registers is given in the interface page (Laugharne-HME interface); this page says how the engine is built.

Sizing
------

The engine has LANES = 4 hash lanes. A lane hashes one row, one position per cycle, so a CTU takes 64 steps for each group of four rows, 64 * 72 / 4 = 1,152 cycles. At 1.125 GHz that is 977,000 CTUs per second, about twice the 480,000 that an 8K60 stream needs (7680 x 4320 / 4096 x 60).

Four lanes is the size that the memory map and the insert beat serve. Three lanes would need rows 1 to 3 of a group that the previous group has already overwritten in the row-hash buffer, and five or six would read 160 or 192 bits of old row hashes from 128 bits of read port and make more positions per step than a four-entry insert beat carries. So LANES is fixed at four, and the cell count of the first synthesis is recorded in the run table against the 50,000-cell estimate.

Hash choices
------------

The row hash uses B = 33. Its multiply is a shift and an add, so the rolling update fits in one cycle as a three-input add::

   RH(x+1) = RH(x) + (RH(x) << 5) + A(x)
   A(x)    = s(x+8) - s(x) * B^8          B^8 = 0x747C7101

The addend is computed from the staged samples in four pipeline stages outside the loop. At step x the lane takes s(x+7) and s(x-1) and forms A(x-1) = s(x+7) - s(x-1) * B^8, with B^8 split at bit 18 into two sums of five signed shifted terms. RH(0) takes four stages too: pairs s(2i) * 33 + s(2i+1), then two multiplies by 33^2 = 1089 = 2^10 + 2^6 + 1. It is loaded into the loop register at x = 0. The loop register has its own clock gate, opened only by a valid step while the pipeline advances, and no reset. We rejected B = 257, because its rows 32,0,0,32,0,32,32,0 and 0,32,32,0,32,0,0,32 hash alike (0xE381C080), so blocks that differ only in such rows would collide in key and check. The reference model's collision search (``model/collision.py``) confirms this. Over every reordering of two-valued rows of eight samples it finds 1,920 colliding pairs with B = 257, the one above among them, and none with B = 33. Rows of more levels can still collide with B = 33 (0,4,5,6,1,8,3,5 and its rotation 4,5,6,1,8,3,5,0 both hash to 0x40000000), but no two reorderings whose samples differ by 6 or less at every position do, against a difference of 2 for B = 257.

The block hash uses C = 0x2C9277B5. It is odd, so every power of C is odd and no row drops out, and C = 5 mod 8, so C - 1 has only two factors of two. A two-term C = 2^k + 1 would leave the low k bits of BH equal to the plain sum of the row hashes, and the check would then not see the order of the rows. With this C only the lowest two bits of the check ignore row order, and only the lowest five ignore sample order within a row. The same script swaps two samples or two rows of 100,000 random blocks each. A sample swap changed the key in 99.38% of blocks and the check in all of them. A row swap changed the key in 99.999% and the check in 99.992%. The key stays the same only for swaps near the end of the bottom row, whose change is too small to reach bit 16, and the check catches those.

The column hash is rolled down the rows of each column x::

   BH(x, y) = (BH(x, y-1) - RH(x, y-1) * C^7) * C + RH(x, y+7)

with RH of rows before 0 taken as 0, so that no row of the previous CTU enters a block hash. The hardware rolls with the equivalent form BH(x, y) = BH(x, y-1) * C - RH(x, y-1) * C^8 + RH(x, y+7), with C^8 = 0x4306E161, and splits every constant multiply into sums of at most six shifted terms, two stages a row. The multiplies by C and C^7 are by constants and sit in pipelined stages, not in a loop, because the state of column x is read back only 64 steps later.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Window input and staging
     - ``hme_win_in``
     - Accepts beats, counts them against ``win_first``, holds the rows of the group being hashed, the next group's rows and the last row of the previous group
   * - Sequencer
     - ``hme_seq``
     - Group and position counters, CTU tag and control, the step valid bit and the registered advance enable
   * - Row hash (one per lane)
     - ``hme_row_hash``
     - Addend pipeline, initial hash, the one-cycle rolling loop and the row-constant and row-identical flags
   * - Column hash
     - ``hme_col_hash``
     - Reads the outgoing row hashes and the column state, rolls four rows per step, writes both back, and forms the flat flags
   * - Flat filter and insert
     - ``hme_insert``
     - Drops flat and out-of-CTU positions, packs the insert beat and ends in the insert skid buffer
   * - Lookup and verify
     - ``hme_lookup``
     - Request queue and skid buffer, table of outstanding requests, response handling, candidate writes and counts, slot ownership
   * - Match extension
     - ``hme_extend``
     - Reads a finished CTU's candidates, promotes and merges, and ends in the match skid buffer
   * - Registers
     - ``hme_regs``
     - AHB-Lite subordinate and the register file
   * - Crossing
     - ``hme_cdc``
     - Control to the core, status, errors and counters back to the fabric
   * - Wrappers
     - ``hme_cg``, ``hme_sync``, ``hme_rf_128x64``, ``hme_rf_32x46``
     - Clock gate, synchronizer, SRAM macros with strobe-gated clocks and registered read data

Every step carries a valid bit from the sequencer to the outputs. When the staging holds no complete step, the sequencer sends an empty step, which writes no macro, moves no row-hash loop and makes no entry. So the last steps of a CTU leave even when the window input pauses.

Only output backpressure stops the hashing pipeline. The sequencer holds one registered advance enable, which is low in a cycle when the insert skid buffer or the request queue reports too little room for the steps already in flight. The same enable opens the pipeline's clock gates and qualifies the macro strobes, so a stalled pipeline holds every stage. While the core is in reset every clock gate is held open, so that the synchronous reset reaches every gated flop.

Each output stream ends in a two-entry skid buffer. The output register takes a new beat in the same cycle as the ready input takes the old one, so a stream runs at one beat per cycle and never drops or repeats an entry.

Unit boundaries
^^^^^^^^^^^^^^^

The front end (window input to insert) and the back end (lookup, extension and registers) meet at these signals, all on ``clk`` unless named otherwise. ``core_rst`` is the core's synchronous reset, active high, from the reset tree in ``hme``. ``fab_rst`` is ``!hresetn``.

.. list-table:: Front end to ``hme_lookup``
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``lk_valid``
     - 1
     - One aligned position to look up this cycle
   * - ``lk_key``, ``lk_check``, ``lk_block``, ``lk_tag``
     - 16, 16, 6, 3
     - Its key, check, block index and CTU tag
   * - ``lk_end``, ``lk_end_tag``
     - 1, 3
     - CTU ``lk_end_tag`` has no more lookups; once per CTU, in the cycle of its last ``lk_valid`` or later
   * - ``lk_room``
     - 1 (to the front end)
     - The request queue can take at least 16 more ``lk_valid`` pulses
   * - ``ctu_start``, ``ctu_start_tag``
     - 1, 3
     - Beat 0 of CTU ``ctu_start_tag`` is accepted; its slot is ``ctu_start_tag[0]``
   * - ``slot_busy``
     - 2 (to the front end)
     - The slot is held by a CTU whose marked match entry has not been sent. Beat 0 of a CTU waits while its slot is busy.

.. list-table:: ``hme_lookup`` to ``hme_extend``
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``ext_ready``, ``ext_ready_tag``
     - 1, 3
     - CTU ``ext_ready_tag`` has had its ``lk_end`` and all its requests retired; its candidates are final. Pulses come in CTU order.
   * - ``cand_count``
     - 384
     - Kept candidates of each block, 3 bits at [3 * (slot * 64 + block) +: 3]
   * - ``ext_done``, ``ext_done_tag``
     - 1, 3 (from the extension)
     - The marked match entry of CTU ``ext_done_tag`` has been sent, so its slot is free

The candidate banks ``u_cand0`` to ``u_cand3`` are instantiated in ``hme``. ``hme_lookup`` drives their write ports (``cand_wen[3:0]``, one shared ``cand_waddr[6:0]`` and ``cand_wdata[63:0]``) and ``hme_extend`` their read ports (one shared ``cand_ren`` and ``cand_raddr[6:0]``, and ``cand_rdata0`` to ``cand_rdata3``). The bank of block (bx, by) is (by mod 2) * 2 + (bx mod 2), and its address is {slot, quad, candidate slot} with quad = (by / 2) * 4 + bx / 2. A bank word holds vy in [27:14] and vx in [13:0].

.. list-table:: Core events to ``hme_cdc``
   :header-rows: 1

   * - Signal
     - Width
     - From
     - Meaning
   * - ``ev_insert``
     - 3
     - ``hme_insert``
     - Valid entries in an insert beat taken this cycle
   * - ``ev_flat``
     - 3
     - front end
     - In-CTU positions dropped as flat this cycle
   * - ``ev_request``, ``ev_verified``
     - 1, 1
     - ``hme_lookup``
     - A request taken; a candidate kept
   * - ``ev_ctu``, ``ev_match``
     - 1, 1
     - ``hme_extend``
     - A marked entry taken; a non-empty entry taken
   * - ``err_frame``
     - 1
     - ``hme_win_in``
     - Framing error
   * - ``err_extra``, ``err_skip``, ``err_stale``, ``err_orphan``, ``err_timeout``
     - 1 each
     - ``hme_lookup``
     - Response errors
   * - ``core_busy``
     - 1
     - ``hme``
     - A slot is busy

``hme_cdc`` gives the core ``cfg_valid`` (a control value has arrived since the core reset), ``cfg_enable``, ``cfg_filter`` and ``cfg_lookup``. On the fabric side it takes ``ctrl_value[2:0]`` and ``ctrl_send`` from ``hme_regs`` and gives back ``ctrl_pending``, ``stat_core_ready``, ``stat_core_busy``, ``err_set[5:0]`` (a pulse per bit to set in ERR) and the six counter copies ``cnt_ctus``, ``cnt_inserts``, ``cnt_flats``, ``cnt_requests``, ``cnt_verified`` and ``cnt_matches``.

Memories
--------

All eight macros are the platform's fakeregfile register files, 1R1W with separate read and write clocks. Each sits in a wrapper that gates each clock pin with its own strobe and registers the read data before any logic, so a read issued in cycle t gives data after the edge that ends cycle t+1.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Address
     - Word
   * - ``u_rhbuf0``, ``u_rhbuf1``
     - fakeregfile_128x64
     - {group parity, x}
     - Row hashes of lanes 0 and 1 (``u_rhbuf0``) and lanes 2 and 3 (``u_rhbuf1``), lane 2k in [31:0]
   * - ``u_colst0``, ``u_colst1``
     - fakeregfile_32x46
     - x mod 32, with ``u_colst0`` for x < 32 and ``u_colst1`` for the rest
     - BH in [31:0], then the constant flags of the last seven rows in [38:32] and their identical flags in [45:39]
   * - ``u_cand0`` to ``u_cand3``
     - fakeregfile_128x64
     - {slot, quad, candidate slot}
     - One candidate vector

In group g the row-hash buffer is read at {g mod 2, x} for the row hashes of group g-2, the rows that leave the column window, and group g's row hashes are written back to the same address a few cycles later. Groups 0 and 1 take the leaving rows as 0. The column state of x is read in one step and written back a fixed number of cycles later, well inside the 64 steps before it is read again. The candidate banks are never cleared: a slot's counts are cleared when a CTU takes the slot, and only counted words are read.

Resets
------

Only control state has a reset: valid bits, counters, tags, state machines, configuration and status. Data registers (samples, the hash pipeline, SRAM read data, skid-buffer data, the outstanding checks) have none. Each reset costs a gate in front of an ASAP7 scan flop, which has no reset pin, and resetting the data registers as well would add 8,000 to 11,000 cells.

``rst_n`` is sampled through a two-flop synchronizer and a two-stage registered tree, and the result, ``core_rst``, is a synchronous reset. ``hresetn`` is used directly as the fabric side's synchronous reset. The five stream handshake outputs (``win_ready``, ``rsp_ready``, ``ins_valid``, ``req_valid`` and ``mat_valid``) are gated with ``core_rst``, so they are low from the edge at which the registers take the reset, and at the one before it. A reset of either domain alone is supported, as the interface page states.

Clock crossings
---------------

Control crosses from ``hclk`` to ``clk`` by a four-phase handshake with a held bus. The fabric side loads the bus only when its request and the synchronized acknowledge are both low, raises the request, and drops it when the acknowledge arrives. The core captures the bus when the synchronized request rises, sets ``cfg_valid`` and raises the acknowledge. A core reset clears ``cfg_valid``; its inverse, "control needed", is synchronized into ``hclk``, and the fabric side starts a fresh transfer whenever it is idle and the core needs control. So a core reset too short for any ``hclk`` edge to see is still followed by a resend. A fabric reset drops the request and marks the reset value of CTRL for sending once the handshake is idle. That transfer can only start after ``hresetn`` rises, so the core also clears ``cfg_enable`` when the synchronized flush arrives and keeps it clear until the next capture. A reset of any length then stops new windows within six ``clk`` edges of its first ``hclk`` edge, and the CTU in progress keeps the FILTER and LOOKUP that the window input took at its beat 0.

A synchronizer passes a level in two or three edges of its clock, so the core captures the bus and raises the acknowledge at most four ``clk`` cycles (3.6 ns) after the request rises. The request is then high for at most five ``hclk`` cycles, and the next transfer can start at most ten ``hclk`` cycles after the last one started. A CTRL write starts its transfer two ``hclk`` cycles after its data phase when the handshake is idle, and otherwise waits for the transfer in flight, so the core holds the value within 12 ``hclk`` cycles and STATUS.PENDING reads 0 within 15. After a core reset, the worst case is a capture in the last cycle of the reset, which the reset discards. The next transfer starts at most ten ``hclk`` cycles after that one, so the core holds CTRL within 11 ``hclk`` cycles after it leaves reset.

Status, errors and counters come back by a second four-phase handshake that runs continuously. Each time the core sees the request rise it copies the counters and status into a held bus and moves its sticky error bits into it, clearing them there. The fabric side copies the bus when the acknowledge arrives and ORs the error bits into ERR. One round takes about four cycles of each clock.

Every crossing path is bounded in the constraints by a maximum delay of one destination period, and every synchronizer has two stages.

Test
----

Every flop is a scan flop (SDFH, which has only QN, so chains invert). There are eight chains on ``clk`` and one on ``hclk``, stitched in placement order after global placement. Every clock gate is an ICG whose SE pin is ``scan_en``. A reset is needed after scan before normal use. The SRAMs are not in the chains.

Pipeline
--------

A step is held in the lane rows of the staging at stage 0. The table gives where each part of a step sits, counted in cycles of an advancing pipeline.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 0
     - Staged lane rows, rotated by one sample per step so that s(x+i) sits at a fixed place
   * - 1 to 4
     - Addend A(x-1), the initial hash RH(0) and the row flags
   * - 3
     - Row-hash buffer and column-state reads issued
   * - 5
     - Row-hash loop register; row-hash buffer write
   * - 6 to 14
     - Column roll over four rows, two stages a row, and the flat flags
   * - 15
     - Column-state write-back; ``lk_valid`` and ``lk_end`` registers
   * - 16
     - Insert skid-buffer output register (``ins_valid``)

The window input holds a 36-beat group buffer, and a group starts only when its four rows are complete, so the input runs at most one group ahead of the hashing. With an idle pipeline, the first insert or lookup of a group leaves about 18 cycles after the group's last beat is accepted. ``lk_end`` comes with the CTU's last step (group 17, x = 63). ``win_ready`` is a port register, so the checks before beat 0 (ENABLE and the slot) use values one cycle old, while FILTER and LOOKUP are sampled in the cycle that accepts beat 0. The advance enable is the registered AND of the insert skid buffer's room and ``lk_room``.

The row-hash buffer and the column state run on the column hash's gated clock, with the step valid bits as their strobes, so that a stall holds the read data registers in the wrappers as well as the pipeline.

Lookup and extension
--------------------

The request queue holds 32 requests, and ``lk_room`` stays high while at most 16 are used. A request leaves the queue only while fewer than 32 requests are outstanding. A request enters the outstanding table one cycle after it is taken, and each response beat carries the count of requests taken before it, so a request taken while a beat waits behind a skip is not outstanding for that beat. After a skip the handled beat stays in place, and up to two following beats wait in a hold pair while ``rsp_ready`` is low for one cycle. The timeout count runs only while a request is outstanding and restarts only when a request is retired, whether by its last beat, a skip or the timeout itself, so beats that retire nothing cannot hold the oldest request. It stops at 4,096, and the oldest request is then retired unless the beat handled in that cycle retires it.

Candidate writes and count updates are registered one cycle after the keep decision, and ``ext_ready`` is registered too, so the extension always reads after the last write. Every candidate counts towards the limit of four, kept or not. The extension takes CTUs in order, reading a quad's candidate slots only up to the largest count among its four blocks. Within a CTU it sends each quad's 8x8 entries, then the quadrant's 16x16 entries, and last the 32x32 and 64x64 entries. A CTU with no candidate takes about 120 cycles from ``ext_ready`` to its marked entry, a typical one 130 to 270, and one with all 256 candidate slots full about 440, all well inside the 1,152 cycles of a CTU.

Floorplan
---------

The first synthesis of the full RTL has 50,438 cells and 14,878 flops, about 8,700 um2 of standard cells after the scan flop swap, and the eight macros take 1,890 um2. At the 54% starting utilization this needs a core of about 19,700 um2, so the die is 201.96 x 100.98 um, a 2:1 rectangle, with a 1.08 um margin round the core. The outline script derives these numbers from the scan netlist's area each time it runs (run ``first_placement``).

The macros stand along the north edge, flush with the top of the core. West to east they are the row-hash pair, the column-state pair and the candidate banks as two pairs. The two macros of a pair face each other across a 20 um channel, the west one mirrored (MY) so that its pin face looks east and the east one in R0 with its pins to the west, so each pin face looks at its logic. Each macro has a 2 um halo with a hard placement blockage over it.

All 427 wide-interface pins are on the south edge on M5 and M7, in the hash-table manager's order from west to east: the window input, insert, request, response and match groups, each with its handshake pins first and then its data from bit 0 upwards. AHB-Lite, the clocks, the resets and scan are on the west edge on M4 and M6. Signals route on M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 straps at 21.6 um, and M8 and M9 straps at 10.8 and 21.6 um as the block's power pins.

Clocks
------

``clk`` enters at the middle of the west edge and is carried by a buffered trunk to the centre of the block, where its tree is rooted. The tree builder balances every gated subtree together in one run, because gated branches built one at a time were measured at 84 ps of skew on ASAP7. The macros' clock pins sit behind the wrappers' clock gates and so hang on the register tree. Registers on port paths must reach within 44 ps (5% of the period) of the mean arrival at every corner, which a script checks right after the tree is built. ``hclk`` has a small tree of its own in the west.

Repair margins
--------------

Repair keeps 10 ps of setup and 5 ps of hold in hand after placement, and 5 ps of each on the global routes, so that extraction does not eat the last picoseconds. The register files' hold times come from a typical-only view, so their inputs get 25 ps more hold than the rest on the global routes. Extraction read some of them up to 18 ps worse than the global-route estimate, and the extra margin leaves at least 10 ps at sign-off (29.7 ps at FF on the release layout). The routed ECO counts a register-file input with less than 12 ps of hold on extracted wires as a miss.

Leakage recovery
----------------

The chip's idle budget allows the block at most 25% SLVT and asks for at least 35% RVT among its placed standard cells, tap and fill cells aside. Synthesis and repair take RVT first and a faster flavour only where timing needs it, so the closed design already lies well inside the budget. The recovery ECO still moves every cell that has the room to a slower flavour, because leakage at the slow corner is several times that at the typical one.

The ECO works on a copy of the closed, routed database and only exchanges a cell for the same footprint in the next slower flavour (SLVT to LVT, LVT to RVT). Clock buffers, clock inverters and clock gates keep their flavour, since a slower clock cell would move the port registers' arrival (review finding R10). A pass takes every other cell whose worst setup slack over both modes is at least 60 ps, most slack first, and times the design again. Where a path then falls below a guard of 20 ps, or below the closed design's worst slack if that is smaller, the cells of this pass on it get their old flavour back and are not tried again. A second pass can take a cell from LVT on to RVT. Before it writes the database, the script checks that hold, slew and load limits are no worse than at the start and that no register's clock arrival moved by more than 1 ps, and it lists the cells that it may swap and those that it swapped.

No cell moves and no wire changes, so the ECO needs no routing. Its sign-off configuration freezes the ports, logic, clock tree, placement, pins, outline and every metal and via layer of the closed design, and holds the result to the same limits.

RTL freeze
----------

The RTL was frozen at commit 186790f and mended at commit 4943f80 for three faults at the ports (the run record of the port faults). That RTL passes the testbench, coverage, the mutant bars and the scan shift simulation, and the whole routed sign-off runs from commit b001d34 on were made on it. The outline that 54% gives from its synthesis (49,798 cells, about 8,700 um2 after the scan flop swap, with 1,890 um2 of macros) is fixed: a die of 201.96 x 100.98 um (20,394 um2) around a core of 199.80 x 98.82 um. From here on an RTL change needs a reason from a sign-off report, a review finding or a failing test.

Speed grade hme_fast
--------------------

``hme_fast`` is the same block with ``clk`` at 1.2 GHz (833 ps) at the same SS corner. The RTL, the macros, the outline, the pins, the M8 and M9 power pins, the modes, the uncertainties and scan shift at 200 MHz are those of hme, so the faster grade drops into the same place in the chip. The port budgets keep their absolute figures (356, 444 and 900 ps outside the block), so the block's own share of each ``clk`` port path loses the 56 ps that the period loses. After the 27 ps of uncertainty, 450 ps are left inside for the hash-table manager's interfaces and 362 ps for ``mat_ready`` and the match stream. At four lanes a CTU still takes 1,152 cycles, which is 1,042,000 CTUs per second.

The faster grade has its own design file (``hme_fast.json``), functional SDC (``constraints/hme_fast/func.sdc``), settings (``flow/hme_fast/settings.tcl``, read after the shared ones) and outline (``flow/hme_outline.tcl``, hme's released outline, which hme_lp takes too). It builds into ``build/hme_fast/`` with ``make fast-TARGET`` and shares the shift-mode SDC. Its outline is the released one, not sized again from its own netlist, and the pins are placed from it by the same script, so they land exactly where hme's do (review finding R17). Release 1.0 must still rebuild bit for bit, so the shared scripts change only where hme's build comes out identical, and ``make signoff`` checks that the final DEFs of hme and its recovery keep the SHA-256 of the release (``runs/release_1.0.sha256``, review finding R20).

Timing
^^^^^^

Timed at 833 ps on its own extracted wires, the released layout of hme misses at 60 endpoints, by up to 28 ps (the faster grade's run record). Fourteen are in the column hash, in the roll adders and in the first product behind the row-hash registers, where three hold buffers for the row-hash buffer's write data sit on the shared branch. Five are in the initial hash of the row hash, outside its loop. The other 41 start at ``mat_ready``, whose buffer tree reaches the load enables of the match skid buffer.

The faster grade closes all of them in the flow, with the same RTL. Synthesis and repair aim at 833 ps and take faster flavours where they need them. Each register-file input gets a buffer of its own ahead of repair, so hold repair pads only the short net between that buffer and the macro and never a branch that other logic shares. The row-hash loop stays one cycle. Since no endpoint was left negative at global route, none of the RTL changes that the plan allowed (a third column-roll stage, a stage in the initial hash or the addend pipeline, a match skid buffer on a registered ready) was made.

Port registers must reach within 41.6 ps of the mean clock arrival, which is 5% of 833 ps rounded down (review finding R21).

Power grid
^^^^^^^^^^

Release 1.0 leaves the chip's grid and bumps 0.49% of the 3% per rail, at its 79.4 mW. Their share of the drop grows in proportion to the power, to about 0.52% at the faster grade's, so the block's own static drop is held to 2.48% and not to the 3% limit (review finding R19). The faster grade therefore has twice the M7 straps, every 10.8 um between the M9 straps as well as under them, while the M8 and M9 straps and pins stay as they are. The M7 straps carry the current from M8 down to the M6 mesh. ``make grid-drop GRID_DB=build/hme/final.odb`` reads 2.37% on VDD and 3.03% on VSS at 102 mW with hme's grid, by the layout tool's own analysis at the slow corner, and ``make fast-grid-drop`` on the same database reads 1.72% and 2.20% with the faster grade's grid at 109 mW.

Compact derivative hme_compact
------------------------------

``hme_compact`` is hme in a smaller outline: the same RTL, design data, clocks, modes, uncertainties, port budgets, macros and pin order, with the die at 180.36 x 90.18 um (16,265 um2, 79.8% of hme's 20,394 um2). The core is 178.20 x 88.02 um inside the same 1.08 um margin, which is 163 row pairs and 835 four-site steps, so both lie on hme's grids. Each encoder core has one engine, and release 1.0 routes on 17% of the tracks at 56.5% final utilization, so the chip can have a fifth of the block back four times over. The derivative uses hme's SDCs, since the clock and the ports are hme's.

It has its own design file (``hme_compact.json``), settings (``flow/hme_compact/settings.tcl``), outline (``flow/hme_compact/floorplan_plan.tcl``) and sign-off configurations, and it builds into ``build/hme_compact/`` with ``make compact-TARGET`` (review finding R28). The outline is a fixed input. The shared scripts changed only where hme and hme_fast rebuild with their released final DEFs, which ``make release-def`` checks for releases 1.0 and 1.1.

.. list-table::
   :header-rows: 1

   * - Item
     - hme
     - hme_compact
   * - Die, core
     - 20,394 um2; 19,744 um2
     - 16,265 um2; 15,685 um2
   * - Cells and macros over the core, placed (final)
     - 54.9% (56.5%)
     - 69.0% (71.3%)
   * - Macro row: four pairs, their channels and halos
     - 41.5 um of the core width to spare
     - 19.9 um to spare with 20 um channels; channels of 20, 14.5, 20 and 20 um
   * - Logic area below the macro row
     - 199.8 x 63.2 um
     - 178.2 x 52.4 um

Macros
^^^^^^

The four pairs keep hme's order and orientation, west to east the row-hash buffers, the column state and the two candidate pairs, each pair facing across its channel. A channel is sized from the signal pins on its two macro faces: 20 um for the 420 of a 128x64 pair, as in hme, and 14.5 um for the 304 of the column-state pair (review finding R27). The 41.4 um left go to the five gaps between and beside the pairs, 8.28 um each.

Pins
^^^^

The hash-table manager abuts the south edge with no channel, so the 361 pins that face it (window input, insert, request and response groups) keep hme's places and layers, from 4.236 to 167.772 um, and the same manager abuts the derivative unchanged (review finding R23). The 66 match pins, which go on to mode decision, take the rest of the edge in their order, from ``mat_valid`` at 168.208 um to ``mat_data[63]`` at 179.004 um, about 0.166 um apart and alternating M7 and M5, so that same-layer neighbours stand at least five tracks apart. The west pins keep hme's order and layers on the shorter edge, spread below the macro row at 0.436 um, with ``clk`` at hme's place in the order (41.676 um up the edge).

Unit regions
^^^^^^^^^^^^

Synthesis keeps the names of registers, clock gates and macros only, so every other cell is given to the unit whose named cells it feeds by the fewest stages, or failing that to the unit that feeds it (``flow/unit_regions.py``). The logic is heavy at the west end, and at hme's split the west half of the smaller core would run at about 98% (review finding R22), so each unit has a region of the plan, sized from its placed area and drawn from the data flow:

.. list-table::
   :header-rows: 1

   * - Unit
     - Synthesized area (um2)
     - Placed area (um2)
     - Region (um, die corners)
     - Placed area over the region's free area
   * - Window staging ``u_win``
     - 2,089
     - 2,462
     - (1.08, 2.16)-(34, 46) and (34, 5.4)-(74, 44)
     - 82%
   * - Lookup ``u_lookup`` with the candidate banks' wrappers
     - 1,654
     - 1,893
     - (108, 5.4)-(179.28, 44) and (122, 2.16)-(179.28, 5.4)
     - 64%
   * - Column hash ``u_col`` with the column state and the sequencer
     - 1,222
     - 1,389
     - (52.3, 44)-(87, 89.1) and (74, 19)-(108, 44)
     - 68%
   * - Extension ``u_extend``
     - 1,105
     - 1,223
     - (87, 44)-(179.28, 89.1)
     - 51%
   * - Row-hash lanes ``g_row`` with the row-hash buffers
     - 997
     - 1,107
     - (1.08, 46)-(34, 89.1) and (34, 44)-(52.3, 89.1)
     - 81%
   * - Crossing ``u_cdc`` with the registers
     - 336
     - 382
     - (74, 5.4)-(108, 19)
     - 83%
   * - Insert output ``u_ins``
     - 203
     - 231
     - (34, 2.16)-(122, 5.4)
     - 81%

The placed areas are those of the scan netlist at global placement, and the free area of a region leaves out the macros and their halos. The column hash reaches under the first candidate pair. As fences, these regions cost setup slack (the derivative's run record): the placer keeps every other cell, its own buffers among them, out of all regions. The derivative therefore places without fences, and its placement is judged against the regions. With no fences the placer put 72% into the west half and 69% into the east, and every region lies between 68% and 74%.

Power grid
^^^^^^^^^^

With release 1.0's current over 16,265 um2 instead of 20,394 um2, the chip's share of the drop above the block is about 0.49% x 1.254 = 0.61%, so the derivative's own static drop is held to 2.38%, or to 3% less 0.61% times its power over 79.4 mW where its power at TT is higher (review finding R24). The M8 and M9 straps and pins keep hme's pitch and offset from the south-west corner. Below them the derivative has the faster grade's M7 straps at 10.8 um and M5 straps at 2.7 um, half hme's pitch, so the rails reach the mesh at twice as many points. The grid was chosen with the layout tool's own analysis and confirmed by sign-off (the derivative's run record). Sign-off's worst drop lies at the column-state macros, whose 1.5 mW the layout tool does not see.

Port registers must reach within 44.45 ps of the mean clock arrival, as in hme (review finding R29).


Low-power grade hme_lp
----------------------

``hme_lp`` is hme with the clocks of its held registers gated. It has hme's RTL, design data, clocks, modes, uncertainties, port budgets, macros, outline, pins and power grid, so it takes hme's place in the chip, and its power at TT with the testbench's workload must be at most 73.5 mW by sign-off, 7.4% below hme's 79.4 mW. In hme, 4,666 registers on the free-running clock hold their value through a multiplexer that feeds their own output back, and their enables load in a median 0.3% of cycles, yet their clock pins toggle in every cycle.

Synthesis turns those enables into the kit's clock gate with a test enable (``ICGx3_ASAP7_75t_R``), from 4 to 16 register bits a gate. A gate is meant to drive its registers directly, with no buffer below it, and ICGx3 keeps the slew at 16 clock pins near 35 ps at TT, where an ICGx1 would pass the 60 ps clock slew limit of sign-off (review finding R30). Where a gate's registers lie far apart the tree builder still puts a buffer or two below it: 13 of the 323 gates have them in the closed layout, for registers spread over up to 40 um. The layout resizes gates and changes their flavour as it does other clock cells (in the closed layout 178 of the 323 are still ICGx3, most of them now LVT, 31 are ICGx1 or ICGx2 and 114 are stronger), and the clock report behind the tree lists the worst slew below every gate at SS, TT and FF. Every gate's test enable joins the ``scan_en`` tree after synthesis, so in mode ``shift`` every register is clocked and all nine chains shift at 200 MHz.

Not every enable gets a gate:

.. list-table::
   :header-rows: 1

   * - Registers
     - Why they keep their multiplexer
   * - Output registers of the insert, request and match skid buffers, the insert skid entry, and their valid flags
     - They load under ``ins_ready``, ``req_ready`` and ``mat_ready`` in the same cycle. Below a gate the enable would arrive one gate delay early and need the gate's longer setup, about 100 ps at SS, and ``mat_ready`` into the match skid would go from +43.7 ps to about -55 ps (review finding R32).
   * - Enables shared by fewer than four bits, such as the 128 three-bit ``kept`` entries of lookup
     - A gate's own clock pin costs about as much as three registers' clock pins.
   * - Registers behind the RTL's clock gates
     - No register goes behind two gates in series.

The row-hash and column-hash datapath registers have no enable and stay as they are, as do the RTL's own gates. Synthesis gets a clock-gating setup margin of 100 ps for the tree below a gate, which ideal clocks leave out, and enable timing is judged with propagated clocks after the tree. Registers keep their RTL names, so the sign-off RTL check pairs them. The project's equivalence of the placed netlist reads the inserted gates as enables, as sign-off's does (review finding R37).

Behind the gates the tree drives fewer loads, and every tree buffer toggles in every cycle, so the grade gives the tree builder BUFx4 and BUFx8 only, without hme's BUFx12f leaves. The trunk and the root of each subtree stay BUFx12f. That is 15 ps more insertion at SS for 0.65 mW less at TT, with every clock pin within the slew limit and the port registers within 44.45 ps of the mean arrival. With less power on hme's grid the static drop falls, and the grade is held to hme's 2.51% (``make lp-ir-check``), since the chip's share at lower power is no larger than at hme's.

It has its own design file (``hme_lp.json``), settings (``flow/hme_lp/settings.tcl`` and ``flow/hme_lp/clock_gating.tcl``) and sign-off configurations, takes hme's outline from ``flow/hme_outline.tcl`` as the faster grade does, and it builds into ``build/hme_lp/`` with ``make lp-TARGET``.

Spare-cell base hme_spare
-------------------------

``hme_spare`` is hme at revision 1 with spare cells in its base layers, so that a change of function after tape-out can be made in metal alone. It has hme's RTL, design data, clocks, modes, uncertainties, port budgets, macros, outline, pins and power pins, and its leakage recovery ``hme_spare_recovery`` is the base that a chip takes. Its cells, places, fill and Vt are the base layers of every later metal revision.

The spares stand in islands of one mix, placed after global placement and the scan stitch, one island in each tile of a grid of 20 x 20 um over the core, at the free place nearest the tile's centre. Any gate of a patch then finds every kind of spare within about 14 um in a straight line, and a wire of 25 um adds some 10 ps at SS. Islands keep the macros' halo and a band of 8 um in front of each register file's pin face and under it, because an island there crowded the wires into the register file's pins (the spare base's run record). Tiles that lie mostly over the macros find no place, so the core has 41 islands of 12 cells, 492 cells in all, about 0.9% of the placed cells.

.. list-table::
   :header-rows: 1

   * - Cells of an island
     - Inputs
     - Use in a patch
   * - Two INVx1
     - tied low
     - inversions
   * - Two NAND2x1
     - tied high
     - AND or OR of two signals in either polarity, or an inverter with one input left on its tie
   * - One NOR2x1
     - tied low
     - as NAND2, the other polarity
   * - One BUFx2
     - tied low
     - a long or loaded net
   * - One AOI22x1 and one OAI21x1
     - tied low
     - an AND-OR or OR-AND term of up to four inputs
   * - One XOR2x1
     - tied low
     - a parity or compare bit
   * - One TIEHIx1 and one TIELOx1
     - none
     - the island's own ties, so no tie net crosses the core
   * - One SDFHx1
     - D, SI and SE tied low
     - one more state bit, of the design's scan kind

Every spare is RVT, the flavour that the recovery leaves the rest of the logic in. Its supplies are joined before the gates and ties are set dont_touch, since the grid connection passes dont_touch cells by (review finding R41). dont_touch keeps them through repair, and the leakage recovery leaves every dont_touch cell alone. The spare flops stay free of dont_touch, which would stop the tree builder, and outside the scan chains, so the chains are hme's (review finding R42). They are taken off their clock while the tree is built, because as sinks of the tree builder they raised the skew at SS from 9.4 to 16.1 ps and nearly tripled the hold buffers, and then each joins the leaf net whose buffer stands nearest on its own clock. A flop takes ``hclk`` where its island's tile holds a tenth or more of the ``hclk`` registers (3 islands) and ``clk`` elsewhere. The west of the core holds few free-running registers, so some spare flops there hang far from their leaf buffer. One that lies more than 60 um from it gets a clock buffer of its own beside it, since at the end of such a wire the clock's slew broke the limit of 60 ps at TT. Five do, and they are clocked up to 57 ps after the mean arrival at SS in the routed layout. A patch that uses one of them times it.

``make handoff`` writes ``hme_spare_spares.csv`` beside the views, with every spare's kind, master, place, clock and tie nets.

It has its own design file (``hme_spare.json``), settings (``flow/hme_spare/settings.tcl``) and sign-off configurations, takes hme's outline from ``flow/hme_outline.tcl``, and builds into ``build/hme_spare/`` with ``make spare-TARGET``. The spares are placed by ``flow/spare_cells.tcl`` and joined to the tree by ``flow/spare_clocks.tcl``. Its static drop is held to hme's 2.51% (``make spare-ir-check``), so that the chip's grid above it keeps the share that hme leaves. The worst drop lies at the centre of ``u_colst0``, which shares the M7 straps under the M9 straps, 21.6 um apart, with the clock and logic cells in the channels beside it. With hme's grid every layout of the spare base read 2.520% to 2.526% there, against 2.509% for hme (the run record of the spare base's drop), so the spare base takes the faster grade's M7 straps every 10.8 um, between the M9 straps as well as under them. The M8 and M9 straps and pins stay hme's, and a metal revision changes only M1 to M4, so it never meets the added straps.

Revision 2 and hme_rev2
-----------------------

Revision 2 changes one function and the ID. At revision 1, ``done_pulse`` in the extension clears the slot's busy flag at the next ``clk`` edge, while the crossing registers the same event once more (``ctu_event``) before ``ctus_count`` counts it. The one snapshot capture edge in between takes ``core_busy`` at 0 with the old count, so a driver that waits for STATUS.BUSY = 0 and then reads CTUS can read one CTU short. At revision 2 ``busy_bus`` takes ``core_busy | ctu_event``, one OR on the D side of one register and no new register, and ID reads 0x484D0204. The interface page states the rule for both revisions.

``rtl/`` and ``tb/`` stay as released. The change is the patch ``eco/rev2_rtl.patch`` and the bench's change ``eco/rev2_bench.patch``, which make applies to copies under ``build/hme_rev2/``, and ``hme_rev2.json`` names those copies (review finding R38). ``make rev2-synth`` synthesizes the revision-2 RTL, which sign-off takes as the reference netlist.

``hme_rev2`` is revision 2 made in metal on ``hme_spare_recovery``'s final database: no cell is added, removed, moved, resized or swapped, fill included, and only wires and vias of M1 to M4 change. There is no recovery after it, since a Vt swap is a base-layer change. The patch ``eco/rev2_metal.txt`` is written by hand from a comparison of the revision-2 synthesis with the base netlist, because no tool computes a functional patch. It names each spare used and each pin connected or cut. On the base of the mended RTL it uses 17 spares of four islands:

.. list-table::
   :header-rows: 1

   * - Change
     - Spares and base gates
     - Logic
   * - BUSY's OR
     - ``spare_05``: a NAND2x1 into two inputs of busy_bus's AO332
     - busy_bus's D becomes the old D or (capture and ``ctu_event``), with the capture net left as it is
   * - ID decode
     - ``spare_05``: a NOR2x1 and a NAND2x1, and a tie-high on one input of the base's id_miss OR3
     - a copy of id_miss, low only when ID is read, rebuilt from the decoder's own terms, while the base's id_miss is held at 1
   * - ID bits 8, 9, 16, 18, 19, 22, 27 and 30
     - ``spare_05``, ``spare_14``, ``spare_15`` and ``spare_25``: a NAND2 or AOI/OAI and an inverter for each bit that reads id_miss
     - bit 8 drops id_miss and reads 0 for ID, bit 9 takes the copy and reads 1, and the six other bits that read id_miss take the copy

Synthesis folds the ID into the read multiplexer of ``ahb_hrdata``, so the version field is changed at those gates, not at a constant. The base's AND3 for bit 8 and its id_miss net run on M5, and every net that the patch touches is routed again as a whole, so the patch holds that id_miss at 1 and gives the other readers a copy built from nets on M1 to M4.

The metal ECO stage (``make rev2-final``) reads the base's routed database, lifts dont_touch from exactly the spares that the patch uses, applies the patch (``eco/metal_patch.tcl``), and writes the patched DEF with the touched nets unrouted. In a scratch session from that DEF every other net becomes a special net with its wires as fixed shapes, so that the router cannot move them, and the touched nets are routed on M2 to M4 (``flow/eco_route.tcl``). Their wiring is then spliced into the patched DEF (``flow/eco_splice.py``), so every other net keeps its text byte for byte, and the stage writes the final DEF, database and netlist and lists the cells and nets that it touched (review finding R43). Sign-off's frozen check holds the base layers, the ports, pins and outline, and V4 to V8 and M5 to M9, and its count of rerouted nets must equal the patch's.
