Clean sign-off 12: release 2.1 with the second cut of the testbench, release bars at every level
================================================================================================

A fresh clone of commit ca50fcd with an empty build folder ran ``make signoff SIGNOFF_ARGS=--release``
and then ``make handoff``, next to the specification's locked limits. The design is that of release
2.1 (commit 4a27d59); the commits since change the testbench (run bench-time-2) and documents only.
The clone built both partitions and the top from synthesis to GDS, signed off all three levels and
ran the project's checks, and the machine ran nothing else while it did.

Both commands exited 0. The sign-off command passed all three levels under the release bars, with
``lock``, ``record`` and the top's goals passing, and every project check passed. Every layout
figure is that of run signoff-clean-11: the same cells, slacks, power, IR drop, clock window and
hand-off comparison.

.. code-block:: text

   SIGNOFF PASS tsf_aligner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tsf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS parula_tsf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: bench_pass_cycles=208 synth_cells=9440 die_area_um2=65841 ... cell_area_um2=2502 wire_length_um=2.3545e+05 power_mw=50.973 ... setup_slack_ns=0.07396 hold_slack_ns=0.014977
   PASS ir/sum: top and worst partition add to 1.351%, limit 2.0%
   gate: 530 items passed, 0 open on the pending list, 0 failing
   scan_missing_lockup: the check failed on the crossing without its latch, as it must
   budgets_eco_unmendable: the ECO stage left the calibration read select over 150 ps and the check failed on it, as it must
   PHASES=8 mask_reset_sweep: 212 of 212 reset offsets carried and checked
   PASS flat timing func SS / func FF / shift SS / shift FF
   func  SS setup WNS     29.8 ps TNS        0.0 ps  hold WNS     22.7 ps
   func  FF setup WNS    322.0 ps TNS        0.0 ps  hold WNS      6.8 ps
   flat_crossing mode=func corner=FF check=window later_ps=18.9 earlier_ps=60.4 runs=func_SS,func_FF,shift_SS,shift_FF
   PASS compare: largest difference 3.3 ps with a BUFx4 and 0.7 ps at a 20 ps transition, over 1680 figures each, limits 5.0 ps optimistic and 10.0 ps pessimistic
   make signoff exit 0 in 2224 s
   make handoff exit 0 in 130 s

.. list-table:: Time of each step (commit ca50fcd89a07ab4102f14e92c9b01566275d3c9b)
   :header-rows: 1

   * - step
     - minutes
   * - synthesis and layout of both partitions, side by side on 7 threads each
     - 0.9
   * - layout of the top with its budget sizing at placement and its ECO stage, 14 threads
     - 1.0
   * - sign-off of the aligner and the slice, side by side
     - 9.2 and 13.9
   * - sign-off of the top
     - 13.4
   * - project checks (targets and scan, reset, budgets and IR split, mask write sweep, bad inputs)
     - 3.3
   * - flat timing, with the crossing setup probe
     - 4.2
   * - spare cell ECO
     - 0.4

Every step took a third to a half of its time in run signoff-clean-11, on the same commands and
inputs, so the machine ran faster than it did then.

.. list-table:: Figures of the three levels
   :header-rows: 1

   * - figure
     - slice
     - aligner
     - top
   * - setup at SS, hold at FF
     - +57.1, +5.6 ps
     - +23.6, +5.0 ps
     - +74.0, +15.0 ps
   * - power, static IR drop
     - 12.02 mW, 0.17%
     - 34.66 mW, 0.49%
     - 50.97 mW, 0.79% VDD and 0.86% VSS
   * - mutants, all and control
     - 30 of 30, 18 of 20 (107, 109)
     - 29 of 30, 19 of 20 (13, 97)
     - 30 of 30, 19 of 20 (104; 93 set aside)
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - bench, simulated cycles of the ten runs
     - 106,571
     - 106,571
     - 106,571
   * - bench, the sign-off command's time of the ten runs
     - 13.2 s
     - 13.5 s
     - 13.3 s

The sign-off command's bench check timed the ten runs at 13.2 s at the slice, 13.5 s at the
aligner and 13.3 s at the top (``rtl_simulation_s``: 13.245, 13.516 and 13.296), each at most the
24 s aimed for. The partitions' sign-offs ran side by side, as in every release run. The figures
owe more to the machine than to the bench: the same bench check of release 2.1's testbench, run on
this machine right after this run, took 14.3 to 16.7 s (run bench-time-2), against 24.7 to 32.4 s
in run signoff-clean-11.

.. code-block:: text

   PASS  bench        13 of 13 items passed, 526 s      (slice; rtl_simulation_s 13.245)
   PASS  bench        13 of 13 items passed, 375 s      (aligner; rtl_simulation_s 13.516)
   resets_units 39215 cycles: cpu 4.167 s (slice), 4.370 s (aligner), 3.970 s (top)

The top's draw set aside control mutant 93, the slice's ``candidate_valid`` fault that
``make mutant-proof`` proves inert with ``scan_en`` low, as a change of scan mode alone, and drew
another in its place, which was caught. In run signoff-clean-11 the same draw counted 93 as a
survivor. The other survivors are those of release 2.1.

Not checked here: the top's DRC ran on 141 of its 703 windows, as the sign-off command does on a
large die, ``make ir-liberty`` was not run (the layout is that of run signoff-clean-11, which gives
its figures), and CI is recorded apart (run ci-parallel-4).
