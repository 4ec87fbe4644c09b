Top level: two floorplans under 66,000 um2
==========================================

Release 2.0 takes the block from 400.14 x 200.07 um to the largest 2:1 outline on the row grid under 66,000 um2, 362.88 x 181.44 um (65,840.9 um2). Partitions block the top on M1 to M6 and M7 runs north-south, so no east-west route of the top can pass over a partition, and the slice can't be much shorter than 89 um because of its memory. Both floorplans below therefore stand the five partitions in one row along the north edge, 125.01 um tall, with every port on their south edge, over a strip of 193 top rows, 52.11 um high, that carries all of the top's logic and every east-west route. They differ in the place of the aligner:

- middle: slice 0, slice 1, the aligner, slice 2, slice 3;
- west: the aligner, then slices 0 to 3.

The slice (74.52 x 125.01 um, memory in the north-east corner) and the aligner (45.85 x 125.01 um, memories on its west and east core edges) were the same layouts in both. The aligner's pins were in the order of its first floorplan of this release, the maps of slices 0 and 1 at the west end of its south edge, then the hits, clock, scan, configuration and counters, then the maps of slices 2 and 3. Both tops ran with the flow of commit 01c7caf and the same settings (density 0.55, the same repair margins), through global route, with ``make parula_tsf-global-route parula_tsf-floorplan-figures`` and ``TOP_DIR`` set to a folder of each and ``PARTITION_ORDER`` naming the order. Each was then routed to its final database by the stage scripts for the IR figure.

.. list-table:: Placement, aligner in the middle (run top-floorplans, left) and at the west end (right)
   :header-rows: 0

   * - .. image:: top-floorplans-middle.png
          :width: 380
     - .. image:: top-floorplans-west.png
          :width: 380
   * - .. image:: top-floorplans-middle-congestion.png
          :width: 380
     - .. image:: top-floorplans-west-congestion.png
          :width: 380

The lower pictures are the router's congestion report of the first global route (``scripts/congestion_map.py``): each routing cell that needed more tracks than the adjusted capacity is red.

Figures
-------

Route lengths are the global routes of all the top's nets between a partition pin or port and the first register, partition pin or port, followed through buffers (``flow/top/floorplan_figures.tcl``). The map is counted in two legs, from the aligner to the repeater registers and from there to the slices. The worst cut is the upright line across the strip that the most of the top's signal nets cross, against the M4 and M6 tracks of the strip.

.. list-table::
   :header-rows: 1

   * - figure
     - aligner in the middle
     - aligner at the west end
   * - map, aligner to repeaters: total, longest bit
     - 11,874 um, 171.0 um
     - 33,701 um, 188.7 um
   * - map, repeaters to slices
     - 28,927 um, 277.0 um
     - 24,526 um, 267.9 um
   * - results of the four slices
     - 30,336 um, 380.8 um
     - 22,600 um, 209.2 um
   * - mask write to the four slices
     - 97,418 um, 344.8 um
     - 98,617 um, 372.2 um
   * - hits and strobe
     - 32,957 um, 303.8 um
     - 7,384 um, 71.8 um
   * - segment output
     - 3,484 um, 147.8 um
     - 3,124 um, 150.7 um
   * - all of the above
     - 204,996 um
     - 189,952 um
   * - strip's worst cut
     - 869 nets at x = 220.1 um, 1,976 tracks (44%)
     - 854 nets at x = 186.1 um, 1,976 tracks (43%)
   * - global route overflow on the adjusted capacity, first route and after repair
     - 115 and 709 tracks
     - 72 and 55 tracks
   * - setup at SS, placed and on the global routes
     - +60.0 ps, +22.4 ps
     - +114.2 ps, +94.9 ps
   * - hold at FF on the global routes
     - +18.7 ps
     - +20.0 ps
   * - routed to the final database: setup at SS, hold at FF
     - +15.9 ps, -0.4 ps
     - +83.3 ps, +8.1 ps (aligner's pins reordered, below)
   * - static IR drop of the top, VDD and VSS
     - 1.25%, 0.68%
     - 0.79%, 0.86%

Every overflow above is against the capacity after the 30% adjustment of the global route stage, and in both the router reported that every such edge still has free tracks, so no edge exceeds its real capacity. Both detailed routes ended with no router violation. The IR figures are the sign-off command's ir check alone on each final layout, with 28 VDD and 21 VSS bumps of the 50 um bump plan (section Power feed of the integration notes), the specification's memory power and the partitions' loads of release 1.2. The west figure was taken on the west floorplan with the aligner's pins reordered as below.

Cause and choice
----------------

With the aligner in the middle, its 565 pins, the AXI port and the top's selection logic all came to the middle of the strip. The selection logic was stretched between there and the segment registers at the east edge, and its worst path, ``u_select.emit_anchor[20]`` to ``u_select.words[107]``, ran through six slew buffers and set the top's slack (+22.4 ps at global route). The congestion gathered under the aligner and slice 2, where the maps and the results turn up into the partitions' pins. With the aligner at the west end the middle of the strip holds only the top's own logic, the worst path at global route is a calibration index into the aligner (+94.9 ps), and the overflow is two thirds as large. The central aligner halves the first leg of the map routes, but every map bit has a repeater register, so each leg is one cycle and both meet with room. The west aligner also takes the hit routes from 304 um to 72 um at most. The IR drop is lower on VDD and a little higher on VSS.

The west floorplan was chosen. Its aligner's pins were then put in the order that suits it, the hits at the west end of its south edge and the maps of slices 0 to 3 at the east end. With that, the first full route of the chosen floorplan met setup by +83.3 ps and hold by +8.1 ps.

A band under the partitions' port edges at half density in global placement was tried on the west floorplan, to leave M4 tracks for the routes that turn up into the pins. It took the overflow from 110 to 87 tracks but the setup at global route from +96.3 to +50.3 ps, and was dropped.

What was not checked here: the partitions' sign-off, the partition budgets and flat timing on either floorplan. The project's target and budget checks on the first routed west floorplan then found two budgets made for the old geometry, which the next commit re-derives (hits into the aligner, the calibration read select).
