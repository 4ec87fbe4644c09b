Clean sign-off 2: make signoff from a clean checkout of e6cf50c, release bars at every level
============================================================================================

A fresh clone of commit e6cf50c with an empty build folder ran
``make signoff SIGNOFF_ARGS=--release``: every level under the release bars, which compare its
main figures with runs/signoff.csv, then the project's own checks. The commit differs from
b2a0e56 (run signoff-clean-1) only in the reset check's judgement of ``scan_out`` and in
records. The layouts are again bit for bit those of the working build.

.. code-block:: text

   commit e6cf50c96ad932660c9aba0fde1749157968eddb
   2026-12-21T00:55:34Z start partitions layout
   2026-12-21T00:58:42Z end partitions layout
   2026-12-21T01:01:29Z end parula_tsf layout
   2026-12-21T01:26:07Z end sign-off of tsf_aligner
   2026-12-21T01:36:33Z end sign-off of tsf_slice
   2026-12-21T02:02:33Z end parula_tsf sign-off
   2026-12-21T02:02:45Z end project check checks
   2026-12-21T02:06:25Z end project check checks-all
   2026-12-21T02:14:10Z end project check flat-timing

   SIGNOFF PASS tsf_aligner: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tsf_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS parula_tsf: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASSED reset check: 0 of 8 control outputs unknown after reset, scan_out known at the end
   gate: 512 items passed, 0 open on the pending list, 0 failing      (targets, budgets, IR split)
   PASS flat timing func SS / func FF / shift SS / shift FF
   make signoff exit 0 at 2026-12-21T02:14:10Z

.. list-table:: Time of each level
   :header-rows: 1

   * - step
     - minutes
   * - layout of both partitions, side by side on 7 threads each
     - 3.1
   * - layout of the top, 14 threads
     - 2.8
   * - sign-off of the aligner and the slice, side by side
     - 24.6 and 35.1
   * - sign-off of the top
     - 26.0
   * - project checks (targets and scan, reset, budgets and IR split, bad inputs, flat timing)
     - 11.6
   * - whole run
     - 78.6

The figures equal those of the record: setup +76.9, +41.3 and +41.1 ps at SS and hold +7.2,
+8.0 and +9.9 ps at FF for the slice, the aligner and the top, IR 0.13%, 0.50% and 0.93%, and
the top's power 52.0 mW. All ten bad inputs of the project's checks failed their checks, as
they must. ``lock`` is not applicable in the clean clone, where the command finds no originals
of the locked limits; the working checkout's runs pass it.

``make handoff`` ran after the sign-off in the same clone, in 5.9 minutes. It built and checked
every view, and failed its last step as in signoff-clean-1, with the same figures: the block's
Liberty is optimistic by up to 7.4 ps of hold at the west inputs with a BUFx4 driver, against
the 5 ps that the comparison allows (integration notes, section Block timing views against flat
timing).

.. code-block:: text

   FAIL compare: largest difference 8.5 ps with a BUFx4 and 2.0 ps at a 20 ps transition, over 1680 figures each, limits 5.0 ps optimistic and 10.0 ps pessimistic
   make handoff exit 2 at 2026-12-21T02:20:04Z
