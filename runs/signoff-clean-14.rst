Clean sign-off 14: release 2.3, release bars at every level
===========================================================

A fresh clone of commit bff23c6 with an empty build folder ran ``make signoff SIGNOFF_ARGS=--release``
and then ``make handoff``, next to the specification's locked limits. The design is that of run
reset-ready-1: the core's reset register on ``axi_clk`` and the AXI ready registers on its next
value, the testbench that follows the register, the top's clock match that leaves partition pins
out, and runs/signoff.csv recorded from the top's record run of commit b836bb2. The clone built
both partitions and the top from synthesis to GDS, signed off all three levels and ran the
project's checks. Nothing else ran beside it.

Both commands exited 0. The sign-off command passed all three levels under the release bars, with
``lock``, ``record`` and the top's goals passing, and every project check passed. The partitions'
figures are those of release 2.1. The top's final DEF is the same file as that of the record run,
so the layout is the one that was recorded.

.. code-block:: text

   SIGNOFF PASS tsf_aligner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tsf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS parula_tsf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: bench_pass_cycles=208 synth_cells=9463 die_area_um2=65841 core_area_um2=18797 cell_area_um2=2383.1 wire_length_um=2.3351e+05 power_mw=50.902 period_ns=0.959 setup_slack_ns=0.13263 hold_slack_ns=0.015448
   PASS ir/sum: top and worst partition add to 1.351%, limit 2.0%
   gate: 530 items passed, 0 open on the pending list, 0 failing
   budgets_eco_unmendable: the ECO stage left the calibration read select over 150 ps and the check failed on it, as it must
   PHASES=8 mask_reset_sweep: 212 of 212 reset offsets carried and checked
   PASS flat timing func SS / func FF / shift SS / shift FF
   func  SS setup WNS     29.8 ps TNS        0.0 ps  hold WNS     22.7 ps
   func  FF setup WNS    330.3 ps TNS        0.0 ps  hold WNS      6.8 ps
   flat_crossing mode=func corner=FF check=window later_ps=30.6 earlier_ps=50.6 runs=func_SS,func_FF,shift_SS,shift_FF
   flat_crossing mode=func corner=SS check=setup from=axi_clk to=clk skew_ps=30.6 slack_ps=132.2 startpoint=u_reset.core_rst_n$_SDFF_PP0_/QN endpoint=u_slice3/reset_n$_DFF_P_/D
   PASS compare: largest difference 1.0 ps with a BUFx4 and 0.7 ps at a 20 ps transition, over 1680 figures each, limits 5.0 ps optimistic and 10.0 ps pessimistic
   make signoff exit 0 in 3077 s
   make handoff exit 0 in 211 s

The gate line ``78 items passed, 0 open on the pending list, 1 failing`` in the log belongs to the
bad input ``budgets_eco_unmendable``, whose budget of 150 ps must fail, and the case passed.

.. list-table:: Time of each step (commit bff23c659545cc8be80c6533994bfb9b3d343358)
   :header-rows: 1

   * - step
     - minutes
   * - synthesis and layout of both partitions, side by side on 7 threads each
     - 1.7
   * - layout of the top with its budget sizing at placement and its ECO stage, 14 threads
     - 2.0
   * - sign-off of the aligner and the slice, side by side
     - 14.4 and 21.0
   * - sign-off of the top
     - 15.3
   * - project checks (targets and scan, reset, budgets and IR split, mask write sweep, bad inputs)
     - 5.0
   * - flat timing, with the crossing setup probe
     - 5.7
   * - spare cell ECO
     - 0.6

.. list-table:: Figures of the three levels
   :header-rows: 1

   * - figure
     - slice
     - aligner
     - top
   * - setup at SS, hold at FF
     - +57.1, +5.6 ps
     - +23.6, +5.0 ps
     - +132.6, +15.4 ps
   * - power, static IR drop
     - 12.02 mW, 0.17%
     - 34.66 mW, 0.49%
     - 50.90 mW, 0.79% VDD and 0.86% VSS
   * - mutants, all and control
     - 30 of 30, 18 of 20 (107, 109)
     - 29 of 30, 19 of 20 (13, 97)
     - 30 of 30, 19 of 20 (104; 93 set aside)
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - bench, simulated cycles of the ten runs
     - 113,121
     - 113,121
     - 113,121
   * - bench, the sign-off command's time of the ten runs
     - 18.4 s
     - 18.5 s
     - 18.0 s

The bench check passed at every level, under the 30 s that design.json declares and over the 24 s
aimed for. The top's draw set control mutant 93 aside again, as a change of scan mode alone, as run
signoff-clean-12 did and run signoff-clean-13 did not. The other survivors are those of release
2.1.

.. code-block:: text

   reset pairs: 24 cases (12 with both resets meeting, 6 of them after an odd number of transfers), 24 served after the resets
   reset starts: 20 transfers presented in the axi_clk cycle before a core reset, with rst_n low from E or E+1 for 1 to 5 edges, 10 due to be served after the reset and 10 refused, ready checked in 80 cycles of core reset

The top's scan chain 2 takes 285 ``clk`` flops and then all 85 ``axi_clk`` flops, through the
lock-up latch ``scan_lockup_0`` between ``u_mask_writer.mask_wr_data[26]`` and ``u_axi.read_ready``.
``make phases`` passed ``ghosts``, ``directed``, ``queue``, ``resets_units`` and ``mask_reset`` at
six and nine phases on commit 6a0b6a2, whose RTL and testbench code are those of this commit.

Not checked here: the top's DRC ran on 141 of its 703 windows, as the sign-off command does on a
large die, ``make ir-liberty`` was not run, and CI from a fresh clone of the same commit with an empty home folder passed all 24 steps in 744 s (run ci-parallel-6, runs/runs.csv).
