First full pass
===============

These runs take both levels of the current RTL from synthesis to GDS on the
600 um strip outline (1,338.72 x 706.86 um partition, 1,988.72 x
2,987.44 um block), and run the whole sign-off of each. The run table is
``runs/runs.csv``; the floorplan trials that led to the outline are in the
record of the top's floorplan.

Partition
---------

``port_route_3`` routed the new outline globally without overflow and with
+0.300 ns of setup, but its detailed route stalled. After 18 passes it was
down to 236 markers, most of them on TopMetal1, and one pass then ran for
30 minutes on one thread::

   Viol/Layer      Metal4 Metal5 To..a1 To..l1
   Metal Spacing        4     15      0    130
   Short               26      7      2     51

The TopMetal1 tracks stood 2.28 um apart, the PITCH of the technology LEF,
while the layer's rules ask for 1.64 um of width and 1.64 um of space. Global
routing therefore counted 44% more TopMetal1 tracks than can be used, and the
detailed router could not place the wires that it was given. With the tracks
3.28 um apart (``flow/platform.tcl``), ``port_route_4`` routed to no marker in
about 15 minutes, and its antenna round left none.

The repair on the routed database then found the slow corner at maximum RC
short, as sign-off had in ``port_route_2``::

   repair: before, worst setup -0.504 ns, hold 0.083 ns, 23 slew and 3 load violations
   repair: after, estimated, worst setup 0.342 ns, hold 0.083 ns, 3 slew and 2 load violations
   repair: 71 nets to route again

Its first attempt stopped in the router (``DRT-1010 Unsupported non-orthogonal
wire``) on nets that it had not touched, because the extraction earlier in the
same session had dropped the router's patches. The extraction now runs in a
session of its own (``route_extract.tcl``), and the repair's route of the
71 nets ended with no marker and no antenna violation.

.. list-table::
   :header-rows: 1

   * - Figure (``port_route_4``, sign-off)
     - Value
   * - Setup, func, slow corner at maximum RC
     - +0.398 ns
   * - Hold, worst of all modes and corners
     - +0.068 ns
   * - Clock insertion from the views, slow, typical, fast
     - 1.269 to 1.644 ns, 0.842 to 1.106 ns, 0.605 to 0.805 ns
   * - Port register skew, slow
     - 0.136 ns (mean 1.603 ns)
   * - Static drop
     - 0.106% on VDD, 0.093% on VSS
   * - Power
     - 28.9 mW
   * - Cell area, wire length
     - 417,650 um2, 1.466 m
   * - DRC, LVS, antennas, routing
     - pass
   * - Slew and load at the slow corner
     - 3 pins over slew (2.56 ns against 2.507 ns), 2 over load (328.5 and
       301.4 fF)

The sign-off run read FAIL on three items, two of them because the pending
rows of the earlier run's setup and RTL misses no longer failed; those rows
were removed. The third, ``record``, compared the run's figures with the
earlier ones in ``runs/signoff.csv``, which now hold this run's. The slew and
load misses stay open in ``signoff/pending``. A rerun of the partition's
sign-off with the updated files was not made.

Top
---

``top_route_4`` took the routed partition's views through placement and the
clock tree in the main work folder. Two faults stopped it at global routing.
The south burst buffer memories, hung on a leaf of their read data registers
far from their clock pins, were clocked 0.66 and 1.07 ns after those
registers, and the read path missed setup by 1.88 ns after the tree repair::

   clock: u_merge.u_buffer.u_bank1_low.u_macro core_clk slow lead_ns -1.071
   final | ... |   -1.880 |  -14.6 | -127.8 |  367 | u_merge.u_buffer.rdata_q\[189\]$_DFF_P_/D

Global routing, with the TopMetal1 tracks now 3.28 um apart, kept about 80
gcells of vertical overflow in the one row under the north memory pair
through its 60 rounds. The top's clock hook now moves each memory that lags
by more than 0.1 ns to the register tree net whose arrival at its pin meets
its read data registers (all four then within 0.03 ns), and the top reserves
0.1 of Metal2 and Metal3 and 0.05 above.

``top_route_5`` ran the committed flow from the placement of ``top_route_4``
in a scratch work folder: the clock tree on four threads, global routing on
six, detailed routing and the rest on fourteen. Its results were then copied
into the main work folder, and the stage keys brought up to date, so that
``make`` takes them as built. Global routing cleared in about ten rounds.
The detailed router stood at 43,952 markers after its first pass, 16,002 of
them Metal2 shorts, and reached none after 14 passes; three antenna rounds
added 278 diodes and ended with none.

The repair on the routed top found it short at maximum RC and repaired what
it could before routing 357 nets again::

   repair: before, worst setup -0.262 ns, hold -0.356 ns, 19 slew and 19 load violations
   repair: after, estimated, worst setup -0.154 ns, hold 0.051 ns, 17 slew and 14 load violations

Sign-off of the top
-------------------

The whole sign-off run of ``top_route_5`` (35 minutes, DRC 21 of them)
passed lock, size, design, grid, placement, bench, equivalence, parasitics,
macros, antenna, corners, coverage, constraints, exceptions, SDC, power
(163.8 mW), routing, RTL, IR drop (0.171% on VDD, 0.249% on VSS), LVS, DRC,
goals and mutants. Hold met at every corner (+0.038 ns). ``levels`` read OPEN
because the partition's own run is OPEN, and ``record`` stopped because
``runs/signoff.csv`` had no row for the top; it now holds this run's
figures. It failed on these, each listed with its figure in
``signoff/pending``:

* ``slack``: setup -1.028 ns at the slow corner, from ``u_merge.desc_rewrite``
  into the descriptor entries, 354 endpoints.
* ``electrical``: slew and load at all three corners. The worst nets are the
  top's scan-out gates, which drive long nets to the south edge without a
  buffer (660.9 fF, 4.39 ns at the port buffer), and a few long wires of the
  merge (539.2 fF).
* ``clocks``: clock slew of 439.6 ps at typical on 16 leaves of the ring
  clock.
* ``gatesim``: the ``registers`` test at every seed and the ``ring_reset``
  test at one seed fail on both the synthesized and the final netlist, while
  they pass on the RTL. This was not diagnosed.
* ``structure``: the four low AXI address bits are constant by design. They
  are now listed under ``[[allow]]`` with that reason, and a run of that
  check alone passed.
* ``crossings``: the ring node's crossings had no entries. With entries for
  its synchronisers, the core reset, the held read data and the held request,
  a run of that check alone leaves two crossings, from the ring side's state
  register into the request synchroniser: the request is decoded from the
  state, so the synchroniser is fed through logic. That needs an RTL change.

Reading the routed picture showed the AXI pins beside the north memory pair,
not in the middle of the east edge. The pin script looks for the south pair
at the core's lower edge within 1 um, and the macro placement put it 2.5 um
above, so both pairs counted as north. The AXI registers followed the pins
north, which lengthens the paths from the south memories and adds to the
crossing traffic under the north pair. This was not fixed.

Own checks on the final netlists
--------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Four-state simulation (``make xcheck XCHECK_STAGE=6_final``)
     - pass, 31 of 31 checks
   * - Scan shift through all 20 chains (``make scan-shift SCAN_SHIFT_STAGE=6_final``)
     - pass
   * - Block clock tree (``make clock-tree``)
     - core insertion 4.248 ns (limit 5.1 ns), core skew 1.401 ns (limit
       0.6 ns, missed), ring skew 0.553 ns, largest macro clock advance
       0.007 ns (limit 0.1 ns)
   * - Flat timing (``make flat-timing``)
     - func slow: setup -1.028 ns at 346 endpoints, hold -0.164 ns at one
       endpoint from partition 3 into the band; func fast: hold -0.078 ns at
       9 endpoints across partition edges; shift: setup met
   * - IR drop over both levels (``make ir-share``)
     - pass: 0.276% on VDD and 0.342% on VSS together (limit 3%)
   * - Latency bench, withdrawn memory, floorplan of both levels
     - pass

The hold misses across the partition edges do not show in either level's own
sign-off, which times the partition by its views.
