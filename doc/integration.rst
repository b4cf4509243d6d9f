Jihlava-PSR integration notes
=============================

Jihlava-PSR is the Protocol Buffers patch serializer, one of the 16 engines of the RPC offload chip. It is a flat ASAP7 block of 232.632 x 155.790 um with 11 SRAM macros inside, clocked at 1.0 GHz on ``clk_core``, 400 MHz on ``hclk`` and 25 MHz on ``tck``. These notes are for placing, supplying, clocking and timing it at the top level.

Every figure here comes from the views of the routed block of the seventh pass (run record "Seventh pass: one uninterrupted make signoff from a clean checkout", commit 9cb2b49), built by ``make views`` and read back by ``make check-views`` within ``make signoff``, unless the text names another source. The present block (run ``clean12``, run record "Tenth pass: the last commit from an empty build folder", commit 2a7f867) is a new route of the frozen RTL with the BIST data lines, and is signed off. Its views were built and read back by the same two targets within its ``make signoff`` (models within 8.9 ps functional and 16.4 ps scan of the block at SS), but the tables below were not made again from them. Pins, their layers and positions are placed by the same script and do not change between routes; clock arrivals and model arcs do. On the present block the mean ``clk_core`` arrival at SS is 408.0 ps (our own clock-tree check), against the figures below, and the worst port register sits 42.8 ps from the mean at SS (sign-off clocks).

Pins and sides
--------------

Pins follow the plan (section Pin plan). They are placed by script in bus order, evenly over their stretch and on the layer's tracks, and each is a 0.024 x 0.384 um shape at the die edge. The north edge has no pins.

.. list-table:: Pins in the abstract (views of the seventh pass)
   :header-rows: 1

   * - Interface
     - Pins
     - Edge
     - Layer
     - Stretch (um)
     - Closest pitch (um)
   * - Input stream (``s_axis_*``)
     - 295
     - west
     - M4
     - y 4.188 to 108.444
     - 0.336
   * - Output stream (``m_axis_*``)
     - 296
     - east
     - M4
     - y 54.108 to 151.644
     - 0.288
   * - Edit stream (``edit_*``)
     - 67
     - south
     - M5
     - x 179.484 to 197.196
     - 0.240
   * - AHB-Lite (``ahb_*``)
     - 86
     - south
     - M5
     - x 4.380 to 62.508
     - 0.672
   * - Scan and test (``scan_*``, ``test_mode``)
     - 66
     - south
     - M5
     - x 65.484 to 109.980
     - 0.672
   * - ``hclk``, ``hresetn``
     - 2
     - south
     - M5
     - x 112.332, 114.348
     -
   * - ``clk_core``
     - 1
     - south
     - M5
     - x 116.364, the centre
     -
   * - ``rst_core_n``
     - 1
     - south
     - M5
     - x 118.332
     -
   * - Test access port (``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``)
     - 5
     - south
     - M5
     - x 121.164 to 127.548
     - 1.584

Coordinates are pin centres from the die's lower-left corner. ``make check-views`` holds every pin of the abstract to its planned edge and layer, and the pin list to the ports of the netlist.

Clocks and latencies
--------------------

The three clocks are mutually asynchronous, and every crossing inside the block goes through a two-flop synchronizer or a synchronized handshake. ``clk_core`` passes the root clock gate next to its pin and stops when the engine is idle, so the top sees a clock pin whose load does not depend on activity.

.. list-table:: Clocks in func mode
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Domain
   * - ``clk_core``
     - 1.0 ns
     - 30 ps
     - 10 ps
     - datapath, SRAMs, memory BIST, clock island
   * - ``hclk``
     - 2.5 ns
     - 75 ps
     - 10 ps
     - AHB-Lite registers
   * - ``tck``
     - 40 ns
     - 1.2 ns
     - 10 ps
     - TAP

In shift mode all three clock pins run at 10 ns from the tester, with 300 ps of setup uncertainty. The mbist mode uses the func clocks.

The block's port budgets count from each clock's mean arrival at its registers. The constraints pick the register nearest that mean as the reference, and the plain SDC of each corner adds the reference register's arrival to every budget. The models carry the spread of the registers' arrivals as the clock pin's insertion delay (``min_clock_tree_path`` and ``max_clock_tree_path``).

.. list-table:: Clock arrival at the registers, rising edge, func mode (views of the seventh pass)
   :header-rows: 1

   * - Clock
     - Corner
     - Reference register, early to late (ps)
     - Earliest to latest register in the model (ps)
   * - ``clk_core``
     - SS
     - 370.4 to 422.4
     - 336.3 to 440.7
   * - ``clk_core``
     - TT
     - 272.0 to 309.8
     - 249.0 to 331.1
   * - ``clk_core``
     - FF
     - 215.7 to 246.3
     - 198.9 to 269.4
   * - ``hclk``
     - SS
     - 128.7 to 147.8
     - 103.1 to 135.7
   * - ``hclk``
     - TT
     - 94.1 to 107.9
     - 81.6 to 105.1
   * - ``hclk``
     - FF
     - 75.8 to 86.7
     - 68.3 to 86.7
   * - ``tck``
     - SS
     - 159.6 to 182.1
     - 130.2 to 146.8
   * - ``tck``
     - TT
     - 117.0 to 133.4
     - 102.0 to 113.6
   * - ``tck``
     - FF
     - 93.9 to 106.9
     - 85.1 to 94.4

The early and late arrivals of the reference register differ mostly by the 5% derates of the constraints. The model's range has no derate and covers every register of the clock.

Resets
------

Each reset acts on its own domain, and the three can be asserted alone or together, in any order. No port takes a transfer while the logic behind it is in reset. The minimum lengths are the specification's (the interface specification, section Resets).

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Domain
     - Assertion and release
     - Minimum length
     - Clock during reset
   * - ``rst_core_n``
     - core, on ``clk_core``
     - both edges pass a two-flop synchronizer on the ungated core clock, then a reset-pending stage
     - 16 ``clk_core`` cycles
     - ``clk_core`` must run
   * - ``hresetn``
     - AHB-Lite side, on ``hclk``
     - synchronous, released on ``hclk`` by the AHB-Lite master
     - 2 ``hclk`` cycles
     - ``hclk`` must run
   * - ``trst_n``
     - TAP, on ``tck``
     - asynchronous, to Test-Logic-Reset
     - 20 ns
     - ``tck`` may be stopped

The sequence of each domain is as follows.

- In the core, ``s_axis_tready``, ``edit_ready`` and ``m_axis_tvalid`` are low from the sixth core edge after ``rst_core_n`` falls. The ready outputs fall one cycle before the core reset takes effect, so no word is taken by logic that is entering reset. The root gate's enable flop resets to on, so the core tree runs through the reset. After release ``CONTROL`` and the ``TYPE`` registers are clear, so the input stream takes nothing until software has written them again and set ``CONTROL.run``. The schema table keeps its content through a core reset, and the counters and BIST results are cleared.
- On the AHB-Lite side, a transfer in the first ``hclk`` cycle after ``hresetn`` rises is served. While the core is in reset, an access to a core-domain register gets an ERROR response, and ``STATUS[0]`` shows the core reset within three ``hclk`` cycles.
- In the TAP, ``trst_n`` puts the controller in Test-Logic-Reset and the instruction register to IDCODE, with ``tck`` running or stopped. A BIST request that the core has already taken still runs once.

At power-up we assert all three, run ``clk_core`` and ``hclk`` for at least the minimum lengths, and release them in any order. ``rst_core_n`` and ``trst_n`` are asynchronous at the pin, and ``hresetn`` must meet the AHB-Lite budget on ``hclk``.

Port budgets
------------

Each budget is the share of the clock period that the block leaves outside, counted from the mean clock arrival at the block's registers. The minimum is 0 everywhere. Drivers and loads are the specification's. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 4 fF.

.. list-table:: Port budgets in func and mbist
   :header-rows: 1

   * - Interface
     - Inputs
     - Outputs
     - Clock
     - Outside share, in and out
   * - Input stream
     - ``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tvalid``
     - ``s_axis_tready``
     - ``clk_core``
     - 400 ps
   * - Edit stream
     - ``edit_data``, ``edit_last``, ``edit_valid``
     - ``edit_ready``
     - ``clk_core``
     - 450 ps
   * - Output stream
     - ``m_axis_tready``
     - ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tuser``, ``m_axis_tlast``, ``m_axis_tvalid``
     - ``clk_core``
     - 500 ps
   * - AHB-Lite
     - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``, ``hresetn``
     - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - ``hclk``
     - 1.1 ns
   * - Test access port
     - ``tms``, ``tdi``
     - ``tdo``
     - ``tck``
     - a fifth of the period, 8 ns
   * - Scan chain ends
     - ``scan_in``
     - ``scan_out``
     - ``clk_core``
     - a fifth of the period, 200 ps

``rst_core_n`` and ``trst_n`` are asynchronous. Their wires inside the block are bounded to one core period (``rst_core_n``) and a quarter of the func ``tck`` period (``trst_n``), with no hold check. ``test_mode`` and ``scan_en`` are static pins, held low in func and mbist and high in shift.

In shift mode the same budgets apply to the 10 ns tester clock, so the test access port and the scan ends get 2 ns each, and ``rst_core_n``, which the tester then drives straight into the core, gets 2 ns from the mean arrival.

As numbers at SS, an input-stream bit must arrive no later than 825.5 ps after the ``clk_core`` edge at the pin (400 ps plus the reference register's late arrival of 425.5 ps) and no earlier than 370.8 ps after it. The plain SDC of each corner holds these numbers for every port.

Supply and bumps
----------------

The block is fed from the package's bumps at a 50 um pitch, centred at (25 + 50i, 25 + 50j) um from the die's lower-left corner, VDD where i + j is even, each with a 16 um landing pad. That placement is the plan's working assumption. Over the block it gives five columns and three rows of bumps, eight VDD and seven VSS.

.. list-table:: Bump nets over the block (x across, y up, um)
   :header-rows: 1

   * - y \\ x
     - 25
     - 75
     - 125
     - 175
     - 225
   * - 125
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 75
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 25
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

Under each bump column the grid runs four M9 straps of 1.6 um, VDD, VSS, VDD and VSS, centred 6 um and 2 um west and 2 um and 6 um east of the bump centres, and M8 does the same from south to north under each bump row. Every pad therefore covers two straps of its own net.

The abstract's supply pins are exactly those pieces. Each ``VDD`` and ``VSS`` pin shape is a 1.6 x 16 um part of an M9 strap of its net under a pad of its net, 16 shapes for VDD and 14 for VSS. The top lands each bump on the two shapes under its pad. The rest of the M9 straps, and all M8 straps, are in the obstructions, because they carry the block's grid and must not be touched by the top. ``make check-views`` holds every supply pin under a pad of its own net and every bump over two pin shapes of its net. The current flow adds a VDD and VSS strap pair every 12.5 um between the bump groups. Those lie between the pads and go into the obstructions, so the pins stay as they are.

The block is held to the specification's limit of 3% static drop at 1.25 times peak, which is 2.4% at peak. The first-pass block dropped 6.57% on VDD and 6.33% on VSS at peak (run record "First full sign-off run"), and the denser grid of the current flow solved to 1.53% and 1.92% on the same layout and power (run record "Power grid and static IR drop"). The drop in the top's own grid and bumps adds to the block's, so the chip's share-out of the limit must allow for both.

Keep-outs and halos
-------------------

The abstract obstructs M1 to M7 over the whole outline except a window at each signal pin. A window is the pin shape grown by the layer's minimum spacing (0.024 um on M4 and M5), so the top reaches every pin from outside the edge on the pin's own layer. M8 and M9 carry the block's supply straps as obstructions and its supply pins. Nothing outside the outline is reserved.

- The block's rows start 1.08 um (four rows) inside the die edge, so no cell of the block sits against a neighbour.
- Inside the block each SRAM has a 2 um keep-out without rows on all sides, and its power grid a 2 um halo. These are internal and need nothing from the top.
- The west and east edges carry a pin every 0.288 to 0.336 um on M4, and the edit stream one every 0.240 um on M5, so the top's routes to them take about one track a pin along those stretches.

Views
-----

``make views`` builds every view into ``build/views`` from the routed block in the flow's results, and ``make check-views`` reads them back. None of them is committed.

.. list-table:: Hand-off views
   :header-rows: 1

   * - View
     - Files
     - How it is made
   * - GDS
     - ``jihlava_psr.gds``
     - copy of the flow's final GDS, with the SRAMs as abstracts
   * - Netlist
     - ``jihlava_psr.v``
     - copy of the flow's final netlist
   * - LEF abstract
     - ``jihlava_psr.lef``
     - ``write_abstract_lef``, then the supply pins and obstructions rebuilt from the grid's M8 and M9 straps and the bump plan
   * - Liberty, late
     - ``jihlava_psr_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``write_timing_model`` in func mode, one OpenROAD session a corner
   * - Liberty, early
     - ``jihlava_psr_SS_early.lib``, ``_TT_early.lib``, ``_FF_early.lib``
     - the late model with each clock-to-output arc moved to the earliest arrival at its port
   * - SPEF
     - ``jihlava_psr_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - copy of the flow's extraction for each corner
   * - SDC
     - ``jihlava_psr_MODE_CORNER.sdc`` for func, shift and mbist at SS, TT and FF
     - the mode's constraints read in one session a corner and written back by ``write_sdc``, with each reference register replaced by its arrival

``make check-views`` reads every view back and fails on any of these:

- the abstract does not load in OpenROAD over the kit's technology LEF, a port has no pin or a pin lies off its planned edge or layer, a supply pin lies outside the pads of its net or a bump lands on fewer than two pin shapes of its net, or less than 99% of M1 to M7 is obstructed, or an obstruction covers a pin,
- a model does not load in OpenROAD or OpenSTA,
- a SPEF file leaves a loaded net without parasitics,
- an SDC file gives a warning or an error when OpenSTA reads it with the netlist, or it holds a reference pin, a procedure of the sign-off command, ``source`` or a machine path,
- the models' port slack differs from the block's by more than the limits given under Using the models.

We saw it fail on damaged copies of the first-pass views: an input pin moved to the east edge and one VDD pad shape taken out of the abstract, the SS model copied over the FF one (port slack off by up to 341 ps), the TT func constraints as ``write_sdc`` gave them, with their reference pins, and an SS model written with the driving cells left in (port slack off by up to 20 ps at functional ports and 70 ps at scan ports).

Each corner is read in a session of its own. With several corners loaded in one session, the fast model takes the slow corner's clock-to-output, which would hide hold misses at the top.

The cell libraries of each corner are the flow's own lists, the WC lists at SS, the TC lists at TT and the BC lists at FF, each with the three threshold flavours and the four SRAM views. The sessions read copies of the sequential libraries in which the ICG cells' conditional clock arc has lost its condition, as sign-off reads them. With the kit's own files, OpenSTA passes no rising edge through a clock gate whose ``SE`` is held high, so in shift mode every gated register lost its clock and the shift constraints took other reference registers than sign-off's.

The models are written from the func constraints without ``set_driving_cell``, port delays, loads or derates. ``write_timing_model`` sets the last three aside, and with a driving cell on the clock port it counts that driver into every arc, which the top then counts again.

The SDC files are plain SDC. They hold clocks, uncertainties, case analysis, exceptions, drivers, loads and derates as the block's own constraints give them, the port budgets as numbers in ps with ``set_units``, and no procedure of the sign-off command, ``source`` or machine path. A budget from a mean arrival is a different number at each corner, so there is one file for each mode and corner. The shift files list every register data pin in their hold exceptions and are about 1.3 MB each.

ASAP7 has one set of extraction rules in the platform, so the three SPEF files are the same extraction. The corners differ in the cell libraries only. Sign-off's own extraction at SS, TT and FF gave the same parasitics as the flow's (run record "First full sign-off run"). ``make check-views`` reads each file with the netlist and finds every loaded net annotated. The nets left without parasitics are the outputs of the tree's dummy clock loads and the three unread ports, which drive nothing.

Using the models
----------------

For each corner the top reads the late model for setup and the early model for hold:

.. code-block:: tcl

   read_liberty -max jihlava_psr_FF.lib
   read_liberty -min jihlava_psr_FF_early.lib

``make check-views`` times the block's own netlist with its SPEF and the model in a top of its own against the same plain SDC, with no derates on either side, and compares the setup and hold slack at every port.

.. list-table:: Model against the block, largest difference in port slack (views of the seventh pass)
   :header-rows: 1

   * - Corner
     - Functional ports (limit 10 ps)
     - Scan ports (limit 30 ps)
   * - SS
     - 8.6 ps, ``m_axis_tvalid`` setup
     - 13.7 ps, ``scan_out[18]`` setup
   * - TT
     - 6.5 ps, ``m_axis_tvalid`` setup
     - 13.2 ps, ``scan_out[18]`` setup
   * - FF
     - 6.0 ps, ``m_axis_tvalid`` setup
     - 13.1 ps, ``scan_out[18]`` setup

The model's clock sees no slew at its pin, which makes every clock-to-output arc about 5 ps early at SS. The model also holds each port's wire as a lumped load. The scan chain ends are buffered next to their flops, far from the south edge, so the scan ports differ most.

Three kinds of port are not compared:

- ``rst_core_n``, ``trst_n`` and ``scan_in[0]`` end at a ``set_max_delay -ignore_clock_latency`` in the block (asynchronous inputs, and a scan input whose first flop is on ``tck``). A Liberty check arc counts from the clock pin and cannot hold such a bound, so the top constrains these ports as the block does.
- ``ahb_haddr[1:0]`` and ``ahb_htrans[0]`` are not read, so the models give them no arc.
- The clock pins, whose insertion delay is given above.

Limits of the views
-------------------

- The SRAM timing views are typical only. The SS and FF models time every SRAM arc at its typical value, so every path through an SRAM is an estimate. The block's constraints add 10% of derate on those arcs, and the models carry none.
- The models carry no on-chip variation. The top applies its own derates, with ``-cell_check`` for the models' setup and hold arcs, which are single values.
- The models cover func mode only. Shift and mbist are covered by their SDC with the netlist and SPEF.
- The early model moves each clock-to-output table by the spread that the block shows at its own port load, so at a load far from that it is approximate.
- DRC ran on 77 of the die's 384 windows, the sample that the sign-off command draws by default (run record "Fourth pass: the ECO's database, one clock pin and a reset hold in shift").
- The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the cells' pins, with the SRAMs as black boxes. The GDS holds the SRAMs as abstracts only, because the kit has no layout for them.
- ASAP7 has no antenna rules, so the abstract has no antenna values on its pins.
- The SPEF files do not differ by corner (see Views).
