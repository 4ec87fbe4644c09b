Parula-TSF integration notes
============================

Parula-TSF is a hard block of the muon trigger ASIC, placed once for each superlayer of a chamber sector. It is a 2:1 rectangle with its long side east-west, 362.88 x 181.44 um (65,840.9 um2) from release 2.0 on; releases 1.0 to 1.2 were 400.14 x 200.07 um. Hits come in on the west edge and segments leave on the east edge, so the block sits in a west-to-east data flow between the hit source and the segment consumer. The clocks, resets, scan ports and the AXI4-Lite port enter on the south edge, and the north edge has no pin. The ports, their widths and their meaning are given in the interface (section Ports), and the floorplan in the specification (section Floorplan).

Edges
-----

Each group of ports sits on one edge. Port timing counts from the mean clock arrival at the block's registers, so the block's clock insertion delay does not enter the figures below. Every input is assumed to be driven by a BUFx4 and every output to drive 10 fF.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - clock
     - input or output delay
   * - west
     - ``hit_valid``, ``hit_data``, ``xing_strobe``, ``xing_number``
     - ``clk``
     - input 432 ps max, 0 min
   * - east
     - ``seg_valid``, ``seg_xing``, ``seg_data``
     - ``clk``
     - output 480 ps max, 0 min
   * - south, west part of the group
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``, and both clocks at 10 ns in ``shift``
     - ``rst_n`` as the west inputs, scan ports 300 ps in ``func`` and 2,000 ps in ``shift`` (a fifth of the 10 ns period)
   * - south, east part of the group
     - ``axi_clk``, ``axi_rst_n``, ``s_axi_*``
     - ``axi_clk``
     - input and output 768 ps max, 0 min

The north edge has no pin. The west and east pins are on M4 and M6 and the south pins on M5. The south pins form one group of 289, centred under the channel between slices 0 and 1 (x = 112.956 to 142.572 um, whose middle is the channel's, x = 127.764 um): the scan inputs, ``clk``, ``rst_n``, ``scan_en`` and the scan outputs in its west part, the AXI ports with ``axi_clk`` and ``axi_rst_n`` in its east part. ``clk`` is at x = 122.124 um, under the east end of slice 0, and ``axi_clk`` at x = 137.340 um, under the west end of slice 1. Releases 1.0 to 1.2 had the scan pins, ``clk``, ``rst_n`` and ``scan_en`` on the north edge and the AXI group in the middle of the south edge.

Pin order
---------

The west pins are spread evenly over the height of the strip of top rows under the partitions, about 0.36 um apart (y = 1.356 to 53.004 um), and the east pins over the same height on the east edge, about 0.30 um apart (y = 1.308 to 53.052 um). Both groups alternate between M4 and M6, starting with M4 at the south end. The south pins stand in one group on M5, 0.096 or 0.144 um apart (two or three M5 tracks), from x = 112.956 to 142.572 um. The west and east pins below are listed from south to north, the south pins from west to east, and a bus runs from its lowest bit to its highest. The exact coordinates are those of the block's LEF, and the figures here are measured on the final DEF of the release layout (run signoff-clean-9). Releases 1.0 to 1.2 spread the west and east pins over the mouths of the channels between the slices (y = 94 to 106 um) and had 181 pins on the north edge.

.. list-table:: West edge, 145 pins
   :header-rows: 1

   * - positions from the south
     - pins
   * - 1 to 33
     - ``hit_valid[0]``, ``hit_data[0]`` to ``hit_data[31]``
   * - 34 to 66
     - ``hit_valid[1]``, ``hit_data[32]`` to ``hit_data[63]``
   * - 67 to 79
     - ``xing_strobe``, ``xing_number[0]`` to ``xing_number[11]``
   * - 80 to 112
     - ``hit_valid[2]``, ``hit_data[64]`` to ``hit_data[95]``
   * - 113 to 145
     - ``hit_valid[3]``, ``hit_data[96]`` to ``hit_data[127]``

The west order is that of the aligner's hit pins, which stand in the same order from west to east at the west end of its south edge (x = 2.268 to 13.452 um). Each hit route runs from its west pin east along the strip and turns north to its aligner pin, 16 to 56 um from pin to pin along its buffers.

.. list-table:: East edge, 173 pins
   :header-rows: 1

   * - positions from the south
     - pins
   * - 1
     - ``seg_valid``
   * - 2 to 13
     - ``seg_xing[0]`` to ``seg_xing[11]``
   * - 14 to 173
     - ``seg_data[0]`` to ``seg_data[159]``, slot 0 first and slot 7 last

.. list-table:: South edge, 289 pins
   :header-rows: 1

   * - positions from the west
     - pins
   * - 1 to 89
     - ``scan_in[0]`` to ``scan_in[88]``
   * - 90 to 92
     - ``clk`` (x = 122.124 um), ``rst_n``, ``scan_en``
   * - 93 to 181
     - ``scan_out[0]`` to ``scan_out[88]``
   * - 182 to 195
     - ``s_axi_awaddr[0]`` to ``s_axi_awaddr[11]``, ``s_axi_awready``, ``s_axi_awvalid``
   * - 196 to 233
     - ``s_axi_wdata[0]`` to ``s_axi_wdata[31]``, ``s_axi_wready``, ``s_axi_wstrb[0]`` to ``s_axi_wstrb[3]``, ``s_axi_wvalid``
   * - 234 to 237
     - ``s_axi_bready``, ``s_axi_bresp[0]``, ``s_axi_bresp[1]``, ``s_axi_bvalid``
   * - 238 and 239
     - ``axi_clk`` (x = 137.340 um), ``axi_rst_n``
   * - 240 to 253
     - ``s_axi_araddr[0]`` to ``s_axi_araddr[11]``, ``s_axi_arready``, ``s_axi_arvalid``
   * - 254 to 289
     - ``s_axi_rdata[0]`` to ``s_axi_rdata[31]``, ``s_axi_rready``, ``s_axi_rresp[0]``, ``s_axi_rresp[1]``, ``s_axi_rvalid``

Each west input has its port buffer in the strip's own rows beside its pin, and that buffer drives the route to the aligner's hit pin. A west port net is therefore about a micron long and holds little more than the buffer's input. Each east output is driven from the strip's east end, most of them by a port buffer beside the pin. The south inputs of the AXI port have their buffers at the group, most within a few microns of the pin, while the scan inputs' first cells stand toward the chains that they start, so a scan input's port net runs tens of microns into the strip. The figures below are measured on the final DEF of the release layout (run signoff-clean-9), as the distance along x and y from the pin's centre to the centre of the cell on its net. Release 1.1 needed a separate column of rows 3 um wide along the west edge for the west inputs' buffers (the west strip of run west-strip-1); in 2.0 the strip's own rows reach the west edge.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - pin span
     - port buffers
     - port buffer to pin
   * - west
     - 145
     - y = 1.356 to 53.004 um
     - in the strip's rows at the west edge, x = 1.32 to 1.35 um
     - 1.1 to 1.2 um
   * - east
     - 173
     - y = 1.308 to 53.052 um
     - ``seg_data`` and ``seg_valid``: port buffers at x = 357.7 to 361.6 um; ``seg_xing``: buffers of the top's repair at x = 320.9 to 344.5 um
     - 1.1 to 10.3 um (``seg_data``, ``seg_valid``), 20.4 to 46.6 um (``seg_xing``)
   * - south, AXI port
     - 108 (``s_axi_*``, ``axi_clk``, ``axi_rst_n``)
     - x = 131.580 to 142.572 um
     - inputs at x = 126.9 to 138.3 um, outputs at x = 134.5 to 142.2 um; ``axi_clk``'s match buffer, the first cell of its tree, 1.6 um from its pin
     - 1.0 to 8.6 um, but 9.3 to 36 um for 20 of the 32 ``s_axi_wdata`` inputs (bits 0 to 19), 23 um for ``s_axi_bready`` and ``axi_rst_n`` and 26 um for ``s_axi_bvalid``; ``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]`` are not connected
   * - south, scan, clock and reset
     - 181 (``scan_in``, ``clk``, ``rst_n``, ``scan_en``, ``scan_out``)
     - x = 112.956 to 131.484 um
     - scan inputs' first cells at x = 53.4 to 211.5 um, scan outputs' drivers at x = 97.7 to 176.6 um
     - ``scan_in`` 37 to 113 um, ``scan_out`` 1.2 to 65 um, ``rst_n`` 8.6 um, ``scan_en`` 38 to 80 um (no port buffer, three loads), ``clk`` 45 um to the root buffer of its tree

Clocks
------

``clk`` is the core clock of 959 ps (1.042 GHz) and ``axi_clk`` the AXI4-Lite clock at half that rate. The two domains exchange data through toggles and holding registers that are timed in one ``clk`` period, with no synchronizers, so the clocks must be synchronous. The chip must derive ``axi_clk`` from the source of ``clk`` by a divider by two, so that every rising edge of ``axi_clk`` comes with a rising edge of ``clk``. Which of the two ``clk`` edges of a period it pairs with is free, because the handshake works whichever ``clk`` edge falls inside an ``axi_clk`` cycle. The block's constraints declare ``axi_clk`` at its own pin as ``clk`` divided by two, with no delay between the two pins, and the AXI ports are timed on ``axi_clk`` at the pin.

Both clocks enter on the south edge, 15.2 um apart in the group under the channel between slices 0 and 1: ``clk`` at x = 122.124 um, under the east end of slice 0, and ``axi_clk`` at x = 137.340 um, under the west end of slice 1 (section Pin order). Each tree is built from its pin through the strip, and the ``clk`` tree reaches each partition's clock pin on its south edge. Releases 1.0 to 1.2 had ``clk`` at the middle of the north edge and ``axi_clk`` at the middle of the south edge.

Inside the block the ``axi_clk`` tree is matched to the ``clk`` tree at the registers that pass data between the domains. With both pins switching together, ``axi_clk`` reaches those registers 7.1 ps before ``clk`` at SS and 8.2 ps before it at FF in the final extraction of the release layout (run signoff-clean-14). The chip must deliver the paired edges to the two pins close enough that the crossing paths keep their slack. Flat timing of the final netlists and parasitics with the block's own constraints (``make flat-timing``, which reports the worst hold between the two clocks each way, in ``func`` and ``shift`` at SS and FF, and probes setup across the crossings at the window's edges) sets the window below, in which the chip's own skew between the pins must stay. The block's 8 ps hold uncertainty and 30 ps setup uncertainty are already counted.

.. list-table:: Release layout, run signoff-clean-14
   :header-rows: 1

   * - ``axi_clk`` edge at its pin against the ``clk`` edge
     - limited by
     - slack
   * - at most 30.6 ps later
     - hold into ``u_axi.read_data[31]``, the AXI unit's read data register that takes the core's answer
     - 30.6 ps at FF; the least at SS is 34.1 ps, into the core reset register
   * - at most 50.6 ps earlier
     - hold into ``u_registers.g_mask_word[0].word[29]``, a mask staging word that takes the AXI unit's request data
     - 50.6 ps at FF; the least at SS is 116.1 ps

Both sides are set by hold on functional paths, and setup across the crossings keeps at least 132.2 ps at either edge of the window (table below), so the window that ``make flat-timing`` reports is the one that counts. No scan input sets it: the one chain that passes from ``clk`` into ``axi_clk`` does so through a lock-up latch. The chip's divider must not delay ``axi_clk`` by more than 30.6 ps against ``clk`` at the pins, nor bring it more than 50.6 ps ahead, and both sides leave the 25 ps that the divider should be allowed.

In ``shift`` both clocks run at 10 ns with their edges together, so there ``axi_clk`` is a copy of ``clk`` and the chip's divider must be bypassed. The same window applies. Its hold paths and slacks at FF are those of ``func``, and at 10 ns setup does not bind.

Setup across the crossings is probed by ``make flat-timing`` with ``axi_clk`` at its pin as declared and at either edge of the hold window, in ``func`` at SS and FF. On the release layout the worst from ``axi_clk`` into ``clk`` is the core reset register into slice 3's own reset register (``u_slice3/reset_n``), and the worst the other way is ``rst_n`` into the AXI unit's ``write_ready``, both at SS.

.. list-table:: Worst setup slack between the clocks in ``func`` at SS, run signoff-clean-14
   :header-rows: 1

   * - ``axi_clk`` at its pin
     - ``axi_clk`` into ``clk``
     - ``clk`` into ``axi_clk``
   * - together with ``clk``, as declared
     - 162.8 ps
     - 211.2 ps
   * - 30.6 ps later, the hold window's edge
     - 132.2 ps
     - 241.8 ps
   * - 50.6 ps earlier
     - 213.4 ps
     - 160.6 ps

At FF the least of these is 281.2 ps.

Resets
------

Both resets are active low and synchronous to their own clock. The block has no reset synchronizer, so the chip must assert and release ``rst_n`` on ``clk`` and ``axi_rst_n`` on ``axi_clk`` within the budgets of the section Edges. Both reset registers of the top are clocked by ``axi_clk``. The core's takes ``rst_n`` at each ``axi_clk`` edge and at the ``clk`` edge before it, so a core reset begins and ends at an ``axi_clk`` edge and lasts two ``clk`` cycles at least. ``rst_n`` low at a ``clk`` edge between two ``axi_clk`` edges begins the reset one cycle later, and ``rst_n`` low for a single cycle still resets the core (interface, section Requests that meet, core reset alone). The core reset is registered again at each partition's port edge, and a ``clk`` copy of the top's register holds back the top's registers that take partition outputs until the partitions have left reset too (specification, section Top, Resets). Each domain can be reset alone, with the outcome below (interface, sections Register map and Requests that meet).

.. list-table::
   :header-rows: 1

   * - reset
     - asserted alone
   * - ``rst_n``, core
     - The registers of the register map return to their reset values, so MASK_COUNT is 0 and no mask takes part. The aligner clears its crossing map and then waits for a strobe. The calibration table and the mask memory keep their contents. Hits presented in the cycle before each cycle of the core reset are ignored and not counted. The AXI port raises no ready signal while the core is in reset, and a transfer that was accepted but not answered when the reset began, one accepted at the edge after which it began included, ends with SLVERR and has no effect. A mask write that was answered OKAY and is still held by the mask write unit is kept, and the slices write it in their first write window after the reset. MASK_BUSY reads 1 until they have. The AXI domain keeps running.
   * - ``axi_rst_n``, bus
     - The AXI port drops every valid and ready signal and forgets an unanswered transfer, which then has no effect. The core and all its registers keep their state and go on, a held mask write included. No transfer is made or repeated by the reset, whatever the state of the handshake when it began or ended.

In both cases the first transfer presented in the cycle after the reset ends is served normally. When both resets are low together for at least one ``axi_clk`` period, the mask write unit is emptied as well. Releases 1.0 and 1.1 lost a held mask write on a core reset alone.

Because a core reset alone keeps the mask write unit's state, the chip must hold both resets low together for at least one ``axi_clk`` period at power-on and after scan test, which leaves the unit's registers with arbitrary values. A core reset alone there would let the slices write an arbitrary row in their first window.

M7 reservation
--------------

The chip's buses may cross the block north-south on M7. One track in three is kept free for them over the whole outline, namely the third M7 track from the west edge and every third after it, on the kit's M7 grid of 64 nm pitch. These are the tracks at x = 0.144 + 0.192 k um, 1,890 of the 5,670 tracks across the 362.88 um of the 2.0 outline (k = 0 to 1,889, the last at x = 362.832 um), each covered by an M7 routing blockage over the block's whole height in the final DEF. The block puts no shape on them, neither signal nor supply, and its abstract leaves them free of M7 obstruction. The other M7 tracks, and all of M1 to M6 and M8 and M9, belong to the block.

Power feed
----------

The block's supply mesh is on M8 and M9 over the whole outline, and it is fed from bumps directly above it. The block's IR analysis assumes a bump array with a pitch of 50 um for each rail, the VDD and VSS arrays offset from each other by 25 um in x and in y, with as many bumps of each rail as the die holds with the whole of each 16 um pad on it (``flow/top/bumps.py``). On the 2.0 outline that is 28 VDD bumps, 7 columns by 4 rows at (12.5 + 50 i, 12.5 + 50 j) um for i = 0 to 6 and j = 0 to 3, and 21 VSS bumps, 7 columns by 3 rows at (37.5 + 50 i, 37.5 + 50 j) um for i = 0 to 6 and j = 0 to 2. The pads reach x = 320.5 um on VDD and 345.5 um on VSS, so the die's east 17 um carry no pad and its east 42 um no VDD pad. The lowest row of each rail (VDD at y = 12.5 um, VSS at y = 37.5 um) stands over the strip of top rows and the other rows over the partitions. Each bump lands on the M9 straps through its pad, which covers three M9 straps of its rail on the routed 2.0 layout (84 strap spans under the VDD pads and 63 under the VSS pads). Releases 1.0 to 1.2 had 32 bumps of each rail over 400 x 200 um. The top's IR analysis uses this feed against the top's share of the limit, 1.4%, while each partition has 0.6% of its own (specification, section Power grid and IR drop). A sparser bump plan has to be analysed again with the block's IR run before it is accepted.

In the top's analysis each partition is a single load on its M6 supply pins. Its power is the logic power of the partition's own sign-off run (every instance of the run's instance power report except the memories) plus the specification's memory power, 1.5 mW for each 64x64 register file and 4 mW for each 256x128 SRAM. ``scripts/partition_power.py`` derives these figures and writes them into the top's configuration. It has to be run again whenever a partition's run changes, and ``scripts/ir_split.py`` fails while the two disagree. The run's own total is not taken, because it also holds the memories' abstract Liberty power, which is typical-only and far above the specification's figure for the register files (5.7 mW each).

.. list-table:: Partition power in the top's IR analysis of release 2.0 (the partitions' sign-off runs of run signoff-clean-9)
   :header-rows: 1

   * - partition
     - run's total
     - logic
     - memories, as specified
     - memories, Liberty
     - counted at
   * - ``tsf_slice``
     - 12.02 mW
     - 5.09 mW
     - 4.00 mW
     - 2.93 mW
     - 9.09 mW
   * - ``tsf_aligner``
     - 34.66 mW
     - 5.72 mW
     - 6.00 mW
     - 22.94 mW
     - 11.72 mW

The run's total of each partition is its logic, its memories' Liberty power and a further specified power for each memory (4 mW for the slice's SRAM, 1.5 mW for each of the aligner's register files), which the partition's own limits add. The top's configuration counts the slice at 9.09 mW and the aligner at 11.72 mW, as ``scripts/partition_power.py`` generates them from these runs.

.. list-table:: Static drop of the top
   :header-rows: 1

   * - partition power
     - VDD
     - VSS
     - run
   * - logic and the specification's memory power (sign-off setting), slices at 9.09 mW and the aligner at 11.72 mW
     - 0.79%
     - 0.86%
     - signoff-clean-9, the release layout
   * - logic and the specification's memory power (sign-off setting)
     - 0.79%
     - 0.86%
     - signoff-clean-11, the 2.1 release layout
   * - logic and the memories' Liberty power (estimate, ``make ir-liberty``), slices at 8.02 mW and the aligner at 28.66 mW
     - 1.94%
     - 2.11%
     - signoff-clean-11, the 2.1 release layout (1.94% and 2.11% on the 2.0 layout too, run top-probes-1)
   * - logic and the specification's memory power, with the partitions' loads of release 1.2 (the sign-off command's IR check alone)
     - 0.79%
     - 0.86%
     - top-floorplans, the first routed top of the chosen floorplan
   * - logic and the specification's memory power (sign-off setting)
     - 0.72%
     - 0.93%
     - top-ir-load-3, 1.x layout (0.72% and 0.93% with the slices at 8.94 mW, top-ir-load-1)
   * - logic and the memories' Liberty power (estimate)
     - 1.76%
     - 2.28%
     - top-ir-load-4, 1.x layout (the same on the layout before, top-ir-load-2)
   * - each partition's run total (before the setting)
     - 2.12%
     - 2.75%
     - top-signoff-1, 1.x layout before its last pin changes

The first four rows are those of the 2.x outline with 28 VDD and 21 VSS bumps, and the last three those of the 1.x layout. Both rails are within the top's 1.4% with the sign-off setting on both layouts. The worst node of either rail is the aligner's supply pin at x = 24.075 um, the middle of the aligner (VDD 5.55 mV at y = 118.023 um, VSS 6.05 mV at y = 117.639 um, run signoff-clean-9), because the analysis draws a partition's whole current at one column of its pins in the middle of the block and the aligner is the largest load. It was the same on the 1.x layout.

With the memories at their Liberty power the aligner's current more than doubles, and the top misses its 1.4% share on both rails, by itself 2.11% of VSS, over the whole 2% (run signoff-clean-11 with ``make ir-liberty``; 1.76% and 2.28% on the 1.x layout, run top-ir-load-4). That figure rests on the register files' typical-only abstract view and is an estimate, and the figure that counts is the one with the specification's memory power. The run-total row was not measured on the 2.x layouts.

``make ir-liberty`` runs the sign-off's IR check on the final layout with every memory at its Liberty power, which gives the estimate row of the table above.

Each partition's own drop on the 2.0 layout is within its 0.6%: 0.17% for the slice (VSS, 1.17 mV at ``clkbuf_memory_u_masks_u_ram``) and 0.49% for the aligner (VSS, 3.41 mV at ``u_map1.u_regfile``), both from run signoff-clean-9. With the top's 0.864% the two levels add to 1.351% against the limit of 2% (run signoff-clean-9). On the 1.x layout the worst partition, the aligner at 0.50% of its own, brought them to 1.43%.

On the 1.x layout the drop at the worst node split as below, from a solution of the same grid and loads (1 A injected at the worst node gives each resistor's exact share). This rests on the probe run top-ir-load-1, which was not repeated on the 2.0 layout, so no part of the table holds for 2.0. There the bumps and the M8 and M9 mesh took about a fifth of the drop. The largest part was the current that runs along the aligner's M6 pins from the top's via stacks to the middle column where the analysis draws it. The partition's own grid spreads that current in the real block, so this part was mostly an artefact of the single-load model. It was larger on VSS, whose nearest M9 straps lay 2.3 and 3.1 um to either side of the middle column, where a VDD strap crosses it. The via stacks from M9 to the pins are single columns of cuts to keep clear of the reserved M7 tracks, in 2.0 as in 1.x, and on the 1.x layout they took under a fifth.

.. list-table:: Where the worst drop sat on the 1.x layout (the layout and loads of top-ir-load-1, from ``scripts/ir_breakdown``)
   :header-rows: 1

   * - part of the grid
     - VDD
     - VSS
   * - M9 straps, from the bumps' feed points on
     - 0.90 mV (18%)
     - 1.18 mV (18%)
   * - M8 straps
     - 0.07 mV (1%)
     - 0.19 mV (3%)
   * - via stacks M9 to M6 (V8, V7, V6)
     - 0.95 mV (19%)
     - 0.83 mV (13%)
   * - partition M6 pins, from a stack to the load column
     - 3.02 mV (60%)
     - 4.27 mV (66%)
   * - the top's own straps and rails (M1 to M5)
     - 0.06 mV (1%)
     - 0.01 mV (0%)
   * - total at the worst node
     - 5.01 mV (0.72%)
     - 6.49 mV (0.93%)

On that layout the aligner's pins were crossed by 406 via stacks of each rail, and the drop to the slices' pins was 3.3 to 4.6 mV on VDD and 4.3 to 5.4 mV on VSS. The grid was not changed, since both rails met the top's share. How the 2.0 drop splits between the bumps, the mesh, the via stacks and the aligner's pins was not measured.

Scan test
---------

The block is fully scanned with SDFHx1 flops. Each level has chains of its own, and the partitions' chains reach the block's south pins through the top as plain wires, so the tester sees 89 separate chains from ``scan_in[88:0]`` to ``scan_out[88:0]``. ``scan_out[i]`` ends the chain that starts at ``scan_in[i]``. The flop order of each chain, from ``scan_in`` to ``scan_out``, is written by each level's stitching step (``scan_chains.txt`` in the level's build folder).

.. list-table:: Chains of the 2.0 layout in run signoff-clean-9 (scan flops counted in each level's final netlist by the scan shift check, lengths from each level's stitching report, spare flops left out)
   :header-rows: 1

   * - level
     - scan flops
     - chains
     - flops per chain
     - block pins
   * - top
     - 3,451
     - 9
     - 383 to 384
     - ``scan_in[8:0]``
   * - ``u_aligner``
     - 4,684
     - 12
     - 390 to 391
     - ``scan_in[20:9]``
   * - ``u_slice0`` to ``u_slice3``
     - 6,475 each
     - 17 each
     - 380 to 381
     - ``scan_in[37:21]``, ``[54:38]``, ``[71:55]`` and ``[88:72]``

Each level stitches its chains by location. On the release layout (run signoff-clean-9) the top's nine chains each take a stretch of the strip, in order from west to east. Chain 0 runs from x = 17 to 106 um and chain 8 from x = 334 to 361 um, and the seven between them take 17 to 81 um each.

The top keeps the flops of each clock together. In run scan-lockup-1 chain 1 (``scan_in[1]``) ends with all 84 ``axi_clk`` flops and passes from ``clk`` into ``axi_clk`` once, through the lock-up latch ``scan_lockup_0``, and every other chain of the block holds ``clk`` flops alone. The latch is open while ``clk`` is low, so it adds no shift cycle and does not invert, and the chain map is the same as without it.

The 2.0 block holds 116 spare SDFHx1 flops and 116 spare ICGx1 clock gates, one of each in every spare cell group (24 groups in the top, 12 in the aligner and 20 in each slice, specification, section Spare cells); release 1.2 held 132. Their instances are named ``spare_xC_yR_flop`` and ``spare_xC_yR_icg``. They are on no chain, their clock, data, scan and enable pins are tied low through the group's TIELOx1, and their outputs are open, so a chip's test and timing tools will report them as unclocked flops and gates with constant clocks. Their stuck-at faults, and those of the other spare cells, cannot be observed and should be counted as untestable by design. An ECO that uses a spare flop connects its clock to a leaf of the tree and, if it must shift, threads it into a chain.

SDFHx1 has only an inverting output, and each chain runs from a flop's QN to the next flop's scan input. Every flop on a chain therefore inverts. The flop at position k, counted from 1 at ``scan_in``, holds the shifted-in bit inverted k - 1 times, and a chain with an odd number of flops delivers its bits inverted at ``scan_out``. The tester's chain map must carry this parity. On the 2.0 layout 69 of the 89 chains are odd (the stitching reports of run signoff-clean-9): 15 of each slice's 17, 4 of the aligner's 12 and 5 of the top's 9.

``scan_en`` is high in shift. Every scan flop then takes its scan input, and every clock gate passes its clock, because the gates' test enable is ``scan_en``, so the gated registers shift too. In ``func`` it must be held low, and the functional constraints hold it low by case analysis. Both clocks run at 10 ns in shift, as the section Clocks describes, and the scan ports are timed at 2,000 ps in and out against them. The timing model gives ``scan_en``, ``scan_in`` and ``scan_out`` their arcs of the shift mode (section Timing model).

``make check-scan`` flushes every chain in simulation, level by level and for the whole block, on the final netlists with the kit's cell models. It shifts with ``scan_en`` high and both clocks at 10 ns and checks that a 128-bit pattern leaves each ``scan_out`` after exactly the chain's length, with the chain's polarity. In run signoff-clean-9 every level's run passed on the 2.0 netlists: the slice's 17 chains in 954 shifts, the aligner's 12 in 974, and the whole block's 89 chains in 974 shifts, the longest 391 flops. The spare flops were counted apart and found off the chains (20 in the slice, 12 in the aligner and 24 in the top). No test patterns are part of the hand-off. After scan test both resets must be asserted together (section Resets).

Releases 1.2 and 2.0
--------------------

Release 1.2 was a metal-only ECO of release 1.1's routed top. The partitions, the top's base layers, the outline and the pins stayed those of 1.1, and two spare cells of one of the top's spare groups, an inverter and an AO21, were wired in by metal and vias alone (runs mask-eco-1 and signoff-clean-6). It made one functional change, in the mask write unit. In 1.1 a MASK_WRITE that had been answered OKAY was lost when a core reset began while the unit still held it, because the unit's four ``waiting`` bits cleared on the core reset. From 1.2 on they clear only while both reset registers show reset, so the chip sees the outcome of the section Resets (interface, section Requests that meet).

Release 2.0 is a full-layer revision on the new floorplan, and it carries the same change in the RTL (specification, section RTL freeze). No spare cell is wired in, and every spare of every level is free (specification, section Spare cells).

Views
-----

The block is handed over as the views below. ``make handoff`` writes them into ``build/handoff`` from the top's routed database and from the partitions' files that the top was built on, which ``make parula_tsf-gds parula_tsf-views`` makes. The hand-off builds neither of these and stops with a list of what is missing. Each group of views is made again when the content of its inputs or of its scripts (``flow/handoff``) changes, ``SHA256SUMS`` lists the files handed over, and ``reports`` keeps the checks that were run on them.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - how it is made
   * - ``parula_tsf.gds``
     - layout
     - The top's merged GDS, the file that the top's sign-off checks. It is copied once the top cell is seen to place four ``tsf_slice`` and one ``tsf_aligner`` and each partition cell to hold, layer by layer, as many shapes as the partition's own GDS (a count, not a geometric comparison).
   * - ``parula_tsf.lef``
     - abstract
     - Written from the final DEF. It holds the outline, every signal pin as placed, with ``clk`` and ``axi_clk`` as clock pins, and the supply pins. The pin order and layers are checked against the section Pin order. M1 to M6 and M8 are obstructed over the whole outline. M7 is obstructed except for a 0.096 um band on each kept track (a chip wire of 0.032 um and the kit's 0.032 um spacing on either side), and every M7 shape drawn in the GDS is checked to lie off these bands. ``VDD`` and ``VSS`` are pins on M9 under the bump pads of the section Power feed, namely each pad's 16 um span of every strap of its rail whose centre line lies under the pad, as the IR analysis feeds them (on the 2.0 layout, 84 shapes under the 28 VDD pads and 63 under the 21 VSS pads; 96 under 32 pads of each rail in 1.x). The rest of M9, the other rail's straps under a pad included, is obstructed.
   * - ``parula_tsf_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model
     - See below.
   * - ``parula_tsf.v``
     - netlist
     - The top's final netlist and both partitions' final netlists in one hierarchical file, without fill, decap and tap cells, which carry no logic and have no timing view. It is checked to link with the kit's Liberty and the memories' Liberty alone, with every leaf cell bound and the five partition instances in place.
   * - ``parula_tsf.spef``, ``tsf_slice/tsf_slice.spef``, ``tsf_aligner/tsf_aligner.spef``
     - parasitics
     - The extracted parasitics of the top and of each partition, as their flows wrote them. A partition's file is read under each of its instances (``read_spef -path``). The names are those that the flat timing script takes, and ``make handoff-flat`` runs it on the hand-off.
   * - ``parula_tsf.func.sdc``, ``parula_tsf.shift.sdc``
     - constraints
     - The block's own constraints of each mode, for timing the block as a whole from the netlist and parasitics above. The sign-off helper that places the port budgets at the mean clock arrival is replaced by a reference register for each clock (see below), the clocks are propagated, and the memories take 10% each way. Nothing else changes.

In run signoff-clean-9, ``make handoff`` made every view of the 2.0 layout in the clean checkout, and each view's own check passed. The GDS places four ``tsf_slice`` and one ``tsf_aligner`` on the 362.88 x 181.44 um outline, each with its own GDS's shape count on every layer (7,932,057 shapes on 36 layers in the slice, 4,462,632 in the aligner). The LEF has 607 signal pins on their edges and layers (145 west, 173 east, 289 south and none north), and keeps 1,890 of the 5,670 M7 tracks free, clear of all 23,628 drawn M7 shapes, with 84 M9 pin shapes of VDD under the 28 VDD pads and 63 of VSS under the 21 VSS pads. The netlist links 138,724 cells and the 8 memories from Liberty alone. Those cells include the 1,392 spare cells of 116 groups, ties included (section Scan test). Each Liberty has 607 pins, 179 of them scan ports from the shift model, and the six ports without arcs that are named below. The comparison with flat timing passed as well (section Block timing views against flat timing), so ``make handoff`` exits 0.

Timing model
~~~~~~~~~~~~

Each corner's model is written flat. The hand-off netlist is linked, the top's parasitics are read and each partition's are read under each of its instances, and the block's constraints of the mode are read behind the built trees. The clock ports get no driving cell, because the model writer would count its delay into every arc. The memories take 10% each way, since they have a typical view only. Each corner and mode runs in a session of its own, one after another, because a fast model written with the slow corner loaded gets the slow clock-to-output. Every arc has a late and an early group, and the early one carries an ``sdf_cond``.

In ``func`` the scan enable is held low by case analysis, so the functional model has no arc at ``scan_en``. A model is also written in ``shift``, where the enable's case is lifted so that it gets setup and hold against both clocks and the clock gates pass their edges. Each corner's Liberty is the functional model with the groups of ``scan_en``, ``scan_in`` and ``scan_out`` taken from the shift model. The two are merged rather than handed over as a second view because a port's arcs do not depend on the clock period, and the scan data ports came out the same in both modes. The chip then times both modes with one cell and sets the mode by its own case analysis on ``scan_en``. The merge stops unless every input but the clocks has setup and hold arcs and every output has a clock-to-output arc, all against ``clk`` or ``axi_clk``. The exceptions are ``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]``, which are never read, and ``s_axi_bresp[0]`` and ``s_axi_rresp[0]``, which are tied low (interface, sections Register map and AXI4-Lite behaviour).

The model's setup and hold checks contain the block's own 5% on-chip variation, because they are differences of clock and data delays inside the block. Its delay arcs (clock to output) contain none. The chip's timing must therefore derate the block's cell on delays by exactly the block's figures, 1.05 late and 0.95 early (``set_timing_derate -cell_delay`` on the cell), even where it uses others for its own cells, and must set no check derate on it. The comparison below is made that way.

Reference registers
~~~~~~~~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the block's registers (section Edges). Sign-off takes that mean from the layout at each corner, which a chip's timer cannot do, so the hand-off SDC names for each clock the register whose clock arrival lies nearest the mean at SS, TT and FF. It is chosen from the arrivals that the timing model runs record, with clock gates and memories left out. For ``shift`` they are taken with the scan enable held high, so that the register chosen is clocked in that state. The same two registers came out in both modes. In the hand-off of run signoff-clean-9, on the 2.0 layout, the ``clk`` reference is ``u_slice3/g_phase[7].u_row.g_anchor[13].u_unit.candidate[0]``, at most 0.3 ps from the mean at every corner (325.4 ps at SS, 244.0 ps at TT and 199.0 ps at FF), and the ``axi_clk`` reference is ``u_axi.error``, at 0.0 ps from the mean to one decimal (353.4, 250.8 and 191.4 ps). Both are named in the hand-off SDC of each mode. These arrivals leave out the clock port's driving cell, which shifts every register alike.

Block timing views against flat timing
--------------------------------------

The Liberty is checked against flat timing at every port but the clocks and the scan ports, at SS and FF (``flow/handoff/compare.tcl``). Both sides take the same plain constraints: each port at zero external delay from the ideal edge of its clock, 10 fF at every output, and the 5% derate on cell and net delays. The flat side reads the hand-off netlist and parasitics, and the model side places the Liberty cell alone in a wrapper. An input's figures are then the setup and hold that it needs at the pin, the 30 ps setup and 8 ps hold uncertainty included, and an output's are its latest and earliest clock-to-output. All are counted from the edge at the clock pin. Every port is timed twice, once with a BUFx4 at every input, clocks included, as the section Edges assumes, and once with an ideal 20 ps transition there instead. The check passes when, with either drive, no figure of the Liberty is more than 5 ps optimistic or more than 10 ps pessimistic against flat timing, and when both sides find no path at the same figures (the six ports without arcs).

The table gives the largest difference, Liberty less flat, over the ports of each edge on the 2.0 layout, where ``rst_n`` is one of the south inputs. A positive difference is on the safe side for setup, hold and the latest clock-to-output, and on the unsafe side for the earliest.

.. list-table:: Run signoff-clean-9, the 2.0 release layout, Liberty less flat timing (ps)
   :header-rows: 1

   * - edge
     - figure
     - ports
     - SS, BUFx4
     - SS, 20 ps
     - FF, BUFx4
     - FF, 20 ps
   * - west
     - setup
     - 145
     - -1.4 (``hit_data[107]``)
     - -0.1 (``hit_data[125]``)
     - -1.2 (``xing_strobe``)
     - -0.1 (``hit_data[120]``)
   * - west
     - hold
     - 145
     - +1.8 (``xing_strobe``)
     - +0.1 (``hit_data[111]``)
     - +1.6 (``hit_data[98]``)
     - -0.1 (``hit_data[57]``)
   * - east
     - late
     - 173
     - +2.7 (``seg_xing[8]``)
     - +0.6 (``seg_xing[11]``)
     - +1.8 (``seg_data[158]``)
     - +0.2 (``seg_data[154]``)
   * - east
     - early
     - 173
     - +1.3 (``seg_data[154]``)
     - -0.8 (``seg_xing[9]``)
     - +1.2 (``seg_data[120]``)
     - -0.3 (``seg_xing[9]``)
   * - south
     - setup
     - 63
     - -1.2 (``rst_n``)
     - -0.8 (``s_axi_wdata[6]``)
     - -1.1 (``rst_n``)
     - -0.8 (``s_axi_wdata[4]``)
   * - south
     - hold
     - 63
     - +1.6 (``rst_n``)
     - -0.4 (``s_axi_rready``)
     - +1.4 (``rst_n``)
     - -0.2 (``s_axi_rready``)
   * - south
     - late
     - 39
     - +0.8 (``s_axi_rvalid``)
     - +0.6 (``s_axi_rvalid``)
     - +0.3 (``s_axi_awready``)
     - +0.3 (``s_axi_arready``)
   * - south
     - early
     - 39
     - -0.4 (``s_axi_rdata[28]``)
     - -0.6 (``s_axi_rdata[29]``)
     - -0.3 (``s_axi_bresp[1]``)
     - -0.2 (``s_axi_rresp[1]``)

The check allows the Liberty to be optimistic by 5 ps at most and pessimistic by 10 ps, since pessimism costs the chip margin but hides no miss. It passed on the 2.0 release layout (run signoff-clean-9). With a BUFx4 the largest difference is 2.7 ps, on the pessimistic side (the latest clock-to-output at ``seg_xing[8]``, SS), and the largest optimistic one is 1.4 ps (setup at the west inputs at SS, ``hit_data[107]`` among them). At a 20 ps transition the largest is 0.8 ps, optimistic for setup at ``s_axi_wdata[6]`` (SS) and ``s_axi_wdata[4]`` (FF), and pessimistic for the earliest clock-to-output at ``seg_xing[9]`` (SS). On the 1.1 release layout (run signoff-clean-4) the largest optimistic difference was 2.8 ps (setup at ``s_axi_awvalid``, FF at a 20 ps transition), and the largest pessimistic one 1.3 ps (setup at ``rst_n``, SS with a BUFx4). The layouts before the 1.1 release showed larger differences, which had two causes, and neither lies in how the model is compared.

The first is the port nets. The Liberty holds each port's net inside the block as a lumped pin capacitance, where flat timing drives the net's resistance and capacitance, so a BUFx4 is slower into the model's pin than into the real net. On the layout of run signoff-clean-1 the port buffers of the west inputs stood in the spine, the north-south column of top rows in the middle of the 1.x floorplan, and each west input carried 11 to 22 fF of channel wire to its buffer (``hit_valid[0]``: 14.0 fF, and a BUFx4 6.0 ps slower into the lumped load at SS). The Liberty then asked up to 7.4 ps less hold than flat timing (``hit_data[37]`` at SS, 48 of the 145 west inputs over the limit) and failed the check. From run west-strip-1 on, the west inputs' buffers stood beside their pins in the west strip, a column of top rows along the west edge, and in 2.0 they stand beside their pins in the strip's own rows (section Pin order), so a west port net is a few microns long, about a micron in 2.0. What the west inputs still show with a BUFx4 is the share of ``clk`` below, which every port timed on ``clk`` shows alike, and with the root of ``clk`` at its pin (run west-strip-root) they came within 0.2 ps.

On the layout of run west-strip-1 what remained of this cause was ``clk``. The clock tree builder had put the root buffer of ``clk`` at the aligner's north edge (x = 194.7, y = 141.8 um), 58 um south of the pin, so the ``clk`` port net held the trunk of the tree. With a BUFx4 at ``clk`` the model's clock arrived about 3 ps late, which showed at every port timed on ``clk``. It made the Liberty ask up to 2.7 ps less setup at the west inputs and give up to 2.7 ps more earliest clock-to-output at the east outputs, both optimistic, and 3.3 ps more hold and 3.7 ps more latest clock-to-output, both pessimistic. It was kept, because it lies well inside the 5 ps limit. Holding the root beside its pin removed it (run west-strip-root, in which every west and east figure came within 0.7 ps). On the layout of run axi-valid-model-1 every west and east figure is within 1.0 ps. Where that layout's root of ``clk`` stood was not recorded. Its root of ``axi_clk`` stood 1.6 um from its pin, and its east outputs kept their buffers at the east side of the spine, since an output's net lies inside its clock-to-output arcs on both sides. At a 20 ps transition they agreed within 0.6 ps. On the 2.0 release layout the root buffer of ``clk`` (``clkbuf_0_clk``) stands in the strip at (132.0, 35.2) um, 35 um north of its pin, so the ``clk`` port net again holds the trunk of the tree as on the layout of run west-strip-1, while the first buffer of ``axi_clk`` stands 1.6 um from its pin. In run signoff-clean-9 the comparison shows the same pattern, smaller. The share that the report puts on the port nets (the difference with a BUFx4 less the one at a 20 ps transition) is 1.0 to 2.2 ps at every port timed on ``clk`` and at most 0.3 ps at the AXI outputs. The Liberty asks up to 1.4 ps less setup at the west inputs and gives up to 1.3 ps more earliest clock-to-output at the east outputs, both optimistic, and up to 1.8 ps more hold and 2.7 ps more latest clock-to-output, both pessimistic. At a 20 ps transition every west and east figure is within 0.8 ps.

On the 2.0 layout a chip timer that reads the Liberty with a BUFx4 at the inputs and at ``clk`` can therefore take the block's figures at every edge with little optimism, which the report of run signoff-clean-9 gives port by port. With a BUFx4 it is at most 1.4 ps of setup at the west inputs, 1.2 ps of setup at ``rst_n``, 0.7 ps of setup at the AXI inputs (``s_axi_wvalid``, SS), 1.3 ps of earliest clock-to-output at the east outputs and 1.0 ps of hold at the AXI data inputs (``s_axi_wdata[18]``, SS), and at a 20 ps transition at most 0.8 ps, the setup at the AXI data inputs. The hold figures at the west inputs and at ``rst_n`` are on the safe side with a BUFx4 and at most 0.1 ps optimistic at a 20 ps transition, so the chip needs no hold margin of its own there. On the 1.1 layout the optimism was at most 1.4 ps with a BUFx4 (setup at ``s_axi_wvalid`` at FF) and 2.8 ps at a 20 ps transition (setup at ``s_axi_awvalid`` at FF).

The second was in the model writer, and it showed at the AXI valid inputs. The timer delays a gate whose inputs on one net switch together (the router's joint inputs, on by default), and synthesis had left gates that take one net on two inputs of the same product, 37 of them on the paths from the AXI inputs to their registers. Behind ``s_axi_arvalid`` the AO332 ``_11774_`` took the inverted valid on A2 and A3, and at SS the timer added 9.3 ps when that net rose and 0.5 ps when it fell. Flat timing adds each to the port edge that makes it, but the writer put 12 to 13 ps on both edges. On the layout of the integrated release 1.1 the Liberty therefore asked 14.6 ps of setup at ``s_axi_arvalid`` where flat timing needed 3.7 ps, and the check failed at +10.9 ps. With joint inputs off on both sides the two agreed within 0.7 ps at all three valid inputs (setup at SS with a BUFx4), so the whole difference came from that delay. Earlier layouts showed 6.7, 6.8 and 11.4 ps, because how much of it shows depends on which edge's path is the slower without it.

It was removed in two steps. First, the top's global placement replaces every AO32 and AO332 between a port and its registers whose A2 and A3 share a net by the gate with that product's input taken once (AO32 by AO22, AO332 by AO322), which has the same function and no inputs on one net. Gates that take one net on two inputs in another way are left as they are. Flat timing then put under 1 ps of the delay on the paths of ``s_axi_arvalid``, but the writer still put 11.7 ps on a rising ``s_axi_arvalid``, and the check failed at +12.1 ps (``s_axi_awvalid``). So the writer adds the delay where no input of a gate on those paths shares a net, which was not traced further. Second, the models are written with the inputs of a gate timed one by one (``flow/handoff/liberty.tcl``). On the layout of run axi-valid-model-1 the valid inputs then agree within 1.4 ps with a BUFx4 and 2.8 ps at a 20 ps transition. Two gates that take one net twice across products remain on the valid inputs' paths (the AO32 ``_17057_`` and ``_17080_``), and with no cell to replace them by, the model leaves out the delay that flat timing puts on them. That is the likely source of the remaining optimism at ``s_axi_awvalid`` and ``s_axi_wvalid`` at FF, which lies well inside the 5 ps limit.

The clock-to-output arcs, with the chip's 5% on them, agree with flat timing within 0.8 ps at the 20 ps transition on the 2.0 layout (0.7 ps on 1.1), which confirms the derate rule of the section Timing model.

The table and the 2.0 figures above are from the hand-off report of run signoff-clean-9 (build/handoff/reports/compare.rpt), and the 1.1 figures from that of run signoff-clean-4. The TT model is written the same way but is not compared with flat timing.

Partition budgets
-----------------

Every partition port runs in one ``clk`` cycle between a register on the partition's side and, on the top's side, a register or one of the block's ports. The path is split at the partition pin. A budget is the input or output delay that the partition's constraints use for the pin, counted from the mean clock arrival at the registers. The top must deliver every input by its budget and take every output within its budget in every placed context, and the partition must meet its part of the path with the budget as given.

Derivation
~~~~~~~~~~

The figures come from the kit's SS Liberty (0.63 V, 100 C) for RVT cells, the slowest Vt that a port register may use, with the 5% late derate on cells and wires. The period is 959 ps and the setup uncertainty 30 ps, which leaves 929 ps for the path.

.. list-table::
   :header-rows: 1

   * - element
     - looked up or computed
     - taken as
   * - clock-to-output of a port register
     - SDFHx1 CLK to QN 124.6 ps at 40 ps clock slew and 5.76 fF, 131.5 ps at 60 ps and 6 fF (DFFHQNx1 129.2 ps)
     - 140 ps
   * - setup of a port register
     - SDFHx1 D at most 44.3 ps for slews up to 40 ps, 29.8 ps at 40 ps data and 60 ps clock slew (DFFHQNx1 at most 27 ps)
     - 45 ps
   * - port buffer
     - BUFx4f A to Y 46.0 ps at 40 ps input slew and 8 fF
     - 50 ps
   * - wire up to 32 um (a short route in the strip or inside a partition)
     - 32 ohm/um and 0.17 fF/um, the platform's estimate for signal wires
     - 5 ps
   * - longer route, BUFx4f every 60 um
     - 1.10 ps/um, 1.16 ps/um with the derate
     - 1.2 ps/um
   * - select or combining logic in the top
     - two or three gates, NAND2x1 39 ps and AO22x1 59 ps at 30 ps slew and 3 fF
     - 120 ps
   * - load enable of the top's capture registers
     - two port-buffer levels and an AO22x1 enable mux
     - 160 ps

For each kind of port the top's part E and the partition's part P of the path are estimated. The spare, 929 - E - P, is split evenly, so the budget is E plus half the spare, rounded to 10 ps. The spare on each side covers what neither estimate sees, such as detours around the M7 reservation and the difference between the mean arrivals of the two levels in flat timing. An input's P is a port buffer, a short wire and the setup of the port register (100 ps), and an output's P the port register and its buffer (190 ps). Where the port register stands deeper in the partition, P takes the route to it at 1.2 ps/um instead of the short wire.

The budgets were derived on the distances of the 1.x floorplan. The table gives E and P on the distances of the 2.0 release layout (run signoff-clean-9), measured on the final DEFs of the top and of both partitions along x and y from pin to register, or to the first gate where logic comes before the register, through the buffers, and beside the budget in force the figure that the rule now gives. Where the two differ the budget was kept, since the top's measured part still holds it (below), except for the hits, which were re-split.

.. list-table::
   :header-rows: 1

   * - kind of port
     - E (ps)
     - P (ps)
     - spare (ps)
     - budget (ps)
   * - map bits and control into a slice, from its repeater registers in the strip, up to 183 um from the slice's pins (slice 3; 30, 70 and 105 um for slices 0 to 2), into staging registers up to 102 um inside the slice
     - 140 + 1.2 x 183 = 360
     - 50 + 1.2 x 102 + 45 = 217
     - 352
     - input 630, re-split from 510 (below); the rule gives 540 on these distances, and the measured top's part was up to 525 ps
   * - input from a top register elsewhere in the strip, up to 250 um away (the mask write unit to slice 3; the configuration and core reset registers up to 193 um, the calibration write registers up to 129 um)
     - 140 + 1.2 x 250 = 440
     - 100
     - 389
     - input 660 (the rule gives 630)
   * - calibration read select, straight from the top's CAL_INDEX register 119 to 129 um away, into the aligner's 256-entry read-back select
     - 140 + 1.2 x 129 = 295
     - 100 + 450 = 550
     - 84
     - input 320 (the rule gives 340)
   * - counter read select, straight from a top register up to 136 um away, into the aligner's eight-way counter select
     - 140 + 1.2 x 136 = 303
     - 100 + 150 = 250
     - 376
     - input 470 (the rule gives 490)
   * - input from the block's west pins, unregistered in the top, up to 75 um to the aligner's south edge (56 um on the release layout), into hit registers up to 119 um inside the aligner
     - 432 + 50 + 1.2 x 75 = 572
     - 50 + 1.2 x 119 + 45 = 238
     - 119
     - input 660 (the rule gives 630), re-split from 720 (below)
   * - output to the top's capture registers, up to 162 um away (slice 3; 113, 36 and 62 um for slices 0 to 2), with ``res_valid`` as their load enable
     - 1.2 x 162 + 160 + 45 = 399
     - 190
     - 340
     - output 500 (the rule gives 570)
   * - output to top logic elsewhere in the strip, up to 232 um away (slice 3's mask write answer to the mask write unit; ``res_shift`` to the ghost and pass logic up to 132 um, the aligner's read-back outputs up to 134 um)
     - 1.2 x 232 + 120 + 45 = 443
     - 190
     - 296
     - output 630 (the rule gives 590)
   * - map bits to the repeater registers, up to 157 um away
     - 1.2 x 157 + 45 = 233
     - 190
     - 506
     - output 470 (the rule gives 490)
   * - map control to the repeaters of all four slices, through their reset gate (up to 282 um), and to the top's pass logic (up to 145 um and the select logic)
     - 1.2 x 282 + 45 = 383
     - 190
     - 356
     - output 610, re-split from 530 (below); the rule gives 560 on these distances, and the measured top's part was 506 ps

Where each repeater register stands is left to placement; nothing holds it at its slice's port edge. On the release layout (run signoff-clean-9) slice 0's map bit repeaters stand at x = 33 to 58 um, slice 1's at 81 to 145 um and those of slices 2 and 3 both at 128 to 189 um, so each map bit's two legs are 16 to 157 um from the aligner's pin to the repeater and 6 to 183 um from there to the slice's pin. The route through the top from the aligner's pin to slice 3's is 261 to 278 um. The map control's repeaters stand within 28 um of their slices' pins.

The minimum delay is 0 ps for every input and output but the outputs to the top's capture and repeater registers, re-split below. The earliest launch from a top register is 30 ps before the mean arrival (the port register window) plus the FF clock-to-output of SDFHx1, about 34 ps with the early derate, so no input changes before the mean arrival. Hold on the top's side of an output is closed in the top, which sees the partition's timing view, and flat timing at FF checks both sides.

Check on the release layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The project's budget check measures the top's part of every partition pin on the placed and on the routed top, at SS and at FF. The table gives its figures on the 2.0 release layout (run signoff-clean-9), with the budgets in force, the AXI group in its place and, for the routed figures, after the top's ECO stage. Each kind is given by its worst pin over all the partition instances: the largest top's part at SS, placed and routed, and the least at SS and FF, routed. The first routed top of the chosen floorplan (run top-floorplans), which still had the budgets of 1.x and the AXI group at the middle of the south edge, gave the figures behind the re-splits below.

.. list-table:: Top's part of each kind of port on the 2.0 release layout (run signoff-clean-9), ps
   :header-rows: 1

   * - kind of port
     - budget, max / min
     - largest, placed / routed
     - least at SS / FF, routed
     - room left
   * - map into the slices
     - input 630 / 0
     - 418 / 528 (``u_slice3/map_bits[75]``)
     - 80 / 37 (``u_slice1/map_last``)
     - 102
   * - inputs from top registers elsewhere (reset, configuration, mask write, calibration write)
     - input 660 / 0
     - 534 / 577 (``u_slice3/mask_wr_data[97]``; placed ``u_slice3/rst_n``)
     - 95 / 42 (``u_slice0/mask_wr_data``)
     - 83
   * - calibration read select
     - input 320 / 0
     - 265 / 310 (``u_aligner/cal_rd_index[6]``)
     - 137 / 72
     - 10, after the top's ECO stage (below)
   * - counter read select
     - input 470 / 0
     - 265 / 297 (``u_aligner/count_select[1]``)
     - 162 / 82
     - 173
   * - hits and strobe
     - input 660 / -20
     - 589 / 584 (``u_aligner/hit_data[26]``)
     - 0 / 4 (``u_aligner/hit_data``)
     - 71, and 20 over the minimum at SS
   * - outputs to the capture registers
     - output 500 / -40
     - 226 / 268 (``u_slice3/res_data[226]``)
     - -35 / -18 (``u_slice1/res_data``)
     - 232, and 5 over the minimum at SS
   * - outputs to top logic elsewhere
     - output 630 / 0
     - 477 / 579 (``u_slice0/res_shift``)
     - 125 / 59 (``u_aligner/count_value``)
     - 51
   * - map bits to the repeaters
     - output 470 / -25
     - 225 / 281 (``u_aligner/map_bits[228]``)
     - 49 / 16
     - 189
   * - map control
     - output 610 / 0
     - 536 / 520 (``u_aligner/map_valid`` placed, ``u_aligner/map_last`` routed)
     - 96 / 44 (``u_aligner/map_last``)
     - 74
   * - scan inputs in ``func``
     - input 660 / 0
     - 604 / 592 (``u_slice3/scan_in[15]`` and ``[14]``)
     - 27 / 16 (``u_slice1/scan_in``)
     - 56
   * - scan outputs in ``func``
     - output 630 / 0
     - 591 / 514 (``u_slice3/scan_out[15]`` and ``[13]``)
     - 47 / 22 (``u_slice1/scan_out``)
     - 39

Every budget holds on the release layout. The least room is at the calibration read select, 10 ps routed after the top's ECO stage (below), and at the minimum of the outputs to the capture registers, 5 ps at SS (slice 1's ``res_data``). The scan outputs keep 39 ps over their placed figure. The map into the slices and the map control, the longest routes of the top, keep 102 and 74 ps after their re-splits, where the first routed top had left them 27 and 24 ps under the budgets of 1.x.

Re-splits
~~~~~~~~~

Budgets are moved once both levels' figures show the slack. The first three moves below were made in release 1.x and the next three in 2.0. The last item is the AXI group's move in 2.0, which left its budget as it was.

- Release 1.x, hits and strobe into the aligner, from 780 to 720 ps, and their minimum from 0 to 15 ps. The aligner met its hit input registers by 0.5 ps at sign-off (run tsf_aligner-signoff-2), while the top's part of the same paths was at most 611 ps routed and 665 ps placed (run top-final). At 720 ps the top keeps 55 ps over its placed figure, but the aligner's routed slack rose only to 12.1 ps (run closure-1). Its worst hit path then held four hold buffers, 157 ps at SS, because with a minimum of 0 the aligner's flow pads every hit input for hold at FF against a launch right at the mean arrival. The top's port buffers and the channel wire take at least 26 ps at FF on every hit input (run closure-2), so the minimum is 15 ps. The aligner's hit inputs then met setup by 53.3 ps at SS and hold by 15.0 ps at FF (run closure-2). On the 1.1 release layout, where each hit input had its port buffer in the west strip and crossed the channel between slices 0 and 2 from there, the top's part was at most 643 ps routed and 687 ps placed at SS, and at least 37 ps at FF (runs signoff-clean-3 and signoff-clean-4). Release 2.0 moved this budget again (below).
- Release 1.x, minimum of the outputs to the top's capture and repeater registers (``res_valid``, ``res_data``, ``map_bits``), from 0 to -40 and -25 ps. The capture registers are clocked behind their gates, and the repeaters late in the top's tree, so the top's hold requirement at the pin reached 15 ps after the mean arrival on ``res_data`` and 6 ps on ``map_bits`` (run closure-1, routed), and 27 ps on ``res_data`` once the top's tree took a match buffer on ``clk`` (run closure-2). With a minimum of 0 the partitions kept 38.7 ps (``res_data``) and 42.8 ps (``map_bits``) of output hold slack at FF. The slice now holds its results 40 ps past the mean arrival, repaired by its own flow where it falls short, which left the top 13 ps over its worst figure of 1.x. The aligner holds the map bits 25 ps past it, which splits their spare of 37 ps about evenly. On the first routed 2.0 top the top's hold requirement reached 30 ps after the mean arrival on ``res_data`` at SS (the least top's part, -30 ps), and on ``map_bits`` none past the mean arrival (run top-floorplans). On the release layout the least top's part is -35 ps on ``res_data`` at SS (slice 1), and that of ``map_bits`` 16 ps at FF (run signoff-clean-9). Both minimums stay.
- Release 1.x, ``res_valid`` now loads only its own slice's capture gate. The top's part reached 587 ps against 500 (run top-final) because the same pin also fed the held-pass gate in the spine, the central column of top rows of the 1.x floorplan, through a four-input OR. A register copy, ``res_shift``, takes that load with the output budget of top logic elsewhere, 630 ps. Before the top's ECO stage the top's part of ``res_shift`` was 596, 532, 631 and 509 ps for slices 0 to 3 (run signoff-clean-3), so slice 2's missed its budget by 1 ps. The ECO stage now mends such a miss (section Partition budgets), and on the 1.1 release layout slice 2's was 621 ps (run signoff-clean-4). On the first routed 2.0 top the largest was slice 3's, 570 ps (run top-floorplans), and on the release layout it is slice 0's, 579 ps routed (run signoff-clean-9). The budget stays.
- Release 2.0, hits and strobe into the aligner, from 720 to 660 ps, and their minimum from 15 to -20 ps. The aligner now stands at the west end, and its hit pins at the west end of its south edge, 16 to 56 um along the buffers from the block's west pins (run signoff-clean-9). On the first routed top of the chosen floorplan the top's part of a hit path came as short as 7 ps at FF routed (``hit_data[13]``; at least 17 ps placed), under the 15 ps minimum that the aligner counted on, while the longest was 616 ps routed and 563 ps placed at SS (``hit_data[0]``, run top-floorplans). With a minimum of 0 the release rehearsal's routed top then gave 8 ps before the mean arrival at SS and 1 ps before it at FF on 33 hit pins (run signoff-clean-7), so the minimum is -20 ps and the aligner closes hold on its hit inputs from 20 ps before the mean arrival. At 660 ps the top keeps 44 ps over its longest routed figure, which leaves the aligner 269 ps for its part. The rule gives 630 ps on the 2.0 distances (table above). The aligner's constraints carry the new budget. On the release layout the top's part of the hit paths is at most 589 ps placed and 584 ps routed at SS, and at least 0 ps at SS and 4 ps at FF (run signoff-clean-9).
- Release 2.0, map inputs of the slice, from 510 to 630 ps. The placer puts each slice's repeater registers where the map path's two legs meet, and on the 2.0 layouts it drew those of slices 2 and 3 toward the aligner. On the first routed top of the chosen floorplan slice 3's map inputs came to 483 ps routed against 510 (run top-floorplans), and on a later build of the same floorplan to 503 to 524 ps before the top's ECO stage, which sized them down to 486 to 505 ps. The aligner's leg kept at least 159 ps of its 470 ps budget. Holding the repeaters in placement regions moved the miss to slice 1, whose repeater then drove its route through a weak scan flop output. The slice meets its map inputs with 235 ps to spare at 510 ps (its part is 184 ps at SS), so the budget is the worst top's part, 525 ps, plus half the spare of 220 ps, rounded to 630 ps. The slice keeps 115 ps and the top 105 ps. The slice's constraints carry the new budget. On the release layout slice 3's map inputs reach 528 ps routed (run signoff-clean-9).
- Release 2.0, map control out of the aligner, from 530 to 610 ps. These outputs reach the repeaters of all four slices, up to 282 um along the strip on the release layout (run signoff-clean-9), and the top's part came to 506 ps routed against 530 on a build of the chosen floorplan, 24 ps from its budget. The aligner met them with 187 ps to spare (its part is 212 ps at SS), so the budget is the top's part plus half the spare of 211 ps, rounded to 610 ps. The aligner keeps 107 ps and the top 104 ps. The aligner's constraints carry the new budget. On the release layout the top's part is 536 ps placed and 520 ps routed (run signoff-clean-9).
- Release 2.0, the AXI group's place. The calibration read select, input 320 / 0, came 354 ps placed, 34 ps over its budget, and 310 ps routed on the first routed top of the chosen floorplan (run top-floorplans). There the AXI group stood at the middle of the south edge, whose middle is 164 um east of the aligner's calibration read pins, with the configuration registers behind it. The aligner's read-back select takes 450 ps of its part, so the budget was left as it was and the group was moved instead, to stand centred under the channel between slices 0 and 1 (section Edges). On the release layout (run signoff-clean-9) the CAL_INDEX register stands 119 to 129 um from those pins, 295 ps by the rule. The budget stays at 320 / 0. On the release layout the top's part of ``u_aligner/cal_rd_index[6]`` came to 330.6 ps after detailed route, and the top's ECO stage sized one inverter on its path (``_11096_``, INVx1 to INVx2), which took it to 307.3 ps. The budget check then gives 310 ps routed at SS and 265 ps placed (run signoff-clean-9).

Scan ports
~~~~~~~~~~

Scan data moves only in ``shift``, so that mode governs the scan ports, at half the 10 ns period (5,000 ps) at the partitions' pins. In ``func`` ``scan_en`` is held low by case analysis and no scan input is selected, but every flop's scan input stays a timing endpoint. To keep those constrained, ``scan_in`` and ``scan_out`` take the spine budgets (input 660, output 630) in ``func``, the budgets of top logic elsewhere in the strip, which keep the name of the 1.x floorplan's spine because ``scripts/budget_table.py`` reads them by it. The block times its own south scan pins there with 300 ps in and out. The top's part in ``func`` is then that and the port buffers and wire along the strip, at most 292 ps beyond the block's pin for the scan inputs and 214 ps for the scan outputs on the routed release layout (run signoff-clean-9; 236 and 199 ps on the first routed 2.0 top, run top-floorplans, and 297 ps on the routed 1.x top of run closure-2). That leaves the partitions' budgets 68 and 116 ps routed, and 56 and 39 ps placed.

.. list-table:: ``tsf_aligner``
   :header-rows: 1

   * - port
     - dir
     - clock
     - budget, max / min (ps)
     - reason
   * - ``clk``
     - in
     -
     -
     - reached by the top's tree earlier than the top's registers by the aligner's insertion delay
   * - ``rst_n``
     - in
     - ``clk``
     - input 660 / 0
     - from the top's core reset register in the strip near the south group, 148 um from the aligner's pin, which also feeds the slices
   * - ``hit_valid``, ``hit_data``, ``xing_strobe``, ``xing_number``
     - in
     - ``clk``
     - input 660 / -20
     - the block's west inputs (432 ps), a port buffer beside the pin and up to 75 um of the strip to the aligner's south edge
   * - ``cal_wr_valid``, ``cal_wr_index``, ``cal_wr_data``
     - in
     - ``clk``
     - input 660 / 0
     - from the top's core-side configuration registers, up to 129 um from the aligner's pins
   * - ``cal_rd_index``
     - in
     - ``clk``
     - input 320 / 0
     - straight from the top's CAL_INDEX register, 119 to 129 um away, with no logic between, because the aligner's read-back select takes most of the cycle
   * - ``cal_rd_data``
     - out
     - ``clk``
     - output 630 / 0
     - to the top's read-data register through its read select
   * - ``count_select``
     - in
     - ``clk``
     - input 470 / 0
     - straight from the top's counter select register, up to 136 um away, ahead of the aligner's eight-way counter select
   * - ``count_value``
     - out
     - ``clk``
     - output 630 / 0
     - to the top's read-data register through its read select
   * - ``aligned``
     - out
     - ``clk``
     - output 630 / 0
     - to STATUS through the read select
   * - ``map_valid``, ``map_last``, ``map_xing``
     - out
     - ``clk``
     - output 610 / 0
     - from the aligner's south edge to the repeaters of all four slices (up to 282 um) and to the top's pass logic
   * - ``map_bits``
     - out
     - ``clk``
     - output 470 / -25
     - from the east part of the aligner's south edge to each slice's repeater registers in the strip, up to 157 um away
   * - ``scan_en``, ``scan_in``
     - in
     - ``clk`` in ``shift``
     - input 5,000 / 0
     - from the block's south pins through the top
   * - ``scan_out``
     - out
     - ``clk`` in ``shift``
     - output 5,000 / 0
     - to the block's south pins through the top

.. list-table:: ``tsf_slice``, the same in all four places
   :header-rows: 1

   * - port
     - dir
     - clock
     - budget, max / min (ps)
     - reason
   * - ``clk``
     - in
     -
     -
     - reached by the top's tree earlier than the top's registers by the slice's insertion delay
   * - ``rst_n``
     - in
     - ``clk``
     - input 660 / 0
     - from the top's core reset register, up to 189 um from the slice's pin (slice 3)
   * - ``map_valid``, ``map_last``, ``map_bits``
     - in
     - ``clk``
     - input 630 / 0
     - from the top's repeater registers in the strip, one clock away and up to 183 um from the slice's pins (slice 3)
   * - ``cfg_threshold4``, ``cfg_mask_count``
     - in
     - ``clk``
     - input 660 / 0
     - from the top's core-side configuration registers, up to 193 um from the slice's pins (slice 3)
   * - ``mask_wr_valid``, ``mask_wr_index``, ``mask_wr_data``
     - in
     - ``clk``
     - input 660 / 0
     - from the top's mask write unit, one register set for all four slices, up to 250 um from the slice's pins (slice 3)
   * - ``mask_wr_done``
     - out
     - ``clk``
     - output 630 / 0
     - to the mask write unit, which combines the answers of the four slices
   * - ``res_valid``, ``res_data``
     - out
     - ``clk``
     - output 500 / -40
     - to the top's capture registers in the strip, up to 162 um away (slice 3), with ``res_valid`` as their load enable
   * - ``res_shift``
     - out
     - ``clk``
     - output 630 / 0
     - the copy of ``res_valid`` for the top's pass logic in the strip, the held-pass gate and the pass sequence
   * - ``scan_en``, ``scan_in``
     - in
     - ``clk`` in ``shift``
     - input 5,000 / 0
     - from the block's south pins through the top
   * - ``scan_out``
     - out
     - ``clk`` in ``shift``
     - output 5,000 / 0
     - to the block's south pins through the top

The budgets are checked at every partition pin in every placed context, the four slices included, against the top's placed and routed timing, and flat timing at SS and FF checks the whole path. A budget changes only together with the constraints of both levels, and the run that made the change is recorded in runs/. The top's constraints do not carry the budgets, so its repair does not see them. After detailed route, an ECO stage of the top reads this table, times the routed top, and sizes the top's cells on the worst path of every pin that comes within 10 ps of its budget. On the 2.0 release layout (run signoff-clean-9) it found one such pin, ``u_aligner/cal_rd_index[6]`` at 330.6 ps against 320, sized the inverter ``_11096_`` from INVx1 to INVx2 and took the pin to 307.3 ps. On the 1.1 layout (runs top-budget-eco-1 and signoff-clean-4) it swapped one buffer for its LVT twin and took slice 2's ``res_shift`` from 631 to 621 ps. Since release 2.1 the same sizing (flow/top/budget_sizing.tcl) also runs at the end of the top's detailed placement, because the placer sees none of the budgets either. On the first whole run of 2.1 slice 3's ``res_shift`` came to 646 ps at placement against 630, behind a chain of buffers to the ghost unit's 64 marks, and passed only once routed (run signoff-clean-10). On the 2.1 release layout (run signoff-clean-11) the placed sizing took it to 618.4 ps and ``u_aligner/cal_rd_index[6]`` from 316.4 to 296.3 ps, and the routed ECO stage sized 13 cells for six pins, among them the aligner's ``map_last``, from 685.9 to 588.7 ps against 610. Every budget then holds, the closest being the calibration read select (315 ps of 320) and ``map_valid`` (605 of 610), routed at SS. A miss that sizing cannot mend still fails the budget check, as the bad input ``budgets_eco_unmendable`` shows on a budget of 150 ps for the calibration read select (run top-probes-1).

A pin that sizing cannot bring within its budget is left as it is, and the budget check then fails ``make signoff``. The bad input ``budgets_eco_unmendable`` of ``make check-cases`` shows this on the routed top.
