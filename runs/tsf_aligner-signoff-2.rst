Aligner: the whole sign-off of the last layout
==============================================

This run is the first whole sign-off of the aligner (``signoff run signoff/tsf_aligner.toml``),
on the layout of the last aligner record (tsf_aligner-signoff-1, built at 18:44 with the ECO's
5 ps setup and 3 ps hold margins) and the RTL of commit d3fba02, which the frozen RTL keeps for
the aligner. It took 25 minutes beside the CI run and the partitions' mutant runs.

Every check of function, logic, timing, layout and decks passed. The only failure is ``record``,
because ``runs/signoff.csv`` did not yet hold the testbench's pass figure and the power of the
aligner, which an earlier partial run had not measured.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 184 s
   PASS  slack        36 of 36 items passed, 787 s
   PASS  ir           2 of 2 items passed, 837 s
   PASS  bench        15 of 15 items passed, 1109 s
   PASS  coverage     3 of 3 items passed, 1256 s
   PASS  gatesim      24 of 24 items passed, 1381 s
   PASS  drc          3 of 3 items passed, 1471 s
   FAIL  record       12 of 13 items passed, 0 s
           fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_pass_cycles, power_mw
   figures: bench_pass_cycles=208 synth_cells=12200 die_area_um2=5950.8 core_area_um2=5622.1 cell_area_um2=2873 power_mw=34.53 setup_slack_ns=0.000492 hold_slack_ns=0.00403
   SIGNOFF FAIL tsf_aligner (not signed off): 27 passed; failed: record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack at SS, hold slack at FF
     - +0.0005 ns, +0.0040 ns
   * - clock latency, skew
     - 159 ps, 13 ps
   * - placed cells, utilization with the memories
     - 15,411, 68.6%
   * - power on the workload
     - 34.5 mW, most of it the register files' own Liberty power
   * - static IR drop
     - 0.50%, against the aligner's 0.6% share
   * - mutants
     - 28 of 30 over all modules and 18 of 20 in control logic

The survivors are the map wire that no slice reads (wire 18 of layer 0 for slice 2), the
stream-2 queue flag and two gated calibration entries, which the mutant record of the
testbench explains. The setup slack of 0.5 ps is on the hit input registers, whose window the
780 ps input budget leaves nearly closed. Not checked here: the aligner in the top's flat
timing on this layout, which ran on the 18:15 build.

After the run, ``signoff run signoff/tsf_aligner.toml --only bench,power --record`` wrote the two
figures (208 cycles a pass and 34.53 mW, as in the whole run) into ``runs/signoff.csv``. A whole
run has not been made again since.
