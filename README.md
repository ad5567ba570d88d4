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
and clocking, the integration notes, the design review and the protocol
models.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 7.5 ns | partition +0.398 ns worst setup at sign-off; top -1.028 ns at 354 endpoints at sign-off, missed | `port_route_4`, `top_route_5` in `runs/runs.csv` |
| Hold, all corners | 0 ns or more | partition +0.068 ns and top +0.038 ns at sign-off; flat timing -0.164 ns at one endpoint from partition 3 into the band, missed | `port_route_4`, `top_route_5` |
| Clock insertion delay | at most 5.1 ns | partition 1.269 to 1.644 ns (slow); block 4.248 ns over the flattened routed block | `port_route_4`, `make clock-tree` |
| Clock skew over the block | 0.6 ns | partition port registers 0.136 ns; block 1.401 ns over the flattened routed block, missed | `port_route_4`, `make clock-tree` |
| Static IR drop | 1.5% a level, 3% in all | partition 0.106% on VDD and 0.093% on VSS; top 0.171% and 0.249%; together 0.276% and 0.342% | `port_route_4`, `make ir-share` |
| DRC and LVS | clean | partition clean; top clean (KLayout main rules, LVS), with the partitions and memories as black boxes there | `port_route_4`, `top_route_5` |
| Merge load at four ports of 64-byte frames | under 70% | 66.9% | bench run `workload` |
| Lost frames at line rate | 0 | 0 | bench run `workload` |
| Stamp latency, time base to stamp register | at most 4 cycles, equal at all ports | 3 cycles at every port | `make latency` |
| Drain latency, staging read address to partition output | at most 4 cycles | 3 cycles | `make latency` |
| Partition size | about 16,000 cells | 16,057 logic cells at eight rules | `runs/port_rule_count.rst` |
| Top size | about 12,000 cells of its own | 14,393 logic cells | `runs/port_rule_count.rst` |
| Starting utilization | 54% in each partition | 53.9% | `port_route_4` |
| Block outline | 1.5:1 tall | 1,989.12 x 2,993.76 um (1.505:1), 5,954,947 um2 | `top_route_5` |
| Withdrawn 512x64 memory | none in any netlist or DEF | none | `make check-withdrawn` |
| Bench mutants caught | 26 of 30, and 14 of 20 in control logic | top 26 and 16, partition 27 and 19 | `signoff run --only mutants` |
| Bench coverage | 90% of lines and branches | top 99.7% and 99.1%, partition 99.5% and 98.7% | `signoff run --only coverage` |

The bench, mutant, coverage and latency figures are those of this commit's
own runs (`make check`, `make latency`). The flow figures come from the runs
named, and the run record *First full pass* in `runs/` tells how the last runs were made.

## Status

The design is not signed off. Both levels are routed to GDS from the frozen
RTL and have had a whole sign-off run (`port_route_4`, `top_route_5`).

The partition meets setup (+0.398 ns) and hold (+0.068 ns) at sign-off, with
DRC, LVS, antennas and IR drop clean. Its run reads OPEN on three slew pins
(2.56 ns against 2.507 ns) and two load pins (328.5 and 301.4 fF) at the slow
corner.

The top misses setup by 1.028 ns at 354 endpoints, slew and load on the nets
from its scan-out gates and on a few long wires, the clock slew limit at the
ring clock's leaves, and one crossing, where the ring side's request is
decoded from its state register in front of the synchroniser. The
gate-level runs of the `registers` and `ring_reset` bench tests fail on the
top's synthesized and final netlists, although they pass on the RTL; that is
not yet diagnosed. The block's clock skew is 1.401 ns against 0.6 ns. The AXI
pins stand beside the north memory pair rather than in the middle of the east
edge, because the pin script takes both memory pairs for the north one.

The RTL is frozen as it stood for this pass. A later RTL change, such as the
registered ring request that the crossing miss calls for, needs a reason from
a report, a review finding or a failing test.

Every miss stands with its figure in `signoff/pending`, which is the one list
of open items. DRC, LVS and IR drop pass at both levels. The four-state and
scan shift simulations of the final netlists pass, as do the IR drop over
both levels, the latency bench and the withdrawn memory check.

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

Build outputs go to `build/`, which the checkout does not contain.
