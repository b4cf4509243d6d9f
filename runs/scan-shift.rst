Scan shift through every chain
==============================

The scan shift check (``scripts/scan_shift.py``) reads a gate-level netlist, traces each of the 32 chains from ``scan_in[i]`` to ``scan_out[i]``, and then shifts a pseudo-random pattern through all of them in Icarus Verilog with the testbench ``tb/psr_scan_shift_tb.sv``. The expected ``scan_out`` of a chain comes from its trace alone: its length in flops and its number of inversions. Every bit after the chain has filled is compared, and an X or Z counts as a mismatch. It is run as

.. code-block:: text

   python3 scripts/scan_shift.py --netlist build/flow/results/asap7/jihlava_psr/base/6_final.v

There is no routed netlist yet, so this run used the detailed placement. We wrote it from ``3_place.odb`` with OpenROAD's ``write_verilog``, which needed no LEF. The netlist holds 57,407 instances: 51,436 cells with signal pins and 5,971 tap cells, which the check leaves out.

Method
------

The trace follows each chain through buffers, inverters, the SI and QN pins of the scan flops and the lockup latches. It fails on a broken or forked chain, a scan flop on no chain or on two, lengths more than 10% apart (max against min), a change of clock without a lockup latch, a lockup latch on the wrong clock, and a scan flop that shifts on a falling edge. Clocks are traced back to their port through buffers, inverters and clock gates.

The testbench drives ``clk_core``, ``hclk`` and ``tck`` from one 10 ns tester clock, holds ``test_mode`` and ``scan_en`` high, pulses the three resets for four cycles, and then shifts twice the longest chain plus 16 cycles (726) with seed 20. Combinational cells use the ASAP7 models from the platform. The script writes its own models of the sequential cells, because the stock ones are UDP tables with zero delay. Their flop and latch outputs change 10 ps after the clock, so that clock branches of different depth in a zero-delay netlist cannot race the chain. Hold in shift is left to the shift-mode timing in sign-off.

We chose Icarus over Verilator because the whole run takes half a minute and Icarus keeps X, so a chain that never fills shows up as unknown bits.

Result
------

The check passes on the placed netlist in 31 s (3 s compilation, 24 s simulation, 0.5 GB).

.. code-block:: text

   scan flops: 11348, on chains 11348; flops off the chains: 58 (22 DFFASRHQNx1, 36 DFFHQNx1)
   simulation: 726 shift cycles at 10 ns, seed 20, compile 3 s, run 24 s
   chain  0  length  354  inversions  354  clock changes 2  lockups 2  compared  373  mismatches    0  ok
   chain  1  length  355  inversions  355  clock changes 0  lockups 0  compared  372  mismatches    0  ok
   chain  2  length  354  inversions  354  clock changes 0  lockups 0  compared  373  mismatches    0  ok
   ...
   chain 31  length  355  inversions  355  clock changes 0  lockups 0  compared  372  mismatches    0  ok
   chain 0: tck to hclk at flop 62 through scan_lockup_0
   chain 0: hclk to clk_core at flop 152 through scan_lockup_1
   inverting chains (scan_out is the complement of scan_in): 20 of 32
   SCAN SHIFT PASS

What the trace shows about the chains:

- The 32 chains hold 354 or 355 flops, 0.3% apart.
- The stitcher does not correct for the QN output, so a chain inverts once for each flop. The 20 chains of 355 flops give the complement of their input, and the 12 of 354 give it true. Pattern generation must be told this.
- Chain 0 carries every ``tck`` flop (61, starting at the TAP instruction register) and every ``hclk`` flop (90) before its ``clk_core`` flops. Its two lockup latches sit at those two changes, each on the earlier clock. No other chain changes clock.
- The 58 flops off the chains are the synchronizer first stages, the second stage of the core reset synchronizer and the TAP's asynchronously reset flops, as the plan intends. No chain starts or ends on a synchronizer.

Routed netlist
--------------

After the clock tree the chains are reordered along the leaf nets (see the plan's Scan section), and hold repair puts buffers on SI nets. The check was run again on the routed block's ``6_final.v`` (flow at commit fd446bb, 56,362 cells with signal pins) and passed in 33 s:

.. code-block:: text

   scan flops: 11348, on chains 11348; flops off the chains: 58 (22 DFFASRHQNx1, 36 DFFHQNx1)
   simulation: 726 shift cycles at 10 ns, seed 20, compile 3 s, run 27 s
   chain 0: tck to hclk at flop 62 through scan_lockup_0
   chain 0: hclk to clk_core at flop 152 through scan_lockup_1
   inverting chains (scan_out is the complement of scan_in): 20 of 32
   SCAN SHIFT PASS

The lengths, lockups and inversions are those of the placed run, so the reorder kept each chain's length and its clock changes.

Failing inputs
--------------

Each fault is made at the middle flop of chain 7, in a copy of the netlist under ``build/``.

.. list-table::
   :header-rows: 1

   * - Option
     - Change
     - Report
     - Exit
   * - ``--break-chain 7``
     - SI of ``u_edit_path.g_table[0].u_table.wire_type[45]`` rewired to its D net
     - chain 7 broken after 177 flops. That D net is the QN of a chain 2 flop, so chain 2 forks after 103 flops. 429 scan flops on no chain.
     - 1, FAIL
   * - ``--drop-flop 7``
     - the next flop takes the dropped flop's scan input, and the dropped flop's SI is tied low
     - 1 scan flop on no chain. Chain 7 now has 354 flops and shifts correctly at that length.
     - 1, FAIL
   * - ``--tie-scan-enable 7``
     - SE of the same flop tied low
     - the trace passes, and the simulation finds 203 of 372 bits wrong on chain 7
     - 1, FAIL

The third fault shows that the simulation fails on its own when the trace finds nothing wrong. Two more edits were tried. An inverter and a buffer put in front of one SI raised that chain's inversions to 356, and the run still passed with the complemented output. With ``scan_lockup_0`` taken out of chain 0, the run failed with ``changes from tck to hclk ... without a lockup latch``. A missing netlist, a line that cannot be parsed, a failed compilation and a simulation past its time limit each end in SCAN SHIFT FAIL.

Not checked
-----------

- Shift timing. The simulation has no delays, so setup and hold at 100 MHz, and what the lockup latches gain, are left to the shift mode in sign-off.
- Capture cycles and the contents of the macros. Only shift is simulated.
