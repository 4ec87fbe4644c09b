Ghost rule: only a sent candidate removes its neighbours
========================================================

At nine phases the ``ghosts`` run had one listed miss since release 1.0. A three-layer track at
the first crossing of a pass was never reported when the pass before had filled its eight slots
with four-layer segments, because the rule of the specification (section Top, Capture and ghosts)
counted every better candidate near it, sent or not, and the pass before held an unsent copy of
the track at its ninth phase. The rule's aim is that nine phases lose nothing, so the rule itself
was at fault, not the block.

The first amended wording kept the old test and only narrowed what counted from the neighbouring
passes (the pass before's candidates only if sent, the pass after's only if among that pass's best
eight). A review from the requirements and that wording alone showed that a chain of ghosts still
lost a track with free slots, in one pass as well as across two, and that a ghost could be reported
beside its better copy (design review, section Release 2.1, G1 and G2). The rule that was built
takes the candidates of a pass and the next best first, and sends each one unless a near candidate
was sent before it or its pass has eight. A second review of that rule found two wording faults,
which were mended, and three limits that stay with their reasons (G5 to G9).

Cases
-----

The model (model/tsf_top_model.svh) follows the new rule, and records each candidate that it
removes as a ghost. The ``ghosts`` run gained the cases where the two rules differ, each
self-checked against the model:

- a chain of three candidates in one pass, anchors 40 to 42, where the middle one is a ghost of
  the first and the third must now stand (every phase count);
- two four-layer candidates at the last phase of a full pass beside three-layer candidates at the
  next pass's phase 0, on the same and an adjacent anchor, which must now be reported (eight and
  nine phases);
- a four-layer candidate at phase 0 that the full pass after leaves out, beside a three-layer one at
  the last phase before it, which must now be reported (eight phases);
- a sent four-layer candidate at the last phase of a pass removing the next pass's candidates on
  its own and both adjacent anchors, so that the three pairs of passes remove one on each of the 64
  anchors (eight and nine phases).

Results
-------

On the RTL of release 2.0 with the new model, built by tb/run_phases.sh at eight and nine phases:

.. code-block:: text

   ghosts, 8 phases:  ERROR at cycle 10113: pass 931: [q1 a40 p2 m0]
                          expected pass 931: [q1 a40 p2 m0] [q0 a22 p0 m0] [q0 a31 p0 m0] [q0 a42 p2 m0] [q0 a21 p7 m0]
   ghosts, 9 phases:  ERROR at cycle 4084: pass 699: none       (the track behind a full pass)
                      ERROR at cycle 10117: pass 931: [q1 a40 p2 m3]
   workload, 8 phases: 3 misses, for example
                      ERROR at cycle 9490: pass 3407: [q1 a6 p6 m4] [q0 a38 p7 m2]
                          expected pass 3407: [q1 a6 p6 m4] [q0 a45 p0 m4] [q0 a38 p7 m2]

The 64 removals by a sent candidate agree with both rules, as they must. The old bench with the
old model passed on the new RTL, so none of its eight-phase reports had met a case where the rules
differ.

With the new RTL (``tsf_top_ghost`` keeps the blocked bits, ``tsf_top_select`` walks the buckets)
and the new model, the sign-off bench at the top passed 14 of 14 items with
``bench_pass_cycles=208``, and ``make phases`` passed all four runs at six and at nine phases with
tb/phases_misses empty (105 ghost cases checked at nine phases, 16 at six).

.. list-table:: The top before and after
   :header-rows: 1

   * - figure
     - 2.0
     - 2.1 RTL
   * - top's synthesized cells
     - 9,730
     - 9,440
   * - top's flops (ghost and selection units)
     - 3,451 (697)
     - 3,329 (575)
   * - longest walk, cycles from the pass start (eight phases)
     - not measured
     - 83
   * - ``seg_valid`` after ``res_valid``
     - varied with the candidates
     - 86 cycles, fixed
   * - setup at the placed top, SS
     - +135.0 ps
     - +111.5 ps
   * - final top of the integration build, setup SS and hold FF
     - +61.2 and +8.7 ps (release)
     - +87.0 and +13.4 ps, no router violation

A fixed report delay was needed because a delay that followed the walk's length moved one pass's
report a cycle, and the sign-off bench's ``FIGURE pass_cycles`` then read 209 against its limit of
208. The worst placed path of the top now runs in the walk, from ``u_select.send_anchor[9]`` to the
slot words (+111.5 ps). The RTL counts the segments sent for the pass before against the held pass
alone, so when a realignment steps the base back by fewer than nine crossings, a segment sent two
passes before does not count against the next pass as the specification's wording would have it.
Those passes are stale and not compared by the bench, and the case is listed.

Not run here: the mutants, equivalence and the whole sign-off of the new top, which the release
runs cover.
