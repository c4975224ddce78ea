run,date,stage,iq_depth,cells,wns_ps,tns_ns,worst_hold_ps,overflow,drc,std_cell_area_um2,utilization_pct
synth-trial-iq32,2026-12-23,synthesis,32,73741,-223.7,-120.4,-,-,-,10349.2,-
synth-trial-iq40,2026-12-23,synthesis,40,89028,-344.1,-801.0,-,-,-,12298.4,-
synth-trial-iq48,2026-12-23,synthesis,48,100776,-458.1,-776.8,-,-,-,14203.8,-
synth-iq40,2026-12-23,synthesis,40,87123,-258.7,-,-,-,-,12151.9,-
place-165,2026-12-23,detail_place,40,101670,-188.1,-35.8,-8.1,0.0988,-,14391.2,77.7
place-215,2026-12-23,detail_place,40,102786,-326.7,-856.5,-6.5,0.0989,-,14512.3,42.0
synth-iq32-b,2026-12-23,synthesis,32,71117,-105.9,-36.6,-,-,-,9911.5,-
place-193,2026-12-23,detail_place,32,79254,-162.2,-18.4,-7.5,0.0996,-,11481.7,42.6
place-193-repair,2026-12-23,detail_place,32,79839,41.2,0.0,-7.5,0.0996,-,11704.7,43.4
synth-iq32-d,2026-12-23,synthesis,32,70837,-426.0,-467.2,-,-,-,9888.9,-
place-194-raw,2026-12-23,detail_place,32,79039,-207.5,-91.0,-8.4,0.0995,-,11458.4,41.8
place-194,2026-12-23,detail_place,32,78979,40.6,0.0,-8.4,0.0995,-,11507.6,42.0
ci-a52f722,2026-12-23,detail_place,32,78979,40.6,0.0,-8.4,0.0995,-,11507.6,42.0
route-194,2026-12-23,final,32,85268,35.4,0.0,10.9,-,0,12162.0,44.4
signoff-194,2026-12-23,signoff,32,85268,46.0,0.0,10.6,-,0,12162.0,44.4
route-194-rtl2,2026-12-23,final,32,86222,18.4,0.0,10.9,-,0,12321.6,45.0
route-192,2026-12-23,final,32,85512,36.2,0.0,10.7,-,0,12341.3,46.2
route-192p,2026-12-23,final,32,85478,22.3,0.0,10.7,-,0,12254.7,45.9
route-192g,2026-12-23,final,32,87611,35.2,0.0,10.2,-,0,12535.1,46.9
signoff-192g,2026-12-23,signoff,32,87611,67.8,0.0,9.5,-,0,12535.1,46.9
signoff-192r,2026-12-23,signoff,32,87611,67.8,0.0,9.5,-,0,12535.1,46.9
route-192n,2026-12-23,final,32,87904,28.3,0.0,10.2,-,0,12516.2,46.9
signoff-192n,2026-12-23,signoff,32,87904,52.9,0.0,9.6,-,0,12516.2,46.9
eco-1,2026-12-23,eco final (updated kit),32,87904,18.6,0.0,10.5,-,0,12516.2,46.9
eco-so-1,2026-12-24,signoff (updated kit),32,87904,40.3,0.0,9.9,-,0,12516.2,46.9
rel-rri,2026-12-24,signoff --release,32,87904,52.9,0.0,9.6,-,0,12516.2,46.9
rel-rri-eco,2026-12-24,signoff --release (updated kit),32,87904,40.3,0.0,9.9,-,0,12516.2,46.9
route-192s,2026-12-24,final,32,85201,20.5,0.0,10.0,-,0,12268.5,45.9
eco-2a,2026-12-24,eco swap (stopped),32,85201,-6.8,-0.007,10.2,-,-,12268.5,45.9
eco-2b,2026-12-24,eco final (updated kit),32,86079,2.0,0.0,10.6,-,0,12343.2,46.2
eco-2,2026-12-24,eco final (updated kit),32,85502,-2.2,-0.002,4.5,-,0,12300.2,46.1
signoff-192s,2026-12-24,signoff,32,85201,40.6,0.0,8.5,-,0,12268.5,45.9
rel-rri-1.1,2026-12-24,signoff --release,32,85201,40.6,0.0,8.5,-,0,12268.5,45.9
eco-so-2,2026-12-24,signoff (updated kit),32,85502,16.7,0.0,7.0,-,0,12300.2,46.1
rel-rri-eco-1.1,2026-12-24,signoff --release (updated kit),32,85502,16.7,0.0,7.0,-,0,12300.2,46.1
synth-1g,2026-12-24,synthesis (updated kit),32,71767,-107.7,-,-,-,-,10113.8,-
place-1g-a,2026-12-24,detail_place (updated kit),32,79984,30.0,0.0,-6.7,-,-,11784.2,44.1
route-1g-a,2026-12-24,final (updated kit),32,85856,39.8,0.0,10.7,-,0,12370.6,46.3
signoff-1g-a,2026-12-24,signoff (updated kit; crossings failed),32,85856,29.7,0.0,10.4,-,0,12370.6,46.3
place-1g,2026-12-24,detail_place (updated kit),32,79387,31.6,0.0,-6.7,-,-,11722.4,43.9
route-1g,2026-12-24,final (updated kit),32,87137,41.7,0.0,11.4,-,0,12548.2,47.0
signoff-1g,2026-12-24,signoff (updated kit),32,87137,42.2,0.0,11.5,-,0,12548.2,47.0
rel-rri-1.2,2026-12-24,signoff --release (make signoff in one call),32,85201,40.6,0.0,8.5,-,0,12268.5,45.9
rel-rri-eco-1.2,2026-12-24,signoff --release (updated kit; frozen logic listed),32,85502,16.7,0.0,7.0,-,0,12300.2,46.1
rel-rri-1g-1.2,2026-12-24,signoff --release (updated kit),32,87137,42.2,0.0,11.5,-,0,12548.2,47.0
route-1gs-a,2026-12-25,final (updated kit; spare islands of one row),32,88434,28.8,0.0,11.0,-,0,12715.2,47.6
route-1gs-b,2026-12-25,final (updated kit; spare islands folded beside macros),32,87770,33.8,0.0,10.7,-,0,12570.8,47.1
signoff-1gs-a,2026-12-25,signoff (updated kit; electrical failed; stopped after ir),32,87770,-,-,-,-,0,12570.8,47.1
route-1gs,2026-12-25,final (updated kit; spares; port buffers kept),32,87806,33.4,0.0,10.7,-,0,12573.6,47.1
meco-1,2026-12-25,metal-only ECO (revision 2),32,87806,33.4,0.0,9.2,-,0,12573.6,47.1
signoff-1gs,2026-12-25,signoff (updated kit; spare base),32,87806,33.6,0.0,10.5,-,0,12573.6,47.1
meco-so-1,2026-12-25,signoff (revision 2 on metal; electrical parasitics power ir failed; equiv listed),32,87806,33.6,0.0,9.3,-,0,12573.6,47.1
meco-2,2026-12-25,metal-only ECO (revision 2; name escaped; BUFx4 to bank_start),32,87806,33.4,0.0,9.1,-,0,12573.6,47.1
meco-fix,2026-12-25,signoff --only (parasitics electrical slack frozen structure routing),32,87806,33.6,0.0,9.0,-,0,12573.6,47.1
meco-fix2,2026-12-25,signoff --only (power ir lvs),32,87806,-,-,-,-,0,12573.6,47.1
meco-so-2,2026-12-25,signoff (revision 2 on metal; OPEN on the listed equiv item),32,87806,33.6,0.0,9.0,-,0,12573.6,47.1
count-proof-1,2026-12-25,own proof of the free list's population counts (8 of 8 groups),-,-,-,-,-,-,-,-,-
count-proof-2,2026-12-25,own proof of the free list's population counts on the release's netlists (8 of 8 groups),-,-,-,-,-,-,-,-,-
rel-rri-1.3,2026-12-25,signoff --release (make signoff in one call),32,85201,40.6,0.0,8.5,-,0,12268.5,45.9
rel-rri-eco-1.3,2026-12-25,signoff --release (updated kit; frozen logic listed),32,85502,16.7,0.0,7.0,-,0,12300.2,46.1
rel-rri-1g-1.3,2026-12-25,signoff --release (updated kit; base with spare cells),32,87806,33.6,0.0,10.5,-,0,12573.6,47.1
rel-rri-1g-meco-1.3,2026-12-25,signoff --release (revision 2 on metal; equiv registers listed),32,87806,33.6,0.0,9.0,-,0,12573.6,47.1
route-m,2026-12-25,final (mended RTL; shift hold repaired),32,88888,3.0,0.0,7.9,-,0,12604.2,47.2
eco-m,2026-12-25,eco final (updated kit; mended RTL),32,89243,-1.4,-0.0014,8.6,-,0,12641.9,47.3
route-1gm,2026-12-25,final (updated kit; mended RTL; spares),32,89264,20.7,0.0,11.2,-,0,12638.1,47.3
route-r2,2026-12-25,final (updated kit; revision 2 mended; spares),32,89413,4.7,0.0,11.2,-,0,12636.8,47.3
so-m-rri,2026-12-25,signoff (mended RTL),32,88888,31.9,0.0,7.7,-,0,12604.2,47.2
shift-so-a,2026-12-25,signoff --only slack (frozen RTL; new shift constraints; shift hold failed),32,85201,40.6,0.0,-87.4,-,-,12268.5,45.9
shift-so-1g-a,2026-12-25,signoff --only slack (1 GHz; frozen RTL; new shift constraints; shift hold failed),32,-,-,-,-117.5,-,-,-,-
shift-so-b,2026-12-25,signoff --only slack (frozen RTL; shift hold repaired),32,-,13.9,0.0,9.8,-,-,-,-
so-m-eco,2026-12-25,signoff (updated kit; mended RTL; frozen logic listed),32,89243,14.1,0.0,8.5,-,0,12641.9,47.3
so-m-r2,2026-12-25,signoff (revision 2 in the 1 GHz grade; 24 checks passed; no verdict at landing),32,89413,5.0,0.0,10.8,-,0,12636.8,47.3
so-m-1g-timing,2026-12-25,signoff --only slack (1 GHz grade; mended RTL),32,89264,20.9,0.0,11.2,-,-,12638.1,47.3
route-m2,2026-12-26,final (replay mend; shift hold repaired; port buffer kept),32,87534,-1.2,-0.0012,9.0,-,0,12422.3,46.5
eco-m2,2026-12-26,eco final (updated kit; replay mend),32,87927,-2.8,-0.0064,7.0,-,0,12458.7,46.7
route-1gm2,2026-12-26,final (updated kit; replay mend; spares),32,89586,5.8,0.0,10.5,-,0,12637.6,47.3
route-r2b,2026-12-26,final (updated kit; revision 2 with replay mend; spares),32,89303,0.5,0.0,10.3,-,0,12704.7,47.6
so-chk-rri,2026-12-26,signoff --only slack (900 MHz; replay mend),32,87533,15.1,0.0,8.8,-,-,12422.2,46.5
so-chk-1g,2026-12-26,signoff --only slack (1 GHz grade; replay mend),32,89586,5.8,0.0,10.5,-,-,12637.6,47.3
so-chk-r2,2026-12-26,signoff --only slack (revision 2; replay mend),32,89303,0.7,0.0,10.3,-,-,12704.7,47.6
so-m2-rri-a,2026-12-26,signoff (route-m2 before the port buffer; electrical failed on dec_valid[2]; stopped),32,87533,-,-,-,-,0,12422.2,46.5
so-m2-eco-timing,2026-12-26,signoff --only slack electrical parasitics corners (updated kit; replay mend),32,87927,12.1,0.0,9.5,-,-,12458.7,46.7
so-m2-r2,2026-12-26,signoff (revision 2; 23 checks passed; gatesim failed on a testbench fault; killed for memory in its last audit; no verdict),32,89303,0.7,0.0,10.3,-,0,12704.7,47.6
so-m2-r2-tb,2026-12-26,signoff --only bench gatesim mutants coverage (revision 2; mended testbench),32,-,-,-,-,-,-,-,-
so-m2-eco-frozen,2026-12-26,signoff --only frozen (updated kit; logic open on its tool item),32,87927,-,-,-,-,-,12458.7,46.7
so-m2-1g-part,2026-12-26,signoff --only bench gatesim mutants coverage frozen (1 GHz grade),32,-,-,-,-,-,-,-,-
so-m2-1g-rest,2026-12-26,signoff --only lock design size structure placement crossings equiv rtl macros grid routing drc lvs (1 GHz grade),32,89586,-,-,-,-,0,12637.6,47.3
so-m2-rri,2026-12-26,signoff (replay mend; SIGNOFF PASS),32,87534,15.1,0.0,8.8,-,0,12422.3,46.5
so-m2-1g-sta,2026-12-26,signoff --only electrical parasitics corners power ir (1 GHz grade),32,89586,-,-,-,-,-,12637.6,47.3
so-m3-r2,2026-12-26,signoff (revision 2 at 1 GHz; SIGNOFF PASS),32,89303,0.7,0.0,10.3,-,0,12704.7,47.6
so-m3-eco,2026-12-26,signoff (kit-update ECO; SIGNOFF OPEN on the frozen logic tool item),32,87927,12.1,0.0,9.5,-,0,12458.7,46.7
so-m4-eco-frozen,2026-12-26,signoff --only frozen (rebuilt eco-m2; logic open on the tool item),32,87927,-,-,-,-,-,12458.7,46.7
so-m4-1g,2026-12-26,signoff (1 GHz grade on the rebuilt route-1gm2; SIGNOFF PASS),32,89586,5.8,0.0,10.5,-,0,12637.6,47.3
