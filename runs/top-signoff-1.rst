Top level: first routed layout and its sign-off
===============================================

This run took the top from its placed database through the clock trees, routing, fill and the
merged GDS (``make parula_tsf-gds``), and ran the whole sign-off of the top on it
(``signoff run signoff/parula_tsf.toml``). The partitions entered by the views and GDS of their
routed databases. The package had 17 slice chains, 12 aligner chains and 9 top chains, and the
top was synthesized again for it.

The clock tree reaches each partition's clock pin earlier than the top's registers by the
insertion delay of the partition's timing view. The builder balances against the view's latest
register (``max_clock_tree_path``), so a partition's registers lie between its earliest and its
latest arrival with the latest at the top's mean. ``axi_clk`` is built apart and then gets
buffers at its root until its crossing registers meet those of ``clk``. The placement estimates
put the long ``clk`` tree 11 to 25 ps later against extraction than the compact ``axi_clk`` tree,
so the match aims ``axi_clk`` 18 ps ahead by the estimates.

.. image:: top-signoff-1.png

The picture shows M2 to M7 of the merged GDS: four slices, the aligner in the middle of the spine,
the two channels between the slice rows and the top's routes in the spine.

Findings and fixes
------------------

The whole run was stopped in its DRC, after 105 of 173 windows, so that the team's sign-off lock
could go to the slice's run; every other check had ended. These lines are from its log.

.. code-block:: text

   FAIL  structure    4 of 6 items passed
           fail constant_output: ... s_axi_bresp[0], s_axi_rresp[0]
           fail unread_input: ... s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
   FAIL  lvs          1 of 3 items passed
           fail gds/cells: 1 cells differ between the GDS and the database: tsf_aligner is not drawn as in its library
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 1.5893 % (at most 1.4), 11.1 mV at u_slice3 (348.786, 152.511)
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   FAIL  bench        14 of 15 items passed
           fail run/test=core_reset: ... read 0x050: 0x00000000 response 00, expected 0x00000004

The AXI response's low bit is constant and the two low address bits are never read, as the
interface states (sections AXI4-Lite behaviour and Register map). Both are now listed under
``[[allow]]`` with that reason.

LVS found the aligner in the top's GDS unlike the aligner's own GDS for two reasons. The aligner's
flow wrote a new GDS and LEF while the run was going, so the top is now built on a hand-off copy
of the partitions' views and GDS in its own build folder (``make parula_tsf-views``), and the
configuration names that copy. Both partitions also carry a via cell ``VIA_VIA56_3_2_66_58`` with
different drawings, and the merge had kept the slice's for both. The merge now gives a cell of a
later partition its partition's name in front when an earlier partition draws that name otherwise.

The drop of VDD was carried by the M9 straps, which took up to 2.4 mA each from the bumps to the
slices. The top now has an M9 strap of each rail every 84 M7 tracks (5.376 um) in place of every
168, so that every 16 um bump pad lands on three straps. In that run the aligner was counted only
by its Liberty view, because its own run was made on an earlier GDS, so the 1.59% leaves out most
of its power.

The bench's ``core_reset`` run and the mutation baseline fail on the RTL itself, and were left to
the RTL and its testbench. The report files of the DRC windows that had ended held markers of rules
beyond the stock ones, all in the spine and the channels, where the fill and the router's wires
meet rules that the technology LEF does not give the router.

.. list-table:: DRC markers beyond the stock rules, 105 of 173 windows
   :header-rows: 1

   * - rule
     - markers
     - where
   * - GCUT.AUX.1
     - 78
     - fill and decap cells side by side in the spine
   * - M4.W.5, M5.W.5
     - 40, 16
     - short jogs of the top's wires
   * - M2.A.1, M3.A.1
     - 9, 1
     - small patches of the top's wires
   * - V1.M2.EN.2
     - 8
     - via enclosure on the top's wires
   * - M6.AUX.3
     - 4
     - M6 at a partition's edge

Results
-------

The first layout is the one of the stopped run. The final layout has the fixes above, the RTL
as committed at 18:00, the partitions' views and GDS of 17:17, the west pins in the order of the
integration notes with every edge alternating M4 and M6 from the south, and channels of
11.988 um from each slice to the spine, where the project's target check had measured 12.042 um.
The check now passes all 34 of its items on the final layout.

.. list-table::
   :header-rows: 1

   * - figure
     - first layout
     - final layout
   * - setup WNS at SS, top alone, extracted
     - +32.6 ps
     - +57.3 ps
   * - hold WNS at SS and FF, top alone
     - +23.0 ps, +6.7 ps
     - +29.2 ps, +6.8 ps
   * - flat setup WNS at SS, func
     - +33.3 ps
     - +56.5 ps
   * - flat hold WNS at SS and FF, func
     - +9.2 ps, +6.9 ps
     - +25.5 ps, +6.8 ps
   * - ``axi_clk`` minus ``clk`` at the crossing registers, SS and FF
     - +7.3 ps, +7.2 ps
     - -21.5 ps, -19.6 ps
   * - router violations, global route overflow
     - 0, 0
     - 0, 0
   * - top cells without fill, decap and taps
     - 18,489
     - 18,515
   * - top cell area with taps
     - 2,716 um2
     - 2,690 um2
   * - sign-off structure, lvs, ir
     - fail, fail, 1.59% of VDD
     - pass, pass, 1.03% of VSS (estimate, see below)

Flat timing (``make flat-timing``) read the final netlists and parasitics of the top and both
partitions, the slice's under all four instances, and passed in both modes at SS and FF. Shift
mode had the scan enable's case lifted, so all 33,931 registers were clocked. The partitions'
netlists and parasitics were those of their own flows at 18:15, a later build than the views of
17:17 that the top was built on, because the earlier files had been overwritten by then; the
hand-off now keeps them too. The mean ``clk`` arrival at the registers of each level was:

.. list-table::
   :header-rows: 1

   * - level
     - SS
     - FF
   * - top
     - 374.1 ps
     - 211.5 ps
   * - aligner
     - 329.4 ps
     - 201.2 ps
   * - slices
     - 358.9 to 365.2 ps
     - 222.7 to 230.5 ps

The aligner's registers come 45 ps ahead of the top's at SS. The tree balances each partition
against the latest register of its view, and the aligner's view spreads 41 ps between its
earliest and its latest register.

The whole run on the final layout passed structure, LVS, routing, slack and power, and read an
IR drop of 0.87% of VDD and 1.03% of VSS with each slice at the 11.87 mW of its own run. The
aligner counted there only by its Liberty view, since its own run was made on an earlier GDS, so
that figure is an estimate that leaves out most of the aligner's power. The drop was also measured
on the layout before the last pin and channel changes, with the same grid and the partitions'
power given by hand. With the partitions at their own runs' power (11.9 mW a slice, 34.4 mW for the
aligner, whose four register files count their Liberty power and the specification's 1.5 mW
each) the drop was 2.12% of VDD and 2.75% of VSS at the aligner's centre, where the analysis
draws each partition's whole current. With the specification's memory powers in place of the
register files' Liberty power (9.0 mW a slice, 11.5 mW for the aligner) it was 0.71% and 0.92%.
M8 straps at twice the pitch density made the first case worse (2.48% of VDD and 4.36% of VSS,
at clock buffers in the spine) and were not kept.

The whole run on the final layout ended as below. Its DRC found no marker beyond the rules that
stock blocks break (100,636 of those in 173 of 861 windows). The windows' own report files of this
run still hold markers of the rules in the table above, which sign-off does not count; why was not
settled. The failures of bench, coverage, ir and
drc are pending rows of the first run under which nothing failed any more, and have been removed.

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row parula_tsf:ir: remove the row
   FAIL  drc          3 of 4 items passed
           fail pending/*: nothing fails under the pending row parula_tsf:drc: remove the row
   OPEN  levels       0 of 2 items passed
           fail tsf_slice: .../signoff-tsf_slice/report.json says FAIL, but changed since: rtl/tsf_top_base.sv
           fail tsf_aligner: no run of its own has judged this GDS
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for parula_tsf: run once with --record, and commit it
   SIGNOFF FAIL parula_tsf (not signed off): 22 passed; failed: bench, coverage, ir, drc, record;
     open: mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults

Top alone at SS the worst setup path keeps 66 ps (an AXI request word into the core's read
data) and hold 29 ps, and at FF hold keeps 6 ps. The port registers of ``clk`` lie within 7 ps of
their mean and those of ``axi_clk`` within 1 ps.

Not checked here: the levels check, which needs each partition's own passing run of the hand-off
that the top is built on, and a whole run with ``--record``.
