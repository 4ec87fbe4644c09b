Parula-TSF design review
========================

The plan was reviewed before any design work, independently of its authors and from the requirements and the plan alone. Every finding was shown with a concrete case worked through the plan step by step. The table keeps the case, its severity, the fix (or the reason for none) and the test or run that covers it. Testbench runs are named by what they do, and flow runs by their stage.

.. list-table:: Findings on the plan
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - Each domain's reset cleared its own toggle of the request and acknowledge pair. After an odd number of transfers, an AXI reset alone dropped the request toggle while the core's acknowledge stayed set, and the core carried out whatever the holding registers held. A core reset alone did the reverse and repeated the last write, so a 4-of-4 threshold written before the reset came back after it.
     - serious
     - While a domain is in reset its toggle follows the other side's. The AXI port accepts no transfer while the core is in reset, and a transfer open when the core reset began ends with SLVERR and no effect (specification, section Top).
     - Testbench runs that reset each domain alone in mid-traffic, after an odd and after an even number of completed transfers, with an access in the first cycle after the reset ends (runs ``test=core_reset`` and ``test=axi_reset``).
   * - R2
     - The already-read test was made when a hit entered its write queue. With three hits queued in the cycle before a row read, a hit for the row about to be read passed the test, was written after the read and the clear, and was read 64 crossings later as a hit of the wrong crossing. With an empty queue, a hit written in the read cycle missed the read, was erased by the clear and was never counted.
     - serious
     - The test is made at the head of the queue in the cycle of the write, and the row read in that cycle counts as read. The map wrapper's model states read-during-write (specification, section Aligner, Queue and read order).
     - Testbench cases with the queue full at a row read and with one hit arriving in the read cycle, checked hit by hit and counter by counter against the reference model (run ``test=queue``).
   * - R3
     - Every pass read all 192 mask rows. After power-up with 100 or 150 masks loaded, the other rows held random bits, matched four layers about once in sixteen, and gave false candidates with wrong time zeros, and unknown segments in simulation.
     - serious
     - MASK_COUNT, reset to 0, makes every row at or above it match nothing.
     - Testbench runs from random mask memory contents that load fewer than 192 masks, gate-level runs from a random start state, and the four-state reset simulation (run ``test=masks``, sign-off's gate simulation, ``make check-reset``).
   * - R4
     - Crossing numbers wrap after 3,564 crossings, not 4,096. A row taken as the crossing modulo 64 skipped 20 rows at each wrap, and a pass marker taken modulo 8 left a group of four. A missing strobe left a row unread and uncleared, and its hits came back 64 crossings later.
     - serious
     - Crossing arithmetic is modulo 3,564. The aligner's own counter steps every 26 cycles and drives rows and passes in strict order, and missing, early and out-of-sequence strobes are counted.
     - A testbench run across an orbit wrap with tracks on both sides of it, and runs with a missing, an early and an out-of-sequence strobe (runs ``test=orbit`` and ``test=strobes``).
   * - R5
     - With nine phases the last phase is 8, which a 3-bit field stores as 0, and it repeats the next pass's phase 0.
     - serious
     - The phase field is ceil(log2(PHASES)) bits from ``tsf_pkg``, and every result and capture width follows (256 bits a slice at nine phases). The pass-edge ghost test removes the repeat.
     - Elaboration and a short testbench run at PHASES = 6 and 9, outside sign-off (``tb/run_phases.sh 6`` and ``9``).
   * - R6
     - A track whose time zero is the last phase of pass N matches 4 of 4 there, and in pass N+1 the same hits, one bin earlier, match another mask 3 of 4 at phase 0. Best-phase choice and ghost cancellation both stopped at the pass edge, so the track was sent twice. About a quarter of all time zeros were exposed.
     - serious
     - The ghost test runs across the pass edge. Its first form was corrected by S2 and S5 below.
     - Testbench cases with tracks at the first and at the last phase of a pass, on one anchor and across a slice edge, against the reference model (run ``test=ghosts``).
   * - R7
     - The aligner's first outline of 78 x 80 um could not hold its cells at 54%. Its 2,950 um2 of cells need 5,470 um2 of rows, and the four register files with 2 um halos take 1,580 um2 more, 7,050 um2 against 6,240 um2, a start at 63%.
     - moderate
     - The first estimate is now about 90 x 80 um, and every outline is recomputed from the first synthesis.
     - The first floorplan of each level, reporting its starting utilization against 48% and 54% (runs tsf_slice-first-placement and tsf_aligner-first-placement: 48.0% and 54.0%, at 100.55 x 92.88 um and 75.22 x 79.11 um).
   * - R8
     - The slice's own registers (history, staging, mask copies, layer-match, count, best and result) add up to about 6,130 flops against an estimate of 5,500. Fourteen chains would then hold about 438 flops each, over the limit of 400.
     - moderate
     - The estimate is now 6,200 flops and 16 chains a slice, with the slice at about 118 x 92 um and the spine at about 136 um. The chain count is set from the synthesized flops.
     - The scan stitching report and the chain-length check after the first global placement (6,474 flops a slice in 17 chains of at most 381).
   * - R9
     - Taking the east output delay and the west input hold from the clock port, with no insertion delay outside, made both seem to miss with a balanced tree.
     - not a fault
     - No change. Budgets count from the mean clock arrival at the level's registers, and port registers stay within 30 ps of it. The segment output registers sit at the east side of the spine to reach the pins, about 126 um away, within 449 ps less their clock-to-output.
     - Placed and flat timing of ``seg_*`` setup at SS and ``hit_*`` hold at FF (runs top-port-buffers and top-signoff-1, ``make flat-timing``).

A second reading of the plan found five more cases, which the specification now handles.

.. list-table:: Second reading
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - The aligner's crossing counter was never aligned to the strobe. A core reset that ends in the middle of an orbit leaves the counter at its reset value while the hits carry crossing numbers far from it, and every hit falls outside the map.
     - serious
     - The counter aligns to the first strobe after the map has been cleared, and after four mismatched strobes with no matching one between them the aligner clears the map and aligns again (specification, section Aligner).
     - Testbench runs with a core reset ending mid-orbit, with four mismatched strobes in a row, and with three mismatches followed by a matching strobe, checking the drop and strobe counters and REALIGN against the reference model (run ``test=strobes``).
   * - S2
     - The cross-pass ghost rule dropped the next pass's candidate so that the earlier report stood. When the earlier segment is 3 of 4 and the later one 4 of 4, the block reports the worse one.
     - serious
     - Each pass is held until the next pass's results arrive, and the ghost test compares candidates of the pass before, the pass itself and the pass after. Quality decides, with ties to the earlier time zero (specification, section Top, Capture and ghosts).
     - Testbench cases with one track split over a pass edge, better in the later pass, better in the earlier pass and equal in both, against the reference model (run ``test=ghosts``).
   * - S3
     - Settings were held twice, in the AXI register file and in the core's configuration registers. After a reset of one domain alone the two copies disagree, so a read returns a value that does not act.
     - serious
     - Every register is held on the core side only and reset by the core reset. The AXI reset alone changes no setting (interface, section Register map).
     - Testbench runs that write every setting, reset each domain alone in mid-traffic and read every register back, checking both the values read and the behaviour (runs ``test=core_reset``, ``test=axi_reset`` and ``test=registers``).
   * - S4
     - An AXI reset that takes effect at the edge where the core acknowledges makes the request toggle follow a stale acknowledge, and the core sees a new request and starts a false write from the holding registers.
     - serious
     - The core starts no transfer while the AXI domain's reset register shows reset (specification, section Top, Resets).
     - A testbench run that asserts the AXI reset in each cycle around the core's acknowledge of a write, checking that no register changes and that the first transfer after the reset is served normally (run ``test=axi_reset``, 16 reset cycles around an open write).
   * - S5
     - The cross-pass rule compared the last phase of one pass with the first phase of the next. That pair is one crossing apart only at eight phases. At six or seven phases it suppresses genuine segments two or three crossings apart, and at nine it misses ghosts one crossing apart.
     - moderate
     - Candidates are compared by absolute time zero, the pass's first crossing plus the phase, and a ghost lies at most one crossing away (specification, section Top, Capture and ghosts).
     - The PHASES = 6 and 9 testbench runs, outside sign-off, with tracks on both sides of each pass edge, against the reference model (``tb/run_phases.sh``).

Closure
-------

.. list-table:: Findings of the closure runs
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - C1
     - The slice's ``res_valid`` was both the load enable of the top's capture registers at the slice's port edge and, through a four-input OR, the enable of the held-pass gate in the spine. The top's part of the pin reached 587 ps against its 500 ps budget.
     - moderate
     - Each slice sends a register copy, ``res_shift``, that takes the spine's load with the 630 ps budget, and ``res_valid`` loads only its own capture gate (specification, section Slice).
     - All testbench runs, and the partition budget check on the routed top (run closure-2).

Release 1.1
-----------

The changes of release 1.1 (the west strip with the hit inputs' port buffers, the spare cells at every level, and the reduced gates and model setting at the AXI valid inputs) were reviewed in the same way, from the requirements, the specification and the integration notes alone. The top's ECO stage on the routed database, which came after this review, was not part of it.

.. list-table:: Findings on the release 1.1 changes
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - V1
     - The hand-off figures came from different layouts: the views from west-strip-1, the comparison from axi-valid-model-1, the scan chains from closure-2, while the top had been rebuilt in between, so its crossing skews and window slacks could not be assumed to carry over.
     - moderate
     - Every hand-off figure of the integration notes now comes from one layout and names its run: signoff-clean-3 at first, and the release layout of signoff-clean-4 once the top's ECO stage had changed one buffer.
     - ``make handoff``, ``make flat-timing`` and ``make check-scan`` in runs signoff-clean-3 and signoff-clean-4.
   * - V2
     - The integration notes did not mention the 132 spare flops and 132 spare clock gates, which are on no chain and have tied clocks, so a chip's test and timing tools would report them without explanation.
     - moderate
     - Section Scan test gives their names, counts, ties and test status, and section Views counts the spare cells in the netlist.
     - The spare checks of ``make check-targets`` (every spare fixed, its inputs tied and its outputs open).
   * - V3
     - The comparison's rule was stated both as agreement within 5 ps and as 5 ps optimistic and 10 ps pessimistic, and the notes told the chip to take the figures as they stand while the Liberty is up to 2.8 ps optimistic at the AXI valid inputs.
     - moderate
     - One rule is stated, and the largest optimistic figures are given for the chip.
     - ``make handoff`` in runs signoff-clean-3 and signoff-clean-4.
   * - V4
     - The gate replacement handles only an AO32 or AO332 whose A2 and A3 share a net; gates that take a net twice in another way stay, and the notes said every such gate is replaced.
     - low
     - The notes say which gates are replaced, and the two that remain on the valid inputs' paths, with their effect, are an open item.
     - Run axi-valid-model-1.
   * - V5
     - The block height's sum, 2 x 92.88 + 11.95 + 2 x 1.08 + 0.07, gives 199.94 um, not 200.07 um.
     - low
     - The specification gives the rounding to whole rows.
     - None needed.
   * - V6
     - With the strip the aligner is no longer in the middle of the spine (43.89 um of spine to its west, 48.77 um to its east).
     - low
     - The specification places it at the block's centre, which it is.
     - None needed.
   * - V7
     - The power grid section described the top's rails and straps in the spine only, not in the strip.
     - low
     - The section covers the strip's rows, which the top's grid reaches like the spine's.
     - The sign-off command's grid and IR checks of the top in runs signoff-clean-3 and signoff-clean-4.
   * - V8
     - The re-split of the hit budget quoted the top's hit path figures from before the strip, which added a buffer and a longer unrepeated route to most hit paths.
     - low
     - The integration notes quote the top's part of the hit paths on the release layout.
     - The partition budget check (``make check-targets``) in runs signoff-clean-3 and signoff-clean-4.
   * - V9
     - The clock window was set from hold alone, the spare clock gates' effect on the SLVT share was misstated for the aligner, the TT model is not compared with flat timing, and where the release layout's ``clk`` root stands was not recorded.
     - low
     - Setup each way, the SLVT effect and the TT model are stated. The ``clk`` root's place stays unrecorded, since the comparison already bounds its effect.
     - Flat timing of the release layout; ``make handoff``.
   * - V10
     - Spare cells serve no function in the netlist, while the requirements ask that every cell serve the function.
     - low
     - The spares are there for metal-only ECOs of the released block, as the specification's section Spare cells explains, and are counted apart from the logic in every figure of utilization and area.
     - None needed.

Release 1.2
-----------

The mask write ECO of release 1.2 (the RTL patch and the way the routed top takes it) was reviewed in the same way, from the requirements, the specification, the interface and the integration notes, with short simulations of the patched unit and top. No case was found in which an answered write is lost or a refused one takes effect. The findings were in the documents.

.. list-table:: Findings on the release 1.2 change
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - E1
     - The interface said that a MASK_WRITE answered OKAY takes effect whatever reset of the core follows, while both resets together drop a held write, as the power-on case requires.
     - moderate
     - The text says a core reset alone, and names the cycle in which both reset registers show reset as the one that drops the write.
     - Run ``mask_reset`` (power-on case).
   * - E2
     - The register map gave STATUS a reset value of 0, but after a core reset over a held write MASK_BUSY reads 1.
     - moderate
     - The reset column and the integration notes' reset row say so.
     - Run ``mask_reset`` (STATUS read in the first cycle after the reset).
   * - E3
     - A core reset that begins in the cycle in which the slices write the row, or the cycle after, finds the unit already empty, so MASK_BUSY reads 0 after it, while the documents gave only the held outcome.
     - low
     - The interface gives both outcomes for those two cycles. The row is written either way.
     - Run ``mask_reset``, which accepts either outcome there and checks that MASK_BUSY and the next write agree.
   * - E4
     - The condition for emptying the unit was given as both resets low for one ``axi_clk`` period, which is sufficient but not exact.
     - low
     - The interface gives the exact condition at the clock edges.
     - None needed.
   * - E5
     - After power-on or scan test with a core reset alone, the unit would keep whatever state it had, and the slices would write an arbitrary row.
     - low
     - The integration notes require both resets together at power-on and after scan test.
     - The four-state reset check, which starts with both resets low.
   * - E6
     - The documents did not define when a core reset begins, which decides whether a write that meets it is answered OKAY or SLVERR.
     - low
     - The interface defines it as the first cycle in which the core's reset register shows reset.
     - Run ``core_reset`` (a write open at each cycle of the reset's start) and run ``mask_reset``.

Release 2.0
-----------

The floorplan of release 2.0 (five partitions in one row over a strip of top rows, under a die of 66,000 um2) was reviewed in the same way, from the requirements and the new floorplan alone: the specification's sections on the partition ports, the pipeline, the floorplan, spare cells, clocks and the power grid, the integration notes' partition budgets, and a picture of the placed top. The review recomputed the outline, the partition areas at their starting utilization, the channel widths, the budget derivation and the latencies and found them right. The cases below are what it found. Each budget figure in the "test or run" column is the top's part measured by the project's budget check, which runs in every placed context on every sign-off.

.. list-table:: Findings on the release 2.0 floorplan
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - F1
     - The strip's routability was not shown. Every east-west route of the top runs in 52 um of strip, the first global route of the chosen floorplan had 72 tracks of overflow, and the outline cannot grow (665 rows give 66,037 um2, over the goal).
     - moderate
     - None to the floorplan. The overflow is against the capacity after the 30% adjustment, and the router reported free tracks on every such edge. The worst upright cut of the strip carries 854 nets on 1,976 M4 and M6 tracks (43%).
     - Run top-floorplans (worst cut, congestion map); the detailed route of every top since, with no router violation; the sign-off command's routing and DRC checks in the release run.
   * - F2
     - The map path's legs are about twice the derivation's distance: slice 3's map bits travel at least 242 um from the aligner's pins, so the plan's claimed margins on the map bits (470 ps) and the map control (530 ps) no longer held.
     - moderate
     - The derivation is redone on the 2.0 distances (integration notes, section Partition budgets). Measured on the 2.0 layouts, slice 3's map inputs reached 524 ps before the top's ECO stage against 510, and the map control 506 ps against 530, so the slice's map inputs are re-split to 630 ps and the aligner's map control to 610 ps, where both partitions had over 180 ps to spare.
     - Budget check in the release run (``make check-targets``).
   * - F3
     - The calibration read select (320 ps) holds only if the top's CAL_INDEX register is placed near the aligner, and nothing holds it there. Placed beside the AXI pins it would miss by about 12 ps.
     - moderate
     - The AXI group moved from the middle of the south edge to the channel between slices 0 and 1, after the first routed top gave 354 ps placed against 320. The budget check fails any placement that misses, and the top's ECO stage sizes cells on pins within 10 ps. The top's own constraints still do not carry the budgets, so the placer does not see them. That stays a listed weakness.
     - Budget check, placed and routed, in CI and in the release run.
   * - F4
     - The scan ports' functional budgets (input 660, output 630) kept little room on the 2.0 distances, by the plan's estimate 22 ps on slice 3's ``scan_out``.
     - moderate
     - None. Measured, slice 3's ``scan_out`` takes 523 ps of 630 and its ``scan_in`` 548 ps of 660 on the routed 2.0 top, and the pins stand on the south edge, as the tables now say.
     - Budget check in ``func`` and ``shift`` in the release run.
   * - F5
     - The hit budget was stated as 660 / 0 ps in the table and 720 / 15 ps in the re-splits, and its minimum of 15 ps rested on a channel route that 2.0 removes.
     - moderate
     - The re-splits now give 660 / -20 ps with their cause. The top's part came as short as 7 ps at FF on the first routed top (run top-floorplans), and the release rehearsal's routed top gave 1 ps before the mean arrival at FF on 33 hit pins (run signoff-clean-7), so the aligner closes hold on its hit inputs from 20 ps before the mean arrival. The constraints, the budget table and the integration notes give the same figures.
     - Run top-floorplans and run signoff-clean-7 (budget check), the aligner's sign-off hold check in the release run.
   * - F6
     - The aligner's south edge carries 565 pins on 45.85 um, nearly nine in ten of the places on M3 and M5, with no pin-access check.
     - low
     - None. The aligner's own router and the top's router reach every pin.
     - Detailed route of the aligner and the top, with no violation; the sign-off command's routing and DRC checks at both levels.
   * - F7
     - The spare cell table still gave the grids and reaches of release 1.x.
     - low
     - The table gives the 2.0 grids: 12 x 2 groups at the top, 4 x 6 in a slice, 2 x 6 in the aligner.
     - Spare reach in the target check of the release run.
   * - F8
     - Passages carried over from 1.x contradicted the floorplan: the clock at the north end of the spine, the segment registers at the spine, the maps in the aligner's quadrants, and the phase rows running toward the port edge.
     - low
     - The specification and the integration notes describe the strip.
     - None beyond the documents.
   * - F9
     - The strip was given as 52.22 um of rows, which is not a whole number of rows.
     - low
     - It is 193 rows, 52.11 um.
     - None beyond the documents.
   * - F10
     - The floorplan claimed that neighbouring slices gain for the ghost test by standing side by side, but slices have no pins on their west and east edges and meet only through the strip.
     - low
     - The claim is dropped.
     - None beyond the documents.
   * - F11
     - The derivation takes 120 ps for select logic of two or three gates, where three gates can take 157 ps.
     - low
     - None to the budgets, which rest on the measured top's parts where the estimate and the measure differ.
     - Budget check in the release run.

The review could not check the strip's track capacity (the documents gave no layer pitches), the IR drop on the new bump plan, the clock insertion and the slice's internal paths on its new shape. These rest on the sign-off runs of the release.

Release 2.1
-----------

Release 2.1 changes the top's ghost rule (specification, section Top, Capture and ghosts), so that no track is lost to the ghost test at any accepted number of phases. The amended rule was reviewed twice from the requirements and the rule's text alone, with the passages of the slice that it depends on. The first review read an earlier wording, under which a better candidate of the pass before counted only if sent and one of the pass after only if among that pass's best eight. Its first two findings led to the rule that was built, in which a candidate is removed only by a sent candidate near it, taken best first over a pass and the next. The second review read that rule.

.. list-table:: Findings on the amended ghost rule
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - G1
     - First wording. A ghost stood beside its better copy: a four-layer candidate at phase 0 of pass P+1 ranked ninth among that pass's candidates, so it did not count against its three-layer neighbour at phase 7 of P, yet P+1 sent it because four of the eight ahead of it were ghosts. At nine phases a mask row rewritten between two passes gave the same crossing two copies of different layers, both sent.
     - moderate
     - The rule that was built. Only a sent candidate removes its neighbours, and the passes are taken together best first, so the better copy is decided first and, if sent, removes the worse.
     - Run ``test=ghosts``, the better candidate that the full pass after leaves out (run ghost-rule-1).
   * - G2
     - First wording, and release 2.0. A chain of ghosts lost a track with free slots: a sent four-layer candidate on anchor 10, a better-than-three-layer candidate on anchor 11 near both, and a three-layer track on anchor 12 that is not near the first. Anchor 11 is a ghost of 10 and still removed 12.
     - moderate
     - The rule that was built. A ghost removes nothing, so anchor 12 is sent.
     - Run ``test=ghosts``, the chain of three in one pass; run ``test=workload``, whose random tracks met this case in three passes on the RTL of 2.0 (run ghost-rule-1).
   * - G3
     - Time zeros and passes around the orbit's end: read as plain numbers, crossing 0 comes before 3,563, and the order gives the wrong candidate.
     - moderate
     - The specification now compares time zeros the short way round the orbit. The model already did, and the RTL compares time zeros as offsets from the held pass's base, taken the short way.
     - Run ``test=orbit`` (tracks and pass edges across the orbit's end).
   * - G4
     - Neighbouring passes around a reset or a realignment were not defined, so the sent segments of a pass from before it could remove a candidate after it.
     - low
     - After a core reset the first pass reported has no pass before it (specification), as in 2.0. Across a realignment the RTL counts a neighbouring pass only when its time zeros lie within the reach of the phases, so a pass far away in crossings is never near. The passes whose history holds crossings from before a realignment are stale, and the bench does not compare their segments, so this case is not checked.
     - Run ``test=resets_units`` (first passes after each core reset); run ``test=strobes`` for the realignments, with the stale passes not compared.
   * - G5
     - Second review. A track whose masks match at three time zeros in a row gives candidates two crossings apart, because each anchor keeps its lowest phase, so they are not near and both are sent. Inside one pass, a track on anchor 20 matching at B+2 to B+4 and its neighbour on anchor 21 matching only at B+4 are both reported.
     - moderate
     - None. The ghost window of one crossing is the plan's (R6 above), and the release 2.0 rule had the same reach. Two crossings would also remove genuine tracks two crossings apart on one anchor, which the testbench expects to stand.
     - Run ``test=ghosts``, two tracks two crossings apart on one anchor.
   * - G6
     - Second review. At six or seven phases a track whose time zero is one of the group's untested crossings is never reported, with every slot free.
     - high against the goal as the review read it
     - None to the rule. The ghost test loses no track at any number of phases, and the crossings that six or seven phases never test are stated in the specification (sections Slice, Throughput, and Number of phases). The released build has eight phases.
     - ``make phases`` at six phases.
   * - G7
     - Second review. Around a realignment passes may lie other than eight crossings apart. At nine phases a pass two after a sent candidate can then hold its copy one crossing away, which only the pass between would have removed, so the track is reported twice.
     - moderate
     - The specification states that the rule's argument holds for passes eight crossings apart and gives no guarantee for the passes in flight around a realignment. The testbench does not compare those passes (they are stale), so the case stays open.
     - None. Listed in the README's open items.
   * - G8
     - Second review. The text claimed that every decision for pass P+1 made with P comes out the same later, but a three-layer candidate at the last phase of P+1 can be removed by P+2.
     - low
     - The sentence now names the candidates of P+1 that can be near one of P and those ahead of them in the order, for which it holds.
     - None needed, a wording fault.
   * - G9
     - Second review. At nine phases, with a mask rewritten between two passes, the later copy of a track can be the better one, so it is not reported "in the first of the two passes that has a slot".
     - low
     - The sentence in section Slice, Throughput now says that the track is reported in the pass of its better copy, or in the other pass if that one has no slot.
     - None of its own. Mask rewrites between the two passes at nine phases are not driven.
