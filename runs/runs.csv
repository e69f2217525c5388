run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
r01a,2026-12-25,a429e1f with uncommitted slice RTL,synthesis,-267.0,-38501.1,,,,13990.6,27966
r01b,2026-12-25,8bf9d48 with uncommitted slice RTL,synthesis,-95.6,-51737.6,,,,13992.3,28069
r02,2026-12-25,8bf9d48,detailed placement,26.6,0.0,9.8,,,,32020
r03,2026-12-25,36b3b89,detailed placement,21.5,0.0,20.0,,,15114.6,32255
t01,2026-12-25,b526309 with uncommitted top flow,detailed placement,-181.3,-23722.8,16.7,638475,,6632.6,41652
t02,2026-12-25,b526309 with uncommitted top flow,detailed placement,-172.7,-22442.8,17.5,102697,,6270.5,
t03,2026-12-25,0d2d052 with uncommitted top flow,detailed placement,-661.6,-329017.2,3.3,,,7201.2,
t04,2026-12-25,0d2d052 with uncommitted top flow,detailed placement,-53.4,-3290.3,15.3,,,6668.6,39682
t05,2026-12-25,0d2d052 with uncommitted top flow,detailed placement,-391.8,-17778.8,16.8,,,7268.6,
t06,2026-12-25,0d2d052 with uncommitted top flow,detailed placement,-326.4,-10058.6,9.3,119563,,6420.4,34814
t07,2026-12-25,a7cfe95 with uncommitted top flow,detailed placement,-375.0,-7293.6,21.1,81392,,6987.5,34127
t08a,2026-12-25,454ce2d with the slice views of build/wtp_slice/views,detailed placement,-292.8,-5123.1,17.2,,,6346.3,33973
t08b,2026-12-25,454ce2d with the flow and constraints of 7eedd6c,detailed placement,-68.5,-1424.1,16.4,,,6333.4,33945
t08,2026-12-25,7eedd6c,detailed placement,-0.5,-0.5,19.4,2695,,6488.4,34585
r05,2026-12-25,841a14d with uncommitted slice flow,clock tree,26.5,0.0,15.0,,,,35253
r06a,2026-12-25,841a14d with uncommitted slice flow,detailed route,42.7,0.0,10.9,0,27,,36061
r06b,2026-12-25,4fa6f34 with uncommitted slice flow,detailed route,20.3,0.0,12.3,0,0,,31800
r07,2026-12-25,f7c8071,sign-off,43.7,0.0,9.9,0,0,14846.3,31424
t09a,2026-12-25,452c5b4 with uncommitted top flow,global route,-663.9,-105035.1,-107.8,57107,,8136.1,47470
t09b,2026-12-25,452c5b4 with uncommitted top flow,global route,-300.5,-201606.1,-93.0,9518,,7594.9,43282
r07b,2026-12-25,bf388ea,sign-off,43.7,0.0,9.9,0,0,14846.3,31424
t10a,2026-12-25,d029d01 with uncommitted top flow,global route,-174.2,-24271.3,-123.0,12293,,7849.8,46548
t10b,2026-12-25,d029d01 with uncommitted top flow,global route,-96.5,-9528.9,-95.3,11084,,7879.7,46877
t11,2026-12-25,49d5c6e,detailed placement,-87.6,-1403.7,16.4,,,,43144
t12a,2026-12-25,365c1fa,detailed placement,-13.5,-42.1,17.0,,,6573.6,34963
t12b,2026-12-25,365c1fa,global route,-214.7,-31522.6,1.3,22329,,7946.3,47364
t12c,2026-12-25,365c1fa,detailed route,,,,,4629,,47364
t12,2026-12-25,365c1fa,sign-off,-131.1,,-35.1,,977,,47364
t14a,2026-12-25,741c809 less the column channels,detailed placement,63.3,0.0,19.7,,,6724.3,35555
t14b,2026-12-25,741c809 less the column channels,global route,-119.6,-4665.7,3.0,14958,,7913.7,47238
t15a,2026-12-25,741c809,detailed placement,48.1,0.0,15.2,,,6805.7,30415
t15b,2026-12-25,741c809,global route,-86.0,-13299.4,14.2,7936,,7659.6,45055
t15c,2026-12-25,741c809,detailed route,-62.6,-1153.1,-10.9,,12,7659.6,45055
t16a,2026-12-25,741c809 with 5 um clk windows,detailed placement,49.3,0.0,14.9,,,6783.0,30444
t16b,2026-12-25,741c809 with 5 um clk windows,global route,-164.6,-28315.8,15.0,8062,,7676.5,44786
t17a,2026-12-25,741c809 with the row channel closed,detailed placement,-870.8,-588523.7,18.6,,,7056.3,32061
t18b,2026-12-25,6acbc8b,global route,-136.1,-22992.7,1.3,7656,,,44182
t18c,2026-12-25,6acbc8b,detailed route,-53.3,-3642.6,-8.8,,13,,44182
t19b,2026-12-25,6acbc8b with the west band,global route,-109.3,-18038.7,12.9,8182,,,44215
t19c,2026-12-25,6acbc8b with the west band,detailed route,-24.6,-359.4,6.1,,579,,44215
t21b,2026-12-25,dd11825,global route,-120.5,-29398.4,3.0,5827,,,46271
t21c,2026-12-25,dd11825,detailed route,-56.0,-2515.7,10.3,,12,,46271
t22c,2026-12-25,dd11825 with crossing nets kept whole,detailed route,-105.0,-3738.1,-69.9,,,,47009
t24c,2026-12-25,dd11825 with crossing nets kept whole on M6 and M7,detailed route,-211.4,-5701.8,-6.3,,384,,48236
t26c,2026-12-25,dd11825 with the slice's clk on its north edge and no windows,detailed route,-38.9,-179.2,-16.5,,599,,49241
t21,2026-12-25,dd11825,sign-off,-76.3,-3338,4.3,,3,,46271
s11,2026-12-25,1f4d44a,sign-off,18.5,0,12.5,,0,,31671
t28,2026-12-25,1f4d44a with the M8 and M9 mesh and centred bumps,detailed route,-88.0,-7721.3,-1.0,,3738,,51167
t29,2026-12-25,f02c92f grid on the slice of 1f4d44a,detailed route,-43.6,-321.1,-51.9,,3,,47715
t30,2026-12-25,1f4d44a with the M8 and M9 mesh and centred bumps and unsplit slice supply pins,detailed route,-67.8,-1090.1,-5.3,,0,,45845
s13,2026-12-25,1f4d44a with in_* least delay 40 ps and in_valid and in_sop at 675 ps,sign-off (stopped after slack),-5.5,-5.5,,,0,,31154
t31,2026-12-25,1f4d44a grid of bc46bd3 on the slice of s13,detailed route,-25.2,-187.7,-50.3,,0,,51797
t32,2026-12-25,bc46bd3,detailed route,-68.5,-2240.7,3.8,,0,,46542
t33,2026-12-25,bc46bd3 with split slice supply pins,global route (stopped in detailed route),-327.7,,2.3,,23305,,52826
t34,2026-12-25,trial-eco-hold (bc46bd3 with a hold repair on the routed top) on the slice of s14,sign-off (slack electrical routing lvs),-47.0,-2788,12.8,,9,,50414
s14,2026-12-25,trial-eco-hold (in_* least delay 40 ps and in_valid and in_sop at 660 ps),sign-off (slack electrical routing placement),20.6,0,10.9,,0,,31496
t32,2026-12-25,bc46bd3,sign-off (killed after 22 checks),-72.1,-1375,-8.2,,39,,46536
s14,2026-12-26,8388b48 (s14 layout),sign-off with --record,20.6,0,10.9,,0,,31496
t35,2026-12-26,ced54dd,final (flow),-1.6,-1.6,11.8,,42,,48174
t36,2026-12-26,ced54dd with the abstract of s14,final (flow),-3.0,-5.5,10.1,,0,,48269
t36,2026-12-26,ced54dd with the abstract of s14,sign-off (slack electrical),-35.8,-177.5,14.5,,,,48269
t37,2026-12-26,8388b48,final (flow),-1.4,-1.4,11.7,,0,,48186
t39,2026-12-26,8388b48 with the scan enable freed for slew repair,final (flow),-1.4,-1.4,11.6,,0,,48188
t40,2026-12-26,t39 with clock drivers upsized in three rounds,final (flow),-3.5,-7.2,4.6,,0,,48571
t43,2026-12-26,3dc1ff6 (OpenROAD extraction) with three rounds of clock driver upsizing,final (flow),-49.5,-1663.8,7.3,,0,,48573
t44,2026-12-26,3dc1ff6 without clock driver upsizing,final (flow),-9.8,-31.4,9.7,,0,,48430
t44,2026-12-26,3dc1ff6 without clock driver upsizing,sign-off (slack electrical),-10.2,,14.3,,,,48430
t45,2026-12-26,t43 with plain hold buffers only,final (flow),-32.3,-742.5,7.6,,0,,48743
t46,2026-12-26,t43 with a 40 ps tree slew target,detailed route (stopped),-99.3,,-50.8,,,,
t47,2026-12-26,t46 with the tree builder's clustering options,global route (stopped),-217.3,-94565.9,,,,,
t48,2026-12-26,t44 with one round of clock driver upsizing,final (flow),-46.2,-1501.2,9.3,,0,,48439
t49,2026-12-26,t44 with HB1xp67 alone for hold,final (flow),-9.9,-31.1,9.7,,0,,48649
t50,2026-12-26,t44 with plain hold buffers only,final (flow),-9.8,-17.9,9.7,,0,,48628
t52,2026-12-26,t44 with setup repair before the lock,final (flow),-4.5,-11.6,9.8,,0,,48431
t53,2026-12-26,1a41e86,final (flow),15.4,0.0,5.5,,0,,46977
t54,2026-12-26,t53 at a hold margin of 0,final (flow),15.6,0.0,0.3,,0,,46949
t55,2026-12-26,t53 with one round of clock driver upsizing,final (flow),-10.8,-10.8,0.4,,0,,46958
t56,2026-12-26,t53 with three rounds of clock driver upsizing,final (flow),-7.0,-7.0,2.7,,0,,46950
t58,2026-12-26,t53 with one round of clock driver upsizing on the global routes,final (flow),-441.9,,-123.6,,0,,
t53,2026-12-26,1a41e86 (slice s14),sign-off with --record,15.3,0,10.8,,31,,46971
t63,2026-12-26,854097b with cut obstructions of every net (s20) and the clipped M7 strap taken out in the grid,final (flow),-0.7,-0.7,5.2,,11,,46279
t64,2026-12-26,854097b with cut obstructions of every net (s20),final (flow),14.3,0,5.3,,10,,46968
t65,2026-12-26,t64 with the clipped M7 strap taken out before the detailed route,final (flow),14.3,0,5.3,,10,,46968
t66,2026-12-26,376555b (slice s14 with abstract s21),final (flow),15.6,0,5.7,,0,,46966
t67,2026-12-26,t66 with clock drivers over 54 ps in SLVT,final (flow),11.8,0,5.5,,0,,46946
t68,2026-12-26,t67 with 5 clock drivers to BUFx24,final (flow),-9.0,,9.5,,0,,
t69,2026-12-26,t67 with 8 clock nets at double width,final (flow),-8.7,,9.4,,0,,
t70,2026-12-26,repair stage of the commit that keeps t67's change,final (flow),11.8,0,5.5,,0,,46946
t71,2026-12-26,t66 with west and east pin cuts drawn as pin shapes (s22),final (flow),-20.8,,2.4,,0,,
t72,2026-12-26,t70 with M5 blocked over the slices' west and east pins before the detailed route,final (flow),11.9,0,5.2,,0,,46933
s23,2026-12-26,3ea1105 (s14's routed slice with clkbuf_4_6__f_clk in SLVT),final (flow),17.8,0,10.1,,0,,31496
s23,2026-12-26,3ea1105,sign-off (whole run without --record),21.5,0,10.3,,0,,31496
t73,2026-12-26,flow of 8be52ec on s23,final (flow; the repair stage read +5.6 ps against another reference),-9.5,-9.5,10.6,,0,,49327
t74,2026-12-26,t73 with the constraints read after the extracted wires in the repair and final stages,final (flow),15.7,0,5.3,,0,,49328
t75,2026-12-26,t74 with the leaf clock drivers over 58 ps sized up,final (flow),15.7,0,5.3,,0,,49328
t75,2026-12-26,0108530 (t75 layout),sign-off (slack electrical),15.8,0,5.1,,,,49328
t76,2026-12-26,t75 with the repair stage's setup margin at 40 ps,final (flow),15.7,0,5.3,,0,,49328
t77,2026-12-26,0108530 (t75 rebuilt from the committed stage; same final DEF),final (flow),15.7,0,5.3,,0,,49328
t78,2026-12-26,trial: flow of 9b6b26e with a 25 ps flow margin on the core inputs (not committed),final (flow; against the margin),-29.0,,5.2,,0,,52178
t79,2026-12-26,t77 with hold buffers given back on input paths (setup target 45 ps; hold margin 40 ps),final (flow),15.7,0,5.3,,0,,49283
t79,2026-12-26,t79 layout,flat timing check (SS func),-8.0,,27.7,,,,49283
t80,2026-12-26,t77 with hold buffers given back on input paths (setup target 45 ps; hold margin 30 ps),final (flow),15.7,0,5.3,,0,,49148
t80,2026-12-26,t80 layout,flat timing check (SS func),-3.6,,27.7,,,,49148
t81,2026-12-26,fc92a01 (give-back off) on t77's routed top; same final DEF as t77,final (flow),15.7,0,5.3,,0,,49328
t74,2026-12-26,t74 layout,flat timing check (SS and FF; fast shift and mbist not finished),-8.1,,10.6,,,,49328
s23,2026-12-26,9b6b26e (s23 layout rebuilt byte for byte by the release 1.1 run),sign-off with --record,21.5,0,10.3,,0,,31496
t75,2026-12-26,9b6b26e (t75 layout rebuilt byte for byte by the release 1.1 run),sign-off with --record,15.8,0,5.1,,0,,49328
t75,2026-12-26,9b6b26e (release 1.1 run),flat timing check (SS and FF),-8.1,,10.6,,,,49328
s30,2026-12-26,4718e7a and d77d4dc (slice tree of strong SLVT buffers with gate copies),sign-off --only slack and electrical,40.2,0,12.1,,,,29750
t94,2026-12-26,f690b58 (top clock trunk) on s30,flat timing check (SS and FF in func),18.1,,7.6,,,,39673
t97,2026-12-26,01df775 on s30,final (flow),13.7,0,6.9,,0,,40341
t97,2026-12-26,01df775 on s30,flat timing check (every mode at SS and FF),-0.5,,6.9,,,,40341
t99,2026-12-26,01df775 with the slices' mean taken three quarters of the way to the latest register (not kept),flat timing check (SS func),-7.8,,,,,,40817
s30,2026-12-26,d77d4dc (scratch checkout),whole sign-off without --record: 27 pass; record fails on cell area,40.2,0,12.1,,0,4593.9,29750
t94,2026-12-26,f690b58 on s30 (scratch checkout of d77d4dc),whole sign-off without --record: 27 pass; levels and record fail,18.2,0,5.3,,0,7263.5,39673
t94,2026-12-26,f690b58 on s30,flat timing check (every mode at SS and FF),18.1,,7.6,,,,39673
s31,2026-12-27,repaired RTL on the flows of 345e689 (pins placed by the cells; 554 of 686 moved),final (flow),44.4,0,10.9,,0,,29621
s32,2026-12-27,3485fba (repaired RTL; pins at s30's positions),final (flow),24.7,0,12.1,,0,4631.1,30228
s32,2026-12-27,886083d (scratch out folder; slice sign-off of the final layout),whole sign-off without --record: 27 pass; mutants and record fail before the new bench runs,17.5,0,12.1,,0,4631.1,30228
s32,2026-12-27,886083d,whole sign-off with --record: SIGNOFF PASS (28 checks),17.5,0,12.1,,0,4631.1,30228
t101,2026-12-27,repaired RTL with a separate port flop on s31,global route,-669.4,,,,,,
t103,2026-12-27,t101 with the reset chain fixed in the south strip (not kept),routed,-455.2,,,,,,
t104,2026-12-27,port-closing synchronizer RTL on s31,global route,-1063.5,,,,,,
t105,2026-12-27,port-closing synchronizer RTL on s30 rebuilt,global route,-46.4,,,,,,
t106,2026-12-27,port-closing synchronizer RTL on s32,global route,-568.2,,,,,,
t107,2026-12-27,b475808 (only the balance's buffers legalized) on s32,final (flow),-74.0,,4.8,,0,,
t108,2026-12-27,b0a4c6a (balance near the slices' median) on s32,final (flow),-14.8,-876.7,2.9,,0,,42869
t108,2026-12-27,b0a4c6a on s32,sign-off --only slack (func at SS; stopped after every mode and corner had reported),-14.0,,,,,,42869
t109,2026-12-27,f813788 (bumps on one 50 um array; M7 straps over the slices' pin middles; M6 along the north edge) on s32,final (flow),-15.1,,5.2,,0,,42098
t110,2026-12-27,f813788 with the M6 north straps left out (not kept),final (flow),-18.2,,6.6,,0,,
t109,2026-12-27,c15a4ba layout,flat timing check (every mode at SS and FF),-27.2,,12.4,,,,42098
t109,2026-12-27,f813788 flows; configuration before c15a4ba,"whole sign-off with --record: SIGNOFF FAIL (25 pass; slack, electrical, clocks and crossings fail)",-15.8,,5.5,,0,7528.1,42098
s33,2026-12-27,5e6c278 (no DC clock gates),final (flow),37.8,0,12.1,,0,4696.6,30711
s33,2026-12-27,5e6c278,whole sign-off with --record: SIGNOFF PASS (28 checks; superseded by s34),37.0,0,11.5,,0,4696.6,30711
s34,2026-12-27,8cb5bde (out_ready at 300 ps),final (flow),26.2,0,11.9,,0,,30020
t111,2026-12-27,8bb01e2's clock and slew mends without the routed slice delays on s33,final (flow),-17.4,-340.2,4.9,,0,,
t111e,2026-12-27,t111's routes with the routed slice delays (trial),final (flow),-0.7,,5.1,,0,,
t112,2026-12-27,t111's flows on s34,final (flow),8.4,0,10.6,,0,,44601
t113,2026-12-27,t112 with far leaf loads split as well (not kept),global route,-797.3,,14.2,,,,
t112e,2026-12-27,t112's routes with the last clock rounds ahead of the routed repair (trial),routed repair,-17.0,,5.2,,,,
t112e,2026-12-27,t112's routes with the last clock rounds after the routed repair and a last hold repair (trial),routed repair,17.8,0,5.8,,,,
t114,2026-12-27,c2dc9c1 on s34 (build folder begun empty),final (flow),7.7,0,10.6,,0,,44604
s34,2026-12-27,c2dc9c1,whole sign-off with --record: SIGNOFF PASS (28 checks),38.9,0,12.5,,0,4627.0,30020
t114,2026-12-27,c2dc9c1,flat timing check (every mode at SS and FF),-5.0,,13.1,,,,44604
t115,2026-12-27,6929663 with the balance's tap delay buffers held beside their tap at the clock tree stage (uncommitted trial; not kept),final (flow),8.5,,6.3,,32,,45171
t116,2026-12-27,2877e69 on s34 (clean clone; t114's routed repair with the lockup stage after it),final (flow),7.7,0,10.6,,0,,44604
t116,2026-12-27,2877e69 (clean clone),flat timing check (every mode at SS and FF),-6.7,,13.1,,,,44604
s34,2026-12-27,2877e69 (clean clone),whole sign-off with --record: SIGNOFF PASS (27 checks; lock not applicable in the clone),38.9,0,12.5,,0,4627.0,30020
s34,2026-12-27,2877e69 (clean clone),whole sign-off with --release: SIGNOFF PASS (28 checks),38.9,0,12.5,,0,4627.0,30020
t116,2026-12-27,2877e69 (clean clone),whole sign-off with --record: SIGNOFF PASS (28 checks),7.2,0,11.0,,0,7738.7,44604
t116,2026-12-27,2877e69 (clean clone),whole sign-off with --release: SIGNOFF PASS (29 checks),7.2,0,11.0,,0,7738.7,44604
