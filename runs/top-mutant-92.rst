Top: survivor 92 proved to change no output of the slice
=========================================================

Mutant 92 of the top's mutant check holds ``candidate_valid`` at 1 in one compare unit,
``u_slice0.g_phase[6].u_row.g_anchor[13].u_unit`` (rtl/tsf_slice_unit.sv, line 57). It survived
every run of top-mutants-1, and that record only reasoned that it changes no output. The equivalence
checker now proves it. With ``scan_en`` held at 0, the slice with that one unit
mutated and the slice as written give the same outputs in every cycle and for every input
sequence, from any power-up of one and a matching power-up of the other.

Run mutant-92-1 (``make mutant-proof``, commit c892603, RTL unchanged since d506cb7, two threads;
c892603 is not in the repository's history, and its proof files came in with 446763e)
took 90 s for its thirteen jobs, and every job was proved. With ``scan_en`` left free the checker
finds a difference, which only a rise of the clock gates' test enable brings out (see Scan enable
below). The checker's own lines for this record are in tools/excerpts/mutant-92-1.txt.

Boundary
--------

The proof compares ``tsf_slice``, the module of slice 0, at all its outputs: ``mask_wr_done``,
``res_valid``, ``res_shift`` and the 240 bits of ``res_data``. ``scan_out`` is left out of both
designs, as in the netlist check, because the RTL ties it to 0 in both and the chains are stitched
only in layout. The mask memory is a box compared at its pins, so its read data is the same free
input to both designs and the proof holds whatever the memory returns. The top reads slice 0 only
through these ports, so equal outputs of the slice give equal outputs of the top.

The mutant is made by scripts/unit_mutant.py from copies of the unit, the phase row and the
slice. The unit gets an input ``stuck`` that forces ``candidate_valid``, and the slice ties it to
1 for phase 6, anchor 13 only. The reference that synthesis writes for the checker folds that
constant, and the proof script checks that the mutant's reference holds exactly one such line
and the golden's none:

.. code-block:: text

   assign \g_phase[6].u_row.g_anchor[13].u_unit.candidate_valid  = 1'h1;

Why the checker needed an invariant
-----------------------------------

With ``candidate_valid`` at 1 the unit also loads its best register when the candidate and the
best are both empty. ``best_layers`` stays 0 in both designs, but ``best_row`` takes the row
number in the mutant only, so the two designs hold different register values for as long as
``best_layers`` is zero. A comparison that pairs registers cannot close on that. The first job,
on the two designs as written and without hints, gave no answer after 437 s, and named the input
of the unit's clock gate as the point that differs.

The checker is given this strengthening invariant in a hint file. The checker does not take a hint
on trust: it proves the invariant before it uses it.

.. code-block:: text

   best_row(golden) == best_row(mutant)
     or (best_layers == 0 and not (capture and chosen[13] and chosen_phase[13] == 6))

It is inductive. ``best_layers`` is equal in both designs, because the mutant's extra load writes
the empty candidate into an empty best. The rows can part only in such a load, which leaves
``best_layers`` at 0. ``capture`` follows ``select`` by one cycle, and ``select`` loads
``chosen_phase``, which can be 6 for anchor 13 only when that unit's ``best_layers`` was non-zero
in that cycle. A non-zero best rules out the extra load, so the rows are equal when the result
register takes the field.

Two rewrites let the checker state and use the invariant. The hints name nets, and a clock gate
keeps its enable in a latch that has no net, so tools/mutant_gate.py turns the unit's clock gate
and the best phase's two gates (``u_choice_gate``, ``u_result_gate``) into enables of their
flip-flops, the enable being the gate's enable or its test enable. The checker also paired the
golden's ``best_row`` with the mutant's by behaviour, even under a new name, so a copy of the
mutant's reference stores the complement of the row and inverts it again for its readers. The
hint file then starts the golden's row as the complement of that stored value, which is the
mutant's row. Each rewrite is one link of the proof chain and is proved like the rest.

Proof chain
-----------

The checker reads word-level cells on the golden's side only, so each candidate is a reference
lowered to Yosys gate cells, and five jobs prove those lowered copies equal to their references,
register by register. The other eight jobs are one-way: every power-up of the candidate acts as
some power-up of the golden, with equal outputs for ever after. The chain runs from the mutant's
reference (``mutant_ref``) through the complement copy (``mutant``) and the enable forms
(``mutant_plain``, ``golden_plain``) to the golden, and back, so that each design's outputs, over
all power-ups and inputs, are also the other's.

.. list-table::
   :header-rows: 1

   * - job
     - golden
     - candidate (lowered)
     - kind
     - result
     - time
   * - lower_golden, lower_mutant_ref, lower_mutant, lower_golden_plain, lower_mutant_plain
     - each reference
     - the same reference
     - register by register
     - proved
     - 3 to 4 s each
   * - stored_back
     - mutant
     - mutant_ref
     - one way
     - proved
     - 5 s
   * - gate_mutant
     - mutant_plain
     - mutant
     - one way
     - proved
     - 5 s
   * - core (hint file)
     - golden_plain
     - mutant_plain
     - one way
     - proved
     - 5 s
   * - gate_golden
     - golden
     - golden_plain
     - one way
     - proved
     - 5 s
   * - plain_golden
     - golden_plain
     - golden
     - one way
     - proved
     - 6 s
   * - core_back (hint file)
     - mutant_plain
     - golden_plain
     - one way
     - proved
     - 6 s
   * - plain_mutant
     - mutant
     - mutant_plain
     - one way
     - proved
     - 5 s
   * - stored_mutant
     - mutant_ref
     - mutant
     - one way
     - proved
     - 5 s

In the core job the checker proved all 39,492 goals of the invariant's step and replayed its
certificate. The steps that led there:

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - the two designs as written, no hints
     - no answer after 437 s: no relation between the registers
   * - the unit's gate as an enable, the invariant as hints
     - no answer after 428 s: the golden's ``best_row`` was paired with the mutant's by name
   * - the mutant's row under a name of its own
     - no answer after 457 s: paired again, by behaviour
   * - the mutant's row stored as its complement
     - no answer after 448 s: the step failed at the result register, whose gate latch the
       invariant cannot name
   * - the best phase's gates as enables too
     - no answer after 461 s: every goal of the step proved, but the golden's row had no start
       value
   * - with the start value, the golden's row equal to the mutant's
     - proved in 6 s

The check fails on a real difference
------------------------------------

With the unit's ``candidate_valid`` stuck at 0 instead, the best register takes only the first row
of a pass, so results change. The same core job (tests/cases/mutant_proof_stuck0.sh, 289 s in
all) found the two designs not equivalent after 262 s, at ``res_data[203]`` in frame 1216 of its
trace. Bit 203 is the low phase bit of anchor 13's result field. The case is not in the list that
CI runs, because it would add five minutes; ``make check-case-mutant_proof_stuck0`` runs it.

Scan enable
-----------

Every job above holds ``scan_en`` at 0, as the netlist check does and as the sign-off
configuration's ``[[inserted]]`` table holds it for the mutant check. With ``scan_en`` free
(``SCAN_EN=free``, the two core jobs) the checker found the designs not equivalent after 41 s and
39 s, at ``res_data[195]`` in frame 32.

In its trace ``select`` and ``capture`` stay low after the first cycle and ``scan_en`` toggles.
A high ``scan_en`` opens the choice gate and the result gate of the best phase, so the choice is
made and the result register takes the field in cycles that the pass never selects. The choice
can then point at phase 6 of anchor 13 while that unit's ``best_layers`` has gone back to zero
and the mutant's row has moved, and the result register takes the mutant's row. Bit 195 is the
low bit of the row in anchor 13's field. So mutant 92 shows only when a clock gate's test pin
rises in functional operation, which the sign-off command sets aside. In the netlist a high
``scan_en`` also switches every flip-flop to its scan input, so the RTL's behaviour with
``scan_en`` high is not the chip's in any case.

Not covered
-----------

- ``scan_en`` is held at 0 in the proof, and left free the mutant is seen (above).
- The one-way jobs let each design power up in any state and find a matching power-up of the
  other. They do not name the reset.
- The proof is on the RTL (the references and their lowered copies), not on a netlist.
- The sign-off command's own mutant check still reports 92 as a survivor, because its proof does
  not decide it within its time. The draw and the design are unchanged.
