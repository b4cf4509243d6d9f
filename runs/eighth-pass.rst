Eighth pass: hold margin, detailed-route time and the BIST data lines
====================================================================

The seventh pass signed off with hold at +1.3 ps at worst, not the 15 ps asked for, and our own peak check failed on the BIST part's drop (VSS 2.87% against 2.4% at peak). Its detailed route took 4 h 48 min of a 7 h rebuild, which leaves no room for a whole new route and its checks in one working day. This pass judged four changes, each on the seventh pass's kept stages, and made a fifth in the RTL only.

.. list-table:: Runs of this pass
   :header-rows: 1

   * - Run
     - Change
     - Reached
     - Outcome
   * - ``route8-m28``
     - route stage repairs hold to 28 ps
     - global route, stopped in its hold repair
     - 8,265 endpoints under the margin, about one buffer for each
   * - ``route8``
     - layer adjustments on M2 to M7, reset input's hold in the route stage's repair
     - detailed route, stopped in its second pass
     - first pass 58 min 26 s and 18,317 violations (seventh pass: 59 min 59 s and 26,316)
   * - ``eco-hold``
     - ECO hold swaps to 15 ps, on the seventh pass's detailed route
     - GDS, sign-off and our own checks
     - SIGNOFF PASS; hold in func and mbist +12.9 ps at FF (seventh pass +5.2 and +8.9), setup unchanged
   * - BIST data lines
     - write data and read background held for each March element
     - RTL bench, coverage and mutants; global route
     - bench 17 of 17; not routed

A hold margin of 28 ps in the route stage
-----------------------------------------

From the global-route estimate to the routed extraction, func hold at FF fell from +15.0 ps to +3.4 ps in the seventh pass, so a route-stage repair to 28 ps was the first idea. The repair found 8,265 endpoints under 28 ps, and it went at about 150 iterations a minute with one buffer in each:

.. code-block:: text

   [INFO RSZ-0046] Found 8265 endpoints with hold violations.
      560 |       6 |     477 |            0 |    +0.3% |  15.724 |   0.000 | u_ingest.u_parser.r_tag_bits[29]$_SDFF_PP0_/SI

We stopped it there. The clock-tree stage repairs every endpoint to 15 ps, so thousands of them sit just above it, and a flat margin lifts them all. The seventh pass's own figures say that almost none of them needs it (next section).

Where the hold margin goes
--------------------------

We timed func hold at FF on the seventh pass's global route (its global-route parasitics) and on its routed block after the ECO (the ECO's extraction), each in a session of its own with ``constraints/func.sdc``, and compared the 11,007 endpoints with less than 40 ps in both.

.. list-table:: Func hold at FF, global route against the routed block, seventh pass
   :header-rows: 1

   * - Endpoints
     - Count
     - Hold lost, mean
     - Hold lost, most
   * - scan inputs (SI)
     - 7,229
     - 0.4 ps
     - 14.9 ps
   * - data inputs (D)
     - 3,415
     - 0.5 ps
     - 30.1 ps
   * - SRAM write data
     - 285
     - 0.8 ps
     - 13.4 ps
   * - SRAM address
     - 52
     - 3.4 ps
     - 11.3 ps

On average an endpoint loses half a picosecond. On the routed block 256 endpoints have less than 15 ps (196 scan inputs, 32 data inputs, 28 SRAM pins) and 11 less than 10. The large losses come from two causes, seen on the worst paths:

- The ECO's clock swaps. The seventh pass's ECO moves 59 clock cells to SLVT to pull the late port registers in, and 13 more for the reset synchronizer. A register on a sped-up leaf launches earlier against its capture register: ``bist_request_sync`` launches 31.8 ps earlier on the routed block while ``bist_request_seen`` captures only 16.8 ps earlier, and that endpoint fell from +35.2 ps to +5.1 ps.
- Estimated loads. On ``buf_wdata[117]`` into ``u_mem00.u_ram/wd_in[117]`` the estimate put 14.0 fF on the flop's output and the extraction 10.7 fF. The whole data path runs 35 ps faster on the routed block, while the macro's clock, on a different branch, arrives 25 ps earlier, and the launch leaf, swapped to SLVT, 15.7 ps earlier.

Both act late or far from the estimate, so the margin is better kept where the loss happens, in the ECO, than raised everywhere before routing.

Layer adjustments and the reset input in the route stage
--------------------------------------------------------

Run ``route8`` started from the seventh pass's clock tree with the committed route-stage hooks of commit 3161456 (``flow/grt_pre.tcl``, ``flow/grt_post.tcl``). The stock adjustment is 0.25 on every layer, and the seventh pass's global route used 32.7% of M2 and 2.0% of M7, while the first pass of its detailed route left 15,239 of its 26,316 markers on M2, 7,128 of them end-of-line keep-outs. The hooks set 0.65 on M2, 0.5 on M3, 0.3 on M4 and 0.15 on M5 to M7.

They also give the route stage's hold repair the one check that it could not see. ``rst_core_n`` enters the reset synchronizer's first stage, and in shift the tester drives it from the mean clock arrival with a zero minimum delay, while func drops its hold check. The pre-route hook puts the shift budget in for the repair, and the post-route hook puts the func constraints back, so ``5_1_grt.sdc`` is as before. A first try used the func input delay of 0 without the reference pin, which read -103 ps and was stopped.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              280257        114560           40.88%             0 /  0 /  0
   M3              595712        214423           35.99%             0 /  0 /  0
   M4              613629        216185           35.23%             0 /  0 /  0
   M5              833088        130984           15.72%             0 /  0 /  0
   M6              672280        177355           26.38%             0 /  0 /  0
   M7              601294         18585            3.09%             0 /  0 /  0
   repair_timing final: setup +30.121 ps, hold +15.002 ps, 134 hold buffers (seventh pass 109)

The reset input got a delay cell (``HB4xp67_ASAP7_75t_R`` between ``rst_core_n`` and its input buffer). The global route took 15 min 20 s (seventh pass 13 min 41 s).

.. list-table:: First pass of the detailed router, eight threads
   :header-rows: 1

   * - Figure
     - Seventh pass
     - ``route8``
   * - Time
     - 59 min 59 s
     - 58 min 26 s
   * - Violations
     - 26,316
     - 18,317
   * - of them on M2
     - 15,239
     - 10,100
   * - M2 end-of-line keep-outs
     - 7,128
     - 4,899
   * - Wire length
     - 506,756 um
     - 500,323 um

The adjustments took three markers in ten away but not the time: the pass ended 1 min 33 s sooner, and its last tenths were as slow as the seventh pass's. The router's time here is not set by the markers on M2, and we have not found what sets it. We stopped the run 18 minutes into the second pass to free the machine for the ECO run below, so the whole route time with these settings is not known. The settings stay, because they cost nothing at global route and leave the router less to repair.

ECO hold swaps to 15 ps
-----------------------

The ECO stage repairs hold by swapping cells on hold paths to RVT, where setup through the cell keeps at least ``ECO_SETUP_MARGIN`` (10 ps), and it aimed at 5 ps (``ECO_HOLD_MARGIN``). Run ``eco-hold`` raised the aim to 15 ps and gave the ECO session the reset input's shift budget, in a copy of the seventh pass's build folder from its detailed route (``make signoff THREADS=8`` in a clone of commit 572bce5). The ECO settings now join the ECO stage's stamp, so a change of margin reruns it.

.. code-block:: text

   [INFO FLW-0990] Extracted slack: setup 22.4 ps, hold -34.5 ps
   [INFO FLW-0976] After the clock swaps: setup 29.8 ps, hold -2.5 ps
   [INFO FLW-0985] 273 cells swapped to RVT for hold, worst hold slack -2.5 ps
   [INFO FLW-0983] Hold 1.4 ps in shift at FF on u_clock_island.u_reset_sync.first_stage$_DFF_P_/D
   [INFO FLW-0983] Hold 12.9 ps in mbist at FF on u_edit_path.edit_field_code[80]$_DFF_P_/SI

The -34.5 ps and -2.5 ps are the reset input under the shift budget, which no swap can mend: its input buffer is already RVT and the first stage SLVT. Sign-off reads +1.5 ps on it in shift at FF, as before. Every other endpoint rose.

Sign-off of that block, ``signoff run signoff/jihlava_psr.toml --record`` as the first step of the ``make signoff``, with an empty pending list and the locked limits beside the clone:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        63 of 63 items passed
   PASS  clocks       33 of 33 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS jihlava_psr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures of the seventh pass and of run ``eco-hold``
   :header-rows: 1

   * - Figure
     - Seventh pass
     - ``eco-hold``
   * - Setup, func and mbist at SS
     - +29.8 ps
     - +29.8 ps
   * - Hold at worst (``rst_core_n`` in shift at FF)
     - +1.3 ps
     - +1.5 ps
   * - Hold in func at SS, TT and FF
     - +5.1, +13.1, +5.2 ps
     - +28.4, +22.5, +12.9 ps
   * - Hold in mbist at FF
     - +8.9 ps
     - +12.9 ps
   * - Hold in shift at TT
     - +13.1 ps
     - +20.2 ps
   * - Port registers from the mean at SS (limit 50)
     - 45.5 ps
     - 45.5 ps
   * - Register clock-pin slew at TT (limit 60)
     - 49.6 ps
     - 49.6 ps
   * - Static drop at peak, VDD and VSS
     - 1.54%, 1.94%
     - 1.54%, 1.94%
   * - Power at peak, TT
     - 77.90 mW
     - 77.90 mW
   * - RVT cells (``make cell-mix``)
     - 37,878 (59.4%)
     - 38,150 (59.8%)

The worst func and mbist hold at FF is now the port ``scan_in[17]`` into ``edit_field_code[80]`` (+12.9 ps), through two buffers that are RVT already, so no swap can add to it. ``runs/worst-paths.rst`` holds the worst setup and hold path of each mode. Setup did not move: a swap needs 30 ps of setup through its cell and keeps at least 10, and the worst setup slack stayed at +29.8 ps.

Our own checks in the same ``make signoff``:

.. code-block:: text

   FLOORPLAN CHECK PASSED        utilization 53.0%
   CELL MIX PASS                 SLVT 3,839 cells (6.0%), 402.4 um2 (4.1%)
   CLOCK TREE CHECK PASSED       SS: insertion mean 396.4 ps, port registers +30.5 ps at most
                                 TT: clock-pin slew at most 49.6 ps, 0 of 11,379 over 60 ps
   VIEWS CHECK PASS              models within 8.6 ps (functional) and 13.7 ps (scan) of the block
   PEAK POWER PASS               traffic 77.90 mW, BIST 74.54 mW; the peak marks stand on traffic
   SCAN SHIFT PASS               32 chains, 0 mismatches
   FOURSTATE PASS
   COPY LIMIT PASS
   IDLE RATIO PASS               idle 0.339 mW against sustained 18.909 mW in cells (1.8%)

The BIST part's drop is that of the seventh pass, since the RTL and the route are the same, so ``power-peak`` fails as before and the ``make signoff`` ends with a non-zero status:

.. code-block:: text

   part      window (ns)          total (mW)  cells  clock tree  macros  VDD drop  VSS drop
   traffic    6217.5 to  9400.5       77.90  17.22        9.14   60.68     1.54%     1.94%
   bist      10189.0 to 12724.0       74.54  13.87        7.41   60.67     2.38%     2.87%
           fail drop/VSS: 2.8714 % (at most 2.4), 20.1 mV at place8587 (54.864, 127.44)

The flow's do- targets
----------------------

The first try of this run stopped in synthesis. The flow's own targets check file dates through every stage, and a fresh clone's sources are newer than every result of a kept build folder, so ``finish`` started again from synthesis. The stages now call the flow's ``do-`` targets, which run one stage without those checks, and our stamps alone decide what reruns. The ECO run's final stage ran so.

The BIST data lines
-------------------

In the seventh pass's RTL every wrapper drove ``bist_value``, the read background on a read and the write value on a write, onto all data inputs of its macro, so in the elements r0 w1 and r1 w0 the 1,312 write-data inputs and their buffer trees changed on every cycle, at all 11 macros together. The sequencer now sends the element's write value on a line of its own, ``bist_data``, and holds ``bist_value`` at the element's read background, so both change only between elements. The March C- sequence and the cycle of every read, write and compare are unchanged.

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed          lines 98.4%, branches 98.2%
   PASS  mutants      2 of 2 items passed          29 of 30 and 20 of 20, the same survivor as before

This RTL has been taken through the clock tree by ``make cts`` of commit ff9bb5b in a fresh clone, and through global route by the flow's own target with the route-stage hooks of that commit, on four threads:

.. code-block:: text

   synthesis      cell area 17,457.1 um2 (seventh pass 17,423.5)
   clock tree     setup +30.8 ps, hold +15.0 ps, 2,271 hold buffers (seventh pass 4,278)
   global route   no overflow, M2 41.5% and M7 3.5% used; setup +30.5 ps, hold +15.0 ps, 185 hold buffers

It has not been routed, so there is no power or drop figure for it, and the BIST part of the peak check stays open.

What stays open
---------------

- Hold in shift at FF: +1.5 ps on the reset input. The route stage now gives it a delay cell (``route8``, at global route), which has not been routed.
- Hold in func and mbist at FF: +12.9 ps at worst, the port ``scan_in[17]`` through two RVT buffers, which only a delay cell can lift.
- The BIST part of our own peak check, 2.87% on VSS on the present block, until the new RTL is routed.
- The detailed router's time (4 h 48 min in the seventh pass), whose cause we have not found.
- No run has built the present commit from synthesis to GDS: the BIST data lines and the route-stage hooks have not been routed.
