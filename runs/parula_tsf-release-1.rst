Top: the release run on the closure layout
==========================================

``signoff run signoff/parula_tsf.toml --release`` ran in the working checkout at commit cb08867
on the top's layout of run closure-2, which the clean checkout of run signoff-clean-1 rebuilt bit
for bit. The release bars compare every main figure with runs/signoff.csv, which the top's whole
run with ``--record`` had written on the same layout (SIGNOFF PASS, 29 passed). The partitions'
release runs are those of run signoff-clean-1. It took 50 minutes on 8 threads beside other runs.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 164 s
   PASS  lvs          7 of 7 items passed, 1032 s
   PASS  gatesim      24 of 24 items passed, 1170 s
   PASS  ir           2 of 2 items passed, 1478 s
   PASS  mutants      2 of 2 items passed, 2787 s
   PASS  drc          3 of 3 items passed, 3017 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_pass_cycles=208 synth_cells=9730 die_area_um2=80056 setup_slack_ns=0.041053 hold_slack_ns=0.009858 power_mw=52.047
   SIGNOFF PASS parula_tsf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, hold at FF
     - +41.1 ps, +9.9 ps
   * - static IR drop (partitions at logic plus specified memory power)
     - 0.72% of VDD, 0.93% of VSS, at the aligner's supply pins
   * - mutants
     - 30 of 30, and 19 of 20 in control logic
   * - coverage
     - 99.7% of lines, 99.6% of branches

The DRC deck ran on 173 of the die's 861 windows, which the command draws at random on a large
die. Not run here: the project's own checks, which run signoff-clean-1 made.
