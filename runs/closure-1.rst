Closure 1: every level rebuilt on the frozen RTL with the slice's res_shift copy
===============================================================================

This run rebuilt both partitions and the top from commit 37aa09d: the frozen RTL with the
slice's ``res_shift`` copy (a68bd5c), the aligner's hit budget moved from 780 to 720 ps
(6c68562) and the block's north scan pins timed at 0 ps in func (a2cd59a). The partitions
took about four minutes each on 7 threads, the top under two on 8. Then the project's target
checks (``make check-targets``) and flat timing (``make flat-timing``) ran on the routed levels.

The three budget misses of the first full pass were gone. ``map_xing`` had already been cut to
one register load by the base-crossing fix at the freeze, and its top part fell from 709 to
189 ps. ``res_valid`` fell from 587 to at most 290 ps, and the slices' scan ports from 684 to
at most 297 ps. New misses showed instead.

.. code-block:: text

   FAIL 9_final/budget/func/u_slice0/res_shift: 1 pins with no budget in the integration notes
   FAIL 9_final/budget/func/u_slice0/res_data: ... top part 216 ps at most (u_slice0/res_data[39]), -15 ps at least, budget output 500 / 0 ps 12 early
   FAIL 9_final/budget/func/u_aligner/map_bits: ... top part 189 ps at most (u_aligner/map_bits[315]), -6 ps at least, budget output 470 / 0 ps 4 early

The first needed its row in the integration notes. The other two are hold: the top's capture
registers behind their gates, and the repeaters late in the tree, want the data held up to
15 and 6 ps past the mean arrival, while the outputs' minimum was 0. Both partitions kept
38.7 ps (``res_data``) and 42.8 ps (``map_bits``) of output hold slack at FF, so the minimum
was re-split (c5de920, and run closure-2).

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS
     - hold at FF
   * - tsf_slice
     - +74.6 ps
     - +7.3 ps
   * - tsf_aligner
     - +12.1 ps (a hit input register)
     - +8.3 ps
   * - parula_tsf
     - +81.3 ps
     - +9.8 ps
   * - flat, func
     - +17.9 ps
     - +7.3 ps

Not run here: the sign-off command at any level.
