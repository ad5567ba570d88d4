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
routed partition is in `runs/pce_port_eco_route.png`, and release 2.0's
partition and block in `runs/pce_port_route.png` and `runs/pce_top_route.png`.

The specification is in `doc/` (reStructuredText): the interface
specification, the partition boundary, the specification with its floorplan
and clocking, the integration notes, the staging rebank note, the design
review and the protocol models.

## Release 2.1

Release 2.1 is the layout of the clock ECO on release 2.0 (run record *Clock
ECO on release 2.0* in `runs/`). `make clock-eco` copies both levels' final
databases of release 2.0 to the flow variant `clock_eco` and balances the
routed clock trees there on their extraction: the partition first, whose
report, GDS and views are then written again, and then the top against the
new views, whose first round takes eleven delay buffers off every path from
the clock pin, and a clean-up. Release 2.0's stages and
databases stay as they were. The ECO has its own sign-off configurations,
`signoff/pce_port_eco.toml` and `signoff/pce_top_eco.toml`, with the same
limits and a `[frozen]` table against release 2.0 (logic, ports, pins, pin
order and outline kept); `make signoff-eco` runs them and the project's own
checks on the ECO's layout.

The block is signed off. `make signoff-eco`, run as one command on the
ECO's databases, read:

- `pce_port_eco`: SIGNOFF PASS (30 checks, `record` among them).
- `pce_top_eco`: SIGNOFF PASS (31 checks), with DRC and LVS on the GDS with
  the ECO partition merged in. Its first run failed on setup (-0.022 ns at
  two endpoints), clock slew (153 ps at the typical corner at ten pins) and
  the partition abstract; the clean-up stage and the configuration fixed all
  three. Both levels' figures in `runs/signoff.csv` come from their runs with
  `--record` before it.
- `signoff-eco: every step passed`.
- The project's own checks on the ECO's layout pass: the block clock tree
  (skew 0.474 ns with 5% derating early and late, against 0.6 ns; insertion
  2.882 ns), flat timing in both modes at both corners, IR share, the
  four-state and scan shift simulations, and the withdrawn memory check on the
  final netlists and DEFs. The latency bench and the floorplan check are
  release 2.0's: the ECO changes no RTL and no floorplan.

The open list in `signoff/pending` is empty.

The partition's rounds and the top's rounds ran by make at commit 9a61614 in
the release 2.0 work folder; the top's clean-up stage, its report and GDS
then ran with the stage's commands at commit 1692c31, on the database from
those rounds, and the stage's keys were written for the files as committed. `make signoff-eco` then ran at commit 7aab91d and found every
stage in place. One clean checkout running `make signoff`, `make clock-eco`
and `make signoff-eco` end to end has not been run.

Release 2.0 (commit 7d6ef3c, runs `port_release2` and `top_release2`, run
record *Second closure round*) passed every check of the sign-off command
at both levels but missed the block skew (0.820 ns); release 1.0 (commit
1c62d49) is described in the run record *Closure round*.

## Targets and results

Every flow figure below comes from release 2.1 (`port_eco`, `top_eco` in
`runs/runs.csv`), unless a row names release 2.0.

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
| Stamp latency, time base to stamp register | at most 4 cycles, equal at all ports | 3 cycles at every port | `make latency` (release 2.0) |
| Drain latency, staging read address to partition output | at most 4 cycles | 3 cycles | `make latency` (release 2.0) |
| Partition size | about 16,000 cells | 15,968 logic cells | `port_eco` |
| Top size | about 12,000 cells of its own | 14,386 logic cells | `top_eco` |
| Starting utilization | 54% in each partition | 53.9% | `port_release2` |
| Block outline | 1.5:1 tall | 1,989.12 x 2,993.76 um (1.505:1), 5,954,947 um2 | `top_eco` |
| Withdrawn 512x64 memory | none in any netlist or DEF | none | `make check-withdrawn` (release 2.0), and the same script on the ECO's final netlists and DEFs |
| Bench mutants caught | 26 of 30, and 14 of 20 in control logic | top 27 and 16, partition 27 and 20 | `port_eco`, `top_eco` |
| Bench coverage | 90% of lines and branches | top 99.7% and 99.1%, partition 99.5% and 98.7% | `port_eco`, `top_eco` |

## Hand-off views

`make handoff` writes the views of the block into `build/handoff/` from the
final databases of both levels: the GDS with the partitions and memories
merged in, an abstract LEF, Liberty at the slow, typical and fast corners,
the netlist with the `pce_port` module, SPEF of each level at each corner,
resolved SDC for the `func` and `shift` modes, the pin order file and a
manifest. It ends with `make check-handoff`, which checks the views against
each other. `make handoff-eco` writes them from the ECO's databases, which
are release 2.1's; on those, and on the release 2.0 databases before them,
that check reads `check_views: PASS, 19 checks`. The integration notes tell
how to use them.

## Tools

The sign-off command `signoff` is required, together with OpenROAD-flow-scripts
and OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`). The protocol models need the
Debian package `rumur`.

## Testing

The test command, which CI runs, is:

    make check

It runs the reference model's tests and cases, the reset capture test, the
sign-off function checks of both levels (lock, design, bench, coverage and
mutants), the flow through placement of the partition with its checks, and
the early sign-off of both levels. Other targets:

| Target | What it does |
|---|---|
| `make bench` | The twelve bench runs on the RTL, quickly |
| `make latency` | Stamp and drain latency of every partition |
| `make model` | The Murphi models of the host write ordering |
| `make place-port`, `make place-top` | The flow through placement |
| `make check-floorplan-port`, `make check-floorplan-top` | Floorplan and scan targets on the placed designs |
| `make signoff` | Both levels to GDS, `signoff run` on each, and the project's own checks on the final netlists (withdrawn memory, floorplan, latency, four-state and scan shift simulations, flat timing, block clock tree, IR drop over both levels) |
| `make xcheck`, `make scan-shift` | The four-state and scan shift simulations alone (placed netlists unless `XCHECK_STAGE` or `SCAN_SHIFT_STAGE` is `6_final`) |
| `make flat-timing`, `make clock-tree`, `make ir-share` | The checks across both levels, on the sign-off runs' layouts |
| `make handoff`, `make check-handoff` | The hand-off views from the final databases, and their check |
| `make clock-eco` | The clock ECO on the release databases (variant `clock_eco`) |
| `make signoff-eco` | `signoff run` on both levels of the ECO, and the own checks on its layout (four-state and scan shift simulations, flat timing, block clock tree, IR drop over both levels) |
| `make handoff-eco` | The hand-off views from the ECO's databases |
| `make clock-eco-base-check` | The block clock tree of the release databases on the flow's own extraction, beside the ECO's rounds |

Build outputs go to `build/`, which the checkout does not contain.
