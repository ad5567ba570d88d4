Line rate mend and the layout that carries it
=============================================

Four ports at line rate lost frames with the host always ready. The RTL
was mended at commit cc844e0; before it, at 8a32c48, the bench parts named
below fail, and after it they pass. This record holds what was measured,
what changed and the layout run ``mend_7`` that carries the change.

What was seen
-------------

All figures are from the RTL bench (Verilator, ``+period_ns=7.5``), with the
bench of cc844e0 built once on each RTL.

.. list-table::
   :header-rows: 1

   * - Part (run)
     - RTL of 8a32c48
     - RTL of cc844e0
   * - ``spread_in_step`` (``overload``): 1,700 frames of 65 bytes a port,
       one word every 12.8 ns, ports in step
     - FAIL: W 73.3% of cycles, up to 233 frames in flight, 187 frames
       dropped or truncated
     - PASS: W 77.2%, at most 20 frames in flight
   * - ``spread_phases`` (``overload``): the same with ports started 0, 3,
       7 and 13 cycles apart
     - FAIL: W 74.1%, up to 222 frames in flight, 127 frames dropped or
       truncated from cycle 41,937 (phases 0, 9, 23 and 30 passed there,
       with W 75.4% and 173 frames in flight, and were not kept)
     - PASS: W 77.2%, at most 17 frames in flight
   * - ``stall_recovery`` (``overload``): 1,600 frames of 65 bytes a port
       with words back to back, ``axi_awready`` low for 1,500 cycles
     - FAIL: W 77.2% from 1,000 to 15,000 cycles after the stall; 187
       frames in flight 45,000 cycles after it, against 20.5 before it
     - PASS: W 81.4% from 1,000 to 15,000 cycles after the stall, back to
       the level before the stall after 28,500 cycles
   * - ``mixed_65`` and ``mixed_81`` (``long``): 1,518-byte frames on
       ports 0 and 1, 65-byte or 81-byte frames on ports 2 and 3
     - FAIL: 528 and 246 frames dropped or truncated
     - PASS: at most 21 and 16 frames in flight

Over seeds 1 to 5 the mended RTL passes every part; W carries 81.1% to
81.5% while the backlog drains, which takes 26,500 to 29,500 cycles, and the
mixed parts have at most 27 frames in flight. The mixed parts first stood in
the ``workload`` run, whose whole activity gives the sign-off's power, and
moved to ``long`` so that the power workload stays the 64-byte traffic;
there they have at most 25 frames in flight (seeds 1 to 5).

Causes
------

- A port has one stream in the merge at a time, and its next stream starts
  when the current one's last beat is back, 7 cycles after its last token. A
  65-byte frame takes three streams: its five-beat burst, its post and its
  rewrite.
- A drain read that met a staging write came back as an invalid beat, and
  the merge sent another token a loop later, so each such beat cost its port
  7 cycles. With the words 12.8 ns apart, the next frame's staging writes
  fall among the drain's reads of the frame before, and the three streams of
  a frame took about 36 of the frame's 36.27 cycles.
- The merge gave the token, after the stream that needs one more, to the
  oldest stream. Two ports' 16-beat bursts, older than a short frame's
  burst, held every token for 16 cycles or more, and the short frames' port
  fell behind.

Mend
----

- Staging: a drain read has priority over a write. The write waits in the
  held write register, which yields to at most one read and to none when
  another half completes.
- Merge: no port gets a token in the cycle after its previous one, so a
  cycle without a read follows every read and the held write goes then.
  After the one-more-token preference, the token goes to the stream that
  owes the fewest tokens, then to the oldest, by an order matrix registered
  from the owed counts.

The port retry bench adds tokens two cycles apart with no refused beat
allowed: on the staging of 8a32c48 it fails (beats refused from cycle
151,242), on cc844e0 it passes.

The token-order fault in the merge, ``first_choice`` with ``wants_token |
last_token``, fails no part after the mend. It now lets a stream's last
token follow the port's previous token in the next cycle; the held write
yields to that read in nearly every case, so the fault moves beats in time
only, and with a backlog it carried 81.5% against 81.4% (seed 1). The
``line_rate_long`` part that showed it before the mend passes with it.

Layout run mend_7
-----------------

Run ``mend_7`` is ``make -j2 signoff`` in the project's work folder from an
empty partition build (the layout databases of earlier runs are not on
this machine): the partition's stages at cc844e0, its clock ECO in three
tries at 088387e and cfc2798. Stage times are wall clock at eight threads.

Partition to GDS (cc844e0)
   Synthesis 14,700 cells in 11 s, placement in under 2 minutes, the tree
   in 1.5 minutes. Global route without overflow (Metal2 64%, Metal3 70%
   of their resources), estimated setup -0.031 ns after its repair. The
   detailed route went from 7,743 violations to none in 14 passes, about 15
   minutes. The route repair read -0.133 ns setup and -0.001 ns hold and
   estimated +0.170 ns and +0.051 ns after it (99 hold buffers, 1,609 nets
   routed again). GDS and views 34 minutes after the start.

Partition clock ECO, first try (cc844e0)
   The first round planned 327 changes (108 buf_4 and 95 buf_2 insertions,
   56 pairs, 37 larger parents, 12 reparents, 10 gate lifts) and predicted
   the register groups at 1.821 to 2.310 ns. Its legalization moved the
   cells by 2.2 um on average (183.8 um at most), and the incremental global
   route of the 3,411 changed nets stopped with GRT-0232. With the overflow
   allowed by hand (a copy of the script), the detailed route went from
   6,584 violations to none; the antenna repair then stopped with DRT-0352.
   With both allowed (088387e, first part) the three rounds and the first
   clean-up ran, but the completion queue memory, hung at the tree step on
   a leaf whose parent drove 0.33 pF once routed, was read at 2.298, 2.234
   and 2.689 ns against 1.778 to 1.945 ns for its interface registers, and
   the clean-up estimated setup at -0.735 ns with derating. The run was
   stopped there.

Partition clock ECO, second try (088387e)
   The memories may hang their clock pins on a nearby clock net (088387e,
   second part). The first round moved all three, and the third read them
   0.125 ns late to 0.064 ns early against their registers (the first try:
   0.747 ns late for the queue), with register sinks at 1.756 to 2.507 ns.
   The first clean-up then read setup at -1.684 ns with derating, on four
   endpoints: ``u_drain.post_addr[16]`` (-1.684 ns), ``post_addr[29]``
   (-0.86 ns), ``write_phase`` (-0.16 ns) and ``slot_free`` (-0.05 ns). The
   worst is one net, ``_00722_``: an ``sg13g2_xnor2_1`` drives 0.418 pF at
   5.35 ns of slew to a register 301 um away, routed round the congestion
   that the overflow allowance let stand. Its repair estimated -1.141 ns;
   the second clean-up read -1.541 ns and estimated -1.215 ns, and the run
   was stopped there.

Partition clock ECO, third try (cfc2798)
   Each round and clean-up now holds every cell whose master is unchanged
   in place while the legalizer places the new and resized ones
   (``flow/common/legalize_changed.tcl``). The first round held 21,467
   cells and routed 633 nets again, against 3,411; its global route ended
   without overflow and its detailed route reached no violation in five
   passes, with two antenna diodes. The third round read the register sinks
   at 1.613 to 2.174 ns and the memories 0.117 ns late to 0.000 ns against
   their registers. The first clean-up read setup at +0.095 ns and hold at
   +0.001 ns with derating before its repair, and estimated +0.107 ns and
   +0.029 ns after it (599 nets routed again).
   The second clean-up read +0.077 ns and +0.016 ns and changed nothing;
   the last round buffered the drivers over its slew bar and estimated
   +0.331 ns and +0.034 ns (38 nets routed again), and its repeat read
   +0.321 ns and +0.036 ns and changed nothing. The ECO stage ended 47
   minutes after it started, and the partition's views and GDS were
   written again.

Partition sign-off (``pce_port_eco``)
   The make's own sign-off step at 70860b0: SIGNOFF PASS, 30 checks, with
   ``--record``, but its power figure came from a ``workload`` run that
   then held the mixed-length parts (116,808 cycles; 16.480 mW). With those
   parts moved to ``long`` (c94a05d), ``make signoff-eco-port`` on the same
   databases: SIGNOFF PASS, 30 checks, with ``--record`` (excerpt in
   ``runs/mend_7_port_signoff.txt``, picture ``runs/mend_7_port_route.png``
   from ``flow/common/image.tcl``). Setup +0.323 ns and hold +0.034 ns at
   sign-off, DRC and LVS clean, 14,697 synthesized cells, 434,429 um2 of
   cells. Mutants: the same three survivors as before the mend.

   .. list-table::
      :header-rows: 1

      * - Figure
        - ``mend_6``
        - ``mend_7``
      * - Setup, hold
        - +0.334 ns, +0.021 ns
        - +0.323 ns, +0.034 ns
      * - Power at the workload (goal at most 20 mW)
        - 13.137 mW
        - 13.851 mW
      * - Cell area, wire length
        - 430,666 um2, 1.547 m
        - 434,429 um2, 1.583 m

   The power rose by 0.714 mW. Summed from the sign-off's instance report
   by kind (names and cells), it is 5.57 mW in the clock network, 4.38 mW
   in the registers, 2.80 mW in the memories and 1.10 mW in the rest; that
   was not compared with ``mend_6``, whose instance report is not on this
   machine, and the cause is not known. It meets the goal but not the
   figure stated before.

The top
   The top's synthesis, floorplan and placement ran in the same make
   against the new partition views (``check-floorplan-top`` passed), and
   its clock tree was running when this record was written. The top's
   clock ECO, its sign-off, flat timing, the block clock tree (skew, at
   most the 0.786 ns listed before; ``mend_6`` measured 0.763 ns) and the
   IR share have not run on the mended RTL. The make was stopped there.

Layout run mend_8
-----------------

Run ``mend_8`` is ``make -j2 signoff`` at f0f3782 (RTL of cc844e0, flow of
cfc2798) from an empty build folder on a new machine, meant to build the
whole release in one make; it stopped in the top's first clean-up (below).
Stage times are wall clock at eight threads.

The partition
   Every figure that the partition's logs print came out as in ``mend_7``:
   route repair from -0.133 ns setup to an estimated +0.170 ns (99 hold
   buffers, 1,609 nets routed again), the clock ECO's first round with
   330 planned changes and register groups predicted at 1.821 to 2.310 ns,
   the third round's sinks at 1.613 to 2.174 ns. The stages took longer
   than in ``mend_7``: GDS 65 minutes after the start (the detailed route
   35 minutes, the route repair 22), the clock ECO 63 minutes.
   ``pce_port_eco``: SIGNOFF PASS, 30 checks, setup +0.323 ns, hold
   +0.034 ns, 13.851 mW; its ``--record`` left ``runs/signoff.csv``
   unchanged.

   Power by kind from the sign-off's figures, against ``gate_7``'s (the
   last partition whose figures by kind are in ``runs/runs.csv``; RTL
   before the port mends): clock 5.568 mW (5.012), sequential 4.381
   (4.110), combinational 1.098 (1.055), memories 2.804 (2.795). The rise
   is in the clock network and the registers. ``make power-units`` on the
   run puts 5.341 mW in the clock tree's cells, of which 0.616 mW in the
   594 buffers that the clock ECO and its clean-up added (``clock_*``:
   388 buf_4, 185 buf_8, 18 buf_2, 3 buf_16) and 0.817 mW in the tree's 54
   delay buffers (buf_8). The same count on ``mend_6`` was not made (its
   tables are not on this machine), so the cause of the rise from
   13.137 mW is still not shown. Earlier layouts of nearly the same RTL
   spread from 13.137 to 13.535 mW (``mend_1`` to ``mend_4``).

The top
   Floorplan and placement against the partition's ECO views in three
   minutes (``check-floorplan-top`` passed). The tree step (32 minutes)
   inserted 592 delay cells at the memories' inputs and 338 hold buffers,
   and left core_clk at 1.691 to 3.720 ns at the slow corner before the
   clock ECO. Global route without overflow (Metal2 44%, Metal3 19% of
   their resources); its repair took setup from -0.432 ns to an estimated
   +0.034 ns. The detailed route reached no violation, eight antenna diodes
   followed and a second detailed route, 41 minutes in all. The route
   repair read -0.076 ns setup and -0.004 ns hold and estimated +0.219 ns
   and +0.050 ns after it (1,322 nets routed again, and 1,577 nets on
   partition pins routed again whole).

The top's clock ECO
   The first round took five delay buffers off every path from the clock
   pin (44 changes) with the register sinks at 3.487 to 3.858 ns; the second
   read 2.989 to 3.350 ns and planned 569 changes, predicting 3.006 to
   3.291 ns; the third read 2.989 to 3.359 ns and planned 233, predicting
   3.028 to 3.291 ns with the four burst buffer memories within 0.034 ns of
   their interface registers (``mend_6``: 3.149 to 3.338 ns predicted). The
   rounds took 11, 23 and 17 minutes.

The top's first clean-up
   It read setup at +0.089 ns and hold at -0.074 ns with derating, removed
   751 buffers and inverters that drove nothing, split seven wide clock
   nets, gave 16 slow clock pins a twin driver or moved their buffer beside
   its one load (four buffers moved), and estimated +0.100 ns and
   +0.020 ns after repair (622 nets routed again). Its detailed route
   reached no violation and no antenna, but the placement check after the
   fill failed (DPL-0033: three overlaps, three padding misses, one cell
   off its site), and the make stopped there, five hours after its start.
   The legalization held every cell whose master was unchanged, so the
   four moved buffers stayed where the move had put them, off the rows'
   sites. It now holds only cells whose master and origin are both
   unchanged (26ad899); the partition's rounds and clean-ups moved no cell,
   so its databases do not depend on the change.

   The same step, run by hand with the script of 26ad899 on the same
   databases (the make's command for it, eight threads), held 29,739
   cells, four fewer, gave the same estimates, routed clean with one
   antenna round (five nets), and passed the placement check; it wrote
   its database in 12 minutes. The steps after it were not run.

What did not run
   The top's second clean-up, its report and GDS, ``pce_top_eco``, flat
   timing, the block clock tree, the IR share over both levels, and the
   four-state, scan shift, clock gating and withdrawn memory checks on the
   final databases did not run on the mended RTL. Run ``mend_8`` was
   stopped there, since the rest (about 1.5 hours by the stage times above)
   could not end within the session.

What is open
------------

- The top of the mended RTL from its first clean-up on, and the release
  steps after it: not run (``mend_8``, What did not run). ``make -j2
  signoff`` at the head reruns the partition's clock ECO, whose key holds
  the changed legalization script, and the top from its floorplan on:
  about 4.5 hours from an empty build folder by ``mend_8``'s stage times.
- The partition's power at the workload, 13.851 mW against 13.137 mW in
  ``mend_6``: the cause is not known.
- The merge's margin at 65-byte frames is about 5% (see above); frames under
  about 48 bytes can exceed the merge by the specification's reckoning,
  which no bench part measures.
- Mutant 95 of the top draw survives (run record *Port mends and the layout
  that carries them*, What is open).
