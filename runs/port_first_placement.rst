First partition placement
=========================

The first partition RTL synthesized to 17,110 cells, three memories included,
with 3,501 flops and 40 clock gates. After scan replacement and the removal of
the synthesis buffers the cells took 337,698 um2, and the derived die was
1,380.00 x 676.62 um at 53.9% utilization. Synthesis to detailed placement
took 3 minutes 23 seconds on 4 threads, 58 seconds of it in global placement.

Global placement warned that the stock target density was below what the free
rows could hold::

   [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.

The halos cut 20 um from every side of the memories that faces the logic, so
the rows hold the cells at about 69% (``Minimum Feasible Density 0.6900``).
The flow now sets the density as that lower bound plus a tenth of the rest
(``PLACE_DENSITY_LB_ADDON = 0.10``), which gave 0.659 to 0.665 in the runs
since.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Endpoints short
     - Worst path
   * - ``port_place_1``
     - -0.280
     - -3.815
     - 25
     - ``u_drain.release_ptr[1]`` to ``u_drain.post_stamp[31]``, 22 cells
   * - ``port_place_2``
     - +0.506
     - 0
     - 0
     - ``u_drain.burst[4]`` to ``u_config.frames_no_slot[29]``, 19 cells
   * - ``port_place_3``
     - +0.160
     - 0
     - 0
     - ``u_completion.rw_valid`` to ``u_config.frames_truncated[31]``, 18 cells

The RTL changed between these runs (the drain and completion builder), so the
differences are not the flow's. ``port_place_3`` had 343,593 um2 of cells with
scan, a die of 1,389.12 x 680.40 um at 53.9%, 3,580 scan flops in four chains
of 895, and 21,030 placed cells with 380,610 um2 after repair. Its worst paths
all end in the 32-bit frame counters of ``u_config``. Hold, clock skew,
routing and DRC are not measured before the clock tree and routing.
