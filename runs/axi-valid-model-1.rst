AXI valid inputs: timing model against flat timing
====================================================

On the integrated layout of release 1.1, ``make handoff`` failed its last step. The block's Liberty asked more setup at the AXI valid inputs than flat timing did, beyond the 10 ps that the check allows on the safe side.

.. code-block:: text

   SS     s_axi_arvalid      axi_clk  setup         3.7       14.6      +10.9 safe       +8.4     +2.5
   SS     s_axi_awvalid      axi_clk  setup        51.8       59.2       +7.4 safe       +5.0     +2.4
   FAIL SS s_axi_arvalid setup: +10.9 ps with the cell drive, safe side, over 10.0 ps

Cause
-----

``s_axi_arvalid`` reaches ``u_axi.request_word[6]`` through the AO332 ``_11774_``, which takes the valid on B3 and the inverted valid (net ``_05477_``) on both A2 and A3. The timer delays a gate whose inputs on one net switch together. The router's delay report on that arc at SS reads:

.. code-block:: text

   A2 ^ -> Y ^   Inputs that switch together: delay 9.32, slew 0.88
   A2 v -> Y v   Inputs that switch together: delay 0.47, slew 0.30

Flat timing puts the 9.3 ps on a falling valid (``_05477_`` rises) and 0.5 ps on a rising one. The SS model was written twice in one session, with joint inputs on and off. The rising valid's setup constraint dropped by 13.2 ps and the falling one's by 12.2 ps, while the same session's path report for a rising valid moved by 0.5 ps. The writer therefore puts about the rising figure on both edges. With joint inputs off on both sides, the Liberty and flat timing agreed within 0.7 ps at the three valid inputs (setup at SS with a BUFx4), the 2.5 ps once put down to the port net included.

.. list-table:: Setup at SS with a BUFx4, joint inputs off on both sides (ps)
   :header-rows: 1

   * - port
     - flat
     - Liberty
   * - ``s_axi_arvalid``
     - 0.9
     - 1.4
   * - ``s_axi_awvalid``
     - 45.8
     - 46.5
   * - ``s_axi_wvalid``
     - 52.8
     - 53.4

Synthesis leaves many such gates. The top holds 1,923 pairs of inputs on one net, and 37 of the gates lie between the AXI inputs and their registers (5 AO332 and 32 AO32, each with A2 and A3 on one net). Sizing the inverter that drives ``_05477_`` (INVx5 to INVx11 in the probe) gave a sharper edge there but slowed the 110 ps node before it and did not remove the difference, so that route was not followed.

Fix
---

The top's global placement now replaces each AO32 or AO332 in a port's cone that takes one net on A2 and A3 by the gate with the product's input taken once (AO22, or AO322 with the three-input product moved to A). The function is the same and no input shares a net. On the rebuilt layout flat timing put under 1 ps of the joint delay on the paths of ``s_axi_arvalid``, yet the writer still put 11.7 ps on a rising valid, and the check failed again at +12.1 ps (``s_axi_awvalid``), +11.5 ps (``s_axi_arvalid``) and +12.0 ps (``s_axi_wvalid``). Where the writer takes that delay from was not found, since no gate on those paths then had two inputs on one net but ``_17057_`` (B1 and B2) and ``_17080_`` (A1 and B1). Removing their second pin in the probe session changed no table value.

The models are therefore written with joint inputs off (the router's setting in the tools' model hook, which ``flow/handoff/liberty.tcl`` sources). With the gates replaced, that is what flat timing finds on the port paths, within the two gates above.

.. list-table:: Setup at the valid inputs, Liberty less flat timing (ps)
   :header-rows: 1

   * - port and corner
     - release 1.1, BUFx4
     - release 1.1, 20 ps
     - gates replaced, BUFx4
     - this run, BUFx4
     - this run, 20 ps
   * - ``s_axi_arvalid`` SS
     - +10.9
     - +8.4
     - +11.5
     - -0.2
     - -1.2
   * - ``s_axi_awvalid`` SS
     - +7.4
     - +5.0
     - +12.1
     - +0.4
     - -1.4
   * - ``s_axi_wvalid`` SS
     - +3.1
     - +1.7
     - +12.0
     - +0.3
     - -1.4
   * - ``s_axi_arvalid`` FF
     - +1.0
     - n/a
     - +3.2
     - -0.2
     - -0.8
   * - ``s_axi_awvalid`` FF
     - n/a
     - -0.5
     - +3.7
     - -1.3
     - -2.8
   * - ``s_axi_wvalid`` FF
     - n/a
     - n/a
     - +3.6
     - -1.4
     - -2.2

The release 1.1 report gives the FF figures of these ports only where they were the largest of the south edge, and n/a marks the others. In this run ``make handoff THREADS=4`` exited 0.

.. code-block:: text

   PASS compare: largest difference 1.4 ps with a BUFx4 and 2.8 ps at a 20 ps transition, over 1680 figures each, limits 5.0 ps optimistic and 10.0 ps pessimistic

The top's slack from its final report (``9_final_summary.rpt``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - this run
   * - setup WNS at SS
     - 60.5 ps
     - 59.1 ps
   * - hold WNS at SS
     - 31.0 ps
     - 21.5 ps
   * - setup WNS at FF
     - 296.4 ps
     - 290.7 ps
   * - hold WNS at FF
     - 12.7 ps
     - 8.3 ps
   * - top cell area
     - 2,556.8 um2
     - 2,651.4 um2
   * - logic cells of the top
     - 17,892
     - 19,000

The top's sign-off on this layout (``signoff run -j 4 signoff/parula_tsf.toml --only slack,electrical,clocks,placement,routing --out build/so-axi-1``) passed every check that it ran:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 30 s
   PASS  electrical   13 of 13 items passed, 312 s
   PASS  slack        36 of 36 items passed, 313 s
   PASS  clocks       16 of 16 items passed, 530 s
   PASS  routing      6 of 6 items passed, 591 s
   figures: ... setup_slack_ns=0.065089 hold_slack_ns=0.007006

The project's flat timing (``make flat-timing THREADS=4``) passed in both modes at SS and FF:

.. code-block:: text

   func  FF setup WNS    291.1 ps TNS        0.0 ps  hold WNS      7.8 ps TNS        0.0 ps  cells 140286  unannotated 0
   func  SS setup WNS     44.5 ps TNS        0.0 ps  hold WNS     13.4 ps TNS        0.0 ps  cells 140286  unannotated 0
   shift FF setup WNS   7753.9 ps TNS        0.0 ps  hold WNS      7.8 ps TNS        0.0 ps  cells 140286  unannotated 0
   shift SS setup WNS   7533.0 ps TNS        0.0 ps  hold WNS     15.5 ps TNS        0.0 ps  cells 140286  unannotated 0

Neither was run on the release 1.1 layout here, so they have no before figures in this record.

Open points
-----------

``make parula_tsf-gds THREADS=4`` rebuilt both partitions from synthesis as well as the top, because the build signatures of the seeded folder did not match the branch. The partitions were not compared with those of release 1.1, and the changes in the top's hold slack, area and cell count come from the whole rebuild, not only from the 37 gates. The cause of those changes was not looked into.

The writer's extra delay without gates that take one net twice was not traced. With joint inputs off the model leaves out the delay that flat timing puts on ``_17057_`` and ``_17080_``, which have no single cell to take their place. The Liberty is up to 2.8 ps optimistic at ``s_axi_awvalid`` (FF, 20 ps transition), inside the 5 ps limit. Only the cones of the three valid inputs were searched for the gates that remain with one net on two inputs.

The replaced gates were not checked by the equivalence checker. The project has an equivalence target for the partitions only, and sign-off's own equiv check was not among those run here, so the function of the 37 replacements rests on the cells' Liberty functions and on the pin map in the flow.
