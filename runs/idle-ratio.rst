Idle to full-load cell power
============================

The specification limits the standard-cell power of an idle engine to 15% of its power at full load. Our check (``scripts/idle_ratio.py``, run by ``make idle-ratio``) measures both from the self-checking testbench on a gate-level netlist. It runs the bench's ``idle`` and ``sustained`` tests, takes the activity of each over the window that the bench reports in its ``FIGURE`` lines, and computes the power of that window in OpenSTA. Full load is the sustained run between the ends of its second and last messages (``steady_start_ns`` to ``steady_end_ns``), the window over which it measures the message interval. It is run as

.. code-block:: text

   python3 scripts/idle_ratio.py --netlist build/flow/results/asap7/jihlava_psr/base/6_final.v \
       --spef build/flow/results/asap7/jihlava_psr/base/6_final.spef

Method
------

The netlist is simulated in Verilator 5.046 with the kit's RVT cell models, every LVT and SLVT cell standing in as its RVT twin. The kit's sequential tables are replaced by the two-state modules in ``tb/cell_primitives.sv``, which update with non-blocking assignments, so that flops at different depths of the clock tree cannot race. The SRAMs use the testbench's own models. The wrapper ``tb/psr_activity_tb.sv`` runs the unchanged bench, checks that ``test_mode`` and ``scan_en`` stay low while it dumps, and dumps the netlist's nets from the phase that holds the window. The script cuts the bench's window out of that dump and fails if the bench prints a FAIL line, if the dump starts after the window, or if the window has no length.

OpenSTA assigns dumped activity by pin, so the script writes a second activity file in which every cell pin carries the value of its net, with the time set to zero at the window's start. Power is computed with the TT NLDM libraries of the three thresholds the flow uses (LVT, RVT, SLVT), the func constraints with propagated clocks, and the SPEF. The SRAMs are read as black boxes, so their power is left out. We found that OpenSTA spreads dumped activity only along paths from timing roots, and with the SRAM Liberty views loaded it gave the read data of every macro, and about 5,000 pins of logic behind it, zero activity. As black boxes their read data nets become roots and take the dumped activity. The check fails when fewer than 99% of the connected cell pins take their activity from the dump, and when more than 2% of the cells drive nets without parasitics.

The check also prints an estimate of the macros' power, which the ratio leaves out. It takes the share of each window in which each macro's chip enable is high, and scales the specification's stated power at one access a cycle by it.

Results
-------

The first two runs divided by the bench's ``peak`` test. The specification measures full load on the sustained run, so the check now divides by ``sustained``. All runs used the routed block of the first full sign-off run (flow of commit f145934).

.. list-table::
   :header-rows: 1

   * - Netlist
     - Parasitics
     - Full load
     - Idle (mW)
     - Full load (mW)
     - Ratio
     - Result
   * - global route (``5_1_grt.odb``)
     - placement estimate
     - ``peak``
     - 0.315
     - 12.700
     - 2.5%
     - PASS
   * - routed (``6_final.v``)
     - extracted (``6_final.spef``)
     - ``peak``
     - 0.310
     - 12.750
     - 2.4%
     - PASS
   * - routed (``6_final.v``)
     - extracted (``6_final.spef``)
     - ``sustained``
     - 0.310
     - 14.508
     - 2.1%
     - PASS
   * - release 1.0 block (``6_final.v``, flow of dfb4bf9)
     - extracted (``6_final.spef``)
     - ``sustained``
     - 0.340
     - 18.951
     - 1.8%
     - PASS
   * - routed, ``--force-clock-on``
     - extracted (``6_final.spef``)
     - ``sustained``
     - 6.093
     - 14.508
     - 42.0%
     - FAIL, exit 1

The release block's row is from ``make signoff`` on the flow of commit dfb4bf9 (run record "Fourth pass: the ECO's database, one clock pin and a reset hold in shift"). Its clock network draws 9.585 mW at full load against 5.132 mW on the first block, because the third pass cloned the 204 clock gates into 1,206 local ones. The other rows are from the first full sign-off run's block. The fifth pass's block (flow of commit a54eb6a, run record "Fifth pass: new cells in the ECO, the test modes' hold and the BIST drop"), whose ECO differs by three threshold swaps, gave the same figures to the hundredth in its own ``make signoff``.

The check's own lines from the first block's routed run against the sustained test:

.. code-block:: text

   simulation: Verilator build 3428 s
   simulation: idle window 8138.0 to 11138.0 ns (3000 ns), run 155.7 s
   macros: idle chip enables high 0.0% to 0.0% of the window, 0.000 mW at the stated power (estimate)
   simulation: sustained window 7134.5 to 9204.5 ns (2070 ns), run 95.3 s
   macros: sustained chip enables high 16.3% to 37.0% of the window, 8.782 mW at the stated power (estimate)
   power: idle sequential 0.080 mW, combinational 0.058 mW, clock network 0.172 mW, leakage 0.106 mW
   power: sustained sequential 5.530 mW, combinational 3.846 mW, clock network 5.132 mW, leakage 0.091 mW
   idle 0.310 mW, full load 14.508 mW, ratio 2.1% (limit 15%)
   IDLE RATIO PASS

By group (mW, TT):

.. list-table::
   :header-rows: 1

   * - Group
     - Idle
     - Sustained
     - Peak traffic
   * - sequential
     - 0.080
     - 5.530
     - 4.783
   * - combinational
     - 0.058
     - 3.846
     - 3.189
   * - clock network
     - 0.172
     - 5.132
     - 4.778
   * - total
     - 0.310
     - 14.508
     - 12.750

In idle the core's gated tree is stopped, and what remains is leakage (0.106 mW) and the ungated parts of the clock network: the core clock up to the root gate, and the ``hclk`` and ``tck`` trees. The 275 pins that take their clock's rate from the constraints are ungated clock pins that OpenSTA's activity search does not reach. The 539 drivers without parasitics are the outputs of 536 clock-tree dummy loads, which drive nothing, and three unused inputs.

The sustained run draws 14% more cell power than the peak run's traffic (the peak column is the earlier run of this check): 16% more in flops, 21% more in combinational cells and 7% more in the clock network. The specification's peak is the peak case or BIST, so the sign-off power stays on the peak run, but the grid carries about 1.8 mW more in cells when the block runs the sustained workload. That is 2.4% of the peak's 73.8 mW, and would add as much to the drop.

The Verilator model took 57 minutes to build at 4 jobs on two free cores (26 minutes before, with more cores), and is kept until its inputs change. The two simulations then take about 2.5 and 1.5 minutes.

Full load against the sign-off power
------------------------------------

The check's full-load power of the peak traffic (12.75 mW) and the sign-off power check's peak (73.8 mW) were measured over the same 3,183 ns of the same run on the same block, but they count different things.

.. list-table:: Peak traffic, 6,217.5 to 9,400.5 ns of ``+test=peak`` (mW, TT)
   :header-rows: 1

   * - Part
     - Idle-ratio check
     - Sign-off power
   * - sequential and combinational cells
     - 7.972
     - 8.121
   * - clock network
     - 4.778
     - 4.916
   * - macros, stated power at one access a cycle
     - not counted
     - 29.500
   * - macros, fakeram Liberty internal energy (clock pin on every edge)
     - not counted
     - 29.640
   * - macros, fakeram Liberty leakage
     - not counted
     - 1.418
   * - macros, switching of their read data
     - not counted
     - 0.216
   * - total
     - 12.750
     - 73.811

- Macros. The check reads the SRAMs as black boxes and reports cell power alone, as the specification's ratio asks. The sign-off check adds the stated power of every macro at one access a cycle whatever the run does, and the fakeram Liberty views charge 1.345 pJ on each clock edge at the macro's clock pin, 2.69 mW a macro at 1 GHz. The macros are 60.8 mW of the 73.8 mW, and count the SRAM clock twice.
- Cells. The sign-off figure is 0.29 mW higher. The black boxes also drop the load of the macro pins, which the sign-off check has from Liberty: 11 clock pins of 25 fF switching at 1 GHz are 0.135 mW, and 1,414 data, address and control pins of 5 fF at the activity of the sign-off run are 0.136 mW. The remaining 0.02 mW comes from the parasitics (the check reads the flow's SPEF, sign-off extracts its own) and from the simulation, whose window started 5 ns earlier in the check's run.
- Clock tree. Both report the clock network as OpenSTA groups it, and the 0.14 mW between them is the macro clock pins.
- Corner and activity. Both use the TT NLDM libraries and the func constraints, and both take activity from a zero-delay simulation of the final netlist, so neither counts glitches. The check dumps every net of a traced Verilator model, and sign-off counts toggles in its own model.

Failing input
-------------

``--force-clock-on`` forces the enable inside the root gate cell (``u_clock_island.u_root_gate.u_cell``, an ``ICGx4``) high for the whole run, so the core clock never stops. The bench still passes, and against the sustained test the idle window rises to 6.093 mW and the check reports ``ratio 42.0% (limit 15%)`` and ``IDLE RATIO FAIL`` with exit 1. Against the peak test the same input gave 6.093 mW and 47.8%. A netlist path that does not exist, and a netlist without a SPEF beside it and without ``--no-parasitics``, each end in ``IDLE RATIO FAIL`` before any tool runs.

Verilator workarounds
---------------------

With tracing on, Verilator stops on the bench's forked BIST watch with ``Internal Error: ... V3Localize.cpp:210: AstVarRef not under function``, and with only that pass turned off (``-fno-localize``) it crashes. The model is therefore built with ``-O0``, which passes and costs the longer build. The bench itself is unchanged. Verilator also traces an instance only when the line that instantiates it is traced, so the bench stays traced and only the cell and SRAM models are left out of the dump.

Not checked
-----------

- The SRAMs' own power in the ratio, which the target leaves out.
- Glitches. The simulation has no delays, so each net switches at most once per event, and the full-load figure is low by whatever glitch power the datapath has. That error makes the ratio larger, not smaller.
- Other corners. Only TT is measured.
- Other workloads. Full load is the bench's ``sustained`` test. BIST was measured only by the sign-off power check (run record "Peak workload: traffic against BIST"). The idle window is the bench's 3,000 cycles after its status read shows the core idle, with ``hclk`` and ``tck`` running.
- The macro estimate. Chip enable time stands in for accesses, and the stated figures are themselves estimates.
- Unknown values. Verilator is two-state, so registers without reset start at zero rather than unknown.
