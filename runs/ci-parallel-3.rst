CI of release 2.1 from a fresh clone
====================================

A fresh clone of commit 4a27d59, the design commit of release 2.1, ran ``.ci/run`` with an empty home
folder. All 24 steps passed in 818 s (13.6 minutes), against the 20 minutes aimed for. Two steps are
new since run ci-parallel-2: ``top_route``, which takes the top through detailed route for the bad
input of the budget sizing, and ``mask_sweep``, the ``mask_reset_sweep`` run at eight phases.

.. code-block:: text

   PASS top_lock_design_bench (289 s)
   PASS top_mutants (594 s)
   PASS slice_mutants (396 s)
   PASS aligner_mutants (290 s)
   PASS mutant_proof (58 s)
   PASS slice_early (576 s)
   PASS top_detail_place (377 s)
   PASS top_route (38 s)
   PASS check_cases (118 s)
   PASS mask_sweep (187 s)
   24 passed, 0 failed
   ci exit 0 in 818 s

The run began while ``make ir-liberty`` ran in the release clone on four threads for its first few
minutes.
