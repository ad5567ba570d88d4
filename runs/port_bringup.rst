Partition flow bring-up
=======================

The partition flow was first run on a throw-away netlist that had the
partition's ports and its three memory instances, before the partition RTL was
complete. Four faults of the flow showed up, and each was fixed in the flow
before the RTL arrived.

Memory load limit
-----------------

Global placement stopped when the resizer buffered the memories' outputs::

   [ERROR RSZ-0169] Max cap for driver u_staging.u_bank_b.u_macro/A_DOUT[9] of type
   RM_IHPSG13_1P_256x64_c2_bm_bist is unreasonably small 0.000pF.

The memory Liberty gives ``max_capacitance : "6.4e-14"`` on ``A_DOUT`` under a
capacitive load unit of 1 pF, so the limit is read as zero. The load tables of
the same pins end at 0.064 pF, so the value was written in farads. The
technology setup now restates it as 0.064 pF in its run-time copy of every
memory Liberty, at all three corners. Sign-off reads the kit's own files, so
its electrical check may still see the zero limit on these pins.

Placement checks
----------------

The first run of the placement checks after global placement failed three
items:

* ``macros``: the three memories ended 0.10 um east of the core, because
  ``place_macro`` moved them onto its own grid, and the core's lower left
  corner had been snapped from 5.04 um to the site and row grid. The macros
  are now placed with ``-exact``, and the core margins are whole sites and
  rows.
* ``supply_pins``: 2,236 supply pins of the port buffers that global placement
  inserts had no net. ``global_connect`` now runs after global placement and
  after detailed placement.
* ``grid_VDD`` and ``grid_VSS``: ``check_power_grid`` counted every cell that
  was not yet on a row as unconnected (PSM-0039). Before legalization the check
  now traces only the grid and the fixed macros (``-floorplanning``), and after
  detailed placement it traces every cell.

Pins at the channel mouths
--------------------------

On the smaller throw-away partition, channel C1 was 92 um high and its 234
pins, one track apart on one layer, did not fit. Consecutive pins now take
Metal3 and Metal5 in turn at the same position, and the positions are spread
over the mouth, up to four tracks apart.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Failed checks
   * - ``port_bringup_1``
     - global placement, stopped by RSZ-0169
     - not run
   * - ``port_bringup_2``
     - global placement
     - macros, supply_pins, grid_VDD, grid_VSS
   * - ``port_bringup_3``
     - detailed placement
     - pin_sides (mouth of C1)
   * - after the pin fix
     - detailed placement
     - none

The timing of these runs says nothing about the design and is not quoted.
