Aligner: routed to GDS and the first sign-off
=============================================

These runs took the aligner partition from its placed database (after the change to its read
select budgets and the hit path) through the clock tree, repair at SS and FF, global and
detailed routing on M2 to M6, the ECO script, fill and the GDS merge
(``make tsf_aligner tsf_aligner-abstract``), and ran the sign-off on it by groups. A whole
run did not get its turn at the team's sign-off lock within this work, so the function group
(bench, gatesim, coverage, mutants) was not run on this layout.

.. image:: tsf_aligner-signoff-1.png

The picture is the flow's routed picture of the last run (``build/tsf_aligner/9_final.png``),
reduced to 32 colours.

The hit input window
--------------------

The hit inputs have a 780 ps input budget and 0 ps of minimum delay, both from the mean clock
arrival. That leaves their registers (``g_stream[*].u_hit.data_a``, ``valid_a`` and the
strobe and crossing registers of ``u_control``) a narrow window between setup at SS and hold
at FF, and the 5% derates on both clock paths, which no reconvergence credit removes for a
port, take a share of it that grows with the tree's latency. The first tree (LVT buffers, RVT
clock gates) failed hold there after routing:

.. code-block:: text

   Startpoint: hit_data[91] (input port clocked by clk)
   Endpoint: g_stream[2].u_hit.data_a[27]$_DFF_P_
     ... u_cal.g_entry[130].offset_q[0]$_DFF_P_/CLK   103.71   (reference pin, behind a clock gate)
     ... g_stream[2].u_hit.data_a[27]$_DFF_P_/CLK      149.66
          -19.61   slack (VIOLATED)
   [INFO RSZ-9488] 144 endpoints that miss hold take setup slack, which setup repair has to win back.
   [WARNING RSZ-9487] That is taken back: setup repair did not win the slack back.

Two faults added up. The memory clock pins had been hung on the nearest leaf, which made that
leaf late (they now get a buffer of their own, fed from the leaf's parent). And the gated
branch, whose RVT clock gate scales differently from LVT buffers, was 17 ps late at SS and
11 ps early at FF against a plain branch. The window was measured as setup slack at SS plus
hold slack at SS over the hit registers, after the tree and before hold repair:

.. list-table::
   :header-rows: 1

   * - tree
     - latency at SS
     - narrowest window
   * - RVT buffers and gates
     - 254 to 264 ps
     - 3.2 ps
   * - LVT buffers, RVT gates
     - 197 to 212 ps
     - 21.8 ps
   * - SLVT buffers and gates
     - 174 to 184 ps
     - 31.2 ps

The flow now builds the tree of SLVT buffers with the clock gates swapped to SLVT, bounds the
skew at 10 ps, repairs hold with a 5 ps margin (at 10 ps the repair took all its hold buffers
back), and makes the registers that capture an input port SLVT flops (165 in the aligner),
whose shorter setup time gave another 11 ps at placement. The last 0.6 ps of setup at SS on
``data_a`` after routing is what the ECO script first closed.

Sign-off by groups
------------------

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 18 ports meet logic with no buffer or pad between: cal_rd_index[0], ...
   FAIL  sdc          19 of 20 items passed
           fail input_delay/func: cal_rd_index[0] ... [0, 0.32] ns against the mean clock arrival at SS
                (min at most 0, max at least 0.66); count_select[0] ...: [0, 0.47] ns

The sign-off configuration still held the read selects to the 660 ps of the spine inputs,
where the integration notes (section Partition budgets) and the functional constraints give
320 and 470 ps. The configuration and the shift constraints now follow the notes. The 18
ports (``cal_rd_index``, ``count_select``, ``cal_wr_valid``, ``hit_valid``, ``xing_strobe``
and ``rst_n``) feed gates straight from their pins and now get a port buffer. The next group
run failed slew on the scan enable tree (0.328 ns against 0.32) and passed slack. The
electrical repair now lifts the scan enable's case analysis and aims at 200 ps.

Global routing left 9 overflowing gcell edges on M6 beside the east pins, which the detailed
router had cleared without a violation. M6 now keeps 90% of its tracks for global routing (the
other layers 75%), and the route ends without overflow.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M6               75525         31378           41.55%             1 /  0 /  9      (before)
   Total           619106        201791           32.59%             0 /  0 /  0      (after)

Sign-off of the routed layout
-----------------------------

The run of every group but function (``--only logic,layout,timing,decks,design,lock``) first
found the aligned output read as a loop with two drivers. The output port buffer had moved
the port to the new net, and the netlist writer takes the port's old net, which has its name,
for the port. The port now keeps its net. On the rebuilt layout:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 66 s
   PASS  lvs          7 of 7 items passed, 165 s
   PASS  equiv        6 of 6 items passed, 454 s
   ERROR power        0 of 1 items passed, 454 s
           error run: the bench does not build: %Error: tb/tsf_runs.svh:480:15: syntax error, unexpected until
   PASS  electrical   13 of 13 items passed, 628 s
   FAIL  slack        35 of 36 items passed, 630 s
           fail setup/func/SS: -0.000915 ns (at least 0), hit_data[58] to g_stream[1].u_hit.data_a[26]$_DFF_P_/D
   PASS  routing      6 of 6 items passed, 699 s
   PASS  rtl          6 of 6 items passed, 766 s
   PASS  drc          3 of 3 items passed, 1547 s
           note: 24163 markers lie in 12 rules that stock blocks break too, and are not judged

Power and IR drop could not run, since the testbench file in the work tree at that time did
not compile. The router's own figure for that layout was +2.8 ps of setup, so sign-off's
extraction read 3.7 ps worse on a hit register. The ECO now keeps 5 ps of setup and 3 ps of
hold in hand. The last layout, which the committed flow builds, passed the groups that it
could change (``--only slack,electrical,structure,placement,routing,lvs``):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 82 s
   PASS  routing      6 of 6 items passed, 245 s
   PASS  electrical   13 of 13 items passed, 303 s
   PASS  slack        36 of 36 items passed, 304 s
   figures: ... cell_area_um2=2873 wire_length_um=1.1733e+05 period_ns=0.959 setup_slack_ns=0.000492 hold_slack_ns=0.00403

Results
-------

Flow figures are the router's own, extracted, setup at SS and hold at FF from one session with
both corners. Sign-off figures are its own extraction, one corner a session.

.. list-table::
   :header-rows: 1

   * - figure
     - LVT tree
     - before the ECO margins
     - last run
   * - setup WNS at SS, flow
     - -0.002 ns
     - +0.003 ns
     - +0.004 ns
   * - hold WNS at FF, flow
     - -0.022 ns
     - +0.005 ns
     - +0.004 ns
   * - setup and hold slack, sign-off
     - not run
     - -0.0009 ns, +0.004 ns
     - +0.0005 ns, +0.004 ns
   * - worst register to register path at SS, flow
     - not measured
     - +0.018 ns, on the build just before
     - not measured
   * - global route overflow
     - 0 (9 edges before the M6 change)
     - 0
     - 0
   * - router violations, DRC
     - 0, not run
     - 0, passed
     - 0, not run again
   * - cell area with the memories
     - 3,855.8 um2
     - 3,861.0 um2
     - 3,855.3 um2
   * - SLVT share
     - not counted
     - 9.5% of 15,186 cells
     - about the same

The worst register to register path at SS runs from ``g_stream[2].u_queue.drop_late`` to
``u_counters.counts_q[0][13]`` through 15 cells (the drop counter's increment), with 18 ps to
spare. The hit registers keep only a few ps on each side, which no change of skew can widen,
since a later capture clock gives setup what it takes from hold. What remains in reach is a
shorter tree, a flop with a shorter setup time, or a wider window in the budgets. Not checked
here: the function group, power and IR drop on this layout, and flat timing with the top. The
memories' timing rests on their typical view with 10% derates, so every path through them is
an estimate.
