Top level: first spine floorplan
================================

This run placed the top level for the first time, on the spine floorplan of the specification, from synthesis through detailed placement (``make parula_tsf``). The partitions entered by views that the partition flow's view script wrote from the placed slice and aligner databases of the time, because their own views target had not been built yet. Those views have 17 scan chains in the slice and 12 in the aligner, against 16 and 10 in ``tsf_pkg``, so six partition scan inputs were left open in this run.

The outline follows from the partitions. Two slice rows of 92.88 um with an 11.95 um channel and the edge margin give a die 200.07 um high, and the 2:1 rule makes it 400.14 um wide. The 100.55 um slices leave a spine of 172.88 um, which holds the 75.17 um aligner and the top's 2,137 um2 of cells, so the spine is mostly empty, as the plan expected.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - die
     - 400.140 x 200.070 um, 80,056 um2
   * - core
     - 397.980 x 197.910 um, 78,764 um2
   * - channels
     - 11.95 um between the slice rows, 12.00 um from each slice to the spine
   * - M7 reservation
     - 2,084 of 6,252 tracks; 204 via cuts of the supply stacks taken off kept tracks
   * - scan
     - 9 top chains of at most 386 flops
   * - setup WNS, TNS at SS
     - +0.097 ns, 0
   * - hold WNS at SS
     - +0.010 ns
   * - top cell area, utilization with partitions
     - 2,137 um2, 57.7%

Timing is with ideal clocks, 5% derates and 30 ps of setup uncertainty. The worst path runs from a slice's scan output to its top port at the north edge, with 97 ps to spare. The worst functional paths are in the ghost cancellation, and the port paths keep 203 ps (west hits into the aligner), 183 ps (segment output to the east pins) and 654 ps (AXI port). The map repeater registers reach the slices' map pins by 324 ps, well inside the share of the period that the slice's map budget leaves the top.

.. code-block:: text

   channel u_slice0/u_slice2     11.95 um
   channel u_slice0/spine        12.00 um
   west  edge: 145 pins on M4/M6 in 201 slots from 94.460 to 105.484 um
   east  edge: 173 pins on M4/M6 in 201 slots from 94.460 to 105.484 um
   vias removed from kept M7 tracks: 204
   M7 reservation: 2084 of 6252 tracks
   setup_wns_ps 97.3
   hold_wns_ps 9.9

Two faults of the first attempt were fixed before this run. The early sign-off found 4.9% of the rows more than 30 um from a tap, because the plain channels kept their rows after their taps were taken out, so the floorplan now cuts the rows out of the channels before the taps are placed. It also found the sixteen map bits that the aligner ties low at the superlayer's edges unconstrained at the repeater registers, which the constraints now hold at zero by case analysis.

Not checked in this run: clock tree, routing, extracted parasitics, the fast corner, and the early sign-off with the project's design description, which did not exist yet. The picture (``runs/top-spine-floorplan.png``) is the flow's placement picture reduced to 1000 pixels.
