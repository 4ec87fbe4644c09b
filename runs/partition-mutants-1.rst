Partition mutants: the survivors of release 2.0
===============================================

The sign-off command's mutant check of release 2.0 (clean run 9) left two survivors at the
slice and four at the aligner. Both partitions are tested where they stand in the top, so a mutant
sits in ``dut.u_slice0`` or ``dut.u_aligner`` and counts as caught only when a run of the top's
testbench fails on it. The check draws 30 mutants over all modules and 20 more in control logic,
and its two figures are the share of each draw that the runs catch (bars 85% and 70%). A mutant that
its own proof shows to change no output, or that only touches a memory's idle pins, is replaced
and not counted.

The draw comes from each expression's own text and the default seed, and the RTL of both partitions
and their design files are unchanged since 0732c59, the commit of clean run 9. Both runs below drew
the same mutants as that run, line for line in the number, draw and change columns of
``mutants.csv``. At the slice every verdict is also the same.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - survivor
     - fault
     - behaviour it changes
     - outcome
   * - slice 107 (control)
     - ``u_pass.pass_cycle[5]`` stuck at 1 at the hold input (pin A) of the ``$mux`` of
       ``else if (running)`` in rtl/tsf_slice_pass.sv, line 78
     - Between passes the pass counter holds 240 in place of 208 (32 in place of 0 after a reset),
       so the mask memory's address and the row number pipeline take other values while the memory
       is not enabled. A pass loads the counter with 0 at its start and runs as written.
     - survives, not proved
   * - slice 109 (control)
     - ``u_pass.capture`` stuck at 1 at the data input of the reset ``$mux`` of ``res_valid`` in
       rtl/tsf_slice_pass.sv, line 149
     - ``res_valid`` of slice 0 is high in every cycle out of reset. In the top it only enables the
       clock gate of the slice's capture register, which then takes ``res_data`` in every cycle.
       ``res_data`` changes only one cycle before the true ``res_valid``, so the captured result
       differs only before the slice's first result after a reset.
     - survives, not proved
   * - aligner 0 (all)
     - the value of ``take_arrival ? 0 : advanced_q[0]`` inverted at the ``if (keep)`` mux of slot 0
       of ``g_stream[2].u_queue`` (rtl/tsf_aligner_queue.sv, line 116)
     - A hit that stream 2 takes into an empty first slot is marked as having seen a crossing begin,
       so it is tested with the next crossing's class (specification, Aligner, Queue and read order).
     - caught by ``queue`` and ``resets_units``
   * - aligner 13 (all)
     - ``u_maps.g_map[2].g_layer[0].g_wire[18].g_cell.cell_q`` inverted (rtl/tsf_aligner_maps.sv,
       line 99)
     - The aligner's ``map_bits[178]``, cell 48 of layer 0 in slice 2's map, is inverted. The top
       reads it only at bit 18 of slice 2's map repeater, which registers only the wires that a
       window reads and drives that bit low.
     - proved to change no output
   * - aligner 97 (control)
     - ``u_cal.write_valid_q`` stuck at 1 in the enable of ``u_cal.g_entry[188].u_gate``
       (rtl/tsf_aligner_cal.sv, line 40)
     - Calibration entry 188 (layer 2, cell 60) loads the held write data in every cycle in which
       the held write index is 188. The top loads index and data together at each CAL_OFFSET write
       and holds them, so the entry only takes again the value last written to it. Before its first
       write it can take a value from the power-up state, where the table is not used.
     - survives, not proved
   * - aligner 100 (control)
     - ``u_cal.write_valid_q`` inverted in the enable of ``u_cal.g_entry[235].u_gate``
       (rtl/tsf_aligner_cal.sv, line 40)
     - Entry 235 (layer 3, cell 43) is not loaded in the cycle of its write but in the next, from
       the held index and data, so its new offset comes one cycle late (interface, Requests that
       meet, calibration write against hits in flight).
     - caught by ``resets_units``

Cause and fix
-------------

Aligner 0 showed in the queue run's hits at every phase, but there a stream's phase-1 hits sit at
d = 1, 64 and 1782, which the fault moves from written to DROP_LATE, from DROP_BEYOND to written and
from DROP_LATE to DROP_BEYOND, so every counter kept its total and no tracked hit was among them. A
simulation of the mutated queue with its hits printed showed 25 hits of each kind moved. The queue
run now has one pass more, in which the last hit of a track on each stream comes at phase 1 of the
crossing before its row's read (d = 1) with its queue empty. The mutant drops it and the track loses
its fourth layer.

Aligner 100 was missed because the registers run checks the first cycle of a new offset on four
wires only, all in layer 1. A check of every wire needs the whole table written, which the
``resets_units`` run already does while its nine unit masks wait for their passes. Each of those
writes is now followed, in the cycle after its response, by a hit on that wire whose corrected
time lies exactly on the edge of a crossing 64 (or 63) past the row being read, so that any old
offset on the expected side moves it into another drop class. The run reads DROP_BEYOND right
after the table is written. A first form without that read missed the mutant, because the run's
core resets clear the counters before its other reads. The new offsets are drawn at random below
1023, and an old offset that the model does not know is taken as the larger, which holds for every
wire from the all-ones start that the command uses.

Aligner 13 changes a bit that nothing reads, so no test can catch it. The checker proves the map
repeater of slice 2 with bit 18 of its input inverted equal to the repeater as written, register by
register (``make mutant-proof`` at commit 9e384d7, tools/map_bit_proof.sh, run map-bit-proof-1,
1 s, with the checker's lines in tools/excerpts/map-bit-proof-1.txt). Inverting bit
17, which a window reads, gives a difference at ``slice_map_bits[17]``
(tests/cases/map_bit_proof_read_bit.sh). In the mutated netlist of the check the register drives
nothing else::

   assign map_bits[178] = _0779_ ^ _1622_[13];

and ``map_bits`` of the aligner reaches only the four repeaters in rtl/parula_tsf.sv, so equal
repeater outputs give equal outputs of the top.

Results
-------

.. code-block:: text

   signoff run signoff/tsf_slice.toml --only bench,mutants --out build/signoff-mut-slice -j 2
   PASS  bench        13 of 13 items passed, 493 s
   PASS  mutants      2 of 2 items passed, 1300 s
     all      100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
     control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
     survivor 107 (control): rtl/tsf_slice_pass.sv:78: u_pass.pass_cycle[5] stuck at 1 in 'end else if (running) begin', ...
     survivor 109 (control): rtl/tsf_slice_pass.sv:149: u_pass.capture stuck at 1 in 'if (!rst_n) begin', in the logic of u_pass.res_valid
   SIGNOFF PARTIAL tsf_slice (not signed off): 2 passed; not run: lock, design, coverage, ...

   signoff run signoff/tsf_aligner.toml --only bench,mutants --out build/signoff-mut-aligner -j 2
   PASS  bench        13 of 13 items passed, 546 s
   PASS  mutants      2 of 2 items passed, 1119 s
     all      96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
     control  95 % (at least 70), 19 of 20 caught (4 others proved equivalent)
     survivor 13 (all): rtl/tsf_aligner_maps.sv:99: u_maps.g_map[2].g_layer[0].g_wire[18].g_cell.cell_q inverted
     survivor 97 (control): rtl/tsf_aligner_cal.sv:40: u_cal.write_valid_q stuck at 1 in 'write_valid_q && ...', in the logic of u_cal.g_entry[188].u_gate.enable
   SIGNOFF PARTIAL tsf_aligner (not signed off): 2 passed; not run: lock, design, coverage, ...

.. list-table::
   :header-rows: 1

   * - partition
     - draw
     - 2.0 (clean run 9)
     - this run
     - survivors after
   * - slice
     - all
     - 30 of 30
     - 30 of 30
     - none
   * - slice
     - control
     - 18 of 20 (90%)
     - 18 of 20 (90%)
     - 107, 109
   * - aligner
     - all
     - 28 of 30 (93%)
     - 29 of 30 (97%)
     - 13 (proved)
   * - aligner
     - control
     - 18 of 20 (90%)
     - 19 of 20 (95%)
     - 97

The bench check passed all ten runs at both partitions. The ten runs take 133,181 cycles together,
234 more than in 2.0 (208 in ``queue``, 26 in ``resets_units``), about 0.2%. The two runs ran side
by side at a load average of 22 to 31 on the 15 cores, so their wall times (57 s and 60 s for the
ten runs) say nothing of the 24 s budget. Scaled by cycles the added time is about 0.05 s at each
level.

``make phases`` (6 and 9 phases, with ``queue`` and ``resets_units`` among its four runs) passed,
with its one listed miss at nine phases as before, and ``make check-case-map_bit_proof_read_bit``
passed. The case is not in the list that ``make checks`` runs.

Open
----

- Slice 107 and 109 and aligner 97 survive. By the reasoning above none of them changes an output
  of the top under the functional mode's conditions, but none is proved.
- For 107 two jobs of the checker were run on the slice, outside ``make mutant-proof``, with
  ``scan_en`` held at 0. As written, it found the designs not equivalent in 10 s at
  ``u_masks.u_ram.addr_in[5]``, because the mask memory is compared at its pins and its address
  differs while it is idle. With that address forced to 0 while ``mem_ce`` is low in both designs,
  which the memory ignores, it gave no answer after 363 s, having found no relation between the
  registers. A proof needs hints that relate the two pass counters between passes and the row
  pipeline to the mask word that travels beside it, as survivor 92's proof did for its unit.
- For 109 the slice's own output changes, so a proof must take in the top's capture and the four
  slices, whose passes run in step. None was tried.
- For 97 a proof must take in the top's calibration write registers, and it holds only from a
  state in which the entry was written after the held index and data were loaded. From power-up
  the entry can take the held data before its first write, while its contents are still unused
  (Parula-TSF specification, section Resets, which needs no reset of the calibration table because
  it is not read before it is written). None was tried.
- Aligner 13 is proved at the repeater, not at the top. The link from the aligner's output to the
  repeater rests on the RTL's port list and the mutated netlist's line above.
- The check of new offsets sees a late write only where the old offset is on the expected side of
  the new one. From a random start that is about half the wires.
- The sign-off command's own check still reports 13 as a survivor, since its proof covers only the
  partition's outputs. The draw and the design are unchanged.
