Jihlava-PSR design review
=========================

The plan was reviewed against the requirements before design work, and reviewed again after the specification was drafted, by working concrete cases through it step by step. Each row is a fault that a failing case showed, with its severity, the fix that the plan and the specification adopted, and the bench run or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - With the root gate stopped and the beat FIFO empty, ``s_axis_tready`` stayed high from a gated flop. A beat offered at wake was taken on the first two edges before ingress saw a clock, so two beats were lost, and edit words the same way.
     - Both readies are driven from the ungated island and are high only while the gated clock runs and the core is out of reset. The gate stays open while any input valid is high, and the wake-up of up to 3 cycles is in the cycle budget.
     - ``+test=wake`` (message and packet offered in each of the first cycles after idle), ``+test=idle``
   * - R2
     - serious
     - At power-up the enable flop reset to off, so the gated tree saw no edge during reset and the logic behind it kept its random state. ``s_axis_tready``, ``edit_ready`` and ``m_axis_tvalid`` were unknown after reset, and a local gate with a low enable had the same fault.
     - The enable flop resets to on and stays on in reset, and every local gate is enabled in reset. The 16-cycle minimum of ``rst_core_n`` covers the synchronizer, the enable latency and the deepest reset pipeline.
     - Four-state Icarus run, ``+test=resets``, and every run on the netlists from random and all-ones starts
   * - R3
     - serious
     - With ``trst_n`` low and ``tck`` stopped, a synchronously reset TAP kept a random instruction and BIST request, and could start BIST over live traffic.
     - The TAP controller, the instruction register and the BIST request flop reset asynchronously on ``trst_n`` and stay off the scan chains.
     - ``+test=resets`` (``trst_n`` pulsed with ``tck`` stopped, then the TAP state read)
   * - R4
     - serious
     - ``hresetn`` passed a two-stage synchronizer. A NONSEQ write in the first ``hclk`` cycle after release had its address phase taken while the slave was still in reset, and the write was lost.
     - ``hresetn`` is a synchronous reset of the ``hclk`` side, timed with the AHB-Lite budget.
     - ``+test=ahb``, ``+test=resets`` (write and read in the first ``hclk`` cycle after release)
   * - R5
     - serious
     - One edit table served both slots and the index entry had no room for the match result. The back half of message N read an edit after the packet of message N+1 had overwritten it, and encoded the wrong value and length.
     - Each slot has its own edit table. The matcher's action and edit number replace the path code in the index entry.
     - ``+test=edits`` (identical messages back to back with different packets, each packet before, with or after its message)
   * - R6
     - serious
     - The schema was read at {type, field number bits 3:0}, so fields 1 and 17 of one type shared an entry and one of them never matched. The entry could not hold the upper field number bits, so field 2\ :sup:`20` + 1 matched field 1.
     - Each type owns ``2**size_log2`` entries from its base in the shared table, with a link for colliding numbers. The entry holds the full 16-bit field number, and larger numbers are unknown.
     - ``+test=edits`` (a type with fields 1 to 20, sparse numbers on a link chain in a region that wraps past address 255, unknown fields 25, 41 and 65537 beside field 1)
   * - R7
     - serious
     - The path code named a (type, field) pair. In ``Request { Timestamp created = 1; Timestamp updated = 2; }`` a replace of ``updated.seconds`` also rewrote ``created.seconds``, and an edit of every element of a repeated parent grew a message to 18,054 bytes, past the 14-bit length.
     - An edit names the full chain of path codes with ordinals, so it addresses at most one field, and growth stays below 16 KB.
     - ``+test=edits`` (``created`` and ``updated`` edited alone, an 8 KB message grown to a new length over 8191 bytes)
   * - R8
     - serious
     - A message nested eight deep has fields at depths 0 to 8, but depth had 3 bits and the stack 8 entries. A field that ends at byte 8192 needs a 14-bit end offset.
     - Depth has 4 bits, the stack has 8 levels and a top-level end, sizing has 9 accumulators, and end offsets have 14 bits.
     - ``+test=malformed`` (an 8192-byte message 8 deep whose last field ends at byte 8192 passes, a ninth level is flagged), ``+test=edits`` and ``+test=peak`` (edits at depth 8)
   * - R9
     - serious
     - With a serial front half, 128 strings of 32 bytes took 256 parser cycles and then a 150-cycle walk, 406 cycles against 400. 2 KB of values took 288 edit words before the walk could start.
     - The matcher and sizing trail the parser as soon as the descriptors are in, and descriptors come before values in the packet.
     - ``+test=sustained`` (``FIGURE message_interval_cycles``, goal at most 400)
   * - R10
     - minor
     - ``fakeram7_64x256`` has no write mask, so writing each 64-bit edit word would clear the rest of its row.
     - Four edit words are collected and written as one 256-bit row.
     - ``+test=edits`` (values of every length from 0 to 128 bytes)
   * - R11
     - minor
     - The deck allows at most 2 um of width on M8 and M9, so a wide strap fails DRC.
     - Each bump lands on several straps of 2 um or less.
     - ``signoff`` drc
   * - R12
     - minor
     - Padded length prefixes, which some writers emit, overflowed the 3-bit header length, and a rewritten header could not find its tag length.
     - Header length has 4 bits. A rewritten header is encoded minimally from the descriptor, and an untouched header is copied as it stands.
     - ``+test=edits`` (padded tags and lengths up to a 10-byte header, untouched and on a parent whose length changes)
   * - R13
     - minor
     - A BIST start during traffic overwrote both slots while the back half was sending, and left the schema table overwritten.
     - BIST waits until both slots are empty and holds both readies low from the request. Its end clears ``CONTROL.run``, so software reloads the schema before traffic.
     - ``+test=mbist`` (request with a message in flight, traffic after the reload)
   * - R14
     - minor
     - A 17th edit, more than 2 KB of values or a missing packet had no outcome. Wire types 6 and 7, field number 0 and over-long varints were not listed, and groups were rejected although unknown groups must be copied.
     - The specification lists every malformed case: the message is flagged, its input is sent unchanged and no edit applies. A message waits for its packet. Groups are indexed as one span and followed with a depth counter.
     - ``+test=malformed`` (one message for each case, each followed by a good message with an edit, and a legal group)
   * - R15
     - minor
     - An ordinal edit on a packed repeated field could not match, because packed elements are not indexed.
     - An edit on a packed field addresses the whole field.
     - ``+test=edits`` (packed field replaced whole, cleared and appended)
   * - S1
     - serious
     - A set of an absent field under a repeated parent could not be placed. With ``a[0] = {c}`` and ``a[1] = {b = 5}``, one ordinal over ``a.b`` cannot say which ``a`` gets the new ``b``.
     - Two ordinals: the parent ordinal counts occurrences of the parent's path in message order, and the field ordinal counts the field inside that parent occurrence.
     - ``+test=edits`` (``a.b`` set with parent ordinal 0 appends into ``a[0]``, with parent ordinal 1 replaces ``b`` in ``a[1]``)
   * - S2
     - serious
     - Asynchronous assertion of ``rst_core_n`` reached synchronously reset flops and clock gate enables in the middle of a cycle, and a registered ready could take a beat at the reset edge.
     - Both edges of ``rst_core_n`` are synchronized on the ungated core clock, and the readies fall one cycle before the core reset takes effect.
     - ``+test=resets`` (core reset in mid-traffic, messages in flight resent), four-state Icarus run
   * - S3
     - serious
     - Overlapping edits had no defined result, for example two edits on one field, or an edit inside a message that another edit replaces.
     - On one field the higher edit number wins. An edit that rewrites or removes a message cancels every edit below it, appends included.
     - ``+test=edits`` (two edits on one field with replace, clear and set in different orders, replaced and removed messages with edits below them)
   * - S4
     - serious
     - Packing short segments into full beats broke the 8-cycle copy limit. With alternating 2-byte copied and encoded segments, a copied byte waited until 32 bytes had gathered.
     - The emit merger sends a partial beat before ``tlast`` rather than hold a copied byte past the limit, and ``m_axis_tkeep`` stays contiguous from byte 0.
     - ``+test=edits`` checks the bytes, ``tkeep`` and boundaries of alternating 2-byte segments. Its copy-limit phase holds beats that share one buffer read to 6 cycles apart (the 8-cycle limit less the 2-cycle path from read to port), over 33 partial beats that leave for the limit alone. A merger 1 or 2 cycles over the limit cannot be told from a legal design at the ports.
   * - S5
     - serious
     - A modulo by the type's size did not fit the parser loop of decode, schema lookup and next offset at 1 GHz.
     - The size is a power of two, so the lookup is ``base + (f & mask)``, and a colliding field is reached through the entry's link at one extra parser cycle each.
     - ``+test=edits`` (link chains of up to four entries, misses at the end of a chain)
   * - S6
     - minor
     - The 4-bit header length wrapped for padded headers, since a 6-byte tag with a 5-byte length makes 11 bytes.
     - Tag and length varints longer than 5 bytes are malformed, so a header is at most 10 bytes.
     - ``+test=malformed`` (6-byte tag and 6-byte length flagged), ``+test=edits`` (10-byte header passes)
   * - S7
     - serious
     - ``ERROR_COUNT`` wrapped at 2**32. Flagged 4 KB messages at their measured interval of 345 cycles at 1.0 GHz wrap it in about 25 minutes, short ones sooner, and a wrapped count then reads as few errors. The counter is read as a level, not as a rate.
     - ``ERROR_COUNT`` stops at 0xFFFF_FFFF. ``MESSAGE_COUNT`` and ``EDIT_COUNT`` keep wrapping, since software takes rates from their differences. Release 1.4 makes the change on release 1.3's spare cells, in metal only.
     - The saturation bench (``make saturation``): both counters preset next to their top, then flagged messages; ``ERROR_COUNT`` held at 0xFFFF_FFFF and ``MESSAGE_COUNT`` wrapped, on the RTL and on both netlists. It fails on release 1.3's RTL and block. The model's counter self-test.

Speed grade 1100 review
-----------------------

The plan for the speed grade 1100 was reviewed once after release 1.4, against the requirements, the plan, the grade's locked limits and the project as released. Each finding was checked against the project's files, and the plan's section "Speed grade 1100" carries each fix. No locked value of the grade's limits was found wrong. The last column names the run or check that shows the fix. Release 1.5's build, which will judge all five again on one build of every block, has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - serious
     - The gap was sized from the ECO's path (+32.5 ps). Release 1.3's block in rel14 read +34.9 ps on ``edit_valid`` to ``u_slot_control.balance[1]``; at 0.909 ns with the 450 ps input delay kept, that is about -53 ps, and setup into the SRAMs falls from 94.0 ps to about +6 ps. No lever aimed at port paths.
     - The gap lists input-port, output-port and SRAM-input paths with their budgets beside the internal loops; placement of the take and ``balance`` logic between its pin groups is a lever.
     - The gap by path group on release 1.3's block (run record "Speed grade 1100: the gap on the 1.0 GHz block": -53.4 ps on ``edit_valid`` to ``balance[1]``, SRAM inputs +6.9 ps); placed and routed timing of the grade at SS by path group (``make grade-timing``; run record "Speed grade 1100: the first grade blocks"), and sign-off's slack on the grade: +11.1 ps on run ``g3`` and +12.9 ps on ``g4``, a fresh build, with no RTL change
   * - G2
     - serious
     - Sign-off's port-register window is 5% of the period, 45.45 ps; the plan said 45.5, and rel14 reads 45.66 ps on ``idx0_wdata[33]`` (early side), with no clock cell left to slow and the swaps only making clock cells faster.
     - The window is 45.45 ps; the tree step aims at 35 ps and needs a way to slow an early leaf.
     - Sign-off's clocks check on the grade at every corner, and our clock-tree check at 45.45 ps (``make grade-clock-tree``): 28.9, 22.0 and 19.2 ps at SS, TT and FF on run ``g3``, 28.3, 21.8 and 19.1 ps on ``g4`` (43.16 ps on ``g2``, before the ECO slowed shared clock cells)
   * - G3
     - serious
     - Retiming the parser loop at ``PARSER_LANES = 1`` makes a length-delimited field three cycles: 384 of the 400 cycles for 128 fields, against 345 measured; the locked bench would fail the interval.
     - A one-cycle recurrence stays one cycle: lookahead logic, or ``PARSER_LANES = 2`` (341 cycles in trial synthesis).
     - The bench's sustained run on the grade (``make grade-function``, figure ``message_interval_cycles``): 345 cycles on run ``g3``, with no RTL change for the grade
   * - G4
     - serious
     - The fallback for hold was post-route buffers with changed-net routing, proven only on 23 pre-placed spares and 61 nets; whole-block reroutes after added cells stopped with DRT-1231 on four passes, and eco10 ended at -4.6 ps. The release sits at exactly +15.0 ps, and more SLVT and a new tree take hold slack away.
     - Hold is repaired before detailed routing with the kit's hold buffers and the data inputs' extra margin; after routing, swaps; added cells only as the last resort.
     - Sign-off's slack check on the grade, hold at FF in func, shift and mbist: +15.0 ps on runs ``g3`` and ``g4`` by threshold swaps alone, no cell added after routing
   * - G5
     - serious
     - The levers sat in files that also build release 1.3's block (``rtl/``, ``design.json``, constraints, flow settings and scripts). A change there changes the 1.0 GHz base, and ``frozen`` and the mask-layer check compare against the same rebuilt base, so they would not see it. Period-derived constraints (crossing bounds 1,000 ps, scan port budget 200 ps) would also stay at 1.0 GHz values in the grade.
     - The grade has its own design file, SDC, flow settings, sign-off configuration and build folder, with period-derived values at 909 and 182 ps; RTL changes are patches on a copy; the 1.0 GHz block's build inputs stay as at release 1.4.
     - ``make base-inputs`` (release 1.3's inputs held to commit 1846525) and ``make base-inputs-fault`` (a changed period, an added hook and a changed ECO setting, each caught), in ``make signoff`` and CI
