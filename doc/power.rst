Jihlava-PSR power and supply
============================

Jihlava-PSR takes VDD and VSS from the package bumps above it, at a 50 um pitch in a checkerboard, and spreads them through straps on M9 and M8 down to a mesh on M7 to M5 and the cell rails on M1 and M2. The grid is sized for the peak workload, and the specification's limit is a static drop of 3% on each rail at 1.25 times that peak, which is 2.4% at peak because the drop is linear in current. This note gives the power of the block for the top level, the bump map with the current of each bump, the straps and the mesh, and the drop.

Every table here, and the drop map, is generated from the output of one build (``make notes``), and each names the run and the commit that built the block. The generator fails, and writes nothing, when an input or a figure is missing, when a source that the sign-off runs record is not that commit's, or when the drop map was drawn from another run.

Every power figure here is at TT (0.7 V, 25 C), the corner that the sign-off power check uses. The SRAMs have only typical views and no power model of their own, so every figure that contains macro power, and every current and drop, is an estimate that rests on the stated SRAM power of the specification.

Power
-----

The peak workload is the larger of two parts, back-to-back 8 KB messages with edits at every nesting level, and memory BIST on all 11 macros at once. The bench run ``+test=peak`` holds both. It sends the four messages of the ``peak`` case and then starts BIST through the test access port, and it prints a pair of marks for each part and a pair of peak marks. The sign-off power check averages power between the peak marks, so the peak marks must stand on the part that draws more.

We measure each part with the sign-off power and IR checks on the routed block. Each part has its own copy of the sign-off configuration, in which only the window differs (``make power-peak``). It fails unless the peak marks stand on the larger part, and it fails when the sign-off IR check of either part reads more than 2.4% at peak.

.. include:: generated/power_parts.rst

Logic cells are the sequential and combinational cells of the power report with their leakage. The clock tree is its clock network (buffers, gates and the wires they drive). The macro column is nearly the same in both parts, because the power check adds the stated power of each macro at one access a cycle whatever the run does, and the fakeram Liberty views add clock-pin energy on every core clock edge and their leakage. The cells therefore decide which part is the peak. The peak figure counts every macro at full rate on top of the traffic's logic, which bounds BIST too, since BIST cannot access a macro more than once a cycle. Its macro share counts the SRAM clock twice, once in the stated figure and once in the Liberty view, so the peak is high by the Liberty clock-pin energy of the 11 macros. We keep that margin, since the stated figures are themselves estimates. The run record "Peak workload: traffic against BIST" compares the cells of the two parts on the first full sign-off run's block.

For the top level, the power of the three workloads follows. The sign-off figure above is the grid's design point. For a power budget the macros are better counted by their accesses, so the other rows take the stated power of each macro scaled by the share of the window in which its chip enable is high, plus the Liberty leakage of the 11 macros, and leave out the Liberty clock-pin energy. The leakage is read from the sign-off power report of each macro instance. The idle-ratio check measures these rows on the same netlist, and its peak option adds the traffic part of ``+test=peak`` over the sign-off check's window.

.. include:: generated/power_workloads.rst

The 900 spare cells leak as below, from Liberty at each corner without a workload, beside the leakage of the block's standard cells from the same script. Their inputs are tied and their clock pins too, so they draw nothing else. The workload figures above include them.

.. include:: generated/power_spares.rst

The idle-ratio check takes the SRAMs as black boxes, so its cell figures leave out the load of the macro pins, which the sign-off check has from Liberty. The run record "Idle to full-load cell power" reconciles the two methods. In idle the core clock is stopped at the root gate, and what remains is leakage and the ungated ``hclk`` and ``tck`` trees.

The specification's peak is the peak case or BIST, so the grid is designed for the peak run. Where the sustained run draws more in its cells than the traffic of the peak run, the sustained workload would raise the grid's current, and its drop, by that difference against the peak total.

Bump map
--------

Bumps sit at (25 + 50i, 25 + 50j) um from the die's lower-left corner, VDD where i + j is even, each on a 16 um pad. The die (232.6 x 155.8 um) holds five columns and three rows of them, eight VDD and seven VSS. The sign-off IR check feeds each net at three points, 6 um apart, on each of the two straps of its net under each of its pads.

The current of each bump is what the IR check's solution sends out of its feed points on M9, on the part of the peak run that the peak marks stand on (``make ir-map`` prints it as well).

.. include:: generated/power_bumps.rst

The bumps beside the buffer macros and the index banks carry the most. The east column carries the least, because it serves only the 33 um strip east of x = 200. Its pads reach 0.4 um past the die's east edge, which the package drawing must allow for.

Straps under the bumps
----------------------

M9 runs north-south and M8 east-west, and both carry the grid only. Each bump column has four M9 straps and each bump row four M8 straps, 1.6 um wide, alternating VDD and VSS, so that every pad covers two straps of its own net. The deck allows at most 2 um of width on these layers, and the grid generator drops straps of one group that stand closer than about 2.4 um, so four straps of 1.6 um on a 4 um pitch are the densest group under a 16 um pad.

Between the bump groups the grid places pairs of a VDD and a VSS strap, 4 um apart with VDD on the lower side, midway between two bump centres and 12.5 um either side of that point. A bump group or a pair then stands every 12.5 um on both layers. The pairs carry current to the parts of the die that lie far from a bump of their net, such as the schema macro in the north-west corner for VSS. The tables are read from the strap list that ``make views`` writes for the hand-off abstract, with the bump centres of the grid script.

.. include:: generated/power_straps.rst

Grid on M1 to M7
----------------

The mesh below M8 follows the signal routing. M1 and M2 carry the rails along the rows, and M3 only the via stacks from M2 to M5. M5 stays narrow over the logic, because the emit merger's rotators and the 256-bit buffer buses need its tracks. M6 and M7 carry the current sideways from the M8 and M9 straps to the M5 straps, and the grid study showed that the drop sits in them, so they are dense. The SRAMs take their supply on M4 rails, which wide M5 straps over each macro reach.

.. include:: generated/power_tracks.rst

A track is counted as taken over the length where it runs within the layer's spacing of a supply wire. The shares are from ``make grid-tracks`` on the floorplan of the same build. The pitch of a net is the spacing that most neighbouring wires of one net keep, and the M8 and M9 straps keep none, since their groups and pairs alternate. The M1 and M2 shares are those of the standard cell rails, the same in any ASAP7 block. The M5 share includes the SRAM straps, which stand only over the macros.

Static IR drop
--------------

The sign-off IR check solves the drop of each rail at the peak power, with every cell and macro drawing its share and ideal supplies at the feed points. The worst place is the point of the rail with the largest drop in the check's voltage file.

.. include:: generated/power_drop.rst

The run record "Power grid and static IR drop" gives the grid study that chose this grid. On earlier blocks the BIST part dropped more than traffic, at the buffers that carry the BIST write data to the macros' data pins between the bump groups, and the run record "Fifth pass: new cells in the ECO, the test modes' hold and the BIST drop" gives the cause. The wrappers now take their write data from a line of its own, ``bist_data``, which changes only between March elements (run record "Eighth pass: hold margin, detailed-route time and the BIST data lines"). The run record "Tenth pass: the last commit from an empty build folder" gives both parts on the block routed from that RTL.

Not run
-------

- ``make power-peak``, ``make ir-map``, ``make grid-tracks``, the idle-ratio check with its peak option and ``make notes`` make every table of this note again on whatever block the build folder holds.
- The generator holds the sign-off runs to the commit through the sources that sign-off records (RTL, testbench, constraints and the design file). The flow scripts are not among them, so a commit that differs only in its flow passes.
- The strap tables rest on the abstract's strap list and the track table on the floorplan database of the build folder, which carry no digest of the routed block, and the bump centres come from the grid script of the checkout.
- The sentences around the tables (which bumps carry the most, where the pairs stand, what each layer carries) are written by hand and are not held to the tables.
- Power and drop at other corners. The power check runs at TT, and the drop is a share of the TT supply.
- Dynamic drop, and current density on the straps and vias, which the kit gives no limits for.
- The macros' own power, for which only the stated figures exist.
