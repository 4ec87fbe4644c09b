Clean sign-off 3: release 1.1 from a clean checkout, release bars at every level
================================================================================

A fresh clone of commit 0a34013, placed next to the specification's locked limits with an empty
build folder, ran ``make signoff SIGNOFF_ARGS=--release`` and then ``make handoff``. The commit
holds the west strip with the hit inputs' port buffers, the spare cells of every level, the
reduced gates of the AXI port cones with the models written with joint inputs off, the faster
testbench with its new checks, and the top's figures recorded on the same layout
(``signoff run --only ... --record`` in the working build). The layouts came out as those of the
working build: every DEF is bit for bit the same, and the GDS files differ only in their dates.
Commit 0a34013 is not in the repository's history: its files came into it again with commits
446763e to 9af6f00, along with the top's ECO stage (eb5d6d9) that this run led to.

The sign-off command passed every level under the release bars, ``lock`` included, which the
clean clone now judges because it stands beside the locked limits. Every project check passed
but one item of the partition budget check on the routed top, so ``make signoff`` exited 2.

.. code-block:: text

   commit 0a34013d031a58dfc737a9edae7a46ac736a7740
   2026-12-21T08:24:07Z start partitions layout
   2026-12-21T08:26:16Z end partitions layout
   2026-12-21T08:27:41Z end parula_tsf layout
   2026-12-21T08:47:53Z end sign-off of tsf_aligner
   2026-12-21T08:56:26Z end sign-off of tsf_slice
   2026-12-21T09:22:01Z end parula_tsf sign-off
   2026-12-21T09:22:14Z end project check checks
   2026-12-21T09:26:14Z end project check checks-all
   2026-12-21T09:33:22Z end project check flat-timing
   2026-12-21T09:34:24Z end project check spare-eco

   SIGNOFF PASS tsf_aligner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tsf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS parula_tsf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   FAIL 9_final/budget/func/u_slice2/res_shift: 1 pins, 1 timed, 0 constant, 0 without load, 0 untimed, top part 631 ps at most (u_slice2/res_shift), 230 ps at least, budget output 630 / 0 ps 1 late: {u_slice2/res_shift 631}
   gate: 535 items passed, 0 open on the pending list, 1 failing
   PASSED reset check: 0 of 8 control outputs unknown after reset, scan_out known at the end
   PASSED scan shift parula_tsf: 89 chains
   PASS flat timing func SS / func FF / shift SS / shift FF
   PASS instances: 118298 in both, each with its master, location and orientation
   make signoff exit 2 at 2026-12-21T09:34:24Z

.. list-table:: Time of each step
   :header-rows: 1

   * - step
     - minutes
   * - layout of both partitions, side by side on 7 threads each
     - 2.2
   * - layout of the top, 14 threads
     - 1.4
   * - sign-off of the aligner and the slice, side by side
     - 20.2 and 28.8
   * - sign-off of the top
     - 25.6
   * - project checks (targets and scan, reset, budgets and IR split, bad inputs)
     - 4.2
   * - flat timing
     - 7.1
   * - spare cell ECO on the routed top
     - 1.0
   * - whole run
     - 70.3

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
     - +65.1 ps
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
   * - spare cells
     - 240
     - 192
     - 432
   * - SLVT share
     - 3.3%
     - 9.0%
     - 0.3%

The block flat, with every level's own netlist and parasitics, met setup by 44.5 ps at SS and hold
by 7.8 ps at FF in ``func`` and passed ``shift`` at both corners. The worst hold between the two
clocks was 13.4 ps from ``clk`` into ``axi_clk`` (SS) and 63.7 ps the other way (FF), which sets
the window of the integration notes (section Clocks). The top and the worse partition add to
1.44% of IR drop against 2%. Every bad input of the project's checks failed its check, the four of
the ECO base comparison included. The mutant check kept its scores (top 30 of 30 and 19 of 20 in
control logic), and survivor 92 is the one proved by ``make mutant-proof``.

The spare cell ECO took ``spare_x8_y4_buf`` into net ``_02158_`` (driven by
``u_capture.g_slice[2].result[219]``) as a repeater for its two sinks, rerouted that net and the
tie net with no router violation, and the comparison found every one of the 118,298 instances
with its master and place and every layer outside metal and vias unchanged, in all 259 cells.
Metal M1 to M7 and vias V1 to V6 differ, inside a box of 11 x 19 um. That is the same ECO as on
the working build (``make spare-eco``), and run spare-eco-1 shows the same comparison failing on a
poly shape.

The miss
--------

The top's part of ``res_shift`` of slice 2, from the partition's pin to the held-pass clock gate
in the spine, is 631 ps at SS against the 630 ps budget. The other slices' are 596, 532 and
509 ps. On the release 1.0 layout the worst was 556 ps. The path runs from the pin through two
BUFx2 repair buffers, an OR2 and an OR3 to a BUFx3 that drives 15 loads with a 106 ps edge into
the clock gate's enable, whose setup time is 80.5 ps at that edge. The top's own timing has
162 ps of slack there, because the top is timed with the slice's clock-to-output, so its repair
never worked on the path; the budget is a contract that the top's flow does not see. The west
strip and the AXI gate replacement moved the top's placement, which lengthened this path. The
project's check caught it. The working build, which recorded the top's figures before this run,
had been judged by the sign-off command and the placed budget check alone.

The miss is 1 ps. No budget is changed to meet it, since the partitions' budgets stay as the
integration notes give them. The fix belongs in the top's flow, which must time the partition
pins against their budgets and mend the paths that exceed them before sign-off.

Hand-off
--------

``make handoff`` ran in the same clone after the sign-off, from 09:34 to 09:38, and exited 0. It
built every view and each passed its own check, and the comparison of the block's Liberty with
flat timing passed at every port, SS and FF, with the same figures as run axi-valid-model-1 on the
same layout:

.. code-block:: text

   PASS netlist: 140286 cells linked from Liberty, partitions in place, 8 memories
   PASS compare: largest difference 1.4 ps with a BUFx4 and 2.8 ps at a 20 ps transition, over 1680 figures each, limits 5.0 ps optimistic and 10.0 ps pessimistic
   make handoff exit 0 at 2026-12-21T09:38:18Z

Not run here: the CI's steps, which ran apart in a fresh clone, and the TT model's comparison,
which the hand-off does not make.
