run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,note
lane-01,lane,early,,,,,,1264,47a94fd,"early sign-off before the fixes: sdc 11 of 21, constrained 17 of 19; after: all passed"
lane-02,lane,place,10.1,0,-94.6,,,1264,47a94fd,"trial outline 114.048 x 23.76 um at 52%; sized to 114.048 x 22.41 um"
lane-03,lane,place,149.8,0,-148.8,,,1265,a0531db,"RTL 2a3f85a at full size: 6620 cells, 56%, SLVT 23.1%, early sign-off PARTIAL with every early check passed"
lane-04,lane,views,,,,,,1265,a0531db,"views at SS, TT and FF: 145 key inputs with setup and hold on qclk, pclk as clock-to-output from core_clk"
lane-05,lane,place,142.4,0,-148.9,,,1365,ec2db9c,"K = 4 and RTL 47773e7: 7135 cells, outline 114.048 x 24.03 um at 56%, SLVT 26.7%, views and early sign-off pass"
cms-01,cms,early,,,,,,,daa3c1b,"early sign-off of the synthesized top: sdc 18 of 21 and constrained 10 of 12, then a stalled scan session; after: sdc 21 of 21, constrained 17 of 19 (lane views one bloom hash short)"
cms-02,cms,place,-289.9,-1973.3,31.2,,,53310,7e2aa24,"first placement -1232.5 ps (seed term, scan_en budget); second -289.9 ps on seven PHY and AXI outputs gated by a core-clock reset, since fixed in the RTL"
sizing-01,both,synth+place,,,,,,,5f84ed5,"K = 4 chosen: projected 80,894 placed cells before the tree (75,000 at K = 3) against the planned 211,000"
cms-03,cms,place,0.6,0.0,39.8,,,55458,2b68f67,"PHY port cells and clock root moved beside their pins after global placement, row above the keep-out removed; early sign-off on the placed database passes"
lane-06,lane,signoff,32.2,0,5.1,0,0,1749,084e3ec,"routed lane, SIGNOFF PASS on every check; clock report within limits at SS and FF"
cms-04,cms,cts,-305.1,-15166.4,,20000,,,34bf365,"clock tree with the lane views: insertion 1053 / 676 ps core and 1256 / 899 ps half at SS / FF, skew up to 444 ps, all over target; scan and divider simulations pass on its netlist; global routing overflows on the parser ports beside the lanes"
rtl-01,both,function,,,,,,,ec1a58d,"last RTL changes (dividers as kit flops, sketch margins as single sums): bench, mutants and coverage pass at both levels; RTL frozen"
lane-06a,lane,grt,,,,575,,,862a9ad,"failed: ten chain buffers with the flow's loop at the measured 200 to 240 ps; hold repair added 30% area and global routing overflowed by 575 edges"
lane-06b,lane,cts,,,-73.9,,,,862a9ad,"failed: ten chain buffers with the old loop; hold repair stopped at its buffer limit (RSZ-0060) at -73.9 ps; the flow went back to six buffers (lane-06)"
cms-05,cms,route,-0.5,,-15.3,0,0,,f70f6c7,"parser ports without port buffers: global routing with no overflow, detailed routing with 0 violations; placement slacks with ideal clocks; build lost before sign-off; clock-tree probes on its placement chose the branches of 73d85d4"
cms-06,cms,signoff,-220.5,,-105.1,0,0,6495,0c378b6,"clock branches and hold stage on the cms-05 placement: routed clean, GDS, first whole sign-off run FAIL on slack, clocks and electrical (four configuration failures mended at 37063ac); lane rebuilt with the lane-06 figures"
lane-07,lane,signoff,99.0,0,11.0,0,0,1649,d7134a5,"hold stage in the sign-off modes, buffered scan_en, three-stage quarter tree and no delay chain: core insertion 253 ps at SS, 10551 placed cells, SIGNOFF PASS on every check"
cms-07,cms,cts,,,,,,,21dadab,"tree-stage probes on the cms-06 placement and RTL, no repair: BUFx16f branches every 120 um, clock gate copies and a buffer at each branch root; top core registers 532 to 632 ps at SS (583 to 734 before), farthest lane pin 406 ps (497)"
cms-08,cms,signoff,-106.1,-8544,-19.3,0,0,,37a499f,"port buffers in a band, PHY registers at their pins, retimed lane boundary, BUFx16f branches and clock gate copies, hold margin 40 ps with a second func FF session; routed clean; partial sign-off OPEN on slack, clocks and electrical (DRC, LVS, routing, IR and power not run); flat core insertion 661 ps at SS, every cross-ratio pair within 100 ps"
lane-07a,lane,grt,-37.4,-37.4,,0,,,,"working tree before dd3b3ba; failed: the pin-registered rot_slot and sync_phase given 30% of the cycle; the divider's next-level register, clocked 250 ps ahead of the mean arrival, missed setup by 37.4 ps at global routing; stopped in detailed routing and rebuilt with 50% (lane-07)"
cms-08a,cms,hold,,,-62.4,,,,21dadab,"failed: the first func FF hold session stopped on its bound of a fifth at -62.4 ps; a bound of 35% (not committed) left the worst path unchanged after 10,008 buffers, and insert_buffer (not committed) at the pins stopped OpenROAD; a second func FF session mended it (cms-08)"
cms-09a,cms,signoff,-106.0,-1172,-12.8,0,0,,9fb42cd,"first ECO round on cms-08 (clock leaves split, slew and setup at SS, hold at FF in both modes with scan_en free, new route): whole sign-off FAIL on rtl and the clocks pending row; open slack (setup hidden by new buffer nets without wires) and electrical (76 pins, nets round the keep-out); clock slew, DRC, LVS, IR, gatesim pass"
cms-09,cms,signoff,-79.8,-335,-2.7,0,0,,3683919,"three ECO rounds on cms-08, the last with keep-out bridges: whole sign-off FAIL on slack (sync pin to rot_lead round the keep-out) and electrical (27 pins), rtl open; flat core insertion 679.0 ps at SS, cross-ratio setup -69.7 ps"
cms-09x,cms,eco,,,,,,,9fb42cd,"failed and stopped ECO tries on cms-08: an incremental detailed route of 607 changed nets with the other wires in place (686,331 violations at 40% of the first pass); a repair session with SS and FF loaded together (hold -218.7 ps at FF where sign-off has -4.8 ps); sessions with margins given in ns where the kit takes ps; a session with placement estimates read under the extracted wires (EST-0104)"
lane-08,lane,signoff,98.8,0,9.5,0,0,1649,14047ba,"lane rebuilt from its hold stage with scan_en free in the scan sessions: whole sign-off PASS, 28 checks; clock report passes (core 253.5 ps at SS)"
cms-10a,cms,hold,-362.1,,57.8,,,,baeabfd,"stopped: the hold stage with the old 40 ps margin and scan sessions timing capture paths took setup at SS to -362.1 ps on a half-to-core path of 23 hold buffers; built again with 15 ps (cms-10)"
cms-10t,cms,cts,,,,,,,14047ba,"third attempt at the top's tree, tree stage only on cms-08's placement: leaf-level gate copies, double-width lane branches, SLVT clock path cells; core insertion 608 ps and skew 114 ps at SS on placement wires (was 695 and 122); not routed"
cms-10,cms,signoff,-382.2,-7481,-5.4,0,0,7154,0d18f56,"rebuilt from synthesis with flop names for the rtl check (proved), the sync registers moved beside the pin (setup -382.2 ps, port skew; the move is taken out at ead8bce), hold stage at 15 ps, one ECO round with wider keep-out bridges: whole sign-off FAIL on clocks and slack, electrical 25 pins"
lane-09a,lane,signoff,116.1,0,12.1,0,0,1648,1576609,"scan outputs gated by test_mode with no port buffer after the gate: whole sign-off FAIL on electrical (port_buffers on scan_out[0] and [1]), 27 pass"
lane-09,lane,signoff,102.7,0,10.0,0,0,1647,3f383a4,"rebuilt from synthesis with each scan output the AND of its chain end and test_mode, then a port buffer: whole sign-off PASS, 28 checks"
cms-11,cms,eco,-97.8,,-29.0,0,0,,830455c,"rebuilt from synthesis with the sync pin east of the keep-out (placement WNS +19.2 ps); two ECO rounds, each route bringing back about -98 ps setup at SS and -30 ps hold at FF; stopped by the environment before sign-off, database lost"
lane-10,lane,signoff,102.7,0,10.0,0,0,1647,f410119,"the lane part of make signoff from an empty build folder on a new machine: whole sign-off PASS with lane-09's figures to the last digit"
cms-12,cms,signoff,-136.9,-1164,-3.0,0,0,7262,f410119,"make signoff from an empty build folder, ECO route keeping global-route guides, one ECO round: whole sign-off FAIL, 23 pass; slack, electrical (61 pins), clocks (one pin) open; constrained and crossings fail on the 16 lane scan outputs that the lane view gave no arc, levels on a removed lane report"
cms-12b,cms,signoff-partial,-53.5,-249,9.5,0,0,,cf83b6a,"second ECO round by hand on cms-12's round-1 route, sessions reading the routed extraction, guides kept (2,443 nets routed afresh): partial sign-off (slack, electrical, clocks, constrained) setup -53.5 ps at SS on 18 endpoints, hold met, 9 slew pins, port skew 65.5 ps on one register; not the stage output"
lane-11,lane,signoff,102.7,0,10.0,0,0,1647,444f1bd,"the lane part of make signoff, stages matched by content and views written again with both scan output arcs: whole sign-off PASS with lane-09's figures"
cms-13,cms,signoff,-119.5,-4398,-2.7,0,0,7161,444f1bd,"rebuilt from synthesis on lane views with scan output arcs; ECO round 2's route stuck at two violations and was stopped, so the stage ended on round 1: whole sign-off FAIL, 24 pass; slack and electrical (23 pins) open; clocks and constrained pass under stale pending rows, crossings on a stale static entry"
cms-14,cms,signoff,-15.6,-27,1.2,0,0,7161,573930a,"cms-13's routed top (ECO round 1) through the new swap stage: 487 cells to SLVT and 3 to RVT, no cell moved and no wire changed; whole sign-off OPEN, 27 pass; slack (setup -15.6 ps on 2 endpoints) and electrical (5 slew pins at SS, 2 at TT) open, hold met; the patch for the rest was stopped in its route"
cms-15,cms,signoff,17.8,0,1.8,0,0,7163,32792cf,"cms-14's swapped top through two patch rounds (2 registers to SDFHx4 and 10 buffers, each round routed again inside the kept guides and swapped again): whole sign-off PASS, 29 pass, after the stale slack and electrical pending rows were removed; flat timing, the flat clock report and the cross-ratio table still fail"
cms-15r,cms,rebuild-partial,,,,,,,388c4ef,"make signoff from a clean clone with an empty build folder, stopped at the top's detailed route to free the machine for cms-15's patch rounds: lane final database and top floorplan, placement, tree, hold and global-route databases byte for byte the stored ones (run cms-15 record)"
lane-12,lane,views,,,,,,1647,8d434cc,"lane-11's routed lane, views written again with each input's setup and hold timed in the view session as tables over slew: at an ideal edge setup +5.4 to +21.9 ps and hold +7.8 to +18.2 ps over the stored views; cms-15's top timed on them at SS reads -32.7 ps on u_lane7/core_rst (stored views +17.8 ps, flat -30.3 ps); no top built on them"
lane-13,lane,signoff,102.7,0,10.0,0,0,1647,e5de2df,"release 1.0: make signoff from a clean clone with an empty build folder; the lane built in 17 minutes with its final database and views byte for byte lane-11's, whole sign-off PASS with lane-11's figures"
cms-16,cms,signoff,17.8,0,1.8,0,0,7163,e5de2df,"release 1.0: the top of the same clean build, every database through final byte for byte cms-15's (both patch rounds made the same edits, round 3 skipped), built in 4 h 25 min; whole sign-off PASS, 29 pass; own checks as in cms-15"
lane-14,lane,signoff,102.7,0,10.0,0,0,1647,4d619da,"make signoff from a clean clone at the view correction and the rotation change: the lane's sign-off PASS with lane-11's figures, views with the input tables over slew"
cms-17,cms,eco-stopped,,,-117.2,0,0,,4d619da,"the top of the same build on the new views: placement +25.9 ps at SS, tree -1.1 ps, hold stage setup -21.9 ps at SS, no overflow, detailed route clean in 80 min; stopped in the first ECO session, whose routed hold at FF was -117.2 ps on 7,877 endpoints behind two clock nets routed at twice their pin box (design review F11); routed netlist passes the four-state, divider and scan runs"
cms-18,cms,grt,-139.3,-9704.4,-44.2,0,,,c950842,"cms-17's placed top through the tree, hold and global-route stages with the tree stage bridging the two clock nets that run past both corners of the PLL keep-out (design review F11): at global route setup at SS -192.2 to -139.3 ps in sessions of both corners (-73.7 ps with the SS corner alone), hold at FF -125.7 to -44.2 ps, latest half register at FF 584.8 to 501.8 ps; not routed"
cms-19,cms,swap-stopped,-83.2,-1458.7,-70.6,0,,,8609e39,"cms-17's placed top through the tree, hold and global-route stages with the registers in the channel west of the PLL keep-out held off the tree and given a branch of their own (design review F11): at global route, one corner a session, half registers at FF spread 87 ps (cms-18: 145), core 114 ps (199), hold at FF -70.6 ps on 256 endpoints, setup at SS -83.2 ps on the lanes' rot_slot and core_rst inputs; detailed route clean in 79 min; ECO with hold mended by delay buffers (166 and 164 endpoints at FF), its route clean; on that route before swaps setup at SS -66.3 ps and hold at FF -19.2 ps, after 401 SLVT swaps setup +20.4 ps and hold -16.0 ps on u_request_sample inputs; stopped in the swap stage"
cms-19g,cms,cts-stopped,,,,,,,8609e39,"trial of the tree stage on cms-19's placed top with each clock gate copy waiting at its clock input for the mean core register: no wait added, since on the tree stage's placement estimate every copy arrived at or after the mean (594.5 to 649.8 ps at SS for 599.3 ps); stopped in the hold stage; the register tree's lateness at global route comes from its root net, 42 to 48 ps on the placement estimate and 95 to 101 ps on the global-route estimate at FF (cms-19 record)"
cms-20,cms,grt,-127.7,-2500.0,-82.8,0,,,9f70120,"trial on cms-19's placed top, change kept as runs/cms-20-upper-net-split.diff and not in the flow: each upper tree net over 100 um gets a driver copy for each load; the register tree's branches move by 3 to 44 ps between the placement and global-route estimates (cms-19: 11 to 89) and the core 99th percentile at FF falls from 463.8 to 409.4 ps, but the half tree gets a late tail (172 registers at 480 to 498 ps) and hold at FF reads -82.8 ps on 311 endpoints; not routed"
cms-21,cms,grt,-51.6,-159.0,-51.0,0,,,a5db39d,"cms-19's placed top with each upper net of the core register tree over 100 um given a driver copy for each load (four nets): at global route, one corner a session, hold at FF -51.0 ps on 97 endpoints (cms-19: -70.6 on 256), setup at SS -51.6 ps (TNS -159.0), core 99th percentile at FF 446.8 ps, half 442.6 ps; not routed"
lane-15,lane,signoff,60.4,0,10.4,0,0,1641,f0a0994,"make signoff from a clean clone at the three RTL mends (design review F12 to F14): the lane with the quarter divider's arming flop, built in 20 minutes, whole sign-off PASS, 27 checks; the worst setup path is the new one from rot_slot[0] into the arming flop on the early tap (+60.4 ps at SS, lane-14: +102.7 ps on another path)"
cms-22,cms,signoff,-7.3,-9.4,,0,,,b40e8c6,"make signoff from a clean clone at f0a0994 (the three RTL mends, design review F12 to F14), patch stage taken up at 16bc196 with its hold mend and ended after round 1: detailed route clean in 52 min, ECO route in 39 min, patch route in 46 min; whole sign-off fails slack (setup -7.3 ps at SS from rot_lead[0] into u_lane4/rot_slot[0], design review F19), electrical (4 slew pins, worst 219.8 ps), clocks (port skew 47.7 ps against 46.9) and gatesim (run sync_align between its scan shifts, answered in the bench at 7d5e103); hold passes; flat timing passes in every mode and corner; routed netlists pass the divider, scan and four-state runs"
cms-23,cms,signoff,24.0,0,0.1,0,,,852aef4,"cms-22's stages to its swaps, patch stage again from round 1 with path sizing (31 buffers on 6 paths into lane 4), net36342's driver to BUFx16f with its halfway buffers, and one clock-pin delay buffer: route clean in 52 min, swaps give setup +24.0 ps at SS and hold +0.1 ps at FF; sign-off stopped after 27 checks: slack, clocks and gatesim pass (failed only on their stale pending rows), electrical fails on scan_out[7] alone (203.3 ps)"
cms-24,cms,signoff,21.0,0,0.3,0,,,552c9ba,"as cms-23 with output ports over the slew margin given a stronger driver (80946a5, scan_out[7] BUFx3 to BUFx6f): two patch rounds (round 2: 3 hold buffers and one driver), routes clean in 37 and 41 min; whole sign-off at 552c9ba: SIGNOFF PASS, 29 checks, setup +21.0 ps at SS, hold +0.3 ps at FF, port skew 36.2 ps, worst slew 194.3 ps (scan_out[1]); flat timing passes in every mode and corner (func setup +20.6 ps at SS, hold +0.3 ps at FF); routed netlists pass the divider, scan and four-state runs"
cms-25,cms,signoff,20.1,0,1.4,0,0,,d9174d7,"functional ECO of cms-24's final database for design review F17 (eco/short_reset_hold.patch, flow/cms/eco_half_reset.tcl): an OA21 on half_rst's load pin, an inverter and rot[0] as a scan flop after rot_slot[0] in chain 17, judged by the equivalence check on the edited database (two earlier forms failed it); an incremental route of the touched nets stopped on DRT-1231 in its third iteration, and the route session inside the kept guides was clean in 56 minutes; no swap needed; whole sign-off of signoff/lucca_cms_eco.toml: SIGNOFF PASS, 30 checks, setup +20.1 ps at SS, hold +1.4 ps at FF, frozen with 3 cells added and none moved or removed; the scan chains come out 1841, 1842, 1841 and 1840 flops, one over the balance target"
cms-26,cms,signoff,21.1,0,0.7,0,0,,b83815d,"functional ECO of cms-24's final database for design review F17 and F21 (eco/short_reset_hold.patch and short_reset_progress.patch; flow/cms/eco_half_reset.tcl, eco_progress_gate.tcl and eco_scan_balance.tcl): cms-25's three cells, three AND2 gates on the progress pulses and a buffer of half_rst's QN, and two flops moved between scan chains so that the four are 1,841 flops each; a first form of the gates on a copy of half_rst five buffers down missed setup at SS by 147.8 ps in a placement estimate and its route was stopped; equivalence check passed on the edited database; the route session inside the kept guides was clean in 56 minutes; no swap needed; whole sign-off of signoff/lucca_cms_eco.toml: SIGNOFF PASS, 30 checks, setup +21.1 ps at SS, hold +0.7 ps at FF, frozen with 7 cells added and none moved or removed"
rtl-02,cms,function,,,,,,,7661baf,"clear_hold run ends its last scrub pass with a key in every slot but lane 6's: bench passes on the RTL, the ECO's RTL and release 1.0's; a copy with walk_wait narrowed to lane 7 fails (63 scrub reads in 64 rotations); a CI trial of an unlanded commit failed on a scratch edit of designs/lucca_cms.json; CI at 7661baf 12 of 12 in 54 min 9 s"
