Top clock tree and global routing
=================================

The top was taken from the routed partition's views (``port_route_2``)
through placement and the clock tree, and stopped in global routing, which
did not clear its overflow. No detailed route, GDS or sign-off of the top
exists yet. The top RTL was a copy taken at synthesis, which held these
versions of the files that were changing:

.. list-table::
   :header-rows: 1

   * - File
     - MD5
   * - ``pce_time_base.sv``
     - ``cff82eb551fa2e86685534ed9a173b50``
   * - ``pce_burst_buffer.sv``
     - ``d9b3d51fe0bf466b491889408d7e8263``
   * - ``pce_merge_axi.sv``
     - ``d7db4acbe7d2624050621c1cfb9d7463``
   * - ``pce_merge.sv``
     - ``c401558270b78956971aff66b82e9457``
   * - ``pce_top.sv``
     - ``b957052d48975e733d9a447a5f5d3315``

Clock tree
----------

The four burst buffer memories are taken off the clock net before the tree
is built and hung on the leaves of their read data registers, as in the
partition. After the tree they lag those registers by 4 to 77 ps at the slow
corner, so none leads. Their 296 driven inputs got 592 delay cells.

The partitions stay on the tree builder's macro tree. Their views carry a
clock tree path of 1.240 to 1.608 ns at the slow corner, and the tree builder
balanced the registers against it with 75 delay buffers. At the slow corner,
estimated after the tree:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Clock arrival (ns)
   * - Partition clock pins
     - 1.535 to 1.730
   * - Partition flops (pin plus the view's tree path)
     - 2.78 to 3.34
   * - Top registers, 1% to 99%
     - 3.03 to 3.80 (median 3.20)
   * - Top registers, all 4,336
     - 3.02 to 3.88

The largest arrival is 3.88 ns, inside the 5.1 ns insertion limit. The spread
over the block's flops is about 1.1 ns, against the 0.6 ns skew budget, so
the skew target is missed. The late registers are behind clock gates: the
first run put the band and merge registers of some gates 0.4 to 0.5 ns after
the free ones. The top's tree script now moves such a gate up the tree one
stage at a time (55 moves), which brought the worst gate from 0.53 to 0.30 ns
late. Moving the gates earlier tightened their enable paths::

   final | 13 | 164 | 83 | 0 | 31 | +0.0% | -0.722 | -13.8 | -4.5 | 30 | u_merge.u_axi.g_queue\[0\].u_gate.u_cell/GATE

so setup after the tree repair is -0.722 ns, at the gate enables of the AXI
queue. Hold was repaired with 329 buffers.

Global routing
--------------

The first top run, with the partition's LEF written with its layers bloated,
ran 30 rounds of global routing and a further 13 with the clock rules off
without clearing its overflow, and was stopped. The partition's LEF now has
its shapes as they are, which gave the top more Metal4 and Metal5 over the
partitions, and the top sets its own reserves of 0.3 on Metal2 and Metal3
before it routes. Neither cleared the overflow.

A single routing pass with ``-allow_congestion`` showed where it is::

   violation type: Horizontal congestion
           srcs: net:net4181 net:mac2_data[27]
           comment: capacity:0 usage:2 overflow:2
           bbox = (655.2000, 1843.2000) - (662.4000, 1850.4000) on Layer -

The MAC pins face the partitions' MAC pins across the 10 um west margin,
which has no rows, so their 152 port buffers were placed east of the
partitions and every MAC net crossed its partition twice. The routing hook
now removes those buffers, since the partitions buffer these inputs behind
their pins, and puts no antenna cell on a pin joined straight to a port.

.. list-table::
   :header-rows: 1

   * - Single pass
     - Gcells over
     - Overflow
   * - Before, MAC nets across the partitions
     - over 20,000 (report capped)
     - over 43,754
   * - After the MAC buffers are removed
     - 10,738
     - 26,149

With the MAC buffers removed, a whole global route (``top_route_3``) ran its
30 rounds and 6 more with the clock rules off without clearing the overflow,
and was stopped.

What is left is vertical: 12,026 in the strip between the memory pairs,
7,897 over the partitions and 3,735 in the band. The buses between the ports
and the merge run north and south through the band and the strip, where the
memories on end block Metal2 to Metal4. Clearing that needs a floorplan
change (a wider band, or the merge's buses given TopMetal1 tracks over the
partitions), which was not tried.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_route_1``
     - ``top_route_2``
   * - Partition views
     - ``port_route_1``, LEF bloated
     - ``port_route_2``, LEF as drawn
   * - Setup at placement
     - +0.043 ns (earlier views)
     - +0.027 ns
   * - Setup after the tree repair
     - -0.098 ns
     - -0.722 ns (gate enables)
   * - Top register arrival, slow
     - 3.0 to 3.5 ns
     - 3.02 to 3.88 ns
   * - Global route
     - stopped, not converging
     - overflow 26,149 in one pass
   * - Stage reached
     - global route
     - global route

``top_route_3`` is ``top_route_2``'s tree with the MAC buffers removed and the
top's own layer reserves. Its global route was stopped after 36 rounds.

Since these runs the partition's views, the routing hook of the top and its
settings have changed, so the next top run starts again from synthesis.
