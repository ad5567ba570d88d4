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

## Release 1.0

Release 1.0 is the layout that one `make signoff` built from commit 1c62d49,
in a clean checkout with an empty `build/` (runs `port_release` and
`top_release` in `runs/runs.csv`, run record *Closure round* in `runs/`). The
commits after it change only the run records, the list of open items and the
documents.

The partition `pce_port` is signed off. Its sign-off run reads SIGNOFF PASS,
and so does its run with `--release`.

The block `pce_top` is not signed off. Apart from the items below, every
check of its sign-off run passes, DRC and LVS included. Its run read SIGNOFF
FAIL, because the list of open items still held two slew rows that the run no
longer fails and an older recorded setup slack. With the list brought up to
date, the electrical, slack and record checks were run again and read OPEN on
slack and electrical, and PASS on record. Its run with `--release` reads
SIGNOFF FAIL, since that run allows no open item. These items are open, each
with its figure and cause in `signoff/pending`:

- Setup misses by 0.734 ns at 7 endpoints, all from the time base's increment
  registers into its 32-bit fraction add. Synthesis maps that add as a chain of
  about 30 cells, and the increment registers are clocked about 0.4 ns late
  through their clock gate.
- Six load pins are over 300 fF (worst 389.4 fF) at the slow corner. Each is
  an `sg13g2_buf_1` that the repair on the routed database puts on a long
  configuration write net, routed after the only extraction.
- The 152 MAC inputs have no port buffer, because the buffer removal that
  setup repair runs first takes them off after global routing.
- The block clock skew is 1.179 ns against 0.6 ns, over the flattened block
  with 5% derating (the own check `make clock-tree`).
- Flat timing shows the same setup miss. Hold across the partition edges is
  met at every corner.

Closed in this release: the descriptor write path (setup -1.028 ns at 354
endpoints before), the hold misses across partition edges, the ring clock's
leaf slew, the slew and load of the scan-out, scan mode and tie nets, the
partition's slew and load pins, the ring node's request crossing, the AXI pin
placement, and the gate-level `registers` and `ring_reset` failures, which lay
in the testbench.

## Targets and results

Every flow figure below comes from the release run of commit 1c62d49.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 7.5 ns | partition +0.356 ns; top -0.734 ns at 7 endpoints, missed | `port_release`, `top_release` |
| Hold, all corners | 0 ns or more | partition +0.068 ns; top +0.049 ns; flat timing across partition edges +0.101 ns (slow) and +0.016 ns (fast) | `port_release`, `top_release`, `make flat-timing` |
| Clock insertion delay | at most 5.1 ns | partition 1.315 to 1.728 ns (slow view); block 3.784 ns over the flattened routed block | `port_release`, `make clock-tree` |
| Clock skew over the block | 0.6 ns | partition port registers 0.136 ns; block 1.179 ns over the flattened routed block, missed; ring clock 0.165 ns | `port_release`, `make clock-tree` |
| Static IR drop | 1.5% a level, 3% in all | partition 0.107% on VDD and 0.093% on VSS; top 0.186% and 0.189%; together 0.293% and 0.282% | `make ir-share` |
| DRC and LVS | clean | clean at both levels (KLayout main rules, LVS), with the partitions and memories as black boxes in the top | `port_release`, `top_release` |
| Slew, load and fanout | the kit's limits | partition met; top 6 load pins over 300 fF and 152 ports without a buffer, missed | `port_release`, `top_release` |
| Merge load at four ports of 64-byte frames | under 70% | 67.0% | bench run `workload` |
| Lost frames at line rate | 0 | 0 | bench run `workload` |
| Stamp latency, time base to stamp register | at most 4 cycles, equal at all ports | 3 cycles at every port | `make latency` |
| Drain latency, staging read address to partition output | at most 4 cycles | 3 cycles | `make latency` |
| Partition size | about 16,000 cells | 15,968 logic cells | `port_release` |
| Top size | about 12,000 cells of its own | 14,380 logic cells | `top_release` |
| Starting utilization | 54% in each partition | 53.9% | `port_release` |
| Block outline | 1.5:1 tall | 1,989.12 x 2,993.76 um (1.505:1), 5,954,947 um2 | `top_release` |
| Withdrawn 512x64 memory | none in any netlist or DEF | none | `make check-withdrawn` |
| Bench mutants caught | 26 of 30, and 14 of 20 in control logic | top 26 and 16, partition 27 and 20 | `port_release`, `top_release` |
| Bench coverage | 90% of lines and branches | top 99.7% and 99.1%, partition 99.5% and 98.7% | `port_release`, `top_release` |

The four-state simulation and the scan shift simulation through all 20 chains
pass on the final netlists of the release run, as do the floorplan check of
the placed top and the withdrawn memory check.

## Hand-off views

`make handoff` writes the views of the block into `build/handoff/` from the
final databases of both levels: the GDS with the partitions and memories
merged in, an abstract LEF, Liberty at the slow, typical and fast corners,
the netlist with the `pce_port` module, SPEF of each level at each corner,
resolved SDC for the `func` and `shift` modes, the pin order file and a
manifest. It ends with `make check-handoff`, which checks the views against
each other, and on the release run's databases that check reads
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
