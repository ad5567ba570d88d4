Clock ECO on release 2.0
========================

Release 2.0 met every check of the sign-off command at both levels but left
the block clock skew over the flattened block at 0.820 ns against 0.6 ns
(``make clock-tree``, 5% derating early and late). Two attempts had gone
into the top's clock tree step (partition taps at the registers' depth in
release 1.0, leaf balance and gate correction in release 2.0). This third
attempt works on the routed databases of both levels, as an ECO on the
frozen release: the release stages stay as they are, and ``make clock-eco``
copies each level's final results to the variant ``clock_eco`` and changes
the clock trees there. The ECO has its own sign-off configurations
(``signoff/pce_port_eco.toml``, ``signoff/pce_top_eco.toml``) with the same
limits and a ``[frozen]`` table against the release databases.

What the release's clock trees were
-----------------------------------

Read on the release 2.0 layouts with sign-off's extraction at the slow
corner, without derating (a dump of every clock pin's arrival in a flat
session, and path reports in OpenROAD on each level's database):

- The partition's registers spread from 1.50 to 1.92 ns behind its clock
  pin, against 1.56 to 1.82 ns on the placement estimate of its clock tree
  step; the estimate matched the final arrivals to a standard deviation of
  0.018 ns except in two places. Leaf buffers ``clkbuf_leaf_244`` to ``250``
  came 0.07 to 0.17 ns late: their parent ``clkbuf_6_50_0`` stands above
  the memory ``u_staging.u_bank_b`` and ``clkbuf_leaf_250`` below it, so the
  net went round the memory, 0.279 pF routed against 0.099 pF estimated,
  with 0.219 ns of slew at the leaf inputs. Six registers hung on branch
  nets beside the leaf buffers and came 0.1 to 0.18 ns early.
- The top's registers, balanced to 3.76 to 3.95 ns on the placement
  estimate, spread from 3.54 to 3.94 ns at the final extraction; the
  difference from the estimate had a standard deviation of 0.066 ns and
  reached 0.25 ns. The late ones sat behind balance buffers.
- The path to every top register began with eleven ``delaybuf`` buffers at
  the root (1.1 ns) and the path to each partition pin with eleven or
  twelve delay buffers of its tap (1.07 ns for ``u_port0``). The two chains
  only delay each side to meet the other, and the derating counts 10% of
  the whole insertion delay (3.9 to 4.2 ns) into the skew.

With the derating, skew = 1.05 x latest - 0.95 x earliest, so at 3.9 ns of
insertion the sinks had to fall within 0.22 ns of each other; at 2.9 ns,
within 0.32 ns.

The ECO
-------

``flow/common/clock_eco.tcl`` works in rounds. Each round extracts the
filled database at the slow corner (``clock_eco_extract.tcl``, wires scaled
by 1.12 as the routed-database repair does), then plans in one session and
applies in another, because the router's incremental mode refused the
estimated parasitics that the judging leaves (EST-0104).

- Groups: the register and memory clock pins on one net form a group; a
  partition clock pin is a group of its own. A group is early or late when
  its latest sink lies outside a window of 0.14 ns around the aim.
- Aim: the median register arrival in the partition; in the top, the middle
  of the partitions (pin arrival plus the middle of the insertion range
  that the partition's slow view carries), plus 0.08 ns for the top's
  registers. The view counts its insertion from an ideal edge at the pin
  while the top drives the pin through its own wire and buffer, and flat
  timing of release 2.0 put the partitions' registers 0.07 to 0.095 ns
  later than that sum. Partition pins are held within 0.02 ns of the
  middle.
- Changes: early groups may take one buffer (``sg13g2_buf_2`` or ``_4``)
  or two ``_4`` between their net and their sinks, or a smaller driver;
  late groups may lose a one-load chain buffer in front of them, take a
  larger driver, a larger driver one level up, or hang their leaf buffer on
  another clock net within 400 um behind the same clock gate (the six whose
  extracted arrival suits best are judged). Each change is judged by the
  placement estimate of the changed tree plus what the extraction added
  before the change, all groups of one kind at once, and is taken when it
  brings the group at least 0.01 ns nearer the aim.
- The top's first round does only one thing: it takes the same number of
  delay buffers off every path from the clock pin (the least number on any
  path), so that every sink moves alike.
- Apply: the new and resized cells are legalized, the nets whose pins
  changed or moved are routed again incrementally, antennas are repaired,
  and the fill goes back in.

Trial
-----

In a scratch copy of the release build, at eight threads, on the flow's
own extraction:

- Partition: three rounds took the registers from 1.513 to 1.947 ns to
  1.619 to 1.851 ns after two rounds (the third, the first with the
  reparent change, was predicted at 1.619 to 1.797 ns); the slow view then
  carried 1.404 to 1.552 ns of insertion, against 1.315 to 1.728 ns.
- Top: the first round took 54 delay buffers out, eleven on every path, and
  moved the registers from 3.727 to 4.138 ns to 2.576 to 2.988 ns in the
  top's session. One balancing round (417 changes, 1,212 nets routed
  again) then gave ``make clock-tree`` on the two trial databases a skew of
  0.487 ns, insertion 2.894 ns and a spread without derating of 0.223 ns.
  The same check on the release databases with the same extraction
  (``make clock-eco-base-check``) reads 0.832 ns, insertion 4.182 ns,
  against 0.820 and 4.150 ns on sign-off's extraction.

A bug in the trial's judging (two inserted buffers undone in the wrong
order) stopped the top's first balancing plan with a crash in the timer; it
was fixed before the committed run.

The committed run
-----------------

``make clock-eco`` ran in the release 2.0 work folder at commit 9a61614,
which changed no input of a release stage, so make left the release
databases as they were (the only key that changed was the new stage's).
Eight threads.

Partition, three rounds (extracted register arrivals, in ns):

.. list-table::
   :header-rows: 1

   * - Round
     - Sinks before
     - Changes
     - Predicted after
   * - 1
     - 1.513 to 1.947
     - 6 ``insert_2``, 3 ``insert_4``, 15 smaller drivers, 5 other nets,
       4 larger parents; 240 nets routed again
     - 1.626 to 1.768
   * - 2
     - 1.587 to 2.078
     - 2 ``insert_2``, 1 ``insert_4``, 5 smaller, 10 other nets, 14 larger
       parents; 76 nets
     - 1.635 to 1.769
   * - 3
     - 1.474 to 1.797
     - 1 smaller, 1 ``insert_4_4``, 6 other nets, 9 larger parents; 69 nets
     - 1.634 to 1.772

Round 1 left one group at 2.078 ns and round 2 one at 1.474 ns: a larger
parent moves all the groups on its net, of which the judging saw only the
late ones, and a leaf buffer hung on another net is judged on an estimate
that knows nothing of the new net's route. The third round's result,
measured by a fourth extraction and plan with nothing applied, was 1.634 to
1.773 ns (0.139 ns), and the partition's slow view then carried 1.422 to
1.562 ns of insertion (release 2.0: 1.315 to 1.728 ns).

Top: the first round took 54 delay buffers out, eleven on every path
(890 register groups had eleven, the four partition pins twelve), which
moved the registers from 3.727 to 4.138 ns to 2.576 to 2.988 ns in the top's
session. Round 2 took 112 ``insert_4``, 51 ``insert_2``, 7 smaller drivers,
52 other nets, 37 larger drivers and 145 taken-out chain buffers (1,277 nets
routed again), which left 2.686 to 2.930 ns; round 3 took 39 changes
(77 nets), predicted 2.694 to 2.834 ns.

Sign-off of the ECO
-------------------

``signoff run signoff/pce_port_eco.toml --record``: SIGNOFF PASS, 29 checks.
Against release 2.0: setup +0.371 ns (+0.356), hold +0.041 ns (+0.068) at
the fast corner, the command's clock skew figure 0.130 ns (0.402) and port
skew 0.066 ns (0.136), power 29.12 mW (28.95), IR 0.108% (0.107%);
``frozen`` passed with 14 cells added, 29 resized, 193 moved, none removed
and 667 nets routed again.

The top's first run, ``signoff run signoff/pce_top_eco.toml --record``,
read SIGNOFF FAIL on three checks, 27 passed, DRC and LVS among them with
the ECO partition's GDS merged in:

- ``slack``: setup -0.022 ns at the slow corner, two endpoints, from
  ``u_merge.desc_port[0]`` into ``g_desc[9].entry_addr[5]``: a 6.8 ns data
  path through 500 fF nets, whose launch and capture clocks the rounds had
  moved by a few tens of picoseconds.
- ``clocks``: 153.08 ps of clock slew at the typical corner (limit 150 ps)
  at ten register clock pins. ``clock_balance14644`` drives five registers
  spread over 150 um, and a round had made it ``sg13g2_buf_2``.
- ``macros``: the partition abstract named in the configuration (the ECO
  partition's) differed from the one in the top's layout on the
  obstructions of Metal2 to Metal5.

The fixes: ``flow/pce_top/clock_eco_finish.tcl`` (since release 3.0
``flow/common/clock_eco_finish.tcl``, for both levels) runs after the top's rounds
and makes every ``sg13g2_buf_2`` that drives more than one clock sink an
``sg13g2_buf_4`` (56 of them), then repairs setup and hold on the extracted
wires of both corners with sign-off's 5% derating. It read setup -0.052 ns
and hold +0.033 ns with the derating, resized two cells, estimated +0.133
and +0.042 ns after, and routed 164 nets again. The ECO's top configuration
names the release partition's abstract, which the top was routed with; the
first run's DRC and LVS had already passed with the ECO partition's GDS in
the layout. The clean-up ran at commit 1692c31 with the commands of the
stage's recipe, on the top's database from the committed run; the keys of
both parts were then written for the files as committed.

The second run, ``signoff run signoff/pce_top_eco.toml --record``, read
SIGNOFF PASS, 30 checks: setup +0.159 ns (release 2.0: +0.026), hold
+0.041 ns (+0.028), the worst clock slew 147.6 ps at the typical corner,
port skew 0.077 ns (0.162) around a mean port register clock of 2.630 ns
(3.738), IR 0.223% (0.224%), power 169.04 mW (169.20), cell area
547,584 um2 (548,105); ``frozen`` passed with 171 cells added, 201 removed,
46 resized and 443 moved, 2,279 nets routed again. The partition's run and
both of the top's were made with ``--record``, the second top run's rows
replacing the first's in ``runs/signoff.csv``; the release rows are
unchanged.

``make signoff-eco`` then ran as one command at commit 7aab91d on that
state; make found both parts of the ECO in place and ran the two sign-off
runs and the own checks: ``pce_port_eco`` SIGNOFF PASS (30 checks, the
record compared), ``pce_top_eco`` SIGNOFF PASS (31), and every own check
below again with the same figures; it ended ``signoff-eco: every step
passed``. ``make handoff-eco`` on the same databases ended
``check_views: PASS, 19 checks``.

Release from a clean checkout
-----------------------------

``make signoff`` now builds the release with the ECO and signs it off: its
steps are the ECO's two sign-off runs and every own check (latency,
withdrawn memory on the placed and on the ECO's final netlists and DEFs,
floorplan, four-state and scan shift simulations, flat timing, block clock
tree, IR share), each in a make of its own that starts as soon as its
databases are there and writes its log and verdict to
``build/signoff/steps/``. Release 2.0's checks moved to ``make
signoff-base``. Run as ``make -j2 signoff``, the partition's ECO, its
sign-off run and the placed checks go beside the top's flow, eight threads
each.

- First try, at commit 14f8908 in a clean checkout: it stopped after two
  minutes with ``[ERROR ORD-0007] .../3_4_place_resized.odb does not
  exist`` in ``3_5_place_dp``. The flow's make got the job server of
  ``-j2``, and the ``do-`` steps of one call do not name the steps they
  follow, so detailed placement started beside resizing. Commit e4d254d
  runs the flow's make with ``-j1``; no stage's key changed.
- Second try, at commit e4d254d in a clean checkout with an empty
  ``build/``: ``signoff: every step passed`` after 3 h 31 min (wall clock
  from ``/usr/bin/time``). ``pce_port_eco`` SIGNOFF PASS, 30 checks;
  ``pce_top_eco`` SIGNOFF PASS, 31 checks; both ``record`` checks passed
  against the rows of the runs above. The partition's release
  ``6_final.odb`` is the same file as release 2.0's; the top's
  ``5_route.odb`` is the same file, and its final netlist is the same,
  while its ``6_final.odb`` differs in bytes with the same size and the
  same log lines. Every round of the ECO printed the same lines as the
  committed run (partition rounds from 1.513 to 1.947 ns, the top's
  clean-up with 56 small clock drivers, setup -0.052 to +0.133 ns
  estimated), and the ECO's final netlists and DEFs of both levels are the
  same files as those of the runs above. The own checks read the same
  figures as below. The ``lock`` check reads not applicable in a checkout
  with no lock beside it; ``signoff run --only lock`` passes for both ECO
  configurations in the project's work folder. The excerpt is in
  ``runs/release_2_1_signoff.log``.
- ``make handoff``, which now writes the views from the ECO's databases,
  ended ``check_views: PASS, 19 checks`` at commit 72a4a8f in the work
  folder of the runs above.

Own checks on the ECO's layout
------------------------------

Run with the sign-off runs' layouts and extraction of the ECO
(``PCE_PORT_SIGNOFF=build/signoff/pce_port_eco``,
``PCE_TOP_SIGNOFF=build/signoff/pce_top_eco``), as ``make signoff-eco``
does:

- ``make clock-tree``: CLOCK TREE PASS. core_clk insertion 2.882 ns, skew
  0.474 ns with derating (0.211 ns without); top registers 2.534 to
  2.744 ns and the four partitions' registers 2.562 to 2.732 ns without
  derating, memories 2.627 to 2.722 ns; largest memory clock advance
  0.018 ns; ring_clk insertion 0.716 ns, skew 0.090 ns. Release 2.0 read
  0.820 ns skew and 4.150 ns insertion.
- ``make flat-timing``: 4 of 4 sessions pass. Worst setup +0.151 ns, hold
  +0.041 ns (fast corner); across partition edges setup +1.059 ns and hold
  +0.375 ns at the slow corner, hold +0.170 ns at the fast corner.
- ``make ir-share``: 0.315% on VDD and 0.315% on VSS (partition 0.108% and
  0.093%, top 0.207% and 0.223%).
- ``make xcheck`` and ``make scan-shift`` on the ECO's final netlists
  (stage ``6_final``): XCHECK PASS, SCAN PASS through all 20 chains.
- ``scripts/check_withdrawn_macro.tcl`` on the ECO's final netlists and DEFs
  of both levels: all passed.
- The latency bench and the floorplan check, which the ECO does not touch
  (no RTL, macro, pin or row changes), ran in the clean checkout's ``make
  -j2 signoff`` above: LATENCY PASS and all floorplan items passed.

Weaknesses and what is left
---------------------------

- A larger parent moves every group on its net, and the judging looks only
  at the late ones; a leaf buffer hung on another net is judged on the
  placement estimate, which does not see the new route. Both made outliers
  in the partition's first two rounds that the third put back. A rule that
  takes a larger parent only when all its groups are late was written and
  not run, so it is not in the committed script.
- The aim shift of 0.08 ns for the top's registers is a constant taken from
  flat timing of release 2.0, not measured by the stage. On the ECO the top
  registers (2.534 to 2.744 ns) and the partitions' (2.562 to 2.732 ns)
  came out centred within 0.01 ns.
- The partition's hold margin fell from +0.068 to +0.041 ns at the fast
  corner.
- The top keeps the release partition's abstract. DRC and LVS passed on the
  GDS with the ECO partition in it, so no top wire meets a changed partition
  wire, but the top's router never saw the new obstructions.
- Two scripts of the release stages end with ``return`` at the top level of
  a session (``route_repair.tcl`` when nothing misses,
  ``memory_clock_eco.tcl`` when no memory is on a gated clock), which stops
  OpenROAD with an error; neither path was taken in the release runs. The
  top's clock tree step still lets a lagging memory take a gated balance
  net. Both are release-stage faults, left as they are, since the release
  stages are frozen under the ECO.
