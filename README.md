# Matamata-PCE

Matamata-PCE is a four-port packet capture engine. It takes every frame from
four 2.5GBASE-T MAC receive ports, stamps it with a 64-bit time base at its
start of frame, filters it on its header, and writes it with a 128-bit
completion record into host memory through an AXI4 write master. It is built
at 133 MHz (7.5 ns at the slow corner, 1.08 V and 125 C) on IHP SG13G2 with 16
SRAM macros, as a port partition hardened once and placed four times beside a
block top.

![Routed block](runs/pce_top_route.png)

The routed block, with its four partitions in a column on the west edge and the
burst buffer memories in two pairs in the east strip. The routed partition is
in `runs/pce_port_route.png`.

The specification is in `doc/` (reStructuredText): the interface
specification, the partition boundary, the specification with its floorplan
and clocking, the integration notes, the staging rebank note, the design
review and the protocol models.

## Release 2.0

Release 2.0 is the layout of commit 7d6ef3c, built by `make signoff` in a
clean checkout with an empty `build/` (runs `port_release2` and
`top_release2` in `runs/runs.csv`, run record *Second closure round* in
`runs/`). The partition's stages ran at commit 6e5414f, whose partition
inputs are the same, and make's content keys left them in place at 7d6ef3c.
The top's clock tree step put both bank 1 memories on gated clocks, which
sign-off's equivalence and netlist simulations caught. The scripted stage
`make eco-top` then moved them to ungated clock nets on the routed database,
and the top's sign-off and the project's own checks were run again on that
layout. The partition's sign-off was not repeated after it, since the stage
does not touch the partition. Release 1.0 (commit 1c62d49) remains described
in the run record *Closure round*.

The partition `pce_port` is signed off: SIGNOFF PASS (29 checks). Its
database is identical to release 1.0's.

The block `pce_top` passes every check of the sign-off command. Its first
run read SIGNOFF FAIL on `record` alone, because every main figure had
moved, and its run with `--record`, which renewed `runs/signoff.csv`, read
SIGNOFF PASS (29 checks, `record` not applicable while it records).

One item stays open, in `signoff/pending`: the block clock skew over the
flattened block, with 5% derating early and late, is 0.820 ns against 0.6 ns
(the own check `make clock-tree`). The derating alone spreads early and late
arrivals by about a tenth of the 3.9 ns insertion delay, and a partition's
own registers spread over 0.40 ns. Without derating the whole block spreads
over 0.448 ns (0.862 ns in release 1.0).

Closed in this release: the time base setup (prefix adders, +0.026 ns worst
setup for the block now), the load pins on wire buffers, and the MAC port
buffers, which now stand in a strip of rows west of the partitions.

## Targets and results

Every flow figure below comes from the release run of commit 7d6ef3c
(`port_release2`, `top_release2`, after the stage `eco-top`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 7.5 ns | partition +0.356 ns; top +0.026 ns; flat timing +0.026 ns | `port_release2`, `top_release2`, `make flat-timing` |
| Hold, all corners | 0 ns or more | partition +0.068 ns; top +0.028 ns; flat timing across partition edges +0.108 ns (slow) and +0.074 ns (fast) | `port_release2`, `top_release2`, `make flat-timing` |
| Clock insertion delay | at most 5.1 ns | partition 1.315 to 1.728 ns (slow view); block 4.150 ns over the flattened routed block | `port_release2`, `make clock-tree` |
| Clock skew over the block | 0.6 ns | partition port registers 0.136 ns; block 0.820 ns over the flattened routed block with derating, missed (0.448 ns without); ring clock 0.090 ns | `port_release2`, `make clock-tree` |
| Static IR drop | 1.5% a level, 3% in all | partition 0.107% on VDD and 0.093% on VSS; top 0.209% and 0.224%; together 0.316% and 0.317% | `make ir-share` |
| DRC and LVS | clean | clean at both levels (KLayout main rules, LVS), with the partitions and memories as black boxes in the top | `port_release2`, `top_release2` |
| Slew, load and fanout | the kit's limits | met at both levels, with a buffer at every switching port | `port_release2`, `top_release2` |
| Merge load at four ports of 64-byte frames | under 70% | 67.0% | bench run `workload` |
| Lost frames at line rate | 0 | 0 | bench run `workload` |
| Stamp latency, time base to stamp register | at most 4 cycles, equal at all ports | 3 cycles at every port | `make latency` |
| Drain latency, staging read address to partition output | at most 4 cycles | 3 cycles | `make latency` |
| Partition size | about 16,000 cells | 15,968 logic cells | `port_release2` |
| Top size | about 12,000 cells of its own | 14,386 logic cells | `top_release2` |
| Starting utilization | 54% in each partition | 53.9% | `port_release2` |
| Block outline | 1.5:1 tall | 1,989.12 x 2,993.76 um (1.505:1), 5,954,947 um2 | `top_release2` |
| Withdrawn 512x64 memory | none in any netlist or DEF | none | `make check-withdrawn` |
| Bench mutants caught | 26 of 30, and 14 of 20 in control logic | top 27 and 16, partition 27 and 20 | `port_release2`, `top_release2` |
| Bench coverage | 90% of lines and branches | top 99.7% and 99.1%, partition 99.5% and 98.7% | `port_release2`, `top_release2` |

The four-state simulation and the scan shift simulation through all 20 chains
pass on the final netlists of the release run, as do the floorplan check of
the placed top (with the new `mac_buffers` item) and the withdrawn memory
check.

## Hand-off views

`make handoff` writes the views of the block into `build/handoff/` from the
final databases of both levels: the GDS with the partitions and memories
merged in, an abstract LEF, Liberty at the slow, typical and fast corners,
the netlist with the `pce_port` module, SPEF of each level at each corner,
resolved SDC for the `func` and `shift` modes, the pin order file and a
manifest. It ends with `make check-handoff`, which checks the views against
each other, and on the release 2.0 databases that check reads
`check_views: PASS, 19 checks`. The integration notes tell how to use them.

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

Build outputs go to `build/`, which the checkout does not contain.
