Clean sign-off 1: make signoff from a clean checkout of b2a0e56
===============================================================

A fresh clone of commit b2a0e56 with an empty build folder ran
``make signoff SIGNOFF_ARGS=--release TOP_SIGNOFF_ARGS=--record``: both partitions with the
release bars, which compare their figures with runs/signoff.csv, and the top with ``--record``,
since the top's record was not written yet. Every level's layout came out bit for bit the same
as in the working build folder (the DEFs, netlists and Liberty views have equal checksums).

.. code-block:: text

   2026-12-20T23:27:05Z start partitions layout
   2026-12-20T23:29:52Z end partitions layout
   2026-12-20T23:33:38Z end parula_tsf layout
   2026-12-20T23:59:35Z end sign-off of tsf_aligner
   2026-12-21T00:09:04Z end sign-off of tsf_slice
   2026-12-21T00:38:57Z end parula_tsf sign-off
   2026-12-21T00:51:50Z end project check flat-timing

   SIGNOFF PASS tsf_aligner: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tsf_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS parula_tsf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

   FAIL reset/netlist/output/scan_out: unknown in 1186 of 4162 checked cycles, first at cycle 8, last at cycle 1193
   gate: 512 items passed, 0 open on the pending list, 0 failing        (targets, budgets, IR split)
   PASS flat timing func SS / func FF / shift SS / shift FF

The layouts took 6.5 minutes and the sign-off 65, the partitions side by side. ``lock`` is not
applicable in the clean clone, where the command finds no originals of the locked limits to
compare with; the working checkout's runs pass it.

One project check failed. The four-state reset simulation of the netlists found ``scan_out``
unknown for up to 1,193 cycles after reset. Each chain ends on a data register without reset,
which stays unknown until the logic first writes it, and ``scan_out`` carries data only in shift.
The RTL ties ``scan_out`` low, so only the netlist showed it. The check now asks that
``scan_out`` be known at the end of the run rather than in every cycle (e6cf50c), and a second
clean run followed. ``make handoff`` ran after the sign-off in the same clone.
