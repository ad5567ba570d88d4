Matamata-PCE interface
======================

Matamata-PCE receives frames from four MAC receive ports, stamps each frame
with the time base at its start, and writes every frame that passes the header
filter, with a 128-bit completion record, into host memory through an AXI4
write master. You configure it over an 8-bit register ring. This document
gives what is seen at the block's ports and registers. Behaviour that is not
stated here is not guaranteed.

Ports
-----

All signals are active high unless the name ends in ``_n``. Every input and
output except the two clocks, the two resets and the scan pins is sampled or
launched on the rising edge of its clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     - 
     - Core clock, 133 MHz (7.5 ns)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, asserted low asynchronously, released through a synchronizer
   * - ``ring_clk``
     - in
     - 1
     - 
     - Register ring clock, 25 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, asserted low asynchronously, released through a synchronizer
   * - ``macN_valid``
     - in
     - 1
     - core
     - Word valid on MAC port N (N is 0 to 3)
   * - ``macN_sof``
     - in
     - 1
     - core
     - First word of a frame
   * - ``macN_eof``
     - in
     - 1
     - core
     - Last word of a frame
   * - ``macN_bytes``
     - in
     - 2
     - core
     - On the last word, the number of valid bytes minus one
   * - ``macN_error``
     - in
     - 1
     - core
     - MAC receive error on this word
   * - ``macN_data``
     - in
     - 32
     - core
     - Frame bytes, the first on the wire in bits 7:0
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1, 1
     - core
     - Write address handshake
   * - ``axi_awaddr``
     - out
     - 40
     - core
     - Byte address of the first beat, 16-byte aligned
   * - ``axi_awlen``
     - out
     - 4
     - core
     - Beats in the burst minus one (AXI4 ``AWLEN[3:0]``)
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1, 1
     - core
     - Write data handshake
   * - ``axi_wdata``
     - out
     - 128
     - core
     - Write data, the byte at the lowest address in bits 7:0
   * - ``axi_wlast``
     - out
     - 1
     - core
     - Last beat of a burst
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1, 1
     - core
     - Write response handshake
   * - ``axi_bresp``
     - in
     - 2
     - core
     - Write response, ``OKAY`` is 0
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - Ring byte valid from the previous node
   * - ``ring_in_data``
     - in
     - 8
     - ring
     - Ring byte from the previous node
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - Ring byte valid to the next node
   * - ``ring_out_data``
     - out
     - 8
     - ring
     - Ring byte to the next node
   * - ``scan_en``
     - in
     - 1
     - 
     - Scan shift enable, low in functional operation
   * - ``scan_mode``
     - in
     - 1
     - 
     - Scan test mode, low in functional operation
   * - ``scan_in``
     - in
     - 20
     - 
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - 
     - Scan chain outputs, low while ``scan_mode`` is low

The AXI4 signals that the block does not drive have fixed values, and you
must tie them at integration: ``AWLEN[7:4]`` 0, ``AWSIZE`` 3'b100 (16 bytes),
``AWBURST`` INCR, ``AWID`` 0, ``AWLOCK`` 0, ``AWCACHE`` 4'b0011, ``AWPROT``
3'b000, ``AWQOS`` 0 and ``WSTRB`` all ones. The block has no read channels.

MAC receive ports
-----------------

Each MAC port carries at most one 32-bit word a cycle and has no
back-pressure. A word is taken when ``macN_valid`` is high. ``macN_sof`` marks
the first word of a frame and ``macN_eof`` the last, and both can be high on a
one-word frame. Every word but the last holds four bytes. On the last word,
``macN_bytes`` + 1 bytes are valid, from bits 7:0 upward, and the rest are
ignored. ``macN_sof``, ``macN_eof``, ``macN_bytes`` and ``macN_error`` are
ignored when ``macN_valid`` is low.

A frame is the words from a SOF word to the next EOF word. The port handles
the following cases.

* A word that is neither inside a frame nor a SOF word is ignored.
* A SOF word that arrives while a frame is open ends the open frame, which
  is then truncated, and starts a new frame.
* ``macN_error`` on any word of a frame sets the frame's MAC error flag. The
  word is still taken.
* After a core reset ends, and while the port is disabled, every word is
  ignored until the next SOF word that arrives while the port is enabled.
* Clearing the port's bit of ``CTRL`` ends an open frame at once. The frame is
  truncated and keeps the bytes taken before the disable, and its later words
  are ignored.

The frame length is the number of bytes received from the SOF word up to the
frame's end: four for each word but the last, and ``macN_bytes`` + 1 for an
EOF word. A frame ended by a SOF word or by a disable counts four bytes for
its last word.

Frame checks
~~~~~~~~~~~~

Each frame gets these flags at its end. They go into the record's status
(see `Completion record`_).

.. list-table::
   :header-rows: 1

   * - Flag
     - Set when
   * - FCS error
     - The CRC-32 of IEEE 802.3 over every byte received, the FCS included,
       does not leave the correct residue. Frames ended by a SOF word are
       checked the same way.
   * - Runt
     - The frame length is below 64 bytes.
   * - Truncated
     - The frame was ended by a SOF word or by a disable, was longer than
       ``MAX_LENGTH``, or lost bytes because staging was full.
   * - MAC error
     - ``macN_error`` was high on a word of the frame.

Header filter
~~~~~~~~~~~~~

Each port has ``NUM_RULES`` rules (8 in this release). Rule r compares the
six frame bytes 2k to 2k+5, where k is its offset (0 to 29), with its 48-bit
value under its 48-bit mask. A mask bit of 1 compares the bit. Byte 2k is
compared with bits 47:40 of value and mask, byte 2k+5 with bits 7:0. A rule
matches when it is enabled, the frame holds byte 2k+5, and every compared bit
is equal. The lowest-numbered matching rule decides the frame's action
(accept or drop). When no rule matches, ``FILTER_DEFAULT`` decides.

Every frame gets exactly one verdict, from one rule set. A register write to
a rule of a port is applied only while that port's filter is between frames,
that is after the verdict of the last frame and before the next SOF word, and
the ring access completes only then. A frame whose filter window spans a rule
write therefore sees the rules either all before or all after that write. A
rule is written in up to five accesses, so disable it (``RULE_CTRL``) before
you change its value or mask, and enable it again afterwards. A write to
``FILTER_DEFAULT`` is not held back in this way. It applies to every verdict
after it, also that of a frame already in the filter.

A dropped frame is not written to host memory, has no record, and counts in
``FRAMES_FILTERED``.

Frame storage and drop rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port stages frames in a 4 KB ring of 256 lines of 16 bytes. All 256
lines can hold frame data. Every frame starts on a new line. A frame is
dropped whole, with no data and no record, and counts in ``FRAMES_OVERFLOW``,
when its first word finds no free staging line or no free entry in the port's
queue of 128 records. Such a frame counts only in ``FRAMES_OVERFLOW``, even if
the filter would have dropped it too. The check is made after the previous
frame's verdict has been applied, so lines that a dropped frame frees are
available to the next one.

Each frame's record enters the record queue through a buffer that holds two
records and passes one every two cycles. A frame is also dropped whole when
its first word comes while that buffer is full and will not pass a record in
the next cycle. This happens only when frames end in consecutive cycles. At a
port that was idle, two frames that end in consecutive cycles and the frame
after them are kept, and one-word frames back to back keep the first three
frames and then every other one. A port keeps every frame when its frames end
at least two cycles apart.

When staging fills
later in a frame, the rest of the frame is lost and the frame is flagged
truncated. Bytes beyond ``MAX_LENGTH`` are not stored either, and the frame is
flagged truncated. Each frame keeps the ``MAX_LENGTH`` in force when its SOF
word is taken, so a write of ``MAX_LENGTH`` applies from the next frame whose
SOF word is taken after it. With ``MAX_LENGTH`` 0 the first word of each frame
is still stored, and every frame is flagged truncated.

A frame that is accepted is written to the port's host data ring in bursts of
up to 16 beats (256 bytes). Its first burst is due once the data ring has room
for it. A frame that finds no free slot in the port's host record ring at that
moment is dropped whole, takes no line of the data ring, and counts in
``FRAMES_NO_SLOT``. The port never writes a data line or a record slot that
the host has not yet released with its read pointers (see `Host memory`_).
While the host data ring has no room, the port waits, its staging fills, and
later frames are truncated or dropped as above. The other ports are not
delayed.

Host memory
-----------

Each port owns two rings in host memory, which you set up in its registers
while the port is disabled and idle (see `Port registers`_).

.. list-table::
   :header-rows: 1

   * - Ring
     - Base
     - Size
     - Unit
     - Read pointer
   * - Data ring
     - ``DATA_BASE`` (4 KB aligned)
     - ``DATA_PAGES`` x 4 KB
     - 16-byte line
     - ``DATA_READ``
   * - Record ring
     - ``RECORD_BASE`` (4 KB aligned)
     - ``RECORD_SLOTS`` x 16 bytes
     - 16-byte slot
     - ``RECORD_READ``

A frame of length L occupies ceil(L/16) consecutive lines of the data ring,
from the buffer offset in its record, and wraps from the ring's last line to
its first. Bytes of the last line beyond the frame's stored length have no
defined value. The next frame starts on the next line. The port writes every
beat whole. No burst crosses a 4 KB boundary or the end of the ring.

The host releases space by writing the read pointers. ``DATA_READ`` is the
byte offset of the oldest line that the host still needs, and ``RECORD_READ``
the index of the oldest slot that it still needs. The port keeps one line and
one slot free, so a ring of S lines holds at most S - 1 lines of frames, and a
record ring of S slots holds at most S - 1 records. Write the read pointers
only forward, in ring order.

A frame is complete in host memory only once its record is done, so the data
ring must hold the longest frame: give every port a data ring of more than
``MAX_LENGTH`` + 16 bytes. A port whose ring is smaller can wait for good on
a frame that does not fit. After power-up and after every core reset the port
starts at offset 0 of its data ring and at record slot 0 with phase 1. A write
to ``DATA_BASE`` or ``DATA_PAGES`` starts the data ring again at offset 0, and a
write to ``RECORD_BASE`` or ``RECORD_SLOTS`` starts the record ring again at
slot 0 with phase 1, so write ``DATA_READ`` and ``RECORD_READ`` 0 with them.
Clear the record ring (or at least its ``done`` bits) before you enable the
port, because a done record of an earlier lap would otherwise look current.

Each accepted frame that has a record slot gets two writes of its record to
that slot, in this order on the AXI bus:

#. The post, issued after the frame's first data burst, with ``done`` clear,
   ``length`` 0 and the FCS error, runt, truncated, MAC error and host write
   error flags clear.
#. The rewrite, with the final length and flags and ``done`` set. It is
   issued only after the write responses of the post and of every data burst
   of the frame have returned.

A record with ``done`` set and the ``phase`` of the current lap describes a
frame whose data are all in host memory. ``phase`` is 1 on the first lap of
the record ring after a core reset or a write of its set-up, 0 on the second,
and so on. After you read a done record, clear its ``done`` bit before you
release the slot, because a write answered with SLVERR or DECERR can leave the
slot as it was.

Completion record
~~~~~~~~~~~~~~~~~

A record is one 128-bit beat. Bits 7:0 are at the slot's lowest address.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63:0
     - ``stamp``
     - Time base at the frame's SOF word, in 32.32 ns format
   * - 79:64
     - ``length``
     - Bytes of the frame in host memory: the frame length, or for a truncated
       frame the bytes stored
   * - 103:80
     - ``offset``
     - Byte offset of the frame's first line in the data ring
   * - 111:104
     - 
     - Zero
   * - 112
     - ``done``
     - Set on the rewrite
   * - 113
     - ``phase``
     - Lap parity of the slot (see above)
   * - 114
     - ``fcs_error``
     - FCS error flag
   * - 115
     - ``runt``
     - Runt flag
   * - 116
     - ``truncated``
     - Truncated flag
   * - 117
     - ``mac_error``
     - MAC error flag
   * - 118
     - ``host_error``
     - A write response of the frame's post or data bursts was not OKAY
   * - 119
     - ``rule_hit``
     - A rule decided the frame
   * - 123:120
     - ``rule``
     - The deciding rule's number, 0 when ``rule_hit`` is clear
   * - 127:124
     - 
     - Zero

The stamp is the time base's value in the cycle before the one in which the
SOF word is presented on the MAC pins. The four ports use the same time base
with the same latency, so SOF words presented in the same cycle on different
ports get equal stamps.

AXI4 write master
-----------------

All writes use one ID, so write responses return in issue order. Each burst
is 1 to 16 beats of 16 bytes. A data burst carries lines of one frame. A post
or rewrite is a burst of one beat. The master follows these rules.

* The first W beat of a burst is presented in a cycle after that burst's AW
  handshake. W beats follow the AW order.
* ``axi_awvalid`` and ``axi_wvalid``, once high, stay high with stable
  address and data until their handshakes.
* At most 32 bursts wait for their write responses at any time. An address
  is issued only while fewer than 32 bursts wait. Line rate at four ports of
  64-byte frames therefore needs each write response within about 70 cycles
  of its burst's last beat.
* ``axi_bready`` is high whenever the core is out of reset.

A write response other than OKAY (SLVERR or DECERR) sets ``host_error`` in the
record of the frame whose post or data burst it answers, and increments
``BUS_ERRORS``. A non-OKAY response to a rewrite increments ``BUS_ERRORS`` and
the port's ``REWRITES_LOST``, and the slot keeps what the fabric left in it,
usually the posted record with ``done`` clear. The block retries nothing.

A port issues its rewrites in slot order, and their responses return in that
order. The port's ``REWRITES_ANSWERED`` counts the responses to its rewrites,
whatever their kind, so a host that reads records in order gets past a lost
rewrite as follows. Keep the number of slots that you have read or passed
since the record ring last started at slot 0, and the value that
``REWRITES_ANSWERED`` read then. Read ``REWRITES_ANSWERED`` first, then the
slot at your read index. If the slot holds a done record of the current lap,
read it. If it does not, and ``REWRITES_ANSWERED`` has grown since the start
by more than the number of slots that you have read or passed, the slot's
rewrite has been answered and left no done record. Pass the slot, and release
it with ``RECORD_READ`` as you would a record that you have read. Otherwise
its rewrite is still to come, so read the slot again later. This holds with
every legal ``RECORD_SLOTS``, whatever a failed write left in the slot.

Time base
---------

The time base is a 64-bit counter in 32.32 ns format, that is 32 bits of
nanoseconds and 32 bits of fraction. It adds ``TIME_INC`` every core clock
cycle. It resets to zero with the core, and ``TIME_INC`` resets to 7.5 ns.
Writing 1 to ``TIME_CMD`` bit 0 loads it with ``TIME_LOAD``.

Register ring
-------------

The register ring carries one byte a ``ring_clk`` cycle. A packet is eight
consecutive bytes with ``ring_in_valid`` high. Between packets
``ring_in_valid`` is low for at least one cycle. A run of valid bytes shorter
than eight is not a packet, and a ninth valid byte starts a new packet.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - Bits 7:4 node address, bits 3:0 opcode
   * - 1, 2
     - Register byte address, most significant byte first
   * - 3 to 6
     - Data, most significant byte first
   * - 7
     - Status

The node forwards every byte, with its valid, from ``ring_in`` to ``ring_out``
two ``ring_clk`` cycles later. It changes only packets that carry its node
address, 1. In those it replaces the status byte, and for the read and fetch
opcodes also the data bytes. It also replaces bytes 3 to 6 of a shorter run
that starts like a read or fetch for this node, since they leave before the
run's length is known. Such a run starts nothing.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Action
   * - 1
     - Write
     - Writes the data to the register
   * - 2
     - Read
     - Starts a read of the register, and returns the held read data
   * - 3
     - Fetch
     - Returns the held read data and starts nothing
   * - other
     - 
     - None, and the status byte is replaced with 0

A write or read is started when its status byte arrives, if no access of
this node is in progress and the core is out of reset. One access is in
progress at a time. The held read data are the result of the last read that
completed. A read completes a few core and ring cycles after it starts, so
fetch its result with a later packet.

.. list-table::
   :header-rows: 1

   * - Status bit
     - Name
     - Meaning
   * - 0
     - ``accepted``
     - This packet's access was started
   * - 1
     - ``busy``
     - Not started, because an earlier access is in progress
   * - 2
     - ``not_ready``
     - Not started, because the core is in reset
   * - 3
     - ``data_valid``
     - For read and fetch packets: the last read started has completed, and
       the data bytes hold its result. Always 0 for a write.
   * - 7:4
     - 
     - Zero

For a fetch, bits 2:0 are 0, also during a core reset. Both ``busy`` and
``not_ready`` are set when an access is in progress and the core is in reset. A write completes when the core has applied it. An access that is in progress
when the core reset is asserted completes after the core reset ends, in the
order of the core's first cycles: it lands on the reset value and is applied
like any later write. A ring reset ends the ring side's part of the access.
The core completes an access that it has already started, and no new access
starts until the core has answered the old one.

Registers
---------

Registers are 32 bits wide at byte addresses that are multiples of four.
Address bits 1:0 are ignored. Reserved bits read 0 and ignore writes. A read
of an address not listed returns 0, and a write to one is ignored. Every
register below resets with the core.

Block registers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ``ID``
     - RO
     - 0x50434531
     - Block identifier
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - Bits 3:0 enable ports 3 to 0
   * - 0x0008
     - ``TIME_INC_FRAC``
     - RW
     - 0x80000000
     - Increment, fraction of a nanosecond
   * - 0x000C
     - ``TIME_INC_NS``
     - RW
     - 7
     - Increment, nanoseconds
   * - 0x0010
     - ``TIME_LOAD_FRAC``
     - RW
     - 0
     - Load value, fraction
   * - 0x0014
     - ``TIME_LOAD_NS``
     - RW
     - 0
     - Load value, nanoseconds
   * - 0x0018
     - ``TIME_CMD``
     - WO
     - 
     - Bit 0: write 1 to load the time base; reads 0
   * - 0x0020
     - ``TIME_NOW_FRAC``
     - RO
     - 
     - Time base, fraction
   * - 0x0024
     - ``TIME_NOW_NS``
     - RO
     - 
     - Time base, nanoseconds
   * - 0x0030
     - ``BUS_ERRORS``
     - RW
     - 0
     - Count of non-OKAY write responses, held at 0xFFFFFFFF; a write of any
       value clears it, and a response in the same cycle as the write counts
       as the first after it

``TIME_NOW_FRAC`` and ``TIME_NOW_NS`` are read in separate accesses, so a
carry between them can fall between your two reads.

Port registers
~~~~~~~~~~~~~~

Port N's registers lie at 0x1000 + N x 0x400 plus the offsets below. To
change the ring set-up, clear the port's bit of ``CTRL``, wait until bit 0 of
the port's ``PORT_STATUS`` reads 0, and only then write the set-up registers.
A frame still arriving at the disable is ended there and written to the old
rings before ``PORT_STATUS`` reads 0. Enable a port only once ``DATA_PAGES``
and ``RECORD_SLOTS`` hold legal sizes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``DATA_BASE``
     - RW
     - 0
     - Bits 27:0: address bits 39:12 of the data ring
   * - 0x004
     - ``DATA_PAGES``
     - RW
     - 0
     - Bits 11:0: data ring size in 4 KB pages, 1 to 4095
   * - 0x008
     - ``DATA_READ``
     - RW
     - 0
     - Bits 23:4: host read offset in the data ring
   * - 0x00C
     - ``RECORD_BASE``
     - RW
     - 0
     - Bits 27:0: address bits 39:12 of the record ring
   * - 0x010
     - ``RECORD_SLOTS``
     - RW
     - 0
     - Bits 15:0: record ring size in slots, 2 to 65535
   * - 0x014
     - ``RECORD_READ``
     - RW
     - 0
     - Bits 15:0: host read index in the record ring
   * - 0x100
     - ``MAX_LENGTH``
     - RW
     - 1536
     - Bits 13:2: longest frame stored whole, in bytes
   * - 0x104
     - ``FILTER_DEFAULT``
     - RW
     - 1
     - Bit 0: action when no rule matches, 1 accept, 0 drop
   * - 0x108
     - ``DATA_WRITE``
     - RO
     - 0
     - Bits 23:4: offset at which the next frame's data will start
   * - 0x10C
     - ``RECORD_WRITE``
     - RO
     - 0x10000
     - Bits 15:0: next record slot; bit 16: its phase
   * - 0x110
     - ``FRAMES_SEEN``
     - RO
     - 0
     - Frames that ended
   * - 0x114
     - ``FRAMES_FILTERED``
     - RO
     - 0
     - Frames dropped by the filter
   * - 0x118
     - ``FRAMES_NO_SLOT``
     - RO
     - 0
     - Frames dropped for want of a record slot
   * - 0x11C
     - ``FRAMES_OVERFLOW``
     - RO
     - 0
     - Frames dropped whole because staging or the record queue was full
   * - 0x120
     - ``FRAMES_TRUNCATED``
     - RO
     - 0
     - Frames written with the truncated flag
   * - 0x124
     - ``FRAMES_DONE``
     - RO
     - 0
     - Rewrites issued with ``done`` set, whatever their response
   * - 0x128
     - ``REWRITES_LOST``
     - RO
     - 0
     - Rewrites of this port's records answered with SLVERR or DECERR
   * - 0x12C
     - ``PORT_STATUS``
     - RO
     - 0
     - Bit 0: busy, set while the port has an open frame, staged lines not yet
       sent, a frame in its drain, a post or rewrite not yet issued, or a write
       whose response has not returned
   * - 0x130
     - ``REWRITES_ANSWERED``
     - RO
     - 0
     - Rewrites of this port's records answered, with any response
   * - 0x200 + r x 0x20
     - ``RULE_CTRL``
     - RW
     - 0
     - Rule r: bit 0 enable, bit 1 action (1 accept, 0 drop), bits 12:8
       offset k
   * - 0x204 + r x 0x20
     - ``RULE_VALUE_HI``
     - RW
     - 0
     - Bits 15:0: value bits 47:32
   * - 0x208 + r x 0x20
     - ``RULE_VALUE_LO``
     - RW
     - 0
     - Value bits 31:0
   * - 0x20C + r x 0x20
     - ``RULE_MASK_HI``
     - RW
     - 0
     - Bits 15:0: mask bits 47:32
   * - 0x210 + r x 0x20
     - ``RULE_MASK_LO``
     - RW
     - 0
     - Mask bits 31:0

The counters are 32 bits wide and wrap. ``RECORD_WRITE`` starts at slot 0
with phase 1. An offset k above 29 makes the rule never match.

Resets
------

Each reset is asserted asynchronously and released on its own clock through a
synchronizer. Hold a reset low for at least three cycles of its clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What keeps running
   * - ``core_rst_n``
     - Every core register, the time base, staging, the record queues and the
       merge. Frames in progress and writes not yet issued are lost.
       ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` are low.
     - The ring side: packets are forwarded, and accesses are answered with
       ``not_ready``.
   * - ``ring_rst_n``
     - The ring side. ``ring_out_valid`` is low.
     - The core, its registers and its traffic.

No port accepts a transfer while the logic behind it is in reset: the MAC
words and write responses are ignored during a core reset, and ring bytes
during a ring reset. Reset the AXI fabric together with the core, since
bursts in flight are abandoned. A reset ends when the internal reset is
released, at the second rising edge of its clock after the pin rises. In the
first ring cycle after a ring reset ends, a packet's first byte is taken. In
the first core cycle after a core reset ends, the ring node's core side takes
an access, and a port takes a SOF word in the first cycle after it is
enabled.

Scan
----

``scan_mode`` high puts the block in test mode. Hold it high through load,
capture and unload, with ``core_rst_n`` and ``ring_rst_n`` high. The internal
resets then follow ``core_rst_n`` and ``ring_rst_n`` directly, bypassing their
synchronizers, so a capture cycle keeps the loaded state. ``scan_en`` high
shifts the chains, with the clock gates open. Chains 0 to 15 lie in the ports
(four a port, port N on chains 4N to 4N+3), chains 16 to 18 in the top's core
domain and chain 19 in the ring domain.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that meet
     - Outcome
   * - Record slot
     - A post and the rewrite of one frame
     - The post is issued first, and the rewrite only after the post's write
       response.
   * - Record slot
     - A frame's write and the host's read of the same slot
     - The slot is written only after ``RECORD_READ`` has passed it.
   * - Host data ring
     - A burst and the host's read of the same line
     - The line is written only after ``DATA_READ`` has passed it.
   * - Host data ring
     - One port's full ring and another port's traffic
     - Independent. Each port has its own rings, and a rewrite waits in a
       holding slot of its own port.
   * - AXI master
     - Bursts, posts and rewrites of four ports
     - Round-robin over the ports' requests and ready rewrites. The order
       between ports is free. Within a port, requests are issued in the order
       that the port makes them.
   * - Burst buffer bank
     - A beat written and a beat read on one bank
     - The read goes first, and the arriving beat waits one cycle in a
       holding register, which then has the bank before any read. Data are
       unaffected.
   * - Staging bank
     - A MAC word written and a drain read
     - A drain read goes first; the write waits in the held write register
       for at most two cycles. Data are unaffected.
   * - Filter rules
     - A rule write and a frame in the filter
     - The write waits until the filter is between frames.
   * - Core register
     - A ring access and a core reset
     - ``not_ready``, unless the access had started before the reset, in
       which case it completes after the reset.
   * - Ring access
     - Two packets for this node while an access is in progress
     - The second gets ``busy`` and is not started.
