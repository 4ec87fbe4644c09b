Parula-TSF integration notes
============================

Parula-TSF is a hard block of the muon trigger ASIC, placed once for each superlayer of a chamber sector. It is a 2:1 rectangle with its long side east-west, about 400 x 200 um in the first floorplan. Hits come in on the west edge and segments leave on the east edge, so the block sits in a west-to-east data flow between the hit source and the segment consumer. The ports, their widths and their meaning are given in the interface (section Ports), and the floorplan in the specification (section Floorplan).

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
   * - south
     - ``axi_clk``, ``axi_rst_n``, ``s_axi_*``
     - ``axi_clk``
     - input and output 768 ps max, 0 min
   * - north
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``, and both clocks at 10 ns in ``shift``
     - ``rst_n`` as the west inputs, scan ports 300 ps in ``func`` and 2,000 ps in ``shift`` (a fifth of the 10 ns period)

The west and east pins are on M4 and M6, the north and south pins on M5. ``clk`` is at the middle of the north edge and ``axi_clk`` at the middle of the south edge, both over the spine. The AXI pins stand in a group at the south end of the spine and the scan pins along the north end.

Pin order
---------

The west pins are spread evenly over the mouth of the channel between slices 0 and 2 (y = 94 to 106 um in the first floorplan), and the east pins over the mouth of the channel between slices 1 and 3 (the same span on the east edge). Both groups alternate between M4 and M6, starting with M4 at the south end. The pins below are listed from south to north, and a bus runs from its lowest bit to its highest. The exact coordinates are those of the block's LEF.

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

The west order is that of the aligner's hit pins on its own west edge, so the 145 wires run straight through the channel and the spine without crossing.

Each west input has its port buffer in the west strip, a column of the top's own rows 3 um wide along the west edge, beside its pin. The buffer drives the route through the channel between slices 0 and 2, and in most cases a second buffer at the west side of the spine then drives the aligner's hit pin. A west port net is therefore a few microns long and holds little more than the buffer's input. Each east output is driven by its buffer at the east side of the spine, at the inner end of the channel between slices 1 and 3, so an east port net holds the whole channel route. The figures below are from the final layout of run west-strip-1.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - pin span
     - port buffers
     - port buffer to pin
   * - west
     - 145
     - y = 94.19 to 105.85 um
     - in the west strip, x = 1.3 to 3.7 um
     - 1.1 to 3.8 um
   * - east
     - 173
     - y = 94.19 to 105.85 um
     - at the east side of the spine, x = 282.3 to 286.2 um
     - 114 to 120 um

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

Clocks
------

``clk`` is the core clock of 959 ps (1.042 GHz) and ``axi_clk`` the AXI4-Lite clock at half that rate. The two domains exchange data through toggles and holding registers that are timed in one ``clk`` period, with no synchronizers, so the clocks must be synchronous. The chip must derive ``axi_clk`` from the source of ``clk`` by a divider by two, so that every rising edge of ``axi_clk`` comes with a rising edge of ``clk``. Which of the two ``clk`` edges of a period it pairs with is free, because the handshake works whichever ``clk`` edge falls inside an ``axi_clk`` cycle. The block's constraints declare ``axi_clk`` at its own pin as ``clk`` divided by two, with no delay between the two pins, and the AXI ports are timed on ``axi_clk`` at the pin.

Inside the block the ``axi_clk`` tree is matched to the ``clk`` tree at the registers that pass data between the domains. With both pins switching together, ``axi_clk`` reached those registers 17.2 ps before ``clk`` at SS and 15.2 ps at FF in the final extraction of the 1.1 layout (run signoff-clean-4), whose clock trees the ECO of release 1.2 leaves as they are. The chip must deliver the paired edges to the two pins close enough that the crossing paths keep their slack. Flat timing of the final netlists and parasitics with the block's own constraints (``make flat-timing``, which reports the worst hold between the two clocks each way, in ``func`` and ``shift`` at SS and FF) sets the window below, in which the chip's own skew between the pins must stay. The block's 8 ps hold uncertainty is already counted.

.. list-table:: Run signoff-clean-6, release 1.2 layout
   :header-rows: 1

   * - ``axi_clk`` edge at its pin against the ``clk`` edge
     - limited by
     - slack
   * - at most 13 ps later
     - hold from a ``clk`` register into the scan input of ``u_axi.read_data[5]``, timed in both modes
     - 13.4 ps at SS, 18.1 ps at FF (``u_axi.request_data[6]``)
   * - at most 61 ps earlier
     - hold from the AXI reset register into ``u_mask_writer.waiting[2]``, the path that the ECO of release 1.2 added (in 1.1 the limit was 63 ps, at the scan input of ``u_registers.answer_data[1]``)
     - 61.9 ps at FF, 158.9 ps at SS (``u_registers.cal_wr_data[8]``)

Setup leaves more room on both sides. At SS the crossings from ``clk`` into ``axi_clk`` keep 407.0 ps and those from ``axi_clk`` into ``clk`` 59.1 ps, so a late ``axi_clk`` within the window still leaves them 46 ps (a flat timing probe of the 1.1 layout, ``func`` at SS and FF). The ECO of release 1.2 loads the AXI reset's inverter, and the sign-off command times the ECO'd top's worst path, from the AXI reset register into ``u_registers.answer_data``, at +58.1 ps, which leaves 45 ps for a late ``axi_clk``. The flat probe was not repeated on the 1.2 layout.

In ``shift`` both clocks run at 10 ns with their edges together, so there ``axi_clk`` is a copy of ``clk`` and the chip's divider must be bypassed. The same window applies (15.5 ps and 158.9 ps at SS, 18.1 ps and 61.9 ps at FF in ``shift``).

Resets
------

Both resets are active low and synchronous to their own clock. The block has no reset synchronizer, so the chip must assert and release ``rst_n`` on ``clk`` and ``axi_rst_n`` on ``axi_clk`` within the budgets of the section Edges. Each reset is registered once in the top, and the core reset is registered again at each partition's port edge. Each domain can be reset alone, with the outcome below (interface, sections Register map and Requests that meet).

.. list-table::
   :header-rows: 1

   * - reset
     - asserted alone
   * - ``rst_n``, core
     - The registers of the register map return to their reset values, so MASK_COUNT is 0 and no mask takes part. The aligner clears its crossing map and then waits for a strobe. The calibration table and the mask memory keep their contents. Hits presented during the reset are ignored and not counted. The AXI port raises no ready signal while the core is in reset, and a transfer that was accepted but not answered when the reset began ends with SLVERR and has no effect. A mask write that was answered OKAY and is still held by the mask write unit is kept, and the slices write it in their first write window after the reset. MASK_BUSY reads 1 until they have. The AXI domain keeps running.
   * - ``axi_rst_n``, bus
     - The AXI port drops every valid and ready signal and forgets an unanswered transfer, which then has no effect. The core and all its registers keep their state and go on, a held mask write included. No transfer is made or repeated by the reset, whatever the state of the handshake when it began or ended.

In both cases the first transfer presented in the cycle after the reset ends is served normally. When both resets are low together for at least one ``axi_clk`` period, the mask write unit is emptied as well. Releases 1.0 and 1.1 lost a held mask write on a core reset alone.

Because a core reset alone keeps the mask write unit's state, the chip must hold both resets low together for at least one ``axi_clk`` period at power-on and after scan test, which leaves the unit's registers with arbitrary values. A core reset alone there would let the slices write an arbitrary row in their first window.

M7 reservation
--------------

The chip's buses may cross the block north-south on M7. One track in three is kept free for them over the whole outline, namely the third M7 track from the west edge and every third after it, on the kit's M7 grid of 64 nm pitch. These are the tracks at x = 0.144 + 0.192 k um, about 2,080 of the 6,250 tracks across 400 um. The block puts no shape on them, neither signal nor supply, and its abstract leaves them free of M7 obstruction. The other M7 tracks, and all of M1 to M6 and M8 and M9, belong to the block.

Power feed
----------

The block's supply mesh is on M8 and M9 over the whole outline, and it is fed from bumps directly above it. The block's IR analysis assumes a bump array with a pitch of 50 um for each rail, the VDD and VSS arrays offset from each other by 25 um in x and in y, which gives 32 bumps of each rail over 400 x 200 um. Each bump lands on the M9 straps through a 16 um pad. The top's IR analysis uses this feed against the top's share of the limit, 1.4%, while each partition has 0.6% of its own (specification, section Power grid and IR drop). A sparser bump plan has to be analysed again with the block's IR run before it is accepted.

In the top's analysis each partition is a single load on its M6 supply pins. Its power is the logic power of the partition's own sign-off run (every instance of the run's instance power report except the memories) plus the specification's memory power, 1.5 mW for each 64x64 register file and 4 mW for each 256x128 SRAM. ``scripts/partition_power.py`` derives these figures and writes them into the top's configuration. It has to be run again whenever a partition's run changes, and ``scripts/ir_split.py`` fails while the two disagree. The run's own total is not taken, because it also holds the memories' abstract Liberty power, which is typical-only and far above the specification's figure for the register files (5.7 mW each).

.. list-table:: Partition power in the top's IR analysis (the partitions' sign-off runs of the rebuilt layouts)
   :header-rows: 1

   * - partition
     - run's total
     - logic
     - memories, as specified
     - memories, Liberty
     - counted at
   * - ``tsf_slice``
     - 12.28 mW
     - 5.35 mW
     - 4.00 mW
     - 2.93 mW
     - 9.35 mW
   * - ``tsf_aligner``
     - 34.53 mW
     - 5.59 mW
     - 6.00 mW
     - 22.94 mW
     - 11.59 mW

The run's total of the aligner is its logic, the register files' Liberty power and a further 1.5 mW for each register file, which the aligner's own limits add.

.. list-table:: Static drop of the top
   :header-rows: 1

   * - partition power
     - VDD
     - VSS
     - run
   * - logic and the specification's memory power (sign-off setting)
     - 0.72%
     - 0.93%
     - top-ir-load-3 (0.72% and 0.93% with the slices at 8.94 mW, top-ir-load-1)
   * - logic and the memories' Liberty power (estimate)
     - 1.76%
     - 2.28%
     - top-ir-load-4 (the same on the layout before, top-ir-load-2)
   * - each partition's run total (before the setting)
     - 2.12%
     - 2.75%
     - top-signoff-1, on the layout before its last pin changes

Both rails are within the top's 1.4% with the sign-off setting. The worst node of either rail is the aligner's supply pin, because the analysis draws a partition's whole current at one column of its pins in the middle of the block and the aligner is the largest load in the spine. With the memories at their Liberty power the aligner's current more than doubles and the top misses its share. That figure rests on the register files' typical-only abstract view and is an estimate. The worst partition, the aligner at 0.50% of its own (its sign-off run on the rebuilt layout), brings the two levels to 1.43% against the limit of 2%.

The drop at the worst node splits as below, from a solution of the same grid and loads (1 A injected at the worst node gives each resistor's exact share). The bumps and the M8 and M9 mesh take about a fifth of it. The largest part is the current that runs along the aligner's M6 pins from the top's via stacks to the middle column where the analysis draws it. The partition's own grid spreads that current in the real block, so this part is mostly an artefact of the single-load model. It is larger on VSS, whose nearest M9 straps lie 2.3 and 3.1 um to either side of the middle column, where a VDD strap crosses it. The via stacks from M9 to the pins are single columns of cuts to keep clear of the reserved M7 tracks, and they take under a fifth.

.. list-table:: Where the worst drop sits (the layout and loads of top-ir-load-1, from ``scripts/ir_breakdown``)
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

The aligner's pins are crossed by 406 via stacks of each rail, and the drop to the slices' pins is 3.3 to 4.6 mV on VDD and 4.3 to 5.4 mV on VSS. The grid was not changed, since both rails meet the top's share.

Scan test
---------

The block is fully scanned with SDFHx1 flops. Each level has chains of its own, and the partitions' chains reach the block's north pins through the top as plain wires, so the tester sees 89 separate chains from ``scan_in[88:0]`` to ``scan_out[88:0]``. ``scan_out[i]`` ends the chain that starts at ``scan_in[i]``. The flop order of each chain, from ``scan_in`` to ``scan_out``, is written by each level's stitching step (``scan_chains.txt`` in the level's build folder).

.. list-table:: Chains of runs closure-2, signoff-clean-3 and signoff-clean-4, which are the same (scan flops counted in the hand-off netlist, lengths from each level's stitching report, spare flops left out)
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

The block also holds 132 spare SDFHx1 flops and 132 spare ICGx1 clock gates, one of each in every spare cell group (36 groups in the top, 16 in the aligner and 20 in each slice, specification, section Spare cells). Their instances are named ``spare_xC_yR_flop`` and ``spare_xC_yR_icg``. They are on no chain, their clock, data, scan and enable pins are tied low through the group's TIELOx1, and their outputs are open, so a chip's test and timing tools will report them as unclocked flops and gates with constant clocks. Their stuck-at faults, and those of the other spare cells, cannot be observed and should be counted as untestable by design. An ECO that uses a spare flop connects its clock to a leaf of the tree and, if it must shift, threads it into a chain.

SDFHx1 has only an inverting output, and each chain runs from a flop's QN to the next flop's scan input. Every flop on a chain therefore inverts. The flop at position k, counted from 1 at ``scan_in``, holds the shifted-in bit inverted k - 1 times, and a chain with an odd number of flops delivers its bits inverted at ``scan_out``. The tester's chain map must carry this parity (at closure-2, 69 of the 89 chains are odd).

``scan_en`` is high in shift. Every scan flop then takes its scan input, and every clock gate passes its clock, because the gates' test enable is ``scan_en``, so the gated registers shift too. In ``func`` it must be held low, and the functional constraints hold it low by case analysis. Both clocks run at 10 ns in shift, as the section Clocks describes, and the scan ports are timed at 2,000 ps in and out against them. The timing model gives ``scan_en``, ``scan_in`` and ``scan_out`` their arcs of the shift mode (section Timing model).

``make check-scan`` flushes every chain in simulation, level by level and for the whole block, on the final netlists with the kit's cell models. It shifts with ``scan_en`` high and both clocks at 10 ns and checks that a 128-bit pattern leaves each ``scan_out`` after exactly the chain's length, with the chain's polarity. In run signoff-clean-3 every level's run passed, and the whole block's passed all 89 chains in 974 shifts, the longest 391 flops, with the spare flops counted apart and off the chains. No test patterns are part of the hand-off. After scan test both resets must be asserted together (section Resets).

Release 1.2 ECO
---------------

Release 1.2 is release 1.1's routed top changed in metal and vias alone. The partitions, their views and GDS, the top's base layers and the master, place and orientation of every cell (fill, taps and decaps included) are those of 1.1, and so are the outline, the pins and their order. The one functional change is in the mask write unit. In 1.1 a MASK_WRITE that had been answered OKAY was lost when a core reset began while the unit still held it, because the unit's four ``waiting`` bits cleared on the core reset. They now clear only while both reset registers show reset, so the chip sees the outcome of the section Resets (interface, section Requests that meet). The RTL change is eco/rtl.patch, and ``make signoff`` builds the ECO from the routed 1.1 top by ``eco/mask_write.tcl`` after the base.

In the routed netlist each ``waiting`` bit cleared through one gate input on ``net1134``, the buffered inverted output of the core reset register: ``_11749_/A``, ``_11751_/A`` and ``_11757_/A`` (NOR2) and ``_11754_/C`` (AO221). The four inputs now take the net ``eco_mask_unit_clear``, which ``spare_x7_y1_ao21`` drives high only while both resets are asserted. Its A1 is ``net1134``, its A2 is the inverted AXI reset from ``spare_x7_y1_inv_a``, which takes ``_04798_``, the output of the AXI reset register's own inverter ``_11076_``, and its B stays on the group's tie. The AXI reset is taken after that inverter rather than from the register's SDFHx1 output, which also drives the AXI bridge's worst path and would have lost 27 ps there instead of 12.7 ps (run mask-eco-1).

.. list-table:: The ECO's figures in run signoff-clean-6
   :header-rows: 1

   * - figure
     - value
   * - spare cells used
     - ``spare_x7_y1_inv_a`` (16.9 um from ``_11076_``) and ``spare_x7_y1_ao21`` (19.3 to 27.3 um from the four gates)
   * - spare cells left
     - 9 of 11 logic spares in group x7_y1 and all 11 in each of the other 35 groups of the top, 394 of 396; the partitions' 432 untouched; no spare flop used, so every register stays on its chain
   * - nets routed again
     - 6: ``net1134``, ``_04798_``, ``eco_mask_axi_reset``, ``eco_mask_unit_clear``, the tie net ``spare_x7_y1_low``, and ``_03414_``, a neighbour that the router moved aside beside ``_11076_``
   * - frozen check against the 1.1 top
     - cells added 0, removed 0, resized 0, moved 0; base layers, pins, pin order, outline and ports unchanged; nothing changed on V7, M8, V8 and M9
   * - setup at SS, hold at FF (sign-off command)
     - +58.1 ps and +7.0 ps, against +65.0 ps and +7.0 ps in 1.1
   * - flat timing of the block
     - setup +44.5 ps at SS and hold +7.8 ps at FF, as in 1.1, since the worst paths lie in the partitions

.. list-table:: Paths that the change touches, worst slack in ps from the ECO stage's extraction before and after its route
   :header-rows: 1

   * - paths
     - setup at SS before
     - after
     - hold at FF before
     - after
   * - AXI write into the unit (every register of the unit)
     - 305.1
     - 304.1
     - 19.4
     - 19.4
   * - unit to the slices' mask ports
     - 179.5
     - 179.4
     - 81.9
     - 82.0
   * - core reset register to the ``waiting`` bits
     - 614.8
     - 509.3
     - 78.8
     - 119.7
   * - AXI reset register to the ``waiting`` bits
     - 305.1
     - 304.1
     - 114.9
     - 61.4
   * - core reset register, every path
     - 198.1
     - 198.0
     - 70.6
     - 71.0
   * - AXI reset register, every path
     - 62.1
     - 49.4
     - 26.2
     - 26.2

The hand-off of 1.2 is made from the ECO'd top (section Views), and only its GDS, netlist, parasitics and Liberty differ from 1.1's. The AXI reset register's paths keep their one ``clk`` period, as every path between the two domains does (section Clocks).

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
     - Written from the final DEF. It holds the outline, every signal pin as placed, with ``clk`` and ``axi_clk`` as clock pins, and the supply pins. The pin order and layers are checked against the section Pin order. M1 to M6 and M8 are obstructed over the whole outline. M7 is obstructed except for a 0.096 um band on each kept track (a chip wire of 0.032 um and the kit's 0.032 um spacing on either side), and every M7 shape drawn in the GDS is checked to lie off these bands. ``VDD`` and ``VSS`` are pins on M9 under the bump pads of the section Power feed, namely each pad's 16 um span of every strap of its rail whose centre line lies under the pad, as the IR analysis feeds them (96 shapes under 32 pads for each rail). The rest of M9, the other rail's straps under a pad included, is obstructed.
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

In run signoff-clean-4, ``make handoff`` made every view of the 1.1 layout in the clean checkout, and each view's own check passed; in run signoff-clean-6 it made them from the ECO'd top of release 1.2, and every check passed again. The GDS places four ``tsf_slice`` and one ``tsf_aligner``, each with its own GDS's shape count on every layer. The LEF has 607 signal pins on their edges and layers (145 west, 173 east, 108 south, 181 north), and keeps 2,084 of the 6,252 M7 tracks free, clear of all 28,311 drawn M7 shapes, with 96 M9 pin shapes of each rail under the 32 bump pads. The netlist links 140,286 cells and the 8 memories from Liberty alone. Those cells include the 1,584 spare cells of 132 groups, ties included (section Scan test). Each Liberty has 607 pins, 179 of them scan ports from the shift model, and the six ports without arcs that are named below. The comparison with flat timing passed as well (section Block timing views against flat timing), so ``make handoff`` exits 0.

Timing model
~~~~~~~~~~~~

Each corner's model is written flat. The hand-off netlist is linked, the top's parasitics are read and each partition's are read under each of its instances, and the block's constraints of the mode are read behind the built trees. The clock ports get no driving cell, because the model writer would count its delay into every arc. The memories take 10% each way, since they have a typical view only. Each corner and mode runs in a session of its own, one after another, because a fast model written with the slow corner loaded gets the slow clock-to-output. Every arc has a late and an early group, and the early one carries an ``sdf_cond``.

In ``func`` the scan enable is held low by case analysis, so the functional model has no arc at ``scan_en``. A model is also written in ``shift``, where the enable's case is lifted so that it gets setup and hold against both clocks and the clock gates pass their edges. Each corner's Liberty is the functional model with the groups of ``scan_en``, ``scan_in`` and ``scan_out`` taken from the shift model. The two are merged rather than handed over as a second view because a port's arcs do not depend on the clock period, and the scan data ports came out the same in both modes. The chip then times both modes with one cell and sets the mode by its own case analysis on ``scan_en``. The merge stops unless every input but the clocks has setup and hold arcs and every output has a clock-to-output arc, all against ``clk`` or ``axi_clk``. The exceptions are ``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]``, which are never read, and ``s_axi_bresp[0]`` and ``s_axi_rresp[0]``, which are tied low (interface, sections Register map and AXI4-Lite behaviour).

The model's setup and hold checks contain the block's own 5% on-chip variation, because they are differences of clock and data delays inside the block. Its delay arcs (clock to output) contain none. The chip's timing must therefore derate the block's cell on delays by exactly the block's figures, 1.05 late and 0.95 early (``set_timing_derate -cell_delay`` on the cell), even where it uses others for its own cells, and must set no check derate on it. The comparison below is made that way.

Reference registers
~~~~~~~~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the block's registers (section Edges). Sign-off takes that mean from the layout at each corner, which a chip's timer cannot do, so the hand-off SDC names for each clock the register whose clock arrival lies nearest the mean at SS, TT and FF. It is chosen from the arrivals that the timing model runs record, with clock gates and memories left out. For ``shift`` they are taken with the scan enable held high, so that the register chosen is clocked in that state. The same two registers came out in both modes. In the hand-off of run signoff-clean-3 the ``clk`` reference is ``u_slice2/g_phase[6].u_row.g_anchor[6].u_unit.candidate[1]``, at most 1.7 ps from the mean at every corner (372.8 ps at SS, 280.7 ps at TT and 229.2 ps at FF), and the ``axi_clk`` reference is ``u_axi.request_data[18]``, within 0.1 ps (377.8, 268.9 and 205.6 ps). These arrivals leave out the clock port's driving cell, which shifts every register alike.

Block timing views against flat timing
--------------------------------------

The Liberty is checked against flat timing at every port but the clocks and the scan ports, at SS and FF (``flow/handoff/compare.tcl``). Both sides take the same plain constraints: each port at zero external delay from the ideal edge of its clock, 10 fF at every output, and the 5% derate on cell and net delays. The flat side reads the hand-off netlist and parasitics, and the model side places the Liberty cell alone in a wrapper. An input's figures are then the setup and hold that it needs at the pin, the 30 ps setup and 8 ps hold uncertainty included, and an output's are its latest and earliest clock-to-output. All are counted from the edge at the clock pin. Every port is timed twice, once with a BUFx4 at every input, clocks included, as the section Edges assumes, and once with an ideal 20 ps transition there instead. The check passes when, with either drive, no figure of the Liberty is more than 5 ps optimistic or more than 10 ps pessimistic against flat timing, and when both sides find no path at the same figures (the six ports without arcs).

The table gives the largest difference, Liberty less flat, over the ports of each edge. A positive difference is on the safe side for setup, hold and the latest clock-to-output, and on the unsafe side for the earliest.

.. list-table:: Run signoff-clean-4, release layout, Liberty less flat timing (ps)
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
     - -0.2 (``xing_strobe``)
     - -0.1
     - -0.2 (``hit_data[45]``)
     - -0.1
   * - west
     - hold
     - 145
     - +0.3 (``xing_strobe``)
     - +0.1
     - +0.2 (``hit_data[119]``)
     - -0.1
   * - east
     - late
     - 173
     - +1.0 (``seg_data[9]``)
     - +0.6
     - +0.3 (``seg_data[155]``)
     - +0.2
   * - east
     - early
     - 173
     - -0.7 (``seg_data[159]``)
     - -1.0
     - -0.3 (``seg_data[158]``)
     - -0.4
   * - south
     - setup
     - 62
     - +1.2 (``s_axi_wdata[17]``)
     - -1.4 (``s_axi_awvalid``)
     - -1.4 (``s_axi_wvalid``)
     - -2.8 (``s_axi_awvalid``)
   * - south
     - hold
     - 62
     - -1.1 (``s_axi_wdata[5]``)
     - -0.3
     - -0.9 (``s_axi_wdata[5]``)
     - -0.2
   * - south
     - late
     - 39
     - +0.6
     - +0.4
     - +0.4
     - +0.4
   * - south
     - early
     - 39
     - -0.5
     - -0.7
     - -0.3
     - -0.2
   * - north (``rst_n``)
     - setup
     - 1
     - +1.3
     - -1.2
     - +1.1
     - -1.2
   * - north (``rst_n``)
     - hold
     - 1
     - -1.2
     - +0.0
     - -1.1
     - +0.1

The check allows the Liberty to be optimistic by 5 ps at most and pessimistic by 10 ps, since pessimism costs the chip margin but hides no miss. It passes on the release layout (run signoff-clean-4). The largest optimistic difference is 2.8 ps (setup at ``s_axi_awvalid``, FF at a 20 ps transition), and the largest pessimistic one 1.3 ps (setup at ``rst_n``, SS with a BUFx4). Earlier layouts showed larger differences, which had two causes, and neither lies in how the model is compared.

The first is the port nets. The Liberty holds each port's net inside the block as a lumped pin capacitance, where flat timing drives the net's resistance and capacitance, so a BUFx4 is slower into the model's pin than into the real net. On the layout of run signoff-clean-1 the port buffers of the west inputs stood in the spine, and each west input carried 11 to 22 fF of channel wire to its buffer (``hit_valid[0]``: 14.0 fF, and a BUFx4 6.0 ps slower into the lumped load at SS). The Liberty then asked up to 7.4 ps less hold than flat timing (``hit_data[37]`` at SS, 48 of the 145 west inputs over the limit) and failed the check. The west inputs' buffers now stand beside their pins in the west strip (section Pin order), so a west port net is a few microns long. What the west inputs still show with a BUFx4 is the share of ``clk`` below, which every port timed on ``clk`` shows alike, and with the root of ``clk`` at its pin (run west-strip-root) they came within 0.2 ps.

On the layout of run west-strip-1 what remained of this cause was ``clk``. The clock tree builder had put the root buffer of ``clk`` at the aligner's north edge (x = 194.7, y = 141.8 um), 58 um south of the pin, so the ``clk`` port net held the trunk of the tree. With a BUFx4 at ``clk`` the model's clock arrived about 3 ps late, which showed at every port timed on ``clk``. It made the Liberty ask up to 2.7 ps less setup at the west inputs and give up to 2.7 ps more earliest clock-to-output at the east outputs, both optimistic, and 3.3 ps more hold and 3.7 ps more latest clock-to-output, both pessimistic. It was kept, because it lies well inside the 5 ps limit. Holding the root beside its pin removed it (run west-strip-root, in which every west and east figure came within 0.7 ps). On the layout of run axi-valid-model-1 every west and east figure is within 1.0 ps. Where that layout's root of ``clk`` stands was not recorded. The root of ``axi_clk`` stands 1.6 um from its pin. The east outputs keep their buffers at the spine, since an output's net lies inside its clock-to-output arcs on both sides. At a 20 ps transition they agree within 0.6 ps.

A chip timer that reads the Liberty with a BUFx4 at the inputs and at ``clk`` can therefore take the block's figures at every edge with the optimism of the table at most, which is 1.4 ps with a BUFx4 (setup at ``s_axi_wvalid`` at FF) and 2.8 ps at a 20 ps transition (setup at ``s_axi_awvalid`` at FF), 1.2 ps of hold at ``rst_n`` and 1.1 ps of hold at the AXI data inputs. It needs no hold margin of its own at the west inputs, where the Liberty is within 0.3 ps.

The second was in the model writer, and it showed at the AXI valid inputs. The timer delays a gate whose inputs on one net switch together (the router's joint inputs, on by default), and synthesis had left gates that take one net on two inputs of the same product, 37 of them on the paths from the AXI inputs to their registers. Behind ``s_axi_arvalid`` the AO332 ``_11774_`` took the inverted valid on A2 and A3, and at SS the timer added 9.3 ps when that net rose and 0.5 ps when it fell. Flat timing adds each to the port edge that makes it, but the writer put 12 to 13 ps on both edges. On the layout of the integrated release 1.1 the Liberty therefore asked 14.6 ps of setup at ``s_axi_arvalid`` where flat timing needed 3.7 ps, and the check failed at +10.9 ps. With joint inputs off on both sides the two agreed within 0.7 ps at all three valid inputs (setup at SS with a BUFx4), so the whole difference came from that delay. Earlier layouts showed 6.7, 6.8 and 11.4 ps, because how much of it shows depends on which edge's path is the slower without it.

It was removed in two steps. First, the top's global placement replaces every AO32 and AO332 between a port and its registers whose A2 and A3 share a net by the gate with that product's input taken once (AO32 by AO22, AO332 by AO322), which has the same function and no inputs on one net. Gates that take one net on two inputs in another way are left as they are. Flat timing then put under 1 ps of the delay on the paths of ``s_axi_arvalid``, but the writer still put 11.7 ps on a rising ``s_axi_arvalid``, and the check failed at +12.1 ps (``s_axi_awvalid``). So the writer adds the delay where no input of a gate on those paths shares a net, which was not traced further. Second, the models are written with the inputs of a gate timed one by one (``flow/handoff/liberty.tcl``). On the layout of run axi-valid-model-1 the valid inputs then agree within 1.4 ps with a BUFx4 and 2.8 ps at a 20 ps transition. Two gates that take one net twice across products remain on the valid inputs' paths (the AO32 ``_17057_`` and ``_17080_``), and with no cell to replace them by, the model leaves out the delay that flat timing puts on them. That is the likely source of the remaining optimism at ``s_axi_awvalid`` and ``s_axi_wvalid`` at FF, which lies well inside the 5 ps limit.

The clock-to-output arcs, with the chip's 5% on them, agree with flat timing within 0.7 ps at the 20 ps transition, which confirms the derate rule of the section Timing model.

The table and the figures above are from the hand-off report of run signoff-clean-4 (build/handoff/reports/compare.rpt), the 1.1 layout. The hand-off of release 1.2 (run signoff-clean-6), whose top differs only in the nets of the ECO, passed the same check with its largest optimistic difference 1.3 ps with a BUFx4 (setup at ``s_axi_awvalid`` and ``s_axi_wvalid``, FF) and 2.8 ps at a 20 ps transition (setup at ``s_axi_awvalid``, FF), and its largest pessimistic one 1.3 ps (setup at ``rst_n``, SS); its table by edge was not written out here. Runs axi-valid-model-1 and signoff-clean-3, whose layout differs from it only by the one buffer of the top's ECO stage, gave the same largest differences, with figures of single ports up to 0.2 ps apart. The TT model is written the same way but is not compared with flat timing.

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
   * - wire up to 32 um (a 12 um channel and 20 um inside the top)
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

For each kind of port the top's part E and the partition's part P of the path are estimated. The spare, 929 - E - P, is split evenly, so the budget is E plus half the spare, rounded to 10 ps. The spare on each side covers what neither estimate sees, such as detours around the M7 reservation and the difference between the mean arrivals of the two levels in flat timing. An input's P is a port buffer, a short wire and the setup of the port register (100 ps). An output's P is the port register and its buffer (190 ps).

.. list-table::
   :header-rows: 1

   * - kind of port
     - E (ps)
     - P (ps)
     - spare (ps)
     - budget (ps)
   * - input from a top register in the strip at the partition's port edge
     - 140 + 50 + 5 = 195
     - 100
     - 634
     - input 510
   * - input from a top register elsewhere in the spine, up to 300 um away
     - 140 + 360 = 500
     - 100
     - 329
     - input 660
   * - calibration read select, straight from the top's CAL_INDEX register about 100 um away, into the aligner's 256-entry read-back select
     - 140 + 120 = 260
     - 100 + 450 = 550
     - 119
     - input 320
   * - counter read select, straight from a top register about 100 um away, into the aligner's eight-way counter select
     - 140 + 120 = 260
     - 100 + 150 = 250
     - 419
     - input 470
   * - input from the block's west pins, unregistered in the top, up to 200 um away
     - 432 + 50 + 240 = 722
     - 100
     - 107
     - input 780, re-split to 720 (below)
   * - output to the top's capture registers at the port edge
     - 5 + 50 + 160 + 45 = 260
     - 190
     - 479
     - output 500
   * - output to top logic elsewhere in the spine, up to 300 um away
     - 360 + 120 + 45 = 525
     - 190
     - 214
     - output 630
   * - map bits to the repeater registers, up to 130 um away
     - 156 + 45 = 201
     - 190
     - 538
     - output 470
   * - map control to the repeaters of all four slices (up to 210 um) and to the top's pass logic (up to 130 um and the select logic)
     - 156 + 120 + 45 = 321
     - 190
     - 418
     - output 530

The minimum delay is 0 ps for every input and output but the three kinds re-split below. The earliest launch from a top register is 30 ps before the mean arrival (the port register window) plus the FF clock-to-output of SDFHx1, about 34 ps with the early derate, so no input changes before the mean arrival. Hold on the top's side of an output is closed in the top, which sees the partition's timing view, and flat timing at FF checks both sides.

Re-splits
~~~~~~~~~

Three budgets were moved once both levels' figures showed the slack.

- Hits and strobe into the aligner, from 780 to 720 ps, and their minimum from 0 to 15 ps. The aligner met its hit input registers by 0.5 ps at sign-off (run tsf_aligner-signoff-2), while the top's part of the same paths was at most 611 ps routed and 665 ps placed (run top-final). At 720 ps the top keeps 55 ps over its placed figure, but the aligner's routed slack rose only to 12.1 ps (run closure-1). Its worst hit path then held four hold buffers, 157 ps at SS, because with a minimum of 0 the aligner's flow pads every hit input for hold at FF against a launch right at the mean arrival. The top's port buffers and the channel wire take at least 26 ps at FF on every hit input (run closure-2), so the minimum is 15 ps. The aligner's hit inputs then met setup by 53.3 ps at SS and hold by 15.0 ps at FF (run closure-2). On the release layout, where each hit input has its port buffer in the west strip and crosses the channel from there, the top's part is at most 643 ps routed and 687 ps placed at SS, and at least 37 ps at FF (runs signoff-clean-3 and signoff-clean-4).
- Minimum of the outputs to the top's capture and repeater registers (``res_valid``, ``res_data``, ``map_bits``), from 0 to -40 and -25 ps. The capture registers are clocked behind their gates, and the repeaters late in the top's tree, so the top's hold requirement at the pin reached 15 ps after the mean arrival on ``res_data`` and 6 ps on ``map_bits`` (run closure-1, routed), and 27 ps on ``res_data`` once the top's tree took a match buffer on ``clk`` (run closure-2). With a minimum of 0 the partitions kept 38.7 ps (``res_data``) and 42.8 ps (``map_bits``) of output hold slack at FF. The slice now holds its results 40 ps past the mean arrival, repaired by its own flow where it falls short, which leaves the top 13 ps over its worst figure so far. The aligner holds the map bits 25 ps past it, which splits their spare of 37 ps about evenly.
- ``res_valid`` now loads only its own slice's capture gate. The top's part reached 587 ps against 500 (run top-final) because the same pin also fed the held-pass gate in the spine through a four-input OR. A register copy, ``res_shift``, takes that load with the spine's output budget of 630 ps. Before the top's ECO stage the top's part of ``res_shift`` was 596, 532, 631 and 509 ps for slices 0 to 3 (run signoff-clean-3), so slice 2's missed its budget by 1 ps. The ECO stage now mends such a miss (section Partition budgets), and on the release layout slice 2's is 621 ps (run signoff-clean-4). The budget stays.

Scan ports
~~~~~~~~~~

Scan data moves only in ``shift``, so that mode governs the scan ports, at half the 10 ns period (5,000 ps) at the partitions' pins. In ``func`` ``scan_en`` is held low by case analysis and no scan input is selected, but every flop's scan input stays a timing endpoint. To keep those constrained, ``scan_in`` and ``scan_out`` take the spine budgets (input 660, output 630) in ``func``, and the block times its own north scan pins there with 300 ps in and out. The top's part in ``func`` is then that and the port buffers and wire along the spine, at most 297 ps beyond the block's pin on the routed top of closure-2, which leaves the partitions' spine budgets over 60 ps.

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
     - from the top's core reset register at the north end of the spine, which also feeds the slices
   * - ``hit_valid``, ``hit_data``, ``xing_strobe``, ``xing_number``
     - in
     - ``clk``
     - input 660 / 0
     - the block's west inputs (432 ps), a port buffer beside the pin and up to 75 um of the strip to the aligner's south edge
   * - ``cal_wr_valid``, ``cal_wr_index``, ``cal_wr_data``
     - in
     - ``clk``
     - input 660 / 0
     - from the top's core-side configuration registers at the south end of the spine
   * - ``cal_rd_index``
     - in
     - ``clk``
     - input 320 / 0
     - straight from the top's CAL_INDEX register, with no logic between, because the aligner's read-back select takes most of the cycle
   * - ``cal_rd_data``
     - out
     - ``clk``
     - output 630 / 0
     - to the top's read-data register through its read select
   * - ``count_select``
     - in
     - ``clk``
     - input 470 / 0
     - straight from the top's counter select register, ahead of the aligner's eight-way counter select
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
     - output 530 / 0
     - from the aligner's south edge to the repeaters of all four slices and to the top's pass logic
   * - ``map_bits``
     - out
     - ``clk``
     - output 470 / -25
     - from the aligner edge that faces each slice to that slice's repeater registers, one channel short of the slice
   * - ``scan_en``, ``scan_in``
     - in
     - ``clk`` in ``shift``
     - input 5,000 / 0
     - from the block's north pins through the top
   * - ``scan_out``
     - out
     - ``clk`` in ``shift``
     - output 5,000 / 0
     - to the block's north pins through the top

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
     - from the top's core reset register, about 260 um from the farthest slice pin
   * - ``map_valid``, ``map_last``, ``map_bits``
     - in
     - ``clk``
     - input 510 / 0
     - from the top's repeater registers in the strip at the slice's port edge, one clock away across the 12 um channel
   * - ``cfg_threshold4``, ``cfg_mask_count``
     - in
     - ``clk``
     - input 660 / 0
     - from the top's core-side configuration registers at the south end of the spine
   * - ``mask_wr_valid``, ``mask_wr_index``, ``mask_wr_data``
     - in
     - ``clk``
     - input 660 / 0
     - from the top's mask write unit, one register set for all four slices
   * - ``mask_wr_done``
     - out
     - ``clk``
     - output 630 / 0
     - to the mask write unit, which combines the answers of the four slices
   * - ``res_valid``, ``res_data``
     - out
     - ``clk``
     - output 500 / -40
     - to the top's capture registers in the strip at the slice's port edge, with ``res_valid`` as their load enable
   * - ``res_shift``
     - out
     - ``clk``
     - output 630 / 0
     - the copy of ``res_valid`` for the top's pass logic in the spine, the held-pass gate and the pass sequence
   * - ``scan_en``, ``scan_in``
     - in
     - ``clk`` in ``shift``
     - input 5,000 / 0
     - from the block's north pins through the top
   * - ``scan_out``
     - out
     - ``clk`` in ``shift``
     - output 5,000 / 0
     - to the block's north pins through the top

The budgets are checked at every partition pin in every placed context, the four slices included, against the top's placed and routed timing, and flat timing at SS and FF checks the whole path. A budget changes only together with the constraints of both levels, and the run that made the change is recorded in runs/. The top's constraints do not carry the budgets, so its repair does not see them. After detailed route, an ECO stage of the top reads this table, times the routed top, and sizes the top's cells on the worst path of every pin that comes within 10 ps of its budget. In runs top-budget-eco-1 and signoff-clean-4 it swapped one buffer for its LVT twin and took slice 2's ``res_shift`` from 631 to 621 ps.
