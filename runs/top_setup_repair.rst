Top setup repair at placement
=============================

The first top placement against the partition's views missed setup by
1.326 ns at 309 endpoints (TNS -173.6 ns). The worst paths ran from
``u_merge.settle[6]`` through 22 cells into the descriptor entries
``u_merge.g_desc[*].entry_addr``. The report showed drivers too weak for
their wires rather than too many levels::

   1    0.183    1.722    1.374    6.812 v _10527_/Y (sg13g2_a22oi_1)
   7    0.132    0.838    1.022    4.918 ^ place11050/X (sg13g2_buf_1)

The placement stage of the flow only repairs slew, load and fanout, so an
``a22oi_1`` was left driving 183 fF. A trial on a scratch copy of the placed
top ran ``repair_timing -setup`` against the placement estimates, followed by
``detailed_placement``. It resized 22 cells, inserted one buffer, swapped pins
on two cells and took 20 seconds. Setup repair now follows detailed placement
at both levels. Hold is left to the stage after the clock tree.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Endpoints short
   * - ``top_place_1``, before
     - -1.326
     - -173.6
     - 309
   * - Trial on its database
     - +0.020
     - 0
     - 0
   * - ``top_place_2``, in the flow
     - +0.040
     - 0
     - 0
   * - ``top_place_3``, later views
     - +0.013
     - 0
     - 0
   * - ``top_place_4``, latest RTL, at global placement
     - -0.198
     - -1.045
     - 16
   * - ``top_place_4``, after the repair
     - +0.043
     - 0
     - 0

The top's timing uses the partitions' Liberty views, written from the placed
partition without drivers, one corner a session, so paths inside the
partitions are left out, and wires are placement estimates. In
``top_place_4`` the worst paths start at ``axi_awready`` and pass 10 cells,
after its 3.8 ns budget, into the address registers
``u_merge.u_axi.axi_awaddr`` (+0.043 ns), and the time base's upper half
(``u_time_base.time_value[32]`` to ``time_value[62]``, 35 cells, +0.063 ns)
follows. Both have little margin left for the clock tree and routing.
