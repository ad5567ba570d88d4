Second closure round
====================

This round takes the items that release 1.0 left open on the block top: the
time base setup path, six load pins on wire buffers, the 152 MAC inputs
without a port buffer, and the block clock skew. Ideas were judged in scratch
work folders at four threads (``top_trial8`` to ``top_trial11``,
``port_trial1``), and the committed flow then ran in a clean checkout
(``port_release2``, ``top_release2``). The run table is ``runs.csv``.

Time base adders
----------------

The release run missed setup by 0.734 ns at seven endpoints, from
``u_time_base.inc_frac`` into ``next_frac``, and the loop from ``next_frac``
to itself read -0.53 ns in a timing session on the same database. The RTL
wrote the fraction add as two 16-bit halves with a carry select, but ABC's
area script (``strash; dch; map``) maps the flattened block as one network
and folded the adder into about 30 cells in a chain, 6.5 ns of logic at the
slow corner. The three adds of the time base now use ``pce_fast_add``: 4-bit
groups with a Sklansky prefix over the groups, whose group generate,
propagate and carry wires are kept, so that ABC sees each prefix level as a
boundary. Synthesized alone, the worst fraction path fell from 4.24 to
2.13 ns (no wires) and the nanoseconds add from 4.35 to 2.19 ns, for 3.6%
more area in the time base.

The function is the same. A Yosys equivalence run of the old and new time
base proved 333 of 333 points, and a 24-cycle miter with the clock gates
modelled passed. The bench passes. The mutant draw of the top then left a
survivor in the nanoseconds add (a group generate stuck at its bit 0
term), because the bench only ran increments of 1 and 7 ns. The registers
run now loads and steps the time base with five increment and load pairs
that make every 4-bit group generate without propagating, and checks the
first stamp against the load. With a fault put in by hand in each group of
each adder, it fails every one except the top group of the nanoseconds add,
which drives only the adder's unused carry out and is an equivalent mutant.

In ``top_trial10`` no time base path was among the 15 worst endpoints after
global routing.

Load pins on wire buffers
-------------------------

The six pins over 300 fF (worst 389.4 fF at ``wire16385/X``) were
``sg13g2_buf_1`` wire buffers that the repair on the routed database put on
long configuration write nets, which are routed after its only extraction.
``sg13g2_buf_1`` has a 300 fF limit. The top's repair on the routed database
now leaves it out (``PCE_ROUTE_DONT_USE``), and the partition's repair is
unchanged.

MAC port buffers
----------------

Release 1.0 gave the cause of the 152 missing MAC port buffers as
repair_timing's buffer removal. That was wrong: the top's own global route
hook removed them, because with no rows west of the partitions the placer
had put the buffers east of the partition column and every MAC net crossed
its partition twice. The partitions now stand 12 um (25 sites) east of the
core's west edge. The halo cut takes that strip's rows, so the top's row
script puts them back (780 rows), and a VDD and a VSS TopMetal1 strap join
their rails to the grid. The strip comes out of the 40 um gap to the top
strip, so the outline, the band and the memories keep their places.

The floorplan check expects the partitions east of the strip and has a new
item, ``mac_buffers``, that fails when a MAC input does not drive exactly
one buffer in the strip that drives its partition pin. On the release run's
placement it failed for 152 of 152 inputs; in ``top_trial11`` it passed with
every buffer within 6.19 um of its partition pin. Global routing of the
strip trial in a helper's work folder had no overflow.

Block clock
-----------

Measured on the release run's databases, the top's own registers spread
over 0.57 ns without derating (3.033 to 3.603 ns), the gated AXI queues last
and the descriptor entries first, and the tree builder had put ten
``sg13g2_buf_8`` (1.05 ns) at the root of the register tree to meet the
partitions' insertion, although each partition pin is later tapped at the
registers' depth. A partition's own registers spread over 0.40 ns, and
``u_port2`` came 0.19 ns ahead of the other three.

After the tree is built the top now:

* cuts the root chain down to the latest partition registers that the tree
  can give (two of ten buffers in ``top_trial10``),
* hangs each clock gate on the register tree net that its registers need,
  aiming 0.1 ns early, and retries the gates whose registers still come
  more than 0.05 ns late on the three nearest fitting nets,
* puts clock buffers between each early leaf and its registers, in two
  rounds, so that every leaf ends within 0.15 ns below the latest
  (2,547 buffers in ``top_trial10``, leaves from 2.854-3.477 ns to
  3.399-3.549 ns),
* taps each partition pin where the middle of the partition's insertion
  meets the middle of that window.

The placement estimate that these steps use matched the release run's
final arrivals of the top's registers with a mean error of 0.034 ns and a
spread of 0.025 ns (measured on its global route database), while the global
route estimate read 0.2 ns late.

The skew limit is met only over the flattened block with 5% derating early
and late, as the targets are set at the slow corner with OCV. With about
3.5 ns of insertion, the derating alone spreads early and late arrivals by
0.35 ns, and a partition's own registers spread over 0.40 ns at the final
extraction, so the limit of 0.6 ns cannot be met by the top's tree alone.

Memory clocks on gated nets
---------------------------

The memories hang on a leaf of their read data registers, and a memory that
then lags its registers is moved to a nearby net whose arrival fits. Once
the leaves were balanced, only the balance nets came late enough, so the
clock tree step was let take them, and in the release run it moved both
bank 1 memories onto balance nets behind clock gates. Sign-off's
equivalence check found their ``A_CLK`` inputs differ from the synthesised
netlist, and the netlist simulations failed in 12 of 24 items (``port 0
posts to slot 0, the ring order expects slot 1``), while the RTL bench
passed. The trials had not reached these checks.

The clock tree step was not changed, since its rerun and routing take about
two hours. A scripted stage on the routed database,
``flow/pce_top/memory_clock_eco.tcl`` (make target ``eco-top``), finds every
memory whose clock passes a clock gate, moves it to the ungated clock net
near its pin whose arrival comes nearest to its read data registers,
reroutes the changed nets and repairs their antennas, and the report and
GDS are then made again. With no memory on a gated clock it changes nothing.
The clock tree step should itself refuse gated balance nets, which is left
to the next round.

Release run
-----------

``make signoff`` ran in a clean checkout. The partition's stages ran at
commit 6e5414f and came out bit for bit as in release 1.0 (same
``6_final.odb``), and the top's stages after a pull to 6b0ec21, which
changed no partition input, so make's content keys left the partition in
place. The top's first sign-off run failed ``equiv``, ``gatesim`` and
``rtl`` on the gated memory clocks, and the run was stopped there. After
``make eco-top`` (commit 7d6ef3c), which moved the two memories, the top's
sign-off and the project's own checks were run again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 2.0
   * - Top worst setup, func, slow corner
     - -0.734 ns
     - +0.026 ns
   * - Top worst hold
     - +0.049 ns
     - +0.028 ns
   * - Load pins over 300 fF (slow corner)
     - 6
     - 0
   * - MAC inputs without a port buffer
     - 152
     - 0
   * - Block skew with derating, without
     - 1.179 ns, 0.862 ns
     - 0.820 ns, 0.448 ns
   * - Block insertion delay (late)
     - 3.784 ns
     - 4.150 ns
   * - Static IR drop, both levels
     - 0.293% and 0.282%
     - 0.316% and 0.317%
   * - Block power
     - 164.5 mW
     - 169.2 mW
   * - Top cell area
     - 521,905 um2
     - 548,105 um2

The partition's run reads SIGNOFF PASS (29 checks). The top's run after the
stage passed 29 checks and failed only ``record``, since every main figure
had moved; its run with ``--record`` renewed ``runs/signoff.csv`` and read
SIGNOFF PASS (29 checks, ``record`` not applicable while it records). Flat
timing passes in all four sessions (worst setup +0.026 ns, hold across
partition edges +0.108 ns slow and +0.074 ns fast). The clock tree check
fails on skew alone, and the macro clock advance is at most 0.009 ns. The
flat arrivals without derating::

   flops in pce_top     4382     3.537     3.935
   flops in u_port0     3586     3.505     3.907
   flops in u_port1     3586     3.529     3.932
   flops in u_port2     3586     3.550     3.952
   flops in u_port3     3586     3.534     3.937
   macros                 16     3.672     3.872

The four partitions now arrive within 0.045 ns of each other, and the top's
own registers within 0.40 ns, wider than the 0.15 ns that the balance left
at placement estimates: the late leaves that set the window were single
registers on leaves split for their spread, and the clock tree step cut
none of the eleven root buffers, since the latest free leaf ended only
0.11 ns after the partitions' latest registers.
The skew with derating cannot reach 0.6 ns while a partition's own
registers spread over 0.40 ns and the insertion delay is near 4 ns. What is
left to try: balance the partition's leaves after routing, keep the split
leaves from ending late, and the gated balance nets out of the memory move.

``make handoff`` on the release databases wrote the views, and their check
reads ``check_views: PASS, 19 checks``. Not run on this layout: the
partition's sign-off after the memory clock stage, which does not touch the
partition.
