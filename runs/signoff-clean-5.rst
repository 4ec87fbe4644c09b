Clean sign-off 5: release 1.2 candidate, the ECO'd top's mutant check did not start a bench run
===============================================================================================

A fresh clone of commit 6a83141, placed next to the specification's locked limits with an empty
build folder, ran ``make signoff SIGNOFF_ARGS=--release`` and then ``make handoff``. It was the
first clean run of release 1.2: both partitions as in 1.1, the 1.1 top rebuilt as the ECO's
start, the mask write ECO built and signed off by make (signoff/parula_tsf_eco.toml), and the
project's checks on the ECO'd top.

``make signoff`` exited 2 after 72.3 minutes, and ``make handoff`` exited 0 after 6.7 minutes.
Both partitions passed under the release bars, and every check of the ECO'd top passed but its
mutant check, which ended with an error before any mutant was judged:

.. code-block:: text

   SIGNOFF PASS tsf_aligner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tsf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ERROR mutants      0 of 1 items passed, 550 s
           error run: the bench did not start: prlimit: failed to execute
           .../signoff-parula_tsf_eco/mutants/bench0/test=strobes.sh: Text file busy
   SIGNOFF FAIL parula_tsf_eco (not signed off): 31 passed; failed: mutants; not applicable: antenna, rebuilt

"Text file busy" is the operating system refusing to execute a script that some process still
holds open for writing. The script is one that the sign-off command writes for its own mutant
runs, so the failure lies in the command's runner and not in the design or its bench: the same
check on the same RTL and bench passed with 29 of 30 and 19 of 20 in the working checkout's run
record-1 an hour before, and the ECO's bench itself passed in this run (14 of 14, 23.3 s). The
command is not edited or worked round. The run was repeated from scratch as signoff-clean-6.

Everything else of the run passed, and gives the same figures as the working checkout's run:
setup +58.1 ps at SS and hold +7.0 ps at FF for the ECO'd top in the sign-off command, the frozen
check with nothing added, removed, moved or resized and six nets routed again, equivalence and the
RTL check against the patched RTL, gate simulation of the patched bench on the ECO'd netlist
(``mask_reset`` among its runs), DRC, LVS, IR (0.72% of VDD, 0.93% of VSS), the goals and the fault
``mask_fix_removed``. The project's checks passed 537 of 537 items, the scan shift of all 89
chains, the reset simulation of the patched RTL and of the netlists, every bad input, flat timing
(+44.5 ps setup at SS, +7.8 ps hold at FF) and the spare cell ECO on the 1.1 top. The hand-off's
comparison passed with its largest difference 1.3 ps with a BUFx4 and 2.8 ps at a 20 ps
transition.

.. code-block:: text

   commit 6a831416b144ae219fcebf70786241fc4be99410
   2026-12-21T16:31:53Z start partitions layout
   2026-12-21T16:33:52Z end partitions layout
   2026-12-21T16:35:50Z end parula_tsf layout
   2026-12-21T16:36:52Z end parula_tsf ECO layout
   2026-12-21T16:55:05Z end sign-off of tsf_aligner
   2026-12-21T17:02:36Z end sign-off of tsf_slice
   2026-12-21T17:29:21Z end parula_tsf ECO sign-off
   2026-12-21T17:29:35Z end project check checks
   2026-12-21T17:34:25Z end project check checks-all
   2026-12-21T17:43:03Z end project check flat-timing
   2026-12-21T17:44:06Z end project check spare-eco
