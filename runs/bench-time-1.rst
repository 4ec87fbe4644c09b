Testbench: cycles that tested nothing
=====================================

In the clean run of release 2.0 (signoff-clean-9) the sign-off command timed the ten runs at 28.0 s
at the slice, 24.0 s at the aligner and 25.5 s at the top, for 132,947 cycles in all. design.json
declares 30 s and the command allows 40, and two sign-off runs side by side reached 30.5 s. The
command's figure (``rtl_simulation_s`` in its report) is the sum of the runs' CPU times, so it rises
with the machine's load as well as with the bench. This run takes 16,764 cycles (12.6%) out of the
ten runs, without a case, a check or a hit of stimulus less. The workload run is unchanged, cycle
for cycle.

Where the time goes
-------------------

A profile of the directed run (perf, on a build with the sign-off command's options) put 69% of
the time in the compare units, 24% in the simulator's scheduling of the block and 2% in the
testbench and the model, so the time follows the number of cycles, at 0.18 to 0.27 ms a cycle
depending on the load. Each run prints less than 1 kB. The sign-off command builds with ``-O1`` and
no threads, and design.json can set only defines, which no source reads, and the time scale, which
the testbench sets for itself. No build option is left to change the time.

A build of the bench that counted the cycles spent in each helper (kept in the build folder, not
in the repository) showed where the cycles went:

- ``drain`` took up to 2,900 cycles a call, 32,400 cycles over its twelve calls outside the workload.
  Its first part waits until the model is quiet (up to 1,700 cycles, the map's latency and the
  history of the last hits). Its second part waited until the model held no report in flight, for
  at most six passes. The model makes a report at every pass, one pass after the pass that it
  reports, so that queue is never empty and the wait always ran to its limit of 1,248 cycles,
  comparing five or six empty passes of an idle block.
- A calibration offset takes two transfers, 16.4 cycles. ``write_offsets`` wrote three cells a layer
  around each anchor, but a window reads two, and queue and strobes wrote all four layers of the
  cells of their fill hits, where each cell takes one layer. Queue wrote 212 offsets and its hits
  used 136, masks 96 and 44, strobes 68 and 27 (at seed 1).
- Three runs waited with nothing to do: directed loaded its edge rows only after the four-of-four
  tracks had drained, orbit waited for the orbit's end after its load (24 crossings once its offsets
  were trimmed), and the second core reset round ran four more passes of traffic on top of the first
  round's.

What was cut
------------

- ``drain`` waits until the model is quiet, as before, and then for the model's report of the last
  pass that can hold a hit, which it makes when it runs the next pass, and for the block's report of
  it, about 350 cycles. No run ends with a report of segments still in flight (checked in the
  counting build). The workload calls ``drain(6)`` and keeps its six idle passes, since its
  activity gives the power figure.
- ``write_offsets`` writes the two cells a layer that a window reads. Queue writes the eight wires
  of its fill hits and the cells of its distance hits, and writes those of cells 14 and 15 while its
  rounds run, since no hit of the rounds lies there. Strobes names the cells of its few single hits.
  Directed writes the wires of its later cases beside the passes of its first three. A hit on a wire
  whose offset was never written still fails a run, as a case that the specification leaves open.
- Directed loads rows 5 to 8 while the four-of-four tracks drain, since MASK_COUNT keeps them out of
  those passes. Orbit powers up at crossing 3480 instead of 3460, so that its load ends where the
  run starts waiting for the orbit's end. The second core reset round runs one pass of traffic before
  its reset instead of four. It begins with the first round's traffic in flight, so its reset still
  comes deeper into the traffic than the first round's.

Every run keeps its cases, its hits and its checks. The runs compare fewer passes (directed 46 of
68, resets_units 177 of 185), and the ones left out are the idle passes at the end of a drain, of
which every run compares many more during its mask loads. The two runs of the other work in
progress see only the shared helpers. ``mask_reset`` runs as before, with the same cycles and input
hash, and ``ghosts`` loses the idle part of its drain and 23 unused offsets, and still checks its 13
cases.

Checks
------

The workload run gave the same cycles and the same hash of every input of the block in every cycle
(a line added to the counting build) as the bench of release 2.0, at seeds 1, 2 and 3, the last two
from a random start (``+verilator+rand+reset+2``). So did ``mask_reset`` at seed 1. All ten runs
passed at seed 1 and, from random starts, at seeds 2, 3 and 5. ``make phases`` passed at six and
nine phases (``ghosts`` at nine as its listed miss). The sign-off command's bench check passed at
all three levels:

.. code-block:: text

   signoff run signoff/tsf_slice.toml --only bench --out build/signoff-bench-tsf_slice-after -j 4
   PASS  bench        13 of 13 items passed, 189 s
   signoff run signoff/tsf_aligner.toml --only bench --out build/signoff-bench-tsf_aligner-after -j 4
   PASS  bench        13 of 13 items passed, 179 s
   signoff run signoff/parula_tsf.toml --only bench --out build/signoff-bench-parula_tsf-after -j 4
   PASS  bench        14 of 14 items passed, 108 s

The times below are the CPU seconds of each run in the sign-off command's bench check, before (the
bench of commit fe05296) and after (commit 69cd47f), run one after the other at each level with
``-j 4``. The machine was shared, at load averages of 19 to 28 for the partitions and 10 to 20 for
the top, and a mutants check of this work ran beside them. The wall times were up to twice the CPU
times. The last row is the command's ``rtl_simulation_s``.

.. list-table::
   :header-rows: 1

   * - run
     - cycles before
     - cycles after
     - slice before, s
     - slice after, s
     - aligner before, s
     - aligner after, s
     - top before, s
     - top after, s
   * - ``workload``
     - 15,161
     - 15,161
     - 3.49
     - 3.74
     - 3.92
     - 3.52
     - 3.32
     - 3.39
   * - ``directed``
     - 15,187
     - 10,687
     - 3.52
     - 2.79
     - 3.98
     - 2.47
     - 3.14
     - 2.71
   * - ``queue``
     - 10,117
     - 7,563
     - 2.55
     - 1.95
     - 2.44
     - 1.73
     - 2.61
     - 2.04
   * - ``masks``
     - 7,803
     - 6,731
     - 1.71
     - 1.60
     - 1.91
     - 1.69
     - 2.19
     - 1.47
   * - ``strobes``
     - 9,467
     - 7,173
     - 2.29
     - 1.94
     - 2.42
     - 2.02
     - 1.67
     - 1.84
   * - ``orbit``
     - 9,729
     - 7,329
     - 2.43
     - 1.70
     - 2.56
     - 1.70
     - 2.17
     - 1.56
   * - ``ghosts``
     - 5,879
     - 4,651
     - 1.25
     - 1.23
     - 1.55
     - 1.08
     - 1.39
     - 0.88
   * - ``registers``
     - 6,009
     - 4,859
     - 1.72
     - 1.24
     - 1.45
     - 1.12
     - 1.69
     - 1.06
   * - ``resets_units``
     - 43,345
     - 41,779
     - 10.36
     - 11.65
     - 12.13
     - 10.63
     - 11.26
     - 8.89
   * - ``mask_reset``
     - 10,250
     - 10,250
     - 2.50
     - 2.79
     - 2.83
     - 2.84
     - 2.52
     - 2.04
   * - all ten
     - 132,947
     - 116,183
     - 31.83
     - 30.61
     - 35.20
     - 28.81
     - 31.95
     - 25.88

A cycle cost 0.22 to 0.27 ms in these runs, and the same run with the same stimulus (``workload``)
took 3.3 to 3.9 s, so a single run's figure says little. Run once more in turn, each run of the top's
two builds three times, one run at a time at a load average of about 15, the smallest CPU times of
the ten runs added up to 31.91 s before and 26.37 s after (``workload`` 3.69 and 4.08 s, for the same
cycles). At the cost of a cycle in the release's clean run, the new bench comes to about 24.4 s at
the slice, 21.0 s at the aligner and 22.3 s at the top.

Mutants
-------

The mutants check ran with the new bench at all three levels (``signoff run ... --only mutants -j
4``, 1,161 s at the top, 366 s at the aligner and 456 s at the slice). Each gave the scores and the
survivors of release 2.0 in its clean run:

.. list-table::
   :header-rows: 1

   * - level
     - all
     - control
     - survivors
   * - top
     - 29 of 30
     - 19 of 20
     - 6, 92
   * - aligner
     - 28 of 30
     - 18 of 20
     - 0, 13, 97, 100
   * - slice
     - 30 of 30
     - 18 of 20
     - 107, 109

What is open
------------

The slice's figure of 28.0 s in the release run came at a higher load than the other two levels
(0.21 ms a cycle, against 0.18 at the aligner). At that cost the new bench comes to about 24.4 s
there, so the slice is not yet under 24 s, and the aim of about 20 s at each level is not reached
at any level (22.3 s at the top at the clean run's cost). On this shared machine no level came under
24 s (25.9 to 30.6 s), and an idle machine was never available to measure.

Most of the remaining cycles are needed. The units visits take 148 passes for 1,024 cases at seven
a pass, the calibration table takes 4,200 cycles to write, and each drain waits about 1,500 cycles
for the pipeline. A larger cut would change what a run tests, such as sharing the core reset's
traffic with the units passes, and was not made. Smaller ones were left out because they move whole
blocks of runs that other changes touch: the masks run's first tracks beside its mask write cases
(about 400 cycles), directed's late-hit case earlier (about 200) and strobes' offsets beside its
passes (about 200).

design.json still declares 30 s. Gate simulation and coverage were not run with the new bench, and
the locked copy of the testbench must be renewed before a release run.
