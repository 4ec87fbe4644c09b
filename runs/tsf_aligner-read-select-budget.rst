Aligner: read-select budgets and the row path
=============================================

The first aligner placement missed by 0.108 ns on the calibration read-back, where
``cal_rd_index`` selects one of 256 entries under an input budget of 660 ps. That budget
treated the port like any other input from the spine, but the top drives ``cal_rd_index``
and ``count_select`` straight from registers, so the top's part of the path is a
clock-to-output and about 100 um of wire. The integration notes now derive 320 ps for
``cal_rd_index`` and 470 ps for ``count_select`` from that.

The same run had a register path of -0.019 ns from the read crossing to a queue entry's row,
24 cells deep, because the row's six-bit add waited for the sign of the 13-bit crossing
difference. Both candidate rows are now added in parallel and the sign only selects.

This run rebuilt the aligner from synthesis through detailed placement
(``make tsf_aligner``) with both changes, at SS with ideal clocks, 5% derates and 30 ps
setup uncertainty.

.. list-table::
   :header-rows: 1

   * - figure
     - first placement
     - this run
   * - setup WNS (ns)
     - -0.108
     - +0.034
   * - setup TNS (ns)
     - -1.113
     - 0.000
   * - hold WNS (ns), before hold repair
     - -0.007
     - -0.007
   * - cell area with memories (um2)
     - 3,647.0
     - 3,574.6
   * - instances with taps
     - 15,102
     - 14,617
   * - SLVT share of cells
     - 10.6%
     - 3.2% (synthesis)

The worst path is now inside the aligner, from the read crossing's complement to a queue
entry's window flag:

.. code-block:: text

   Startpoint: u_control.read_xing_complement[1]$_DFF_P_
   Endpoint: g_stream[0].u_hit.entry_write_now$_DFF_P_
                                    34.06   slack (MET)

Not checked in this run: the clock tree, hold repair, routing and the fast corner.
