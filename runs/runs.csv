run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
port_bringup_1,2026-12-20,pce_port,3_3 global place (stopped),n/a,n/a,n/a,n/a,n/a,n/a,throw-away netlist before the partition RTL; RSZ-0169 on the memories' output load limit
port_bringup_2,2026-12-20,pce_port,3_3 global place,0.807,0.000,n/a,0.10,n/a,n/a,"throw-away netlist; placement checks fail: macros 0.1 um past the core, 2236 port buffer supply pins loose, grid check on unlegalized cells"
port_bringup_3,2026-12-20,pce_port,3_5 detailed place,0.078,0.000,n/a,0.10,n/a,n/a,throw-away netlist; all placement checks pass; pins spill out of the C1 mouth on a smaller partition
top_bringup_1,2026-12-20,pce_top,2_2 macro place (stopped),n/a,n/a,n/a,n/a,n/a,n/a,MPL-0034: place_macro checks a turned memory against its unturned outline
top_bringup_2,2026-12-20,pce_top,3_5 detailed place,-2.074,-920.5,n/a,n/a,n/a,n/a,top RTL against the throw-away partition's views; all checks pass
port_place_1,2026-12-20,pce_port,3_5 detailed place,-0.280,-3.815,n/a,0.10,n/a,376484,first partition RTL; 25 endpoints short; GPL-0302 at PLACE_DENSITY 0.62
top_place_1,2026-12-20,pce_top,3_5 detailed place,-1.326,-173.6,n/a,0.10,n/a,371734,309 endpoints short; repair_design alone leaves weak drivers on long merge nets
top_place_2,2026-12-20,pce_top,3_5 detailed place,0.040,0.000,n/a,0.10,n/a,n/a,"setup repair after detailed placement: 22 cells resized, 1 buffer"
port_place_2,2026-12-20,pce_port,3_5 detailed place,0.506,0.000,n/a,0.10,n/a,380931,partition RTL as of this run; 21038 cells; all placement and floorplan checks pass
top_place_3,2026-12-20,pce_top,3_5 detailed place,0.013,0.000,n/a,0.10,n/a,409953,against port_place_2's views; 20381 cells of its own; all placement and floorplan checks pass
port_place_3,2026-12-20,pce_port,3_5 detailed place,0.160,0.000,n/a,0.10,n/a,380610,"partition RTL as of this run; 21030 cells; 343593 um2 with scan; die 1389.12 x 680.40 um at 53.9%; all checks pass"
top_place_4,2026-12-20,pce_top,3_5 detailed place,0.043,0.000,n/a,0.10,n/a,437254,"against port_place_3's views; 22155 cells of its own; -0.198 ns at global placement; all checks pass"
port_route_1,2026-12-20,pce_port,6 GDS,-0.609,-5.044,0.033,0.00,0,416466,"sign-off slack at slow max RC; flow's own -0.084; 14 nets over 300 fF around bank B; scan ports unbuffered; insertion 1.285 to 1.541 ns slow, skew 0.256 ns"
port_route_2,2026-12-20,pce_port,6 GDS,-0.807,-1.703,0.045,0.00,0,417239,"scan ports buffered, estimates scaled by corner, 15% load and slew margins; 4 endpoints and 36 slew pins still over at slow max RC; insertion 1.240 to 1.608 ns slow"
top_route_1,2026-12-20,pce_top,5_1 global route (stopped),-0.098,n/a,0.050,not cleared,n/a,n/a,"against port_route_1's bloated LEF; 43 rounds without clearing overflow; top registers 3.0 to 3.5 ns against partition pins 1.25 to 1.5 ns"
top_route_2,2026-12-20,pce_top,5_1 global route (stopped),-0.722,-13.8,0.051,26149,n/a,371811,"against port_route_2; gate enables after 55 gate moves; one routing pass overflows 10738 gcells, vertical in the strip, band and over the partitions; block skew about 1.1 ns"
top_route_3,2026-12-20,pce_top,5_1 global route (stopped),-0.722,-13.8,0.051,not cleared,n/a,371811,"top_route_2's tree with the 152 MAC port buffers removed and top layer reserves of 0.3; 36 rounds without clearing the overflow"
port_repair_1,2026-12-20,pce_port,5 detailed route of the repair round,0.051 (estimate),0.000,0.063,n/a,0,n/a,"port_route_2 repaired against sign-off's extraction: 7 buffers, 28 cells resized, 175 nets routed again to 0 markers; stopped before extraction and GDS"
port_place_fix,2026-12-20,pce_port,3_5 detailed place,0.451,0.000,n/a,n/a,n/a,n/a,"partition RTL after the throughput and timing fixes, flow of 17:38; worst is the core_rst_n recovery, worst data path +0.614"
top_place_fix,2026-12-20,pce_top,3_5 detailed place,0.069,0.000,n/a,n/a,n/a,n/a,"top RTL after the merge pipelining and the AW, W and time base fixes; worst is SRAM read data to rdata_q, worst logic path +0.156"
port_layers_1,2026-12-20,pce_port,5_1 global route (failed),n/a,n/a,n/a,400,n/a,n/a,"signals limited to Metal5 to free TopMetal1 for the top; vertical overflow on Metal2 and Metal4, so the partition keeps TopMetal1"
top_floor_1,2026-12-20,pce_top,5_1 global route (stopped),n/a,n/a,n/a,about 1000,n/a,n/a,"trial on port_route_2's views: 220 um band, 600 um strip; overflow left along the south edge of the north memory pair"
top_floor_2,2026-12-20,pce_top,5_1 global route,-1.313,-30.8,n/a,0,n/a,n/a,"as top_floor_1 with reserves of 0.2 on Metal2 and Metal3 and 0.1 above; overflow cleared; gate enables from axi_wready short after the tree; stopped in repair"
top_floor_3,2026-12-20,pce_top,5_1 global route (failed),-0.715,n/a,0.051,2,n/a,n/a,"clock gates hung on the register tree, no buffer move in setup repair; AXI queue gate enables still short (RTL before the queue change); 2 gcells over after 30 rounds"
port_route_3,2026-12-20,pce_port,5_2 detailed route (stopped),0.300 (global route),0.000,0.051,0,236,n/a,"new outline 1338.72 x 706.86 um, scan_out gated by scan_mode; 18 router passes, then one pass ran 30 minutes on one thread; markers mostly TopMetal1 spacing (130) and shorts (51) on tracks 2.28 um apart"
port_route_4,2026-12-20,pce_port,6 GDS,0.398,0.000,0.068,0,0,417650,"TopMetal1 tracks 3.28 um apart; routed in about 15 minutes; repair on the routed database from -0.504 ns (maximum RC) to +0.342 ns estimated, 71 nets routed again; sign-off: 3 slew and 2 load pins over, all else met"
top_route_4,2026-12-20,pce_top,5_1 global route (stopped),-1.880,-14.6,n/a,about 80,n/a,n/a,"against port_route_4's views; south memories clocked 0.66 and 1.07 ns after their read data registers; about 80 gcells over under the north memory pair after 60 rounds with reserves of 0.2 and 0.1"
top_route_5,2026-12-21,pce_top,6 GDS,-1.028,-121.1,0.038,0,0,524320,"committed flow from top_route_4's placement: memories pulled onto the register tree, reserves 0.1 and 0.05; sign-off fails slack, electrical, clocks, gatesim, crossings; DRC and LVS clean; IR 0.171% and 0.249%"
port_route_5,2026-12-21,pce_port,6 GDS,0.350 (estimated),n/a,0.083,0,0,n/a,"repair on the routed database with twice the margins, views extracted at each corner; sign-off: load met, 3 slew pins over on one detoured net (2.561 ns at u_drain.post_addr[14]), all else met"
top_trial4,2026-12-21,pce_top,5_1 global route,-2.194,-47.6,-0.085,0,n/a,n/a,"scratch folder, 6 threads: pins between the memory pairs, ties and scan-out gates beside their pins, leaves split, partition pins tapped; descriptor paths gone, the merge RTL change left the time base's 32-bit add as a 35-cell chain (-1.111 ns at placement)"
top_trial5,2026-12-21,pce_top,4 clock tree (stopped),0.012 (placement),0.000,n/a,n/a,n/a,n/a,"scratch folder, 4 threads, final RTL: time base +0.012 ns at placement; partition pins 1.547 to 1.590 ns against 1.569 wanted with 3 to 5 clock buffers each"
top_trial6,2026-12-21,pce_top,1 synthesis (stopped),n/a,n/a,n/a,n/a,n/a,n/a,"scratch folder: ABC's target at 5.5 ns for a faster time base adder; the area script does not use it, and the netlist's area came out identical"
port_route_6,2026-12-21,pce_port,6 GDS,0.356,0.000,0.068,0,0,417829,"a buffer beside the driver of each net that still misses on its extracted wires (one net), each corner's own wire factor; sign-off: every check met, electrical 19 of 19 once the partition's slew and load rows were dropped"
top_route_6,2026-12-21,pce_top,6 GDS,-0.445,-1.515,0.047,0,0,517529,"committed flow in the main work folder against port_route_6: descriptor paths closed, time base -0.445 ns at 5 endpoints; flat hold met (+0.135 and +0.026 ns), skew 1.242 ns; sign-off fails electrical (152 MAC port buffers removed after global routing, 3 load pins on wire buffers), the rest met or in the open list"
port_release,2026-12-21,pce_port,6 GDS,0.356,0.000,0.068,0,0,417829,"make signoff in a clean checkout of 1c62d49; identical to port_route_6; SIGNOFF PASS, and SIGNOFF PASS with --release"
top_release,2026-12-21,pce_top,6 GDS,-0.734,-3.619,0.049,0,0,521905,"make signoff in a clean checkout of 1c62d49: setup -0.734 ns at 7 time base endpoints, 6 load pins over 300 fF on wire buffers, 152 MAC port buffers removed; flat hold met (+0.101 and +0.016 ns), skew 1.179 ns, IR 0.186% and 0.189%; DRC and LVS clean"
top_trial8,2026-12-21,pce_top,5_1 global route,-0.958,-27.0,0.050,0,n/a,n/a,"scratch folder from the release placement: clock gates hung in one pass, early leaves delayed by buffers ahead of their drivers; 3,025 buffers overshot the leaves below them (2nd round 3.673 to 4.620 ns), so the buffers went between leaf and registers instead"
top_trial9,2026-12-21,pce_top,3 placement,0.001,0.000,n/a,n/a,n/a,n/a,"scratch folder: prefix adders in the time base; worst endpoint -0.224 ns before the placement repair (AXI address), no time base path among them; its clock tree run was stopped after the time base gate's registers came 0.6 ns late and the balance took 4,064 buffers"
port_trial1,2026-12-21,pce_port,5_1 global route,0.225,0.000,0.050,0,n/a,n/a,"scratch folder from port_route_6's placement: leaf balance in the partition, 10 buffers (1.567-1.813 to 1.664-1.813 ns at placement estimates); not taken, since the partition's spread comes after routing"
top_trial10,2026-12-21,pce_top,5_4 repair on the routed database (stopped),0.089,n/a,0.051,0,0,n/a,"scratch folder from top_trial9's placement: root chain cut 2 of 10, gate correction, 2,547 balance buffers (leaves 3.399-3.549 ns); global route -0.330 ns (outstanding, bus_errors); extracted -0.014 ns before and +0.089 ns estimated after the repair; stopped during its reroute"
top_strip,2026-12-21,pce_top,5_1 global route,-0.550,-10.51,0.050,0,n/a,n/a,"helper folder: 12 um buffer strip west of the partitions, 152 MAC port buffers in it within 6.19 um of their pins, no overflow; the baseline without the strip read -0.382 ns"
top_trial11,2026-12-21,pce_top,3 placement,n/a,n/a,n/a,n/a,n/a,n/a,"scratch folder: the strip as committed (gap unchanged in the common settings); outline 1,989.12 x 2,993.76 um, 780 strip rows, floorplan check all passed (mac_buffers 152 in the strip)"
port_release2,2026-12-21,pce_port,6 GDS,0.356,0.000,0.068,0,0,417829,"make signoff in a clean checkout (partition stages at 6e5414f); same 6_final.odb as port_release; SIGNOFF PASS"
top_release2,2026-12-21,pce_top,6 GDS,0.026,0.000,0.028,0,0,548105,"make signoff in a clean checkout at 6b0ec21, then make eco-top at 7d6ef3c (two bank 1 memories moved off gated balance nets after equiv and gatesim failed); every sign-off check met, record renewed; flat timing met, skew 0.820 ns (0.448 ns without derating), IR 0.316% and 0.317%"
eco_trial,2026-12-21,pce_top,clock ECO trial,n/a,n/a,n/a,n/a,n/a,n/a,"scratch copy of the release 2.0 build: partition three rounds (no reparent in the first two), top delay chain round and one balancing round; make clock-tree on the flow's extraction 0.487 ns skew and 2.894 ns insertion, against 0.832 and 4.182 ns for the release databases the same way"
port_eco,2026-12-21,pce_port,6 GDS,0.371,0.000,0.041,0,0,418005,"make clock-eco at 9a61614, three rounds: registers 1.513 to 1.947 ns before, 1.634 to 1.773 ns after; slow view insertion 1.422 to 1.562 ns; SIGNOFF PASS (29) with --record; frozen: 14 cells added, 29 resized, 193 moved"
top_eco_first,2026-12-21,pce_top,6 GDS,-0.022,-0.033,n/a,0,0,n/a,"make clock-eco at 9a61614: 54 delay buffers out, two balancing rounds; SIGNOFF FAIL on slack (2 endpoints), clocks (153 ps at ten pins at the typical corner, behind sg13g2_buf_2) and macros (abstract); 27 passed, DRC and LVS with the ECO partition merged in"
top_eco,2026-12-21,pce_top,6 GDS,0.159,0.000,0.041,0,0,547584,"top_eco_first plus clock_eco_finish.tcl at 1692c31 (56 clock drivers to sg13g2_buf_4, 2 cells resized by setup repair); SIGNOFF PASS (30) with --record; make clock-tree skew 0.474 ns, insertion 2.882 ns; flat timing 4 of 4; IR 0.315% and 0.315%"
release_2_1_try,2026-12-21,pce_port,3 placement (stopped),n/a,n/a,n/a,n/a,n/a,n/a,"make -j2 signoff in a clean checkout at 14f8908: stopped in 2 minutes with ORD-0007 (3_4_place_resized.odb does not exist), since the flow's do- steps of one call ran side by side under the jobserver; e4d254d runs the flow's make with -j1"
release_2_1,2026-12-21,pce_top,6 GDS,0.159,0.000,0.041,0,0,547584,"make -j2 signoff in a clean checkout at e4d254d, 3 h 31 min, every step passed: release stages, clock ECO, pce_port_eco SIGNOFF PASS (30; setup +0.371, hold +0.041 ns) and pce_top_eco SIGNOFF PASS (31), record compared at both levels; clock tree skew 0.474 ns, insertion 2.882 ns; flat timing 4 of 4; IR 0.315% and 0.315%; final netlists and DEFs of both levels the same files as port_eco and top_eco"
release_2_1_baseline,2026-12-22,pce_port,6 GDS,0.371,0.000,0.041,0,0,418005,"release 2.1 (38eef00) rebuilt in a clean checkout on this machine, make -j1 of the two clock ECO sign-off steps; pce_port_eco SIGNOFF PASS (30), power 29.12 mW (clock 9.839, sequential 15.166, combinational 1.241, macro 2.874); 824 of 3,586 flops behind 40 gates"
release_2_1_baseline,2026-12-22,pce_top,6 GDS,0.159,0.000,0.041,0,0,n/a,"release 2.1 (38eef00) rebuilt in a clean checkout on this machine, the top of the same run; pce_top_eco SIGNOFF PASS (31), power 169.04 mW (clock 18.217, sequential 16.879, combinational 4.837, macro 129.112); own share 52.56 mW; 1,796 of 4,580 flops behind 48 gates; merge load 67%, no frame lost"
port_gate_1,2026-12-22,pce_port,6 GDS,0.392,0.000,0.026,0,0,406072,"cdf631d: synthesis gating (groups of 8 or more) and the configuration counters' enables; signoff run signoff/pce_port.toml FAIL on clocks (23 register clock pins up to 332 ps at typ against 150) and record (figures moved, die 1,303.20 x 695.52 um from the smaller cell area); power 17.06 mW (clock 6.26, sequential 6.80); 2,468 of 3,586 flops gated"
port_gate_2,2026-12-22,pce_port,5 route (stopped),n/a,n/a,n/a,n/a,n/a,n/a,"3dbff6e: all RTL load enables; stopped in detailed routing to free the cores once the die had to be fixed, since it sized its die from the cell area"
port_gate_cts_1,2026-12-22,pce_port,4 clock tree (trial),n/a,n/a,n/a,n/a,n/a,n/a,"placement of port_gate_2, stock tree, 100 um between buffers, memories on free leaves: 1,214 clock buffers, insertion 1.967 to 2.583 ns, skew 0.616 ns (slow, placement estimate)"
port_gate_cts_2,2026-12-22,pce_port,4 clock tree (trial),n/a,n/a,n/a,n/a,n/a,n/a,"as port_gate_cts_1 with CTS_BUF_DISTANCE 200: 1,066 buffers, 1.798 to 2.317 ns, skew 0.519 ns"
port_gate_cts_3,2026-12-22,pce_port,4 clock tree (trial),n/a,n/a,n/a,n/a,n/a,n/a,"as port_gate_cts_1 with CTS_BUF_DISTANCE 300: 950 buffers, 1.627 to 2.181 ns, skew 0.554 ns"
port_gate_cts_4,2026-12-22,pce_port,4 clock tree (trial),n/a,n/a,n/a,n/a,n/a,n/a,"as port_gate_cts_1 with CTS_CLUSTER_DIAMETER 150: 1,202 buffers, 2.043 to 2.583 ns, skew 0.540 ns"
port_gate_cts_5,2026-12-22,pce_port,4 clock tree (trial),n/a,n/a,n/a,n/a,n/a,n/a,"placement of port_gate_1, early register leaves delayed to the latest (pce_balance_leaves 0.15): 1,542 balance buffers, leaves 2.298 to 2.457 ns; not taken"
port_gate_cts_6,2026-12-22,pce_port,4 clock tree (trial),n/a,n/a,n/a,n/a,n/a,n/a,"placement of port_gate_1, gate subtrees rebuilt (936 buffers out, 350 in), gates driving them: 1.864 to 2.927 ns, skew 1.063 ns; with a buffer beside each gate and the gates hung on the register tree, gated registers still 0.27 to 0.49 ns late; not taken"
port_gate_cts_7,2026-12-22,pce_port,4 clock tree (trial),n/a,n/a,n/a,n/a,n/a,n/a,"placement of port_gate_1 at 3040f15: 200 um, leaf buffers over 60 um from their registers moved (92), spread leaves split (152 buffers): 1,025 tree buffers, 1.687 to 2.195 ns, skew 0.507 ns"
port_gate_cts_8,2026-12-22,pce_port,4 clock tree (trial),n/a,n/a,n/a,n/a,n/a,n/a,"placement of port_gate_4 (f2e18ee: all load enables, fixed die, 200 um, leaf moves and splits): before, free registers 1.668 to 1.929 ns (median 1.840), gated 1.715 to 2.256 (median 1.981, p90 2.105), skew 0.588 ns; with three rounds lifting late gates one level (45 lifts, 6 idle buffers removed): gated 1.715 to 2.193 (median 1.948, p90 2.037), skew 0.525 ns"
port_gate_3,2026-12-22,pce_port,5_4 route repair (failed),-1.386,n/a,-0.005,0,n/a,n/a,"32acfb9 with the kept outline of a0844ab: worst setup -1.386 ns before the repair on the routed database, not analysed further; failed in repair_design after the power recovery round (RSZ-0074, no global route to a downsized driver's pin)"
port_gate_4,2026-12-22,pce_port,5_4 route repair (failed),-0.516,n/a,-0.052,0,n/a,n/a,"f2e18ee: the same RSZ-0074; worst path u_config.cfg_addr_q[3] through the read mux to cfg_rdata[12] and the cfg_rdata outputs at -0.44 ns, a register driving 198 fF to its output buffer from a gated leaf at 2.2 ns; with f0814bc's route_repair.tcl on its routed database: estimated +0.054 ns setup, 0.050 ns hold, 222 cells downsized, 1,265 nets routed again, 14 slew and 1 load misses left"
port_gate_5,2026-12-22,pce_port,6 GDS and clock ECO,-0.203,n/a,-0.018,0,0,407210,"f0814bc, make -j2 signoff in a clean clone: partition flow 46 min, route repair -0.228 -> -0.057 ns estimated; pce_port_eco SIGNOFF FAIL (26 passed): power 12.869 mW (clock 4.922, sequential 4.108, combinational 1.045, macro 2.795), goal of 20 mW met; setup -0.203 ns at the gate enable _20084_/GATE (nor2b_1 driving 125 fF at 1.6 ns slew), hold -0.018 ns fast on 3 endpoints, one register clock pin at 190 ps typ, clock buffer clkbuf_0__09916_ with fanout 32, scan_out_gate_2 at 306 fF in shift; 3,080 of 3,555 flops behind 93 gates, gating check pass"
top_gate_cts_1,2026-12-22,pce_top,4 clock tree (failed),n/a,n/a,n/a,n/a,n/a,n/a,"port_gate_5's top: 91 of 95 gates still late after the corrections, by up to 1.36 ns, with only register-tree nets to hang on; leaf balance 7,916 buffers to 4.998 - 5.178 ns; then FLW-0945, a burst buffer memory found no free leaf by name within 300 um"
top_gate_cts_2,2026-12-22,pce_top,4 clock tree (trial),n/a,n/a,n/a,n/a,n/a,n/a,"f278b01's clock_gates.tcl on port_gate_5's top placement: gates on any free core clock net, 24 gates corrected, all within 0.1 ns; 2,030 balance buffers, register leaves 3.730 - 3.942 ns (release 2.1: 2,411, 3.690 - 3.840 ns); partition pins at 2.017 - 2.072 ns; the four burst buffer memories on free balance nets, lagging their readers by 0.040 - 0.114 ns"
top_gate_2,2026-12-22,pce_top,6 GDS (trial),-10.488,n/a,met,0,0,n/a,"top_gate_cts_2's tree through the top's release stages by hand against port_gate_5's base views, no clock ECO; signoff run signoff/pce_top.toml FAIL: 159 ring node registers on core_clk (the gate hanging moved the ring clock's gates), so equiv and rtl clocks, gatesim (12 of 24) and the workload run for power and ir fail, setup -10.488 ns from scan_in[19], 238 unlisted crossings; electrical: 10 gated subtree roots at fanout 32, 26 slew and 20 load misses; route repair with power recovery left 194 slew and 105 load misses before its buffer step; LVS, routing, clocks, macros, bench pass"
top_gate_cts_3,2026-12-22,pce_top,4 clock tree (trial),n/a,n/a,n/a,n/a,n/a,n/a,"as top_gate_cts_2 with only core_clk gates hung (91 of 95; the ring node's 4 stay on ring_clk) and memories only on core_clk nets: 1,998 balance buffers, register leaves 3.730 - 3.942 ns; not routed"
gate_6_port,2026-12-22,pce_port,6 GDS,-0.056,n/a,0.035,0,0,404580,"46563a1, make -j2 signoff in a clean clone on a replaced machine: partition synthesis to GDS 60 min; route repair -0.228 -> -0.057 ns estimated (the gate enable _20085_/GATE); signoff run signoff/pce_port.toml (own output folder) SIGNOFF FAIL (25 passed): power 12.829 mW, setup -0.056 ns at _20085_/GATE, clkbuf_0__09916_ fanout 32, u_drain.post_phase clock pin 254 ps typ; no scan-out load miss this time; the make was stopped in the partition's clock ECO after the top's tree step failed"
gate_6_top_cts,2026-12-22,pce_top,4 clock tree (failed),n/a,n/a,n/a,n/a,n/a,n/a,"gate_6's top: FLW-0945, every register within 300 um of u_merge.u_buffer.u_bank0_high.u_macro gated; with f9e4969's wider search (by hand, same placement) it hung on a free balance net within 600 um, 0.030 ns off its readers' mean; 2,347 balance buffers, register leaves 3.719 - 3.912 ns"
fintest_port,2026-12-22,pce_port,6 GDS (trial),0.259,n/a,0.045,0,0,404710,"f9e4969's clock_eco_finish.tcl (but for the one-load move) on gate_6's base partition, without the clock ECO: 32-load root split into 4 twins, post_phase given a twin of its spread buffer and post_slot[2] a new buffer, the two late gate enables' drivers one size up; estimated +0.254 ns setup, 0.030 ns hold, 81 nets routed again; signoff run on it (own configuration and output folder, [frozen] against the base) 29 passed, power 12.829 mW, failed only record (not a listed configuration)"
gate_7_port,2026-12-23,pce_port,6 GDS and clock ECO with clean-up,0.040,n/a,0.019,0,0,408634,"f9e4969, make -j2 signoff in a clean clone: partition stages as gate_6; clock ECO sinks 1.643 - 2.480 to 1.868 - 2.358 ns predicted, then -0.564 ns setup with derating; clean-up: 71 clock buffers to buf_4, 32-load root split in 4, 2 clock pins and 2 gate enables mended, 565 nets routed again; pce_port_eco 29 passed, record open (then recorded with --record); power 12.971 mW (clock 5.012, sequential 4.110, combinational 1.055, macro 2.795)"
gate_7_top,2026-12-23,pce_top,6 GDS and clock ECO with clean-up,-0.170,-0.170,0.018,0,0,564490,"f9e4969: tree 2,347 balance buffers, leaves 3.719 - 3.912 ns, u_bank0_high on a net within 600 um then moved as lagging; route repair +0.051 -> +0.200 ns estimated; clock ECO sinks 3.563 - 4.143 to 3.324 - 3.463 ns predicted; clean-up 94 small drivers, 7 wide clock nets, 12 clock pins, 535 nets; pce_top_eco FAIL on slack only (u_bank0_high A_DOUT[34] to rdata_q[98]), levels and record open; block 90.426 mW; make flat-timing 1 of 4 sessions failed (same path); make clock-tree FAIL: skew 0.786 ns, memory clock advance 0.165 ns, insertion 3.667 ns; ir-share, xcheck, scan-shift, clock-gating, latency, withdrawn and floorplan steps pass"
gate_7_second,2026-12-23,pce_top,clock ECO second clean-up round,0.077,n/a,0.019,0,0,n/a,"97eccd8's stage clock_eco_second by make on gate_7's databases: -0.182 ns read with derating, +0.061 ns estimated after, 20 nets routed again; pce_top_eco with --record: all checks that had ended passed (slack setup +0.077 ns, hold +0.019 ns), LVS and DRC not ended at landing, figures not recorded; pce_port_eco SIGNOFF PASS run again after its record; make flat-timing 0 of 4 sessions failed; make clock-tree FAIL as gate_7 (skew 0.786 ns, memory advance 0.165 ns); make handoff check_views PASS (19 checks)"
mend_1_port,2026-12-23,pce_port,6 GDS and clock ECO with clean-up,-0.260,n/a,-0.022,0,0,428890,"71040f9 (mended port RTL), make -j2 signoff in a clean clone: route repair +0.048 ns estimated; clock ECO sinks 1.658 - 2.527 to 1.829 - 2.399 ns in three rounds; clean-up +0.125 ns setup estimated; pce_port_eco SIGNOFF FAIL on slack (recovery -0.260 ns from core_rst_n through a buf_1 reset fan-out at 1.11 ns slew; hold -0.022 ns on a staging scan input) and electrical (slew 3.352 ns on u_drain.post_addr[15], 348.4 fF on input2938); 27 checks passed; power 13.53 mW; record written in the clone only"
mend_1_top,2026-12-23,pce_top,6 GDS,n/a,n/a,n/a,0,n/a,n/a,"71040f9: top to GDS against the mended partition's placed abstract (route repair +0.082 ns setup and 0.050 ns hold estimated); clock ECO started on mend_1_port's views, and the run was stopped in its first round since the partition had failed; no top sign-off"
mend_2_port,2026-12-23,pce_port,6 GDS and clock ECO with three clean-up rounds,0.290,n/a,0.007,0,0,431404,"af7812c, make -j2 signoff in a clean clone: partition to GDS in 36 min, route repair +0.048 ns estimated; clock ECO sinks 1.658 - 2.527 to 1.875 - 2.370 ns predicted; clean-up 285 reset buffers to buf_4, +0.125 ns estimated; second round +0.261 ns; pce_port_eco FAIL (recovery -0.017 ns behind a new buf_1 fanout9379, slew 3.144 ns from xnor2_1 _10957_); last round of ec8ecb9 by hand on the database: _10957_ buffered, 193 nets; pce_port_eco SIGNOFF PASS with --record (setup +0.290 ns, hold +0.007 ns, 13.535 mW)"
mend_2_top,2026-12-23,pce_top,6 GDS and clock ECO with two clean-up rounds,-0.087,-0.087,0.009,0,n/a,n/a,"af7812c: top against the partition views from before its ECO, to GDS at 19:49 (route repair +0.082 ns estimated); clock ECO sinks 3.766 - 4.171 to 3.270 - 3.420 ns predicted; second clean-up stopped on RSZ-0074 in the make and ran again by hand with 3d6b028 (+0.027 ns estimated); pce_top_eco FAIL on slack (-0.087 ns, u_registers.bus_errors[1] to clock gate _18413_ enable) and lvs (five top wires on partition wires that its ECO added; inside/pce_port passed when run alone); flat timing 4 of 4 sessions FAIL (0.256% unannotated, load-less clock buffers), clock tree FAIL (skew 0.982 ns, memory advance 0.136 ns); hold is flat timing's fast-corner figure; figures not recorded"
mend_3_port,2026-12-24,pce_port,6 GDS and clock ECO with three clean-up rounds and two by hand,0.267,n/a,0.019,0,0,431798,"9834385, make -j2 signoff in a clean clone: partition to GDS in 43 min; clock ECO sinks 1.587 - 2.347 ns at the start; clean-up rounds estimated +0.124, +0.122 and +0.025 ns setup; pce_port_eco FAIL on slack alone (-0.135 ns, record_base_q[0] to u_drain.post_addr[34], xnor2_1 driving 101 fF); by hand on a copy: a repeat of the last round (48 nets, +0.089 ns estimated) read -0.270 ns at sign-off (not recorded), then a round with 82c359d's slow-driver buffering (8 drivers, 275 nets, +0.320 ns estimated); pce_port_eco SIGNOFF PASS with --record (setup +0.267 ns, hold +0.019 ns, 13.191 mW)"
mend_4_port,2026-12-24,pce_port,clock ECO with three clean-up rounds,0.334,n/a,0.021,0,0,430666,"566a9a9 (memory clock groups and gate lifts in the clock ECO), make -j2 signoff in a clean clone from mend_3's partition views (same inputs): register sinks 1.587 - 2.347 ns at the first round, 1.741 - 2.108 ns read at the third, 1.764 - 2.108 ns predicted; 26 gate lifts; memories predicted within 0.038 ns of their interface registers; clean-up rounds +0.290, +0.333 and +0.332 ns setup estimated, 1,964, 117 and 108 nets routed again; slow view insertion 1.562 - 1.962 ns over 3,762 clock pins (mend_3: 1.587 - 2.227 ns); pce_port_eco SIGNOFF PASS with --record (setup +0.334 ns, hold +0.021 ns, 13.137 mW); top stopped in its placement"
mend_3_top,2026-12-24,pce_top,6 GDS and clock ECO with two clean-up rounds,0.118,n/a,0.018,0,n/a,n/a,"9834385: top against the partition's ECO views (from before the partition's hand rounds); clock ECO sinks 3.739 - 4.151 to 3.150 - 3.585 ns read, 3.317 - 3.564 ns predicted; make stopped by mistake in the first clean-up, rest by hand; first clean-up removed 551 load-less buffers, +0.023 ns estimated; second read +0.112 ns and routed 10 nets; pce_top_eco by hand without drc and --record: FAIL on levels (partition report FAIL) and on two pending rows under which nothing fails (slack, lvs); 89.955 mW; flat timing FAIL in func slow only (-0.141 ns, the partition path fixed by its hand rounds), no unannotated nets; clock tree FAIL (skew 1.034 ns, memory advance 0.174 ns)"
mend_5_port,2026-12-24,pce_port,6 GDS and clock ECO with four clean-up rounds,0.334,n/a,0.021,0,0,430666,"96e5e83, make -j2 signoff in a clean clone: 6_final.odb and views identical to mend_4's (same checksum); the repeat of the last round and the slow-driver buffering changed nothing; pce_port_eco SIGNOFF PASS with --record (setup +0.334 ns, hold +0.021 ns, 13.137 mW); stopped before its top"
mend_5_top,2026-12-24,pce_top,6 GDS and clock ECO with two clean-up rounds,0.046,n/a,0.015,0,0,553960,"96e5e83 in a second clone from mend_4's partition build; route repair stopped on DRT-1231 (u_port1/beat_data[51]) and ran by hand with 0139647's route_repair.tcl (1,611 partition-pin nets routed again, zero violations); clock ECO sinks 3.481 - 3.959 to 3.127 - 3.435 ns read, 3.149 - 3.338 ns predicted; pce_top_eco without drc, --record: 29 passed (setup +0.046 ns, hold +0.015 ns, LVS clean, 90.186 mW); drc not run in that pass; a full pce_top_eco run on the same databases afterwards in the same clone: SIGNOFF PASS, 31 checks, drc 3 of 3; flat timing PASS 4 of 4; clock tree FAIL on skew only (0.763 ns, memory advance 0.039 ns, insertion 3.484 ns); IR share PASS (0.197% and 0.209%)"
mend_6_port,2026-12-24,pce_port,6 GDS and clock ECO with four clean-up rounds,0.334,n/a,0.021,0,0,430666,"mend_5's partition database, taken with mend_5's build; make -j2 signoff at 7b074e8: pce_port_eco SIGNOFF PASS with --record (30 checks; setup +0.334 ns, hold +0.021 ns, 13.137 mW; mutants 27 of 30 and 20 of 20)"
mend_6_top,2026-12-24,pce_top,6 GDS and clock ECO with two clean-up rounds,0.046,n/a,0.015,0,0,553960,"make clock-eco at a1f995b from mend_5's detailed route (stage keys written by make, done files of the unchanged stages set after them): route repair, final stage and clock ECO gave 6_final.odb identical to mend_5's; make -j2 signoff at 7b074e8: pce_top_eco SIGNOFF PASS with --record (31 checks, drc 3 of 3; setup +0.046 ns, hold +0.015 ns, 90.186 mW; mutants 26 of 30 and 16 of 20); flat timing PASS 4 of 4; IR share PASS; clock tree FAIL on skew only (0.763 ns, memory advance 0.039 ns, insertion 3.484 ns); every other release step passed"
mend_7_port_try1,2026-12-26,pce_port,clock ECO round 1 (failed),n/a,n/a,n/a,n/a,n/a,n/a,"cc844e0 (line-rate mend), make -j2 signoff from an empty build: partition to GDS in 34 min (route repair -0.133 -> +0.170 ns setup estimated); clock ECO round 1 legalized the whole partition (2.2 um average move), 3,411 nets routed again, GRT-0232; with the overflow allowed by hand the detailed route reached 0 violations and the antenna repair stopped on DRT-0352"
mend_7_port_try2,2026-12-26,pce_port,clock ECO clean-up (stopped),-1.541,n/a,-0.024,allowed,n/a,n/a,"088387e: overflow allowed, memory clock pins may hang on a nearby clock net; three rounds ran; first clean-up read -1.684 ns setup with derating on four drain endpoints, the worst the net _00722_ at 0.418 pF routed round the allowed overflow; second clean-up read -1.541 ns; stopped"
mend_7_port,2026-12-26,pce_port,6 GDS and clock ECO with four clean-up rounds,0.323,0.000,0.034,0,0,434429,"cfc2798: each ECO round and clean-up legalizes only new and resized cells (633 nets routed again in round 1); ECO 47 min; pce_port_eco SIGNOFF PASS with --record (30 checks; setup +0.323 ns, hold +0.034 ns); power 16.480 mW on a workload run that held the mixed-length parts, 13.851 mW by make signoff-eco-port at c94a05d with the 64-byte workload alone, against 13.137 mW in mend_6"
mend_7_top,2026-12-26,pce_top,4 clock tree (stopped),n/a,n/a,n/a,n/a,n/a,n/a,"synthesis of cc844e0's top, floorplan and placement against mend_7_port's views in the same make (check-floorplan-top passed); stopped in the clock tree step when the session's work was committed"
mend_8_port,2026-12-26,pce_port,6 GDS and clock ECO with four clean-up rounds,0.323,0.000,0.034,0,0,434429,"f0f3782 (RTL of cc844e0, flow of cfc2798), make -j2 signoff from an empty build folder on a new machine: every figure in the partition's logs as mend_7_port (route repair -0.133 -> +0.170 ns estimated, round 1 330 changes, round 3 sinks 1.613 - 2.174 ns); GDS 65 min, clock ECO 63 min; pce_port_eco SIGNOFF PASS with --record (30 checks; setup +0.323 ns, hold +0.034 ns, 13.851 mW: clock 5.568, sequential 4.381, combinational 1.098, macro 2.804; runs/signoff.csv unchanged)"
mend_8_top,2026-12-26,pce_top,clock ECO first clean-up (failed),0.100,n/a,0.020,0,0,n/a,"f0f3782: tree 592 delay cells at memory inputs and 338 hold buffers, core_clk 1.691 - 3.720 ns slow before the ECO; global route without overflow, repair -0.432 -> +0.034 ns; detailed route clean with 8 antenna diodes (41 min); route repair -0.076 -> +0.219 ns estimated; clock ECO sinks 3.487 - 3.858 ns at round 1, 2.989 - 3.359 ns read and 3.028 - 3.291 ns predicted at round 3; first clean-up estimated +0.100 ns setup and +0.020 ns hold, routed clean, then failed its placement check (DPL-0033: 3 overlaps, 1 cell off its site) on 4 clock buffers that it had moved and held; legalization mended in 26ad899; the rest of the top and the release steps did not run"
