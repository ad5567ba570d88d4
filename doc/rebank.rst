Staging rebank
==============

Each port partition keeps its staging ring of 256 lines of 16 bytes in two
SRAM banks of ``RM_IHPSG13_1P_256x64_c2_bm_bist``. Bank A
(``u_staging/u_bank_a``) holds bytes 0 to 7 of each line and bank B
(``u_staging/u_bank_b``) bytes 8 to 15, both at the same 8-bit line address.
The first architecture placed the same 4 KB in one
``RM_IHPSG13_1P_512x64_c2_bm_bist``, with the two halves of a line in
consecutive words. The current memory release withdraws that macro for yield,
so the staging was rebanked. The rebank changes nothing at the block's pins.

.. list-table::
   :header-rows: 1

   * - Item
     - First architecture
     - Design
   * - Macro
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (withdrawn)
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
   * - Macros for staging, a partition
     - 1
     - 2 (``u_staging/u_bank_a``, ``u_staging/u_bank_b``)
   * - Address bits a macro
     - 9
     - 8
   * - Words holding one 16-byte line
     - 2, at word addresses 2L and 2L + 1
     - 1 in each bank, at line address L
   * - SRAM macros in the block
     - 12
     - 16

The rebank is the old macro interleaved on bit 0 of its word address. That
bit now selects the bank on the write side, where the writer already knows
which half it holds. A drain read enables both banks at one line address in a
cycle with no write, and the two 64-bit halves are captured side by side in the
read data register at the macro pins. No bank multiplexer lies on the read
path, so the drain keeps the three cycles of *Matamata-PCE specification*,
section Partition latencies.

Latency
-------

The partition latency bench is run with ``make latency``. It builds the
block with the kit's functional model of the 256x64 macro, drives 16-word
frames on all four ports (three rounds with SOF in the same cycle on every
port, then one round with staggered SOFs) and probes the registers of each
partition. The bench fails if any stamp or any drain read differs from the
single figure it prints, or if a figure exceeds its bound.

For this document the bench's build and run commands were run as
``make latency`` runs them, with Verilator 5.046 on four threads, on the
committed RTL and in a build folder of their own. The run passed, and its
figures are the same at every port.

.. list-table::
   :header-rows: 1

   * - Path
     - Bound
     - Port 0
     - Port 1
     - Port 2
     - Port 3
     - Samples a port
   * - Time base register to stamp register
       (``stamp_latency_cycles``)
     - 4 cycles, equal at all ports
     - 3
     - 3
     - 3
     - 3
     - 4 stamps
   * - Staging read address register to partition output register
       (``drain_latency_cycles``)
     - 4 cycles
     - 3
     - 3
     - 3
     - 3
     - 16 drain reads

The bench printed these lines, among a stamp line for every SOF::

   cycle 1153: port 0 stamp 0000210480000000, 3 cycles after the time base
   cycle 1153: port 1 stamp 0000210480000000, 3 cycles after the time base
   cycle 1153: port 2 stamp 0000210480000000, 3 cycles after the time base
   cycle 1153: port 3 stamp 0000210480000000, 3 cycles after the time base
   port 0: 16 drain reads measured
   port 1: 16 drain reads measured
   port 2: 16 drain reads measured
   port 3: 16 drain reads measured
   FIGURE stamp_latency_cycles 3
   FIGURE drain_latency_cycles 3
   LATENCY PASS

The stamp path does not pass through staging, so the rebank cannot change it.
It is listed because the bench measures both figures in one run.

Withdrawn macro
---------------

``make check-withdrawn`` reads the synthesized netlist, the placed netlist
and the placed DEF of both levels and searches each for the withdrawn name as
a whole word. It also searches the flow's run-time platform copy, which the
technology setup writes without the withdrawn macro's files, for any file of
that macro and for its entry in the memory list. The kit itself still holds
the macro's views, and the check fails on the kit's platform folder, as the
run record *Checks on bad inputs* shows.

Note that the target's prerequisites are the placed stages of both levels.
``make`` brings their stage keys up to date first and rebuilds a stage whose
inputs have changed. To check the existing files alone, run the script
directly. This is how it was run for this document, on the placed files in
the flow's work folder:

.. code-block:: sh

   tclsh scripts/check_withdrawn_macro.tcl -macro RM_IHPSG13_1P_512x64_c2_bm_bist \
       -platform build/platform/ihp-sg13g2 \
       build/flow/pce_port/results/ihp-sg13g2/pce_port/base/{1_2_yosys.v,3_place.def,3_place.v} \
       build/flow/pce_top/results/ihp-sg13g2/pce_top/base/{1_2_yosys.v,3_place.def,3_place.v}

It exited with 0 and printed::

   PASS build/flow/pce_port/results/ihp-sg13g2/pce_port/base/1_2_yosys.v: no RM_IHPSG13_1P_512x64_c2_bm_bist in 115647 lines
   PASS build/flow/pce_port/results/ihp-sg13g2/pce_port/base/3_place.def: no RM_IHPSG13_1P_512x64_c2_bm_bist in 66039 lines
   PASS build/flow/pce_port/results/ihp-sg13g2/pce_port/base/3_place.v: no RM_IHPSG13_1P_512x64_c2_bm_bist in 95155 lines
   PASS build/flow/pce_top/results/ihp-sg13g2/pce_top/base/1_2_yosys.v: no RM_IHPSG13_1P_512x64_c2_bm_bist in 106584 lines
   PASS build/flow/pce_top/results/ihp-sg13g2/pce_top/base/3_place.def: no RM_IHPSG13_1P_512x64_c2_bm_bist in 87623 lines
   PASS build/flow/pce_top/results/ihp-sg13g2/pce_top/base/3_place.v: no RM_IHPSG13_1P_512x64_c2_bm_bist in 101505 lines
   PASS build/platform/ihp-sg13g2 files: no file of RM_IHPSG13_1P_512x64_c2_bm_bist
   PASS build/platform/ihp-sg13g2/memories.mk: memory list without RM_IHPSG13_1P_512x64_c2_bm_bist
   check_withdrawn: all passed

The placed partition DEF places exactly the three 256x64 macros that the
floorplan calls for::

   - u_completion.u_queue.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 548960 7560 ) FS ;
   - u_staging.u_bank_a.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 548960 580520 ) N ;
   - u_staging.u_bank_b.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 548960 294040 ) FS ;

CI runs the partition's half of the check (``make check-withdrawn-port``) as
part of ``make check``.

Area and floorplan
------------------

The macro outlines below are the ``SIZE`` statements of the two macros' LEF
in the kit's ``sg13g2_sram`` library. Both macros have every signal pin on
the south edge in orientation R0.

.. list-table::
   :header-rows: 1

   * - Staging
     - Outline (um)
     - Area a partition (um2)
     - Area of four partitions (um2)
   * - One ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - 150,102.4
     - 600,409.6
   * - Two ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78 each
     - 186,361.1
     - 745,444.3
   * - Increase
     - 46.22 um of macro height
     - 36,258.7 (24.2%)
     - 145,034.7

The increase is 3.8% of the partition's die of 1,338.72 x 706.86 um. The two
macros are as wide as the withdrawn one, so the logic strip west of the
macros keeps its width, and the rebank costs only macro height.

The floorplan was planned with the rebank already in place. The
specification's first outline estimate counts three macros of 784.48 x
118.78 um (279,500 um2) in each partition, and the partition outline, the
channel heights and the block outline in *Matamata-PCE specification*, section
Floorplan, were all derived from that column. Bank A sits at the north edge
in R0 and bank B mirrored below it, so that both face channel C1 with the
staging datapath and the drain. The record queue sits mirrored at the south
edge, facing C2.

The partition's floorplan in the flow's work folder, on the outline of
``port_route_4``, shows this column. The floorplan logs printed::

   outline: die 1338.72 x 706.86 um, core 1328.16 x 691.74 um
   outline: utilization 53.9% of the core less macros
   macros: u_staging.u_bank_a.u_macro at 548.96 580.52 R0
   macros: u_staging.u_bank_b.u_macro at 548.96 294.04 MX
   macros: u_completion.u_queue.u_macro at 548.96 7.56 MX

The three macros take 356.34 um of the 691.74 um core height, and C1 and C2
are 167.70 um each. A column of the withdrawn macro and the record queue
would be 310.12 um tall.

Each driven macro input gets two ``sg13g2_dlygate4sd3_1`` to meet the
macro's input hold (*Matamata-PCE specification*, section SRAM access). The
run record *Partition clock tree and routing* counts 444 such cells on the
222 driven inputs of the three macros. The two banks have 148 driven inputs
for staging, where the withdrawn macro would have had 75 (64 data, 9 address,
enable and write), so by the same rule the rebank adds 146 delay cells a
partition. This figure is arithmetic and was not taken from a run.

What was not measured
---------------------

No synthesis, floorplan or layout with ``RM_IHPSG13_1P_512x64_c2_bm_bist``
was run. The area comparison comes from the macro outlines alone, and the
outline, channel heights, utilization and timing that a partition with the
single macro would have had are not known.

The latency bench was not run on a design with the single macro, because the
bench builds only the 256x64 model, so the latencies have no figure from
before the rebank to compare with. The bench runs the RTL with the kit's
functional memory model and no delays. It does not read the synthesized or
routed netlists.

The withdrawn macro check read the synthesized and placed files of both
levels and the platform copy. The routed netlists, the routed DEFs and the
GDS were not searched by it. The timing and power of the two macros in the
kit's Liberty were not compared.
