Scan lock-up 1: the top's chains keep each clock together, with a lock-up latch where they cross
================================================================================================

Cause
-----

The top stitches its own chains by location along the strip, and the 84 ``axi_clk`` flops (the
AXI unit and the AXI reset register ``u_reset.bus_rst_n``) stand among the ``clk`` flops of the
register block. In release 2.0 (run signoff-clean-9) chains ``scan_in[1]`` and ``scan_in[2]``
therefore passed between the clocks 46 times, 31 and 15, each time from one flop straight into
the next. Every flop's scan input stays a timing endpoint in ``func`` as well as in ``shift``, so
hold into those scan inputs counted toward the clock window between the two pins. It set the later
side to 9 ps: hold from a ``clk`` register into the scan input of ``u_axi.request_data[20]``, 9.0 ps
at FF in both modes.

The change
----------

The top's stitch stage (flow/top/scan_stitch.tcl) now traces every flop's clock pin back through
clock gates and buffers to its port. The ``clk`` flops fill the nine chains from west to east as
before, and the ``axi_clk`` flops go whole to the end of the chain whose stretch holds their middle
flop. Where a chain passes from one clock to the other, the stage places a DLLx1 clocked by the
launching flop's clock net beside that flop. Chain lengths stay at 383 or 384 flops and the ports
are unchanged. The 3,367 ``clk`` flops alone need nine chains of at most 400, so one chain must
take both clocks, and one crossing is the fewest. The crossing runs from ``clk`` into ``axi_clk``.
In ``func`` every ``axi_clk`` edge comes with a ``clk`` rising edge, so a latch on ``axi_clk`` would
open just as ``clk`` rises, while a latch on ``clk`` opens at its falling edge, 479.5 ps from any
rising edge in ``func`` and 5 ns in ``shift``. The latch is listed under ``[[allow]]`` in signoff/parula_tsf.toml.

The scan check (scripts/scan_sim.py) now also follows every listed flop's clock to its port and
every scan link back through buffers and inverters to the flop before it, and fails on a link
between clocks that does not pass through a DLL latch taking the launching flop's data on the
launching flop's clock. The shift simulation is unchanged.

Build
-----

The partitions and the top up to global placement were copied from the release 2.0 build of run
signoff-clean-9, whose RTL and scripts this branch shares. ``make build/parula_tsf/9_final.gds``
then ran the top from its stitch stage to GDS on 4 threads in about two minutes. The stitch report:

.. code-block:: text

   scan_in[1]   lock-up latch scan_lockup_0 on clk between u_registers.answer_data\[0\]$_SDFFE_PP0P_ and u_axi.write_ready$_SDFF_PP0_
   scan_in[1]    383 flops  u_registers.mask_count\[0\]$_SDFFE_PP0P_ .. u_axi.read_data\[9\]$_DFFE_PP_  (axi_clk, clk)
   scan_in[2]    384 flops  u_registers.answer_data\[31\]$_SDFFE_PP0P_ .. u_capture.g_slice\[0\].result\[83\]$_DFF_P_  (clk)

One latch was placed, ``scan_lockup_0`` at x = 130.14 um, y = 26.46 um, beside its launching flop
``u_registers.answer_data[0]`` (130.19, 26.73 um), and the first ``axi_clk`` flop of the chain,
``u_axi.write_ready``, stands at (133.76, 2.97 um). Chain 1 holds 299 ``clk`` flops from x = 105 to
136 um and then the 84 ``axi_clk`` flops from x = 122 to 140 um. The other eight chains hold
``clk`` flops alone. The final stage gave setup +75.7 ps at SS and hold +13.8 ps at FF (release 2.0:
+51.7 and +8.9 ps), with 0 router violations.

``make check-scan`` shifted every chain of all three levels:

.. code-block:: text

   PASS clocks: 6475 listed flops of tsf_slice: 6475 on clk
   PASS crossings: chain links of tsf_slice between clocks: 0, through a lock-up latch: 0
   PASS clocks: 4684 listed flops of tsf_aligner: 4684 on clk
   PASS crossings: chain links of tsf_aligner between clocks: 0, through a lock-up latch: 0
   PASS clocks: 3451 listed flops of parula_tsf: 84 on axi_clk, 3367 on clk
   PASS links: every listed flop takes its scan input from the flop before it, through buffers, inverters or a lock-up latch
   PASS lockup/parula_tsf/1: u_registers.answer_data[0]$_SDFFE_PP0P_ (clk) to u_axi.write_ready$_SDFF_PP0_ (axi_clk): through scan_lockup_0 (DLLx1) on clk
   PASS crossings: chain links of parula_tsf between clocks: 1, through a lock-up latch: 1
   PASSED scan shift parula_tsf: 89 chains

The partitions have one clock, and their chains never cross. The same check on the release 2.0
top (run signoff-clean-9) fails with 46 crossings and no latch.

The clock window
----------------

``make flat-timing`` timed the final netlists and parasitics of all levels at SS and FF in both
modes, and passed all four runs (setup +29.8 ps at SS and hold +6.8 ps at FF, both inside the
aligner and the same as in 2.0). Its window report:

.. code-block:: text

   func  FF hold from clk     to axi_clk    36.9 ps at u_axi.read_data[29]$_DFFE_PP_/D
   func  FF hold from axi_clk to clk        56.0 ps at u_registers.answer_data[15]$_SDFFE_PP0P_/D
   func  SS hold from clk     to axi_clk    88.0 ps at u_axi.read_data[0]$_DFFE_PP_/D
   func  SS hold from axi_clk to clk       123.9 ps at u_registers.answer_data[15]$_SDFFE_PP0P_/D
   shift FF hold from clk     to axi_clk    36.9 ps at u_axi.read_data[29]$_DFFE_PP_/D
   shift FF hold from axi_clk to clk        56.0 ps at u_registers.answer_data[15]$_SDFFE_PP0P_/D
   shift SS hold from clk     to axi_clk    88.0 ps at u_axi.read_data[0]$_DFFE_PP_/D
   shift SS hold from axi_clk to clk       123.9 ps at u_registers.answer_data[15]$_SDFFE_PP0P_/D

.. list-table:: Worst hold between the clocks, which is the window's width on each side
   :header-rows: 1

   * - side
     - mode
     - 2.0, run signoff-clean-9
     - run scan-lockup-1
   * - ``axi_clk`` later, FF
     - func and shift
     - 9.0 ps, scan input of ``u_axi.request_data[20]``
     - 36.9 ps, ``u_registers.answer_data[29]`` into ``u_axi.read_data[29]``
   * - ``axi_clk`` later, SS
     - func
     - 37.4 ps, scan input of ``u_axi.read_data[16]``
     - 88.0 ps, ``u_registers.answer_data[0]`` into ``u_axi.read_data[0]``
   * - ``axi_clk`` later, SS
     - shift
     - 36.9 ps, scan input of ``u_axi.read_data[16]``
     - 88.0 ps, as in func
   * - ``axi_clk`` earlier, FF
     - func and shift
     - 60.4 ps, into ``u_registers.g_mask_word[2].word[10]``
     - 56.0 ps, ``u_axi.request_word[1]`` into ``u_registers.answer_data[15]``
   * - ``axi_clk`` earlier, SS
     - func and shift
     - 136.8 ps, into ``u_registers.g_mask_word[2].word[15]``
     - 123.9 ps, as at FF

The start points come from a session of the router's timer on the top's own final database and
parasitics, which gave the same endpoints within 0.6 ps (36.85 and 55.74 ps at FF, 87.55 and
123.28 ps at SS). The same session timed the latch. Its path into the scan input of
``u_axi.write_ready`` keeps 487.1 ps of hold at FF and 510.1 ps at SS in ``func``, and 5,007.6
and 5,030.6 ps in ``shift``, with setup +356.4 ps at FF and +269.3 ps at SS in ``func``. Hold into
the latch from ``u_registers.answer_data[0]`` is within ``clk``, 37.1 ps at FF and 89.3 ps at SS.

The window is now at most 36 ps later and 56 ps earlier for ``axi_clk`` at its pin, both sides
above the 25 ps aimed at, and functional paths set both. No change to the top's hold repair was
needed. The earlier side lost 4.4 ps at FF against 2.0 with the trees built again around the
restitched chains: ``axi_clk`` now reaches the crossing registers 6.5 ps before ``clk`` at FF and
15.7 ps at SS, against 3.5 and 5.3 ps in 2.0.

The bad input
-------------

tests/cases/scan_missing_lockup.sh makes every DLL latch of the top's netlist a BUFx2 between the
same nets and runs ``check-scan-parula_tsf`` on it. Every chain still shifts, since the simulation
has no delays, and the check fails on the latch alone:

.. code-block:: text

   scan_missing_lockup: lock-up latches made buffers: 1
   PASS links: every listed flop takes its scan input from the flop before it, through buffers, inverters or a lock-up latch
   FAIL lockup/parula_tsf/1: u_registers.answer_data[0]$_SDFFE_PP0P_ (clk) to u_axi.write_ready$_SDFF_PP0_ (axi_clk): no lock-up latch
   FAIL crossings: chain links of parula_tsf between clocks: 1, through a lock-up latch: 0
   PASS run: the simulation ran to its end
   FAILED scan shift parula_tsf: 89 chains
   scan_missing_lockup: the check failed on the crossing without its latch, as it must

The case is in ``CHECK_CASES``, which CI runs in its ``check_cases`` step. scan_joined_chains
still passes.

Sign-off groups
---------------

``signoff run signoff/parula_tsf.toml --only ...``, each with its own ``--out``, on this layout:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 39 s
   PASS  structure    7 of 7 items passed, 54 s
           note: latches that are listed: 1
   PASS  equiv        6 of 6 items passed, 70 s
   PASS  crossings    2 of 2 items passed, 89 s
   PASS  gatesim      20 of 20 items passed, 828 s
   PASS  grid         7 of 7 items passed, 340 s
   PASS  electrical   13 of 13 items passed, 389 s
   PASS  slack        36 of 36 items passed, 389 s
   PASS  clocks       16 of 16 items passed, 596 s
   PASS  constrained  19 of 19 items passed, 596 s
   figures: period_ns=0.959 setup_slack_ns=0.087817 hold_slack_ns=0.01492 timed_endpoints=16672
   N/A   antenna      the kit has no antenna rules
   PASS  parasitics   3 of 3 items passed, 737 s
   PASS  routing      6 of 6 items passed, 1030 s
   PASS  exceptions   3 of 3 items passed, 1120 s
   PASS  sdc          21 of 21 items passed, 1122 s

``make check-reset-netlist`` passed (0 of 8 control outputs unknown after reset, every ``scan_out``
bit known at the end), and ``make check-cases`` passed all 15 bad inputs.

The first ``make check-targets`` failed the top's chains on both layouts, because the chain
walker of the target check stopped at the latch:

.. code-block:: text

   FAIL chains: 9 top chains, longest 384 flops, 80 partition chains passed through {chain 1 ends at a fork of 0 flops, 0 partitions and 0 ports}
   FAIL chains/cover: 3367 of 3451 top scan flops on a chain

It now follows a DLL latch from D to Q (flow/checks/targets.tcl), and the second run passed both
(3451 of 3451). That run ended with 524 items passed and 6 failing. Five are the IR split, which
reads the reports of whole sign-off runs that were not made here. The sixth is a real miss:

.. code-block:: text

   FAIL clock/u_aligner: clock pin at 165.3 ps (early 154.1, late 176.6), tsf_aligner inserts 187.7 ps, mean register arrival 353.0 ps against the top's 384.4 ps, -31.4 ps, limit 30 ps

In 2.0 the same figure was -26.0 ps. The clock tree stage balances the aligner's clock pin on its
view's maximum insertion, and by the check's measure its registers already sat 29.4 ps early at
that stage here and 28.5 ps in 2.0, so the routed tree decides on which side of 30 ps they end.
The restitched chains changed the placement enough that the builder made 296 ``clk`` buffers
instead of 252, and the ``clk`` mean at the top's registers came 23.5 ps later at SS. A trial
build of the same chain order without the latch, taken through the clock tree stage alone, made
282 buffers with the ``clk`` mean at 372.3 ps and the aligner's middle 13.9 ps early by the
stage's own report, against 20.5 ps with the latch and 19.6 ps in 2.0. The one latch sink is
enough to move the builder's clustering, so the margin of a few ps that 2.0 had is not held by
the flow. The miss is on the pending list with its figure. The flat timing of the same layout gives the aligner's
registers 41.5 ps before the top's at SS and 1.7 ps after them at FF (2.0: 38.2 ps before at SS).

Not run
-------

- The sign-off command's whole run of the top, and its ``rtl``, ``drc``, ``lvs``, ``power``,
  ``ir``, ``mutants`` and ``coverage`` groups, were not run on this layout, so the project's IR
  split could not run either.
- The aligner's mean clock arrival misses its 30 ps by 1.4 ps (above). No change was made to the
  clock tree stage for it.
- The partitions were not built again. Their chains were checked on the release 2.0 netlists.
- The top's cell counts will move with the ghost unit's RTL on another branch. The stitch stage
  places the latch by query, so the count of latches follows the flops, but the window was measured
  on this layout only.
