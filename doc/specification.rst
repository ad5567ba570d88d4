Matamata-PCE specification
==========================

Design
------

Matamata-PCE captures every frame from four 2.5GBASE-T MACs, stamps it with the
time at its start of frame, and writes it into host memory over an AXI4 write
master, followed by a 128-bit completion record that the analyzer reads. It
runs at 133 MHz on IHP SG13G2 with the current SRAM release, and it is timed at
the slow corner (1.08 V, 125 C). What you see at the block's pins and registers
is given in *Matamata-PCE interface*, and the boundary of the port partition in
*Port partition boundary*. This specification describes how the block produces
that behaviour, and the budgets and the floorplan that it is built to.

The block is built in two levels. The port partition ``pce_port`` holds
everything that belongs to one MAC port, and it is hardened once and placed
four times. The block top ``pce_top`` holds what the ports share: the time
base, the host merge with its burst buffer, and the register ring node.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - SRAM macros
   * - Port partition
     - ``pce_port``
     - ``u_port0`` to ``u_port3``
     - 16,000 each (16,057 synthesized)
     - 3 each: staging banks A and B, record queue
   * - Block top
     - ``pce_top``
     - 1
     - 14,400 of its own (14,393 synthesized)
     - 4: the burst buffer

The block has about 79,000 logic cells and 16 SRAM macros. The number of
filter rules (``NUM_RULES``) sets the size of a partition more than anything
else, and throughput does not depend on it. The first synthesis of each level
counted logic cells without buffers and tie cells:

.. list-table::
   :header-rows: 1

   * - Level
     - ``NUM_RULES``
     - Logic cells
     - Flip-flops
   * - Port partition
     - 4
     - 14,403
     - 3,159
   * - Port partition
     - 8
     - 16,057
     - 
   * - Port partition
     - 12
     - 17,842
     - 4,001
   * - Block top
     - 
     - 14,393
     - 4,529

A rule costs about 430 cells, so eight rules come nearest the planned 16,000
cells and ``NUM_RULES`` stays at 8. The top came out about 20% above its
first estimate of 12,000 cells, mainly in the band registers and the merge,
so its planned size is 14,400 cells. Scan, tie cells and the repairs of the
flow come on top of these counts.

A frame enters its partition at the west edge one 32-bit word a cycle. The
partition checks it, stamps it, filters it on its header and holds it in
staging. Accepted frames leave the partition's east edge as 128-bit lines,
together with their record requests. The merge in the top collects the lines
and records of all four ports into AXI4 write bursts at the block's east edge.
The register ring enters and leaves at the north edge on its own clock.

Port partition
--------------

The units of a partition are described in the order in which a frame passes
them. Apart from the clock, the reset and the scan pins, every partition input
goes into a register before any logic, and every output comes straight from a
register, so that each crossing of the partition edge costs one cycle.

Ingress checker
~~~~~~~~~~~~~~~

The ingress checker takes the MAC word (valid, SOF, EOF, byte count, error and
data) into its input register at the partition pin, with no logic in front of
it. The MAC has no back-pressure, so the checker and every unit after it take
one word every cycle for as long as the MAC sends them.

The checker counts the frame length and runs the CRC-32 of IEEE 802.3 over
every byte of the frame, the FCS included. A last word holds one to four bytes,
and only those enter the CRC. At the frame's end the checker sets the frame's
flags: FCS error, runt (shorter than 64 bytes), truncated (ended by a SOF or a
disable, longer than ``MAX_LENGTH``, or short of staging) and MAC error. The
flags are needed only by the record's rewrite, which cannot start before the
frame's end, so the residue check may take a cycle or two after the last word
at no cost.

A SOF word that arrives while a frame is open ends that frame for every unit
after the checker, exactly as an EOF would, and starts the next frame. Clearing
the port's enable ends an open frame with the timing of an EOF, and the frame
is flagged truncated. The checker then hands the filter a last word beyond
every rule's field, so that an undecided frame gets its verdict at its end. The
checker takes ``MAX_LENGTH`` at the frame's SOF word and holds it to the
frame's end, so once a word is not stored, no later word of the frame is.

Stamp capture
~~~~~~~~~~~~~

The stamp register latches the 64-bit time bus on the registered SOF word.
From the time base register in the top, the time bus passes three registers:
the top's pipeline register for this port, the partition's own input register
for ``time_now``, and the stamp register. The stamp register loads in the cycle
after the SOF word has been registered, so the stamp is the time base's value
in the cycle before the one in which the SOF word is presented on the MAC pins.
Every port has the same three registers, so SOF words presented in the same
cycle on different ports get equal stamps.

Header filter
~~~~~~~~~~~~~

The filter holds ``NUM_RULES`` rules. Each rule has an enable, an action, a
16-bit word offset k from 0 to 29, and a 48-bit value and mask that are
compared with bytes 2k to 2k+5 of the frame. With 16-bit offsets the source
address (bytes 6 to 11, k = 3) can be matched whole. Every such field lies in
two consecutive MAC words, so a rule is evaluated on the word pair in which its
field ends, and the 48-bit masked compares are pipelined to meet the cycle.
The lowest-numbered matching rule decides, and ``FILTER_DEFAULT`` decides when
no rule matches. A rule whose field reaches past the frame's end does not
match.

The verdict is ready two cycles after word 15, or two cycles after the frame
ends, whichever comes first. A frame ends at its EOF or at a SOF that arrives
while it is open, so every frame gets exactly one verdict. A rule write is
applied only between frames, after the last verdict and before the next SOF,
so every verdict uses one rule set. The configuration bus acknowledges a rule
write only once it has been applied.

Staging manager
~~~~~~~~~~~~~~~

Staging is a ring of 256 lines of 16 bytes (4 KB) on two SRAM banks. Bank A
(``u_staging/u_bank_a``) holds bytes 0 to 7 of each line and bank B
(``u_staging/u_bank_b``) bytes 8 to 15. Every frame starts on a new line. The
writer packs two MAC words into a 64-bit half line and writes it into the bank
that the half belongs to. The drain reads a whole line, both banks at the same
address, in a cycle with no write.

A drain read has priority over a write. A half that completes in the cycle
of a read waits in the held write register, which has the banks in the next
cycle with no read. The merge sends a port's tokens at least two cycles apart
(see Host merge), so such a cycle follows every read. A held write yields to
at most one read, so it waits at most two cycles, and it yields to none in a
cycle in which another half completes, which then takes the held write
register in turn. One register is therefore enough at one word a cycle and no
word is lost. A read loses its slot only in that last case: two halves that
complete in consecutive cycles, at a frame's end, with a held write already
waiting. With the tokens two cycles apart that takes a frame that ends within
a few words of its start, just after another frame's end. A stream therefore makes progress whatever
the MAC cadence and whenever the merge sends its next token, within the bound
that *Port partition boundary* gives.

The manager holds a frame in staging until its verdict. On an accept, the
drain sends the frame in bursts of up to 16 lines that cross neither the host
data ring's end nor a 4 KB host boundary, and only while the host data ring has
room. A long frame starts draining as soon as its verdict is known, so frames
longer than the staging ring pass through it. A line is free again once its
beat has been sent. On a drop, the write pointer is rewound to the frame's
first line.

A frame's first half is not written until the previous frame's verdict has
been applied, which takes at most two cycles, so its start line comes from the
write pointer after any rewind. The words that arrive meanwhile wait in the
writer.

The drain latency is three cycles. The read address register launches the line
address, both banks capture it at the next edge, the read data register at the
macro pins captures the two halves on the edge after, and the output register
at the partition's east edge holds the 128-bit line on the third edge. The two
banks' read data sit side by side in the read data register, so no bank
multiplexer lies on the read path. The bank selection is on the write side
alone.

Completion builder
~~~~~~~~~~~~~~~~~~

The completion builder forms each frame's 128-bit record (stamp, length,
buffer offset and status, laid out as in *Matamata-PCE interface*, section
Completion record) and keeps it in the record queue (``u_completion/u_queue``),
two 64-bit entries a record and 128 records deep. It also tracks the port's
host data ring write offset and its record ring index with the lap's phase.

A record is posted once the frame's first data burst has been sent to the
merge. The post carries the stamp, offset, rule and phase, with ``done``, the
length and the flags clear. At the later of the frame's end and its post, a
rewrite of the whole record, with the final length and flags and ``done`` set,
goes into the port's holding slot. The length is known only at the end, so the
rewrite is always a full beat and never a status word alone. The rewrite is
requested on the rewrite channel only after the write responses of the post and
of every data burst of the frame have returned. A non-OKAY response to any of
them sets the record's host write error flag.

The beats of a post or rewrite come from a register in the builder, delayed to
the same latency as a staging line, so the merge treats every stream alike.

Port registers
~~~~~~~~~~~~~~

The partition holds its own registers (``MAX_LENGTH``, ``FILTER_DEFAULT``, the
write pointers, the frame counters and the rules) and answers one access at a
time on its configuration bus. The ring set-up registers of the port are held
in the top and arrive as static inputs. A write of a ring's base or size also
reaches the partition as a configuration write, and the partition then starts
that ring again at its first line, or at its first slot with phase 1.

Partition latencies
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Registers
     - Cycles
   * - Time base register to stamp register
     - top pipeline register, partition input register, stamp register
     - 3
   * - Staging read address register to partition output register
     - bank capture, read data register, output register
     - 3
   * - ``beat_token`` at the partition pin to ``beat_valid`` and
       ``beat_data`` at the partition pins
     - input register, read address register, then the drain
     - 5
   * - Verdict after word 15 or after the frame's end
     - compare stages, decision
     - 2

The token latency of 5 cycles is the ``BEAT_LATENCY`` of *Port partition
boundary*.

Block top
---------

Every signal between the top and a partition passes one pipeline register in
the top, placed in the band beside that partition. The MAC pins go straight to
the partitions, which register them at their own pins, and the synchronized
core reset goes to them as a timed input.

Time base
~~~~~~~~~

The time base (``u_time_base``) is a 64-bit accumulator in 32.32 ns format
whose register ``time_value`` adds ``TIME_INC`` every core cycle. It resets to
zero, and a write of 1 to ``TIME_CMD`` loads ``TIME_LOAD``. Its register feeds
one pipeline register per port, placed at that partition's east edge, so the
four stamp paths have the same registers and each leg is one cycle long.

Host merge
~~~~~~~~~~

The merge (``u_merge``) has eight requesters, the main channel and the rewrite
channel of each port. It grants one request a cycle, round-robin over the
ports' bursts and posts and the rewrites that are ready. It grants a request
only when the burst buffer has room for all of its beats and fewer than 32
bursts wait for their write responses. A grant reserves consecutive buffer
slots, and the merge then fetches the beats with ``beat_token`` pulses, at most
one a cycle, as *Port partition boundary* describes. A port gets no token in
the cycle after its previous one, so that a held staging write has the banks
between two of its reads (see Staging manager). With one band register each
way and the port's 5 cycles, a beat arrives 7 cycles after its token. A beat
that comes back with ``beat_valid`` low met a staging write, and the merge
sends another token for it.

The burst buffer is the four macros used as two banks of 256 beats of 128 bits.
Bank 0 (``u_bank0_low`` and ``u_bank0_high``) holds the even beats and bank 1
(``u_bank1_low`` and ``u_bank1_high``) the odd beats, whatever the burst length.
Each beat therefore costs one write and one read of one bank. Buffer slots are
reserved per stream, so beats of different ports arrive on either bank in any
order. A beat that arrives while the read side uses its bank waits one cycle in
a holding register, which then has the bank before any read. A read waits one
cycle for each held beat that takes its bank, so the W beats of a burst can
have gaps of a few cycles. Letting arriving beats go first instead blocked
about 27% of the reads at four ports of 65-byte frames, and the merge fell
behind (review finding R7).

A burst is written whole into the buffer before its address is sent, so the W
beats of a burst never stall on a port. Addresses are sent in grant order, and
the W beats follow in address order, in a cycle after their own address
handshake. All writes use one AXI ID, so the write responses return in address
order, and a routing queue of up to 32 entries returns each one to the port
that owns the burst. ``axi_bready`` is high outside reset. A non-OKAY response
goes back to its port as ``bresp_error`` and is counted in ``BUS_ERRORS``.

Three ordering rules are the main protocol of the block, and the protocol
models check them:

* A record is posted only after the frame's first data burst is in the burst
  buffer.
* A rewrite enters arbitration only after the write responses of the frame's
  post and of every data burst of the frame have returned. It waits in a
  holding slot of its own port, so a port whose host ring is full never delays
  another port's rewrites.
* A data line or record slot is not written again until the host's read
  pointer has passed it.

Register ring node
~~~~~~~~~~~~~~~~~~

The ring node (``u_ring_node``) has a ring side on ``ring_clk`` and a core side
on ``core_clk``. The ring side takes one byte a cycle on ``ring_in``, forwards
every byte two cycles later on ``ring_out``, and decodes the packets that carry
its node address. An access crosses to the core side by a four-phase request
and acknowledge through two-flop synchronizers, with the address, data and
direction held stable while the request is high.

The ring side's address and data registers have no reset, and they load only
when a request starts. After a ring reset no request starts until the
synchronized acknowledge is low, so the core never samples a half-cleared
access. A synchronized copy of the core reset tells the ring side to answer
``not_ready``.

The core side holds the block registers and the ring set-up registers of every
port, the host read pointers among them. It sends the set-up to each port as
static inputs through the band registers. It forwards port registers (offsets
0x100 and up) and writes of ``DATA_BASE``, ``DATA_PAGES``, ``RECORD_BASE`` and
``RECORD_SLOTS`` over that port's configuration bus, one access at a time, and
waits for the port's acknowledge.

Special cases
-------------

Filter drop
   A dropped frame's lines are released by the rewind, and the frame gets no
   record. The next frame's first half waits for the rewind, even when its SOF
   follows the dropped frame's EOF in the next cycle.

Staging or record queue full at a frame's start
   A frame whose first word finds no free staging line or no free record queue
   entry is dropped whole. It is counted in ``FRAMES_OVERFLOW``, gets no record,
   and writes nothing to host memory. A record is made only for a frame that
   has its first line, so every record in the queue can be posted. A record
   takes two cycles to enter the queue, through a buffer of two records, so
   one-word frames that end in consecutive cycles can find the buffer full and
   are dropped the same way. The room check counts the buffer's head record as
   gone when it leaves in the next cycle, the earliest cycle in which the new
   frame can push its own record, so frames that end at least two cycles apart
   at the pins are all kept, including a frame whose SOF ends the one before.

Staging full later in a frame
   When staging fills after the frame's first line has been written, the rest
   of the frame is lost. The frame keeps its record and is flagged truncated,
   and its length is the number of bytes stored.

Frame longer than ``MAX_LENGTH``
   Bytes beyond ``MAX_LENGTH`` are not stored, and the frame is flagged
   truncated.

No host record slot at the first burst
   A frame's first burst is due once the host data ring has room for it. A
   frame that finds no free record slot at that moment is dropped whole before
   any of its data is written. It takes no line of the data ring, its staging
   lines are released once the lines of earlier bursts have been read, and it
   is counted in ``FRAMES_NO_SLOT``.

Host data ring full
   The port's drain waits, its staging fills, and its later frames are
   truncated or dropped as above. The other ports are not delayed, because
   each rewrite waits in its own port's holding slot.

Write error
   A non-OKAY response to a frame's post or data sets the record's host write
   error flag. A non-OKAY response to a rewrite is counted in ``BUS_ERRORS``
   and in the port's ``REWRITES_LOST``. Every response to a rewrite is counted
   in the port's ``REWRITES_ANSWERED``, which tells the host when the slot at
   its read index has had its rewrite answered.

Runt storm
   Frames shorter than about 48 bytes on all four ports at line rate can need
   more of the merge than it has (see Throughput). Staging then overflows, and
   frames are truncated or dropped and counted, without a stall and without
   loss of order. Traffic of legal length that follows completes normally.

Memories
--------

Every memory is ``RM_IHPSG13_1P_256x64_c2_bm_bist`` behind the wrapper
``pce_sram_256x64``, 16 in all. The macro is ``u_macro`` inside each wrapper
instance. The wrapper ties ``A_DLY`` high as the datasheet asks, ties ``A_REN``
high, sets every bit of ``A_BM``, and ties the BIST port off.

.. list-table::
   :header-rows: 1

   * - Level
     - Wrapper instance
     - Contents
   * - Partition
     - ``u_staging/u_bank_a``
     - Staging bank A, bytes 0 to 7 of each line
   * - Partition
     - ``u_staging/u_bank_b``
     - Staging bank B, bytes 8 to 15 of each line
   * - Partition
     - ``u_completion/u_queue``
     - Record queue, 128 records of two entries
   * - Top
     - ``u_bank0_low``, ``u_bank0_high`` in the merge
     - Burst buffer bank 0 (even beats), bits 63:0 and 127:64
   * - Top
     - ``u_bank1_low``, ``u_bank1_high`` in the merge
     - Burst buffer bank 1 (odd beats), bits 63:0 and 127:64

Each port's staging was first planned on one
``RM_IHPSG13_1P_512x64_c2_bm_bist``. The current memory release withdraws that
shape for yield. The technology setup
removes it from the flow's memory list by script at build time, and a check
script shows that no netlist or DEF contains it.

The rebank keeps the staging latency. Bank A holding bytes 0 to 7 and bank B
bytes 8 to 15 of each line is exactly the old 512x64 interleaved on bit 0 of its
64-bit word address. Bit 0 now selects the bank, and the upper eight bits are
the line address in both. A bank select after the registered read would fall
inside the drain's bound. Instead, the drain reads both banks at one line
address in one cycle, and the two halves sit side by side in the read data
register. The bank select is on the write side only, where the writer already
knows which half it holds, and the read path keeps the three cycles given
above, within the single macro's bound of four cycles.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Mode ``func``
     - Mode ``shift``
     - Setup uncertainty
     - Reset
   * - Core
     - ``core_clk``
     - 7.5 ns (133 MHz)
     - 40 ns
     - 0.23 ns
     - ``core_rst_n``
   * - Ring
     - ``ring_clk``
     - 40 ns (25 MHz), asynchronous to the core
     - 40 ns
     - 1.2 ns
     - ``ring_rst_n``

Hold uncertainty is 50 ps on both clocks, and every timing run applies 5%
on-chip variation, early and late, on cells and nets. Setup and hold are timed
in both modes at the slow and the fast corner. Mode ``func`` has ``scan_en``
and ``scan_mode`` low. Mode ``shift`` has both high, and both clocks run at
40 ns. The partition has only the core clock, and both levels declare both
modes.

The only crossings between the clocks are in the ring node. The request, the
acknowledge and the core reset indication for ``not_ready`` each go through a
``pce_sync`` synchronizer. The address, data and direction that go with the
request, and the read data that go with the acknowledge, are held stable while
the other side samples them.

Resets
------

Each reset is asserted asynchronously and released on its own clock through a
``pce_reset_sync`` synchronizer in the top (``u_core_reset`` and
``u_ring_reset``). The internal reset rises just after the second rising edge
of the clock that follows the pin's release, and the logic acts on the next
edge. The partitions take the synchronized core reset as a timed input, with no
further register, so the top and all four ports leave reset in the same cycle.

A core reset alone clears every core register, the time base, staging, the
record queues and the merge. Frames in progress and writes not yet sent are
lost, and ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` are low. The ring
side keeps forwarding packets and answers accesses to core registers with
``not_ready``. After the core reset, every port is disabled (``CTRL`` resets to
zero) and ignores words until the first SOF that arrives after it is enabled.
AXI transfers in flight are abandoned, so the fabric must be reset with the
core.

A ring reset alone clears the ring side and drives ``ring_out_valid`` low. The
core keeps its registers and its traffic. An access that the core has already
started is completed by the core, and no new access starts until the core has
answered it.

No port accepts a transfer while the logic behind it is in reset. MAC words
and write responses are ignored during a core reset, and ring bytes during a
ring reset.

With ``scan_mode`` high, each reset synchronizer is bypassed and the internal
resets follow ``core_rst_n`` and ``ring_rst_n`` directly. The tester holds
``scan_mode`` high through load, capture and unload, so that a capture cycle
keeps the loaded state even when a synchronizer's flops were loaded with zeros.
In functional operation ``scan_mode`` is low.

Scan and clock gating
---------------------

Every flop is scanned, and every chain stays inside one clock domain. A
partition has four chains, the top's core domain three and the ring domain one,
20 in all, each on its own ``scan_in`` and ``scan_out`` pair. The last flop
of a chain reaches its ``scan_out`` through an AND gate with ``scan_mode``, so
that ``scan_out`` stays low in functional operation, as the RTL ties it, and
never follows an unknown chain tail.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Where
   * - 4N to 4N+3
     - Core
     - Port partition ``u_portN`` (N is 0 to 3)
   * - 16 to 18
     - Core
     - Block top
   * - 19
     - Ring
     - Ring side of the ring node

Every group of eight flops or more that share a clock and a load enable sits
behind a clock gate, ``sg13g2_slgcp_1``, which takes the place of the group's
hold multiplexers. A load enable is what synthesis infers from the RTL: a
register written under a condition, or a counter that counts on an event.
Registers that load on every cycle have no enable and stay on the free clock.
Groups of fewer than eight flops keep their hold multiplexers, for two
reasons. The fanout limit of 8 makes a leaf of the clock tree eight clock
pins, so a smaller group adds a sink and an enable path to the tree for less
than one leaf's worth of flops. The gate's latch and clock pin also toggle on
every cycle, and its area (30.8 um2) is that of 1.7 multiplexers, which a
group of two or three flops does not earn back.

Synthesis inserts the gates (Yosys ``clockgate``, run just ahead of flop
mapping), one for each enable, however many registers share it. The gates
that the RTL instantiates through the ``pce_clock_gate`` wrapper stay as they
are: each filter rule's registers, the merge's descriptor entries, the AXI
queue entries, the host ring set-up registers and the time base's increment
and load values. Every gate has its test enable on ``scan_en``, so
every gate is open during shift, and in capture each follows its functional
enable.

The placer puts each gate among its flops, since the gated clock net pulls it
there, and the tree builder gives each gate's output a subtree of its own.
The gate's clock arrives earlier than its flops' clock, by the delay of that
subtree, so the enable has less than a cycle. The gate's setup and hold
checks are therefore ordinary paths in every mode and corner, and the flow
repairs them like any other. No enable has a timing exception.

The clock gating check (``make clock-gating``) reads a level's gate-level
netlist, counts the flops behind a gate in each unit, and fails if a group
that this rule covers, as it finds the groups in the RTL, runs on the free
clock.

Synchronizers are the ``pce_sync`` wrapper, two flops. The first stage drives
only the second, to give the metastable node the whole cycle. The stitch keeps
this by running from a first stage straight into its second stage, and no
chain ends on a synchronizer's first stage.

Throughput
----------

A 64-byte frame takes 84 byte times on the wire with its preamble and the
minimum gap. At 2.5 Gb/s that is 268.8 ns, or 35.84 core cycles. The frame
needs six beats of the merge: four data beats, the post and the rewrite. Four
ports at line rate therefore need 4 x 6 / 35.84 = 67% of the merge's beats.

.. list-table::
   :header-rows: 1

   * - Frame length
     - Beats
     - Cycles a frame at line rate
     - Four ports, share of the merge's beats
   * - 64 bytes
     - 6
     - 35.84
     - 67%
   * - 65 bytes
     - 7
     - 36.27
     - 77%
   * - 1,518 bytes
     - 97
     - 656.2
     - 59%
   * - 33 bytes
     - 5
     - 22.61
     - 88%
   * - 17 bytes
     - 4
     - 15.79
     - 101%
   * - 1 byte
     - 3
     - 8.96
     - 134%

A 65-byte frame needs a fifth data line, which makes it the worst case among
frames of legal length. Longer frames need fewer beats for each byte time.
Each port accepts one word a cycle, which is above line rate, so sustained
overload is absorbed by staging and reported as truncations and drops.

The beats are not the only limit. A port has one stream in the merge at a
time, and its next stream starts when the current stream's last beat is back,
7 cycles after its last token (see Host merge), and a port's tokens go out at
least two cycles apart. A 65-byte frame takes three streams, its five-beat
data burst, the post and the rewrite, so it holds its port for at least 15, 7
and 7 cycles, 29 of its 36.27, before any wait for a token that another port
takes. A token that met a staging write would cost its port another 7 cycles,
but a drain read has priority over a staging write and a port's reads are two
cycles apart (see Staging manager), so in traffic of legal frames the tokens
are the frames' beats alone: that follows from the staging rule, and the
port retry bench, with tokens two cycles apart, saw no invalid beat.

The merge gives each token first to a stream that needs only one more, then
to the stream that owes the fewest tokens, and of streams that owe as many to
the oldest. A one-beat post or rewrite then gets its token at once and ends
when that beat is back 7 cycles later, so that its port can start its next
stream, and a short frame's burst goes ahead of the 16-beat bursts of long
frames on other ports, whose ports have time to spare. Taken in age order
alone, two ports' long bursts could hold every token for about 31 cycles, in
turn every other cycle, while a port of short frames waited.

At 65 bytes, the worst legal length, the ``overload`` run measures the margin
(seeds 1 to 5, RTL). Four ports of such frames at line rate need a beat in
77.2% of the cycles, and W carries exactly that, with at most 20 frames in
flight, whether the words of each frame come back to back or one every 12.8
ns, as a 2.5 Gb/s MAC passes them on, and with the ports in step or at other
phases. After ``axi_awready`` has been held low for 1,500 cycles every port
holds a backlog, and W then carries a beat in 81.1% to 81.5% of the cycles,
3.9 to 4.3 points or about 5% more than the frames need, so the backlog of
about 150 frames drains in 26,500 to 29,500 cycles. No frame is lost. With
1,518-byte frames on two ports and 65-byte or 81-byte frames on the other
two, the ``long`` run loses none and has at most 25 frames in flight
(seeds 1 to 5).

By beat count alone, four ports exceed the merge only with frames of 17 bytes
or less. With the stream times counted as well, a 48-byte frame leaves its
port 4 of its 29 cycles beyond its streams (at least 11 for three data beats
and 14 for the post and the rewrite), and shorter frames leave less, so a
storm of frames under about 48 bytes can exceed the merge. This bound is
reckoned, not measured. Those frames are runts, and
the plan keeps the post and rewrite of every frame and lets such a storm
overflow staging into counted truncations (see Special cases).

Timing budgets
--------------

SRAM access
~~~~~~~~~~~

The SRAM's clock to read data is 5.15 to 5.45 ns at the slow corner. Of the
7.5 ns cycle, 5% late derating takes another 0.27 ns and the uncertainty
0.23 ns, which leaves about 1.5 ns for the wire from the macro pins and the
register's setup. Every macro's read data therefore go straight into a register
at its pins, with no logic between.

The macro's input hold at the slow corner is up to 1.05 ns on ``A_DIN`` and
``A_BM`` and 0.85 ns on ``A_ADDR``, with sharp clock edges. It grows with the
clock slew at ``A_CLK``, to about 1.1 ns and 1.0 ns at 0.2 ns. ``A_BM`` is tied
in the wrapper and needs nothing. The macro clock may arrive at most 0.1 ns
ahead of its interface registers' clock, because the skew limit covers flops
and macros together. The hold is closed with delay cells instead, and two
``sg13g2_dlygate4sd3_1`` on each driven macro input meet it at both corners.
A macro has 74 driven inputs (64 of ``A_DIN``, 8 of ``A_ADDR``, ``A_MEN`` and
``A_WEN``), so this costs about 450 to 830 cells a partition and 600 to 1,100
in the top.

Clock tree
~~~~~~~~~~

The clock tree is planned at 2.0 ns inside a partition and 2.5 ns for the top's
trunk, 4.5 ns in all, which leaves 0.6 ns below the insertion limit. The skew
limit applies over every flop and macro clock pin of the block. The partitions'
trees are separate branches, so the 5% derating alone spreads early and late
arrivals by up to 0.45 ns across them, which is why macro clocks cannot be
advanced by more than 0.1 ns. The top balances its own registers to the
partitions' latency, which it reads from their timing views.

After the tree builder, the top shortens the chain of delay buffers that the
builder puts at the root of the top's register tree, down to the latest
partition registers that the tree can reach. It hangs each clock gate where
its registers meet the free registers' mean, and then puts clock buffers
between every early leaf and its registers, so that all leaves end within
0.15 ns of the latest. Each partition clock pin is tapped so that the middle
of the partition's insertion meets the middle of that window.

The tree is balanced on placement estimates, and routing moves it: a leaf
net that goes round a memory, or balance buffers whose wires come out
longer than estimated. The release is therefore finished by a clock ECO on
the routed databases of both levels. In rounds on the extracted wires at the
slow corner, every group of clock sinks on one net that lies outside a
window of 0.14 ns around the aim is moved back towards it: by a clock buffer
in front of its sinks, a smaller or larger driver, a larger driver one level
up, its leaf buffer hung on another clock net nearby, or a chain buffer
taken out. In the partition the aim is the median register arrival. In the
top it is the middle of the partitions' insertion as their views give it,
and the top's first round takes the same number of delay buffers off every
path from the clock pin, since the delay chains at the root of the
register tree and at the partition taps only delay each side to meet the
other, and the derating counts a tenth of the whole insertion delay into the
skew. A clean-up then makes every small clock driver of several sinks an
``sg13g2_buf_4``, makes every buffer of the reset fan-out at least an
``sg13g2_buf_4``, and repairs setup, recovery and hold with the derating.
Because the clean-up estimates the nets that it makes without wires, each
level takes a second round on the routed and extracted result of the first.
The partition takes a third, which sizes reset buffers that the repairs made
and puts an ``sg13g2_buf_4`` beside any driver over 2.0 ns of slew at the
slow corner.

The twelve partition macros block Metal1 to Metal4 and have their pins on one
edge, so the partition tree reaches them from the channels that their pins
face.

A memory hangs only on a free clock leaf, never behind a clock gate: beside
its read data registers, or, when they are all gated, on the free leaf within
300 um whose registers come nearest to their mean arrival. A gated memory
clock would need the gate's enable to cover every access, and a disabled
memory draws 0.31 pJ an edge against 50 to 73 pJ an access at the typical
corner, so a gate there saves nothing.

Clock buffers stand 200 um apart in the tree builder's trunks. In the
partition, each leaf buffer that stands more than 60 um from the middle of its
registers is moved there, and a leaf whose registers spread more than 120 um
along its long side is split, as in the top.

The tree builder balances a clock gate's clock pin against the free
registers' clock pins, as if the gate had no delay to its registers. With
gating throughout, the partition's gated registers come about 0.5 ns after
its free ones on placement estimates, and hanging the gates higher on the
register tree, as the top does, does not bring them back (run record *Power
recovery toward release 3.0*). The clock ECO balances the routed trees.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the port registers, so the
block's insertion delay cancels against the neighbours that balance to it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
     - Neighbour
     - Left inside the block
   * - ``macN_*`` (inputs)
     - 3.0 ns
     - Adjacent MAC
     - 4.27 ns to the partition's input register, with no logic
   * - ``axi_*`` (inputs and outputs)
     - 3.8 ns
     - Fabric across the die
     - 3.47 ns, so outputs come from registers at the east edge and the
       ready and response inputs pass few gates before a register
   * - ``ring_in_*``, ``ring_out_*``
     - 18 ns
     - Previous and next ring node
     - 20.8 ns

The figure left inside is the period less the budget and the setup
uncertainty.

IR drop
~~~~~~~

The static drop limit of 3% a rail is split between the levels, because their
drops add: 1.5% in the partitions' grid and 1.5% in the top's grid, each
measured at the workload's power.

Floorplan
---------

Block outline
~~~~~~~~~~~~~

Utilization is the synthesized standard-cell area with scan over the core area
less the macros, and it starts at 54% in each partition. The plan's first
estimate is 300,000 um2 of cells and 279,500 um2 of macros a partition (three
macros of 784.48 x 118.78 um). The cells need 300,000 / 0.54 = 555,600 um2,
so a partition is about 835,100 um2.

The block outline is a rectangle 1.5 times as tall as it is wide. Four
partitions of width w and height h sit in a column with three channels of
40 um and 20 um margins at the north and south edges, so the block is 4h + 160
um tall. The block is w + 530 um wide: a 10 um margin on the west edge, the
partition, 40 um to the top strip and the 480 um strip. Setting 4h + 160 =
1.5 (w + 530) with w h = 835,100 um2 gives h = 645 um and w = 1,296 um. The plan
therefore takes a partition of about 1,300 x 645 um and a block of about
1,830 x 2,740 um.

The first synthesis with scan gives 343,593 um2 of cells a partition and
372,284 um2 in the top. Derived again with 20 um margins at the north and
south edges of each partition, a 10 um margin on the west edge, 40 um
channels and the 600 um strip below, a partition is 1,338.72 x 706.86 um at
53.9% utilization, with 167.7 um for each of channels C1 and C2 and 544 um of
logic west of the macros. The top's cells need 373 um of strip at 54%, and the band,
the burst buffer pairs standing on end and their channel need 598 um, so the
strip is 600 um. The sum gives 1,988.72 x 2,987.44 um. The top's floorplan
script rounds the outline to whole rows and sites, so the block as laid out
is 1,989.12 x 2,993.76 um (5,954,947 um2), 1.505 times as tall as it is
wide.

Release 3.0 keeps this outline. With clock gating, the partition's
synthesized cells with scan take 319,186 um2, so its utilization starts at
49.9%, and the floorplan takes the die of 1,338.72 x 706.86 um as given
instead of deriving it.

The first outline had a 100 um band and a 480 um strip, which gave a
partition of 1,389.12 x 680.40 um and a block of 1,919.52 x 2,887.92 um. Its
top did not clear global routing, because the buses of ports 0 and 3 and of
the memory pairs had too few vertical tracks beside the memories (see the
run record of the top's floorplan).

Partition floorplan
~~~~~~~~~~~~~~~~~~~

The partitions sit in a column on the west edge, port 0 at the south, with
channels of at most 40 um between them. A strip of rows 12 um (25 sites)
wide runs between the block's west margin and the column and holds the top's
MAC port buffers beside the partitions' MAC pins. It comes out of the 40 um
gap to the top strip, which leaves 28 um, so the outline and the top strip
keep their places. Each partition has its logic on the
west side, next to its MAC pins, and its three macros in a column on the east
side, flush with the east edge.

The macro's signal pins lie on one long edge, the south edge in orientation R0.
Bank A is at the north edge in R0, with its pins facing south. Bank B is
mirrored (MX) below it, with its pins facing north, so both banks face
channel C1, which holds the staging datapath and the drain. The record queue is
at the south edge, mirrored (MX), with its pins facing north into channel C2,
which holds the completion builder.

The three macros take 356.3 um of the 645 um height, which leaves 288.7 um for
C1 and C2, about 145 um each. The logic strip west of the macros is
1,300 - 784.5 = 515.5 um wide. The strip and the two channels hold
559,000 um2, so the 300,000 um2 of cells start at 54%.

The east edge carries the lines and records out and the time bus, the
configuration and the host pointers in, at the mouths of C1 and C2. These are
473 signals and 12 clock, reset and scan pins. The two mouths of about 145 um
offer about 1,200 tracks on Metal3 and Metal5, so the pins take about 40% of
them.

Top strip
~~~~~~~~~

The top fills the strip east of the partitions. A band of about 220 um along
the partitions holds the per-port pipeline registers and the vertical buses.
The burst buffer macros stand on end (R90 and its mirror) in two pairs, one at
the north and one at the south, and each pair is turned to face a common
channel between its two macros. Between the pairs, the middle of the strip,
about 1,380 um tall, holds the merge, the time base and the AXI interface at the
east edge. The ring node is placed at the north edge, next to the ring pins.

The strip width follows from the macros and the band: 220 um of band, two
macros of 118.78 um, about 120 um of common channel and about 20 um to the east
edge make about 600 um. The top's 12,000 cells at the partition's estimate of
18.75 um2 a cell need about 225,000 um2, so the top is not tight on area.

A partition connects to the top by 473 signals, and the configuration bus,
the time bus and the memories' data add to them. On the placed top of the
first outline, 1,000 to 1,250 nets crossed the strip between the middle and
the north pair, and about 900 between the middle and the south pair. Across
a 220 um band, Metal2 and Metal4 offer about 458 vertical tracks each and
TopMetal1 about 96. Ports 1 and 2 face the middle of the strip directly. The
buses of ports 0 and 3, which run past a macro pair to reach the middle, use
the band, that pair's common channel and TopMetal1 over the memories, whose
supply straps are 30 um apart for that reason.

Pin sides
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Block top
     - Port partition
   * - West
     - ``mac0_*`` to ``mac3_*``, in port order from the south, each group at
       its partition
     - ``mac_*``
   * - East
     - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``core_clk``, ``core_rst_n``
     - All other ports, at the mouths of C1 and C2
   * - North
     - ``ring_in_*``, ``ring_out_*``, ``ring_clk``, ``ring_rst_n``
     -
   * - South
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     -

Layers and power
~~~~~~~~~~~~~~~~

A partition routes on Metal1 to TopMetal1. The macros' supply pins (``VDD!``,
``VDDARRAY!`` and ``VSS!``) run north and south on Metal4 over the whole macro
height, and Metal5 straps cross them. The partition's supply pins are on
TopMetal1.

The top routes its signals up to TopMetal1 and its power on TopMetal2, and it
joins the partitions' TopMetal1 supply pins with ``add_pdn_connect``. The burst
buffer macros stand on end, so their Metal4 supply pins run east and west and
the straps that cross them run north and south.

Verification
------------

A self-checking top-level testbench serves both levels, through the
partition's instance entry in its sign-off configuration. It is written from
*Matamata-PCE interface* and compares every frame, record and register access
with a reference model. The limits below are the ones that the bench and the
project's own scripts check. Timing, the port budgets and the layout are held
to the sign-off limits of each level.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured by
   * - Merge load, four ports of 64-byte frames at line rate
       (``merge_load_pct``)
     - at most 70%
     - bench run ``workload``
   * - Frames lost in that run (``lost_frames``)
     - 0
     - bench run ``workload``
   * - Stamp latency, time base register to stamp register
       (``stamp_latency_cycles``)
     - at most 4 cycles, equal at all four ports
     - partition latency bench
   * - Drain latency, staging read address register to partition output
       register (``drain_latency_cycles``)
     - at most 4 cycles
     - partition latency bench
   * - Clock insertion delay, block clock pin to any flop or macro clock pin
     - at most 5.1 ns
     - skew and insertion script on the flattened routed block
   * - Clock skew over every flop and macro clock pin
     - at most 0.6 ns
     - skew and insertion script on the flattened routed block
   * - Static IR drop, partition plus top
     - at most 3% a rail
     - sign-off ``ir`` at each level, and the script that adds the levels
   * - Instances of ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - none in any netlist or DEF
     - withdrawn macro check
   * - Internal resets with ``scan_mode`` high
     - follow the pins through capture
     - reset capture simulation
   * - Control outputs after reset, four-state
     - never unknown
     - four-state simulation
   * - Scan chains
     - every chain shifts end to end
     - scan shift simulation

.. list-table::
   :header-rows: 1

   * - Bench run
     - What it drives and checks
   * - ``workload``
     - Four ports at line rate with 64-byte frames. Prints the merge load and
       the lost frames, and gives the activity for power.
   * - ``overload``
     - One word a cycle on every port with mixed lengths. Order, data, no
       stall, counted overflow. The storm with slow responses starts with
       ``axi_awready`` low for 300 cycles and must reach 32 bursts waiting.
       After a core reset, 6,000 frames of 65 bytes a port at line rate
       (about 218,000 cycles) with the host always ready, none lost or
       truncated. After further core resets, 1,700 such frames a port with
       each word 12.8 ns after the one before, with the ports in step and
       then started 0, 3, 7 and 13 cycles apart, none lost; and 1,600 such
       frames a port with ``axi_awready`` low for 1,500 cycles, after which
       the frames in flight must be back at their level before the stall
       within 45,000 cycles, while the traffic still runs; the run prints the
       share of cycles in which W carries a beat while the backlog drains.
   * - ``runts``
     - A runt storm on four ports, then traffic that must complete.
   * - ``filter``
     - Rules on the destination and source addresses and the EtherType, a rule
       past a short frame, dropped and accepted frames back to back with the
       next SOF in the following cycle, rule writes during traffic.
   * - ``long``
     - 1,518-byte and 9,000-byte frames, frames longer than staging, and
       truncation at ``MAX_LENGTH``, with every record field checked. Port 2
       has a data ring of one page and then ``MAX_LENGTH`` 4076, the largest
       that this ring allows, so its frames take all 255 free lines. After a
       core reset, ``MAX_LENGTH`` raised from 64 to 1536 during 1,200-byte and
       4,000-byte frames, and then 5,000-byte frames whose words come at staging
       write periods of 2 to 9 and 14 cycles, each stored whole. After further
       core resets, 1,518-byte frames on ports 0 and 1 and 65-byte, then
       81-byte, frames on ports 2 and 3, all at line rate with the host
       always ready, none lost.
   * - ``sof_abort``
     - A SOF inside open frames of 1 to 20 words. After a core reset, a frame
       ended by the SOF of the next one two cycles after an EOF, on every port,
       with every frame kept, and eight one-word frames back to back, of which
       the first three and then every other one are kept. After another core
       reset, frames of 65 to 68 and 73 to 76 bytes, each followed at once by
       a one-word or three-word frame, at one word a cycle on every port, so
       that staging halves complete in two or three cycles in a row while the
       drain reads; every stored frame is checked byte for byte.
   * - ``errors``
     - FCS and MAC errors, and SLVERR and DECERR on data bursts, on posts and
       on a rewrite, whose slot must keep its posted record. A one-burst frame
       whose burst gets SLVERR and whose post's response is held for 400
       cycles, so that the rewrite must wait for the post alone. After a core
       reset, lost rewrites with record rings of two and four slots, passed by a
       host that follows the rule with ``REWRITES_ANSWERED``, and a rewrite
       written to host memory and still answered SLVERR, which that host must
       read and not pass.
   * - ``ring_full``
     - One port's host data ring held full while the others run, staging full
       at a frame's start, and a full record ring. A long frame that stops
       after its post at a held data ring, while the host waits for a record
       of another port before it releases that ring. After a core reset, frames
       dropped for want of a record slot while the previous frame's burst is
       read, each followed by a 12,000-byte frame behind a held AW channel that
       shows what staging holds.
   * - ``core_reset``
     - Core resets alone in mid-traffic, a done record of the first lap left
       in slot 0 across a reset, and the accesses listed below. After a core
       reset, smaller rings set up once ``PORT_STATUS`` reads idle, and a port
       disabled inside a frame whose rings are then moved.
   * - ``ring_reset``
     - A ring reset alone in mid-traffic, one of them during a register write.
   * - ``registers``
     - Every register, the time base load and the ring status bits. A write
       just past the last rule must not wait for a busy filter.
   * - ``cases``
     - Directed frame cases from the reference model, with the host's
       pointer releases, compared with its expected outcomes.

The sign-off command allows twelve bench runs, so new checks are added to the
run whose set-up they share.

Frame cases
~~~~~~~~~~~

``model/gen_cases.py`` writes each case into ``tests/cases`` as a ``.frames``
file and its expected outcome as an ``.expect`` file, both from the reference
model, and lists the cases in ``index.txt``. Regenerate them with the script,
and run ``make model-check`` to compare them with a fresh generation. Every
case starts from a core reset, and the bench releases nothing unless the case
says so. Fields are separated by spaces, and numbers other than port, gap and
index are hexadecimal.

.. list-table::
   :header-rows: 1

   * - Line
     - Fields
     - Meaning
   * - ``C``
     - Address, value
     - Register write, before the traffic
   * - ``F``
     - Port, gap, flags, bytes
     - A frame, whose SOF comes at least the gap in idle cycles after the
       port's previous word. Flag bit 0 sets ``macN_error`` on its first word,
       and bit 1 leaves out its EOF, so that the next SOF ends it.
   * - ``H``
     - Port, ``DATA_READ``, ``RECORD_READ``
     - The host releases space. The bench sends every earlier frame of every
       port, waits until the bus is quiet, and writes both read pointers of
       the port. The model refuses a pointer that passes the port's write
       pointer.
   * - ``R`` (expected)
     - Port, index, outcome, length, offset, status
     - Outcome of the port's frame with that index, with its record's length,
       buffer offset and status bits 127:112
   * - ``# port N`` (expected)
     - Counter values
     - The port's counters, ``DATA_WRITE`` and ``RECORD_WRITE`` at the end

The case ``ring_wrap`` releases the rings between groups of frames, so that a
frame wraps over the end of a one-page and of a two-page data ring, and the
record phase of ports 0 and 1 goes from 1 to 0 and back to 1.

Resets
~~~~~~

Each reset is tested alone in mid-traffic, and every port that accepts a
transfer is offered one in the first cycle after each reset ends, which is
two edges of its clock after the reset pin rises.

.. list-table::
   :header-rows: 1

   * - Reset
     - Port
     - During the reset
     - First cycle after it ends
     - Run
   * - Core
     - MAC words
     - Frames in progress on every port are lost, and their words are
       ignored.
     - A SOF on port 0, which the disabled port ignores.
     - ``core_reset``
   * - Core
     - ``axi_awready``, ``axi_wready``
     - Both high, with ``axi_awvalid`` and ``axi_wvalid`` low until the
       synchronized reset ends.
     - Both high, and no burst appears before the rings are set up.
     - ``core_reset``
   * - Core
     - ``axi_bvalid``, ``axi_bresp``
     - A SLVERR response offered until the synchronized reset ends, which
       must not count in ``BUS_ERRORS``.
     - ``axi_bready`` must be high.
     - ``core_reset``
   * - Core
     - ``ring_in``
     - Accesses are answered with ``not_ready``, and a read that had started
       before the reset does not complete during it.
     - A write whose status byte arrives as the reset pin rises. The ring
       clock is asynchronous, so its phase to the core's first cycle varies
       from run to run.
     - ``core_reset``
   * - Ring
     - ``ring_in``
     - Ten resets at different points of a register write. Bytes are ignored,
       and the register holds its old or its new value.
     - A packet whose first byte arrives in that cycle.
     - ``ring_reset``
   * - Ring
     - MAC words and AXI
     - Line-rate traffic on every port runs through every ring reset and is
       checked like any traffic.
     - As during the reset.
     - ``ring_reset``

Mutants that no test can catch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off mutant draws of both levels leave the mutants below. None of them
can change an output pin, for the reason given, so no test is written for
them. The prover of the sign-off command did not finish on them, and the
reasons were worked out from the RTL.

.. list-table::
   :header-rows: 1

   * - Level
     - Place
     - Change
     - Reason
   * - Top
     - ``pce_port_config``, ``truncated_q``
     - No reset
     - The register loads a decode of reset registers at every edge. The
       synchronized core reset spans at least two clock edges, so the
       register is 0 when the reset ends.
   * - Top
     - ``pce_port``, ``bresp_valid_q``
     - No reset
     - As above, from the band register of the top, which is reset.
   * - Top
     - ``pce_ingress``, ``port_enable_q``
     - No reset
     - As above, from the band register of ``CTRL``.
   * - Top
     - ``pce_clock_gate`` of a rule register group
     - Clock inverted at the cell
     - The group loads on the falling edge after its write, half a cycle
       early, with the same data. A rule write is applied only between frames
       and acknowledged afterwards, so neither the filter nor a register read
       uses the value in the next cycle.
   * - Top
     - ``pce_completion``, ``read_for_hold``
     - Set in a cycle that writes the record queue
     - Every use of ``read_for_hold`` is qualified by a queue read, and no
       read is issued in a write cycle.
   * - Top
     - ``pce_staging``, ``next_half_low``
     - Loaded when staging is full at a line's first word
     - The frame stores nothing after that word, and the next frame loads
       the register at its first word before any write uses it.
   * - Top
     - ``pce_drain``, ``main_granted``
     - Taken from the grant alone
     - The merge grants only a request that the port presents, and the port
       holds the request until it sees the grant.
   * - Top
     - ``pce_drain``, ``stream_left``
     - Not counted down
     - The count matters only when a token arrives, and the merge never sends
       a stream more tokens than it has beats. The next grant reloads it.
   * - Partition
     - ``pce_port_config``, ``cfg_rdata``
     - No reset, or bit 2 inverted while it holds
     - The top takes the port's read data only with its acknowledge, from the
       cycle that loads them, and the ring side keeps them only for a read.
   * - Partition
     - ``pce_drain``, ``frame_end_ptr``
     - No reset
     - Every frame loads the register, when it ends or when its record is
       fetched, before the drain uses it.

The partition's draw also left a write past the last rule, which waited for
the filter as a rule write does. The ``registers`` run now catches it.

Each level of the release is signed off with ``signoff run
signoff/pce_port_eco.toml`` and ``signoff run signoff/pce_top_eco.toml``, on
the layout after the clock ECO; ``make signoff`` runs both and the project's
own checks. The layout before the ECO has the configurations
``signoff/pce_port.toml`` and ``signoff/pce_top.toml``, which the function
checks and the early sign-off also use. The project's own scripts cover what that
command does not measure: the latencies, the skew and insertion delay over the
flattened block, the IR drop summed over the levels, flat timing across the
hierarchy, the withdrawn macro, the reset capture, the four-state simulation
and the scan shift.

RTL freeze
----------

The RTL is frozen as it stood for the first full pass of both levels to GDS
(the run record *First full pass*). The last changes before the freeze came
from that pass: the AXI queue writes each arriving beat at its tail so that
its clock gate enables do not wait for ``axi_wready``, and ``axi_wlast`` stays
low between beats, which the four-state simulation found unknown. A later
change to the RTL needs a reason from a report, a review finding or a failing
test, and is recorded with that reason.

Two changes followed, each with its reason from the top's sign-off. The ring
side's request is a flop of its own, and the core side loads its copy of the
access fields with the synchronized request (the crossings report, and row F1
of the design review). The descriptor write chooses each port's address beside
its band before the port select, with the same cycle behaviour, because the
single channel select sent its wire to all four bands and back (setup
-1.028 ns at 354 descriptor bits, run record *Closure round*).

Release 3.0 gives wide data-path registers that loaded on every cycle a load
enable, wherever their value is read only under a qualifier that the enable
implies, so that synthesis gates them (the power baseline in the run record
*Power recovery toward release 3.0*: registers and the clock network took 85%
of the partition's power). The partition's configuration counters count on
their event, and its access registers load with their valid. The function at
the ports is the same on every cycle.
