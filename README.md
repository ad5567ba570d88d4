# Matamata-PCE

Matamata-PCE is a four-port packet capture engine. It takes every frame from
four 2.5GBASE-T MAC receive ports, stamps it with a 64-bit time base at its
start of frame, filters it on its header, and writes it with a 128-bit
completion record into host memory through an AXI4 write master. It is built
at 133 MHz (7.5 ns at the slow corner, 1.08 V and 125 C) on IHP SG13G2 with 16
SRAM macros, as a port partition hardened once and placed four times beside a
block top.

![Placed block](runs/pce_top_place.png)

The placed block, with its four partitions in a column on the west edge and the
burst buffer memories in two pairs in the east strip. The routed partition is
in `runs/pce_port_route.png`.

The specification is in `doc/` (reStructuredText): the interface
specification, the partition boundary, the specification with its floorplan
and clocking, the integration notes, the design review and the protocol
models.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 7.5 ns | placed: partition +0.451 ns, top +0.069 ns worst setup slack; routed partition -0.807 ns at 4 endpoints at sign-off | `port_place_fix`, `top_place_fix`, `port_route_2` in `runs/runs.csv` |
| Hold, all corners | 0 ns or more | routed partition: +0.045 ns worst (fast) | `port_route_2` |
| Clock insertion delay | at most 5.1 ns | partition 1.24 to 1.61 ns (slow); block 3.88 ns estimated after the top's tree | `port_route_2`, `top_route_2` |
| Clock skew over the block | 0.6 ns | partition 0.393 ns; block about 1.1 ns estimated, missed | `port_route_2`, `top_route_2` |
| Static IR drop | 1.5% a level, 3% in all | partition 0.082%; top not routed | `port_route_2` |
| DRC and LVS | clean | partition clean (KLayout main rules, LVS); top not routed | `port_route_2` |
| Merge load at four ports of 64-byte frames | under 70% | 66.9% | bench run `workload` |
| Lost frames at line rate | 0 | 0 | bench run `workload` |
| Stamp latency, time base to stamp register | at most 4 cycles, equal at all ports | 3 cycles at every port | `make latency` |
| Drain latency, staging read address to partition output | at most 4 cycles | 3 cycles | `make latency` |
| Partition size | about 16,000 cells | 16,057 logic cells at eight rules | `runs/port_rule_count.rst` |
| Top size | about 12,000 cells of its own | 14,393 logic cells | `runs/port_rule_count.rst` |
| Starting utilization | 54% in each partition | 53.9% | `port_place_3` |
| Block outline | 1.5:1 tall | 1,919.52 x 2,887.92 um (1.505:1) | `top_place_4` |
| Withdrawn 512x64 memory | none in any netlist or DEF | none | `make check-withdrawn` |
| Bench mutants caught | 26 of 30, and 14 of 20 in control logic | top 26 and 16, partition 27 and 19 | `signoff run --only mutants` |
| Bench coverage | 90% of lines and branches | top 99.7% and 99.1%, partition 99.5% and 98.7% | `signoff run --only coverage` |

The bench, mutant, coverage and latency figures are those of this commit's
own runs (`make check`, `make latency`). The flow figures come from the runs
named, and each run's record in `runs/` gives the RTL it was built from.

## Status

The design is not signed off. Both levels are placed at 7.5 ns. The
partition is routed to GDS with its views, and its whole sign-off run leaves
setup (-0.807 ns at four endpoints) and slew and load misses on a few long
routed nets open. The top has its clock tree, but its global routing does not
clear its overflow, so it has no GDS and no sign-off run, and the block skew
misses its target. The RTL is not frozen. Open items, with their figures,
stand in `signoff/pending`.

## Tools

The sign-off command `signoff` is required, together with OpenROAD-flow-scripts
and OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`). The protocol models need the
Debian package `rumur`.

## Testing

The test command, which CI runs, is:

    make check

It runs the reference model's tests and cases, the reset capture test, the
sign-off function checks of both levels (lock, design and bench), the flow
through placement of the partition with its checks, and the early sign-off of
both levels. Other targets:

| Target | What it does |
|---|---|
| `make bench` | The twelve bench runs on the RTL, quickly |
| `make latency` | Stamp and drain latency of every partition |
| `make model` | The Murphi models of the host write ordering |
| `make place-port`, `make place-top` | The flow through placement |
| `make check-floorplan-port`, `make check-floorplan-top` | Floorplan and scan targets on the placed designs |

Build outputs go to `build/`, which the checkout does not contain.
