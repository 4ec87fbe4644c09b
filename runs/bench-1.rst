Testbench: the open gaps of release 1.0 and the bench's run time
================================================================

Release 1.0 left three gaps in the testbench. The ghost run checked its pass-edge cases only at
eight phases, the queue run checked the first of its four rounds, and the units run gave the
compare units of slices 1 to 3 one kind of track each. Its twelve runs also took about 35 s of the
40 s that the sign-off command allows, against the 30 s that design.json declares. This run closes
the gaps and brings the bench to nine runs and 118,511 cycles, with no check taken out of the
sign-off bench or CI and nothing moved to a run of its own.

What was added
--------------

The ghost cases now run in one pair of passes and are checked at six, eight and nine phases, each
with the outcome for that number of phases. With eight or nine phases a track at a pass's last phase
and one at the next pass's first crossing lie at most one crossing apart, and the ghost rule decides
between them. With six or seven they are two or more apart and both stand. At nine phases the first
crossing of a pass is also the last phase of the pass before, and ``model_holds`` looks for a track
in the earlier of the two passes and checks that the later one does not hold its copy.

The case found by reading the model puts a track at a pass's first crossing and a second track of
equal layers three crossings later on the same anchor. The slice keeps one result an anchor and pass,
the best phase with ties to the lower one, so the anchor's result of that pass is the first track (at
nine phases, its copy). At nine phases the ghost rule then removes that copy, and the second track,
which is not a candidate, is not reported. At eight phases the same two tracks also give only the
first, since it holds the anchor's result. The specification's outcome is therefore taken to be the
first track once and the second not at all, at every number of phases, and the case passes at six,
eight and nine. Nine phases change only the pass in which the first track is reported.

Working the case through gave a second one that does lose a track at nine phases. A three-layer
track at the first crossing of a pass is also a candidate of the pass before, at its last phase. When
eight four-layer candidates fill that pass's slots, the track is not sent there, and its copy in the
next pass is a ghost of that unsent candidate, so it is never reported. The specification's ghost
rule counts every candidate, sent or not (section Top, Capture and ghosts), and the model and the
block both follow it, against its statement that nine phases only remove the double report (section
Slice, Throughput). The ``ghosts`` run carries this case too. It passes at six and eight phases and
fails at nine, where it is a listed miss in tb/phases_misses:

.. code-block:: text

   PHASES=9 ghosts: 12 cases checked at 9 phases, 0 on crossings that no pass tests
   PHASES=9 ghosts: KNOWN MISS, 1 listed errors in tb/phases_misses, no other:
       ERROR at cycle 5879: three-layer track behind a full pass: the model's pass 691 lacks anchor 22 phase 8 quality 0

``make phases`` reports a listed run as a known miss, with its error lines, only while the run ends
in ``BENCH FAIL`` and prints no error beyond the listed ones. A listed run that passes, or fails in
another way, fails the target. Both ways were seen once, with the pattern changed to one that no
error prints (``BENCH FAIL, with errors that tb/phases_misses does not list``, exit 1) and with the
same entry listed for eight phases (``BENCH PASS, but tb/phases_misses still lists a miss``, exit 1).
The released build has eight phases, where the case passes.

The queue run now checks all four rounds. In round r the stream's queue holds r hits when the first
of the six critical hits arrives, so each is tested r cycles after it is presented, and only a test
before the read's cycle writes it: four layers for i + r < 2, three otherwise. The units run now
visits every slice twice, once with each kind of track, so each of the 448 visited units sees a
four-layer and a three-layer track. The skipped phase is the same in both visits, so that every
visited unit gets both kinds. Slice 0 was visited twice before as well, but its second visit left
out another phase. Its 16 units that only the second visit reached are now not visited, and the 16
that only the first visit reached now get both kinds.

Where the time went
-------------------

Nearly all of a cycle's time is the block itself. A profile of the units run (perf, on the sign-off
command's own build) put 60% in the compare units' combinational code and about 2% in the testbench
and the model. A count of calls (callgrind, 1,500 cycles) showed most of that code run at both clock
edges, which are taken to come from the latch in each unit's clock gate. The testbench cannot change
that. The time therefore follows the number of cycles, and a cycle costs 0.21 to 0.29 ms depending
on the machine's load. The cycles went to register transfers (a calibration entry takes two, of
about eight cycles each, and four runs wrote all 256), to mask loads (one row a pass), to waiting
for the block to become quiet, and to the 17,300 cycles of hits that saturate DROP_BEYOND.

The changes, in order of cycles saved:

- The counter saturation no longer has a run of its own. In the units passes every stream carries a
  hit beyond the map in each cycle that no track hit takes and whose queue holds at most one hit, so
  that some hits wait across a crossing's start. DROP_BEYOND is read every 2,000 cycles while these
  hits pause, and it still saturates, with DROP_LATE and DROP_FULL at zero.
- The core reset, AXI reset and units runs are one run, ``resets_units``, which writes the
  calibration table and the units' mask rows once. The core reset's traffic uses the units' rows.
  The AXI reset's cases and the readback of three quarters of the table run beside the units passes,
  which need no transfer. The AXI part starts once DROP_BEYOND has saturated, because it reads every
  counter after each reset.
- A threshold or mask count change waited until the history had been empty for a pass. The slices
  take the settings at the start of a pass, so a change made early in a pass reaches the model and
  the slices for the same passes, and ``set_config`` now waits only for that. ``wait_quiet`` still
  waits for an empty history, for 30 cycles instead of 228.
- The ghost cases share one pair of passes, the register run's four offset cases share one, the
  core reset's write cases realign once at the end instead of after each reset, and the strobe
  faults are one pass apart instead of two.

The per-run times below are the sign-off command's own (``signoff run -j 3 signoff/parula_tsf.toml
--only bench``). The machine was shared, and its load average is given with each run.

.. list-table::
   :header-rows: 1

   * - run
     - before, cycles
     - before, s
     - after, cycles
     - after, s
   * - workload
     - 15,359
     - 3.92
     - 15,161
     - 3.71
   * - directed
     - 15,801
     - 3.08
     - 15,187
     - 4.55
   * - queue
     - 10,315
     - 2.86
     - 10,117
     - 2.78
   * - masks
     - 9,665
     - 1.33
     - 7,803
     - 2.27
   * - strobes
     - 10,263
     - 1.59
     - 9,467
     - 2.30
   * - orbit
     - 10,109
     - 2.41
     - 9,729
     - 2.35
   * - ghosts
     - 6,415
     - 1.34
     - 5,879
     - 1.59
   * - registers
     - 7,455
     - 1.69
     - 6,009
     - 1.45
   * - core_reset, axi_reset, units, counters
     - 14,501 + 12,005 + 25,577 + 19,907
     - 4.12 + 2.77 + 7.35 + 5.67
     - 39,159 (resets_units)
     - 9.48
   * - all runs
     - 157,317
     - 38.09
     - 118,511
     - 28.42
   * - load average during the runs
     - 2.4 to 2.7
     -
     - 17.5 to 20.0
     -

.. code-block:: text

   signoff run -j 3 signoff/parula_tsf.toml --only bench --out build/so-bench-6

   PASS  bench        13 of 13 items passed, 124 s
   figures: bench_pass_cycles=208

Before is run so-bench-0 on commit d506cb7, after is run so-bench-6 on commit b76f28f (the testbench
of 813245c). The machine was shared with other work, and the after run had about seven times the
load of the before run, so the gain in seconds is understated. An earlier run of nearly the same
bench (so-bench-5, commit 9aa40ec) took 29.75 s at a load of 11.5 to 14.8. The cycles are 24.7%
fewer, and each run's cycles do not depend on the load. Commits b76f28f, 813245c and 9aa40ec are
not in the repository's history; the testbench came into it with ce0fd8d, and the bench of that
testbench is timed again in the release's clean run (runs/signoff-clean-4.rst).

Mutants and coverage
--------------------

Each level's mutant and coverage checks ran with the final bench (commit 813245c, 3 threads). Every score is at least that of release 1.0.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0
     - now
     - run
   * - top mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - so-mut-top-2, 908 s
   * - slice mutants
     - 30 of 30, 17 of 20
     - 30 of 30, 18 of 20
     - so-mut-slice-2, 492 s
   * - aligner mutants
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - so-mut-aligner-2, 438 s
   * - top coverage, lines and branches
     - 99.7%, 99.6%
     - 99.74% (757 of 759), 99.63% (267 of 268)
     - so-cov-2
   * - slice and aligner coverage
     - 100%
     - 100% of lines and branches in both (slice 106 lines and 34 branches, aligner 290 and 96)
     - so-cov-slice, so-cov-aligner

The first run of the top's check, on commit 9aa40ec, caught 29 of 30:

.. code-block:: text

   signoff run -j 3 signoff/parula_tsf.toml --only mutants --out build/so-mut-top

   PASS  mutants      2 of 2 items passed, 913 s
           note: survivor 1 (all): rtl/tsf_aligner_hit.sv:180: u_aligner.g_stream[0].u_hit.entry_write_next inverted
           note: survivor 92 (control): rtl/tsf_slice_unit.sv:57: u_slice0.g_phase[6].u_row.g_anchor[13].u_unit.candidate_valid stuck at 1

The flag sets whether a hit that waits in its queue across a crossing's start is written. The
former counters run kept every queue full, so many of its beyond hits were tested after a crossing's
start, and with the flag inverted enough of them were written for DROP_BEYOND to miss saturation.
The first form of the beyond fill put hits only into an empty queue, so none waited across a
crossing's start. The fill now allows one hit ahead, and DROP_BEYOND is read while the fill pauses,
every 2,000 cycles until it saturates. A bench built by hand with that flag inverted in stream 0
failed the ``resets_units`` run with 31 misses, first a report that held a track the model did not,
and the second run caught the mutant (so-mut-top-2). Its one survivor is 92, which the record
top-mutants-1 explains.

The other survivors are those of the partitions' own draws: at the slice, 107
(``u_pass.pass_cycle[5]`` stuck at 1 in the running branch) and 109 (``u_pass.capture`` stuck at 1
in the reset branch); at the aligner, 0 (a queue's ``advanced_q`` with its kept value inverted), 13
(``cell_q`` of map wire 18 of layer 0 of slice 2 inverted), and 97 and 100 (the calibration table's
``write_valid_q`` stuck at 1 and inverted in the clock enables of entries 188 and 235). They were not
worked through here.


Six and nine phases
-------------------

``make phases`` (commit 813245c) built the testbench at six and nine phases and ran ``ghosts``,
``directed``, ``queue`` and ``resets_units`` at each, and exited 0:

.. code-block:: text

   PHASES=6 ghosts: 13 cases checked at 6 phases, 0 on crossings that no pass tests
   PHASES=6 ghosts: BENCH PASS
   PHASES=6 directed: BENCH PASS
   PHASES=6 queue: BENCH PASS
   PHASES=6 resets_units: BENCH PASS
   PHASES=9 ghosts: 12 cases checked at 9 phases, 0 on crossings that no pass tests
   PHASES=9 ghosts: KNOWN MISS, 1 listed errors in tb/phases_misses, no other:
       ERROR at cycle 5879: three-layer track behind a full pass: the model's pass 691 lacks anchor 22 phase 8 quality 0
   PHASES=9 directed: BENCH PASS
   PHASES=9 queue: BENCH PASS
   PHASES=9 resets_units: BENCH PASS

At nine phases the copy check of the first case is left out, since the copy lies in the pass that
the check looks at first, which is why 12 cases are checked there and 13 at six and eight. The units
part reported 640 of 640 unit cases as intended at six phases and 860 of 1,024 at nine, a count that
the run prints and does not judge. In the sign-off bench at eight phases it reported 868 of 896.

Not run
-------

The gate-level runs of the sign-off command (``--only gatesim``) were not run on the new bench. The
workload run is unchanged, so the power and IR figures, which come from its activity, were not run
again. The slot-overflow miss at nine phases is listed and not mended; whether the specification's
ghost rule should count only sent candidates is for the specification to decide. The partitions'
mutant survivors above were not worked through.
