West strip: port buffers beside the west pins
=============================================

.. image:: west-strip-1.png

``make handoff`` on the release layout built every view and then failed its comparison of the
block's Liberty with flat timing. With a BUFx4 driving the west inputs, the Liberty asked up to
7.4 ps less hold than flat timing at SS (``hit_data[37]``, 48 of the 145 west inputs over the
5 ps limit) and 5.3 ps less at FF. The port buffers of the west inputs stood in the spine, so
each west input drove 11 to 22 fF of channel wire before its buffer. The timing model holds that
net as a lumped pin capacitance, into which a BUFx4 is several ps slower than into the real RC
net, so the model saw the hits arrive late.

The top now has a strip of its own rows along the west edge, 5.02 um wide with the keep-out to
slices 0 and 2, taken from the spine (172.91 to 167.89 um). The west slices moved east by the
same width, and the channels, the outline and the partitions are unchanged. Global placement
holds each west input's buffer in the strip level with its pin, and legalization leaves it
1.1 to 3.8 um from the pin. The buffer drives the route through the channel, mostly to a second
buffer at the spine's west edge. The east outputs were left as they are, since an output's net
lies inside its clock-to-output arcs on both sides of the comparison.

.. code-block:: text

   west strip 5.022 um from x 1.080, rows to 4.102
   spine 167.886 um from x 118.638 to 286.524
   west port buffers held in the strip: 145
   SS     west   hold    145 ports    +3.3 safe   (hit_data[66])    +0.1 (hit_data[75])
   SS     east   early   173 ports    +2.7 unsafe (seg_data[136])    -0.6 (seg_data[65])
   PASS compare: largest difference 6.8 ps with a BUFx4 and 5.4 ps at a 20 ps transition, over 1680 figures each, limits 5.0 ps optimistic and 10.0 ps pessimistic; ...

What the west inputs still show with a BUFx4 comes from ``clk``. The clock tree builder left
the root buffer of ``clk`` at the aligner's north edge, 58 um from the pin, and the lumped
trunk makes the model's clock about 3 ps late at every port on ``clk``. A trial with both
clock roots held beside their pins in the clock tree stage (run west-strip-root) brought every
west and east figure within 0.7 ps, but on that layout the AXI valid inputs' setup read 11.4 ps
pessimistic at SS (``s_axi_awvalid``, 11.0 ps at ``s_axi_wvalid``), over the 10 ps limit, from
the model writer's delay for inputs that switch together (integration notes, section Block
timing views against flat timing). That change was not kept.

.. list-table::
   :header-rows: 1

   * - figure
     - release layout (signoff-clean-1 and -2)
     - west-strip-1
     - west-strip-root (not kept)
   * - comparison, west hold at SS / FF, BUFx4 (ps)
     - -7.4 / -5.3
     - +3.3 / +2.9
     - +0.2 / +0.1
   * - comparison, west setup at SS / FF, BUFx4 (ps)
     - +8.5 / +6.1
     - -2.7 / -2.4
     - +0.2 / -0.1
   * - comparison, east early at SS / FF, BUFx4 (ps)
     - -0.4 / -0.2
     - +2.7 / +2.4
     - -0.7 / -0.5
   * - comparison, south setup at SS, BUFx4 (ps)
     - +2.2
     - +6.8
     - +11.4
   * - comparison verdict
     - FAIL, 50 figures over the limit
     - PASS
     - FAIL, 4 figures over the limit
   * - top sign-off timing, setup at SS / hold at FF
     - +41.1 / +9.9 ps (parula_tsf-release-1)
     - +131.5 / +0.1 ps
     - not run
   * - flat timing, func setup at SS / hold at FF
     - +33.7 / +7.5 ps
     - +33.7 / +4.2 ps
     - not run
   * - the flow's final timing, setup at SS / hold at FF
     - +34.0 / +9.8 ps
     - +122.9 / +4.2 ps
     - +29.6 / +11.4 ps
   * - ``axi_clk`` less ``clk`` at the crossing registers, SS / FF, extracted
     - +1.6 / -5.3 ps
     - +4.1 / +6.1 ps
     - -17.4 / -20.9 ps
   * - top's logic cells, cell area
     - 17,421, 2,489.5 um2
     - 16,105, 2,385.1 um2
     - 17,293, 2,472.3 um2

The top's sign-off timing on the west-strip-1 layout (``signoff run --only
slack,electrical,clocks,placement``) passed every item, but its hold slack at FF fell to 0.1 ps:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 213 s
   PASS  slack        36 of 36 items passed, 214 s
   PASS  clocks       16 of 16 items passed, 401 s
   figures: ... setup_slack_ns=0.13148 hold_slack_ns=9.8e-05

That path runs from ``clk`` into ``axi_clk``, from ``u_capture.g_slice[0].result[25]`` into the
scan input of ``u_axi.error``, and has nothing to do with the west inputs. The new floorplan
gave a different clock tree. The tree stage matched ``axi_clk`` to 12.5 ps ahead of ``clk`` at
the crossing registers at SS and 1.2 ps ahead at FF by its estimates (it aims 18 ps ahead at SS),
and the extraction put it 4.1 ps and 6.1 ps behind. The hold repair after global route met its
20 ps margin on estimates, and the routed path kept 4.2 ps in the flow's own extraction. The later side of the chip's window
for ``axi_clk`` against ``clk`` (integration notes, section Clocks) is therefore about 0 ps on this
layout, against 5 ps before. This is still open.

The placed and routed target checks (``make check-targets``) passed 507 items, every partition
budget in func and shift at SS and FF among them. The IR split failed there as not run, since
this build folder held no sign-off reports of the levels. Run by hand on the top's whole run
below and the partitions' runs of signoff-clean-2 (``scripts/ir_split.py --reports`` on a folder
of links to them), it passed: the top 0.93% against its 1.4%, and with the aligner's 0.50% the
two levels add to 1.43% against 2%. The flat timing passed in both modes at SS and FF with every
cell annotated.

The top's whole sign-off on this layout (``signoff run -j 4 signoff/parula_tsf.toml``, 83
minutes) passed every check of the layout, timing, IR, DRC and LVS, the bench, coverage, gate
simulation and mutants, and failed on two that do not judge the layout:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 643 s
   PASS  ir           2 of 2 items passed, 1424 s
   PASS  mutants      2 of 2 items passed, 4421 s
   PASS  drc          3 of 3 items passed, 4953 s
   FAIL  levels       0 of 2 items passed, 0 s
   FAIL  record       12 of 15 items passed, 0 s
   figures: ... cell_area_um2=2385.1 ... power_mw=52.452 ... setup_slack_ns=0.13148 hold_slack_ns=9.8e-05 ...
   SIGNOFF FAIL parula_tsf (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

The levels check wants each partition's own run on the same GDS, and this worktree's build
folder held none (the partitions are unchanged). The record check compares with runs/signoff.csv,
which holds the closure-2 layout, and three figures moved with the floorplan: the setup slack
(+131.5 against +41.1 ps), the top's cell area (2,385.1 against 2,489.5 um2) and the core area,
which the command takes over all rows and which the west strip's rows widen from 34,220 to
56,492 um2. The record was not rewritten (``--record``), and the partitions' runs were not
repeated.

Not run: the scan shift and reset simulations and the check cases. The hold slack of 0.1 ps and
the narrower ``axi_clk`` window above stay open.
