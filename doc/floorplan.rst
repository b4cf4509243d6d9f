Floorplan
---------

The block is a 1.5:1 rectangle, wider east-west, with the data flowing from the input pins on the west edge to the output pins on the east edge. Macros sit against the north and south edges, so the rows between them stay whole, and every macro turns its pin edge towards a channel of logic.

Outline
~~~~~~~

Utilization counts cells, taps and macros over the core. We size the core from the detailed placement, because scan replacement and placement repair add area that synthesis does not show.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
     - Count
   * - Cells after synthesis (Liberty area)
     - 7,179
     - 51,755
   * - Cells after scan replacement and detailed placement
     - 8,036
     - 51,478
   * - Well taps
     - 176
     - 6,023
   * - Macros (LEF outlines)
     - 10,526
     - 11
   * - Placed content
     - 18,738
     -

At 53% the content needs a core of 35,360 um2, which at 1.5:1 is 229.3 x 152.9 um. The core below was set the same way on a netlist 3% larger, in whole rows (0.27 um) and whole sites (0.054 um), and we keep it until RTL freeze. A trial clock tree run added 5.5% of cell area in hold buffers, about one point of utilization. The core margin is 1.08 um, four rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 233.658 x 155.790 um (4,327 sites, 577 rows), 36,402 um2
   * - Die
     - 235.818 x 157.950 um
   * - Aspect ratio
     - 1.500
   * - Utilization after detailed placement
     - 51.5%

The first estimate in the plan (216 x 144 um) assumed 6,000 um2 of cells. Synthesis gave 20% more, and scan and repair add another 12%. SLVT is 10.9% of the cells after synthesis and 6.7% after placement, within the 35% cap. The floorplan check holds the placed design to 53% within two points.

Macro placement
~~~~~~~~~~~~~~~

Every SRAM has all its signal pins on its west edge (M4). R0 keeps them west, and MY turns them east. Macros are found by their wrapper instance (``u_mem00`` to ``u_mem10``) and checked against their master before they are placed.

.. list-table::
   :header-rows: 1

   * - Macro
     - Master
     - Orientation
     - Lower left (um)
     - Place
   * - 0, 1
     - ``fakeram_256x128``
     - MY, R0
     - (60.5, 72.7), (97.2, 72.7)
     - slot 0 buffer pair, north edge
   * - 2, 3
     - ``fakeram_256x128``
     - MY, R0
     - (121.9, 72.7), (158.6, 72.7)
     - slot 1 buffer pair, north edge
   * - 4, 5
     - ``fakeram7_128x64``
     - MY, R0
     - (41.4, 15.1), (68.1, 15.1)
     - slot 0 index pair, centre south
   * - 6, 7
     - ``fakeram7_128x64``
     - MY, R0
     - (92.8, 15.1), (119.5, 15.1)
     - slot 1 index pair, centre south
   * - 8, 9
     - ``fakeram7_64x256``
     - MY, R0
     - (148.2, 1.1), (201.5, 1.1)
     - patch values, south-east corner
   * - 10
     - ``fakeram7_256x32``
     - MY
     - (1.1, 114.8)
     - schema table, north-west corner

The placement follows the data flow:

- The schema table sits in the north-west corner, beside the parser, with its pins facing east into the west band, where ingress, parser and index writer are placed.
- The four buffer macros stand against the north edge in the centre as two facing pairs, one pair a slot. A 256-bit row is split over the two macros of a pair, so both halves of the write and read buses meet in the 20 um channel between them. The channel also holds the row registers, the BIST muxes and the hold buffers. The backs of the two pairs face each other across 8 um.
- The index banks form a row of two facing pairs in the centre south, with 10 um channels. Their row starts 14 um above the south edge, so the band below holds the AHB-Lite registers, the TAP, the BIST sequencer and the clock root. The matcher and the sizing pass sit in the 36 um between the index row and the buffer macros.
- The patch value macros fill the south-east corner and face each other across a 20 um channel. The edit pins enter at the mouth of that channel, where edit capture writes both macros, and the field encoder reads them from the north end.
- The east band, 59 um wide above the patch values, holds the field encoder and the emit merger against the output pins.

Channel widths come from what must sit in front of the pins. A buffer macro has 139 inputs and 128 outputs. The fakeram inputs need about 50 ps of hold at every corner, about five small buffers each, so a buffer pair needs some 1,400 hold buffers (100 um2) beside 512 row register bits (190 um2). The 20 um channel leaves 16 um of rows over 84 um (1,340 um2), which stays below a quarter full and keeps room for the 1,100 wires that reach the pins. The index pairs need about 50 um2 of hold buffers in 6 um of rows (130 um2), and the patch pair about 290 um2 in 750 um2.

Every macro has a 2 um keep-out on all sides, where the rows are cut, so no cell lands against a pin edge or a macro back.

Pin plan
~~~~~~~~

Pins are placed by script, in bus order, evenly over their stretch of edge and on the routing tracks. The west and east edges use M4, the south edge M5. The north edge has no pins.

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Edge
     - Stretch (um)
     - Pitch (um)
   * - Input stream (``s_axis_*``)
     - 295
     - west
     - y 4.2 to 110.6, below the schema table
     - 0.36
   * - Output stream (``m_axis_*``)
     - 296
     - east
     - y 54.1 to 153.8, above the patch values
     - 0.34
   * - Edit stream (``edit_*``)
     - 67
     - south
     - x 182.7 to 200.4, mouth of the patch value channel
     - 0.27
   * - AHB-Lite (``ahb_*``)
     - 86
     - south
     - x 4.4 to 63.4
     - 0.69
   * - Scan and test (``scan_*``, ``test_mode``)
     - 66
     - south
     - x 66.4 to 111.6
     - 0.69
   * - ``hclk``, ``hresetn``
     - 2
     - south
     - x 113.9 to 115.9
     -
   * - ``clk_core``
     - 1
     - south
     - x 117.95, the centre
     -
   * - ``rst_core_n``
     - 1
     - south
     - x 119.9
     -
   * - Test access port
     - 5
     - south
     - x 122.8 to 129.1
     -

Clocking
--------

``clk_core`` enters at the south centre. The root clock gate and its enable flop are fixed on the second row beside the pin before placement, so the tree starts at the pin and the enable logic of the clock island is pulled towards it. The enable flop collects registered busy flags from every unit, so its fan-in stays one level deep however far the units sit.

Synthesis gates registers that share an enable with the ICG cell (``ICGx1_ASAP7_75t_R``), four bits or more to a gate. A register whose synchronous reset overrides its enable is first rewritten so that the enable is also high during reset, which keeps every local gate open in reset. The netlist has 204 local gates beside the root gate, in front of 11,406 flops. Synthesis ties the test enable of these gates low, and the scan step moves it to ``scan_en``, as in the root gate.

``hclk`` and ``tck`` enter beside ``clk_core`` and clock small domains in the south band (AHB-Lite registers and TAP), so their trees stay short.

The constraints follow the three modes of the plan. The flow times the functional constraints with ``scan_en`` left as a tester input, so that the shift paths get their hold repair at the functional clock. Port budgets count from the mean clock arrival, and the flow reads the constraints again once the tree is built.

Scan
~~~~

After the floorplan every flop with a scan twin becomes its scan version (``DFFHQNx1`` to ``SDFHx1``), with SE on ``scan_en``. Synchronizer first stages and the core reset synchronizer keep plain flops, and the TAP's asynchronously reset flops have no scan twin. After global placement the chains are stitched by location: the flops of each clock are walked in sixteen horizontal bands, alternately east and west, the tck flops first, then hclk, then clk_core, and the walk is cut into 32 chains of equal length. A lockup latch (``DLLx1``) on the earlier clock sits wherever a chain changes clock. Each chain end has its own port buffer.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Scan flops
     - 11,348
   * - Chains
     - 32, of 354 or 355 flops
   * - Lockup latches
     - 2

Power grid
----------

Supply comes from bumps at a 50 um pitch, centred at (25 + 50i, 25 + 50j) um from the die's lower-left corner, VDD where i + j is even, on 16 um pads. The die holds five columns and three rows of them, eight VDD and seven VSS.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Purpose
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails along the rows
   * - M5
     - vertical
     - 0.12
     - 10.8
     - down to the rails
   * - M5 over SRAMs
     - vertical
     - 0.12
     - 5.4
     - to the M4 supply rails of each macro
   * - M6
     - horizontal
     - 0.288
     - 10.8
     - mesh
   * - M7
     - vertical
     - 0.288
     - 21.6
     - mesh
   * - M8
     - horizontal
     - 1.6
     - 50, four straps at 4.0
     - under each bump row
   * - M9
     - vertical
     - 1.6
     - 50, four straps at 4.0
     - under each bump column, block pins

The straps under a bump column (or row) are VDD, VSS, VDD, VSS at 6 um below the bump centre, 2 um below, 2 um above and 6 um above it. Every pad therefore covers two straps of its own net. The deck allows at most 2 um of width on M8 and M9, and pdngen drops straps of one group that stand closer than about 2.4 um, so four straps of 1.6 um with 2.4 um gaps is the densest group under a 16 um pad. Sign-off feeds each net at three points on each of its two straps under each of its pads.

M5 to M7 are kept narrow and far apart because the emit merger's rotators and the 256-bit buffer buses need their tracks. The M5 straps take 4% of the M5 tracks, M6 7% and M7 4%. Signals route on M1 to M7, and M8 and M9 carry the grid only.

The via arrays between M6 and M7 use a cut pitch of 0.078 um and those between M8 and M9 0.114 um, because the default arrays break the deck's cut spacing. The platform gives M8 and M9 no resistance, so the flow sets 8.4 and 8.9 mohm a square for its own grid checks.

The static drop has not been analysed yet. The limit is 2.4% at the peak workload, which is 3% at 1.25 times that peak.
