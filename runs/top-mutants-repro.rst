Top: the mutant check that cannot start, reduced to one write
=============================================================

The top's mutant check ran again with the installed sign-off command (1.6d) to see whether the
fault listed in signoff/pending still stops it. It does. The check builds the testbench against the
top as Yosys reads it, one flattened module, and with no mutant switched on every one of the twelve
runs fails on its first register write:

.. code-block:: text

   signoff run signoff/parula_tsf.toml --only mutants --out build/h2-mutants/run1

   OPEN  mutants      0 of 1 items passed, 299 s
           error run: with no mutant on, run test=workload of parula_tsf_tb does not pass on the RTL as
           Yosys reads it: BENCH FAIL, after: ERROR at cycle 3106: write to 0x010 not accepted
   SIGNOFF PARTIAL parula_tsf (not signed off): 0 passed; open: mutants

   test=workload.log:
   ERROR at cycle 3106: write to 0x010 not accepted
   ERROR at cycle 6106: write to 0x014 not accepted
   workload: 200000 cycles, 956 passes compared, 0 stale passes, 0 hits, 0 AXI transfers, 67 misses

The run read the RTL of commit ee4f5fc. The bridge's two uses of the write valid inputs reach the
simulator in this form (lines of the flattened netlist that the check builds):

.. code-block:: text

   assign _22123_ = _12834_ & s_axi_awvalid;      // write_ready & awvalid
   assign _22353_ = _22123_ & s_axi_wvalid;       // write_accept
   assign _24688_ = _24230_ & s_axi_awvalid;      // idle & core_rst_n & awvalid
   assign _25062_ = _24688_ & s_axi_wvalid;       // next write_ready

Cause
-----

The simulator's dataflow optimisation reorders both AND chains so that the two valid inputs sit
together, and keeps their AND in a new variable that both chains read. In the C++ that the check
built, that variable is written in one place only, a settle function that runs at time 0:

.. code-block:: text

   stl_sequent__TOP__30:  __VdfgRegularize_he50b618e_0_2 = bench_if.s_axi_awvalid & bench_if.s_axi_wvalid;
   act_sequent__TOP__535: __Vdly__..._12834_ = _13370_ & (_24230_ & __VdfgRegularize_he50b618e_0_2);
   nba_sequent__TOP__498: _22353_ = _12834_ & __VdfgRegularize_he50b618e_0_2;

The testbench drives both valid inputs through a virtual interface, and nothing recomputes the
variable when they change, so write_ready never rises. The same build command with ``-fno-dfg``
added passes the workload and registers runs (``build/h2-mutants/nodfg``). The fault also needs
the clock process to wait for a delay that is read at run time. In a copy of the testbench whose
clock waits a constant ``#0.5`` instead of ``#(period_ns / 2.0)``, the bridge's flip-flops are
updated in the NBA region and the variable is recomputed there.

Reproduction
------------

``tests/repro/dfg-valid-term/run.sh`` flattens the top with ``flatten.ys`` and builds it with a small
driver (``driver.sv``: the block's ports on an interface, one write through a virtual interface)
three times: with the optimisation on and the clock period read from a plusarg, the same with
``-fno-dfg``, and with the optimisation on and the constant clock that the testbench now has
(``CONSTANT_CLOCK``: half periods of a 0.959 ns parameter, the plusarg only checked). It exits 1
while any of the three loses the write, which the first one does as long as the simulator has the
fault. The last run, on the RTL of commit 23f713c with one thread, took 12 minutes.

.. code-block:: text

   THREADS=1 REPRO_DIR=build/h7-repro tests/repro/dfg-valid-term/run.sh

   valid terms of the flattened top:
   35816:  assign _03653_ = _24440_ & s_axi_awvalid;
   36023:  assign _24434_ = _03653_ & s_axi_wvalid;
   38109:  assign _04931_ = _04644_ & s_axi_awvalid;
   38443:  assign _05057_ = _04931_ & s_axi_wvalid;
   on: __VdfgRegularize_he50b618e_0_0 = awvalid & wvalid, set in Vaxi_driver___024root___stl_sequent__TOP__10
   on: write not accepted in 100 cycles
   off: no shared term of the two valid inputs
   off: write accepted after 1 cycles
   constant: __VdfgRegularize_he50b618e_0_0 = awvalid & wvalid, set in Vaxi_driver___024root___eval_nba
             Vaxi_driver___024root___nba_comb__TOP__15 Vaxi_driver___024root___stl_sequent__TOP__10
   constant: write accepted after 1 cycles

With the constant clock the optimiser still makes the shared term, but it is also recomputed in the
NBA region, so the write is accepted in its first cycle. The testbench's clock was changed to the
same form in commit 346f6ff, and with it the mutant check's own build passes all twelve unmutated
runs (run top-mutants-1).

.. list-table::
   :header-rows: 1

   * - build
     - shared valid term
     - first write
   * - testbench, mutant build as the check runs it, run-time clock
     - written at time 0 only
     - never accepted, all 12 runs fail
   * - testbench, same command with ``-fno-dfg``
     - none
     - workload and registers runs pass
   * - testbench, mutant build, constant clock
     - written at time 0 and in the NBA region
     - all 12 runs pass
   * - reproduction, optimisation on, run-time clock
     - written at time 0 only
     - not accepted in 100 cycles
   * - reproduction, optimisation off
     - none
     - accepted after 1 cycle
   * - reproduction, optimisation on, constant clock
     - written at time 0 and in the NBA region
     - accepted after 1 cycle

The reproduction is not smaller than the whole flattened top. The bridge module alone, read by
Yosys with the same passes and driven with a run-time clock period, with and without a clock gate
on its registers, builds correctly: the shared term is made, but it is recomputed when the inputs
change. Tools: Verilator 5.046 and
Yosys 0.69.

Not done
--------

In the run of this record no mutant was drawn or judged, because the check stopped at the unmutated
runs. The constant clock now lets the check start (run top-mutants-1). The fault itself is still in
the simulator, and a bench of this block whose clock delay is read at run time would meet it again. No RTL form of the bridge
that avoids the shared term was tried. Every equivalent form still ANDs both valid inputs in both
places, and the optimisation is expected to pair them in the same way, but that was not checked.
The other ten runs of the ``-fno-dfg`` build were not run.
