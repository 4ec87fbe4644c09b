Two reset faults at the top, and the top laid out again
=======================================================

Two faults of release 2.1 sat where the top's reset registers meet the register handshake and the
partitions. Both are mended in the top's RTL (commit 7942dd8), the testbench has a case for each
that fails on the RTL of release 2.1 (commit ca50fcd) and passes on the mended RTL at six, eight and
nine phases, and the top was laid out and recorded again (commits 2d3a2cc and ed6c542). The
partitions' RTL and layouts did not change.

Faults
------

Both resets, with ``rst_n`` one ``clk`` edge after ``axi_rst_n``. After an odd number of transfers
the handshake's two toggles stand at 1. With ``axi_rst_n`` low at an edge E of ``axi_clk`` and
``rst_n`` low at E+1 alone, both reset registers first show reset together at E+2. There the
core's reset branch cleared ``answer_toggle``, while the AXI side's reset branch copied the
answer toggle as it stood before that edge, 1. After the resets the core saw a request, started
the write still held in the request registers again, answered it and set ``commit_wait``, which
only a response shown by the AXI side clears. The AXI side was not busy and never showed one, so
the next transfer was accepted and never answered, and the port hung until the next reset.

A one-cycle core reset. The top registers ``rst_n`` once (``core_rst_n``) and each partition
registers that again at its port edge, so a partition enters and leaves reset a cycle after the
top. After a reset of one cycle, the top's first cycle out of reset still saw the partitions'
outputs from before their own reset. A slice's ``res_valid`` and ``res_shift`` made the capture
take a pass from before the reset as the one before the first real pass, so an extra report came
with the segments and base crossing of a pass from before the reset. The aligner's ``map_valid``
and ``map_last`` went through the map repeaters and started a pass in the slices on a group end
from before the reset, so the second pass after the realignment already reported, 11 crossings
after the one before, and a held mask row was written before the realignment. A reset of two or
more cycles had already cleared the partitions' outputs when the top left reset.

Mend
----

- The AXI side's reset branch copies the answer toggle only while the core's reset register shows
  no reset, and clears its toggle otherwise, as the core clears its own then. Whichever edge each
  reset register leaves reset on, the toggles are equal once both have (specification, section
  Top, Resets).
- ``tsf_top_reset`` holds a second core reset register, ``partition_rst_n`` (``rst_n &
  core_rst_n``), which is low while the top's or the partitions' reset register shows reset. It
  resets the map repeaters, the base crossing, the capture and the ghost marks, and STATUS reads
  ALIGNED as 0 while it is low.
- Checked and left as they were: the counter and calibration reads, which sample the aligner two
  cycles after a request starts, by when the aligner's reset has reached them; the mask write
  unit's done inputs, which report only a row that the slice has written, and which a core reset
  alone does not clear; and the base crossing's group end registers, which still take a group end
  in the first cycle out of reset but are replaced by two group ends after it before the first
  result of the third pass reads them.

Cases
-----

``resets_units`` pairs the two resets in 24 cases before its last core reset: ``axi_rst_n`` low at
E or at E-2 and E, ``rst_n`` low at one or two edges from E-1, E, E+1 or E+2 on, after an odd or an
even number of transfers whose last one writes THRESHOLD4, then a read of CONTROL or a write and
that read, which must be answered and read 0. ``mask_reset`` ends with four one-cycle core resets,
209, 210, 215 and 216 cycles after the strobe in which the aligner reads a group's last map, in
traffic and over a held row; each case waits for the third pass after the realignment, and the
scoreboard checks that no report comes before it and that every report is the model's. The
scoreboard now drops the reports in flight at a core reset of any length; before, only resets of
three or more cycles did. The model needed no change. At nine phases ``mask_reset`` already failed
seven row checks before these cases, because phase 0 of a pass repeats the last phase of the pass
before; its row tracks now lie at phases 1 to 8 there, and ``make phases`` runs it at six and nine.

On the RTL of release 2.1 at eight phases (six and nine fail alike)::

   ERROR at cycle 39120: reset pair: transfer count 3, rst_n low at E+1, axi_rst_n low at E: the first transfer after it failed
   ERROR at cycle 39308: reset pair: transfer count 1, rst_n low at E+1, axi_rst_n low at E and E-2: the first transfer after it failed
   ERROR at cycle 13063: pass 1616: none
       expected pass 1651: none
   ERROR at cycle 14927: a MASK_WRITE waiting after the core reset was answered in cycle 14926, not just after the first window after the reset
   ERROR at cycle 15923: pass 1753: none
       expected pass 1761: none

Only the odd counts with ``rst_n`` low at E+1 alone fail the pairs, as the cause predicts, and of
the one-cycle resets only those at 209 and 215. A sweep of every offset from 209 to 410 at six,
eight and nine phases, run once and not kept, found no other offset where that RTL fails and none
where the mended RTL does. Each new check was also seen to fail on a bad input of its own: the
held-row check on a mask write unit that clears on a core reset alone, the wait for the first
report with strobes never restarted, and the guard on the held write's timing at an offset of 207.

On the mended RTL all ten runs pass at eight phases, at the default seed and the sign-off seed, and
``make phases`` passes at six and nine. The cases add 6,056 cycles at the sign-off seed, 754 in
``resets_units`` and 5,302 in ``mask_reset``, so the ten runs come to 112,627 cycles (106,571 in
run bench-time-2).

The top laid out again
----------------------

The top's clock tree stage failed on the mended RTL. The tree builder no longer let the ``axi_clk``
tree wait for the ``clk`` tree, reporting a way into ``u_axi.write_ready`` on which it can't check
hold, so after the trees the crossing registers of the two clocks stood 293 ps apart at SS, where
they had stood 6.5 ps apart on the release 2.1 layout. The stage's match loop stopped after six
root buffers, 99 ps from its aim. The loop now takes up to 14; on this layout it put nine buffers
at the ``axi_clk`` root and left the clocks 5.0 ps from their aim. A trial that let the builder
wait up to 300 ps for inputs (``-latency_for_inputs``) waited 215 ps and needed three buffers; it was
not taken, since it would also let the trees wait for late inputs.

A whole ``make signoff`` of commit c7eb79c, with the top's sign-off recording its figures
(``TOP_SIGNOFF_ARGS=--record``, 5 and 8 threads for the sign-off runs), passed every level and
every project check::

   SIGNOFF PASS tsf_aligner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tsf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS parula_tsf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: synth_cells=9431 cell_area_um2=2407.3 wire_length_um=2.342e+05 power_mw=50.904 setup_slack_ns=0.049292 hold_slack_ns=0.007703
   func  SS setup WNS     29.8 ps TNS        0.0 ps  hold WNS     21.5 ps
   func  FF setup WNS    332.7 ps TNS        0.0 ps  hold WNS      6.8 ps
   flat_crossing mode=func corner=FF check=window later_ps=48.5 earlier_ps=68.1 runs=func_SS,func_FF,shift_SS,shift_FF
   flat_crossing mode=func corner=SS check=setup from=axi_clk to=clk skew_ps=48.5 slack_ps=-10.6 startpoint=u_axi.request_data[7]$_DFFE_PP_/QN endpoint=u_registers.answer_data[13]$_SDFFE_PP0P_/D

That run read the testbench of commit c7eb79c, before the cases above, and its top figures became
runs/signoff.csv (commit ed6c542). The release run of the commit with the cases is run
signoff-clean-13.

.. list-table:: The top, release 2.1 (run signoff-clean-12) against this layout
   :header-rows: 1

   * - figure
     - 2.1
     - this run
   * - setup at SS, hold at FF
     - +74.0, +15.0 ps
     - +49.3, +7.7 ps
   * - flat setup at SS, hold at FF
     - +29.8, +6.8 ps
     - +29.8, +6.8 ps
   * - ``axi_clk`` against ``clk`` at the crossing registers, final extraction, SS and FF
     - 9.8 ps before, 7.9 ps after (signoff-clean-11)
     - 13.9 and 20.1 ps before
   * - clock window by hold at FF, later and earlier
     - 18.9, 60.4 ps
     - 48.5, 68.1 ps
   * - setup from ``axi_clk`` into ``clk`` at SS with the clocks together
     - 67.2 ps
     - 37.9 ps
   * - cell area, power
     - 2,502 um2, 50.97 mW
     - 2,407 um2, 50.90 mW

With ``axi_clk`` now earlier at the crossing registers, hold allows the pin 48.5 ps later, but setup
from ``axi_clk`` into ``clk`` at SS then fails by 10.6 ps. The window's later side is therefore set
by that setup at 37.9 ps, and the earlier side by hold at 68.1 ps, both beyond the 25 ps aimed for.
The project's window figure is read from hold alone and the setup probe only prints, so its
``later_ps`` overstates the later side here.

Not checked, and weaknesses
---------------------------

- STATUS reading ALIGNED as 0 while ``partition_rst_n`` is low has no case that fails on the RTL of
  2.1: a read reaches the core in the first cycle out of a one-cycle reset only when it was
  accepted in the reset's cycle, which the interface rules out and the bench does not drive.
- A probe of the interface's timing found that the AXI port's ready registers look at the core's
  reset register only at ``axi_clk`` edges, so a ready raised before a core reset stays high in its
  first one or two ``clk`` cycles and a transfer can be accepted there, against the interface
  (section Requests that meet, core reset alone). It is listed in the README's open items and not
  mended in this release.
- The cycles just before the two fault offsets, 208 and 214, are not driven. The stale report at 209
  happens to carry no segments at the sign-off seed, so it is caught by its crossing number alone.
- Only some pairings of the resets are followed by a write first (``rst_n`` low at E or E+1 with
  ``axi_rst_n`` low at E-2 and E); the others read first.
