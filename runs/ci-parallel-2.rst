CI of release 2.0
=================

A fresh clone of commit d48c903, whose design is that of release 2.0's clean run signoff-clean-9 (the commits between 0732c59 and it change documents and records only), ran ``.ci/run`` with an empty home folder. All 22 steps passed in 895 s (14.9 minutes) in the five lanes on 15 threads, against 856 s for the run at 06a1e64, which failed ``check_cases`` on two bad-input cases of the budget table (run signoff-clean-8). The lane of the mask write ECO is gone with the ECO, and the top's clock tree stage (``top_cts``) is new, for the bad input of the scan enable's second slew repair.

.. code-block:: text

   PASS top_lock_design_bench (287 s)
   PASS top_mutants (646 s)
   PASS slice_early (665 s)
   PASS top_detail_place (391 s)
   PASS top_cts (46 s)
   PASS project_targets (41 s)
   PASS check_cases (112 s)
   22 passed, 0 failed
   ci exit 0 in 895 s

No check was dropped against 1.2's CI but the ECO's own bench, whose ten runs are now the runs of every level.
