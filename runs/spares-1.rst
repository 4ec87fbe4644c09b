Spares 1: spare cells at every level, and the whole sign-off with them in
=========================================================================

.. image:: spares-1.png

The picture shows the slice's routed layout from this run, drawn by ``scripts/spare_picture.py``.
Each red frame is a spare group, with fill, decap and taps left out.

Every level now gets groups of spare cells for metal-only ECOs once its logic is placed, as the
specification describes in its section Spare cells. A group is two INVx2, a BUFx4f, NAND2x1,
NOR2x1, AO21x1, OA21x2, AO22x1 (the mux, with an inverter), XOR2x1, an SDFHx1 and an ICGx1, with
one TIELOx1 on all 26 inputs and every output open. The groups stand on a grid of tiles cut from
the rows' bounding box, at a pitch of 20 um in the partitions and 30 um at the top, and are
fixed and dont_touch. The partitions were rebuilt from detailed placement on 3 threads each, and
the top from synthesis on 3 threads on the partitions' new views (``make tsf_slice-gds
tsf_slice-abstract``, the same for the aligner, then ``make parula_tsf-gds``), each in about five
minutes. The target checks on the routed layouts gave:

.. code-block:: text

   PASS spares: 20 groups of 10 kinds and a tie, 240 cells, 31.49 um2 against 4444.79 um2 of logic (0.71%) ...
   PASS spares/reach: every register within 20.4 um of a spare of each kind, limit 30.0 um
   PASS spares: 16 groups of 10 kinds and a tie, 192 cells, 25.19 um2 against 2889.04 um2 of logic (0.87%) ...
   PASS spares/reach: every register within 19.8 um of a spare of each kind, limit 30.0 um
   PASS spares: 36 groups of 10 kinds and a tie, 432 cells, 56.69 um2 against 2546.02 um2 of logic (2.23%) ...
   PASS spares/reach: every register within 28.9 um of a spare of each kind, limit 45.0 um

The tied clock pins kept the spares off the trees, and the tree builder ran with the spare flops
and clock gates dont_touch. The timer lists the spare flops as unclocked registers, but the sign-off
command's constrained check takes a clock pin held by a tie as constant, so it reported 0 register
clock pins without a clock at every level. Repair left the shared ties alone (RSZ-9918 on each
group's tie, held by dont_touch). The flow's own chain checks count the spare flops apart, and
``make check-scan`` shifted every chain at all three levels (20, 16 and 36 spare flops off the
chains, the longest chain 391 flops).

Sign-off
--------

Each level first ran the checks that spares can touch (``--only structure,equiv,rtl,gatesim,
placement,clocks,electrical,slack,constrained,routing,lvs,drc,power,ir``), then a whole run. The
partitions' whole runs took ``--record``, since the spares move their cell area, and the new
figures are in runs/signoff.csv. The top's whole run did not, because it failed.

.. code-block:: text

   SIGNOFF PARTIAL tsf_slice (not signed off): 14 passed; not run: ...
   SIGNOFF PARTIAL tsf_aligner (not signed off): 14 passed; not run: ...
   SIGNOFF PASS tsf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tsf_aligner: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL parula_tsf (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, faults

The top's ``--only`` run was stopped during drc, since the whole run that followed ran drc too.
Before it stopped it had failed electrical in the same way as the whole run.

.. list-table:: Sign-off figures, before (release 1.0 record) and with spares
   :header-rows: 1

   * - level
     - setup at SS
     - hold at FF
     - cell area
     - power
     - wire
   * - ``tsf_slice``
     - +76.9 to +75.7 ps
     - +7.2 to +7.4 ps
     - 4,456.0 to 4,476.3 um2
     - 12.28 to 12.31 mW
     - 190,913 to 190,795 um
   * - ``tsf_aligner``
     - +41.3 to +50.0 ps
     - +8.0 to +8.3 ps
     - 2,853.9 to 2,914.2 um2
     - 34.53 to 34.56 mW
     - 116,784 to 117,761 um
   * - ``parula_tsf``
     - +41.1 to +57.5 ps
     - +9.9 to +12.3 ps
     - 2,489.5 to 2,602.7 um2
     - 52.05 to 52.15 mW
     - 337,212 to 337,580 um

IR drop was 0.12% in the slice (0.13% before) and 0.50% in the aligner, as before. The partitions' new logic power
(5.38 and 5.62 mW) was taken into the top's IR load with ``scripts/partition_power.py`` before the
top's runs.

The top's failures
------------------

Electrical failed on the scan enable's nets in both modes at SS:

.. code-block:: text

   fail slew/func/SS: 33 pins over; worst u_capture.g_slice[2].u_capture_gate.u_icg/SE 0.459 ns (at most 0.32), rebuffer618/A 0.4527 ns (at most 0.32)

All 33 pins hang on ``net617``, which a BUFx2 (``rebuffer617``, added by the setup repair of
detailed placement) drives to 31 loads over 98 um of the spine. No spare cell is on it or beside
it. The clock tree stage repairs the scan enable's slew with its case analysis lifted, but then
runs the setup repair, which sizes all cells together for area and took 1,638 cells down, with the
scan enable's nets constant to it again. A second slew repair right after the timing repair found
nothing, and only once the parasitics were estimated again did it see these nets. The same top
built without spares on the same partition views, from the same stitched database, had the same
36 pins over the limit by the placement estimate after its clock tree stage, so the spares are not
the cause. The top's netlist differs from the released
one because the partitions' new timing views start a new synthesis of the top.

A scratch build of the top repeated the slew repair at the end of the clock tree stage, after the
timing repair, on freshly estimated parasitics, with the case analysis lifted as before:

.. code-block:: text

   unset_case_analysis [get_ports scan_en]
   estimate_parasitics -placement
   repair_design -slew_margin 30
   set_case_analysis 0 [get_ports scan_en]

That repair found 4 slew violations and buffered 4 nets. Routed to GDS, the scratch layout passed
``signoff run --only electrical,slack`` (13 of 13 and 36 of 36, setup +73.2 ps, hold +13.3 ps). This
change belongs in the top's clock tree stage, which another branch owns, so it is not committed
here, and the committed top stays the one that fails.

Record failed on the top's cell area, which rose 4.5%: 56.7 um2 of spares and 56.5 um2 from the new
synthesis and repair. It needs ``--record`` once the top passes.

Project checks
--------------

On these layouts ``make check-targets`` passed all 536 items at every level, the budgets, latencies,
clocks and IR split included, ``make check-reset`` passed on the RTL and on the netlists, and
``make check-cases`` caught all eleven bad inputs, the new one of the spare checks included.

Not run or not checked
----------------------

- ``make flat-timing`` and the hand-off (``make handoff``) were not run on these layouts.
- The equivalence script's new filter for fill, decap and spares was checked on the slice's routed
  netlist only by counting what it removes; the equivalence checker itself ran only in the sign-off
  command's equiv and rtl checks, which passed at every level.
- The top's layout with the fix above was judged by electrical and slack alone.

On the release layout
---------------------

The top of this run had the spares but neither the west strip nor the reduced gates of the AXI
port cones. The release layout, which has all three, passed electrical with every other check in
run signoff-clean-3 (and before it in the whole run of the working build that recorded the top's
figures), so its scan enable nets meet the slew limit. The cause found here stays: the clock tree
stage repairs the scan enable's slew before its setup repair, and nothing checks those nets again
after it, so another layout can miss the limit the same way. The fix above was not taken into the
flow, and the weakness is listed in the README's open items.
