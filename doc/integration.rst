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
     - ``rst_n`` as the west inputs, scan ports half the 10 ns period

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

M7 reservation
--------------

The chip's buses may cross the block north-south on M7. One track in three is kept free for them over the whole outline, namely the third M7 track from the west edge and every third after it, on the kit's M7 grid of 64 nm pitch. These are the tracks at x = 0.144 + 0.192 k um, about 2,080 of the 6,250 tracks across 400 um. The block puts no shape on them, neither signal nor supply, and its abstract leaves them free of M7 obstruction. The other M7 tracks, and all of M1 to M6 and M8 and M9, belong to the block.

Power feed
----------

The block's supply mesh is on M8 and M9 over the whole outline, and it is fed from bumps directly above it. The block's IR analysis assumes a bump array with a pitch of 50 um for each rail, the VDD and VSS arrays offset from each other by 25 um in x and in y, which gives 32 bumps of each rail over 400 x 200 um. Each bump lands on the M9 straps through a 16 um pad. The top's IR analysis uses this feed against the top's share of the limit, 1.4%, while each partition has 0.6% of its own (specification, section Power grid and IR drop). A sparser bump plan has to be analysed again with the block's IR run before it is accepted.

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

For each kind of port we estimate the top's part E and the partition's part P of the path. The spare, 929 - E - P, is split evenly, so the budget is E plus half the spare, rounded to 10 ps. The spare on each side covers what neither estimate sees, such as detours around the M7 reservation and the difference between the mean arrivals of the two levels in flat timing. An input's P is a port buffer, a short wire and the setup of the port register (100 ps). An output's P is the port register and its buffer (190 ps).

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
     - input 780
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

The minimum delay is 0 ps for every input and output. The earliest launch from a top register is 30 ps before the mean arrival (the port register window) plus the FF clock-to-output of SDFHx1, about 34 ps with the early derate, so no input changes before the mean arrival. Hold on the top's side of an output is closed in the top, which sees the partition's timing view, and flat timing at FF checks both sides.

The scan ports are budgeted in ``shift`` at half the 10 ns period, 5,000 ps in and out. In ``func`` ``scan_en`` is held low by case analysis, and ``scan_in`` and ``scan_out`` take the spine budgets (input 660, output 630), which leaves no endpoint unconstrained.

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
     - input 780 / 0
     - the block's west inputs (432 ps), a port buffer in the spine and about 155 um along the channel between slices 0 and 2 to the aligner's west edge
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
     - output 470 / 0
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
     - output 500 / 0
     - to the top's capture registers in the strip at the slice's port edge, with ``res_valid`` as their load enable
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

The budgets are checked at every partition pin in every placed context, the four slices included, against the top's placed and routed timing, and flat timing at SS and FF checks the whole path. A budget changes only together with the constraints of both levels, and the run that made the change is recorded in runs/.
