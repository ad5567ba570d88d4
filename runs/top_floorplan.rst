Top floorplan for global routing
================================

The top's global routing did not clear its overflow with the first outline
(``top_route_2`` and ``top_route_3``). This record finds the cause on that
database and follows the change of outline through two trials. The trials
took the routed partition's views of ``port_route_2`` and the top netlist of
the same RTL, in a scratch work folder with four threads, and stopped at
global routing.

Cause
-----

One routing pass with ``-allow_congestion`` on the clock tree database of
``top_route_3`` reported 28,794 gcells of overflow, 19,425 of them vertical.
Binned to 144 um, the vertical overflow lies in two blocks of the strip, one
from the middle up past the north memory pair and one from port 0 up past the
south pair (``#`` over 200, ``O`` over 50, ``o`` over 10, ``.`` below)::

   vertical overflow 19425
    2592 |        .  .  |
    2448 |       o#o  . |
    2304 |       O#OO##O|
    2160 |       O#####O|
    2016 |       O##OO#O|
    1872 |       O#OO#Oo|
    1728 |       o#OOOOo|
    1584 |       .Oo    |
    1440 |        o     |
     864 |         .    |
     720 |        o####o|
     576 |       o######|
     432 |       o#OO##O|
     288 |       oOo .o.|

The placed top was then cut across at several heights, and the nets whose
pins lie on both sides of a cut were counted::

   cut y (um)   nets across   largest groups
      700          931        merge_beat_data 77, port time_now 54, cfg_rdata 29
     1900         1227        port time_now 44, data_base 44, merge_beat_data 26
     2300         1021        axi_wdata 54, port time_now 44, axi_awaddr 36

Past a memory pair, whose macros block Metal2 to Metal4, the 100 um band,
the gap, the pair's common channel and the east margin give about 280 um of
Metal2 and Metal4, and TopMetal1 runs over the memories between supply straps
10 um apart. That is about 1,000 vertical tracks after the layer reserves,
against 900 to 1,250 nets and the band's own wiring.

Change
------

The band was widened from 100 to 220 um, so the strip is 600 um, and the
partition outline was derived again for the 1.5 aspect (1,338.72 x
706.86 um, block 1,988.72 x 2,987.44 um). The TopMetal1 straps over the
memories are now 30 um apart.

.. list-table::
   :header-rows: 1

   * - Run
     - Band
     - Top reserves (Metal2, Metal3, above)
     - Global route
   * - ``top_route_3``
     - 100 um
     - 0.3, 0.3, 0.15
     - stopped after 36 rounds, 26,149 in one pass
   * - ``top_floor_1``
     - 220 um
     - 0.3, 0.3, 0.15
     - stopped after two sets of 30 rounds, about 1,000 left
   * - ``top_floor_2``
     - 220 um
     - 0.2, 0.2, 0.1
     - cleared, no overflow

In ``top_floor_1`` the overflow fell by a factor of 25, and what was left
lay in one row of gcells along the south edge of the north memory pair, where
bank A of port 2 in the trial's partition outline also blocks Metal2 to
Metal4 over the partition. Lower reserves in ``top_floor_2`` cleared it; the
resources reported per layer then had 52% of Metal2, 38% of Metal4 and 18%
of TopMetal1 in use::

   Metal2          422331        219645           52.01%             0 /  0 /  0
   Metal4          494567        186575           37.72%             0 /  0 /  0
   TopMetal1        76880         13664           17.77%             0 /  0 /  0
   Total          2124903        572610           26.95%             0 /  0 /  0

Trial on the partition's layers
-------------------------------

Limiting the partition's signals to Metal5, to free TopMetal1 over the
partitions for the top, was tried once on the partition. Its global routing
then stopped with 400 gcells of vertical overflow on Metal2 and Metal4, so
the partition keeps TopMetal1; it used that layer for under 1% of its wire in
``port_route_2``.

Timing seen in the trials
-------------------------

After the tree, ``top_floor_2`` missed setup by 1.31 ns at the enables of the
AXI queue's clock gates, which the tree builder had put on the partitions'
tree, about 1.4 ns ahead of the registers. The enable came from
``axi_wready``, which arrives 3.8 ns after the registers' mean clock::

   3.800    7.368 v input external delay
   0.596    9.397 ^ _15464_/Y (sg13g2_nor2_2)
   0.074    9.471 ^ u_merge.u_axi.g_queue[2].u_gate.u_cell/GATE (sg13g2_slgcp_1)
  -0.302   slack (VIOLATED)

Next to it, the setup repair had strung 20 ``sg13g2_buf_1`` on the path from
``axi_wready`` to the queue pointers, which then missed setup by 0.67 ns while
its hold at the fast corner had 1.17 ns to spare. Three changes followed: the
top's clock tree hook hangs each gate on the register tree, the setup repair
of the top makes no new buffers (``SETUP_MOVE_SEQUENCE``), and the AXI queue
writes each arriving beat at its tail, so that its gate enables no longer
depend on ``axi_wready``. In the next trial (``top_floor_3``, gates hung, RTL
before the queue change) the four queue gates were the only endpoints short
by more than 0.2 ns after the tree repair. Its global route ended its 30
rounds with two gcells over, below the north memory pair, and stopped
(GRT-0116), so the top now has 60 rounds.

What was not run
----------------

The trials stopped at global routing, on the earlier partition views and
outline. The full top run follows from the partition rebuilt to the new
outline.
