Lumut-FH interface
==================

The slice takes MoldUDP64 packets on an AXI4-Stream input, keeps a table of live orders, and sends one 192-bit event
for each change to the table on a valid/ready output. Software configures it and reads its counters over AHB-Lite.
This page gives what you see at the ports and registers, in enough detail to write a testbench against it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.171875 GHz (853.333 ps)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously
   * - ``s_axis_tdata``
     - in
     - 128
     - core
     - Packet bytes, byte 0 of a beat in bits 7:0
   * - ``s_axis_tkeep``
     - in
     - 16
     - core
     - Byte enables, contiguous from bit 0
   * - ``s_axis_tlast``
     - in
     - 1
     - core
     - Last beat of a packet
   * - ``s_axis_tvalid``
     - in
     - 1
     - core
     - Beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - core
     - Beat accepted when high together with ``s_axis_tvalid``
   * - ``evt_data``
     - out
     - 192
     - core
     - Event word, the event queue's entry under its read pointer through a multiplexer; it changes only after a
       ``core_clk`` edge
   * - ``evt_valid``
     - out
     - 1
     - core
     - Event valid
   * - ``evt_ready``
     - in
     - 1
     - core
     - Event accepted when high together with ``evt_valid``
   * - ``ahb_hclk``
     - in
     - 1
     -
     - Fabric clock, 500 MHz, asynchronous to ``core_clk``
   * - ``ahb_hresetn``
     - in
     - 1
     - fabric
     - Fabric reset, active low, asserted and released synchronously to ``ahb_hclk``
   * - ``ahb_hsel`` ... ``ahb_hwdata``
     - in
     -
     - fabric
     - AHB-Lite slave inputs (``haddr`` is 16 bits)
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - out
     -
     - fabric
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - Scan shift enable and test mode, both low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - shift
     - Scan chains 0 to 14 on ``core_clk``, chain 15 on ``ahb_hclk``

``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` are accepted and ignored.

Ingress
-------

Each packet is one MoldUDP64 packet, from the first byte of its header to the last byte of its last message, sent as
beats of 16 bytes. Every beat but the last carries 16 bytes (``s_axis_tkeep`` all ones). The last beat has
``s_axis_tlast`` set and its bytes in the low lanes. Byte 0 of the packet is in ``s_axis_tdata[7:0]`` of the first
beat. The slice never looks at bytes whose ``s_axis_tkeep`` bit is low.

The header is 20 bytes: session (10 bytes), sequence number of the first message (8 bytes, big-endian) and message
count (2 bytes, big-endian). A message count of 0xFFFF marks the end of a session and counts as zero.

The ingress keeps an expected sequence number and handles each packet in this order:

1. A packet that ends inside its header is dropped and counted in ``MSG_TRUNCATED``.
2. If ``CTRL.SESSION_CHECK`` is set and the session differs from ``SESSION_HI``, ``SESSION_MID`` and ``SESSION_LO``,
   the packet is dropped and counted in ``PKT_SESSION``.
3. If the expected sequence is not yet set (after a core reset), the packet is accepted and sets it.
4. A sequence number equal to the expected one is accepted. A greater one is accepted and counted in ``PKT_GAP``.
   A smaller one means an old or duplicate packet, which is dropped and counted in ``PKT_DUPLICATE``.

An accepted packet is counted in ``PKT_ACCEPTED`` and sets the expected sequence to its sequence number plus its
message count, modulo 2\ :sup:`64`. Sequence numbers are compared as unsigned 64-bit numbers. The count only moves
the expected sequence, and every message up to the end of an accepted packet is parsed, whatever the count says. A
dropped packet changes nothing else, and none of its messages are counted.

After a core reset the ingress discards every beat up to and including the first beat with ``s_axis_tlast`` set,
and parses the beat after it as a header. Because the MAC can be in the middle of a packet when the reset comes, the
first packet after a core reset is always lost, even if it started cleanly. Its loss shows as a gap in the next
packet only if the expected sequence was already set, which it is not after a reset, so no counter records it.

Messages
--------

Each message is a 2-byte big-endian length followed by that many body bytes. The first body byte is the message type.
The slice handles the eight types below, at the offsets of the TotalView-ITCH 5.0 layouts (offsets count from the
type byte, all fields big-endian).

.. list-table::
   :header-rows: 1

   * - Type
     - Length
     - Fields used (offset, bytes)
     - Operation
   * - ``A`` add
     - 36
     - locate (1, 2), reference (11, 8), side (19, 1), shares (20, 4), price (32, 4)
     - insert if subscribed
   * - ``F`` add with attribution
     - 40
     - as ``A``
     - insert if subscribed
   * - ``E`` executed
     - 31
     - reference (11, 8), shares (19, 4)
     - reduce
   * - ``C`` executed with price
     - 36
     - reference (11, 8), shares (19, 4)
     - reduce
   * - ``X`` cancel
     - 23
     - reference (11, 8), shares (19, 4)
     - reduce
   * - ``D`` delete
     - 19
     - reference (11, 8)
     - remove
   * - ``U`` replace
     - 35
     - reference (11, 8), new reference (19, 8), shares (27, 4), price (31, 4)
     - remove, then insert
   * - ``P`` trade
     - 44
     - locate (1, 2), reference (11, 8), side (19, 1), shares (20, 4), price (32, 4)
     - event if subscribed

The side byte is a sell when it is ``S`` (0x53) and a buy otherwise. The message's stock locate is the instrument.

A message is skipped, with no effect on the table, in these cases, each counted once:

.. list-table::
   :header-rows: 1

   * - Case
     - Counter
   * - The message, or its 2-byte length, runs past the end of the packet
     - ``MSG_TRUNCATED``
   * - Length zero, or a type not in the table
     - ``MSG_UNKNOWN``
   * - A handled type whose length differs from the table
     - ``MSG_BAD_LENGTH``
   * - A type other than ``P`` whose reference (or, for ``U``, either reference) has any of bits 63:58 set
     - ``REF_REJECTED``

When several apply, only the first in the table is counted. Every other handled message is counted in
``MSG_HANDLED`` and goes to the book builder. Skipped messages of any length are passed over by their length, and
the next message is parsed normally. A run of short messages can hold ``s_axis_tready`` low while the framer works
through them, since it takes one message a cycle.

Order table
-----------

The table is keyed by the low 58 bits of the reference. With ``BANKS`` banks of 256 sets of two ways, the key maps to

* bank = key mod ``BANKS``
* set = (key / ``BANKS``) mod 256

``BANKS`` is 20 in this build (``BUILD`` register). Live orders whose keys all lie within any window of 512 x
``BANKS`` consecutive keys always fit, because each set then receives at most two of them. A third live key in one
set does not fit: its add is dropped and counted in ``ADD_TABLE_FULL``.

Messages change the table in the order in which they arrive, and each one sees the result of every earlier one,
however closely they follow each other.

.. list-table::
   :header-rows: 1

   * - Message
     - Effect
     - Event
   * - ``A``, ``F``
     - Looks up the locate in the subscription table. If subscribed, and the key is not in the table, and its set has
       a free way, the order is inserted with its instrument, side, price and shares, in the lowest free way.
     - add
   * - ``E``, ``C``, ``X``
     - Reduces the order's open shares by the message's shares, and by at most the open shares. An order that
       reaches zero open shares is removed.
     - execute (``E``, ``C``), cancel (``X``)
   * - ``D``
     - Removes the order.
     - delete
   * - ``U``
     - Removes the order under the old key, then inserts the new key with the old order's instrument and side and the
       message's price and shares. The new order is not checked against the subscription table.
     - delete, then add
   * - ``P``
     - Looks up the locate in the subscription table. The order table is not touched.
     - trade, if subscribed

A message that cannot act emits no event and is counted once:

.. list-table::
   :header-rows: 1

   * - Case
     - Counter
   * - ``A``, ``F`` or ``P`` whose locate is not subscribed, or is 4,096 or more (filtered without a subscription
       lookup, so no ECC counter moves)
     - ``FILTERED``
   * - ``A``, ``F``, or the insert of ``U``, whose key is already in the table
     - ``ADD_DUPLICATE``
   * - ``A``, ``F``, or the insert of ``U``, whose set is full
     - ``ADD_TABLE_FULL``
   * - ``E``, ``C``, ``X``, ``D``, or the removal of ``U``, whose key is not in the table
     - ``UPDATE_UNKNOWN``

When several of these apply, only the first in the table is counted. When the removal of a ``U`` finds no order,
its insert is dropped too, without a further count. When the removal succeeds and the insert fails, the delete event
is still sent. The old and new keys of a ``U`` may fall in the same set, and may be the same key, which gives a
delete and then an add of that key.

An add with zero shares is inserted like any other. An execute or cancel of an order with zero open shares removes
it and sends its event with shares and open shares both zero. A reduction by zero shares of an order with open shares
sends its event and leaves the order as it was.

Events
------

Every event is one word on ``evt_data``, sent in message order, with the ``U`` delete before the ``U`` add.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Content
   * - 191:184
     - type
     - The ITCH type of the message (``A``, ``F``, ``E``, ``C``, ``X``, ``D``, ``U``, ``P``)
   * - 183:180
     - action
     - 1 add, 2 execute, 3 cancel, 4 delete, 5 trade
   * - 179
     - side
     - 1 for a sell
   * - 178:176
     - zero
     -
   * - 175:160
     - locate
     - Instrument (for updates, the order's, zero-extended from 12 bits)
   * - 159:96
     - reference
     - The key, zero-extended; for ``P`` the message's 64-bit reference
   * - 95:64
     - price
     - The order's price; for add and trade, the message's
   * - 63:32
     - shares
     - Shares added, executed, cancelled, removed by a delete, or traded
   * - 31:0
     - open shares
     - The order's open shares after the change (zero after a delete and for a trade)

For a delete (``D`` or the removal of ``U``), shares is the open shares that were removed. For a reduction, shares
is the amount actually taken off, so an execution larger than the open shares reports the open shares and removes
the order with open shares zero.

``evt_valid`` stays high with the same word until ``evt_ready`` takes it. While ``evt_ready`` is low the event queue
(eight events) fills, then the book builder stops, then the message queue (eight messages) fills, and then
``s_axis_tready`` falls. No event is lost or reordered by backpressure.

Latency
-------

With both queues empty, ``evt_ready`` high and the framer idle, each handled message follows fixed latencies, counted
in core cycles. Call ``c`` the cycle in which the beat that carries the message's last byte is accepted. The framer
is idle when no other message ends in the beats that carry this one. It finds one message end a cycle, so k short
unhandled messages ahead of a handled one put its event at ``c' + 15 + k``, where ``c'`` is the cycle in which its
beat would have been accepted had the framer not held ``s_axis_tready`` low for them.

.. list-table::
   :header-rows: 1

   * - Point
     - Cycle
   * - Message in the parsed-message register (front-end latency 9)
     - ``c + 9``
   * - Event in the event register (lookup latency 5)
     - ``c + 14``
   * - Event on ``evt_data`` with ``evt_valid`` high (back-end latency 1)
     - ``c + 15``

The lookup latency is measured at the ports as the cycle of the event on ``evt_data`` less ``c``, less 9, less 1. It
is five cycles for every bank and must not exceed seven. The insert of a ``U`` follows its removal by one cycle
unless it waits for a bank or for room in the event queue, and ``BANK_STALLS`` counts its bank wait like any other.

The book builder takes one message a cycle while updates hit different banks, or the same set of one bank. When a
message would read a bank in the cycle in which an older update writes another set of that bank, it waits one cycle
in the message queue, and ``BANK_STALLS`` counts that cycle. A run of updates to one order never waits.

Registers
---------

The AHB-Lite slave decodes ``haddr[15:0]``. Every register is 32 bits wide and must be accessed as a word
(``hsize`` = 2, ``haddr[1:0]`` = 0). Any other size or alignment, and any address not in the table, gets an ERROR
response and has no effect. Writes to read-only registers are ignored and get OKAY. IDLE and BUSY transfers get a
zero-wait OKAY. Every other transfer crosses into the core domain and is held with ``hreadyout`` low until the core
has performed it. At the specified clocks such a transfer takes five to eight wait states, and a ``SUB_CMD`` write
that starts a table command up to ten. The upper figures allow one more cycle in each synchronizer and the crossing
wires at their bound of one core period. ``ahb_hclk`` may run at any frequency up to 500 MHz, and a slower clock
never adds wait states.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ``ID``
     - RO
     - 0x4C464801
     - Block identifier
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - Bit 0 ``SESSION_CHECK``
   * - 0x0008
     - ``BUILD``
     - RO
     - 0x00080814
     - Bits 7:0 ``BANKS``, 15:8 message queue depth, 23:16 event queue depth
   * - 0x0010
     - ``SESSION_HI``
     - RW
     - 0
     - Session bytes 0 and 1 in bits 15:8 and 7:0
   * - 0x0014
     - ``SESSION_MID``
     - RW
     - 0
     - Session bytes 2 to 5, byte 2 in bits 31:24
   * - 0x0018
     - ``SESSION_LO``
     - RW
     - 0
     - Session bytes 6 to 9, byte 6 in bits 31:24
   * - 0x0020
     - ``SEQ_LO``
     - RO
     - 0
     - Expected sequence, bits 31:0. Reading it copies bits 63:32 into ``SEQ_HI``.
   * - 0x0024
     - ``SEQ_HI``
     - RO
     - 0
     - Bits 63:32 of the expected sequence as of the last ``SEQ_LO`` read
   * - 0x0030
     - ``SUB_INDEX``
     - RW
     - 0
     - Bits 11:0, the instrument for ``SUB_CMD``
   * - 0x0034
     - ``SUB_DATA``
     - RW
     - 0
     - Subscription entry, written by a read command
   * - 0x0038
     - ``SUB_CHECK``
     - RW
     - 0
     - Bits 6:0, check bits, written by a read command
   * - 0x003C
     - ``SUB_CMD``
     - WO
     - 0
     - 1 write ``SUB_DATA`` with computed check bits, 2 read raw data and check bits, 3 write ``SUB_DATA`` with
       ``SUB_CHECK`` as given. Other values do nothing. Reads as zero.
   * - 0x0100 to 0x0144
     - counters
     - RW
     - 0
     - See below. A write of any value clears the counter.

Bits that the table does not name (``CTRL`` 31:1, ``SESSION_HI`` 31:16, ``SUB_INDEX`` 31:12 and ``SUB_CHECK`` 31:7)
read as zero, and writes to them are ignored.

A write to ``CTRL`` or to a session register can meet the header check of a packet. That packet sees the old or the
new value, and which one is free. Every packet whose first beat is accepted after the transfer has ended sees the
new value.

A subscription entry is 32 bits, of which bit 0 is the subscribed flag. Bits 31:1 are stored for software and read
back, and the hardware does not use them. A ``SUB_CMD`` write finishes its transfer only when the table access is
done, so the next transfer sees its result.

.. list-table::
   :header-rows: 1

   * - Address
     - Counter
     - Counts
   * - 0x0100
     - ``PKT_ACCEPTED``
     - Packets accepted
   * - 0x0104
     - ``PKT_GAP``
     - Accepted packets that skipped ahead of the expected sequence
   * - 0x0108
     - ``PKT_DUPLICATE``
     - Packets dropped as old or duplicate
   * - 0x010C
     - ``PKT_SESSION``
     - Packets dropped for their session
   * - 0x0110
     - ``MSG_HANDLED``
     - Messages passed to the book builder
   * - 0x0114
     - ``MSG_UNKNOWN``
     - Messages of length zero or of an unhandled type
   * - 0x0118
     - ``MSG_BAD_LENGTH``
     - Handled types with a wrong length
   * - 0x011C
     - ``MSG_TRUNCATED``
     - Messages and headers cut off by the end of the packet
   * - 0x0120
     - ``REF_REJECTED``
     - References with bits 63:58 set
   * - 0x0124
     - ``FILTERED``
     - Adds and trades not subscribed
   * - 0x0128
     - ``ADD_DUPLICATE``
     - Inserts of a key already present
   * - 0x012C
     - ``ADD_TABLE_FULL``
     - Inserts into a full set
   * - 0x0130
     - ``UPDATE_UNKNOWN``
     - Updates of a key not present
   * - 0x0134
     - ``EVENTS``
     - Events taken by ``evt_ready``
   * - 0x0138
     - ``ECC_CORRECTED``
     - Subscription lookups that corrected one bit
   * - 0x013C
     - ``ECC_UNCORRECTABLE``
     - Subscription lookups that found two bits in error
   * - 0x0140
     - ``BANK_STALLS``
     - Cycles in which the message queue head waited for a bank
   * - 0x0144
     - ``INGRESS_STALLS``
     - Cycles with ``s_axis_tvalid`` high and ``s_axis_tready`` low, from the cycle before ``s_axis_tready`` rises
       at the end of the initialization sweep

Counters are 32 bits and wrap. A read and an increment in the same cycle return the old or the new value, and the
order is free. A clear and an increment in the same cycle leave zero.

Subscription check bits
-----------------------

A stored subscription word is 39 bits: the entry in bits 31:0 and seven check bits in bits 38:32. The code is an
extended Hamming code. Number the positions of a 38-bit Hamming word from 1 and give data bit ``j`` the ``j``-th
position, counting from zero, among 3, 5, 6, 7, 9, 10 and so on, which skips the powers of two. Check bit ``i``
(``i`` from 0 to 5) is the XOR of the data bits whose position has bit ``i`` set. Check bit 6 is the XOR of all data
bits and check bits 0 to 5. An all-zero word is therefore a valid, unsubscribed entry.

A lookup recomputes the check bits and the overall parity. One bit in error, in data or check bits, is corrected and
counted in ``ECC_CORRECTED``. Two bits in error count in ``ECC_UNCORRECTABLE``, and the entry then counts as not
subscribed. A single error is corrected in the lookup only, and the stored word keeps it.

The subscription lookup for ``A``, ``F`` and ``P`` and a ``SUB_CMD`` write to the same instrument may meet. The
lookup then sees either the old or the new entry, never a mix, and which one is free.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n`` low
     - 4 ``core_clk`` cycles
     - Clears the core domain: parser, queues, pipeline, configuration registers and counters, then clears both
       tables with an initialization sweep
   * - ``ahb_hresetn`` low
     - 2 ``ahb_hclk`` cycles
     - Clears the AHB slave and the fabric side of the bridge only
   * - Both
     - Both of the above
     - Both of the above, in either order

``core_rst_n`` is taken asynchronously and released through a synchronizer. The core domain sees the reset from the
second to the fourth ``core_clk`` edge after it falls, and leaves it on the fourth or fifth edge after it rises,
depending on where the release falls within the cycle. ``s_axis_tready`` is low in every cycle in which the core
domain is in reset, and ``evt_valid`` from the second such cycle on. Any event not yet taken is lost. The sweep then
writes zero to every word of every bank in 256 cycles and to every word of both subscription macros in 2,048
cycles, so the whole table and every subscription are cleared. ``s_axis_tready`` stays low until the sweep ends,
within 2,100 cycles of the release. The feed then resumes at the next packet boundary, as given under Ingress.

While the core domain is in reset or sweeping, the AHB slave answers every NONSEQ or SEQ transfer with ERROR,
without waiting for the core. IDLE and BUSY transfers still get OKAY.
A transfer that was already crossing when the core reset came ends with ERROR or OKAY. OKAY means that the core
performed it before the reset, which then undid it. The slave never ends a transfer with OKAY without performing it.

``ahb_hresetn`` is sampled on ``ahb_hclk`` with no synchronizer, so a transfer in the first cycle after it rises is
taken. A fabric reset does not disturb the feed, the table or the configuration. A transfer cut off by a fabric reset
may or may not have been performed by the core. The first transfer after a fabric reset waits until the core has
finished with the one that was cut off. This relies on ``core_clk`` being faster than ``ahb_hclk``: the fabric side
launches its next request no sooner than four ``ahb_hclk`` edges after the reset, by which time an acknowledge that
the core raised for the cut-off transfer has crossed back. At the specified clocks the margin is about 2.8 times, and
the rule fails for a core period above about 2.4 ns.

The event link carries no sign of a core reset, while the sweep empties the table. The price-level neighbor must
therefore be reset with the core domain, or it keeps orders that the slice no longer holds.

In every reset, the first cycle after it ends may carry a transfer on every port. A port whose logic is still in
reset or sweeping does not accept it.
