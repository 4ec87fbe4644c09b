Spare buffer wired in by a metal-only ECO
=========================================

The top keeps groups of spare cells with their inputs on a tie cell and their outputs open, so
that a late fix can be made in metal alone. This run shows that one of them can be used:
``make spare-eco`` takes a copy of a routed top with spares, wires one spare buffer into a
nearby net as a repeater by connectivity edits and an incremental route
(``flow/top/spare_eco.tcl``), merges the GDS as the top's own flow does, and then checks with
``scripts/eco_base_compare.py`` that only metal and vias changed.

The spare cells are placed by ``flow/spares.tcl``, which was not yet committed then. The routed
top with spares was therefore built from that script apart and copied, with the partitions' views
it was merged from, into ``build/spares-top-base``::

   make spare-eco THREADS=3 SPARE_ECO_BASE=build/spares-top-base

The base files were 9_final.odb (sha256 e1043372...), 9_final.def (1319d7f7...) and 9_final.gds
(f751dec3...). It holds 36 spare buffers (BUFx4f) in the top.

The edit
--------

The stage picks its net by query. A candidate is a signal net of the top between its own
standard cells, with one driver and at least 10 um between its pins, no port, partition, tie,
spare, clock, scan-in or scan-enable pin, and off the scan enable's buffer tree. Each pairing
with a free spare buffer is ranked by the detour that the buffer adds, and the first whose driver
has 100 ps of setup slack or more is taken.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - spare
     - ``spare_x4_y4_buf`` (BUFx4f_ASAP7_75t_R) at 243.648, 129.465 um, fixed
   * - net
     - ``_01978_``, driven by ``u_capture.g_slice[2].result[39]$_DFF_P_/QN``
   * - edits
     - spare input taken off the tie net ``spare_x4_y4_low`` and put on ``_01978_``; the two sinks
       ``rebuffer1556/A`` and ``hold5533/A`` moved to the new net ``spare_x4_y4_buf_out``, which the
       spare drives; detour 0 um
   * - routed again
     - ``_01978_`` and ``spare_x4_y4_low`` (wires destroyed), ``spare_x4_y4_buf_out`` (new)
   * - instances
     - none added, removed, moved or resized (checked in the stage and by the comparison)

The spare and its tie net carry dont_touch, which forbids any change to their pins, so the stage
lifts it for the edit and sets it again afterwards. The tie net keeps its other spare inputs.

Result
------

The detailed route ended with 0 violations. Timing below is from the stage's own extraction of
the routed result, at SS for setup and at FF for hold.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - after the ECO
   * - setup slack at the driver pin
     - 313.1 ps
     - 294.7 ps
   * - hold slack at the driver pin
     - 27.0 ps
     - 34.6 ps
   * - setup WNS at SS
     - 52.3 ps
     - 52.3 ps
   * - hold WNS at FF
     - 12.0 ps
     - 12.0 ps
   * - slew, load and fanout violators
     - none
     - none
   * - router violations
     - 0
     - 0

The spare adds 42.9 ps at SS on the path to ``u_ghost.next_span[32]``. The comparison of the
base and the result passed::

   PASS instances: 117226 in both, each with its master, location and orientation
   PASS gds: every layer outside metal and vias is the same in all 251 cells, and so is every placement of a cell that holds such a layer
   METAL M1 19/0: 2 shapes only before, 3 only after, 0.0020 um2 between them, in parula_tsf within (243.45,129.436;244.926,129.728) um
   METAL M2 20/0: 11 shapes only before, 16 only after, 0.0589 um2 between them, in parula_tsf within (243.288,123.03;244.931,137.484) um
   METAL V1 21/0: 2 shapes only before, 3 only after, 0.0016 um2 between them, in parula_tsf within (243.45,129.438;244.926,129.726) um
   METAL V2 25/0: 4 shapes only before, 7 only after, 0.0036 um2 between them, in parula_tsf within (243.504,123.03;244.422,137.484) um
   METAL M3 30/0: 9 shapes only before, 14 only after, 0.4286 um2 between them, in parula_tsf within (243.504,123.025;244.422,137.489) um
   METAL V3 35/0: 2 shapes only before, 2 only after, 0.0017 um2 between them, in parula_tsf within (244.044,123.12;244.17,125.688) um
   METAL M4 40/0: 8 shapes only before, 3 only after, 0.0076 um2 between them, in parula_tsf within (244.033,123.12;244.201,125.688) um
   METAL V4 45/0: 2 shapes only before, 0 only after, 0.0012 um2 between them, in parula_tsf within (244.128,123.12;244.152,125.688) um
   METAL M5 50/0: 3 shapes only before, 0 only after, 0.0622 um2 between them, in parula_tsf within (244.128,123.109;244.152,125.699) um
   PASSED

Every change lies in a box of 1.6 x 14.5 um around the spare. The router rewired only the nets
it was given: in the DEF's nets section, only ``_01978_`` and ``spare_x4_y4_low`` differ, and
``spare_x4_y4_buf_out`` is new.

The comparison fails where it must. The same ECO result with one poly box added beside the spare
(244.0, 130.0 um) gave exit 1::

   PASS instances: 117226 in both, each with its master, location and orientation
   FAIL gds: base layer GATE 7/0 in cell parula_tsf: 1 shapes only in the layout after
   ...
   FAILED

The case ``tests/cases/eco_base_layers.sh``, which ``make check-cases`` runs on the routed
slice, passes an added M3 shape and fails an added poly shape, a BUFx2 swapped to a BUFx3 in both
the DEF and the GDS, and a truncated GDS (exit 2). Run by hand on the release top
(``ECO_CASE_LAYOUT=build/parula_tsf/9_final``) it gave the same four verdicts. On the release top,
which has no spares, the stage stops with ``no free spare buffer named spare_* in
build/parula_tsf/9_final.odb``.

How the comparison works
------------------------

The metal and via layers are the layers that the kit's LEF/DEF layer map (``asap7.lyt``) names
M1 to M9 and V0 to V9, with their label and pin datatypes, read at run time. Every other layer
counts as base, including layers that the map does not name (such as the cells' fin, implant and
threshold layers). KLayout's LayoutDiff compares the two GDS cell by cell. A base shape or text in
one layout and not the other fails, as does a cell that holds base layers in one layout only, or
any placement of such a cell that is not in both. Because every cell's own base shapes and every
placement of a cell with base shapes are equal, the flattened base layers are equal too. The
check is stricter than a flat comparison, since it would also fail a layout drawn the same way
with another hierarchy.

Time
----

``make spare-eco`` took 74 s on 3 threads: about 17 s for the stage (read, extraction, edits,
routes, writes and extraction again), 30 s for the GDS merge and 27 s for the comparison (430 MB).
The case takes 48 s on the slice.

Not checked
-----------

- The design's sign-off was not run on the result: no DRC with the kit's deck, no LVS, antenna,
  IR drop or the sign-off command's own extraction. The kit's KLayout deck on a 31 x 87 um clip of
  a trial result had not finished after 30 minutes and was stopped, so the router's own count
  stands alone.
- The repeater has no timing purpose. The net was chosen for an easy demonstration, and its
  timing was read from the router's extraction only.
- The DEF comparison covers the components and the die area. Port pins are shapes on metal
  layers, so a moved pin would pass as metal.
- The stage was first tried on a scratch copy of the release top with one stand-in spare group in
  place of a decap. That result is not the demonstration and nothing of it is committed.
- At the time of this run ``make spare-eco`` with no base named worked on a routed top without
  spares, since the spare placement had not yet come in; it now comes with every build.

From committed files
--------------------

``make signoff`` now ends with ``make spare-eco`` on the routed top. In the clean run
signoff-clean-3 (commit 0a34013, the release layout with the west strip; that commit is not in
the repository's history, and its files came in with 446763e to 9af6f00) the stage took
``spare_x8_y4_buf`` into net ``_02158_`` for its two sinks, routed it with no violation, and the
comparison passed every one of the 118,298 instances and every base layer of all 259 cells, in
60 s.
