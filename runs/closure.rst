Closure round
=============

This round takes the misses of the first full pass (``port_route_4`` and
``top_route_5``) at their causes. Each idea was judged on a trial of the top
in a scratch work folder, through placement, the clock tree or global route,
and the committed flow was then run in the main work folder. The run table is
``runs/runs.csv``.

AXI, clock and reset pins
-------------------------

The top's pin script took a memory for the south pair only within 1 um of the
core's lower edge. The south pair stands 2.5 um above it, so both pairs counted
as north and the AXI, clock and reset pins were placed beside the north pair.
The script now tells the pairs by their centres against the core's middle and
places the 183 pins within 150 um of the middle of the gap between them. The
floorplan check has a new item, ``axi_pins``, which failed on the placement of
``top_route_5``::

   FAIL axi_pins: 183 of 183 pins outside 807.16 to 2186.60 um: axi_awaddr[0] at 2503.94; ...

Descriptor write path
---------------------

The worst setup paths of ``top_route_5`` (-1.028 ns, 354 endpoints) ran from
``u_merge.desc_rewrite`` into the 16 descriptor entries. The RTL selected the
port first and the channel (request or rewrite address) after it, and
synthesis moved the channel select ahead of the port select, into each port's
band. The single select flop then drove all four bands, about 2,900 um apart,
and their outputs came back to the entries, so the path crossed the block
twice. A register stage beside the descriptors was not needed: each port now
keeps its own copy of the channel choice (``desc_rewrite[port]``, loaded every
cycle from ``pick_rewrite``), selects its address beside its band, and the
registered port select picks one of the four. The cycle behaviour is the
same, so the bench (12 runs, merge load 66.9%), the latency bench and both
Murphi models were run again and pass. In the trial ``top_trial4`` no
descriptor path was left among the violating endpoints after global routing.

Time base after synthesis
-------------------------

``top_trial4`` synthesized the changed merge RTL and mapped the time base's
32-bit fraction add as a chain of 35 cells, which missed setup by 1.111 ns at
placement and by 2.194 ns after global routing
(``u_time_base.inc_frac[1]`` to ``u_time_base.next_frac[31]``). The same RTL
in ``top_route_5`` had +0.429 ns at placement. ABC maps the flattened block as
one network, so a change elsewhere altered the adder's structure. The
synthesis of the final RTL (``top_trial5``) gave +0.012 ns at placement on
that path, and the flow run keeps that netlist, since synthesis repeats
exactly for the same RTL and settings. The adder's structure is not pinned,
and a later RTL change can bring the long chain back.

Clock tree across the hierarchy
-------------------------------

The partition's slow view carries its insertion as ``min_clock_tree_path``
and ``max_clock_tree_path`` arcs (1.269 and 1.644 ns), and the tree builder
uses them: it delayed the top's register tree by 117 buffers, 11 of them in a
chain at the root (``CTS-0036 inserted 117 delay buffers``). After routing,
the partitions' clock pins still came at 1.615, 1.990, 1.624 and 1.635 ns
(slow corner, no derating), so their registers ran from 2.88 to 3.63 ns,
ahead of the top's own at 3.52 to 4.06 ns. After the tree is built, each
partition's clock pin is now moved to the core clock net near it, and given
clock buffers in front where no net is late enough, so that the middle of the
partition's insertion meets the mean of the top's free registers. In
``top_trial5`` this took the four pins from 1.260, 1.123, 1.201 and 1.104 ns
to 1.547, 1.590, 1.542 and 1.557 ns against 1.569 ns wanted, with three to
five buffers each.

The views were written from the nominal extraction at every corner. Each
corner's view now takes its own extraction, scaled as sign-off scales it, and
the slow insertion reads 1.323 to 1.736 ns (1.269 to 1.644 before), the fast
0.581 to 0.756 ns (0.605 to 0.805). The flow's own extraction for the repair
on the routed database scaled the fast corner by 0.786 instead of 0.88,
because ``adjust_rc`` scales the extracted values and not the last
adjustment. Each corner now takes its own factor.

Ring clock leaves
-----------------

The ring clock's 197 registers lie in a strip 192 um wide and 1,962 um tall
beside the band, and the tree builder's leaves took loads up to 1,200 um
apart, which gave 439.6 ps of clock slew at the typical corner. After the
tree is built, the loads of any leaf that spread over more than 120 um are
grouped along its long side, and each group away from the leaf buffer gets a
buffer of its own, driven from the leaf buffer's input. In ``top_trial5`` this
added 175 buffers over both clocks, and the ring clock's estimated skew was
0.089 ns at the slow corner.

Electrical
----------

- Scan-out gates. The gate at the end of each of the top's own chains is held
  constant by the functional case analysis (``scan_mode`` low), so no repair
  touches its net, and it drove 660.9 fF to the south edge. The gate is now
  placed beside its port buffer, so that the long wire is the last flop's
  output, which repair buffers.
- Tie cells. The placer left the burst buffer memories' tie cells up to
  845 um from their pins. Each tie cell of a macro pin is now placed just
  outside the halo, facing its pin.
- Routed nets. The repair on the routed database judged the extracted wires
  but rebuffered by its own estimate, and left 3 slew pins (2.56 ns) and
  2 load pins in the partition. With twice the flow's margins it left one net,
  ``_00369_``, driven by an ``sg13g2_xnor2_1`` over 198 fF of detoured wire.
  Each net that still misses on its extracted wires now gets a buffer beside
  its driver::

     repair: before, worst setup -0.504 ns, hold 0.086 ns, 23 slew and 3 load violations
     repair: _00369_ buffered beside its driver
     repair: after, estimated, worst setup 0.350 ns, hold 0.086 ns, 0 slew and 0 load violations

Gate-level bench failures
-------------------------

Both failures lay in the testbench. The bench drove ``ring_in_valid`` and
``ring_in_data`` with nonblocking writes from a class task at the ring clock
edge, and Verilator did not evaluate the netlist's gates behind them until the
next ring cycle. The ring side's byte index then never returned to 0 and every
later packet was misread (``ring_out_data 1, expected 4 forwarded
unchanged``). The RTL has no gate between the pin and the index flop, so it
passed. The ring inputs are now driven from a process on the falling edge.
The bench also held ``core_rst_n`` low from time zero, so that flops that see
no clock edge during reset (behind their clock gates) kept their random start
value, which ``ring_reset`` read back (register 1200 reads 0xd03). The bench
now pulses the reset high for three cycles before asserting it. Both runs pass
on the synthesized netlist at seeds 1 to 5, and the old bench fails on the
same netlists, each fault only for its own failure.

The committed flow run
----------------------

``top_route_6`` ran the committed flow in the main work folder at eight
threads, against ``port_route_6``'s views. Global routing ended with no
overflow, detailed routing with no marker, and the repair on the routed
database read::

   repair: before, worst setup -0.278 ns, hold 0.017 ns, 6 slew and 0 load violations
   repair: scan_port_net_21 buffered beside its driver
   repair: after, estimated, worst setup 0.070 ns, hold 0.052 ns, 0 slew and 0 load violations

Its whole sign-off run and the checks across both levels gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_route_5``
     - ``top_route_6``
   * - Setup, func, slow
     - -1.028 ns at 354 endpoints
     - -0.445 ns at 5 endpoints, all in the time base
   * - Hold, top alone
     - +0.038 ns
     - +0.047 ns
   * - Hold across partition edges, flat
     - -0.164 ns (slow), -0.078 ns (fast)
     - +0.135 ns (slow), +0.026 ns (fast)
   * - Block clock skew, flat
     - 1.401 ns
     - 1.242 ns
   * - Block insertion delay, flat
     - 4.248 ns
     - 3.884 ns
   * - Ring clock slew at clock pins, typical
     - 439.6 ps
     - within 150 ps
   * - Electrical misses, slow corner
     - 36 slew and 26 load pins
     - 3 slew and 3 load pins
   * - Crossings, gate-level runs
     - fail
     - pass

The sign-off run also showed two faults of the round. The unbuffer move of
setup repair, with the top's margin now 0.2 ns, took the port buffers off all
152 MAC inputs after global routing (``port_buffers: 152 ports meet logic with
no buffer or pad between``). The top's setup repair no longer takes buffers
out. The remaining electrical misses are on two configuration write nets that
the repair on the routed database buffered with ``sg13g2_buf_1`` (405 fF at
``wire16187/X`` against 300 fF). Those buffers' nets were routed after the
only extraction, so the repair never saw them. The partition pin of
``u_port3`` took a net 0.336 ns late, which left that partition's registers
behind the others (3.131 to 3.884 ns, against 2.641 to 3.530 ns). The tap is
now chosen among the nets that are not late.

The clock skew stays above 0.6 ns because the top's own registers spread from
2.811 to 3.775 ns, with 5% derating early and late, and with the partitions
inside that window the block cannot come below it. A tree built for the
hierarchy from the start, with the partitions tapped off a spine, was not
tried.

Release run
-----------

``make signoff`` ran in a clean checkout of commit 1c62d49 with an empty
``build/``, at eight threads. The partition (``port_release``) came out
identical to ``port_route_6``. The top (``top_release``) differs from
``top_route_6`` by the partition taps, the scan mode repair and the setup
moves of its commit.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff run`` of ``pce_port``
     - SIGNOFF PASS, 29 checks passed; also with ``--release``
   * - ``signoff run`` of ``pce_top``
     - SIGNOFF FAIL, 27 checks passed, failed electrical and record, open
       slack. Electrical failed on two slew rows of the open list that the
       run no longer fails, and record on the setup slack of ``top_route_6``.
       With both brought up to date, ``--only electrical,slack,record`` read
       OPEN on slack and electrical and PASS on record
   * - ``signoff run --release`` of ``pce_top``
     - SIGNOFF FAIL, as every open item fails there
   * - Withdrawn memory, floorplan of the placed top, latency, four-state
       simulation, scan shift through 20 chains
     - pass
   * - Flat timing
     - fail: func slow setup -0.734 ns at 7 endpoints; hold across partition
       edges +0.101 ns (slow) and +0.016 ns (fast)
   * - Block clock tree
     - fail: skew 1.179 ns; insertion 3.784 ns and ring clock skew 0.165 ns met
   * - IR drop over both levels
     - pass: 0.293% on VDD and 0.282% on VSS
   * - ``make handoff`` on the release databases
     - pass: ``check_views: PASS, 19 checks`` (top cell ``pce_top``, 203
       cells, 1989.12 x 2993.76 um, no withdrawn memory)

The top's sign-off lines::

   OPEN  slack        38 of 39 items passed
           fail setup/func/slow_1p08V_125C: -0.73414 ns (at least 0), u_time_base.inc_frac[1]$_DFF_PN0_/Q to u_time_base.next_frac[31]$_DFF_PN1_/D; 7 of 10605 endpoints miss
   FAIL  electrical   12 of 21 items passed
           fail capacitance/func/slow_1p08V_125C: 6 pins over; worst wire16385/X 389.4 fF (at most 300)
           fail port_buffers: 152 ports meet logic with no buffer or pad between: mac0_bytes[0], ...

The setup miss moved from -0.445 ns to -0.734 ns between the two runs of the
same synthesized netlist, with the time base's launch and capture clocks
placed differently by the tree. The unbuffer move was taken out of the top's
setup repair after ``top_route_6``, but the release run lost the same 152 port
buffers: they go in the buffer removal that ``repair_timing`` runs ahead of its
moves, which ``SKIP_BUFFER_REMOVAL`` turns off. That fix, the headroom for the
wire buffers of the repair on the routed database (no ``sg13g2_buf_1``, or a
second extraction after its route), and a clock gate advance for the time
base's increment registers were identified after the release run started and
were not run.
