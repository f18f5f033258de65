run,level,stage,mode,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
001,fcb_part,synthesis,func,1,,,,,13099,38823,TAPS 12; 38851 cells at TAPS 8 and 38749 at TAPS 16; 12769 flops at each
002,fcb_part,placement,func,7.8,0,0.6,0.099,,14455,41174,first placement on the designed floorplan; ideal clocks
002,fcb_part,placement,mbist,7.8,0,0.6,0.099,,14455,41174,
002,fcb_part,placement,scan_shift,211.4,0,0.6,0.099,,14455,41174,
003,fcb_top,placement,func,-111.6,-226.0,5.0,0.100,,228824,,before: epoch drop hops on slew buffers
003,fcb_top,placement,scan_shift,-1599.7,-6915.5,5.0,0.100,,228824,,before: last chain's scan ports timed on clk
003,fcb_top,placement,func,124.5,0,5.1,0.100,,228741,14935,after: setup repair after global placement
003,fcb_top,placement,mbist,124.5,0,5.1,0.100,,228741,14935,
003,fcb_top,placement,scan_shift,428.3,0,5.1,0.100,,228741,14935,after: last chain on ring_clk and scan_sel bounded as static
003,fcb_part,placement,func,16.8,0,2.0,0.099,,14455,41174,after: same setup repair
003,fcb_part,placement,mbist,16.8,0,2.0,0.099,,14455,41174,
003,fcb_part,placement,scan_shift,184.4,0,2.0,0.099,,14455,41174,
004,fcb_part,floorplan check,,,,,,,,,spoiled copy: 7 checks failed; dropped output delay: 1 check failed
005,fcb_part,clock tree,func,22.3,0,2.8,,,,,clk latency 336.9 to 350.3 ps at SS; 1628 hold buffers
005,fcb_part,clock tree,mbist,22.3,0,2.8,,,,,
005,fcb_part,clock tree,scan_shift,252.4,0,2.8,,,,,
007,fcb_part,equivalence,,,,,,,,,placed netlist equal to the RTL in two proofs (28 s); a changed gate fails it
006,fcb_part,sign-off,all,31.5,,-11.2,,0,,47320,first run: n-well gaps beside SRAM pins; scan input hold; SRAM leaf slew 64.6 ps at TT
006,fcb_part,sign-off,all,35.4,,18.8,,0,,55350,second run: only mutants fails (bench on Yosys-read RTL); IR 0.71%
008,fcb_top,clock tree,func,-40.5,-165.9,-76.7,,,,,trunks to the middle; 159 sink groups balanced at SS with 1667 delay buffers; latency about 1.74 ns
008,fcb_top,global route,func,23.2,0,-99.5,7,,,,7 tracks over on 7 edges in the north channel
008,fcb_top,final,func,5.1,0,-36.3,,0,,,hold rounds in func and scan_shift; epoch and scen_valid windows closed
008,fcb_top,sign-off,all,-38.3,-3406,-41.8,,,,,setup at scen_data ports at SS; hold at epoch at FF; mutants 76.7%; crossings unlisted
009,fcb_part,sign-off,all,35.4,,18.8,,0,,55350,whole run on the final RTL with --record: SIGNOFF PASS (28 passed)
010,fcb_top,clock tree,func,1.3,0,5.7,,,,,distribution of equal branches to a tap per partition; balance on global routes; mean arrival 1.146 ns at SS (flow extraction)
010,fcb_top,global route,func,,,,0,,,,north channel 24 um; no overflow
010,fcb_top,final,func,28.0,0,5.9,,0,,31053,per corner on the flow's extraction; worst on both sides at epoch
010,fcb_top,sign-off,all,16.5,,-4.7,,0,,31053,hold at epoch (FF); slew on scan_en and test_mode trees; IR 10.4% and 19.6% with partition power counted
011,fcb_top,port ECO,func,29.6,0,19.5,,0,,,epoch path to SLVT with HB2xp67 delay cells; 367 broadcast buffers to BUFx6f (flow extraction)
011,fcb_top,sign-off,all,18.1,,8.0,,0,,,epoch setup at SS and hold at FF; electrical and slack pass
012,fcb_top,ir estimate,,,,,,,,,router's drop analysis at TT: built mesh 4.96% and 5.33%; 2 um straps every 7.2 um 1.93%
013,fcb_top,power and IR,func,,,,,,,,bump model 130 um pitch 60 um pads; 2 um M8 and M9 straps every 6 um; sign-off 1.92% VDD and 1.91% VSS (run 011: 10.4% and 19.6%)
014,fcb_top,clock tree,func,,,,,,,,four tries at a faster distribution; best 42 ps off the SS mean but epoch window lost; dropped
015,both,make signoff,all,2.3,,1.7,,0,,,clean clone of 4cc807b: SIGNOFF PASS fcb_part (27 passed) and fcb_top (28 passed); own checks and flat timing pass; IR 1.92% and 1.91%
016,both,hand-off,all,,,,,,,,"make handoff after run 015 in its clone: views of both levels, pin and scan tables, flat timing and drop reports in 6 minutes"
017,both,release,all,2.3,,1.7,,0,,,make release on dbd7e5a beside the lock: SIGNOFF PASS fcb_part (29 passed) and fcb_top (30 passed); figures equal run 015; mutants part 26/30 and 19/20; top 27/30 and 16/20
018,both,hand-off,all,,,,,,,,make handoff after run 017 in its clone: views of both levels and reports in 2 min 47 s; tables changed only in the run number; handoff-faults pass
019,fcb_top,bench,all,,,,,,,,"port data held between strobes checked in every run (3f26d02); bench, coverage, gatesim and mutants pass on 0067582 (27/30 and 16/20)"
020,both,eco,func,,,,,0,,,"1.1 ECO on the 1.0 release databases: first version (whole cones, 31 and 28 cells) failed top slew (0.72 ns at SS); second reads 1.0 gates and taps leaves nearby: 13 and 15 cells, 0 route violations; proofs equivalent"
021,both,signoff,all,5.6,0,3.0,,0,,,"make signoff of 1.1 on a clean clone of 6c9c22b, 91 min: SIGNOFF PASS fcb_part_eco (29) and fcb_top_eco (30); partition +35.4/+16.2 ps; own checks and proofs pass; flat +11.4/+11.4 ps"
022,both,release,all,5.6,,3.0,,0,,,"make release of 1.1 on 23fa772 in the clone of run 021, 69 min: SIGNOFF PASS fcb_part_eco (30) and fcb_top_eco (31), record passing; figures equal run 021"
023,both,hand-off,all,,,,,,,,"make handoff of 1.1 after run 022: views and reports in 161 s; scan table chain 57 at 70 and 89 flops; handoff-faults pass"
024,both,layout,all,33.6,0,18.7,,,,,"1.2 development layouts: gated SRAM clocks and read registers, partition 23.75 mW (logic 8.76); outline and pins held to 1.1; SRAM clock step; top port ECO measured in OpenROAD after the layout tool's extraction read ports 17 ps apart from sign-off's"
025,both,signoff,all,-32.9,,,,,,,"make signoff of 388eb5b on a clean clone: SIGNOFF PASS fcb_part (28; 23.772 mW, logic 8.782); top slack failed at epoch (-32.9 ps SS) since the port measure left 2,000 nets unannotated; stopped during the top's DRC"
026,both,signoff,all,13.6,0,4.7,,0,,,"make signoff of 3a36a9b on a clean clone, 94 min: SIGNOFF PASS fcb_part (28) and fcb_top (29) with the power goals; partition 23.772 mW (logic 8.782), top 194.65 mW; own checks (scan, four-state with SRAM clocks and enables, MBIST, targets, pins, edges) and flat timing (+25.7/+5.4 ps) pass"
027,both,hand-off,all,,,,,,,,"make handoff of 1.2 after run 026 on its build: views and reports in 3 min 12 s, exit 0; pin and scan tables written with HANDOFF_RUN=026"
028,both,release,all,13.6,,4.7,,0,,,"make release of 1.2 on a clean clone of 833386c, empty build, 2 h 15 min: SIGNOFF PASS fcb_part (29) and fcb_top (30), goals and record passing; figures equal run 026"
029,both,correlation,all,,,,,,,,"hold and setup of the router's extraction against sign-off's at every endpoint of the run 026 layouts; sign-off shorter in hold in every class, partition worst -6.9 ps at FF (SRAM inputs), top -30.0 ps; buffers on data nets of run 026 counted by type: 13,326 partition, 22,766 top"
030,both,flat,func,13.6,,4.7,,,,,"flat timing of the run 026 layouts on sign-off's netlists, parasitics and resolved top constraints in OpenSTA: func SS/TT/FF +13.6/+140.2/+211.8 setup, +24.8/+8.6/+4.7 hold; inside a partition flat equals alone; the first version failed top input hold by 10.2 ps from a partition reference register"
031,both,development,func,34.1,,7.7,,,8206.1,,"release 1.3 flow on both levels: partition 3,613 buffers added (run 026: 13,326), 8,206.1 um2, hold +7.67 ps FF and setup +34.13 ps SS on sign-off's extraction; top 21,456 added, 3,222.8 um2, epoch +13.1 ps setup SS and +4.9 ps hold FF"
032,both,signoff,all,7.5,,-4.7,,0,8174.9,,"make signoff of b131f76 on a clean clone: SIGNOFF PASS fcb_part (28; 8,174.9 um2, 3,571 cells added, setup +41.5 / hold +6.1 ps, 23.66 mW); fcb_top failed slack (epoch hold -4.7 ps FF) and electrical (ring_rst_n without buffer); own checks pass; flat fails only at epoch"
033,fcb_top,development,func,10.5,,6.8,,,,,"top flow after run 032 on its build: spine stages in regions, tap nets split by side, ports buffered again after setup repair, port ECO twice with an 18 ps setup goal; latest clock group 1,217.8 ps before the balance (run 032: 1,326.2); epoch +10.5 ps setup SS, +6.8 ps hold FF; 19,781 cells added"
034,both,signoff,all,,,,,,,,"make signoff of 1210cff on a clean clone, stopped when its machine shut down during the top's sign-off, after SIGNOFF PASS fcb_part; no reports kept"
035,both,signoff,all,10.5,,6.8,,0,8174.9,,"make signoff of e41aa0d on a clean clone: SIGNOFF PASS fcb_part (28, figures of run 032); fcb_top failed only clocks (16 registers of one local group at 84.8 ps of clock edge at TT, limit 60); top 3,094.4 um2, 19,781 cells added, 193.35 mW, drop 1.13%; own checks and flat timing pass"
036,both,signoff,all,5.5,,10.4,,0,8174.9,,"make signoff of bf6ef09 on a clean clone (88 min): SIGNOFF PASS fcb_part (28) and fcb_top (29); top 3,127.4 um2, 19,907 cells added, 193.85 mW, drop 1.13%; epoch +5.5 ps setup SS, +10.4 ps hold FF; own checks and flat timing pass; mean clk arrival 1.246 ns at SS, 14 ps under its window"
037,both,release,all,5.5,,10.4,,0,8174.9,,"make release on the build of run 036: SIGNOFF PASS fcb_part (29); the top's half ran again after run 036's top record rows were committed (dcfc432): SIGNOFF PASS fcb_top (30), goals and record passing, figures equal run 036"
038,both,handoff,all,5.5,,6.1,,,,,"make handoff HANDOFF_RUN=036 on the build of run 036 (45 s): views of both levels, pin, scan, flat and drop reports; committed tables changed only in their run number"
039,both,signoff,all,18.3,,8.1,,0,8174.9,,"make signoff of 54515e6 on a clean clone (138 min): SIGNOFF PASS fcb_part (28, layout of run 036) and fcb_top (29); top 3,293.9 um2, 22,451 cells added, 193.65 mW, drop 1.13%; epoch +18.3 ps setup SS, +8.1 ps hold FF; own checks with the floorplan checks of both final layouts and flat timing pass; mean clk arrival 1.256 ns at SS, 4 ps under its window"
040,both,release,all,18.3,,8.1,,0,8174.9,,"make release on the build of run 039 after its top record rows were committed (34b5634): SIGNOFF PASS fcb_part (29) and fcb_top (30), goals and record passing, figures equal run 039 (114 min, make ci beside it)"
041,both,handoff,all,18.3,,6.1,,,,,"make handoff HANDOFF_RUN=039 on the build of run 039 (63 s): sign-off's SPEF of each corner, Liberty views and constraints of each mode and corner written on them, every loaded driver annotated; pin, scan, flat and drop reports; make handoff-faults passes"
042,fcb_top,development,func,17.0,,4.8,,,3240.0,,"phase stages at the clk trunk's start on a copy of run 039's build: 3 stages 1,314.4 ps mean at SS, epoch +9.6 / +4.6 ps; 2 stages 1,301.5 / 995.5 / 809.3 ps, +12.0 / +2.3 ps; 1 stage 1,287.4 / 983.1 / 798.4 ps, +17.0 / +4.8 ps, 21,239 cells added; one stage committed (b780b78)"
043,both,signoff,all,17.0,,4.8,,0,8174.9,,"make signoff of b780b78 on a clean clone (166 min): SIGNOFF PASS fcb_part (28) and fcb_top (29); top 3,240.0 um2, 21,239 cells added, 194.28 mW; epoch +17.0 ps setup SS, +4.8 ps hold FF; own checks and flat timing pass; mean clk arrival 1.298 / 0.992 / 0.806 ns, make check-phase passes"
044,both,handoff,all,17.0,,4.8,,,,,"make handoff HANDOFF_RUN=043 on the build of run 043 (83 s) and make handoff-faults pass; tables changed only in their run number"
045,both,release,all,,,,,,,,"make release on the build of run 043: SIGNOFF PASS fcb_part (29); the top's half stopped in drc so that the session could land, not judged; make ci 14 of 14 beside it"
