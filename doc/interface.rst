Parula-TSF interface
====================

This page gives what is seen at the block's ports and registers. The behaviour behind it is in the Parula-TSF specification. Every time below is in cycles of ``clk``, and an input is said to be presented in a cycle when it is sampled at the rising edge that ends that cycle.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock
     - description
   * - ``hit_valid``
     - in
     - 4
     - west
     - ``clk``
     - one valid bit per hit stream
   * - ``hit_data``
     - in
     - 128
     - west
     - ``clk``
     - stream k in bits 32k+31 to 32k
   * - ``xing_strobe``
     - in
     - 1
     - west
     - ``clk``
     - marks the first cycle of a crossing
   * - ``xing_number``
     - in
     - 12
     - west
     - ``clk``
     - crossing number, 0 to 3563, read with the strobe
   * - ``seg_valid``
     - out
     - 1
     - east
     - ``clk``
     - one cycle per pass
   * - ``seg_xing``
     - out
     - 12
     - east
     - ``clk``
     - first crossing of the pass that is reported
   * - ``seg_data``
     - out
     - 160
     - east
     - ``clk``
     - eight segments of 20 bits, slot i in bits 20i+19 to 20i
   * - ``clk``
     - in
     - 1
     - south
     -
     - core clock, 0.959 ns
   * - ``rst_n``
     - in
     - 1
     - south
     - ``clk``
     - core reset, active low, synchronous
   * - ``axi_clk``
     - in
     - 1
     - south
     -
     - AXI4-Lite clock, ``clk`` divided by two, rising with every other ``clk`` rising edge
   * - ``axi_rst_n``
     - in
     - 1
     - south
     - ``axi_clk``
     - AXI reset, active low, synchronous
   * - ``s_axi_*``
     - both
     -
     - south
     - ``axi_clk``
     - AXI4-Lite slave: ``awvalid``, ``awready``, ``awaddr[11:0]``, ``wvalid``, ``wready``, ``wdata[31:0]``, ``wstrb[3:0]``, ``bvalid``, ``bready``, ``bresp[1:0]``, ``arvalid``, ``arready``, ``araddr[11:0]``, ``rvalid``, ``rready``, ``rdata[31:0]``, ``rresp[1:0]``
   * - ``scan_en``
     - in
     - 1
     - south
     -
     - scan shift enable, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``CHAINS``
     - south
     -
     - scan chains; the outputs read 0 until scan is inserted

Hit word
--------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:30
     - layer
     - 0 to 3
   * - 29:24
     - cell
     - superlayer cell 0 to 63; bits 29:28 must equal the stream index
   * - 23:12
     - crossing
     - crossing number of the hit's time stamp, 0 to 3563
   * - 11:0
     - drift
     - drift time in 1/32 of a crossing

The corrected time is T = 32 x crossing + drift - offset(layer, cell), taken modulo 32 x 3564, and the hit's crossing is X = floor(T / 32). A crossing number field of 3564 or more is taken as its value modulo 3564 after the same arithmetic, so no such value is rejected.

Segment word
------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 19
     - valid
     - the slot holds a segment
   * - 18
     - quality
     - 1 when all four layers matched, 0 for three
   * - 17:12
     - anchor
     - superlayer anchor cell, 16 x slice + local anchor
   * - 11:8
     - phase
     - candidate phase, 0 to PHASES-1; the segment's time zero is crossing ``seg_xing`` + phase, modulo 3564
   * - 7:0
     - mask
     - index of the matching mask

Slots are filled best first and an empty slot is all zeros. The order and the ghost rule are given in the specification.

Register map
------------

Addresses are byte addresses on ``s_axi_awaddr`` and ``s_axi_araddr``. Bits 1:0 are ignored. Every register is held on the core side. The core reset sets each to the value in the reset column, and the calibration table behind CAL_OFFSET keeps its contents. The AXI reset alone changes none of them.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - CONTROL
     - RW
     - 0
     - bit 0 THRESHOLD4: 0 takes three of four layers, 1 takes four of four
   * - 0x004
     - MASK_COUNT
     - RW
     - 0
     - bits 7:0, number of mask rows that take part; 193 to 255 act as 192
   * - 0x008
     - STATUS
     - RO
     - 0, but MASK_BUSY stays 1 while a held mask write is kept through a core reset
     - bit 0 ALIGNED, bit 1 MASK_BUSY
   * - 0x010 to 0x01C
     - MASK_DATA0 to MASK_DATA3
     - RW
     - 0
     - MASK_DATAi holds mask bits 32i+31 to 32i
   * - 0x020
     - MASK_WRITE
     - WO
     -
     - bits 7:0 row (0 to 191), bits 19:16 slice enable, bit 16+k for slice k. A slice enable of 0 writes no slice and leaves the unit free.
   * - 0x030
     - CAL_INDEX
     - RW
     - 0
     - bits 7:0 wire: layer in bits 7:6, cell in bits 5:0
   * - 0x034
     - CAL_OFFSET
     - RW
     - none
     - bits 9:0, the offset of the wire in CAL_INDEX, in 1/32 of a crossing
   * - 0x040 + 4i
     - COUNT0 to COUNT7
     - RO
     - 0
     - bits 15:0, saturating counters, listed below

Unlisted addresses, a write to a read-only register and a MASK_WRITE row of 192 or more give SLVERR and have no effect. A read of MASK_WRITE or of an unlisted address returns 0 with SLVERR. A write whose ``wstrb`` is not 4'b1111 gives SLVERR and has no effect. Unused bits read as 0.

.. list-table::
   :header-rows: 1

   * - i
     - counter
     - counts
     - delay
   * - 0
     - DROP_LATE
     - hits whose row was already read
     - 7 to 11
   * - 1
     - DROP_BEYOND
     - hits that lie beyond the 64-row map
     - 7 to 11
   * - 2
     - DROP_SLICE
     - hits whose cell is not on their stream's slice
     - 7
   * - 3
     - DROP_FULL
     - hits that found their write queue full
     - 7
   * - 4
     - DROP_UNALIGNED
     - hits presented while the aligner is not aligned
     - 7
   * - 5
     - STROBE_MISSING
     - crossings whose first cycle had no strobe
     - 4
   * - 6
     - STROBE_MISMATCH
     - strobes in another cycle than a crossing's first, or with another number
     - 4
   * - 7
     - REALIGN
     - alignments, the first after reset included
     - 4

The delay is the number of cycles from the cycle in which an event is presented, or in which a missing strobe was due, to the first cycle in which the counter includes it. A hit is counted 7 cycles after its presentation when it is dropped as it enters its write queue, and a hit that waits in its queue (at most 4 cycles, three hits ahead of it and the cycle of a row clear) is counted up to 11 cycles after. ALIGNED reads 1 from the third cycle after the aligning strobe, and 0 from the fourth cycle after the fourth mismatched strobe and from the first cycle of a core reset.

A read is accepted in the cycle at whose closing edge ``arvalid`` and ``arready`` are both high. A STATUS read accepted in cycle A returns ALIGNED and MASK_BUSY as they are in cycle A + 1, and a counter read accepted in cycle A returns the count of cycle A + 2. For example, such a counter read includes a hit dropped as it enters its queue when the hit was presented in cycle A - 5 or earlier.

AXI4-Lite behaviour
-------------------

The port serves one transfer at a time, and a transfer ends with its response handshake. The port raises ``awready`` and ``wready`` together in the ``axi_clk`` cycle after one in which both ``awvalid`` and ``wvalid`` are high, and ``arready`` in the ``axi_clk`` cycle after one in which ``arvalid`` is high and no write is waiting. A write is waiting while ``awvalid`` or ``wvalid`` is high. A write and a read that are first presented in the same cycle are therefore served write first, but a write presented while ``arready`` is already high waits for the read. Responses are OKAY (2'b00) or SLVERR (2'b10).

A register access is carried out in the core domain. A transfer is answered, and its response given, in the ``axi_clk`` cycle in which ``bvalid`` or ``rvalid`` is first high. A write answered OKAY is committed in the core in the first ``clk`` cycle of its response, and a read returns the core's value at the time of the read, in the cycle that the section Register map gives.

A MASK_WRITE copies MASK_DATA0 to MASK_DATA3, the row and the slice enable into the mask write unit. If that unit still holds an earlier write, the new one waits, and its response is delayed until the unit takes it. MASK_DATA can be written again as soon as the MASK_WRITE response has arrived. MASK_BUSY is set while the unit holds a write. Write windows run only in passes, and a pass starts only for a group of eight crossings that ends while the aligner is aligned (section Requests that meet). Before the first alignment, after a core reset, and after a loss of alignment once the pass whose group had ended has run its window, a held write therefore stays held until the aligner has aligned again, and a further MASK_WRITE stalls the port, STATUS reads included. Poll MASK_BUSY before a MASK_WRITE where the port must not stall. A MASK_WRITE answered OKAY takes effect in every slice that it enables, whatever core reset alone follows the answer. Only a cycle in which both reset registers show reset drops it, as the row for both resets below gives.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - mask write against a running pass
     - A slice writes the row in the write window (cycles 192 to 207) of the pass that is running when the row reaches it, or of the next pass if that window has begun. Pass cycle 0 comes 12 cycles after the cycle in which the strobe of crossing N + 8m + 7 is due, for m = 0, 1, 2 and so on, where N is the crossing of the last alignment. A row reaches the slices in the cycle after ``bvalid`` rises, so a MASK_WRITE whose ``bvalid`` rises by pass cycle 191 is written in that pass's window and a later one in the next pass's. A pass never reads a row that changes during it. The new mask takes part from the pass after the write.
   * - calibration write against hits in flight
     - A hit presented in the cycle after the write response or later uses the new offset. A hit presented earlier, after the write's last data beat, may use either offset; the order is free there.
   * - threshold or mask count against a running pass
     - Each slice takes CONTROL and MASK_COUNT at the start of a pass, its pass cycle 0 (row above). A pass that started before the write's response uses the old values; a pass that starts 4 or more cycles after the response uses the new ones.
   * - write and read first presented in the same cycle
     - The write is served first.
   * - core reset alone
     - The registers above return to their reset values and the aligner clears its map and waits for a strobe. The calibration table and the mask memory keep their contents, but with MASK_COUNT at 0 no mask takes part. While the core is in reset the AXI port raises no ready signal, and a transfer that was accepted but not answered when the core reset began ends with SLVERR and has no effect. A transfer accepted at the rising edge after which the core reset begins was accepted before it, so it ends with SLVERR and has no effect. A transfer whose response is first shown in the first cycle of the core reset was answered before it, with the core's normal response. Such a write takes effect and the reset then sets the register that it wrote to its reset value, unless that is CAL_OFFSET, whose table entry keeps the new offset, or MASK_WRITE (below). The first transfer presented in the cycle after the core reset ends is served normally. The core's reset register is clocked by ``axi_clk``. At each rising edge of ``axi_clk`` it takes ``rst_n`` as presented at that edge and at the rising edge of ``clk`` before it, and shows reset in the two cycles after the edge if either was low. The core reset begins in the first cycle in which the reset register shows reset: the cycle after the first rising edge of ``clk`` at which ``rst_n`` is low where that edge is also one of ``axi_clk``, and the cycle after the next edge where it is not, so ``rst_n`` low for one cycle between two ``axi_clk`` edges still resets the core. The core reset ends with the last cycle in which the reset register shows reset, and lasts an even number of cycles, two at least. A report due in the first cycle of the reset is still sent, and none follows until the first report of a pass that starts after the reset. A mask write that the mask write unit holds when the core reset begins, including one whose response is given in the cycle that the reset begins, is kept through the reset. Each slice that it enables writes the row in its first write window after the reset, which is in the first pass once the aligner has aligned again, and the row takes part from the pass after that. Until then MASK_BUSY reads 1, and a MASK_WRITE presented after the reset, even in its first cycle, waits for the unit and is answered once every enabled slice has written the held row. A core reset that begins in the cycle in which the slices write the row, or in the cycle after, may find the unit already empty, and MASK_BUSY then reads 0 after the reset. Either way the row is written. Release 1.1 lost such a write although its MASK_WRITE had been answered OKAY.
   * - AXI reset alone
     - The AXI port drops every valid and ready signal and forgets an unanswered transfer, which then has no effect. The core keeps all registers and goes on, and a mask write that the mask write unit holds is written as usual. No transfer is made or repeated by the reset, whatever the state of the handshake when it began or ended. The first transfer presented in the cycle after the AXI reset ends is served normally.
   * - both resets together (power-on)
     - Every register returns to its reset value and the mask write unit is emptied, so a mask write that it held is dropped and no slice writes it. The unit is emptied in any cycle in which both reset registers show reset. Both are clocked by ``axi_clk``, so that happens when ``axi_rst_n`` is low at a rising edge of ``axi_clk`` and ``rst_n`` is low at the same edge or at the rising edge of ``clk`` before it, and holding both low together for at least one ``axi_clk`` period always empties it. The mask memory and the calibration table keep their contents, as after a core reset alone.
   * - hits during core reset
     - Hits presented in the cycle before each cycle in which the core's reset register shows reset are ignored and not counted: from the cycle before the core reset's first cycle to the cycle before its last.
