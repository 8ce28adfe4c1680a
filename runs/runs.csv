run,date,commit,level,stage,cells,area_um2,wns_ns,tns_ns,hold_ns,overflow,drc,notes
001,2026-12-19,add2fbe,xbs_group,synth,17749,2838.8,0.005,,,,,first full synthesis; 5371 flops; slack is the synthesis estimate; macros not counted
002,2026-12-19,add2fbe,xbs_plane,synth,10338,2122.9,0.003,,,,,first synthesis of the top with the partition as a black box; slack is the synthesis estimate
003,2026-12-19,68e05ec,xbs_group,place,22667,3722,-0.094,-0.954,,322376,,first placement; 56.7% of the free core; scan chains ordered across each band; trial global route 106% used
004,2026-12-19,f7854db,xbs_group,place,21343,3623,-0.014,-0.056,,36000,,scan chains ordered along each band; 55.2% of the free core; trial global route 67% used
005,2026-12-19,f7854db,xbs_group,place,,,-0.107,-1.327,,72410,,trial: link registers and egress select registers held in a region beside the hop pins; rejected
006,2026-12-20,f7854db,xbs_group,place,,,-0.023,-0.040,,37550,,trial: placement density 0.55; trial global route 67.9% used
007,2026-12-20,f7854db,xbs_group,place,,,-0.042,-0.103,,29147,,trial: placement density 0.78; trial global route 65.6% used
008,2026-12-20,090cf48,xbs_group,place,21362,3623,0.019,0.000,,26524,,placement density 0.70 kept; trial global route 62.7% used; every path kind met before repair
009,2026-12-20,f73e209,xbs_plane,place,,,-0.879,-17.272,,,,trial: rows kept in the arms outside the hop pins and pass-through repeaters in the horizontal arm; spill select by groups of eight; counters drift into the arms' rows (-879 ps)
010,2026-12-20,f73e209,xbs_plane,place,,,-0.435,-55.561,,,,trial: counters and their capture registers held in the north strip; sc_ig_cell to ingress_cell -259 ps and the scheduler region -190 ps
011,2026-12-20,f73e209,xbs_plane,place,,,-0.536,-4.527,,,,counters held in the north strip with the capture registers free; scheduler +222 ps; credits +243 ps; counters -171 ps; pass-through -536 ps
012,2026-12-20,e3f3ee7,xbs_group,place,21251,,0.009,0.000,,28184,,routing tracks shared with the plane so that mirrored copies keep their pins on track; worst path the relay hop at +9.1 ps
013,2026-12-20,a31430e,xbs_plane,place,20200,,0.106,0.000,,,,setup repair at placement; pass-through +248 ps; scheduler round +130 ps; link spine +128 ps; counters +822 ps; every path kind met
015,2026-12-20,11bc6d7,xbs_group,place,,,0.007,0.000,,11074,,trial: global-route adjustment 0.10 on M5 and M6 in place of 0.25; trial global route 56.1% used; M6 overflow 1919; the rest is M3 and M5 in channel B at the register files
016,2026-12-20,11bc6d7,xbs_group,place,,,-0.033,-0.150,,28251,,trial: row hop pins on M6 alone at 0.128 um from 34.0 um; east stack relieved but more traffic over the middle stacks; relay hop -24.5 ps; rejected
017,2026-12-20,37cf49a,xbs_group,route,,,,,,32543,,trial: first clock tree and global route; density 0.70; platform bar on hold buffers; 3794 hold buffers; 54% of the die over what detailed routing can fill
018,2026-12-20,37cf49a,xbs_group,route,,,,,,40122,,trial: egress select registers held in the south of channel B; hold buffers freed; the link output moved to channel A
019,2026-12-20,37cf49a,xbs_group,route,,,,,,122718,,trial: link output and egress select held in channel B below its register files; rejected
020,2026-12-20,37cf49a,xbs_group,route,,,,,,22675,,trial: hold buffers freed alone (HB1xp67); 885 hold buffers at the tree
021,2026-12-20,37cf49a,xbs_group,route,,,,,,12952,,trial: as 020 with placement density 0.60
022,2026-12-20,37cf49a,xbs_group,route,,,,,,10673,,trial: as 021 with the column hop pins under the two channels
023,2026-12-20,37cf49a,xbs_group,route,,,,,,7098,,trial: as 022 with density 0.55 (0.50 gave the same placement); detailed route stopped at 7113 violations
024,2026-12-20,37cf49a,xbs_group,route,,,,,,2184,573,trial: as 023 with M6 straps at 10.8 um; detailed route stopped at 573 violations after 5 rounds
025,2026-12-20,37cf49a,xbs_group,route,,,,,,2455,,trial: M6 straps at 16.2 um; no better than 024
026,2026-12-20,b09c112,xbs_group,route,26000,,,,,3547,3520,resynthesized RTL; tree skew bound 25 ps; scan chains ordered by clock leaf (1112 hold buffers against 3144); detailed route left 3520 violations and the extraction refused the shorts
027,2026-12-20,ddd99b7,xbs_group,route,,,,,,627,513,trial: stacks against the south edge with the band along the north edge and all scheduler pins on the east edge; detailed route left 513 violations after one round
028,2026-12-20,c80fbb0,xbs_group,signoff,26646,3880,0.018,,0.012,,7,"first whole sign-off of the partition: FAIL; 22 checks pass (slack 36 of 36, lvs, drc, bench, equiv, crossings, coverage, mutants); fails: electrical (scan enable slew, 2 bare ports), routing (7), ir (2.085% against 0.75), clocks (port skew 63.5 ps, leaf slew at TT), gatesim (assertions before reset), record; power 143 mW"
029,2026-12-20,ba5f088,xbs_plane,route,,,-0.063,,,6267,1230,plane to detailed routing with the routed partition's views: side margins of 10 um took the first global-route overflow from 30067 to 6267; the router's crosstalk cures off took the global-route repair from 10000 buffers to 100; detailed routing left 1230 violations at the centre of the cross; extraction refused the layout
030,2026-12-20,c80fbb0,xbs_group,signoff,26646,,,,,,7,second whole sign-off of the partition with memory clock buffers of their own: see the record
031,2026-12-20,339593c,xbs_group,route,,,,,,,113,trial: M5 straps 0.216 um and register-file straps at 1.8 um; 113 shorts on M6 left; extraction refused the layout
032,2026-12-20,ba5f088,xbs_group,route,,,,,,,112,trial: as 030 with BUFx2 port buffers kept and the scan enable tree; 112 violations left; extraction refused; taking up the wires of the 153 nets with violations and routing again raised the count to 702
033,2026-12-20,24619da,xbs_group,route,,,,,,,73,trial: as 032 with one halo row between the two macros of each stack; 73 router faults left (47 shorts on M6 at the south edge beside stack B0); extraction refused
034,2026-12-20,4bdcf09,xbs_group,route,,,,,,6454,,trial: the layout flow of 4bdcf09 rebuilt (register-file straps and 0.216 um M5 straps with the scan enable tree and kept port buffers); global route overflow 6454; stopped in detailed routing
035,2026-12-20,4bdcf09,xbs_group,route,,,-0.089,,,769,1095,trial: as 034 with the power grid of run 030; the relay from a column hop of channel A to its row pin 190 um away misses by 89.3 ps at global route; stopped at 1095 violations
036,2026-12-20,4bdcf09,xbs_group,final,,,-0.014,-0.015,,135,9,trial: as 035 with the relayed links' row pins nearest the corner; 9 router faults at the stack seams; worst path a relay whose output port buffer design repair had sized down to the HB delay cell (118 ps)
037,2026-12-20,4bdcf09,xbs_group,route,,,-0.045,,,2047,2892,trial: as 036 with M5 straps at every row end beside a macro and an M6 strap pair in the band above the stacks; drop analysis estimate 4.08% to 1.50% on VDD but overflow 2047; rejected
038,2026-12-20,4bdcf09,xbs_group,route,,,-0.163,,,3088,5462,trial: as 036 with the port buffers held at BUFx2 against repair and half a row between the macros of each stack; relay -163 ps; rejected
039,2026-12-20,4bdcf09,xbs_group,route,,,-0.067,,,1384,,trial: as 038 with only the HB cells barred from placement's design repair; the own links of channel A now end 83 to 132 um up the east edge and their registers miss the column hop budget by 66.9 ps; stopped
040,2026-12-20,4bdcf09,xbs_plane,final,,,-0.025,-0.881,,,0,plane on the views of run 036 with the bump pins kept on their M9 straps and the north edge's M5 pins kept two spacings from the straps: detailed routing ends with no violation; GDS written
041,2026-12-20,cc6c090,xbs_group,signoff,25016,3824.6,0.032,,0.010,,9,whole sign-off of run 036's layout: FAIL; 19 checks pass; structure equiv rtl gatesim power and ir fail on nets that kept an output port's name after its buffer; scan enable slew at 69 SE pins
042,2026-12-20,420ad8f,xbs_group,signoff,25016,3824.6,0.032,,0.010,,9,whole sign-off after the final ECO (port net names; scan enable tree and near-critical cells to SLVT): FAIL; 24 checks pass; fails routing (9 faults) ir (1.576% VDD 1.644% VSS) electrical (3 SE pins at 0.333 ns); power 143.6 mW
043,2026-12-20,3018379,xbs_group,route,,,-0.069,-1.893,,1124,746,trial: as 036 with the regular M5 straps at an offset of 2.72 um so that two cross each register file; the placement moved and the column hops of channel A missed by 69.5 ps; 746 router faults; extraction refused
044,2026-12-20,420ad8f,xbs_plane,final,24033,,0.042,,0.014,2660,0,plane on the partition views of run 036 before its ECO: detailed routing with no violation; the final ECO renamed 1 port net and put the scan enable tree's 192 cells on SLVT
045,2026-12-20,420ad8f,xbs_plane,signoff,24033,2896.1,0.042,,0.013,,0,first whole sign-off of the plane: FAIL; 23 checks pass (slack routing bench gatesim power 604.1 mW); fails structure (unread APB inputs) ir (sources off the VSS straps; VDD 10.4%) drc (M6 via pads 1097; M4 spacing 46; a partition GDS older than its views) lvs electrical (16 partition scan outputs 0.45 ns) levels
046,2026-12-20,f7e0fd6,xbs_plane,final,,,0.042,,0.011,,0,plane rebuilt on the partition views of run 042 with buffers at the partitions' scan outputs and six-row via stacks: detailed routing with no violation
047,2026-12-20,73d4aed,xbs_plane,final,23689,,0.042,,0.011,,0,plane as 046 with the scan output buffers held against repair: detailed routing with no violation; views of every corner written
048,2026-12-20,73d4aed,xbs_plane,signoff,23689,2859.6,0.041,,0.015,,0,whole sign-off of the plane: FAIL; 25 checks pass (slack routing lvs power 604.3 mW); fails electrical (16 partition scan outputs at 0.394 ns) ir (6.692% VDD 4.846% VSS) drc (38 M4 spacing) levels; own checks 8 of 9 (flat setup +50.7 ps hold +9.0 ps; ir-sum fails)
049,2026-12-20,5747a34,xbs_group,final,25016,,-0.014,,0.012,,9,clean clone built with make NAME=xbs_group THREADS=4 final: final netlist and DEF equal to those signed off in run 042
050,2026-12-20,5747a34,xbs_plane,final,,,,,,,0,"trial: the top's M7 straps over the partitions at 5.4 um in place of 10.8 um; detailed routing with no violation; signoff --only power,ir: drop 5.701% VDD and 4.270% VSS against 6.692% and 4.846% in run 048; not adopted"
051,2026-12-20,8f4b37a,xbs_plane,final,23689,,0.042,,0.011,,0,clean clone built with make NAME=xbs_plane THREADS=12 final on the partition views of run 049: synthesized netlist final netlist and DEF equal to those signed off in run 048
052,2026-12-20,c8b599b,xbs_group,route,,,-0.213,,,13354,,trial: M5 straps at 2.7 um in place of 5.4 um and an M6 pair along the north edge (a what-if on the routed design of run 036 gave 0.69% VDD and 0.71% VSS) and one row between the macros of a stack; global route's congestion total 13354 (run 036: 1686) and the relayed links missed setup by 213 ps; stopped at global route
054,2026-12-20,05e7df9,xbs_group,route,,,-0.097,,,7111,,trial: M5 straps at 2.7 um over the register files only (a what-if on the routed design of run 036 gave 1.19% VDD) an M6 pair along the north edge and one row between the macros of a stack; global route's congestion total 7111 (run 036: 1686) and the relayed links missed setup by 97 ps; stopped in detailed routing
055,2026-12-20,05e7df9,xbs_group,route,,,-0.062,,,5863,,trial: one row between the macros of a stack alone; global route's congestion total 5863 (run 036: 1686 on the same measure) and the relayed links missed setup by 62 ps; stopped in detailed routing
053,2026-12-20,c8b599b,both,signoff,,,,,,,,make signoff THREADS=6 in a clean clone: partition and plane laid out again to the same netlists and DEFs as runs 042 and 048 (record check 16 of 16); partition OPEN with 25 checks passed (open routing ir electrical); plane OPEN with 25 passed (open ir drc electrical levels); own checks 8 of 9 (ir-sum fails); figures as runs 042 and 048
056,2026-12-20,78b02ba,xbs_group,final,,,0.031,,0.010,,4,routed ECO in the final stage on the route stage's database of run 042: BUFx6f on 11 port drivers and 3 scan outputs buffered again near their pins and one scan enable leaf split; signoff --only electrical routing slack: slew 0 pins over (worst 0.311 ns) and 4 router faults (the seam) against 3 pins and 9 faults; scan_out[0] 27 ps in the slow view against 340 ps
057,2026-12-20,679720d,xbs_plane,final,,,0.041,,,2612,0,trial: the plane's M8 pairs every 5.4 um in place of 10 um on the views of run 042: detailed routing with no violation and setup +41.0 ps; make ir-top 0.910% VDD and 0.887% VSS against 1.530% and 1.135% on run 048's layout; adopted
058,2026-12-20,372fd8c,both,signoff,25020,,0.031,,0.010,,4,make signoff THREADS=6 in a clean clone: partition OPEN with 26 checks passed (open routing with the 4 seam faults and ir 1.576% VDD 1.644% VSS); plane stopped during its DRC after electrical failed only on a pending row with nothing under it (the partition scan outputs now pass) and slack failed in shift at SS by 79 ps from rst_n through the reset synchronizer's bypass to u_counters.ingress_cell[1] (the flow timed only the functional mode there)
059,2026-12-20,3443dea,xbs_plane,final,,,0.041,,0.012,,0,trial: repair after the tree and the final ECO also time rst_n through the reset synchronizers' bypass (test_mode free) on the partition views of run 058; signoff --only slack electrical: slack 36 of 36 (shift SS +168 ps against -79 ps; func SS +40.8 ps; hold FF +12.3 ps) and no slew over the limit; adopted
060,2026-12-20,e62f65e,both,signoff,23379,2811.9,0.041,,0.012,,0,make signoff THREADS=6 in a clean clone: partition OPEN with 26 checks passed (open routing with the 4 seam faults and ir 1.576% VDD 1.644% VSS; setup +31.3 ps hold +10.3 ps power 143.6 mW; netlist and DEF equal to run 058's); plane FAIL on the record check alone (wire length 513501 um against 542350 recorded before the M8 change) with 25 checks passed and ir drc levels open (setup +40.8 ps func +168 ps shift hold +12.3 ps power 603.5 mW; drop 5.615% in the check; 46 M4 spacing faults); own checks 10 of 10 (ir-top 0.911% VDD 0.887% VSS; ir-sum 2.486% and 2.531%; flat setup +60.4 ps hold +1.8 ps)
100,2026-12-20,2ded462,xbs_plane,final,,,,,,,,make ir-top on run 060's layout with equal shares at every crossing and the top's cells at the default activity (16.7 mW): 0.911% VDD 0.887% VSS against the top's 1.1%; ir-sum 2.486% and 2.531%
101,2026-12-20,669b4c8,xbs_plane,final,,,,,,,,make ir-top on run 060's layout with each partition pin's current from the partition's own drop analysis (7.1 to 17.5 mA a pin) and the top's cells at the workload power of the plane's sign-off run (29.0 mW): 1.101% VDD 1.115% VSS against 1.1% (FAIL); ir-sum 2.677% and 2.760%
102,2026-12-20,2ded462,xbs_plane,signoff,,,,,,,,signoff --only power and ir on run 060's layout with the current limits: power 603.5 mW; drop 5.615% VDD 4.388% VSS against 1.1%; resistor currents equal to run 060's; the grid netlist still joins each partition at one node at its centre
103,2026-12-20,2ded462,xbs_group,signoff,,,,,,,,signoff --only power and ir on run 060's layout with the current limits: power 143.6 mW; drop 1.576% VDD 1.644% VSS within 1.9%; fails only on the two pending rows with nothing under them
104,2026-12-20,f863fcb,both,final,,,,,,,,make test-own-check-cases on run 060's placed and final levels: 31 of 31 cases caught on each (6 new cases of the top's drop for its power table and pin currents)
080,2026-12-20,aac9c53,xbs_group,route,,,0.023,,0.010,,,trial: tree bounded to 60 um between its cells and 30 um wide leaf clusters on run 060's placement (make clock-report on run 060 fails the new budget: skew 54.9 ps SS 43.7 FF and port registers 34.9 ps and 28.8 ps from the mean against 50 and 25); 680 clock buffers against 366 and 986 hold buffers against 710; tree step 30.8 ps skew and 23.0 ps at the port registers with estimated wires but memories up to 467 ps against a register mean of 403; detailed routing at 237 violations when stopped; setup and hold are the repair's after the tree
081,2026-12-20,aac9c53,xbs_group,route,,,-0.041,,0.010,,,trial: tree bounded to 40 um between its cells alone; 712 clock buffers and 1039 hold buffers; insertion 437 to 449 ps at the tree step; free registers beside the memories up to 469 ps and a port register 34.9 ps from the mean before routing; setup -41.1 ps in the repair at global route; stopped
105,2026-12-20,0684e8c,both,final,,,,,,,,stage stamps that hash content: a second clean clone in another folder with a cp -a copy of the first clone's build redid nothing in make -n and make final views clock-report (5.2 s) where the copy at 63020a7 redid floorplan and placement; changed dates of scripts and results redid nothing; a comment in cts_repair.tcl redid the clock tree alone with results equal byte for byte to the first clone's; a line in clock_report.tcl redid the clock report alone; clock report as run 060 (skew 54.9 ps SS and 43.7 ps FF); the plane placed on that partition and copied likewise redid nothing (1.6 s)
090,2026-12-20,2ded462,xbs_plane,signoff,,,,,,,,drc alone with --seed 1 on the layout of run 060 to draw a window on a counter memory's pin column; the draw held none and the run was stopped after it
091,2026-12-20,2ded462,xbs_plane,signoff,,,,,,,,drc alone with --seed 2 on the layout of run 060; its draw held u_count_ram0's pin column (window 153) but the run was stopped at 38 of 208 windows since it needed about 2.5 hours at the machine's load; window 149 of run 060 already held that column (deck marks at 17 pins and none listed) so the counter memories add no M4.S.2 marker and all 46 of run 060 lie at stack A1 of the partitions
120,2026-12-20,bee0707,xbs_plane,synth,16675,2828.5,0.005,,,,,final revision (eco/final applied to a copy) with the partitions as black boxes: worst -28.5 ps at SS before repair on a round path against +4.6 ps for the base in the same run (13101 cells); with the partition views -123.1 ps against -87.6 ps and estimate +22 ps; scheduler alone 7269 cells 942 flops 883.8 um2; slack is the synthesis estimate
121,2026-12-20,bee0707,xbs_group,synth,18188,2872.2,0.004,,,,,final revision (eco/final applied to a copy): request unit with threshold register and priority compare; base in the same run 18570 cells 2880.0 um2; slack is the synthesis estimate; macros not counted
122,2026-12-20,bee0707,xbs_plane,place,,,,,,,,final revision on the partition views of its clock tree stage: global placement stops with the scheduler's region at 102.4% (1053.7 um2 of cells in 1029.4 um2 of rows); trials of 50 um and 73 um reach along the arms found no more rows than 1070 um2 because the arms' rows are cut from the first to the last hop pin; not kept
123,2026-12-20,b3f831c,xbs_plane,test,,,,,,,,"scheduler unit test of the final revision (eco/final applied to a copy) with the reach test and the round 0 spare grants, seed 1: 252083 checks passed and 0 failed; R19 case output 7 to group 0 in 1499 of 1500 cell times and never to group 1; R20 case output 5 1123 times to group 1 (longest wait 1 cell time) and 374 to group 3; 28833 spare grants judged against the named group's links with no miss; thresholds 8 in group 0 14.41 and 4 in group 0 13.99 cells per cell time"
124,2026-12-20,b3f831c,xbs_plane,test,,,,,,,,"the unit test of run 123 on the earlier rules (scheduler RTL and model without the reach test and the round 0 spare grants, in a scratch copy): RTL and model agree in 252083 checks but the test fails: R19 case 749 grants of output 7 to group 1 against 750 to group 0; R20 case 1 grant to group 1 and a wait of 1497 cell times; 1914 of 31689 spare grants took an output that the named group could still reach"
125,2026-12-20,b3f831c,xbs_plane,synth,17109,2864.6,0.004,,,,,"final revision with the partitions as black boxes: worst round path -16.4 ps at SS before repair (credit counter to grant register) against -28.5 ps for the final revision of run 120 in the same run (16675 cells 2828.5 um2); the same RTL with THRESH's read register still reset gave +0.2 ps; slack is the synthesis estimate"
126,2026-12-20,b3f831c,xbs_plane,synth,7561,910.6,0.000,,,,,"scheduler alone (xbs_scheduler as top, the plane's constraints): 7561 cells 942 flops 910.6 um2 and -25.2 ps before repair, against 7256 cells and 882.9 um2 (-14.2 ps) for the scheduler of run 120 in the same run; a scratch trial without the round 0 spare grants gave 7408 cells and 900.8 um2; slack is the synthesis estimate"
127,2026-12-20,b3f831c,xbs_plane,synth,15941,,0.004,,,,,"final revision on the partition views of run 120's clock tree stage: worst round path -102.0 ps at SS before repair and worst path -108.8 ps in the counters' initialization (off the loop), against -123.1 ps for run 120's RTL in the same run; estimate +4 ps against +22 ps; slack is the synthesis estimate"
128,2026-12-20,b3f831c,xbs_plane,test,,,,,,,,"plane bench (tb/xbs_plane_tb.sv) on the patched RTL with thresholds at reset in the simulator, with the final ID and the THRESH addresses taken off the unmapped list in a scratch copy of the bench: 12 of 12 runs pass; permutation 16.000 and uniform 15.541 cells per cell time; the same 12 pass in Verilator with timing (uniform 15.535); four-state reset check 6363 passed 0 failed"
129,2026-12-20,b3f831c,xbs_plane,test,,,,,,,,"scheduler unit test of run 123 with seeds 2 and 3: 252083 checks passed and 0 failed in each; R19 and R20 cases as run 123; saturated throughput 13.91 to 15.36 over the threshold settings"
130,2026-12-20,e68753c,xbs_group,place,22063,,-0.028,-0.028,,1495,,"final revision by make REVISION=final from eco/final's RTL and model patches (copied, not committed): 18188 cells at synthesis against the base's 18570; make utilization 51.3% on the netlist against about 55% and 56.0% placed; worst path an own link register to lk_col_out[43] (base rebuilt the same way: -47.9 ps, congestion 504, placed.def equal to run 060's); not routed"
131,2026-12-20,e68753c,xbs_plane,place,,,,,,,,"final revision on the final partition's views of its clock tree stage: 16779 cells and 3523 registers at synthesis (base 12341 and 3235); global placement stops with the scheduler's region at 103.6% (1066.2 um2 of cells in 1029.4 um2 of rows; base 665.1 um2 at 64.6% with its round path at +143.0 ps placed); synthesis before repair -123.7 ps into u_sched.sc_grant[15], layout estimate +5.0 ps on the round path"
132,2026-12-20,e68753c,xbs_plane,place,,,-0.178,-26.091,,20261,,"trial: final revision (patches of bee0707) placed with the scheduler's region removed by a hook outside the repository; the round path from u_sched.pending[43] to u_sched.sc_grant[70] misses by 178.1 ps with 569 ps in the register's output wire and six repeaters; credit counters -127.1 ps; congestion total 20261 against the base's 1772; not kept"
133,2026-12-20,20c8567,xbs_plane,test,,,,,,,,"scheduler unit test of the final revision (eco/final applied to a copy) with the R22 rule, seed 1: 276092 checks passed and 0 failed; R22 case output 2 998 times to group 1 and 500 to group 0 and never to group 2; R23 case 5.99 cells per cell time with output 8 374 times to group 1 (longest wait 3 cell times) and once to group 0; 29807 spare grants without priority judged against the other priority groups with no miss; R15 R16 (full credit) R19 R20 R17 as run 123; threshold 3 in group 0 13.84 and 4 in group 0 13.89 cells per cell time"
134,2026-12-20,20c8567,xbs_plane,test,,,,,,,,"the unit test of run 133 on the rules of 90768eb (scheduler RTL and model of the earlier patch, in a scratch copy): RTL and model agree in 276092 checks but the test fails: R22 case 499 grants of output 2 to group 2 without priority against 999 to the priority queues of groups 0 and 1; 574 of 30287 spare grants without priority took an output that another group could still take with priority; threshold 3 in group 0 13.83"
135,2026-12-20,20c8567,xbs_plane,test,,,,,,,,"scheduler unit test of run 133 with seeds 2 and 3: 276092 checks passed and 0 failed in each; R22 and R23 cases as run 133; saturated throughput 13.80 to 15.42 over the threshold settings (threshold 3 in group 0 13.84 and 13.80)"
136,2026-12-20,20c8567,xbs_plane,synth,16982,2861.9,0.017,,,,,"final revision with the R22 rule and the partitions as black boxes: worst path +15.5 ps at SS before repair on the round loop (credit rotation register to a credit counter; grant register +21.4 ps) against -16.4 ps for the rules of 90768eb in the same run (17109 cells 2864.6 um2, as run 125); slack is the synthesis estimate"
137,2026-12-20,20c8567,xbs_plane,synth,7481,905.5,0.008,,,,,"scheduler alone (xbs_scheduler as top, the plane's constraints) with the R22 rule: 7481 cells 942 flops 905.5 um2 and -7.4 ps before repair, against 7561 cells and 910.6 um2 (-25.2 ps) for the rules of 90768eb in the same run; slack is the synthesis estimate"
138,2026-12-20,20c8567,xbs_plane,synth,15832,,0.005,,,,,"final revision with the R22 rule on the partition views of run 120's clock tree stage: worst round path -102.1 ps at SS before repair (credit counter to grant register) against -102.0 ps for the rules of 90768eb in the same run, whose worst path lies at -108.8 ps in the counters' initialization; estimate +5 ps against +4 ps; slack is the synthesis estimate"
139,2026-12-20,20c8567,xbs_plane,test,,,,,,,,"plane bench (tb/xbs_plane_tb.sv) on the RTL with the R22 rule and thresholds at reset in the simulator, with the final ID and the THRESH addresses taken off the unmapped list in a scratch copy of the bench: 12 of 12 runs pass; permutation 16.000 and uniform 15.541 cells per cell time; the same 12 pass in Verilator with timing (uniform 15.535); four-state reset check 6363 passed 0 failed"
106,2026-12-20,63020a7,xbs_plane,final,,,,,,,,"what-if: the plane's supply grid removed from run 060's routed DEF and built again by the unchanged grid script; make ir-top 1.101% VDD 1.115% VSS (equal to run 101), so what-ifs on that layout stand for a new grid"
107,2026-12-20,63020a7,xbs_plane,final,,,,,,,,"what-if on run 060's layout: M7 straps over the partitions every 5.4 um in place of 10.8 um; make ir-top 0.791% VDD 1.115% VSS; the partitions' crossings read 0.701% and 0.718%, and both rails' worst points move to the counter memories"
108,2026-12-20,63020a7,xbs_plane,final,,,,,,,,what-if on run 060's layout: M5 pairs every 0.54 um over the counter memories alone; make ir-top 1.101% VDD 0.981% VSS (memories 0.568% and 0.696%)
109,2026-12-20,63020a7,xbs_plane,final,,,,,,,,what-if on run 060's layout: M7 every 5.4 um and M5 pairs every 1.08 um over the whole width of each counter memory; make ir-top 0.701% VDD 0.782% VSS; a pair lay over the signal pins on the east edge of the mirrored u_count_ram0 (56 M4 to M5 vias not inserted there); rejected
110,2026-12-20,63020a7,xbs_plane,final,,,,,,,,"what-if on run 060's layout: M7 every 5.4 um and M5 pairs every 1.08 um kept 1.2 um inside the memories' long edges; make ir-top 0.701% VDD 0.874% VSS, and 0.748% VSS with 0.216 um straps; not adopted"
111,2026-12-20,ad3eff8,xbs_plane,final,,,,,,,,what-if on run 060's layout: M7 every 5.4 um and M5 pairs every 0.54 um 1.2 um inside the memories' long edges; make ir-top 0.701% VDD 0.718% VSS
112,2026-12-20,ad3eff8,xbs_plane,final,,,0.041,,0.008,3027,0,"trial: the grid of run 111 laid out with make NAME=xbs_plane THREADS=4 final on the partition views of run 060; signoff --only slack routing electrical grid pass (setup +41.1 ps hold +7.8 ps; wire length 543790 um); make ir-top 0.700% VDD 0.718% VSS; but 1040 pt_in and pt_out pins moved, since pins.tcl places them on M7 tracks clear of the straps; not kept"
113,2026-12-20,ad3eff8,xbs_plane,final,,,,,,,,what-if on run 060's layout: M7 every 10.8 um and memory M5 pairs every 0.54 um with the V6 cuts of each partition crossing 80 nm apart (21 cuts): make ir-top 0.826% VDD 0.766% VSS; 120 nm by 80 nm (15 cuts) 0.834% and 0.802%; 170 nm by 80 nm (9 cuts) 1.081% and 0.878%
114,2026-12-20,d7b0e2b,xbs_plane,final,,,0.036,,0.009,2514,0,the grid of run 113 with 21 cuts laid out with make NAME=xbs_plane THREADS=4 final on the partition views of run 060: detailed routing with no violation; all 3489 pins and the bump sources equal to run 060's; the flow's own final report gave -30.3 ps on u_group0/eg_data[30] where the sign-off's timing gives +36.3 ps
115,2026-12-20,d7b0e2b,xbs_plane,signoff,,,,,,,,signoff --only power and ir on run 114's layout with the partition's run of run 060: power 603.9 mW (top's cells 29.4 mW); drop 4.540% VDD 3.218% VSS in the sign-off's model (5.615% and 4.388% in run 102)
116,2026-12-20,d7b0e2b,xbs_plane,final,,,,,,,,make ir-top on run 114's layout with run 115's power table: 0.827% VDD 0.766% VSS against 1.1%; ir-sum 2.402% and 2.410%; with a partition at 1000 mW it fails at 5.705% and 5.324%
117,2026-12-20,d7b0e2b,xbs_plane,signoff,,,0.036,,0.009,,0,signoff --only slack routing electrical grid on run 114's layout: 4 of 4 pass; setup +36.3 ps func SS (u_group0/eg_data[30]) +97.2 ps shift SS; hold +9.0 ps FF (pt_in[504]); wire length 518322 um; 0 router violations
118,2026-12-20,751479a,both,final,,,,,,,,make test-own-check-cases on run 114's final plane and run 060's final partition: 31 of 31 cases caught (ir-top overload at a partition's 1000 mW: 4.655% VDD 5.069% VSS)
140,2026-12-20,b1a04d8,xbs_plane,place,23700,,0.086,0.000,,19151,,"final revision in its own floorplan (flow/xbs_plane/floorplan_final.tcl): 43 horizontal arm rows restored from the outer column hop clusters inward and the scheduler's region 45 um along the horizontal arm; scheduler region 67.1% at global placement (1046.0 um2 of cells); round path +137.3 ps and credit counters +132.3 ps at SS after placement repair; congestion 16831 of 19151 within about 25 um of the centre, horizontal on the horizontal arm and vertical on the vertical arm; 656 nets cross the horizontal arm 5.75 um from the vertical arm (base 266) against 704 tracks; frozen pins, pin order and outline pass on the placed DEF"
141,2026-12-20,b1a04d8,xbs_plane,place,24435,,0.039,0.000,,27938,,"as run 140 with the region over every restored row (70.9 um of the horizontal arm), set in a working copy of the script: 51.2% at global placement; round path +39.2 ps, credit counters +44.1 ps; 706 nets across the arm at the same cut; not kept"
142,2026-12-20,b1a04d8,xbs_plane,route,,,,,,14293,162807,"run 140 taken through the clock tree and routing; placement byte for byte run 140's; after the tree the worst path is a port path (ig_valid[8] into u_group2, -2.6 ps); global route overflow 14293 tracks (base 2524); detailed routing 69513 then 160414 violations (base 3145 then 0), stopped in its third pass at 162807"
143,2026-12-20,b1a04d8,xbs_plane,place,23596,,0.086,0.000,,19723,,"as run 140 with a reach of 36 um along the horizontal arm, set in a working copy of the script: 75.3% at global placement; round path +89.1 ps, credit counters +90.4 ps; 643 nets across the arm at the same cut; not kept"
160,2026-12-20,2b40612,xbs_plane,bench,,,,,,,,"final revision: signoff --only lock,design,bench on signoff/xbs_plane_final.toml after make final-source with the patches 10, 20 and 30: design 14 of 14, bench 15 of 16; one_group fails, its R15 pattern giving 15.500 cells per cell time against 16.0; permutation 16.0 at reset and with thresholds, workload 15.535 at reset and 14.492, 15.105 and 14.480 with thresholds of 8, 32 and 62"
082,2026-12-20,831a316,xbs_group,cts,,,,,,,,trial: clock gates with registers in both channels split by channel behind a BUFx12f for each side and the tree built without gate copies; memory clock buffers moved beside the leaf buffer they copy; tree 390.3 to 401.0 ps with estimated wires but memories 405.7 to 442.6 ps against a register mean of 386.5 and 979 hold buffers after the tree (run 060: 710); stopped after the tree step
083,2026-12-20,4b9beed,xbs_group,final,25677,,0.009,,0.001,,4,channel split as in 082 with each memory clock pin buffered by a BUFx6f where it stands as a sink of the tree; make clock-report SS skew 46.8 ps and port registers 29.3 ps from the mean (FAIL against 25) FF 27.5 and 15.5; memories 348.4 to 363.2 ps at SS; 624 clock buffers and 744 + 1091 hold buffers; signoff clocks slack pass (setup +9.1 ps SS hold +0.7 ps FF; port skew 28.0 ps) routing open with the 4 seam faults and electrical FAIL on 26 hold buffer pins at SS (worst 0.5755 ns)
084,2026-12-20,4b9beed,xbs_group,route,,,-0.012,,,,,trial: gated registers split by quarter of the core with the buffers held in place; 343 tree buffers but 1694 hold buffers after the tree and setup -23.7 ps there; at global route make clock-report's estimate read 73.0 ps of skew at SS and 75.9 ps at FF; stopped in detailed routing
085,2026-12-20,8aaf600,xbs_group,final,,,,,,,4,run 083 with the routed ECO giving the 52 HB1xp67 hold buffers on over 50 um of wire an HB2xp67; make clock-report SS skew 45.5 ps port registers 29.2 ps (FAIL) FF 27.4 and 15.5; signoff electrical FAIL again on 29 pins (hold9563/Y 0.5786 ns at SS) since the larger HB cell only delays more; slack pass; the clocks check was stopped
086,2026-12-20,e3add4d,xbs_group,final,,,,,,,4,run 085 with the routed ECO of e3add4d less its BUFx12f step: a BUFx4f in place of the HB2xp67 after each of the 52 hold buffers on over 50 um of wire; make clock-report SS skew 46.8 ps port registers 29.3 ps (FAIL) FF 27.3 and 15.5; signoff slack pass routing open (4 seam faults) electrical FAIL on one pin alone (port_drive10142/A 0.3391 ns at SS: the far scan_out[0] driver); the clocks check was stopped
087,2026-12-20,e3add4d,xbs_group,final,,,,,,,4,run 086 with the far scan_out[0] driver as BUFx12f (commit e3add4d); make clock-report SS skew 46.8 ps port registers 29.3 ps (FAIL) FF 27.3 and 15.5; signoff slack pass routing open (4 seam faults) electrical FAIL on the same pin alone (port_drive10142/A 0.3293 ns at SS and 0.3207 ns at FF) since the wire sets the edge; the clocks check was not run
088,2026-12-20,20aa2db,xbs_group,final,,,0.008,,0.001,,4,run 087 with the far scan_out[0] wire repeated halfway by a BUFx6f in place of the BUFx12f driver; make clock-report SS skew 47.2 ps port registers 29.5 ps from the mean (FAIL against 25) FF 27.4 and 15.7 pass; memories 348.3 to 363.1 ps at SS; signoff --only slack electrical routing: slack pass (setup +7.6 ps SS hold +0.6 ps FF) electrical pass routing open with the 4 seam faults; the clocks check was not run (it passed on run 083 with the same tree)
161,2026-12-20,4f1fb05,xbs_group,route,,,,,,,84,"trial: the tree of run 088 (branch clock2) joined with the V4 cuts beside the memories pin bands on run 060s placement, 4 threads: 44 M6 shorts and 9 other faults left by the router, extraction stopped on 84 touching nets; not adopted"
150,2026-12-20,c81953e,xbs_plane,place,,,,,,,,"trial in a working copy: the final scheduler's RTL with one pick bit per queue into step 2 and a snapshot of backlog and priority (2 x 64) in place of the request bits and last grant, placed in run 140's floorplan; scheduler region 63.8% (994.4 um2); the placer again mixed one group's links with one block's outputs in each arm (group 1 with block 0, group 3 with block 2); 716 nets across x = 116 um and 682 across x = 139.37 um; not kept alone"
151,2026-12-20,c81953e,xbs_plane,place,,,0.062,0.000,,24849,,"trial in a working copy: the scheduler in four output blocks and four link groups kept whole by synthesis, blocks 0 and 1 in a west arm region and 2 and 3 in an east one (6 to 45 um of the vertical arm); round path +82.6 ps after placement repair; 494 and 493 nets across the arms' roots; horizontal arms' overflow 4549 (run 140 8613), vertical arm and centre 7705, strips 11385 (counters over their memories)"
152,2026-12-20,c81953e,xbs_plane,place,,,,,,,,"trial in a working copy: as run 151 with the link groups of groups 0 and 2 in the north part of the vertical arm and those of 1 and 3 in the south; 510 and 521 nets across the horizontal arms' roots, 708 and 698 across the vertical arm's (run 140 668 and 755); not kept"
153,2026-12-20,c81953e,xbs_plane,place,24183,,0.082,0.000,,21697,,"trial in a working copy: run 152 with the cells that hang off the scheduler (pin inverters, grant event capture registers) added to the part that drives them; 416 and 437 nets across the horizontal arms' roots, 763 and 681 across the vertical arm's; round path +97.9 ps; overflow 3029 in the horizontal arms, 9383 in the vertical arm and centre (north arm 4199), 8310 in the strips; not kept"
154,2026-12-20,c81953e,xbs_plane,place,23682,,0.073,0.000,,8000,,"trial in a working copy: run 153 with the link groups back in the centre region; 424 and 455 nets across the horizontal arms' roots, 568 and 649 across the vertical arm's; round path +83.2 ps (g_block[3] priority register to g_link_group[0] grant register); overflow 1592 in the horizontal arms, 4814 in the vertical arm and centre, 1066 in the strips"
155,2026-12-20,c81953e,xbs_plane,route,24449,,-0.041,-0.579,,18081,10060,"committed RTL and floorplan (run 154's arrangement; cells join the regions in another order): 440 and 472 nets across the horizontal arms' roots, 594 and 648 across the vertical arm's; placed round path +10.8 ps (link-free to grant register in one link group), worst -9.3 ps, trial global route 17362 with 9448 in the strips; after the tree and global route repair the worst path is a port path (u_group0/ig_valid[0], -41.4 ps) and the round path +58.1 ps by placement estimate; global route 18081 (horizontal arms 1775, vertical arm and centre 6121, strips 10024); detailed routing 19799, 28958 ... 6148 (pass 7) ... and rests at 10060 violations: 191 in the horizontal arms, 5235 in the vertical arm and centre, 4612 in the north strip over the counter memories (run 142 5929, 9145 and 2750 of 17824); not routed"
156,2026-12-20,92f9b20,xbs_plane,test,,,,,,,,"scheduler unit test of the final revision on the RTL in parts, seeds 1 to 3: 276092 checks passed and 0 failed with each; same figures as runs 133 and 135 (threshold 3 in group 0: 13.84 grants per cell time with seed 1)"
157,2026-12-20,92f9b20,xbs_plane,test,,,,,,,,"plane bench (tb/xbs_plane_tb.sv) on the RTL in parts with thresholds at reset in the simulator, with the final ID and the THRESH addresses taken off the unmapped list in a scratch copy of the bench: 12 of 12 runs pass; permutation 16.000 and uniform 15.541 cells per cell time; four-state reset check 6363 passed 0 failed"
158,2026-12-20,c81953e,xbs_plane,place,24449,,,,,,,"checks of run 155's placement: signoff --only frozen on a copy of signoff/xbs_plane_final.toml reading the placed DEF passes 3 of 3 (build/signoff/155-frozen); the committed sources and scripts rebuild run 155's netlist and placed DEF byte for byte; make equivalence is inconclusive on the plane's two clocks, and a scratch job with both clocks and the clock and reset control rule off proves the placed netlist equal to the RTL with scan_en at 0; signoff --only bench on a copy of the configuration naming the scratch bench passes 16 of 16 in Verilator (uniform 15.535, build/signoff/158-bench) and --only design passes 14 of 14 (build/signoff/158-design)"
061,2026-12-20,2ded462,xbs_group,route,,,-0.062,,,5863,,trial 055 rebuilt (one row between the macros of a stack): the same congestion and relay slack; the queue manager moved to the top of channel B and the link output split over both channels' bottoms; stopped at global route
062,2026-12-20,2ded462,xbs_group,route,,,-0.220,-14.733,,16675,,trial: as 061 with every port buffer fixed beside its pin and the link registers in columns over their column pins through global placement; the arrangement flipped as in 061 and M3 crowded in channel B; stopped
063,2026-12-20,2ded462,xbs_group,route,,,-0.191,,,10204,,trial: as 062 with all link registers in channel B; stopped
064,2026-12-20,2ded462,xbs_group,place,,,,,,,,trial: as 061 with each unit's registers held on its side of the middle stacks in placement regions; the placer bars all other cells from a region (GPL-9040) and stopped with GPL-0303 (seeds 1 and 2)
065,2026-12-20,2ded462,xbs_group,route,,,,,,43526,,trial: as 061 with every cell held on a side by connectivity through global placement (not timing-driven); the arrangement held but bank group A's read data crossed the middle stacks before its first multiplexer (514 nets); stopped
066,2026-12-20,2ded462,xbs_group,route,,,,,,40372,,trial: as 065 with placement seed 2; the same arrangement; stopped
067,2026-12-20,2ded462,xbs_group,route,,,-0.050,-1.489,,11349,,trial: as 065 with the macros voting for their logic's side and the port buffers sided by vote (2 read-data crossings); repairs after placement added 1040 buffers (run 060: 396); stopped
068,2026-12-20,2ded462,xbs_group,route,,,-0.071,,,10300,,trial: as 067 with placement seed 2; the same arrangement; stopped
069,2026-12-20,2ded462,xbs_group,route,,,-0.086,,,8986,,trial: as 067 with a timing-driven incremental placement after the sides were released; stopped
070,2026-12-20,2ded462,xbs_group,route,,,-0.067,,,4959,,trial: as 069 with placement seed 2; stopped
071,2026-12-20,db54783,xbs_group,place,,,,,,,,the grid's V4 cuts within 40 nm of a memory's pin band removed (220 on stack A1) on run 060's floorplan: placement within 3.1 um of run 060's (median 0.05 um)
072,2026-12-20,db54783,xbs_group,final,,,0.000,,,2697,52,trial: as 071 with an M4 blockage below each upper macro's lowest pin before detailed routing: the 4 seam faults stayed (the lower macro is wide metal and asks 72 nm; the pin lies 48 nm above it) and 44 M6 shorts at stack B0's pin edge were left after the routed ECO; extraction refused (RCX-0577)
073,2026-12-20,db54783,xbs_group,route,,,-0.007,-0.048,,1506,445,trial: as 072 with placement seed 2: the arrangement of run 061 on run 060's floorplan; detailed routing at 445 violations when stopped
074,2026-12-20,abdafcb,xbs_group,route,,,-0.008,-0.008,,2683,70,trial: the upper macro of each stack lifted by one M4 pitch (48 nm): no fault at the seam pins any more but 6 M4 faults between the two macros of a stack (their obstructions 48 nm apart against the 72 nm of wide metal) and 59 M6 shorts over the west part of stack B1 at y 60 to 100 um; the whole placement moved (median 11.8 um against run 072); stopped in the final stage
075,2026-12-20,abdafcb,xbs_group,route,,,-0.118,-3.889,,4860,,trial: as 074 with placement seed 2: link registers of links 2 and 3 to lk_col_out missed by 118 ps at global route; stopped
076,2026-12-20,abdafcb,xbs_group,route,,,-0.161,,,8685,,trial: as 074 with placement seed 3: the relay missed by 161 ps at global route; stopped
078,2026-12-20,8630fd1,xbs_group,route,,,-0.145,,,6064,,trial: as 077 with placement seed 2: the relay missed by 145 ps at global route; stopped
077,2026-12-20,8630fd1,xbs_group,final,,,-0.148,,0.009,1202,0,the upper macro of each stack lifted by two M4 pitches (96 nm) with the grid cuts: the arrangement of run 060; 37 router faults at the route stage (M6 shorts at the pin edges of B0 and B1) and none after the routed ECO; the flow's final report misses setup by 168 ps at one egress select whose last gate drives 45 fF of wire
079,2026-12-20,8630fd1,xbs_group,signoff,,,-0.148,,0.009,,0,signoff --only slack routing electrical on run 077: routing passes once the seam row is removed from the pending list; setup/func/SS -148.2 ps from lk_row_in[472] to select_data_q[24] of egress 1 (2 endpoints); hold at FF +8.9 ps; slew over 0.32 ns at 3 pins on the same net; drc --seed 1 passes on 44 of the 216 windows
163,2026-12-20,de11d66,xbs_group,final,,,-0.182,,0.0095,,0,trial: the routed ECO of run 077 with one repair round on extracted wires after its first reroute (repair_design and repair_timing -setup without cell moves or tree changes; 65 cells changed and 416 nets routed again with no router fault); the repair read -166.5 ps and cured it by estimate but the router gave the new crossing net of egress 1's select the same detour over stacks A1 and B0 (42.7 fF extracted against 10.3 fF at global route); final report -182.2 ps and 7 slew violations; not kept
164,2026-12-20,de11d66,xbs_group,final,,,,,,,10,trial: as 163 with up to three rounds of extraction and repair; round 2 read -180.4 ps and 7 slew violations and its reroute of 351 nets left 10 router violations which the extraction refused (RCX-0577); stopped
165,2026-12-20,de11d66,xbs_group,final,,,-0.168,,0.0098,,0,run 077 built again from the unchanged script: DEF equal to run 077's; make clock-report fails at SS with register skew 72.9 ps against its 55 ps limit (insertion 357.9 to 430.8 ps) and reads 37.7 ps at FF (199.2 to 236.9 ps); port registers not reported apart
180,2026-12-20,c1ebb6b,xbs_plane,bench,,,,,,,,"final revision: signoff --only lock,design,bench -j 1 on signoff/xbs_plane_final.toml after make final-source: design 14 of 14, bench 15 of 16; one_group gives 15.500 cells per cell time on the R15 pattern (groups 500 469 500 468), as run 160; a trace in a scratch copy of the bench shows P2 on group 0 for every output, group 0 link pointers 1 1 1 0 at the start and a 4 cell time cycle of 15 16 16 15 grants; the RTL matches the specification and the R22 term is inert"
181,2026-12-20,c1ebb6b,xbs_plane,test,,,,,,,,"scheduler unit test of the final revision, seed 1, with a new R15 case started from group 0 link pointers 1 1 1 0 as the bench leaves them: 282100 checks passed and 0 failed, and the reference model gives 15.48 grants per cell time with 746 of 1492 cell times short of 16, so the case fails as a listed miss; the R15 case from reset gives 16 in every cell time after the first 8"
166,2026-12-20,a49f7a8,xbs_group,route,,,,,,,1064,"trial: the V4 cuts beside the memories pin bands alone on the floorplan and tree of run 060, 4 threads: detailed routing had 15,528, 5,640, 1,824, 1,649, 1,479 and 1,064 violations after its first six iterations against 13,194, 2,044, 1,019, 869, 505 and 250 for the same commit without the cuts (run 167); stopped"
170,2026-12-20,112033d,xbs_plane,place,,,0.061,0.000,,10374,,"final plane with the pass-through stages in one region per pin band in each strip, the side repeaters under their bands in the restored arm rows, and every region's cells rejoined in name order: the 576 north stage registers sit 8 um from their pins on average (run 155: 75 um, 186 beyond both counter memories); trial global route 10374 (strips 1144, vertical arm 6928, horizontal arms 1487); round path +90.3 ps, worst +61.4 ps; not routed"
171,2026-12-20,fcbec67,xbs_plane,place,,,-0.091,-0.521,,9707,,"run 170 with the counter memories at the ends of the north strip: strips 13, vertical arm 6655, horizontal arms 1826; round path -6.3 ps, worst -91.2 ps (u_counters.core_ready to u_threshold.threshold_value[3]); the committed script rebuilt the placed DEF byte for byte; not routed"
172,2026-12-20,fcbec67,xbs_plane,place,,,-0.309,-1.869,,8454,,"trial from a working copy: run 171 with the centre band's 192 repeaters in four rows of their own across the crossing: vertical arm 6302, horizontal arms 1220; round path -21.3 ps, worst -308.8 ps (APB crossing u_apb.threshold_index[1] to u_threshold.threshold_value[7]); not committed"
173,2026-12-20,fcbec67,xbs_plane,place,,,-0.377,-0.377,,11857,,"trial from a working copy: run 171 with the centre band's stages off the vertical arm: vertical arm 7580, horizontal arms 2455, M7 2879; repair chains still in the arm's rows; round path +4.1 ps, worst -376.9 ps (APB crossing into u_threshold); not committed"
174,2026-12-20,fcbec67,xbs_plane,place,,,0.047,0.000,,9728,,"trial from a working copy: run 171 with the scheduler's centre 12 um into each horizontal arm and the blocks reaching 51 um: vertical arm 5640, horizontal arms 3676; round path +68.4 ps, worst +47.4 ps"
175,2026-12-20,04c636b,xbs_plane,place,,,0.065,0.000,,9566,,"run 174 with u_threshold and its write logic in the scheduler's centre region: vertical arm 5670, horizontal arms 3640, strips 6; round path +83.3 ps, worst +64.9 ps; the committed script rebuilt the placed DEF byte for byte; a third of the nets across the vertical arm's centre are repair chains of the centre pass-through band (guides of the trial route)"
176,2026-12-20,04c636b,xbs_plane,place,,,0.084,0.000,,10097,,"trial from a working copy: run 175 with the centre 6 um into each arm and the blocks reaching 45 um: vertical arm 7156, horizontal arms 2088; round path +84.1 ps, worst +83.8 ps; not committed"
177,2026-12-20,04c636b,xbs_plane,place,,,0.076,0.000,,17453,,"trial from a working copy: run 175 with the centre band's repeaters (INVx8) in eight rows of their own in the horizontal arm beside the vertical arm, strong drivers and no repair on their wires: vertical arm 4589 but horizontal arms 12413 under the repeaters' via stacks; not committed"
178,2026-12-20,fab7f9f,xbs_plane,place,,,0.087,0.000,,5206,,"run 175 with each centre band bit driven by a BUFx12f beside its north stage register, its repeater an INVx8, and repair kept off both long wires: vertical arm 2468, horizontal arms 2613, strips 25; round path +87.3 ps, pass-through path +171.3 ps, worst +87.0 ps; the committed script rebuilt its floorplan database byte for byte; route stage: clock tree with 1199 hold buffers, global route overflow 6376 (base 2524) with 4626 hold buffers and worst setup -57.7 ps (32 endpoints, total -1052 ps); stopped as detailed routing began; not routed"
179,2026-12-20,04c636b,xbs_plane,place,,,,,,,,"signoff --only frozen on a copy of signoff/xbs_plane_final.toml reading run 175's placed DEF: 3 of 3 passed (build/signoff/175-frozen); the same on run 178's placed DEF: 3 of 3 passed (build/signoff/178-frozen); run 178's placed netlist proved equal to the RTL by a scratch equivalence job with both clocks and the clock and reset control rule off, scan_en at 0 (build/equiv178)"
