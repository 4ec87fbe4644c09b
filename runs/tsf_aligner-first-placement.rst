Aligner: first synthesis and placement
======================================

This run took the aligner partition from its first RTL through detailed placement
(``make tsf_aligner-detail-place``) and wrote its views. Synthesis found 4,684 flops, which
need 12 chains of at most 400, against ``ALIGNER_CHAINS = 10`` in the package of the time.
The package now has 12, and the figures below come from the committed files.

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - synthesis
     - 12,533 cells, 4,684 flops, 264 clock gates, 2,230.9 um2 of cells and four
       fakeregfile_64x64 (917.3 um2)
   * - floorplan
     - core 74.25 x 76.95 um, die 76.41 x 79.11 um, starting utilization 54.0%
   * - global placement
     - overflow 0.099
   * - scan
     - 4,684 SDFH flops in 12 chains of 390 to 391
   * - detailed placement at SS
     - setup WNS -0.108 ns, TNS -1.113 ns, hold WNS -0.007 ns (ideal clocks)
   * - register to register
     - worst -0.019 ns
   * - cell area with the memories
     - 3,647.0 um2, 15,102 instances with taps
   * - Vt after placement
     - RVT 80.6%, LVT 8.8%, SLVT 10.6% of 13,523 cells

The failing endpoints are all port paths of the calibration read-back. ``cal_rd_index``
selects one of 256 table entries for ``u_cal.cal_rd_data``, 13 cells after the port buffer,
and with the integration notes' input budget of 660 ps the path has 269 ps less setup inside
the aligner:

.. code-block:: text

   Startpoint: cal_rd_index[6] (input port clocked by clk)
   Endpoint: u_cal.cal_rd_data[7]$_DFF_P_
   setup_wns_ps -107.9
   setup_tns_ps -1113.4

The budget decides it. Earlier placements of the same RTL met the clock with this input at
431 ps (+0.045 ns), missed by 0.024 ns at 575 ps, and miss by 0.108 ns at 660 ps. The counter
read-back (``count_select`` to ``u_counters.count_value``, an eight-way select) misses by
0.001 ns at 660 ps, and missed by 0.037 ns before the synthesis derate below. Either the notes give ``cal_rd_index`` a
budget near 430 ps, or the RTL registers the index inside the aligner first, which adds a
cycle that the interface does not allow today. The constraints keep the notes' figure.

The worst register-to-register path, -0.019 ns, runs from ``u_control.read_xing[0]`` through
the crossing distance of a hit (a 12-bit difference and the modulo correction, both built as
ripple adders) to ``g_stream[2].u_hit.entry_row[4]``, 24 cells deep. It missed by 0.036 ns
before synthesis was given a late derate 5% over layout's. The early sign-off on the placed
DEF passed lock, placement, exceptions, constrained and sdc (``SIGNOFF PARTIAL``), and the
floorplan and scan target check passed every item.

Not checked in this run: clock tree, hold repair, routing, extracted parasitics, the fast
corner and the full sign-off. The picture (``runs/tsf_aligner-first-placement.png``) is the
flow's placement picture of this run: the south pair ``u_map0`` and ``u_map1`` and the north
pair ``u_map2`` and ``u_map3`` face each other across the logic, with the hit band between
the pairs.
