CI in five lanes: time from a fresh clone
=========================================

``.ci/run`` ran in a fresh clone of main with an empty build folder and an empty home folder,
with the steps of ``make ci`` side by side in five lanes on 15 threads in all (.ci/checks.sh).
Release 1.1's CI took 46 minutes with its 20 steps one after another.

The first run, at commit 8fcc8ed, passed 21 of its 22 steps in 894 s. The bad-input case of the
ECO's cone comparison stopped for want of the routed top's netlist, which CI does not build
(``eco_cones_swapped: missing build/parula_tsf/9_final.v``). The case now takes the placed top's
netlist where the top is not routed (commit e5fff7d), and the second run, at e5fff7d, passed every
step in 845 s (14.1 minutes). That commit holds the release 1.2 design and flow and the units run
that visits all 512 compare units, so this run is the first to put that run through the top's
bench and coverage, the mutant checks of all three levels and the ECO's bench.

.. code-block:: text

   PASS libraries (4 s)
   PASS top_lock_design_bench (281 s)
   PASS top_mutants (634 s)
   PASS slice_mutants (378 s)
   PASS aligner_mutants (319 s)
   PASS mutant_proof (69 s)
   PASS slice_global_place (29 s)
   PASS slice_stitch (2 s)
   PASS slice_equivalence (12 s)
   PASS gate_faults (15 s)
   PASS slice_detail_place (19 s)
   PASS aligner_detail_place (37 s)
   PASS slice_early (633 s)
   PASS aligner_early (236 s)
   PASS top_early (83 s)
   PASS targets (21 s)
   PASS targets_moved_pin (12 s)
   PASS top_detail_place (336 s)
   PASS project_targets (45 s)
   PASS eco_lock_design_bench (151 s)
   PASS reset_simulation (5 s)
   PASS check_cases (97 s)
   22 passed, 0 failed
   ci exit 0 in 845 s

The top's mutants (634 s) and the slice's early sign-off (633 s) are the longest steps, each in a
lane of its own, and the whole run meets the 20-minute aim with about six minutes to spare. The
hand-off of run signoff-clean-6 was still running during the second run's first minute.
