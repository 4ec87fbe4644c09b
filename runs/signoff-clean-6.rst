Clean sign-off 6: release 1.2 from a clean checkout, release bars at every level
================================================================================

A fresh clone of commit 6a83141, placed next to the specification's locked limits with an empty
build folder, ran ``make signoff SIGNOFF_ARGS=--release`` and then ``make handoff``. It repeats
run signoff-clean-5 on the same commit, whose ECO'd top failed only because the sign-off command's
mutant check could not start a bench run. The clone built both partitions and the 1.1 top from
synthesis to GDS, then the mask write ECO from that top (patched sources, their synthesis, the
cone comparison, the ECO stage, the final database and GDS), signed off both partitions and the
ECO'd top, and ran the project's checks on the ECO'd top.

Both commands exited 0. The sign-off command passed both partitions and the ECO'd top under the
release bars, ``lock`` and ``record`` included, with the frozen check against the 1.1 top, the
goals on its figures and the fault ``mask_fix_removed`` (the fix taken out of the patched copy,
caught by the ``mask_reset`` run). Every project check passed.

.. code-block:: text

   SIGNOFF PASS tsf_aligner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tsf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS parula_tsf_eco: 32 passed; not applicable: antenna, rebuilt
   PASS  frozen       9 of 9 items passed
   PASS  goals        7 of 7 items passed
   PASS  faults       1 of 1 items passed
   PASS  mutants      2 of 2 items passed
   figures (frozen): cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 6
   PASS eco: every one of the 8322 endpoints of the ECO'd netlist equals the after netlist's
   PASS spares/used: 2 spare cells wired in by an ECO: spare_x7_y1_inv_a, spare_x7_y1_ao21
   gate: 537 items passed, 0 open on the pending list, 0 failing
   PASSED reset check: 0 of 8 control outputs unknown after reset, scan_out known at the end
   PASSED scan shift parula_tsf: 89 chains
   PASS flat timing func SS / func FF / shift SS / shift FF
   PASS compare: largest difference 1.3 ps with a BUFx4 and 2.8 ps at a 20 ps transition, over 1680 figures each, limits 5.0 ps optimistic and 10.0 ps pessimistic
   make signoff exit 0 in 4384 s
   make handoff exit 0 in 260 s

.. list-table:: Time of each step (commit 6a831416b144ae219fcebf70786241fc4be99410)
   :header-rows: 1

   * - step
     - minutes
   * - synthesis and layout of both partitions, side by side on 7 threads each
     - 1.8
   * - layout of the 1.1 top with its budget ECO stage, 14 threads
     - 2.2
   * - the mask write ECO: patched sources, synthesis, cone comparisons, ECO stage, final and GDS
     - 1.4
   * - sign-off of the aligner and the slice, side by side
     - 19.4 and 28.5
   * - sign-off of the ECO'd top
     - 25.2
   * - project checks (targets and scan, reset, budgets and IR split, bad inputs)
     - 5.4
   * - flat timing
     - 7.6
   * - spare cell ECO on the 1.1 top
     - 1.1
   * - whole ``make signoff``
     - 73.1
   * - ``make handoff``
     - 4.3

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - tsf_slice
     - tsf_aligner
     - parula_tsf (ECO'd)
   * - setup slack at SS
     - +75.7 ps
     - +50.0 ps
     - +58.1 ps (1.1: +65.0 ps)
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
     - 0.93% (VSS; VDD 0.72%), 1.44% over both levels
   * - cells without fill, decap and taps
     - 26,390
     - 15,718
     - 19,000, two spares of them wired in
   * - farthest register from a free spare of each kind
     - 20.4 um
     - 19.8 um
     - 39.3 um (an AO21, since the ECO took one; 29.2 um before)
   * - SLVT share
     - 3.3%
     - 9.0%
     - 0.3%
   * - mutants caught, all and control logic
     - 30 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 29 of 30, 19 of 20
   * - bench, RTL simulation time in the sign-off command
     - 26.7 s
     - 27.8 s
     - 30.0 s (ten runs, ``mask_reset`` among them)

Flat timing of the block, with the ECO'd top's netlist and parasitics and the partitions' own, gave +44.5 ps of setup at SS and +7.8 ps of hold at FF in ``func`` (+7533.0 and +7.8 ps in ``shift``), as in 1.1, since the block's worst paths lie in the partitions. Its nearest hold from ``axi_clk`` into ``clk`` is now the ECO's new path, 61.9 ps at FF into ``u_mask_writer.waiting[2]``. The partition
budgets held at every pin of the five instances in both modes at SS and FF; the closest is still
slice 2's ``res_shift``, 621 ps against 630 ps. The hand-off, made from the ECO'd top, passed its comparison with flat timing: the largest optimistic difference is 1.3 ps with a BUFx4 (setup at ``s_axi_awvalid`` and ``s_axi_wvalid``, FF) and 2.8 ps at a 20 ps transition (setup at ``s_axi_awvalid``, FF), and the largest pessimistic one 1.3 ps (setup at ``rst_n``, SS).

The ECO'd top's bench took 30.0 s of simulation, at the 30 s that the design description
declares and under the command's 40 s; in run signoff-clean-5 the same bench took 23.3 s, so the
figure varies with the machine's load by about a quarter.

The units run of this commit visits 448 of the 512 compare units. The version that visits all 512
landed afterwards (commit 96d0b2a) and was not part of this run.

The README's picture (doc/layout.png) is drawn by ``scripts/layout_picture.py`` from this run's
ECO'd DEF and GDS.
