Slice: first synthesis and placement
====================================

This run took the slice partition from its first RTL through detailed placement
(``make tsf_slice-detail-place``) and wrote its views (``make tsf_slice-abstract``). Its
synthesis found 6,474 flops, which 16 chains of at most 400 cannot hold. With
``SLICE_CHAINS`` at 16 in ``tsf_pkg`` the stitching stage stopped, as it must:

.. code-block:: text

   scan stitch: 6474 flops in 16 chains, longest 405
   Error: scan_stitch.tcl, 25 6474 flops need 17 chains, the netlist has 16

The package now has ``SLICE_CHAINS = 17``, at most 381 flops a chain, and the figures below
come from the committed files.

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - synthesis
     - 20,573 cells, 6,474 flops (DFFHQNx1), 133 clock gates, 3,493.5 um2 of cells and one
       fakeram_256x128 (1,375.9 um2)
   * - Vt at synthesis
     - RVT 97.5%, LVT 1.3%, SLVT 1.2% of 20,572 cells
   * - floorplan
     - core 98.39 x 90.72 um, die 100.55 x 92.88 um, starting utilization 48.0%
   * - global placement
     - overflow 0.098, timing-driven repair +4.35% of cell area
   * - scan
     - 6,474 SDFH flops in 17 chains of 380 to 381
   * - detailed placement at SS
     - setup WNS +0.125 ns, TNS 0, hold WNS -0.009 ns (ideal clocks, before any hold repair)
   * - cell area with the memory
     - 5,574.3 um2, 24,249 instances with taps
   * - Vt after placement
     - RVT 98.8%, LVT 1.1%, SLVT 0.1% of 23,067 cells (taps left out)

Timing is at SS with ideal clocks, 5% derates on cells and nets, 10% on the memory and 30 ps
of setup uncertainty, with the port budgets of the integration notes. The worst paths are
port paths, from the mask write data registers and to the result outputs, and no
register-to-register path comes near the clock. The early sign-off on the placed DEF passed
lock, placement (taps), exceptions, constrained and sdc (``SIGNOFF PARTIAL``). The floorplan and scan target check passed every
item.

A first try of the early sign-off failed sdc on ports that no ``[[timing.port]]`` entry
covered and on the clock port without a driving cell. The configuration now budgets every
port in both modes, and the constraints drive every input, the clock included, with BUFx4.
The views are written from a constraints file without the driving cell.

Not checked in this run: clock tree, hold repair, routing, extracted parasitics, the fast
corner, and the full sign-off. The picture (``runs/tsf_slice-first-placement.png``) is the
flow's placement picture of this run, with the memory on the east edge and every port on the
west edge.
