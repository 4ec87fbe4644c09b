Top level: port buffers and the south row
=========================================

This run followed the first spine floorplan (``runs/top-spine-floorplan.rst``) with two changes. Slices 0 and 1 moved to the south row, where the specification's floorplan places them and where the aligner keeps the memories of their maps. Every port of the top now gets a buffer before global placement. Without it, the 30 output ports of the segment bus and all hit inputs switched straight from a register or into the aligner, and sign-off asks for a cell of the top at each port that switches.

The buffers of the two long routes land in the spine at the inner end of their channel, as intended: the hit buffers sit between x = 114 and 120 um, at the mouth of the channel between slices 0 and 2.

.. list-table::
   :header-rows: 1

   * - figure
     - first floorplan
     - this run
   * - setup WNS at SS (ideal clocks)
     - +0.097 ns
     - +0.085 ns
   * - hold WNS at SS
     - +0.010 ns
     - +0.044 ns
   * - west port path slack
     - 203 ps
     - 275 ps
   * - east port path slack
     - 183 ps
     - 191 ps
   * - top cell area
     - 2,137 um2
     - 2,121 um2

The early sign-off on this placed DEF passed lock, placement (taps), exceptions, constrained and sdc in both modes. It ran with a design description and the partition views of the top's build folder, because the project's own description and the partitions' views target did not exist yet, so it has to be repeated on those. In shift mode the placed design keeps 7.5 ns of setup and 45 ps of hold at SS.

.. code-block:: text

   PASS  placement    2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   SIGNOFF PARTIAL parula_tsf (not signed off)

The picture (``runs/top-port-buffers.png``) is the flow's placement picture reduced to 1000 pixels.
