Clean sign-off 11: release 2.1 from a clean checkout, release bars at every level
=================================================================================

A fresh clone of commit 4a27d59 with an empty build folder ran ``make signoff SIGNOFF_ARGS=--release``
and then ``make handoff``. Since 2.1 the specification's lock holds the three limits files alone,
and the clone's copies of them are those of the lock. The clone built both partitions and the top
from synthesis to GDS, signed off all three levels and ran the project's checks. Its top is the one
that the integration build recorded after the placed budget sizing (runs/signoff-clean-10.rst), and
it came out the same: +66.2 ps of setup at SS in the flow's final report and 2,502.0 um2 of cells.

Both commands exited 0. The sign-off command passed all three levels under the release bars, with
``lock``, ``record`` and the top's goals passing, the die-area goal of 66,000 um2 among them, and
every project check passed, the mask write sweep and the new bad inputs among them.

.. code-block:: text

   SIGNOFF PASS tsf_aligner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tsf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS parula_tsf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: ... die_area_um2=65841 ... cell_area_um2=2502 wire_length_um=2.3545e+05 power_mw=50.973 ... setup_slack_ns=0.07396 hold_slack_ns=0.014977
   PASS ir/sum: top and worst partition add to 1.351%, limit 2.0%
   PASS clock/u_aligner ... (every partition's mean register arrival within 30 ps of the top's)
   gate: 530 items passed, 0 open on the pending list, 0 failing
   PHASES=8 mask_reset_sweep: 212 of 212 reset offsets carried and checked
   budgets_eco_unmendable: the ECO stage left the calibration read select over 150 ps and the check failed on it, as it must
   scan_missing_lockup: the check failed on the crossing without its latch, as it must
   PASS flat timing func SS / func FF / shift SS / shift FF
   flat_crossing mode=func corner=FF check=window later_ps=18.9 earlier_ps=60.4
   PASS compare: largest difference 3.3 ps with a BUFx4 and 0.7 ps at a 20 ps transition, over 1680 figures each, limits 5.0 ps optimistic and 10.0 ps pessimistic
   make signoff exit 0 in 4480 s
   make handoff exit 0 in 271 s

.. list-table:: Time of each step (commit 4a27d592c22bfc63d5a74a711e9d9086afed8b05)
   :header-rows: 1

   * - step
     - minutes
   * - synthesis and layout of both partitions, side by side on 7 threads each
     - 2.2
   * - layout of the top with its budget sizing at placement and its ECO stage, 14 threads
     - 2.3
   * - sign-off of the aligner and the slice, side by side
     - 24.6 and 34.1
   * - sign-off of the top
     - 21.0
   * - project checks (targets and scan, reset, budgets and IR split, mask write sweep, bad inputs)
     - 6.6
   * - flat timing, with the crossing setup probe
     - 7.5
   * - spare cell ECO
     - 0.9

.. list-table:: Figures of the three levels
   :header-rows: 1

   * - figure
     - slice
     - aligner
     - top
   * - setup at SS, hold at FF
     - +57.1, +5.6 ps
     - +23.6, +5.0 ps
     - +74.0, +15.0 ps
   * - power, static IR drop
     - 12.02 mW, 0.17%
     - 34.66 mW, 0.49%
     - 50.97 mW, 0.79% VDD and 0.86% VSS
   * - mutants, all and control
     - 30 of 30, 18 of 20 (107, 109)
     - 29 of 30, 19 of 20 (13, 97)
     - 30 of 30, 18 of 20 (93, 104)
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - bench, the sign-off command's time of the ten runs
     - 30.1 s
     - 32.4 s
     - 24.7 s

Flat timing over both levels gave +29.8 ps of setup at SS and +6.8 ps of hold at FF in ``func``,
and passed in ``shift``. The window between the clock pins is 18.9 ps later and 60.4 ps earlier at
FF, both set by functional paths (integration notes, section Clocks). The later side is under the
25 ps aimed for and is listed.

The partitions gave the figures of release 2.0 again in every timing, power and area figure. Their
mutant draws were those of 2.0, and the aligner's survivors 0 and 100 are now caught. The top's
draw changed with its RTL. Its control survivors are 93, the fault that was 92 in 2.0 and that
``make mutant-proof`` proves inert with ``scan_en`` low, and 104, the walk's time-zero lead, which
was not worked through. The sign-off command timed the ten runs over the 24 s aimed for at the
partitions, whose sign-offs ran side by side, and at 24.7 s at the top. The one run
``resets_units``, 41,845 cycles at every level, took 10.0 s of CPU at the slice, 11.5 s at the
aligner and 6.5 s at the top in this run, so the figure follows the load as much as the bench. The
README lists the miss.

After the hand-off, ``make ir-liberty`` in the same clone gave the top's drop with every memory at
its Liberty power, an estimate beside the figure that counts: 1.94% of VDD and 2.11% of VSS, both at
the aligner's supply pins, over the top's 1.4% share, as on the 2.0 layout (run top-probes-1).

.. code-block:: text

   ir-liberty rail=VDD drop_pct=1.939 drop_mv=13.6 share_pct=1.4 node=u_aligner x_um=24.075 y_um=118.023 status=fail
   ir-liberty rail=VSS drop_pct=2.110 drop_mv=14.8 share_pct=1.4 node=u_aligner x_um=24.075 y_um=117.639 status=fail

Not checked here: the top's DRC ran on 141 of its 703 windows, as the sign-off command does on a
large die, and CI is recorded apart.
