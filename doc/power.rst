Jihlava-PSR power and supply
============================

Jihlava-PSR takes VDD and VSS from the package bumps above it, at a 50 um pitch in a checkerboard, and spreads them through straps on M9 and M8 down to a mesh on M7 to M5 and the cell rails on M1 and M2. The grid is sized for the peak workload, and the specification's limit is a static drop of 3% on each rail at 1.25 times that peak, which is 2.4% at peak because the drop is linear in current. This note gives the power of the block for the top level, the bump map with the current of each bump, the straps and the mesh, and the drop.

Every power figure here is at TT (0.7 V, 25 C), the corner that the sign-off power check uses. The SRAMs have only typical views and no power model of their own, so every figure that contains macro power, and every current and drop, is an estimate that rests on the stated SRAM power of the specification.

Power
-----

The peak workload is the larger of two parts, back-to-back 8 KB messages with edits at every nesting level, and memory BIST on all 11 macros at once. The bench run ``+test=peak`` holds both. It sends the four messages of the ``peak`` case and then starts BIST through the test access port, and it prints a pair of marks for each part and a pair of peak marks. The sign-off power check averages power between the peak marks, so the peak marks must stand on the part that draws more.

We measured each part with the sign-off power and IR checks on the routed block of the seventh pass (commit 9cb2b49, run record "Seventh pass: one uninterrupted make signoff from a clean checkout"). Each part had its own copy of the sign-off configuration, in which only the window differs (``make power-peak``). The first full sign-off run gave 73.81 mW (traffic) and 70.93 mW (BIST) on its block, with 4.92 and 3.71 mW in the clock tree; the local clock gates of the third pass (1,206 in place of 204) and their buffers raised the clock tree to the figures below. The block of release 1.0 gave 77.94 mW and 74.59 mW.

.. list-table:: Power of each part of the peak run (mW, TT, estimate)
   :header-rows: 1

   * - Part
     - Window (ns)
     - Logic cells
     - Clock tree
     - Macros
     - Total
   * - back-to-back traffic
     - 6,217.5 to 9,400.5
     - 8.09
     - 9.14
     - 60.68
     - 77.90
   * - BIST on all 11 macros
     - 10,189 to 12,724
     - 6.45
     - 7.42
     - 60.67
     - 74.55

Traffic draws 3.4 mW more than BIST, so the peak marks stand on the traffic part. The figures in the rest of this paragraph are from the first full sign-off run's block. BIST draws more in combinational cells (4.01 mW against 3.33 mW), because it sends one address and one data value to all 11 wrappers, whose 1,312 data inputs hang on the placement's buffer trees (3.08 mW in those buffers against 1.09 mW in traffic). Its flops and its clock tree draw less (2.49 mW against 4.79 mW, and 3.71 mW against 4.92 mW), since the datapath holds still. The macro column is nearly the same in both parts, because the power check adds the stated power of each macro at one access a cycle (29.5 mW for all 11) whatever the run does, and the fakeram Liberty views add 2.69 mW a macro for clock-pin energy on every core clock edge (29.6 mW) and 0.129 mW a macro of leakage (1.42 mW). The peak figure therefore counts every macro at full rate on top of the traffic's logic, which bounds BIST too, since BIST cannot access a macro more than once a cycle. Its macro share counts the SRAM clock twice, once in the stated figure and once in the Liberty view, so the peak is high by up to 29.6 mW. We keep that margin, since the stated figures are themselves estimates.

For the top level, the power of the three workloads follows. The sign-off figure above is the grid's design point. For a power budget the macros are better counted by their accesses, so the other rows take the stated power of each macro scaled by the share of the window in which its chip enable is high, plus the Liberty leakage of the 11 macros (1.42 mW), and leave out the Liberty clock-pin energy.

.. list-table:: Power at the workloads of the bench (mW, TT, estimate)
   :header-rows: 1

   * - Workload
     - Run
     - Logic cells
     - Clock tree
     - Macros
     - Total
   * - peak, for the grid
     - sign-off power check, traffic part of ``+test=peak``
     - 8.09
     - 9.14
     - 60.68
     - 77.90
   * - peak, by accesses (first full sign-off run's block, not run again)
     - idle-ratio check on the traffic part of ``+test=peak``, in its run against the peak test, with chip enables from the sign-off power check
     - 7.97
     - 4.78
     - 8.61
     - 21.36
   * - sustained
     - idle-ratio check, ``+test=sustained`` between its steady marks
     - 9.37
     - 9.59
     - 10.20
     - 29.15
   * - idle
     - idle-ratio check, ``+test=idle`` over its 3,000 idle cycles
     - 0.14
     - 0.20
     - 1.42
     - 1.76

The first row comes from the seventh pass's block, and the last two from the routed block of release 1.0 (``make signoff`` on the flow of commit dfb4bf9). Logic cells are the sequential and combinational cells with their leakage, and the clock tree is the clock network of the power report (buffers, gates and the wires they drive). The idle-ratio check takes the SRAMs as black boxes, so its cell figures leave out the load of the macro pins (0.27 mW at peak). The run record "Idle to full-load cell power" reconciles the two methods. In idle the core clock is stopped at the root gate, and what remains is leakage and the ungated ``hclk`` and ``tck`` trees.

On the first full sign-off run's block the sustained run drew 1.8 mW more in cells than the peak run's traffic (14.51 mW against 12.75 mW); on the release block it draws 18.95 mW in cells against 17.26 mW in the sign-off power check's traffic part. The specification's peak is the peak case or BIST, so the grid is designed for the peak run, but the sustained workload would raise the grid's current by about 2.4%, and its drop likewise.

Bump map
--------

Bumps sit at (25 + 50i, 25 + 50j) um from the die's lower-left corner, VDD where i + j is even, each on a 16 um pad. The die (232.6 x 155.8 um) holds five columns and three rows of them, eight VDD and seven VSS. The sign-off IR check feeds each net at three points, 6 um apart, on each of the two straps of its net under each of its pads.

The current of each bump is what the IR check's solution sends out of its feed points on M9. It comes from the traffic part of the peak run on the routed block of the seventh pass. Each rail carries 111.3 mA at peak and 139.1 mA at 1.25 times peak (``make ir-map``).

.. list-table:: Bumps and their current (mA, estimate)
   :header-rows: 1

   * - Bump (i, j)
     - Centre (um)
     - Net
     - Peak
     - 1.25 x peak
   * - 0, 0
     - 25, 25
     - VDD
     - 10.7
     - 13.3
   * - 2, 0
     - 125, 25
     - VDD
     - 19.5
     - 24.4
   * - 4, 0
     - 225, 25
     - VDD
     - 10.7
     - 13.4
   * - 1, 1
     - 75, 75
     - VDD
     - 18.8
     - 23.5
   * - 3, 1
     - 175, 75
     - VDD
     - 15.1
     - 18.9
   * - 0, 2
     - 25, 125
     - VDD
     - 12.7
     - 15.9
   * - 2, 2
     - 125, 125
     - VDD
     - 18.9
     - 23.6
   * - 4, 2
     - 225, 125
     - VDD
     - 5.0
     - 6.2
   * - 1, 0
     - 75, 25
     - VSS
     - 21.3
     - 26.6
   * - 3, 0
     - 175, 25
     - VSS
     - 17.1
     - 21.3
   * - 0, 1
     - 25, 75
     - VSS
     - 14.9
     - 18.6
   * - 2, 1
     - 125, 75
     - VSS
     - 20.9
     - 26.1
   * - 4, 1
     - 225, 75
     - VSS
     - 7.8
     - 9.8
   * - 1, 2
     - 75, 125
     - VSS
     - 17.4
     - 21.7
   * - 3, 2
     - 175, 125
     - VSS
     - 11.9
     - 14.9

The bumps beside the buffer macros and the index banks carry the most, up to 26.6 mA at 1.25 times peak on the VSS bump at (75, 25). The east column carries the least, because it serves only the 33 um strip east of x = 200. Its pads reach 0.4 um past the die's east edge, which the package drawing must allow for.

Straps under the bumps
----------------------

M9 runs north-south and M8 east-west, and both carry the grid only. Each bump column has four M9 straps and each bump row four M8 straps, 1.6 um wide, alternating VDD and VSS, so that every pad covers two straps of its own net. The deck allows at most 2 um of width on these layers, and the grid generator drops straps of one group that stand closer than about 2.4 um, so four straps of 1.6 um on a 4 um pitch are the densest group under a 16 um pad.

.. list-table:: M9 straps of one bump column, and M8 straps of one bump row
   :header-rows: 1

   * - Offset from the bump centre (um)
     - Net
     - Width (um)
     - Repeat (um)
   * - -6
     - VDD
     - 1.6
     - 50
   * - -2
     - VSS
     - 1.6
     - 50
   * - +2
     - VDD
     - 1.6
     - 50
   * - +6
     - VSS
     - 1.6
     - 50

Between the bump groups a VDD strap and a VSS strap stand 2 um either side of 12.5, 37.5 and 50 um past each bump centre (VDD on the lower side), so a strap pair lies every 12.5 um on both layers. They carry current to the parts of the die that lie far from a bump of their net, such as the schema macro in the north-west corner for VSS. In all there are 46 straps on M9 and 30 on M8.

Grid on M1 to M7
----------------

The mesh below M8 follows the signal routing. M5 stays narrow over the logic, because the emit merger's rotators and the 256-bit buffer buses need its tracks. M6 and M7 carry the current sideways from the M8 and M9 straps to the M5 straps, and the grid study showed that the drop sits in them, so they are dense. The SRAMs take their supply on M4 rails, which wide M5 straps over each macro reach.

.. list-table:: Supply wires on each layer and the share of its tracks that they take
   :header-rows: 1

   * - Layer
     - Supply wires
     - Width (um)
     - Pitch of a net (um)
     - Tracks taken
   * - M1
     - rails along the rows
     - 0.018
     - 0.54
     - 16.7%
   * - M2
     - rails along the rows
     - 0.018
     - 0.54
     - 9.0%
   * - M3
     - via stacks from M2 to M5
     -
     -
     - 0.3%
   * - M4
     - none (the SRAMs' own rails)
     -
     -
     - 0
   * - M5
     - vertical straps, over the logic and over the SRAMs
     - 0.12 and 0.312
     - 10.8 and 2.7
     - 10.4%
   * - M6
     - horizontal mesh
     - 0.288
     - 5.4
     - 13.7%
   * - M7
     - vertical mesh
     - 0.544
     - 5.4
     - 22.3%
   * - M8
     - bump rows and pairs between them
     - 1.6
     - see above
     - 32.6%
   * - M9
     - bump columns and pairs between them
     - 1.6
     - see above
     - 34.0%

A track is counted as taken over the length where it runs within the layer's spacing of a supply wire. The shares are from ``make grid-tracks`` on the floorplan of the present flow (commit 656ac32). The M1 and M2 shares are those of the standard cell rails, the same in any ASAP7 block. The M5 share includes the SRAM straps, which stand only over the macros. The first full sign-off run's grid took 4.3% of M5, 7.1% of M6 and 3.5% of M7, and its routed block used 15% of the M6 tracks and 2% of the M7 tracks for signals, so the denser mesh leaves both layers room.

Static IR drop
--------------

The sign-off IR check solves the drop of each rail at the peak power, with every cell and macro drawing its share and ideal supplies at the feed points. On the routed block of the seventh pass (run record "Seventh pass: one uninterrupted make signoff from a clean checkout"):

.. list-table:: Static drop at peak and at 1.25 times peak (estimate)
   :header-rows: 1

   * - Rail
     - At peak
     - At 1.25 x peak
     - Limit at 1.25 x peak
     - Worst place
   * - VDD
     - 1.54% (10.8 mV)
     - 1.93%
     - 3%
     - index bank ``u_mem05``
   * - VSS
     - 1.94% (13.6 mV)
     - 2.42%
     - 3%
     - buffer macro ``u_mem10``

.. figure:: ../runs/ir-drop.png

   Drop of VDD and rise of VSS on the traffic part of the peak run, seventh pass's block. White squares are the pads of the rail's own bumps and grey ones those of the other rail. A coloured square marks each macro's supply point. The picture is generated by ``make ir-map`` from the IR check's output.

The grid study (run record "Power grid and static IR drop") predicted 1.53% and 1.92% for this grid on the first pass's layout and power, close to what the routed block gives.

The BIST part of the peak run draws 3.4 mW less than traffic, but drops more: 2.38% on VDD at (195.0, 21.9) um and 2.87% on VSS at (54.9, 127.4) um, against 2.4% at peak (``make power-peak``, which fails on the VSS figure). The release block gave 2.40% and 2.77% at the same two places. In both parts the macros draw the same stated power, so the difference lies in the cells. On the release block we read the per-cell power that the sign-off IR check of each part gave its solver, and the netlist. The seventh pass's block has its worst points on the same two buffers. The worst points are the buffers on the macros' write data: ``place9098`` drives ``wd_in[47]`` of ``u_mem08`` and ``u_mem09``, and ``place8587`` drives ``wd_in[63]`` of ``u_mem00`` and ``u_mem02``. In a 30 x 30 um box around the VDD point the cells draw 1.253 mW in BIST against 0.282 mW in traffic. Beside the data buffers sit the buffers of one net, the BIST data value: a single AND2 (``_61926_``), fed by ``u_mem00.test_value`` (synthesis kept one such register for all wrappers), drives 29 buffers and 608 gates, each of whose outputs reaches a macro's ``wd_in`` within four cells. In BIST this tree draws 0.184 mW in its buffers and 0.383 mW in its 608 gates, in traffic almost nothing (0.047 mW). So the cause is local: BIST toggles the write data of every macro together, and the cells that carry it stand at the macros' data pins, between the bump groups. In that RTL the wrappers wrote the value of ``bist_value``, which is the read background on a read and the write value on a write, so in the elements r0 w1 and r1 w0 the write data changed on every cycle. The specification's peak is the part that draws more, which is traffic, and the sign-off IR check passes on it, but the grid does not hold the BIST part to the same bar.

We have since changed the RTL at the cause. The sequencer drives a second common line, ``bist_data``, which holds the write value of the current element from its first operation to its last (0 in the final r0 element). Each wrapper registers it beside ``test_value`` and drives it onto every data input of its macro, and ``bist_value`` holds the element's read background for the comparators in the same way. The March C- sequence, the cycle of every read, write and compare, and the results are unchanged, and the RTL bench, coverage and mutants pass as before. In an RTL simulation of the BIST part of ``+test=peak`` (2,564 cycles with the BIST mux selected), with the write data changed alone, the 1,312 write-data inputs changed in 4 cycles, at the element boundaries, against 2,044 cycles before, which is 5,248 bit changes against 2,681,728. That count was made with a probe that is not part of the repository. The present block is routed from this RTL (run ``clean12``, run record "Tenth pass: the last commit from an empty build folder"), and ``make power-peak`` passes on it:

.. code-block:: text

   part      window (ns)          total (mW)  cells  clock tree  macros  VDD drop  VSS drop
   traffic    6217.5 to  9400.5       78.17  17.50        9.40   60.67     1.68%     1.94%
   bist      10189.0 to 12724.0       71.11  10.43        7.72   60.67     1.50%     1.76%
   PEAK POWER PASS

The BIST part's drop fell from 2.38% and 2.87% (seventh pass's block) to 1.50% and 1.76%, and its total from 74.54 to 71.11 mW; the traffic part is now the larger drop as well as the larger power. Run ``eco12``, another route of the same commit, and the ninth pass's first route of this RTL (run ``route9``) gave the same totals within 0.02 mW and drops within 0.02 points.

Not run
-------

- ``make power-peak`` and ``make ir-map`` make every figure of this note again on whatever block the build folder holds. The peak-by-accesses row was not run again on the release block.
- The other figures of this note (the tables and the picture above) are from the seventh pass's block, from the RTL before the ``bist_data`` change, and were not made again on the present block; its traffic part gives 78.17 mW and 1.68% and 1.94% of drop.
- Power and drop at other corners. The power check runs at TT, and the drop is a share of the TT supply.
- Dynamic drop, and current density on the straps and vias, which the kit gives no limits for.
- The macros' own power, for which only the stated figures exist.
