Clean sign-off 8: release 2.0, the record run
=============================================

A fresh clone of commit 5bc6a5b, next to the specification's locked limits with an empty build folder, ran ``make signoff SIGNOFF_ARGS=--record`` and then ``make handoff``. It carries the fixes that run signoff-clean-7 called for: the second scan enable slew repair aiming 50% inside the limit, the reset check writing every calibration entry, the hit budget's minimum at -20 ps, the top's IR load of the 2.0 partitions and the hand-off's bump plan. Its figures were written to runs/signoff.csv, which the release run's ``record`` check compares with.

All three levels passed the sign-off command, and every project check passed but two, which the commits after it mend. ``make signoff`` exited 2 in 58 minutes and ``make handoff`` exited 0 in 5.5 minutes.

.. code-block:: text

   SIGNOFF PASS tsf_aligner: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tsf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS parula_tsf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL ir/load: signoff/parula_tsf.toml counts tsf_aligner at 11.64 mW where its run now gives 11.72 mW
   budgets_tight_maps: the notes were not changed
   budget_table_unread: the reader did not stop (exit 0)
   PASS compare: largest difference 2.7 ps with a BUFx4 and 0.8 ps at a 20 ps transition

- IR load. The aligner's new hold buffers on its hit inputs raised its logic power, so the block was generated again from this run's partition runs (aligner 11.72 mW, slice 9.09 mW, commit 06a1e64). The top's power figure moves by 0.08 mW with it, inside the record's 2%.
- Two bad-input cases of the budget table edit a copy of the integration notes, and missed their rows after the notes moved to 2.0: the slice's map row now reads 630 ps, and the first ``input 660 / 0`` of the notes stood in a table of measured figures. They now edit the 630 ps row and the first row of the aligner's budget table, and fail their checks again as they must (commit 0732c59).

The top's budget ECO stage sized one inverter, taking ``u_aligner/cal_rd_index[6]`` from 330.6 ps to 307.3 ps against its 320 ps budget.

.. list-table::
   :header-rows: 1

   * - figure
     - tsf_slice
     - tsf_aligner
     - parula_tsf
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
     - 51.01 mW
   * - static IR drop, worse rail
     - 0.17%
     - 0.49%
     - 0.86% (VSS; VDD 0.79%)
   * - wire length
     - 206,444 um
     - 110,900 um
     - 251,655 um
   * - bench, RTL simulation time
     - 24.5 s
     - 22.7 s
     - 28.2 s

Flat timing gave +29.8 ps of setup at SS and +6.8 ps of hold at FF in ``func``. CI at commit 06a1e64, run beside the end of this run, passed 21 of 22 steps in 856 s and failed ``check_cases`` on the same two cases.
