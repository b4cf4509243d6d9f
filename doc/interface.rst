Jihlava-PSR interface
=====================

Jihlava-PSR rewrites Protocol Buffers messages. A message enters on the input stream, the edit packet that belongs to it enters on the edit stream, and the rewritten message leaves on the output stream. Software loads the schema table and reads status over AHB-Lite. Memory BIST is started and read back through the test access port.

All multi-byte fields on the streams are little-endian: byte 0 of a beat is ``tdata[7:0]``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 1.0 GHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 400 MHz
   * - ``hresetn``
     - in
     - 1
     - hclk
     - AHB-Lite reset, active low, released on ``hclk``
   * - ``s_axis_tdata``
     - in
     - 256
     - clk_core
     - Input message bytes
   * - ``s_axis_tkeep``
     - in
     - 32
     - clk_core
     - Byte enables, read on the last beat only
   * - ``s_axis_tuser``
     - in
     - 4
     - clk_core
     - Message type, read on the first beat
   * - ``s_axis_tlast``
     - in
     - 1
     - clk_core
     - Last beat of a message
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk_core
     - Beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - clk_core
     - Beat accepted when high with ``s_axis_tvalid``
   * - ``edit_data``
     - in
     - 64
     - clk_core
     - Edit packet word
   * - ``edit_last``
     - in
     - 1
     - clk_core
     - Last word of an edit packet
   * - ``edit_valid``
     - in
     - 1
     - clk_core
     - Word valid
   * - ``edit_ready``
     - out
     - 1
     - clk_core
     - Word accepted when high with ``edit_valid``
   * - ``m_axis_tdata``
     - out
     - 256
     - clk_core
     - Output message bytes
   * - ``m_axis_tkeep``
     - out
     - 32
     - clk_core
     - Byte enables, contiguous from byte 0
   * - ``m_axis_tuser``
     - out
     - 5
     - clk_core
     - ``[3:0]`` message type, ``[4]`` error flag
   * - ``m_axis_tlast``
     - out
     - 1
     - clk_core
     - Last beat of a message
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk_core
     - Beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - clk_core
     - Beat taken when high with ``m_axis_tvalid``
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - in
     - 1
     - tck
     - Test access port; ``trst_n`` is asynchronous
   * - ``tdo``
     - out
     - 1
     - tck
     - Test data out, changes on the falling edge of ``tck``
   * - ``test_mode``
     - in
     - 1
     - static
     - Held high in scan test, low in function and BIST
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable
   * - ``scan_in[31:0]``, ``scan_out[31:0]``
     - in, out
     - 32
     - shift
     - Scan chain ends, stitched after synthesis

Drivers and loads
~~~~~~~~~~~~~~~~~

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 4 fF. These figures are used in the constraints of every mode.

Input stream
------------

A message is a sequence of beats ending with ``s_axis_tlast``. Every beat but the last carries 32 bytes. The last beat carries ``n`` bytes, where ``n - 1`` is the index of the highest set bit of ``s_axis_tkeep``, or no byte when ``s_axis_tkeep`` is zero. Holes in ``s_axis_tkeep`` are not checked. ``s_axis_tuser`` is read on the first beat and gives the message type (0 to 15), which selects the top-level entry of the schema table.

``s_axis_tready`` is high only when the core clock runs, the core is out of reset, ``CONTROL.run`` is set, no BIST is pending or running, and the ingress FIFO has room. A message longer than 8192 bytes is accepted to its last beat and flagged. Bytes past 8192 are dropped.

Edit stream
-----------

Each message takes exactly one edit packet, in order: the n-th packet belongs to the n-th message, and a message waits until its packet has arrived. A packet can arrive before, with or after its message. A packet is a sequence of 64-bit words ending with ``edit_last``.

.. list-table:: Edit packet layout
   :header-rows: 1

   * - Words
     - Content
   * - 1
     - Header: ``[4:0]`` edit count N, other bits zero
   * - 2N
     - Descriptors, two words each, in edit order
   * - rest
     - Values, in edit order, each padded with zero bytes to a multiple of 32 bytes

An empty packet is one header word with N = 0. Edit k has edit number k (0 to 15).

.. list-table:: Descriptor, first word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[1:0]``
     - op
     - 0 set, 1 clear, 2 replace, 3 reserved
   * - ``[5:2]``
     - path length
     - number of path codes, 1 to 9
   * - ``[8:6]``
     - wire type
     - wire type of the written field (0, 1, 2 or 5)
   * - ``[24:9]``
     - field number
     - field number of the written field, 1 to 65,535
   * - ``[36:25]``
     - value length
     - value bytes, 0 to 2048
   * - ``[44:37]``
     - parent ordinal
     - occurrence of the parent's path in the message, from 0
   * - ``[52:45]``
     - field ordinal
     - occurrence of the field inside that parent, from 0
   * - ``[60:53]``
     - path code 8
     - ninth path code, used when the path length is 9
   * - ``[63:61]``
     -
     - zero

The second word holds path codes 0 to 7, code k in bits ``[8k+7:8k]``. Code 0 names the top-level field. A path code is the schema table address of the field at that level.

Edit semantics
~~~~~~~~~~~~~~

An edit names the chain of path codes from the top level down to its field. The parent of the field is the enclosing message at path length minus one, or the whole message for a path of length 1. Ordinals count in message order over the original message. The parent ordinal counts every field whose path chain equals the edit's chain without its last code, and is ignored for a path of length 1. The field ordinal counts fields whose chain equals the edit's whole chain inside that one parent occurrence. A packed repeated field is one field.

- replace: the addressed field is rewritten with the edit's value. Nothing happens when it is absent.
- clear: the addressed field is removed. Nothing happens when it is absent.
- set: as replace when the field is present. When it is absent and the parent occurrence exists, one new field is appended at the end of that parent's body. Nothing happens when the parent occurrence is absent.

A rewritten or appended field is encoded as a minimal tag built from the descriptor's field number and wire type, then, for wire type 2, a minimal varint of the value length, then the value bytes. For wire types 0, 1 and 5 the value bytes are the encoded varint or fixed value, written as given.

Conflicts are resolved as follows.

- Two edits that address the same field (same chain and ordinals): the higher edit number wins, and the others have no effect. This holds for appends as well.
- An edit that rewrites or removes a message field cancels every edit below it, appends included. The field's new length is its value length.
- Two appends into one parent occurrence are appended in edit number order.

Every message whose body length changes gets a new length prefix: its tag bytes are copied as they stand and the new length is encoded as a minimal varint. A header whose length does not change is copied as it stands, minimal or not. Untouched fields, unknown fields included, are copied byte for byte.

Output stream
-------------

The output message is sent as beats of up to 32 bytes. ``m_axis_tkeep`` is contiguous from byte 0. A beat before the last can be partial: the emit merger sends a partial beat rather than hold a copied byte for more than 8 cycles after its buffer read. A message of zero bytes is one beat with ``m_axis_tkeep`` zero and ``m_axis_tlast`` high. ``m_axis_tuser[3:0]`` repeats the input message type and ``m_axis_tuser[4]`` the error flag on every beat of the message. Messages leave in arrival order.

Malformed input and edit errors
-------------------------------

A flagged message is sent with ``m_axis_tuser[4]`` high, carrying its first min(length, 8192) input bytes unchanged, and no edit is applied. ``ERROR_COUNT`` counts flagged messages and, from release 1.4, stops at 0xFFFF_FFFF (release 1.3 wraps it). It is read as a level, and a count that wrapped would read as few errors. ``MESSAGE_COUNT`` and ``EDIT_COUNT`` wrap at 2**32, since software takes rates from their differences. ``EDIT_COUNT`` counts the edits that changed a message: an edit overridden by a later one, cancelled under a rewritten or removed message, or aimed at an absent field or parent is not counted. The message is flagged when:

- a varint is truncated by the end of its enclosing field or of the message,
- a tag or length varint is longer than 5 bytes, or a varint value longer than 10 bytes,
- a length runs past its parent's end or past the message's end,
- a field number is 0, or a wire type is 6 or 7,
- a message field would open a ninth nesting level (depth 9),
- the message holds more than 256 fields, counting appended fields,
- the message is longer than 8192 bytes,
- its edit packet has more than 16 edits, more than 2048 bytes of padded values, a reserved op, a path length of 0 or over 9, or a word count that does not match its header (capture then drops words up to ``edit_last``).

Groups (wire types 3 and 4) are legal: a start-group field is indexed as one unknown field whose span runs to its matching end-group tag, and neither it nor its contents can be edited. The matching end-group tag is found by counting nested start and end tags, and its field number is not checked. A stray end-group tag, or a group that its parent's end cuts, is malformed. A fixed32 or fixed64 body cut by its parent's end is malformed as a length past the parent's end.

Schema table
------------

The schema table has 256 entries of 32 bits. Message type t owns ``2**TYPE_t.size_log2`` entries from ``TYPE_t.base``. A field of type t with number f is looked up at ``base + (f & (2**size_log2 - 1))``, taken modulo 256. When the entry is valid and holds f, the field is known and its path code is that address. When it holds another field number and its link is not zero, the lookup follows the link, two extra parser cycles each. A field that is not found within 255 links, whose entry on the way is not valid, or whose number is above 65,535, is unknown.

.. list-table:: Schema entry
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[0]``
     - valid
     -
   * - ``[16:1]``
     - field number
     - full field number for the hit check
   * - ``[19:17]``
     - kind
     - 0 scalar, 1 string or bytes, 2 message, 3 packed repeated
   * - ``[23:20]``
     - child type
     - message type of the field, when kind is message
   * - ``[31:24]``
     - link
     - address of the next entry to try, 0 for none

The parser descends into a field only when its entry is of kind message and its wire type is 2. Every other field is indexed as one span and copied or rewritten whole.

AHB-Lite registers
------------------

Only 32-bit accesses are accepted: ``ahb_hsize`` other than 2 gets an ERROR response. Address bits ``[1:0]`` are ignored. Reads of unmapped addresses return 0 and writes to them are ignored. ID and STATUS are held in the ``hclk`` domain and answer with no wait state. Every other register lives in the core domain and is reached through a handshake, with wait states. While the core is in reset, an access to a core-domain register gets an ERROR response, and a write to it has no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5053_5201
     - block identifier
   * - 0x004
     - STATUS
     - RO
     - see fields
     - ``[0]`` core in reset, ``[1]`` core idle, ``[2]`` BIST busy, ``[3]`` BIST done, ``[4]`` any BIST fail, ``[5]`` run
   * - 0x008
     - CONTROL
     - RW
     - 0
     - ``[0]`` run: messages are accepted only when set. Cleared when BIST ends.
   * - 0x00C
     - BIST_PASS
     - RO
     - 0
     - ``[10:0]`` macro k ran March C- without a miscompare
   * - 0x010
     - BIST_FAIL
     - RO
     - 0
     - ``[10:0]`` macro k had a miscompare
   * - 0x014
     - MESSAGE_COUNT
     - RO
     - 0
     - messages sent, wraps at 2**32
   * - 0x018
     - ERROR_COUNT
     - RO
     - 0
     - flagged messages sent, stops at 0xFFFF_FFFF
   * - 0x01C
     - EDIT_COUNT
     - RO
     - 0
     - edits applied, wraps at 2**32
   * - 0x040 + 4t
     - TYPE_t (t = 0 to 15)
     - RW
     - 0
     - ``[7:0]`` base, ``[11:8]`` size_log2 (0 to 8)
   * - 0x400 + 4a
     - SCHEMA_a (a = 0 to 255)
     - RW
     - none
     - schema entry at address a

BIST_PASS and BIST_FAIL are cleared when a BIST request is taken. STATUS bits are synchronized from the core domain and lag it by up to three ``hclk`` cycles. STATUS[0] rises within three ``hclk`` cycles of the core reset and falls within three ``hclk`` cycles of its end, and a core-register access gets ERROR while it is set. A core-register access in the first six ``hclk`` cycles after ``hresetn`` rises is served with extra wait states, so that an acknowledge left from before the reset is not taken for its own. Writes to read-only registers have no effect, and undefined bits read as 0.

Macro numbers are used by BIST_PASS, BIST_FAIL and the TAP's BIST status register.

.. list-table::
   :header-rows: 1

   * - Macro
     - Use
     - Master
   * - 0, 1
     - slot 0 message buffer, bytes 0 to 15 and 16 to 31 of a row
     - ``fakeram_256x128``
   * - 2, 3
     - slot 1 message buffer, bytes 0 to 15 and 16 to 31 of a row
     - ``fakeram_256x128``
   * - 4, 5
     - slot 0 field index, even and odd entries
     - ``fakeram7_128x64``
   * - 6, 7
     - slot 1 field index, even and odd entries
     - ``fakeram7_128x64``
   * - 8, 9
     - slot 0 and slot 1 patch values
     - ``fakeram7_64x256``
   * - 10
     - schema table
     - ``fakeram7_256x32``

Schema load against parser lookups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A schema write from AHB-Lite wins the table's port, and a parser lookup in that cycle waits one cycle and then reads the written content. A message parsed while the table is being loaded can see any mix of old and new entries, so software loads the table with ``CONTROL.run`` clear and the engine idle, then sets ``run``. Schema reads from AHB-Lite take the port the same way.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Test-Logic-Reset loads IDCODE. ``trst_n`` resets the controller, the instruction register and the BIST start control asynchronously, with ``tck`` running or stopped.

.. list-table::
   :header-rows: 1

   * - IR
     - Instruction
     - Data register
   * - 0x1
     - IDCODE
     - 32 bits, 0x0505_2001
   * - 0x8
     - BIST_START
     - 1 bit. Update-DR with 1 requests a BIST run.
   * - 0x9
     - BIST_STATUS
     - 24 bits: ``[10:0]`` pass, ``[21:11]`` fail, ``[22]`` done, ``[23]`` busy
   * - 0xF
     - BYPASS
     - 1 bit
   * - others
     - BYPASS
     - 1 bit

The captured value of IR is 0b0001. BIST_STATUS is captured in Capture-DR from values synchronized into the ``tck`` domain, which are stable while BIST is not running.

Memory BIST
-----------

A BIST request reaches the core within 8 core cycles of the TAP's Update-DR. From then on no new message and no new edit packet is taken: a ready output stays high only to finish a message or packet whose first word was already taken, or to take the edit packet of a message already taken, or the message of a packet already taken. BIST waits until both slots are empty, so that no message is lost, and then runs March C- on all 11 macros at once, on the core clock, with all-zero and all-one data backgrounds, and ends with done set and busy clear. The run takes at most 10 x 256 + 16 core cycles. STATUS.busy and the TAP's busy bit are high while a request is pending or BIST runs, and the results clear when the request is taken. A macro passes when it saw no miscompare. BIST overwrites the schema table, so its end clears ``CONTROL.run``, and software reloads the table before setting ``run`` again. A BIST request during BIST is ignored.

Clocks and power
----------------

The three clocks are asynchronous to each other. When no message or edit word is offered or in flight, no AHB-Lite access is waiting and BIST is idle, the root clock gate stops the core clock tree. It restarts within 3 core cycles when a valid input rises, and ``s_axis_tready`` and ``edit_ready`` stay low until it runs, so no word is lost.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect alone
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles
     - Core domain to its reset state: both slots emptied, edit tables, CONTROL, TYPE, counters and BIST results cleared, BIST and a pending BIST request dropped. The ready outputs and ``m_axis_tvalid`` are low from the sixth core edge after ``rst_core_n`` falls. Both edges are synchronized on the ungated core clock. The ready outputs fall in the cycle before the core reset takes effect, so no word is taken by logic that is entering reset. A message being sent stops without ``m_axis_tlast``. The schema table keeps its content. AHB-Lite accesses to core-domain registers get ERROR.
   * - ``hresetn``
     - 2 ``hclk`` cycles
     - AHB-Lite side to its reset state. An access whose address phase was taken before the reset may or may not complete in the core. The core and the TAP are not affected.
   * - ``trst_n``
     - 20 ns
     - TAP to Test-Logic-Reset, IR to IDCODE, BIST request cleared. A request that the core has already taken runs once, and a BIST already running finishes, with its results readable.

Every reset is active low. The port accepts no transfer while the logic behind it is in reset: ``s_axis_tready`` and ``edit_ready`` are low while the core is in reset, and an AHB-Lite transfer in the first ``hclk`` cycle after ``hresetn`` rises is served.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AHB schema write and parser lookup in one cycle
     - The write goes first and the lookup reads one cycle later.
   * - AHB access to a core register during core reset
     - ERROR response, no effect.
   * - BIST request during traffic
     - Messages and packets already started are finished, nothing new is taken, the slots drain, then BIST runs.
   * - BIST request from the TAP and ``CONTROL.run`` write in one window
     - Order is free. Software reads STATUS after BIST and sets ``run`` again.
   * - Two edits on one field
     - The higher edit number wins.
   * - An edit inside a field that another edit rewrites or removes
     - No effect.
