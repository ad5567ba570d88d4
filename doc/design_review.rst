Design review
=============

The plan in *Matamata-PCE specification* was reviewed against the
requirements before any design work. Each finding below was shown with a
concrete failing case, and the plan was then fixed. The last column names the
bench run or the sign-off run that covers the case. Bench runs are run by
``signoff run signoff/pce_top.toml`` and ``signoff run signoff/pce_port.toml``
in their bench check, and the partition is tested where it stands in the top.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 1,518-byte frame is posted at its first burst, when at most 256 bytes
       have arrived. Only the status word was rewritten at EOF, so the host saw
       ``done`` set beside a wrong length. Truncated frames were wrong the
       same way.
     - high
     - The rewrite writes the whole 128-bit record with the final length and
       status.
     - ``long``, ``overload``
   * - R2
     - A 64-byte frame that the filter drops reaches EOF before its verdict.
       Its rewrite was queued at EOF and waited for a post that never came,
       and every later rewrite waited behind it.
     - high
     - A rewrite is made at the later of the frame's end and its post, and
       only for a posted record. Frames dropped by the filter or for want of a
       record slot make neither.
     - ``filter``, ``ring_full``
   * - R3
     - A frame of five words is followed by a SOF with no EOF. The verdict was
       defined only after word 15 or EOF, so the frame never got one, staging
       held it, and the port stopped until reset.
     - high
     - A SOF inside an open frame ends it for the filter as an EOF does, so
       every frame gets exactly one verdict.
     - ``sof_abort``
   * - R4
     - Port 0's host data ring is full, and its rewrite heads the one rewrite
       queue of all ports. Port 1's finished frame stays with ``done`` clear
       behind it, and an analyzer that reads in stamp order never frees port
       0's ring.
     - high
     - A rewrite enters arbitration only once its frame's write responses are
       back, and it waits in a holding slot of its own port.
     - ``ring_full``, and the deadlock check of the message model
   * - R5
     - A dropped 64-byte frame is followed by a SOF in the next cycle. The new
       frame's first half was written after the old frame's lines before the
       drop verdict arrived, and the rewind then put the rest of it elsewhere.
     - medium
     - A frame's first half waits until the previous verdict has been applied,
       at most two cycles, and takes its start line after any rewind.
     - ``filter`` (back-to-back drops at one word a cycle, data checked byte
       for byte)
   * - R6
     - With 32-bit word offsets a 48-bit field starts at byte 0, 4, 8 and so
       on, so the source address (bytes 6 to 11) cannot be matched whole.
     - medium
     - 16-bit word offsets from 0 to 29, comparing bytes 2k to 2k+5, which
       still lie in two consecutive MAC words.
     - ``filter``
   * - R7
     - With the four burst buffer macros as one 256-bit memory, a one-beat
       post or rewrite costs a full entry write and read. Four ports of
       65-byte frames then need 110% of the buffer's cycles.
     - medium
     - Two 128-bit banks, with consecutive beats alternating between them, so
       every beat costs one write and one read of one bank.
     - ``workload`` (merge load at 64-byte frames) and ``overload`` (four
       ports of 65-byte frames at line rate, words back to back or 12.8 ns
       apart, none lost; with a backlog after a 1,500-cycle ``axi_awready``
       stall W carries a beat in 81.1% to 81.5% of cycles, seeds 1 to 5,
       against the 77.2% that the frames need, and the backlog drains)
   * - R8
     - A SLVERR on a frame's second data burst still let the rewrite mark the
       frame done and clean. A SLVERR on the post left the previous lap's
       record in the slot, which the rewrite then made look valid.
     - medium
     - A host write error flag in the status word, set by any non-OKAY
       response to the frame's post or data, and the full-record rewrite of
       R1.
     - ``errors``
   * - R9
     - The ring reset cleared the request's address and data just after the
       core's synchronizer caught the request, so the core wrote zero to
       register 0 while traffic ran.
     - medium
     - The ring side's address and data registers have no reset and load only
       when a request starts. After a ring reset no request starts until the
       synchronized acknowledge is low.
     - ``ring_reset``
   * - R10
     - Four ports of 17-byte frames at line rate need 101% of the merge's
       beats, and 1-byte frames 134%.
     - medium
     - None to the datapath. Every frame keeps its post and rewrite, the
       budget is stated for frames of 64 bytes and more, and a runt storm
       overflows staging into counted truncations without a stall or a loss
       of order.
     - ``runts``
   * - R11
     - Advancing the macro clocks by 0.4 ns leaves 0.2 ns of the 0.6 ns skew
       limit for every flop of the block, less than the 5% derating alone
       spreads across the tree.
     - medium
     - The macro clocks are advanced by at most 0.1 ns, and the macro input
       hold is closed with two delay cells on each driven input.
     - Sign-off ``slack`` (hold at both corners on every macro pin) and
       ``clocks`` at both levels, and the project's skew and insertion script
       on the flattened routed block

A second review of the revised plan found two more cases, which the plan now
handles.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A frame that starts while staging is full gets a record that can never
       be posted, and every later record of the port waits behind it.
     - high
     - The frame is dropped whole, counted in ``FRAMES_OVERFLOW``, and gets no
       record. A frame that runs out of staging later keeps its record and is
       flagged truncated.
     - ``ring_full``
   * - S2
     - Scan capture can reset the design, because the reset override ends with
       shift and a synchronizer loaded with zeros then asserts its reset.
     - medium
     - A ``scan_mode`` pin, held high through load, capture and unload,
       bypasses both reset synchronizers, so the internal resets follow the
       reset pins.
     - The reset capture simulation (``tb/pce_reset_capture_tb.sv``), and the
       scan shift simulation once the chains exist

Changes made after the RTL freeze are listed below, each with the case that
showed it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The sign-off ``crossings`` check of the top found the request
       synchronizer ``u_ring_node.u_request_sync`` fed through logic,
       because the request was decoded from the ring side's two-bit state
       register. The core side used the ring side's direction, address and
       data with no load enable from the synchronized request, so that
       crossing could be listed only as scheme ``other``, which is not
       verified.
     - low
     - The request is a flop of its own with a reset, set and cleared with
       the ``WAIT`` state. The core side loads its copies of the direction,
       address and data in the cycle that the synchronized request is first
       seen, together with ``access_valid``, and holds them until the next
       request. The crossing is listed as ``qualified``.
     - Sign-off ``crossings`` (the request as a synchroniser, the fields as
       qualified), and the ``registers``, ``ring_reset`` and ``core_reset``
       runs on the RTL and in ``gatesim``

Release 2.1 was reviewed for power after hand-off, on its synthesized
netlists and its sign-off at the workload. Each finding below names the run
or test that closes it, or says that it is open.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Clock gating was not throughout: 824 of 3,586 partition flops and
       1,796 of 4,580 top flops stood behind a gate, and every register
       with a load enable outside the filter rules and a few top groups held
       its value through a multiplexer on the free clock. Registers and the
       clock network took 85% of the partition's 29.12 mW.
     - high
     - Every group of eight flops or more that share a load enable sits
       behind a gate inserted by synthesis, with its test enable on
       ``scan_en``, and wide data-path registers load only with their valid.
     - ``make clock-gating`` (also in ``make check`` on the synthesized
       netlists, and its bad-input test), run ``port_gate_1``
   * - P2
     - The partition's configuration registers (326 flops, written only over
       the ring) ran on the free clock: the frame counters added their event
       bit on every cycle.
     - medium
     - The counters count on their event, and the access registers load
       with their valid.
     - ``make clock-gating``, ``registers`` bench run
   * - P3
     - Release 2.1's clock ECO removed the eleven root delay buffers that the
       top's tree step had inserted.
     - medium
     - Open: the tree step still builds what the ECO corrects.
     - open
   * - P4
     - ``route_repair.tcl`` and ``memory_clock_eco.tcl`` ended in a top-level
       ``return`` on paths not taken.
     - low
     - ``route_repair.tcl`` has no ``return`` now. ``memory_clock_eco.tcl``
       had nothing left to do (P5) and is gone from the flow.
     - The flow's stage list
   * - P5
     - The top's tree step let a lagging memory take a balance net behind a
       clock gate.
     - medium
     - A memory hangs only on a free leaf, and the top's move of a lagging
       memory skips nets behind a gate.
     - The tree step's log (a memory's leaf and its lead), trial
       ``port_gate_cts_1``
   * - P6
     - The top was routed against the release partition's abstract and
       signed off with the ECO partition's.
     - medium
     - The top is now placed and routed against the partition's views
       from after its clock ECO (run record *Port mends and the layout
       that carries them*, section *Top of mend_2*, where the top routed
       the old way touched partition wires at five places).
     - open, not yet run
   * - P7
     - ``runs/release_2_1_signoff.log`` named a machine path.
     - low
     - The path is left out.
     - The file
   * - P8
     - Flow scripts opened with long summaries.
     - low
     - ``route_repair.tcl`` and ``clock_balance.tcl`` now open with a title
       only. The clock ECO's scripts still open with theirs.
     - open for the clock ECO's scripts
   * - P9
     - The make targets multiplied by release variant.
     - low
     - Open.
     - open
