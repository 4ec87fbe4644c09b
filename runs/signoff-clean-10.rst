Clean sign-off 10: the record run of release 2.1
=================================================

A fresh clone of commit 92a1e34 with an empty build folder ran ``make signoff SIGNOFF_ARGS=--record``.
It is the first whole run of the 2.1 top: the sent-only ghost walk, the scan chains with their
lock-up latch and the partition clock buffer of the clock tree stage, on the unchanged partitions.
The testbench was that of the ghost rule and the extended ``mask_reset``, before the bench time
cuts, the mask write sweep and the partition mutant checks were merged.

The sign-off command passed all three levels and wrote their figures to runs/signoff.csv. Both
partitions recorded the figures of release 2.0 again, to the last digit, since their design and
flow are unchanged. ``make signoff`` exited 2 on one project check.

.. code-block:: text

   SIGNOFF PASS tsf_aligner: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tsf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS parula_tsf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL 7_detail_place/budget/func/u_slice3/res_shift: ... top part 646 ps at most (u_slice3/res_shift), ... budget output 630 / 0 ps 1 late
   gate: 529 items passed, 0 open on the pending list, 1 failing
   make signoff exit 2 in 5149 s

The failing check is the partition budget at placement. On the routed top the pin reached 618 ps and
passed, but the budgets must hold in every placed context, and the placed check read 646 ps against
630. The top's part of ``res_shift`` now ends in the ghost unit's 64 marks of the held pass, which the
shift loads, behind an OR4 and a chain of three BUFx3 that the repair built from the top's own
constraints, where the path has 166 ps of slack:

.. code-block:: text

   116.6 v u_slice3/res_shift (tsf_slice)
   179.0 v rebuffer1326/Y (BUFx6f_ASAP7_75t_R)
   287.7 v remap2991/Y (OR4x1_ASAP7_75t_SL)
   351.8 ^ _15372_/Y (INVx2_ASAP7_75t_R)
   423.4 ^ rebuffer2182/Y (BUFx3_ASAP7_75t_R)
   515.8 ^ rebuffer2181/Y (BUFx3_ASAP7_75t_R)
   605.7 ^ rebuffer2467/Y (BUFx3_ASAP7_75t_R)
   720.3 ^ u_ghost.held_blocked[62]$_DFFE_PP_/D

The top's routed ECO stage sizes cells for such pins, but it ran only on the routed database. Its
sizing now lives in flow/top/budget_sizing.tcl, which the ECO stage and the top's detailed placement
both source. At placement it resized three cells (the BUFx6f to a BUFx12f, the OR4x1 to an OR4x2, and
one BUFx2 of the calibration read select), which took ``res_shift`` of slice 3 from 646.0 to 618.4 ps
and ``cal_rd_index[6]`` from 316.4 to 296.3 ps.

The top then had to be recorded again. The three resized cells changed the clock tree stage's
repair, and the global route's repair added 2,621 buffers where the first build had added 107, so
the final top came to 2,502.0 um2 of cells against 2,321.1 (+7.8%) and +66.2 ps of setup at SS
against +87.0 in the flow's own report. That is outside the record check's 2%, so the top was signed
off again with ``--record`` in the integration build, whose layout repeats the clean build's (the
first build there and clean run 10 gave the same placed, routed and final figures), and the figures
below replaced those of this run. That top run's ``levels`` check failed, because the partitions in
that build had been laid out again after their own sign-off runs there; the record needs only the
top's own figures, and the release run signs the partitions off first.

.. list-table:: The top in this run and after the placed budget sizing
   :header-rows: 1

   * - figure
     - signoff-clean-10
     - with the sizing at placement (record)
   * - setup at SS, hold at FF
     - +93.2 ps, +13.1 ps
     - +74.0 ps, +15.0 ps
   * - cell area, wire length
     - 2,321.1 um2, 232,659 um
     - 2,502.0 um2, 235,448 um
   * - power
     - 50.95 mW
     - 50.97 mW
   * - mutants, all and control
     - 30 of 30, 19 of 20 (survivor 104)
     - 30 of 30, 18 of 20 (survivors 93 and 104)

The other project checks passed: the clock levels (the aligner's registers 21.8 ps before the top's
mean, within 30), the IR split (top 0.79% and 0.86%, 1.351% with the aligner), flat timing in both
modes at SS and FF, the scan shift of all 89 chains and the bad inputs. The sign-off command timed
the ten runs at 35.6 s at the slice and 35.5 s at the aligner, side by side with other jobs on the
machine at a load average near 20, and at 27.4 s at the top. Those are the benches of 92a1e34 and say
little about the cut bench of the release.
