Slice: routed to GDS and the first sign-off
===========================================

These runs took the slice partition from its placed database through the clock tree, repair
at SS and FF, global and detailed routing on M2 to M6, the ECO script, fill and the GDS merge
(``make tsf_slice tsf_slice-abstract``), and then ran the whole sign-off on it
(``signoff run signoff/tsf_slice.toml``). The first sign-off ran on the flow of commit
``70cbcfc``, the second on the flow of commit ``0d20d54``, and the last
group runs on the flow as committed with this record.

.. image:: tsf_slice-signoff-1.png

The picture is the flow's routed picture of the last layout (``build/tsf_slice/9_final.png``),
reduced to 32 colours.

Clock tree
----------

The tree is built of SLVT buffers (BUFx4, BUFx8, BUFx12f, a BUFx16f root) with a 10 ps skew
bound, and the clock gates take the tree's Vt. The mask memory's clock pin is taken off the
clock net before the tree and given a buffer of its own beside the memory, fed from the net
that feeds the nearest leaf buffer, so that the memory is clocked with the registers. The
constraints are read again once the tree stands, so the port budgets count from the mean
arrival.

.. code-block:: text

   [INFO CTS-0018]     Created 386 clock buffers.
   [INFO CTS-0901]  Latency 192.4 - 209.2 ps, skew 16.7 ps, largest slew at a register 36.5 ps
   memory u_masks.u_ram clocked by clkbuf_memory_u_masks_u_ram (BUFx8_ASAP7_75t_SL) from clknet_3_1__f_clk

The first tree, of LVT buffers with the memory's pin on the nearest leaf, was also used on the
aligner, where its cross-corner skew closed the hit inputs' window (see the aligner's record).
The slice met timing with it as well.

First sign-off
--------------

The first whole run failed on electrical, slack, bench, coverage, mutants, gatesim and record.
Layout, DRC, LVS, equivalence with the synthesized netlist and with the RTL, crossings, power
and IR drop passed.

.. code-block:: text

   FAIL  electrical   10 of 13 items passed, 886 s
           fail slew/func/SS: 10 pins over; worst rebuffer12/A 0.325 ns (at most 0.32)
           fail port_buffers: 13 ports meet logic with no buffer or pad between: cfg_mask_count[0], ...
   FAIL  slack        34 of 36 items passed, 889 s
           fail hold/func/FF: -0.000426 ns (at least 0), map_bits[3] to u_history.staging[478]$_DFF_P_/D
   FAIL  bench        11 of 13 items passed, 1857 s
           fail run/test=directed: BENCH FAIL, after: ERROR at cycle 11641: 4 cases the specification leaves open were driven
           fail run/test=core_reset: BENCH FAIL, after: ERROR at cycle 5487: read 0x050: 0x00000000 response 00, expected 0x00000004

The slew misses were on the scan enable's buffer tree, which the functional constraints hold
at 0 by case analysis, so repair never saw them. The router's estimate also read well under
sign-off's extraction on these nets (under 200 ps against 325 to 328 ps). The electrical
repair now lifts the case analysis and aims at 200 ps. The port buffer item wants a buffer or
a register at every switching port, and the flow now puts a dont_touch BUFx4 between each
input port and the gates it feeds before global placement, and between each output port and
its net where that net also feeds logic inside, after the chains are stitched (two scan
outputs of the slice). The hold miss of 0.4 ps at FF was on a map input, which the flow itself
had left at +0.3 ps after routing. The ECO script now runs on the slice too and repairs hold
on the extracted routes, and the registers that capture an input port are SLVT flops (215 in
the slice), which widens their window between setup at SS and hold at FF.

The bench, coverage, mutants and gatesim failures come from the top-level testbench, which
runs the slice as ``parula_tsf_tb.dut.u_slice0`` to ``u_slice3``. The directed and core_reset
runs fail on the RTL as well, the masks run fails under coverage and on the final netlist from
two of the four random starts, and the synthesized netlist fails where the RTL fails. The
final netlist is proved equal to the synthesized one and to the RTL with ``scan_en`` at 0, so
these are not layout faults. The record check wants a row in ``runs/signoff.csv``, which the
second run wrote with ``--record``.

Results
-------

Flow figures are the router's own, extracted, setup at SS and hold at FF from one session with
both corners. Sign-off figures are its own extraction, one corner a session.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - setup WNS at SS, flow
     - +0.064 ns
     - +0.065 ns
   * - hold WNS at FF, flow
     - +0.0003 ns
     - +0.008 ns
   * - setup and hold slack, sign-off
     - +0.065 ns, -0.0004 ns
     - +0.067 ns, +0.008 ns
   * - global route overflow
     - 0
     - 0
   * - router violations, DRC
     - 0, passed
     - 0, passed
   * - cell area with the memory
     - 5,769.6 um2
     - 5,834.4 um2
   * - hold buffers
     - not counted
     - 1,987
   * - SLVT share
     - not counted
     - 3.1% of 25,672 cells
   * - sign-off verdict
     - FAIL
     - FAIL (bench, coverage, mutants, gatesim)

The second run passed every check of layout, decks, timing and logic, and recorded its
figures in ``runs/signoff.csv``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 968 s
   PASS  slack        36 of 36 items passed, 971 s
   PASS  drc          3 of 3 items passed, 2465 s
   FAIL  bench        13 of 14 items passed, 1989 s
           fail run/test=core_reset: BENCH FAIL, after: ERROR at cycle 6805: read 0x050: 0x00000000 response 00, expected 0x00000004
   FAIL  gatesim      18 of 22 items passed, 2413 s
           fail synth/test=strobes: fails from seed2: BENCH FAIL, after: ERROR at cycle 7044: pass 3550: none
   figures: ... cell_area_um2=4395.4 wire_length_um=1.9117e+05 power_mw=11.872 setup_slack_ns=0.066693 hold_slack_ns=0.008109
   SIGNOFF FAIL tsf_slice (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim

What is left is the testbench's: core_reset fails on the RTL, and so in coverage, mutants and
on both netlists, and strobes fails on both netlists from one of the random starts. The
testbench has changed since, and the bench check alone (``--only bench``) then passed every
run, so only the strobes row of gatesim stands in ``signoff/pending``. Coverage, mutants and
gatesim were not run again.

Rebuilt layout
--------------

Two later flow changes came from the aligner's runs and also rebuilt the slice: an output
port keeps its own net when it gets a buffer (the netlist writer names the port after that
net), and the ECO keeps 5 ps of setup and 3 ps of hold in hand. Every group but function ran
on the layout with the first change (``--only logic,layout,timing,decks,design,lock``) and
passed, 23 checks in all, with drc, lvs, equiv and rtl among them:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1363 s
   PASS  drc          3 of 3 items passed, 2314 s
   figures: ... cell_area_um2=4413.5 wire_length_um=1.9153e+05 power_mw=12.157 setup_slack_ns=0.062773 hold_slack_ns=0.008763
   SIGNOFF PARTIAL tsf_slice (not signed off): 23 passed

The layout with both changes, which the committed flow builds, is the one in the picture.
It passed the groups that these changes can move
(``--only slack,electrical,structure,placement,routing,lvs``):

.. code-block:: text

   PASS  routing      6 of 6 items passed, 382 s
   PASS  electrical   13 of 13 items passed, 537 s
   PASS  slack        36 of 36 items passed, 538 s
   figures: ... cell_area_um2=4405.9 wire_length_um=1.9145e+05 setup_slack_ns=0.06262 hold_slack_ns=0.00759

Its flow figures are +0.062 ns of setup at SS, +0.008 ns of hold at FF, no global route
overflow, no router violation and 5,844.8 um2 of cells with the memory.

Not checked here: flat timing with the top, and the slice in its four placed contexts. The
memory's timing rests on its typical view with 10% derates, so every path through it is an
estimate.
