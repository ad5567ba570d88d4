Protocol models
===============

The host write ordering is the block's main protocol. Every accepted frame
reaches host memory as data bursts, a post of its record after the first
burst, and a rewrite of the whole record once the write responses of the post
and of every burst are back. The host frees lines and slots by moving its read
pointers. Two Murphi models in ``model/murphi`` check these rules as
*Matamata-PCE interface* (sections Host memory, AXI4 write master and Where
requests meet), *Port partition boundary* (section Merge handshake) and
*Matamata-PCE specification* (section Host merge) state them.

* ``pce_messages.m`` follows the messages between the ports, the merge, the
  AXI fabric and the host. A message that its receiver does not expect stops
  the run.
* ``pce_merge_pipeline.m`` follows the merge and the partition side of the
  handshake cycle by cycle, with every register between them.

Running the models
------------------

Run ``make model``, which calls ``model/run_models.sh``. The script installs
the Debian package ``rumur`` when it is missing, generates each verifier with
four threads, compiles it with ``cc -O2 -mcx16`` and runs it under a limit of
five minutes. It prints one verdict line a model and exits non-zero when a
model fails, does not build, or runs out of time. You can pass an output
folder as its argument. The default is ``build/model``, where the log of each
run keeps rumur's trace of a failure.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time (4 threads)
     - Result
   * - ``pce_messages.m``
     - 1,609,345
     - 6,461,287
     - 28 to 41 s
     - No error found
   * - ``pce_merge_pipeline.m``
     - 1,224,725
     - 5,489,025
     - 67 to 78 s
     - No error found

Both verifiers run with rumur's own deadlock check off. The message model
checks deadlock with a liveness property, and the pipeline model with a
progress check of its own, so a bounded run that ends idle is not a fault.

Message model
-------------

Each port drains frames of one or two lines. A frame's first burst takes a
record slot when the data ring has room, or the frame is dropped for want of
one. The post follows the first burst, later bursts follow the post, and the
rewrite waits in the port's holding slot until the frame has ended, all its
bursts are issued, and the responses of its post and bursts have returned. The
fabric has one ID, so responses return in issue order. A write answered with
an error leaves memory as it was. The host waits on any posted record that it chooses,
reads the record and the data once ``done`` is set in the current lap's phase,
and then writes both read pointers, which reach the port later.

The model checks these properties.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - No data line or record slot is taken, and no write lands on one,
       before the host has released it. ``DATA_READ`` never passes the port's
       write offset.
   * - Data
     - A record that the host takes as done was written in the current lap,
       has the final length and the host's data read offset, has every line of
       the frame in memory, and has ``host_error`` set exactly when a response
       of its post or data was not OKAY.
   * - Order
     - A post is issued after the frame's first data burst. A rewrite is
       issued after the post, after the last data burst, and after all their
       responses.
   * - Messages
     - A write response arrives only for a frame that waits for one.
   * - Deadlock
     - From every state, a state is reachable with no frame in any port,
       nothing on the bus and the host waiting on nothing. A host that waits
       on one port's record therefore never starves another port (design
       review R4).

.. list-table::
   :header-rows: 1

   * - Size
     - Value
   * - Ports
     - 2
   * - Record ring
     - 3 slots, 2 usable
   * - Data ring
     - 3 lines, 2 usable
   * - Frame
     - 1 or 2 lines, one line a data burst
   * - Writes waiting for a response
     - 2

The model runs two cases in one pass, because two ports with every feature
ran past the time limit.

* Two ports of three frames each, with OKAY responses only. Each write lands
  with its response.
* One port without a frame limit, with SLVERR or DECERR on any post or data
  burst, writes landing in any order, and one core reset at any point. The
  fabric is reset with the core and the host clears the record ring before it
  enables the port again.

It leaves out the filter and its verdicts, staging overflow, the FCS, runt,
truncation and MAC error flags, the counters and registers, the ring reset, and
the merge's burst buffer, which the pipeline model covers. A grant is taken as
the issue of the write, and the two read pointers reach the port together.

Merge pipeline model
--------------------

Each cycle the model moves every register once. A partition raises its main
request and its rewrite request, answers each token at its pins 5 cycles
later with a valid or an invalid beat, and counts its write responses. One
band register lies between the merge and the partition in each direction, so
a beat reaches the merge 7 cycles after its token. The merge holds these
tables.

* The request of each port's two channels, as the band presents it, and a
  settle count that hides a granted request for three cycles after the merge's
  own grant and two after a grant that the band sends.
* The stream of each port, with its token count, and one armed stream that
  waits for the current one to end. The band sends the armed grant with the
  current stream's last beat.
* The descriptor queue in grant order and the burst buffer in two banks, with
  buffer space reserved at the grant.
* The holding register for a beat that meets its bank in use. The held beat
  writes first in the next cycle, then a read, then a newly arriving beat.
* The AW and W registers, and the B routing queue filled at each address
  handshake.

Port 0 carries two frames and port 1 one. A frame is a data burst, its post
and its rewrite, which the port raises once the responses of the burst and
post are back. The fabric accepts addresses and data and returns responses in
any cycle it chooses.

.. list-table::
   :header-rows: 1

   * - Size
     - Value
   * - Ports
     - 2
   * - ``BEAT_LATENCY``
     - 5 cycles
   * - Burst
     - 1 or 2 beats, chosen for each frame at reset
   * - Burst buffer
     - 6 beats, 3 a bank
   * - Bursts waiting for a response
     - 4

The model checks that every W beat belongs to the burst at the head of the
bus in order with ``WLAST`` on its last beat, that W never comes before its
address, that AW and W hold until their handshakes, that each port's bursts
are issued in grant order and its responses return to it in that order, and
that a rewrite's address follows the responses of its frame. It checks that
no beat overwrites an unsent one, no read takes an unwritten one, no bank is
used twice in a cycle, at most one beat reaches the buffer a cycle, a port
never gets a grant that it did not request or a grant before its current
stream's last beat has left, never gets a token beyond its stream, and no
port is passed over twice. With a willing bus and willing ports, a cycle that
changes nothing before the last response is a deadlock.

The ports present their first request in any cycle and every later one as
soon as the handshake allows. Addresses and data values are not modelled,
only the identity of each beat. The SRAM read is folded into the W register,
and reset is left out.

Decisions
---------

Writing the models needed these decisions. The specification must state each
of them.

.. list-table::
   :header-rows: 1

   * - Decision
     - Model
   * - The post is the port's next main request after the frame's first burst,
       ahead of the frame's later bursts.
     - messages
   * - A rewrite leaves the holding slot once the frame has ended, all its
       bursts are issued and every response of its post and bursts is back.
       Rewrites of one port leave in frame order.
     - messages
   * - A port sees a grant at its input register. It presents its next
       request in the following cycle, with no low cycle between.
     - pipeline
   * - The merge sends one token a cycle over all ports, never more tokens to
       a stream than beats it has yet to receive. The choice between two
       streams is free.
     - pipeline
   * - Reservation is round-robin over the ports. A port's main and rewrite
       channels alternate when both wait. The winner waits for room and no
       other port is served past it.
     - pipeline
   * - The limit on bursts waiting for a response counts every reserved burst
       whose response has not returned, addressed or not.
     - pipeline
   * - A burst's address is loaded once its last beat is written into the
       buffer, a held beat included.
     - pipeline
   * - A write answered with SLVERR or DECERR may leave host memory as it was.
     - messages

Findings
--------

The models show four gaps in the contract and one wording to tighten. Each
counterexample below was found by rumur.

Record ring after a core reset
   A frame's rewrite lands in slot 0 with ``done`` and phase 1, and a core
   reset follows before the host reads it. After the reset the port starts
   again at slot 0 with phase 1, so the host takes the old record as done
   (check "done record left from an earlier lap"). *Matamata-PCE interface*,
   section Host memory, must tell the host to write zeros to every record
   slot before it enables the port, at power-up and after each core reset.

Frame longer than the data ring
   With a data ring of two lines (one usable) and a frame of two lines, the
   frame's first line is written and posted, and its second line waits for
   room that only the frame's own record would free. The liveness property
   fails. ``MAX_LENGTH`` reaches 16,380 bytes, while a data ring of one page
   holds 4,080. The specification must require ``MAX_LENGTH`` of at most
   ``DATA_PAGES`` x 4,096 - 16 bytes, or truncate a frame at the ring's size.

Error response to a rewrite
   A rewrite answered with SLVERR leaves its slot posted and never done. A
   host that waits on that record never moves on, and the liveness property
   fails. *Matamata-PCE interface*, section AXI4 write master, counts the
   error and retries nothing, so it must say how the host gets past such a
   slot.

Tokens of several ports
   *Port partition boundary*, section Merge handshake, allows one token a
   cycle to each port. With port 0 on a two-beat burst and port 1 on a
   one-beat burst, tokens to both in one cycle bring two beats to the buffer
   in one cycle (check "two beats reach the burst buffer in one cycle"). The
   handshake must say one token a cycle over all ports.

Lowering the request
   Item 1 of the merge handshake says that the port lowers its request in
   the cycle after it sees the grant, and item 4 lets it keep the request
   high with the next fields. The model follows item 4, with the grant seen
   at the partition's input register. The settle counts of three and two
   cycles are then exactly enough. One cycle less in either case grants the
   port's next request on the strength of the request just granted (check
   "main grant that the port does not expect").

The models also confirm two points. The held beat must have its bank before
any read, or a read and a write meet on one bank. A read then waits one
cycle for each held beat that takes its bank, so the W beats of a burst can
have gaps of a few cycles when arriving beats fall on one bank in consecutive
cycles. The limit on bursts waiting for
a response must count bursts not yet addressed, or the B routing queue
overflows (check "B routing queue overflows").

Counterexamples and bench cases
-------------------------------

Each model was run once with one rule broken in a copy of the model. Every
broken rule below made the run fail. Each counterexample is driven through the
RTL by a case of the named bench run, which checks the property at the block's
pins. Where a case was written for a counterexample, it was also run once on a
bad input (a copy of the RTL with the rule broken, or a wrong bench value) and
seen to fail.

.. list-table::
   :header-rows: 1

   * - Broken rule
     - Failing check
     - Bench case
   * - Rewrite issued before the post's response (messages)
     - "rewrite issued before the B responses of its frame". Without the order
       checks, "B response for a frame that has left the port". Without that
       check too, the post lands after the rewrite, when the host has taken
       the record and released the slot ("record written to a slot that its
       frame does not hold").
     - ``errors``: a frame of one data burst, whose burst gets SLVERR and
       whose post's response the fabric holds for 400 cycles after the
       frame's end. The rewrite's address must follow both responses, the
       record must have ``host_error`` set and ``BUS_ERRORS`` must read 1. With
       the rewrite let go one response early in a copy of the RTL, the case
       fails.
   * - Post issued before the first data burst (messages)
     - "post issued before the first data burst"
     - Every run: the scoreboard matches each post's offset to a data burst
       already issued at that line and fails a post that has none.
       ``workload`` drives it most.
   * - One holding slot for all ports, taken at the later of end and post
       (messages)
     - Liveness. Port 1's two-line frame holds the slot while its second line
       waits for room in a full ring, and port 0's posted record, on which the
       host waits, never completes.
     - ``ring_full``: port 0's data ring is held with room for one burst, so a
       1,518-byte frame is posted and ends with most of its lines waiting. The
       host waits for a frame of port 1, which must be done within 2,000
       cycles, before it releases port 0's ring. Port 0's frame must not be
       done before that, and must then complete.
   * - Rewrite of the status word alone (messages)
     - "done record with a stale length"
     - ``long``: every field of every record, with post and data errors. The
       scoreboard of every run compares each rewrite with its post.
   * - Record ring not cleared after a core reset (messages)
     - "done record left from an earlier lap"
     - ``core_reset``: a done record of the first lap stays in port 1's slot 0
       across a reset, since host memory does not reset. The host clears the
       record rings before it enables the ports, slot 0 must not look done in
       phase 1 before the first frame, and that frame's record must land in
       slot 0 with phase 1. With the clearing left out, the case fails.
   * - Error response to a rewrite (messages)
     - Liveness, the host stops at the slot.
     - ``errors``: SLVERR on a rewrite of port 2. ``BUS_ERRORS`` counts it,
       the slot keeps its posted record and the next slot holds a done record,
       which is how the host gets past the slot.
   * - Data ring smaller than a frame (messages)
     - Liveness, the frame waits for its own room.
     - ``long``: port 2's data ring of one page with ``MAX_LENGTH`` 4076, the
       largest that *Matamata-PCE interface*, section Host memory, allows for
       it. Frames of 4,076 bytes take all 255 free lines and must complete.
       With 4084 in a copy of the bench, the frame is posted and never
       rewritten.
   * - Data room check one line late (messages)
     - "data line written before the host released it"
     - ``ring_full``: every data ring filled to its last free line, with
       one-line frames waiting. No port may write a line past ``DATA_READ``.
   * - Rewrite raised before the responses (pipeline)
     - "rewrite issued before the B responses of its frame"
     - ``errors``: the held post above, and responses 1 to 20 cycles late.
   * - Address of a complete burst sent past an older incomplete one
       (pipeline)
     - "W beat of another burst"
     - ``overload``: invalid beats that delay a burst behind a later post.
   * - Settle one cycle short, for the merge's grant or the band's (pipeline)
     - "main grant that the port does not expect"
     - ``workload``: back-to-back requests with a grant at every stream end.
   * - Armed grant sent one beat early (pipeline)
     - "grant reaches the port before the last beat of its stream has left"
     - ``workload``: two-beat bursts with the next request armed.
   * - Read ahead of the held beat (pipeline)
     - "one bank used twice in a cycle"
     - ``overload``: 65-byte frames on four ports at line rate.
   * - Token beyond a stream's beats, or one token for each port (pipeline)
     - "token with no stream granted", "two beats reach the burst buffer in
       one cycle"
     - ``overload``: four ports at one word a cycle.
   * - Reservation without buffer room (pipeline)
     - The reserved count passes the buffer size.
     - ``overload``: ``axi_awready`` held low for 300 cycles in the storm with
       slow responses. In the RTL the descriptor queue of 16 bursts stops the
       reservations before the 512 beats of the buffer can fill, so the room
       check never decides. The case checks the data of every burst.
   * - Limit that counts only addressed bursts (pipeline)
     - "B routing queue overflows"
     - ``overload``: addresses held back and responses 150 to 250 cycles
       late. At most 32 bursts may wait, and the run fails unless 32 is
       reached.
   * - W read before its address handshake (pipeline)
     - "W beat before its burst's address"
     - ``workload``: ``axi_awready`` low in some cycles.
   * - Response routed to the newest burst (pipeline)
     - "B response for another grant"
     - ``errors``: SLVERR on one port's post among other ports' bursts.
   * - W held until every response is back (pipeline)
     - "merge stops with a willing bus and willing ports"
     - ``workload``: the run must finish.
