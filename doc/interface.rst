Laugharne-HME interface
=======================

The engine takes one 64x64 luma CTU at a time as a 72x72 window of 8-bit samples, hashes every 8x8 position of it, sends the non-flat positions to the hash-table manager as inserts, looks up the aligned 8x8 blocks, keeps the candidates whose check matches, and sends the merged matches to mode decision. This page gives what can be seen at the ports and registers, fully enough to write a testbench or a model from. The engine is built with four hash lanes, and every figure below is for that size.

The engine exists in two revisions. Revision 1 is every released variant (``hme``, ``hme_fast``, ``hme_compact``, ``hme_lp`` and ``hme_spare``). Revision 2 is ``hme_rev2``, made from ``hme_spare`` by a change in metal alone. The two differ only in the value of ID and in how a status snapshot shows STATUS.BUSY at the end of a CTU, as described under Registers. Everything else on this page holds for both.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Meaning
   * - ``clk``
     - Core clock, 1.125 GHz (889 ps). Every stream port is sampled on its rising edge.
   * - ``rst_n``
     - Core reset, active low, asynchronous. It passes a two-flop synchronizer and a two-stage registered reset tree, so the core enters reset on the fifth ``clk`` edge after ``rst_n`` falls and leaves it on the fifth after ``rst_n`` rises. Hold it low for at least 2 ``clk`` cycles.
   * - ``hclk``
     - Fabric clock, 500 MHz, asynchronous to ``clk``. The AHB-Lite port is sampled on its rising edge.
   * - ``hresetn``
     - Fabric reset, active low, asserted and released synchronously to ``hclk``, used as a synchronous reset.

Port list
---------

All wide ports are on the south edge, in the hash-table manager's bit order. The external delays are 356 ps on the window, insert, request and response ports, 444 ps on the match stream and 900 ps on AHB-Lite.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``win_valid``, ``win_first``, ``win_data``
     - in
     - 1, 1, 64
     - clk
     - Window beats, eight samples each
   * - ``win_ready``
     - out
     - 1
     - clk
     - Window beat accepted
   * - ``ins_valid``, ``ins_data``
     - out
     - 1, 192
     - clk
     - Insert beats, four entries each
   * - ``ins_ready``
     - in
     - 1
     - clk
     - Insert beat taken
   * - ``req_valid``, ``req_data``
     - out
     - 1, 32
     - clk
     - Lookup requests
   * - ``req_ready``
     - in
     - 1
     - clk
     - Request taken
   * - ``rsp_valid``, ``rsp_data``
     - in
     - 1, 64
     - clk
     - Lookup response beats
   * - ``rsp_ready``
     - out
     - 1
     - clk
     - Response beat accepted
   * - ``mat_valid``, ``mat_data``
     - out
     - 1, 64
     - clk
     - Match entries
   * - ``mat_ready``
     - in
     - 1
     - clk
     - Match entry taken
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - hclk
     - AHB-Lite subordinate inputs
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 32, 1, 1
     - hclk
     - AHB-Lite subordinate outputs
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 9
     - clk (8 chains), hclk (chain 8)
     - Scan shift enable and chain inputs. Hold ``scan_en`` low in normal use.
   * - ``scan_out``
     - out
     - 9
     - clk, hclk
     - Chain outputs

Every stream is a valid/ready handshake: a beat moves in a cycle where both are high. Once the engine raises a valid, it keeps the valid and the data unchanged until the beat is taken. The window source and the manager must likewise hold a raised valid and its data until the beat is taken. The engine never makes a ready depend on the same cycle's valid of that port. Every output stream can carry one beat per cycle.

Hash definitions
----------------

Samples are unsigned 8-bit values s(x, r), with x the column and r the row of the 72x72 window, both counted from 0. All arithmetic is modulo 2^32.

The row hash at column x of row r covers samples x to x+7::

   RH(x, r) = sum over i = 0..7 of s(x+i, r) * B^(7-i)        B = 33 (2^5 + 1)

The block hash of the 8x8 position with top-left sample (x, y) covers rows y to y+7::

   BH(x, y) = sum over j = 0..7 of RH(x, y+j) * C^(7-j)      C = 0x2C9277B5

The key is BH[31:16] and the check is BH[15:0]. Positions run over x = 0..63 and y = 0..63, 4,096 per CTU. A position is aligned when x and y are both multiples of 8. The 64 aligned positions are the CTU's blocks, numbered in raster order: block = (y / 8) * 8 + x / 8.

Flat positions
^^^^^^^^^^^^^^

Row r is constant at x when s(x, r) to s(x+7, r) are all equal. Row r is identical at x when s(x+i, r) = s(x+i, r-1) for i = 0..7 (row 0 is never identical). The position (x, y) is flat when rows y to y+7 are all constant at x, or rows y+1 to y+7 are all identical at x. With the filter enabled (``CTRL.FILTER``), flat positions are neither inserted nor looked up. With it disabled, every position is.

For example, a window that is one colour everywhere is flat at every position. A window whose rows are each a ramp 0, 1, 2, ... and all equal is flat too, because every row is identical to the one above, although no row is constant.

Window input
------------

A CTU window is 648 beats: 72 rows of 9 beats, row by row from row 0. Beat n of the window carries row n / 9, columns 8 * (n mod 9) to 8 * (n mod 9) + 7, with column 8 * (n mod 9) + i in ``win_data[8i+7:8i]``. The samples of columns 64 to 71 and rows 64 to 71 are the right and bottom apron. ``win_first`` is high on beat 0 and low on the others.

The engine counts beats itself. A beat whose ``win_first`` disagrees with the count (high on beat 1 to 647, or low on beat 0) sets ``ERR.FRAME`` and is still taken as the beat that the count says. Windows follow each other with no gap in the count.

Each accepted window starts a CTU, and the CTU gets a 3-bit tag: 0 for the first window after a core reset, then counting up modulo 8. The control value (``CTRL.FILTER`` and ``CTRL.LOOKUP``) in force when beat 0 is accepted applies to the whole CTU.

``win_ready`` is low:

- while the core is in reset, and after it until the core has received the control value (``STATUS.CORE_READY``);
- before beat 0 of a window, while ``CTRL.ENABLE`` is 0 in the core, or while the candidate slot of the new CTU's tag still holds an earlier CTU whose matches have not all left (see Candidate slots);
- while the staging holds no room for the beat.

The staging holds the four rows of the group being hashed, the next group's rows and the last row of the previous group, so windows can be streamed back to back.

Insert stream
-------------

The engine hashes four rows per step, one position of each. In steady state it makes one step per ``clk`` cycle and takes 64 steps for each group of four rows, so a CTU takes 18 groups, 1,152 steps. An insert beat carries the positions of one step: entry k (``ins_data[48k+47:48k]``, k = 0..3) is the position of lane k.

.. list-table:: Insert entry (48 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - key, BH[31:16]
   * - 31:16
     - check, BH[15:0]
   * - 37:32
     - x
   * - 43:38
     - y
   * - 46:44
     - CTU tag
   * - 47
     - valid: the entry holds a position

An entry is valid for a position inside the CTU (x and y in 0..63) that is not flat, or for every such position with the filter disabled. The other fields of an invalid entry are free. A step with no valid entry sends no beat. Beats leave in step order: CTU by CTU, for each CTU the positions in order of increasing y + 7 (the row that completes them) in groups of four rows, and within a group in order of increasing x. Within a beat the four entries share x and have y = 4g + k - 7 for group g.

Lookup requests
---------------

For each aligned position that would be inserted (inside the CTU, not flat, or filter disabled) and while ``CTRL.LOOKUP`` was 1 at the CTU's start, the engine sends one request. Requests leave in block order within a CTU, and CTU after CTU.

.. list-table:: Request (32 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - key
   * - 21:16
     - block
   * - 24:22
     - CTU tag
   * - 31:25
     - 0

The pair (tag, block) is the request's 9-bit identifier, id = tag * 64 + block. Successive requests have increasing identifiers, modulo 512.

Lookup responses
----------------

The manager answers every request with one or more beats, in request order, the last of them marked. A beat carries at most one candidate.

.. list-table:: Response beat (64 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 13:0
     - vx, signed
   * - 27:14
     - vy, signed
   * - 43:28
     - check of the candidate
   * - 49:44
     - block
   * - 52:50
     - CTU tag
   * - 53
     - cand: the beat carries a candidate
   * - 54
     - last: the final beat for this request
   * - 63:55
     - ignored

The engine keeps a table of outstanding requests, oldest first, each with its identifier and its check. A request is outstanding from the cycle after it is taken, so a beat accepted in the same cycle is not handled against it. Each accepted beat is handled against the oldest outstanding request O, as follows. R is the beat's identifier and d = (R - O) mod 512.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - No request outstanding
     - The beat is dropped and ``ERR.ORPHAN`` is set.
   * - d = 0, cand = 1
     - The candidate is counted for O. If it is O's fifth or later candidate, it is dropped and ``ERR.EXTRA`` is set. Otherwise it is kept when its check equals O's check and its vector (vx, vy) differs from every candidate already kept for O, and dropped silently otherwise.
   * - d = 0, last = 1
     - After the candidate, if any, O is retired.
   * - d in 1..255 (ahead)
     - O is retired with the candidates it has kept so far, ``ERR.SKIP`` is set, and the same beat is then handled against the next oldest request. If none is left, it is dropped and ``ERR.ORPHAN`` is set.
   * - d in 256..511 (behind)
     - The beat is dropped and ``ERR.STALE`` is set.

A beat with cand = 0 and last = 0 for O changes nothing.

A timeout bounds how long a request can stay the oldest. A request becomes the oldest in the later of two cycles: the second after the one in which it is taken, and the one after the request ahead of it is retired. A beat retires a request two cycles after it is accepted, and later only while a skip is being handled. Counting the cycle in which O becomes the oldest as cycle 0, a beat accepted up to cycle 4,094 is handled against O. If none of them retires O, O is retired in cycle 4,096 with what it has and ``ERR.TIMEOUT`` is set, so a beat accepted from cycle 4,095 on is too late for O. Only a retirement starts the count again, whatever other beats arrive. For example, the last beat of a request taken in cycle t with nothing ahead of it is in time up to cycle t + 4,096. A request whose last beat is accepted within 4,096 cycles after the cycle in which it is taken never times out, and every CTU completes, whatever the manager sends.

At most 32 requests are outstanding. ``rsp_ready`` is low in core reset and may be low for one cycle for each request retired by a skip; otherwise it is high. A response beat never has to wait for a match-stream stall.

The manager shares ``rst_n`` with the engine. On a core reset it must drop every request that it has taken and every response beat that it has not yet delivered, because the CTU tags start again at 0 and an old beat would otherwise be taken as the answer to a new request.

Match stream
------------

Once a CTU has been hashed and all its requests are retired, the extension sends its matches. Let V8(b) be the set of vectors kept for block b. The 16x16 quads, 32x32 quadrants and the whole CTU promote a vector when all four parts beneath them hold it:

- P16(q) = intersection of V8(b) over the four blocks of quad q;
- P32(h) = intersection of P16(q) over the four quads of quadrant h;
- P64 = intersection of P32(h) over the four quadrants.

A vector is sent once for each largest block that it reached, and is left out of the blocks inside a larger block that promoted it:

- each v in P64 as a 64x64 entry;
- each v in P32(h) and not in P64 as a 32x32 entry of quadrant h;
- each v in P16(q) and not in P32 of q's quadrant as a 16x16 entry of quad q;
- each v in V8(b) and not in P16 of b's quad as an 8x8 entry of block b.

For example, a vector promoted to 32x32 in quadrant 0, and found in three quads of quadrant 1 (the fourth quad has a flat block), goes out as one 32x32 entry, three 16x16 entries, and an 8x8 entry for each block of the fourth quad that holds it.

.. list-table:: Match entry (64 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 13:0
     - vx
   * - 27:14
     - vy
   * - 33:28
     - block: the raster index of the entry's top-left 8x8 block
   * - 35:34
     - size: 0 for 8x8, 1 for 16x16, 2 for 32x32, 3 for 64x64
   * - 38:36
     - CTU tag
   * - 39
     - last: the CTU's final entry
   * - 40
     - empty: the CTU has no match
   * - 63:41
     - 0

The entries of one CTU leave together, and CTUs leave in order. The order of entries within a CTU is free, except that the last one is marked. A CTU with no match sends one entry with last = 1, empty = 1, its CTU tag, and every other field 0. With every ready high and every request answered within L cycles (L counted from the cycle in which a request is taken to the cycle in which its last beat is accepted), the marked entry of a CTU leaves within 1,024 + L cycles after its last window beat is accepted.

Candidate slots
^^^^^^^^^^^^^^^

Candidates are kept in four banks, one per quad position, in two slots. CTU t uses slot t mod 2, and holds it from its beat 0 until its marked match entry has been sent. Beat 0 of the next CTU with the same slot waits for that. In steady state this costs nothing, because a CTU's matches leave long before the CTU two behind it has been hashed. It bounds the work in flight when the match stream or the manager stalls, even when the CTUs between carry no requests.

Registers
---------

The registers sit in the ``hclk`` domain, 32 bits wide, at word addresses.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x484D0104 (revision 1), 0x484D0204 (revision 2)
     - [31:16] 0x484D, [15:8] version (the revision, 1 or 2), [7:0] lanes 4
   * - 0x004
     - CTRL
     - RW
     - 0x00000006
     - [0] ENABLE: accept new windows; [1] FILTER: drop flat positions; [2] LOOKUP: send lookups. Other bits read 0.
   * - 0x008
     - STATUS
     - RO
     - 0x00000000
     - [0] PENDING: a control value is on its way to the core; [1] CORE_READY: the core is out of reset and holds a control value; [2] BUSY: the core has a CTU in progress
   * - 0x00C
     - ERR
     - RW1C
     - 0x00000000
     - Sticky errors: [0] FRAME, [1] EXTRA, [2] SKIP, [3] STALE, [4] ORPHAN, [5] TIMEOUT
   * - 0x010
     - CTUS
     - RO
     - 0
     - CTUs whose marked match entry has been sent
   * - 0x014
     - INSERTS
     - RO
     - 0
     - Valid insert entries sent
   * - 0x018
     - FLATS
     - RO
     - 0
     - Positions inside a CTU dropped as flat
   * - 0x01C
     - REQUESTS
     - RO
     - 0
     - Lookup requests sent
   * - 0x020
     - VERIFIED
     - RO
     - 0
     - Candidates kept
   * - 0x024
     - MATCHES
     - RO
     - 0
     - Match entries sent, empty ones aside

Counters are 32 bits and wrap. They count in the core and are cleared by a core reset. The registers show a copy that is refreshed continuously, so a reading lags the core by at most 64 ``hclk`` cycles. STATUS.CORE_READY and STATUS.BUSY lag the same way, and an error raised in the core reaches ERR within the same bound. STATUS.CORE_READY, STATUS.BUSY and the six counters are refreshed together from one snapshot of the core, so a core reset reaches all of them in the same refresh.

Reading the counters
^^^^^^^^^^^^^^^^^^^^

Drivers wait for a STATUS reading with CORE_READY = 1 and BUSY = 0, then read the counters. A CTU has finished once its marked match entry has been taken at the match port. At revision 2 the snapshot holds BUSY at 1 while the event of a finished CTU is still on its way to CTUS. A snapshot with CORE_READY at 1 and BUSY at 0 then holds the final CTUS, MATCHES, FLATS, REQUESTS and VERIFIED of every CTU that finished before the snapshot was taken, counting CTUs from the last release of the core reset.

Revision 1 has no such hold. The busy flag of a CTU clears one ``clk`` cycle before CTUS counts its end, and MATCHES is counted in the same stage. At the end of a CTU one snapshot may therefore show BUSY at 0 while CTUS and MATCHES do not yet include that CTU. The next snapshot does. FLATS, REQUESTS and VERIFIED take their events earlier and are final in such a snapshot at both revisions.

INSERTS is counted when a beat leaves the insert port, and the extension does not wait for the insert stream. While the manager holds ``ins_ready`` low, INSERTS can lag with BUSY at 0 by up to two beats (at most eight entries), at both revisions.

The rule needs CORE_READY at 1. During a core reset, and after a fabric reset until the first refresh, BUSY and the counters read 0, and the counters start again from 0 when the core reset ends. Revision 2 has one exception. A snapshot taken at the first ``clk`` edge after the core reset takes hold (the sixth edge after ``rst_n`` falls) shows BUSY at 1 with CORE_READY at 0 when the marked match entry of a CTU was taken at the fourth edge, because that CTU's event is still in the crossing and the crossing's event register has no reset. A driver that waits for CORE_READY = 1 is not misled, and the next refresh reads BUSY 0.

AHB-Lite access
^^^^^^^^^^^^^^^

A transfer is taken in a cycle where ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. A word transfer (``ahb_hsize`` = 2) to an aligned address in 0x000 to 0x024 completes with no wait state and an OKAY response. A write to CTRL or ERR takes ``ahb_hwdata`` in the data phase. A read returns the register's value in the data phase, so a read right after a write to the same register returns the written value. A write to a read-only register, and any transfer to an address above 0x024, to a misaligned address or of another size, gets the two-cycle ERROR response (``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high) and changes nothing. IDLE and BUSY transfers get a zero-wait OKAY. ``ahb_hrdata`` is 0 except in the data phase of a read that completes with OKAY.

A write to ERR clears the bits written as 1. A bit that is raised in the same cycle stays set.

A write to CTRL is sent to the core at once if no control transfer is in flight, and after it completes otherwise, so the core always ends up with the latest value. STATUS.PENDING is 1 from the cycle after the write until the core has taken the value. The core holds a written value, and PENDING reads 0, within 15 ``hclk`` cycles after the write's data phase, also when a control transfer is already in flight. The core applies ENABLE before beat 0 of the next window and FILTER and LOOKUP to the CTU of that window; a CTU in progress runs to its end as it began.

Resets
------

While the core is in reset, ``win_ready``, ``rsp_ready``, ``ins_valid``, ``req_valid`` and ``mat_valid`` are low. Counted from ``rst_n``, they are low at every ``clk`` edge from the fifth after it falls to the fourth after it rises, and a beat offered at the first four edges after the fall may still be taken and then lost. While ``hresetn`` is low no transfer is taken, and from the first ``hclk`` edge of the reset ``ahb_hreadyout`` is high and ``ahb_hresp`` low.

Core reset alone
^^^^^^^^^^^^^^^^

All CTU work is dropped: the window being received, the staging, every step in the pipeline, unsent insert, request and match beats, the outstanding requests and both candidate slots. The CTU tag restarts at 0 and the counters are cleared. The registers and the AHB-Lite port keep working, and ERR keeps what it has. An error raised in the core less than one status round (about 8 ``hclk`` cycles) before the reset may not reach ERR. After the reset, the fabric side sends the current CTRL value again without any write, and ``win_ready`` stays low until the core holds it (STATUS.CORE_READY). The core holds CTRL within 11 ``hclk`` cycles after it leaves reset. This holds however short the reset is, even when no ``hclk`` edge falls within it. The hash-table manager drops its outstanding work, as stated under Lookup responses.

The match port can still hand over a marked entry at any of the first four ``clk`` edges after ``rst_n`` falls, before the core enters reset. A CTU that finishes there is not kept in the counters at either revision. If its marked entry is taken at the first or second edge, CTUS counts it and a snapshot can show it before the reset clears the count. If it is taken at the third or fourth edge, it is never counted. CTUs count from the release of the core reset, so software that resets the core in mid-traffic must not rely on the count of a CTU that finished within those four edges.

Fabric reset alone
^^^^^^^^^^^^^^^^^^

The registers return to their reset values, ERR and the counter copies read 0 until the next refresh, and the reset value of CTRL (ENABLE = 0) is sent to the core. The CTU in progress completes with the control it began with. From the sixth ``clk`` edge after the first ``hclk`` edge of the reset, no new window is taken until ENABLE is written to 1, however long ``hresetn`` stays low. A transfer in the first ``hclk`` cycle after ``hresetn`` rises is taken. An error that the core raises while ``hresetn`` is low, from the first ``hclk`` edge of the reset on, still reaches ERR within 64 ``hclk`` cycles after ``hresetn`` rises.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - What meets there
     - Outcome
   * - Row-hash buffer word {group parity, x}
     - The read of group g-2's row hashes and the write of group g's at the same address
     - The read comes first, at least one step ahead of the write, and group g+2 reads the new value.
   * - Column-state word x
     - The read-back of x in one group and its write from the previous group
     - The write lands fewer than 64 steps after the read, before the next read of x.
   * - Candidate slot
     - CTU n writing and CTU n+2 wanting the same slot
     - CTU n+2's beat 0 waits until CTU n's marked match entry has been sent.
   * - Candidate slot
     - The extension reading CTU n's slot and verified candidates of CTU n+1
     - They use different slots, so both go ahead.
   * - Outstanding table
     - A response beat against the oldest request
     - As the table under Lookup responses says.
   * - Control
     - A CTRL write during a CTU
     - The CTU runs on with its own control. The next window takes the new value if it has reached the core before beat 0 is accepted (STATUS.PENDING is 0), else an older one.
   * - Control
     - Two CTRL writes in quick succession
     - The core ends with the later value. It may never see the earlier.
   * - ERR bit
     - A write of 1 and a new error in the same cycle
     - The bit stays set.
   * - AHB-Lite during a core reset
     - Any access
     - It completes as usual. STATUS and the counters show the core's state with the lag given above.
