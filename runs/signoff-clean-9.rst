Clean sign-off 9: release 2.0 from a clean checkout, release bars at every level
================================================================================

A fresh clone of commit 0732c59, placed next to the specification's locked limits, testbench and model with an empty build folder, ran ``make signoff SIGNOFF_ARGS=--release`` and then ``make handoff``. The clone built both partitions and the top from synthesis to GDS on the 2.0 floorplan, signed off all three levels and ran the project's checks. Its layouts are those of the record run signoff-clean-8, whose flow inputs it shares.

Both commands exited 0. The sign-off command passed all three levels under the release bars, with ``lock`` (limits, testbench, model), ``record`` and the top's goals passing, the die-area goal of 66,000 um2 among them. Every project check passed. It is the first release run of the units run that visits all 512 compare units.

.. code-block:: text

   SIGNOFF PASS tsf_aligner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tsf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS parula_tsf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: ... die_area_um2=65841 ... wire_length_um=2.5166e+05 power_mw=51.091 ... setup_slack_ns=0.061221 hold_slack_ns=0.008702
   PASS ir/sum: top and worst partition add to 1.351%, limit 2.0%
   PASSED reset check: 0 of 8 control outputs unknown after reset, scan_out known at the end
   PASSED scan shift parula_tsf: 89 chains
   gate: 530 items passed, 0 open on the pending list, 0 failing
   PASS flat timing func SS / func FF / shift SS / shift FF
   PASS compare: largest difference 2.7 ps with a BUFx4 and 0.8 ps at a 20 ps transition, over 1680 figures each, limits 5.0 ps optimistic and 10.0 ps pessimistic
   make signoff exit 0 in 3805 s
   make handoff exit 0 in 290 s

.. list-table:: Time of each step (commit 0732c593f29a9e662edddc5bde35f259a3c9d994)
   :header-rows: 1

   * - step
     - minutes
   * - synthesis and layout of both partitions, side by side on 7 threads each
     - 1.4
   * - layout of the top with its budget ECO stage, 14 threads
     - 1.7
   * - sign-off of the aligner and the slice, side by side
     - 17.2 and 24.5
   * - sign-off of the top
     - 22.2
   * - project checks (targets and scan, reset, budgets and IR split, bad inputs)
     - 5.0
   * - flat timing
     - 7.5
   * - spare cell ECO
     - 1.0
   * - whole ``make signoff``
     - 63.4
   * - ``make handoff``
     - 4.8

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - tsf_slice
     - tsf_aligner
     - parula_tsf
   * - outline
     - 74.52 x 125.01 um, 9,315.7 um2
     - 45.85 x 125.01 um, 5,731.2 um2
     - 362.88 x 181.44 um, 65,840.9 um2
   * - setup slack at SS
     - +57.1 ps
     - +23.6 ps
     - +61.2 ps
   * - hold slack at FF
     - +5.6 ps
     - +5.0 ps
     - +8.7 ps
   * - power
     - 12.02 mW
     - 34.66 mW
     - 51.09 mW, the partitions counted at 9.09 and 11.72 mW
   * - static IR drop, worse rail
     - 0.17%
     - 0.49%
     - 0.86% (VSS; VDD 0.79%), 1.35% with the worse partition
   * - wire length
     - 206,444 um
     - 110,900 um
     - 251,655 um
   * - cells without fill, decap and taps, spares among them
     - 26,544, 240
     - 15,805, 144
     - 16,748, 288
   * - farthest register from a spare of each kind
     - 20.4 um
     - 21.6 um
     - 28.6 um
   * - SLVT share
     - 3.3%
     - 9.7%
     - 0.7%
   * - mutants caught, all and control logic
     - 30 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 29 of 30, 19 of 20
   * - bench, RTL simulation time of the ten runs
     - 28.0 s
     - 24.0 s
     - 25.5 s

Flat timing of the block, with the top's netlist and parasitics and the partitions' own, gave +29.8 ps of setup at SS and +6.8 ps of hold at FF in ``func`` (+7532.3 and +6.8 ps in ``shift``). Its nearest holds between the clocks set the window of the clock pins: a ``clk`` register into the scan input of ``u_axi.request_data[20]`` keeps 9.0 ps at FF, and an ``axi_clk`` register into ``u_registers.g_mask_word[2].word[10]`` 60.4 ps. The partition budgets held at every pin of the five instances in both modes at SS and FF. The closest are the slices' ``res_data`` minimum (slice 1, -35 ps against -40 ps) and the calibration read select, 310 ps against 320 ps after the top's budget ECO stage sized one inverter (330.6 to 307.3 ps in the stage's own timing). The hand-off passed its comparison with flat timing, 2.7 ps at most with a BUFx4 (pessimistic, ``seg_xing[8]``) and 0.8 ps at a 20 ps transition.

The top's mutant draw left survivors 6 (``u_ghost.next_kill[2]`` stuck at 0) and 92 (``candidate_valid`` stuck at 1 in one unit of slice 0), as in release 1.2. The sign-off command's DRC of the top ran its deck on 141 of the die's 703 windows. signoff/pending is empty.
