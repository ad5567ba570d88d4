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
