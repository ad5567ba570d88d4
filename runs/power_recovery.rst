Power recovery toward release 3.0
==================================

Release 2.1 is signed off at 169.04 mW of block power on the sign-off
workload, with each partition at 29.12 mW. Release 3.0 must bring the block
to 115 mW or less and the partition to 20 mW or less, on the same outline,
clock and limits, and meet the requirement of clock gating throughout. This
record holds the baseline, the gating rule and its implementation, the first
gated partition, the clock tree trials and the full runs that followed
(gate_6, gate_7). Release 3.0 is not signed off; what is open is at the
end. The run table is ``runs.csv``.

Baseline
--------

Release 2.1 was rebuilt from its commit (38eef00) in a clean checkout on
this machine, with ``make -j1`` of the two sign-off steps of the clock ECO
(run ``release_2_1_baseline``). The partition's sign-off passed (30 checks)
with the same figures as the release run, and ``make power-units`` summed
its power table by unit. The top's sign-off passed too (31 checks) at
169.04 mW, the release run's figure, and its table was summed the same way.

.. list-table:: Partition ``pce_port_eco``, release 2.1, at the workload (137.1 us)
   :header-rows: 1

   * - Figure
     - mW
   * - Power
     - 29.120
   * - Clock
     - 9.839
   * - Sequential
     - 15.166
   * - Combinational
     - 1.241
   * - Macro (three memories)
     - 2.874
   * - Internal
     - 23.752
   * - Switching
     - 5.363
   * - Leakage
     - 0.006

.. list-table:: Partition power and gating by unit, release 2.1
   :header-rows: 1

   * - Unit
     - Flops
     - Behind a gate
     - mW
   * - Clock tree (928 buffers)
     - 0
     - 0
     - 9.759
   * - ``u_completion``
     - 909
     - 0
     - 5.615
   * - ``u_staging``
     - 322
     - 0
     - 3.818
   * - ``u_drain``
     - 655
     - 0
     - 3.560
   * - ``u_ingress``
     - 369
     - 0
     - 2.192
   * - Partition logic outside the units
     - 125
     - 0
     - 1.957
   * - ``u_config``
     - 326
     - 0
     - 1.821
   * - ``u_filter``
     - 880
     - 824
     - 0.397

A unit's power includes its memories. The gated counts come from
``scripts/clock_gating.py`` on the release's final partition netlist: 40
gates, 824 of 3,586 flops (23%), all of them the filter rules'. The same
script fails that netlist against the present RTL, with 2,253 flops of
covered groups on the free clock, which is the check failing on a real bad
input as well as on its hand-written one (``make clock-gating-test``).

.. list-table:: Top ``pce_top_eco``, release 2.1, at the workload
   :header-rows: 1

   * - Figure
     - Block, mW
     - Own share, mW
   * - Power
     - 169.044
     - 52.563
   * - Clock
     - 18.217
     - 18.217
   * - Sequential
     - 16.879
     - 16.879
   * - Combinational
     - 4.837
     - 4.837
   * - Macro
     - 129.112 (four memories, four partitions)
     - 12.63 (four memories)
   * - Internal
     - 40.644
     -
   * - Switching
     - 11.910
     -
   * - Leakage
     - 0.008
     -

.. list-table:: Top's own power and gating by unit, release 2.1
   :header-rows: 1

   * - Unit
     - Flops
     - Behind a gate
     - mW
   * - ``u_merge`` (with the four burst buffers)
     - 2,431
     - 1,188
     - 21.810
   * - Clock tree (3,988 cells)
     - 0
     - 0
     - 18.117
   * - Top logic outside the units
     - 0
     - 0
     - 4.836
   * - ``u_band0`` to ``u_band3``
     - 1,567
     - 480
     - 6.100
   * - ``u_time_base``
     - 225
     - 128
     - 0.618
   * - ``u_registers``
     - 105
     - 0
     - 0.589
   * - ``u_ring_node``
     - 248
     - 0
     - 0.478
   * - Resets
     - 4
     - 0
     - 0.015

The top's gated counts come from ``scripts/clock_gating.py`` on its final
netlist (48 gates, 1,796 of 4,580 flops); against the present RTL the
script fails it with 2,331 flops of covered groups on the free clock.
Internal, switching and leakage are the sign-off's figures for the whole
block; the power table gives them per instance only for the top's own cells.

Clock gating rule
-----------------

The rule is in the specification, section *Scan and clock gating*: every
group of eight flops or more that share a clock and a load enable sits
behind an ``sg13g2_slgcp_1`` with its test enable on ``scan_en``, and the
enables are timed as ordinary paths. Synthesis applies it
(``flow/common/synth_gating.tcl``): Yosys's ``clockgate`` pass runs just
ahead of flop mapping, after synchronous resets are folded into the data,
because the pass leaves a flop whose reset overrides its enable on the free
clock (22 bits of ``u_drain.record_beat`` did so).

Registers that load on every cycle have no enable for synthesis to find.
The RTL now gives wide data-path registers a load enable wherever their
value is read only under a qualifier that the enable implies, so that the
function at the ports stays cycle for cycle the same: the partition's word,
delay and store stages, time stamp sample, staging write and read data,
completion read data and outstanding counts, the drain's plan and ring
figures, and the configuration counters and access registers; in the top,
the burst buffer's write, held and read data, the bands' beat, request and
configuration outputs, the register set-up strobe, the merge's token state
and the AXI route queue. Trial synthesis counted:

.. list-table:: Flops on the free clock, synthesized netlists
   :header-rows: 1

   * - Level
     - Release 2.1
     - Synthesis gating, configuration counters
     - With all the RTL load enables
   * - ``pce_port``
     - 2,762 of 3,586
     - 1,118 of 3,586
     - 475 of 3,555 (93 gates)
   * - ``pce_top``
     - 2,784 of 4,580
     - 2,158 of 4,580
     - 394 of 4,586 (95 gates)

The bench passed 12 of 12 runs with unchanged cycle counts after each RTL
change. Two scratch lockstep benches, not committed, compared the release
2.1 RTL with the changed RTL over all 12 runs, every output on every cycle:
one for the partition's changes (the released partition beside the changed
one in each port), one for the top's (every block output recorded). Neither
found a difference. The combined RTL was not compared this way. The mutant
draws of both levels pass (``make check`` in a clean clone at 8c81a09).

First gated partition
---------------------

Run ``port_gate_1`` took the partition to GDS with synthesis gating and the
configuration counters' enables only (commit cdf631d), through the
release 2.0 stages, and ran ``signoff run signoff/pce_port.toml``.

.. list-table:: Partition, release 2.1 against ``port_gate_1``
   :header-rows: 1

   * - Figure
     - Release 2.1
     - ``port_gate_1``
   * - Power (mW)
     - 29.12
     - 17.06
   * - Clock (mW)
     - 9.84
     - 6.26
   * - Sequential (mW)
     - 15.17
     - 6.80
   * - Combinational (mW)
     - 1.24
     - 1.12
   * - Flops behind a gate
     - 824 (23%)
     - 2,468 (69%)
   * - Setup, slow corner (ns)
     - +0.371
     - +0.392
   * - Hold (ns)
     - +0.041
     - +0.026
   * - Synthesized cells
     - 17,408
     - 14,071

The partition met its 20 mW goal on this first step. Sign-off failed two
checks. ``clocks``: 23 register clock pins saw up to 332 ps of slew at the
typical corner against 150 ps; the leaf buffer of one of them stood 280 um
from its seven registers. ``record``: the figures moved, and with them the
die, since the floorplan sized the die from the cell area, which gating
shrank (1,303.20 x 695.52 um). The die is now fixed at release 2.1's
1,338.72 x 706.86 um (``PCE_PORT_DIE``), and each leaf buffer over 60 um
from its registers' middle is moved to it ahead of the leaf split that the
top already used (``pce_centre_leaves``, ``pce_spread_leaves``). Neither
fix has been through routing yet.

Clock tree trials
-----------------

With gates, the tree builder puts the gates on a tree of their own and
balances their clock pins against the free registers' clock pins, as if a
gate had no delay to its registers. In ``port_gate_1`` the gated registers
came up to 0.5 ns after the free ones (skew 0.508 ns at the slow corner on
placement estimates, against 0.247 ns in release 2.1), and it built 1,183
clock buffers, 936 of them below the gates: a gate with 32 registers got
13 to 15 buffers. Trials on the placements of ``port_gate_1`` and of the
partition with all load enables, clock tree step only, four threads:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Clock buffers
     - Insertion, slow (ns)
     - Skew (ns)
   * - ``port_gate_cts_1``
     - Stock tree, all load enables, 100 um between buffers
     - 1,214
     - 1.967 to 2.583
     - 0.616
   * - ``port_gate_cts_2``
     - As 1, 200 um between buffers
     - 1,066
     - 1.798 to 2.317
     - 0.519
   * - ``port_gate_cts_3``
     - As 1, 300 um
     - 950
     - 1.627 to 2.181
     - 0.554
   * - ``port_gate_cts_4``
     - As 1, clusters up to 150 um across
     - 1,202
     - 2.043 to 2.583
     - 0.540
   * - ``port_gate_cts_5``
     - ``port_gate_1`` placement, early leaves delayed to the latest
     - 1,183 and 1,542 balance buffers
     - 2.298 to 2.457 (leaves)
     - 0.16 (leaves)
   * - ``port_gate_cts_6``
     - ``port_gate_1`` placement, gate subtrees rebuilt as one or two
       levels of buffers, gate driving them
     - 1,183 - 936 + 350
     - 1.864 to 2.927
     - 1.063
   * - ``port_gate_cts_7``
     - ``port_gate_1`` placement, 200 um, leaf buffers moved to their
       registers, spread leaves split
     - 1,025 and 152
     - 1.687 to 2.195
     - 0.507

Hanging the gates higher on the register tree, as the top does, did not
reach the free registers' mean in the partition: a gate hung on the first
levels below the root still left its registers 0.27 to 0.49 ns late with
rebuilt subtrees, and 0.43 to 0.86 ns late with the stock ones. Delaying
the free leaves instead balanced the tree but took 1,542 buffers on free
clocks. Neither went into the flow. Buffers 200 um apart, the memories on
free leaves only, and the leaf moves and splits did. The tree's gated
branches are therefore still late by about 0.5 ns in the partition after
the tree step, and the clock ECO of release 2.1 remains the stage that
balances the routed trees. Whether release 3.0 can do without it is open.

Memories
--------

A memory is no longer hung behind a clock gate. With the read data
registers gated, the tree step had hung each partition memory on a gated
leaf, so that its clock depended on the register enable covering every
access. A disabled memory draws 0.31 pJ an edge at the typical corner
against 50 to 73 pJ for an access, so a free clock costs almost nothing.
Each memory now takes a free leaf beside its read data registers or, when
they are all gated, the free leaf within 300 um whose registers come
nearest to their mean arrival (on the placement with all load enables: 0.001
to 0.016 ns from it). The top's stage that moved gated memories after
routing (``memory_clock_eco.tcl``) then had nothing to do, and it is gone
from the flow.

First full run with gating throughout
-------------------------------------

Run ``port_gate_5`` is ``make -j2 signoff`` in a clean clone at f0814bc.
The partition's stages took 46 minutes and its clock ECO another hour; the
top's tree step then failed (``top_gate_cts_1``), so the make stopped, and
the partition's two sign-offs were run by hand on its databases
(``signoff run`` with an output folder of their own).

.. list-table:: Partition, release 2.1 against ``port_gate_5``
   :header-rows: 1

   * - Figure
     - Release 2.1 (``pce_port_eco``)
     - ``port_gate_5``, ``pce_port``
     - ``port_gate_5``, ``pce_port_eco``
   * - Power (mW)
     - 29.120
     - 12.818
     - 12.869
   * - Clock (mW)
     - 9.839
     -
     - 4.922
   * - Sequential (mW)
     - 15.166
     -
     - 4.108
   * - Combinational (mW)
     - 1.241
     -
     - 1.045
   * - Macro (mW)
     - 2.874
     -
     - 2.795
   * - Flops behind a gate
     - 824 of 3,586
     - 3,080 of 3,555 (93 gates)
     - 3,080 of 3,555 (93 gates)
   * - Setup, slow (ns)
     - +0.371
     - -0.061
     - -0.203
   * - Hold, fast (ns)
     - +0.041
     - met
     - -0.018
   * - Verdict
     - SIGNOFF PASS
     - FAIL: slack, electrical; open: clocks, record
     - FAIL: slack, electrical, clocks; open: record

By unit (``pce_port_eco``, ``make power-units``): clock tree 4.710 mW,
staging 2.884 (with its two memories), partition logic outside the units
1.886 (the 53 synthesized gates and the memory of the completion queue
are there), completion 1.712, drain 0.829, ingress 0.561, filter 0.220,
configuration 0.066. The gating check passes on the final netlist: every
covered group is behind a gate.

Both sign-offs fail on the same few items, none of them in the function,
layout or bench checks (equivalence, LVS, DRC, gate-level simulations,
mutants, bench and coverage pass):

- Setup at the enable of one gate, ``_20084_/GATE``: a ``nor2b_1`` drives
  125 fF at 1.6 ns of slew to a gate that sits high in the tree, at 0.9 ns.
  The routed repair does not see it worse than -0.057 ns; the clock ECO
  takes it to -0.203 ns.
- A clock buffer of a gated subtree, ``clkbuf_0__09916_``, drives 32 loads
  against the limit of 8, and the scan-out gate of chain 2 drives 306 fF
  in shift against 300 fF.
- One register clock pin, ``u_drain.post_phase``, has 252 ps of slew at the
  typical corner without the clock ECO and 190 ps with it, against 150 ps.
- Three hold misses of up to 18 ps at the fast corner after the clock ECO.

The clock ECO therefore gains nothing here: it raised the power by 0.05 mW
and made setup and hold worse, while the tree step's gated branches were
already within the tree limits at the slow corner.

The top's tree step
-------------------

In ``top_gate_cts_1`` the top had 95 gates. Hung only on the nets of the
register tree, 91 of them still came up to 1.36 ns late after the
corrections, because a gate with a wide subtree wants a clock earlier than
any register-tree net; the leaf balance then delayed every leaf to the
latest, 7,916 buffers to 4.998 - 5.178 ns, and one burst buffer memory,
whose read data registers are all gated, found no free leaf by the tree
builder's names (FLW-0945). The gates now take any free net of the core
clock, including the delay chain ahead of the register tree and the
partitions' nets, and a memory takes any free net that clocks a register
nearby (f278b01). On the same placement (``top_gate_cts_2``) every gate
came within 0.1 ns, the balance took 2,030 buffers (release 2.1: 2,411)
and the leaves end at 3.730 - 3.942 ns (release 2.1: 3.690 - 3.840 ns).

Run ``top_gate_2`` took that tree through the top's release stages, by
hand, against the base partition's views of ``port_gate_5``, without the
clock ECO. The repair on the routed database found -10.469 ns of setup
before it and left it; after the power recovery round it had 194 slew and
105 load misses, of which the setup and hold repairs after it mend none
and the buffer step left 50 and 46. The recovery round is off since
(``PCE_RECOVER_POWER = 0``). Its sign-off (``signoff run signoff/pce_top.toml``,
own output folder) failed: equivalence and the RTL comparison found 159
registers of the ring node on the core clock, because the gate hanging
step moved every gate, the ring clock's too, onto core clock nets; the
gate-level simulations failed with them (a register read 0), and so did
the workload run that power and IR take their activity from, so the block
power of this run is not known. The worst setup path, -10.488 ns, and 238
unlisted crossings come from the same move. The hanging step now takes
only the gates whose clock comes from ``core_clk``, and a memory only a free
net of ``core_clk``; on the same placement (``top_gate_cts_3``) 91 gates
were hung, the ring node's four stayed, and the balance took 1,998 buffers
to 3.730 - 3.942 ns. Electrical also failed on 26 slew, 20 load and 10
fanout misses: gated subtree roots (``clkbuf_0__08794_`` and nine others)
drive 32 loads against 8, as ``clkbuf_0__09916_`` does in the partition,
and long signal wires left from the repair.

Second full run: gate_6
-----------------------

Run ``gate_6`` is ``make -j2 signoff`` at 46563a1 in a clean clone, on a
replaced machine that took the partition from synthesis to GDS in 60
minutes. The partition came out as in ``port_gate_5`` but for the
scan-out load, which no longer missed: the repair on the routed database
went from -0.228 to -0.057 ns and left the enable of one gate
(``_20085_/GATE``). Its sign-off (``signoff run signoff/pce_port.toml``, own
output folder) failed on slack (-0.056 ns there), electrical
(``clkbuf_0__09916_``, 32 loads) and clocks (``u_drain.post_phase`` at 254
ps typical); power was 12.829 mW. The top's tree step then stopped with
FLW-0945: every register within 300 um of the burst buffer memory
``u_bank0_high`` was gated. The make was stopped there.

Two changes followed (f9e4969):

- A memory whose read data registers are all gated now looks for a free
  register net within 300, then 600, then 1,000 um. On gate_6's top
  placement, by hand, ``u_bank0_high`` took a balance net within 600 um,
  0.030 ns off its readers' mean; the other three stayed within 300 um. The
  tree had 2,347 balance buffers and register leaves from 3.719 to 3.912 ns.
- The top's clean-up after its clock ECO rounds is now
  ``flow/common/clock_eco_finish.tcl`` and runs at both levels. Besides
  its release 2.1 mends (small clock drivers, setup and hold with
  sign-off's derating on extracted wires), it splits any clock net over 8
  loads into groups by place, each with a twin of the net's buffer on the
  same input net; gives a register or memory clock pin over 200 ps of slew
  at the slow corner a driver beside it (in gate_6, ``post_phase`` read 254
  ps typical and 359 ps slow, and shared a spread buffer with a register
  180 um away); takes the driver of any gate enable under 0.05 ns of setup
  one size up (the two enables' wires run to gates high in the tree); and
  repairs slew and load in shift mode, where the scan-out gates' nets are
  no longer constant.

On gate_6's base partition, without the clock ECO (trial ``fintest_port``,
by hand), the clean-up split the root into four, mended the two clock pins
and the two enables, estimated +0.254 ns of setup and 0.030 ns of hold,
and routed 81 nets again. Its sign-off (a configuration of its own with a
``[frozen]`` table against the base, own output folder) passed every check
but ``record``, which fails because that configuration has no recorded
figures: setup +0.259 ns, hold +0.045 ns, power 12.829 mW.

Third full run: gate_7
----------------------

Run ``gate_7`` is ``make -j2 signoff`` at f9e4969 in a clean clone. The
partition's stages repeated gate_6's to the figure (route repair -0.228 to
-0.057 ns). Its clock ECO took the register sinks from 1.643 - 2.480 ns to
1.868 - 2.358 ns predicted in three rounds (1,502, 555 and 573 nets routed
again), and left setup at -0.564 ns with sign-off's derating, 71 clock
buffers made ``sg13g2_buf_2`` and 8 slew and load misses. The clean-up
after the rounds made the 71 buffers ``sg13g2_buf_4``, split the 32-load
root into four, gave ``post_phase`` a twin of its spread buffer and moved
that buffer beside ``post_slot[2]``, took the two late enables' drivers
one size up, estimated +0.176 ns setup and 0.020 ns hold, and routed 565
nets again.

``pce_port_eco`` (the make's step ``signoff-eco-port``): 29 checks passed,
and only ``record`` stayed open, as listed, since release 3.0's figures
were not yet recorded: power 12.971 mW, setup +0.040 ns, hold +0.019 ns,
cell area 408,630 um2, 13,792 synthesized cells.

The top's tree step (f9e4969) hung ``u_bank0_high`` on a free balance net
within 600 um, then moved it, as a lagging memory (0.219 ns behind its
readers), to ``clknet_leaf_25_core_clk_regs``, 0.002 ns off their mean;
2,347 balance buffers took the register leaves to 3.719 - 3.912 ns. The
repair on the routed database went from +0.051 ns setup and -0.034 ns hold
with 11 load misses to an estimated +0.200 and 0.050 ns, buffering
``u_bank0_high.rdata[34]`` beside the memory. The top's clock ECO took the
register sinks from 3.563 - 4.143 ns (round 1, which also takes the delay
buffers off the root) to 3.324 - 3.463 ns predicted. Its clean-up found 94
small clock drivers, 7 clock nets over 8 loads (two gated roots at 32 and
five nets at 16), 12 clock pins over 200 ps slow and setup at -0.088 ns with
derating; it estimated +0.012 ns after and routed 535 nets again.

``pce_top_eco`` (the make's step ``signoff-eco-top``, read from its log
before it had ended): every check that had ended passed but ``slack``:
setup -0.170 ns at the slow corner on one endpoint, from ``u_bank0_high``'s
``A_DOUT[34]`` through five buffers of the long wire to
``u_merge.u_buffer.rdata_q[98]``, a gated register whose clock comes 0.2 ns
before the memory's. LVS passed with the ECO partition's GDS in the layout,
so the partition's rerouted nets did not meet the top's wires over it.
Electrical, clocks, frozen, equivalence, the gate-level simulations, power,
IR, routing, bench, coverage and mutants passed. The top's own power,
summed from the sign-off's power table (``power/instances.tsv``), is
38.54 mW, of which the four burst buffer memories take 12.15 mW.

The flat checks were run by hand on the same sign-off outputs while the
make waited on the top's DRC (``make flat-timing`` and ``make clock-tree``
with the ECO's settings, output in a folder of their own). Flat timing
failed in one of four sessions, functional at the slow corner, on the same
-0.170 ns path; the worst hold across a partition edge was +0.052 ns. The
block clock tree failed on two of its bars: skew 0.786 ns with derating
against 0.6 ns (spread 0.460 ns without, from a filter rule register of
``u_port0`` at 3.032 ns to ``u_port1``'s ``post_slot[4]`` at 3.492 ns;
partition flops 3.03 - 3.49 ns, top flops 3.08 - 3.42 ns), and the
partition memories' clock advance, up to 0.165 ns against 0.1 ns
(``u_completion.u_queue`` of ``u_port3``), since a memory whose readers are
all gated hangs on a free leaf that comes before them. Insertion was 3.667
ns against 5.1 ns; ``ring_clk`` passed. With gating, the partition's clock
ECO no longer narrows its registers to a window (1.868 - 2.358 ns
predicted), so the flattened skew bar needs the tree itself built tighter,
which is not done.

The second round of the top's clean-up (97eccd8) then ran by make on
gate_7's databases (``make build/flow/clock_eco_second.done`` in the same
clone after a pull; the stages before it were up to date). It read the
memory path at -0.182 ns with derating, repaired it to an estimated +0.061
ns, moved one memory's clock buffer beside it, and routed 20 nets again,
as the same round had on a copy (``signoff run --only`` of slack,
electrical, clocks and frozen on that copy: all four passed, setup +0.077
ns, hold +0.019 ns).

Both levels' sign-offs then ran by hand in that clone: ``signoff run
signoff/pce_port_eco.toml --record`` wrote the partition's figures to
``runs/signoff.csv`` (29 checks passed; ``record`` failed only because the
pending row for it was still listed, and the row is gone). Run again
without the row, ``pce_port_eco`` gave SIGNOFF PASS (30 checks). The top's
run with ``--record`` on the second round's database had not ended when
this was written: every check that had ended passed (slack with setup
+0.077 ns and hold +0.019 ns, electrical, clocks, frozen, equivalence, the
gate-level simulations, power, IR, routing, bench, coverage, mutants); LVS
and DRC were still running, so its figures are not recorded and the top is
not signed off. ``make flat-timing`` and ``make clock-tree`` on these
sign-off outputs (by hand, own output folder): flat timing passed in all
four sessions; the block clock tree still failed on skew (0.786 ns) and
memory clock advance (0.165 ns), as before the round. ``make handoff`` in
the same clone wrote the hand-off views from these databases, and its check
passed (19 checks).

What is not done
----------------

- Release 3.0 is not signed off through ``make -j2 signoff``: gate_7 ran
  at f9e4969, before the top's second clean-up round (97eccd8), and its
  top sign-off, flat timing and block clock tree steps failed. The second
  round ran by make on gate_7's databases and the sign-off runs after it by
  hand, as described above; the top's run had not ended, so ``pce_top_eco``
  has no SIGNOFF PASS and its figures are not recorded. A full ``make -j2
  signoff`` at the head has not been run.
- The block clock tree over the flattened block misses its skew bar (0.786
  ns against 0.6 ns) and the partition memories' clock advance (0.165 ns
  against 0.1 ns). Building the tree right at the tree
  step, so that no later stage takes out what it built, is not done: the
  clock ECO stays at both levels, and with gating it no longer brings the
  partition's registers into a window.
- The partition's clock ECO and its clean-up change the partition after
  the top was routed against the base partition's abstract. In
  gate_7 LVS and DRC passed with the ECO partition in the layout, but
  ``fintest_port``'s clean-up alone, merged under a top routed against the
  base abstract, met a top wire at the partition's edge (trial sign-off by
  hand, a wire touching the partition's inner Metal4 at 1359.36, 904.71).
  The flow now routes the top against the abstract of the partition that
  is signed off, which puts the partition's ECO ahead of the top; no full
  run has done so yet.
- The cell power recovery is not in the flow: the round on the
  routed database is off (see above), and a round at global route (the
  flow's own ``RECOVER_POWER``) has not been tried. The block meets its
  power goal without it.
- The ``[frozen]`` table against release 2.1's final databases has not been
  run on a 3.0 build; the outline goal in the limits and the ECO
  configurations' ``[frozen]`` tables against the 3.0 base databases hold.
- ``make handoff`` has not been run on a 3.0 build.
