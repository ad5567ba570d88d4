# Matamata-PCE

Matamata-PCE is a four-port packet capture engine. It takes every frame from
four 2.5GBASE-T MAC receive ports, stamps it with a 64-bit time base at its
start of frame, filters it on its header, and writes it with a 128-bit
completion record into host memory through an AXI4 write master. It is built
at 133 MHz (7.5 ns at the slow corner, 1.08 V and 125 C) on IHP SG13G2 with 16
SRAM macros, as a port partition hardened once and placed four times beside a
block top.

![Routed block](runs/pce_top_eco_route.png)

The routed block of release 2.1, with its four partitions in a column on the
west edge and the burst buffer memories in two pairs in the east strip. The
routed partition of run `mend_4` (release 3.0 in progress) is in
`runs/pce_port_eco_route.png`, and release 2.0's
partition and block in `runs/pce_port_route.png` and `runs/pce_top_route.png`.

The specification is in `doc/` (reStructuredText): the interface
specification, the partition boundary, the specification with its floorplan
and clocking, the integration notes, the staging rebank note, the design
review and the protocol models.

## Release 3.0, in progress

Release 3.0 lowers the block's power at the sign-off workload to at most
115 mW (169.04 mW in release 2.1) and each partition's to at most 20 mW
(29.12 mW), on the same outline, clock and limits, with clock gating
throughout. The goals stand as `[[goal]]` rows on `power_mw` in
`signoff/pce_top.common.toml` and `signoff/pce_port.common.toml`, which the
release's and the clock ECO's configurations both take. The head holds its work
so far, and it is not signed off:

- Synthesis gates every group of eight flops or more that share a load
  enable (specification, section *Scan and clock gating*), and wide
  data-path registers at both levels now load only with their valid. In
  trial synthesis 475 of 3,555 partition flops and 394 of 4,586 top flops
  stay on the free clock, against 2,762 and 2,784 in release 2.1.
  `make clock-gating` checks the rule on a netlist.
- The partition keeps release 2.1's die, memories hang only on free clock
  leaves, clock buffers stand 200 um apart and partition leaf buffers move
  to their registers. The top's clock gates hang on any free net of their
  own clock, so that gated registers no longer set the leaf balance.
- The cell power recovery round on the routed databases is off: it gained
  0.1% of cell area in the partition and left slew and load misses in the
  top.
- The port partition's RTL mends seven ways in which it lost or corrupted
  frames with input that the interface allows, each with a bench part that
  fails on the earlier RTL and passes now (commits 2214405, 71040f9,
  df5bed3 and 4cb41f5): a frame dropped for want of a record slot frees its staging
  lines only after the lines granted before it, the port's
  `REWRITES_ANSWERED` counts the responses to its rewrites so that a host can
  pass a slot whose rewrite was lost, a write of a
  ring's base or size restarts that ring, `PORT_STATUS` tells when a
  disabled port is idle and a disable ends an open frame, each frame keeps
  the `MAX_LENGTH` of its SOF, a drain read that lost to a staging write goes
  first at its next try, and the record path counts room one cycle ahead
  so that a frame cut by a SOF no longer drops its successor. The interface
  states each rule. Release 2.1 and the gate runs below have the earlier
  RTL.

The third full run with gating throughout (`gate_7`, commit f9e4969,
`make -j2 signoff` in a clean clone) adds a clean-up after the clock ECO
rounds at both levels (`flow/common/clock_eco_finish.tcl`: clock nets over 8
loads split, slow register clock pins given a driver beside them, late
clock gate enables' drivers upsized, slew and load repaired in shift mode
too). The block came to 90.43 mW at the workload, under its goal of 115
mW, with each partition at 12.97 mW, under its goal of 20 mW. Its
partition sign-off (`pce_port_eco`) passed every check but `record`, which
was open because release 3.0's figures were not yet recorded. The top's
(`pce_top_eco`) failed on one memory read path at -0.170 ns, and the
make's flat timing (the same path) and block clock tree steps failed: the
flattened skew is 0.786 ns against 0.6 ns, and the partition memories'
clock leads their registers by up to 0.165 ns against 0.1 ns.

A second clean-up round of the top on its own routed result (97eccd8, the
make stage `clock_eco_second`) then ran by make on gate_7's databases, and
both levels' sign-offs ran by hand with `--record` after it (run record,
section *Third full run: gate_7*): `pce_port_eco` gave SIGNOFF PASS; the
top's run had passed every check that had ended (slack among them, setup
+0.077 ns), but its LVS and DRC had not ended when this was written, so the
top's figures are not recorded. Flat timing passed in all four sessions on
that database; the block clock tree still fails its skew and memory clock
advance bars.
The first run with the mended port RTL (`mend_1`, `make -j2 signoff` at
71040f9 in a clean clone, run record *Port mends and the layout that
carries them*) did not sign off. Its partition failed recovery by 0.260 ns
on the reset fan-out, hold by 0.022 ns, one slew pin and one load, because
the clean-up after the clock ECO judged the nets that it made without
wires. The clean-up now sizes every reset buffer to at least an
`sg13g2_buf_4`, and the partition takes a second round on the routed and
extracted result of the first and a last round that sizes reset buffers
made by the repairs and buffers drivers over 2.0 ns of slew (af7812c,
ec8ecb9). The setup repair of the clean-up takes the level's move sequence
(3d6b028).

The second run (`mend_2`, `make -j2 signoff` at af7812c in a clean clone,
same record) ran the last partition round and the top's second clean-up
round by hand on its databases, from the committed scripts, and then its
release steps by make. The partition (`pce_port_eco`) gave SIGNOFF PASS
(setup and recovery +0.290 ns, hold +0.007 ns, 13.535 mW), and its figures
are in `runs/signoff.csv`. Its top did not sign off (`pce_top_eco` failed
`slack` and `lvs`): one clock gate enable misses setup by 0.087 ns behind
the `BUS_ERRORS` count's all-ones compare, and top wires touch partition
wires at five places, because the top was routed against the partition's
views from before its clock ECO, which added those wires. The flow now
routes the top against the partition's views from after its ECO, makes the
top's sign-off wait for the partition's, and removes buffers that
the top's clock ECO left driving nothing, 921 in `mend_2` (8a848ff,
0bfd3f3), which `mend_3` below ran. Flat timing and the block clock
tree, run by hand on `mend_2`'s databases, fail (core_clk skew 0.982 ns
against 0.6 ns), as the run record's section *Top of mend_2* lists.

The count `BUS_ERRORS` now keeps a flag that it is full, so that its
clock gate enable no longer holds the 32-bit compare (9834385), and
`make bus-errors-proof` proves the registers' outputs equal to those before
the change in every cycle.

The third run with the mended RTL (`mend_3`, `make -j2 signoff` at 9834385
in a clean clone, run record *Port mends and the layout that carries them*,
section *Layout run mend_3*) holds `REWRITES_ANSWERED` and the full flag.
Its partition missed setup by 0.135 ns after the last clean-up round, on a
path whose drivers the kit has in one size only. Two rounds by hand on its
database, a repeat of the last round and one that buffers slow drivers near
a setup miss, gave `pce_port_eco` SIGNOFF PASS (setup +0.267 ns, hold
+0.019 ns, 13.191 mW). The flow now runs the last round twice and buffers
such drivers (1a8fbce, 82c359d).
Its top, placed and routed against the partition's views from after its
clock ECO and judged by hand with every check but DRC (section *Top of
mend_3*), met setup (+0.118 ns) and hold (+0.018 ns) and is LVS clean. It
failed only `levels`, since its GDS holds the partition from before the
hand rounds. Flat timing failed only on that partition path (-0.141 ns),
with no net left without parasitics, and the block clock tree failed
(core_clk skew 1.034 ns, memory clock advance 0.174 ns).

The clock ECO now aims each partition memory's clock at its interface
registers and can hang a late clock gate on an earlier ungated clock net
(566a9a9). Run `mend_4` (`make -j2 signoff` at 566a9a9 from `mend_3`'s
partition views, same record, section *Partition clock tree: mend_4*) took
the partition's register sinks to 1.741 - 2.108 ns against mend_3's 1.753 -
2.366 ns, and `pce_port_eco` gave SIGNOFF PASS by make (setup +0.334 ns,
hold +0.021 ns, 13.137 mW). Its figures are in `runs/signoff.csv`. Its top
was stopped in placement, so the block clock tree with this ECO is not
measured.

A full `make -j2 signoff` at the head has not been run, the block clock
tree bar is not met, and release 3.0 is not signed off; `signoff/pending`
lists what is open.

The run record *Power recovery toward release 3.0* in `runs/` holds the
baseline of both levels by unit, the gating rule, the trials and what is
open. `make -j2 signoff` at the head builds the present state through
release 2.1's stages, the clock ECO and its clean-up rounds.

| Figure at the workload | Release 2.1 (`release_2_1_baseline`) | `port_gate_5` (`pce_port_eco`) | `gate_7` (`pce_port_eco`, `pce_top_eco`) |
|---|---|---|---|
| Partition power | 29.12 mW | 12.87 mW | 12.97 mW |
| Partition clock | 9.84 mW | 4.92 mW | 5.01 mW |
| Partition sequential | 15.17 mW | 4.11 mW | 4.11 mW |
| Partition combinational | 1.24 mW | 1.05 mW | 1.05 mW |
| Partition memories | 2.87 mW | 2.80 mW | 2.80 mW |
| Top's own share | 52.56 mW | not run | 38.54 mW |
| Top's own clock | 18.22 mW | not run | 13.68 mW |
| Top's own sequential | 16.88 mW | not run | 8.55 mW |
| Top's own combinational | 4.84 mW | not run | 4.16 mW |
| Top's own memories (four) | 12.63 mW | not run | 12.15 mW |
| Block power | 169.04 mW | not run | 90.43 mW |

The `gate_7` column is from its make run's sign-off reports, before the
top's second clean-up round; the top's own share is the block figure less
four partitions, and its memories are summed from the sign-off's power
table.

## Release 2.1

Release 2.1 (commit 38eef00) is the signed-off release. Check out that
commit to rebuild it: `make -j2 signoff` there builds and signs it off as
below. It is release 2.0's layout with a clock ECO on both levels (run
record *Clock ECO on release 2.0* in `runs/`). `make -j2 signoff` builds it
from the RTL and signs it off:

1. Both levels to GDS by release 2.0's stages, with the top's memory clock
   repair on its routed database.
2. The clock ECO (`make clock-eco`), which copies both levels' final
   databases to the flow variant `clock_eco` and balances the routed clock
   trees there on their extraction: the partition first, whose report, GDS
   and views are then written again, and then the top against the new
   views, whose first round takes eleven delay buffers off every path from
   the clock pin, and a clean-up. Release 2.0's databases stay as they were.
3. `signoff run` on each level with `signoff/pce_port_eco.toml` and
   `signoff/pce_top_eco.toml`: the release's limits and settings, and a
   `[frozen]` table against release 2.0 (logic, ports, pins, pin order and
   outline kept).
4. The project's own checks: the latency bench, the withdrawn memory check
   on the placed netlists and DEFs and on the ECO's final ones, the
   floorplan check, and on the ECO's layout the four-state and scan shift
   simulations, flat timing, the block clock tree and the IR share.

Each step runs in a make of its own as soon as its databases are there,
with its log and its verdict in `build/signoff/steps/`, and the target
fails at the end if any step failed. With `-j2` the partition's ECO and
sign-off run beside the top's flow, at eight threads each.

The block is signed off. `make -j2 signoff` ran in a clean checkout of
commit e4d254d with an empty `build/` (run `release_2_1` in
`runs/runs.csv`, excerpt in `runs/release_2_1_signoff.log`) and ended
`signoff: every step passed` after 3 h 31 min:

- `pce_port_eco`: SIGNOFF PASS (30 checks, `record` among them).
- `pce_top_eco`: SIGNOFF PASS (31 checks), with DRC and LVS on the GDS with
  the ECO partition merged in.
- The project's own checks: latency, withdrawn memory (placed and final
  netlists and DEFs), floorplan, four-state and scan shift simulations,
  flat timing (4 of 4 sessions), block clock tree (skew 0.474 ns with 5%
  derating early and late, against 0.6 ns; insertion 2.882 ns) and IR share
  (0.315% on each rail) all passed.

The `record` checks compared every figure with `runs/signoff.csv`, whose
ECO rows came from the first ECO run in release 2.0's work folder (run
record *Clock ECO on release 2.0*); the clean run repeated them, and its
final netlists and DEFs are the same files as that run's. The `lock` check
reads not applicable in a checkout that has no lock beside it; in the
project's work folder `signoff run --only lock` passes for both
configurations (end of the excerpt). The first try of the target stopped in
its first minutes, since the flow's own steps started side by side under
`-j2`; they now run with `-j1`.

The open list in `signoff/pending` was empty at that commit.

Release 2.0 (commit 7d6ef3c, runs `port_release2` and `top_release2`, run
record *Second closure round*) passed every check of the sign-off command
at both levels but missed the block skew (0.820 ns); release 1.0 (commit
1c62d49) is described in the run record *Closure round*.

## Targets and results

Every flow figure below comes from release 2.1 (`port_eco`, `top_eco` in
`runs/runs.csv`, repeated with the same figures by the clean run
`release_2_1`), unless a row names release 2.0.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 7.5 ns | partition +0.371 ns; top +0.159 ns; flat timing +0.151 ns | `port_eco`, `top_eco`, `make flat-timing` on the ECO |
| Hold, all corners | 0 ns or more | partition +0.041 ns; top +0.041 ns; flat timing +0.041 ns, across partition edges +0.375 ns (slow) and +0.170 ns (fast) | `port_eco`, `top_eco`, `make flat-timing` on the ECO |
| Clock insertion delay | at most 5.1 ns | partition 1.422 to 1.562 ns (slow view); block 2.882 ns over the flattened routed block | `port_eco`, `make clock-tree` on the ECO |
| Clock skew over the block | 0.6 ns | block 0.474 ns over the flattened routed block with derating (0.211 ns without); partition registers 0.130 ns (sign-off's figure); ring clock 0.090 ns | `make clock-tree` on the ECO, `port_eco` |
| Static IR drop | 1.5% a level, 3% in all | partition 0.108% on VDD and 0.093% on VSS; top 0.207% and 0.223%; together 0.315% and 0.315% | `make ir-share` on the ECO |
| DRC and LVS | clean | clean at both levels (KLayout main rules, LVS), with the partitions and memories as black boxes in the top | `port_eco`, `top_eco` |
| Slew, load and fanout | the kit's limits | met at both levels; the worst clock slew 147.6 ps at the typical corner against 150 ps | `port_eco`, `top_eco` |
| Merge load at four ports of 64-byte frames | under 70% | 67.0% | bench run `workload` |
| Lost frames at line rate | 0 | 0 | bench run `workload` |
| Stamp latency, time base to stamp register | at most 4 cycles, equal at all ports | 3 cycles at every port | `make latency` in `release_2_1` |
| Drain latency, staging read address to partition output | at most 4 cycles | 3 cycles | `make latency` in `release_2_1` |
| Partition size | about 16,000 cells | 15,968 logic cells | `port_eco` |
| Top size | about 12,000 cells of its own | 14,386 logic cells | `top_eco` |
| Starting utilization | 54% in each partition | 53.9% | `port_release2` |
| Block outline | 1.5:1 tall | 1,989.12 x 2,993.76 um (1.505:1), 5,954,947 um2 | `top_eco` |
| Withdrawn 512x64 memory | none in any netlist or DEF | none | `make check-withdrawn` and `make check-withdrawn-final` in `release_2_1` |
| Bench mutants caught | 26 of 30, and 14 of 20 in control logic | top 27 and 16, partition 27 and 20 | `port_eco`, `top_eco` |
| Bench coverage | 90% of lines and branches | top 99.7% and 99.1%, partition 99.5% and 98.7% | `port_eco`, `top_eco` |

## Hand-off views

`make handoff` writes the views of the block into `build/handoff/` from the
final databases of both levels, the clock ECO's: the GDS with the partitions
and memories merged in, an abstract LEF, Liberty at the slow, typical and
fast corners, the netlist with the `pce_port` module, SPEF of each level at
each corner, resolved SDC for the `func` and `shift` modes, the pin order
file and a manifest. It ends with `make check-handoff`, which checks the
views against each other. On release 2.1's databases that check reads
`check_views: PASS, 19 checks` (`make handoff` at commit 72a4a8f, in the
work folder of the first ECO run). Release 2.0's views rebuild from its
commit. The integration notes tell how to use them.

## Tools

The sign-off command `signoff` is required, together with OpenROAD-flow-scripts
and OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`). The protocol models need the
Debian package `rumur`.

## Testing

The test command, which CI runs, is:

    make check

It runs the reference model's tests and cases, the reset capture test, the
port-level token retry bench, the sign-off function checks of both levels (lock, design, bench, coverage and
mutants), the flow through placement of the partition with its checks, the
early sign-off of both levels, the clock gating check on both synthesized
netlists, and the bad-input tests of the clock gating and power scripts. Other targets:

| Target | What it does |
|---|---|
| `make bench` | The twelve bench runs on the RTL, quickly; `bash tb/run_bench.sh NAME` also runs one part alone (`staging_release`, `lost_rewrite`, `ring_shrink`, `sof_cut`, `disable_open`, `max_length_write`, `drain_cadence`) |
| `make port-retry` | One partition alone against a merge that sends its next token 1 to 16 cycles after an invalid beat, at one word a cycle and with words 3 and 4 cycles apart, every frame checked byte for byte |
| `make latency` | Stamp and drain latency of every partition |
| `make bus-errors-proof` | Equivalence of the core registers with and without the `BUS_ERRORS` full flag, by induction (SymbiYosys); `tests/faults/bus_errors_full_early.sh` is its bad-input test |
| `make model` | The Murphi models of the host write ordering |
| `make place-port`, `make place-top` | The flow through placement |
| `make check-floorplan-port`, `make check-floorplan-top` | Floorplan and scan targets on the placed designs |
| `make -j2 signoff` | The release from the RTL: both levels to GDS, the clock ECO on them, `signoff run` on each level of the ECO, and the project's own checks (latency, withdrawn memory on the placed and the final netlists and DEFs, floorplan, four-state and scan shift simulations, flat timing, block clock tree, IR drop over both levels, clock gating); each step's log and verdict in `build/signoff/steps/` |
| `make clock-gating` | Gated flops per unit of both levels' final netlists (`GATING_STAGE=1_synth` for the synthesized ones), failing where a group of eight flops or more with a load enable runs on the free clock; `make clock-gating-test` is its bad-input test |
| `make power-units` | Power by unit from both levels' sign-off runs (`POWER_PORT_SIGNOFF`, `POWER_TOP_SIGNOFF`); `make power-units-test` is its bad-input test |
| `make xcheck`, `make scan-shift` | The four-state and scan shift simulations alone (placed netlists unless `XCHECK_STAGE` or `SCAN_SHIFT_STAGE` is `6_final`) |
| `make flat-timing`, `make clock-tree`, `make ir-share` | The checks across both levels, on the sign-off runs' layouts |
| `make handoff`, `make check-handoff` | The hand-off views from the release's databases, the ECO's, and their check |
| `make clock-eco` | The clock ECO on the release 2.0 databases (variant `clock_eco`) |

Build outputs go to `build/`, which the checkout does not contain.
