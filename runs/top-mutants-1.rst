Top: the first judged mutant check
==================================

The top's mutant check had never judged a mutant, because in the simulator build that it makes of
the flattened top no AXI write was accepted (run top-mutants-repro). That fault needs a clock
whose delay is read at run time, so the testbench's clock now waits constant half periods of the
0.959 ns period it is built for (``PERIOD_NS``), and ``+period_ns`` is only checked against it. A
run asked for another period stops at time 0 with a line such as::

   BENCH FAIL: +period_ns=1.0000 asks for a clk period that the bench is not built for (PERIOD_NS = 0.959)

Every run printed the same cycles, passes, hits and transfers as before (``pass_cycles`` 208), and
in the mutant check's own build all twelve unmutated runs passed. The three runs below read the RTL
of commit a68bd5c, unchanged since, run1 with 3 cores and the others with 4. Each drew the same 30
mutants over all modules and 20 in control logic.

.. code-block:: text

   signoff run signoff/parula_tsf.toml --only mutants -j 3 --out build/h7-mutants/run1

   PASS  mutants      2 of 2 items passed, 985 s
     all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
     control  80 % (at least 70), 16 of 20 caught (2 others proved equivalent)
     survivor 92 (control): rtl/tsf_slice_unit.sv:57: u_slice0.g_phase[6].u_row.g_anchor[13].u_unit.candidate_valid stuck at 1
     survivor 93 (control): rtl/tsf_slice_unit.sv:61: 'candidate_full & ~best_full' inverted in
       '~best_valid | (candidate_full & ~best_full)', in the logic of u_slice2.g_phase[0].u_row.g_anchor[12].u_unit.replace
     survivor 100 (control): rtl/tsf_slice_unit.sv:61: u_slice3.g_phase[4].u_row.g_anchor[7].u_unit.best_valid stuck at 0 in '~best_valid'
     survivor 104 (control): rtl/tsf_slice_unit.sv:59: u_slice3.g_phase[5].u_row.g_anchor[0].u_unit.best_valid stuck at 1

Survivors
---------

All four sit in the replace term of a compare unit, which keeps the best mask of the pass: the most
layers, at least the threshold, with ties to the lower row. The units run was meant to check every
unit, but it stopped after 32 passes, which reach slices 0 and 1 only. It never reported a phase-0
unit, and every three-layer best that it made stood one phase below a four-layer track on the same
anchor, which the best-phase choice hides. Mutants 93 (slice 2, phase 0), 100 and 104 (slice 3) were
therefore never exposed. Mutant 104 keeps a three-layer candidate out of an empty best after the
first row, so it shows only where a unit's reported best is three layers from row 1 or later.

Mutant 92 changes no output, as far as reasoning goes. With ``candidate_valid`` stuck at 1 the replace
term differs only when the candidate is empty and the best is empty too. The best register then
loads the empty candidate, so ``best_layers`` is the same in every cycle, and only ``best_row`` takes
another row number while ``best_layers`` is zero. The best-phase choice reads a unit's
``best_row`` only for the phase that it chose, which needs ``best_layers`` of that phase to be
non-zero, and those registers do not change between the choice and the capture. No test can catch
it. The check's own proof did not decide it within its time, and no proof of the project's own was run.

Fix
---

The units run now visits every slice. In each pass it still gives seven units of one slice a track
and leaves one slot free, and one phase of each slice and anchor parity is left out, so 448 of the
512 units are visited. Half of them get a four-layer track, as before. The others get a three-layer
track, which matches three layers in each of three equal rows after the empty row 0, so the first of
them must stand. Slice 0 is then visited again with the two kinds swapped. The pattern on the other
slices' anchors is drawn so that tracks on neighbouring anchors cannot add up to a family row, which
with some seeds had filled the slots with four-layer candidates. The run prints how many of its unit
cases the model reports as intended (539 of 560 at seed 1, where every miss is at a superlayer edge,
whose wires the family mask partly lies beyond).

The first form (commit 40e3b4e) gave each unit one kind of track. It caught 93, 100 and 104, but
mutant 96 (``'~best_full' inverted`` in a slice-0 unit), which the old run had caught with a four-layer
track, then survived, because that unit got a three-layer one. The second visit of slice 0 (commit
db9e3e4, run3) catches it.

.. code-block:: text

   signoff run signoff/parula_tsf.toml --only mutants -j 4 --out build/h7-mutants/run3

   PASS  mutants      2 of 2 items passed, 748 s
     all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
     control  95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
     survivor 92 (control): rtl/tsf_slice_unit.sv:57: u_slice0.g_phase[6].u_row.g_anchor[13].u_unit.candidate_valid stuck at 1

.. list-table::
   :header-rows: 1

   * - run
     - bench
     - all
     - control
     - survivors
   * - run1
     - units run over slices 0 and 1, 32 passes
     - 30 of 30
     - 16 of 20 (80%)
     - 92, 93, 100, 104
   * - run2
     - every slice, one kind of track a unit, 64 passes
     - 30 of 30
     - 18 of 20 (90%)
     - 92, 96
   * - run3
     - as run2, slice 0 again swapped, 80 passes
     - 30 of 30
     - 19 of 20 (95%)
     - 92

The units run grew from 15,593 to 25,577 cycles. The bench and coverage checks pass on the final
testbench, with 35.3 s of simulation for the twelve runs together (the old bench had taken 35.2 s
in an earlier check on this machine). The build of the testbench at six and nine phases
(``make phases``) passes, and the units run passes at both too.

.. code-block:: text

   signoff run signoff/parula_tsf.toml --only bench,coverage -j 4 --out build/h7-mutants/bench

   PASS  bench        16 of 16 items passed, 189 s
   PASS  coverage     3 of 3 items passed, 214 s
   figures: bench_pass_cycles=208
   SIGNOFF PARTIAL parula_tsf (not signed off): 2 passed; not run: lock, design, mutants, ...

Open
----

- Slices 1 to 3 see one kind of track in each unit, so a mutant of a unit there that only the other
  kind shows (such as 96 or 104) is caught about half the time. Both kinds in every slice would take
  48 passes more, about 2.4 s at the units run's 0.235 ms a cycle. That would bring the twelve runs to
  about 37.7 s, and the load of this machine moved the same bench's total by 2 to 4 s between
  measurements, so it was kept within the 40 s with that margin instead.
- Survivor 92 stands on the reasoning above, not on a proof.
- The simulator fault is still there. A testbench clock with a delay read at run time would bring
  it back (``tests/repro/dfg-valid-term``).
