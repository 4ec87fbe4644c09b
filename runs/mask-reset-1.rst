Testbench: a mask write held over a reset, on release 1.1 and with the fix
==========================================================================

Release 1.1 loses a MASK_WRITE that was answered OKAY when a core reset begins while the mask
write unit still holds it, because the unit's ``waiting`` bits clear on the core reset. The
testbench's new run ``test=mask_reset`` (in the ECO's bench patch, eco/bench.patch) was written
from the interface's outcome for 1.2 and run through the sign-off command's bench
(``signoff run signoff/parula_tsf.toml --only design,bench``), first on the 1.1 RTL and then on the
RTL with eco/rtl.patch applied.

The run keeps tracks of row 0 going over every reset and presents hits in every reset cycle. It
places each MASK_WRITE so that its response comes at pass cycle 188, four cycles before the
slices' write window. The unit then holds the row from the response to the slices' write at cycle
192, and a MASK_WRITE that waits behind it is answered at cycle 196, which the run measures at the
ports and prints. A core reset begins 0 to 8 cycles after the response, one case each, with a
MASK_WRITE or a STATUS read in the first cycle after the reset. Further cases hold a row over a
core reset with a second MASK_WRITE waiting (which must end with SLVERR), over an AXI reset alone
(with a MASK_WRITE in its first cycle after) and over both resets together. At the end every row
is tracked once, with masks chosen so that no track meets three layers of another row, and each
track must give the row that the model predicts in the block's segment report.

On release 1.1
--------------

Every one of the nine older runs passed, and ``mask_reset`` failed with 8 misses (bench folder
build/signoff-bench-4 of the run's checkout):

.. code-block:: text

   ERROR at cycle 987: MASK_BUSY read 0 in the first cycle after a core reset that began while row 2 was held
   ERROR at cycle 1687: a core reset 0 cycles after the response, before the slices took the row, left the unit empty
   ERROR at cycle 2399: a core reset 1 cycles after the response, before the slices took the row, left the unit empty
   ERROR at cycle 3091: a core reset 2 cycles after the response, before the slices took the row, left the unit empty
   ERROR at cycle 9418: mask_reset: held over a core reset while a refused MASK_WRITE waited: the block's pass 1496 reports nothing at anchor 19 phase 2, expected row 2
   ERROR at cycle 9418: mask_reset: core reset 0 cycles after the response: the block's pass 1496 reports nothing at anchor 35 phase 4, expected row 3
   ERROR at cycle 9418: mask_reset: core reset 1 cycles after the response: the block's pass 1496 reports nothing at anchor 43 phase 5, expected row 4
   mask_reset: 12 cases (10 core resets over a held row, 0 of them still held, an AXI reset, a power-on reset), 10 of 13 rows as intended
   BENCH FAIL

With the fix
------------

.. code-block:: text

   mask_reset: held window 201 to 209 cycles after the model's pass, from the response at pass cycle 188 past the slices' write at 192 to a waiting MASK_WRITE's response at 196
   mask_reset: 12 cases (10 core resets over a held row, 4 of them still held, an AXI reset, a power-on reset), 13 of 13 rows as intended
   mask_reset: 10250 cycles, 4 passes compared, 0 stale passes, 915 hits, 294 AXI transfers, 0 misses
   BENCH PASS

All ten runs passed, in 25.9 s together at a load average of about 10 (``mask_reset`` 2.8 s).

Other faults of the unit
------------------------

Four temporary edits of the fixed unit's clearing condition were each run with ``test=mask_reset``
and then undone:

.. list-table::
   :header-rows: 1

   * - clearing condition
     - meaning
     - result
   * - ``!rst_n || !bus_rst_n``
     - a held write dropped on either reset alone
     - fails, 11 misses
   * - ``!bus_rst_n``
     - dropped on an AXI reset alone
     - fails, 4 misses (only the AXI reset case sees it)
   * - ``1'b0``
     - kept through both resets
     - fails, 3 misses (only the power-on case sees it)
   * - ``!rst_n``
     - release 1.1
     - fails, 8 misses
   * - ``!rst_n && !bus_rst_n``
     - release 1.2
     - passes

The ECO's sign-off configuration keeps the first failure as its fault ``mask_fix_removed``: the fix
is taken out of the patched copy, and the bench must fail.

Weaknesses
----------

- Resets from 3 cycles after the response on find the unit free in 1.2, since the slices take the
  row at cycle 192, so only three sweep cases and the refused-write case carry a row through a
  reset. The window is short by design, to keep the run at about 2 s.
- Each row is tracked in one slice, although every slice is enabled. A fault in one slice's
  ``waiting`` bit is seen only where that slice is the tracked one.
- The window's place in the pass was measured at the ports. The specification gives the write
  window in pass cycles but not the cycle of a pass's start at the ports, so the run takes the end
  of the window from the waiting MASK_WRITE's response and falls back to 209 with an error if that
  measurement is off.
- The sweep's resets all come before the first reported pass, so the traffic between them is
  judged by the counters and the final tracks, and the run compares 4 passes in all.
- The model does not predict MASK_BUSY in general; the run checks it itself where the case fixes
  its value.
