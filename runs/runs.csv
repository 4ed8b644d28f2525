run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
trial-synth-c2,4dbbffc,dcn_slice,synthesis,,,,,,9518,43735,COLUMNS=2; 3252 flops; 53 clock gates
trial-synth-c1,4dbbffc,dcn_slice,synthesis,,,,,,8731,37122,COLUMNS=1 in a copy of the package; 2938 flops; 53 clock gates
trial-place-c2,4dbbffc,dcn_slice,detailed placement,+12.7,0,-8.1,,,9775,42195,COLUMNS=2; SS; scan flops in; 48% utilization; SLVT 27.6%
place-slice,d117e32,dcn_slice,detailed placement,+34.8,0,-8.5,,,8985,35800,COLUMNS=1; SS func; ideal clocks; scan flops and clock gates in; 48% utilization; SLVT 29.1%; hold at FF before repair
place-top,d117e32,dcn_top,detailed placement,+62.1,0,-1.4,,,80824,12063,SS func; slices as macros from placed views; worst path the pass-through output; SLVT 17.4%
slice-grid,35891e8,dcn_slice,detailed placement,+34.6,0,-8.7,,,8983,35785,M5 straps 0.312 um at 2.16 um; trial IR estimate VDD 0.46->0.27% VSS 0.45->0.29%
slice-cts-stock,35891e8,dcn_slice,clock tree,+4.5,0,+14.6,,,9498,,stock tree with SRAMs on the register tree; clock gates on a split tree; 5119 hold buffers
slice-cts-balanced,35891e8,dcn_slice,clock tree,+11.6,0,+9.5,,,9274,,one tree; branches delayed to the latest; SRAMs 60 ps ahead; chains reordered by leaf; 1842 hold buffers
slice-grt,35891e8,dcn_slice,global route,+0.2,0,+10.1,0,,9275,38480,SS and FF; 18 more hold buffers; M3 28.6% M5 8.0% M6 6.7%
top-early-branch,35891e8,dcn_top,clock tree,-297.7,,-408.4,,,,,pass-through from an own branch off the port; RSZ-0060 in hold repair; dropped
top-place,35891e8,dcn_top,detailed placement,+24.1,0,-21.3,,,80815,12035,slices moved onto the top's tracks; spine straps 2 um clear of the slices
top-cts,35891e8,dcn_top,clock tree,+4.5,0,+7.3,,,81137,,slices balanced from their Liberty latency; 95 branches 586 to 622 ps; 891 hold buffers
top-grt,35891e8,dcn_top,global route,+0.1,0,+9.5,0,,81171,,SS and FF; 215 more hold buffers; 14.4% of capacity used
slice-route-1,35891e8,dcn_slice,detailed route,,,,,3,,,converged to 3 markers (M3 and M4 spacing) by round 20 but kept routing to 64 rounds at 30 GB; stopped; rounds now capped at 20 with an ECO stage
top-route-1,35891e8,dcn_top,detailed route,,,,,,,,DRT-0073 no access point for bist_busy of every slice; slices moved onto the top's tracks
top-route-2,35891e8,dcn_top,detailed route,,,,,,,,DRT-0255 on 3 M6 pins of the mirrored south-east slice; also with the spine straps 2 um clear
top-route-3,35891e8,dcn_top,detailed route,,,,,42,,,second M6 track pattern through the south slices' pins; 5546 to 42 markers in 5 rounds; stopped with the machine out of memory
slice-route-2,3c055fd,dcn_slice,detailed route,,,,,3,,,rounds capped at 20; alone on 8 threads; 49 min; peak 32.6 GB; 3 markers (M3 spacing to VSS; M4 read data to each bank's SRAM pin)
slice-eco-1,3c055fd,dcn_slice,route repair,,,,,,,,found 1 of 3 marker nets (escaped bus names); stopped on DRT-1231 at an untouched scan-enable pin
slice-eco-3,72e0103,dcn_slice,route repair,,,,,3,,,3 marker nets and the blocked pin's net rerouted; the same 3 markers came back at the same places; 21 min
slice-final-1,72e0103,dcn_slice,final,+17.7,0,+5.1,,3,9275,,signoff SS func setup and FF hold on its own extraction; netlist not equivalent (chain reorder moved a shared buffer)
slice-signoff-1,72e0103,dcn_slice,sign-off,+17.7,0,+5.1,,3,,,DRC and LVS clean; equiv rtl gatesim fail on 7 lane 7 registers; power and ir not run; 3 routing markers
slice-equiv-bisect,72e0103,dcn_slice,equivalence,,,,,,,,placed database equivalent; clock tree and global route databases not
top-equiv-cts,72e0103,dcn_top,equivalence,,,,,,,,clock tree database differs on u_slice1/tile_data[29]; same cause
slice-equiv-fixed,697d5c2,dcn_slice,equivalence,,,,,,,,global route database after the fixed reorder is equivalent
slice-route-3,697d5c2,dcn_slice,detailed route,,,,,3,,,from the clock tree with the fixed reorder; the same 3 markers; 52 min beside the top's route
slice-eco-4,803b8c6,dcn_slice,route repair,,,,,3,,,"two starts, each stopped on DRT-1231 at an untouched pin; routed database kept"
slice-final-2,803b8c6,dcn_slice,final,+21.4,0,+3.7,,3,9275,38479,
slice-signoff-2,803b8c6,dcn_slice,sign-off,+21.4,0,+3.7,,3,9222,38479,21 checks pass; routing 3 markers; VSS IR 2.50% on one rail; 8 pins 3 ps over the FF slew limit; 38.65 mW
top-cts-2,697d5c2,dcn_top,clock tree,+1.8,0,+4.7,,,81132,,fixed reorder; slices balanced from the views of slice-final-1
top-grt-2,697d5c2,dcn_top,global route,+0.8,0,+10.1,0,,81159,,SS and FF
top-route-5,697d5c2,dcn_top,detailed route,,,,,2,,,33 min; peak 16.0 GB; 2 M5 spacing markers between clock or reset port wires and their neighbours at the north edge
top-eco-2,803b8c6,dcn_top,route repair,,,,,2,,,first start stopped on DRT-1231; the second start was stopped by hand to save time and the routed database kept as the fallback does
top-final-2,803b8c6,dcn_top,final,-2.2,-2.2,-13.4,,2,81159,,flow's own extraction with the slice views of slice-final-2; hold misses at FF
top-signoff-1,803b8c6,dcn_top,sign-off,-12.7,-20.2,-13.4,,,,15555,24 min; IR 5.26%; 39670 DRC markers at the north edge; 2 LVS shorts; 101 slew misses; function and equivalence pass; 182.0 mW
flat-timing-1,aa95248,both,flat timing,-68.0,-581.7,-64.4,,,,,func SS; hold -37.0 at FF; shift SS hold -38.6
slice-route-4,c41743c,dcn_slice,detailed route,,,,0,1,,,42 min; peak 19.6 GB; one M3 marker (net2153 against a VSS stack); none at the banks
slice-eco-5,c41743c,dcn_slice,route repair,,,,,0,,,first start
slice-final-3,c41743c,dcn_slice,final,3.9,0,6.8,,0,,38663,flow's own extraction
slice-signoff-3,c41743c,dcn_slice,sign-off,3.9,0,6.8,,0,,,24 passed; clock slew 91.9 ps at TT on one register on a trunk net; IR 0.21%; 39.02 mW
slice-eco-6,4277bcd,dcn_slice,route repair,,,,,0,,,one register moved off a clock trunk net; the repair's marker net rerouted
slice-final-4,4277bcd,dcn_slice,final,4.3,0,3.8,,0,,38663,flow's own extraction
slice-signoff-4,4277bcd,dcn_slice,sign-off,4.3,0,3.8,,0,,,SIGNOFF PASS (28 passed); IR 0.20% VDD 0.21% VSS; clock slew 37.2 ps; 39.02 mW
top-cts-3,7aa966e,dcn_top,clock tree,,,,,,,,balanced to the slice views of slice-final-3; superseded when the slice's views changed
top-cts-4,ef4f5f0,dcn_top,clock tree,0.3,0,7.0,,,,,slice latency 340.2 ps read from dcn_slice_slow.lib
top-grt-4,0d9a980,dcn_top,global route,0.7,0,8.5,0,,,,new mesh; M7 3.1% used
top-route-6,0d9a980,dcn_top,detailed route,,,,,3,,,1 h 10 min; peak 18.7 GB; 3 markers at the north edge
top-eco-3,4277bcd,dcn_top,route repair,,,,,3,,,first start DRT-1231; second stopped by hand after 22 min; routed database kept
top-final-3,4277bcd,dcn_top,final,5.0,0,-33.2,,3,,,flow extraction; hold misses between core_clk and axil_clk
top-signoff-2,4277bcd,dcn_top,sign-off,5.0,0,-33.1,,3,,10672,21 passed; IR 1.04% VDD 1.03% VSS; 97 input-leg slew misses; 7229 DRC markers on slice SRAM pins (tool); 1 LVS short; 183.7 mW
flat-timing-2,a48d64b,both,flat timing,4.3,0,-33.1,,,,,func SS; hold -17.2 at FF; worst hold the top's core_clk to axil_clk paths
top-hold-1,c49058b,dcn_top,hold repair,,,,,,,,50 buffers on 99 nets; the router crashed (checkConnectivity break) after extraction in the same session
top-hold-2,97785b0,dcn_top,hold repair,,,,,,,,50 buffers; the router stopped on DRT-1231 and the retry did not find the escaped instance name
top-hold-3,e221887,dcn_top,hold repair,,,,,,,,50 buffers; the retry found the blocked pin and rerouted u_reduce/_0668_; still routing at landing
top-hold-4,f414bdc,dcn_top,hold repair,,,5.0,,183,,,on top-eco-3; 18 hold buffers (50 cells); DRT-1231 retry worked; router stalled at 183 markers; not used
top-grt-5,f414bdc,dcn_top,global route,,,,0,,,,pass-through pins on M2 M4 M6 at twice the pitch with a spacing rule; M4 M6 not derated; legs on M2; input legs estimated up to 353.9 ps
top-grt-6,21a7b90,dcn_top,global route,,,,0,,,,pins on M4 M6 two tracks in three; M2 obstruction over the channel only; legs on M2 in the slices' edge strips; 34 pins over 0.32 ns estimated
top-grt-7,21a7b90,dcn_top,global route,+1.0,0,+7.3,0,,81212,,M2 obstruction into the slices' edge strips; M4 M6 derated 0.34; input legs estimated 192 to 280 ps
top-route-7,21a7b90,dcn_top,detailed route,,,,,,,,stopped by hand after 17 minutes to add the crossing hold margin
top-grt-8,c89230a,dcn_top,global route,+1.0,0,+4.5,0,,81236,,hold repaired with 70 ps between the clocks; 585 hold buffers; crossing hold +80.2 ps SS and +47.6 ps FF on the estimate
top-route-8,c89230a,dcn_top,detailed route,,,,,0,,,29 min of detailed route at 8 threads; peak 18.0 GB
top-eco-4,c89230a,dcn_top,route repair,,,,,0,,,no marker; routed again anyway (29 min) with one DRT-1231 retry
top-hold-5,c89230a,dcn_top,hold repair,,,,,0,,,-8.6 ps on the flow extraction; 24 hold buffers (34 cells) on 68 nets; 0 markers
top-final-4,c89230a,dcn_top,final,+17.9,0,+2.3,,0,81236,,flow extraction
top-signoff-3,c89230a,dcn_top,sign-off,14.5,0,5.2,,0,,10672,23 passed; 69 slew misses at SS (worst input leg 0.434 ns); clock slew 126.8 ps at TT on one leaf reaching 138.5 um; IR 1.04%; 183.4 mW; DRC tool row as before
top-channels-1,813d4d1,dcn_top,channel legs,,,,,0,,,326 track obstructions; legs and one split clock leaf routed again; new leaf buffer held off its row; final stopped on PSM-0069
top-channels-2,53f435c,dcn_top,channel legs,,,,,0,,,326 track obstructions; 514 legs and one split clock leaf routed again; 0 markers
top-final-5,53f435c,dcn_top,final,+18.4,0,+2.2,,0,,,flow extraction
top-signoff-4,53f435c,dcn_top,sign-off,,,,,,,,no input leg over the slew limit; 15 broadcast-net pins at SS (0.3455 ns); split clock leaf net open; port skew 60.2 ps; clock slew 116.8 ps at TT
top-channels-3,752b490,dcn_top,channel legs,,,,,0,,,legs alone; leaf split taken out; 326 obstructions; 0 markers
top-final-6,752b490,dcn_top,final,+18.3,0,+2.2,,0,,,flow extraction
top-signoff-5,752b490,dcn_top,sign-off,14.5,0,5.0,,0,,10672,SIGNOFF OPEN 26 passed; open drc (tool row) clocks (126.8 ps at TT) electrical (15 broadcast-net pins at SS 0.3455 ns); IR 1.04%; 183.3 mW; routing and LVS clean
flat-timing-3,752b490,both,flat timing,4.3,0,-4.9,,,,,func SS hold +9.2; func FF hold -4.9 on slice psum_data to u_reduce/psum; shift passes
top-closure-1,d872a99+modified,dcn_top,closure,,,,,0,,,first round only; 15 clock sinks moved; 42 drivers resized; 18 buffers in 9 nets; 49 hold buffers (5 on legs); 206 nets routed again
top-final-7,d872a99+modified,dcn_top,final,+11.0,0,-0.5,,0,,,flow extraction; hold -0.5 ps at SS on pt_in_data[57]; 12 legs and 3 slice pins over the slew limit
top-signoff-6,d872a99+modified,dcn_top,sign-off,9.1,0,2.1,,0,,10672,SIGNOFF FAIL 26 passed; clocks failed on its stale pending row only (clock slew 59.0 ps at TT); electrical 15 pins (12 legs and 3 slice pins); drc tool row
flat-timing-4,d872a99+modified,both,flat timing,1.4,0,-2.3,,,,,on top-signoff-6; slices' psum paths pass; hold -2.3 ps at SS and -2.0 ps at FF on pt_in_data[57]; 15 pins over the slew limit at SS
top-closure-2,d872a99+modified,dcn_top,closure,,,,,0,,,second round on top-closure-1; a hold buffer on the leg of pt_in_data[57] left pt_in_data[60] at -5.4 ps on the flow's extraction; superseded
top-closure-3,33d54e4,dcn_top,closure,,,,,0,,,first round with the legs left alone; 15 clock sinks moved; 42 resized; 18 buffers in 9 nets; 33 hold buffers; 184 nets routed again
top-closure-4,33d54e4,dcn_top,closure,,,,,0,,,second round; 12 resized; 5 hold buffers; 34 nets routed again
top-final-8,33d54e4,dcn_top,final,+13.1,0,+4.6,,0,,,flow extraction; only the 11 legs over the slew limit
top-signoff-7,33d54e4,dcn_top,sign-off,14.7,0,4.6,,0,,10672,SIGNOFF OPEN 27 passed; open drc (tool row) electrical (11 legs at SS 0.340 ns); clocks pass (59.0 ps at TT); IR 1.04%; 183.3 mW
flat-timing-5,33d54e4,both,flat timing,4.3,0,3.8,,,,,on top-signoff-7; setup and hold pass in both modes; fails on the 11 legs' slew at SS only
top-release-1,33d54e4,dcn_top,sign-off --release,14.7,0,4.6,,0,,10672,SIGNOFF FAIL 28 passed; failed drc (tool row) and electrical (11 legs) as the release bars fail open items
top-rebuild-1,5c381fe,dcn_top,synthesis to views,-18.8,-32.9,+4.1,,0,,,"top-only rebuild from synthesis in a fresh checkout with the committed scripts and the slice views of slice-final-4; global route setup +10.6 ps and hold +5.4 ps on the estimate with no slew miss; detailed route 0 markers; hold stage +5.2 ps; continued at 6 threads from the channel stage through both closure rounds and the views: flow extraction of the final database setup -18.8 ps (s_tile_tready) and -14.1 ps (s_wgt_tready) behind hold buffers of global route, hold +4.1 ps (runs/clean_run.rst)"
slice-final-5,70467c9,dcn_slice,final,,,,,0,,48613,"first clean make signoff, THREADS=12; route 0 markers, route repair passed the database on unchanged; an M2 wire of net22399 at y = 0.540 um moved the abstract's obstructions to 0.526 um from the south and north edges (runs/clean_run.rst)"
slice-signoff-5,70467c9,dcn_slice,sign-off,25.0,0,1.8,,0,,37117,"SIGNOFF PASS 27 passed (lock not applicable outside the working copy); hold +1.8 ps at FF; IR 0.166%; 41.96 mW; clock slew 44.0 ps; SLVT 25.5%"
top-final-9,70467c9,dcn_top,synthesis to global route,-430.3,-17174.1,-13.7,0,,,,"first clean make signoff; on the slice abstract of slice-final-5 the channel lost 1 um and 99 pass-through legs detoured: setup -481.0 ps before repair at u_passthrough/west_data; wire length 392,235 um; stopped before detailed route (runs/clean_run.rst)"
top-closure-5,4017bca,dcn_top,closure round,+10.5,0,+5.3,,0,,,"one round of the closure stage with hold buffers taken out of setup paths, on the final database of top-rebuild-1; 2 hold buffers out, 3 hold cells in, 0 router markers; flow extraction setup +10.5 ps, hold +5.3 ps; 12 legs over the slew limit at SS, worst input22/A 0.352 ns"
slice-final-6,4cd76f2,dcn_slice,final,,,,,0,,48614,"second clean make signoff, THREADS=12, from the clock tree database of slice-final-5 (stages and scripts unchanged); margin routing blockages; route 0 markers, route repair passed the database on unchanged; abstract obstructions from 1.057 um"
slice-signoff-6,4cd76f2,dcn_slice,sign-off,23.9,0,2.3,,0,,37117,"SIGNOFF PASS 27 passed (lock not applicable outside the working copy); hold +11.1 ps at SS and +2.3 ps at FF; IR 0.165%; 41.95 mW; clock slew 44.0 ps; own checks pass: scan shift, level figures (SLVT 25.5%), IR hot spots"
slice-release-1,4cd76f2,dcn_slice,sign-off --release,23.9,0,2.3,,0,,37117,"on slice-final-6 from the project's working copy: SIGNOFF PASS 29 passed, lock and record included"
top-final-10,4017bca,dcn_top,final,+5.5,0,+5.5,0,0,,19645,"second clean make signoff, THREADS=12, top from synthesis on the views of slice-final-6; stages to the channel stage at 4cd76f2, closure and after at 4017bca (the commit changes only the closure stage and a key it reads); global route setup +1.0 ps hold +7.5 ps; route 0 markers, repair skipped; hold stage 2 buffers; closure rounds 58 and 3 cells, 0 hold buffers out, 0 markers; flow extraction setup +5.5 ps hold +5.5 ps"
top-signoff-8,4017bca,dcn_top,sign-off,10.4,0,4.1,,0,,10672,"SIGNOFF OPEN 26 passed (lock not applicable outside the working copy); open drc (tool row, 6,472 M4.W.3 on slice SRAM pins) and electrical (7 legs at SS, worst input123/A 0.340 ns); clock slew 58.9 ps; hold +10.1 ps SS +4.1 ps FF; IR 1.116%; 196.1 mW; own checks pass: scan shift, four-state reset, level figures (SLVT 12.7%), IR hot spots, DRC markers on SRAM pins (6,472 of 6,472)"
flat-timing-6,4017bca,both,flat timing,12.3,0,-1.1,,,,,"on slice-signoff-6 and top-signoff-8; fails: 7 legs over the slew limit at SS, and hold -1.1 ps at FF on pt_in_data[181] to u_passthrough/west_data[181], whose budget flat timing counts from a register inside u_slice0 29 ps before the top's mean arrival; setup +12.3 ps SS"
top-release-2,4017bca,dcn_top,sign-off --release,10.4,0,4.1,,0,,10672,"on top-final-10 from the project's working copy: SIGNOFF FAIL 28 passed; failed drc (tool row) and electrical (7 legs), the two open items, as the release bars fail open items; lock and record pass"
flat-timing-7,5c66a93,both,flat timing,10.4,0,4.1,,,,,"on slice-signoff-6 and top-signoff-8 with the port budgets counted from the top's registers (reference u_reduce/acc_addr_line[4][6] at FF, as sign-off); fails only on the 7 legs over the slew limit at SS; shift SS hold +20.0, FF +7.8"
flat-timing-8,5c66a93,both,flat timing,12.3,0,-1.1,,,,,"FLAT_REFERENCE=all on the same layouts: the old reference inside u_slice0 gives flat-timing-6's figures again"
top-drc-retry-1,1e9a615,dcn_top,sign-off --only drc,,,,,6472,,,"the tool row tried again with signoff 1.6d on top-final-10: OPEN, 6,472 M4.W.3 markers on slice SRAM pins as before; the deck took black boxes' LEF pins only for the top's own SRAM types (fakeram7_256x32, fakeregfile_128x64)"
slice-final-7,abf3f75,dcn_slice,final,,,,,0,,48614,"release run: make signoff from a clean checkout at one commit, THREADS=12, 17:37 to 20:29 UTC; slice figures equal to slice-final-6"
slice-signoff-7,abf3f75,dcn_slice,sign-off,23.9,0,2.3,,0,,37117,"release run: SIGNOFF PASS 27 passed (lock not applicable outside the working copy); hold +11.1 SS; IR 0.165% VDD 0.112% VSS; 41.95 mW; clock slew 44.0 ps; every figure of report.json equal to slice-signoff-6 but the bench's run time; own checks pass"
top-final-11,abf3f75,dcn_top,final,+5.5,0,+5.5,0,0,,19645,"release run: 6_final.odb byte for byte that of top-final-10 (SHA-256 369f1f53); views with the rewritten clock tree paths"
top-signoff-9,abf3f75,dcn_top,sign-off,10.4,0,4.1,,0,,10672,"release run: SIGNOFF OPEN 26 passed; open drc (tool row, 6,472 M4.W.3) and electrical (7 legs at SS, worst input123/A 0.340 ns); every figure of report.json equal to top-signoff-8 but the bench's run time; own checks pass: scan shift (21 chains), four-state reset, level figures, IR hot spots, DRC markers on SRAM pins; hand-off manifest PASS"
flat-timing-9,abf3f75,both,flat timing,10.4,0,4.1,,,,,"release run, on slice-signoff-7 and top-signoff-9: fails only on the 7 legs over the slew limit at SS; hold +4.1 FF, shift SS +20.0 FF +7.8"
slice-release-2,1cb173f,dcn_slice,sign-off --release,23.9,0,2.3,,0,,37117,"release run's slice-final-7 from a working copy of 1cb173f (design and flow of abf3f75): SIGNOFF PASS 29 passed; lock and record pass"
top-release-3,1cb173f,dcn_top,sign-off --release,10.4,0,4.1,,0,,10672,"release run's top-final-11 from a working copy of 1cb173f (design and flow of abf3f75): SIGNOFF FAIL 28 passed; failed drc (tool row) and electrical (7 legs), the two open items, which the release bars fail; lock and record pass"
legs-1.0,20a37e0,dcn_top,legs,,,,,0,,,"legs stage on release 1.0's clock-tree database (top-final-11's 6_1_cts): 514 legs routed alone, 0 markers; worst input leg 345.6 ps at input207/A with BUFx2, 23 over 320 ps (sign-off read 340.0 ps and 7 on the routed top); BUFx3 299.4, BUFx4f 278.2"
outline-51,20a37e0,dcn_slice,global route,0.45,0,10.1,0,,9251,38195,"compact outline judgement at CORE_UTILIZATION 51 (slice 136.944 x 130.680 um), 6 and 3 threads; no overflow; congestion map doc/images/congestion_dcn_slice_outline-51.png"
outline-51,20a37e0,dcn_top,global route,1.0,0,-3.1,0,,,,"die 325 x 275, spine 48.92 um, 11.72 um left between the stages; slice views from outline-51's slice global route; no overflow; legs stage: worst input leg 313.8 ps at input97/A, none over 320 ps"
outline-54,20a37e0,dcn_slice,global route,0.40,0,10.1,0,,9300,38870,"compact outline judgement at CORE_UTILIZATION 54 (slice 129.600 x 130.680 um); no overflow; congestion map doc/images/congestion_dcn_slice_outline-54.png"
outline-54,20a37e0,dcn_top,global route,-0.2,-0.2,-2.2,0,,,,"die 325 x 275, spine 63.61 um, 26.73 um left between the stages; no overflow, spine 68% mean usage at the channels' latitude; legs stage: worst input leg 292.3 ps at input123/A, none over; clock pins at SS (placement estimate): slices 76 to 92 ps (BUFx2 ends their chains), registers up to 73 ps; chosen width"
outline-54-tree,20a37e0,dcn_top,clock tree,8.7,0,-0.9,,,,,"outline-54 placement with leaves of at most 12 registers within 25 um and BUFx8 on macro clock pins: worst register clock pin 54.0 ps at SS on the placement estimate, slices' pins under 40 ps; 1,061 hold buffers (1,287 in outline-54)"
outline-54-tree,20a37e0,dcn_slice,clock tree,10.9,0,7.2,,,,,"outline-54 slice with BUFx8 on the 5 SRAM clock pins: hold buffers 1,096 (2,114 in outline-54); bank 0 and 1 clock pins still 94 ps at SS on the estimate (their buffer stands outside the pin channel), registers up to 53 ps"
flat-timing-10,20a37e0,both,flat timing,10.4,0,4.1,,,,,"flat timing with the clock slew report on release 1.0's layouts (slice-signoff-7, top-signoff-9): register clock pins 70.6 ps at SS and 54.0 ps at FF (u_bist_ctrl/u_march_acc1/fail), slice SRAM clock pins 172.9 ps at SS and 108.8 ps at FF (u_slice0/u_bank0/u_ram/clk); otherwise as flat-timing-9"
slice-final-8,fd01c9d,dcn_slice,final,,,,0,0,,47898,"first make signoff of the compact outline in a fresh clone, 12 threads: slice at 54% routed with 0 markers; global route setup +0.02 ps, hold +9.8 ps; the run was stopped after the slice's sign-off, since the slice failed electrical"
slice-signoff-8,fd01c9d,dcn_slice,sign-off,16.6,0,5.2,,0,5621,37117,"SIGNOFF FAIL 26 passed; failed electrical: u_bank1/_127_/A2 at 0.3232 ns at SS (a BUFx2 driving the bank control net to all four banks, 292 ps at global route); setup +16.6 SS, hold +12.6 SS +5.2 FF, IR 0.172% VDD 0.132% VSS, 41.70 mW, clock slew 31.2 ps, skew 49.1 ps; own checks pass"
top-final-12,fd01c9d,dcn_top,global route,2.7,0,7.1,0,,,,"the same run's top on slice-final-8's views, stopped after global route: no overflow; clock tree setup +9.4, hold +7.1; 4 slice clock pins on BUFx8"
legs-compact-1,fd01c9d,dcn_top,legs,,,,,0,,,"legs stage on top-final-12's clock-tree database (compact outline with slice-final-8's views): 0 markers; worst input leg 289.7 ps at input203/A with BUFx2, none over 320 ps; BUFx3 247.5, BUFx4f 228.6"
slice-final-9,6143235,dcn_slice,final,,,,0,0,,47995,"second make signoff of the compact outline in a fresh clone, 12 threads, with a 15% slew margin: global route setup +0.77 ps, hold +9.8 ps; routed with 0 markers"
slice-signoff-9,6143235,dcn_slice,sign-off,19.0,0,5.2,,0,5634,37117,"SIGNOFF FAIL 26 passed; failed electrical: 8 pins of one bank select net (u_bank0/net16998, a BUFx10 to 63 AO21 gates) at up to 0.3444 ns at SS, 0.3425 TT, 0.3534 FF; setup +19.0 SS, hold +24.4 SS +5.2 FF, IR 0.173% VDD 0.132% VSS, 41.78 mW, clock slew 32.2 ps; own checks pass (scan shift, level figures, IR hot spots)"
slice-slew-1,40defe5,dcn_slice,slew repair,17.7,0,5.2,,0,,,"one round of flow/scripts/eco_slew.tcl on slice-final-9's route-repair database, 3 threads: 3 buffers in 2 nets and 1 hold buffer, 7 nets routed again with 0 markers; signoff --only electrical,slack: the select net's worst pin 0.3201 ns SS, 0.3213 TT, 0.3335 FF (4 pins over at FF); setup +17.7, hold +5.2"
slice-slew-2,8bb8e7a,dcn_slice,slew repair,,,,,,,,"a second round of flow/scripts/eco_slew.tcl on slice-slew-1's database and extraction: repair_design found the select net over its target (0.3335 ns at FF) and changed nothing, so the flow keeps one round"
top-final-13,6143235,dcn_top,final,,,,0,0,,18565,"second make signoff of the compact outline (slice-final-9's views): die 325 x 275 um; channel stage 514 legs routed again, 0 markers; closure rounds added 15 and 14 cells, moved 1 clock sink, resized nothing; layout picture doc/images/dcn_top_compact_final.png"
top-signoff-10,6143235,dcn_top,sign-off,12.7,0,-2.4,,0,2471,10672,"SIGNOFF FAIL 25 passed; failed slack (hold -2.4 ps at FF in func and shift, u_accumulator/entry_data[0][8] QN to u_reduce/m_line[1][61] SI, 1 endpoint) and levels (the slice failed); open drc (tool row, 5,649 M4.W.3); electrical passes: no pin over 0.32 ns, the legs included (worst pin 0.2857 ns at SS); setup +12.7 SS, hold +11.3 SS; clock slew 53.2 ps TT; IR 0.955% VDD 0.953% VSS; 194.95 mW; own checks pass: scan shift (21 chains), four-state reset, level figures (SLVT 13.7%), IR hot spots, DRC markers on SRAM pins; hand-off manifest PASS"
flat-timing-11,6143235,both,flat timing,12.7,0,-2.4,,,,,"on slice-signoff-9 and top-signoff-10: fails on the slices' select nets (32 pins, 8 a slice, first u_slice0/u_bank0/_137_/A1) and the hold miss at FF of top-signoff-10; no leg over the limit; register clock pins 61.0 ps at SS and 49.9 ps at FF (u_passthrough/west_data[252]), slice SRAM clock pins 99.3 ps at SS (172.9 in release 1.0)"
top-closure-diag-1,b429f8e,dcn_top,closure (diagnosis),,,-3.0,,,,,"the closure's hold repair alone on top-final-13's first-round database and extraction (6_7_closure_1), 8 threads: m_line[1][61] SI at -3.0 ps at FF before repair and +13.4 ps after it with no cell added on its path, the flop's QN load up from 7.5 to 13.0 fF: repair had timed that net on a wire load model after a move it gave up; repair's own end figure +5.0 ps"
top-closure-diag-2,b429f8e,dcn_top,closure (diagnosis),,,-3.0,,,,,"as top-closure-diag-1, then the extraction read again: the path back at -3.0 ps; a second repair added nothing and read +13.4 ps again"
top-closure-diag-3,372b634,dcn_top,closure (diagnosis),,,8.9,,,,,"the closure's new hold step on the same database: extraction read again after repair, one BUFx2_ASAP7_75t_R before m_line[1][61] SI, worst hold +5.0 ps with the new nets unrouted, the path +8.9 ps at FF; setup unchanged +17.0 ps"
top-sinks-1,372b634,dcn_top,closure (diagnosis),,,,,,,,"far clock sinks with balancing buffers as leaves, on top-final-13's channel database: 6 registers moved, 2 of them west_data[252] and [255] 62 um from their buffer; taking the nearest leaf in place gave up to +18.7 ps of arrival"
top-sinks-2,372b634,dcn_top,closure (diagnosis),,,,,,,,"as top-sinks-1 with the leaf nearest in arrival: 6 of 6 far sinks moved, arrival changes +4.6 ps at most, the two pass-through registers 32.6 and 32.9 um from their new leaf"
slice-slew-3,372b634,dcn_slice,slew repair,17.6,0,5.2,,0,,,"flow/scripts/eco_slew.tcl with the far-load split on slice-final-9's route-repair database, 8 threads: u_bank0/net16998 split, 8 of 63 loads onto a BUFx4f at (56.04, 36.35) um, 4 cells added, 7 nets routed again, 0 markers; signoff --only electrical,slack: electrical passes but for the pending row to remove, worst pin 0.2857 ns SS (u_bank0/_253_/A2), 0.2701 TT, 0.2790 FF; setup +17.6, hold +5.2"
top-closure-test-1,372b634,dcn_top,closure,,,,,0,,,"the closure stage of 372b634 on top-final-13's channel database, 3 threads: round 1 moved 6 far clock sinks, took 1 hold buffer out of a setup path, put 2 hold buffers before BIST endpoints that repair left (+1.0 and +2.2 ps), 17 cells added, 0 router markers; stopped on clkbalance_53_net9277 without wires, a balancing buffer whose one register had moved away"
top-sinks-3,b6d402d,dcn_top,closure (diagnosis),,,,,,,,"as top-sinks-2 with a leaf keeping its last register: 5 of 6 far sinks moved; u_bist_ctrl/slice_fail_seen[18] stays on clkbalance_53_net9277, 40.1 um from its buffer"
top-closure-test-2,b6d402d,dcn_top,closure and final,12.8,0,5.2,,0,,,"the closure stage of b6d402d and final on top-final-13's channel database, 3 threads: round 1 moved 5 far clock sinks and put 2 hold buffers before BIST endpoints, round 2 put 1 before u_reduce/m_line[1][61] SI (+1.2 ps after its sink moved), 17 and 16 cells added, 0 router markers; signoff --only slack,electrical: both pass, setup +12.8 ps, hold +5.2 ps; the GDS stage was not run (no slice GDS in the test folder)"
slice-final-10,b6d402d,dcn_slice,final,,,,0,0,,47999,"release 1.1's make signoff in a fresh clone of b6d402d, 12 threads, 07:32 to 10:55 UTC: the slew stage split u_bank0/net16998 (8 of 63 loads onto a BUFx4f), 4 cells added, 0 markers; routed with 0 markers"
slice-signoff-10,b6d402d,dcn_slice,sign-off,17.6,0,5.2,,0,5634,37117,"SIGNOFF PASS 27 passed; setup +17.6 SS, hold +22.9 SS +5.2 FF, worst slew 0.2857 ns SS (u_bank0/_253_/A2), clock slew 32.2 ps TT, IR 0.174% VDD 0.133% VSS, 41.78 mW, utilization 61.3%; own checks pass (level figures SLVT 26.1%, IR hot spots)"
top-final-14,b6d402d,dcn_top,final,,,,0,0,,18757,"the same run's top on slice-final-10's views: hold stage 8 cells; closure round 1 moved 4 far clock sinks and put 2 hold buffers before endpoints that repair left, round 2 added 1 cell and found no far sink; 0 router markers; layout picture doc/images/dcn_top_compact_final.png"
top-signoff-11,b6d402d,dcn_top,sign-off,15.0,0,4.9,,5727,2485,10672,"SIGNOFF OPEN 27 passed; open drc (tool row, 5,727 M4.W.3, all on slice SRAM pins); setup +15.0 SS, hold +9.7 SS +4.9 FF; no pin over 0.32 ns, worst input121/A 0.2814 ns SS, 0.236 TT, pt_out_data[195] 0.2224 FF; clock slew 36.4 ps TT; IR 0.955% VDD 0.953% VSS; 194.87 mW; own checks pass: scan shift (21 chains), four-state reset, level figures (SLVT 13.5%, channels 11.26 um, no cell inside), IR hot spots, DRC markers on SRAM pins (5,727 of 5,727)"
flat-timing-12,b6d402d,both,flat timing,15.0,0,4.9,,,,,"on slice-signoff-10 and top-signoff-11: FLAT TIMING PASS; func SS setup +15.0 hold +9.7, FF hold +4.9, shift FF hold +5.6, no pin over the slew limit; register clock pins 46.9 ps at SS and 31.6 ps at FF (u_load_dist/wgt_data[92]), slice SRAM clock pins 99.3 ps at SS and 86.5 ps at FF (not judged)"
slice-release-3,2e18f6b,dcn_slice,sign-off,17.6,0,5.2,,0,5634,37117,"signoff run --release from the working copy on release 1.1's build (slice-final-10): SIGNOFF PASS 29 passed (lock and record pass)"
top-release-4,918f140,dcn_top,sign-off,15.0,0,4.9,,5727,2485,10672,"signoff run --release -D outline=compact from the working copy on release 1.1's build (top-final-14): SIGNOFF FAIL 29 passed; failed drc, the tool row, which the release bars do not admit as pending; lock and record pass"
top-macro-clocks-1,0134375,dcn_top,clock slew (diagnosis),,,,,,,,"the flow's STA on top-final-14 and its extraction, SS and FF, 3 threads: the clock pins of the top's macros at 37.6 ps at most (u_acc0/u_ram/wclk), the four slices' core_clk pins 24.0 to 28.0 ps; the slices' own SRAM clock pins are inside the slice and read 99.3 ps at SS in flat-timing-12"
bench-abort-1,5dfb30b,dcn_top,bench,,,,,,,,"signoff run --only design,bench with the locked testbench on release 1.1's RTL, 6 threads: BENCH FAIL in test=resets, reset_abort_cleared at core edge parity 1: STATUS reads 0x40, expected 0x00 under mask 0x73 (ABORTED set again over the W1C)"
bench-abort-2,29e5fa2,dcn_top,bench,,,,,,,,"the same with the CSR mend (job_seen and bist_seen sample the busy levels only out of engine reset): bench 10 of 10 passed; make bench mutants at 3 threads: slice and top bench, coverage and mutants pass"
slice-final-11,24f1c3e,dcn_slice,final,,,,0,0,,47999,"release 1.2's make signoff in a fresh clone of 24f1c3e, 12 threads, from 17:36 UTC: the slice's RTL, constraints and scripts as release 1.1's; slew stage split u_bank0/net16998 as before; 0 markers; every figure as slice-final-10"
slice-signoff-11,24f1c3e,dcn_slice,sign-off,17.6,0,5.2,,0,5634,37117,"SIGNOFF PASS 27 passed; bench, gatesim, mutants (90%/95%) and power read the new testbench; setup +17.6 SS, hold +22.9 SS +5.2 FF, worst slew 0.2857 ns SS, clock slew 32.2 ps TT, IR 0.174% VDD 0.133% VSS, 41.78 mW, all as slice-signoff-10; own checks pass (scan shift 4 chains, level figures SLVT 26.1%, IR hot spots)"
top-final-15,24f1c3e,dcn_top,channels (stopped),5.1,0,9.2,0,179,,,"the same run's top on slice-final-11's views: global route setup +5.06 hold +9.20 ps on the estimate; detailed route 0 markers; hold stage put in 38 buffers (worst -14.7 ps at u_passthrough/west_data[80]) and left 180 router markers, so it passed the routed database on unrepaired; channel stage stopped on 179 markers (metal spacing between rails and the pin vias of clock nets with the double-spacing rule), and with it make signoff"
top-eco-probe-1,24f1c3e,dcn_top,route (diagnosis),,,,,176,,,"an ECO session on top-final-15's route-repair database that changes nothing (fill out, incremental global route, detailed route, one round), 4 threads: 176 markers, metal spacing on M1 and M2 between rails and clock nets' pin vias"
top-eco-probe-2,24f1c3e,dcn_top,route (diagnosis),,,,,0,,,"the same with the non-default rule taken off its 79 nets, 4 threads: 0 markers through 80% of the first round, where it was stopped"
top-final-16,e2928f2,dcn_top,final,,,,0,0,,18916,"top-final-15's route-repair database through the hold, channel, closure, final, GDS and view stages of e2928f2 (clock nets' rule cleared in ECO routes), 12 threads: hold stage 38 buffers, 0 markers; channel stage 514 legs, 0 markers; closure round 1 moved 7 of 8 far clock sinks and put 5 hold buffers before endpoints that repair left (83 cells added), round 2 added 3 cells; 0 router markers; layout picture doc/images/dcn_top_compact_final.png"
top-signoff-12,e2928f2,dcn_top,sign-off,10.6,0,5.5,,5389,2502,10636,"SIGNOFF OPEN 27 passed; open drc:rule/M4.W.3 (tool row, 5,389 markers in 185 of 924 windows, all on slice SRAM pins); setup +10.6 SS (u_csr/start_pulse to s_tile_tready), hold +6.7 SS +5.5 FF; no pin over 0.32 ns, worst input24/A 0.2812 ns SS; clock slew 40.8 ps TT; IR 1.004% VDD 0.956% VSS; 197.88 mW; mutants 90%/85%; own checks: scan shift (21 chains), four-state reset, level figures (SLVT 13.0%, channels 11.26 um, no cell inside), IR hot spots pass; drc_memory_pins.py of e2928f2 failed on the 296,848 markers of the 18 rules that sign-off does not judge, and f66d005's passes (5,389 of 5,389 on SRAM pins)"
flat-timing-13,e2928f2,both,flat timing,10.6,0,5.2,,,,,"on slice-signoff-11 and top-signoff-12: FLAT TIMING PASS; func SS setup +10.6 hold +6.7, FF hold +5.2, shift FF hold +5.7, no pin over the slew limit; register clock pins 51.9 ps at SS and 35.8 ps at FF (u_bist_ctrl/u_march_acc1/check_value), slice SRAM clock pins 99.3 ps SS and 86.5 ps FF (not judged); between the clocks, func SS: axil_clk to core_clk setup +10.6 hold +194.8, core_clk to axil_clk setup +508.4 hold +24.6; func FF: +291.1, +66.6, +690.5, +37.1 ps"
slice-release-4,e2928f2,dcn_slice,sign-off,17.6,0,5.2,,0,5634,37117,"signoff run --release from the working copy on release 1.2's build (slice-final-11): SIGNOFF PASS 29 passed (lock and record pass)"
top-release-5,f66d005,dcn_top,sign-off,10.6,0,5.5,,5389,2502,10636,"signoff run --release -D outline=compact from the working copy on release 1.2's build (top-final-16): SIGNOFF FAIL 29 passed; failed drc, the M4.W.3 tool row, which the release bars do not admit as pending; lock and record pass"
