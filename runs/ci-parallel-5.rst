CI of release 2.2 from a fresh clone
====================================

A fresh clone of commit ed6c542, the commit of release run signoff-clean-13, ran ``.ci/run`` with an
empty home folder after that run and its ``make handoff`` had ended, with nothing else running. All
24 steps passed in 677 s (11.3 minutes), against the 20 minutes aimed for. The steps are those of
run ci-parallel-4, which took 442 s on a faster day of the machine (runs/signoff-clean-13.rst). The
top's clock tree step passed with the longer clock match of run reset-faults-1.

.. code-block:: text

   PASS top_lock_design_bench (264 s)
   PASS top_mutants (555 s)
   PASS slice_mutants (340 s)
   PASS aligner_mutants (225 s)
   PASS slice_early (486 s)
   PASS top_detail_place (271 s)
   PASS top_cts (24 s)
   PASS top_route (38 s)
   PASS check_cases (86 s)
   PASS mask_sweep (143 s)
   24 passed, 0 failed
   ci exit 0 677 s
