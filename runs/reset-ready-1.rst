The AXI ready against the core reset, and the top laid out again
================================================================

Release 2.2 listed one reset fault it did not mend: the AXI port's ready registers could hold a
ready high in the first cycles of a core reset, so a transfer could be accepted while the logic
behind the port was in reset. The fault is mended in the top's RTL (commits 9ce1130 and 611ba65),
the testbench has a case and a per-cycle check that fail on the RTL of release 2.2 (commit ed6c542)
and pass on the mended RTL at six, eight and nine phases (merge 03f2b75), and the top was laid out
and recorded again (commit bff23c6). The partitions' RTL and layouts did not change.

Fault
-----

The ready registers in ``tsf_top_axi`` decide at an ``axi_clk`` edge and hold for both ``clk``
cycles of the next ``axi_clk`` cycle. They looked at ``core_rst_n`` as it stood in the ``clk`` cycle
that ends at that edge. The core's reset register was on ``clk``, so it could begin to show reset
in either cycle of the ready's ``axi_clk`` cycle: in the first when ``rst_n`` was low at the
``axi_clk`` edge itself, in the second when it was low at the ``clk`` edge between two ``axi_clk``
edges. With a transfer first presented in the ``axi_clk`` cycle that ends at an edge E, ``rst_n`` low
at E+1 alone let the read or write be accepted at E+2, in the reset's only cycle, and served
normally, a write taking effect. With ``rst_n`` low at E the ready was high in E+1, the reset's
first cycle. No register on ``axi_clk`` can know of a reset presented at E+1 when it decides at E,
and the port's outputs may change only at ``axi_clk`` edges.

Mend
----

- ``tsf_top_reset`` clocks the core's reset register by ``axi_clk``. It takes ``rst_n`` at that edge
  and, through a ``clk`` register ``rst_n_last``, at the ``clk`` edge before it, so a core reset
  begins and ends only at an ``axi_clk`` edge, lasts two cycles at least, and ``rst_n`` low for one
  cycle between two ``axi_clk`` edges is held and begins the reset one cycle later. Its input
  ``core_rst_n_next`` goes to the AXI unit.
- ``partition_rst_n`` is now ``core_rst_n`` AND ``core_rst_last``, a ``clk`` copy of ``core_rst_n``
  as the partitions register it, and is still low while the top's or the partitions' reset register
  shows reset. With resets of two cycles at least, the partitions' outputs already hold their reset
  values when the top leaves reset, so this second reset no longer changes an outcome.
- The ready registers rise only where ``core_rst_n_next`` shows no reset for the coming ``axi_clk``
  cycle. The first version (9ce1130) also kept the old term, the register's present value. Reading
  the new case's cycles against the interface showed that it held a transfer presented in a reset's
  last ``axi_clk`` cycle one ``axi_clk`` cycle past the port's usual timing, and 611ba65 drops it.
- The top's clock tree stage stopped on the first layout, because the core reset into the
  partitions' ``rst_n`` pins is now a crossing from ``axi_clk`` into ``clk`` and the clock match
  looked for a ``CLK`` pin on the partition. It now skips crossings that end at a partition pin
  (commit a0b140d).
- The interface's core reset row, its rows for both resets and for hits during a core reset, the
  integration notes' section Resets and the specification's sections Top, Resets and Resets now give
  the register's rule. The interface also gives the outcome of a transfer answered in the reset's
  first cycle, which it had left open.

Cases
-----

The model keeps a copy of the core's reset register and resets its core in each cycle before one in
which that register shows reset. The scoreboard checks in every cycle, from the first AXI reset on,
that no ready is high while the register shows reset. ``resets_units`` adds 20 transfers: a read or a
write of CAL_OFFSET first presented in the ``axi_clk`` cycle that ends at E, with ``rst_n`` low from E
or from E+1 for one to five edges, each checked for its response and, after a write, for both
calibration entries read back. On the RTL of release 2.2 at eight phases ``resets_units`` fails with
46 misses, among them::

   ERROR at cycle 39673: AXI ready raised in cycle 1 of a core reset (awready 0 wready 0 arready 1)
   ERROR at cycle 39674: AXI ready raised in cycle 2 of a core reset (awready 0 wready 0 arready 1)
   ERROR at cycle 39745: read 0x034: 0x00000000 response 10, expected 0x00000073 (bits 0xffffffff) response 00
   ERROR at cycle 39957: write 0x034 = 0x0000015b strobes 1111: response 00, expected 10, since a core reset began between its acceptance at 39953 and its answer at 39956
   ERROR at cycle 39967: read 0x034: 0x0000015b response 00, expected 0x00000121 (bits 0xffffffff) response 00

On the mended RTL (611ba65) all ten runs pass at eight phases, and ``ghosts``, ``directed``,
``queue``, ``resets_units`` and ``mask_reset`` pass at six and nine. After the release run the other five runs (``workload``, ``masks``, ``strobes``, ``orbit`` and ``registers``) passed at six and nine phases as well, on commit 20f7f94. ``resets_units`` prints::

   reset starts: 20 transfers presented in the axi_clk cycle before a core reset, with rst_n low from E or E+1 for 1 to 5 edges, 10 due to be served after the reset and 10 refused, ready checked in 80 cycles of core reset

In the sign-off bench of run signoff-clean-14 the ten runs come to 113,121 cycles, 494 more than in release 2.2 (run signoff-clean-13).

The existing reset cases now test this. Of the 24 pairs of both resets, 12 meet, where 18 did: with
``rst_n`` from E+1 or E+2 the core reset now follows the AXI reset. The four one-cycle ``rst_n``
pulses of ``mask_reset`` each give a two-cycle core reset, so the pulses at 209 and 210 after the
pass reset the core from the same cycle, as do those at 215 and 216. The held window of
``mask_reset`` and ``mask_reset_sweep`` resets the core only in every other cycle around the slices'
write. The bad input of ``make mask-sweep`` (``mask_sweep_dropped_row``) cleared the held row at 100
held cycles, which a core reset can no longer start in; it now clears at 101 and the sweep reports
210 of 212 offsets on it (commit 6a0b6a2).

The top laid out again
----------------------

The first layout, of 9ce1130, met timing with the worst setup path crossing from ``axi_clk`` into
``clk`` (``u_axi.request_word[0]`` into ``u_registers.answer_data[14]``, +52.8 ps at SS). The second,
of 611ba65, has the clocks 7.1 ps apart at the crossing registers at SS, where the first had 12.4,
and its worst setup path is the calibration read select into the aligner.

A whole ``make signoff THREADS=14`` of the top alone with ``TOP_SIGNOFF_ARGS=--record`` on commit
b836bb2 passed every check of the top but ``levels``, which failed only because the partitions'
sign-off runs in that build folder predated the top's RTL change; its figures became
runs/signoff.csv (commit bff23c6). The release run of that commit, signoff-clean-14, built the same
final DEF and passed every level::

   SIGNOFF PASS parula_tsf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: bench_pass_cycles=208 synth_cells=9463 die_area_um2=65841 core_area_um2=18797 cell_area_um2=2383.1 wire_length_um=2.3351e+05 power_mw=50.902 period_ns=0.959 setup_slack_ns=0.13263 hold_slack_ns=0.015448
   flat_crossing mode=func corner=FF check=window later_ps=30.6 earlier_ps=50.6 runs=func_SS,func_FF,shift_SS,shift_FF
   flat_crossing mode=func corner=SS check=setup from=axi_clk to=clk skew_ps=30.6 slack_ps=132.2 startpoint=u_reset.core_rst_n$_SDFF_PP0_/QN endpoint=u_slice3/reset_n$_DFF_P_/D

.. list-table:: The top, release 2.2 (run signoff-clean-13) against release 2.3 (run signoff-clean-14)
   :header-rows: 1

   * - figure
     - 2.2
     - 2.3
   * - setup at SS, hold at FF
     - +49.3, +7.7 ps
     - +132.6, +15.4 ps
   * - flat setup at SS, hold at FF
     - +29.8, +6.8 ps
     - +29.8, +6.8 ps
   * - ``axi_clk`` against ``clk`` at the crossing registers, final extraction, SS and FF
     - 13.9 and 20.1 ps before
     - 7.1 and 8.2 ps before
   * - clock window, later and earlier
     - 37.9 ps (setup at SS), 68.1 ps
     - 30.6 ps, 50.6 ps (both hold at FF)
   * - partition budgets, closest
     - cal_rd_index 303 / 320, map_valid 593 / 610 ps
     - cal_rd_index 307 / 320, map_valid 590 / 610 ps
   * - cell area, power
     - 2,407 um2, 50.90 mW
     - 2,383 um2, 50.90 mW
   * - top's flops, ``axi_clk`` and ``clk``
     - 84 and 3,246
     - 85 and 3,246

The window shrank on both sides but stays beyond the 25 ps aimed for, and now both sides are set by
hold, so the window that ``make flat-timing`` reports is the one that counts.

Not checked, and weaknesses
---------------------------

- The bench does not check the outcome of a transfer answered in the first cycle of a core reset,
  which the interface now gives, nor the cycle in which a ready rises after a core reset.
- ``partition_rst_n`` and STATUS's masking of ALIGNED change no outcome with resets of two cycles or
  more, so no case can fail without them.
- In the sign-off bench every pass begins on an ``axi_clk`` edge, so a core reset's first cycle
  always lies an odd number of cycles after the model's pass, and the cycles where a slice's result
  and the aligner's last map leave (210 and 216) are not reached.
- ``seg_valid`` is checked against a core reset only from its fourth cycle, so two-cycle resets have
  no such check.
- The sweep of one-cycle resets from 209 to 410 after the pass, run once for release 2.2, was not
  run again on the new register.
