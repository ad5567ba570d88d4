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

Layout run mend_2
-----------------

The clean-up's estimate had no wires for the nets that it made itself:
``fanout9358``, the ``sg13g2_buf_1`` behind the recovery miss of
``mend_1``, came from its own ``repair_design``. Two changes followed
(af7812c). Every buffer reached from a ``*rst_n`` port through buffers
alone is made at least an ``sg13g2_buf_4``, and the partition takes a
second clean-up round on the routed and extracted result of the first,
with a hold margin of 0.03 ns.

Run ``mend_2`` is ``make -j2 signoff`` at af7812c in a clean clone. The
partition went to GDS in 36 minutes with the same route repair figures as
``mend_1``, and its clock ECO took the register sinks from 1.658 - 2.527 ns
to a predicted 1.875 - 2.370 ns in three rounds.

.. list-table::
   :header-rows: 1

   * - Clean-up round
     - Found
     - Worst setup and hold with derating, before and after (estimated)
   * - First
     - 79 small clock drivers, 4 clock nets over 8 loads, 6 slow clock
       pins, 285 small reset buffers, 6 slew and 6 load misses
     - -0.329 / -0.037 ns to +0.125 / +0.023 ns, 2,134 nets routed again
   * - Second
     - 2 small reset buffers, 3 slew and 3 load misses
     - +0.261 / -0.010 ns to +0.261 / +0.031 ns, 234 nets routed again

``pce_port_eco`` (the make's step ``signoff-eco-port``, with ``--record``)
then failed two checks, with hold passed at +0.005 ns::

    fail slew/func/slow_1p08V_125C: 3 pins over; worst u_drain.post_addr[15]$_DFFE_PP_/D 3.144 ns (at most 2.507)
    fail recovery/func/slow_1p08V_125C: -0.017183 ns (at least 0), core_rst_n to u_filter.g_rule[2].u_rule.enable$_DFF_PN0_/RESET_B

The recovery path runs through ``fanout9379``, a new ``sg13g2_buf_1`` that
the second round's ``repair_design`` made after the reset buffers had been
sized, driving 180 fF at 1.13 ns of slew. The slew pin is driven by
``_10957_``, an ``sg13g2_xnor2_1`` placed 227 um from its register, which
``repair_design`` judges on its own wire estimate and left in both rounds.

A last clean-up round (ec8ecb9, ``PCE_FINISH_LAST``) sizes the reset
buffers again after the repairs and gives each driver over 2.0 ns of slew
at the slow corner an ``sg13g2_buf_4`` beside it. It ran on ``mend_2``'s
database with the settings of the make stage, from the committed script,
while the run's top went on; its views replaced the second round's before
the top's second clean-up round. It read -0.024 ns (the recovery path) and
+0.027 ns before, buffered ``_10957_`` (3.159 ns), estimated +0.276 ns and
+0.032 ns after, and routed 193 nets again.

``pce_port_eco`` on the result, run by hand with ``--record``: SIGNOFF
PASS, 29 checks passed (lock, rebuilt, levels, faults and record not
applicable).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mend_1``
     - ``mend_2``, last round
   * - Setup and recovery slack, slow
     - -0.260 ns
     - +0.290 ns
   * - Hold slack, fast
     - -0.022 ns
     - +0.007 ns
   * - Slew and load misses
     - 3 pins, 1 load
     - none
   * - Cell area
     - 428,890 um2
     - 431,404 um2
   * - Power at the workload
     - 13.53 mW
     - 13.535 mW

The bench in that sign-off is the one at af7812c; the ``PORT_STATUS``
check of a disable before the filter's verdict (09ebaac) came later, and
its function checks ran on their own (lock, design, bench, coverage,
mutants).

Top of mend_2
-------------

The top was floorplanned against the partition's views from before its
clock ECO, reached GDS at 19:49 (route repair to an estimated +0.082 ns
setup and 0.050 ns hold) and took its clock ECO rounds against the ECO
views of the partition's second clean-up round: register sinks from 3.766 -
4.171 ns to 3.270 - 3.420 ns predicted. Its first clean-up found 12 small
clock drivers, 5 wide clock nets, 19 slow clock pins and one late gate
enable, and estimated +0.048 ns setup and 0.024 ns hold after repair. The
partition's views from its last round replaced those before the top's
second clean-up. That round stopped in the make::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_11543_/Y' and net '_06981_' at grid (1551600, 162000): found route to 1 pins, expected 2

It was in the setup repair's buffer move, on the AXI queue path that the
top's own ``SETUP_MOVE_SEQUENCE`` leaves to sizing. The clean-up now takes
that sequence (3d6b028), and the round ran again by hand on the run's
database with the settings of the make stage. It read -0.084 ns setup and
-0.129 ns hold, estimated +0.027 ns and +0.021 ns after (8 hold buffers),
and routed 45 nets again. The rest of the release steps then ran by make.

``pce_top_eco`` (make step ``signoff-eco-top``, with ``--record``): SIGNOFF
FAIL on ``slack`` and ``lvs``; ``drc`` had not ended when this was written.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause read from the reports
   * - Setup, functional, slow
     - -0.087 ns, 2 of 10,663 endpoints
     - ``u_registers.bus_errors[1]`` to the enable of clock gate
       ``_18413_``: the count's all-ones compare, twelve levels of
       ``nand``/``nor`` after area mapping, then an ``sg13g2_nand2_2`` that
       drives 43 fF to the gate. The clean-up had sized that driver in
       both rounds and estimated +0.027 ns.
   * - LVS, ``macro/pce_port``
     - 5 places
     - Top wires on TopMetal1 (four partitions, 15 um inside their east
       edge) and on Metal4 (one) touch partition wires that its ECO added.
       Each place is free in the views that the top was routed against
       and covered in the ECO's views.
   * - LVS, ``inside/pce_port``
     - "nothing shows that this macro is clean"
     - The partition's sign-off, run again beside the top's by ``make -j2``,
       had emptied its folder. Run alone afterwards (``--only lvs``), this
       item passed and only ``macro/pce_port`` failed.

The flow now places and routes the top against the partition's views from
after its ECO, and the top's sign-off step waits for the partition's
(8a848ff). Neither change has run in a full ``make -j2 signoff``.

Flat timing and the block clock tree ran by hand on the same databases
while the top's sign-off was still in DRC (``make flat-timing`` and ``make
clock-tree`` with the ECO checks' settings, output apart from the make's).

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - Flat timing, four sessions
     - FAIL in all four on 0.256% of nets without parasitics (at most
       0.1%). Functional slow setup -0.087 ns on the path above. Hold is
       +0.009 ns at the fast corner in both modes, and across partition
       edges setup is +0.367 ns and hold +0.059 ns.
   * - Block clock tree
     - FAIL: core_clk skew 0.982 ns (at most 0.6), partition memory clock
       advance up to 0.136 ns (at most 0.1), insertion 3.786 ns (at most
       5.1), and the same nets without parasitics

The IR share step, which reads both sign-off reports, had not run, since
the top's report is written only when its DRC ends.

The nets without parasitics are outputs of clock buffers that drive
nothing: the top's ECO database holds 533 buffers and inverters with no
load, 921 with the chains in front of them, and the release database none.
The clean-up now removes them (0bfd3f3; tried on this database in a scratch
session, not in a run).

Layout run mend_3
-----------------

Run ``mend_3`` is ``make -j2 signoff`` at 9834385 in a clean clone. Its RTL
adds ``REWRITES_ANSWERED`` (4cb41f5) and the ``BUS_ERRORS`` full flag
(9834385), and its flow places and routes the top against the partition's
views from after its clock ECO. The partition went to GDS in 43 minutes,
and its clock ECO took the register sinks from 1.587 - 2.347 ns to 1.753 -
2.366 ns read at the third round. The three clean-up rounds estimated
+0.124, +0.122 and +0.025 ns setup with derating after their repairs, and
routed 1,727, 642 and 404 nets again.

``pce_port_eco`` (the make's step ``signoff-eco-port``, with ``--record``):
SIGNOFF FAIL on ``slack`` alone, 28 checks passed::

    fail setup/func/slow_1p08V_125C: -0.1347 ns (at least 0), record_base_q[0]$_DFF_P_/Q to u_drain.post_addr[34]$_DFFE_PP_/D; 1 of 7840 endpoints miss

The path ends in three cells that the kit has in one size only: an
``sg13g2_o21ai_1`` driving 59 fF, an ``sg13g2_nand3_1`` driving 62 fF and an
``sg13g2_xnor2_1`` driving 101 fF over 276 um to the register, at 0.90, 0.86
and 1.31 ns of slew. Read in one STA session on the final database, the
path had +0.26 ns on the flow's own extraction (``6_final.spef``, not
scaled) and -0.13 ns on sign-off's, whose capacitances are about 1.1 times
the flow's. The clean-up rounds scale the flow's extraction by 1.12 for the
slow corner.

Two rounds then ran by hand on a copy of the partition's result, at 4
threads, from the committed script:

.. list-table::
   :header-rows: 1

   * - Round
     - Read before, setup / hold with derating
     - Changes and estimate after
     - Sign-off setup
   * - Repeat of the last round (1a8fbce's settings)
     - -0.123 / +0.028 ns
     - one cell sized, pins swapped on two, one hold buffer; +0.089 /
       +0.031 ns; 48 nets routed again
     - -0.270 ns, same path (run without ``--record``, ``slack`` its only
       failure)
   * - With slow-driver buffering (82c359d)
     - -0.260 / +0.030 ns
     - 8 drivers over 0.6 ns of slew with setup slack under 0.3 ns take an
       ``sg13g2_buf_4``; +0.320 / +0.031 ns; 275 nets routed again
     - +0.267 ns

The repeat's estimate failed because its pin swaps and sizing were judged
on wires from before them, and the route that followed lengthened the two
nets of the miss (62 to 70 fF and 101 to 107 fF). The flow now runs the
last round twice, and the last round buffers such drivers (1a8fbce,
82c359d), so a full run repeats what ran here by hand, in its order but not
on the same database.

``pce_port_eco`` on the second hand round's result, run by hand with
``--record``: SIGNOFF PASS, 29 checks passed (lock, rebuilt, levels, faults
and record not applicable). Excerpts are in ``runs/mend_3_signoff.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mend_2``, last round
     - ``mend_3``, second hand round
   * - Setup and recovery slack, slow
     - +0.290 ns
     - +0.267 ns
   * - Hold slack, fast
     - +0.007 ns
     - +0.019 ns
   * - Cell area
     - 431,404 um2
     - 431,798 um2
   * - Power at the workload
     - 13.535 mW
     - 13.191 mW

Top of mend_3
-------------

``mend_3``'s top was floorplanned, placed and routed against the
partition's views from after its clock ECO, from the partition's result
before the two hand rounds. Its clock ECO rounds read the register sinks at
3.739 - 4.151 ns and then 3.150 - 3.585 ns, and predicted 3.317 - 3.564 ns.
The make was stopped by mistake during the first clean-up's repair; that
session ran on, and the rest of the make's stages ran by hand with the same
settings. The first clean-up removed 551 buffers and inverters that drove
nothing and estimated +0.023 ns setup after its repairs. The second read
+0.112 ns setup and +0.009 ns hold on the extracted result and routed 10
nets again.

``pce_top_eco``, run by hand with every check but ``drc`` and without
``--record``: SIGNOFF FAIL, 26 checks passed.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - ``slack``
     - Setup +0.118 ns, hold +0.018 ns. The only failure is that nothing
       fails under the pending row of ``mend_2``'s gate enable miss, so the
       row is removed.
   * - ``lvs``
     - Clean. The only failure is the pending row of ``mend_2``'s five
       touches, under which nothing fails, so the row is removed.
   * - ``levels``
     - Fails because the partition's own report from the make says FAIL.
       The top's GDS holds that partition, from before the hand rounds.
   * - ``drc``
     - Not run. It took over two hours at the top in ``mend_2``.
   * - Power at the workload
     - 89.955 mW (goal 115 mW)

Flat timing and the block clock tree then ran by hand on the same databases
(``make flat-timing`` and ``make clock-tree`` with the ECO checks' settings,
apart from the make's output).

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - Flat timing, four sessions
     - FAIL in the functional slow session only: setup -0.141 ns on
       ``u_drain.post_addr[34]`` in each partition, the path of the
       partition's failed sign-off. Hold +0.016 ns at the fast corner, and
       across partition edges setup +0.790 ns and hold +0.094 ns. No net is
       without parasitics.
   * - Block clock tree
     - FAIL: core_clk skew 1.034 ns (at most 0.6), partition memory clock
       advance up to 0.174 ns (at most 0.1), insertion 3.832 ns (at most
       5.1). Without derating the sinks spread 0.705 ns, partition flops
       2.945 - 3.650 ns and top flops 3.046 - 3.446 ns.

Partition clock tree: mend_4
----------------------------

The block clock tree check of ``mend_2`` read core_clk skew 0.982 ns and
partition memory clock advance up to 0.136 ns. Read on ``mend_2``'s
partition, 237 of the 238 late register groups sat behind 35 clock gates
whose own taps arrived 1.15 to 1.77 ns from the pin, where no move of the
clock ECO (at the leaf or one level up) reaches. The staging banks'
memories hung on ungated leaves while 128 of their 138 interface registers
are gated, and the ECO timed each memory with its leaf's latest register.
The ECO now aims each memory clock pin at its interface registers and may
hang a late gate on an earlier ungated clock net (566a9a9).

Run ``mend_4`` is ``make -j2 signoff`` at 566a9a9 in a clean clone, started
from ``mend_3``'s partition build up to its views (the same inputs, so the
content stamps held) and stopped once the partition's sign-off had begun,
since its top could not end within the time left.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mend_3``
     - ``mend_4``
   * - Register sinks read at the third round
     - 1.753 - 2.366 ns
     - 1.741 - 2.108 ns
   * - Memories, predicted advance on their interface registers
     - not judged
     - 0.015, 0.038 and 0.030 ns
   * - Gate lifts in three rounds
     - none
     - 14, 8 and 4
   * - Clean-up estimates of setup with derating
     - +0.124, +0.122, +0.025 ns
     - +0.290, +0.333, +0.332 ns
   * - Slow view insertion over 3,762 clock pins
     - 1.587 - 2.227 ns
     - 1.562 - 1.962 ns
   * - ``pce_port_eco``, by make with ``--record``
     - FAIL, setup -0.135 ns (PASS after two hand rounds)
     - PASS, setup +0.334 ns, hold +0.021 ns
   * - Power at the workload, cell area
     - 13.191 mW, 431,798 um2 (after the hand rounds)
     - 13.137 mW, 430,666 um2

``runs/signoff.csv`` holds ``mend_4``'s figures, and the routed picture
``runs/pce_port_eco_route.png`` is its partition. Excerpts are in
``runs/mend_4_signoff.txt``. The block clock tree check needs a top built
on these views, which has not run, so the block skew and memory advance of
this ECO are not measured. The head's flow adds the repeat of the last
clean-up round and the slow-driver buffering to this run's.

Layout run mend_5
-----------------

Run ``mend_5`` is ``make -j2 signoff`` at 96e5e83 (the head's flow
before 0139647) in a clean clone, with its top built in a second clone.

The partition came out identical to ``mend_4``'s: the same
``6_final.odb`` (same checksum) and the same views, since the repeat of
the last clean-up round found nothing to change and no driver needed the
slow-driver buffering. Its sign-off by make gave SIGNOFF PASS with
``mend_4``'s figures (setup +0.334 ns, hold +0.021 ns, 13.137 mW), so
``runs/signoff.csv`` stays as recorded. The clone was then stopped, as
its top would have stopped where the second clone's did.

The second clone took ``mend_4``'s partition build and made the top from
its floorplan on. Two faults in the handling of that clone are part of the
record:

- The first try was started with ``make -o`` on the partition's ECO
  stage. Make passes no ``-o`` to the sub-makes of the release steps, so
  two of them started the partition's clock ECO again side by side in the
  same folder. That try was stopped, the partition build was copied again
  from ``mend_4``, and the stage's time stamp was set just after its key,
  so that no make takes it for out of date.
- The top's route repair stopped with DRT-1231 (pin
  ``u_port1/beat_data[51]`` without access point) three minutes into its
  detailed route. Most of the partitions' pins in the top lie where no
  routing track crosses their centre (over 1,000 DRT-0419 warnings in
  the first detailed route), and this net was not one that the repair had
  touched. The route repair now takes the wires off every signal net on a
  partition pin before its incremental global route (0139647,
  ``flow/common/partition_nets.tcl``). That stage ran by hand with
  0139647's script (1,400 changed nets and 1,611 nets on partition pins
  routed again, to zero violations, 4 minutes), and make took the rest of
  the top from it with 96e5e83's scripts. The clock ECO rounds and
  clean-ups do not take the change; they routed without the fault here and
  in ``mend_3``.

The top's clock ECO read its register sinks at 3.481 - 3.959 ns in the
first round, 3.127 - 3.435 ns in the third, and predicted 3.149 - 3.338 ns.
Its clean-ups estimated setup at +0.169 and +0.035 ns with derating and
routed 989 and 53 nets again. Sign-off of the top then ran with every
check but ``drc`` (``signoff run --only``, own output folder,
``--record``), and flat timing, the block clock tree and the IR share ran
by hand on those layouts with the ECO checks' settings.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``pce_top_eco``, every check but ``drc``
     - SIGNOFF PARTIAL: 29 passed, ``drc`` not run. Setup +0.046 ns, hold
       +0.015 ns, 90.186 mW at the workload (goal 115 mW), LVS clean,
       ``levels`` passed on the partition's passing report.
   * - ``drc``
     - Not run in that pass: it took over two hours at the top in
       ``mend_2``, and the top's GDS was written 90 minutes before the end
       of the time left for it. A full ``signoff run`` of ``pce_top_eco``
       on the same databases followed in the same clone (``-j 8``,
       ``--record``, with the lock beside it): SIGNOFF PASS, 31 checks,
       ``drc`` 3 of 3 in 1,250 s and the whole run in 43 minutes, with the
       figures of the partial pass.
   * - Flat timing, four sessions
     - PASS: functional slow setup +0.046 ns, fast hold +0.002 ns; across
       partition edges setup +1.100 ns and hold +0.067 ns; no net without
       parasitics.
   * - Block clock tree
     - FAIL on skew alone: core_clk skew 0.763 ns with derating (at most
       0.6; ``gate_7`` read 0.786 ns,
       ``mend_3`` 1.034 ns), 0.454 ns without. Partition memory clock
       advance at most 0.039 ns (at most 0.1), insertion 3.484 ns (at most
       5.1), ring_clk skew 0.372 ns.
   * - IR share
     - PASS: VDD 0.068% + 0.129% = 0.197%, VSS 0.063% + 0.146% = 0.209%.

Without derating the sinks lie at 2.864 - 3.318 ns: top flops 2.864 -
3.267 ns, partition flops 2.869 - 3.318 ns and memories 2.945 - 3.222 ns.
Derating at 5% early and late over the whole insertion adds 0.309 ns, so
the 0.6 ns bar needs the sinks within about 0.29 ns. The partitions' own
spread (0.389 ns in each) is most of it. Excerpts are in
``runs/mend_5_signoff.txt`` and the routed top is
``runs/mend_5_top_route.png``.

Layout run mend_6
-----------------

Run ``mend_6`` builds the top with make at the head's flow (a1f995b,
which holds 0139647's route repair) and signs off both levels with
``make -j2 signoff`` at 7b074e8, whose bench adds two register checks to
the ``lost_rewrite`` part (below). It ran in a clone whose build folder
was copied from ``mend_5``'s second clone: the partition build of
``mend_4`` (the same database as ``mend_5``'s) and the top's stages up to
its detailed route, made there by 96e5e83's scripts.

At a1f995b the content keys of every stage from the partition's final
stage on change, since that stage's key now lists
``flow/common/partition_nets.tcl``. In the partition the script does
nothing, as its flow sets no ``PCE_PARTITION``, and the top's stages up
to the detailed route have no input that 0139647 changed. Make wrote the
new keys, the time stamps of those stages' done files were then set after
their keys in the order of the stages, and ``make clock-eco`` redid the
top's route repair, final stage and clock ECO from the detailed route.

- The route repair reported the same counts as the stage run by hand in
  ``mend_5`` (1,400 nets and 1,611 nets on partition pins routed again),
  and the clock ECO the same sinks and predictions (3.127 - 3.435 ns read
  in the third round, 3.149 - 3.338 ns predicted).
- The top's ``6_final.odb`` of the final stage and of the clock ECO have
  the same checksums as ``mend_5``'s. Each ``6_final.gds`` has the same
  length as ``mend_5``'s and differs only inside the date fields of its
  library and structure headers. So the routed top of ``mend_5``
  (``runs/mend_5_top_route.png``) is the database that make builds at the
  head from this partition.

``make -j2 signoff`` then ran every release step on these databases in 47
minutes, with the lock beside the clone:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``pce_port_eco``
     - SIGNOFF PASS, 30 checks: setup +0.334 ns, hold +0.021 ns,
       13.137 mW; mutants 27 of 30 and 20 of 20 in control logic; lines
       99.5% and branches 98.7%.
   * - ``pce_top_eco``
     - SIGNOFF PASS, 31 checks, ``drc`` 3 of 3 in 1,209 s: setup +0.046
       ns, hold +0.015 ns, 90.186 mW at the workload, LVS clean; mutants
       26 of 30 and 16 of 20 in control logic; lines 99.7% and branches
       99.1%.
   * - Latency, withdrawn memory (placed and final), floorplan, four-state
       and scan shift simulations, clock gating
     - pass
   * - Flat timing, four sessions
     - PASS: functional slow setup +0.046 ns, fast hold +0.002 ns; across
       partition edges setup +1.100 ns and hold +0.067 ns.
   * - IR share
     - PASS: 0.197% on VDD and 0.209% on VSS.
   * - Block clock tree
     - FAIL on skew alone: 0.763 ns with derating against 0.6 ns (0.454
       ns without); memory clock advance 0.039 ns, insertion 3.484 ns. The
       make target ends ``signoff: failed: clock-tree``.

The mutant draw of ``mend_5``'s top held a survivor that the list below
did not name: ``tag_main[tag_head]`` inverted in port 3's
``count_rw_lost``, which counts the errors of data and post writes in
``REWRITES_LOST`` in place of those of rewrites. Port 3 takes one post
error and then one rewrite error in ``lost_rewrite``, so its final count
was 1 either way. The part now also reads ``REWRITES_LOST`` of ports 2
and 3 after their data and post errors, before the rewrite error, and
expects 0 (7b074e8). The mutated bench, built again with that part,
fails the ``errors`` run on that mutant (``REWRITES_LOST`` of port 3
reads 1) and passes it with no mutant; in ``mend_6`` the mutant is
caught. Excerpts are in ``runs/mend_6_signoff.txt``, and the figures of
both levels in ``runs/signoff.csv``.

What is open
------------

- The block clock tree misses its skew target: 0.763 ns with derating
  against 0.6 ns in ``mend_6``, within the 0.786 ns listed before the
  mends. Without derating the sinks lie within 0.454 ns, and each
  partition's own sinks within 0.389 ns; derating adds about 0.31 ns, so
  the target needs the sinks of the whole block within about 0.29 ns,
  which takes a new partition layout. Both levels pass the sign-off
  command.
- ``make -j2 signoff`` has not run end to end at the head from an empty
  build folder: ``mend_6`` took its partition and the top's stages up to
  the detailed route from earlier runs at earlier commits, as described
  above. Such a run takes longer than one working session here (partition
  about 2 hours, top about 2.5 hours, the release steps about 50 minutes).
- The merge's margin at four ports of 65-byte frames at line rate, the
  worst legal length, is about 5%: with a backlog in staging W carries a
  beat in 81.1% to 81.5% of cycles (seeds 1 to 5) against the 77.2% that the
  frames need, so a backlog of about 150 frames drains in 26,500 to 29,500
  cycles. That is the RTL of cc844e0 (run record *Line rate mend and the
  layout that carries it*); before it the merge had none and lost frames.
- Mutant survivors that no part kills. Each was read against the RTL, and
  no input at the block's pins was found that shows it. Only the one marked
  proved has a proof; the others rest on that reading, and a bench probe
  (hierarchical references, not committed) that counted the needed state
  in all twelve runs.

  .. list-table::
     :header-rows: 1

     * - Mutant
       - Why no bench run sees it
     * - ``u_drain.req_valid`` stuck at 0 in the ``PORT_STATUS`` busy flag
       - A request is raised only in the frame-run state and is granted
         before the drain leaves it, so busy is already set by the frame
         state. The probe saw a request outside that state 0 times. A PDR
         proof ran about 25 minutes, and one on a cut-down port about 20,
         without an answer.
     * - ``cfg_rdata[2]`` inverted on its hold path
       - The port's ``cfg_rdata`` differs, but the top takes it only with a
         read's acknowledge, which carries new data. A bench of the
         partition alone would see it; the
         partition boundary document now states the hold.
     * - ``frame_end_ptr`` without a reset
       - Proved: an assertion that it is read only after a load since reset
         holds on the port, with memories and rule enables free.
     * - ``u_band0.req_valid_out``, ``bresp_valid_q``, ``truncated_q`` and
         the ingress's ``port_enable_q`` without a reset (top draw)
       - Each loads every cycle from logic that reset holds at 0, and the
         synchronised reset lasts at least two edges, so each is 0 again
         before reset ends.
     * - A rule value register's clock gate with its clock inverted (top
         draw)
       - The register loads the same write data half a cycle early. A rule
         write is applied only between frames and the top waits for its
         acknowledge, so nothing reads it in that half cycle (probe: 0).
     * - ``store_position == 2'd0 && full`` stuck at 0 in ``next_half_low``
         (top draw)
       - It corrupts the held half only after a line is lost for want of
         room; storing then stops for that frame and the next frame writes
         the half first. The probe saw the state 38 times with no effect.
     * - The drain's ``req_valid`` stuck at 1 in ``main_granted``, and
         ``slot_kind != KIND_NONE`` stuck at 0 in ``stream_left`` (top
         draw)
       - The first needs a grant with no request, the second a token after
         a stream's last beat; the merge sends neither (probe: 0 of each).
     * - The merge's ``start[3]`` stuck at 1 where ``older`` is cleared
         (top draw, from cc844e0 on)
       - Port 3's stream then never counts as older, which matters only
         between two streams that owe equally many tokens; the other one
         takes the token a cycle later, since no port takes two in a row.
         Built into the bench, ``stall_recovery`` printed the same log line
         for line, cycle counts included, and ``spread_in_step``,
         ``spread_phases``, ``mixed_65`` and ``mixed_81`` the same per-port
         peaks of frames in flight.

  Both levels' mutant checks pass their bars in ``mend_6`` (port 27 of 30
  and 20 of 20 in control logic; top 26 of 30 and 16 of 20).
