Idle to full-load cell power
============================

The specification limits the standard-cell power of an idle engine to 15% of its power at full load. Our check (``scripts/idle_ratio.py``, run by ``make idle-ratio``) measures both from the self-checking testbench on a gate-level netlist. It runs the bench's ``idle`` and ``peak`` tests, takes the activity of each over the window that the bench reports in its ``FIGURE`` lines, and computes the power of that window in OpenSTA. It is run as

.. code-block:: text

   python3 scripts/idle_ratio.py --netlist build/flow/results/asap7/jihlava_psr/base/6_final.v \
       --spef build/flow/results/asap7/jihlava_psr/base/6_final.spef

Method
------

The netlist is simulated in Verilator 5.046 with the kit's RVT cell models, every LVT and SLVT cell standing in as its RVT twin. The kit's sequential tables are replaced by the two-state modules in ``tb/cell_primitives.sv``, which update with non-blocking assignments, so that flops at different depths of the clock tree cannot race. The SRAMs use the testbench's own models. The wrapper ``tb/psr_activity_tb.sv`` runs the unchanged bench, checks that ``test_mode`` and ``scan_en`` stay low while it dumps, and dumps the netlist's nets from the phase that holds the window. The script cuts the bench's window out of that dump and fails if the bench prints a FAIL line, if the dump starts after the window, or if the window has no length.

OpenSTA assigns dumped activity by pin, so the script writes a second activity file in which every cell pin carries the value of its net, with the time set to zero at the window's start. Power is computed with the TT NLDM libraries of the three thresholds the flow uses (LVT, RVT, SLVT), the func constraints with propagated clocks, and the SPEF. The SRAMs are read as black boxes, so their power is left out. We found that OpenSTA spreads dumped activity only along paths from timing roots, and with the SRAM Liberty views loaded it gave the read data of every macro, and about 5,000 pins of logic behind it, zero activity. As black boxes their read data nets become roots and take the dumped activity. The check fails when fewer than 99% of the connected cell pins take their activity from the dump, and when more than 2% of the cells drive nets without parasitics.

Results
-------

The first run used the global-route database, written out with OpenROAD's ``write_verilog`` and with parasitics estimated from placement by ``estimate_parasitics -placement -spef_file``. Its netlist turned out identical to the routed ``6_final.v``. The second run used the routed netlist and the flow's extracted ``6_final.spef``.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Parasitics
     - Idle (mW)
     - Full load (mW)
     - Ratio
     - Result
   * - global route (``5_1_grt.odb``)
     - placement estimate
     - 0.315
     - 12.700
     - 2.5%
     - PASS
   * - routed (``6_final.v``)
     - extracted (``6_final.spef``)
     - 0.310
     - 12.750
     - 2.4%
     - PASS
   * - routed, ``--force-clock-on``
     - extracted (``6_final.spef``)
     - 6.093
     - 12.750
     - 47.8%
     - FAIL, exit 1

The check's own lines from the routed run:

.. code-block:: text

   simulation: idle window 8138.0 to 11138.0 ns (3000 ns), run 151.8 s
   simulation: peak window 6212.5 to 9395.5 ns (3183 ns), run 139.0 s
   power: idle 0.310 mW, activity of 204911 cell pins from the dump 204636, constant 0, clock rate 275, 539 drivers without parasitics
   power: peak 12.750 mW, activity of 204911 cell pins from the dump 204636, constant 0, clock rate 275, 539 drivers without parasitics
   idle 0.310 mW, full load 12.750 mW, ratio 2.4% (limit 15%)
   IDLE RATIO PASS

By group, from the same run:

.. list-table::
   :header-rows: 1

   * - Group
     - Idle (mW)
     - Full load (mW)
   * - sequential
     - 0.080
     - 4.783
   * - combinational
     - 0.058
     - 3.189
   * - clock network
     - 0.172
     - 4.778
   * - total
     - 0.310
     - 12.750

In idle the core's gated tree is stopped, and what remains is leakage (0.106 mW) and the ungated parts of the clock network: the core clock up to the root gate, and the ``hclk`` and ``tck`` trees. The 275 pins that take their clock's rate from the constraints are ungated clock pins that OpenSTA's activity search does not reach. We counted the edges of the three clock ports in both windows, and each matches its period. The 539 drivers without parasitics are the outputs of 536 clock-tree dummy loads, which drive nothing, and three unused inputs.

The Verilator model takes 26 minutes to build at 4 jobs and is kept until its inputs change. Both simulations then take about 2.5 minutes each, and a run with a built model takes about 6 minutes.

Failing input
-------------

``--force-clock-on`` forces the enable inside the root gate cell (``u_clock_island.u_root_gate.u_cell``, an ``ICGx4``) high for the whole run, so the core clock never stops. The bench still passes, the idle window rises to 6.093 mW and the check reports ``ratio 47.8% (limit 15%)`` and ``IDLE RATIO FAIL`` with exit 1. The root gate alone is therefore worth about 5.8 mW of the idle figure. A netlist path that does not exist, and a netlist without a SPEF beside it and without ``--no-parasitics``, each end in ``IDLE RATIO FAIL`` before any tool runs.

Verilator workarounds
---------------------

With tracing on, Verilator stops on the bench's forked BIST watch with ``Internal Error: ... V3Localize.cpp:210: AstVarRef not under function``, and with only that pass turned off (``-fno-localize``) it crashes. The model is therefore built with ``-O0``, which passes and costs the longer build. The bench itself is unchanged. Verilator also traces an instance only when the line that instantiates it is traced, so the bench stays traced and only the cell and SRAM models are left out of the dump.

Not checked
-----------

- The SRAMs' own power, which the target leaves out.
- Glitches. The simulation has no delays, so each net switches at most once per event, and the full-load figure is low by whatever glitch power the datapath has. That error makes the ratio larger, not smaller.
- Other corners. Only TT is measured.
- Other workloads. Full load is the bench's ``peak`` test (four 8 KB messages nested eight deep with edits at every depth). The ``sustained`` test and memory BIST were not measured. The idle window is the bench's 3,000 cycles after its status read shows the core idle, with ``hclk`` and ``tck`` running.
- Unknown values. Verilator is two-state, so registers without reset start at zero rather than unknown.
