Clean sign-off 4: release 1.1 from a clean checkout, release bars at every level
================================================================================

A fresh clone of commit 9af6f00, placed next to the specification's locked limits with an empty
build folder, ran ``make signoff SIGNOFF_ARGS=--release`` and then ``make handoff``. The commit
holds everything of clean run 3 (west strip, spare cells, reduced gates in the AXI port cones,
models written with joint inputs off, the faster testbench and its new checks) and the top's ECO
stage on the routed database (``flow/top/eco.tcl``), which mends partition pins at or over their
budgets. Every level was built from synthesis to GDS in the clone.

Both commands exited 0. The sign-off command passed every level under the release bars, ``lock``
included, which the clone judges because it stands beside the locked limits. Every project check
passed: 536 of 536 items of the target, budget, latency, clock and IR checks, the scan shift and
reset simulations, the bad inputs, flat timing and the spare cell ECO.

.. code-block:: text

   commit 9af6f00984adb237f33068c39b46401568cac354
   2026-12-21T10:40:35Z start partitions layout
   2026-12-21T10:42:19Z end partitions layout
   2026-12-21T10:44:14Z end parula_tsf layout
   2026-12-21T10:59:59Z end sign-off of tsf_aligner
   2026-12-21T11:07:25Z end sign-off of tsf_slice
   2026-12-21T11:31:20Z end parula_tsf sign-off
   2026-12-21T11:31:36Z end project check checks
   2026-12-21T11:36:34Z end project check checks-all
   2026-12-21T11:43:09Z end project check flat-timing
   2026-12-21T11:44:07Z end project check spare-eco

   SIGNOFF PASS tsf_aligner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tsf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS parula_tsf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS lock         2 of 2 items passed, 0 s
   u_slice2/res_shift output budget 630: top part 631.3 before, 613.5 after sizing
     rebuffer3750 BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_L
   u_slice2/res_shift routed: top part 620.7, budget 630
   gate: 536 items passed, 0 open on the pending list, 0 failing
   PASSED reset check: 0 of 8 control outputs unknown after reset, scan_out known at the end
   PASSED scan shift parula_tsf: 89 chains
   PASS flat timing func SS / func FF / shift SS / shift FF
   PASS instances: 118298 in both, each with its master, location and orientation
   signoff exit 0 after 63 min 36 s
   PASS compare: largest difference 1.4 ps with a BUFx4 and 2.8 ps at a 20 ps transition, over 1680 figures each, limits 5.0 ps optimistic and 10.0 ps pessimistic
   handoff exit 0 after 4 min 35 s

.. list-table:: Time of each step
   :header-rows: 1

   * - step
     - minutes
   * - synthesis and layout of both partitions, side by side on 7 threads each
     - 1.7
   * - layout of the top with its ECO stage, 14 threads
     - 1.9
   * - sign-off of the aligner and the slice, side by side
     - 15.8 and 23.2
   * - sign-off of the top
     - 23.9
   * - project checks (targets and scan, reset, budgets and IR split, bad inputs)
     - 5.2
   * - flat timing
     - 6.6
   * - spare cell ECO on the routed top
     - 1.0
   * - whole ``make signoff``
     - 63.6
   * - ``make handoff``
     - 4.6

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - tsf_slice
     - tsf_aligner
     - parula_tsf
   * - setup slack at SS
     - +75.7 ps
     - +50.0 ps
     - +65.0 ps
   * - hold slack at FF
     - +7.4 ps
     - +8.3 ps
     - +7.0 ps
   * - power
     - 12.31 mW
     - 34.56 mW
     - 52.63 mW
   * - static IR drop, worse rail
     - 0.12%
     - 0.50%
     - 0.93% (VSS; VDD 0.72%)
   * - cells without fill, decap and taps
     - 26,390
     - 15,718
     - 19,000
   * - spare cells, ties included
     - 240 in 20 groups
     - 192 in 16 groups
     - 432 in 36 groups
   * - farthest register from a spare of some kind
     - 20.4 um
     - 19.8 um
     - 29.2 um
   * - SLVT share
     - 3.3%
     - 9.0%
     - 0.3%
   * - mutants caught, all and control logic
     - 30 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 30 of 30, 19 of 20
   * - bench, RTL simulation time in the sign-off command
     - 23.6 s
     - 20.1 s
     - 24.3 s

The partitions' layouts, and so their figures, are the same as in clean run 3. The top differs
from that run's by the one buffer that the ECO stage swapped to its LVT twin, which moved the
top's setup slack from +65.1 to +65.0 ps; hold, power, IR and cell counts did not move. The top's
part of ``res_shift`` is 596, 532, 621 and 509 ps for slices 0 to 3 against the 630 ps budget.

The block flat, with every level's own netlist and parasitics, met setup by 44.5 ps at SS and hold
by 7.8 ps at FF in ``func`` and passed ``shift`` at both corners. The worst hold between the two
clocks was 13.4 ps from ``clk`` into ``axi_clk`` (SS) and 63.8 ps the other way (FF). The top and
the worse partition add to 1.435% of IR drop against 2%. Every bad input of the project's checks
failed its check, the four of the ECO base comparison included.

The spare cell ECO took ``spare_x8_y4_buf`` into net ``_02158_`` (driven by
``u_capture.g_slice[2].result[219]``) as a repeater for its two sinks, rerouted that net and the
tie net with no router violation, and the comparison found every one of the 118,298 instances with
its master and place and every layer outside metal and vias unchanged in all 259 cells; metal M1
to M7 and vias V1 to V6 differ inside a box of 11 x 19 um.

Hand-off
--------

``make handoff`` built every view of the layout, each passed its own check, and the comparison of
the block's Liberty with flat timing passed at every port, SS and FF, with a BUFx4 at the inputs
and at a 20 ps transition. The largest difference is 1.4 ps with a BUFx4 (setup at
``s_axi_wvalid``, FF) and 2.8 ps at a 20 ps transition (setup at ``s_axi_awvalid``, FF), both on
the optimistic side, against 5 ps optimistic and 10 ps pessimistic.

The recorded figures
--------------------

The top's setup and hold figures in runs/signoff.csv came from the working build before the ECO
stage. After this run the sign-off command's ``--record`` was run again on the clone's top
(``--only bench,placement,exceptions,slack,power,size,constrained,routing``), and runs/signoff.csv
takes the figures it wrote. The partitions' figures did not move.

Not run here
------------

The TT model's comparison, which the hand-off does not make. The CI's steps ran apart:
``.ci/run`` in a fresh clone of 314accb (the design and flow files of 9af6f00) with an empty
home folder passed 20 of 20 steps in 46 minutes, the proof of survivor 92 among them. The commits after 9af6f00 up to the release tag change documents and run records
only, none of them an input of a build stage.
