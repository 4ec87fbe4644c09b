Closure 2: budgets re-split, the top's clock and scan enable repaired, whole runs of the partitions
==================================================================================================

.. image:: closure-2.png

This run follows closure-1 through a sequence of short rebuilds, each started by what the
target checks or a sign-off check reported, up to commit b2a0e56. The partitions were built on
7 threads and the top on 14, as ``make signoff`` builds them.

1. The outputs to the top's capture and repeater registers failed their hold side
   (``res_data`` 15 ps, ``map_bits`` 6 ps past the mean arrival, against a minimum of 0). Their
   minimum moved to -25 ps (c5de920). The rebuilt top then stopped in its clock tree stage:

   .. code-block:: text

      clock match 0: axi_clk +10.3 ps from its aim at the crossing registers
      clock match 1: axi_clk -8.3 ps from its aim at the crossing registers
      Error: cts.tcl, 105 axi_clk stays -9.9 ps from its aim at the crossing registers

   A match buffer is about 20 ps, so the stage now sizes the buffers already placed and the
   roots of both trees once one overshoots (afbf465). The gap came to -1.3 ps.
2. With a match buffer on ``clk``, ``u_slice3/res_data`` asked for 27 ps of hold past the mean
   arrival, and the slice's results moved to -40 ps (f188312).
3. The aligner's hit registers met setup by 12.1 ps only, because with a hit minimum of 0 its
   flow padded each hit input with up to four hold buffers (157 ps at SS). The top's part is at
   least 26 ps at FF, so the hits' minimum became 15 ps (f496c17). The budget check now also
   runs at FF, where the minimums bind.
4. The sign-off command's sdc check takes no port budget of 0 ps, and the block's north scan
   pins moved to 300 ps in func (2639dab).
5. The top's whole run failed electrical on 29 scan enable pins (323.8 ps against 320 at SS),
   since case analysis had hidden those nets from repair. Repair now lifts it (b2a0e56).

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS
     - hold at FF
     - note
   * - tsf_slice
     - +76.9 ps
     - +7.2 ps
     - whole sign-off, SIGNOFF PASS (28 passed), IR 0.13%, mutants 30 of 30 and 17 of 20
   * - tsf_aligner
     - +41.3 ps
     - +8.0 ps
     - whole sign-off, SIGNOFF PASS (28 passed), IR 0.50%, mutants 28 of 30 and 18 of 20
   * - parula_tsf
     - +34.0 ps
     - +9.8 ps
     - the flow's final timing; electrical, slack and sdc pass under the sign-off command
   * - flat, func
     - +33.7 ps
     - +7.5 ps
     - on the top before step 5

Every partition pin met its budget in func and shift, at SS and FF, placed and routed
(``make check-targets``, 510 items passed). The hit inputs met setup by 53.3 ps at SS and hold
by 15.0 ps at FF inside the aligner.

.. code-block:: text

   SIGNOFF PASS tsf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tsf_aligner: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both partition runs were made with ``--record``. The top's whole run is recorded apart.
