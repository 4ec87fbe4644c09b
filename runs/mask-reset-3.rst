Testbench: a core reset at every offset of a whole mask write hold
==================================================================

The ``mask_reset`` run of the sign-off bench places each held write's response four cycles before
the slices take the row, and begins a core reset in each of the nine cycles from that response to
the answer of a MASK_WRITE waiting behind it. A write answered early in a pass is held for about
204 cycles, and a fault in the unit that loses the row only at some point of that hold would pass
it. A reset in every cycle of a whole hold needs about 212 cases and 150,000 cycles, which does not
fit beside the ten runs of the sign-off bench. The new run ``mask_reset_sweep`` does it alone,
built and run by ``make mask-sweep`` at eight phases, outside sign-off.

How the sweep runs
------------------

Each case's MASK_WRITE waits behind a held row, so it is answered as the unit frees, four cycles
after the slices' window and as early in a pass as a response can come. The row is then held
until the next pass's window, and a core reset begins 0 to 211 cycles after the response. After a
reset that finds the row held, the next case's MASK_WRITE waits for the first window after the
reset, and its response starts the next hold. After one that finds the unit free, the bench first
writes the next row once, answered at once, so that the next case's MASK_WRITE waits behind it.
Every case therefore costs one realignment, and the next case's mask and the tracks' calibration
offsets are written while the aligner is out of step.

The 212 rows are written in two rounds (rows 0 to 191, then rows 0 to 19 again) and tracked in all
four slices at the end of each round, two rows a pass. Besides the block's outcome, the run checks
that the model holds the row exactly when the reset begins by the window, that each response
comes just after the first window that follows the reset before it, and that every hold has the same
length.

Results
-------

``make mask-sweep THREADS=4`` on the branch, at a load average of 8 to 17 on the machine:

.. code-block:: text

   PHASES=8 mask_reset_sweep: 212 of 212 reset offsets carried and checked
   PHASES=8 mask_reset_sweep: BENCH PASS

The run's own lines in build/bench/phases8/mask_reset_sweep.log:

.. code-block:: text

   mask_reset_sweep: held 204 cycles from the response at the unit's release to the slices' window, first found free at offset 203
   mask_reset_sweep: 848 of 848 slice copies of 212 rows as intended, in 106 passes, 203 resets found the row held
   mask_reset_sweep: 212 of 212 reset offsets carried and checked
   mask_reset_sweep: 149779 cycles, 111 passes compared, 0 stale passes, 3392 hits, 1540 AXI transfers, 0 misses
   BENCH PASS

Resets at offsets 0 to 202 found the row held, and those at 203 to 211 found the unit free. Offset
203 begins one cycle before the window that the bench takes from the model, where the interface
allows either outcome. From the ``+verbose`` lines of one run, a case costs its offset and 473 to
498 cycles from the reset to the next response (485 on average where the row was held). The 212
cases take about 125,000 cycles, and the power-up and the tracking the other 25,000.

.. list-table::
   :header-rows: 1

   * - figure
     - ``mask_reset`` (mask-reset-2)
     - ``mask_reset_sweep``
   * - core resets over a held or just written row
     - 10 (9 offsets of one window and a refused write)
     - 212 (offsets 0 to 211)
   * - cycles of the hold covered
     - 4 before the slices' window to 4 after it
     - all 204, and 7 after the window
   * - slice copies of rows tracked
     - 52
     - 848
   * - cycles
     - 11,913
     - 149,779
   * - wall time of the run alone
     - 3.94 s in the sign-off bench, at a load average of about 30
     - 20.7 s at a load average of about 8, 27.4 and 29.5 s at about 21
   * - ``make`` target wall time, build included, on 4 threads
     - none of its own
     - 2 min 23 s to 2 min 47 s in four passing runs (the build about 130 s)

``mask_reset`` itself and design.json are unchanged, so the sign-off bench runs the same ten runs
as before. ``signoff run signoff/parula_tsf.toml --only bench --out build/signoff-bench -j 4`` on
the branch, at a load average of about 20, gave ``mask_reset`` the same figures as in run
mask-reset-2:

.. code-block:: text

   PASS  bench        14 of 14 items passed, 141 s
   mask_reset: 11913 cycles, 11 passes compared, 0 stale passes, 1068 hits, 422 AXI transfers, 0 misses

with ``rtl_simulation_s`` at 33.92 s, against 33.81 s in mask-reset-2 at a load average of about 30.

Fault check
-----------

tests/cases/mask_sweep_dropped_row.sh copies rtl/, tb/, model/, macros/ and design.json, adds to
the copy's mask write unit a count of cycles since the unit took its row, and clears ``waiting``
in the first cycle of a core reset that comes at count 100. It then runs tb/run_phases.sh in the
copy and passes only when the sweep fails at offset 100, with the unit found empty and the row
missing from the block's reports, and at no other offset.

.. code-block:: systemverilog

   end else if (!rst_n && !core_was_reset && held_cycles == 8'd100) begin
     waiting <= '0;

``make check-case-mask_sweep_dropped_row THREADS=4`` printed:

.. code-block:: text

   mask_sweep_dropped_row: the sweep failed on the dropped row, as it must:
       ERROR at cycle 54079: mask_reset_sweep: a core reset 100 cycles after the response, before the slices took the row, left the unit empty
       ERROR at cycle 123580: pass 2331: [q1 a10 p1 m101] [q1 a26 p3 m101] [q1 a42 p5 m101] [q1 a58 p7 m101]
       ERROR at cycle 132930: mask_reset_sweep: core reset 100 cycles after the response, slice 0: the block's pass 2331 reports nothing at anchor 2 phase 0, expected row 100
       ERROR at cycle 132930: mask_reset_sweep: core reset 100 cycles after the response, slice 1: the block's pass 2331 reports nothing at anchor 18 phase 2, expected row 100
       ERROR at cycle 132930: mask_reset_sweep: core reset 100 cycles after the response, slice 2: the block's pass 2331 reports nothing at anchor 34 phase 4, expected row 100
       ERROR at cycle 132930: mask_reset_sweep: core reset 100 cycles after the response, slice 3: the block's pass 2331 reports nothing at anchor 50 phase 6, expected row 100

and the sweep ended with ``211 of 212 reset offsets carried and checked``, 844 of 848 slice
copies and 7 misses. ``mask_reset`` places its resets at offsets 0 to 8 only, so it does not reach
this fault. The case took 2 min 41 s and 2 min 51 s on 4 threads, nearly all of it the testbench's build, which is
longer than the whole ``check_cases`` step of CI (112 s in run ci-parallel-2) in CI's longest lane.
It is therefore not in the bad-input list of ``make check-cases`` and runs by hand.

What was not done
-----------------

- CI was not run with the new step. ``mask_sweep`` stands in the lane of the top's bench, which
  ended at about 540 s in run ci-parallel-1 against 895 s for the whole run in ci-parallel-2.
  ``THREADS=2 make mask-sweep``, as CI calls it, took 4 min 5 s outside CI at a load average of
  about 19 (the build 210 s), which would end that lane near 785 s, still ahead of the slowest
  one. That estimate was not confirmed by a CI run.
- The bad input runs outside CI and ``make signoff``, as said above.
- The sweep keeps the release's checks of the cases between the window and the free point. The
  interface does not give the cycle of a pass's start at the ports, so a reset that begins from one
  cycle before the window to three cycles after it may find either outcome, as in ``mask_reset``.
- The sweep was run at eight phases and one seed only.
