Parula-TSF specification
========================

Parula-TSF finds straight track segments in one drift-tube superlayer of a barrel muon chamber. A superlayer has four staggered layers of 64 cells. The block takes the hits of the superlayer as four streams, one for each slice of 16 cells, corrects their drift times and writes them into a crossing map. Each of four slices compares a moving window of the map against up to 192 programmable masks, and the top level cancels ghosts and sends out the best eight segments of every pass. The mask rule (a track is found when N of the M layers of a mask are hit) and the overlap of neighbouring cells between slices follow the XFT Hardware Overview, section Finder FPGAs, subsection MASK SET.

The block is built in ASAP7 for a 1.042 GHz core clock ``clk`` (0.959 ns, 26 times the 40.08 MHz crossing rate), with an AXI4-Lite port on ``axi_clk`` at half that rate. Ports, field layouts and registers are given in the Parula-TSF interface.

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
    The aligner keeps its own crossing counter K and a cycle count within the crossing, phase 0 to 25. After the core reset the aligner clears all 64 rows of its four map memories. It drops every hit, counted as DROP_UNALIGNED whatever its slice bits, until it is aligned. A hit presented in the cycle of the aligning strobe is taken as aligned. A strobe presented in the first 64 cycles after the reset ends is ignored and not counted, and the first strobe presented from cycle 80 on aligns the counter (a strobe in cycles 64 to 79 may or may not align it). On alignment the cycle of that strobe becomes phase 0 of crossing N, where N is its ``xing_number``, and REALIGN counts one. From then on the counter advances every 26 cycles, so rows are read and cleared in strict order whatever the strobe does. While it is not aligned the aligner sends no map.

Strobe checks
    Once aligned, a strobe is expected in phase 0 of each crossing and must carry K (a ``xing_number`` of 3,564 or more is taken modulo 3,564, for alignment too). A phase 0 with no strobe counts STROBE_MISSING. A strobe in any other phase, or in phase 0 with another number, counts STROBE_MISMATCH and changes nothing. After four mismatched strobes with no matching one between them, the aligner is no longer aligned from the cycle after the fourth: hits still waiting in the queues are discarded without being counted, and it clears the map again. After the fourth mismatch the windows of a reset apply, counted from the cycle after it. The pass sequence restarts with the next alignment.

Hit path
    A hit on stream k is dropped as DROP_SLICE when bits 29:28 of its word differ from k. Otherwise its offset is read from the calibration table (256 wires of 10 bits, indexed by layer and cell) and its crossing X is computed as the interface gives it (section Hit word). Each stream has a four-entry queue into the masked write port of its slice's map memory, which sets one bit (row of X, bit 16 x layer + cell modulo 16).

Queue and read order
    The behaviour is given for the cycle in which a hit is presented; the pipeline inside adds the same delay to every step, so the order below is exact. In each cycle, first a presented hit enters its queue, or is dropped as DROP_FULL if the queue already holds four. Then, unless the cycle is phase 1 of a crossing, the head of the queue leaves it and is tested against the counter of that cycle. With d = (X - (K - L)) modulo 3,564, where L is the map latency of 16 crossings, the hit is written when 1 <= d <= 63, dropped as DROP_LATE when d = 0 or d >= 1782, and dropped as DROP_BEYOND when 64 <= d <= 1781. The row of crossing K - L is read in phase 0 of crossing K and counts as read in that cycle, and phase 1 is taken by the clear of that row, which writes zeros to the whole row. A hit therefore either reaches the map that is read for its crossing or is dropped and counted.

Maps to the slices
    The row read in crossing K is the map of crossing K - L. The aligner assembles for slice s an 80-bit map: in layer l, bits 20l+19 to 20l, bit j holds superlayer cell 16s + j - 2 of that layer, and is 0 when that cell lies outside 0 to 63. Slice s thus gets its own 16 cells and two cells of each neighbour in every layer. With the map go ``map_valid``, the crossing number ``map_xing`` and ``map_last``. The maps are numbered from the first one sent after alignment (number 0, the map of crossing N - L), and ``map_last`` marks numbers 7, 15, 23 and so on, which end a group of eight crossings.

Latency
    From the read of a row to the slice's staging register is 4 cycles for every slice: the map memory read, the aligner's register on the memory output, the aligner's map register, the top's repeater register in the strip, and the slice's staging register.

Slice
-----

History
    The slice keeps 24 crossings of every map wire that a window reads. Incoming maps enter an eight-crossing staging register, and when the map with ``map_last`` has entered it, the history drops its oldest eight crossings and takes the staged eight. After group m has entered, the history holds groups m-2, m-1 and m, and its oldest crossing is the base crossing B of the pass that follows.

Windows
    The compare unit of local anchor a (0 to 15) and phase p (0 to PHASES-1) reads, in layer l, map wires a + o(l) and a + o(l) + 1, with o(l) = 1 for layers 0 and 2 and 2 for layers 1 and 3, at crossings B + p + d for d = 0 to 15. Mask bit 32l + 16w + d pairs with wire a + o(l) + w at crossing B + p + d. A window reads the history by position, so B + p + d is the crossing held p + d places after the oldest one, B, and after a realignment these need not be consecutive. The map wires 0, 18 and 19 of layers 0 and 2, and 0, 1 and 19 of layers 1 and 3, are read by no window, so the slice does not register them.

Compare and best
    A pass reads mask rows 0 to 191, one per cycle, in pass cycles 0 to 191. Each of the 16 x PHASES units ANDs the mask with its window, ORs each layer's 32 bits into a layer pattern, and counts the layers. A row at or above the mask count matches nothing. A unit keeps the best mask: the most layers, at least the threshold (3, or 4 with THRESHOLD4), with ties to the lower row. After the last row, the best phase of each anchor is chosen by the same rule, with ties to the lower phase, and the result is registered with ``res_valid``. The threshold and mask count are taken at the start of each pass. From a mask row's read to every unit's best register is 5 cycles: the memory read, the register beside the memory, one copy of the word for each phase row, the layer-match register, the count and compare register, and the best register.

Result
    The result holds a field of LAYERS + PHASE_BITS + 8 bits for each anchor, anchor a in the a-th field from bit 0: the layer pattern in the top four bits, then the phase, then the mask row in the low eight bits. An anchor with no candidate has an all-zero field. ``res_valid`` rises for one cycle in the same pass cycle of every pass. After a core reset the slice sends no result for the first two passes, whose history still holds crossings from before the reset.

Mask writes
    Pass cycles 192 to 207 are the write window. A pending write (``mask_wr_valid`` high, with ``mask_wr_index`` and ``mask_wr_data`` held) is written in the first window that begins while it is pending, and the slice answers with a one-cycle ``mask_wr_done``. The mask memory's contents are not reset, so rows that were never written take part only once MASK_COUNT reaches them.

Throughput
    A pass is 208 cycles, and a slice starts one for every group of eight crossings. Eight phases test each of the group's crossings once as a time zero. With six or seven phases the last one or two crossings of each group are never tested. With nine phases the last phase tests the first crossing of the next group, which that group's phase 0 tests again, and the ghost rule below reports a track there once, in the pass of its better copy, or in the other pass if that one has no slot for it.

Top
---

Resets
    The top holds the reset register of each domain, and both are clocked by ``axi_clk``. The core's register takes ``rst_n`` at each ``axi_clk`` edge and, through a ``clk`` register, at the ``clk`` edge before it, so a core reset begins and ends only at an ``axi_clk`` edge, lasts two cycles at least, and is not lost when ``rst_n`` is low for one cycle between two ``axi_clk`` edges. The AXI port's ready registers change only at ``axi_clk`` edges as well, since the port's outputs belong to ``axi_clk``. They raise a ready only where the core's register shows no reset in the coming ``axi_clk`` cycle, which its input gives at the edge, so no ready is high in a cycle of a core reset, and a transfer presented in the reset's last ``axi_clk`` cycle is taken in the first one after it, as the port's usual timing gives. A transfer accepted at the edge after which a core reset begins is still answered by the core's reset branch, with SLVERR.

    The top sends the registered core reset to the partitions, which register it again, so they enter and leave reset one cycle after the top's logic. A ``clk`` copy of the top's register, taken as the partitions take it, gives a second core reset that is low while the top's or the partitions' reset register shows reset. It resets the top's registers that take partition outputs (the map repeaters, the base crossing, the capture and the ghost marks), and STATUS reads ALIGNED as 0 while it is low, so the top takes nothing from a partition that the partition sent before its own reset. Since a core reset lasts two cycles at least, the partitions' output registers already hold their reset values in the top's first cycle out of reset, and the second reset holds the top's registers through a cycle in which the partitions send nothing.

    While one domain alone is in reset, its toggle of the cross-domain handshake follows the other side's. While both reset registers show reset, each side clears its own toggle. Both toggles are therefore equal once the resets have ended, whichever edge each reset register leaves reset on. The core starts no transfer while the AXI domain's reset register shows reset, so a request toggle that the AXI reset changes is never taken as a new request.

Transfers between domains
    A register access is passed from the AXI domain to the core by a toggle request and returned by a toggle acknowledge, with address, data and response held in registers of the sending side. The clocks are synchronous, so there are no synchronizers, and every path between them is timed in one ``clk`` period.

Configuration
    CONTROL, MASK_COUNT, the mask staging registers and the mask write unit are core registers. The calibration table is in the aligner and is written and read through the top. The mask write unit drives the same row and word to every enabled slice and holds them until each has answered. It keeps a held write through a core reset alone, since the write was already answered OKAY, and the slices write it in their first window after the reset. Only a cycle in which both reset registers show reset, as at power-on, empties the unit. Its state can't simply move onto the AXI reset, because an AXI reset alone keeps the core's state, and a reset of both must still leave the unit empty and known.

Capture and ghosts
    The top captures each pass's 64 anchor results with the crossing B of the pass. A candidate's time zero is B + phase, and two time zeros are compared the short way round the orbit. A candidate is better than another when it has more layers, or as many and an earlier time zero, or both of those equal and an earlier pass, or all three equal and a lower anchor. Two candidates are near when they lie on the same or adjacent anchors and their time zeros are at most one crossing apart. Anchors are numbered 0 to 63 across the four slices, so anchors 15 and 16 are adjacent across a slice edge, and 0 and 63 are not.

    The candidates are taken best first. Each one is sent, that is put into a segment slot of its own pass, unless a candidate near it has already been sent or its pass's eight slots are full. A candidate that is not sent because a near candidate was sent is a ghost. A candidate is therefore removed only by a better one near it that is itself reported, and a track is lost only to the eight slots, never to the ghost test.

    The order runs across passes, but the top must report a pass about one pass after its results. It decides pass P once the results of pass P+1 have arrived, by taking the candidates of P and P+1 best first, with the segments sent for P-1 counting as sent. The first pass reported after a core reset has no pass before it. Only P+1 can matter, because a candidate of P+2 can be better than one of P+1 only with more layers, so it can remove only a three-layer candidate at one of the last phases of P+1. Such a candidate comes after every candidate of P+1 that can be near a candidate of P (phases 0 and 1), so it changes neither which of those are sent nor how many slots of P+1 are taken before them. The decisions for P+1 are made again when P+1 is decided, and they come out the same for every candidate of P+1 that can be near one of P, together with those ahead of them in the order. With six or seven phases no candidate of one pass is near one of another, and with eight only phase 7 of one pass and phase 0 of the next are near. The argument holds for passes eight crossings apart. Around a realignment (section Aligner, Strobe checks) the passes in flight hold crossings from before it and may lie at other distances, and the rule gives them no such guarantee. The top then counts the segments sent for P-1 against the candidates of P alone.

    The rule of release 2.0 removed a candidate when any better candidate near it existed, sent or not, in the pass before, the pass itself or the pass after. Three cases change.

    - Nine phases. The last phase of a pass and phase 0 of the next test the same crossing against the same masks, so a track there gives the same candidate in both passes, and the copy of the earlier pass is better. If the earlier pass sends its copy, the later copy is a ghost and the track is reported once. If the earlier pass has filled its eight slots with better segments, the later pass sends its copy if it has a slot. Release 2.0 removed the later copy in both cases, so in the second the track was never reported.
    - Eight phases. A better candidate at phase 7 of a pass that gets no slot there no longer removes a candidate at phase 0 of the next pass on the same or an adjacent anchor, which is then reported if its own pass has a slot. In the same way a better candidate of the pass after that gets no slot there leaves a candidate of the pass before in place.
    - Any number of phases. When a candidate is removed as a ghost, it no longer removes a worse candidate near it. For example, take two tracks two anchors apart at the same time zero and a false match on the anchor between them that is worse than the first track and better than the second. Release 2.0 removed the false match and the second track, and now only the false match is removed.

Selection and output
    A pass's sent candidates fill its segment slots, best first, as they are taken in the order above. ``seg_valid`` rises for one cycle for every pass, with ``seg_xing`` = B and the eight slots, whether or not any slot holds a segment. Passes are reported in order, one for each pass, about one pass after their results.

Partition ports
---------------

Every partition port is registered on the partition's side unless the table says otherwise, and the budget of each is given in the integration notes, section Partition budgets.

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
     - the block's west inputs, unregistered in the top, from port buffers beside the block's pins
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
   * - ``res_shift``
     - out
     - 1
     - a register copy of ``res_valid`` for the top's pass logic in the strip
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, ``SLICE_CHAINS``, ``SLICE_CHAINS``
     - scan

Pipeline and latency
--------------------

Two paths have fixed latencies, and neither can take a stage beyond them. Each stage below is one register. The edge column counts ``clk`` edges from the edge that reads the memory.

.. list-table:: Map path, 4 cycles for every slice
   :header-rows: 1

   * - edge
     - register
     - level
     - placed
   * - 0
     - read of the row of crossing K - L in phase 0 of crossing K
     - aligner
     - ``u_mapS``, those of slices 0 and 1 on the aligner's west core edge and those of slices 2 and 3 on its east core edge, ``u_map1`` and ``u_map2`` the lower
   * - 1
     - register on the memory output
     - aligner
     - between its memory and the aligner's south edge
   * - 2
     - map register, 80 bits a slice with the neighbour cells
     - aligner
     - along the aligner's south edge under its map pins for slice s, within 11 um of its pin
   * - 3
     - repeater register
     - top
     - in the strip, where the top's placement puts it between the aligner's map pins and slice s's
   * - 4
     - staging register
     - slice
     - up to 102 um from the slice's map pins

The neighbour cells are gathered between edges 1 and 2, where each map register reads the output registers of up to three memories. Two paths cross a boundary, each in one cycle: the aligner's map register to the repeater, up to 164 um (up to 11 um inside the aligner and up to 157 um in the strip), and the repeater to the staging register, up to 277 um (up to 183 um in the strip and up to 102 um inside the slice). Nothing holds a repeater at its slice's port edge. On the release layout slice 0's stand at x = 33 to 58 um, slice 1's at 81 to 145 um and those of slices 2 and 3 both at 128 to 189 um, so for slice 3 the second leg is the longer. From the aligner's map register to the staging register the map runs up to 167, 237, 309 and 380 um for slices 0 to 3. The distances are measured on the final DEFs of the release run signoff-clean-9 along x and y, through the buffers, from register to register. All four slices have the same stages, which makes their latencies equal by construction rather than by balanced wires. The staging register is the first register of the history, and the history takes a whole group from it at the pass boundary.

.. list-table:: Mask path, 5 cycles
   :header-rows: 1

   * - edge
     - register
     - placed
   * - 0
     - read of mask row r in pass cycle r
     - ``u_masks``, in the slice's north-east corner, its pin edge facing west
   * - 1
     - register beside the memory, 128 bits
     - along the memory's pin edge, within 10 um of it
   * - 2
     - one copy of the word for each phase, PHASES x 128 bits
     - spread over the compare array
   * - 3
     - layer-match register, 4 bits a unit
     - in the unit
   * - 4
     - count and compare register
     - in the unit
   * - 5
     - best register
     - in the unit

The fan-out of one word to 16 x PHASES units is split over edges 1 and 2. Each bit beside the memory drives PHASES copies, and each copy drives the 16 units of its phase. Placement spreads the copies and the units over the compare array, west of the memory and south of it, rather than in rows. On the release layout (run signoff-clean-9) a copy stands up to 97 um from the bit that drives it (35 um at the median), and it reaches the first gate of the farthest of its 16 units up to 113 um away (34 um at the median), both measured along x and y through the buffers. The layer-match stage holds the AND of mask and window and the OR of each layer's 32 bits. The count and compare register holds the layer count with its tests against the threshold and the current best, and the best register takes the winner.

The results leave the slice with ``res_valid`` and pass through the top's capture, ghost and selection walk and output registers. The walk's length depends on the candidates, but ``seg_valid`` always comes 8 x PHASES + 22 cycles after ``res_valid`` (86 at eight phases), the end of the longest walk, so that the reports stay exactly one pass apart.

Number of phases
----------------

``PHASES`` is planned at 8 and may be set from 6 to 9. Each phase is one row of 16 compare units with its own copy of the mask word. It was set after the first synthesis to the value whose slice comes nearest to the requirements' estimate of about 25,000 cells as placed. The slice synthesizes to 16,709, 18,747, 20,573 and 22,697 cells at 6, 7, 8 and 9 phases, and at 8 phases it reaches 24,778 cells as routed (sign-off's count), so ``PHASES`` stays at 8. At 9 the slice would come to about 27,300 routed cells. The whole block then comes to about 4 x 24,800 + 14,600 + 11,000, roughly 125,000 placed cells against the estimate of 129,000. With fewer than eight phases the last one or two crossings of each group go untested (section Slice, Throughput), and nine phases test no crossing that eight miss. All widths follow from ``tsf_pkg``, and the sizes 6 and 9 are elaborated and run in a short testbench outside sign-off.

Floorplan
---------

The block is a 2:1 rectangle, long side east-west. The five partitions stand side by side in one row along the north edge, each with its port edge to the south, and under them runs a strip of top-level rows the whole width of the block. From west to east the row holds the aligner and slices 0 to 3, all in orientation R0, with a plain channel of about 4 um between neighbours. Every signal between the partitions and the top, and every east-west route of the top, runs in the strip.

The strip holds all of the top's logic. The hit inputs enter at the west end of the strip, under the aligner, whose hit pins are at the west end of its south edge. The AXI port, the clock, the resets and the scan ports form one group on the south edge, centred under the channel between slices 0 and 1, so that the configuration registers behind the AXI port lie 119 to 129 um from the aligner's calibration read select, whose budget is the tightest of any partition input, and about 200 um from slice 3. The segment output leaves at the east end of the strip. The map routes run east from the aligner to each slice through a repeater register in the strip, the results come down from each slice's south edge, and the mask write bus runs east from the top's mask write unit to all four slices.

Partitions block the top on M1 to M6, and M7 runs north-south, so no east-west route can pass over a partition. That rules out a second row of partitions or a partition inside the strip, because the partitions above it would then reach the strip only through the channels. It also sets the height of the row. The slice's memory is 16.72 x 84 um with its pins in M4 along a long edge, and turning it would put those pins across M4's direction, so a slice stays taller than about 89 um. Five partitions whose areas sum to about 43,000 um2 fit under the 2:1 outline's width only if they are at least about 125 um tall, and the strip gets the rest of the height.

Run top-floorplans compared this order with the aligner in the middle of the row (slices 0 and 1, the aligner, slices 2 and 3), both placed and globally routed with the same settings. The central aligner halved the longest map routes, but it put the aligner's 565 pins and the AXI and selection logic in one place, and the selection logic was stretched between there and the east edge. At global route the top then had 22.4 ps of setup slack at SS against 94.9 ps, an overflow of 115 tracks against 72, and 205,000 um of bus routes against 190,000 um. The aligner at the west end also keeps the hit routes under 75 um.

Sizes
~~~~~

The plan's first estimates are replaced here by the first synthesis and floorplan of each level (runs tsf_slice-first-placement, tsf_aligner-read-select-budget and top-spine-floorplan). Utilization is cell area over the core area less the macros and their keep-out, and each level's floorplan sizes its core from the synthesized cell area at its starting utilization.

.. list-table::
   :header-rows: 1

   * - step
     - slice, first estimate
     - slice, measured
     - aligner, first estimate
     - aligner, measured
   * - synthesized cells
     - 25,000
     - 20,573
     - 18,000
     - 12,221
   * - flops
     - 6,200
     - 6,474
     - 3,500
     - 4,684
   * - cell area without macros
     - 4,300 um2
     - 3,493.5 um2
     - 2,950 um2
     - 2,181.5 um2
   * - starting utilization
     - 48%
     - 48.0%
     - 54%
     - 54.0%
   * - macros
     - one fakeram_256x128 (16.72 x 84 um)
     - the same
     - four fakeregfile_64x64 (8.36 x 28 um)
     - the same
   * - core
     - 10,780 um2
     - 72.36 x 122.85 um
     - 7,040 um2
     - 43.69 x 122.85 um
   * - outline
     - 118 x 92 um
     - 74.52 x 125.01 um (9,315.7 um2)
     - about 90 x 80 um
     - 45.85 x 125.01 um (5,731.7 um2)

Both partitions have a core of 455 rows (122.85 um) and a margin of 1.08 um, so they are 125.01 um tall, and each one's width follows from its area at its starting utilization. The slice's memory sits in the north-east corner of its core and the aligner's four memories against its west and east core edges, so the keep-out on those sides lies outside the core and costs no area. With its memory centred on an edge the slice would need 9,352 um2, over its 9,350 um2 goal.

The die is the largest 2:1 outline on the row grid under the 66,000 um2 goal: 664 rows of core (179.28 um) and a margin of 1.08 um at each edge make it 362.88 x 181.44 um (65,840.9 um2, core 360.72 x 179.28 um). The partitions stand at y = 55.296 um, on a grid of 0.144 um common to the M3 and M5 tracks, so that their pins meet the top's tracks, and their north edges are 0.054 um inside the core. Their widths sum to 343.93 um, which leaves four channels of 4.10 to 4.25 um, each partition starting on the pin grid. The top's rows stop at least 2 um under the partitions, so the strip holds 193 rows, 52.11 um (y = 1.08 to 53.19 um). The channels hold no rows and carry only the supply.

The top's own 9,731 synthesized cells (about 2,500 um2 placed) fill about a seventh of the strip. They gather under the slices' port edges, at the AXI group and toward the segment pins at the east edge, and the rest of the strip carries routes.

.. list-table:: Placement of the partitions, west to east
   :header-rows: 1

   * - instance
     - x, from
     - orientation
   * - ``u_aligner``
     - 1.152 um
     - R0
   * - ``u_slice0``
     - 51.120 um
     - R0
   * - ``u_slice1``
     - 129.888 um
     - R0
   * - ``u_slice2``
     - 208.512 um
     - R0
   * - ``u_slice3``
     - 287.280 um
     - R0

For example, a hit of stream 2 enters at the west edge near y = 30 um, meets its port buffer beside the pin, and runs east through the strip to its pin on the aligner's south edge, 7 to 10 um east of the aligner's west edge. A map bit for slice 3 leaves the aligner's south edge near its east end, reaches its repeater register in the strip and then the slice's south edge, 256 to 261 um east, in two steps of one cycle each. Along its buffers that route is 261 to 278 um long on the release layout (run signoff-clean-9).

Macros and pins
~~~~~~~~~~~~~~~

Every macro has its pins on one edge in M4, which faces the logic that talks to it, and a 2 um keep-out. In the slice, ``u_masks`` stands in R0 in the north-east corner with its pin edge facing west over the compare array. In the aligner, ``u_map0`` and ``u_map1`` stand on the west core edge (MY) and ``u_map2`` and ``u_map3`` on the east core edge (R0), so each faces the logic between them. The memories of slices 1 and 2, which two neighbour gathers read besides their own, take the lower places, nearer the map pins.

Every signal pin of a partition is on its south edge, in M5 and M3 alternately. In the slice they run west to east from the clock, reset, scan and configuration pins over the map and the result to the mask write pins, which end under the memory. In the aligner they run from the hit inputs with the strobe and crossing number, over the clock, reset, scan, configuration and counter pins and the map control, to the maps of slices 0 to 3. The block's own pins and the places of their port buffers are described in the integration notes (section Pin order). Every west input has its buffer within 4 um of its pin, in the strip's own rows, so that the block's timing model, which holds a port net as a lumped pin load, stays within a few ps of flat timing. The separate column of rows along the west edge that release 1.1 needed for these buffers is gone, because the strip's rows now reach the west edge.

Layers
~~~~~~

The partitions route on M1 to M6, with signal pins on M3 and M5 and supply pins on M6. The top routes signals on M1 to M7. Chip-level buses that cross the block reserve one third of the M7 tracks, and a routing blockage covers every third M7 track over the whole outline. M8 and M9 carry the top's supply mesh. M7 runs north-south, which leaves the top no layer to cross a partition east-west. That is why every route of the top runs in the strip.

Spare cells
-----------

A level that has been released is mended by metal-only ECOs, which can rewire only cells that are already in the base layers. Every level therefore carries spare cells, in groups on a regular grid over its rows. A group holds the cells below, which cover the usual small fixes: a missing term in an enable, a wrong polarity, a mux or a register added to a path, and a clock gate with a changed enable. The logic cells are RVT like nearly all of the logic. The kit has no 2:1 mux cell, so the AO22 with one of the group's inverters on its select serves as one. XOR2x1 is taken rather than XOR2xp5 because the flow keeps the weak xp cells out of the logic, and OA21 comes in x2 only.

.. list-table:: One spare group
   :header-rows: 1

   * - cell
     - count
     - instance
     - use
   * - INVx2
     - 2
     - ``inv_a``, ``inv_b``
     - a polarity, the select of the mux
   * - BUFx4f
     - 1
     - ``buf``
     - a repeater or a delay
   * - NAND2x1, NOR2x1
     - 1 each
     - ``nand2``, ``nor2``
     - any two-input function with the inverters
   * - AO21x1, OA21x2
     - 1 each
     - ``ao21``, ``oa21``
     - an and-or or or-and term
   * - AO22x1
     - 1
     - ``ao22``
     - a 2:1 mux with an inverter
   * - XOR2x1
     - 1
     - ``xor2``
     - a parity or compare bit
   * - SDFHx1
     - 1
     - ``flop``
     - a register, the scan flop of the logic
   * - ICGx1
     - 1
     - ``icg``
     - a clock gate, in the Vt of the level's clock tree (SLVT in the partitions, RVT at the top)
   * - TIELOx1
     - 1
     - ``tie``
     - holds every input of the group low

A group takes 1.57 um2 in 12 cells. Its instances are named ``spare_xC_yR_`` and the name in the table, where C and R number the grid's column and row from the south-west, and its tie net is ``spare_xC_yR_low``. The one tie cell drives all 26 inputs of its group, the clock pins of the flop and the clock gate included, and every output is left open. The tied clocks keep the spares off the clock tree, which neither sees them nor carries their load. The spare flops stay out of the scan chains, which are stitched before the spares are placed, so every chain keeps its length. An ECO takes a spare by cutting its input pins from the tie net on M1 and M2 and routing its new nets. A spare flop then gets its clock from the nearest leaf net of the tree, and it shifts only if the ECO also threads it into a chain.

The spares are placed after the logic's detailed placement, with the logic locked where it stands. The bounding box of the level's rows is cut into equal tiles close to the level's pitch, and a tile gets a group when rows cover at least a quarter of it, so tiles over a macro or a partition stay empty. Each group starts at the point of the tile's rows nearest the tile's centre and is legalized onto the free sites around it, within 3.6 um. The grid is found from the rows alone, so it follows the floorplan wherever that puts rows. The spares are then fixed and dont_touch, so timing repair, the clock tree and the router leave them, and fill goes around them.

An ECO that puts a spare into a path adds the route from the path to the spare and back. The pitch keeps that route short. At 20 um the farthest register is about 20 um from a spare of each kind, which makes about 40 um of route or 7 fF at the kit's 0.17 fF/um. The partitions, whose logic fills their rows densely, use 20 um. The top's own logic fills about a seventh of the strip, under the slices' port edges, at the AXI group and toward the segment pins, and its paths already span tens of microns, so it uses 30 um. The top's rows are the strip alone, 360.72 x 52.11 um, which the grid cuts into 12 x 2 tiles. Rows cover every tile, so the strip holds 24 groups in two lines along its length, one at y = 14 um and one at y = 40 um, and the groups at its west end stand 16 um from the west edge, beside the west inputs' port buffers. Release 1.1's column of rows along the west edge, which got no group, is gone in 2.0.

.. list-table:: Spare cells of each level, on the routed 2.0 layouts
   :header-rows: 1

   * - level
     - pitch
     - tiles
     - groups
     - cells
     - area
     - share of the logic's area
     - farthest register from a spare of each kind
   * - ``tsf_slice``
     - 20 um
     - 4 x 6 of 18.09 x 20.48 um
     - 20, none over the memory
     - 240
     - 31.49 um2
     - 0.70%
     - 20.2 um
   * - ``tsf_aligner``
     - 20 um
     - 2 x 6 of 21.84 x 20.48 um
     - 12
     - 144
     - 18.90 um2
     - 0.66%
     - 21.6 um
   * - ``parula_tsf``
     - 30 um
     - 12 x 2 of 30.06 x 26.05 um over the strip
     - 24, all in the strip
     - 288
     - 37.79 um2
     - 1.56%
     - 28.5 um

Every register must lie within 30 um of a spare of each kind in a partition and within 45 um at the top, measured between cell centres along x and y. The starting utilization of section Sizes counts the logic alone, 48.0% in the slice and 54.0% in the aligner. On the same area left for cells the spares would add 0.43 and 0.47 points. Spares that an ECO wired in are counted apart by the target check: each must drive a net, and the reach is measured to the free spares alone. In 2.0 every spare is free, since the mask write change is in the RTL: on the routed layouts every spare input is on its group's tie and no spare output drives a net. The mask write ECO of release 1.2 had taken the inverter ``inv_a`` and the AO21 of the 1.1 top's group x7_y1, which put the top's farthest register 39.3 um from a free AO21. The spare cells count toward each level's SLVT share. In a partition the spare clock gates are SLVT and the other spares RVT, so together they change the share by less than 0.1 point (on the routed 2.0 layouts they raise the slice's by 0.05 point, and the aligner's 12 SLVT gates among its 144 spares lower its share by 0.02 point, because the RVT spares dilute them).

Clocks
------

Both clocks enter on the south edge, in the group of pins centred under the channel between slices 0 and 1: ``clk`` at x = 122.124 um, under the east end of slice 0, and ``axi_clk`` at x = 137.340 um, under the west end of slice 1. Each tree is built from its pin through the strip, and the ``clk`` tree reaches each partition's clock pin on the partition's south edge. ``axi_clk`` is divided from ``clk`` outside the block and is synchronous to it. The constraints declare it on its own port as ``clk`` divided by two, rising with every other rising edge of ``clk``, and put the two clocks in no clock groups. Every path between the domains is then timed in one ``clk`` period, as the section Top states. The AXI ports are timed on ``axi_clk`` at the south edge, and no partition port is on ``axi_clk``. In ``shift`` both clocks run at 10 ns.

Port budgets count from the mean clock arrival at the registers of the level, so insertion delay cancels out of them, and sign-off holds the port registers within 30 ps of that mean. No port register can therefore sit on an early clock tap. The segment output registers stand toward the east end of the strip (x = 288.2 to 360.7 um on the release layout of run signoff-clean-9, the ``seg_xing`` registers the farthest west). With an output delay of 480 ps they have 959 - 30 - 480 = 449 ps for their clock-to-output and the route to the east pins, 2 to 82 um along their buffers.

Every level builds its own tree. Each partition builds its tree from its clock pin, and the four slices, which share one layout, have one insertion delay between them. The top builds the ``clk`` tree to reach each partition's clock pin earlier than the top's registers by that partition's insertion delay, taken from its timing view. The mean arrival at the registers is then the same at both levels. For example, if the top's registers see a mean arrival of 300 ps and the slice's timing view gives 220 ps from its clock pin to its registers, the top drives each slice's clock pin at 80 ps. Each memory is clocked from the register tree of its partition, balanced with the registers beside it.

The ``axi_clk`` tree is matched to the ``clk`` tree at the registers that pass data between the domains (the request and acknowledge toggles and the holding registers on both sides). Flat timing of both levels with extracted parasitics at SS and FF checks all of the above.

Resets
------

Every reset is synchronous and active low, because no ASAP7 scan flop has an asynchronous reset. The top holds one reset register for each domain, both on ``axi_clk``, and a ``clk`` copy of the core's that covers the partitions' reset cycle as well (section Top, Resets). The core's register takes ``rst_n`` at each ``axi_clk`` edge and at the ``clk`` edge before it, and only the registered core reset goes on to the partitions, where it is registered again at the port edge like every other port. Each partition's reset then reaches its flops through a buffer tree that is timed as an ordinary one-cycle path.

Control state is reset (counters, pointers, valid bits, toggles and the configuration registers). Data registers whose contents are not used before they are written need no reset, such as the history, the mask copies and the calibration table, and the sections above say which outputs are held back after a reset. The four-state reset simulation checks that no control output is unknown after either reset.

Each domain can be reset alone. A core reset leaves the AXI domain running, and an AXI reset leaves the core and every setting as they are. The mask write unit is the one core register that a core reset alone does not clear: it clears only while both reset registers show reset. The outcome at the ports is given in the interface (section Requests that meet), and the handshake rules in the section Top.

Scan and clock gating
---------------------

Full scan uses SDFHx1. Synthesis maps the flops to DFFHQN cells, which have scan twins, and they are swapped for SDFHx1 after the floorplan and stitched by location after global placement, at each level. No chain is longer than 400 flops. The RTL of every level declares its scan ports, with the outputs tied low until the chains are inserted. Chains stay within one level, and a partition's chains reach the block's south pins through the top as plain wires. The top's chains walk the strip, each over its own stretch in order from west to east, and the flops of each clock stay together. On the release layout (run signoff-clean-14) chain 2 takes 285 ``clk`` flops and then all 85 ``axi_clk`` flops (the AXI unit and both reset registers), so it passes between the clocks once, and the other eight chains hold ``clk`` flops alone. A partition has ``clk`` alone, so its chains never pass between clocks.

Where a chain passes from one clock's flops to the other's, a lock-up latch stands between them. It is a DLLx1, open while its clock is low, clocked by the launching flop's clock net and placed beside that flop. The data then moves on at the launching clock's falling edge, half a period away from every rising edge of either clock, so the capturing flop's hold no longer depends on the skew between the two trees. The top has one, ``scan_lockup_0``, between ``u_mask_writer.mask_wr_data[26]`` on ``clk`` and ``u_axi.read_ready`` on ``axi_clk`` on the release layout. The chain crosses from ``clk`` into ``axi_clk`` and not the other way round. In ``func`` every ``axi_clk`` edge comes with a rising edge of ``clk``, so a latch on ``axi_clk`` would open just as ``clk`` rises and would gain nothing there. The scan check traces each flop's clock pin back to its port and fails on a crossing without its latch.

In ``func`` ``scan_en`` is held low by case analysis and no scan input is selected. The timer still checks setup and hold at every flop's scan input, because the cell's scan arcs do not depend on the enable. We keep those checks instead of cutting them with a false path over every scan input, which would be a blanket exception, and the scan ports keep input and output delays in ``func`` for the same reason. A scan input's hold between the two clocks therefore counts in the clock window of the integration notes (section Clocks) in both modes, as any functional crossing does.

.. list-table:: Chains, set in ``tsf_pkg`` from the synthesized flops
   :header-rows: 1

   * - level
     - flops
     - chains
     - longest chain
     - block pins
   * - top
     - 3,329
     - ``TOP_CHAINS`` = 9
     - 370
     - ``scan_in[8:0]``
   * - aligner
     - 4,684
     - ``ALIGNER_CHAINS`` = 12
     - 391
     - ``scan_in[20:9]``
   * - each slice
     - 6,474
     - ``SLICE_CHAINS`` = 17
     - 381
     - ``scan_in[37:21]`` for slice 0, then 17 more for each slice in order

``scan_out`` follows the same order, and the 89 chains make ``CHAINS``. Release 2.0 carries the mask write change in its RTL and uses no spare cell, and release 1.2's ECO had used a spare inverter and a spare AO21 and no spare flop, so no register of either release is off the chains. The plan's first estimate of 6,200 flops a slice gave 16 chains, and the synthesized 6,474 need 17. ``scan_en`` comes from the south edge, with the scan pins in the group under the channel between slices 0 and 1, and gets a buffer tree at each level. In ``func`` it is held low.

Clock gates are instances of ``tsf_clock_gate``, a wrapper around ICGx1 whose test enable is ``scan_en``, so every gated register shifts. Gates cover the slice's history and staging registers, which load once a pass and once a crossing, its best and result registers, the aligner's calibration table, which changes only on a write, and the top's configuration registers.

Power grid and IR drop
----------------------

The supplies are VDD and VSS. Each partition has rails on M1 and M2, straps on M5 and M6, and its supply pins on the M6 straps. The top has its own rails and straps under M7 in its rows, which form the strip, and a mesh on M8 and M9 over the whole outline, with via stacks through M7 down to the partitions' M6 pins and to its own straps. The via stacks use only the M7 tracks that are not reserved.

Static IR drop is at most 2% for each rail. The drops of the two levels add, so the limit is shared as 1.4% for the top and 0.6% for each partition. Each partition is analysed alone with its supply at its M6 pins, and the top with the partitions as loads. The analysis assumes 4 mW for each 256x128 macro and 1.5 mW for each 64x64 macro, and takes the logic's activity from the sustained workload of the testbench. The top is fed from bumps at a pitch of 50 um for each rail, as many as the die holds: 28 VDD and 21 VSS bumps on the 2.0 outline (32 of each in release 1.x), as the integration notes give in full (section Power feed).

Threshold voltages
------------------

Cells come from the RVT, LVT and SLVT libraries. SLVT cells are at most 25% of the cells of every level, each partition and the top's own cells counted apart, with tap, fill and decap cells left out of the count. The partition budgets were derived with RVT flops, the slowest that may be used.

RTL freeze
----------

The RTL is frozen at commit ``24d1cdf``. From there on an RTL change needs a reason from a report, a review or a failing test, and its commit message names it. The three changes just before the freeze had such reasons, all from the testbench. Hits presented in the first cycle after a core reset were lost uncounted (run ``test=core_reset``), a calibration write answered OKAY could be lost when a core reset began beside it (same run), and the pass after a realignment reported a base crossing that its history did not hold (run ``test=strobes`` from a random start).

One change followed the freeze, in commit ``a68bd5c``. The partition budget check of the routed top found the top's part of ``res_valid`` at 587 ps against its 500 ps budget, because the pin also fed the held-pass gate in the spine, the central column of top rows of the 1.x floorplan. Each slice now sends a register copy, ``res_shift``, for the top's pass logic, and ``res_valid`` loads only its own capture gate (design review, section Closure). Behaviour is unchanged, and every testbench run passes.

Release 1.2 made one more change, as an ECO of the routed top. The mask write unit kept its held write only until a core reset, so a MASK_WRITE answered OKAY could be lost (testbench run ``test=mask_reset``, run mask-reset-1, which fails with 8 misses on the RTL before the fix). The unit now clears only when both reset registers show reset. Release 1.2 carried the change as a patch applied to a copy of the sources and as two spare cells wired in by metal alone. Release 2.0 is a full-layer revision, so the same change now stands in the RTL itself (``tsf_top_mask_writer`` and its ``bus_rst_n`` port), for the reason that run mask-reset-1 gives, and the testbench's ``mask_reset`` run is one of its ten runs.

Release 2.1 changes the top's ghost rule (section Top, Capture and ghosts) and with it the ghost and selection units (``tsf_top_ghost``, ``tsf_top_select``), for the reason that the testbench gives. At nine phases the ``ghosts`` run never saw a three-layer track behind a full pass reported, a listed miss of ``make phases`` since release 1.0. With the amended rule in the model, the RTL of release 2.0 misses one pass of ``ghosts`` at eight phases (four segments of the cases that the old rule removed) and three passes of the ``workload`` run, whose random tracks meet the chain of ghosts (run ghost-rule-1). The partitions are unchanged, and the top is laid out and signed off again.

Release 2.2 mends two reset faults in the top (section Top, Resets), for the reason that the testbench gives. After an odd number of transfers, ``axi_rst_n`` low at an ``axi_clk`` edge and ``rst_n`` low at the next ``clk`` edge alone left the handshake's toggles unequal, and the port hung on the next transfer. After a one-cycle core reset the top took the partitions' outputs from before their own reset as new. The ``resets_units`` and ``mask_reset`` runs fail on the RTL of release 2.1 and pass on the mended RTL at six, eight and nine phases (run reset-faults-1). The changes are in ``tsf_top_axi``, ``tsf_top_reset``, ``tsf_top_registers`` and the top's reset wiring. The partitions are unchanged, and the top is laid out and signed off again.

Release 2.3 moves the core's reset register to ``axi_clk`` and lets the AXI port's ready registers rise on its next value (section Top, Resets), for the reason that the testbench gives. A ready raised at an ``axi_clk`` edge stayed high in the first one or two cycles of a core reset that began after it, so a transfer could be accepted while the core was in reset. The ``resets_units`` run fails on the RTL of release 2.2 and passes on the mended RTL at six, eight and nine phases (run reset-ready-1). The changes are in ``tsf_top_reset``, ``tsf_top_axi`` and the top's reset wiring. The partitions are unchanged, and the top is laid out and signed off again.

The routed layouts of the first full pass did not all carry the changes before the freeze, since the top's layout was synthesized before the base-crossing change. From run closure-1 on, every level is built from the frozen RTL with the ``res_shift`` change.
