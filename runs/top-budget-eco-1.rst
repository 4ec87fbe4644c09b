Top budget ECO 1: the top's part of every partition pin brought within its budget
=================================================================================

The project's budget check on the routed top failed one item of 536. The top's part of the
slice's ``res_shift`` output, on the third slice, was 631 ps against the 630 ps that the
integration notes give it (section Port budgets), while the other three slices stood at 596,
532 and 509 ps:

.. code-block:: text

   FAIL 9_final/budget/func/u_slice2/res_shift: 1 pins, 1 timed, ..., top part 631 ps at most (u_slice2/res_shift),
     230 ps at least, budget output 630 / 0 ps 1 late: {u_slice2/res_shift 631}

Cause
-----

The pin feeds the capture clock gate's enable through two buffers, an OR2 and an OR3 that
drives 15 loads, and a BUFx3 on a 19.4 fF net (slew 106 ps), so the gate's setup time is 80.5 ps.
The top's own timing had 162 ps of slack on that path, since the slice's Liberty view puts most
of the cycle inside the slice. The top's repair never saw it, because the budget is a contract
between the levels that the top's constraints do not carry. The budgets, the RTL and the
partitions stay as they are, so the top has to give the time back.

Fix
---

A new stage of the top, ``flow/top/eco.tcl`` (``make parula_tsf-eco``), runs between detailed
route and the final stage on the routed database. It reads the budget table that the checks
make from the integration notes (``scripts/budget_table.py``, written to
``build/parula_tsf/budgets.txt`` and part of the stage's signature), extracts the routed
wires, and computes the top's part of every budgeted pin of the functional mode as the check
does. Every pin within 10 ps of its budget is mended. The margin is there because the ECO's own
new routes and the final extraction move the figure by a few picoseconds.

For each such pin the cells of the top between the start and end of its worst path are tried in
every equivalent size and Vt (the flow's dont-use cells left out). The smallest choice that
brings the pin to 10 ps under its budget is kept, RVT ahead of LVT and SLVT at equal area, or
else the one that gains most. A change stays only while the top's worst setup and hold slack
do not fall below zero. The resized cells are then legalized with every other cell locked, the
fill goes back, the wires of the resized cells' nets are destroyed, and global and detailed
route run incrementally. The final stage now reads this stage's database.

On this layout one cell was changed:

.. code-block:: text

   margin 10 ps, 1 pins within it or over budget
   u_slice2/res_shift output budget 630: top part 631.3 before, 613.5 after sizing
     rebuffer3750 BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_L
   nets routed again: 2
   u_slice2/res_shift routed: top part 620.7, budget 630
   router violations: 0

Results
-------

The figures are from ``make parula_tsf-gds THREADS=6`` and ``make check-targets THREADS=6``,
before the ECO on the release layout of every level and after it on the same partitions. Only one budget item moved by
3 ps or more, at either corner or in either mode.

================================  ==========  ==========
Figure                            Before      After
================================  ==========  ==========
u_slice2/res_shift, func SS, max  631 ps      621 ps
u_slice2/res_shift, func SS, min  230 ps      222 ps
Budget items passed               535 of 536  536 of 536
Setup WNS at SS                   59.1 ps     59.0 ps
Hold WNS at SS                    21.5 ps     21.5 ps
Setup WNS at FF                   290.7 ps    290.7 ps
Hold WNS at FF                    8.3 ps      8.3 ps
Router violations                 0           0
Logic cells                       19,000      19,000
Cell area of the top              2651.4 um2  2651.4 um2
================================  ==========  ==========

Sign-off's own run on the new layout (``signoff run -j 6 signoff/parula_tsf.toml --only
slack,electrical,routing,placement,clocks,lvs,antenna,equiv,structure --out build/so-budget-1``)
passed every check it ran:

.. code-block:: text

   figures: ... cell_area_um2=2651.4 wire_length_um=3.2958e+05 period_ns=0.959 setup_slack_ns=0.06504 hold_slack_ns=0.007004
   SIGNOFF PARTIAL parula_tsf (not signed off): 8 passed; not applicable: antenna; not run: ...

``make handoff THREADS=6`` made the views from the new layout and its comparison passed (largest
difference 1.4 ps with a BUFx4 and 2.8 ps at a 20 ps transition, limits 5.0 and 10.0 ps).
``make flat-timing`` passed in both modes at SS and FF, with func setup at 44.5 ps and hold at
13.4 ps (SS) and 7.8 ps (FF), as on the clean release run.

The budget's margin after the route is 9 ps, so the reroute of the buffer's two nets took 7 ps
of the 17 ps that sizing gave. In ASAP7 the RVT and LVT cells have the same pins, so such a
swap could keep its wires, but the stage reroutes every resized cell's nets alike.

The IR items of the target checks read the sign-off reports of the clean release run, copied
into the build folder, so their figures are those of the layout before the ECO. The rerouted
nets moved 359 of the 20,300 nets in the extracted parasitics, most of them by coupling to the
new wires.

Not run
-------

The whole sign-off of the top was not run, nor its DRC deck, power or IR. The partitions were
not rebuilt or signed off again, since nothing of theirs changed. The stage was seen on this
one miss only: a pin whose worst path runs through no top cell, or which sizing alone cannot
mend, is reported with its figures and left for the check to fail.
