Mask write ECO, trial: the cone, the spares and the routed result
==================================================================

The first build of the mask write ECO ran in the working checkout at commit 8b214be, on the
routed top that the 1.1 flow rebuilt (setup +59.0 ps at SS and hold +8.3 ps at FF in the flow's
own final report). It decided how the RTL change maps onto spare cells
and gave the goals of the ECO's sign-off configuration.

Cone
----

The patched RTL clears ``u_mask_writer.waiting`` only while both reset registers show reset. Its
synthesis, compared with the routed netlist by ``eco/cones.py`` over 8,322 endpoints, differs in
exactly the four ``waiting`` bits, and only where ``u_reset.core_rst_n`` is 0 and
``u_reset.bus_rst_n`` is 1 (enumerated over all 131,072 assignments of the 17 leaves of each
cone). No leaf is new: the AXI reset already reaches these cones through the request decode. In
the routed netlist each bit clears through one gate input on ``net1134``, the buffered inverted
output of the core reset register.

.. code-block:: text

   waiting[0]  D <- hold7362 BUF <- _11749_ NOR2  A = net1134 (core reset, inverted)
   waiting[1]  D <- hold5548, hold5547 BUF <- _11751_ NOR2  A = net1134
   waiting[2]  D <- _11755_ INV <- _11754_ AO221  C = net1134
   waiting[3]  D <- hold9807 BUF <- _11757_ NOR2  A = net1134

The four inputs move to a net that is high only when both resets are asserted, the AND of the two
inverted reset registers, which a spare AO21 gives with its third input left on the tie cell.

Spares tried
------------

.. list-table::
   :header-rows: 1

   * - mapping
     - spares
     - worst setup from the AXI reset register, SS
     - result
   * - AO21 fed by the AXI reset register's own QN (``_03415_``)
     - ``spare_x6_y1_ao21``, 21.6 um from the four gates' centre
     - 62.1 ps before, 35.3 ps after
     - routed clean, not taken: the register's SDFHx1 output also drives the AXI bridge's
       critical path into ``u_registers.answer_data``, and the new branch cost it 27 ps
   * - AO21 fed through a spare inverter from the strong inverter after the register
       (``_11076_``, INVx2 SLVT, net ``_04798_``)
     - ``spare_x7_y1_inv_a`` (16.9 um from ``_11076_``) and ``spare_x7_y1_ao21`` (19.3 to 27.3 um
       from the four gates)
     - 62.1 ps before, 49.4 ps after
     - taken

Both spares come from one group of the top, x7_y1, which keeps 9 of its 11 logic spares. The
other 35 groups keep all 11, so 394 of the top's 396 logic spares are left. No spare flop is used,
so no functional register is added off the scan chains.

Routed result
-------------

``eco/mask_write.tcl`` made the edits, destroyed the wires of the five nets that it touched
(``net1134``, ``_04798_``, the new ``eco_mask_axi_reset`` and ``eco_mask_unit_clear``, and the
group's tie net ``spare_x7_y1_low``) and routed them again incrementally, in 10 s on 4 threads.
The router left no violation, and every one of the 118,298 instances kept its master, place,
orientation and status. Two runs on 4 threads and one on 8 gave the same parasitics byte for byte.

.. code-block:: text

   path                 check      before      after
   write_into_unit      setup_SS      305.1      304.1
   write_into_unit      hold_FF        19.4       19.4
   unit_to_slices       setup_SS      179.5      179.4
   unit_to_slices       hold_FF        81.9       82.0
   core_reset_to_unit   setup_SS      614.8      509.3
   core_reset_to_unit   hold_FF        78.8      119.7
   axi_reset_to_unit    setup_SS      305.1      304.1
   axi_reset_to_unit    hold_FF       114.9       61.4
   core_reset_all       setup_SS      198.1      198.0
   core_reset_all       hold_FF        70.6       71.0
   axi_reset_all        setup_SS       62.1       49.4
   axi_reset_all        hold_FF        26.2       26.2

The slacks are the ECO stage's own, in ps, from its extraction before and after the route.

The sign-off command's frozen check against the 1.1 routed top found the base layers, pins, pin
order, outline and ports unchanged and nothing on V7, M8, V8 and M9, with the figures
cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 6. The sixth net
is ``_03414_``, the QN of ``u_registers.answer_toggle``, whose M3 and M4 jog beside ``_11076_``'s
pins the router moved aside for ``_04798_``'s new branch. The goals of the ECO's configuration
were set from these figures before any whole sign-off run: nothing added, removed, resized or
moved, and at most six nets routed again.

A partial run of the ECO's configuration (build/signoff-eco-try3, every check but the bench's,
power, IR, levels, goals, faults and record) passed its 19 checks, equiv and rtl against the
patched RTL among them, with setup +58.1 ps at SS and hold +7.0 ps at FF (1.1: +65.0 and +7.0),
DRC on the sampled 173 of 861 windows and LVS by the command's tracing.
