First full sign-off run
=======================

This is the first sign-off of the whole block, run on the routed database that ``make final`` built from commit 9e7df72 (the flow of fd446bb) with 8 threads. The flow took 11 minutes to the clock tree, 97 minutes for routing (detailed routing went from 22,896 violations after its first pass to 0 after its seventh) and 3 minutes to the GDS. Sign-off ran as

.. code-block:: text

   signoff run signoff/jihlava_psr.toml --record

in 11.5 minutes, and wrote ``runs/signoff.csv``. The verdict was SIGNOFF FAIL: 19 checks passed, 8 failed and 2 were open on the pending list.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or reason
   * - lock, design, bench, coverage, mutants, goals
     - pass
     - message interval 345 cycles (at most 400)
   * - gatesim
     - pass
     - 12 bench runs on the synthesized and the final netlist, from three random starts and all ones, MBIST with a fault in each macro included
   * - size, structure, equiv, crossings
     - pass
     - final netlist equal to the synthesized one with ``scan_en`` and ``test_mode`` low
   * - placement, macros, grid, parasitics, corners
     - pass
     -
   * - sdc, constrained, exceptions
     - pass
     - 18 exceptions, 693 excepted endpoints
   * - routing, antenna, drc, lvs, power
     - fail
     - nothing failed under their pending rows, which must be removed. Power at peak 73.8 mW
   * - slack
     - open
     - setup -37.7 ps at SS, hold -1.1 ps at SS and -11.0 ps at FF in func, shift hold -412 ps (-11.0 ps with the shift constraint fixed)
   * - ir
     - open
     - 6.57% on VDD, 6.33% on VSS (at most 2.4%)
   * - clocks
     - fail
     - port-register skew 105 ps at SS (at most 50), clock-pin slew 94.9 ps at TT (at most 60)
   * - electrical
     - fail
     - 109 pins over the 320 ps slew limit at SS
   * - rtl
     - fail
     - 3,224 of 11,277 register next states not matched to the RTL, all 332 outputs proved equal

Setup
-----

48 endpoints miss, all in ``idx0_wdata``, by 37.7 ps at worst. The path leaves ``u_edit_path.op_depth[1]`` through a repair buffer that drives 66 loads, whose 119 ps slew doubles the delay of the next gate:

.. code-block:: text

    73   52.0322    0.1079    0.0293    0.6346 v _50233_/Y (INVx5_ASAP7_75t_L)
    66   52.4463    0.1194    0.1835    0.8180 v place9113/Y (BUFx5_ASAP7_75t_L)
     1    0.6347    0.0260    0.1670    0.9850 v _64565_/Y (OA211x2_ASAP7_75t_R)
   ...
                                        -0.0377   slack (VIOLATED)

The flow's own repair read +0.75 ps at global route, so extraction after detailed routing costs about 40 ps here. The launching register also sits on a branch 140 ps later than the capturing one.

Hold
----

In func and mbist one scan input (``scan_in[29]``) misses by 1.1 ps at SS, and at FF 12 endpoints miss by up to 11.0 ps, most of them SRAM data inputs (``u_mem07.u_ram/wd_in[15]``). The flow repaired hold with a margin of 5 ps on its own parasitics.

The shift mode missed by 412 ps on 1,751 endpoints, every one of them from ``rst_core_n``. The shift constraints timed that port against the ideal clock edge, while every other port counts from the mean clock arrival, so its hold check saw the whole insertion delay. The constraint now uses the mean arrival like the others. Sign-off's timing checks alone (``--only slack,clocks,electrical,sdc,constrained,exceptions``) then ran on the same database with it. The shift mode has 1 hold miss at SS (``scan_in[29]``, 1.1 ps), 1 at TT (``rst_core_n``, 1.1 ps) and 13 at FF (11.0 ps at worst), close to those of func, and the sdc, constrained and exceptions checks still pass.

Clocks
------

- 48 of the 756 port registers sit more than 50 ps from the mean clock arrival at SS, at up to 105 ps (``u_edit_path.edit_size[140]`` at 554 ps against a mean of 449 ps). At FF one register is over, by 10 ps. The early port leaves were delayed in the flow (run record "Clock tree and hold", Port registers and the root gate), but nothing was done for the late ones.
- 49 clock pins have more than 60 ps of slew at TT, at up to 94.9 ps. The worst is a leaf net of 11 registers below a clock gate, 35 x 11 um across and routed on M4, whose ``BUFx12`` driver switches in 17 ps.

Slew
----

109 pins break the 320 ps slew limit at SS, by up to 69 ps. 52 of them are on one net, which a ``BUFx10`` from placement repair drives to 82 loads, and the rest on nets of weak drivers (an ``SDFHx1`` output with 4 loads at 336 ps, an ``INVx1`` with 3 loads at 351 ps). The flow repaired slew against its placement and global-route estimates with no margin.

IR drop
-------

The drop was 2 to 5% over most of the core, so the grid was too weak as a whole. The run record "Power grid and static IR drop" gives the study that followed.

RTL match
---------

The final netlist's outputs are all proved equal to the RTL, and so are every register's clock and reset. The next states of 3,224 registers and 1,277 macro inputs were not. 328 registers of the RTL have no partner in the netlist (for example ``u_mem10.test_address``, equal to ``u_mem00.test_address`` in every cycle), and 218 registers of the netlist have only generated names. Synthesis merges equal registers and leaves some without a name, so the check pairs fewer registers than exist, and every register fed from an unpaired one counts as unproved. The gate-level bench runs pass on the same netlist. The synthesis change that keeps every register paired is still open.

Not judged or not run
---------------------

- DRC ran on 77 of the die's 384 windows, the sample that the command draws by default. 23,611 markers in 15 rules that stock blocks break too were not judged.
- The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the cells' pins, and the SRAMs are black boxes with LEF pins only.
- ASAP7 has no antenna rules, so the antenna check had nothing to judge.
- Power counts no glitches, because the workload runs without cell delays. The SRAM power is the estimate of the requirements.
- The SRAM timing views are typical only, so every path through an SRAM is an estimate.
