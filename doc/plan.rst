Jihlava-PSR plan
================

Jihlava-PSR is the Protocol Buffers patch serializer of the RPC offload chip, one of its 16 engines. It takes a message from a 256-bit AXI4-Stream, applies up to 16 field edits, and sends the rewritten message out on a second 256-bit stream. Unknown fields and untouched spans are copied byte for byte, and every enclosing length prefix is recomputed through eight levels of nesting. The block is built flat in ASAP7 and signed off at 1.0 GHz at SS (0.63 V, 100 C), with hold also at FF.

What is seen at the ports and registers is specified in the interface document. This document gives the pipeline, the units and their internal interfaces, the memories, clocks and resets, and the floorplan.

Pipeline
--------

Two slots work as a ping-pong pair. A slot holds one message buffer, one field index set, one patch value memory and one edit table. The front half fills the front slot while the back half drains the back slot. When the front half has finished its message and the back half is idle, the slots swap.

.. list-table::
   :header-rows: 1

   * - Half
     - Unit
     - Module
   * - front
     - ingress and beat FIFO
     - ``psr_ingress``
   * - front
     - two-lane field-header parser with nesting stack
     - ``psr_parser``
   * - front
     - edit capture and patch value write
     - ``psr_edit_capture``
   * - front
     - edit table, one for each slot
     - ``psr_edit_table``
   * - front
     - edit matcher
     - ``psr_edit_matcher``
   * - front
     - sizing pass
     - ``psr_sizing``
   * - front
     - index writer
     - ``psr_index_writer``
   * - back
     - index walk and segment decision
     - ``psr_emit_walker``
   * - back
     - field encoder
     - ``psr_field_encoder``
   * - back
     - byte-aligning emit merger
     - ``psr_emit_merger``
   * - control
     - slot control and memory steering
     - ``psr_slot_control``
   * - control
     - AHB-Lite registers and core-side register file
     - ``psr_ahb_regs``, ``psr_core_regs``
   * - control
     - TAP
     - ``psr_tap``
   * - control
     - March C- sequencer
     - ``psr_mbist``
   * - control
     - root clock gate, enable flop, reset synchronizer
     - ``psr_clock_island``

Every SRAM sits behind a ``psr_sram_*`` wrapper that holds the BIST mux and comparator, every clock gate behind ``psr_icg`` and every synchronizer behind ``psr_sync``.

In BIST the sequencer sends one operation a cycle to all 11 wrappers on common lines, and each wrapper registers it once more in front of its macro. Two of these lines carry data. ``bist_data`` is the write value of the current March element and drives every data input of the macro, so the 1,312 data inputs change only between elements. ``bist_value`` is the read background of the current element, and the wrapper compares the read data against it in the cycle after the read.

Conventions
~~~~~~~~~~~

Core units take ``clk`` (the gated core clock) and ``rst_n``, a synchronous active-low reset. Valid/ready pairs transfer when both are high at a rising edge. SRAM read data is available in the cycle after the access.

Field index
-----------

A slot's index holds up to 256 entries in two ``fakeram7_128x64`` banks: entry i is at address i >> 1 of bank i & 1. Entries are in message order (pre-order): a message field comes before its children.

.. list-table:: Index entry
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[12:0]``
     - offset
     - byte offset of the field's first header byte
   * - ``[16:13]``
     - header length
     - tag plus length varint, 1 to 10 bytes
   * - ``[29:17]``
     - body length
     - body bytes after the header
   * - ``[37:30]``
     - code
     - path code, or ``{action[1:0], 2'b00, edit[3:0]}`` once matched
   * - ``[41:38]``
     - depth
     - 0 for top-level fields, up to 8
   * - ``[49:42]``
     - parent
     - index of the enclosing message field, 0 at the top level
   * - ``[63:50]``
     - new length
     - new body length from the sizing pass

Actions are 0 replace, 1 remove, 2 append. An appended field has an entry of its own, written when its parent closes, with offset at the parent's body end, header and body length 0, and depth one below the parent. A descended message field is followed by its children. The back half sees this from the next entry's depth.

Whether an entry is matched is held in the slot's edit table: each applied edit records the index of its entry. The code field repeats the result for debug reads.

Bank port schedule
~~~~~~~~~~~~~~~~~~

The index writer has one write a cycle to each bank. A new entry goes to bank i & 1. When a message field closes, its full entry is written again with the new length, in the empty cycle that the matcher leaves after each close, so a write-back and a new entry never meet. A rewritten or removed message is not written back, since its first entry already holds its new length. The back half reads both banks of its own slot, so it reads entries i and i + 1 in one cycle, and never meets the front half.

Edit table
----------

Each slot has its own edit table of 16 entries in registers, holding what the back half reads. The fields that only matching needs are held once, for the front slot, in edit capture, because the front slot is the only one being matched.

.. list-table:: Edit fields
   :header-rows: 1

   * - Field
     - Bits
     - Held in
   * - op, wire type, field number, value length, value start row
     - 2, 3, 16, 12, 6
     - slot table
   * - applied, action, applied entry index
     - 1, 2, 8
     - slot table
   * - path length, parent ordinal, field ordinal, path codes 0 to 8
     - 4, 8, 8, 72
     - edit capture
   * - superseded (a higher edit addresses the same field), encoded size of the new field
     - 1, 14
     - edit capture

Values are written in 32-byte rows, four edit words to a row, so the patch value memory needs no write mask. Edit k's value starts at the row after the last row of edit k - 1. A packet for the next message waits until the swap, because only the front slot's matching fields exist.

Front half interfaces
---------------------

The parser sends one event a cycle to the edit units on a valid/ready stream. An event is a field, a close or an end.

.. list-table:: Parser event
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``kind``
     - 2
     - 0 field, 1 close (the innermost open message ends), 2 end of message
   * - ``offset``
     - 13
     - field: first header byte
   * - ``header_length``, ``tag_length``
     - 4, 3
     - field: header bytes, and the tag's share of them
   * - ``body_length``
     - 13
     - field: body bytes
   * - ``depth``
     - 4
     - field: depth of the field
   * - ``path_code``, ``known``
     - 8, 1
     - field: schema address when known
   * - ``descend``
     - 1
     - field: a message field whose children follow
   * - ``error``, ``message_length``
     - 1, 14
     - end: the message is flagged, and its length in bytes

Field events come in message order, a descended field before its children. A close follows the last child of each descended field, innermost first when several end at one byte, and an empty descended message gives its close straight after its field event. An unknown field has ``known`` 0 and path code 0. A group is one unknown field event, sent when its end tag is found. After a flag the parser sends no new field or close event, and the end event carries the error. The edit units then apply no edit, and the back half copies the message unchanged.

The matcher leaves one empty cycle after every close, which the sizing fold and the index write-back use, so a write-back never meets a new entry on the same bank. The event stream therefore runs at one field a cycle plus one cycle for each close and each append.

The edit units tell the slot control when the front slot is complete (``front_done``), with the message length, type, error flag and entry count.

Back half interfaces
--------------------

The back half starts on ``back_start`` with the back slot's message length, type, error flag, entry count and edit table. It reads the slot's buffer, both index banks and patch value memory, drives ``m_axis_*``, and pulses ``back_done`` after the last beat is taken.

For each entry in order, the walker decides:

- a leaf that is not matched: copy ``[offset, offset + header + body)``,
- a descended message whose new length equals its body length: copy its header,
- a descended message whose length changed: copy its tag and encode the new length,
- a replaced or appended field: encode the tag and length from the edit table and send the value from the patch value memory, then skip the field's children,
- a removed field: send nothing and skip its children.

Adjacent copies merge into one span. A flagged message is one copy of ``[0, min(length, 8192))``. The walker handles one entry a cycle and hands long spans to the merger at row boundaries. The merger takes one chunk a cycle (part of a buffer row, a value row or the encoded header bytes) through a single 32-byte rotator, because only one source is active in a cycle, and packs it into the beat being built. A six-beat skid buffer in front of the output registers takes every read in flight, so reads issue only while it has room.

Cycle budget
------------

The target is one 4 KB message with 128 fields and 16 edits every 400 cycles. The worst such message is string-heavy, since a length-delimited field costs two parser cycles (the schema lookup) and a scalar one.

- Front half: ingest takes 128 beats, parsing at most 256 cycles, and an edit packet with 2 KB of values 288 words on the 64-bit stream. Matching and sizing trail the parser, so the front half is about 300 cycles.
- Back half: 128 output beats plus about one cycle for each segment boundary, at most about 100 for 16 edits and their changed ancestors, so about 230 cycles.
- Root gate wake-up adds up to 3 cycles after idle. The interval is the longer half plus the swap, about 310 cycles, which leaves over 20% margin.

Slot control
------------

``front_slot`` names the slot that the front half fills. The front slot is free until ingress takes the first beat of a message. The edit packet of that message is captured into the front slot's edit table whenever it arrives, before, with or after the message, and a packet for the next message waits until the swap. When the edit path reports ``front_done`` and the back half is idle, slot control pulses ``swap``: the front slot's message length, type, error flag and entry count are latched for the back half, ``front_slot`` flips, and ``back_start`` follows in the next cycle. The memories of each slot are steered by its role, to the front units' write ports or to the back half's read ports. ``front_slot`` selects some 1,800 memory ports and multiplexer bits, so slot control keeps a copy of it for each reading unit (``front_slot_edit``, ``front_slot_buffer``, ``front_slot_index`` and ``front_slot_patch``), and the matcher keeps ``op_depth_sizing`` beside ``op_depth`` for the sizing unit. The constraints bound every net's fanout to 32. The schema table's port goes first to a core-register access from AHB-Lite and then to the parser, and BIST overrides every port while it runs.

Clocks, resets and modes
------------------------

The three clocks are mutually asynchronous. Every crossing goes through a ``psr_sync`` two-flop synchronizer, and multi-bit values cross as data held stable under a synchronized four-phase request and acknowledge.

- The ungated island on ``clk_core`` holds the reset synchronizer, the enable flop of the root gate, the input-valid watch and the ready outputs. The root gate (``psr_icg``) sits beside the clock port and drives the whole core tree.
- ``rst_core_n`` is synchronized on both edges, so its assertion reaches no flop or gate enable in the middle of a cycle. The synchronizer output first drops the ready outputs (reset pending), and the core reset follows one cycle later, so no word is taken at the edge where the core enters reset.
- The enable flop resets to on and stays on while reset is pending or asserted, and the core units give no local clock gate an enable that is low in reset, so every synchronously reset flop sees clock edges during reset.
- ``hresetn`` is a synchronous reset of the ``hclk`` side. The AHB-Lite master releases it on ``hclk``, so a transfer in the first cycle after release is served.
- The TAP controller, its instruction register and the BIST request flop use an asynchronous reset on ``trst_n`` and stay off the scan chains.
- In ``test_mode`` the core reset comes straight from ``rst_core_n``, so the tester controls it.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Held
     - Timed
   * - func
     - ``clk_core`` 1.0 ns, ``hclk`` 2.5 ns, ``tck`` 40 ns
     - ``test_mode`` 0, ``scan_en`` 0
     - function, crossings, port budgets
   * - shift
     - all three clock ports at 10 ns
     - ``test_mode`` 1, ``scan_en`` 1
     - scan shift and lockup latches
   * - mbist
     - as func
     - ``test_mode`` 0, BIST mux select 1
     - BIST paths into every macro at 1 GHz

The minimum reset lengths in the interface document cover the two synchronizer stages, the reset-pending stage, the enable flop and the gate latch, and the deepest reset pipeline, with margin: 16 core cycles for ``rst_core_n``.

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

The RTL was frozen at commit 99a4a5e, and the outline was derived from the detailed placement of that RTL. A later RTL change needs a reason from a report, a review or a failing test. At 53% the placed content of 18,738 um2 needs a core of 35,354 um2, which at 1.5:1 is 230.285 x 153.523 um. In whole rows (0.27 um) and whole sites (0.054 um) that becomes 569 rows and 4,268 sites. The core margin is 1.08 um, four rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 230.472 x 153.630 um (4,268 sites, 569 rows), 35,407 um2
   * - Die
     - 232.632 x 155.790 um
   * - Aspect ratio
     - 1.500
   * - Utilization after detailed placement
     - 52.9%

The first estimate in the plan (216 x 144 um) assumed 6,000 um2 of cells. Synthesis gave 20% more, and scan and repair add another 12%. The clock tree, hold repair and the routing repairs add cells after placement, so utilization at the end of the flow is above 53%. SLVT is 10.9% of the cells after synthesis and 6.7% after placement, within the 35% cap. The floorplan check holds the placed design to 53% within two points.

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

Pins are placed by script, in bus order, evenly over their stretch of edge and on the routing tracks. The west and east edges use M4, the south edge M5. The north edge has no pins. The stretches and the closest pitches below are those of the block's abstract.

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
     - y 4.2 to 108.4, below the schema table
     - 0.34
   * - Output stream (``m_axis_*``)
     - 296
     - east
     - y 54.1 to 151.6, above the patch values
     - 0.29
   * - Edit stream (``edit_*``)
     - 67
     - south
     - x 179.5 to 197.2, mouth of the patch value channel
     - 0.24
   * - AHB-Lite (``ahb_*``)
     - 86
     - south
     - x 4.4 to 62.5
     - 0.67
   * - Scan and test (``scan_*``, ``test_mode``)
     - 66
     - south
     - x 65.5 to 110.0
     - 0.67
   * - ``hclk``, ``hresetn``
     - 2
     - south
     - x 112.3 to 114.3
     -
   * - ``clk_core``
     - 1
     - south
     - x 116.4, the centre
     -
   * - ``rst_core_n``
     - 1
     - south
     - x 118.3
     -
   * - Test access port
     - 5
     - south
     - x 121.2 to 127.5
     -

Clocking
--------

``clk_core`` enters at the south centre. The root clock gate and its enable flop are fixed on the second row beside the pin before placement, so the tree starts at the pin and the enable logic of the clock island is pulled towards it. The enable flop collects registered busy flags from every unit, so its fan-in stays one level deep however far the units sit.

Register arrays are mapped to flops before synthesis proper, and state machines keep the encoding of the RTL. Yosys's memory passes otherwise drop constant bits of an array and renumber the rest, and its state machine pass recodes nine machines one-hot, so that sign-off's match of the netlist against the RTL paired 328 registers too few. With both changes every register pairs with its RTL name, and synthesis gives 56 cells fewer.

Synthesis gates registers that share an enable with the ICG cell (``ICGx1_ASAP7_75t_R``), four bits or more to a gate. A register whose synchronous reset overrides its enable is first rewritten so that the enable is also high during reset, which keeps every local gate open in reset. The netlist has 204 local gates beside the root gate, in front of 11,406 flops. Synthesis ties the test enable of these gates low, and the scan step moves it to ``scan_en``, as in the root gate.

``hclk`` and ``tck`` enter beside ``clk_core`` and clock small domains in the south band (AHB-Lite registers and TAP), so their trees stay short.

Clock tree
~~~~~~~~~~

The trees are built by OpenROAD's tree builder from LVT buffers (``BUFx4``, ``BUFx8`` and ``BUFx12``), with clock wires estimated on M5 and routed on M4 to M7. Before the tree is built:

- the root gate becomes an ``ICGx4``, because the ``ICGx1`` of the RTL drove the whole core tree with a slew of 225 ps,
- each SRAM clock pin gets a ``BUFx4`` of its own beside the pin, on the SRAM's pin edge past the halo, so that the builder takes the buffer's input as a sink of the core tree, as it takes a clock gate's, and the buffer drives the 25 fF pin over a few microns, as a local gate drives its registers.

Before the tree is built, each of the 204 synthesized gates is also cloned until every copy clocks at most 16 registers within 24 um (half perimeter), and each copy is placed among its registers. The builder then reaches 1,206 gates and the leaf buffers of the ungated registers at about the same depth, and each gate drives one short net. Registers of one enable spread up to 200 um before, and the subtrees below those gates spread the leaf arrivals.

The builder files the gates and the SRAM buffers as sinks of one tree on the core net and forks the ungated registers onto a tree of their own, balanced against it; the SRAMs are thus clocked at the depth of the gated registers, and their clock pins are held to the register pins' slew limit by our own clock-tree check. The fakeram views give the SRAM clock pins no clock-tree path, so an SRAM's insertion is what the tree gives at its pin. Long clock wires are otherwise left to the builder, because buffers added below a balanced level delay only the leaves behind them. The scan chains are then reordered along the tree (see Scan). The leaves that hold registers on port paths and arrive more than 25 ps before the mean get one or two ``BUFx2`` in front of their leaf buffer, since port budgets count from the mean clock arrival. Timing repair runs last, on the final tree, with the constraints read again. Every repair keeps 30 ps of setup margin, 15 ps of hold margin and 20% of slew and capacitance margin, since extraction after detailed routing took about 40 ps of setup, 15 ps of hold at FF and 20% of slew from the flow's estimates in the first sign-off run.

The routed block then passes an ECO stage on its own extraction. Port registers are those that sign-off counts, every register on a data input's paths or an output's, the scan chains' ends included. Clock buffers and gates on the path of the latest port register, by its late arrival at SS, are swapped to SLVT until it lies within 30 ps of the mean arrival, up to 60 cells, data cells on setup paths under 10 ps are swapped to SLVT and those on hold paths under the 15 ps margin to RVT, where the other check allows. The lockup latches count as data cells here, because each drives one scan input with nanoseconds of setup slack. A hold endpoint that no data swap can mend, such as a scan input driven straight from a register that is RVT already, gets the clock cells of its capture register's clock path in SLVT, nearest the register first, as long as setup keeps its margin, the worst hold endpoint does not fall and the earliest port register stays where it was. An endpoint that no such swap mends is left as it is, and the next one is tried. The buffers on the clock path of the reset synchronizer's first stage and the first stage itself are swapped to SLVT, the input buffer of ``rst_core_n`` and the buffer that drives the root clock gate to RVT, because in shift the tester drives that port as a clocked input into the synchronizer, counted from a register behind the root gate, a path that the flow's func constraints do not time. Hold in shift and mbist at FF and TT is timed in sessions of its own, one mode and corner each, and reported. The swaps keep every footprint and pin, so the routing stays as it is. The extraction runs in an OpenROAD session of its own, since OpenRCX rewrites the wires of the database that it extracts. New cells (delay cells for those hold endpoints, hold buffers in func, a buffer for a clock pin over the slew limit) need a new detailed route of the whole block, which on this block took two hours for its first two passes and then stopped with DRT-1231, so they are off (``ECO_NEW_CELLS = 0``).

The constraints follow the three modes of the plan. The flow times the functional constraints with ``scan_en`` left as a tester input, so that the shift paths get their hold repair at the functional clock. Port budgets count from the mean clock arrival, and the flow reads the constraints again once the tree is built.

Scan
~~~~

After the floorplan every flop with a scan twin becomes its scan version (``DFFHQNx1`` to ``SDFHx1``), with SE on ``scan_en``. Synchronizer first stages and the core reset synchronizer keep plain flops, and the TAP's asynchronously reset flops have no scan twin. After global placement the chains are stitched by location: the flops of each clock are walked in sixteen horizontal bands, alternately east and west, the tck flops first, then hclk, then clk_core, and the walk is cut into 32 chains of equal length. A lockup latch (``DLLx1``) on the earlier clock sits wherever a chain changes clock. Each chain end has its own port buffer.

Chains stitched by location alone join flops from branches of the clock tree up to 200 ps apart, which left hold misses on 11,000 scan inputs. After the tree is built, the flops are therefore reordered. The chains keep their ports, lengths and lockup latches. Their content is taken from a walk over the clock leaf nets in the same sixteen bands, and inside a chain each clock's flops run from the latest leaf to the earliest, so a shift path captures no later than it launches, except within one leaf.

``SDFHx1`` has only an inverted output, and a chain inverts at every flop. A chain of odd length (355 flops) therefore puts out the complement of what was shifted in, and one of even length (354) puts it out true. Patterns must allow for this.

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

Spare cells
-----------

The block carries spare cells, so that a functional fix after tape-out can be made in metal alone. The RTL stays as frozen, and the spares come from the flow: a step after global placement inserts them in groups, and every later stage keeps them where that step put them.

Every group holds the same 20 cells. The gates are RVT, like most of the logic, and the flop is LVT, like the design's registers, since a Vt change is not a metal change.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use in an ECO
   * - ``INVx1``
     - 2
     - inversions, the select of a mux
   * - ``BUFx2``
     - 1
     - a long or heavily loaded new net
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - two-level logic, either polarity
   * - ``AND2x2``, ``OR2x2``
     - 1 each
     - an enable on a register's input or its clock gate's enable
   * - ``NAND3x1``, ``NOR3x1``
     - 1 each
     - three-input terms
   * - ``AND4x1``
     - 2
     - wide decodes, such as a counter at its top (two levels of ``AND4x1`` take 16 bits)
   * - ``OR4x1``
     - 1
     - wide ORs
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - sums of products
   * - ``AO22x1``
     - 1
     - a 2:1 mux with one ``INVx1``
   * - ``XOR2x1``
     - 1
     - a compare or a parity
   * - ``DFFHQNx1`` (LVT)
     - 1
     - one added register
   * - ``TIELOx1`` (LVT)
     - 1
     - ties every input of the group low

A group thus takes a change of 10 to 18 gates of two-level logic, an enable or a mux on a register's input, and one added register. A larger change draws on the neighbouring groups. The cells are named ``spare_<group>_<kind>_<n>`` (for example ``spare_g05_and4_1``), and the tie net ``spare_<group>_tie``.

Groups are placed on the standard-cell rows, which the macros and their halos cut, so that every row lies within 30 um (Manhattan) of a group's centre, and every placed register with it:

- a lattice at a 28 um pitch over the core, less its points on a macro or a halo (20 groups),
- then a group on the farthest point of any row beyond the 30 um, until none is (20 groups, mostly in the channels between macros and along the core's edges),
- then one more beside the registers of each control unit, on the row point nearest their centroid: the AHB-Lite registers, the core registers and counters, the BIST controller, the TAP, and the root gate's enable flop of the clock island (5 groups).

The lattice and the fill depend on the rows alone, so only the last five groups follow the placement. The 45 groups hold 900 cells of 101 um2: 1.9% of the 47,877 cells that sign-off counts in the design with buffers and ties aside, and 1.4% of the 64,206 standard cells of the routed block, taps aside (run ``s19``). They add 0.29 points of utilization to the design's 53% at detailed placement. The 53% is the design's own, and the outline was not changed for the spares. Each cell takes the free sites nearest its group's centre within three rows of it, around the taps and the fixed clock root, and is fixed there (``FIRM``). The detailed placer then legalizes the design's cells around them.

Gates and ties are ``dont_touch``, so that no repair sizes, buffers or removes them, and the tie nets too, so that no repair buffers them. The flops stay free of ``dont_touch``, because the tree builder stops on a ``dont_touch`` flop. They are on no timing path, and nothing else in the flow edits them. The scan step buffers that lose their loads are removed after the scan reorder, and spare buffers are left.

The spare flop's clock pin is tied low with its data pin, so it is not a sink of any tree. Joined to a leaf, it would be balanced by the tree builder for nothing, add its pin's energy on every core cycle and sit on a leaf of registers it does not serve. In an ECO its clock pin is taken off the tie net and joined to the nearest leaf net of the wanted clock, a leaf buffer's or a local clock gate's output within the reach, and routed in metal. One more pin on a leaf moves that leaf's arrival by about a picosecond, which the ECO's timing run reads. Spare flops stay out of the 32 scan chains, which keep their balance, and a flop used in an ECO stays unscanned, a coverage loss that the ECO must state.

Release 1.4 drew on the spares for the first time: ``ERROR_COUNT`` stops at its top, made in metal alone on release 1.3's block (run record "Release 1.4: ERROR_COUNT saturation in metal alone"). It used 23 gates of the four groups nearest the counter. The design's registers are scan flops with ``QN`` alone, so a decode of their bits starts with NOR and OR gates, and the two ``AND4x1`` of each group stayed unused. The one ``NOR3x1`` of each group bound the mapping: the all-ones detect needed two of them after the bit level, which took a fourth group. For a next block, a group would serve such a change better with a second ``NOR3x1`` in place of one ``AND4x1``. Release 1.3's groups stay as they are, since a change to them is a change to the base layers.

Our own spare check (``make spare-check``) runs in ``make signoff`` on the routed block. It holds every placed register (flops, latches and clock gates) to 30 um of a complete group's centre, every spare input to its own group's tie, every spare output to no load, no spare on a clock net or a port, and every spare to the master, place and orientation that the insertion gave it. ``make spare-fault`` shows it failing on two bad copies of the placed block: one with a lattice group removed, and one with a spare's output joined to a design gate. On a block changed by an ECO the check takes the ECO's mapping and holds each spare in use to it (its inputs on the mapped nets, its output driving the mapped net and read), and reports the reach from each register to a group with no cell in use beside the reach as inserted. ``make spare-fault-eco`` shows it failing on the changed block checked as if no spare were in use, and with a mapping that names a wrong net.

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
     - 0.312
     - 2.7
     - to the M4 supply rails of each macro
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - mesh
   * - M7
     - vertical
     - 0.544
     - 5.4
     - mesh
   * - M8
     - horizontal
     - 1.6
     - 50, four straps at 4.0, and a pair every 12.5 between
     - under each bump row and between the rows
   * - M9
     - vertical
     - 1.6
     - 50, four straps at 4.0, and a pair every 12.5 between
     - under each bump column and between the columns, block pins

The straps under a bump column (or row) are VDD, VSS, VDD, VSS at 6 um below the bump centre, 2 um below, 2 um above and 6 um above it. Every pad therefore covers two straps of its own net. The deck allows at most 2 um of width on M8 and M9, and pdngen drops straps of one group that stand closer than about 2.4 um, so four straps of 1.6 um with 2.4 um gaps is the densest group under a 16 um pad. Sign-off feeds each net at three points on each of its two straps under each of its pads.

Between the bump groups, a VDD and a VSS strap stand 2 um either side of 12.5, 37.5 and 50 um past each bump, so that a pair of straps lies every 12.5 um on both layers. They feed the corners of the die that lie far from a bump of their net, such as the top-left SRAM for VSS.

The first grid had M6 at 10.8 um and M7 at 21.6 um, and dropped 6.6% at peak, because M6 and M7 carry the current sideways from the bump straps. The grid study in the run records sized the present one at 1.5% on VDD and 1.9% on VSS on the same layout, against the 2.4% that the limit leaves at peak. M5 stays narrow because the emit merger's rotators and the 256-bit buffer buses need its tracks. On the floorplan of the present flow the supply wires take 10.4% of the M5 tracks (the SRAM straps included), 13.7% of M6 and 22.3% of M7, where the first routed block used 15% of M6 and 2% of M7 for signals. Signals route on M1 to M7, and M8 and M9 carry the grid only.

The via arrays between M6 and M7 use a cut pitch of 0.078 um and those between M8 and M9 0.114 um, because the default arrays break the deck's cut spacing. The platform gives M8 and M9 no resistance, so the flow sets 8.4 and 8.9 mohm a square for its own grid checks.

Peak workload
~~~~~~~~~~~~~

The peak workload is the larger of back-to-back 8 KB messages with edits at every nesting level and memory BIST on all 11 macros at once. The bench run ``+test=peak`` holds both, the four messages of the ``peak`` case first and then BIST, started through the test access port, and it prints a pair of marks for each part. The sign-off power check averages between the run's peak marks, which must stand on the part that draws more. ``make power-peak`` measures each part with the sign-off power check and fails when they do not.

.. list-table:: Parts of the peak run on the routed block of the first full sign-off run (TT, estimate)
   :header-rows: 1

   * - Part
     - Cells (mW)
     - Macros (mW)
     - Total (mW)
   * - back-to-back traffic
     - 13.0
     - 60.8
     - 73.8
   * - BIST on all 11 macros
     - 10.2
     - 60.7
     - 70.9

The power check adds the stated power of every macro at one access a cycle in both parts, on top of what the fakeram Liberty views give, so the cells decide, and traffic is the peak. The limit is 2.4% at this peak, which is 3% at 1.25 times that peak. The power and supply note gives the power of each workload, the bump currents, the straps against the bump map and the drop.

Speed grade 1100
----------------

A faster derivative of the chip takes a second speed grade of the same engine, ``jihlava_psr_1100``, signed off at 1.1 GHz (0.909 ns) at SS, with hold also at FF, in the same slot as the 1.0 GHz block: the same outline and die area, the same pin places, bump map and strap plan, so that the top level changes nothing. It has release 1.4's function (``ERROR_COUNT`` saturates), judged by the same bench, and it is a new tape-out with spare cells of its own. Its limits are the 1.0 GHz block's with ``clk_core`` at 0.909 ns, a setup uncertainty of 27.3 ps (3% of the period), the port-register window at 45.45 ps (5% of the period), the macro power at 1.1 GHz (4.4, 3.3, 1.65 and 1.65 mW at one access a cycle) and the same port delays in ps.

Two products apart
~~~~~~~~~~~~~~~~~~

Release 1.4 is release 1.3's masks changed in metal, so the 1.0 GHz product stays exactly as released: every file that builds release 1.3's block and the ECO on it (RTL, ``design.json``, the SDC, the flow's hooks and settings, the ECO's scripts and patches, the sign-off configurations and the Makefile's rules) stays as it was at release 1.4's build commit. ``make base-inputs`` holds them to the digests of that commit (``signoff/release-1.4-inputs.sha256``, generated by ``scripts/base_inputs.py --write``), and ``make base-inputs-fault`` shows it failing on a changed clock period, an added hook and a changed ECO setting. Both run in ``make signoff`` and in CI.

The grade has its own files, in ``grade1100/``, and its own build folder, ``build/grade1100``:

- its design file (``grade1100/design.json``: ``clk_core`` at 0.909 ns, the RTL from the laid-out copy),
- its func, shift and mbist constraints, with every period-derived value at the grade's period: the crossing bounds and the core reset's bound at 909 ps, and the scan ports' budget, a fifth of the period, at 182 ps. The port budgets stay in the shared ``constraints/interfaces.tcl``, since the neighbours do not get faster,
- its flow settings (``grade1100/flow/config.mk``, which takes release 1.3's and adds the grade's own) and the hooks that differ from release 1.3's, under the same names,
- its RTL patches (``grade1100/patches``), applied after release 1.4's ``eco/`` patches to a copy of ``rtl/``,
- its sign-off configuration (``signoff/jihlava_psr_1100.toml``), which includes the grade's locked limits,
- its stages and checks (``grade1100/grade.mk``, which the Makefile includes).

``scripts/grade_sources.sh`` lays the grade's sources out in ``build/grade1100/src`` in the project's own layout, with release 1.3's hooks, the grade's hooks over them, release 1.3's settings as ``base_config.mk`` under the grade's ``config.mk``, and the grade's SDC as ``constraints/``. The hooks read ``rtl/``, ``constraints/`` and ``flow/`` from the folder above ``FLOW_DIR``, so in the grade's flow they read the grade's files and never release 1.3's. The grade's stages carry their own content stamps over the laid-out sources. Its route stage is split at the global route, so that a lever is judged there and the detailed route starts from the saved global route.

The gap
~~~~~~~

The period loses 91 ps and the uncertainty gives back 2.7 ps. Release 1.3's routed block, timed against the grade's func constraints at SS on sign-off's extraction (run record "Speed grade 1100: the gap on the 1.0 GHz block"), has 239 failing endpoints, worst -53.4 ps:

- input ports: 45 endpoints, worst -53.4 ps, ``edit_valid`` to ``u_slot_control.balance[1]``, and ``m_axis_tready`` to the output stream's ``tkeep`` registers,
- clock-gate enables: 57, worst -53.3 ps,
- the edit matcher (``head_depth`` to ``parent_count``): 62, worst -50.6 ps,
- the slot registers at the top level: 9, worst -48.1 ps,
- the emit merger: 21, worst -31.6 ps; the parser loop: 45, worst -27.6 ps,
- SRAM inputs: none failing, worst +6.9 ps; output ports: none, worst +22.6 ps; the sizing accumulator: none, worst +70.7 ps.

On ``edit_valid`` to ``balance[1]``, 51 ps of the path go to the clock: the input delay counts from the mean arrival at SS, late (452 ps), while the capture register's clock arrives early (401 ps), through the 5% derates on the 424 ps tree and the register's place in the port window. That block was repaired to 30 ps of margin at 1.0 GHz only, so its repair never worked on these paths at the grade's period.

Levers
~~~~~~

The levers are taken in this order, each judged at placement and at the global route by the failing endpoints by group (``make grade-timing STAGE=place|cts|grt|final``, ``scripts/timing_groups.tcl``), the congestion report and the layout picture:

1. The grade's own flow: the same flow at the grade's period repairs every path to the grade's margin. With release 1.3's hooks and settings and only the grade's SDC, the first grade run (``g1``) left 20 failing endpoints at placement with ideal clocks (worst -68.2 ps, the clock island's ``gate_enable`` flop to ``edit_ready`` before any repair), and none at the tree step and the global route on the flow's estimates, where the worst were the parser's reads of the schema table (``u_mem10``): +10.5 ps and +7.0 ps.
2. Placement of the take and ``balance`` logic between its pin groups, and of the critical units' registers beside their SRAMs, with the macros where they are.
3. Threshold voltage: the flow's repair may use SLVT on the critical cone, within the 35% cap (release 1.3's block is 5.7% SLVT).
4. The clock tree: port registers within 35 ps of the mean, with a way to slow an early leaf, and SRAM clocks placed for their paths. Sign-off's window is 45.45 ps, and release 1.3's block read 45.66 ps on the early side.
5. An RTL change only where a path report shows that the levers above cannot close a path. A one-cycle recurrence (parser loop, sizing accumulator, ``parent_count``) stays one cycle: with ``PARSER_LANES = 1`` a length-delimited field takes two parser cycles, so one more register in the loop costs about 128 cycles of the 400. Lookahead logic or ``PARSER_LANES = 2`` keep the rate.

On the first grade run the paths read at the tree step and the global route showed two things for the tree step, both in the grade's own hooks:

- the schema table's clock buffer is a ``BUFx12`` in place of release 1.3's ``BUFx4`` (``grade1100/flow/cts_pre_grade.tcl``): its reads into the parser's masks were the worst group while the paths into it kept over 100 ps, and its ``BUFx4`` took 80 ps into the 25 fF clock pin,
- leaves of port registers more than 15 ps early get delay buffers, where release 1.3's step took those more than 25 ps early (``grade1100/flow/port_clocks.tcl``).

With both, the second grade run (``g2``) estimated the farthest port leaf at 32.3 ps at the tree step, and its flow's repair read +27.7 ps at the tree step and +24.5 ps at the global route, with no overflow. Its routed block passed every sign-off check but the record (no row yet): setup +11.0 ps, hold +14.2 ps at FF, the port window 43.16 ps at SS on ``u_emit.u_merger.chunk1_valid``, early, with no private clock cell on its path, and the worst hold endpoint ``u_mem05.u_ram/addr_in[0]``, driven from an RVT register through an RVT gate, under the 15 ps margin. The grade's ECO stage therefore has two more steps, each in a hook of its own (run ``g3``, the same detailed route):

- shared clock cells within three levels of the earliest port register go from LVT or SLVT to RVT, nearest the register first, where the earliest port register moves later and the latest stays within the port target or where it was (``grade1100/flow/eco_clock.tcl``). Three swaps took the earliest from -43.2 to -28.9 ps on the ECO's estimate;
- the hold step takes an SRAM's ``clk`` pin as a capture clock pin, so that an SRAM input that no data swap mends gets the SRAM's clock buffer in SLVT (``grade1100/flow/eco_hold.tcl``). The one swap took ``u_mem05``'s address from 14.2 to 18.1 ps and the worst hold to 15.0 ps.

The routed block of ``g3`` passed sign-off (run record "Speed grade 1100: the first grade blocks"): setup +11.1 ps, hold +15.0 ps at FF in every mode, the port window 28.9 ps at SS. A fresh build of the committed grade (``g4``, commit a813795, empty build folder) passed too, under the release bars as well: setup +12.9 ps, hold +15.0 ps, the port window 28.3 ps, and every one of the grade's own checks. How each lever of the list stands there:

- the grade's own flow did the most: the paths that failed by up to 53.4 ps on release 1.3's block were repaired at the grade's period, with 6.6% SLVT (lever 3 within it);
- placement (lever 2) was not changed: the input-port paths kept +22.6 ps at the global route and +32.2 ps on ``g2``'s routed block (``m_axis_tready`` to the output stream's ``tkeep`` registers), ``edit_valid`` to ``balance`` was no longer among the worst, and no group of registers beside an SRAM failed;
- the tree (lever 4) was not made shorter: its mean insertion at SS is 413 ps (424 ps on release 1.3's block). The port window came from the port-leaf threshold at the tree step and the ECO's slowing of shared clock cells, and the schema table's reads from its clock buffer;
- no RTL change (lever 5) was needed, so every recurrence stays one cycle and the interval stays at 345 cycles.

Hold
~~~~

Hold at FF keeps its 15 ps margin in func, shift and mbist. It is repaired before detailed routing, at the tree step and the global route, with the kit's hold buffers and the data inputs' 10 ps of extra margin, as in release 1.3's flow, so that threshold swaps after routing are enough. Cells added after routing stopped the whole-block router with DRT-1231 on four passes, so they are the last resort, on their nets alone, in the ECO stage's check-and-route rounds.

Spares
~~~~~~

The grade's spare groups follow release 1.3's plan, with one change that release 1.4's ECO showed: a second ``NOR3x1`` in place of one of the two ``AND4x1`` (``grade1100/flow/spares.json``). The registers have ``QN`` only, so a decode of their bits starts with NOR and OR gates, and the single ``NOR3x1`` of each group bound release 1.4's mapping. The spare check and its bad inputs run on the grade with its own plan.

Drop-in
~~~~~~~

``make grade-drop-in`` compares the grade's abstract with the 1.0 GHz block's: the macro's name, size and origin, every pin's name, direction, use, layer and rectangle, and the M8 and M9 straps. ``make grade-drop-in-fault`` shows it failing on a copy with ``edit_valid`` moved by 0.144 um. Both run in ``make signoff``.
