Parula-TSF specification
========================

Parula-TSF finds straight track segments in one drift-tube superlayer of a barrel muon chamber. A superlayer has four staggered layers of 64 cells. The block takes the hits of the superlayer as four streams, one for each slice of 16 cells, corrects their drift times and writes them into a crossing map. Each of four slices compares a moving window of the map against up to 192 programmable masks, and the top level cancels ghosts and sends out the best eight segments of every pass. The mask rule (a track is found when N of the M layers of a mask are hit) and the overlap of neighbouring cells between slices follow the XFT Hardware Overview, section Finder FPGAs, subsection MASK SET.

The block is built in ASAP7 for a 1.042 GHz core clock ``clk`` (0.959 ns, 26 times the 40.08 MHz crossing rate), with an AXI4-Lite port on ``axi_clk`` at half that rate. Ports, field layouts and registers are in doc/interface.rst.

Names and sizes
---------------

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - top module and sign-off level
     - ``parula_tsf``
   * - aligner partition, instance ``u_aligner``
     - ``tsf_aligner``
   * - slice partition, instances ``u_slice0`` to ``u_slice3``
     - ``tsf_slice``
   * - shared package
     - ``tsf_pkg``
   * - core clock, 0.959 ns
     - ``clk``
   * - AXI4-Lite clock, 1.918 ns, rising on every other ``clk`` rising edge
     - ``axi_clk``
   * - core and AXI resets, synchronous, active low
     - ``rst_n``, ``axi_rst_n``
   * - modes
     - ``func``, and ``shift`` with both clocks at 10 ns

A crossing lasts 26 cycles. A pass covers a group of eight crossings and lasts 208 cycles. ``PHASES`` in ``tsf_pkg`` sets the number of candidate time-zero phases of a pass (6 to 9, planned 8). The phase field is 3 bits for 6 to 8 phases and 4 bits for 9, and every width that carries it follows from the package.

Crossing numbers count the 3,564 crossings of an orbit. Every sum or difference of crossing numbers in the block is taken modulo 3,564, and a distance between two crossings is the shorter way round the orbit.

Aligner
-------

Crossing counter and alignment
    The aligner keeps its own crossing counter K and a cycle count within the crossing, phase 0 to 25. After the core reset the aligner clears all 64 rows of its four map memories. It drops every hit, counted as DROP_UNALIGNED, until it is aligned. A strobe presented in the first 64 cycles after the reset ends is ignored and not counted, and the first strobe presented from cycle 80 on aligns the counter (a strobe in cycles 64 to 79 may or may not align it). On alignment the cycle of that strobe becomes phase 0 of crossing N, where N is its ``xing_number``, and REALIGN counts one. From then on the counter advances every 26 cycles, so rows are read and cleared in strict order whatever the strobe does.

Strobe checks
    Once aligned, a strobe is expected in phase 0 of each crossing and must carry K. A phase 0 with no strobe counts STROBE_MISSING. A strobe in any other phase, or in phase 0 with another number, counts STROBE_MISMATCH and changes nothing. After four mismatched strobes with no matching one between them, the aligner is no longer aligned: it clears the map again and aligns on the first strobe presented 80 or more cycles after the fourth mismatch, as after a reset. The pass sequence restarts with that alignment.

Hit path
    A hit on stream k is dropped as DROP_SLICE when bits 29:28 of its word differ from k. Otherwise its offset is read from the calibration table (256 wires of 10 bits, indexed by layer and cell) and its crossing X is computed as in doc/interface.rst. Each stream has a four-entry queue into the masked write port of its slice's map memory, which sets one bit (row of X, bit 16 x layer + cell modulo 16).

Queue and read order
    The behaviour is given for the cycle in which a hit is presented; the pipeline inside adds the same delay to every step, so the order below is exact. In each cycle, first a presented hit enters its queue, or is dropped as DROP_FULL if the queue already holds four. Then, unless the cycle is phase 1 of a crossing, the head of the queue leaves it and is tested against the counter of that cycle. With d = (X - (K - L)) modulo 3,564, where L is the map latency of 16 crossings, the hit is written when 1 <= d <= 63, dropped as DROP_LATE when d = 0 or d >= 1782, and dropped as DROP_BEYOND when 64 <= d <= 1781. The row of crossing K - L is read in phase 0 of crossing K and counts as read in that cycle, and phase 1 is taken by the clear of that row, which writes zeros to the whole row. A hit therefore either reaches the map that is read for its crossing or is dropped and counted.

Maps to the slices
    The row read in crossing K is the map of crossing K - L. The aligner assembles for slice s an 80-bit map: in layer l, bits 20l+19 to 20l, bit j holds superlayer cell 16s + j - 2 of that layer, and is 0 when that cell lies outside 0 to 63. Slice s thus gets its own 16 cells and two cells of each neighbour in every layer. With the map go ``map_valid``, the crossing number ``map_xing`` and ``map_last``. The maps are numbered from the first one sent after alignment (number 0, the map of crossing N - L), and ``map_last`` marks numbers 7, 15, 23 and so on, which end a group of eight crossings.

Latency
    From the read of a row to the slice's staging register is 4 cycles for every slice: the map memory read, the aligner's register on the memory output, the aligner's map register, the top's repeater register at the slice's port edge, and the slice's staging register.

Slice
-----

History
    The slice keeps 24 crossings of every map wire that a window reads. Incoming maps enter an eight-crossing staging register, and when the map with ``map_last`` has entered it, the history drops its oldest eight crossings and takes the staged eight. After group m has entered, the history holds groups m-2, m-1 and m, and its oldest crossing is the base crossing B of the pass that follows.

Windows
    The compare unit of local anchor a (0 to 15) and phase p (0 to PHASES-1) reads, in layer l, map wires a + o(l) and a + o(l) + 1, with o(l) = 1 for layers 0 and 2 and 2 for layers 1 and 3, at crossings B + p + d for d = 0 to 15. Mask bit 32l + 16w + d pairs with wire a + o(l) + w at crossing B + p + d. The map wires 0, 18 and 19 of layers 0 and 2, and 0, 1 and 19 of layers 1 and 3, are read by no window, so the slice does not register them.

Compare and best
    A pass reads mask rows 0 to 191, one per cycle, in pass cycles 0 to 191. Each of the 16 x PHASES units ANDs the mask with its window, ORs each layer's 32 bits into a layer pattern, and counts the layers. A row at or above the mask count matches nothing. A unit keeps the best mask: the most layers, at least the threshold (3, or 4 with THRESHOLD4), with ties to the lower row. After the last row, the best phase of each anchor is chosen by the same rule, with ties to the lower phase, and the result is registered with ``res_valid``. The threshold and mask count are taken at the start of each pass. From a mask row's read to every unit's best register is 5 cycles: the memory read, the register beside the memory, one copy of the word for each phase row, the layer-match register, the count and compare register, and the best register.

Result
    The result holds a field of LAYERS + PHASE_BITS + 8 bits for each anchor, anchor a in the a-th field from bit 0: the layer pattern in the top four bits, then the phase, then the mask row in the low eight bits. An anchor with no candidate has an all-zero field. ``res_valid`` rises for one cycle in the same pass cycle of every pass. After a core reset the slice sends no result for the first two passes, whose history still holds crossings from before the reset.

Mask writes
    Pass cycles 192 to 207 are the write window. A pending write (``mask_wr_valid`` high, with ``mask_wr_index`` and ``mask_wr_data`` held) is written in the first window that begins while it is pending, and the slice answers with a one-cycle ``mask_wr_done``. The mask memory's contents are not reset, so rows that were never written take part only once MASK_COUNT reaches them.

Throughput
    A pass is 208 cycles, and a slice starts one for every group of eight crossings. Eight phases test each of the group's crossings once as a time zero. With six or seven phases the last one or two crossings of each group are never tested. With nine phases the last phase tests the first crossing of the next group, which that group's phase 0 tests again, and the ghost rule below removes the double report.

Top
---

Resets
    The top holds the reset register of each domain and sends the registered core reset to the partitions. While a domain is in reset, its toggle of the cross-domain handshake follows the other side's, so both are equal when the reset ends. The core starts no transfer while the AXI domain's reset register shows reset, so a request toggle that the AXI reset changes is never taken as a new request.

Transfers between domains
    A register access is passed from the AXI domain to the core by a toggle request and returned by a toggle acknowledge, with address, data and response held in registers of the sending side. The clocks are synchronous, so there are no synchronizers, and every path between them is timed in one ``clk`` period.

Configuration
    CONTROL, MASK_COUNT, the mask staging registers and the mask write unit are core registers. The calibration table is in the aligner and is written and read through the top. The mask write unit drives the same row and word to every enabled slice and holds them until each has answered.

Capture and ghosts
    The top captures each pass's 64 anchor results with the crossing B of the pass. A candidate's time zero is B + phase. A candidate is better than another when it has more layers, or as many and an earlier time zero, or both of those equal and an earlier pass, or all three equal and a lower anchor. A candidate is a ghost when another candidate lies on the same or an adjacent anchor (across slice edges too), has a time zero at most one crossing away, and is better. The test runs over the pass's own candidates and those of the passes before and after it. A pass is therefore reported only once the next pass's results have arrived, and the candidates of the pass before it are kept for the test.

Selection and output
    Of the candidates that are not ghosts, the best eight by the order above are put into the segment slots, best first. ``seg_valid`` rises for one cycle for every pass, with ``seg_xing`` = B and the eight slots, whether or not any slot holds a segment. Passes are reported in order, one for each pass, about one pass after their results.

Partition ports
---------------

Every partition port is registered on the partition's side unless the table says otherwise, and the budgets for each are in the integration notes (doc/integration.rst).

.. list-table:: ``tsf_aligner``
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock and the top's registered core reset
   * - ``hit_valid``, ``hit_data``, ``xing_strobe``, ``xing_number``
     - in
     - 4, 128, 1, 12
     - the block's west inputs, unregistered in the top
   * - ``cal_wr_valid``, ``cal_wr_index``, ``cal_wr_data``
     - in
     - 1, 8, 10
     - one-cycle write of a calibration entry
   * - ``cal_rd_index``
     - in
     - 8
     - entry read back on ``cal_rd_data``
   * - ``cal_rd_data``
     - out
     - 10
     - the entry that ``cal_rd_index`` named in the cycle before
   * - ``count_select``
     - in
     - 3
     - counter read back on ``count_value``
   * - ``count_value``
     - out
     - 16
     - the counter that ``count_select`` named in the cycle before
   * - ``aligned``
     - out
     - 1
     - the aligner is aligned
   * - ``map_valid``, ``map_last``, ``map_xing``
     - out
     - 1, 1, 12
     - one map a crossing, with its group end and crossing number
   * - ``map_bits``
     - out
     - 320
     - slice s's 80-bit map in bits 80s+79 to 80s
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, ``ALIGNER_CHAINS``, ``ALIGNER_CHAINS``
     - scan

.. list-table:: ``tsf_slice``
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock and the top's registered core reset
   * - ``map_valid``, ``map_last``, ``map_bits``
     - in
     - 1, 1, 80
     - the slice's map from the top's repeater registers
   * - ``cfg_threshold4``, ``cfg_mask_count``
     - in
     - 1, 8
     - taken at the start of each pass
   * - ``mask_wr_valid``, ``mask_wr_index``, ``mask_wr_data``
     - in
     - 1, 8, 128
     - pending mask write, held until ``mask_wr_done``
   * - ``mask_wr_done``
     - out
     - 1
     - one cycle when the row has been written
   * - ``res_valid``, ``res_data``
     - out
     - 1, ``RESULT_BITS``
     - the pass result; ``res_data`` holds until the next ``res_valid``
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, ``SLICE_CHAINS``, ``SLICE_CHAINS``
     - scan
