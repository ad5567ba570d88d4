Port mends and the layout that carries them
===========================================

Seven ways in which the port partition lost or corrupted frames, each shown
at the block's pins with input that *Matamata-PCE interface* allows, were
mended in the RTL. Each has a bench part that fails on the RTL before the
mend (commit fbb6ece) and passes after it. The parts join the twelve bench
runs after a core reset, since the sign-off command takes twelve runs at
most; ``bash tb/run_bench.sh NAME`` runs one part alone.

Causes and mends
----------------

Drop for want of a record slot (``staging_release``, in ``ring_full``)
   The drain moved the staging release pointer straight to a dropped frame's
   end, past the lines of the previous burst that were granted but not yet
   read, and lost the jump when a line was read in the same cycle. Staging
   lost a line in each such round, or counted unread lines as free and let a
   later frame overwrite them. The dropped frame's lines are now freed once
   the release pointer reaches them. Before: host lines with bytes of
   another frame (85 errors in the part), and a staging probe that stored 7,440 bytes after 24
   rounds against 7,680 before them. After: the probe stores 7,680 bytes
   every time.

Lost rewrite with a small record ring (``lost_rewrite``, in ``errors``)
   A rewrite answered with SLVERR was counted only in ``BUS_ERRORS``, and the
   host rule needed a later done record that a full ring cannot give. Each
   port now counts its lost rewrites in ``REWRITES_LOST`` (offset 0x128),
   and the interface gives the host rule that passes such a slot. Before:
   frames 2 to 9 of a two-slot ring had no record. After: every frame is
   recorded with rings of two and four slots.

Rings made smaller (``ring_shrink``, in ``core_reset``)
   The write pointers were kept across a set-up change and wrapped only at
   the ring's end, so a pointer beyond a smaller ring never wrapped. A write
   of ``DATA_BASE`` or ``DATA_PAGES`` now restarts the data ring at offset 0,
   and one of ``RECORD_BASE`` or ``RECORD_SLOTS`` the record ring at slot 0
   with phase 1. ``PORT_STATUS`` (offset 0x12C) tells when a disabled port
   is idle. Before: a burst at offset 0x23A0 of a one-page ring. After: no
   write outside the rings.

Frame open at a disable (``disable_open``, in ``core_reset``)
   The ingress stopped taking words at a disable but left the frame open
   until the next SOF after the enable, so its rewrite went to the next
   rings. A disable now ends the frame, truncated, with the bytes taken.
   Before: no done record for the frame, and ring B's record pointing at
   ring A's offset. After: every record in both rings matches its data.

``MAX_LENGTH`` raised during a frame (``max_length_write``, in ``long``)
   Each word was judged against the ``MAX_LENGTH`` of its cycle, so storing
   resumed after a gap into the last stored line. Each frame now keeps the
   limit of its SOF word. Before: length 880 recorded for 64 bytes stored.
   After: 64 bytes, truncated.

Drain starved by a staging write cadence (``drain_cadence``, in ``long``)
   A drain read lost to any staging write, and with a write every 7 cycles
   every retry of the merge's 7-cycle loop met a write. A read that lost
   now goes first at its next try, and the write waits a cycle in a held
   register. Before: 4,336 of 5,000 bytes stored, truncated. After: stored
   whole at periods of 2 to 9 and 14 cycles. The port-level bench
   (``make port-retry``) sweeps the merge's retry delay from 1 to 16 cycles:
   22 frames truncated before, none after.

Frame cut by a SOF (``sof_cut``, in ``sof_abort``)
   A frame ended by a SOF pushed its record one cycle earlier, relative to
   the pins, than a frame ended by an EOF, so the record buffer of two was
   full at the next frame's first word. The room check now counts the
   buffer's head record as gone when it leaves in the next cycle, the
   earliest in which the new frame can push its own. Before: the frame
   that cut the one-word frame was dropped on every port. After: all kept,
   and eight one-word frames back to back keep the first three and then
   every other one, as the interface now says.

The whole bench passes (twelve runs, 29.6 s on this machine), the latency
bench reads 3 and 3 cycles, and the ``workload`` run gives a merge load of
66.9% with no frame lost. The sign-off function checks of both levels
passed (lock, design, bench, coverage, mutants; ``signoff run --only`` with
an own output folder). Survivors that remain are listed in *What is open*.

Layout run mend_1
-----------------

Run ``mend_1`` is ``make -j2 signoff`` at 71040f9 (the mended RTL) in a
clean clone, with the later bench and make commits pulled into it before
the sign-off steps began; none of them is an input of a flow stage. The
partition went to GDS in 72 minutes (route repair to an estimated +0.048
ns setup and 0.050 ns hold), and its clock ECO took the register sinks from
1.658 - 2.527 ns to 1.829 - 2.399 ns in three rounds. The clean-up after
them estimated +0.125 ns setup and 0.023 ns hold with derating.

``pce_port_eco`` (the make's step ``signoff-eco-port``, with ``--record``):
SIGNOFF FAIL, 27 checks passed, ``slack`` and ``electrical`` failed.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause read from the reports
   * - Recovery, functional, slow
     - -0.260 ns, 45 of 1,619 endpoints
     - ``core_rst_n`` reaches the filter rules' reset pins through a
       ``sg13g2_buf_1`` (``fanout9358``) that drives 177 fF at 1.11 ns slew,
       and an input buffer ``sg13g2_buf_1`` at 0.41 ns
   * - Hold, fast, both modes
     - -0.022 ns, 3 endpoints
     - ``u_staging.bank_a_addr[7]`` to ``bank_wdata[43]``'s scan input, a
       shift path through the new write-hold multiplexers
   * - Slew, slow, both modes
     - 3.352 ns against 2.507 ns, 3 pins
     - ``_10957_`` drives ``u_drain.post_addr[15]`` and ``ANTENNA_14``
   * - Capacitance, slow and typical
     - 348.4 fF against 300 fF
     - input buffer ``input2938``

Every other check passed: DRC, LVS, antenna, equivalence, the gate-level
simulations, power, IR, frozen, clocks, bench, coverage and mutants. Its
figures: power 13.53 mW (goal 20 mW), cell area 428,890 um2, 14,451
synthesized cells. The record was written into the clone's
``runs/signoff.csv`` but is not committed, since the run failed; the file
still holds gate_7's figures.

The top reached its final GDS at 16:41 (route repair to an estimated +0.082
ns setup and 0.050 ns hold) and started its clock ECO on the new partition
views. The run was stopped in the top's first ECO round, since the
partition had already failed and the top's ECO and sign-off would not have
ended before these results were committed. Nothing of the top is signed
off, and flat timing, block clock tree and IR share were not run on this
layout.

What is open
------------

- The partition of ``mend_1`` fails recovery, hold, slew and capacitance as
  listed above. The clean-up after the clock ECO repairs setup, hold, slew
  and load on estimates, and it does not see recovery paths. An ECO round
  that sizes the reset fan-out, repairs the three hold endpoints and the two
  electrical misses on the extracted database, then a top run against the
  new views and both sign-offs, are not done.

- Mutant survivors that the function checks list and that no part kills:
  ``u_drain.req_valid`` stuck at 0 in the busy flag (a request that waits
  for its grant alone, with the frame state idle and no frame admitted, is
  not reached by a ``PORT_STATUS`` read in any part), ``cfg_rdata[2]``
  inverted on its hold path (read data are taken only in the cycle of the
  acknowledge, so this is not seen at the pins), and ``frame_end_ptr``
  without a reset (loaded before it is read).
- Survivors of the top's draw that no part kills, read from the same run and
  not judged one by one: ``u_band0.req_valid_out``, ``bresp_valid_q`` and
  ``truncated_q`` without a reset, a clock gate's clock inverted, the
  ingress's ``port_enable_q`` without a reset, the staging condition
  ``store_position == 2'd0 && full`` stuck at 0 in ``next_half_low``, the
  drain's ``req_valid`` stuck at 1 in ``main_granted`` and ``slot_kind !=
  KIND_NONE`` stuck at 0 in ``stream_left``. Both levels' mutant checks
  pass their bars. A survivor of the top's draw, a count of post and data
  errors in ``REWRITES_LOST``, is now killed by the ``lost_rewrite`` part.
- The ``PORT_STATUS`` read that follows a disable is not tested with a frame
  still in its first 16 words, before the filter's verdict.
