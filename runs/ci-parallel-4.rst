CI of the testbench's second cut from a fresh clone
===================================================

A fresh clone of commit ca50fcd, the commit of release run signoff-clean-12, ran ``.ci/run`` with an
empty home folder after that run had ended and with nothing else running. All 24 steps passed in
442 s (7.4 minutes), against the 20 minutes aimed for. The steps are those of run ci-parallel-3,
which took 818 s on the same steps; the machine ran faster (runs/signoff-clean-12.rst).

.. code-block:: text

   PASS top_lock_design_bench (144 s)
   PASS top_mutants (438 s)
   PASS slice_mutants (207 s)
   PASS aligner_mutants (148 s)
   PASS mutant_proof (28 s)
   PASS slice_early (277 s)
   PASS top_detail_place (152 s)
   PASS top_route (18 s)
   PASS check_cases (49 s)
   PASS mask_sweep (93 s)
   24 passed, 0 failed
   ci exit 0 442 s
