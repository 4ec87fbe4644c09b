Clean sign-off 13: release 2.2, release bars at every level
===========================================================

A fresh clone of commit ed6c542 with an empty build folder ran ``make signoff SIGNOFF_ARGS=--release``
and then ``make handoff``, next to the specification's locked limits. The design is that of run
reset-faults-1: the top's RTL with both reset faults mended, the testbench with their cases, the
top's clock tree stage with its longer clock match, and runs/signoff.csv recorded from the top's
record run. The clone built both partitions and the top from synthesis to GDS, signed off all
three levels and ran the project's checks. Nothing else ran beside it.

Both commands exited 0. The sign-off command passed all three levels under the release bars, with
``lock``, ``record`` and the top's goals passing, and every project check passed. The partitions'
figures are those of release 2.1. The top's final DEF is the same file as that of the record run
in run reset-faults-1, so its layout figures are those of that run.

.. code-block:: text

   SIGNOFF PASS tsf_aligner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tsf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS parula_tsf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: bench_pass_cycles=208 synth_cells=9431 die_area_um2=65841 core_area_um2=18797 cell_area_um2=2407.3 wire_length_um=2.342e+05 power_mw=50.904 period_ns=0.959 setup_slack_ns=0.049292 hold_slack_ns=0.007703
   PASS ir/sum: top and worst partition add to 1.351%, limit 2.0%
   gate: 530 items passed, 0 open on the pending list, 0 failing
   budgets_eco_unmendable: the ECO stage left the calibration read select over 150 ps and the check failed on it, as it must
   PHASES=8 mask_reset_sweep: 212 of 212 reset offsets carried and checked
   PASS flat timing func SS / func FF / shift SS / shift FF
   func  SS setup WNS     29.8 ps TNS        0.0 ps  hold WNS     21.5 ps
   func  FF setup WNS    332.7 ps TNS        0.0 ps  hold WNS      6.8 ps
   flat_crossing mode=func corner=FF check=window later_ps=48.5 earlier_ps=68.1 runs=func_SS,func_FF,shift_SS,shift_FF
   PASS compare: largest difference 3.8 ps with a BUFx4 and 3.9 ps at a 20 ps transition, over 1680 figures each, limits 5.0 ps optimistic and 10.0 ps pessimistic
   make signoff exit 0 in 4333 s
   make handoff exit 0 in 340 s

.. list-table:: Time of each step (commit ed6c54213a930759f728a8385eced63c9030cd5a)
   :header-rows: 1

   * - step
     - minutes
   * - synthesis and layout of both partitions, side by side on 7 threads each
     - 2.3
   * - layout of the top with its budget sizing at placement and its ECO stage, 14 threads
     - 2.5
   * - sign-off of the aligner and the slice, side by side
     - 20.6 and 27.5
   * - sign-off of the top
     - 24.2
   * - project checks (targets and scan, reset, budgets and IR split, mask write sweep, bad inputs)
     - 6.7
   * - flat timing, with the crossing setup probe
     - 8.3
   * - spare cell ECO
     - 0.8

Every step took about twice its time in run signoff-clean-12, so the machine ran slower than it
did then.

.. list-table:: Figures of the three levels
   :header-rows: 1

   * - figure
     - slice
     - aligner
     - top
   * - setup at SS, hold at FF
     - +57.1, +5.6 ps
     - +23.6, +5.0 ps
     - +49.3, +7.7 ps
   * - power, static IR drop
     - 12.02 mW, 0.17%
     - 34.66 mW, 0.49%
     - 50.90 mW, 0.79% VDD and 0.86% VSS
   * - mutants, all and control
     - 30 of 30, 18 of 20 (107, 109)
     - 29 of 30, 19 of 20 (13, 97)
     - 30 of 30, 18 of 20 (93, 104)
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - bench, simulated cycles of the ten runs
     - 112,627
     - 112,627
     - 112,627
   * - bench, the sign-off command's time of the ten runs
     - 35.2 s
     - 35.0 s
     - 43.7 s

The bench check passed at every level, and at the top it noted that runs of over 40 s make the
gate simulation and the mutants slow. Its times are over the 24 s aimed for. The ten runs grew by
6,056 cycles (5.7%) for the reset cases, and the cost of a cycle rose far more: ``resets_units``
took 10.59 s of CPU for 39,969 cycles at the aligner, against 4.37 s for 39,215 in run
signoff-clean-12. After this run and its CI, the bench check alone (``signoff run signoff/tsf_aligner.toml --only bench``) of commits ca50fcd and ed6c542, side by side on five threads each, took 16.6 and 18.7 s, and 17.3 and 19.3 s when run again, so on a quiet machine the bench of 2.2 stays within 24 s and takes about 12% longer than that of 2.1.

.. code-block:: text

   resets_units: 39969 cycles, cpu 10.591 s (aligner)
   reset pairs: 24 cases (18 with both resets meeting, 9 of them after an odd number of transfers), 24 served after the resets
   mask_reset: 4 one-cycle core resets over a held row, at 209, 210, 215, 216 cycles after a pass's last map

The top's draw counts control mutant 93, the slice's ``candidate_valid`` fault that ``make
mutant-proof`` proves inert with ``scan_en`` low, as a survivor again, where run signoff-clean-12
set it aside as a change of scan mode alone. The other survivors are those of release 2.1.

After the run, ``make phases`` on the same commit passed ``ghosts``, ``directed``, ``queue``,
``resets_units`` and ``mask_reset`` at six and at nine phases, with no listed miss.

Not checked here: the top's DRC ran on 141 of its 703 windows, as the sign-off command does on a
large die, ``make ir-liberty`` was not run, and CI is recorded apart (run ci-parallel-5).
