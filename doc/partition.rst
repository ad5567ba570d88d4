Port partition boundary
=======================

The port partition ``pce_port`` is hardened once and placed four times. Its
ports are listed below. Every input but the clock, the reset and the scan
pins is taken into a register inside the partition before any logic, and
every output is driven straight from a register, so that each crossing of the partition edge costs one cycle and the
top can add its own pipeline register in the band beside the partition.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Core clock
   * - ``core_rst_n``
     - in
     - 1
     - Synchronized core reset from the top, a timed input
   * - ``mac_valid``, ``mac_sof``, ``mac_eof``, ``mac_bytes``, ``mac_error``, ``mac_data``
     - in
     - 1, 1, 1, 2, 1, 32
     - MAC word, straight from the block's ``macN_*`` pins
   * - ``time_now``
     - in
     - 64
     - Time base, from the top's pipeline register for this port
   * - ``port_enable``
     - in
     - 1
     - ``CTRL`` bit N
   * - ``data_base``, ``data_pages``, ``data_read``
     - in
     - 28, 12, 20
     - Data ring base (address bits 39:12), size in pages, host read line
   * - ``record_base``, ``record_slots``, ``record_read``
     - in
     - 28, 16, 16
     - Record ring base (address bits 39:12), size in slots, host read slot
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 8, 32
     - Configuration access to a port register, one cycle
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - Answer to the access, one cycle, with read data for a read
   * - ``req_valid``, ``req_post``, ``req_addr``, ``req_len``
     - out
     - 1, 1, 36, 4
     - Main request: a data burst or a record post, address bits 39:4, beats
       minus one
   * - ``req_grant``
     - in
     - 1
     - The merge has reserved buffer space for the main request
   * - ``rw_valid``, ``rw_addr``
     - out
     - 1, 36
     - Rewrite request from the port's holding slot
   * - ``rw_grant``
     - in
     - 1
     - The merge has reserved a buffer beat for the rewrite
   * - ``beat_token``
     - in
     - 1
     - The merge asks for the next beat of the port's granted stream
   * - ``beat_valid``, ``beat_data``
     - out
     - 1, 128
     - The answer to a token, ``BEAT_LATENCY`` cycles later
   * - ``bresp_valid``, ``bresp_error``
     - in
     - 1, 1
     - Write response for the port's oldest outstanding grant
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - Scan

The configuration address ``cfg_addr`` is the word index of a port register
counted from offset 0x100 of the port's register window, so ``MAX_LENGTH`` is
0 and ``RULE_CTRL`` of rule r is 0x40 + 8r. The ring set-up registers at
offsets 0x000 to 0x014 are held in the top and arrive as static inputs. A write
to ``DATA_BASE``, ``DATA_PAGES``, ``RECORD_BASE`` or ``RECORD_SLOTS`` also
comes to the port as a configuration write at 0xC0 + the register's word
index, on which the port starts that ring again at its first line or slot. The
top issues one configuration access to a port at a time and waits for its
``cfg_ack``. A write to a rule register is acknowledged once it has been
applied between frames. ``cfg_rdata`` loads only with a read's
``cfg_ack`` and holds that read's data until the next read, through write
acknowledges and idle cycles; the top takes it only with ``cfg_ack`` and
passes only a read's data on to the ring.

Merge handshake
---------------

The port has one stream at a time towards the merge. A stream is a data burst
or a post from the main request, or a rewrite from the holding slot.

#. The port raises ``req_valid`` or ``rw_valid`` with stable fields and holds
   them until the matching grant, a one-cycle pulse. In the cycle after it
   sees the grant, it lowers the request or presents its next request (see
   below).
#. After a grant, the merge sends one ``beat_token`` pulse for each beat it
   wants, starting no earlier than the cycle after the grant. It sends at most
   one token a cycle over all ports, no port a token in the cycle after its
   previous one, and never more than the beats that the stream still owes.
#. For each token seen at its input in cycle c, the port drives
   ``beat_valid`` and ``beat_data`` in cycle c + ``BEAT_LATENCY``
   (``BEAT_LATENCY`` is 5). ``beat_valid`` high carries the stream's next
   beat. ``beat_valid`` low means that the port could not read staging in
   that slot, because a held MAC word was written, and the merge sends
   another token, at any time it chooses. With frames of two words or more,
   the port answers at most two tokens in a row with ``beat_valid`` low,
   whatever the MAC's cadence and the spacing of the tokens. With tokens at
   least two cycles apart, a drain read loses its slot only where two halves
   complete in consecutive cycles while a held write waits, which takes a
   frame that ends within a few words of its start just after another frame's
   end; the port retry bench, with such tokens and frames of 64 to 72 bytes
   and of 8,000 bytes at several word cadences, sees none. The port never
   sends more beats than the stream holds.
#. The port may raise its next request as soon as it has seen the grant of
   its current stream. It may keep ``req_valid`` high through a grant and
   present the next request's fields in the cycle after it sees the grant,
   with no low cycle between. The merge ignores a granted request for three
   cycles after a grant that it sends itself, and for two cycles after a
   grant that the band sends on its behalf, which covers the round trip. The merge can then reserve the next stream early, but
   it sends its grant only in the cycle after the current stream's last beat
   has left the port's pins, so a port never has two streams granted at once.
#. Every configuration access is answered, an address that the port does
   not decode with read data 0.
#. Write responses come back to each port in the order of its grants, one
   ``bresp_valid`` pulse each, with ``bresp_error`` high for a response
   other than OKAY.

Beats of a post or rewrite come from a register in the completion builder,
delayed to the same ``BEAT_LATENCY``, so the merge treats every stream alike.
