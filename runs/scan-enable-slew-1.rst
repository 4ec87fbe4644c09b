Scan enable slew 1: a second slew repair at the end of the top's clock tree stage
=================================================================================

The top's clock tree stage (flow/top/cts.tcl) repaired the scan enable's slew with its case
analysis lifted before its setup repair, and nothing checked those nets again. Run spares-1
found 33 scan enable pins at up to 459 ps against sign-off's 320 ps after that. The stage now
repeats the repair at its end, after the timing repair and the final detailed placement: it
estimates the parasitics again, lifts scan_en's case, runs ``repair_design -slew_margin 30``,
sets the case back and legalizes when cells were added or resized (commit 54271ee). The commands
are ``repair_scan_enable_slew`` in flow/top/scan_enable.tcl, which the stage and the bad-input
case ``scan_enable_weak_tree`` share (commit a1ee6d9).

Build
-----

Both partitions and the top were built from an empty build folder on 4 threads (``make libs``,
``make tsf_slice-gds tsf_aligner-gds tsf_slice-abstract tsf_aligner-abstract``, then
``make parula_tsf-gds``). The top's clock tree stage took 24 s. Its log and 8_summary.rpt give
the scan enable's worst slew on placement estimates at SS, with the case lifted:

.. code-block:: text

   scan enable before the second slew repair: worst 153.9 ps at rebuffer856/Y, 0 pins over 320 ps
   scan enable after the second slew repair: worst 153.9 ps at rebuffer856/Y, 0 pins over 320 ps (cells added or resized, placement legalized)
   scan_en_slew_before_second_repair_ps 153.9
   scan_en_slew_ps 153.9

This top met the limit before the second repair, as the release layout did, so the repair had
nothing to do on the scan enable. It resized 3 cells on nets at the partitions' pins that want
sharper edges, and the placement was legalized again. The stage ended at setup +64.9 ps at SS and
hold +10.1 ps at FF, 2.8 ps from the crossing aim. The top went on to GDS (final stage setup
+59.3 ps at SS, hold +12.4 ps at FF, 0 router violations), and ``signoff run
signoff/parula_tsf.toml --only electrical,slack`` passed 13 of 13 and 36 of 36 (setup +74.3 ps,
hold +11.9 ps; worst slew 195.5 ps at rebuffer674/A at SS in both modes).

The bad input
-------------

``make check-case-scan_enable_weak_tree`` swaps every buffer of the scan enable tree in the
stage's database for a BUFx2 and runs the stage's repair on it:

.. code-block:: text

   SLEW built 153.9 ps at rebuffer856/Y, 0 pins over 320 ps
   WEAK 173 of 176 buffers of the scan enable tree swapped to BUFx2_ASAP7_75t_R
   SLEW weak 513.0 ps at rebuffer859/Y, 240 pins over 320 ps
   CASE after the repair: scan_en 0 case=0 (cells changed 1)
   SLEW repaired 213.6 ps at rebuffer776/Y, 0 pins over 320 ps

With ``repair_design`` taken out of the procedure the case failed (513.0 ps left), and with the
case not set back it failed on ``scan_en X``. A fresh session on the repaired database that was
written out read the same 213.6 ps, and the timer's own slew check with the case lifted found no
pin over. ``make check-cases`` passed all 13 cases.

Not run
-------

- CI's whole run with its new step ``top_cts`` was not tried.
- The spares-1 layout itself was not built again. The case stands in for it with a worse tree (513 ps on 240 pins against 459 ps on 33).
- The global route stage's timing repair and the ECO stage come after this stage and can still move cells on the scan enable's nets. Only the sign-off command checks these nets after the clock tree stage.
