Testbench: the second cut of idle cycles, and the bench time of the release run
================================================================================

The clean run of release 2.1 (signoff-clean-11) timed the ten runs at 30.1 s at the slice, 32.4 s
at the aligner and 24.7 s at the top in the sign-off command's bench check, against the 24 s aimed
for at every level. The bench check of release 2.1's testbench counts 122,825 simulated cycles at the
command's seed (release 2.1's documents give 122,789, a figure not counted this way). This run takes
16,254 of them out (13.2%), to 106,571, without a case, a check or a hit of stimulus less, and adds
two checks that the cuts made room for. The workload run is unchanged, cycle for cycle.

Where the time goes
-------------------

A profile of the bench (perf, on a build with the sign-off command's options: ``-O1``, no threads)
put 66 to 70% of the CPU time in the evaluation of the slice's phase rows (``tsf_slice_phase_row``),
which the simulator evaluates once a cycle whether or not a hit arrives, about 8% in its triggers,
about 10% in the rest of its scheduling of the block, 2 to 4% in the testbench and the model and 2%
in the C library. The time therefore follows the number of cycles, as in run bench-time-1, and
design.json sets only defines and the time scale, so no build option is left to change it. Only a
change to the RTL would make a cycle cheaper, and this release is test work, so none was made.

A build of the bench that counted the cycles spent in each helper (kept in the build folder, not
in the repository) showed that the drains took about 22,000 cycles outside the workload, that the
units visits of ``resets_units`` took 148 passes at seven cases a pass (one slot a pass stays free
for a wrong candidate), and that most of the rest was time in which a run waited for one thing when
it could have done the next: settings changed only after the tracks had drained, mask rows loaded
after the passes that could have carried them, offsets written between cases instead of beside
them, and reset rounds that drained before they started.

What was cut
------------

Each cut is a commit of its own, and each kept every case and every check of its run.

.. list-table:: Cycles at the default seed, before and after each cut
   :header-rows: 1

   * - commit
     - run
     - cycles before
     - cycles after
     - what changed
   * - b00878c
     - ``strobes``
     - 7,265
     - 4,275
     - the late start, the lost alignment and the realignment come first, and the tracks across the
       missing, early and wrong strobes follow them, with one drain at the end instead of one per part
   * - b00878c
     - ``orbit``
     - 6,927
     - 5,861
     - the realignments come before the tracks, and the run drains once
   * - 0bdbccd
     - ``directed``
     - 10,723
     - 6,147
     - THRESHOLD4 and MASK_COUNT change between two passes with the tracks in flight, instead of
       after a drain
   * - 509c87e
     - ``resets_units``
     - 41,845
     - 39,215
     - the units visits come first, beside the writes of the odd cells' offsets, which their tracks
       do not use, and the core resets in traffic come last; a new check tests every calibration
       offset with two hits after the last core reset (tb/README.rst)
   * - 3aa144e
     - ``ghosts``
     - 9,475
     - 6,979
     - the offsets of each anchor are written beside the passes of the cases before it
   * - 3aa144e
     - ``queue``
     - 7,811
     - 7,395
     - the run waits for the streams of its rounds to empty instead of a fixed eight passes; at seed 1
       the fixed wait had ended before the last round's stream was empty
   * - ca50fcd
     - ``registers``
     - 4,899
     - 3,443
     - the register checks run while the hits of the run's track age out of the map
   * - ca50fcd
     - ``masks``
     - 6,771
     - 5,939
     - the mask rows are loaded beside the passes before them, and the MASK_COUNT 4 step now runs
       its two passes at 4, where release 2.1 ran them at 16 and so never tested that rows 4 to 15
       take no part; a new check (``masks_rows_idle``) requires that no track whose only row lies in
       rows 4 to 15 is reported there

``workload`` (15,161 cycles) and ``mask_reset`` (11,948) are unchanged. At the sign-off command's
seed ``queue`` takes 7,603 cycles, and the ten runs come to 106,571 (table below).

The two new checks were each seen to fail on a bad input: ``offset_survival`` fails when the
aligner's RTL is changed so that a core reset clears calibration entry 37, and ``masks_rows_idle``
fails when the model is changed to let rows up to MASK_COUNT (one row too many) take part.

Checks
------

All ten runs passed at every level in the sign-off command's bench check, and the coverage and
mutants checks ran with the new bench at all three levels (``signoff run signoff/LEVEL.toml --only
bench,coverage,mutants -j 4``, the three levels side by side):

.. code-block:: text

   tsf_slice    PASS bench 13 of 13, PASS coverage, PASS mutants 30 of 30, 18 of 20 (survivors 107, 109)
   tsf_aligner  PASS bench 13 of 13, PASS coverage, PASS mutants 29 of 30, 19 of 20 (survivors 13, 97)
   parula_tsf   PASS bench 14 of 14, PASS coverage, PASS mutants 30 of 30, 19 of 20 (survivor 104; 93 set aside)
   lines 100.0%, branches 100.0% at every level

The survivors are those of release 2.1's clean run, less the top's 93, which the command now sets
aside as a change of scan mode alone (the fault that ``make mutant-proof`` proves inert with
``scan_en`` low). The release run that follows (signoff-clean-12) gave the same scores, and its
project checks ran ``make mask-sweep`` (212 of 212 offsets) and the bad inputs. Gate-level
simulation ran there too, as part of each level's sign-off.

Each cut's commit ran the ten runs at the default seed before it landed, all ending in
``BENCH PASS``. ``make phases`` in a clone of commit ca50fcd, after the release run, passed at six and nine phases
(``ghosts``, ``directed``, ``queue`` and ``resets_units``, each ``BENCH PASS``, with no listed miss;
``ghosts`` checked 16 cases at six phases and 105 at nine). ``masks``, ``strobes``, ``orbit`` and
``registers`` run at eight phases only.

Bench time
----------

The sign-off command's figure (``rtl_simulation_s``) is the sum of the runs' CPU times. The table
gives each run's CPU seconds in the command's bench check for release 2.1's testbench (commit
4155290) and this one (commit ca50fcd), measured on the same machine one after the other, the three
levels of each side by side with ``-j 4`` and nothing else running, right after the release run. Its
last column is the release run signoff-clean-12, whose partitions' sign-offs ran side by side.

.. list-table:: CPU seconds of each run in the sign-off command's bench check, release 2.1's testbench (before) and this one (after)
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
     - release run: slice, aligner, top, s
   * - ``workload``
     - 15,161
     - 15,161
     - 1.94
     - 1.50
     - 2.03
     - 2.83
     - 1.92
     - 1.37
     - 2.15, 1.62, 1.95
   * - ``directed``
     - 10,723
     - 6,147
     - 1.38
     - 0.72
     - 1.12
     - 1.11
     - 1.12
     - 0.86
     - 1.17, 0.54, 0.95
   * - ``queue``
     - 7,811
     - 7,603
     - 0.76
     - 0.68
     - 0.87
     - 0.77
     - 1.16
     - 0.76
     - 0.84, 1.06, 0.81
   * - ``masks``
     - 6,771
     - 5,939
     - 0.67
     - 0.60
     - 1.18
     - 0.58
     - 1.14
     - 0.55
     - 0.71, 0.74, 0.83
   * - ``strobes``
     - 7,265
     - 4,275
     - 1.32
     - 0.36
     - 0.87
     - 0.40
     - 1.55
     - 0.36
     - 0.57, 0.70, 0.58
   * - ``orbit``
     - 6,927
     - 5,861
     - 1.20
     - 0.50
     - 0.87
     - 0.85
     - 0.67
     - 0.84
     - 0.51, 1.11, 0.78
   * - ``ghosts``
     - 9,475
     - 6,979
     - 1.61
     - 0.67
     - 1.01
     - 1.04
     - 0.94
     - 0.73
     - 0.67, 1.36, 0.98
   * - ``registers``
     - 4,899
     - 3,443
     - 0.75
     - 0.33
     - 0.48
     - 0.56
     - 0.57
     - 0.66
     - 0.57, 0.30, 0.60
   * - ``resets_units``
     - 41,845
     - 39,215
     - 5.43
     - 3.59
     - 4.50
     - 4.00
     - 4.29
     - 3.70
     - 4.17, 4.37, 3.97
   * - ``mask_reset``
     - 11,948
     - 11,948
     - 1.66
     - 0.99
     - 1.36
     - 1.62
     - 1.38
     - 1.14
     - 1.90, 1.72, 1.86
   * - all ten
     - 122,825
     - 106,571
     - 16.73
     - 9.93
     - 14.28
     - 13.78
     - 14.77
     - 10.97
     - 13.24, 13.52, 13.30

On this machine the old bench took 14.3 to 16.7 s and the new one 9.9 to 13.8 s. The same run with
the same stimulus (``workload``, 15,161 cycles) took 1.37 to 2.83 s, so a single run's figure says
little, and only the sums are worth comparing. The release run timed the new bench at 13.2 s
(slice), 13.5 s (aligner) and 13.3 s (top), within the 24 s aimed for at every level.

The machine, not the bench, made most of that difference. Release 2.1's clean run timed 122,789
cycles at 24.7 to 32.4 s, about 0.20 to 0.26 ms a cycle; today the old bench ran at 0.12 to 0.14 ms
a cycle, and every step of the release run took a third to a half of its time in signoff-clean-11.
Earlier measurements on this machine, of the same binary with the machine otherwise idle, ranged
from 21.2 s to 27.6 s for one level's ten runs eleven minutes apart, and sweeps of the ten runs one
at a time gave 22.3 to 29.5 s over 13 minutes, with the workload run alone at 2.2 s and at 3.4 to
4.6 s. Runs beside each other added little: ``registers`` took 9% longer with 13 other simulations
beside it, and 0 to 10% beside a 14-job C++ compile. At release 2.1's cost of a cycle the new bench
would come to about 26 s at the slice, 28 s at the aligner and 21.5 s at the top, so on a machine
as slow as that run's the partitions would still be over 24 s. The cut itself is 13.2% of the
cycles.

Weaknesses
----------

- ``directed`` fails at ``+seed=36`` (the hold anchor of the edge-bin case, anchor 52, meets a
  random row 6) and at ``+seed=150`` (a random row 3 matches the late-hit tracks first), and
  ``queue`` fails at ``+seed=34`` (a filler hit of round 1 lands on the layer-3 wire of anchor 22's
  track, which then has four layers). The sign-off seed passes, and the failures are the cases'
  own draws, not the block's; they stay listed in tb/README.rst.
- At nine phases a random row of ``directed`` could sit beside anchor 43 (found by reasoning, not
  seen in 100 seeds), and its late-hit and four-of-four passes see other cases' hits.
- ``offset_survival`` tests the table once, after the last core reset of the run.
- ``ghosts`` does not catch a moved track on anchor 32, since that case checks for the absence of
  a segment.
- The masks run's checks at MASK_COUNT 16 were not probed with a bad input, and at six phases some
  of its "no segment" checks test nothing.
- ``orbit`` and ``strobes`` compare fewer passes than before (the idle passes of the drains they no
  longer make).
