Clean sign-off 7: first whole run of release 2.0
================================================

A fresh clone of commit ffab684, next to the specification's locked limits with an empty build folder, ran ``make signoff SIGNOFF_ARGS=--record`` and then ``make handoff``. It was the first whole run on the 2.0 floorplan (run top-floorplans), with the testbench and model locked and the mask write fix in the RTL, and the first whole ``make signoff`` of the units run that visits all 512 compare units. ``--record`` wrote each level's figures to the clone's runs/signoff.csv, so ``record`` was not judged.

``make signoff`` exited 2 after 65 minutes, and ``make handoff`` exited 2 after 55 s. Both partitions passed. The top failed one check of the sign-off command, and the project's checks failed in four places.

.. code-block:: text

   SIGNOFF PASS tsf_aligner: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tsf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  electrical   11 of 13 items passed, 108 s
           fail slew/func/SS: 31 pins over; worst u_capture.g_slice[0].result[235]$_DFF_P_/SE 0.3657 ns (at most 0.32)
   SIGNOFF FAIL parula_tsf (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL output/scan_out: 6 of 89 bits still unknown at the end
   FAIL 9_final/budget/func/u_aligner/hit_data: ... top part 564 ps at most, -8 ps at least, budget input 660 / 0 ps 33 early
   FAIL ir/load: signoff/parula_tsf.toml counts tsf_slice at 9.38 mW where its run now gives 9.09 mW
   PASS flat timing func SS / func FF / shift SS / shift FF
   flow/top/bumps.py no longer sets columns
   make: *** [flow/handoff/handoff.mk:71: build/handoff/parula_tsf.lef] Error 1

Causes and fixes
----------------

- Scan enable slew. One net of the scan enable tree, from ``rebuffer588`` to 30 SE pins of slice 0's capture registers across 57 um of the strip, read 366 ps in sign-off's extraction, against 320 ps. The clock tree stage's second slew repair (run scan-enable-slew-1) had seen it at 211 ps on placement estimates, inside its 30% margin. The second repair now aims 50% inside the limit (commit 197d5cb). On a rebuilt top it took that net to 144 ps on the estimates, and sign-off's electrical check passed 13 of 13.
- Reset check. Six scan outputs (bits 15 to 20, aligner chains) stayed unknown at the end of the netlist's four-state run, because the 2.0 stitching ends those chains on calibration entries, which have no reset and which the check wrote for the four hit wires only. The check now writes all 256 entries and names the bits still unknown (commit 5bef4f9). Every scan output is then known at the end, and the lost-reset bad input still fails.
- Hit budget minimum. With a minimum of 0 the top's part of 33 hit paths came up to 8 ps before the mean arrival at SS, and 1 ps before it at FF. The minimum is now -20 ps, and the aligner closes hold from there (commit 6afaff8). Its layout then met setup by 23.8 ps and hold by 6.4 ps.
- IR load. The partitions' power moved with their 2.0 layouts, so the top's configuration counted the slice at 9.38 mW where its run gave 9.09 mW. The block was generated again from this run's partition runs (slice 9.09 mW, aligner 11.64 mW, commit 1d07025).
- Hand-off. The LEF check read a fixed eight by four bump plan from the bump script, which now takes as many bumps as the die holds. It now places the pads from the die in the same way, and groups ``rst_n`` with the south edge (commit 5bc6a5b). ``make handoff`` on this run's top then passed its comparison: 2.2 ps with a BUFx4, 1.2 ps at a 20 ps transition.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - tsf_slice
     - tsf_aligner
     - parula_tsf
   * - setup slack at SS
     - +57.1 ps
     - +31.9 ps
     - +99.6 ps
   * - hold slack at FF
     - +5.6 ps
     - +6.4 ps
     - +6.2 ps
   * - power
     - 12.02 mW
     - 34.58 mW
     - 52.21 mW
   * - static IR drop, worse rail
     - 0.17%
     - 0.49%
     - 0.86% (VSS; VDD 0.79%), 1.34% with the worse partition
   * - die
     - 9,315.7 um2
     - 5,731.2 um2
     - 65,841 um2 (goal 66,000)
   * - wire length
     - 206,440 um
     - 110,460 um
     - 250,250 um

Flat timing gave +28.2 ps of setup at SS and +6.9 ps of hold at FF in ``func``. The top's mutant draw kept survivors 6 and 92, as in release 1.2. The sign-off command's DRC of the top ran its deck on 141 of the die's 703 windows.

.. list-table:: Time of each step
   :header-rows: 1

   * - step
     - minutes
   * - layout of both partitions, side by side on 7 threads each
     - 1.9
   * - layout of the top, 14 threads
     - 1.9
   * - sign-off of the aligner and the slice, side by side
     - 18.5 and 26.3
   * - sign-off of the top
     - 22.5
   * - project checks (targets and scan, reset, budgets and IR split, bad inputs)
     - 4.3
   * - flat timing
     - 7.3
   * - spare cell ECO
     - 0.8
