Top IR drop with each partition at its logic power and the specified memory power
=================================================================================

The top's IR check counts each hardened partition at one power drawn on its M6 supply pins.
Taken from the partitions' own runs, that power held the memories' typical-only abstract
Liberty power, 22.9 mW for the aligner's four register files against the 6 mW that the
specification fixes for IR analysis, and the top missed its 1.4% share (2.12% of VDD and
2.75% of VSS, run top-signoff-1). ``scripts/partition_power.py`` now sets each partition's
power in the top's configuration to its run's logic power plus the specified memory power
(commits d84e7b6 and 7646212), and ``scripts/ir_split.py`` fails once the two disagree.

Each run below is ``signoff run signoff/parula_tsf.toml --only ir`` with its own --out folder.

.. list-table::
   :header-rows: 1

   * - run
     - layout of the top
     - partition power (slice, aligner)
     - VDD
     - VSS
   * - top-ir-load-1
     - the top of 18:01 (first full pass)
     - 8.94, 11.59 mW, specified memory power
     - 0.72%
     - 0.93%
   * - top-ir-load-2
     - the same
     - memories at their Liberty power (aligner 28.53 mW)
     - 1.76%
     - 2.28%
   * - top-ir-load-3
     - closure-2
     - 9.35, 11.59 mW, specified memory power (the committed setting)
     - 0.716%
     - 0.928%
   * - top-ir-load-4
     - closure-2
     - memories at their Liberty power
     - 1.76%
     - 2.28%

The worst node of both rails is at the aligner's supply pins. Most of the drop there runs
along the aligner's M6 pins to the one column where the check draws the partition's current,
which the partition's own grid spreads in the real block (``scripts/ir_breakdown``, table in
the integration notes, section Power feed). The bumps, the M8 and M9 mesh and the via stacks
take under two fifths, so the grid was left as it is.

Not run here: the whole top sign-off, which judges the same setting in its ir check.
