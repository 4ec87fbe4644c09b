Testbench: mask_reset tracks every held row in all four slices
===============================================================

Every MASK_WRITE of the ``mask_reset`` run enables all four slices, but release 2.0 tracked each
row in one slice only. A fault that drops one slice's copy of a held row at a core reset (one bit of
the mask write unit's ``waiting``) changes neither MASK_BUSY nor the answer to the next MASK_WRITE,
since the other slices still hold the unit busy, so only the row's track can show it. In 2.0 the
tracks in slice 0 were those of the traffic row, the AXI reset case and two sweep cases whose reset
found the unit already free, so no row held over a core reset was tracked there, and such a fault
in slice 0 passed.

The run now tracks every row once in each slice after the closing reset of both domains. A pass
takes two rows, one track of each in every slice, so that its eight tracks fill the eight segment
slots, and the 13 rows take seven passes instead of two. Anchor 63 is left out, because a track
there loses a layer beyond the superlayer's edge. The calibration offsets of the new tracks' wires
are written while the mask write unit holds a row, where the port would otherwise wait. The cases
are those of 2.0: a core reset in each cycle from a response four cycles before the slices take the
row to the answer of a MASK_WRITE waiting behind it, a core reset with a refused MASK_WRITE waiting,
an AXI reset alone and a reset of both domains, each with a transfer in the first cycle after it.

Fault check
-----------

The mask write unit's clearing was changed by hand in a copy of the RTL, so that a core reset alone
drops slice 0's bit, and both benches were built with that copy in the simulator as the sign-off
bench builds it and run with ``+test=mask_reset``. The copy was then removed.

.. code-block:: systemverilog

   end else if (!rst_n) begin
     waiting <= waiting & ~SLICES'(1);

.. list-table::
   :header-rows: 1

   * - bench
     - result
   * - release 2.0
     - passes at Verilator seeds 1, 2 and 3 (``13 of 13 rows as intended``, 0 misses)
   * - this run
     - fails at Verilator seeds 1, 2 and 3, with 5 misses each

At seed 1 the new bench printed, among others:

.. code-block:: text

   ERROR at cycle 12329: mask_reset: held over a core reset while a refused MASK_WRITE waited, slice 0: the block's pass 1576 reports nothing at anchor 6 phase 0, expected row 2
   ERROR at cycle 12329: mask_reset: core reset 0 cycles after the response, slice 0: the block's pass 1584 reports nothing at anchor 2 phase 0, expected row 3
   ERROR at cycle 12329: mask_reset: core reset 1 cycles after the response, slice 0: the block's pass 1584 reports nothing at anchor 10 phase 1, expected row 4
   BENCH FAIL

Sign-off
--------

``signoff run signoff/parula_tsf.toml --only bench --out build/signoff-bench -j 4`` on the branch,
at a load average of about 30 on the machine:

.. code-block:: text

   PASS  bench        14 of 14 items passed, 180 s
   mask_reset: held window 201 to 209 cycles after the model's pass, from the response at pass cycle 188 past the slices' write at 192 to a waiting MASK_WRITE's response at 196
   mask_reset: 12 cases (10 core resets over a held row, 4 of them still held, an AXI reset, a power-on reset), 52 of 52 slice copies of 13 rows as intended, in 7 passes
   mask_reset: 11913 cycles, 11 passes compared, 0 stale passes, 1068 hits, 422 AXI transfers, 0 misses
   BENCH PASS

``signoff run signoff/parula_tsf.toml --only coverage --out build/signoff-coverage -j 4`` gave the
same lines as the release run (signoff-clean-9):

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 186 s
   lines | 99.736 % (at least 90), 757 of 759 covered; not rtl/tsf_top_ghost.sv:90, rtl/tsf_top_ghost.sv:91
   branches | 99.627 % (at least 90), 267 of 268 covered; not rtl/tsf_top_ghost.sv:90 (elsif)

The same check on the partitions (``signoff/tsf_slice.toml`` and ``signoff/tsf_aligner.toml``, one
after the other) kept them at 100%:

.. code-block:: text

   tsf_slice    PASS  coverage     3 of 3 items passed
                lines | 100 % (at least 90), 106 of 106 covered
                branches | 100 % (at least 90), 34 of 34 covered
   tsf_aligner  PASS  coverage     3 of 3 items passed
                lines | 100 % (at least 90), 290 of 290 covered
                branches | 100 % (at least 90), 96 of 96 covered

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (signoff-clean-9)
     - this run
   * - ``mask_reset`` cycles
     - 10,250
     - 11,913
   * - simulated time at 0.959 ns
     - 9.83 us
     - 11.42 us
   * - slice copies of rows checked
     - 13 (one a row)
     - 52 (four a row)
   * - passes compared by the scoreboard
     - 4
     - 11
   * - AXI transfers
     - 294
     - 422
   * - all ten runs, cycles
     - 132,947
     - 134,610
   * - ``mask_reset`` wall time in the sign-off bench
     - 1.68 s
     - 3.94 s, at a load average of about 30
   * - user time of ``mask_reset`` alone, five runs of each bench taken in turn at a load average
       of about 26
     - 2.39 to 2.77 s
     - 2.49 to 3.15 s
   * - ``rtl_simulation_s`` of the sign-off bench
     - 25.48 s
     - 33.81 s, at a load average of about 30

The times of this run were taken on a loaded machine and are not comparable with the release
run. By cycles, the whole bench grows by 1.3%, which at the release run's rate is 25.8 s for the
top's ten runs.

What was not done
-----------------

- The held window still opens four cycles before the slices take the row, so three sweep cases
  and the refused-write case carry a row through a core reset. A write answered early in a pass is
  held for up to 204 cycles. A reset in every cycle of such a hold, and a few past it, needs about
  210 cases, and each reset costs about 505 cycles before the slices write the row (the aligner's
  map clear of 72 cycles, a strobe, a group of eight maps and 192 cycles of the first pass), on top
  of the cycles from the response to the reset. The sweep would then take at least 130,000 cycles,
  or about 188,000 in the run's present order, where a case costs 883 cycles on average (a trial
  run with the window opened 24 cycles before the take took 27,919 cycles for 29 sweep cases,
  against 10,250 for 9). At the release run's rate that is 21 to 31 s, against 24 s for all ten runs,
  so it was not done.
- The five sweep cases from the slices' write to the answer of a waiting MASK_WRITE accept either
  outcome, because the specification does not give the cycle of a pass's start at the ports. There
  the run checks only that MASK_BUSY and the next MASK_WRITE agree and that a later reset does not
  find the row held where an earlier one did not.
- The two uncovered lines of the top are one branch of the ghost unit (Testbench, section
  Coverage), taken when a realignment puts the next pass one to eight crossings before the held
  one across the orbit's end. The last case of the ``orbit`` run is meant for it. A ``$display`` of
  the ghost unit's bases, added to a copy of the RTL and run with ``+test=orbit`` and
  ``+test=strobes``, showed that it steps back only from base 16 to base 12, because the alignment
  is lost after the passes at crossings 8 and 16 have started:

  .. code-block:: text

     held_base 16 next_base 12 base_step -4

  In the same copy, with the bench's ``orbit`` run changed to wait 2 to 9 crossings after
  ``realign(16)`` and then call ``realign(12)``, every wait from 3 crossings on gave the branch,
  and the run passed with 0 misses. With 2 the alignment is lost before the pass at crossing 0
  starts:

  .. code-block:: text

     PROBEWAIT 2 at crossing 16
     GHOSTPROBE held_base 107 next_base 3560 base_step 3453
     PROBEWAIT 3 at crossing 16
     GHOSTPROBE held_base 0 next_base 3560 base_step 3560
     orbit: 17087 cycles, 32 passes compared, 30 stale passes, 318 hits, 197 AXI transfers, 0 misses
     BENCH PASS

  The ``orbit`` run was not changed here, and no committed run reaches the branch.
