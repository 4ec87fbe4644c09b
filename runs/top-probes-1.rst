Top probes on the 2.0 layout: crossing setup, IR with the memories' Liberty power, a budget miss past the ECO
=============================================================================================================

Three figures that the 2.0 integration notes lack, and one bad input of the top's budget ECO
stage, made into make targets so that the release run of 2.1 can give them again. Every figure
below is from the 2.0 release layout, the build of run signoff-clean-9, whose top, partition
views, libraries and partition sign-off reports were copied into the build folder as they
were. Nothing was rebuilt.

Crossing setup
--------------

The notes set the window between the two clock pins from flat timing's hold between ``clk`` and
``axi_clk`` (9.0 ps for a later ``axi_clk`` and 60.4 ps for an earlier one on 2.0), but setup
across the crossings had last been probed on the 1.1 layout, by hand. ``make flat-timing`` now
times it in every run. Each of the four runs writes its crossing hold figures first. A ``func``
run then waits for those of the other three, takes the least hold slack each way as the window,
and times the worst setup path each way with ``axi_clk``'s source latency at 0, at the later edge
and at the earlier edge. A worst slack that does not move by the skew (within 0.05 ps)
stops the run, because the latency would then not have been applied. Every figure is one ``flat_crossing`` line
in the target's output and in ``build/flat/func_<corner>.crossings.summary``, and the paths are
in ``func_<corner>.crossings.rpt``.

.. code-block:: text

   flat_crossing mode=func corner=SS check=window later_ps=9.0 earlier_ps=60.4 runs=func_SS,func_FF,shift_SS,shift_FF
   flat_crossing mode=func corner=SS check=setup from=clk to=axi_clk skew_ps=0.0 slack_ps=439.9 startpoint=scan_in[2] endpoint=u_axi.read_data[16]$_DFFE_PP_/SI
   flat_crossing mode=func corner=SS check=setup from=axi_clk to=clk skew_ps=0.0 slack_ps=52.8 startpoint=u_axi.request_word[3]$_DFFE_PP_/QN endpoint=u_registers.answer_data[21]$_SDFFE_PP0P_/D
   flat_crossing mode=func corner=SS check=setup from=axi_clk to=clk skew_ps=9.0 slack_ps=43.8 startpoint=u_axi.request_word[3]$_DFFE_PP_/QN endpoint=u_registers.answer_data[21]$_SDFFE_PP0P_/D
   flat_crossing mode=func corner=SS check=setup from=clk to=axi_clk skew_ps=-60.4 slack_ps=379.5 startpoint=scan_in[2] endpoint=u_axi.read_data[16]$_DFFE_PP_/SI

.. list-table:: Worst setup slack between the clocks in ``func``, 2.0 release layout (ps)
   :header-rows: 1

   * - ``axi_clk`` edge at its pin against ``clk``
     - ``clk`` into ``axi_clk``, SS
     - ``axi_clk`` into ``clk``, SS
     - ``clk`` into ``axi_clk``, FF
     - ``axi_clk`` into ``clk``, FF
   * - together, as declared
     - 439.9
     - 52.8
     - 516.2
     - 479.7
   * - 9.0 ps later (window edge)
     - 448.9
     - 43.8
     - 525.2
     - 470.7
   * - 60.4 ps earlier (window edge)
     - 379.5
     - 113.2
     - 455.8
     - 540.1

The limiting path from ``axi_clk`` into ``clk`` runs from the AXI request holding register
``u_axi.request_word[3]`` through the register read select, 14 gates, a buffer and two hold buffers,
into ``u_registers.answer_data[21]``. A late ``axi_clk`` at the window's edge leaves it 43.8 ps at
SS, against 46 ps on the 1.1 layout (59.1 ps as declared, with a 13 ps window edge). The limiting
path from ``clk`` into ``axi_clk`` is not between registers. It starts at the port ``scan_in[2]``,
which the functional constraints time on ``clk`` with 300 ps, and ends at the scan input of
``u_axi.read_data[16]``. Every register-to-register crossing that way therefore keeps at least 439.9
ps as declared and 379.5 ps at the earlier edge, at SS. At both edges of the window setup keeps at
least 43.8 ps, so the window stays as hold sets it. The sign-off command's 61.2 ps for the top (run
signoff-clean-9) times the top with the partitions' views and is not the same figure.

The four runs passed as before (``func`` SS setup +29.8 ps, FF hold +6.8 ps, no unannotated
net). The first run was made with a draft that also failed the target on a negative figure at a
window edge. The committed script only reports these figures, because the verdict of flat timing
is that of the clocks as declared, and its run gave every figure and verdict again unchanged. The
two runs took 13.5 and 15.8 minutes with the machine's load average near 30 on 15 cores, against
7.5 minutes in run signoff-clean-9. The crossing setup adds about 1.5 minutes to each ``func``
run. The ``shift`` runs had written their hold figures before the ``func`` runs needed them, so
no run waited, and FF is timed as well at that cost. The flat timing check's own bad inputs
(``make flat-timing-case``) still gave their two verdicts with the committed script. Its run with
the clock cut to 700 ps went through the crossing setup on its own window, 37.4 ps later and
136.8 ps earlier, and the slack moved by the skew there too.

IR drop with the memories' Liberty power
----------------------------------------

The top's IR check counts each partition at its own run's logic power plus the specification's
memory power (4 mW for the slice's 256x128 SRAM, 1.5 mW for each of the aligner's 64x64 register
files). On the 1.x layout the same check with the memories at their abstract Liberty power gave
1.76% of VDD and 2.28% of VSS (runs top-ir-load-2 and top-ir-load-4). Those runs rewrote the
top's configuration with ``scripts/partition_power.py --memory liberty`` and ran ``signoff run
signoff/parula_tsf.toml --only ir``. ``make ir-liberty`` does the same on a copy of the
configuration in ``build/ir-liberty``, so the committed setting stays as it is, and prints one
line a rail (``scripts/ir_rails.py``). The copy counts the slice at 8.02 mW (SRAM 2.93 mW) and the
aligner at 28.66 mW (register files 5.735 mW each), from the partitions' runs of signoff-clean-9.

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 586 s
           fail drop/VDD: 1.9386 % (at most 1.4), 13.6 mV at u_aligner (24.075, 118.023)
           fail drop/VSS: 2.1103 % (at most 1.4), 14.8 mV at u_aligner (24.075, 117.639)
   ir-liberty rail=VDD drop_pct=1.939 drop_mv=13.6 share_pct=1.4 node=u_aligner x_um=24.075 y_um=118.023 status=fail
   ir-liberty rail=VSS drop_pct=2.110 drop_mv=14.8 share_pct=1.4 node=u_aligner x_um=24.075 y_um=117.639 status=fail

.. list-table:: Static drop of the top, 2.0 release layout
   :header-rows: 1

   * - partition power
     - VDD
     - VSS
     - run
   * - logic and the specification's memory power (the sign-off setting)
     - 0.79%
     - 0.86%
     - signoff-clean-9
   * - logic and the memories' Liberty power (estimate)
     - 1.94%
     - 2.11%
     - top-probes-1
   * - the same on the 1.x layout
     - 1.76%
     - 2.28%
     - top-ir-load-4

The figure that counts is the first row, within the top's 1.4% share. With the register files at
their Liberty power the aligner's load is about 2.4 times its setting, and the top's own drop would
exceed its share on both rails, and on VSS the whole 2% alone. The worst node is the aligner's
supply pin column, as with the sign-off setting. The second row rests on the register files'
typical-only abstract view and on the single-load model of the partitions, and is an estimate.
On 2.0 VDD is higher and VSS lower than on 1.x. The 2.0 feed has 28 VDD and 21 VSS bumps against
32 of each on 1.x, and the two layouts were not compared further.

A budget miss that sizing cannot mend
-------------------------------------

The top's ECO stage sizes cells on the worst path of each partition pin within 10 ps of its
budget and leaves any pin it cannot bring in for the budget check to fail. The new bad input
``tests/cases/budgets_eco_unmendable.sh`` (in ``CHECK_CASES``, so ``make check-cases`` and
``make signoff`` run it) budgets the aligner's ``cal_rd_index`` at 150 ps instead of 320 ps in a
copy of the integration notes. It runs the ECO stage on the base top's routed database
(``9_2_detail_route``), then the budget check in ``func`` on the stage's database and extraction,
and then the pending gate on the check's log. It passes only if the stage took the pins up, the
check failed on ``cal_rd_index`` with the pins late and on nothing else, and the gate refused the
log.

.. code-block:: text

   u_aligner/cal_rd_index[6] input budget 150: top part 330.6 before, 237.9 after sizing
   u_aligner/cal_rd_index[7] input budget 150: top part 286.3 before, 196.1 after sizing
   u_aligner/cal_rd_index[6] routed: top part 237.4, budget 150
   FAIL budget/func/u_aligner/cal_rd_index: 8 pins, 8 timed, 0 constant, 0 without load, 0 untimed, top part 237 ps at most (u_aligner/cal_rd_index[6]), 112 ps at least, budget input 150 / 0 ps 8 late: ...
   gate: 78 items passed, 0 open on the pending list, 1 failing
   budgets_eco_unmendable: the ECO stage left the calibration read select over 150 ps and the check failed on it, as it must

.. list-table:: Top's part of ``u_aligner/cal_rd_index`` with a 150 ps budget, 2.0 release layout (ps)
   :header-rows: 1

   * - figure
     - before the ECO stage
     - after sizing
     - routed after the stage
   * - largest
     - 330.6 (``[6]``)
     - 237.9 (``[6]``)
     - 237.4 (``[6]``)
   * - smallest
     - 229.6 (``[2]``)
     - 196.1 (``[7]``)
     - 195.7 (``[7]``)

The stage changed 17 inverters and buffers on the eight paths, all to SLVT and most to a larger size
(INVx1 to INVx3 or INVx4, BUFx3 to BUFx12f), and the route of the resized nets left no violation.
The ECO stage itself exits 0 on such a miss, and the top's setup and hold were 51.7 and 34.3 ps at
SS after it, as after the stage of the release build. The case took 35 to 39 s on two threads.

That ``make signoff`` fails on such a miss was established by reading, and by running the gate
on the case's log. The Makefile's ``signoff`` target runs every target of ``SIGNOFF_CHECKS``
(``checks checks-all flat-timing spare-eco``) and exits 1 if any failed. ``checks-all`` runs
``check-targets``, whose script (``scripts/target_checks.sh``) runs ``flow/checks/budgets.tcl``
on the released top's ``9_final`` in both modes at SS and FF and ends with
``scripts/pending_gate.py``. The gate exits 1 on a ``FAIL`` whose key is not in
``signoff/pending``, which is empty. It did so on the case's log (exit 1, one failing key
``9_3_eco/budget/func/u_aligner/cal_rd_index``). ``checks-all`` also runs ``check-cases``, which
now holds this case.

The integration notes keep their figures until the release run of 2.1, so their sentences that
setup across the crossings and the Liberty-power drop were not measured on the 2.0 layout stand
until then. They now name the target that gives each figure.

Commands
--------

.. code-block:: text

   make flat-timing THREADS=4                 (twice, the draft and the committed script)
   make flat-timing-case
   make ir-liberty THREADS=2
   make check-case-budgets_eco_unmendable

Not run
-------

The whole ``make signoff`` was not run, nor ``make check-targets`` with the tight budget, so the
failure of ``make signoff`` on the miss rests on reading the targets and on the gate run above. The
case checks the stage's own database and extraction (``9_3_eco``), not the final stage's ``9_final``
that ``make signoff`` checks, and only ``func`` at SS. The case needs the top's routed database,
which CI did not make, so CI now routes the top after its clock tree (step ``top_route``) and runs
the cases after that. CI was not run with the new step. A negative crossing setup figure at a window
edge is printed and does not fail ``make flat-timing``. The crossing setup was timed in ``func``
only, since both clocks run together at 10 ns in ``shift``. How the Liberty-power drop splits
between the bumps, the mesh, the via stacks and the aligner's pins was not measured.
