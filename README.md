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
routed partition of run `mend_4` and the routed block of runs `mend_5`
and `mend_6` (release 3.0 in progress) are in `runs/pce_port_eco_route.png` and
`runs/mend_5_top_route.png`, and release 2.0's partition and block in `runs/pce_port_route.png` and `runs/pce_top_route.png`.

The specification is in `doc/` (reStructuredText): the interface
specification, the partition boundary, the specification with its floorplan
and clocking, the integration notes, the staging rebank note, the design
review and the protocol models.

## Release 3.0, in progress

Release 3.0 lowers the block's power at the sign-off workload to at most
115 mW (169.04 mW in release 2.1) and each partition's to at most 20 mW
(29.12 mW), on the same outline, clock and limits, with clock gating
throughout, and carries the port partition's RTL mends. The goals stand as
`[[goal]]` rows on `power_mw` in `signoff/pce_top.common.toml` and
`signoff/pce_port.common.toml`. Both levels of run `mend_6` pass the
sign-off command (SIGNOFF PASS), but the block clock skew misses its
target, and that layout carries the RTL from before the line-rate mend of
cc844e0, whose own layouts (runs `mend_7` and `mend_8`) have so far
passed sign-off at the partition only, so the release is not complete:
`signoff/pending` and the run records list what is open.

- Synthesis gates every group of eight flops or more that share a load
  enable (specification, section *Scan and clock gating*), and wide
  data-path registers at both levels load only with their valid.
  `make clock-gating` checks the rule on a netlist.
- The port partition's RTL mends seven ways in which it lost or corrupted
  frames with input that the interface allows, each with a bench part that
  fails on the earlier RTL and passes now (commits 2214405, 71040f9,
  df5bed3 and 4cb41f5): a frame dropped for want of a record slot frees its
  staging lines only after the lines granted before it, the port's
  `REWRITES_ANSWERED` counts the responses to its rewrites so that a host
  can pass a slot whose rewrite was lost, a write of a ring's base or size
  restarts that ring, `PORT_STATUS` tells when a disabled port is idle and
  a disable ends an open frame, each frame keeps the `MAX_LENGTH` of its
  SOF, a drain read that lost to a staging write goes first at its next
  try, and the record path counts room one cycle ahead so that a frame cut
  by a SOF no longer drops its successor. The interface states each rule.
- The merge and staging keep up with four ports at line rate at every
  legal length and word cadence (cc844e0): a drain read goes ahead of a
  staging write, the merge sends a port's tokens at least two cycles apart,
  and after a stream that needs one more token it serves the stream that
  owes the fewest. Before, four ports of 65-byte frames lost frames with
  the host always ready, and so did long frames on two ports beside short
  ones on the other two. The run record *Line rate mend and the layout that
  carries it* holds the causes, the bench parts that fail on the earlier
  RTL and the layout run `mend_7`.
- The count `BUS_ERRORS` keeps a flag that it is full, so that its clock
  gate enable no longer holds a 32-bit compare (9834385);
  `make bus-errors-proof` proves the registers' outputs equal to those
  before the change in every cycle.
- After the clock ECO rounds both levels take clean-up rounds
  (`flow/common/clock_eco_finish.tcl`): the partition three on routed and
  extracted results, the last of them twice, and the top two. The clock
  ECO aims each partition memory's clock at its interface registers and can
  hang a late clock gate on an earlier ungated clock net (566a9a9). The
  route repair routes the nets on partition pins again whole (0139647).

The run record *Port mends and the layout that carries them* in `runs/`
holds each layout run with the mended RTL (`mend_1` to `mend_6`) and what
is open; *Power recovery toward release 3.0* holds the gating runs
(`gate_1` to `gate_7`).

The last complete layout run, `mend_6` (run record section *Layout run
mend_6*), carries the RTL of 7b074e8, before the line-rate mend. It built
the top with make at a1f995b from the detailed route of run `mend_5` and
ran `make -j2 signoff` at 7b074e8 on it and on `mend_5`'s partition (the
same database as `mend_4`'s):

| Figure | Release 3.0 goal or limit | `mend_6` |
|---|---|---|
| Partition sign-off (`pce_port_eco`) | SIGNOFF PASS | SIGNOFF PASS, 30 checks; setup +0.334 ns, hold +0.021 ns |
| Top sign-off (`pce_top_eco`) | SIGNOFF PASS | SIGNOFF PASS, 31 checks, DRC and LVS clean; setup +0.046 ns, hold +0.015 ns |
| Partition power at the workload | at most 20 mW | 13.137 mW |
| Block power at the workload | at most 115 mW | 90.186 mW |
| Flat timing, four sessions | no miss | pass; setup +0.046 ns, hold +0.002 ns |
| Block clock skew with derating | at most 0.6 ns | 0.763 ns (not met; 0.454 ns without derating) |
| Partition memory clock advance | at most 0.1 ns | 0.039 ns |
| Clock insertion delay | at most 5.1 ns | 3.484 ns |
| Static IR drop over both levels | at most 3% | 0.197% VDD, 0.209% VSS |
| Other release steps (latency, withdrawn memory, floorplan, four-state and scan shift simulations, clock gating) | pass | pass |

The top's databases of `mend_6` are the same files as those of `mend_5`,
whose route repair ran by hand with the script of 0139647 (same checksums
of both `6_final.odb`); the routed top is `runs/mend_5_top_route.png`.
`make -j2 signoff` at the head builds the whole release, but has not run
end to end from an empty build folder at the head: `mend_6` took its
partition and the top's stages up to the detailed route from runs at
earlier commits (run record section *Layout run mend_6*).

Run `mend_7` carries the mended RTL (run record *Line rate mend and the
layout that carries it*, section *Layout run mend_7*). It is `make -j2
signoff` from an empty build folder, with the partition's stages at
cc844e0 and its clock ECO at cfc2798, after two changes to the ECO that
the run needed: incremental routes allow overflow, and each round holds
every unchanged cell in place while the new and resized ones are legalized
(088387e, cfc2798). The partition passes: `pce_port_eco` SIGNOFF PASS, 30
checks, setup +0.323 ns, hold +0.034 ns, DRC and LVS clean
(`runs/mend_7_port_signoff.txt`, picture `runs/mend_7_port_route.png`).
Its power at the workload is 13.851 mW, within the 20 mW goal but above
`mend_6`'s 13.137 mW, for a reason not yet known.

Run `mend_8` (same run record, section *Layout run mend_8*) is `make -j2
signoff` at f0f3782 from an empty build folder. Its partition came out
with every figure of `mend_7`'s, SIGNOFF PASS again. Its top was laid out
through the tree, route, route repair and the three rounds of the clock
ECO; the first clean-up after them failed its placement check (DPL-0033),
since its legalization held in place four clock buffers that it had moved.
The legalization now holds only cells that are unchanged in master and
place (26ad899). So the mended RTL is laid out and signed off at the
partition only. The last finished layout, `mend_6`, is of the RTL of
7b074e8, before the line-rate mend. These steps of the top have not run on
the mended RTL, each a listed miss, not a pass: the top's clean-ups (the
first ended in that check), its GDS, its sign-off (`pce_top_eco`), flat
timing, the block clock tree (skew target 0.6 ns, at most the 0.786 ns
listed before), the IR share over both levels, and the four-state, scan
shift, clock gating and withdrawn memory checks on the final databases.
`runs/signoff.csv` holds the partition's figures of `mend_7` and `mend_8`
(the same) and the top's of `mend_6`.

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
| Merge load at four ports of 64-byte frames | under 70% | 66.9% | bench run `workload` at cc844e0 and dead247 (RTL, seed 1) |
| Lost frames at line rate | 0 | 0 at four ports of 64-byte frames; 0 at 65-byte frames, the worst length, with words back to back or 12.8 ns apart, where with a backlog W carries a beat in 81.1% to 81.5% of cycles against the 77.2% that the frames need (about 5% margin); 0 with 1,518-byte frames on two ports beside 65-byte or 81-byte frames | bench runs `workload`, `overload` and `long` (RTL, seeds 1 to 5) |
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
