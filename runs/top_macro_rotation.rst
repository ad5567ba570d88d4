Top macro placement on end
==========================

The burst buffer memories stand on end in the top strip. The first top run
stopped in macro placement::

   [ERROR MPL-0034] Cannot place u_merge.u_buffer.u_bank0_low.u_macro at
   (1203.68, 1581.8) (1988.16, 1700.58), outside of the core

``place_macro`` with ``-orientation R90`` checked the memory's unturned
outline (784.48 um wide) against the core, although the turned macro is
118.78 um wide. The top's macro script now sets the orientation and location
of the memories in the database, where the location is the lower left corner
of the turned box, and marks them FIRM. The partitions, which are not turned,
are still placed with ``place_macro``.

A trial in a scratch database confirmed the pin sides of the orientations:
the memory's pins are on its south edge in R0, on its east edge in R90 and on
its west edge in MXR90. The west memory of each pair is R90 and the east one
MXR90, so both face the common channel. The floorplan check reads the side
from the placed ``A_CLK`` pin.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
   * - ``top_bringup_1``
     - macro placement, stopped by MPL-0034
     - n/a
     - n/a
   * - ``top_bringup_2``
     - detailed placement
     - -2.074
     - -920.5

``top_bringup_2`` used the views of the throw-away partition, so its timing is
only a first sight of the top's own paths (the time base accumulator then
reached 53 cells, which its RTL has since split).
