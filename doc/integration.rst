Matamata-PCE integration notes
==============================

Matamata-PCE is delivered as one hard block, ``pce_top``, of
1,989.12 x 2,993.76 um, with its four port partitions already placed inside it. You
connect four MAC receive ports on its west edge, an AXI4 write master on its
east edge and the register ring on its north edge. The scan ports are on the
south edge. The block's behaviour at these pins is given in *Matamata-PCE
interface*, and its design in *Matamata-PCE specification*.

Hand-off views
--------------

Run ``make handoff`` in a clean checkout. It builds both levels to GDS with the
clock ECO, or uses the databases of an earlier ``make signoff``, and writes
the views below into
``build/handoff/`` (or the folder that ``PCE_HANDOFF`` names). None of these
files is kept in the repository. The target ends with ``make check-handoff``,
which checks the views against each other, and it fails if any check fails.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``pce_top.gds``
     - The routed block with the partitions and SRAM macros merged in
   * - LEF
     - ``pce_top.lef``
     - Abstract with the signal pins, the supply straps as pins and every
       occupied layer obstructed outside the pins
   * - Liberty
     - ``pce_top_slow.lib``, ``pce_top_typ.lib``, ``pce_top_fast.lib``
     - Timing model of the routed block, one corner a file
   * - Netlist
     - ``pce_top.v``
     - Final netlists of the top and of ``pce_port``, with the SRAMs as cells
   * - SPEF
     - ``pce_top_slow.spef``, ``pce_port_slow.spef`` and the same for
       ``typ`` and ``fast``
     - Extracted parasitics of each level at each corner
   * - SDC
     - ``pce_top_func.sdc``, ``pce_top_shift.sdc``
     - The block's constraints in each mode
   * - Pin order
     - ``pce_top_pin_order.txt``
     - Every pin shape with its edge, layer and position
   * - Manifest
     - ``manifest.sha256``
     - SHA-256 of every other file in the folder

The views are written at the corners below. The wire factors scale the
extracted resistance and capacitance, as in the block's own timing.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - SRAM
     - Wires
   * - ``slow``
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - 1.12
   * - ``typ``
     - 1.2 V, 25 C
     - 1.2 V, 25 C
     - 1.0
   * - ``fast``
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - 0.88

The Liberty view models the block at its pins. Every MAC input ends at a
partition's input register, and every AXI and ring port starts or ends at a
register of the top, so the view holds all of the block's interface timing.
Each model is written with the clocks propagated through the routed tree, so
its arcs include the block's clock insertion delay. Put no further latency on
the block's clock pins. The models are written with ``scan_mode`` and
``scan_en`` free, so they hold the arcs of both modes. ``VDD`` and ``VSS``
appear in them as pins without arcs.

The SDC files are written out resolved and load on their own in OpenSTA. The
port budgets are given against a register clock pin inside the block
(``-reference_pin``), so the SDC files apply to the netlist, not to the
Liberty model. For a flat timing run at chip level, read the kit's cell and
SRAM Liberty of one corner, ``pce_top.v``, ``pce_top_<corner>.spef``, and
``pce_port_<corner>.spef`` once for each of ``u_port0`` to ``u_port3``
(``read_spef -path u_port0``). The netlist has no fill, tap or antenna diode
cells, and the SPEF files leave out the diodes' pins to match, keeping their
wires.

``make check-handoff`` runs the checks below on the folder and ends with a
pass or fail line.

.. list-table::
   :header-rows: 1

   * - View
     - Check
   * - All
     - Every file is present and matches the manifest
   * - Netlist
     - Each module is defined exactly once
   * - LEF
     - Reads in OpenROAD with the kit's technology LEF, and its signal pins
       are the netlist's top ports, with the same directions
   * - Liberty
     - The pins of each corner's model are the netlist's top ports
   * - Pin order
     - Every row matches a pin shape of the LEF, and each edge is in order
   * - SDC
     - Each mode loads in a bare OpenSTA at each corner with the kit's
       Liberty, the block's netlist and SPEF, without a warning, reads no
       other file, and leaves no port and no endpoint unconstrained
   * - GDS
     - The only top cell is ``pce_top``, every placed cell has its content,
       and no cell is ``RM_IHPSG13_1P_512x64_c2_bm_bist``

Pins
----

The LEF gives the position of every pin. The pins are placed in the order
below.

.. list-table::
   :header-rows: 1

   * - Edge
     - Order
     - Pins
   * - West
     - South to north
     - ``mac0_*``, ``mac1_*``, ``mac2_*``, ``mac3_*``, each group beside its
       partition and in the order ``valid``, ``sof``, ``eof``,
       ``bytes[1:0]``, ``error``, ``data[31:0]``
   * - East
     - South to north, in the middle of the edge
     - ``axi_bvalid``, ``axi_bresp[1:0]``, ``axi_bready``, ``axi_wvalid``,
       ``axi_wready``, ``axi_wlast``, ``axi_wdata[127:0]``, ``core_clk``,
       ``core_rst_n``, ``axi_awvalid``, ``axi_awready``, ``axi_awlen[3:0]``,
       ``axi_awaddr[39:0]``
   * - North
     - West to east, above the top's strip
     - ``ring_in_valid``, ``ring_in_data[7:0]``, ``ring_clk``,
       ``ring_rst_n``, ``ring_out_valid``, ``ring_out_data[7:0]``
   * - South
     - West to east
     - ``scan_en``, ``scan_mode``, then ``scan_in[n]`` and ``scan_out[n]`` for
       each chain n from 0 to 19

Each MAC group sits beside the partition that serves it, port 0 at the south,
so place each MAC next to its group. The AXI pins are in the middle of the east
edge, where the merge's interface registers are placed.

On the register ring the block is node 1. It forwards every byte from
``ring_in`` to ``ring_out`` two ring cycles later, so it counts as two cycles
of the ring's delay.

The block drives only part of the AXI4 write channels. Tie ``AWLEN[7:4]``,
``AWSIZE``, ``AWBURST``, ``AWID``, ``AWLOCK``, ``AWCACHE``, ``AWPROT``,
``AWQOS`` and ``WSTRB`` at the fabric to the values given in *Matamata-PCE
interface*, section Ports. The block has no read channels.

At most 32 bursts wait for their write responses. Line rate at four ports of
64-byte frames needs each write response within about 70 cycles of its
burst's last beat, so a fabric that answers later loses frames at that load.

Pin order file
--------------

``pce_top_pin_order.txt`` lists every pin shape of the block in order along
each edge. It is generated by ``flow/handoff/pin_order.tcl`` from the block's
final database, and its header names the script, the database and the die.
Every line that does not start with ``#`` is one pin shape, in the columns
below.

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
   * - ``edge``
     - ``west``, ``east``, ``north`` or ``south``
   * - ``order``
     - Place along the edge, from 1
   * - ``pin``
     - Port name, with the bit in brackets
   * - ``direction``
     - ``input``, ``output`` or ``inout``
   * - ``layer``
     - Metal layer of the shape
   * - ``x``, ``y``
     - Middle of the shape's side on the edge, in um from the block's
       lower left corner
   * - ``width``
     - Length of that side, in um

The west and east edges are numbered from south to north, and the north and
south edges from west to east. A supply strap on TopMetal2 crosses the whole
block, so it is listed on both the west and the east edge. The short supply
shapes on TopMetal1 at the north and south edges are listed on their own
edge. The file is written from the same database as the LEF, and
``make check-handoff`` compares the two shape by shape.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Relation
   * - ``core_clk``
     - 133 MHz (7.5 ns)
     - 25 MHz (40 ns)
     - Clocks the MAC and AXI ports
   * - ``ring_clk``
     - 25 MHz (40 ns)
     - 25 MHz (40 ns)
     - Asynchronous to ``core_clk``, clocks the ring ports

The block's limits are an insertion delay of at most 5.1 ns and a skew of at
most 0.6 ns from its clock pin to any flop or macro clock pin. In release 2.1
the core clock's insertion delay is 2.882 ns at the slow corner and its skew
over the flattened block 0.474 ns, with 5% derating early and late; without
derating the arrivals spread over 0.211 ns. The registers at the block's
ports arrive within 0.077 ns of their mean. The ring clock's insertion delay
is 0.716 ns and its skew 0.090 ns. The port budgets count from the mean
clock arrival at the block's port registers, so balance the clocks of the
MACs and of the AXI fabric to that arrival (2.630 ns at the slow corner in
release 2.1, against 3.738 ns in release 2.0). The part of each port path
that the block leaves to its neighbours is
given in *Matamata-PCE specification*, section Timing budgets.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asserted low asynchronously and released
inside the block through a two-flop synchronizer on their own clock. Hold each
reset low for at least three cycles of its clock. The two resets are
independent, and what each one does alone is given in *Matamata-PCE
interface*, section Resets.

Reset the AXI fabric together with the core. A core reset abandons the bursts
in flight and drops ``axi_bready``, so a fabric that keeps running would wait
for beats and response handshakes that never come.

After a core reset every port is disabled. Write the ring set-up registers of a
port and then enable it in ``CTRL`` before its frames are captured.

Power
-----

The block has one supply, ``VDD``, and its ground ``VSS``. The SRAM array
supply (``VDDARRAY!``) is joined to ``VDD`` inside the block. The supply pins
are the block's TopMetal2 straps, which run east and west across the block,
and the LEF gives their positions. Connect the chip grid to them.

The block routes its signals on Metal1 to TopMetal1 and its power on TopMetal2.
Route nothing of the chip over the block. The LEF obstructs every layer up to
TopMetal1, and TopMetal2 carries the block's own straps.

The block's static IR drop, from its supply pins to any cell at the workload's
power, is within 3% a rail: 1.5% in the top's grid and 1.5% in a partition's
grid. Release 2.1 measures 0.315% on ``VDD`` and 0.315% on ``VSS`` over both
levels, at 169.0 mW for the block. The drop of the chip grid up to the
block's pins comes on top of this, and you must budget it at chip level.

Besides the TopMetal2 straps, the block has short supply shapes on TopMetal1
at its north and south edges. They are listed in the pin order file, and you
may leave them unconnected.

Scan
----

The block has 20 scan chains, each with its own ``scan_in`` and ``scan_out``
bit. Every chain stays in one clock domain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Logic
   * - 0 to 15
     - ``core_clk``
     - Port N on chains 4N to 4N+3
   * - 16 to 18
     - ``core_clk``
     - Block top
   * - 19
     - ``ring_clk``
     - Ring side of the ring node

Hold ``scan_mode`` high through load, capture and unload. The internal resets
then follow ``core_rst_n`` and ``ring_rst_n`` directly, bypassing the
synchronizers, so hold both reset pins high unless a reset is being tested.
``scan_en`` high shifts the chains and opens every clock gate. Shift at 25 MHz
on both clocks. In functional operation hold ``scan_en`` and ``scan_mode``
low.

Staging rebank
--------------

The memory release in use withdraws ``RM_IHPSG13_1P_512x64_c2_bm_bist``, on
which each port's staging was first planned. Each port's staging is rebanked on
two ``RM_IHPSG13_1P_256x64_c2_bm_bist``. Bank A holds bytes 0 to 7 and bank B
bytes 8 to 15 of each 16-byte line, the same split as the old macro's even and
odd words. The drain reads both banks in one cycle, so the rebank adds no bank
multiplexer to the read path and changes nothing at the block's pins. No
netlist or DEF of the block contains the withdrawn macro.

.. list-table::
   :header-rows: 1

   * - Latency
     - Planned
     - Measured
   * - Stamp, time base register to stamp register
     - 3 cycles at every port
     - 3 cycles at every port
   * - Drain, staging read address register to partition output register
     - 3 cycles
     - 3 cycles at every port

Both figures come from the partition latency bench (``make latency``), and
the limit for each is 4 cycles (*Matamata-PCE specification*, section
Verification). The note *Staging rebank* compares the two banks with the
withdrawn macro.

What was checked
----------------

Release 2.1 is release 2.0's layout with a clock ECO on both levels. It was
built and signed off by one ``make -j2 signoff`` in a clean checkout with an
empty ``build/``: both levels to GDS by release 2.0's stages (with the memory
clock repair on the top's routed database), the clock ECO
(``make clock-eco``), and the ECO's sign-off configurations, under which
both levels pass every check of the sign-off command (``pce_port_eco`` 30
checks, ``pce_top_eco`` 31), with no item open. Flat timing over both levels
meets setup and hold at every corner in both modes, and the block clock tree
meets its insertion and skew limits. The four-state simulation, the scan
shift simulation through all 20 chains and the withdrawn memory check pass on
the ECO's final netlists, and the latency bench and the floorplan check
passed in the same run. ``make handoff`` writes the hand-off views from the
ECO's databases.

The GDS was checked with the kit's main DRC rules and LVS, with the partition
and the SRAM macros as black boxes at the top. The kit's density and extra
rules were not run on the block. The views were checked against each other
by ``make check-handoff``, not in a chip-level flow.

